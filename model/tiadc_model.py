"""Bit-exact model of tiadc_cal and a behavioural model of the interleaved converter in front of it."""

import numpy as np

SEEDS = (0x7FFFFF, 0x555555, 0x3C3C3C, 0x0F0F0F)
BLOCK_WORDS = 512
CAPTURE_ARM = 224
CAPTURE_START = 240
CAPTURE_END = 751
SUMS_READ_FIRST = 16
SUMS_READ_LAST = 79
STATE_MIN = -(1 << 23)
STATE_MAX = (1 << 23) - 1
TRANSPORT_EDGE = 7


def centre(taps):
    return (taps - 1) >> 1


def saturate(value, low, high):
    return np.minimum(np.maximum(value, low), high)


def clamp(value, low, high):
    return min(max(value, low), high)


def level(code):
    return 2 * np.asarray(code, dtype=np.int64) - 3


def nibble(level_value):
    return int(level_value) & 0xF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# dither source

def lfsr_bits(seed, count):
    bits = np.zeros(23 + count, dtype=np.uint8)
    for i in range(23):
        bits[22 - i] = (seed >> i) & 1

    # b[t] = b[t-23] ^ b[t-18], so 18 new bits can be formed per slice
    t = 23
    while t < 23 + count:
        n = min(18, 23 + count - t)
        bits[t:t + n] = bits[t - 23:t - 23 + n] ^ bits[t - 18:t - 18 + n]
        t += n
    return bits


def dither_codes(cycles):
    """Code of every phase at the pins in cycles 0 .. cycles-1, shape (cycles, 4).

    Cycle 0 is the cycle in which the synchronized core reset is released. The pins then still show the low bits
    of the seeds (8'hE7), as they do during reset, and cycle k shows the registers after 2k steps.
    """
    codes = np.zeros((cycles, 4), dtype=np.int64)
    for phase, seed in enumerate(SEEDS):
        bits = lfsr_bits(seed, 2 * cycles).astype(np.int64)
        index = np.arange(cycles)
        codes[:, phase] = 2 * bits[21 + 2 * index] + bits[22 + 2 * index]
    return codes


def pin_word(codes):
    return sum(int(codes[p]) << (2 * p) for p in range(4))


def replica_ready_cycle(delay, written=None):
    """First cycle with replica_ready high, after reset or after a DELAY write pulse in cycle written."""
    if written is None:
        return delay + 3
    return written + delay + 4


def replica_levels(codes, edge1_cycles, delay, trims, ready_from=None):
    """Replica levels applied to the words in rx_word in edge1_cycles, zero before replica_ready.

    Trims outside -2..+2 act as the nearest limit.
    """
    edge1_cycles = np.asarray(edge1_cycles)
    if ready_from is None:
        ready_from = replica_ready_cycle(delay)
    ready = edge1_cycles >= ready_from
    levels = np.zeros((len(edge1_cycles), 4), dtype=np.int64)
    for p in range(4):
        source = np.where(ready, edge1_cycles - delay - clamp(trims[p], -2, 2), 0)
        levels[:, p] = np.where(ready, level(codes[source, p]), 0)
    return levels


# sample path

def correct(x, offset, gain, levels, valid=None):
    """Edge 2: x (words, 4) 12-bit, offset and gain per phase, levels (words, 4). Returns 13-bit y."""
    x = np.asarray(x, dtype=np.int64)
    acc = (x << 6) - (np.asarray(offset, dtype=np.int64) << 4) - np.asarray(gain, dtype=np.int64) * levels
    y = saturate((acc + 32) >> 6, -4096, 4095)
    if valid is not None:
        y = np.where(np.asarray(valid, dtype=bool)[:, None], y, 0)
    return y


def equalize(y, taps, first=0, count=None):
    """Edges 4 to 6 for words first .. first+count-1 of y (words, 4); taps (3, TAPS). Words outside y are zero."""
    taps = np.asarray(taps, dtype=np.int64)
    ntaps = taps.shape[1]
    c = centre(ntaps)
    words = y.shape[0]
    if count is None:
        count = words - first
    full = np.concatenate([np.zeros(8, np.int64), np.asarray(y, np.int64).reshape(-1), np.zeros(8, np.int64)])
    base = 4 * (first + np.arange(count)) + 8
    z = np.zeros((count, 4), dtype=np.int64)
    z[:, 0] = saturate(full[base], -2048, 2047)
    for p in range(1, 4):
        acc = np.zeros(count, dtype=np.int64)
        for k in range(ntaps):
            acc += taps[p - 1, k] * full[base + p + k - c]
        z[:, p] = saturate((acc + 2048) >> 12, -2048, 2047)
    return z


