#!/usr/bin/env bash
# Target checks outside sign-off

set -u

usage() {
    cat <<'USAGE'
usage: tests/targets/run.sh [--partition ODB] [--placed ODB] [--block ODB] [--bench LOG] [--out DIR]
  --partition  routed partition (build/flow/trie_segment/final.odb)
  --placed     placed partition for the utilization window (4_place_detail.odb beside --partition)
  --block      block (build/flow/fib_lookup/final.odb)
  --bench      workload run of the block's bench, as make bench writes it
               (build/signoff-runs/fib_lookup-bench/bench/run.test=workload.log)
  --out        folder for the checkers' logs (build/targets)
USAGE
}

# Read the options, with paths taken from the caller's folder
partition=
placed=
block=
bench=
out=
while [ $# -gt 0 ]; do
    case $1 in
        --partition | --placed | --block | --bench | --out)
            [ $# -ge 2 ] || { usage; exit 2; }
            value=$(realpath -m -s -- "$2")
            case $1 in
                --partition) partition=$value ;;
                --placed) placed=$value ;;
                --block) block=$value ;;
                --bench) bench=$value ;;
                --out) out=$value ;;
            esac
            shift 2
            ;;
        -h | --help)
            usage
            exit 0
            ;;
        *)
            usage
            exit 2
            ;;
    esac
done

cd "$(dirname "$0")/../.."
partition=${partition:-build/flow/trie_segment/final.odb}
placed=${placed:-$(dirname "$partition")/4_place_detail.odb}
block=${block:-build/flow/fib_lookup/final.odb}
bench=${bench:-build/signoff-runs/fib_lookup-bench/bench/run.test=workload.log}
out=${out:-build/targets}
OPENROAD="timeout 600 openroad -no_splash -exit -threads 1"

rm -rf "$out/logs"
mkdir -p "$out/logs"

# Run one OpenROAD checker, leaving no log when its database is missing
check() {
    local name=$1 database=$2
    shift 2
    if [ ! -f "$database" ]; then
        echo "run: $name: missing $database"
        return
    fi
    echo "run: $name on $database"
    $OPENROAD -python "$@" >"$out/logs/$name.log" 2>&1
    echo "run: $name finished with status $? (the table reads its lines, not its status)"
}

# Partition, placed and routed
check partition_placed "$placed" flow/checks/placed_design.py "$placed" flow/checks/trie_segment.toml
check partition "$partition" flow/checks/placed_design.py "$partition" flow/checks/trie_segment.toml

# Block outline, gaps and cells
check block "$block" tests/targets/block_targets.py "$block"
check block_cells "$block" flow/checks/placed_design.py "$block" tests/targets/fib_lookup.toml

# Table, with the bench log read directly
echo "run: bench log $bench"
python3 tests/targets/report.py \
    --partition "$partition" --partition-log "$out/logs/partition.log" \
    --placed "$placed" --placed-log "$out/logs/partition_placed.log" \
    --block "$block" --block-log "$out/logs/block.log" --block-cells-log "$out/logs/block_cells.log" \
    --bench "$bench"
