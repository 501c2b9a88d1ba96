.. ==========================================================================
.. units.rst -- unit partition and internal interfaces
.. ==========================================================================

==============================
koocanusa-ca Units and Signals
==============================

1. Units
========

The block is one flat level. Its RTL has one module per file, all named with
the prefix ``kca_`` except the top. The units are listed in the following
table.

=====================  ====  ============================================
Module                 Qty   Job
=====================  ====  ============================================
``koocanusa_ca``       1     Top level, instances and wiring only
``kca_ingress``        5     AXI4-Stream receiver, hit buffer write port
``kca_builder``        4     Doublet builder of pair p
``kca_linker``         3     Linker of junction j
``kca_evolution``      1     States of pairs 1 to 3
``kca_readout``        1     Record and trailer stream
``kca_sequencer``      1     Slice alignment and step starts
``kca_control``        1     Resets, APB registers, handshake, core
                             status and cut staging
``kca_apb_regs``       1     APB side (``pclk``), inside kca_control
``kca_core_regs``      1     Core side (``clk``), inside kca_control
``kca_read_arbiter``   5     Hit buffer read port, round-robin (one
                             requester tied off at buffers 0 and 4)
``kca_cell_port``      4     Cell bank port: build write, link reads,
                             readout reads
``kca_sram_2p``        8     Wrapper of RM_IHPSG13_2P_256x32_c2_bm_bist
``kca_sram_1p``        4     Wrapper of RM_IHPSG13_1P_256x48_c2_bm_bist
``kca_clock_gate``     many  Wrapper of sg13g2_slgcp_1
``kca_sync``           many  Two-flop synchronizer
``kca_reset_sync``     4     Reset synchronizer with test bypass
=====================  ====  ============================================

Every unit clocked by ``clk`` takes the synchronized core reset
``core_rst_n`` from kca_control and gates its own clock through
kca_clock_gate. Each ingress, each builder, each linker, the evolution
engine (one gate per group of 16 states), the readout and the sequencer has
its own gate. The linkers and the readout also gate their data registers
(window slots, queue entries, lane and result stages, output beat) with
gates of their own, which replaces the hold multiplexers of those
registers. The read-data flops of the SRAM wrappers run on the free clock.

A builder registers ``slice_start`` in a start flop of its own, because
the pulse arrives from across the strip, so its build begins one cycle
after the pulse. Its drop counter keeps a separate nonzero flag and stops
taking drops at 0xFFE0, so the counter loop holds only the add.

2. Memory Ports
===============

2.1 SRAM wrappers
-----------------

Both wrappers register the read data in flops placed at the macro's pin
edge. A read requested in cycle t (``rd_en`` high at the end of cycle t)
presents its word on ``rd_data`` in cycle t+2, which then holds until the
next read's word replaces it. Byte masks are tied high, BIST inputs low and
A_DLY and B_DLY high.

=================  ====  ======  ==========================================
Signal (2P)        Dir   Width   Meaning
=================  ====  ======  ==========================================
``wr_en``          in    1       write on port A
``wr_addr``        in    8
``wr_data``        in    32
``rd_en``          in    1       read on port B
``rd_addr``        in    8
``rd_data``        out   32      registered, cycle t+2
=================  ====  ======  ==========================================

The single-port wrapper has ``en``, ``we``, ``addr``, ``wr_data[47:0]`` and
``rd_data[47:0]``, with the same read timing.

2.2 Read requests
-----------------

A unit reads a shared SRAM port through a request interface. In a cycle with
``req`` high the unit drives ``addr``. The port owner answers with ``gnt`` in
the same cycle. A granted read returns ``rvalid`` high with ``rdata`` two
cycles later, in the granted order. The unit keeps ``req`` and ``addr`` until
granted.

=======================  =======================================  =========
Port                     Requesters in priority order             Policy
=======================  =======================================  =========
Hit buffer 0, port B     builder 0 (inner)                        direct
Hit buffer p, port B     builder p-1 (outer), builder p (inner)   round-robin
(p = 1 to 3)
Hit buffer 4, port B     builder 3 (outer)                        direct
Cell bank p              builder p write, then linker reads       fixed,
                         (linker p-1 outer stream, linker p       round-robin
                         fill) round-robin, then readout          among the
                                                                  linkers
Neighbour bank j         linker j writes port A, evolution        direct
                         reads port B
=======================  =======================================  =========

3. Slice Control
================

The sequencer drives the step starts as single-cycle pulses and collects
the done pulses. The signals are given in the following table.

=========================  =======================  ==========================
Signal                     From -> To               Meaning
=========================  =======================  ==========================
``slice_start``            sequencer -> builders,   cuts are copied, counts
                           linkers                  and half are valid
``read_half[4:0]``         sequencer -> builders    hit buffer half per layer
``hit_count[5][7:0]``      sequencer -> builders    0 to 128
``build_done[3:0]``        builders -> sequencer    pulse, pair finished
``cell_overflow[3:0]``     builders -> sequencer    the pair dropped cells in
                                                    this slice, valid at
                                                    build_done
``cell_count[4][7:0]``     builders -> all          0 to 255, valid after
                                                    build_done
``link_start``             sequencer -> linkers,    all builders done
                           readout
``link_done[2:0]``         linkers -> readout,      pulse, junction finished
                           sequencer
``slice_done``             readout -> sequencer     trailer accepted
``release[4:0]``           sequencer -> ingress     half freed
=========================  =======================  ==========================

4. Events
=========

Events are single-cycle pulses to kca_control (counters and STATUS) and to
the sequencer (trailer flags). Each pulse counts one.

=======================  ========  ===========================================
Signal                   Width     One pulse for
=======================  ========  ===========================================
``hit_drop``             5         each hit dropped beyond 128
``framing_error``        5         each closing beat with one flag
``cell_drop``            4         each cell dropped beyond 255
``builder_saturated``    4         each saturated inner hit
``window_overflow``      3         each cell dropped at linker fill
``candidate_overflow``   3         each outer-pair cell with candidates
                                   beyond C
``slice_built``          1         each slice whose trailer was accepted
``slice_dropped``        5         each half freed at alignment
``link_overflow``        1         reserved, tied low in A
=======================  ========  ===========================================

LINK_DROPS adds window_overflow and candidate_overflow. A builder counts
the cells it drops and sends their cell_drop pulses one per cycle, which
can continue after build_done and into later slices. No build waits for
them, and the trailer flag comes from cell_overflow, so only the timing of
CELL_DROPS and of STATUS bit 1 follows the pulses.

5. Cut Set
==========

kca_control presents the committed cut set and ``cut_valid`` in ``clk``.
The set is stable while ``cut_valid`` is high. Units copy it into their own
registers on ``slice_start``.

=======================  ========  =========================================
Signal                   Width     Meaning
=======================  ========  =========================================
``phi_min[4]``           16        signed, per pair
``phi_max[4]``           16
``z_min[4]``             16
``z_max[4]``             16
``slope_cut[3]``         10        unsigned, per junction
``curv_cut[3]``          10
``cut_valid``            1         a whole set is held
=======================  ========  =========================================
