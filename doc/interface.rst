====================
Scilly-HSR interface
====================

1. Top ports
============

1.1 Port list
-------------

``hsr_top`` is connected to the setup unit by the primitive link, to the shader dispatcher by the tag link, and to the test
controller by the TAP and the scan ports. Its ports are listed below. Budgets are input or output delays outside the
block, counted from the mean clock arrival at the registers, with a minimum of 0 unless given. A reset value is the
value while the domain's reset is asserted and until the block drives it otherwise.

===============  ====  =====  ==========  ===========  ===================  ===============================================
Port             Dir   Width  Clock       Reset value  Budget               Function
===============  ====  =====  ==========  ===========  ===================  ===============================================
``gclk``         in    1      n/a         n/a          0.943 ns period,     functional clock, 100 MHz in shift
                                                       10 ns in shift
``rst_n``        in    1      async       n/a          943 ps max delay     gclk-domain reset, active low, asserted
                                                                            asynchronously
``prim_valid``   in    1      gclk        n/a          380 ps               a packet is offered on ``prim_data``
``prim_ready``   out   1      gclk        0            380 ps               the block takes the offered packet, low at
                                                                            once when ``rst_n`` is asserted
``prim_data``    in    340    gclk        n/a          380 ps               packet (specification section 3)
``tag_valid``    out   1      gclk        0            470 ps               a beat is offered on ``tag_data``, low at once
                                                                            when ``rst_n`` is asserted
``tag_ready``    in    1      gclk        n/a          470 ps               the dispatcher takes the offered beat, acts in
                                                                            the same cycle (about 440 ps inside)
``tag_data``     out   160    gclk        undefined    470 ps               beat (specification section 9.2), defined
                                                                            while ``tag_valid`` is high
``tck``          in    1      n/a         n/a          40 ns period         TAP clock, asynchronous to ``gclk``
``tms``          in    1      tck rise    n/a          10 ns                TAP mode select
``tdi``          in    1      tck rise    n/a          10 ns                TAP data in
``tdo``          out   1      tck fall    0            10 ns                TAP data out, 0 outside Shift-IR and Shift-DR
``trst_n``       in    1      async       n/a          943 ps max delay     TAP reset, active low, release synchronized
                                                                            to ``tck`` (two edges)
``scan_en``      in    1      static      n/a          constant per mode    scan shift enable, 0 in func and mbist
``scan_mode``    in    1      static      n/a          constant per mode    holds clock gates open, 1 in shift only
``scan_in``      in    72     gclk        n/a          2 ns in shift        chain inputs, chain 8t + c is chain c of tile
                                                                            t, chains 64 to 71 the top's flops
``scan_out``     out   72     gclk        undefined    2 ns in shift        chain outputs
===============  ====  =====  ==========  ===========  ===================  ===============================================

``rst_n`` must be held high and ``scan_en`` and ``scan_mode`` high during scan shift. In func and mbist, ``scan_en`` and
``scan_mode`` are low.

1.2 Link handshakes
-------------------

Both links are valid/ready links on ``gclk``. A transfer takes place at a rising edge at which valid and ready are both
high. On the primitive link the setup unit holds ``prim_data`` stable and ``prim_valid`` high until the packet is taken.
``prim_ready`` can fall without a transfer while a packet is held (specification section 6.1), while the decode stage
waits for a credit from every tile (section 5.3), during a BIST run and in reset. On the tag link the block holds
``tag_data`` stable and ``tag_valid`` high until the beat is taken. The only exception is ``rst_n``, which withdraws an
offered beat at once.

Beats of one slot leave in block order 0 to 127, and the last flag is set on block 127 only. Slots are resolved one at a
time, and when several slots wait, the lowest-numbered slot goes first. With ``tag_ready`` held high the block sends one
beat per cycle, and a slot's beats follow those of the slot before without a gap when the slot is RESOLVING in the cycle
that issues that slot's last read (specification section 9.1), which with ``tag_ready`` held high ends seven edges
before the edge that accepts that slot's last beat.

1.3 Link bit order
------------------

