<!-- ======================================================================
     README.md -- koocanusa-ca block repository
     ====================================================================== -->

# koocanusa-ca

koocanusa-ca is the cellular-automaton segment linker of one azimuthal
sector of a heavy-ion tracker trigger chip. It takes phi-sorted hits of five
barrel layers on five AXI4-Stream inputs, builds cells for the four layer
pairs, links cells that share a middle hit, evolves a 2-bit state per cell
and streams every cell with its state on a 64-bit AXI4-Stream output. Cuts
and status sit behind an APB port on its own clock. The block is one flat
level, `koocanusa_ca`, in IHP SG13G2 at 137.5 MHz with twelve kit SRAM
macros, implemented with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![Routed design](runs/final.png)

The picture shows release 1.1's routed design (variant `base_eco1`, after
its ECO round, from run 22), without its filler cells (macros blue,
builders green, linkers red, readout brown, control pink, ingress cyan,
spare clusters black). Linkers 1 and 2 lie on both sides of the middle
macro row, and linker 2 across cell bank 3. The routed track usage of the
same database is in runs/congestion.png.

## Status

**Release 1.1 is commit e7274b9.** Its figures come from one `make
signoff` in a fresh clone of that commit, placed beside the project's
folder, with an empty build folder and an empty home folder (run 22,
runs/release_1_1.rst). The run built A to GDS, ran one ECO round on A's
final database, signed A off with its record, ran the own checks and built
A's views, and beside that built B by its metal-only ECO on A's ECO
database, signed B off, ran B's scan shift and built B's views.

```
SIGNOFF PASS koocanusa_ca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS koocanusa_ca-b: 30 passed; not applicable: rebuilt, levels, faults, record
```

Both steppings are signed off. B is A's ECO database with 27 spare cells
reconnected (23 buffers, 3 mux2 and the flop `spare_203_flop`), no cell
added, moved or removed. The ECO changed the pins of 74 nets, and the
sign-off command's frozen check counts 107 nets rerouted (`nets_rerouted`,
nets whose wiring differs from A's; the 33 nets between the two counts were
not listed one by one); its frozen layers,
placement, clock tree, pins and outline equal A's (frozen 7 of 7), its
layout is equivalent to B's RTL, and its setup (+0.046 ns) and hold
(+0.0048 ns at fast) are A's within 2 ps. Every own check passed on A,
B's scan shift passed with the new flop on one chain, and the views of
both steppings were built with every read-back passing.

Release 1.0 (commit 822ac78, runs/release.rst) stays on record with its
misses: setup -1.952 ns, slew on 39 pins and clock-pin slew 224 ps. The
ECO round mends them at their cause since then (runs/closure.rst, sections
14, 17 and 18): slow clock sinks are split first on the extracted
parasitics, and every weak driver on a long routed net, or with a slow
stage on a path under 0.3 ns of slack, gets a strong buffer at its
output, because the repair picks its buffers on Steiner trees that run
straight across the macros while the routed nets go round them.

Margins that are thin, and what was not done (runs/closure.rst, section
20):

- Hold at fast is +0.0048 ns on one scan input,
  `u_sequencer.flag_saturation` to `u_builder2.current[62]` (SCD), and
  setup at slow +0.044 ns. The flow's ECO session read that scan input
  0.05 ns worse than the sign-off command, so its hold margin went
  elsewhere. The cause is the kit's cell views, whose input pins carry
  capacitance ranges that the sign-off command's views do not
  (runs/correlation.rst); release 1.1 keeps them.
- A second ECO round that repairs on the sign-off parasitics and routes
  only the nets it changes (`make signoff ECO_ROUNDS=2`,
  `flow/eco_touch.tcl`) took a trial database from -0.051 to +0.109 ns of
  setup and passed every sign-off check, but did not move that hold
  endpoint (section 19); release 1.1 was built without it.

