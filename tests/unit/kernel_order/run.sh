#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : kernel write and re-initialization at a sample edge
# ----------------------------------------------------------------------------
# usage: run.sh [RTL folder], default rtl/ of the repository
set -u
export LC_ALL=C

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || { echo "missing RTL folder ${1:-}"; echo "KERNEL-ORDER FAIL"; exit 1; }
out=${OUT:-$root/build/unit-kernel-order}
jobs=${JOBS:-4}
seed=${SEED:-1}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
time_limit=20

# The memory models beside a copied RTL folder go first
sim=$root/sim
if [ -f "$rtl/../sim/fakeram7_64x28.v" ]; then
  sim=$(cd "$rtl/../sim" && pwd)
fi

fail() {
  echo "$1"
  echo "KERNEL-ORDER FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
rm -rf "$out" && mkdir -p "$out/points"
for file in "$rtl/veq.sv" "$sim/fakeram7_64x28.v" "$cells"; do
  [ -f "$file" ] || fail "missing $file"
done
python3 -c 'import sys; sys.path.insert(0, sys.argv[1]); import model' "$root" 2>/dev/null \
  || fail "model/ of the repository does not import"

if ! timeout 300 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -Wno-SPECIFYIGN -j "$jobs" -I"$rtl" --top-module tb_kernel_order -Mdir "$out/obj" -o tb_kernel_order \
    "$rtl"/*.sv "$sim"/*.v "$cells" "$here/tb_kernel_order.sv" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  fail "bench build failed, log in $out/build.log"
fi

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# Each line: setup, lead, hclk period, hclk phase, operation, posting offset.
# The offset counts enabled edges before the target sample edge S. Offsets 6
# to 18 put the edge of performance on each edge from about S-6 to S+4, and
# 60 and -40 put it far on either side. The edge moves in whole hclk cycles,
# so lead delays the stream by 0 to 3 clk cycles and the hclk phase takes two
# values to reach the edges in between. Setup B runs hclk at twice the clk
# period with aligned rising edges.
sweep=$out/sweep.txt
: > "$sweep"
for op in command kernel; do
  for setup in A C; do
    echo "$setup 0 2.5 0.413 $op 60" >> "$sweep"
    echo "$setup 0 2.5 0.413 $op -40" >> "$sweep"
    for phase in 0.413 0.783; do
      for lead in 0 1 2 3; do
        for post in 18 17 16 15 14 13 12 11 10 9 8 7 6; do
          echo "$setup $lead 2.5 $phase $op $post" >> "$sweep"
        done
      done
    done
  done
  echo "B 0 1.48 0.37 $op 60" >> "$sweep"
  echo "B 0 1.48 0.37 $op -40" >> "$sweep"
  for lead in 0 1; do
    for post in 18 17 16 15 14 13 12 11 10 9 8 7 6; do
      echo "B $lead 1.48 0.37 $op $post" >> "$sweep"
    done
  done
done
for setup in A C; do
  echo "$setup 0 2.5 0.413 none 0" >> "$sweep"
done
echo "B 0 1.48 0.37 none 0" >> "$sweep"

# Points run side by side, each into its own result file
export out here root seed time_limit
xargs -P "$jobs" -L 1 sh "$here/point.sh" < "$sweep"
while read -r setup lead period phase op post; do
  result=$out/points/$setup-$op-lead$lead-phase$phase-post$post.result
  if [ -f "$result" ]; then
    cat "$result"
  else
    echo "POINT $setup-$op-lead$lead-phase$phase-post$post  no result  FAIL"
  fi
done < "$sweep" > "$out/points.log"
grep -v '^POINT.* PASS$' "$out/points.log"

# Table of the edge of performance against the outcome
grep '^POINT setup' "$out/points.log" | awk '{ key = $3 " " $4 " " $10; n[key]++; if ($NF != "PASS") f[key]++ }
  END { for (k in n) printf "EDGE %-16s points %3d failed %3d\n", k, n[k], f[k] }' | sort -k2,2 -k3,3 -k4,4n

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
total=$(grep -c '^POINT' "$out/points.log")
failed=$(grep '^POINT' "$out/points.log" | grep -vc ' PASS$')
expected=$(grep -c . "$sweep")
echo "FIGURE kernel_order_points $total"
echo "FIGURE kernel_order_failed $failed"
if [ "$total" -ne "$expected" ]; then
  fail "$total of $expected points reported"
fi
if [ "$failed" -ne 0 ]; then
  fail "$failed of $total points failed"
fi
echo "KERNEL-ORDER PASS"
