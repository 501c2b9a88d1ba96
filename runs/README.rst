.. ==========================================================================
.. README.rst -- index of the implementation run records
.. ==========================================================================

===============================
koocanusa-ca Run Records
===============================

1. Records
==========

Each record covers one step of the physical flow and holds the figures
that the specification refers to. Logs and databases stay in the build
folder. The records are listed in the following table.

================  ===========  ===========================================
Record            Stage        Content
================  ===========  ===========================================
floorplan.rst     floorplan    First synthesis, outline, macro rows, pins,
                               power grid, scan and spares
place.rst         place        Stage times, placement timing, congestion,
                               own checks, open items
place.png         place        Placed design, coloured by unit
================  ===========  ===========================================

2. Reproduction
===============

The commands below reproduce the records from the project's root. Each
writes under ``build/flow``.

==========================  ================================================
Command                     Result
==========================  ================================================
``make synth``              Netlist and cell statistics
``make place``              Databases of every stage through detailed place
``make timing-place``       Setup and named paths, then the congestion map
``make check-floorplan``    Floorplan, pin, scan and spare figures
``make ci-place``           Global placement, then constraint, macro and
                            supply checks in all three modes
==========================  ================================================

``LANES`` may be given on any of them, with its own ``VARIANT`` so that
the results of ``LANES = 4`` stay in place, for example
``make synth LANES=3 VARIANT=lanes3``.
