#!/usr/bin/env python3
"""Write runs/signoff.csv from a sign-off report.json.

The sign-off 'record' check holds a run's recorded figures within 2% of runs/signoff.csv. This
script copies every figure that the report marks as recorded, from the report.json of the run:

    python3 scripts/record_figures.py build/signoff/oolong_qp/report.json > runs/signoff.csv

A report with no recorded figure, or one without a value, stops the script.
"""
import json
import sys

def main():
    if len(sys.argv) != 2:
        sys.exit("usage: record_figures.py REPORT_JSON")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    name = report["name"]
    recorded = {}
    for check in report["checks"].values():
        for key, figure in check.get("figures", {}).items():
            if figure.get("recorded"):
                recorded[key] = figure["value"]
    if not recorded:
        sys.exit("record_figures: the report has no recorded figure")
    missing = [key for key, value in recorded.items() if value is None]
    if missing:
        sys.exit("record_figures: no value for " + ", ".join(missing))
    print("name,figure,value")
    for key in sorted(recorded):
        print(f"{name},{key},{recorded[key]:g}")


if __name__ == "__main__":
    main()
