#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

# Lay out at the Makefile's own clk period
unset CLK_PERIOD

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

# Run the function checks of one level at both grades
# The testbench and RTL are the same at both grades, so coverage and mutants
# run once, and the 1.2 GHz configuration runs only the bench at its own
# period. A status file that is missing counts as a failure.
function_checks() {
  local level=$1
  signoff run "signoff/$level.toml" -j 4 --only lock,design,bench,coverage,mutants \
    --out "$out/$level.function" >"$out/function_$level.log" 2>&1
  echo $? >"$out/function_$level.status"
  signoff run "signoff/${level}_1200.toml" -j 4 --only lock,design,bench \
    --out "$out/${level}_1200.function" >"$out/function_${level}_1200.log" 2>&1
  echo $? >"$out/function_${level}_1200.status"
}

# Start the function checks of both levels, which take longest, beside the flow
# Each runs four simulations at a time, so that with the flow's four threads
# the machine is not oversubscribed.
function_pids=()
for level in fdc_top fdc_rx; do
  echo "== function checks of $level at both grades start in the background"
  function_checks "$level" &
  function_pids+=($!)
done

step model /usr/bin/python3 -m pytest -q model
step flow make ci-flow place-rx
step equivalence make equivalence-rx
step place-top make place-top abstract-rx

# Start the scan shift and floorplan tests, the longest of the negative
# tests, beside the steps that follow; they read only the placed levels and
# the routed partition, and work in folders of their own.
background_tests=(scan:tests/checks/test_scan_shift.py floorplan:tests/checks/test_floorplan.py)
background_pids=()
for entry in "${background_tests[@]}"; do
  echo "== ${entry#*:} starts in the background"
  /usr/bin/python3 -m pytest -q "${entry#*:}" >"$out/check-tests-${entry%%:*}.log" 2>&1 &
  background_pids+=($!)
done
step early-rx signoff run signoff/fdc_rx.toml --early build/fdc_rx/5_place.def --out "$out/fdc_rx.early"
step early-rx-1200 signoff run signoff/fdc_rx_1200.toml --early build/fdc_rx/5_place.def --out "$out/fdc_rx_1200.early"
step early-top signoff run signoff/fdc_top.toml --early build/fdc_top/5_place.def --out "$out/fdc_top.early"
step early-top-1200 signoff run signoff/fdc_top_1200.toml --early build/fdc_top/5_place.def --out "$out/fdc_top_1200.early"
step floorplan-rx python3 checks/floorplan.py fdc_rx
step floorplan-top python3 checks/floorplan.py fdc_top
step four-state bash checks/four_state.sh
step property make property-bank
step bench-negative make bench-negative
step check-tests /usr/bin/python3 -m pytest -q tests/checks --ignore=tests/checks/test_scan_shift.py \
  --ignore=tests/checks/test_floorplan.py

# Collect the tests that ran in the background
for index in "${!background_tests[@]}"; do
  entry=${background_tests[$index]}
  name=check-tests-${entry%%:*}
  echo "== $name: /usr/bin/python3 -m pytest -q ${entry#*:}"
  if wait "${background_pids[$index]}"; then
    passed=$((passed + 1))
    echo "   pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/   | /'
  fi
done

# Collect the function checks
wait "${function_pids[@]}"
for config in fdc_top fdc_top_1200 fdc_rx fdc_rx_1200; do
  echo "== function checks of $config"
  if [ "$(cat "$out/function_$config.status" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
    echo "   pass"
  else
    failed=$((failed + 1))
    failures+=("function-$config")
    echo "   FAIL, last lines of $out/function_$config.log:"
  fi
  tail -n 12 "$out/function_$config.log" 2>/dev/null | sed 's/^/   | /'
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
