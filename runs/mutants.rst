.. ==========================================================================
.. mutants.rst -- surviving mutants of the sign-off mutant check
.. ==========================================================================

=====================================
koocanusa-ca Surviving Mutants
=====================================

1. Cause
========

The mutant check of the sign-off command left one survivor in run 16 and
in the CI runs on the same RTL:

::

   survivor 98 (control): rtl/kca_linker.sv:143: '!outer_all_done' stuck at 1
   in 'busy && !outer_all_done', in the logic of u_linker0.u_inner_stream.active

Every run also set aside a mutant of cell bank 1 by rule, without proof,
and the earlier runs set aside one on a clock gate's test pin. The
earlier development and CI runs had 18 further survivors on older RTL. The
mutant lists read are those of run 16 (clean checkout), the CI run after
it, the sign-off run in ``build/signoff``, two earlier CI runs and the
development runs under ``build/verif``, ``build/verif2`` and
``build/lead``.

Each survivor was mapped onto the current RTL. A mutant whose expression
still exists was either run against the testbench again or proved
equivalent. Nothing in the testbench or the cases had to change, because
every mutant that the testbench does not kill turned out to be equivalent
in functional mode.

2. Verdicts
===========

The survivors and their verdicts are given in the following table. The
number is that of the run where the mutant was drawn last. Reproduced
means that ``tests/mutants/bench.sh NAME`` built the testbench on a
mutated copy of the RTL and ran all twelve runs. On the original RTL all
twelve passed in 5 s. The sequencer mutant was run once for all layer
pairs and once for each pair (``--reuse --runs registers
sequencer_half_range +mutant_pair=N``).

=======  ==================================  ===========  =====================================
Number   Change                              Verdict      Settled by
=======  ==================================  ===========  =====================================
98       u_linker0 inner stream active,      equivalent   proof inner_active, survives the
         '!outer_all_done' stuck at 1                     testbench when reproduced
19       u_cell_bank1 en stuck at 1 at       equivalent   proofs bank_port, linker_data and
         A_MEN, set aside                                 readout_data, survives when
                                                          reproduced
19       u_builder0 gate, scan_en stuck at   equivalent   proof builder_sce with scan_en low,
         0 at SCE, set aside                              survives when reproduced
29       u_builder1 'step == 2'd0' stuck at  equivalent   proof builder_prefix, survives when
         1 as the prefix_q load condition                 reproduced
6        sequencer, bit 3 of the difference  killed       registers, for all ten layer pairs
         stuck at 1 in the half-range test                together and for each pair alone
29       u_linker0 lane 3 address_q[5]       killed       directed
         stuck at 1
25       u_linker2 slot 3 address_q[4]       killed       workload, directed and five more
         stuck at 1
31       u_linker2 next_candidate[10]        killed       directed, cut_writes
         stuck at 1
96       u_linker1 lane 3 middle0 stuck at   killed       directed, on the compare that now
         0 in the link compare                            sits in the pick stage
7, 9,    slice_built_q reset, favour_second  killed       drawn again in run 16 and caught
22, 3,   inverted, last_step_now constant,                there (power_up, directed,
14, 28,  half_overflow, reset_sync stage2,                directed, backpressure, reset_min,
94, 97   rank_before, slope_limit                         directed, cut_writes, directed)
         condition, result_valid
0, 30,   builder in_prefix term,             gone         rewritten by the builder changes,
90, 101  'taken != 8'd255', '!group_pop'                  not reproduced
         in stall, phi_min_q start
         condition
=======  ==================================  ===========  =====================================

Mutant 107 of run 16 (``pick_middle0`` never reset) was proved equivalent
by the sign-off command itself, and mutant 3 of one development run hung,
which counts as caught.

3. Proofs
=========

``tests/mutants/run.sh`` runs six proofs with yosys 0.69, SymbiYosys and
Yices. Gated clocks are turned into clock enables on ``clk``
(``formalff -declockgate``), and each proof checks that no flop keeps
another clock and that no latch reaches a flop or an output. Every proof
holds ``scan_en`` low, as the Interface Specification (section 1, Ports)
requires in functional mode, and starts from the unit's reset. The units are taken
with their parameters in the top level (LANES = 4, builder PAIR 0 and 1).

The two proofs by k-induction work on one copy of the original unit. The
mutated copy from ``tests/mutants/mutate.py`` must differ from the RTL in
exactly the modelled line, and the harness asserts that the registers
this line feeds get the same next value with the original and with the
mutated line in every reachable state. The other four prove equivalence
of two copies by matched state (``equiv_make``, ``equiv_simple``,
``equiv_induct``). Such a proof counts only when every matched net,
outputs included, is proved, because the solver uses unproved nets as
equal while it proves the others. Registers without a reset are taken to
start equal in both copies.