Both links leave on the south edge of the top. Their pins are placed in the bit order of the neighbours' ports, the setup
unit's for the primitive link and the shader dispatcher's for the tag link. ``prim_data[0]`` is at the west end and the
bits ascend eastwards to ``prim_data[339]``. The tag link lies east of the primitive link, with ``tag_data[0]`` at its
west end and the bits ascending eastwards to ``tag_data[159]``. The valid and ready pins of each link are placed beside
its data bits. This order is fixed at RTL freeze.

2. Tile ports
=============

``hsr_tile`` is seen only by the top. Each of its ports, scan aside, has a register inside the tile at the port. Its ports
are listed below. The budgets are the tile's input and output delays (max, min) derived in section 15.2 of the
specification.

======================  ====  =====  =======  ===========  ================  ==============================================
Port                    Dir   Width  Clock    Reset value  Budget            Function
======================  ====  =====  =======  ===========  ================  ==============================================
``gclk``                in    1      n/a      n/a          0.943 ns period   clock
``rst_n``               in    1      gclk     n/a          400, 0 ps         synchronous reset from the spine, registered
                                                                             in the tile before use
``bc_tile_id``          in    3      static   n/a          400, 0 ps         tile index, tied in the top
``bc_valid``            in    1      gclk     n/a          400, 0 ps         one-cycle strobe, a packet for the queue
``bc_data``             in    324    gclk     n/a          400, 0 ps         packet bits [323:0]
``bc_credit``           out   1      gclk     0            475, 0 ps         one-cycle pulse per entry popped
``bk_rd_en``            out   1      gclk     0            300, 0 ps         depth macro and block map read enable (E0)
``bk_rd_addr``          out   6      gclk     undefined    300, 0 ps         read address {slot, by} (E0)
``bk_rd_depth``         in    192    gclk     n/a          210, 100 ps       depth read data, captured at E2
``bk_rd_valid``         in    1      gclk     n/a          130, 0 ps         block-map bit of the read address, captured
                                                                             at E2
``bk_wr_en``            out   1      gclk     0            300, 0 ps         write strobe (E3), macros and map write at E4
``bk_wr_addr``          out   6      gclk     undefined    300, 0 ps         write address {slot, by}
``bk_wr_depth``         out   192    gclk     undefined    300, 0 ps         merged depth word, all lanes meaningful
``bk_wr_depth_mask``    out   8      gclk     undefined    300, 0 ps         depth lane write mask
``bk_wr_tag``           out   128    gclk     undefined    300, 0 ps         tags, lanes outside the mask are ignored
``bk_wr_tag_mask``      out   8      gclk     undefined    300, 0 ps         tag lane write mask
``ev_drained``          out   1      gclk     0            475, 0 ps         one-cycle pulse, slot ``ev_slot`` drained
``ev_slot``             out   2      gclk     undefined    475, 0 ps         slot of ``ev_drained``
``ev_busy``             out   1      gclk     0            475, 0 ps         queue, setup, walker or pipeline holds
                                                                             anything, or a drain is pending
``scan_en``             in    1      gclk     n/a          300, 0 ps         scan shift enable
``scan_mode``           in    1      static   n/a          300, 0 ps         holds clock gates open
``scan_in``             in    8      gclk     n/a          3.5 ns in shift   chain inputs
``scan_out``            out   8      gclk     undefined    3.5 ns in shift   chain outputs, tied low in the RTL and driven
                                                                             by the chains after stitching
======================  ====  =====  =======  ===========  ================  ==============================================

An output marked undefined has meaning only while its strobe (``bk_rd_en``, ``bk_wr_en`` or ``ev_drained``) is high. The
reset values hold from the tile's first edge in reset.

3. TAP registers
================

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register. Capture-IR loads 4'b0001, data
registers shift least significant bit first, and ``tdo`` changes on the falling edge of ``tck``. The registers are listed
below. ``trst_n`` resets all of them and loads IDCODE into the instruction register. Test-Logic-Reset entered through
``tms`` loads IDCODE and leaves every other register unchanged.

