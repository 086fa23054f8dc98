#!/usr/bin/env bash
# Scan insertion and shift check

set -u
cd "$(dirname "$0")/../.."

WORK=${SCAN_WORK:-build/scan}
PARTITION_ODB=${PARTITION_ODB:-build/flow/trie_segment/3_place_global.odb}
BLOCK_ODB=${BLOCK_ODB:-build/flow/fib_lookup/3_place_global.odb}
SKIP_BLOCK=${SKIP_BLOCK:-0}
OPENROAD="openroad -no_splash -exit -threads 1"
export TMPDIR=/tmp

passed=0
failed=0

pass() {
    echo "run: PASS $1"
    passed=$((passed + 1))
}

fail() {
    echo "run: FAIL $1"
    failed=$((failed + 1))
}

# Swap, stitch and write the netlist of one level
insert_scan() {
    local level=$1 database=$2
    if [ ! -f "$database" ]; then
        fail "$level scan insertion: no database $database"
        return 1
    fi
    echo "run: $level from $database"
    cp "$database" "$WORK/$level.place_global.odb"
    $OPENROAD -python flow/common/scan_swap.py "$WORK/$level.place_global.odb" "$WORK/$level.swapped.odb" \
        && $OPENROAD -python flow/common/scan_stitch.py "$WORK/$level.swapped.odb" "$WORK/$level.stitched.odb" \
            "$WORK/$level.chains" \
        && printf 'read_db %s\nwrite_verilog %s\n' "$WORK/$level.stitched.odb" "$WORK/$level.v" \
            >"$WORK/$level.write_netlist.tcl" \
        && $OPENROAD "$WORK/$level.write_netlist.tcl"
    if [ $? -ne 0 ] || [ ! -s "$WORK/$level.v" ]; then
        fail "$level scan insertion"
        return 1
    fi
    pass "$level scan insertion"
}

# Run the shift check and expect it to pass
check_good() {
    local level=$1
    shift
    if python3 tests/scan/shift_check.py --netlist "$WORK/$level.v" --chains "$WORK/$level.chains" --top "$level" \
        --work "$WORK/$level.check" "$@"; then
        pass "$level shift"
    else
        fail "$level shift"
    fi
}

# Damage one chain and expect the check to name it
check_bad() {
    local level=$1 mode=$2 chain=$3
    shift 3
    local damaged="$WORK/$level.$mode.v"
    python3 tests/scan/break_chain.py "$mode" "$WORK/$level.v" "$WORK/$level.chains" "$damaged" --chain "$chain" \
        || { fail "$level $mode of chain $chain: no damaged netlist"; return; }
    python3 tests/scan/shift_check.py --netlist "$damaged" --chains "$WORK/$level.chains" --top "$level" \
        --work "$WORK/$level.$mode.check" "$@" | tee "$WORK/$level.$mode.log"
    local status=${PIPESTATUS[0]}
    if [ "$status" -eq 1 ] && grep -q "FAIL chain $chain " "$WORK/$level.$mode.log" \
        && [ "$(grep -c 'FAIL chain' "$WORK/$level.$mode.log")" -eq 1 ]; then
        pass "$level $mode of chain $chain is caught"
    else
        fail "$level $mode of chain $chain is not caught (exit $status)"
    fi
}

mkdir -p "$WORK"

# Partition
if insert_scan trie_segment "$PARTITION_ODB"; then
    check_good trie_segment
    check_bad trie_segment cut 0
    check_bad trie_segment swap 1
fi

# Block, with the stitched partition inside
if [ "$SKIP_BLOCK" = 1 ]; then
    echo "run: block skipped (SKIP_BLOCK=1)"
elif [ -s "$WORK/trie_segment.v" ] && insert_scan fib_lookup "$BLOCK_ODB"; then
    partition="trie_segment=$WORK/trie_segment.v,$WORK/trie_segment.chains"
    check_good fib_lookup --partition "$partition"
    check_bad fib_lookup cut 5 --partition "$partition"
else
    fail "fib_lookup: no stitched partition or block database"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
