#!/usr/bin/env python3
"""Traces the scan chains of a flat gate-level netlist from scan_in[i] to scan_out[i].

Writes a SystemVerilog include with each chain's length and polarity for scan_tb.sv, and fails
when a chain does not close, forks, or when a scan flop lies on no chain.
"""

import re
import sys

CHAINS = 8
BUFFERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INVERTERS = re.compile(r"^sg13g2_inv")


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.split(";")


def identifier(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].split()[0]
    return token


def parse(path):
    cells = {}
    aliases = {}
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\s*\d+\s*\])?)?\s*\)")
    for statement in statements(open(path).read()):
        statement = statement.strip()
        match = re.match(r"assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)", statement)
        if match:
            aliases[identifier(match.group(1))] = identifier(match.group(2))
            continue
        match = re.match(r"(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.group(1), identifier(match.group(2)), match.group(3)
        pins = {}
        for pin, net in pin_pattern.findall(body):
            if net:
                pins[pin] = identifier(net.replace(" ", "") if not net.startswith("\\") else net)
        cells[name] = (cell, pins)
    return cells, aliases


def main():
    netlist, include = sys.argv[1], sys.argv[2]
    cells, aliases = parse(netlist)

    # Every name an assign joins is one net.
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "SCD"):
                loads.setdefault(root(net), []).append((name, pin))
    outputs = {}
    for port in range(CHAINS):
        outputs.setdefault(root(f"scan_out[{port}]"), []).append(port)

    scan_flops = {name for name, (cell, pins) in cells.items() if "SCD" in pins and "CLK" in pins}
    errors = []
    lengths = []
    inverted = []
    on_chain = set()

    def next_stop(net, invert):
        """The scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        stack = [(root(net), invert)]
        visited = set()
        while stack:
            net, invert = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in outputs.get(net, []):
                found.append(("out", port, invert))
            for name, pin in loads.get(net, []):
                cell, pins = cells[name]
                if pin == "SCD":
                    found.append(("flop", name, invert))
                elif pin == "A" and BUFFERS.match(cell):
                    out = pins.get("X", pins.get("Y"))
                    if out:
                        stack.append((root(out), invert ^ bool(INVERTERS.match(cell))))
        return found

    for chain in range(CHAINS):
        stops = next_stop(f"scan_in[{chain}]", False)
        count = 0
        invert = False
        while True:
            flops = [stop for stop in stops if stop[0] == "flop"]
            ends = [stop for stop in stops if stop[0] == "out"]
            if len(flops) + len(ends) != 1:
                where = f"after {count} flops" if count else "at scan_in"
                errors.append(f"chain {chain} {where}: {len(flops)} scan inputs and {len(ends)} scan outputs follow")
                break
            if ends:
                kind, port, invert = ends[0]
                if port != chain:
                    errors.append(f"chain {chain} ends at scan_out[{port}]")
                break
            kind, name, invert = flops[0]
            if name in on_chain:
                errors.append(f"chain {chain} loops back to {name}")
                break
            on_chain.add(name)
            count += 1
            cell, pins = cells[name]
            stops = []
            if "Q" in pins:
                stops += next_stop(pins["Q"], invert)
            if "Q_N" in pins:
                stops += next_stop(pins["Q_N"], not invert)
        lengths.append(count)
        inverted.append(invert)
        print(f"scan chain {chain}: {count} flops{' inverted' if invert else ''}")

    missing = scan_flops - on_chain
    if missing:
        errors.append(f"{len(missing)} scan flops lie on no chain, for example {sorted(missing)[0]}")
    for error in errors:
        print(f"SCAN FAIL {error}")
    with open(include, "w") as out:
        out.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        for chain, length in enumerate(lengths):
            out.write(f"    {chain}: return {length};\n")
        out.write("    default: return 0;\n  endcase\nendfunction\n")
        out.write(f"localparam logic [{CHAINS - 1}:0] CHAIN_INVERTED = {CHAINS}'b"
                  + "".join("1" if bit else "0" for bit in reversed(inverted)) + ";\n")
    print(f"scan flops {len(scan_flops)}, on chains {len(on_chain)}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