=========  ==============  ======  =======  ===========  ===============================================================
IR         Instruction     Bits    Access   Reset value  Contents
=========  ==============  ======  =======  ===========  ===============================================================
4'b0001    IDCODE          32      capture  n/a          32'h0485_3001
4'b1000    BIST_CTRL       1       read,    0            [0] start level, set on the falling tck edge in Update-DR,
                                                         read back by Capture-DR
                                   write
4'b1001    BIST_STATUS     41      capture  0            [0] done, [40:1] fail map, bit 5t + k + 1 for macro k of tile
                                                         t (k 0 to 2 depth, 3 to 4 tag), 1 is a fault (TAP copies)
4'b1010    ERROR_STATUS    5       capture  0            [0] err_type, [1] err_prim, [2] err_end, [3] err_begin_open,
                                                         [4] err_inherit_idle, synchronized sticky flags
others     BYPASS          1       capture  0            captures 0
=========  ==============  ======  =======  ===========  ===============================================================

The error flags are set by the packets that section 6.1 of the specification drops, and only ``rst_n`` clears them. The
BIST registers are described with the BIST in section 10 of the specification and their timing against a run in section
5.6 below.

4. Packet and beat formats
==========================

The packet formats are given in section 3 of the specification, the split of a screen tile and the word layouts in
section 4, the decoder's action for each packet and slot state in section 6.1, and the beat format in section 9.2.

5. Where requests meet
======================

5.1 Accesses to one block
-------------------------

Two accesses by one tile to the same slot and block can be issued one or more cycles apart. The later access always tests
against the result of the earlier one, and the link does not stall for it. The source of the later access's stored depth is
given below, with d the distance in cycles between the two issue edges.

=====  ============================================  ============================================================
d      Stored depth of the later access              Reason
=====  ============================================  ============================================================
1      age-1 history entry (``bk_wr_*`` registers)   its read at E1 is two edges before the earlier write
2      age-2 history entry                           its read is one edge before the earlier write
3      age-3 history entry                           its read and the earlier write fall on one edge (section 5.2)
4+     macro and block-map read                      the earlier write has landed one or more edges before
=====  ============================================  ============================================================

When several entries match, the youngest is used. An earlier access in which no pixel passed writes nothing and leaves no
entry, and the later access then takes the older entry or the macro word, which has not changed. Accesses to different
slots or blocks use different addresses and do not interact.

5.2 Read and write of one macro word at one edge
------------------------------------------------

When a macro's read port and write port address one word at one edge, the read returns the old word. The same holds for
the block map. The tile meets this case at d = 3 and never relies on it, because the age-3 entry replaces the read. The
BIST uses it on purpose in the March C- elements that read and then write one address. The resolve reads only slots
that are RESOLVING, and no tile writes such a slot. The resolve and the tiles therefore do not meet on one word.

5.3 Clear against an access
---------------------------

A cleared BEGIN for slot s clears the bank's block-map bits of s one edge after the tile's queue takes the BEGIN. The
order of packets makes a clear of s and an access of s in one cycle impossible. The BEGIN is launched only for an IDLE or
RESOLVED slot, and all earlier accesses of s have written back before its tile reported the drain that led to RESOLVED.
After a reset or a BIST run no access is in flight. A PRIM that follows the BEGIN samples its read no earlier than three
edges after the clear. For the same reason the tile's load of ``clear_depth[s]`` cannot meet a PRIM of s in the pipeline.

A clear of slot s and a write of another slot s' at one edge both take effect, because they change different bits of the
block map. A clear and a resolve read of the same slot cannot meet, because a BEGIN for a RESOLVING slot is held.

5.4 Resolve against a dependent BEGIN
-------------------------------------

A BEGIN, cleared or inheriting, for a slot in CLOSING or RESOLVING is held at the decode stage until the resolve has had
its last beat accepted and the slot is RESOLVED. The slot is RESOLVED at the edge after its last beat is accepted, the
BEGIN is launched at the next edge at which each tile has a credit, and the link takes its next packet from the edge
after the launch. The link stalls behind it, and while ``tag_ready`` stays low the stall lasts. An inheriting BEGIN
therefore sees the planes as they were resolved, and the resolve sees no write of the new subpass.

5.5 BIST against traffic
------------------------

