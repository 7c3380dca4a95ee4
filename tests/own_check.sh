#!/bin/bash
# Verdicts of the own-check runner on made-up outputs
set -u
cd "$(dirname "$0")/.."

work=build/tests/own_check
source tests/expect.sh
run() {
    bash scripts/own_check.sh "$work/results" "$@"
}

expect 0 pass_line '\| 3 cycles \| at most 12 \| pass$' run one "at most 12" bash -c 'echo "PASS: 3 cycles"'
expect 1 fail_line '\| 13 cycles \| at most 12 \| FAIL$' run two "at most 12" bash -c 'echo "FAIL: 13 cycles"; exit 1'
expect 1 no_verdict '\| no verdict in the output, exit 0 .*\| FAIL$' run three "-" bash -c 'echo "all good"'
expect 1 pass_with_error '\| 3 cycles, but exit 1 \| .* \| FAIL$' run four "-" bash -c 'echo "PASS: 3 cycles"; exit 1'
expect 0 counts '\| 16 passed, 0 failed \| .* \| pass$' run five "-" bash -c 'echo "16 passed, 0 failed"'
expect 1 counts_failed '\| 15 passed, 1 failed \(utilization\) \| .* \| FAIL$' run six "-" \
    bash -c 'echo "FAIL  utilization: 53.0%"; echo "15 passed, 1 failed"; exit 1'
expect 1 nothing_passed '\| 0 passed, 0 failed \| .* \| FAIL$' run seven "-" bash -c 'echo "0 passed, 0 failed"'
expect 0 open_line '\| 2 listed misses \| .* \| open$' run nine "-" bash -c 'echo "OPEN: 2 listed misses"'
expect 1 open_with_error '\| 2 listed misses, but exit 1 \| .* \| FAIL$' run ten "-" bash -c 'echo "OPEN: 2 listed misses"; exit 1'
expect 1 missing_command '\| no verdict .*\| FAIL$' run eight "-" "$work/no_such_command"

finish
