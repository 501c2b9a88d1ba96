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

The picture shows release 1.0's routed design (variant `base_eco1`, after
its ECO round), without its filler cells (macros blue, builders green,
linkers red, readout brown, control pink, ingress cyan, spare clusters
black). Linkers 1 and 2 lie on both sides of the middle macro row, and
linker 2 across cell bank 3. The routed track usage of the same database is
in runs/congestion.png.

## Status

**Release 1.0 is commit 822ac78.** Its figures come from one `make
signoff` in a fresh clone of that commit, placed beside the project's
folder, with an empty build folder (runs/release.rst). The run built A to
GDS, ran one ECO round on A's final database, signed A off with its record,
ran the own checks and built A's views, and beside that built B by its
metal-only ECO on A's ECO database, signed B off, ran B's scan shift and
built B's views. The design is **not signed off**: neither stepping has a
`SIGNOFF PASS`.

```
SIGNOFF OPEN koocanusa_ca (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF OPEN koocanusa_ca-b (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: rebuilt, levels, faults, record
```

The run repeats run 18 and its ECO round exactly: the flow's checksum of
every stage's database from the floorplan to detailed routing equals run
18's, and every sign-off figure equals those of run 18's ECO database.

What is closed: the outline and utilization (51.1% against 50% to 54%),
hold at every corner, capacitance and fanout, slew at typical and fast,
the port-register clock spread, IR drop, LVS, DRC with the kit's main
rules, antenna, the bench, coverage and mutants, every own check, B's
frozen layers and its equivalence to B's RTL, and the views of both
steppings with every read-back passing.

What is open, in signoff/pending with figures and causes:

- Setup at slow, -1.952 ns on 6 endpoints (TNS -2.693 ns), and slew at
  slow on 39 pins. Linker 2's window loop runs round cell bank 3: the
  evolution region covered the gaps under the cell banks where linkers 1
  and 2 belong, because the global placer counted the channel blockages
  inside the region (runs/closure.rst, section 11). The attempts after run
  18 (a region in the band's lower part, a dense region in run 19, linker
  fences at 55% and 45%, a second ECO round) are in sections 11, 14 and 15
  of that record; none routed better.
- Clock-pin slew at typical, 224 ps on 13 of 15,619 pins: three spare
  flops hung on trunk nets and leaves whose buffer stands on the other side
  of cell bank 1 from its registers (runs/closure.rst, section 14).

Since release 1.0 the ECO round has changed (runs/closure.rst, sections 14
and 17). It splits clock sinks over 0.150 ns of slew at slow, first and on
the extracted parasitics, and it gives every weak driver on a long routed
net a strong buffer at its output: the repair chose its buffers on Steiner
trees that run straight across the macros while the routed nets go round
them, which is why linker 2's loop round cell bank 3 kept its drive-1
gates on 0.16 to 0.18 pF. A trial round of commit fd513d2 on release 1.0's
routed database, signed off but not recorded, gave setup +0.112 ns, no
slew miss, every clock check passed (138.7 ps at most), and left two small
misses: hold -0.0006 ns at fast on one scan input, and 304.6 fF against
300 fF on one read register; B built on that database by its metal-only
ECO gave `SIGNOFF OPEN` with 28 passed (frozen layers, equivalence, LVS,
DRC and clocks among them), open only on those two. The commit after it sets the settings meant
for those two (weak-driver limit 1.2 ns, hold margin 0.1 ns); their trial
round routed clean and has no sign-off run, and no
clean `make signoff` of these commits has been made. A clean run of commit 618d709 (run 21) was stopped without
a verdict. The placement settings tried for linker 2 (section 15) stay out
of the flow.

