.. ==========================================================================
.. design_review.rst -- review findings and their coverage
.. ==========================================================================

================================
koocanusa-ca Design Review Table
================================

1. Findings
===========

The plan was reviewed by working concrete cases through it. Each finding
below gives the failing case, its severity, the fix and the test or run that
covers it. Rows R1 to R9 come from the first review of the plan and rows S1
to S4 from a second one. Test names are runs of the top-level testbench.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Layer 0 hits at phi 100 to 130, layer 1 hits at 100 to 160 in steps
       of 10, phi window 0 to 35: the outer cell of middle hit 3 needs
       inner cells 3, 6, 9 and 12, which a window over consecutive addresses
       never holds together. A 4 x 4 cluster loses 6 of 16 links.
     - high
     - Each cell carries its builder window start. The linker fills by
       window start, frees by middle index pair and selects candidates in
       parallel (specification, section 5.2).
     - ``directed`` (both cases, link by link against the model)
   * - R2
     - A readout threshold of 1 drops both pair-0 cells of two crossing
       tracks, and with them the layer-0 hits.
     - medium
     - No threshold. Every cell is streamed with its state.
     - ``directed`` (two-track case), ``workload``
   * - R3
     - No A logic reads the split flags in the linker, so synthesis removes
       them and B would need new flops and multiplexers.
     - high
     - Both flags reach every lane, each lane keeps a split-term net and a
       two-input OR tied low in A (specification, section 5.3).
     - Netlist check of the kept nets and flag flops on the synthesised
       netlist and the placed netlist in CI, and on the final netlist in
       ``make signoff``. The floorplan marks them don't-touch, because its
       removal of dead logic had deleted them. B ECO cell report
   * - R4
     - Five pair-1 cells link to one pair-2 cell, and A records the links
       beyond four, which is B's change.
     - medium
     - A drops the fifth link silently and keeps the detecting net. STATUS
       bit 7 reads 0 in A.
     - ``directed`` (five-link case, STATUS clear), CI netlist check
   * - R5
     - ``rst_n`` alone while layer 0 is in mid-slice joins its remainder to
       the next slice of the other layers, and every later slice is
       shifted.
     - high
     - Closing beats carry the slice number. After ``rst_n`` each ingress
       discards to its next closing beat and slices align by number. A
       reset trailer closes a cut packet.
     - ``reset_core`` (mid-slice and one layer a slice ahead)
   * - R6
     - A reset of one domain alone leaves the cuts in use apart from the
       cuts read back, and a toggle handshake can lose or double a load.
     - medium
     - Four-phase level handshakes with idle reset states. After either
       reset the whole cut set is sent again and committed.
     - ``reset_apb``, ``reset_min``, ``first_access``
   * - R7
     - With every pair-1 middle index below the lowest pair-2 middle index,
       linker 1 fills 255 cells at half the port rate and the slice takes
       about 2,660 cycles.
     - high
     - Fills counted at the shared-port rate. Evolution and readout of
       each pair start as soon as their inputs are ready.
     - ``stress_link`` (prints its cycle figure)
   * - R8
     - A north edge point above the middle of hit buffer 2 is at least
       177 um from any cell row.
     - medium
     - A standard-cell band of about 40 um along each long edge.
     - Floorplan check script (spare coverage over a grid with macro
       areas)
   * - R9
     - A 3 ns clock insertion at the readout registers seems to leave the
       2.9 ns output budget short.
     - none
     - Port budgets count from the mean clock arrival, so only the
       registers' skew remains, which the port skew check bounds.
     - Sign-off timing run, readout paths at the slow corner
   * - S1
     - B stepping: middle hits 6 and 7 are halves of one split cluster. An
       inner-pair cell on hit 7 has window start 7 and the outer cell of
       hit 6 stops filling before it, so B cannot link them.
     - high
     - The fill bound is the middle index with bit 0 set (m | 1), so both
       halves of a pair are filled before either is tested.
     - ``directed`` (split-half case, A and model agree)
   * - S2
     - A pair-1 case with 112 inner hits that fail z against 16 outer hits
       and 16 that match, then 255 fills and two compare cycles per outer
       cell, exceeds 2,560 cycles when window reads and cell writes are
       counted in series with readout.
     - high
     - The budget counts window reads and cell writes. Pair 0 readout runs
       in the link step, and each later pair is read out beside its
       evolution (specification, section 8).
     - ``stress_build`` (prints its cycle figure)
   * - S3
     - ``presetn`` alone while the core runs: the default cuts are resent
       word by word and a slice can start with a mixture of old and new
       cuts.
     - medium
     - The core clears cut-valid on the APB reset and on the first word of
       any set. Slices start only on a committed whole set.
     - ``reset_apb``, ``cut_writes``
   * - S4
     - Middle hits 6 and 7 are separate hits, each ending five inner-pair
       cells. Candidates chosen by index pair fill the eight lanes with
       cells of hit 6 and drop two of hit 7.
     - medium
     - A slot is a candidate only with an equal middle index, or with the
       pair equal and both split flags set.
     - ``directed`` (neighbouring-hit case, no candidate overflow)

2. Budget Note
==============

SRAM inputs need about 1.0 ns of hold on data and 0.85 ns on address at the
slow corner (0.4 ns at fast) for about 450 data pins. Delay cells from the
hold repair at both corners provide it (specification, section 9.1).