def run_datapath(x, valid, levels, sets, correction_set, tap_set):
    """Sample path with per-word coefficient sets.

    sets is a list of Coefficients; correction_set[m] selects the offsets and gains that correct word m and
    tap_set[m] the taps that produce output word m. Returns the output words (zero where not valid).
    """
    words = len(x)
    y = np.zeros((words, 4), dtype=np.int64)
    for index, coefficients in enumerate(sets):
        select = np.asarray(correction_set) == index
        if select.any():
            y[select] = correct(x[select], coefficients.offset, coefficients.gain, levels[select], valid[select])
    z = np.zeros((words, 4), dtype=np.int64)
    for index, coefficients in enumerate(sets):
        select = np.nonzero(np.asarray(tap_set) == index)[0]
        for m in select:
            z[m] = equalize(y, coefficients.taps, m, 1)[0]
    valid = np.asarray(valid, dtype=bool)
    return np.where(valid[:, None], z, 0)


def first_new_tap_word(commit_word, taps):
    """First output word filtered with the new taps after a commit in the cycle of commit_word.

    This is the first word whose window holds only words corrected with the new set. The window of word m starts
    in word m for TAPS 3 and 4 and in word m - 1 for TAPS 5 and 6.
    """
    return commit_word + (1 if centre(taps) >= 2 else 0)


def commit_sets(words, commits, taps):
    """Word indices w of successive commits (word in rx_word in the commit cycle) -> per-word set indices."""
    correction_set = np.zeros(words, dtype=np.int64)
    tap_set = np.zeros(words, dtype=np.int64)
    for number, w in enumerate(commits, start=1):
        correction_set[w:] = number
        tap_set[first_new_tap_word(w, taps):] = number
    return correction_set, tap_set


def pack_samples(samples, bits):
    mask = (1 << bits) - 1
    return sum((int(samples[p]) & mask) << (bits * p) for p in range(4))


def capture_word(z, levels):
    return pack_samples(z, 12) | (sum(nibble(levels[p]) << (4 * p) for p in range(4)) << 48)


# coefficients and calibration

class Coefficients:
    """Broadcast values in use by the sample path."""

    def __init__(self, taps=4):
        self.offset = np.zeros(4, dtype=np.int64)
        self.gain = np.zeros(4, dtype=np.int64)
        self.taps = np.zeros((3, taps), dtype=np.int64)
        self.taps[:, centre(taps)] = 4096

    def copy(self):
        other = Coefficients(self.taps.shape[1])
        other.offset = self.offset.copy()
        other.gain = self.gain.copy()
        other.taps = self.taps.copy()
        return other

    def registers(self):
        values = {}
        for p in range(4):
            values[0x10 + p] = int(self.offset[p]) & 0xFFFF
            values[0x14 + p] = int(self.gain[p])
        for p in range(1, 4):
            for k in range(self.taps.shape[1]):
                values[0x20 + 8 * (p - 1) + k] = int(self.taps[p - 1, k]) & 0xFFFF
        return values

class Sums:
    def __init__(self, c, o, e, m):
        self.c = c
        self.o = o
        self.e = e
        self.m = m

    def words(self):
        """The 22 words of one half of the sums memory, 48 bits each."""
        def pair(low, high):
            return (int(low) & 0xFFFFFF) | ((int(high) & 0xFFFFFF) << 24)

        words = []
        for j in range(8):
            for q in range(2):
                words.append(pair(self.c[2 * q][j], self.c[2 * q + 1][j]))
        for values in (self.o, self.e, self.m):
            words.append(pair(values[0], values[1]))
            words.append(pair(values[2], values[3]))
        return words