The table gives each target against what was measured for A and for B in
run 22 (release 1.1), unless the source names another run. "Run 18" marks
the stage figures before routing, which run 22 repeats: its database
before the ECO round equals release 1.0's, which repeats run 18's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Die area (goal) | at most 6,200,000 um2 | 6,180,429 um2 (4,939.68 x 1,251.18 um) | `signoff` goals, run 22 |
| Cells (planned about 76,000, ceiling 62,000 x 1.5) | at most 93,000 | 75,900 logic cells | `signoff` size, run 22 (passes) |
| Slice time, workload run | at most 2,560 cycles | 477 cycles | `signoff` bench, run 22 |
| Slice time, stress runs (review rows R7, S2) | at most 2,560 cycles | 1,950 and 1,902 cycles | `signoff` bench, run 22 |
| Bench runs, mutants, coverage | pass | pass (99.5% lines, 98.8% branches); the four surviving mutants proved equivalent | `signoff`, run 22; `tests/mutants/run.sh` |
| B bench (lock, design, bench on B) | pass | pass, 16 of 16 | `signoff` (B), run 22 |
| Setup at placement, slow corner (flow) | WNS no worse than -0.36 ns | TNS -0.01 ns, so WNS between -0.01 ns and 0 | run 18, closure record section 9 |
| Setup after the tree, slow corner (flow) | 0 | +0.005 ns (TNS 0) | run 18 |
| Hold cells | -- | 4,400 after the ECO round (release 1.0: 3,834; run 18 before its round: 3,690; run 16: 6,147) | run 22, `scripts/probes/hold_cells.py` |
| Routed length of the lookup nets (neighbour queue head to registers) | -- | 4,051 nets, 248 mm, longest 1.00 mm (run 16: 4,137 nets, 340 mm, longest 2.10 mm) | run 18, `scripts/probes/lookup_length.py` |
| Global routing overflow | none | none | run 18 |
| Router violations, antenna | none | 0 and 0 | run 22, detailed routing of the ECO round |
| Setup, routed, slow corner (func) | 0 | +0.044 ns (release 1.0: -1.952 ns on 6 endpoints) | `signoff`, run 22 |
| Hold, routed | 0 | +0.157 / +0.095 / +0.0048 ns (slow, typical, fast) | `signoff`, run 22 |
| Electrical | met | met at every corner in both modes (worst slew 0.544 ns against 0.595 ns; release 1.0: 39 slew pins over) | `signoff`, run 22 |
| Port-register clock spread | at most 0.5 ns (func) | 0.271 ns at slow | `signoff`, run 22 |
| Clock-pin slew | at most 150 ps | 140.9 ps at typical (release 1.0: 224 ps on 13 pins) | `signoff`, run 22 |
| LVS, DRC (main rules), antenna, routing | pass | pass | `signoff`, run 22 |
| Static IR drop | 3% per rail | 0.090% (VDD), 0.130% (VSS) | `signoff`, run 22 |
| Power, workload at typical | -- | 91.78 mW | `signoff`, run 22 |
| Utilization with spares, routed | 50% to 54% | 51.4% | `check_floorplan` (own checks), run 22 |
| Spare pool | at least 2% of instances | 2.90% (252 flops, 3,024 gates of 113,142 instances) | `check_floorplan` (own checks), run 22 |
| TopMetal2 | nothing drawn | 0 shapes | own checks (`make own-checks`), run 22 |
| Scan | every flop on one of 8 chains, shift passes | 15,367 of 15,367 on chains; shift passes on all 8 | own checks, run 22 |
| B-stepping provisions, four-state reset | present; no X after reset | 79 of 79 provisions; X check passes | own checks, run 22 |
| B: layers through Contact, placement, clock tree, pins, outline | unchanged from A | frozen 7 of 7 | `signoff` (B), run 22 |
| B: layout against B's RTL | equivalent | equiv passes | `signoff` (B), run 22 |
| B: setup, hold, electrical, clocks | met | setup +0.046 ns, hold +0.157 / +0.095 / +0.0048 ns, electrical and clocks met (140.9 ps) | `signoff` (B), run 22 |
| B: spare cells used | spares only | 27 of 3,276 (1 flop, 3 mux2, 23 buffers); 74 nets with changed pins (ECO log), 107 nets rerouted (`signoff` frozen check) | `make b-eco`, run 22 |
| B: LVS, DRC, antenna, IR | pass | pass (IR 0.130%) | `signoff` (B), run 22 |
| B: scan shift | every chain returns its pattern, the new flop on one | 15,368 flops on 8 chains, all pass | `tests/scan_shift/run.sh` on B, run 22 |
| Views of A and B | built, each read back by a tool | built; every read-back passes | `make views`, run 22 |

