#!/usr/bin/env python3
import argparse
import sys

LOW, HIGH = 0.6, 1.2
SKEW, SPREAD = 0.150, 0.300
CELLS = ["capture_delay1", "capture_leaf0", "capture_leaf1", "capture_leaf2"]


def read_table(path, corner):
    rows = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 10 or fields[2] != corner:
                sys.exit(f"FAIL unreadable line in {path}: {line.rstrip()}")
            lane, sizes, label = int(fields[0]), fields[1], fields[9]
            rows[(lane, sizes, label)] = [float(value) for value in fields[3:9]]
    return rows


def merge(tables):
    """The worst of several tables of one corner (one a library release): the earliest and latest insertion,
    the largest skew and spread and the smallest slacks."""
    keys = set(tables[0])
    if any(set(table) != keys for table in tables):
        sys.exit("FAIL the tables of one corner hold different options")
    merged = {}
    for key in keys:
        rows = [table[key] for table in tables]
        merged[key] = [min(row[0] for row in rows), max(row[1] for row in rows), max(row[2] for row in rows),
                       max(row[3] for row in rows), min(row[4] for row in rows), min(row[5] for row in rows)]
    return merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", nargs="+", required=True)
    parser.add_argument("--fast", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--gain", type=float, default=0.005)
    args = parser.parse_args()
    slow = merge([read_table(path, "slow") for path in args.slow])
    fast = merge([read_table(path, "fast") for path in args.fast])
    if set(slow) != set(fast):
        sys.exit("FAIL the tables hold different options")

    # an option is judged by its smaller margin inside the window, and must keep every other lane figure
    def judge(key):
        insertion_min, _, skew_fast, spread_fast, setup_fast, hold_fast = fast[key]
        _, insertion_max, skew_slow, spread_slow, setup_slow, hold_slow = slow[key]
        low, high = insertion_min - LOW, HIGH - insertion_max
        legal = max(skew_fast, skew_slow) <= SKEW and max(spread_fast, spread_slow) <= SPREAD \
            and min(setup_fast, setup_slow, hold_fast, hold_slow) >= 0
        return min(low, high), low, high, legal

    # Of the options within GAIN of the best smaller margin, the one with the fewest changed cells is taken, so
    # that a lane is left alone unless a change gains more than that. Ties go to the larger margin, then to the
    # larger other margin, then to the sizes' text, since the tables come in no fixed order.
    edits = []
    print(f"{'lane':<5} {'sizes':<12} {'fast low ns':>11} {'slow high ns':>12}  choice")
    for lane in sorted({key[0] for key in slow}):
        current = [key for key in slow if key[0] == lane and key[2] == "layout"]
        if len(current) != 1:
            sys.exit(f"FAIL lane {lane} has no layout row")
        current = current[0]
        sizes = current[1].split("/")
        options = [key for key in slow if key[0] == lane and (key[2] == "option" and judge(key)[3] or key == current)]
        top = max(judge(key)[0] for key in options)

        def rank(key):
            changes = sum(a != b for a, b in zip(key[1].split("/"), sizes))
            _, low, high, _ = judge(key)
            return (changes, -min(low, high), -max(low, high), key[1])

        best = min((key for key in options if judge(key)[0] >= top - args.gain), key=rank)
        _, low, high, _ = judge(current)
        print(f"{lane:<5} {current[1]:<12} {low:11.3f} {high:12.3f}  layout")
        if best[1] != current[1]:
            _, low, high, _ = judge(best)
            print(f"{lane:<5} {best[1]:<12} {low:11.3f} {high:12.3f}  chosen")
            for cell, old, new in zip(CELLS, sizes, best[1].split("/")):
                if old != new:
                    edits.append(f"lane{lane}_{cell} size sg13g2_inv_{new}")

    with open(args.edits, "w") as out:
        out.write("# written by flow/trim_choose.py from the option tables of this layout\n")
        out.writelines(edit + "\n" for edit in edits)
    print(f"{len(edits)} edits")


if __name__ == "__main__":
    main()
