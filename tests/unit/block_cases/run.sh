#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : block cases of veqf on the revision 2 testbench
# ----------------------------------------------------------------------------
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
sources=${SOURCES:-$root/build/veqf/src}
r2=${R2_SOURCES:-$root/build/r2/src}
out=${OUT:-$root/build/veqf/unit-block-cases}
period_ns=${PERIOD_NS:-0.6666}
jobs=${JOBS:-4}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cases="coeff_codes sector_boundary"
time_limit=120

# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------
vectors() {
  if ! python3 "$here/cases.py" --sources "$r2" --out "$out/cases"; then
    echo "vector files not written (make veqf-sources builds the revision 2 copy)"
    return 1
  fi
}

# ----------------------------------------------------------------------------
# Build and run on one RTL folder: $1 = RTL folder, $2 = output folder, $3 = cases
# ----------------------------------------------------------------------------
suite() {
  rtl=$1
  dir=$2
  rm -rf "$dir" && mkdir -p "$dir"

  for file in "$rtl/veq.sv" "$r2/tb/veq_tb.sv" "$root/veqf/rtl/veqf.sv" "$cells"; do
    if [ ! -f "$file" ]; then
      echo "missing $file"
      echo "BLOCK-CASES FAIL"
      return 1
    fi
  done

  # The testbench of the revision 2 copy, unchanged, with the top and lane count of veqf
  if ! timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      -Wno-SPECIFYIGN -j "$jobs" -I"$rtl" --top-module veq_tb -Mdir "$dir/obj" -o veq_tb \
      -DVEQ_TB_DUT=veqf -DVEQ_TB_LANES=2 "$rtl"/*.sv "$root/veqf/rtl/veqf.sv" "$root"/sim/*.v "$cells" \
      "$r2/tb/veq_tb.sv" > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "bench build failed, log in $dir/build.log"
    echo "BLOCK-CASES FAIL"
    return 1
  fi

  status=0
  for case_name in $3; do
    log=$dir/$case_name.log
    timeout "$time_limit" "$dir/obj/veq_tb" +test="$case_name" +cases="$out/cases" +period_ns="$period_ns" \
      > "$log" 2>&1
    grep -E '^(ERROR|NOTE   [0-9]|BENCH)' "$log" | head -8
    if ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
      echo "$case_name: failed, log in $log"
      status=1
    else
      echo "$case_name: passed"
    fi
  done

  if [ "$status" -eq 0 ]; then
    echo "BLOCK-CASES PASS"
  else
    echo "BLOCK-CASES FAIL"
  fi
  return $status
}

# ----------------------------------------------------------------------------
# Planted fault: $1 = patch, $2 = case that must fail
# ----------------------------------------------------------------------------
# The fault is planted in a copy of the sources, and the case must end with
# the testbench's own fail line.
fault() {
  patch_file=$1
  fault_name=$(basename "$patch_file" .patch)
  fault_dir=$out/fault-$fault_name
  rm -rf "$fault_dir" && mkdir -p "$fault_dir/src"
  if [ ! -d "$sources/rtl" ]; then
    echo "missing $sources/rtl (make veqf-sources builds the sources)"
    echo "planted fault $fault_name: not run"
    return 1
  fi
  cp -r "$sources/rtl" "$fault_dir/src/"
  if ! patch -d "$fault_dir/src" -p1 --forward --no-backup-if-mismatch --quiet < "$patch_file"; then
    echo "planted fault $fault_name: patch does not apply"
    return 1
  fi
  suite "$fault_dir/src/rtl" "$fault_dir/run" "$2" > "$fault_dir/suite.log" 2>&1
  cat "$fault_dir/suite.log"
  if ! grep -q '^BENCH FAIL' "$fault_dir/run/$2.log"; then
    echo "planted fault $fault_name: not detected by $2"
    return 1
  fi
  echo "planted fault $fault_name: detected by $2, $(grep '^BENCH FAIL' "$fault_dir/run/$2.log")"
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
case ${1:-run} in
  run)
    vectors || { echo "BLOCK-CASES FAIL"; exit 1; }
    suite "$sources/rtl" "$out/run" "$cases"
    ;;

  fault)
    vectors || exit 1
    result=0
    fault "$here/faults/top_digit_two.patch" coeff_codes || result=1
    fault "$here/../slicer_boundary/faults/step5_x_turn.patch" sector_boundary || result=1
    exit $result
    ;;

  *)
    echo "usage: $0 [run|fault]"
    exit 2
    ;;
esac
