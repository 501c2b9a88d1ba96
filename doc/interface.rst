.. ==========================================================================
.. interface.rst -- ports, registers and stream formats
.. ==========================================================================

====================================
koocanusa-ca Interface Specification
====================================

1. Ports
========

The block's ports are listed in the following table. N is the layer, 0 to 4.
Every input enters a flop and every output leaves a flop, except the clocks,
the resets and the scan ports.

=====================  =====  ======  =====  ==================================
Port                   Dir    Width   Clock  Function
=====================  =====  ======  =====  ==================================
``clk``                in     1       --     Core clock, 137.5 MHz
``rst_n``              in     1       --     Core reset, active low, async
``pclk``               in     1       --     APB clock, 50 MHz
``presetn``            in     1       --     APB reset, active low, async
``hitN_tdata``         in     32      clk    Hit word or slice number
``hitN_tuser``         in     1       clk    Closing beat marker
``hitN_tlast``         in     1       clk    Closing beat marker
``hitN_tvalid``        in     1       clk    AXI4-Stream valid
``hitN_tready``        out    1       clk    AXI4-Stream ready
``readout_tdata``      out    64      clk    Cell record or trailer
``readout_tlast``      out    1       clk    High on the trailer beat
``readout_tvalid``     out    1       clk    AXI4-Stream valid
``readout_tready``     in     1       clk    AXI4-Stream ready
``psel``               in     1       pclk   APB select
``penable``            in     1       pclk   APB enable
``pwrite``             in     1       pclk   APB write
``paddr``              in     12      pclk   APB byte address
``pwdata``             in     32      pclk   APB write data
``prdata``             out    32      pclk   APB read data
``pready``             out    1       pclk   APB ready
``pslverr``            out    1       pclk   APB error
``scan_en``            in     1       --     Scan shift enable
``test_mode``          in     1       --     Test mode, bypasses reset
                                             synchronizers
``scan_in``            in     8       --     Scan chain inputs
``scan_out``           out    8       --     Scan chain outputs
=====================  =====  ======  =====  ==================================

In functional mode ``scan_en`` and ``test_mode`` must be low. Chains 0 to 6
are clocked by ``clk`` and chain 7 by ``pclk``.

2. Hit Streams
==============

2.1 Beats
---------

A transfer takes place in a cycle with ``hitN_tvalid`` and ``hitN_tready``
high. The kinds of beat are listed below.

=====  =====  ==============  ============================================
tuser  tlast  Kind            Action
=====  =====  ==============  ============================================
0      0      hit             tdata is a hit word (specification, 2.2)
1      1      closing beat    tdata[15:0] is the slice number
1      0      closing beat    as above, and STATUS.framing is set
0      1      closing beat    as above, and STATUS.framing is set
=====  =====  ==============  ============================================

Every slice on every layer ends with a closing beat. An empty layer sends
only the closing beat. Hits must be in non-decreasing phi within a slice.

2.2 Ready
---------

``hitN_tready`` is low while ``rst_n`` is asserted and while neither half of
the layer's hit buffer can accept the slice. After the closing beat that
leaves no half free, ``hitN_tready`` stays high for one more cycle, and a
beat taken in that cycle is held until a half is free. ``hitN_tready`` does
not depend on ``hitN_tvalid``. After ``rst_n`` is released each layer discards beats up to
and including its next closing beat.

3. Readout Stream
=================

3.1 Cell record
---------------

Each cell of a built slice leaves as one beat with ``readout_tlast`` low. The
cells of pair 0 come first, then pairs 1, 2 and 3, each in address order.

=========  ==========================  =====================================
Bits       Field                       Meaning
=========  ==========================  =====================================
[47:0]     cell word                   specification, 2.3
[49:48]    state                       evolution state, 0 to 3
[51:50]    pair                        0 to 3
[59:52]    cell address                address in the pair's cell bank
[63:60]    slice number [3:0]          low bits of the slice number
=========  ==========================  =====================================

3.2 Trailer
-----------

Each built slice ends with one trailer beat with ``readout_tlast`` high.
After each release of ``rst_n`` the first beat is a reset trailer, which has
bit 63 set and every other bit 0. It closes any packet that the reset cut.

