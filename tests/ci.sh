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

verdict() {
  # signoff exits 0 on PASS, OPEN and PARTIAL, and 1 on FAIL
  local log=build/ci/$1.log
  tail -n 1 "$log"
}

step lock make lock
step model make model-test
step bench make bench
step bench_slice make bench-slice
step synth_slice make synth-slice
step place_slice make gpl-slice
step eqcheck_slice make eqcheck-slice
step early_slice make early-slice
step synth_top make synth-top
step early_top make early-top
step floorplan_check make check-floorplan

echo
if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
