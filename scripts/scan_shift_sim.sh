#!/bin/bash
# Usage: scripts/scan_shift_sim.sh [netlist] [database]
# The working folder is build/scan, or SCAN_OUT; the testbench reads its delay file from there.
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/oolong_qp/6_final.v}
database=${2:-build/oolong_qp/final.odb}
out=${SCAN_OUT:-build/scan}
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# CHAINS
# Each chain is traced from scan_in to scan_out; its length and polarity go to the testbench.
python3 tests/scan/trace_chains.py "$netlist" "$out/chains.svh"

# DELAYS
# The netlist is simulated with the fast corner's delays from the database. With zero-delay flops,
# a flop later on the clock tree would take its neighbour's new value and lose a bit.
cat >"$out/sdf.tcl" <<TCL
set platform \$::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram \$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty \$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach name {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty \$sram/lib/\${name}_fast_1p32V_m55C.lib
}
read_db $database
read_sdc constraints/shift.sdc
source \$platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[\$net getSigType] eq "SIGNAL" && [\$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {\$routed} {
  # Extracted as sign-off extracts the fast corner: the LEF's resistance per cut, and capacitance
  # in units of 0.88 pF. The SPEF is read back, so that every cell delay sees its extracted load.
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer \$layer] setResistance \$ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file \$platform/IHP_rcx_patterns.rules
  write_spef $out/final.spef
  exec sed -i {s/^\*C_UNIT 1 PF\$/*C_UNIT 0.88 PF/} $out/final.spef
  read_spef $out/final.spef
} else {
  estimate_parasitics -placement
}
write_sdf -include_typ -no_timestamp -no_version $out/final.sdf
TCL
openroad -exit -no_splash "$out/sdf.tcl" >"$out/sdf.log" 2>&1 || { tail -20 "$out/sdf.log"; echo "SCAN FAIL no delays"; exit 1; }

# Icarus reads every dot in an SDF instance name as a level of hierarchy, so the simulated copy of
# the netlist gives each cell a plain name, and the SDF follows. Its SDF reader takes IOPATH only
# ("INTERCONNECT not supported"), so each wire delay becomes a delayed copy of the net in front of
# the cell input that it reaches (assign #(rise, fall)); left out, the wires' tens of ps on the
# clock trees put flops out of order and lost bits in shift. Liberty conditions are also beyond
# it, so conditional arcs and timing checks are left out, and each cell keeps its unconditional
# paths. The SRAMs' bus pins are beyond its SDF reader too, and no scan path passes through a macro.
python3 - "$netlist" "$out/final.sdf" "$out/netlist.v" "$out/cells.sdf" <<'PY'
import re
import sys

source, sdf, netlist_out, sdf_out = sys.argv[1:]
names = {}
declaration = re.compile(r"^(\s*)(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$\[\]]+)\s*\(")

# WIRE DELAYS
# Each INTERCONNECT gives the delay from a net's driver to one cell input, rise and fall.
unescape = re.compile(r"\\(.)")
interconnect = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\(([^()]*)\)(?:\s+\(([^()]*)\))?\)\s*$")
wire_delay = {}
for line in open(sdf):
    match = interconnect.match(line)
    if not match:
        if "(INTERCONNECT" in line:
            sys.exit(f"SCAN FAIL unparsed SDF line: {line.strip()}")
        continue
    target = match.group(2)
    split = max(index for index, char in enumerate(target) if char == "/" and target[index - 1] != "\\") \
        if re.search(r"(?<!\\)/", target) else -1
    if split < 0:
        continue  # a top-level port: no cell input to delay
    instance, pin = unescape.sub(r"\1", target[:split]), target[split + 1:]
    if "[" in pin:
        continue  # an SRAM's bus pin, beyond the SDF reader as above
    # One triple stands for both edges.
    rise, fall = (float(triple.split(":")[1] or 0) if triple else 0.0
                  for triple in (match.group(3), match.group(4) if match.group(4) is not None else match.group(3)))
    if rise > 0 or fall > 0:
        wire_delay[(instance, pin)] = (rise, fall)

def rename(match):
    name = match.group(3).lstrip("\\")
    names[name] = f"cell_{len(names)}"
    return f"{match.group(1)}{match.group(2)} {names[name]} ("

pin_connection = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]+)\)")
lines = open(source).read().split("\n")
first_cell = next(index for index, line in enumerate(lines) if declaration.match(line))
delayed = []
current = None
for index in range(first_cell, len(lines)):
    match = declaration.match(lines[index])
    if match:
        current = match.group(3).lstrip("\\")
        lines[index] = declaration.sub(rename, lines[index], count=1)
    if current is None:
        continue

    def delay(connection, instance=current):
        pin, net = connection.group(1), connection.group(2)
        if (instance, pin) not in wire_delay:
            return connection.group(0)
        rise, fall = wire_delay.pop((instance, pin))
        delayed.append(f" wire wire_delay_{len(delayed)};\n assign #({rise:.3f}, {fall:.3f}) wire_delay_{len(delayed)} = {net};")
        return f".{pin}(wire_delay_{len(delayed) - 1})"

    lines[index] = pin_connection.sub(delay, lines[index])
    if lines[index].rstrip().endswith(");"):
        current = None
if wire_delay:
    sys.exit(f"SCAN FAIL {len(wire_delay)} wire delays found no cell pin, for example {next(iter(wire_delay))}")
lines[first_cell:first_cell] = delayed
with open(netlist_out, "w") as out:
    out.write("\n".join(lines))
print(f"scan: {len(delayed)} wire delays in front of cell inputs")

kept = []
depth = 0
skip_below = None
top_cell = False
for line in open(sdf):
    text = line.strip()
    if text.startswith("(CELLTYPE"):
        top_cell = text == '(CELLTYPE "oolong_qp")'
    if text.startswith("(INSTANCE ") and skip_below is None:
        name = re.sub(r"\\(.)", r"\1", text[len("(INSTANCE "):-1])
        line = line.replace(text, f"(INSTANCE {names.get(name, name)})")
    starts_skip = skip_below is None and (text.startswith(("(COND", "(INTERCONNECT", "(TIMINGCHECK",
                                                           "(VOLTAGE", "(PROCESS", "(TEMPERATURE"))
                                          or (text == "(DELAY" and top_cell))
    if starts_skip:
        skip_below = depth
    if skip_below is None:
        kept.append(line)
    depth += text.count("(") - text.count(")")
    if skip_below is not None and depth <= skip_below:
        skip_below = None
text = re.sub(r'\(CELL\s*\(CELLTYPE "oolong_qp"\)\s*\(INSTANCE\)\s*\)', "", "".join(kept))
text = re.sub(r'\n \(CELL\s*\(CELLTYPE "RM_[^"]*"\).*?\n \)(?=\n)', "", text, flags=re.S)
open(sdf_out, "w").write(text)
missing = [line for line in text.splitlines() if line.strip().startswith("(INSTANCE ") and line.split()[-1].rstrip(")") not in names.values()]
if missing:
    sys.exit(f"SCAN FAIL {len(missing)} SDF instances are not in the netlist, for example {missing[0].strip()}")
PY

# SIMULATION
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
if ! iverilog -gspecify -g2012 -DSCAN_SDF="\"$out/cells.sdf\"" -I "$out" -o "$out/scan.vvp" -s scan_tb tests/scan/scan_tb.sv "$out/netlist.v" "${models[@]}" \
        >"$out/compile.log" 2>&1; then
    grep -v "sorry: ifnone\|Timing checks are not supported" "$out/compile.log" | head -40
    echo "SCAN FAIL the netlist does not compile"
    exit 1
fi
vvp -n "$out/scan.vvp" >"$out/sim.log" 2>&1 || true
grep -a "SCAN\|scan chain\|SDF ERROR" "$out/sim.log" | head -40 || true
# A delay file that Icarus cannot open gives only a warning, and the shift then runs without delays.
if grep -aq "Unable to open SDF" "$out/sim.log"; then
    echo "SCAN FAIL no delays: the simulator could not open $out/cells.sdf"
    exit 1
fi
if grep -aq "SCAN FAIL\|SDF ERROR" "$out/sim.log" || ! grep -aq "^SCAN PASS" "$out/sim.log"; then
    echo "scan: see $out/sim.log"
    exit 1
fi