=========  ==========================  =====================================
Bits       Field                       Meaning
=========  ==========================  =====================================
[15:0]     slice number                as on the closing beats
[23:16]    pair 0 cells                cell count, 0 to 255
[31:24]    pair 1 cells
[39:32]    pair 2 cells
[47:40]    pair 3 cells
[48]       hit overflow                a layer dropped hits of this slice
[49]       cell overflow               a pair dropped cells
[50]       builder saturation          a builder window was saturated
[51]       linker window overflow      a linker dropped a cell at fill
[52]       candidate overflow          a linker dropped a candidate
[53]       slice dropped               a slice was dropped at alignment
                                       before this slice started
[62:54]    reserved                    0
[63]       reset trailer               0 on slice trailers
=========  ==========================  =====================================

3.3 Flow control
----------------

``readout_tvalid`` is low while ``rst_n`` is asserted. Once ``readout_tvalid``
is high, the beat and its data hold until accepted. Backpressure stalls
evolution and readout; it never drops data.

4. APB Registers
================

4.1 Access
----------

The APB port follows the AMBA APB protocol with ``pready`` and ``pslverr``.
Addresses are byte addresses of 32-bit registers; bits [1:0] are ignored.
Registers in ``pclk`` complete in the first access cycle. Until the second
rising ``pclk`` edge after ``presetn`` is released, ``pready`` stays low, so
an access started then completes up to two cycles late. Registers in
``clk`` (marked core) need a request through the handshake and complete
after several cycles of both clocks. The outcome of each special case is
given below.

==========================================  ==================================
Case                                        Outcome
==========================================  ==================================
Address not in the map                      pslverr high, prdata 0, no effect
Write to a read-only register               pslverr high, no effect
Core register while ``rst_n`` is asserted   pslverr high, prdata 0, no effect
or its synchronized copy is still active
``rst_n`` asserted during a core access     the access completes with
                                            pslverr high and prdata 0,
                                            unless pready is already high,
                                            when it completes normally
Any access while ``presetn`` is asserted    not accepted, pready low
W1C clear in the same core cycle as a set   the set wins: the bit stays set
of the same bit
Cut write while a slice is being built      no effect on that slice; used
                                            from the first slice that starts
                                            after the commit
Cut write during a cut set transfer         a new pass follows; the commit
                                            of the first pass is not sent
==========================================  ==================================

4.2 Register map
----------------

The registers are listed in the following table. Default is the value after
``presetn`` for ``pclk`` registers and after ``rst_n`` for core registers.

=======  ===============  =====  =====  ===========  ==========================
Offset   Name             Clock  Type   Default      Content
=======  ===============  =====  =====  ===========  ==========================
0x000    ID               pclk   RO     0x4B43_0A01  block identifier
0x004    CUT_CONTROL      pclk   RW     0x0000_0000  [0] hold
0x008    CUT_STATE        pclk   RO     --           [0] pending or sending,
                                                     [1] committed
0x010    PHI_WINDOW0      pclk   RW     0x0040_FFC0  [15:0] phi_min,
                                                     [31:16] phi_max (signed)
0x014    PHI_WINDOW1      pclk   RW     0x0040_FFC0
0x018    PHI_WINDOW2      pclk   RW     0x0040_FFC0
0x01C    PHI_WINDOW3      pclk   RW     0x0040_FFC0
0x020    Z_WINDOW0        pclk   RW     0x0200_FE00  [15:0] z_min,
                                                     [31:16] z_max (signed)
0x024    Z_WINDOW1        pclk   RW     0x0200_FE00
0x028    Z_WINDOW2        pclk   RW     0x0200_FE00
0x02C    Z_WINDOW3        pclk   RW     0x0200_FE00
0x030    LINK_CUT0        pclk   RW     0x0008_0008  [9:0] slope_cut,
                                                     [25:16] curv_cut
0x034    LINK_CUT1        pclk   RW     0x0008_0008
0x038    LINK_CUT2        pclk   RW     0x0008_0008
0x040    STATUS           core   W1C    0x0000_0000  sticky bits, table below
0x044    HIT_DROPS        core   RO     0            [15:0] hits dropped
0x048    CELL_DROPS       core   RO     0            [15:0] cells dropped
0x04C    LINK_DROPS       core   RO     0            [15:0] linker window and
                                                     candidate overflows
