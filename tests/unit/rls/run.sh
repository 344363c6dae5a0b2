#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the RLS unit bench
# ----------------------------------------------------------------------------
set -e
export PYTHONDONTWRITEBYTECODE=1

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/rls
seeds=${SEEDS:-"1 2 3"}

mkdir -p "$out"

# Build
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_rls -Mdir "$out/obj" -o tb_rls \
  "$here/tb_rls.sv" "$root"/rtl/veq_rls*.sv "$root/rtl/veq_matrix_bank.sv" \
  "$root/sim/fakeregfile_128x64.v" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

# Run
status=0
for seed in $seeds; do
  case_dir=$out/seed$seed
  python3 "$here/rls_vectors.py" --seed "$seed" --out "$case_dir"
  "$out/obj/tb_rls" +dir="$case_dir" | tee "$case_dir/run.log" || status=1
done
exit $status
