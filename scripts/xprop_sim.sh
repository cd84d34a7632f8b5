#!/bin/bash
# Usage: scripts/xprop_sim.sh [RTL files...]   (default: the files of design.json)
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xprop
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

if (($#)); then
    rtl=("$@")
else
    mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

# KIT MODELS
# The SRAM wrappers and the clock gate instantiate kit cells, so their four-state models are compiled in.
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

# Icarus reports every edge-sensitive specify path of the cell models as unsupported; those lines are dropped.
if ! iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb tests/xprop/xprop_tb.sv "${rtl[@]}" "${models[@]}" \
        >"$out/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$out/compile.log" | head -40
    echo "XPROP FAIL the RTL does not compile in Icarus"
    exit 1
fi

vvp -n "$out/xprop.vvp" >"$out/sim.log" 2>&1 || true
grep "XPROP" "$out/sim.log" || true
if grep -q "XPROP FAIL" "$out/sim.log" || ! grep -q "^XPROP PASS" "$out/sim.log"; then
    echo "xprop: see $out/sim.log"
    exit 1
fi