0x050    SLICES           core   RO     0            [15:0] slices built,
                                                     [31:16] slices dropped
=======  ===============  =====  =====  ===========  ==========================

Unused bits read 0. The counters saturate at 0xFFFF. STATUS bits 0 and 2
to 6, HIT_DROPS, LINK_DROPS and SLICES are updated within 16 core cycles of
the beat that causes them (a dropped hit, a one-flag closing beat) or of the
acceptance of the trailer of the slice whose build or link causes them. A
slice dropped at alignment is counted before the first beat of the next
slice that is built. CUT_STATE bit 0 reads 1 from a cut write or a reset
until the commit of the set is acknowledged, also while hold withholds the
commit. CUT_STATE bit 1 is set when the core has acknowledged the commit of
a set that equals the registers, and cleared by any cut write and by either
reset.

4.3 STATUS
----------

Each bit of STATUS is set by its event and cleared by writing one to it.

=====  ===================  ================================================
Bit    Name                 Set when
=====  ===================  ================================================
0      hit_overflow         a layer dropped a hit beyond 128
1      cell_overflow        a pair dropped a cell beyond 255
2      builder_saturation   a builder window was saturated
3      window_overflow      a linker dropped a cell at fill
4      candidate_overflow   a linker dropped a candidate beyond C
5      slice_dropped        alignment dropped a slice
6      framing              a closing beat had only one of tuser and tlast
7      link_overflow        reserved; reads 0 in the A stepping. In the B
                            stepping, a cell had more than four links
                            (section 4.4)
=====  ===================  ================================================

4.4 STATUS bit 7 in the B stepping
----------------------------------

In the B stepping STATUS bit 7 (``link_overflow``) is a sticky bit like bits
0 to 6. Its behaviour is given in the following table.

=================  ==========================================================
Property           Value
=================  ==========================================================
Register           STATUS, offset 0x040, bit 7, core clock
Reset value        0
Set                by a linker whose outer-pair cell has more than four
                   links (specification, section 5.4), before the trailer of
                   that slice is sent
Clear              by writing 1 to bit 7 (write-one-to-clear). Writing 0
                   leaves the bit as it is.
Set and clear in   the set wins and the bit stays 1, as for every STATUS bit
one core cycle     (section 4.1)
=================  ==========================================================

The effect of each reset on the bit is listed in the following table. The
design has no soft reset. CUT_CONTROL.hold only holds back cut commits.

==============  ============================================================
Reset           Effect on STATUS bit 7
==============  ============================================================
``rst_n``       Cleared to 0 with the other core registers. A STATUS access
                that starts in the first pclk cycle after release reads 0,
                with pslverr while the synchronized copy of ``rst_n`` is
                still active.
``presetn``     None. The bit keeps its value, and a slice that runs through
                the reset still sets it. A STATUS access that starts in the
                first pclk cycle after release completes without pslverr.
both            As for ``rst_n``.
==============  ============================================================

The ID register reads 0x4B43_0A01 in both steppings, because it has no
version field and a metal-only change carries no logic for a new constant.
A chip is told apart by one probe slice with the default cuts, in which
layers 0, 2, 3 and 4 each hold one hit and layer 1 holds five, all at the
same phi and z. After its trailer STATUS bit 7 reads 1 on a B chip and 0 on
an A chip. The bit is then cleared by writing 1 to it.

5. Shared Resources
===================

Requests meet on the shared resources below. The outcome is given for each.

===============================  ==========================================
Resource                         Rule
===============================  ==========================================
Hit buffer 1 to 3, read port     Builders p-1 (outer) and p (inner) share it
                                 round-robin; the result does not depend
                                 on the order
Hit buffer, write and read port  The ingress writes the filling half and
                                 the builders read a closed half, so the two
                                 ports never meet on one address
Cell bank p, single port         Builder p writes during build. Linkers j-1
                                 (outer stream) and j (fill) share it
                                 round-robin during link, and readout takes
                                 only cycles left free. The result does not
                                 depend on the order
Neighbour bank j                 Linker j writes, evolution reads after
                                 linker j has finished
===============================  ==========================================
