#!/usr/bin/env bash
# Hand-off views

set -Eeuo pipefail
cd "$(dirname "$0")/../.."

HANDOFF_DIR=${HANDOFF_DIR:-build/handoff}
HANDOFF_BLOCK=${HANDOFF_BLOCK:-build/flow/fib_lookup}
HANDOFF_PARTITION=${HANDOFF_PARTITION:-build/flow/trie_segment}
PARTITION_RECORD=${PARTITION_RECORD:-runs/trie_segment/port_buffers.rst}
TRIE_SEGMENT_RUN=${TRIE_SEGMENT_RUN:-13}
FIB_LOOKUP_RUN=${FIB_LOOKUP_RUN:-36}
THREADS=${THREADS:-4}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KLAYOUT_PYTHON=${PYTHON_EXE:-python3}
PLATFORM_DIR=$FLOW_HOME/platforms/asap7
OPENROAD="openroad -no_splash -no_init -exit -threads $THREADS"

PARTITION_OUT=$HANDOFF_DIR/trie_segment
BLOCK_OUT=$HANDOFF_DIR/fib_lookup
LOGS=$HANDOFF_DIR/logs
started=$SECONDS
step_started=$SECONDS

step() {
    if [ -n "${step_name:-}" ]; then
        echo "handoff: $step_name done in $((SECONDS - step_started)) s"
    fi
    step_name=$1
    step_started=$SECONDS
    echo "handoff: $step_name"
}

fail() {
    echo "handoff: FAIL $1" >&2
    exit 1
}

trap 'echo "handoff: FAIL in ${step_name:-setup} after $((SECONDS - started)) s" >&2' ERR

# Run one session with its log, showing its summary lines
session() {
    local log=$1
    shift
    if ! "$@" > "$log" 2>&1; then
        tail -n 20 "$log" >&2
        fail "see $log"
    fi
    grep -E '^(abstract:|model:|model_early_arcs:|constraints:|worst slack)' "$log" || true
}

step "inputs from $HANDOFF_PARTITION and $HANDOFF_BLOCK"
for file in "$HANDOFF_PARTITION/final.gds" "$HANDOFF_PARTITION"/views/trie_segment{.lef,_slow.lib,_typical.lib,_fast.lib,.v,.spef} \
    "$HANDOFF_PARTITION"/views/trie_segment_{slow,typical,fast}.lib.insertion \
    "$HANDOFF_PARTITION"/views/trie_segment_scan_chains.txt \
    "$HANDOFF_BLOCK"/final{.odb,.v,.spef,.gds} "$HANDOFF_BLOCK"/scan_chains.txt; do
    [ -s "$file" ] || fail "$file missing or empty"
done
rm -rf "$PARTITION_OUT" "$BLOCK_OUT" "$LOGS" "$HANDOFF_DIR/MANIFEST.csv"
mkdir -p "$PARTITION_OUT" "$BLOCK_OUT" "$LOGS"

# Copy the frozen partition, after checking it against its record
step "partition views (frozen, run $TRIE_SEGMENT_RUN)"
python3 flow/handoff/check_frozen.py "$PARTITION_RECORD" "$HANDOFF_PARTITION"
cp "$HANDOFF_PARTITION/final.gds" "$PARTITION_OUT/trie_segment.gds"
for view in .lef _slow.lib _typical.lib _fast.lib .v .spef _slow.lib.insertion _typical.lib.insertion \
    _fast.lib.insertion _scan_chains.txt; do
    cp "$HANDOFF_PARTITION/views/trie_segment$view" "$PARTITION_OUT/trie_segment$view"
done
git show HEAD:constraints/trie_segment.sdc > "$PARTITION_OUT/trie_segment.sdc"
git show HEAD:constraints/trie_segment_scan.sdc > "$PARTITION_OUT/trie_segment_scan.sdc"

# The budget table beside the partition's views, from the specification's tables
step "partition budget table (flat slack of block run $FIB_LOOKUP_RUN)"
python3 flow/handoff/budget_table.py doc/specification.rst "$PARTITION_OUT/trie_segment_budget.csv" --run "$FIB_LOOKUP_RUN"

# Copy the block's layout, netlist, parasitics and constraints
step "block layout, netlist, parasitics and constraints (run $FIB_LOOKUP_RUN)"
cp "$HANDOFF_BLOCK/final.gds" "$BLOCK_OUT/fib_lookup.gds"
cp "$HANDOFF_BLOCK/final.v" "$BLOCK_OUT/fib_lookup.v"
cp "$HANDOFF_BLOCK/final.spef" "$BLOCK_OUT/fib_lookup.spef"
cp "$HANDOFF_BLOCK/scan_chains.txt" "$BLOCK_OUT/fib_lookup_scan_chains.txt"
git show HEAD:constraints/fib_lookup.sdc > "$BLOCK_OUT/fib_lookup.sdc"
git show HEAD:constraints/fib_lookup_scan.sdc > "$BLOCK_OUT/fib_lookup_scan.sdc"

step "block abstract"
session "$LOGS/fib_lookup_lef.log" env INPUT="$HANDOFF_BLOCK/final.odb" ABSTRACT_LEF="$BLOCK_OUT/fib_lookup.lef" \
    $OPENROAD flow/handoff/block_lef.tcl

# Write one timing model a corner, each in a session of its own
for corner in slow typical fast; do
    step "block timing model, $corner"
    session "$LOGS/fib_lookup_$corner.log" env THREADS="$THREADS" CORNER=$corner PLATFORM_DIR="$PLATFORM_DIR" \
        FLOW_COMMON=flow/common PARTITION_LIB="$PARTITION_OUT/trie_segment_$corner.lib" \
        INPUT="$HANDOFF_BLOCK/final.odb" SPEF="$BLOCK_OUT/fib_lookup.spef" \
        SDC="$BLOCK_OUT/fib_lookup.sdc $BLOCK_OUT/fib_lookup_scan.sdc" SKIP_DRIVING_CELLS=1 \
        TIMING_MODEL="$BLOCK_OUT/fib_lookup_$corner.lib" OFFSETS="$LOGS/fib_lookup_$corner.offsets" \
        $OPENROAD flow/handoff/block_model.tcl
done

step "block view check"
python3 flow/handoff/check_views.py --lef "$BLOCK_OUT/fib_lookup.lef" --netlist "$BLOCK_OUT/fib_lookup.v" \
    --liberty slow="$BLOCK_OUT/fib_lookup_slow.lib" typical="$BLOCK_OUT/fib_lookup_typical.lib" \
    fast="$BLOCK_OUT/fib_lookup_fast.lib" | tee "$LOGS/check_views.log"

step "block stream check"
"$KLAYOUT_PYTHON" flow/handoff/check_gds.py --gds "$BLOCK_OUT/fib_lookup.gds" --top fib_lookup \
    --partition "$PARTITION_OUT/trie_segment.gds" --instances 4 | tee "$LOGS/check_gds.log"

step "manifest"
python3 flow/handoff/manifest.py "$HANDOFF_DIR" --run trie_segment="$TRIE_SEGMENT_RUN" fib_lookup="$FIB_LOOKUP_RUN"

echo "handoff: $step_name done in $((SECONDS - step_started)) s"
echo "handoff: PASS, views and MANIFEST.csv in $HANDOFF_DIR after $((SECONDS - started)) s"
