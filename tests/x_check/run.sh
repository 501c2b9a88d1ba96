#!/bin/sh
# ===========================================================================
# run.sh -- four-state reset check of the RTL in Icarus
# ===========================================================================
#
# Usage: tests/x_check/run.sh [rtl folder]

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=$(cd "${1:-$ROOT/rtl}" && pwd)
OUT=$ROOT/build/verif/x_check
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
CELLS=$KIT/sg13g2_stdcell/verilog
SRAM=$KIT/sg13g2_sram/verilog

mkdir -p "$OUT"
rm -f "$OUT/sim.vvp" "$OUT/sim.log"

# RTL files in design.json order, taken from the folder under test
FILES=$(python3 -c "
import json, os, sys
design = json.load(open(os.path.join('$ROOT', 'design.json')))
print(' '.join(os.path.join('$RTL', os.path.basename(f)) for f in design['files']))")

# Kit cells used by the RTL, read from the kit at run time. Icarus cannot
# parse the kit's specify blocks, and the cells' delayed_* nets are driven
# only by those blocks, so the blocks are dropped and the nets renamed.
USED=$(grep -ho 'sg13g2_[a-z0-9_]*' "$RTL"/*.sv | sort -u)
: > "$OUT/cells.v"
for cell in $USED; do
  awk -v name="$cell" '
    $0 ~ "^module " name "[ (]" { keep = 1 }
    keep && /^[ \t]*specify/    { skip = 1 }
    keep && !skip               { print }
    keep && /endspecify/        { skip = 0 }
    keep && /^endmodule/        { keep = 0 }' "$CELLS/sg13g2_stdcell.v" |
    sed 's/delayed_\([A-Za-z0-9]*\)/\1/g' >> "$OUT/cells.v"
done

if ! iverilog -g2012 -DFUNCTIONAL -s x_check_tb -o "$OUT/sim.vvp" \
     -y "$RTL" -Y .sv \
     "$ROOT/tests/x_check/x_check_tb.v" \
     "$OUT/cells.v" "$CELLS/sg13g2_udp.v" \
     "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
     "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
     $FILES > "$OUT/compile.log" 2>&1; then
  cat "$OUT/compile.log"
  echo "X_CHECK FAIL: Icarus could not compile the RTL"
  exit 1
fi

timeout 300 vvp -n "$OUT/sim.vvp" > "$OUT/sim.log" 2>&1
cat "$OUT/sim.log"
if tail -n 5 "$OUT/sim.log" | grep -q '^X_CHECK PASS$'; then
  exit 0
fi
echo "X_CHECK FAIL"
exit 1
