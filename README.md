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

![Placed design](runs/place.png)

The picture shows the placed design (macros blue, builders green, linkers
red, readout brown, control pink, spare clusters black).

## Status

The design is **not signed off**. The full RTL at `LANES = 4`, its
testbench, the constraints by mode and the flow through detailed placement
exist and run. Clock tree, routing, GDS and the full sign-off run have not
been done yet. The table gives each target against what was measured and
the commit that gave the figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slice time, workload run | at most 2,560 cycles | 477 cycles | CI bench, commit 009d4bd |
| Slice time, stress runs (review rows R7, S2) | at most 2,560 cycles | 1,950 and 1,902 cycles | CI bench, commit 009d4bd |
| Bench runs | all pass | 12 of 12 | CI bench, commit 009d4bd |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | mutants, commit 5bfee64 |
| Coverage (lines / branches) | 90% / 90% | 99.5% / 98.8% | coverage, commit 5bfee64 |
| Cells (planned about 31,000, ceiling 62,000) | about 31,000 | 77,554 after synthesis without ABC buffers | `make synth`, runs/floorplan.rst |
| Setup at placement, slow corner | WNS no worse than -0.36 ns | -1.459 ns (one builder counter), -0.332 ns elsewhere | run 6, commit 009d4bd, runs/place_timing_fix.rst |
| Utilization with spares | 52% at sizing | 52.0% at sizing, 57.5% placed | runs/floorplan.rst, run 5 |
| Spare pool | at least 2% of instances | 2.62% | `make check-floorplan`, run 5 |
| Distance to a spare flop / tenth spare gate | at most 150 um | 140.7 um / 142.4 um | `make check-floorplan` |
| Pins by edge | hits north, readout south, rest west | all ports on their edge | `make check-floorplan`, run 5 |
| Scan | every flop on one of 8 chains | 14,422 of 14,422 | `make check-floorplan`, run 5 |
| TopMetal2 | nothing drawn | 0 shapes | `make check-floorplan`, run 5 |
| Global-route overflow at placement | none | none, 31.5% usage | run 5 |
| Static IR drop | 3% per rail | below 1 mV by estimate, not measured | runs/floorplan.rst |
| Hold, clock tree, routed timing, DRC, LVS, antenna, power | sign-off | not run | |

Open items are listed in signoff/pending. The main ones are placement timing,
whose worst misses lie in one builder counter, and the cell count, which lies far
above the planned 31,000.

`LANES` stays at 4. At 3 the count would fall by about 15% and stay far
above 31,000, and the 16-slot window that a 4 x 4 hit cluster needs (design
review row R1) would shrink to 12 slots.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`),
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`PDK_ROOT`. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

## Test command

```
make ci
```

It runs `signoff run signoff/koocanusa_ca.toml --only lock,design,bench,mutants`,
the flow through global placement with its constraint, macro and supply
checks, `signoff run --early` on that database, the floorplan and scan check
(`scripts/check_floorplan.tcl`), the B-stepping provision check on the
netlist (`scripts/check_b_provisions.py`) and the four-state reset
simulation (`tests/x_check/run.sh`). `.ci/run` calls it on a clean checkout.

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