def block_sums(z, levels):
    """Correlator sums of one block: z (512, 4) 12-bit samples, levels (512, 4) replica levels as applied."""
    z = [[int(v) for v in row] for row in z]
    levels = [[int(v) for v in row] for row in levels]
    words = len(z)
    full = [levels[n >> 2][n & 3] for n in range(4 * words)]
    c = [[0] * 8 for _ in range(4)]
    o = [0] * 4
    e = [0] * 4
    m_sum = [0] * 4
    for p in range(4):
        for j in range(8):
            lag = j - 4
            total = 0
            for m in range(words):
                n = 4 * m + p - lag
                if 0 <= n < 4 * words:
                    total += z[m][p] * full[n]
            c[p][j] = total
        o[p] = sum(z[m][p] for m in range(words))
        e[p] = sum(levels[m][p] ** 2 for m in range(words))
        m_sum[p] = sum(z[m][p] * levels[m - 1][p] for m in range(1, words))
    for values in c + [o, e, m_sum]:
        for v in values:
            assert -(1 << 23) <= v < (1 << 23)
    return Sums(c, o, e, m_sum)


def block_sums_fast(z, levels):
    """Same as block_sums with numpy; used by the long runs."""
    z = np.asarray(z, dtype=np.int64)
    levels = np.asarray(levels, dtype=np.int64)
    words = z.shape[0]
    full = np.concatenate([np.zeros(8, np.int64), levels.reshape(-1), np.zeros(8, np.int64)])
    base = 4 * np.arange(words) + 8
    c = [[0] * 8 for _ in range(4)]
    for p in range(4):
        for j in range(8):
            c[p][j] = int(np.dot(z[:, p], full[base + p - (j - 4)]))
    o = [int(v) for v in z.sum(axis=0)]
    e = [int(v) for v in (levels * levels).sum(axis=0)]
    m_sum = [int(v) for v in (z[1:] * levels[:-1]).sum(axis=0)]
    return Sums(c, o, e, m_sum)


def energy_field(sums, phase):
    """The LMS takes E as bits 12:0 of its field, unsigned, which is exact for 512 <= E <= 4608."""
    return sums.e[phase] & 0x1FFF


def state_saturate(value):
    return clamp(value, STATE_MIN, STATE_MAX)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


class Lms:
    """Internal 24-bit coefficient state, broadcast conversion and the update law."""

    def __init__(self, taps=4):
        self.taps = taps
        self.o_int = [0] * 4
        self.g_int = [0] * 4
        self.h_int = [[0] * taps for _ in range(3)]
        for p in range(3):
            self.h_int[p][centre(taps)] = 4096 << 10

    def coefficients(self):
        values = Coefficients(self.taps)
        for p in range(4):
            values.offset[p] = clamp(round_shift(self.o_int[p], 12), -2048, 2047)
            values.gain[p] = clamp(round_shift(self.g_int[p], 12), 0, 4095)
        for p in range(3):
            for k in range(self.taps):
                values.taps[p, k] = clamp(round_shift(self.h_int[p][k], 10), -8192, 8191)
        return values

    def write_register(self, address, value):
        """A ring write of a coefficient register loads the internal state."""
        if 0x10 <= address <= 0x13:
            self.o_int[address - 0x10] = signed(value, 12) << 12
        elif 0x14 <= address <= 0x17:
            # the signed state holds gains up to 2048 only, so larger writes load its maximum
            value &= 0xFFF
            self.g_int[address - 0x14] = STATE_MAX if value & 0x800 else value << 12
        elif address >= 0x20:
            p = ((address - 0x20) >> 3) + 1
            k = (address - 0x20) & 7
            if p <= 3 and k < self.taps:
                self.h_int[p - 1][k] = signed(value, 14) << 10

    def full_response(self, sums, current):
        """F_q[l] for q = 0..3 and lag l = -4..3 (index l + 4): residual sums with the subtracted dither added back."""
        c_tap = centre(self.taps)
        response = [[0] * 8 for _ in range(4)]
        for q in range(4):
            for j in range(8):
                lag = j - 4
                back = 0
                if q == 0:
                    if lag == 0:
                        back = (int(current.gain[0]) * energy_field(sums, 0)) >> 6
                else:
                    k = c_tap - lag
                    if 0 <= k < self.taps:
                        r = (q - lag) % 4
                        back = (int(current.taps[q - 1, k]) * int(current.gain[r]) * energy_field(sums, r)) >> 18
                response[q][j] = sums.c[q][j] + back
        return response

    def update(self, sums, current, step):
        """One coefficient update from a valid block. current holds the values in use, step the STEP register."""
        mu_o = step & 0xF
        mu_g = (step >> 4) & 0xF
        mu_t = (step >> 8) & 0xF

        for p in range(4):
            self.o_int[p] = state_saturate(self.o_int[p] + ((sums.o[p] * 32) >> mu_o))
            self.g_int[p] = state_saturate(self.g_int[p] + ((sums.c[p][4] * 64) >> mu_g))

        response = self.full_response(sums, current)
        energy = [energy_field(sums, p) for p in range(4)]
        c_tap = centre(self.taps)
        errors = [[0] * self.taps for _ in range(3)]
        for p in range(1, 4):
            for k in range(self.taps):
                lag = c_tap - k
                a = (-lag) % 4
                b = (p - lag) % 4
                error = (response[p][lag + 4] * energy[a] - response[0][lag + 4] * energy[b]) >> 12
                errors[p - 1][k] = error
                self.h_int[p - 1][k] = state_saturate(self.h_int[p - 1][k] - ((error * 64) >> mu_t))
        return errors


