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

The picture shows release 1.2's routed design (variant `base_eco1`, after
its ECO round, from the release 1.2 run of commit 3e3bd2d), without its
filler and decap cells (macros blue, builders green, linkers red, readout
brown, control pink, ingress cyan, spare clusters black). Each linker and
the readout hold a column of their own between the cell-bank and
neighbour-bank rows. The routed track usage of the same database is in
runs/congestion.png (same run and commit).

## Status

**Release 1.2 is commit 3e3bd2d.** Its figures come from one `make
signoff` in a fresh clone of that commit, placed beside the project's
folder, with an empty build folder and an empty home folder (the release
1.2 run, runs/release_1_2.rst). The run built A to GDS, ran one ECO round
on A's final database, signed A off with its record, ran the own checks
and built A's views, and beside that built B by its metal-only ECO on A's
ECO database, signed B off, ran B's scan shift and built B's views.

```
SIGNOFF PASS koocanusa_ca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS koocanusa_ca-b: 30 passed; not applicable: rebuilt, levels, faults, record
```

Both steppings are signed off. Release 1.2 is a new layout of the frozen
RTL of release 1.1: a smaller outline derived from its own routed content,
a column for each linker and the readout, the block's own clock trunk,
decap cells, and an ECO round that routes only the nets it changes (section
"Release 1.2" below). B is A's ECO database with 25 spare cells reconnected
(21 buffers, 3 mux2 and the flop `spare_204_flop`), no cell added, moved or
removed. B's ECO changed the pins of 72 nets (the ECO's count), and the
sign-off command's frozen check counts 152 nets rerouted (`nets_rerouted`,
nets whose wiring differs from A's, the 75 trunk nets that B's ECO routes
afresh among them). Its frozen layers, placement, clock tree, pins and
outline equal A's (frozen 7 of 7), its layout is equivalent to B's RTL, and
its setup (+0.175 ns) and hold (+0.062 ns at fast) are A's within 1 ps.
Every own check passed on A, B's scan shift passed with the new flop on one
chain, and the views of both steppings were built with every read-back
passing.

**Scan enable is timed in shift (commit b7d5479).** The shift
constraints no longer hold `scan_en` by case analysis: it keeps its 10 ns
budget against both shift clocks, and sign-off checks its setup and hold
at every scan enable pin it reaches (15,367 scan flops and 281 clock
gates). The functional constraints hold it at 0, and both modes hold the
static `test_mode`. The layout does not change. The scan-enable run
(runs/scan_enable.rst) rebuilt release 1.2's layout on another machine
from an empty build folder (`make eco`) and signed off both steppings with
the new constraints at commit 62f725d (`make -k -j2 signoff-a
signoff-b`):

```
SIGNOFF PASS koocanusa_ca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS koocanusa_ca-b: 30 passed; not applicable: rebuilt, levels, faults, record
```

Its databases and every sign-off figure of A and B in the tables below
equal the release 1.2 run's; `scan_en` met setup by 22.906 ns at slow and
hold by 0.212 ns at fast, with no repair. The one figure that differs is
the ECO round's run time, 60 min 48 s in that run against 43 min 57 s, on
a machine on which the flow to GDS also took 2 h 7 min against 1 h 18
min: the round's target of under an hour was missed there by 48 s.

The table gives the targets of release 1.2 against release 1.1 (run 22),
each measured by the release 1.2 run.

| Figure | Release 1.1 (run 22) | Release 1.2 | Target | Result |
|---|---|---|---|---|
| Setup at slow, final database before the ECO round (`signoff run --only timing`) | -4.06 ns | -0.230 ns (7 endpoints); no SRAM input over its slew limit (worst 0.570 ns against 0.595 ns) | no worse than -0.30 ns, no SRAM input over | met |
| Setup at slow after the ECO round, func | +0.044 ns | +0.176 ns | at least +0.10 ns | met |
| Hold after the ECO round, every corner and mode | +0.0048 ns | +0.062 ns at fast (+0.231 slow, +0.157 typical) | at least +0.02 ns | met |
| Power at typical, workload run | 91.78 mW | 72.45 mW | at most 84 mW | met |
| Clock network power (`clock_power_mw`) | 44.9 mW | 25.81 mW | at most 36 mW | met |
| Mean clock insertion at the port registers, slow | 4.33 ns | 2.669 ns | at most 3.0 ns | met |
| ECO round run time (`make eco`, 8 threads) | 2 h 12 min | 43 min 57 s | under 1 h | met |
| Hold cells | 4,400 | 2,104 (1,778 before the round) | reported | -- |
| Decap cells | none | 67,680 cells, 827,845 um2, 2.3 nF; DRC passes | reported, DRC clean | met |

