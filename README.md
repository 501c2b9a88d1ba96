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

The picture shows run 18's routed design after its ECO round (variant
`base_eco1`), without its filler cells (macros blue, builders green,
linkers red, readout brown, control pink, ingress cyan, spare clusters
black). Linkers 1 and 2 lie on both sides of the middle macro row, and
linker 2 across cell bank 3. The routed track usage of the same database is
in runs/congestion.png.

## Status

The design is **not signed off**, and release 1.0 is not declared.

Run 18 (commit 3382bc3 for its flow stages, which are unchanged since) is
the best routed design. Its worst setup misses are in linker 2, whose
window loop runs round cell bank 3: the evolution region covered the gaps
under the cell banks where linkers 1 and 2 belong, because the global
placer counted the channel blockages inside the region and it had to be
sized 157,000 um2 larger (runs/closure.rst, section 11). The placement
settings tried after run 18 (run 19 and the trials of that section) did not
give a better routed design, and the flow stays as run 18 ran it.

The ECO round on the final database now routes the whole design again after
its repair, which ended the DRT-0206 stops, and it runs its repairs inside
an incremental global route, buffers SRAM inputs that the hold cells left
over their slew limit, and splits clock leaves whose buffer stands far from
the sinks (runs/closure.rst, section 12). One round ran on run 18's final
database (commit dd76008, 72 minutes at 8 threads) and was signed off with
the A part of `make signoff` (`make signoff-a`, in the clone of run 18):

```
SIGNOFF OPEN koocanusa_ca (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
```

Setup misses fell from 36 endpoints at -4.057 ns to 6 at -1.952 ns, hold
is met at every corner, slew misses fell from 151 pins to 39 (slow corner
only) with no capacitance miss, and clock-pin slew from 43 pins at 265 ps
to 13 at 224 ps. The open rows in signoff/pending give the figures and
causes. The own checks pass on the same database.