def trim_scores(sums, current):
    """Correlations at trims -1, 0 and +1 relative to the trim used at capture, per phase."""
    scores = []
    for p in range(4):
        if p == 0:
            add_back = (int(current.gain[0]) * energy_field(sums, 0)) >> 6
        else:
            c_tap = centre(current.taps.shape[1])
            add_back = (int(current.taps[p - 1, c_tap]) * int(current.gain[p]) * energy_field(sums, p)) >> 18
        scores.append((sums.c[p][0], sums.c[p][4] + add_back, sums.m[p]))
    return scores


def trim_choice(minus, zero, plus):
    if minus > zero and minus > plus:
        return -1
    if plus > zero and plus > minus:
        return 1
    return 0


class Control:
    """Block-level decisions: epochs, acquisition, tracking and updates."""

    def __init__(self, taps=4):
        self.lms = Lms(taps)
        self.taps = taps
        self.trims = [0] * 4
        self.epoch = 0
        self.acquire_pending = True
        self.wins = [0] * 4
        self.direction = [0] * 4
        self.step = 0x0544
        self.update_en = True
        self.track_en = True
        self.updates = 0
        self.discarded = 0

    def new_epoch(self):
        # a count that never wraps: the RTL's epoch is 4 bits, but each tag it holds has a stale flag beside it
        self.epoch += 1
        self.acquire_pending = True
        self.wins = [0] * 4
        self.direction = [0] * 4

    def write_trim(self, value):
        """TRIM register write: each 3-bit field is clamped to -2..+2, and the epoch changes."""
        self.trims = [clamp(signed(value >> (4 * p), 3), -2, 2) for p in range(4)]
        self.new_epoch()

    def write_delay(self):
        self.new_epoch()

    def analyse(self, sums, tag, current):
        """Decision on one finished block. Returns 'discard', 'acquire', 'trim', 'update' or 'hold'.

        With track_en at 0 the acquisition block moves no trim. A move beyond -2 or +2 is no change and does not stop
        the update.
        """
        if tag != self.epoch:
            self.discarded += 1
            return "discard"

        choices = [trim_choice(*score) for score in trim_scores(sums, current)]
        if self.acquire_pending:
            moved = False
            for p in range(4):
                if not self.track_en:
                    continue
                target = clamp(self.trims[p] + choices[p], -2, 2)
                if target != self.trims[p]:
                    self.trims[p] = target
                    moved = True
            self.acquire_pending = False
            if moved:
                self.new_epoch()
            return "acquire"

        moved = False
        for p in range(4):
            if not self.track_en or choices[p] == 0:
                self.direction[p] = 0
                self.wins[p] = 0
                continue
            if choices[p] == self.direction[p]:
                self.wins[p] += 1
            else:
                self.direction[p] = choices[p]
                self.wins[p] = 1
            if self.wins[p] == 4:
                target = clamp(self.trims[p] + choices[p], -2, 2)
                if target != self.trims[p]:
                    self.trims[p] = target
                    moved = True
                self.wins[p] = 0
                self.direction[p] = 0
        if moved:
            self.new_epoch()
            return "trim"

        # a winning neighbour means a replica may be a cycle off, so the block only counts towards tracking
        if self.track_en and any(choice != 0 for choice in choices):
            return "hold"
        if not self.update_en:
            return "hold"
        self.lms.update(sums, current, self.step)
        self.updates = (self.updates + 1) & 0xFFFF
        return "update"


