#!/usr/bin/env bash
# Scan insertion and shift check

set -u
cd "$(dirname "$0")/../.."

usage() {
    cat <<'EOF'
usage: [PARTITION_ODB=FILE] [BLOCK_ODB=FILE] tests/scan/run.sh
       FINAL=1 [PARTITION_NETLIST=FILE] [PARTITION_CHAINS=FILE]
               [BLOCK_NETLIST=FILE | BLOCK_NETLIST_ODB=FILE] [BLOCK_CHAINS=FILE] tests/scan/run.sh
Without FINAL, the chains are swapped and stitched afresh from each level's globally placed
database (3_place_global.odb of the level), and the netlists written from the result are checked.
With FINAL=1, the flow's own netlists are checked, each against the flow's chain file:
  PARTITION_NETLIST   build/flow/trie_segment/final.v
  PARTITION_CHAINS    build/flow/trie_segment/scan_chains.txt
  BLOCK_NETLIST       build/flow/fib_lookup/final.v, or final_logic.v when only that exists
  BLOCK_CHAINS        build/flow/fib_lookup/scan_chains.txt
  BLOCK_NETLIST_ODB   a block database (4_place_detail.odb, for instance) whose netlist is
                      written and checked instead of BLOCK_NETLIST
The partition's netlist is simulated inside all four instances of the block. Taps, fill and
decaps are left out of every netlist before simulation.
SKIP_BLOCK=1 checks the partition only. SCAN_WORK moves the work folder from build/scan
(build/scan_final with FINAL=1).
Every level must shift a pattern through each chain, and a copy with one chain cut (and, at
the partition, one with two flops swapped) must fail on that chain alone.
Exit status: 0 when every step passes, 1 otherwise.
EOF
}

case "${1:-}" in
    "") ;;
    -h | --help) usage; exit 0 ;;
    *) usage; exit 1 ;;
esac

FINAL=${FINAL:-0}
SKIP_BLOCK=${SKIP_BLOCK:-0}
if [ "$FINAL" = 1 ]; then
    WORK=${SCAN_WORK:-build/scan_final}
else
    WORK=${SCAN_WORK:-build/scan}
fi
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

# Require an input file
present() {
    local label=$1 path=$2
    if [ -s "$path" ]; then
        echo "run: $label $path"
        return 0
    fi
    fail "$label: no file $path"
    return 1
}

# Write the netlist of a database
write_netlist() {
    local database=$1 netlist=$2
    printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist" >"${netlist%.v}.write_netlist.tcl"
    $OPENROAD "${netlist%.v}.write_netlist.tcl" && [ -s "$netlist" ]
}

# Swap, stitch and write the netlist of one level
insert_scan() {
    local level=$1 database=$2
    shift 2
    if [ ! -f "$database" ]; then
        fail "$level scan insertion: no database $database"
        return 1
    fi
    echo "run: $level from $database"
    cp "$database" "$WORK/$level.place_global.odb"
    if ! $OPENROAD -python flow/common/scan_swap.py "$WORK/$level.place_global.odb" "$WORK/$level.swapped.odb" \
        || ! $OPENROAD -python flow/common/scan_stitch.py "$@" "$WORK/$level.swapped.odb" "$WORK/$level.stitched.odb" \
            "$WORK/$level.chains" \
        || ! write_netlist "$WORK/$level.stitched.odb" "$WORK/$level.v"; then
        fail "$level scan insertion"
        return 1
    fi
    pass "$level scan insertion"
}

# Run the shift check and expect it to pass
check_good() {
    local level=$1 netlist=$2 chains=$3
    shift 3
    if python3 tests/scan/shift_check.py --netlist "$netlist" --chains "$chains" --top "$level" \
        --work "$WORK/$level.check" "$@"; then
        pass "$level shift"
    else
        fail "$level shift"
    fi
}

# Damage one chain and expect the check to name it
check_bad() {
    local level=$1 mode=$2 chain=$3 netlist=$4 chains=$5
    shift 5
    local damaged="$WORK/$level.$mode.v"
    python3 tests/scan/break_chain.py "$mode" "$netlist" "$chains" "$damaged" --chain "$chain" \
        || { fail "$level $mode of chain $chain: no damaged netlist"; return; }
    python3 tests/scan/shift_check.py --netlist "$damaged" --chains "$chains" --top "$level" \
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

# Pick each level's netlist and chain file
if [ "$FINAL" = 1 ]; then
    partition_netlist=${PARTITION_NETLIST:-build/flow/trie_segment/final.v}
    partition_chains=${PARTITION_CHAINS:-build/flow/trie_segment/scan_chains.txt}
    present "partition netlist" "$partition_netlist" && present "partition chains" "$partition_chains"
    partition_ready=$?
else
    partition_netlist=$WORK/trie_segment.v
    partition_chains=$WORK/trie_segment.chains
    insert_scan trie_segment "${PARTITION_ODB:-build/flow/trie_segment/3_place_global.odb}"
    partition_ready=$?
fi

# Partition
if [ "$partition_ready" -eq 0 ]; then
    check_good trie_segment "$partition_netlist" "$partition_chains"
    check_bad trie_segment cut 0 "$partition_netlist" "$partition_chains"
    check_bad trie_segment swap 1 "$partition_netlist" "$partition_chains"
fi

# Block, with the partition's netlist in every instance
if [ "$SKIP_BLOCK" = 1 ]; then
    echo "run: block skipped (SKIP_BLOCK=1)"
    block_ready=1
elif [ "$partition_ready" -ne 0 ]; then
    fail "fib_lookup: no partition netlist to place inside it"
    block_ready=1
elif [ "$FINAL" = 1 ]; then
    block_chains=${BLOCK_CHAINS:-build/flow/fib_lookup/scan_chains.txt}
    block_netlist=${BLOCK_NETLIST:-build/flow/fib_lookup/final.v}
    if [ -z "${BLOCK_NETLIST:-}" ] && [ ! -e "$block_netlist" ] && [ -e build/flow/fib_lookup/final_logic.v ]; then
        block_netlist=build/flow/fib_lookup/final_logic.v
    fi
    block_ready=1
    if [ -n "${BLOCK_NETLIST_ODB:-}" ]; then
        block_netlist=$WORK/fib_lookup.v
        rm -f "$block_netlist"
        if present "block database" "$BLOCK_NETLIST_ODB"; then
            if write_netlist "$BLOCK_NETLIST_ODB" "$block_netlist"; then
                present "block chains" "$block_chains" && block_ready=0
            else
                fail "fib_lookup netlist from $BLOCK_NETLIST_ODB"
            fi
        fi
    elif present "block netlist" "$block_netlist" && present "block chains" "$block_chains"; then
        block_ready=0
    fi
else
    block_netlist=$WORK/fib_lookup.v
    block_chains=$WORK/fib_lookup.chains
    # The block's chains are stitched as its flow stitches them (flow/fib_lookup/level.mk)
    insert_scan fib_lookup "${BLOCK_ODB:-build/flow/fib_lookup/3_place_global.odb}" \
        --order clock-groups --partition-position nearest
    block_ready=$?
fi
if [ "$block_ready" -eq 0 ]; then
    partition="trie_segment=$partition_netlist,$partition_chains"
    check_good fib_lookup "$block_netlist" "$block_chains" --partition "$partition"
    check_bad fib_lookup cut 5 "$block_netlist" "$block_chains" --partition "$partition"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
