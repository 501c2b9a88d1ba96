.. ==========================================================================
.. scan_enable.rst -- scan_en timed in scan shift, sign-off of A and B
.. ==========================================================================

=====================================
koocanusa-ca Scan Enable Timing Run
=====================================

1. Finding
==========

Up to commit a1c7e46 the functional constraints held ``scan_en`` at 0 and
the shift constraints held it at 1, each by case analysis. A port under
case analysis starts no path, so neither sign-off mode made a setup, hold
or input-budget check from ``scan_en`` to the scan enable pins (SCE) of the
scan flops and clock gates, and the input delay that shift.sdc gave it was
never checked. The tester switches ``scan_en`` from shift to capture and
back in every pattern, so it is an input like any other in shift. Only the
flow's own constraints (flow.sdc) left it free, with its hold against
``clk`` repaired by the flow.

``test_mode`` is held in both modes as well, but it does not change within
a test, so it stays held; the integration notes give it no budget. No
other port is held by case analysis.

2. Change
=========

- shift.sdc holds only ``test_mode`` (at 1). ``scan_en`` keeps its port
  budget of shift, 0 to 10 ns against the mean arrival of ``clk``, and by
  a second input delay (``-add_delay``) the same budget against ``pclk``,
  so that its paths to the scan enable pins of chain 7 (``pclk``) get a
  hold check within ``pclk`` and not only the crossing bound from ``clk``.
- func.sdc still holds ``scan_en`` at 0: it is low for the whole of
  functional operation.
- flow.sdc's comment on ``scan_en`` says what sign-off times and what the
  flow repairs.
- ``scripts/probes/scan_enable.tcl`` follows the ``scan_en`` buffer tree to
  every SCE pin it reaches and reports the worst setup and hold slack from
  ``scan_en`` for each clock at one corner. It fails where a reached pin has
  no path from ``scan_en`` or a slack is negative. With the shift
  constraints of commit a1c7e46 it found no path to any of the 15,648 pins
  and failed, as it should.

The layout and the flow are unchanged: the flow does not read shift.sdc.

3. Run
======

The run was made on a new machine with an empty build folder, in the
project's folder:

- ``make eco`` from commit a1c7e46, whose flow inputs equal those of the
  commits after it (flow.sdc differs only in its comment). Synthesis to the
  final database and GDS took 2 h 7 min (16:43 to 18:50; the release 1.2
  run took 1 h 18 min on its machine) and the ECO round 60 min 48 s
  (18:50:08 to 19:50:56; 43 min 57 s in the release 1.2 run). During the
  round's first minutes the sign-off command's timing group ran beside it
  on 4 threads (section 4). The round's target of under an hour is missed
  in this run by 48 s; the machine's speed and the jobs beside it were not
  separated.
- Beside it, ``make b-synth``.
- ``make -k -j2 signoff-a signoff-b`` at commit 62f725d (shift.sdc of
  commit b7d5479): A's sign-off with its record, own checks and views,
  and B's metal-only ECO, sign-off, scan shift and views.

The database before the round equals release 1.2's: the sign-off
command's timing group on it read setup -0.23035 ns on 7 endpoints (TNS
-0.9875 ns), hold -0.0003 ns on ``u_linker1.slope_limit[7]``, port
registers 0.617 ns from their mean, and ``spare_8_low0`` partly
extracted, the figures of the release 1.2 record (section 2). After the
round A's figures equal release 1.2's too (section 5).

4. Scan Enable Timing
=====================

The figures below are the sign-off command's shift timing (its
``sta.tsv`` of each corner, the paths that start at ``scan_en`` and end at
an SCE pin), and the probe read the same to 0.1 ps on A's ECO database
with the sign-off's SPEF. ``scan_en`` reaches 15,648 SCE pins: 15,367 scan
flops and 281 clock gates. Every one has a setup and a hold path from
``scan_en`` at every corner.

====================================  ==============  ==============
Figure, shift mode                    Before round    A after round
====================================  ==============  ==============
Setup, slow, worst (a clock gate)     +23.561 ns      +22.906 ns
Hold, slow, worst                     +0.942 ns       +0.873 ns
Hold, fast, worst (``clk``)           +0.246 ns       +0.212 ns
Hold, fast, worst (``pclk``)          --              +0.430 ns
Hold, fast, clock gates               +0.824 ns       +0.807 ns
====================================  ==============  ==============

The worst setup endpoint at every corner is the scan enable pin of
``u_linker2.u_outer_stream.u_head_gate``, and the worst hold endpoint
that of ``u_builder0.u_cell_queue.g_entry[1].stored[19]``. The ``pclk``
figure is the probe's on the ECO database. No path failed, so neither
the ECO round nor B's metal-only ECO was changed.

The probe first read the kit's cell Liberty, whose revision differs from
the one that the flow and the sign-off command read (the flow platform's),
and found the hold at fast 0.18 ns shorter (+0.028 ns at the same
endpoint). It now reads the views that the sign-off reads.

5. Sign-off
===========

.. code-block:: text

    SIGNOFF PASS koocanusa_ca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A (variant ``base_eco1``): setup +0.17587 ns at slow (func), hold
+0.062444 ns at fast, power 72.448 mW, die 5,844,560 um2, the figures of
release 1.2. In shift the worst setup is now the ``scan_en`` path above
(+22.906 ns); the worst shift hold is +0.062 ns, the same path as in func.
The crossings check reads 8 items (6 in release 1.2), with no unlisted
crossing in either mode. Every own check passed.

6. B
====

.. code-block:: text

    SIGNOFF PASS koocanusa_ca-b: 30 passed; not applicable: rebuilt, levels, faults, record

B's metal-only ECO on A's ECO database used the same 25 spare cells with
``spare_204_flop`` and changed the pins of 72 nets; the frozen check reads
7 of 7 and 152 ``nets_rerouted``. Setup +0.17533 ns at slow (func), hold
+0.062444 ns at fast, IR 0.356%, the figures of release 1.2. ``scan_en``
reaches 15,649 SCE pins (the spare flop joins a chain) and met setup by
22.907 ns at slow and hold by 0.215 ns at fast (+0.430 ns at the ``pclk``
pins, the probe's figure on B's database).

7. Constraint Record
====================

The sign-off record (runs/signoff.csv, written by A's sign-off) changed
in three figures. The timed endpoints rose from 91,464 to 107,112, since
the scan enable pins are now endpoints in shift. The exceptions fell from
16 to 15, since the removed case analysis counted as one. The excepted
endpoints rose from 314 to 31,610: ``scan_en`` launched by ``pclk`` reaches
the scan enable pins of the ``clk`` registers, and ``scan_en`` launched by
``clk`` those of the ``pclk`` registers, so these paths fall under the
existing crossing bounds between the two shift clocks (40 ns, no hold
check). Each pin keeps its setup and hold check within its own clock.

8. Not Done
===========

- The ECO round's run time was not measured again alone on this machine
  (section 3).
- The flow and the sign-off command read the flow platform's cell Liberty,
  whose revision differs from the kit's. The views (``make views``), the
  placement report and the landing checks read the kit's. Which revision
  the chip should time with was not looked into (section 4).
