#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the RLS unit bench
# ----------------------------------------------------------------------------
set -e
export PYTHONDONTWRITEBYTECODE=1

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${1:-$root/rtl}
out=${OUT:-$root/build/rls}
seeds=${SEEDS:-"1 2 3"}

mkdir -p "$out"

# Build
verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_rls -Mdir "$out/obj" -o tb_rls \
  "$here/tb_rls.sv" "$rtl"/veq_rls*.sv "$rtl/veq_matrix_bank.sv" \
  "$root/sim/fakeregfile_128x64.v" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

# Run
status=0
for seed in $seeds; do
  case_dir=$out/seed$seed
  if ! python3 "$here/rls_vectors.py" --seed "$seed" --out "$case_dir"; then
    echo "seed $seed: no vectors"
    status=1
    continue
  fi
  code=0
  "$out/obj/tb_rls" +dir="$case_dir" > "$case_dir/run.log" 2>&1 || code=$?
  cat "$case_dir/run.log"
  if [ "$code" -ne 0 ] || ! grep -q '^rls unit: [0-9]* passed, 0 failed$' "$case_dir/run.log"; then
    echo "seed $seed: failed, exit status $code"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "RLS-UNIT PASS"
else
  echo "RLS-UNIT FAIL"
fi
exit $status
