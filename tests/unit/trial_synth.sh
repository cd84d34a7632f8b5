#!/bin/sh
set -e
if [ $# -lt 1 ]; then
  echo "usage: trial_synth.sh TOP [plain|speed|area] [ABC_DELAY_PS]" >&2
  exit 2
fi
top=$1
script=${2:-plain}
delay=${3:-8695}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/fp/synth/$top/$script-$delay
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$out"
export TMPDIR=/tmp

sources=""
for name in qp_fma qp_divsqrt qp_divsqrt_step qp_scan qp_booth_recode qp_mul24 qp_prefix_adder qp_lzc; do
  if [ -f "$root/rtl/$name.sv" ]; then
    sources="$sources $root/rtl/$name.sv"
  fi
done

# plain is the default ABC script, speed and area are the flow's two
abc_script=""
if [ "$script" = speed ] || [ "$script" = area ]; then
  abc_script="-script $FLOW_HOME/scripts/abc_$script.script"
fi

cat > "$out/synth.tcl" <<TCL
yosys read_slang $sources --top $top
yosys synth -flatten -top $top
yosys dfflibmap -liberty $liberty
yosys abc -D $delay $abc_script -liberty $liberty
yosys opt_clean
yosys stat -liberty $liberty
yosys write_verilog -noattr $out/netlist.v
TCL
yosys -q -l "$out/synth.log" -c "$out/synth.tcl" > /dev/null

# the inputs are taken as coming from a register of the caller
cat > "$out/sta.tcl" <<TCL
read_lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_liberty $liberty
read_verilog $out/netlist.v
link_design $top
create_clock -name clk -period 8.695 [get_ports clk]
set_input_delay 0.5 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_load 0.005 [all_outputs]
puts "RAW NETLIST"
report_checks -path_delay max -format full -fields {net fanout} -digits 3
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end -digits 3
source $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl
set_max_fanout 16 [current_design]
repair_design -max_wire_length 0
puts "AFTER FANOUT REPAIR"
report_checks -path_delay max -format full -fields {net fanout} -digits 3
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end -digits 3
write_verilog $out/netlist_repaired.v

# sizing against a 7.0 ns clock shows what the stage depth allows with ideal wires
create_clock -name clk -period 7.0 [get_ports clk]
set_input_delay 0.5 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
repair_timing -setup -max_passes 200
puts "AFTER SIZING TO 7.0"
report_checks -path_delay max -format full -fields {net fanout} -digits 3
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end -digits 3
report_design_area
write_verilog $out/netlist_sized.v
TCL
openroad -no_init -exit "$out/sta.tcl" > "$out/sta.log" 2>&1

cells=$(awk '/cells$/ {n=$1} END {print n}' "$out/synth.log")
raw=$(sed -n '/^RAW NETLIST/,/^AFTER FANOUT/p' "$out/sta.log" | awk '/Path Group: clk/ {g=1} g && /slack \(/ {print $1; exit}')
repaired=$(sed -n '/^AFTER FANOUT/,/^AFTER SIZING/p' "$out/sta.log" | awk '/Path Group: clk/ {g=1} g && /slack \(/ {print $1; exit}')
sized=$(sed -n '/^AFTER SIZING/,$p' "$out/sta.log" | awk '/Path Group: clk/ {g=1} g && /slack \(/ {print $1; exit}')
echo "$top ($script, abc -D $delay): cells $cells, worst slack $raw ns raw and $repaired ns after fanout repair at 8.695 ns, $sized ns after sizing at 7.0 ns"
