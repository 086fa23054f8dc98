#!/bin/bash
# Six-level bench run

set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tb_levels6
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
mkdir -p "$build/models"

# Copy the memory models with a plain write
# The kit's models OR each write into the stored word, which no real memory does.
for model in fakeram_256x64 fakeram7_256x256 fakeram7_2048x39 fakeram7_256x34; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$platform/$model.v" > "$build/models/$model.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$build/models/$model.v"; then
    echo "run_levels6: the write of $model.v was not found"
    exit 1
  fi
done

# Build with six trie levels
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
echo "run_levels6: building the bench with FIB_LEVELS=6 in $build"
if ! TMPDIR=/tmp verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 -DFIB_LEVELS=6 \
    --top-module fib_lookup_tb -Mdir "$build/obj" $files "$build"/models/*.v \
    "$platform/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" tb/fib_lookup_tb.sv -o fib_lookup_tb \
    > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "run_levels6: build failed"
  exit 1
fi

# Run the six-level data set
echo "run_levels6: running +test=levels6"
"$build/obj/fib_lookup_tb" +test=levels6 +period_ns=0.941 > "$build/run.log" 2>&1 || true
grep -v '^- ' "$build/run.log"
if [ "$(grep -v '^- ' "$build/run.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "run_levels6: failed, see $build/run.log"
  exit 1
fi
echo "run_levels6: passed"
