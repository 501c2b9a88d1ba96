#!/bin/sh
# ===========================================================================
# run.sh -- equivalence proofs of the surviving mutants
# ===========================================================================
#
# Usage: tests/mutants/run.sh [--bad] [PROOF ...]
#
# With --bad every proof is given a mutant that is not equivalent and must
# fail. The exit status is 0 only when every proof run is proved.

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/mutants
RTL=$ROOT/rtl
WORK=${MUTANTS_WORK:-$ROOT/build/mutants}/proofs
LIMIT=1200
PROOFS="inner_active builder_prefix bank_port linker_data readout_data builder_sce"

fail() {
  echo "mutants: ERROR ($1)"
  exit 2
}

BAD=0
if [ "${1:-}" = --bad ]; then
  BAD=1
  shift
fi
[ $# -gt 0 ] && PROOFS=$*

for tool in python3 yosys sby yices-smt2 timeout diff; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -f "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v" ] || fail "no kit SRAM model in $SRAM"

mkdir -p "$WORK"
failed=""
summary=""

# ---------------------------------------------------------------------------
# Common steps
# ---------------------------------------------------------------------------

# Mutated copy of one module, renamed with the suffix (empty keeps the name)
mutant_unit() {
  python3 "$HERE/mutate.py" "$1" "$2" --unit="$3" > "$2/mutate.log" 2>&1 || fail "$(cat "$2/mutate.log")"
}

# The mutated copy must differ from the RTL in exactly one line, the one
# that the proof models. Prints that line.
single_change() {
  changes=$(diff "$1" "$2" | grep -c '^>')
  [ "$changes" -eq 1 ] || fail "$2 differs from $1 in $changes lines, not one"
  diff "$1" "$2" | grep '^>' | sed 's/^> *//'
}

record() {
  summary="$summary
  $1: $2"
  [ "$2" = proved ] || failed="$failed $1"
}

# sby task of one harness. Gated clocks become clock enables, and no latch
# may be left in front of a flop or an output.
run_sby() {
  name=$1 top=$2 stuck=$3 depth=$4 cuts=$5
  shift 5
  dir=$WORK/$name
  files=""
  for file in "$@"; do
    files="$files
$file"
  done
  reads=""
  for file in "$@"; do
    reads="$reads $(basename "$file")"
  done
  cat > "$dir/proof.sby" << EOF
[options]
mode prove
depth $depth

[engines]
smtbmc yices

[script]
read_slang -G STUCK=$stuck --top $top$reads
proc
$cuts
opt_clean
formalff -declockgate
opt_clean
prep -top $top
select -assert-none t:\$dlatch %co* t:*ff* o:* %u %i
select -assert-none t:*ff* %x:+[CLK] t:*ff* %d w:clk %d

[files]$files
EOF
  (cd "$dir" && timeout "$LIMIT" sby -f proof.sby > sby.log 2>&1)
  status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$dir/sby.log" | tail -n 1)
  case $status in
    PASS)
      grep -q 'successful proof by k-induction' "$dir/sby.log" && echo proved && return
      echo "undecided (no induction result)" ;;
    FAIL)
      grep 'failed assertion\|counterexample trace' "$dir/sby.log" | sed 's/^.*summary: */    /' >&2
      echo "not proved (counterexample in $dir/proof)" ;;
    UNKNOWN)
      echo "undecided (induction failed without a counterexample)" ;;
    *)
      tail -n 5 "$dir/sby.log" >&2
      echo "undecided (sby ended with ${status:-no status})" ;;
  esac
}

