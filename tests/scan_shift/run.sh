#!/bin/sh
# ===========================================================================
# run.sh -- scan shift simulation of the layout netlist
# ===========================================================================
#
# Usage: tests/scan_shift/run.sh [--break CHAIN] [database | --netlist FILE]

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/scan_shift
THREADS=4

fail() {
  echo "scan_shift: FAIL ($1)"
  exit 1
}

BREAK=""
NETLIST=""
ODB=$ROOT/build/flow/results/ihp-sg13g2/koocanusa_ca/base/6_final.odb
while [ $# -gt 0 ]; do
  case $1 in
    --break)   [ $# -ge 2 ] || fail "--break needs a chain number"; BREAK=$2; shift 2 ;;
    --netlist) [ $# -ge 2 ] || fail "--netlist needs a file"; NETLIST=$2; shift 2 ;;
    -*)        fail "unknown option $1" ;;
    *)         ODB=$1; shift ;;
  esac
done

for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
if [ -n "$NETLIST" ]; then
  [ -f "$NETLIST" ] || fail "no netlist at $NETLIST"
  NETLIST=$(cd "$(dirname "$NETLIST")" && pwd)/$(basename "$NETLIST")
  INPUT=$NETLIST
else
  command -v openroad > /dev/null || fail "openroad not found"
  [ -f "$ODB" ] || fail "no database at $ODB"
  INPUT=$ODB
fi

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
CELLS=$KIT/sg13g2_stdcell/verilog
SRAM=$KIT/sg13g2_sram/verilog
for file in "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
            "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
            "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "kit model $file not found"
done

NAME=$(basename "$INPUT")
NAME=${NAME%.*}
BREAK_OPTION=""
if [ -n "$BREAK" ]; then
  NAME=${NAME}_break_$BREAK
  BREAK_OPTION="--break-chain $BREAK"
fi
OUT=$ROOT/build/scan_shift/$NAME
rm -rf "$OUT"
mkdir -p "$OUT" || fail "cannot create $OUT"
echo "scan_shift: $INPUT"

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

if [ -n "$NETLIST" ]; then
  cp "$NETLIST" "$OUT/netlist.v" || fail "cannot copy $NETLIST"
else
  ODB_FILE=$ODB NETLIST_FILE=$OUT/netlist.v \
    timeout 600 openroad -no_init -threads $THREADS -exit "$HERE/write_netlist.tcl" \
    > "$OUT/write_netlist.log" 2>&1
  status=$?
  grep "^write_netlist:" "$OUT/write_netlist.log"
  [ $status -eq 0 ] && [ -s "$OUT/netlist.v" ] \
    || fail "openroad could not write the netlist, see $OUT/write_netlist.log"
fi

# ---------------------------------------------------------------------------
# Chain trace and testbench
# ---------------------------------------------------------------------------

# shellcheck disable=SC2086
python3 "$HERE/scan_shift.py" prepare --netlist "$OUT/netlist.v" \
  --cells "$CELLS/sg13g2_stdcell.v" --sram "$SRAM" --out "$OUT" $BREAK_OPTION \
  || fail "netlist trace did not complete"
SIMULATED=$OUT/netlist.v
[ -n "$BREAK" ] && SIMULATED=$OUT/netlist_broken.v

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# The SRAM macros are on no chain. The kit models are compiled in anyway, so
# their ports are checked against the netlist.
if ! timeout 600 iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$OUT/sim.vvp" \
     "$OUT/scan_shift_tb.v" "$OUT/cells.v" "$CELLS/sg13g2_udp.v" \
     "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
     "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
     "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
     "$SIMULATED" > "$OUT/compile.log" 2>&1; then
  tail -n 20 "$OUT/compile.log"
  fail "Icarus could not compile the netlist, see $OUT/compile.log"
fi

# A port width mismatch is only a warning in Icarus.
if grep -qi "warning" "$OUT/compile.log"; then
  grep -i "warning" "$OUT/compile.log" | head -n 10
  fail "Icarus warned while compiling, see $OUT/compile.log"
fi

(cd "$OUT" && timeout 1200 vvp -n sim.vvp > sim.log 2>&1)
status=$?
[ $status -eq 0 ] || fail "simulation stopped with status $status, see $OUT/sim.log"
grep "^scan_shift_tb: [0-9]* cycles done" "$OUT/sim.log" || fail "simulation did not finish"

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

python3 "$HERE/scan_shift.py" compare --out "$OUT"
