#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : RLS update length of veqf under sustained traffic
# ----------------------------------------------------------------------------
set -u
export LC_ALL=C

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
sources=$root/build/veqf/src
out=$root/build/veqf/unit-rls
seeds=${SEEDS:-"1 2 3"}
updates=${UPDATES:-64}
d_delay=${D_DELAY:-11}
min_publications=50
jobs=${JOBS:-4}
time_limit=60

# ----------------------------------------------------------------------------
# Build and run on one RTL folder: $1 = RTL folder, $2 = output folder
# ----------------------------------------------------------------------------
# The bench runs on past assertion failures, so that its figures are printed.
# Every failure of the assertion in veq_rls.sv is counted from the log.
suite() {
  rtl=$1
  dir=$2
  rm -rf "$dir" && mkdir -p "$dir"

  for file in "$rtl"/veq_rls.sv "$rtl"/veq_rls_seq.sv "$rtl"/veq_matrix_bank.sv "$root/sim/fakeregfile_128x64.v"; do
    if [ ! -f "$file" ]; then
      echo "missing $file (make veqf-sources builds the sources)"
      echo "RLS-SUSTAINED FAIL"
      return 1
    fi
  done

  if ! timeout 120 verilator --binary --timing --assert -j "$jobs" --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style --top-module tb_rls_sustained -Mdir "$dir/obj" -o tb_rls_sustained \
      "$here/tb_rls_sustained.sv" "$rtl"/veq_rls*.sv "$rtl/veq_matrix_bank.sv" \
      "$root/sim/fakeregfile_128x64.v" > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "bench build failed, log in $dir/build.log"
    echo "RLS-SUSTAINED FAIL"
    return 1
  fi

  status=0
  for seed in $seeds; do
    log=$dir/seed$seed.log
    timeout "$time_limit" "$dir/obj/tb_rls_sustained" +seed="$seed" +updates="$updates" \
      +min_publications="$min_publications" +d_delay="$d_delay" +verilator+seed+"$seed" +verilator+error+limit+100000 \
      > "$log" 2>&1
    code=$?
    asserts=$(grep -c 'veq_rls.sv:[0-9]*: Assertion failed' "$log")
    grep '^FAIL' "$log" | head -5
    grep -E '^seed [0-9]+: ' "$log"
    if [ "$code" -eq 124 ]; then
      echo "seed $seed: timed out after $time_limit s"
    fi
    if [ "$code" -ne 0 ] || [ "$asserts" -ne 0 ] || ! grep -q "^seed $seed: all checks passed" "$log"; then
      echo "seed $seed: failed, exit status $code, $asserts assertion failures in veq_rls.sv, log in $log"
      status=1
    fi
    echo "FIGURE rls_assertion_failures $asserts" >> "$log"
  done

  # Figures over all seeds
  cat "$dir"/seed*.log | awk -v seeds="$(echo $seeds | wc -w)" '
    $1 == "FIGURE" { value[$2] = $3; total[$2] += $3; seen[$2]++
                     if (!($2 in low) || $3 < low[$2]) low[$2] = $3
                     if (!($2 in high) || $3 > high[$2]) high[$2] = $3 }
    END {
      if (seen["rls_publications"] != seeds) { print "figures missing from a seed"; exit 1 }
      printf "FIGURE rls_seeds %d\n", seeds
      printf "FIGURE rls_publications %d\n", total["rls_publications"]
      printf "FIGURE rls_publications_seed_min %d\n", low["rls_publications"]
      printf "FIGURE rls_updates %d\n", total["rls_updates"]
      printf "FIGURE rls_pub_max_interval %d\n", high["rls_pub_max_interval"]
      printf "FIGURE rls_update_cycles_min %d\n", low["rls_update_cycles_min"]
      printf "FIGURE rls_update_cycles_max %d\n", high["rls_update_cycles_max"]
      printf "FIGURE rls_update_slack_min %d\n", low["rls_update_slack_min"]
      printf "FIGURE rls_late_edges %d\n", total["rls_late_edges"]
      printf "FIGURE rls_dropped_samples %d\n", total["rls_dropped_samples"]
      printf "FIGURE rls_assertion_failures %d\n", total["rls_assertion_failures"]
    }' || status=1

  if [ "$status" -eq 0 ]; then
    echo "RLS-SUSTAINED PASS"
  else
    echo "RLS-SUSTAINED FAIL"
  fi
  return $status
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
case ${1:-run} in
  run)
    suite "$sources/rtl" "$out/run"
    ;;

  fault)
    # The fault is planted in a copy, and the test must fail on it through
    # the late engine: the assertion and the bench's own check both fire.
    fault=$out/fault-late_engine
    rm -rf "$fault" && mkdir -p "$fault/src"
    if [ ! -d "$sources/rtl" ]; then
      echo "missing $sources/rtl (make veqf-sources builds the sources)"
      echo "planted fault late_engine: not run"
      exit 1
    fi
    cp -r "$sources/rtl" "$fault/src/"
    if ! patch -d "$fault/src" -p1 --forward --no-backup-if-mismatch --quiet < "$here/faults/late_engine.patch"; then
      echo "planted fault late_engine: patch does not apply"
      exit 1
    fi
    suite "$fault/src/rtl" "$fault/run" > "$fault/suite.log" 2>&1
    cat "$fault/suite.log"
    asserts=$(awk '$2 == "rls_assertion_failures" { print $3 }' "$fault/suite.log" | tail -1)
    late=$(awk '$2 == "rls_late_edges" { print $3 }' "$fault/suite.log" | tail -1)
    if ! grep -q '^RLS-SUSTAINED FAIL$' "$fault/suite.log"; then
      echo "planted fault late_engine: not detected"
      exit 1
    fi
    if [ "${asserts:-0}" -eq 0 ] || [ "${late:-0}" -eq 0 ]; then
      echo "planted fault late_engine: failed without a late update (assertion ${asserts:-none}, late edges ${late:-none})"
      exit 1
    fi
    echo "planted fault late_engine: detected, $asserts assertion failures and $late late period edges"
    ;;

  *)
    echo "usage: $0 [run|fault]"
    exit 2
    ;;
esac