The table gives each target against what was measured, and the run that
gave the figure. "Release 1.0" is the release run of commit 822ac78
(runs/release.rst), whose ECO database (variant `base_eco1`) equals run
18's after its ECO round, DEF for DEF; figures marked with a probe were
measured on run 18's copy of it. "Run 18" marks the stage figures before
routing, which the release run repeats with the same database checksums.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Die area (goal) | at most 6,200,000 um2 | 6,180,429 um2 (4,939.68 x 1,251.18 um) | `signoff` goals, release 1.0 |
| Cells (planned about 76,000, ceiling 62,000 x 1.5) | at most 93,000 | 75,900 logic cells | `signoff` size, release 1.0 (passes) |
| Slice time, workload run | at most 2,560 cycles | 477 cycles | `signoff` bench, release 1.0 |
| Slice time, stress runs (review rows R7, S2) | at most 2,560 cycles | 1,950 and 1,902 cycles | `signoff` bench, release 1.0 |
| Bench runs, mutants, coverage | pass | pass; the four surviving mutants proved equivalent | `signoff`, release 1.0; `tests/mutants/run.sh` |
| B bench (lock, design, bench on B) | pass | pass, 16 of 16 | `make b-bench` |
| Setup at placement, slow corner (flow) | WNS no worse than -0.36 ns | TNS -0.01 ns, so WNS between -0.01 ns and 0 | run 18, closure record section 9 |
| Setup after the tree, slow corner (flow) | 0 | +0.005 ns (TNS 0) | run 18 |
| Hold cells | -- | 3,834 after the ECO round (run 18: 3,690; run 16: 6,147) | release 1.0, `scripts/probes/hold_cells.py` |
| Routed length of the lookup nets (neighbour queue head to registers) | -- | 4,051 nets, 248 mm, longest 1.00 mm (run 16: 4,137 nets, 340 mm, longest 2.10 mm) | run 18, `scripts/probes/lookup_length.py` |
| Global routing overflow | none | none | run 18 |
| Router violations, antenna | none | 0 and 0 | release 1.0, detailed routing |
| Setup, routed, slow corner (func) | 0 | -1.952 ns on 6 endpoints in linkers 2 and 1 and builder 1 (TNS -2.693 ns); run 18 before the round: -4.057 ns on 36 | `signoff`, release 1.0 |
| Hold, routed | 0 | +0.161 / +0.101 / +0.008 ns (slow, typical, fast) | `signoff`, release 1.0 |
| Electrical | met | slew over on 39 pins at slow (worst 3.491 ns against 2.507 ns); typical, fast, capacitance and fanout met | `signoff`, release 1.0 |
| Port-register clock spread | at most 0.5 ns (func) | met at every corner | `signoff`, release 1.0 |
| Clock-pin slew | at most 150 ps | 224 ps at typical on 13 of 15,619 pins | `signoff`, release 1.0 |
| LVS, DRC (main rules), antenna, routing | pass | pass | `signoff`, release 1.0 |
| Static IR drop | 3% per rail | 0.090% (VDD), 0.133% (VSS) | `signoff`, release 1.0 |
| Power, workload at typical | -- | 91.42 mW | `signoff`, release 1.0 |
| Utilization with spares, routed | 50% to 54% | 51.1% | `check_floorplan` (own checks), release 1.0 |
| Spare pool | at least 2% of instances | 2.93% (252 flops, 3,024 gates of 111,957 instances) | `check_floorplan` (own checks), release 1.0 |
| TopMetal2 | nothing drawn | 0 shapes | own checks (`make own-checks`), release 1.0 |
| Scan | every flop on one of 8 chains, shift passes | 15,367 of 15,367 on chains; shift passes on all 8 | own checks, release 1.0 |
| B-stepping provisions, four-state reset | present; no X after reset | 79 of 79 provisions; X check passes | own checks, release 1.0 |
| B: layers through Contact, placement, pins, outline | unchanged from A | frozen 7 of 7 | `signoff` (B), release 1.0 |
| B: layout against B's RTL | equivalent | equiv passes | `signoff` (B), release 1.0 |
| B: setup, hold, electrical, clocks | met | A's misses only (setup -1.953 ns on A's 6 endpoints, 39 slew pins, 13 clock pins); B paths +1.853 ns setup, +0.201 ns hold (flow extraction) | `signoff` (B), release 1.0; runs/eco_b.rst section 9 |
| B: spare cells used | spares only | 24 of 3,276 (1 flop, 3 mux2, 20 buffers), 68 nets | `make b-eco`, release 1.0 |
| B: LVS, DRC, antenna, IR | pass | pass | `signoff` (B), release 1.0 |
| B: scan shift | every chain returns its pattern, the new flop on one | 15,368 flops on 8 chains, all pass | `tests/scan_shift/run.sh` on B, release 1.0 |
| Views of A and B | built, each read back by a tool | built; every read-back passes | `make views`, release 1.0 |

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
`make signoff` from a clean clone of commit 822ac78 (release 1.0, 4 h 30
min; runs/release.rst). Commits after it change the ECO round (clock sinks
over their slew limit and weak drivers on long routed nets get a buffer)
and add the linker fences behind a switch that is off; no clean `make
signoff` of those commits has given a verdict.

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
