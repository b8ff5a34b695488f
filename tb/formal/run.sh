#!/usr/bin/env bash
# ==========================================================================
# run.sh : BIST clock gate proof and its bad tasks
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")"

fail() {
    echo "formal: FAIL $*"
    exit 1
}

command -v sby > /dev/null || fail "sby not found"
out=../../build/formal
mkdir -p "$out"

# Each task with the verdict that it must reach
failed=0
for entry in zero:PASS reset:PASS zero_bad:FAIL reset_bad:FAIL; do
    task=${entry%%:*}
    expected=${entry#*:}
    log=$out/$task.log
    start=$SECONDS
    status=0
    timeout 900 sby -f -d "$out/$task" mbist_gate.sby "$task" > "$log" 2>&1 || status=$?
    verdict=$(grep -o "DONE (\(PASS\|FAIL\)" "$log" | tail -1 | sed 's/DONE (//' || true)
    if [[ $status -eq 124 ]]; then
        echo "FAIL $task: no verdict after 900 s"
        failed=1
    elif [[ $verdict != "$expected" ]]; then
        echo "FAIL $task: ${verdict:-no verdict} where $expected was expected, see $log"
        failed=1
    elif [[ $expected == FAIL ]] && ! grep -q "failed assertion" "$log"; then
        echo "FAIL $task: failed without a counterexample, see $log"
        failed=1
    else
        echo "PASS $task: $verdict as expected ($((SECONDS - start)) s)"
    fi
done

[[ $failed -eq 0 ]] || fail "see the tasks above"
echo "formal: PASS the open gate changes no control output, and the bad gate was found"
