#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# Start the function checks of both levels, which take longest, beside the flow
# Each runs four simulations at a time, so that with the flow's four threads
# the machine is not oversubscribed.
declare -A function_pids
for level in fdc_top fdc_rx; do
  echo "== function checks of $level start in the background"
  signoff run "signoff/$level.toml" -j 4 --only lock,design,bench,coverage,mutants \
    --out "$out/$level.function" >"$out/function_$level.log" 2>&1 &
  function_pids[$level]=$!
done

step model /usr/bin/python3 -m pytest -q model
step flow make ci-flow place-rx
step equivalence make equivalence-rx
step place-top make place-top abstract-rx

# Start the scan shift tests, the longest of the negative tests, beside the
# steps that follow; they read only the placed levels and work in folders
# of their own.
echo "== scan shift tests start in the background"
/usr/bin/python3 -m pytest -q tests/checks/test_scan_shift.py >"$out/check-tests-scan.log" 2>&1 &
scan_tests_pid=$!
step early-rx signoff run signoff/fdc_rx.toml --early build/fdc_rx/5_place.def --out "$out/fdc_rx.early"
step early-top signoff run signoff/fdc_top.toml --early build/fdc_top/5_place.def --out "$out/fdc_top.early"
step floorplan-rx python3 checks/floorplan.py fdc_rx
step floorplan-top python3 checks/floorplan.py fdc_top
step four-state bash checks/four_state.sh
step property make property-bank
step withdraw-negative make bench-negative
step check-tests /usr/bin/python3 -m pytest -q tests/checks --ignore=tests/checks/test_scan_shift.py

# Collect the scan shift tests
echo "== check-tests-scan: /usr/bin/python3 -m pytest -q tests/checks/test_scan_shift.py"
if wait "$scan_tests_pid"; then
  passed=$((passed + 1))
  echo "   pass"
else
  failed=$((failed + 1))
  failures+=("check-tests-scan")
  echo "   FAIL, last lines of $out/check-tests-scan.log:"
  tail -n 25 "$out/check-tests-scan.log" | sed 's/^/   | /'
fi

# Collect the function checks
for level in fdc_top fdc_rx; do
  echo "== function checks of $level"
  if wait "${function_pids[$level]}"; then
    passed=$((passed + 1))
    echo "   pass"
  else
    failed=$((failed + 1))
    failures+=("function-$level")
    echo "   FAIL, last lines of $out/function_$level.log:"
  fi
  tail -n 12 "$out/function_$level.log" | sed 's/^/   | /'
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
