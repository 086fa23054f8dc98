#!/usr/bin/env bash
# Budget table of the hand-off: it is written from the specification, and it stops on each
# kind of bad input that it checks (a worst slack that is not the worst, a missing table, a
# negative slack on the new budget, the flat table of another block run).
set -Eeuo pipefail
cd "$(dirname "$0")/../.."
RUN=${FIB_LOOKUP_RUN:?FIB_LOOKUP_RUN is not set}
OUT=${OUT:-build}/handoff-test
rm -rf "$OUT"
mkdir -p "$OUT"
SCRIPT=flow/handoff/budget_table.py
SPEC=doc/specification.rst

python3 $SCRIPT $SPEC "$OUT/budget.csv" --run "$RUN"
rows=$(grep -vc '^#' "$OUT/budget.csv")
[ "$rows" = 5 ] || { echo "handoff test: FAIL, $rows lines in the table, expected a header and 4 groups"; exit 1; }

failed=0
expect_fail() {
    local name=$1 input=$2 run=$3
    if python3 $SCRIPT "$input" "$OUT/$name.csv" --run "$run" 2> "$OUT/$name.log"; then
        echo "handoff test: FAIL, $name was accepted"
        failed=1
    else
        echo "handoff test: $name refused: $(cat "$OUT/$name.log")"
    fi
}

# The rebudget table's worst write bus setup (52.4) changed to a figure that no instance has
sed 's|^     - 52.4 / 82.5$|     - 50.0 / 82.5|' $SPEC > "$OUT/worst.rst"
cmp -s $SPEC "$OUT/worst.rst" && { echo "handoff test: FAIL, the worst-slack edit did not apply"; exit 1; }
expect_fail worst "$OUT/worst.rst" "$RUN"

# The new flat table left out
sed "s|^.. list-table:: Flat slack on the routed block of run $RUN, new budget|.. list-table:: Other table|" $SPEC > "$OUT/missing.rst"
cmp -s $SPEC "$OUT/missing.rst" && { echo "handoff test: FAIL, the table edit did not apply"; exit 1; }
expect_fail missing "$OUT/missing.rst" "$RUN"

# A negative hold on the new budget: the first cell of the new table's read-back row
python3 - "$SPEC" "$OUT/negative.rst" "$RUN" <<'PY'
import sys
text = open(sys.argv[1]).read()
start = text.index(f"Flat slack on the routed block of run {sys.argv[3]}, new budget")
row = text.index("   * - Read-back\n", start) + len("   * - Read-back\n")
end = text.index("\n", row)
cell = text[row:end]
value = cell.split(" / ")[0]
text = text[:row] + f"{value} / -0.5" + text[end:]
open(sys.argv[2], "w").write(text)
PY
expect_fail negative "$OUT/negative.rst" "$RUN"

# The flat table of another block run
expect_fail other_run $SPEC $((RUN - 1))

[ $failed = 0 ] || exit 1
echo "handoff test: PASS, the table is written and 4 bad inputs are refused"
