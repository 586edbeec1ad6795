#!/usr/bin/env python3
"""Closed-loop run of the calibration model: spur levels before and after, and the coefficient trajectory."""

import argparse
import time

import numpy as np

import tiadc_model as model

FFT_WORDS = 8192
TONE_BIN = 1217


def spurs(z):
    """Tone level and the largest offset and gain/timing spurs of an output stretch, in dBc."""
    samples = z.reshape(-1).astype(float)
    spectrum = np.abs(np.fft.rfft(samples - samples.mean()))
    size = samples.size
    tone = spectrum[TONE_BIN]
    offset_bins = [size // 4, size // 2]
    image_bins = []
    for i in (1, 2, 3):
        for sign in (1, -1):
            b = (sign * TONE_BIN + i * size // 4) % size
            image_bins.append(min(b, size - b))
    offset = max(spectrum[b] for b in offset_bins)
    image = max(spectrum[b] for b in image_bins)
    floor = np.median(spectrum)
    return 20 * np.log10(offset / tone), 20 * np.log10(image / tone), 20 * np.log10(floor / tone)


def scenario(name, converter, amplitude, step, periods, true_trim, every):
    frequency = TONE_BIN / (4 * FFT_WORDS)
    loop = model.Loop(converter, [(amplitude, frequency, 0.3)], step=step, true_trim=true_trim)
    started = time.time()
    history = loop.run(periods)
    elapsed = time.time() - started

    print(f"{name}: tone {amplitude:.0f} LSB at {frequency:.4f} fs, STEP 0x{step:04X}, {periods} periods "
          f"({elapsed:.1f} s)")
    print("  period  outcome  trims           offsets             gains               main taps")
    for index, outcome, values, trims in history:
        if index % every == 0 or index == len(history) - 1:
            centre = model.centre(loop.taps)
            print(f"  {index:6d}  {outcome:7s}  {str(trims):14s}  {str(values.offset.tolist()):18s}  "
                  f"{str(values.gain.tolist()):18s}  {values.taps[:, centre].tolist()}")

    first = (periods + 2) * loop.period
    before = spurs(loop.output(first, FFT_WORDS, model.Coefficients(loop.taps)))
    after = spurs(loop.output(first, FFT_WORDS))
    print("  spurs (dBc)     offset   gain/timing   median bin")
    print(f"  before         {before[0]:7.1f}   {before[1]:7.1f}      {before[2]:7.1f}")
    print(f"  after          {after[0]:7.1f}   {after[1]:7.1f}      {after[2]:7.1f}")
    print(f"  final taps {loop.current.taps.tolist()}")
    print()
    return before, after


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--periods", type=int, default=2500)
    parser.add_argument("--step", type=lambda text: int(text, 0), default=0x0777)
    args = parser.parse_args()
    every = max(1, args.periods // 12)

    gain_offset = model.Converter(gain=(1.0, 1.02, 0.985, 1.01), offset=(2.0, -3.0, 1.5, 4.0), dither_step=16.0)
    scenario("gain and offset mismatch", gain_offset, 200.0, args.step, args.periods, (1, 0, -1, 0), every)

    full = model.Converter(gain=(1.0, 1.02, 0.985, 1.01), offset=(2.0, -3.0, 1.5, 4.0),
                           skew=(0.0, 0.004, -0.003, 0.002), bandwidth=(0.5, 0.45, 0.55, 0.5),
                           dither_step=16.0, sample_point=0.25)
    scenario("gain, offset, skew and bandwidth mismatch", full, 200.0, args.step, args.periods, (0, 0, 0, 0),
             every)


if __name__ == "__main__":
    main()
