#!/bin/bash
# Flat timing of the block with its four partitions

set -Eeuo pipefail
cd "$(dirname "$0")/../.."

usage() {
  cat <<'EOF'
usage: BLOCK_DB=FILE | BLOCK_NETLIST=FILE BLOCK_SPEF=FILE
       PARTITION_NETLIST=FILE PARTITION_SPEF=FILE
       [SDC_FILES="FILE ..."] [CORNERS="SS FF"] [MODES="func shift"] [CLOCK_TREE_BUILT=0|1]
       [BUILD_DIR=DIR] [THREADS=N] tests/flat_timing/run.sh
BLOCK_DB is a placed block database, whose wires are estimated from placement.
Until CLOCK_TREE_BUILT=1, the default with BLOCK_SPEF, the block's clock is ideal and each
partition's tree is propagated from its clock pin.
A SPEF path may hold {corner}, which is replaced by slow or fast.
Exit status: 0 when every slack is met, 2 when a slack is negative, 1 on any error.
EOF
}

fail() {
  echo "flat_timing: ERROR $1"
  exit 1
}

# Any command that fails is an error, never a timing result
trap 'fail "command failed at line $LINENO"' ERR

# Inputs of both levels
block_db=${BLOCK_DB:-}
block_netlist=${BLOCK_NETLIST:-}
block_spef=${BLOCK_SPEF:-}
partition_netlist=${PARTITION_NETLIST:-}
partition_spef=${PARTITION_SPEF:-}
if [ -n "$block_db" ]; then
  [ -z "$block_netlist$block_spef" ] || { usage; fail "give BLOCK_DB or BLOCK_NETLIST with BLOCK_SPEF, not both"; }
else
  [ -n "$block_netlist" ] && [ -n "$block_spef" ] || { usage; fail "block netlist or parasitics not given"; }
fi
[ -n "$partition_netlist" ] && [ -n "$partition_spef" ] || { usage; fail "partition netlist or parasitics not given"; }
sdc_files=${SDC_FILES:-constraints/fib_lookup.sdc constraints/fib_lookup_scan.sdc}
corners=${CORNERS:-SS FF}
modes=${MODES:-func shift}
build=${BUILD_DIR:-build/flat_timing}
threads=${THREADS:-3}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
nldm=$platform/lib/NLDM

# Propagate the clock from the port once the block is routed
if [ -z "${CLOCK_TREE_BUILT:-}" ]; then
  if [ -n "$block_spef" ]; then
    CLOCK_TREE_BUILT=1
  else
    CLOCK_TREE_BUILT=0
  fi
fi

# Check tools and inputs
command -v sta >/dev/null || fail "sta is not on PATH"
if [ -n "$block_db" ]; then
  command -v openroad >/dev/null || fail "openroad is not on PATH"
fi
for file in $block_db $block_netlist "$partition_netlist" $sdc_files; do
  [ -f "$file" ] || fail "missing $file"
done
for corner in $corners; do
  case $corner in
    SS) name=slow ;;
    FF) name=fast ;;
    *) fail "unknown corner $corner" ;;
  esac
  for spef in "$block_spef" "$partition_spef"; do
    [ -z "$spef" ] || [ -f "${spef//\{corner\}/$name}" ] || fail "missing ${spef//\{corner\}/$name}"
  done
done
for mode in $modes; do
  case $mode in
    func | shift) ;;
    *) fail "unknown mode $mode" ;;
  esac
done
mkdir -p "$build/lib" "$build/netlist" "$build/reports"

# Unzip the cell views of each corner
declare -A cell_libs
for corner in $corners; do
  cell_libs[$corner]=""
  for vt in LVT RVT SLVT; do
    for group in AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
        OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120; do
      source=$nldm/asap7sc7p5t_$group.lib.gz
      [ -f "$source" ] || fail "missing $source"
      target=$build/lib/asap7sc7p5t_$group.lib
      if [ ! -s "$target" ]; then
        gzip -dc "$source" > "$target.part"
        mv "$target.part" "$target"
      fi
      cell_libs[$corner]="${cell_libs[$corner]} $target"
    done
    source=$nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    [ -f "$source" ] || fail "missing $source"
    cell_libs[$corner]="${cell_libs[$corner]} $source"
  done
done
memory_libs=""
for memory in fakeram_256x64 fakeram7_256x256 fakeram7_2048x39 fakeram7_256x34; do
  [ -f "$nldm/$memory.lib" ] || fail "missing $nldm/$memory.lib"
  memory_libs="$memory_libs $nldm/$memory.lib"
done

# List the kit's physical-only cells, which have no timing view
physical=$build/netlist/physical_cells.txt
awk '/^MACRO / {name = $2} /^ *CLASS +(CORE +(SPACER|WELLTAP)|ENDCAP)/ {print name}' \
  "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef | sort -u > "$physical"

