.. ==========================================================================
.. place_timing_fix.rst -- placement after the linker and control changes
.. ==========================================================================

=======================================================
koocanusa-ca Placement After Linker and Control Changes
=======================================================

1. Cause
========

The third placement (placement run record) missed the setup target of
-0.36 ns by about 1 ns. Its worst paths were in three places: the linker
window loops, where area-optimised mapping put late enables at the head of
8 to 16 stage ripple chains; the control unit's event counters, a 30-level
popcount, add and saturate fed over wires of up to 4 mm; and the builders.

2. Fix
======

The linker keeps its window control in flops (lowest free slot, candidate
tally, inner-head tests prepared against the current and the next outer
cell), puts its counters on their own clock gates, sends requests from flops
and tests the cuts one stage later. The control unit pipelines its counters
and STATUS by one stage and splits the 16-bit add into two halves. The
builder was left as it was for this run. The run was made with
``make place`` and ``make timing-place`` on commit e0c7cab (8 threads).

3. Result
=========

The slow-corner setup figures at placement (5% derates, 0.22 ns
uncertainty, ideal clocks) are given in the following table.

=========================  ===============  ===============
Figure                     Third placement  This run
=========================  ===============  ===============
WNS (ns)                   -1.427           -0.759
TNS (ns)                   -177             -56.2
SRAM read paths (ns)       +0.210           +0.340
SRAM inputs (ns)           +0.789           +1.505
Evolution loop (ns)        +1.522           +1.662
Linker 0 loop (ns)         -1.133           +1.138
Linker 1 loop (ns)         -1.180           +0.428
Linker 2 loop (ns)         -0.851           +0.338
Worst control path (ns)    about -1.1       met, not in the worst 20
Utilization, placed        56.6%            57.5%
Instances                  100,900          100,560
Global-route overflow      none             none (31.5% usage)
=========================  ===============  ===============

Every path in the worst 20 now lies in a builder. The worst runs inside
u_builder1 into its cell queue (-0.759 ns). The others start at the read
data flops of u_hit_buffer2 and end in u_builder2's window flags
(``above``) and slots, -0.66 to -0.51 ns, because the builder's window
logic sits between two macro rows, away from the buffer pins.

The floorplan check passes on this database: 57.5% utilization, 14,422
scan flops all on chains, spares 2.62% of instances, worst distance to a
spare flop 140.7 um.

4. Open
=======

The builder's own changes (local start copy, a register stage between the
cell queue and the difference stage) were not in this run, so the setup
target is still missed by 0.40 ns. Hold, the clock tree and routing were
not run.
