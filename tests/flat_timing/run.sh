#!/bin/bash
# Flat timing of the block with its four partitions

set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  cat <<'EOF'
usage: BLOCK_NETLIST=FILE PARTITION_NETLIST=FILE [BLOCK_SPEF=FILE] [PARTITION_SPEF=FILE]
       [SDC_FILES="FILE ..."] [CORNERS="SS FF"] [MODES="func shift"] [CLOCK_TREE_BUILT=0|1]
       [BUILD_DIR=DIR] [THREADS=N] tests/flat_timing/run.sh
A SPEF path may hold {corner}, which is replaced by slow or fast.
Exit status: 0 when every slack is met, 2 when a slack is negative, 1 on any error.
EOF
}

fail() {
  echo "flat_timing: ERROR $1"
  exit 1
}

[ -n "${BLOCK_NETLIST:-}" ] && [ -n "${PARTITION_NETLIST:-}" ] || { usage; fail "netlists not given"; }
block_spef=${BLOCK_SPEF:-}
partition_spef=${PARTITION_SPEF:-}
sdc_files=${SDC_FILES:-constraints/fib_lookup.sdc constraints/fib_lookup_scan.sdc}
corners=${CORNERS:-SS FF}
modes=${MODES:-func shift}
build=${BUILD_DIR:-build/flat_timing}
threads=${THREADS:-2}
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# Propagate the clock once both levels are routed
if [ -z "${CLOCK_TREE_BUILT:-}" ]; then
  if [ -n "$block_spef" ] && [ -n "$partition_spef" ]; then
    CLOCK_TREE_BUILT=1
  else
    CLOCK_TREE_BUILT=0
  fi
fi

# Check tools and inputs
command -v sta >/dev/null || fail "sta is not on PATH"
for file in "$BLOCK_NETLIST" "$PARTITION_NETLIST" $sdc_files; do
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
mkdir -p "$build/lib" "$build/reports"

status=0
for corner in $corners; do
  [ "$corner" = SS ] && name=slow || name=fast

  # Unzip the cell views of the corner
  cell_libs=""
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
      cell_libs="$cell_libs $target"
    done
    source=$nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    [ -f "$source" ] || fail "missing $source"
    cell_libs="$cell_libs $source"
  done
  memory_libs=""
  for memory in fakeram_256x64 fakeram7_256x256 fakeram7_2048x39 fakeram7_256x34; do
    [ -f "$nldm/$memory.lib" ] || fail "missing $nldm/$memory.lib"
    memory_libs="$memory_libs $nldm/$memory.lib"
  done

  for mode in $modes; do
    log=$build/reports/${corner}_${mode}.log
    summary=$build/reports/summary_${corner}_${mode}.txt
    rm -f "$summary"
    echo "flat_timing: $corner $mode, log in $log"

    # Time one corner and mode in its own session
    run_status=0
    CORNER=$corner MODE=$mode REPORT_DIR=$build/reports \
      CELL_LIBS="$cell_libs" MEMORY_LIBS="$memory_libs" SDC_FILES="$sdc_files" \
      BLOCK_NETLIST=$BLOCK_NETLIST PARTITION_NETLIST=$PARTITION_NETLIST \
      BLOCK_SPEF=${block_spef//\{corner\}/$name} PARTITION_SPEF=${partition_spef//\{corner\}/$name} \
      CLOCK_TREE_BUILT=$CLOCK_TREE_BUILT \
      sta -no_init -no_splash -threads "$threads" -exit tests/flat_timing/flat_timing.tcl > "$log" 2>&1 \
      || run_status=$?
    grep '^flat_timing:' "$log" || true
    if [ "$run_status" -ne 0 ]; then
      grep -v '^flat_timing:' "$log" | tail -n 5
      fail "$corner $mode: sta exited with $run_status"
    fi
    grep -q "^flat_timing: $corner $mode done" "$log" || fail "$corner $mode: sta stopped early"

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
echo "flat_timing: worst slack in ps (setup / hold)"
for corner in $corners; do
  for mode in $modes; do
    summary=$build/reports/summary_${corner}_${mode}.txt
    echo "== $corner $mode: $(sed -n 's/^parasitics //p' "$summary"), $(sed -n 's/^unconstrained //p' "$summary") unconstrained endpoints"
    awk '/^group / {printf "  %-8s %-10s %9.1f / %9.1f\n", $2, $3, $5, $7}
         /^overall / {printf "  %-19s %9.1f / %9.1f  (setup TNS %.1f)\n", "block", $3, $5, $7}' "$summary"
  done
done

if [ "$status" -eq 0 ]; then
  echo "flat_timing: MET"
else
  echo "flat_timing: VIOLATED"
fi
exit "$status"