# Write the block netlist and its placement parasitics from the database
if [ -n "$block_db" ]; then
  first_corner=${corners%% *}
  block_netlist=$build/netlist/fib_lookup_db.v
  block_spef=$build/netlist/fib_lookup_placement.spef
  block_parasitics="placement estimate from $block_db"
  rm -f "$block_netlist" "$block_spef"
  echo "flat_timing: block netlist and placement parasitics from $block_db"
  estimate_status=0
  BLOCK_DB=$block_db NETLIST=$block_netlist SPEF=$block_spef FLOW_HOME=${platform%/platforms/asap7} \
    LIBS="${cell_libs[$first_corner]} $memory_libs" \
    openroad -no_splash -no_init -threads "$threads" -exit tests/flat_timing/block_estimate.tcl \
    > "$build/netlist/block_estimate.log" 2>&1 || estimate_status=$?
  grep '^flat_timing:' "$build/netlist/block_estimate.log" || true
  [ "$estimate_status" -eq 0 ] || fail "openroad exited with $estimate_status, see $build/netlist/block_estimate.log"
else
  block_parasitics="SPEF $block_spef"
fi

# Drop physical-only instances from both netlists
strip_physical() {
  awk 'NR == FNR {skip[$1] = 1; next}
       dropping {if (/;/) dropping = 0; next}
       ($1 in skip) {if (!/;/) dropping = 1; removed++; next}
       {print}
       END {printf "flat_timing: %s, %d physical-only instances left out\n", FILENAME, removed > "/dev/stderr"}' \
    "$physical" "$1" > "$2.part"
  mv "$2.part" "$2"
}
strip_physical "$block_netlist" "$build/netlist/fib_lookup.v"
strip_physical "$partition_netlist" "$build/netlist/trie_segment.v"

status=0
for corner in $corners; do
  [ "$corner" = SS ] && name=slow || name=fast

  for mode in $modes; do
    log=$build/reports/${corner}_${mode}.log
    summary=$build/reports/summary_${corner}_${mode}.txt
    rm -f "$summary"
    echo "flat_timing: $corner $mode, log in $log"

    # Time one corner and mode in its own session
    start=$SECONDS
    run_status=0
    CORNER=$corner MODE=$mode REPORT_DIR=$build/reports \
      CELL_LIBS="${cell_libs[$corner]}" MEMORY_LIBS="$memory_libs" SDC_FILES="$sdc_files" \
      BLOCK_NETLIST=$build/netlist/fib_lookup.v PARTITION_NETLIST=$build/netlist/trie_segment.v \
      BLOCK_SPEF=${block_spef//\{corner\}/$name} PARTITION_SPEF=${partition_spef//\{corner\}/$name} \
      BLOCK_PARASITICS="${block_parasitics//\{corner\}/$name}" CLOCK_TREE_BUILT=$CLOCK_TREE_BUILT \
      sta -no_init -no_splash -threads "$threads" -exit tests/flat_timing/flat_timing.tcl > "$log" 2>&1 \
      || run_status=$?
    grep '^flat_timing:' "$log" || true
    if [ "$run_status" -ne 0 ]; then
      { grep -v '^flat_timing:' "$log" || true; } | tail -n 5
      fail "$corner $mode: sta exited with $run_status"
    fi
    grep -q "^flat_timing: $corner $mode done" "$log" || fail "$corner $mode: sta stopped early"
    echo "flat_timing: $corner $mode took $((SECONDS - start)) s"

    # Check every section of the summary
    [ -f "$summary" ] || fail "$corner $mode: no summary"
    [ "$(grep -c '^group ' "$summary")" -eq 16 ] || fail "$corner $mode: summary lacks port groups"
    grep -q '^overall ' "$summary" || fail "$corner $mode: summary lacks the overall slack"
    unconstrained=$(sed -n 's/^unconstrained //p' "$summary")
    [ "$unconstrained" = 0 ] || fail "$corner $mode: $unconstrained endpoints are not timed"
    for report in setup hold; do
      grep -q 'slack' "$build/reports/${report}_${corner}_${mode}.rpt" || fail "$corner $mode: empty $report report"
    done
    if awk '(/^group / && ($5 < 0 || $7 < 0)) || (/^overall / && ($3 < 0 || $5 < 0))' "$summary" | grep -q .; then
      status=2
    fi
  done
done

# Table of all runs
echo
echo "flat_timing: worst slack in ps (setup / hold), clock arrivals in ps"
for corner in $corners; do
  for mode in $modes; do
    summary=$build/reports/summary_${corner}_${mode}.txt
    echo "== $corner $mode: $(sed -n 's/^parasitics //p' "$summary"), $(sed -n 's/^unconstrained //p' "$summary") unconstrained endpoints"
    echo "   $(sed -n 's/^clocking //p' "$summary")"
    awk '/^annotation / {printf "  %-8s %6d drivers, %6d annotated, %4d without load, %3d unannotated, %3d partly (at most %d)\n",
           $2, $4, $6, $8, $10, $12, $14}' "$summary"
    awk '/^group / {printf "  %-8s %-10s %9.1f / %9.1f   outside %6.1f, inside %6.1f\n", $2, $3, $5, $7, $9, $11}
         /^overall / {printf "  %-19s %9.1f / %9.1f  (setup TNS %.1f)\n", "block", $3, $5, $7}' "$summary"
    awk '/^clock u_/ {printf "  %-8s %4d port registers %6.1f %6.1f %6.1f, %4d across %6.1f %6.1f %6.1f, skew %6.1f to %6.1f\n",
           $2, $4, $5, $6, $7, $9, $10, $11, $12, $14, $15}' "$summary"
  done
done

if [ "$status" -eq 0 ]; then
  echo "flat_timing: MET"
else
  echo "flat_timing: VIOLATED"
fi
exit "$status"
