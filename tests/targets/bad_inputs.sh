#!/usr/bin/env bash
# Bad inputs for the target checks

set -eu
cd "$(dirname "$0")/../.."

BAD=${BAD:-build/targets/bad}
PARTITION=build/flow/trie_segment/4_place_detail.odb
BLOCK=${BLOCK:-build/flow/fib_lookup/4_place_detail.odb}
BENCH=build/signoff-runs/fib_lookup-bench/bench/run.test=workload.log
OPENROAD="openroad -no_splash -exit -threads 1"
mkdir -p "$BAD"

# Write the damaged layouts
echo "bad_inputs: layouts in $BAD"
$OPENROAD -python tests/targets/bad_layouts.py wide "$PARTITION" "$BAD/partition_wide.odb" 60
$OPENROAD -python tests/targets/bad_layouts.py slvt "$PARTITION" "$BAD/partition_slvt.odb"
$OPENROAD -python tests/targets/bad_layouts.py wide "$BLOCK" "$BAD/block_wide.odb" 60
$OPENROAD -python tests/targets/bad_layouts.py move "$BLOCK" "$BAD/block_gap.odb" 11 u_dst_lo u_src_lo
$OPENROAD -python tests/targets/bad_layouts.py slvt "$BLOCK" "$BAD/block_slvt.odb"

# Write the doctored bench logs
echo "bad_inputs: bench logs in $BAD"
sed 's/^FIGURE latency_cycles 43$/FIGURE latency_cycles 44/' "$BENCH" >"$BAD/latency.log"
sed 's/^FIGURE lookups_per_16_cycles .*/FIGURE lookups_per_16_cycles 14.993/' "$BENCH" >"$BAD/rate.log"
sed 's/^\(bench: [0-9]* requests taken\), [0-9]* results/\1, 2399 results/' "$BENCH" >"$BAD/lost.log"
sed 's/, 8 levels, latency 43 cycles/, 6 levels, latency 35 cycles/' "$BENCH" >"$BAD/levels.log"
sed '/^FIGURE/d' "$BENCH" >"$BAD/no_figures.log"
sed 's/^BENCH PASS$/BENCH FAIL after 5 errors/' "$BENCH" >"$BAD/failed.log"
echo "bad_inputs: done"