# Equivalence of two wrapper modules by matched state. Every $equiv cell
# must be proved, outputs included, because unproved cells are used as
# equal while the others are proved. The blacklist names nets that may
# differ, which are then neither assumed nor proved equal. Where gates are
# nested (builder FIFOs) latches and gated clocks may stay, and both sides
# then get the same model of them.
run_equiv() {
  name=$1 gold=$2 gate=$3 blacklist=$4 read_kit=$5 nested=$6
  shift 6
  dir=$WORK/$name
  : > "$dir/blacklist.txt"
  for net in $blacklist; do
    echo "$net" >> "$dir/blacklist.txt"
  done
  checks=""
  if [ "$nested" = no ]; then
    for side in $gold $gate; do
      checks="$checks
select -assert-none $side/t:\$dlatch %co* $side/t:*ff* $side/o:* %u %i
select -assert-none $side/t:*ff* %x:+[CLK] $side/t:*ff* %d $side/w:clk %d"
    done
  fi
  kit=""
  [ "$read_kit" = yes ] &&
    kit="read_verilog -DFUNCTIONAL $SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  cat > "$dir/proof.ys" << EOF
$kit
read_slang --top $gold --top $gate $*
proc
flatten $gold $gate
opt
memory -nomap
memory_map
opt_clean
formalff -declockgate
opt_clean
opt
$checks
async2sync
dffunmap
opt_clean
equiv_make -blacklist $dir/blacklist.txt $gold $gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct -seq 4
equiv_status -assert
EOF
  if timeout "$LIMIT" yosys -q -l "$dir/yosys.log" "$dir/proof.ys" > /dev/null 2>&1; then
    grep -q 'Of those cells [0-9]* are proven and 0 are unproven' "$dir/yosys.log" && echo proved && return
    echo "undecided (no equivalence status)"
    return
  fi
  if grep -q 'unproven \$equiv cells' "$dir/yosys.log"; then
    grep 'Of those cells' "$dir/yosys.log" | sed 's/^ */    /' >&2
    grep '  Unproven' "$dir/yosys.log" | sed 's/.*: //; s/_gold.*//' | sort | uniq -c | sort -rn | head -n 5 |
      sed 's/^ */    unproven bits: /' >&2
    echo "not proved"
  else
    grep 'ERROR' "$dir/yosys.log" | head -n 3 >&2
    echo "undecided (yosys stopped)"
  fi
}

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

proof_inner_active() {
  mutant=inner_active_1
  [ $BAD -eq 1 ] && mutant=inner_active_0
  dir=$WORK/inner_active
  rm -rf "$dir" && mkdir -p "$dir"
  mutant_unit "$mutant" "$dir" ""
  line=$(single_change "$RTL/kca_linker.sv" "$dir/kca_linker.sv")
  case $line in
    ".active     (busy && 1'b1),") stuck=1 ;;
    ".active     (busy && 1'b0),") stuck=0 ;;
    *) fail "unexpected change in $mutant: $line" ;;
  esac

  # The harness compares req_next, which must be the only reader of active.
  uses=$(grep -c '\bactive\b' "$RTL/kca_linker_stream.sv")
  grep -q '^ *assign req_next = .*\bactive\b' "$RTL/kca_linker_stream.sv" && [ "$uses" -eq 2 ] ||
    fail "active has other readers in kca_linker_stream.sv"
  run_sby inner_active linker_active "$stuck" 6 "" \
    "$HERE/formal_cells.sv" "$RTL/kca_clock_gate.sv" "$RTL/kca_linker_stream.sv" \
    "$RTL/kca_linker_split_or.sv" "$RTL/kca_linker.sv" "$HERE/linker_active.sv"
}

# The queue entries of the three builder FIFOs are cut free: their gates
# sit behind the builder gate, and the property holds for any hit data.
proof_builder_prefix() {
  mutant=builder1_prefix_step
  [ $BAD -eq 1 ] && mutant=builder1_prefix_step_0
  dir=$WORK/builder_prefix
  rm -rf "$dir" && mkdir -p "$dir"
  mutant_unit "$mutant" "$dir" ""
  line=$(single_change "$RTL/kca_builder.sv" "$dir/kca_builder.sv")
  case $line in
    "end else if (1'b1) begin") stuck=1 ;;
    "end else if (1'b0) begin") stuck=0 ;;
    *) fail "unexpected change in $mutant: $line" ;;
  esac

  # The harness compares the three registers of that branch.
  branch=$(grep -A 4 "end else if (step == 2'd0) begin" "$RTL/kca_builder.sv" | tr -s ' ' | tr '\n' '|')
  [ "$branch" = " end else if (step == 2'd0) begin| prefix_q <= in_prefix;| last_step_q <= last_step_now;| saturated_q <= in_prefix[W-1];| end|" ] ||
    fail "the prefix_q branch of kca_builder.sv is not the one the harness models"
  run_sby builder_prefix builder_prefix "$stuck" 12 \
    "cutpoint w:u_builder.window_entries w:u_builder.inner_entries w:u_builder.group_entries" \
    "$HERE/formal_cells.sv" "$RTL/kca_clock_gate.sv" "$RTL/kca_builder_fifo.sv" \
    "$RTL/kca_builder.sv" "$HERE/builder_prefix.sv"
}