No item is open: signoff/pending was removed for release 1.1, so a
check that fails fails the run. The layout decks run the kit's
main rules; the extra rules, which a release run over 10,000 cells also
leaves out, are off (`[decks] extra_rules = false`).

The planned size is about 76,000 cells at `LANES` = 4 (specification,
section 1.1). The first estimate of about 31,000 cells did not hold at four
lanes, and `LANES` stays at 4, because at 3 the count stays above 60,000,
the link window falls to 12 slots (design review row R1) and the stress
slices lose most of their margin. The estimate and the measured count are
side by side in the table.

## Release 1.2 revision

Work toward release 1.2 (less power and real margin before the ECO
round) is in the flow behind `KCA_REVISION`, which is on by default, so
every make target now builds the revision. It is not signed off yet, and
release 1.1 above remains the signed-off release; `KCA_REVISION=0` on
make's command line builds it. With the revision the flow takes its own
outline, 4,772.16 x 1,224.72 um, derived for 52% of the revision's routed
content (runs/floorplan.rst, section 8), gives each linker and the readout
a column of its own between the cell-bank and neighbour-bank rows
(runs/unit_plan.rst), builds its own clock trunk with the SRAM clock pins
as sinks and delays the early port registers (runs/clock_tree.rst,
sections 6 to 19), buffers SRAM inputs and keeps 0.3 ns of setup in hand
at global routing, places 2.3 nF of decap before detailed routing
(runs/power_grid.rst), and times with the sign-off command's cell views
(runs/correlation.rst). Its ECO round balances the port registers on the
extraction, routes only the nets it changes and the trunk's nets afresh,
reads the extraction again where its repair left estimates and puts
delay cells at the hold endpoints that are still short. B's ECO routes
the trunk's nets afresh too.

The following table sets the trials against the targets of release 1.2
(runs/revision.rst, sections 6 and 7). r12d is one build to the final
database; r12d_eco3 is its ECO round without the hold step, r12d_eco5
its round with it. They are trials, not releases.

| Figure | Release 1.1 (run 22) | Trials | Target |
|---|---|---|---|
| Setup at slow, before the ECO round | -4.06 ns | -0.234 ns, no SRAM input over its limit (r12d) | -0.30 ns, none over |
| Setup at slow after the ECO round | +0.044 ns | +0.173 ns (r12d_eco3), +0.166 ns (r12d_eco5) | +0.10 ns |
| Hold after the ECO round, every corner | +0.0048 ns | +0.0047 ns at fast (r12d_eco3), +0.062 ns (r12d_eco5) | +0.02 ns |
| Power at typical, workload run | 91.78 mW | 72.39 mW (r12d_eco3) | 84 mW |
| Clock network power | 44.9 mW | 25.81 mW (r12d_eco3) | 36 mW |
| Mean clock insertion of clk, slow | 4.33 ns | 2.660 ns (r12d_eco3) | 3.0 ns |
| ECO round run time (`make eco`) | 2 h 12 min | 53 min at 8 threads without the hold step (rehearsal run); the round's script with it 40 min at 6 threads beside other runs (r12d_eco5) | under 1 h |
| Clock-pin slew | 140.9 ps | 94.2 ps (r12d_eco3) | 150 ps |
| Port-register clock spread | 0.271 ns | 0.272 ns at slow (r12d_eco3) | 0.5 ns |
| Utilization, routed | 51.4% | 51.9% (r12d_eco3) | 50% to 54% |
| Decap cells | none | 67,698, 0.828 mm2, 2.3 nF; DRC passes (r12d_eco3) | reported, DRC clean |
| Hold cells | 4,400 | 1,955 (r12d_eco3), 140 delay cells more in r12d_eco5 | reported |

