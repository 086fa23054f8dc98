#!/bin/bash
# N-well taps of each level's own cells, outside the hardened partitions
#
# Usage: bash tests/wells/run.sh
#
# Checks the final stream of the partition and of the block (leaving out the four partition
# instances, which the partition's own sign-off covers), then a copy of the block's stream
# with its taps left of x = 100 um removed, which must fail. The block's stream is then checked
# by level, each partition n-well that holds a transistor against the partition's taps.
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

# N-wells with a transistor, each against the taps of either level
# Sign-off's own wells item sees only the block's taps, so it takes every partition n-well
# that holds a transistor for untapped. This run holds each of them to a tap of its own level.
by_instance() {
    "$PYTHON" tests/wells/wells_by_instance.py "$1" --top fib_lookup --partition trie_segment --transistors
}
if by_instance build/flow/fib_lookup/final.gds; then pass "fib_lookup n-wells with a transistor, either level"; else fail "fib_lookup n-wells with a transistor, either level"; fi
if [ -s "$WORK/no_taps.gds" ]; then
    by_instance "$WORK/no_taps.gds"
    status=$?
    if [ "$status" -eq 1 ]; then pass "removed taps are caught by level"; else fail "removed taps by level: check gave status $status, not 1"; fi
else
    fail "no stream without taps for the check by level"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