proof_bank_port() {
  mutant=bank1_men
  [ $BAD -eq 1 ] && mutant=bank1_men_0
  dir=$WORK/bank_port
  rm -rf "$dir" && mkdir -p "$dir"
  mutant_unit "$mutant" "$dir" _mutant
  run_equiv bank_port bank_original bank_mutant \
    "rd_data u_bank.rd_data u_bank.macro_dout u_bank.u_macro.A_DOUT u_bank.u_macro.A_MEN
     u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.A_DOUT u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r
     u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.A_MEN u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.MEN_MUX" \
    yes no "$RTL/kca_cell_port.sv" "$RTL/kca_sram_1p.sv" "$dir/kca_sram_1p_mutant.sv" "$HERE/bank_pair.sv"
}

proof_linker_data() {
  dir=$WORK/linker_data
  rm -rf "$dir" && mkdir -p "$dir"
  stream=$RTL/kca_linker_stream.sv
  if [ $BAD -eq 1 ]; then
    mutant_unit stream_entry_open "$dir" ""
    stream=$dir/kca_linker_stream.sv
  fi
  run_equiv linker_data linker_plain linker_masked \
    "u_linker.inner_rdata u_linker.outer_rdata u_linker.u_inner_stream.rdata u_linker.u_outer_stream.rdata
     u_linker.u_inner_stream.head_in u_linker.u_inner_stream.head_next u_linker.u_outer_stream.head_in
     u_linker.inner_next u_linker.tests_new_held u_linker.tests_new_next" \
    no no "$HERE/formal_cells.sv" "$RTL/kca_clock_gate.sv" "$stream" "$RTL/kca_linker_split_or.sv" \
    "$RTL/kca_linker.sv" "$HERE/linker_data.sv"
}

proof_readout_data() {
  dir=$WORK/readout_data
  rm -rf "$dir" && mkdir -p "$dir"
  readout=$RTL/kca_readout.sv
  if [ $BAD -eq 1 ]; then
    mutant_unit readout_unmasked "$dir" ""
    readout=$dir/kca_readout.sv
  fi
  run_equiv readout_data readout_plain readout_masked "u_readout.cell_rdata" \
    no no "$HERE/formal_cells.sv" "$RTL/kca_clock_gate.sv" "$RTL/kca_readout_queue.sv" \
    "$RTL/kca_evolution.sv" "$readout" "$HERE/readout_data.sv"
}

proof_builder_sce() {
  mutant=builder0_sce
  [ $BAD -eq 1 ] && mutant=builder0_sce_1
  dir=$WORK/builder_sce
  rm -rf "$dir" && mkdir -p "$dir"
  mutant_unit "$mutant" "$dir" _mutant
  run_equiv builder_sce builder_original builder_mutant "" \
    no yes "$HERE/formal_cells.sv" "$RTL/kca_clock_gate.sv" "$RTL/kca_builder_fifo.sv" \
    "$RTL/kca_builder.sv" "$dir/kca_builder_mutant.sv" "$HERE/builder_pair.sv"
}

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

start=$(date +%s)
for proof in $PROOFS; do
  case $proof in
    inner_active|builder_prefix|bank_port|linker_data|readout_data|builder_sce) ;;
    *) fail "unknown proof $proof" ;;
  esac
  begin=$(date +%s)
  result=$(proof_$proof)
  echo "mutants: $proof $result ($(( $(date +%s) - begin )) s)"
  record "$proof" "$result"
done

echo "mutants: finished in $(( $(date +%s) - start )) s$summary"
if [ -n "$failed" ]; then
  echo "MUTANTS FAIL:$failed"
  exit 1
fi
echo "MUTANTS PROVED"
exit 0
