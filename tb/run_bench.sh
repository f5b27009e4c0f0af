#!/usr/bin/env bash
# Build the testbenches and run every test, or the tests named
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb}
tests=${TESTS:-"workload resets admission xoff xoff_reset config frames stalls backlog phase rate sched candidates spacing reserve_raise refill cfg_cut cfg_cross uplink_cut stall_sweep ready_random full_buffer slice_traffic slice_resets"}
if [ $# -gt 0 ]; then tests="$*"; fi
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Runs named slice_* belong to the partition's own bench, the others to the top's.
top_tests=""
slice_tests=""
for test in $tests; do
  case "$test" in
    slice_*) slice_tests="$slice_tests $test" ;;
    *) top_tests="$top_tests $test" ;;
  esac
done

# Build each bench once, from the project's root like the runs. INTERNAL_CHECKS adds the probes that
# reach inside the design, which the portable bench leaves out.
cd "$root"
mkdir -p "$build"
echo "building in $build"
if [ -n "$top_tests" ]; then
  verilator --binary --timing -j ${BUILD_JOBS:-2} -Wno-fatal --timescale 1ns/1ps -DINTERNAL_CHECKS \
    -f "$root/tb/spb_tb.f" --top-module spb_tb -Mdir "$build/obj" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; exit 1; }
fi
if [ -n "$slice_tests" ]; then
  verilator --binary --timing -j ${BUILD_JOBS:-2} -Wno-fatal --timescale 1ns/1ps \
    -f "$root/tb/spb_slice_tb.f" --top-module spb_slice_tb -Mdir "$build/slice" > "$build/slice_build.log" 2>&1 \
    || { tail -20 "$build/slice_build.log"; exit 1; }
fi

# run each test
failed=0
total=0
for test in $tests; do
  start=$(date +%s.%N)
  case "$test" in
    slice_*) "$build/slice/Vspb_slice_tb" +test="${test#slice_}" +period_ns=1 > "$build/$test.log" 2>&1 || true ;;
    *) "$build/obj/Vspb_tb" +test="$test" +period_ns=1 > "$build/$test.log" 2>&1 || true ;;
  esac
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^$' "$build/$test.log" | tail -1)
  total=$(echo "$total + $seconds" | bc)
  printf '%-14s %6.1f s  %s\n' "$test" "$seconds" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$build/$test.log"; then
    failed=$((failed + 1))
    grep '^ERROR\|%Error\|Assertion failed' "$build/$test.log" | head -10 | sed 's/^/  /' || true
  fi
done
printf 'all runs %.1f s\n' "$total"
echo "$failed of $(echo $tests | wc -w) tests failed"
[ "$failed" -eq 0 ]
