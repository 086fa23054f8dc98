#!/usr/bin/env bash
# Timed endpoints under the sign-off constraints
set -Eeuo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/constraints}
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
trap 'echo "constraint test: ERROR at line $LINENO"; exit 1' ERR
command -v sta >/dev/null || { echo "constraint test: ERROR sta is not on PATH"; exit 1; }

# Synthesize both levels from the RTL, or take the netlists given
# Given netlists are mapped to every threshold flavour, so all the slow views are read.
partition_netlist=${PARTITION_NETLIST:-}
block_netlist=${BLOCK_NETLIST:-}
if [ -z "$partition_netlist$block_netlist" ]; then
  BUILD_DIR=$build bash tests/flat_timing/quick_synth.sh
  partition_netlist=$build/netlist/trie_segment.v
  block_netlist=$build/netlist/fib_lookup.v
  cell_libs="$(ls "$build"/lib/*.lib) $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
  given=0
else
  for file in "$partition_netlist" $block_netlist; do
    [ -s "$file" ] || { echo "constraint test: ERROR netlist $file missing or empty"; exit 1; }
  done
  mkdir -p "$build/lib_all"
  cell_libs=""
  for vt in LVT RVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
      gzip -dc "$nldm/asap7sc7p5t_$group.lib.gz" > "$build/lib_all/asap7sc7p5t_$group.lib"
      cell_libs="$cell_libs $build/lib_all/asap7sc7p5t_$group.lib"
    done
    cell_libs="$cell_libs $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  done
  given=1
  echo "constraint test: netlists $partition_netlist ${block_netlist:-(no block netlist given, the block is left out)}"
fi
partition_sdc=${PARTITION_SDC:-constraints/trie_segment.sdc constraints/trie_segment_scan.sdc}
block_sdc=${BLOCK_SDC:-constraints/fib_lookup.sdc constraints/fib_lookup_scan.sdc}
mkdir -p "$build/logs"

# Run one level in one mode: 0 when every pin is timed, 2 when one is not, 1 on an error
endpoints() {
  local name=$1 top=$2 mode=$3 sdc=$4 status=0
  local netlists=$partition_netlist
  [ "$top" = trie_segment ] || netlists="$netlists $block_netlist"
  env NLDM="$nldm" CELL_LIBS="$cell_libs" NETLISTS="$netlists" TOP=$top MODE=$mode SDC_FILES="$sdc" \
    PARTITIONS="u_dst_hi u_dst_lo u_src_hi u_src_lo" \
    sta -no_splash -exit tests/constraints/endpoints.tcl > "$build/logs/$name.log" 2>&1 || status=$?
  grep '^endpoints:' "$build/logs/$name.log" | head -n 14 || true
  if [ $status = 0 ] && ! grep -q '^endpoints: TIMED' "$build/logs/$name.log"; then
    status=1
  fi
  if [ $status = 1 ]; then
    tail -n 5 "$build/logs/$name.log"
  fi
  return $status
}

# Check every register and memory data pin for a setup and a hold path in each sign-off mode
failed=0
for mode in func shift; do
  echo "constraint test: trie_segment, $mode"
  endpoints partition_$mode trie_segment $mode "$partition_sdc" || failed=1
  [ -n "$block_netlist" ] || continue
  echo "constraint test: fib_lookup with its partitions, $mode"
  endpoints block_$mode fib_lookup $mode "$block_sdc" || failed=1
done

if [ $given = 1 ]; then
  [ $failed = 0 ] && echo "constraint test: PASS on the given netlists (bad inputs run on the quick netlists only)"
  [ $failed = 0 ] || echo "constraint test: FAIL on the given netlists"
  exit $failed
fi

# Bad inputs, each of which must leave pins untimed
expect_untimed() {
  local name=$1 top=$2 mode=$3 sdc=$4 status=0
  echo "constraint test: bad input $name"
  endpoints "bad_$name" "$top" "$mode" "$sdc" || status=$?
  case $status in
    2) echo "constraint test: bad input $name caught" ;;
    0) echo "constraint test: FAIL, bad input $name passed"; failed=1 ;;
    *) echo "constraint test: FAIL, bad input $name stopped the check"; failed=1 ;;
  esac
}

# Both test controls held high in shift, as a shift mode that holds scan_en and test_mode
printf 'set_case_analysis 1 [get_ports {scan_en test_mode}]\n' > "$build/both_high.sdc"
expect_untimed both_high trie_segment shift "$partition_sdc $build/both_high.sdc"

# Only test_mode held high in shift, at the block
printf 'set_case_analysis 1 [get_ports test_mode]\n' > "$build/test_mode_high.sdc"
expect_untimed test_mode_high fib_lookup shift "$block_sdc $build/test_mode_high.sdc"

# One clock gate's enable held high in the functional mode
printf 'set_case_analysis 1 [get_pins {u_hi_station.u_gate.u_icg/ENA}]\n' > "$build/one_gate.sdc"
expect_untimed one_gate fib_lookup func "$block_sdc $build/one_gate.sdc"

if [ $failed = 0 ]; then
  echo "constraint test: PASS, every data pin is timed in both modes and 3 bad inputs are caught"
else
  echo "constraint test: FAIL"
fi
exit $failed
