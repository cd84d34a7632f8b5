#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/fp
vectors=${FP_VECTORS:-$build/vectors}
failed=0

python3 "$root/model/fp32.py" --selftest || failed=1

# vectors are written afresh unless FP_VECTORS names a folder that holds them
if [ -z "${FP_VECTORS:-}" ]; then
  python3 "$here/gen_vectors.py" --out "$vectors" || exit 1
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

run_unit fma fma.hex "$root/rtl/qp_fma.sv" "$root/rtl/qp_booth_recode.sv" "$root/rtl/qp_mul24.sv" \
  "$root/rtl/qp_prefix_adder.sv" "$root/rtl/qp_lzc.sv" || failed=1
run_unit divsqrt divsqrt.hex "$root/rtl/qp_divsqrt.sv" "$root/rtl/qp_divsqrt_step.sv" \
  "$root/rtl/qp_prefix_adder.sv" || failed=1
run_unit scan scan.txt "$root/rtl/qp_scan.sv" "$root/rtl/qp_booth_recode.sv" "$root/rtl/qp_mul24.sv" \
  "$root/rtl/qp_prefix_adder.sv" || failed=1

if [ $failed -ne 0 ]; then
  echo "FP unit tests FAILED"
  exit 1
fi
echo "FP unit tests PASSED"