def register_reset(taps=4):
    """Reset values of the ring registers."""
    values = {0x00: 0xCA10 | taps, 0x01: 0x0007, 0x02: 0x0000, 0x03: 16, 0x04: 0x0544, 0x05: 0x0000,
              0x06: 0x0000, 0x07: 0x0000}
    values.update(Coefficients(taps).registers())
    return values


def commit_period_cycle(taps):
    """Period cycle of the commit after an analysed block (fin_start in cycle 16, commit 12 TAPS + 28 later)."""
    return SUMS_READ_FIRST + 12 * taps + 28


# converter

class Converter:
    """Four-way interleaved 12-bit converter with a common full-rate dither.

    Each sub-converter p has a gain, an offset (LSB), a timing skew (fraction of the full-rate period) and a
    first-order input bandwidth (fraction of the full-rate sample frequency), after the four-channel mismatch model
    of "Time-Interleaved Analog-to-Digital-Converters: Modeling, Blind Identification and Digital Correction of
    Frequency Response Mismatches" (Section 3.2). The dither DAC holds the level of phase q of conversion m during
    that conversion's slot of the full-rate period, and sub-converter p samples a fraction `sample_point` into its
    own slot.
    """

    def __init__(self, gain=(1.0, 1.0, 1.0, 1.0), offset=(0.0, 0.0, 0.0, 0.0), skew=(0.0, 0.0, 0.0, 0.0),
                 bandwidth=(1.0, 1.0, 1.0, 1.0), dither_step=8.0, sample_point=0.5, noise=0.3, seed=1):
        self.gain = np.asarray(gain, dtype=float)
        self.offset = np.asarray(offset, dtype=float)
        self.skew = np.asarray(skew, dtype=float)
        self.bandwidth = np.asarray(bandwidth, dtype=float)
        self.dither_step = dither_step
        self.sample_point = sample_point
        self.noise = noise
        self.random = np.random.default_rng(seed)

    def dither_response(self, memory=8):
        """Response of each sub-converter to one dither slot, per slot of age (0 = own slot)."""
        response = np.zeros((4, memory))
        for p in range(4):
            omega = 2 * np.pi * self.bandwidth[p]
            t = self.sample_point + self.skew[p]
            for age in range(memory):
                later = np.exp(-omega * (t + age - 1)) if age > 0 else 1.0
                response[p, age] = later - np.exp(-omega * (t + age))
        return response

    def convert(self, tones, dither_levels):
        """tones: list of (amplitude in LSB, frequency as a fraction of the full-rate clock, phase).
        dither_levels (words, 4): DAC level of each slot. Returns the lane words (words, 4), 12 bit."""
        words = dither_levels.shape[0]
        n = np.arange(4 * words).reshape(words, 4)
        analog = np.zeros((words, 4))
        for amplitude, frequency, phase in tones:
            for p in range(4):
                response = 1.0 / (1.0 + 1j * frequency / self.bandwidth[p])
                t = n[:, p] + self.sample_point + self.skew[p]
                analog[:, p] += amplitude * np.real(response * np.exp(1j * (2 * np.pi * frequency * t + phase)))

        slots = np.concatenate([np.zeros(8), dither_levels.reshape(-1).astype(float)])
        response = self.dither_response()
        for p in range(4):
            index = n[:, p] + 8
            for age in range(response.shape[1]):
                analog[:, p] += self.dither_step * response[p, age] * slots[index - age]

        analog = analog * self.gain + self.offset + self.noise * self.random.standard_normal(analog.shape)
        return saturate(np.floor(analog + 0.5).astype(np.int64), -2048, 2047)


