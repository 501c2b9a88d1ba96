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

The picture shows run 18's routed design before its ECO round, without its
filler cells (macros blue, builders green, linkers red, readout brown,
control pink, ingress cyan, spare clusters black). The routed track usage
of the same database is in runs/congestion.png.

## Status

The design is **not signed off**, and release 1.0 is not declared.

Run 17 (the new outline, 6.18 mm2) showed the cause of most of the routed
misses: the detailed placer takes the channels' partial blockages as full,
so every macro channel was emptied and builder 1's logic was pushed into
the 40 um band over the hit buffers, where 167 nets were routed round them
(233 mm over their spans) and its ECO stage began at -20.2 ns. The
blockages now end with global placement (runs/closure.rst, sections 8 and
9). Run 18 is that flow from a clean clone placed beside the project's
folder (commit 3382bc3 for its stages; the flow stages are unchanged since):
setup after the tree +0.005 ns (run 17: -0.657 ns), global routing with no
overflow in 4 minutes, detailed routing to 0 violations and 0 antenna
violations in 51 minutes, 35 detoured nets (23 mm) left.

Sign-off of run 18's final database (`signoff run
signoff/koocanusa_ca.toml -D variant=base --record`, the A part of `make
signoff`) gave:

```
SIGNOFF OPEN koocanusa_ca (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
```

Every check passes but slack, clocks and electrical, which are on the
pending list (signoff/pending) with their figures and causes: lvs, drc,
routing, antenna, ir, equiv, gatesim, bench, coverage, mutants and the
port-register clock spread all pass. The own checks pass on the same
database. The run table, the layout picture and the congestion map come
from it.

The ECO round (`make eco`) on that database repaired setup to -1.638 ns on
3 endpoints and met hold at every corner, but its detailed routing stopped
with DRT-0206 and the retry left 54 open nets, so its database is not used
(runs/closure.rst, section 10).

The B stepping's metal-only ECO ran on that database (runs/eco_b.rst,
section 8): 24 spare cells (1 flop, 3 mux2, 20 buffers), 68 nets with
changed pins, no cell added, moved or removed, 0 router and 0 antenna
violations, and the B paths met on the flow's extraction (worst +1.770 ns
setup, +0.195 ns hold). The scan shift of B's final netlist passes with
15,368 flops on chains. B's sign-off run (`make b-signoff`, second try after the machine's memory limit stopped the first beside A's) passed lock, design, size, structure, bench, crossings, gatesim, coverage, placement, frozen (7 of 7), antenna, mutants, parasitics, routing, ir, power, lvs, equiv (B's layout against B's synthesis) and rtl; slack and clocks fail on A's misses, unchanged, and electrical on A's misses and one of B's own (a net that the ECO tapped now drives 9 loads against 8). DRC passes too. Its verdict, recorded (runs/signoff.csv), was `SIGNOFF FAIL koocanusa_ca-b (not signed off): 27 passed; failed: slack, clocks, electrical`; the open rows for B were added to signoff/pending after that run, so they were not yet in force in it. The hand-off views were not
built on run 18, and doc/integration.rst still gives run 16's figures.

The table gives each target against what was measured, and the run that
gave the figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Die area (goal) | at most 6,200,000 um2 | 6,180,429 um2 (4,939.68 x 1,251.18 um) | `signoff` goals, run 18 |
| Cells (planned about 76,000, ceiling 62,000 x 1.5) | at most 93,000 | 75,900 logic cells | `signoff` size, run 18 (passes) |
| Slice time, workload run | at most 2,560 cycles | 477 cycles | `signoff` bench, run 18 |
| Slice time, stress runs (review rows R7, S2) | at most 2,560 cycles | 1,950 and 1,902 cycles | `signoff` bench, run 18 |
| Bench runs, mutants, coverage | pass | pass; the four surviving mutants proved equivalent | `signoff`, run 18; `tests/mutants/run.sh` |
| B bench (lock, design, bench on B) | pass | pass, 16 of 16 | `make b-bench` |
| Setup at placement, slow corner (flow) | WNS no worse than -0.36 ns | TNS -0.01 ns, so WNS between -0.01 ns and 0 | run 18, closure record section 9 |
| Setup after the tree, slow corner (flow) | 0 | +0.005 ns (TNS 0) | run 18 |
| Hold cells | -- | 3,690 (run 17: 3,615; run 16: 6,147) | run 18, `scripts/probes/hold_cells.py` |
| Routed length of the lookup nets (neighbour queue head to registers) | -- | 4,051 nets, 248 mm, longest 1.00 mm (run 16: 4,137 nets, 340 mm, longest 2.10 mm) | run 18, `scripts/probes/lookup_length.py` |
| Global routing overflow | none | none | run 18 |
| Router violations, antenna | none | 0 and 0 | run 18, detailed routing |
| Setup, routed, slow corner (func) | 0 | -4.057 ns on 36 endpoints, all in linker 2 (TNS -25.6 ns) | `signoff`, run 18 before the ECO round |
| Hold, routed | 0 | -0.033 / -0.040 / -0.073 ns (slow, typical, fast) on 3 / 2 / 10 endpoints | `signoff`, run 18 before the ECO round |
| Electrical | met | slew over on 151 pins at slow (worst 3.978 ns against 2.507 ns), capacitance over on 6 (worst 357.6 fF against 300 fF) | `signoff`, run 18 before the ECO round |
| Port-register clock spread | at most 0.5 ns (func) | met at every corner | `signoff`, run 18 before the ECO round |
| Clock-pin slew | at most 150 ps | 265 ps at typical on 43 of 15,619 pins | `signoff`, run 18 before the ECO round |
| LVS, DRC (main rules), antenna, routing | pass | pass | `signoff`, run 18 before the ECO round |
| Static IR drop | 3% per rail | 0.089% (VDD), 0.129% (VSS) | `signoff`, run 18 before the ECO round |
| Utilization with spares, routed | 50% to 54% | 50.9% | `check_floorplan` (own checks), run 18 final database |
| Spare pool | at least 2% of instances | 2.94% (252 flops, 3,024 gates of 111,472 instances) | `check_floorplan` (own checks), run 18 final database |
| TopMetal2 | nothing drawn | 0 shapes | own checks (`make own-checks`), run 18 final database |
| Scan | every flop on one of 8 chains, shift passes | 15,367 of 15,367 on chains; shift passes on all 8 | own checks, run 18 final database |
| B-stepping provisions, four-state reset | present; no X after reset | 79 of 79 provisions; X check passes | own checks, run 18 final database |

Open items are listed in signoff/pending. The layout decks run the kit's
main rules; the extra rules, which a release run over 10,000 cells also
leaves out, are off (`[decks] extra_rules = false`).

The planned size is about 76,000 cells at `LANES` = 4 (specification,
section 1.1). The first estimate of about 31,000 cells did not hold at four
lanes, and `LANES` stays at 4, because at 3 the count stays above 60,000,
the link window falls to 12 slots (design review row R1) and the stress
slices lose most of their margin. The estimate and the measured count are
side by side in the table.

## RTL freeze

The RTL is frozen at commit 416697c. From there an RTL change needs a
reason from a report, a review finding or a failing test; none was made
since. The outline was derived again from run 16's routed content after
the freeze (runs/floorplan.rst, section 2).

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

It builds the flow to the final database (`make final`) and then, side by
side, A's sign-off with its record
(`signoff run signoff/koocanusa_ca.toml -D variant=base --record`,
which writes runs/signoff.csv), A's own checks and views, and B's
synthesis, metal-only ECO on A's database, sign-off
(`signoff/koocanusa_ca_b.toml`), scan-shift check and views. The own checks
cover targets that `signoff` does not measure (`make own-checks`):
utilization, spares, pins, layers and scan chains on the final database
(`scripts/check_floorplan.tcl`), the B-stepping provisions in the final
netlist, TopMetal2 in the GDS (`scripts/check_topmetal2.py`), the
four-state reset simulation and the scan shift simulation of all eight
chains at 40 ns (`tests/scan_shift`). Stages are rebuilt when the content
of their inputs changes (`flow/stage_stamps.py`). The ECO round on the
final database (`make eco`: `signoff run --only parasitics` for one SPEF
per corner, then `flow/eco_spef.tcl`, variant `base_eco`) is a target of
its own and not part of the sign-off build: on run 18 its detailed routing
stopped with DRT-0206 and the retry left open nets (runs/closure.rst,
section 10). Every stage runs with 8
threads (`NUM_CORES`, fixed in the Makefile).

## Layout

| Path | Content |
|---|---|
| doc/ | Specification, interface, units, integration notes, review table |
| rtl/ | SystemVerilog, one module per file |
| tb/, model/, tests/ | Testbench, reference model, generated cases and the four-state check |
| constraints/ | SDC by mode (func, shift) and the flow's own |
| flow/ | ORFS configuration and hooks |
| scripts/ | Own checks |
| signoff/ | Sign-off configuration, locked limits, open items |
| runs/ | Run records and the layout picture |

`build/` holds every generated file and is never committed.