The flow's ten worst setup and hold endpoints at slow and fast equal the
sign-off's within 0.0020 ns on the released database (runs/release_1_2.rst,
section 5), and the clock network's 25.81 mW split by tree position is in
section 6 of that record.

The following table gives every target of the requirements against what
was measured for A and for B in the release 1.2 run, unless the source
names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Die area (goal) | at most 6,200,000 um2 | 5,844,560 um2 (4,772.16 x 1,224.72 um) | `signoff` goals, release 1.2 run |
| Cells (planned about 76,000, ceiling 62,000 x 1.5) | at most 93,000 | 75,900 logic cells | `signoff` size, release 1.2 run (passes) |
| Slice time, workload run | at most 2,560 cycles | 477 cycles | `signoff` bench, release 1.2 run |
| Slice time, stress runs (review rows R7, S2) | at most 2,560 cycles | 1,950 and 1,902 cycles | `signoff` bench, release 1.2 run |
| Bench runs, mutants, coverage | pass | pass (99.5% lines, 98.8% branches); mutants 30 of 30 caught, control mutants 19 of 20 with 1 proved equivalent | `signoff`, release 1.2 run; `tests/mutants/run.sh` |
| B bench (lock, design, bench on B) | pass | pass, 16 of 16 | `signoff` (B), release 1.2 run |
| Setup at placement, slow corner (flow) | WNS no worse than -0.36 ns | -0.02 ns (TNS -0.02 ns) | release 1.2 run, flow log of detailed placement |
| Setup and hold after the tree, slow corner (flow) | 0 | +0.003 ns, hold +0.097 ns after the stage's repair | release 1.2 run, flow log of the tree stage |
| Global routing overflow | none | none; setup +0.241 ns after the stage's repair (margin 0.30 ns) | release 1.2 run |
| Router violations, antenna | none | 0 and 0 | release 1.2 run, detailed routing and the ECO round |
| Setup, routed, slow corner (func) | 0 | +0.176 ns | `signoff`, release 1.2 run |
| `scan_en` in shift: setup and hold at every scan enable pin (15,648), against `clk` and `pclk` | 0 | setup +22.906 ns (slow), hold +0.212 ns (fast; +0.430 ns at the `pclk` pins); B, 15,649 pins: +22.907 ns and +0.215 ns | `signoff` shift timing, scan-enable run; `scripts/probes/scan_enable.tcl` |
| Hold, routed | 0 | +0.231 / +0.157 / +0.062 ns (slow, typical, fast) | `signoff`, release 1.2 run |
| Electrical | met | met at every corner in both modes (worst slew 0.502 ns against 0.595 ns) | `signoff`, release 1.2 run |
| Port-register clock spread | at most 0.5 ns (func) | 0.275 ns at slow | `signoff`, release 1.2 run |
| Clock-pin slew | at most 150 ps | 97.7 ps at typical | `signoff`, release 1.2 run |
| Clock nets over 8 loads; spare flops on a leaf with a free load | none; every spare flop | none; 239 of 239 | `flow/clock_report.tcl`, release 1.2 database after its ECO round |
| LVS, DRC (main rules), antenna, routing | pass | pass | `signoff`, release 1.2 run |
| Static IR drop, fed at the TopMetal2 crossings | 3% per rail | 0.356% (VDD), 0.059% (VSS) | `signoff`, release 1.2 run |
| Power, workload at typical | -- | 72.45 mW (clock network 25.81 mW) | `signoff`, release 1.2 run |
| Utilization with spares, routed | 50% to 54% | 51.9% | `check_floorplan` (own checks), release 1.2 run |
| Unit plan: linker and readout registers on one side of every macro row; loop paths across a row | at least 95%; none of the 100 worst | 100%; none | `scripts/probes/unit_rows.py`, `loop_rows.tcl`, release 1.2 database |
| Spare pool | at least 2% of instances | 2.84% (239 flops, 2,868 gates of 109,553 instances) | `check_floorplan` (own checks), release 1.2 run |
| TopMetal2 | nothing drawn | 0 shapes | own checks (`make own-checks`), release 1.2 run |
| Scan | every flop on one of 8 chains, shift passes | 15,367 of 15,367 on chains; shift passes on all 8 | own checks, release 1.2 run |
| B-stepping provisions, four-state reset | present; no X after reset | 79 of 79 provisions; X check passes | own checks, release 1.2 run |
| B: layers through Contact, placement, clock tree, pins, outline | unchanged from A | frozen 7 of 7 | `signoff` (B), release 1.2 run |
| B: layout against B's RTL | equivalent | equiv passes | `signoff` (B), release 1.2 run |
| B: setup, hold, electrical, clocks | met | setup +0.175 ns, hold +0.231 / +0.157 / +0.062 ns, electrical and clocks met (97.7 ps) | `signoff` (B), release 1.2 run |
| B: spare cells used | spares only | 25 of 3,107 (1 flop, 3 mux2, 21 buffers); 72 nets with changed pins (ECO log), 152 nets rerouted (`signoff` frozen check) | `make b-eco`, release 1.2 run |
| B: LVS, DRC, antenna, IR | pass | pass (IR 0.356%) | `signoff` (B), release 1.2 run |
| B: scan shift | every chain returns its pattern, the new flop on one | 15,368 flops on 8 chains, all pass | `tests/scan_shift/run.sh` on B, release 1.2 run |
| Views of A and B | built, each read back by a tool | built; every read-back passes | `make views`, release 1.2 run |