class IntegerFrontEnd:
    """Front end that a testbench can build from integers: no signal, per-phase gain in 1/1024 and offset in LSB.

    x = sat12(((gain * dither_step * L + 512) >>> 10) + offset), with L the level of the slot's own dither code.
    """

    def __init__(self, gain=(1024, 1044, 1009, 1034), offset=(2, -3, 1, 4), dither_step=16):
        self.gain = np.asarray(gain, dtype=np.int64)
        self.offset = np.asarray(offset, dtype=np.int64)
        self.dither_step = dither_step
        self.random = None

    def convert(self, tones, dither_levels):
        levels = np.asarray(dither_levels, dtype=np.int64)
        return saturate(((self.gain * self.dither_step * levels + 512) >> 10) + self.offset, -2048, 2047)


# closed loop

class Loop:
    """Period-by-period model of the calibration loop on a continuous stream.

    Word m of the stream is in rx_word in core cycle start + m, counted like dither_codes. The analysis period is
    256 * TAPS cycles from cycle 0, block P is captured from the transport register in cycles 240 .. 751 of
    period P, analysed in period P + 1, and its update is committed in period P + 2 at commit_period_cycle. The
    replica of phase p is the code D + t_p cycles before edge 1, while the converter's dither slot of phase p
    carries the code D + true_trim[p] cycles before it.
    """

    def __init__(self, converter, tones, taps=4, delay=16, start=64, step=0x0544, true_trim=(0, 0, 0, 0)):
        self.converter = converter
        self.tones = tones
        self.taps = taps
        self.delay = delay
        self.start = start
        self.commit_cycle = commit_period_cycle(taps)
        assert self.commit_cycle < CAPTURE_ARM
        self.period = 256 * taps
        self.control = Control(taps)
        self.control.step = step
        self.control.new_epoch()
        self.true_trim = list(true_trim)
        self.current = self.control.lms.coefficients()
        self.codes = None

    def stream(self, first_word, words):
        """Converter output for words first_word .. first_word+words-1 and the true dither levels."""
        cycles = self.start + first_word + np.arange(words)
        true_levels = replica_levels(self.codes, cycles, self.delay, self.true_trim, ready_from=self.delay + 2)
        self.converter.random = np.random.default_rng(first_word + 7)
        tones = [(a, f, ph + 2 * np.pi * f * 4 * first_word) for a, f, ph in self.tones]
        return self.converter.convert(tones, true_levels), cycles

    def capture(self, period_index, coefficients, trims):
        first_cycle = period_index * self.period + CAPTURE_START - (TRANSPORT_EDGE - 1)
        first_word = first_cycle - self.start
        x, cycles = self.stream(first_word - 3, BLOCK_WORDS + 6)
        levels = replica_levels(self.codes, cycles, self.delay, trims)
        y = correct(x, coefficients.offset, coefficients.gain, levels)
        z = equalize(y, coefficients.taps, 3, BLOCK_WORDS)
        return z, levels[3:3 + BLOCK_WORDS]

    def run(self, periods, on_period=None, margin=40000):
        """Returns one (period, outcome, coefficients in use, trims) entry per period."""
        self.codes = dither_codes((periods + 4) * self.period + margin)
        blocks = {}
        history = []
        for index in range(periods):
            # decision on the block captured two periods earlier, committed before this period's capture
            outcome = "none"
            if index - 2 in blocks:
                sums, tag = blocks.pop(index - 2)
                outcome = self.control.analyse(sums, tag, self.current)
                if outcome == "update":
                    self.current = self.control.lms.coefficients()

            if on_period is not None:
                on_period(self, index)

            # armed in cycle 224 when the replica is ready and the transport register holds a valid word
            arm_cycle = index * self.period + CAPTURE_ARM
            ready = arm_cycle >= replica_ready_cycle(self.delay)
            if ready and arm_cycle - (TRANSPORT_EDGE - 1) >= self.start:
                z, levels = self.capture(index, self.current, self.control.trims)
                blocks[index] = (block_sums_fast(z, levels), self.control.epoch)
            history.append((index, outcome, self.current.copy(), list(self.control.trims)))
        return history

    def output(self, first_word, words, coefficients=None):
        """Output words of a stretch of the stream with one coefficient set (default: the set in use)."""
        if coefficients is None:
            coefficients = self.current
        x, cycles = self.stream(first_word - 3, words + 6)
        levels = replica_levels(self.codes, cycles, self.delay, self.control.trims)
        y = correct(x, coefficients.offset, coefficients.gain, levels)
        return equalize(y, coefficients.taps, 3, words)