A BIST start holds ``prim_ready`` low until ``done`` is set. The run waits until no slot is CLOSING or RESOLVING, the
broadcast stages are empty, every tile's credits are back, the tiles' ``ev_busy`` outputs are low and the resolve is idle,
all for four cycles in a row. Resolves of closed slots are
therefore completed first, and the tag link keeps running until then. OPEN slots lose their contents, because the run
ends with all slots IDLE and all block maps clear. A packet that was held at the decode stage is decoded after the run
against the new slot states, and a PRIM, an END or an inheriting BEGIN for a slot that had been OPEN is dropped with its
error flag. The setup unit must open slots with a cleared BEGIN after a run.

5.6 TAP against BIST
--------------------

A run starts on a 0-to-1 change of the start level as seen in the gclk domain after its synchronizer. Writing 1 when the
level is already 1 starts nothing, and a second run needs a write of 0 and then 1 after ``done``. A 0-to-1 change while
a run waits or runs is ignored, and a 1-to-0 change does not stop a run. After ``rst_n`` rises, a start level that rises
before edge 23 of the table in specification section 2.2 starts no run, and one that rises after edge 23 starts one. A
level left at 1 across a reset therefore starts no run until it has been written 0 and then 1. A write that changes the
level from 0 to 1 clears the TAP copy of ``done``, and a write of 1 over 1, such as a read of BIST_CTRL that shifts the
captured 1 back in, leaves it.

At the end of each run the TAP copies ``done`` and the fail map into BIST_STATUS, also when ``tck`` was stopped through
the whole run (specification section 11). The gclk side holds the fail map stable while ``done`` is set. The fail map in
BIST_STATUS is valid only while bit 0 reads 1.

``rst_n`` can arrive in the window after ``done`` is set, before or after the TAP has made its copy. The outcomes are
listed below. In no case does a faulty macro read as passing.

=======================================================  ==================================================================
``rst_n`` asserted                                       BIST_STATUS reads
=======================================================  ==================================================================
after the TAP copy                                       done 1 and the fail map of the run, unchanged
after the tck-side synchronizer has taken ``done``,      done 1 and the fail map of the run, because the fail map has no
before the copy                                          reset
before the tck-side synchronizer has taken ``done``      done 0, so the run reads as unfinished
during the run                                           done 0, the run is abandoned
=======================================================  ==================================================================

``trst_n`` during a run clears the start level and the TAP copies, and the run continues. When it ends, the TAP copies
``done`` and the fail map as usual. A ``trst_n`` after ``done`` is set leads to a fresh copy, because it clears the
TAP's record of the synchronized ``done``, which the TAP then sees rise again.

5.7 Drains
----------

Two or more tiles can pulse ``ev_drained`` in one cycle, for one slot or for different slots. The tracker keeps one bit
per tile and slot, and all of them are counted. A slot moves to RESOLVING when its eighth bit is set. One tile cannot report
two drains in one cycle. When two of its drains become ready together, it reports them in successive cycles in slot order.

5.8 Credits
-----------

A launch and a credit pulse for one tile in one cycle leave its counter unchanged. A dropped packet takes no credit. A
tile in reset returns no credit, and the counters are reset after the tiles have entered reset and released after they
have left it.

5.9 Reset of each domain alone
------------------------------

``rst_n`` alone resets the gclk domain as described in section 2.2 of the specification. ``prim_ready`` and ``tag_valid``
fall at once when ``rst_n`` is asserted, so no transfer completes on either link while the logic behind it is in reset.
``prim_ready`` is high again 23 gclk edges after ``rst_n`` rises (24 when the rise meets the synchronizer's sampling
window), and a packet offered in the next cycle is taken. The first packet after a reset should be a cleared BEGIN,
because all slots are IDLE. A slot whose resolve was cut off by the reset ends without a beat that carries the last flag,
and the dispatcher must discard its partial beats. The TAP is not affected, and ERROR_STATUS reads 0 once the cleared
flags have passed the synchronizers.

``trst_n`` alone resets the TAP as described in section 2.3 of the specification. Both links, the slots and a running BIST
continue. The timing of the TAP's reset release is given in specification section 2.3.
