#!/bin/sh
# ===========================================================================
# bench.sh -- project testbench against one mutated RTL copy
# ===========================================================================
#
# Usage: tests/mutants/bench.sh [--tb FILE] [--cases DIR] [--runs "a b"]
#                               [--tag NAME] [--reuse] MUTANT|original [plusarg ...]
#
# Exit status: 0 when the mutant is caught (some run fails or hangs), or for
# the original when every run passes; 1 otherwise; 2 when nothing could run.

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/mutants
WORK=${MUTANTS_WORK:-$ROOT/build/mutants}
THREADS=2
RUN_LIMIT=120

fail() {
  echo "bench: ERROR ($1)"
  exit 2
}

TB=$ROOT/tb/koocanusa_ca_tb.sv
CASES=""
RUNS=""
TAG=""
REUSE=0
while [ $# -gt 0 ]; do
  case $1 in
    --tb)    TB=$2; shift 2 ;;
    --cases) CASES=$2; shift 2 ;;
    --runs)  RUNS=$2; shift 2 ;;
    --tag)   TAG=-$2; shift 2 ;;
    --reuse) REUSE=1; shift ;;
    -*)      fail "unknown option $1" ;;
    *)       break ;;
  esac
done
[ $# -ge 1 ] || fail "no mutant named"
NAME=$1
shift

for tool in python3 verilator make timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -f "$TB" ] || fail "no testbench at $TB"

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

OUT=$WORK/bench/$NAME$TAG
mkdir -p "$OUT"
if [ "$NAME" = original ]; then
  python3 -c "
import json
print('\n'.join('$ROOT/' + f for f in json.load(open('$ROOT/design.json'))['files']))" > "$OUT/files.txt" ||
    fail "design.json unreadable"
else
  python3 "$HERE/mutate.py" "$NAME" "$OUT/rtl" > "$OUT/mutate.log" 2>&1 || fail "$(cat "$OUT/mutate.log")"
  cp "$OUT/rtl/files.txt" "$OUT/files.txt"
fi

# Functional models of the two kit cells in the RTL; the SRAMs use the kit's
# own behavioural models.
cat > "$OUT/cells.sv" << 'EOF'
module sg13g2_or2_1 (output wire X, input wire A, input wire B);
  assign X = A | B;
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

if [ $REUSE -eq 0 ] || [ ! -x "$OUT/obj/bench" ]; then
  rm -rf "$OUT/obj"
  # shellcheck disable=SC2046
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique -j "$THREADS" \
    --Mdir "$OUT/obj" --prefix Vbench --top-module koocanusa_ca_tb -o bench \
    -MAKEFLAGS "-j$THREADS OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "$OUT/cells.sv" \
    "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    $(cat "$OUT/files.txt") "$TB" > "$OUT/build.log" 2>&1 || fail "build failed, see $OUT/build.log"
fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

[ -n "$RUNS" ] || RUNS=$(python3 -c "
import json
print(' '.join(p.split('=', 1)[1] for p in json.load(open('$ROOT/design.json'))['bench']['plusargs']))")
[ -n "$RUNS" ] || fail "no runs in design.json"

cd "$ROOT" || fail "no project root"
CASE_ARG=""
[ -n "$CASES" ] && CASE_ARG="+cases=$CASES"
failed=""
start=$(date +%s)
for run in $RUNS; do
  log=$OUT/run.$run.log
  timeout "$RUN_LIMIT" "$OUT/obj/bench" +verilator+seed+1 +test="$run" $CASE_ARG "$@" +period_ns=7.272 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 124 ]; then
    verdict="hung"
  elif [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    verdict="pass"
  else
    verdict="FAIL"
  fi
  echo "bench: $NAME test=$run $verdict"
  [ "$verdict" = pass ] || failed="$failed $run"
done
echo "bench: $NAME runs took $(( $(date +%s) - start )) s"

if [ "$NAME" = original ]; then
  [ -z "$failed" ] && { echo "bench: original passes every run"; exit 0; }
  echo "bench: original FAILS:$failed"
  exit 1
fi
if [ -n "$failed" ]; then
  echo "bench: $NAME caught by$failed"
  exit 0
fi
echo "bench: $NAME survived"
exit 1