r12d_eco3's whole sign-off passed every check but its record, whose
figures are release 1.1's (die area and power differ), and its own checks
passed once the scan check traced clock pins through delay cells. B on
r12d_eco3 signed off (`SIGNOFF PASS`, 30 passed) once B's ECO routed the
trunk afresh, and so did B on r12d_eco4, whose round had an earlier
form of the hold step. r12d_eco5's whole sign-off passed every check
but its record (29 passed, 72.44 mW), and its own checks passed.
A rehearsal `make signoff` in a fresh clone of commit 61bf519, which
has neither the round's hold step nor B's fresh trunk routing, built A in
2 h 47 min to a `SIGNOFF PASS` (29 passed) with every own check and view
passing, setup +0.169 ns, hold +0.0037 ns at fast, 72.40 mW and a 53-minute
ECO round (runs/revision.rst, section 8); its B part was stopped. The
release run of the revision, with both, has not been made yet.

## RTL freeze

The RTL is frozen at commit 416697c. From there an RTL change needs a
reason from a report, a review finding or a failing test; none was made
since. The outline was derived again from run 16's routed content after
the freeze (runs/floorplan.rst, section 2), and the revision derives its
own from its smaller routed content (section 8), since the requirements
set the outline by 52% utilization of the routed content.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`),
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`PDK_ROOT`. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

## Test command

```
make ci
```

It runs `signoff run signoff/koocanusa_ca.toml --only lock,design,bench,mutants,coverage`,
the same subset on B's configuration for lock, design and bench (`make b-bench`),
the equivalence proofs of the mutants that the bench does not catch (`tests/mutants/run.sh`),
the flow through global placement with its constraint, macro and supply
checks, `signoff run --early` on that database, the floorplan and scan check
(`scripts/check_floorplan.tcl`), the B-stepping provision check on the
synthesised and the placed netlist (`scripts/check_b_provisions.py`) and
the four-state reset simulation (`tests/x_check/run.sh`). `.ci/run` calls
it on a clean checkout.

## Sign-off

```
make signoff
```

It builds the flow to the final database (`make final`), runs the ECO
rounds on it (`make eco`, `ECO_ROUNDS` = 1: `signoff run --only parasitics`
for one SPEF per corner, then `flow/eco_spef.tcl`, variant `base_eco1`), and
then, side by side, A's sign-off of the last round with its record
(`signoff run signoff/koocanusa_ca.toml -D variant=base_eco1 --record`,
which writes runs/signoff.csv), A's own checks and views, and B's
synthesis, metal-only ECO on A's database, sign-off
(`signoff/koocanusa_ca_b.toml`), scan-shift check and views. The own checks
cover targets that `signoff` does not measure (`make own-checks`):
utilization, spares, pins, layers and scan chains on the final database
(`scripts/check_floorplan.tcl`), the B-stepping provisions in the final
netlist, TopMetal2 in the GDS (`scripts/check_topmetal2.py`), the
four-state reset simulation and the scan shift simulation of all eight
chains at 40 ns (`tests/scan_shift`). Stages are rebuilt when the content
of their inputs changes (`flow/stage_stamps.py`), and an ECO round when its
source database or scripts change. Every stage runs with 8 threads
(`NUM_CORES`, fixed in the Makefile). The figures above were made by one
`make signoff` from a clean clone of commit e7274b9 (release 1.1, run 22,
5 h 43 min; runs/release_1_1.rst). `make signoff ECO_ROUNDS=2` adds a second
ECO round that repairs on the first round's sign-off parasitics and routes
only the nets it changes (`flow/eco_touch.tcl`); release 1.1 was built
without it.

## Layout

| Path | Content |
|---|---|
| doc/ | Specification, interface, units, integration notes, review table |
| rtl/ | SystemVerilog, one module per file |
| tb/, model/, tests/ | Testbench, reference model, generated cases and the four-state check |
| constraints/ | SDC by mode (func, shift) and the flow's own |
| flow/ | ORFS configuration and hooks |
| scripts/ | Own checks |
| signoff/ | Sign-off configuration and locked limits |
| runs/ | Run records and the layout picture |

`build/` holds every generated file and is never committed.
