#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : slicer sector boundary bench of veqf
# ----------------------------------------------------------------------------
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
sources=${SOURCES:-$root/build/veqf/src}
out=${OUT:-$root/build/veqf/unit-slicer-boundary}
stride=${STRIDE:-1}
jobs=${JOBS:-4}
time_limit=600

# ----------------------------------------------------------------------------
# Build and run on one RTL folder: $1 = RTL folder, $2 = output folder
# ----------------------------------------------------------------------------
suite() {
  rtl=$1
  dir=$2
  rm -rf "$dir" && mkdir -p "$dir"

  for file in "$rtl/veq_slicer.sv" "$rtl/veq_cordic_step.sv"; do
    if [ ! -f "$file" ]; then
      echo "missing $file (make veqf-sources builds the sources)"
      echo "SLICER-BOUNDARY FAIL"
      return 1
    fi
  done

  if ! verilator --cc --exe --build -Wall -O2 -j "$jobs" --top-module veq_slicer -Mdir "$dir/obj" \
      "$rtl/veq_slicer.sv" "$rtl/veq_cordic_step.sv" "$here/boundary_tb.cpp" > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "bench build failed, log in $dir/build.log"
    echo "SLICER-BOUNDARY FAIL"
    return 1
  fi

  timeout "$time_limit" "$dir/obj/Vveq_slicer" "$stride" > "$dir/run.log" 2>&1
  code=$?
  cat "$dir/run.log"
  if [ "$code" -ne 0 ] || ! grep -q '^PASS slicer boundary' "$dir/run.log"; then
    echo "SLICER-BOUNDARY FAIL"
    return 1
  fi
  echo "SLICER-BOUNDARY PASS"
  return 0
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
case ${1:-run} in
  run)
    suite "$sources/rtl" "$out/run"
    ;;

  fault)
    # The fault is planted in a copy of the sources, and the bench must fail on it
    fault=$out/fault-step5_x_turn
    rm -rf "$fault" && mkdir -p "$fault/src"
    if [ ! -d "$sources/rtl" ]; then
      echo "missing $sources/rtl (make veqf-sources builds the sources)"
      echo "planted fault step5_x_turn: not run"
      exit 1
    fi
    cp -r "$sources/rtl" "$fault/src/"
    if ! patch -d "$fault/src" -p1 --forward --no-backup-if-mismatch --quiet < "$here/faults/step5_x_turn.patch"; then
      echo "planted fault step5_x_turn: patch does not apply"
      exit 1
    fi
    suite "$fault/src/rtl" "$fault/run" > "$fault/suite.log" 2>&1
    cat "$fault/suite.log"
    if ! grep -q '^FAIL slicer boundary' "$fault/suite.log"; then
      echo "planted fault step5_x_turn: not detected"
      exit 1
    fi
    echo "planted fault step5_x_turn: detected"
    ;;

  *)
    echo "usage: $0 [run|fault]"
    exit 2
    ;;
esac