No item is open: there is no signoff/pending, so a check that fails
fails the run. The layout decks run the kit's main rules; the extra
rules, which a release run over 10,000 cells also leaves out, are off
(`[decks] extra_rules = false`).

Margins that are thin, and what was not done (runs/release_1_2.rst,
section 9):

- Hold at fast is +0.062 ns and setup at slow +0.176 ns after the ECO
  round. Before the round the final database reads -0.0003 ns of hold
  and -0.230 ns of setup, and its port registers spread 0.617 ns at slow,
  which the round's port-register step brings to 0.275 ns.
- The round's own hold repair works on estimates and reports its margin
  met where the extraction does not, so the delay-cell step after it
  does the work. A second round (`ECO_ROUNDS=2`) uses the same repair and
  is not part of the release.
- The static drop on VDD (0.356%) is six times that on VSS (0.059%), both
  far inside the 3%; the cause of the difference was not looked for. The
  drop along the chip's TopMetal2 straps (0.64%) is an estimate outside
  the sign-off command (doc/integration.rst, section 4.2).
- The layout decks run the kit's main rules only, and the views'
  read-backs compare neither the timing models with flat timing nor the
  supply-pin netlist with the GDS.

The planned size is about 76,000 cells at `LANES` = 4 (specification,
section 1.1). The first estimate of about 31,000 cells did not hold at four
lanes, and `LANES` stays at 4, because at 3 the count stays above 60,000,
the link window falls to 12 slots (design review row R1) and the stress
slices lose most of their margin. The estimate and the measured count are
side by side in the table.

## Release 1.2

Release 1.2 changes the layout flow, not the RTL. Its parts are set by
`KCA_REVISION`, which is on by default; `KCA_REVISION=0` on make's
command line builds release 1.1. With it the flow takes its own outline,
4,772.16 x 1,224.72 um, derived for 52% of the revision's routed content
(runs/floorplan.rst, section 8), gives each linker and the readout a
column of its own between the cell-bank and neighbour-bank rows
(specification, section 10; runs/unit_plan.rst), builds its own clock
trunk with the SRAM clock pins as sinks and delays the early port
registers (runs/clock_tree.rst, sections 6 to 19), buffers SRAM inputs
and keeps 0.3 ns of setup in hand at global routing, places 2.3 nF of
decap before detailed routing (runs/power_grid.rst), and times with the
sign-off command's cell views (runs/correlation.rst). Its ECO round
balances the port registers on the extraction, routes only the nets it
changes and the trunk's nets afresh, reads the extraction again where its
repair left estimates and puts delay cells at the hold endpoints that
are still short. B's ECO routes the trunk's nets afresh too. The trials
that led there are in runs/revision.rst.

Release 1.1 (commit e7274b9, run 22, runs/release_1_1.rst) stays on
record and signed off, on its own outline of 4,939.68 x 1,251.18 um with
the tree builder's trunk: setup +0.044 ns, hold +0.0048 ns, 91.78 mW.
Release 1.0 (commit 822ac78, runs/release.rst) stays on record with its
misses: setup -1.952 ns, slew on 39 pins and clock-pin slew 224 ps.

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
`make signoff` from a clean clone of commit 3e3bd2d (the release 1.2 run,
3 h 36 min; runs/release_1_2.rst), and the sign-off figures again, with
`scan_en` timed in shift, by the scan-enable run (runs/scan_enable.rst),
which ran the same targets as `make eco` and then `make -k -j2 signoff-a
signoff-b`. `make signoff ECO_ROUNDS=2` adds a
second ECO round (`flow/eco_touch.tcl`), whose hold repair changes nothing
on the revision (runs/revision.rst, section 7); both releases were built
with one round.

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
