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

The picture shows the routed design of run 16 (the last one signed off, on
the old outline) without its filler cells (macros blue, builders green, linkers red, readout brown,
control pink, ingress cyan, spare clusters black). The routed track usage
of the same run is in runs/congestion.png. Run 17's placement, with the
readout region below the cell banks, is in runs/place.png.

## Status

The design is **not signed off**, and release 1.0 is not declared. Run 17
is the flow on the new outline (die 4,939.68 x 1,251.18 um, 6.18 mm2) from
a clean clone placed beside the project's folder, so that `lock` compares
the locked limits. Its placement, global routing and detailed routing
needed the fixes listed in runs/closure.rst, each committed and picked up
by the stage stamps, which restarted the clone from the stage that changed.
Run 17 reached its routed database at commit 8671c32: 0 router violations,
one antenna net left after the flow's five repair rounds, 50.9%
utilization, and the readout's lookup nets 27% shorter than in run 16. Its
final database, the ECO stage and the sign-off run had not finished when
this was written, so run 17 has no sign-off verdict yet, and the routed
timing, electrical and clock figures in the table are still those of run 16
(`SIGNOFF OPEN`, on the old outline).

The ECO stage (`make eco`) now writes a repaired database: on run 16's
routed database it took setup from -3.881 to -1.761 ns and hold from
-0.541 to +0.048 ns (global-route estimate), rerouted 3,485 nets to 0
router and 0 antenna violations, and the flow's final report and GDS were
made from it. It has not yet run on run 17. The B stepping exists as a
patch with its bench (passing on B, failing on A), its sign-off
configuration and a metal-only ECO script (runs/eco_b.rst). The hand-off
views are built and read back by `make views` (run 16's database).

The table gives each target against what was measured, and the run that
gave the figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Die area (goal) | at most 6,200,000 um2 | 6,180,429 um2 (4,939.68 x 1,251.18 um) | flow/config.mk, run 17 |
| Cells (planned about 76,000, ceiling 62,000 x 1.5) | at most 93,000 | 75,900 logic cells | `signoff` size, run 16 (RTL unchanged since) |
| Slice time, workload run | at most 2,560 cycles | 477 cycles | `make signoff`, run 16 |
| Slice time, stress runs (review rows R7, S2) | at most 2,560 cycles | 1,950 and 1,902 cycles | `make signoff`, run 16 |
| Bench runs, mutants, coverage | pass | pass; 99.5% lines, 98.8% branches; the four surviving mutants proved equivalent | `make signoff`, run 16; `tests/mutants/run.sh` |
| B bench (lock, design, bench on B) | pass | pass, 16 of 16 | `make b-bench` |
| Setup at placement, slow corner | WNS no worse than -0.36 ns | -0.063 ns (TNS -0.19 ns) | `make timing-place`, run 17 |
| Setup after the tree, slow corner (flow) | 0 | -0.657 ns | run 17 |
| Hold cells after the tree | -- | 3,615 (6,147 in run 16) | run 17, closure record |
| Routed length of the lookup nets (neighbour queue head to registers) | -- | 4,045 nets, 248 mm, longest 1.05 mm (run 16: 4,137 nets, 340 mm, longest 2.10 mm) | run 17, routed database |
| Global routing overflow | none | 1 edge (Metal3, north-west corner of hit buffer 1), left to the detailed router | run 17 |
| Router violations, antenna | none | 0 router violations; 1 antenna net left after the flow's 5 repair rounds | run 17, detailed routing |
| Setup, routed, slow corner (func) | 0 | -4.587 ns, 391 endpoints | `make signoff`, run 16 |
| Hold, routed, all corners | 0 | -0.229 / -0.179 / -0.184 ns (slow, typical, fast) | `make signoff`, run 16 |
| Electrical, clocks | met | open (run 16 figures in signoff/pending) | `make signoff`, run 16 |
| LVS, DRC (main rules), antenna | pass | pass | `make signoff`, run 16 |
| Static IR drop | 3% per rail | 0.125% (VDD), 0.102% (VSS) | `make signoff`, run 16 |
| Utilization with spares, routed | 50% to 54% | 50.9% on the routed database before the ECO stage (43.6% at global placement) | `check_floorplan`, run 17 |
| Spare pool | at least 2% of instances | 2.94% (252 flops, 3,024 gates of 111,529 instances), routed | `check_floorplan`, run 17 |
| Scan | every flop on one of 8 chains, shift passes | 15,367 of 15,367 on chains; shift passes on all 8 | own checks, run 16 |
| TopMetal2 | nothing drawn | 0 shapes | own checks, run 16 |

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
round on it (`make eco`: `signoff run --only parasitics` for one SPEF per
corner, then `flow/eco_spef.tcl`, variant `base_eco`), and then, side by
side, A's sign-off with its record
(`signoff run signoff/koocanusa_ca.toml -D variant=base_eco --record`,
which writes runs/signoff.csv), A's own checks and views, and B's
synthesis, metal-only ECO on A's database, sign-off
(`signoff/koocanusa_ca_b.toml`), scan-shift check and views. The own checks
cover targets that `signoff` does not measure (`make own-checks`):
utilization, spares, pins, layers and scan chains on the final database
(`scripts/check_floorplan.tcl`), the B-stepping provisions in the final
netlist, TopMetal2 in the GDS (`scripts/check_topmetal2.py`), the
four-state reset simulation and the scan shift simulation of all eight
chains at 40 ns (`tests/scan_shift`). Stages are rebuilt when the content
of their inputs changes (`flow/stage_stamps.py`), and the ECO round when
its source database, scripts or settings change. Every stage runs with 8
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
