#!/bin/bash
# N-well taps of each level's own cells, outside the hardened partitions
#
# Usage: bash tests/wells/run.sh
#
# Checks the final stream of the partition and of the block (leaving out the four partition
# instances, which the partition's own sign-off covers), then a copy of the block's stream
# with its taps left of x = 100 um removed, which must fail.
set -u
cd "$(dirname "$0")/../.."
PYTHON=${PYTHON_EXE:-python3}
WORK=${WORK:-build/wells}
mkdir -p "$WORK"
passed=0
failed=0
pass() { echo "run: PASS $1"; passed=$((passed + 1)); }
fail() { echo "run: FAIL $1"; failed=$((failed + 1)); }

check() {
    local label=$1
    shift
    if "$PYTHON" tests/wells/wells.py "$@"; then pass "$label"; else fail "$label"; fi
}

for file in build/flow/trie_segment/final.gds build/flow/fib_lookup/final.gds; do
    [ -s "$file" ] || { fail "no stream $file"; }
done
check "trie_segment n-wells" build/flow/trie_segment/final.gds --top trie_segment
check "fib_lookup n-wells" build/flow/fib_lookup/final.gds --top fib_lookup --exclude trie_segment

# Bad input: the block's taps left of x = 100 um removed
if "$PYTHON" tests/wells/remove_taps.py build/flow/fib_lookup/final.gds "$WORK/no_taps.gds" \
    --top fib_lookup --below-x 100; then
    "$PYTHON" tests/wells/wells.py "$WORK/no_taps.gds" --top fib_lookup --exclude trie_segment
    status=$?
    if [ "$status" -eq 1 ]; then pass "removed taps are caught"; else fail "removed taps: check gave status $status, not 1"; fi
else
    fail "could not write the stream without taps"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
