#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${UNIT_RTL:-$root/rtl}
out=${UNIT_BUILD:-$root/build}
build=$out/fp
vectors=${FP_VECTORS:-$build/vectors}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
units=${*:-fma divsqrt scan reset_ports}
failed=0

wanted() {
  case " $units " in
    *" $1 "*) return 0 ;;
  esac
  return 1
}

if wanted fma || wanted divsqrt || wanted scan; then
  python3 "$root/model/fp32.py" --selftest || failed=1

  # vectors are written afresh unless FP_VECTORS names a folder that holds them
  if [ -z "${FP_VECTORS:-}" ]; then
    python3 "$here/gen_vectors.py" --out "$vectors" || exit 1
  fi
fi

run_unit() {
  unit=$1
  vector_file=$2
  shift 2
  object=$build/obj_$unit
  mkdir -p "$object"
  if ! verilator --binary --timing -j 3 --top-module "tb_qp_$unit" -Mdir "$object" -o "tb_qp_$unit" \
      "$here/tb_qp_$unit.sv" "$@" > "$object/build.log" 2>&1; then
    tail -20 "$object/build.log"
    echo "tb_qp_$unit: build FAILED"
    return 1
  fi
  "$object/tb_qp_$unit" "+vectors=$vectors/$vector_file" > "$object/run.log" 2>&1
  status=$?
  grep -v '^- ' "$object/run.log" | tail -12
  if [ $status -ne 0 ] || ! grep -q "PASSED" "$object/run.log"; then
    return 1
  fi
  return 0
}

# The whole block, in design.json's order, with the kit's models of the clock gate and the SRAM
# macros. FUNCTIONAL selects the macros' models without timing checks.
run_reset_ports() {
  object=$out/reset_ports
  mkdir -p "$object"
  design=$(python3 -c 'import json, sys; print(" ".join(f.split("/")[-1] for f in json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json") || return 1
  sources=""
  for file in $design; do
    sources="$sources $rtl/$file"
  done
  sram=$kit/sg13g2_sram/verilog
  cells=$kit/sg13g2_stdcell/verilog
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 3 --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module tb_reset_ports -Mdir "$object" -o tb_reset_ports \
      "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" $sources "$here/tb_reset_ports.sv" > "$object/build.log" 2>&1; then
    tail -20 "$object/build.log"
    echo "tb_reset_ports: build FAILED"
    return 1
  fi
  "$object/tb_reset_ports" > "$object/run.log" 2>&1
  status=$?
  grep -v '^- \|^case ' "$object/run.log"
  if [ $status -ne 0 ] || ! grep -q "^RESET PORTS PASS" "$object/run.log"; then
    return 1
  fi
  return 0
}

if wanted fma; then
  run_unit fma fma.hex "$rtl/qp_fma.sv" "$rtl/qp_booth_recode.sv" "$rtl/qp_mul24.sv" \
    "$rtl/qp_prefix_adder.sv" "$rtl/qp_lzc.sv" || failed=1
fi
if wanted divsqrt; then
  run_unit divsqrt divsqrt.hex "$rtl/qp_divsqrt.sv" "$rtl/qp_divsqrt_step.sv" \
    "$rtl/qp_prefix_adder.sv" || failed=1
fi
if wanted scan; then
  run_unit scan scan.txt "$rtl/qp_scan.sv" "$rtl/qp_booth_recode.sv" "$rtl/qp_mul24.sv" \
    "$rtl/qp_prefix_adder.sv" || failed=1
fi
if wanted reset_ports; then
  run_reset_ports || failed=1
fi

if [ $failed -ne 0 ]; then
  echo "Unit tests FAILED"
  exit 1
fi
echo "Unit tests PASSED"
