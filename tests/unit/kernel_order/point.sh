#!/bin/sh
# ----------------------------------------------------------------------------
# point.sh : one sweep point of the kernel-order bench
# ----------------------------------------------------------------------------
# Arguments: setup, lead, hclk period, hclk phase, operation, posting offset.
# run.sh exports out, here, root, seed and time_limit.
set -u

tag=$1-$5-lead$2-phase$4-post$6
result=$out/points/$tag.result
timeout "$time_limit" "$out/obj/tb_kernel_order" +setup="$1" +lead="$2" +hclk_ns="$3" +hclk_phase="$4" \
  +op="$5" +post="$6" +seed="$seed" +clk_ns=0.740 +verilator+seed+"$seed" \
  +trace="$out/points/$tag.trace" > "$out/points/$tag.log" 2>&1
code=$?
if [ "$code" -ne 0 ] || ! grep -q '^BENCH DONE' "$out/points/$tag.log"; then
  echo "POINT $tag  simulation ended with status $code, log in $out/points/$tag.log  FAIL" > "$result"
  exit 0
fi
PYTHONPATH=$root timeout "$time_limit" python3 "$here/check.py" "$out/points/$tag.trace" > "$result" 2>&1
code=$?
if [ "$code" -gt 1 ] || ! grep -q '^POINT' "$result"; then
  echo "POINT $tag  check ended with status $code, output in $result  FAIL" >> "$result"
fi
exit 0
