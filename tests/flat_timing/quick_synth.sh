#!/bin/bash
# Quick netlists for flat timing

set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/flat_timing}
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$build/lib" "$build/netlist"

# Unzip the slow RVT cells
cell_libs=""
for group in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  source=$nldm/asap7sc7p5t_$group.lib.gz
  [ -f "$source" ] || { echo "quick_synth: missing $source"; exit 1; }
  gzip -dc "$source" > "$build/lib/asap7sc7p5t_$group.lib"
  cell_libs="$cell_libs $build/lib/asap7sc7p5t_$group.lib"
done
cell_libs="$cell_libs $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
memory_libs=""
for memory in fakeram_256x64 fakeram7_256x256 fakeram7_2048x39 fakeram7_256x34; do
  memory_libs="$memory_libs $nldm/$memory.lib"
done

rtl_files="rtl/fib_pkg.sv $(ls rtl/*.sv | grep -v '/fib_pkg.sv$' | tr '\n' ' ')"

# Synthesize the partition, then the block around it
for top in trie_segment fib_lookup; do
  echo "quick_synth: $top into $build/netlist/$top.v"
  if ! TMPDIR=/tmp TOP=$top CELL_LIBS="$cell_libs" MEMORY_LIBS="$memory_libs" RTL_FILES="$rtl_files" \
      NETLIST=$build/netlist/$top.v REPORT=$build/netlist/$top.stat \
      yosys -q -l "$build/netlist/$top.log" -c tests/flat_timing/quick_synth.tcl; then
    tail -n 20 "$build/netlist/$top.log"
    echo "quick_synth: $top failed"
    exit 1
  fi
  grep -m 1 "Chip area" "$build/netlist/$top.stat" || true
done

# Strip the parameters that the black box import puts on each partition instance
# OpenSTA's Verilog reader takes no parameter list on an instance.
perl -0pi -e 's/trie_segment #\([^;]*?\) (u_\w+) \(/trie_segment $1 (/g' "$build/netlist/fib_lookup.v"
if grep -q "trie_segment #" "$build/netlist/fib_lookup.v"; then
  echo "quick_synth: parameters left on a partition instance"
  exit 1
fi
echo "quick_synth: done"
