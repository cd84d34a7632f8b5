#!/usr/bin/env python3
"""Ratio of extracted to estimated wire capacitance, by net class and estimate size."""
import csv
import statistics
import sys

BINS = [(0, 5), (5, 20), (20, 50), (50, 100), (100, float("inf"))]


def main(path):
    rows = []
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle), start=2):
            try:
                rows.append((row["clock"] == "1", float(row["estimate_ff"]), float(row["extracted_ff"])))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"wire_cap_ratio: {path} line {number} is not net,clock,estimate_ff,extracted_ff")
    rows = [row for row in rows if row[1] > 0]
    if not rows:
        sys.exit(f"wire_cap_ratio: {path} has no net with an estimate")

    print(f"{'class':8} {'estimate fF':>14} {'nets':>6} {'estimate':>10} {'extracted':>10} {'ratio':>6} {'median':>6}")
    for clock, label in ((False, "signal"), (True, "clock")):
        for low, high in [(0, float("inf"))] + BINS:
            group = [row for row in rows if row[0] == clock and low <= row[1] < high]
            if not group:
                continue
            estimate = sum(row[1] for row in group)
            extracted = sum(row[2] for row in group)
            median = statistics.median(row[2] / row[1] for row in group)
            span = "all" if high == float("inf") and low == 0 else f"{low}-{'' if high == float('inf') else high}"
            print(f"{label:8} {span:>14} {len(group):6d} {estimate:10.1f} {extracted:10.1f} "
                  f"{extracted / estimate:6.3f} {median:6.3f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: wire_cap_ratio.py FILE.csv")
    main(sys.argv[1])
