#!/usr/bin/env python3
import re
import sys


def main():
    """Worst setup slack per destination register, from an OpenSTA end report."""
    netlist_path, report_path = sys.argv[1], sys.argv[2]
    netlist = open(netlist_path).read()
    register_of = {}
    for match in re.finditer(r"(sg13g2_\w*df\w*)\s+(\S+)\s*\((.*?)\);", netlist, re.S):
        output = re.search(r"\.Q\(([^)]*)\)", match.group(3))
        name = output.group(1).strip() if output else "?"
        register_of[match.group(2)] = re.sub(r"\[\d+\]", "", name).lstrip("\\")
    worst = {}
    for line in open(report_path):
        fields = line.split()
        if len(fields) >= 5 and fields[0].endswith("/D"):
            instance = fields[0][:-2]
            register = register_of.get(instance, instance)
            arrival = float(fields[3])
            slack = float(fields[4])
            if register not in worst or slack < worst[register][1]:
                worst[register] = (arrival, slack)
    print("%-28s %9s %9s" % ("register", "arrival", "slack"))
    for register, (arrival, slack) in sorted(worst.items(), key=lambda item: item[1][1]):
        print("%-28s %9.3f %9.3f" % (register, arrival, slack))


if __name__ == "__main__":
    main()