The proofs and their run times in the 201 s run are given in the
following table.

==============  ========================================  ============  =====
Proof           What is shown                             Method        Time
==============  ========================================  ============  =====
inner_active    u_linker0 requests the same inner cells   k-induction,  3 s
                with either active term                   depth 6
builder_prefix  prefix_q, last_step_q and saturated_q     k-induction,  7 s
                already hold the loaded value at steps    depth 12
                1 to 3 (u_builder1)
bank_port       cell port and bank 1 (kit model,          equivalence,  46 s
                FUNCTIONAL view) return the same data     6,879 nets
                whenever a read returns
linker_data     linker outputs ignore read data in        equivalence,  62 s
                cycles without rvalid                     4,650 nets
readout_data    readout outputs ignore cell data in       equivalence,  8 s
                cycles without rvalid                     3,851 nets
builder_sce     builder 0 with the SCE pin tied low       equivalence,  75 s
                equals the original                       6,219 nets
==============  ========================================  ============  =====

``MUTANTS_WORK=build/mutants tests/mutants/run.sh`` printed
``MUTANTS PROVED`` in 201 s (``successful proof by k-induction`` for the
two sby proofs, ``Of those cells 4650 are proven and 0 are unproven`` and
the like for the others), and in 213 s when it was repeated after the
last edits to the scripts.

Mutant 98 needs the environment of u_linker0. With free inputs the unit
is not equivalent. A bounded search on a side-by-side miter of the two
linkers (kept in the build folder only) found a counterexample in five
cycles, in which a read returns without a request. The proof therefore assumes
what the top level gives linker 0: each granted read returns two cycles
later (kca_cell_port), the fill port is granted at once because bank 0
has no second linker and builder 0 writes only before ``link_start``, and
``link_start`` comes once per link while the linker is idle. With these,
the inner stream holds four cells from the fifth cycle after restart
until its count runs out, no outer cell can arrive earlier, and with no
outer cell the link ends in the restart cycle, so the mutated term never
adds a request. 21 helper assertions state this and are proved with it.
The grant and ``link_start`` assumptions were also watched in all twelve
testbench runs by a copy of the testbench in the build folder, with no
violation. The sign-off command proves from free inputs, so it cannot use
them.

Mutant 19 of cell bank 1 reads the macro in idle cycles. The memory
contents are the same, and the read data register holds the same word in
every cycle in which a read returns. The readers of ``cb_rd_data[1]``
are u_linker0 (outer stream), u_linker1 (inner stream) and the readout,
and the two data proofs show that none of them uses the word without its
own rvalid. That composition and the wiring in ``koocanusa_ca.sv`` were
checked by reading the top level.

The builder proof leaves the queue entries of the three builder FIFOs
free (cut points), because their gates sit behind the builder gate. The
proof then covers any hit data.

4. Failing Demonstration
========================

``tests/mutants/run.sh --bad`` gives each proof a mutant that is not
equivalent. All six failed and the script printed ``MUTANTS FAIL`` and
exited with 1 after 147 s. The results are given in the following table.

============== =====================================  ==========================================
Proof          Mutant given                           Result
============== =====================================  ==========================================
inner_active   '!outer_all_done' stuck at 0           counterexample, base case step 4
builder_prefix 'step == 2'd0' stuck at 0              counterexample, base case step 8
bank_port      en stuck at 0 at A_MEN                 ``returned`` unproven
linker_data    queue entry gates always open          queue entries unproven
readout_data   cell data taken without rvalid         ``cell_return_data`` unproven
builder_sce    SCE stuck at 1                         4,805 of 6,216 nets unproven, the
                                                      outputs among them
============== =====================================  ==========================================

The four equivalence proofs fail by leaving nets unproven and give no
trace. Only the two sby proofs produce counterexample traces.

5. Not Checked
==============

* Scan mode. Every proof holds ``scan_en`` low. The SCE mutant of
  builder 0 would stop its flops from shifting in the scan netlist, which
  only a scan shift simulation of a mutated layout netlist would show.
  That was not run.
* The environment of u_linker0 at the top level was argued from the RTL
  and watched in simulation, not proved.
* The kit SRAM was modelled by its FUNCTIONAL behavioural view only.
* The sign-off mutant check itself was not run after this work. It will
  still report mutant 98 as a survivor, because it cannot use the
  environment above. Its control bar (19 of 20, at least 14) is met
  either way.
* The four mutants whose expressions were rewritten were not mapped onto
  the new code. The draw of mutant 6 did not name its layer pair, so every
  pair was run.
