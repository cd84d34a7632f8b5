#!/usr/bin/env python3
"""Per-layer factors for the global route's wire capacitance, fitted to extraction.

Reads the CSV of scripts/grt_layer_fit.tcl (one column per routing layer holding a net's estimated
capacitance with only that layer's platform figure set, then the extracted capacitance) and finds by
least squares over every signal and clock net the factors k such that sum(k[layer] * column[layer])
matches the extracted capacitance. Prints the factors and, for the single factor the flow used before
and for the fit, the ratio of extracted to estimated capacitance by net class and estimate size.
"""
import csv
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
BINS = [(0, 5), (5, 20), (20, 50), (50, 100), (100, float("inf"))]
OLD_FACTOR = 1.5


def read(path):
    columns, extracted, clock = [], [], []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [name for name in LAYERS + ["clock", "extracted_ff"] if name not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"wire_layer_fit: {path} has no column {', '.join(missing)}")
        for number, row in enumerate(reader, start=2):
            try:
                values = [float(row[name]) for name in LAYERS]
                extracted.append(float(row["extracted_ff"]))
                clock.append(row["clock"] == "1")
            except (TypeError, ValueError):
                sys.exit(f"wire_layer_fit: {path} line {number} is not a number in every column")
            columns.append(values)
    if not columns:
        sys.exit(f"wire_layer_fit: {path} has no net")
    return numpy.array(columns), numpy.array(extracted), numpy.array(clock)


def table(columns, extracted, clock, factors, label):
    estimate = columns @ factors
    size = columns.sum(axis=1) * OLD_FACTOR
    print(f"{label}: factors " + ", ".join(f"{name} {value:.3f}" for name, value in zip(LAYERS, factors)))
    print(f"  {'class':8} {'old estimate fF':>16} {'nets':>6} {'estimate':>10} {'extracted':>10} {'ratio':>6} {'median':>6}")
    for is_clock, name in ((False, "signal"), (True, "clock")):
        for low, high in [(0, float("inf"))] + BINS:
            group = (clock == is_clock) & (size >= low) & (size < high) & (estimate > 0)
            if not group.any():
                continue
            span = "all" if (low, high) == (0, float("inf")) else f"{low}-{'' if high == float('inf') else high}"
            ratio = extracted[group].sum() / estimate[group].sum()
            median = numpy.median(extracted[group] / estimate[group])
            print(f"  {name:8} {span:>16} {group.sum():6d} {estimate[group].sum():10.1f} "
                  f"{extracted[group].sum():10.1f} {ratio:6.3f} {median:6.3f}")


def main(path):
    columns, extracted, clock = read(path)
    used = columns.sum(axis=1) > 0
    if used.sum() < len(LAYERS):
        sys.exit(f"wire_layer_fit: {path} has too few nets with an estimate")
    factors = numpy.linalg.lstsq(columns[used], extracted[used], rcond=None)[0]
    if (factors <= 0).any():
        sys.exit("wire_layer_fit: a fitted factor is not positive: " + ", ".join(f"{value:.3f}" for value in factors))
    table(columns, extracted, clock, numpy.full(len(LAYERS), OLD_FACTOR), "single factor")
    table(columns, extracted, clock, factors, "fitted")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: wire_layer_fit.py FILE.csv")
    main(sys.argv[1])
