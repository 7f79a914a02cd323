#!/bin/bash
# Landing checks: each step runs even if an earlier one failed, and the last line counts them.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 30 "$log" | sed 's/^/   | /'
  fi
}

step lock make lock
step model make model-test
step bench make bench
step bench_slice make bench-slice
step synth_slice make synth-slice
step place_slice make global-place-slice
step equivalence_slice make equivalence-slice-scan SLICE_SCAN_NETLIST=build/mrc_slice/scan_stitch/mrc_slice.v
step early_slice make early-slice
step synth_top make synth-top
step early_top make early-top
step floorplan_check make check-floorplan-slice
step floorplan_check_fails make check-floorplan-fails

step cases make cases-check
step revision_fault make bench-revision-fault

# RELEASE 2.1
# The patched copy in build/eco: its model, cases, bench, mutants and planted faults. The same
# mutants on release 2.0's RTL run in make signoff.
step eco_source make eco-source
step eco_model make model-test-eco
step eco_cases make eco-cases
step bench_eco make bench-eco
step mutants_eco make mutants-eco
step eco_fault make bench-eco-fault
step eco_old_bench make bench-eco-old-bench

# 900 MHZ GRADE
step bench_900 make bench-900
step place_slice_900 make global-place-slice-900
step early_slice_900 make early-slice-900
step early_top_900 make early-top-900

echo
if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
