#!/bin/bash
# Four-state reset check of the top

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
work=$root/build/checks/four_state
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
        --work) work=$2; shift 2 ;;
        *) echo "usage: $0 [--rtl DIR] [--work DIR]"; exit 2 ;;
    esac
done
simulator=${FOUR_STATE_SIM:-$root/tools/hooks/four_state_sim.sh}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
passed=0
failed=0

finish() {
    echo "$passed passed, $failed failed"
    if [ "$failed" -gt 0 ] || [ "$passed" -eq 0 ]; then
        exit 1
    fi
    exit 0
}

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

echo "four-state run of fdc_top from $rtl in $work"
mkdir -p "$work"
if [ ! -x "$simulator" ]; then
    fail "simulator: no command at $simulator"
    finish
fi

# List the RTL and the macro models
sources=$work/sources.f
if ! python3 - "$root" "$rtl" > "$sources" <<'PY'
import json, os, sys
root, rtl = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(root, "design.json")))
for name in design["files"]:
    print(os.path.join(rtl, os.path.basename(name)) if name.startswith("rtl/") else os.path.join(root, name))
for name in design["bench"]["files"]:
    if name.startswith("tb/macros/"):
        print(os.path.join(root, name))
PY
then
    fail "file list: design.json could not be read"
    finish
fi

# Find the model file of each kit cell that the RTL instantiates
# The clock gate and the tie cells come from the PDK's models. Their files go
# first, so that their time unit holds for the RTL too.
files=$work/files.f
: > "$files"
cells=$(grep -hoE '^[[:space:]]*[A-Za-z0-9]+_ASAP7_75t_[RLS]\b' $(grep -F "$rtl/" "$sources") 2>/dev/null | sort -u)
for cell in $cells; do
    model=$(grep -lE "^module $cell\b" "$platform"/verilog/stdcell/*.v 2>/dev/null | sed -n 1p)
    if [ -z "$model" ]; then
        fail "cell model: $cell not found under $platform/verilog/stdcell"
        continue
    fi
    echo "cell $cell from $(basename "$model")"
    grep -qxF "$model" "$files" || echo "$model" >> "$files"
done
if [ -z "$cells" ]; then
    fail "cell model: no kit cell found in the RTL"
fi
cat "$sources" >> "$files"
echo "$root/checks/four_state_tb.sv" >> "$files"
while read -r file; do
    if [ ! -f "$file" ]; then
        fail "file list: $file is missing"
    fi
done < "$files"
if [ "$failed" -gt 0 ]; then
    finish
fi

# Run the bench
log=$work/sim.log
start=$(date +%s)
timeout 600 "$simulator" "$files" four_state_tb > "$log" 2>&1
status=$?
echo "simulation exited $status after $(( $(date +%s) - start )) s (log $log)"

# Count the results
finished=0
while read -r line; do
    case $line in
        PASS\ *) echo "$line"; passed=$((passed + 1)) ;;
        FAIL\ *) echo "$line"; failed=$((failed + 1)) ;;
        "both resets"*|"rst_n released"*|checking\ *) echo "$line" ;;
        "four-state run finished"*) finished=1 ;;
    esac
done < "$log"
if [ "$status" -ne 0 ] || [ "$finished" -ne 1 ]; then
    fail "simulation run: exit $status, bench finished $finished"
fi
finish
