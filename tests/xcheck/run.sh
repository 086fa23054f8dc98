#!/bin/bash
# Four-state reset check

set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/xcheck}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
cells=$platform/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
memories="fakeram_256x64 fakeram7_256x256 fakeram7_2048x39 fakeram7_256x34"

fail() {
  echo "xcheck: $1"
  echo "XCHECK FAIL"
  exit 1
}

# Check tools and inputs
for tool in iverilog vvp awk; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
for file in "$rtl/fib_pkg.sv" "$cells" tests/xcheck/xcheck_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done
for model in $memories; do
  [ -f "$platform/$model.v" ] || fail "missing $platform/$model.v"
done
mkdir -p "$build/models"

# Strip the specify blocks from the memory models
# Icarus rejects their edge path without a data source. The behaviour is kept as
# shipped, with writes ORed into the word and rd_out X while ce_in is low.
for model in $memories; do
  sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$platform/$model.v" > "$build/models/$model.v"
  grep -q "mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);" "$build/models/$model.v" \
    || fail "the write of $model.v was not found"
  grep -q "rd_out <= 'x;" "$build/models/$model.v" || fail "the X read of $model.v was not found"
done

# Take the clock gate and its latch primitive from the cell models
# The whole file does not compile in Icarus, because other cells have edge paths under ifnone.
awk '/^primitive altos_latch / {keep = 1} keep {print} /^endprimitive/ && keep {exit}' "$cells" \
  > "$build/models/icg.v"
awk '/^module ICGx1_ASAP7_75t_R / {keep = 1} keep {print} /^endmodule/ && keep {exit}' "$cells" \
  >> "$build/models/icg.v"
grep -q "^module ICGx1_ASAP7_75t_R" "$build/models/icg.v" || fail "ICGx1_ASAP7_75t_R not found in $cells"

# Compile
sources="$rtl/fib_pkg.sv $(ls "$rtl"/*.sv | grep -v '/fib_pkg.sv$' | tr '\n' ' ')"
echo "xcheck: compiling $rtl with the kit models into $build"
if ! iverilog -g2012 -Wno-timescale -o "$build/xcheck.vvp" -s xcheck_tb $sources \
    "$build"/models/*.v tests/xcheck/xcheck_tb.sv > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  fail "compile failed"
fi

# Run
echo "xcheck: running"
status=0
vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1 || status=$?
grep -v '^warning: ce_in=1\|\$finish called' "$build/run.log" || true
warnings=$(grep -c '^warning: ce_in=1' "$build/run.log" || true)
echo "xcheck: $warnings memory accesses at an unknown address, listed in $build/run.log"
if [ "$status" -ne 0 ] || grep -q "FAIL" "$build/run.log" || ! grep -qx "XCHECK PASS" "$build/run.log"; then
  echo "xcheck: failed with status $status, see $build/run.log"
  exit 1
fi
echo "xcheck: passed"