The B stepping's metal-only ECO ran on that database (runs/eco_b.rst,
section 9): 24 spare cells (1 flop, 3 mux2, 20 buffers), 68 nets with
changed pins, no cell added, moved or removed, 0 router and 0 antenna
violations, and the B paths met on the flow's extraction (worst +1.853 ns
setup, +0.201 ns hold). The ECO now moves a tap off a net at the fanout
limit onto another net of the same buffer tree, which removed B's own
fanout miss of the run before. B's sign-off run (`make b-signoff`),
recorded in runs/signoff.csv, passed frozen (7 of 7), equiv (B's layout
against B's synthesis), lvs, drc and every other check but the three that
carry A's misses:

```
SIGNOFF OPEN koocanusa_ca-b (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: rebuilt, levels, faults, record
```

The hand-off views of A were built from the signed-off database and every
read-back passed (doc/integration.rst, section 7.4), after the views target
had refused the ECO variant in the sign-off run and was mended. B's scan shift simulation passed with 15,368 flops on chains (the new register one of them), and B's views were built with every read-back passing.

The table gives each target against what was measured, and the run that
gave the figure. "Run 18 ECO" is run 18's final database after one ECO
round (variant `base_eco1`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Die area (goal) | at most 6,200,000 um2 | 6,180,429 um2 (4,939.68 x 1,251.18 um) | `signoff` goals, run 18 ECO |
| Cells (planned about 76,000, ceiling 62,000 x 1.5) | at most 93,000 | 75,900 logic cells | `signoff` size, run 18 ECO (passes) |
| Slice time, workload run | at most 2,560 cycles | 477 cycles | `signoff` bench, run 18 ECO |
| Slice time, stress runs (review rows R7, S2) | at most 2,560 cycles | 1,950 and 1,902 cycles | `signoff` bench, run 18 ECO |
| Bench runs, mutants, coverage | pass | pass; the four surviving mutants proved equivalent | `signoff`, run 18 ECO; `tests/mutants/run.sh` |
| B bench (lock, design, bench on B) | pass | pass, 16 of 16 | `make b-bench` |
| Setup at placement, slow corner (flow) | WNS no worse than -0.36 ns | TNS -0.01 ns, so WNS between -0.01 ns and 0 | run 18, closure record section 9 |
| Setup after the tree, slow corner (flow) | 0 | +0.005 ns (TNS 0) | run 18 |
| Hold cells | -- | 3,834 after the ECO round (run 18: 3,690; run 16: 6,147) | run 18 ECO, `scripts/probes/hold_cells.py` |
| Routed length of the lookup nets (neighbour queue head to registers) | -- | 4,051 nets, 248 mm, longest 1.00 mm (run 16: 4,137 nets, 340 mm, longest 2.10 mm) | run 18, `scripts/probes/lookup_length.py` |
| Global routing overflow | none | none | run 18 |
| Router violations, antenna | none | 0 and 0 | run 18 ECO, detailed routing |
| Setup, routed, slow corner (func) | 0 | -1.952 ns on 6 endpoints in linkers 2 and 1 and builder 1 (TNS -2.693 ns); run 18 before the round: -4.057 ns on 36 | `signoff`, run 18 ECO |
| Hold, routed | 0 | +0.161 / +0.101 / +0.008 ns (slow, typical, fast) | `signoff`, run 18 ECO |
| Electrical | met | slew over on 39 pins at slow (worst 3.491 ns against 2.507 ns); typical, fast, capacitance and fanout met | `signoff`, run 18 ECO |
| Port-register clock spread | at most 0.5 ns (func) | met at every corner | `signoff`, run 18 ECO |
| Clock-pin slew | at most 150 ps | 224 ps at typical on 13 of 15,619 pins | `signoff`, run 18 ECO |
| LVS, DRC (main rules), antenna, routing | pass | pass | `signoff`, run 18 ECO |
| Static IR drop | 3% per rail | 0.090% (VDD), 0.133% (VSS) | `signoff`, run 18 ECO |
| Power, workload at typical | -- | 91.42 mW | `signoff`, run 18 ECO |
| Utilization with spares, routed | 50% to 54% | 51.1% | `check_floorplan` (own checks), run 18 ECO |
| Spare pool | at least 2% of instances | 2.93% (252 flops, 3,024 gates of 111,957 instances) | `check_floorplan` (own checks), run 18 ECO |
| TopMetal2 | nothing drawn | 0 shapes | own checks (`make own-checks`), run 18 ECO |
| Scan | every flop on one of 8 chains, shift passes | 15,367 of 15,367 on chains; shift passes on all 8 | own checks, run 18 ECO |
| B-stepping provisions, four-state reset | present; no X after reset | 79 of 79 provisions; X check passes | own checks, run 18 ECO |
| B: layers through Contact, placement, pins, outline | unchanged from A | frozen 7 of 7 | `signoff` (B), run 18 ECO |
| B: layout against B's RTL | equivalent | equiv passes | `signoff` (B), run 18 ECO |
| B: setup, hold, electrical, clocks | met | A's misses only (setup -1.953 ns on A's 6 endpoints, 39 slew pins, 13 clock pins); B paths +1.853 ns setup, +0.201 ns hold (flow extraction) | `signoff` (B), run 18 ECO; runs/eco_b.rst section 9 |
| B: spare cells used | spares only | 24 of 3,276 (1 flop, 3 mux2, 20 buffers), 68 nets | `make b-eco`, run 18 ECO |
| B: LVS, DRC, antenna, IR | pass | pass | `signoff` (B), run 18 ECO |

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
(`NUM_CORES`, fixed in the Makefile). The figures above were not made by
one `make signoff` from a clean clone: run 18's stages ran in a clean clone
at commit 3382bc3, and its ECO round and sign-off ran in a copy of that
build with the scripts of commit dd76008 and later.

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
