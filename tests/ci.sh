#!/bin/bash
# Landing checks: each step runs even if an earlier one failed, and the last line counts them.
# After the lock, four groups run side by side, since they share no build folder: the 800 MHz
# grade, the mutants and revision faults, the 900 MHz grade and the narrow derivative. Within a group the steps run in
# order, and the report lists every step in the order below.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$*" > build/ci/$name.command
  if "$@" >build/ci/$name.log 2>&1; then
    echo "passed $((SECONDS - start))" > build/ci/$name.status
  else
    echo "failed $((SECONDS - start))" > build/ci/$name.status
  fi
}

grade_800() {
  step model make model-test
  step bench make bench
  step bench_slice make bench-slice
  step synth_slice make synth-slice
  step place_slice make global-place-slice
  step equivalence_slice make equivalence-slice-scan SLICE_SCAN_NETLIST=build/mrc_slice/scan_stitch/mrc_slice.v
  step bank_gates_fails make check-bank-gates-fails BANK_GATES_STAGE=global_place
  step early_slice make early-slice
  step synth_top make synth-top
  step early_top make early-top
  step floorplan_check make check-floorplan-slice
  step floorplan_check_fails make check-floorplan-fails
  step cases make cases-check
  step revision_fault make bench-revision-fault
  step fifo_start make fifo-start
  step fifo_start_fails make fifo-start-fails
}

# MUTANTS AND REVISION FAULTS
revision() {
  step mutants make mutants
  step code_gate_fault make bench-code-gate-fault
  step define_fault make revision-define-fails
}

grade_900() {
  step bench_900 make bench-900
  step place_slice_900 make global-place-slice-900
  step early_slice_900 make early-slice-900
  step early_top_900 make early-top-900
}

grade_narrow() {
  step bench_narrow make bench-narrow
  step place_slice_narrow make global-place-slice-narrow
  step equivalence_slice_narrow make equivalence-slice-scan-narrow SLICE_SCAN_NETLIST=build/narrow/mrc_slice/scan_stitch/mrc_slice.v
  step early_slice_narrow make early-slice-narrow
  step floorplan_check_narrow make check-floorplan-slice-narrow
  step floorplan_check_fails_narrow make check-floorplan-fails-narrow
  step floorplan_columns_fails_narrow make check-floorplan-fails-columns-narrow
  step synth_top_narrow make synth-top-narrow
  step early_top_narrow make early-top-narrow
}

start=$SECONDS
step lock make lock
grade_800 &
revision &
grade_900 &
grade_narrow &
wait

# REPORT
passed=0
failed=0
failures=""
for name in lock model bench bench_slice synth_slice place_slice equivalence_slice bank_gates_fails early_slice synth_top early_top \
    floorplan_check floorplan_check_fails cases revision_fault fifo_start fifo_start_fails \
    mutants code_gate_fault define_fault \
    bench_900 place_slice_900 early_slice_900 early_top_900 \
    bench_narrow place_slice_narrow equivalence_slice_narrow early_slice_narrow floorplan_check_narrow \
    floorplan_check_fails_narrow floorplan_columns_fails_narrow synth_top_narrow early_top_narrow; do
  echo "== $name: $(cat build/ci/$name.command 2>/dev/null)"
  read -r result seconds 2>/dev/null < build/ci/$name.status || result=missing
  if [ "$result" = passed ]; then
    passed=$((passed + 1))
    echo "   passed in $seconds s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAILED ($result), last lines of build/ci/$name.log:"
    tail -n 30 build/ci/$name.log 2>/dev/null | sed 's/^/   | /'
  fi
done

echo
echo "wall time of the checks: $((SECONDS - start)) s"
if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
