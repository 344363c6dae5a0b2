#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : bench of the gated SRAM wrappers of veq-lp
# ----------------------------------------------------------------------------
# run:   builds tb_sram_gates.sv on the wrappers of the veq-lp copy and runs it
# fault: plants each patch of faults/ in a copy of the sources; the bench must fail on each
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
sources=${SOURCES:-$root/build/lp/src}
out=${OUT:-$root/build/lp/unit-sram-gates}
jobs=${JOBS:-4}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
seeds="1 2 3"
time_limit=120

# ----------------------------------------------------------------------------
# Build and run on one RTL folder: $1 = RTL folder, $2 = output folder
# ----------------------------------------------------------------------------
suite() {
  rtl=$1
  dir=$2
  rm -rf "$dir" && mkdir -p "$dir"

  wrappers="$rtl/veq_matrix_bank.sv $rtl/veq_centroid_ram.sv $rtl/veq_kernel_ram.sv $rtl/veq_clock_gate.sv"
  for file in $wrappers "$cells" "$root/sim/fakeregfile_128x64.v" "$root/sim/fakeram7_256x32.v" \
      "$root/sim/fakeram7_64x28.v"; do
    if [ ! -f "$file" ]; then
      echo "missing $file (make lp-sources builds the sources)"
      echo "SRAM-GATES FAIL"
      return 1
    fi
  done

  if ! timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      -Wno-SPECIFYIGN -j "$jobs" --top-module tb_sram_gates -Mdir "$dir/obj" -o tb_sram_gates \
      $wrappers "$root"/sim/*.v "$cells" "$here/tb_sram_gates.sv" > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "bench build failed, log in $dir/build.log"
    echo "SRAM-GATES FAIL"
    return 1
  fi

  status=0
  for seed in $seeds; do
    log=$dir/seed$seed.log
    timeout "$time_limit" "$dir/obj/tb_sram_gates" +seed="$seed" > "$log" 2>&1
    grep -E '^(ERROR|NOTE|BENCH)' "$log" | head -6
    if ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
      echo "seed $seed: failed, log in $log"
      status=1
    else
      echo "seed $seed: passed"
    fi
  done

  if [ "$status" -eq 0 ]; then
    echo "SRAM-GATES PASS"
  else
    echo "SRAM-GATES FAIL"
  fi
  return $status
}

# ----------------------------------------------------------------------------
# Planted fault: $1 = patch; the bench must end with its own fail line
# ----------------------------------------------------------------------------
fault() {
  patch_file=$1
  fault_name=$(basename "$patch_file" .patch)
  fault_dir=$out/fault-$fault_name
  rm -rf "$fault_dir" && mkdir -p "$fault_dir/src"
  if [ ! -d "$sources/rtl" ]; then
    echo "missing $sources/rtl (make lp-sources builds the sources)"
    echo "planted fault $fault_name: not run"
    return 1
  fi
  cp -r "$sources/rtl" "$fault_dir/src/"
  if ! patch -d "$fault_dir/src" -p1 --forward --no-backup-if-mismatch --quiet < "$patch_file"; then
    echo "planted fault $fault_name: patch does not apply"
    return 1
  fi
  suite "$fault_dir/src/rtl" "$fault_dir/run" > "$fault_dir/suite.log" 2>&1
  cat "$fault_dir/suite.log"
  if ! grep -q '^BENCH FAIL' "$fault_dir/run/seed1.log"; then
    echo "planted fault $fault_name: not detected"
    return 1
  fi
  echo "planted fault $fault_name: detected, $(grep '^BENCH FAIL' "$fault_dir/run/seed1.log")"
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
case ${1:-run} in
  run)
    suite "$sources/rtl" "$out/run"
    ;;

  fault)
    result=0
    found=0
    for patch_file in "$here"/faults/*.patch; do
      [ -f "$patch_file" ] || continue
      found=1
      fault "$patch_file" || result=1
    done
    if [ "$found" -eq 0 ]; then
      echo "no planted fault found in $here/faults"
      result=1
    fi
    exit $result
    ;;

  *)
    echo "usage: $0 [run|fault]"
    exit 2
    ;;
esac
