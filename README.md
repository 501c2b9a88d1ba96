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

The picture shows the routed design of run 11 without its filler cells
(macros blue, builders green, linkers red, readout brown, control pink,
ingress cyan, spare clusters black). The routed track usage of the same run
is in runs/congestion.png.

## Status

The design is **not signed off**. The full RTL at `LANES = 4` has been
taken through scan insertion, clock tree, routing and GDS (run 11: the
floorplan to the tree from commit 8bf60f3, routing from commit 7737bb2),
and `make signoff` was run on it for `koocanusa_ca` in both modes
(`func`, `shift`) at all three corners. At landing every check of that run
had reported except `drc` and `ir`: two DRC decks were still running after
100 minutes, so the run has given no verdict yet and runs/signoff.csv is
not written. Every miss reported so far is in signoff/pending. The main misses are
setup in the evolution engine's state lookup (-4.88 ns at the slow corner,
drive-1 gates left on about 1 mm of wire after routing), hold at a few SRAM
data inputs (up to -0.083 ns), slew and capacitance limits on long nets,
the port-register clock skew, and 54 supply pins of 27 cells kept for the B
stepping. The table gives each target against what was measured and the
commit that gave the figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slice time, workload run | at most 2,560 cycles | 477 cycles | `make signoff`, run 11 |
| Slice time, stress runs (review rows R7, S2) | at most 2,560 cycles | 1,950 and 1,902 cycles | `make signoff`, run 11 |
| Bench runs, mutants, coverage | pass | pass; 99.5% lines, 98.8% branches | `make signoff`, run 11 |
| Gate simulation, equivalence, RTL proof, structure, crossings | pass | pass | `make signoff`, run 11 |
| Cells (planned about 31,000, ceiling 62,000 with 1.5x) | about 31,000 | 75,900 logic cells | `signoff` size, run 11 |
| Setup at placement, slow corner | WNS no worse than -0.36 ns | -0.850 ns at placement, -0.486 ns after the tree | run 10, commit 8bf60f3, runs/clock_tree.rst |
| Setup, routed, slow corner (func) | 0 | -4.879 ns, 542 endpoints | `make signoff`, run 11 |
| Hold, routed, all corners | 0 | -0.072 / -0.047 / -0.083 ns (slow, typical, fast), 11 to 72 endpoints | `make signoff`, run 11 |
| Router violations, antenna, LVS, DRC | none | 0, 0, pass; DRC not finished | `make signoff`, run 11 |
| Static IR drop | 3% per rail | not finished (queued behind DRC) | `make signoff`, run 11 |
| Utilization with spares | 52% at sizing | 52.0% at sizing, 65.4% routed | runs/floorplan.rst, `make signoff` own checks |
| Spare pool | at least 2% of instances | 2.35% (203 flops, 2,436 gates) | own checks, run 11 |
| Distance to a spare flop / tenth spare gate | at most 150 um | 140.8 um / 145.6 um | own checks, run 11 |
| Pins by edge | hits north, readout south, rest west | all ports on their edge | own checks, run 11 |
| Scan | every flop on one of 8 chains, shift passes | 15,367 of 15,367 on chains; shift passes on all 8 (2,136 to 2,137 and 409 flops) | own checks, run 11 |
| TopMetal2 | nothing drawn | 0 shapes in the GDS | own checks, run 11 |

Open items are listed in signoff/pending. The placement target of -0.36 ns
was not reached: run 10 read -0.850 ns at placement and -0.486 ns after
the tree, and routing turned the evolution loop into the worst path.
The ECO stage that is to repair the routed database (`make eco`) did not
get past its repair step yet (runs/route.rst).

`LANES` stays at 4. At 3 the count would fall by about 15% and stay far
above 31,000, and the 16-slot window that a 4 x 4 hit cluster needs (design
review row R1) would shrink to 12 slots.

The SDC sets no slew limit on clock paths, so the own clock-slew check does
not apply. The `signoff` clocks check holds clock-pin slew at the typical
corner to 150 ps.

## RTL freeze

The RTL is frozen at commit 416697c with the outline that the 52% sizing
gives: die 4,391.04 x 1,115.10 um, core 4,370.88 x 1,092.42 um. From here
an RTL change needs a reason from a report, a review finding or a failing
test. Coverage runs in CI from this commit on.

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

It builds the flow to GDS (`make final`), runs `signoff run
signoff/koocanusa_ca.toml --record`, which writes runs/signoff.csv, and
then the own checks of targets that `signoff` does not measure
(`make own-checks`): utilization, spares, pins, layers and scan chains on
the final database (`scripts/check_floorplan.tcl`), the B-stepping
provisions in the final netlist, TopMetal2 in the GDS
(`scripts/check_topmetal2.py`), the four-state reset simulation and the
scan shift simulation of all eight chains at 40 ns (`tests/scan_shift`).
Stages are rebuilt when the content of their inputs changes
(`flow/stage_stamps.py`). `make eco` is meant to repair the routed database
into the variant `base_eco` (`signoff run -D variant=base_eco`). Its three
runs so far stopped inside the repair (runs/route.rst), so no ECO database
exists yet.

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
