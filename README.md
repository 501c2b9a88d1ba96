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

The picture shows the routed design of run 16 without its filler cells
(macros blue, builders green, linkers red, readout brown, control pink,
ingress cyan, spare clusters black). The routed track usage of the same run
is in runs/congestion.png.

## Status

The design is **not signed off**. Run 16 is `make signoff` from a clean
checkout of commit 388c446: synthesis to the clock tree from that commit,
and global routing to GDS from commit 985f888, after two global-routing
stops that the stage stamps restarted from the stage that changed (an
overflow of 3 tiles at the macro edge strips, then a router error inside
the repair at global routing, runs/signoff.rst). It reached GDS and was
judged by `signoff` in both modes (`func`, `shift`) at all three corners.
Its verdict, with the open items updated after the first pass (the 54
supply pins of run 11 now all connect), is `SIGNOFF OPEN`: 25 checks
pass, slack, clocks and electrical are open and listed in signoff/pending,
and the figures are in runs/signoff.csv. DRC (the kit's main rules), LVS
and IR drop pass.

Placement now meets its target: -0.108 ns at the slow corner (run 16,
identical to run 12), after the wire capacitance of the flow was fitted to
the routed extraction and a setup pass was added after legalization
(runs/parasitics.rst). The routed design still misses setup by 4.59 ns in
the evolution engine's state lookup, whose nets detour round the middle
macro row with drive-1 gates on them. The repair at global routing that
was to see those nets with the fitted capacitance stopped inside the
router, so it is skipped in run 16, and the ECO stage on the routed
database does not run yet (runs/route.rst). The table gives each target
against what was measured and the run and commit that gave the figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slice time, workload run | at most 2,560 cycles | 477 cycles | `make signoff`, run 16 |
| Slice time, stress runs (review rows R7, S2) | at most 2,560 cycles | 1,950 and 1,902 cycles | `make signoff`, run 16 |
| Bench runs, mutants, coverage | pass | pass; 99.5% lines, 98.8% branches | `make signoff`, run 16 |
| Gate simulation, equivalence, RTL proof, structure, crossings | pass | pass | `make signoff`, run 16 |
| Cells (planned about 31,000, ceiling 62,000 with 1.5x) | about 31,000 | 75,900 logic cells | `signoff` size, run 16 |
| Setup at placement, slow corner | WNS no worse than -0.36 ns | -0.108 ns (TNS -0.92 ns) | `make timing-place`, run 16, commit 388c446 |
| Setup after the tree, slow corner (flow) | 0 | -0.685 ns | run 16, commit 388c446 |
| Setup, routed, slow corner (func) | 0 | -4.587 ns, 391 endpoints | `make signoff`, run 16 |
| Hold, routed, all corners | 0 | -0.229 / -0.179 / -0.184 ns (slow, typical, fast), 14 to 145 endpoints | `make signoff`, run 16 |
| Global routing overflow | none | none | run 16, commit 985f888 |
| Router violations, antenna, LVS, DRC (main rules) | none | 0, 0, pass, pass | `make signoff`, run 16 |
| Static IR drop | 3% per rail | 0.125% (VDD), 0.102% (VSS), static | `make signoff`, run 16 |
| Utilization with spares | 52% at sizing | 52.0% at sizing, 65.9% routed | runs/floorplan.rst, `make signoff` own checks |
| Spare pool | at least 2% of instances | 2.32% (203 flops, 2,436 gates of 113,562 instances) | own checks, run 16 |
| Distance to a spare flop / tenth spare gate | at most 150 um | 146.5 um / 148.8 um | own checks, run 16 |
| Pins by edge | hits north, readout south, rest west | north 180, south 67, west 103, east 0 | own checks, run 16 |
| Scan | every flop on one of 8 chains, shift passes | 15,367 of 15,367 on chains; shift passes on all 8 (2,136 to 2,137 and 409 flops) | own checks, run 16 |
| TopMetal2 | nothing drawn | 0 shapes on TopMetal2 and TopVia2 in the GDS | own checks, run 16 |

Open items are listed in signoff/pending. In the clean checkout the lock
check reads N/A, because that checkout sat outside the folder that holds
the locked copy; `signoff run --only lock` in the working copy compares it
(runs/signoff.rst). The layout decks run the kit's main rules; the extra
rules, which a release run over 10,000 cells also leaves out, are off
(`[decks] extra_rules = false`).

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
into the variant `base_eco` (`signoff run -D variant=base_eco`), with the
extraction of the last sign-off run for the nets it leaves alone. None of
its ten attempts so far wrote a database (runs/route.rst).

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
