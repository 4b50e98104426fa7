========================
Scilly-HSR specification
========================

1. Design
=========

1.1 Function
------------

Scilly-HSR is the hidden-surface-removal and depth-reuse block of a tile-based deferred GPU, built in ASAP7 for 1.06 GHz.
The setup unit sends primitives as plane coefficients (three edge functions and a depth plane) over a 340-bit valid/ready
link, and the same link carries the configuration packets that open and close screen-tile slots. Each 32x32 screen tile is
split over eight identical tiles. Each tile tests one 4x2 pixel block per cycle against its slice of the depth and tag
planes, which gives 64 depth tests per clock. A primitive that covers the whole screen tile is finished in 16 cycles.

The planes (24-bit depth, 16-bit primitive tag) are held in 40 two-port macros, five per tile, which provide four
screen-tile slots. A slot that has been resolved can be inherited by a dependent subpass without a reload. When a slot is
closed and all tiles have drained it, the visible tags are streamed to the shader dispatcher over a 160-bit valid/ready
link.

1.2 Partitions and sizes
------------------------

The design has two levels. ``hsr_tile`` is hardened once and placed eight times, and ``hsr_top`` contains the eight tiles,
the 40 macros and the shared logic. The planned sizes are listed below. They are planning estimates, and the
synthesized and routed figures are measured in the runs, see runs/.

=================  ========  ==================  =================================================================
Partition          Copies    Cells (estimate)    Contents
=================  ========  ==================  =================================================================
``hsr_tile``       8         23,000 each         queue, setup, walker, eight pixel lanes, hazard control, drain
``hsr_top``        1         18,000              decoder, broadcast, tracker, eight banks, resolve, BIST, TAP
macros             40        n/a                 ``fakeregfile_64x64`` behind ``hsr_sram_2p_64x64``
=================  ========  ==================  =================================================================

The lane count is fixed at eight (``LANES`` = 8). Eight tiles of eight lanes give the 64 depth tests per clock, and the
throughput target of at least 63 cannot be met with fewer lanes.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. Their periods are given in the table below.

=========  ==================================  ===========================================================
Clock      Period                              Used by
=========  ==================================  ===========================================================
``gclk``   0.943 ns (func, mbist), 10 ns       all logic except the TAP, and all macros
           (shift)
``tck``    40 ns                               test access port
=========  ==================================  ===========================================================

Clock uncertainty is 30 ps for setup and 8 ps for hold in all modes. Setup is signed off at SS, 0.63 V, 100 C, and hold at
SS and FF, with 5% on-chip variation.

2.2 Reset of the gclk domain
----------------------------

``rst_n`` resets the gclk domain. It is asserted asynchronously and released synchronously. The reset controller
(``hsr_reset_ctrl``) passes it through a two-flop synchronizer with asynchronous assertion and then holds its output
``rst_sync_n`` low for 16 more gclk cycles. ``rst_sync_n`` is pipelined along the spine as a synchronous reset. The tiles
and banks receive it after two register stages, and the decoder, broadcast, tracker, resolve and BIST sequencer after four.
The shared units therefore enter reset after the tiles and leave it after them, so that no credit or drain event from before
the reset is counted after it. A tile registers its ``rst_n`` once more before use.

No port accepts a transfer while the logic behind it is in reset. The link handshakes are gated by ``rst_sync_n`` directly
(``prim_ready = prim_ready_q & rst_sync_n``, and the same for ``tag_valid``). Both fall as soon as ``rst_n`` is asserted,
without waiting for a clock edge, so that no transfer completes into logic that is about to be reset. A ``rst_n`` pulse of
any length produces an internal reset of at least 16 gclk cycles. The sequence after ``rst_n`` rises is shown below, counted
in gclk edges.

=======  =========================================================================================
Edge     Event
=======  =========================================================================================
2        synchronizer output released, stretch counter starts
18       ``rst_sync_n`` high
20       tiles and banks leave reset (one more edge inside each tile)
22       decoder, broadcast, tracker, resolve and BIST sequencer leave reset
23       ``prim_ready`` high, and a packet offered in the next cycle is taken at edge 24
=======  =========================================================================================

When the rise of ``rst_n`` falls inside the synchronizer's sampling window, each event moves one edge later.

A reset of the gclk domain alone empties the skid buffer, the broadcast stages, the tile queues and pipelines, the resolve
FIFO and the output register. All slots return to IDLE, the credit counters to 6, and the five sticky error flags are
cleared. A tile in reset ignores ``bc_valid`` and pulses no credit. Packets taken before the reset are lost, and the setup
unit must open a slot with a cleared BEGIN before it sends primitives again. A resolve in progress is abandoned without its
last beat. A BIST run in progress is abandoned and ``done`` is cleared. The BIST fail map has no reset and keeps its
contents. The block maps and macros are not reset, because a slot can only leave IDLE through a cleared BEGIN, which clears
its block-map bits. The TAP keeps running and keeps its registers, and after the reset its ERROR_STATUS reads zero once the
synchronizers have passed the cleared flags.

Before the first reset the gclk domain has no defined state. Its outputs are undefined until the reset synchronizer has
taken ``rst_n``, which happens when ``rst_n`` is asserted and at the latest at the first gclk edge with ``rst_n`` low. The
tiles are cleared at the fourth gclk edge after ``rst_sync_n`` falls (two spine stages and the tile's input register, then
its synchronous reset), and the decoder, broadcast, tracker, resolve and BIST sequencer at the fifth. The link inputs are
ignored until the first reset ends, and a packet taken before ``rst_n`` was first asserted is lost in that reset. The
tile's assertion on the read to write-back latency is armed at that fourth edge and is not evaluated before it.

2.3 Reset of the tck domain
---------------------------

``trst_n`` resets the TAP alone. It is asserted asynchronously and released through a two-stage reset synchronizer on
``tck``. The TAP's reset ends at the second rising ``tck`` edge after ``trst_n`` rises, and ``tms`` acts from the third
edge. The controller stays in Test-Logic-Reset until an edge with ``tms`` low. The reset sets the TAP controller to
Test-Logic-Reset, loads IDCODE into the instruction register, clears the BIST start level and the TAP copies of ``done``
and the fail map, and clears the TAP's record of the synchronized ``done`` and its toggle. The gclk domain keeps
running. Traffic continues, and a BIST run that has started continues to its end, because only a rising start level
starts a run and a falling one has no effect. If ``done`` is already set in the gclk domain, the TAP sees the
synchronized ``done`` rise after the reset and copies ``done`` and the fail map again.

2.4 Modes
---------

Three modes are signed off. The table below gives the pin settings of each.

==========  ==========  ===========  ====================================================================
Mode        gclk        Pins         Operation
==========  ==========  ===========  ====================================================================
``func``    1.06 GHz    scan_en 0,   normal operation on both links
                        scan_mode 0
``shift``   100 MHz     scan_en 1,   scan shift through 72 chains, clock gates held open, ``rst_n`` held
                        scan_mode 1  high
``mbist``   1.06 GHz    scan_en 0,   March C- on all 40 macros, started from the TAP, primitive link held
                        scan_mode 0
==========  ==========  ===========  ====================================================================

3. Packets
==========

3.1 Common fields
-----------------

A packet is one 340-bit word on ``prim_data``, one packet per transfer. The first four bits are common to all types, as
listed below.

==========  ========  ==============================================================================
Bits        Field     Values
==========  ========  ==============================================================================
[1:0]       type      0 PRIM, 1 BEGIN, 2 END, 3 reserved (dropped, sets ``err_type``)
[3:2]       slot      0 to 3
==========  ========  ==============================================================================

3.2 PRIM
--------

A PRIM carries one primitive for one slot. Its fields are listed below. Signed fields are two's complement.

============  ==============  ===================================================================================
Bits          Field           Format
============  ==============  ===================================================================================
[19:4]        tag             16 bits, value 0 means background
[22:20]       function        0 NEVER, 1 LESS, 2 EQUAL, 3 LEQUAL, 4 GREATER, 5 NOTEQUAL, 6 GEQUAL, 7 ALWAYS
[23]          depth write     1 writes the depth of passing pixels
[28:24]       x_min           pixel column 0 to 31
[33:29]       x_max           pixel column 0 to 31
[38:34]       y_min           pixel row 0 to 31
[43:39]       y_max           pixel row 0 to 31
[63:44]       A0              signed 20
[83:64]       B0              signed 20
[109:84]      C0              signed 26
[129:110]     A1              signed 20
[149:130]     B1              signed 20
[175:150]     C1              signed 26
[195:176]     A2              signed 20
[215:196]     B2              signed 20
[241:216]     C2              signed 26
[275:242]     Z0              signed 34, fixed point 26.8
[299:276]     dZdx            signed 24, in units of 1/256 depth LSB
[323:300]     dZdy            signed 24, in units of 1/256 depth LSB
[339:324]     reserved        ignored and not forwarded to the tiles
============  ==============  ===================================================================================

Edge e (0 to 2) starts at bit 44 + 66e, with A at that bit, B 20 bits above and C 40 bits above. A PRIM with tag 0 is
processed like any other, and the pixels that it wins then read as background.

The setup unit saturates each C to 26 bits. This does not change coverage, because within a screen tile
abs(A*x + B*y) is at most 2 x 2^19 x 31 = 32,505,856, which is below 2^25 = 33,554,432. A C beyond the 26-bit range would
give the same sign over the whole screen tile as the saturated value. Z0 is signed because the plane is extrapolated to the
screen-tile origin, which can lie outside the primitive. For example, a primitive at column 31 with depth 100.0 and
dZdx = +50.0 has Z0 = 100 - 31 x 50 = -1,450. With slopes of at most 2^15 depth units per pixel and at most 62 pixels
from the origin, Z0 stays within +/-2^25, which 26 integer bits hold.

3.3 BEGIN and END
-----------------

BEGIN opens a slot for a subpass, and END closes it and requests its resolve. Their fields are listed below. Bits that
are not listed are ignored.

========  ==============  =============================================================================
Type      Bits            Field
========  ==============  =============================================================================
BEGIN     [4]             inherit: 1 keeps the planes that the slot holds, 0 clears the slot
BEGIN     [28:5]          clear depth, 24 bits unsigned (used when inherit is 0)
END       none            type and slot only
========  ==============  =============================================================================

3.4 Coverage and depth
----------------------

Pixel (x, y) of the screen tile, with x and y from 0 to 31, is covered when it lies in the box
(x_min <= x <= x_max, y_min <= y <= y_max) and all three edge values E_e = A_e*x + B_e*y + C_e are at least zero. Edge
arithmetic fits in 28 bits signed. The depth is Z = Z0 + dZdx*x + dZdy*y, which fits in 36 bits signed, and the tested depth
is z_new = clamp(floor(Z / 256), 0, 2^24 - 1). All arithmetic is carried at full width, and no legal coefficient overflows.
A pixel passes when it is covered and (z_new FUNC z_old) holds, where z_old is the stored depth as defined in section 7.4.

4. Screen-tile split
====================

A screen tile has 128 blocks of 4x2 pixels. Block (bx, by) has bx from 0 to 7 in units of four pixels and by from 0 to 15
in units of two pixels. It belongs to tile t = (bx + by) mod 8. Each tile thus owns one block in each block row, and its
local block index is by. The block of tile t in row by has bx = (t - by) mod 8. Lane l (0 to 7) of a block tests pixel
x = 4bx + (l mod 4), y = 2by + (l div 4). A full-coverage primitive therefore costs each tile 16 cycles.

A bank address is {slot, by}, six bits. The word layouts are given below.

===============  ========  ===================================================================================
Word             Width     Layout
===============  ========  ===================================================================================
depth            192       lane l at [24l+23:24l], depth macro d (0 to 2) holds bits [64d+63:64d]
tag              128       lane l at [16l+15:16l], tag macro k (0 to 1) holds bits [64k+63:64k]
block map        64        bit slot x 16 + by, one per bank
===============  ========  ===================================================================================

5. Decoder, broadcast and credits
=================================

5.1 Decoder
-----------

``prim_valid`` and ``prim_data`` are captured in registers at the pins. A two-entry skid buffer lets ``prim_ready``
leave a register. The decode stage looks at one packet per cycle and drops it, holds it or launches it, as section 6
defines for each slot state. A dropped packet consumes no credit and sets its sticky error flag. The decode stage is the
head of the two-entry skid buffer, so the link takes one more packet behind a held packet and then stalls. A packet is
launched when each tile has at least one credit, and the launch changes the slot state in the same cycle.

5.2 Broadcast
-------------

A launched packet passes through the launch register and one spine stage, and is written into the queue entry of all
eight tiles at the same edge (two edges after the launch). Each bank takes the packet at the same edge as its tile. Only
bits [323:0] are sent (``bc_data``).

The spine stage is built as two equal copies. One stands in the spine at the channel between tile rows 0 and 1 and feeds
tiles 0 to 3 and their banks. The other stands at the channel between rows 2 and 3 and feeds tiles 4 to 7. From a copy,
no tile port lies further than about 160 um (one row along the spine and the macro corridor across), and the launch
register at the south end reaches the far copy over about 450 um in a full cycle. A single stage at the middle of the
spine, as first planned, left up to 350 um from the stage to a tile, and the placer pulled it to the south end, where the
far row was 520 um away and missed setup by 119 ps at SS (run S5).

5.3 Credits and queue depth
---------------------------

The decoder keeps one credit counter per tile. It is reset to the queue depth, decremented by each launch and incremented
by each ``bc_credit`` pulse. A launch and a credit in one cycle leave the counter unchanged. The tile pulses
``bc_credit`` from a register once for each entry that it pops; the register is loaded at the edge that pops the entry.

The queue must hold the full credit round trip, so that a stream of packets in which each PRIM takes one walker cycle
(BEGIN, END and dropped packets take none) is taken at one packet per cycle and never waits for a credit. The round trip
is counted in edges from the launch.

::

    launch register loaded, counter decremented        edge 0
    spine stage                                        edge 1
    tile queue entry (bc_ port register)               edge 2
    pop, credit register (bc_credit) loaded            edge 3
    decoder counter incremented                        edge 4

    round trip                                         4 cycles
    the count at edge 4 is first used for the launch at edge 5, which needs one more credit
    entries needed = 4 + 1                             5 entries
    queue depth                                        6 entries, one spare

The sixth entry was planned for a credit register one edge after the pop. The tile-level bench checks one credit pulse
for each pop, at a lag that does not change.

Because the credit return is one wire per tile and the broadcast has the same stages for all tiles, the round trip is the
same for all eight tiles.

6. Slot states
==============

6.1 Packets against slot states
-------------------------------

Each slot is in one of five states: IDLE, OPEN, CLOSING, RESOLVING and RESOLVED. The reset state is IDLE. The table
below gives the decoder's action for each packet against the state of its slot. A held packet waits at the decode stage
until the slot state allows it.

=============  ====================  =======================  =======================  =======================
State          PRIM                  cleared BEGIN            inheriting BEGIN         END
=============  ====================  =======================  =======================  =======================
IDLE           drop, ``err_prim``    launch, to OPEN          drop,                    drop, ``err_end``
                                                              ``err_inherit_idle``
OPEN           launch                drop,                    drop,                    launch, to CLOSING
                                     ``err_begin_open``       ``err_begin_open``
CLOSING        drop, ``err_prim``    hold until RESOLVED      hold until RESOLVED      drop, ``err_end``
RESOLVING      drop, ``err_prim``    hold until RESOLVED      hold until RESOLVED      drop, ``err_end``
RESOLVED       drop, ``err_prim``    launch, to OPEN          launch, to OPEN          drop, ``err_end``
=============  ====================  =======================  =======================  =======================

A packet of type 3 is dropped in any state and sets ``err_type``. While a BIST run is requested or running, all packets
are held (section 10).

A BEGIN for a slot in CLOSING or RESOLVING is held rather than dropped, because the END that will bring the slot to RESOLVED
was sent before it. A BEGIN for an OPEN slot is dropped, because the END that closes the slot is queued behind it and
holding the BEGIN would deadlock the link. An inheriting BEGIN for an IDLE slot is dropped, because an IDLE slot holds no
planes of a finished subpass.

6.2 Events
----------

The other transitions are made by events, as listed below.

=============  ==================================================  =====================================
From           Event                                               To
=============  ==================================================  =====================================
CLOSING        all eight tiles have pulsed ``ev_drained`` for it   RESOLVING
RESOLVING      the resolve takes it and its last beat is accepted  RESOLVED
any            end of a BIST run                                   IDLE
any            ``rst_n``                                           IDLE
=============  ==================================================  =====================================

The tracker collects the drain events in an 8-bit set per slot, and drain events of several tiles in one cycle are all
counted. The resolve takes the lowest-numbered RESOLVING slot that it does not hold already (section 9.1). It picks at
the edge that issues the previous slot's last read or, when idle, at the first edge after a slot becomes RESOLVING, and
with ``tag_ready`` held high it offers the slot's first beat seven edges later.

7. Tile
=======

7.1 Queue
---------

The tile queue has six entries (section 5.3), which are the ``bc_`` port registers. It pops at most one entry per cycle. A
popped PRIM goes to setup. A popped BEGIN or END is carried out at the pop and does not enter setup or the walker. It
costs the walker no cycle. A cleared BEGIN for slot s loads its clear depth into the tile's ``clear_depth[s]``, and an
inheriting BEGIN needs no tile action. An END for slot s starts a drain of s (section 7.6).

7.2 Setup and walker
--------------------

Setup holds the next PRIM while the current one walks. It computes the 16-bit row mask, in which row by is set when
y_min div 2 <= by <= y_max div 2 and x_min div 4 <= bx(by) <= x_max div 4, with bx(by) = (t - by) mod 8. It also
computes the per-lane constants, C_e + A_e*i + B_e*j for each edge and Z0 + dZdx*i + dZdy*j for lane (i, j), and keeps the
slopes, box, tag, function, depth-write bit and slot.

The walker issues one block per cycle, taking the lowest remaining row of the mask. It loads the next primitive from setup
in the cycle in which the current one issues its last row, and primitives follow each other without a bubble. A PRIM whose
mask is empty takes one walker cycle without an access. Per block, the shared offsets 4*A_e*bx + 2*B_e*by and
4*dZdx*bx + 2*dZdy*by are added to the lane constants.

7.3 Pipeline
------------

The pipeline is counted in gclk edges from the edge E0 at which the walker issues a block, as listed below.

=====  ======================================================================================================
Edge   Action
=====  ======================================================================================================
E0     ``bk_rd_en`` and ``bk_rd_addr`` leave the tile's port registers
E1     depth macros and block map sample the read address, lanes register their edge and depth values
E2     ``bk_rd_depth`` and ``bk_rd_valid`` are captured in the tile's input registers, coverage and z_new registered
E3     forward select, depth test and merge, ``bk_wr_*`` port registers loaded
E4     depth and tag macros and the block map write
=====  ======================================================================================================

The read is sampled at E1 and written back at E4, three cycles later, which is within the six-cycle limit. A later access
to the same slot and block issued one, two or three cycles after an earlier one samples its read at or before the earlier
write and would read a stale word without forwarding. At four or more cycles the read sees the written word.

7.4 Forwarding rule
-------------------

The tile keeps a three-entry history of its writes. The age-1 entry is the ``bk_wr_*`` port register set (write enable,
address and merged depth word), and the age-2 and age-3 entries are copies that shift each cycle. A cycle without a write
loads an entry with its write enable clear. The history therefore moves on each cycle, and no entry is forwarded after its
write has landed.

In its cycle from E2 to E3, an access looks for the youngest entry whose write enable is set and whose address equals its
own. The stored depth z_old and the effective valid bit are then chosen as follows:

- With a match, z_old is the entry's depth word and the block counts as valid.
- Without a match and with ``bk_rd_valid`` set, z_old is ``bk_rd_depth`` and the block is valid.
- Without a match and with ``bk_rd_valid`` clear, z_old is eight copies of ``clear_depth[slot]`` and the block is invalid.

An access in which no pixel passes writes nothing and loads an empty entry. If it loaded its address, a later access could
take an invalid block as valid while its tags were never written.

The age-1 forward closes a loop of one cycle (result register, forward select, 24-bit compare, merge, result register),
which cannot be pipelined because the hazard window is fixed by the macro latency. It is the tile's critical path.

7.5 Write rule
--------------

When no pixel passes, ``bk_wr_en`` stays low. Otherwise ``bk_wr_en`` is set and the write is formed as shown below, where
pass and dwe are the per-lane pass bits and the PRIM's depth-write bit.

========  ==========  ==========  =========================================  =============================
Block     Depth mask  Tag mask    Depth of a lane                            Tag of a lane
========  ==========  ==========  =========================================  =============================
valid     pass & dwe  pass        z_new where pass & dwe, else z_old         PRIM tag
invalid   all ones    all ones    z_new where pass & dwe, else clear depth   PRIM tag where pass, else 0
========  ==========  ==========  =========================================  =============================

``bk_wr_depth`` always carries the full merged word, which is also the value that the history forwards. A write to an
invalid block stores all eight pixels of both planes and sets the block-map bit, so that a first write with depth write
off still leaves a valid block with its tags. Tags are written only by the tiles.

7.6 Drain
---------

When the tile pops END for slot s, it marks a drain of s as pending. It pulses ``ev_drained`` with ``ev_slot`` = s once
all writes of the PRIMs of slot s that were popped before the END have passed E4, and no PRIM of slot s is in setup, the
walker or the pipeline. At most one ``ev_drained`` pulse is sent per cycle. Drains that become ready in the same cycle are
reported in successive cycles in slot order. No PRIM of slot s can follow its END until a new BEGIN for s, because the
decoder drops it. ``ev_busy`` is high while the queue, setup, walker or pipeline holds anything, or a drain is pending.

8. Bank and block map
=====================

Each bank contains the five macros of one tile (``u_depth0`` to ``u_depth2``, ``u_tag0`` and ``u_tag1``), the 64-bit
block map of that tile, and the BIST multiplexers and comparators. The depth macros' read ports serve the tile, and the
tag macros' read ports serve the resolve and the BIST only. All five write ports take ``bk_wr_en`` and ``bk_wr_addr``,
and the eight-bit lane masks are expanded to 24 bits per lane for depth and 16 bits per lane for tags.

The block map has one valid bit per slot and block. Its tile read port is registered at E1 like a macro output, and a bit
is set at E4 by ``bk_wr_en``. It thus has the same edges as a macro column, and the tile's forwarding covers it. A second
read port serves the resolve. A cleared BEGIN for slot s is registered in the bank at the edge at which the tile's queue
takes it, and clears the 16 bits of slot s at the next edge. The end of a BIST run clears the whole map.

9. Resolve
==========

9.1 Read order
--------------

The resolve reads one RESOLVING slot at a time and walks its blocks b = 0 to 127, with by = b div 8 and bx = b mod 8, in
bank t = (bx + by) mod 8 at address {slot, by}. For each block it reads both tag macros and the resolve port of the
block map. A block whose map bit is clear is sent as background (tags 0, mask 0) in its place in the order; its tag
words are read like any other and dropped. The read command passes a south register and the mid-spine register, the bank
registers the tag words and the map bit the cycle after the macro read, and the mid-spine return register selects the
bank. Every row takes the same stages, so beats return in issue order and two returns never meet. A read is issued only
when the seven-entry output FIFO has room for all reads in flight. Each beat carries its slot through the return path
and the FIFO, so the resolve takes the next slot at the edge that issues the last read of the slot before, while that
slot's last beats are still on their way. A slot stays RESOLVING until its last beat is accepted, and the resolve holds
it until then. One slot drains at a time, because a slot's 128 reads outlast the FIFO's seven entries, so its last read
issues only after the previous slot's last beat has left. From a slot's first beat to its last, ``tag_valid`` stays
high, so with ``tag_ready`` held high its 128 beats leave in 128 consecutive cycles. The first beat of a slot that is
RESOLVING in the cycle that issues the previous slot's last read follows that slot's last beat in the next cycle. A slot
then takes 128 cycles, the same as eight full-coverage primitives.

``tag_ready`` acts in the same cycle on the enables of the output register and the FIFO. A registered ready would act on
the previous cycle's value and lose or repeat a beat. ``tag_valid`` and ``tag_data`` leave from registers.

9.2 Beat format
---------------

The resolve sends one beat per block on ``tag_data``. The beat fields are listed below.

============  ===========  ===============================================================================
Bits          Field        Content
============  ===========  ===============================================================================
[127:0]       tags         lane l at [16l+15:16l], pixel (4bx + l mod 4, 2by + l div 4)
[135:128]     mask         bit l set when the tag of lane l is not 0
[137:136]     slot         slot of the beat
[144:138]     block        b = 8by + bx
[145]         last         set on block 127 only
[159:146]     zero         always 0
============  ===========  ===============================================================================

10. Memory BIST
===============

The memory BIST runs March C- on all 40 macros in parallel at 1.06 GHz. The elements are up or down (w0), up (r0, w1),
up (r1, w0), down (r0, w1), down (r1, w0) and up or down (r0), with solid backgrounds of all zeros and all ones. Where an
element reads and then writes one address, the read port and write port work in the same cycle and the read returns the
old word. A run takes six passes of 64 addresses, about 384 cycles plus the command pipeline. The sequencer is on gclk,
its commands run along the spine through a south and a mid-spine register and are registered once more in each bank,
which drives its macro input multiplexers from that register. Each bank reduces the read word of each of its five macros
in a register, compares it with the expected background and sets the macro's fail bit. Fail-map bit m = 5t + k belongs to macro k of tile t, with k = 0 to 2 for depth and 3 to 4 for tags.

A run is started from the TAP by a 0-to-1 change of the start level, as seen in gclk after its synchronizer. After
``rst_n`` the level must be seen at 0 before a run can start (interface description, section 5.6), so that a start level
left at 1 across a reset does not start a second run and clear the fail map. On start, ``done`` and the fail map are
cleared and the decoder holds ``prim_ready`` low. ``prim_ready`` falls at the fourth gclk edge after the start level
changes (the fifth when the change meets the synchronizer's sampling window). The run then waits until no slot is
CLOSING or RESOLVING, the broadcast stages are empty, every tile's credits are back, the tiles' ``ev_busy`` outputs are
low and the resolve is idle, all for four cycles in a row. It then runs March C-, clears all block maps, sets all slots
to IDLE and sets ``done``. The decoder holds its packets until the cycle after the slots are set to IDLE, so that a
packet held by the run is decoded against the cleared slot states. Slots that were OPEN lose their contents. A 0-to-1
change of the start level while a run waits or runs is ignored. ``done`` stays set until the next start or ``rst_n``. At
the edge that sets ``done`` the sequencer also inverts its done toggle, from which the TAP learns of a run's end when it
did not see ``done`` fall (section 11). ``rst_n`` clears the toggle. The fail map has no reset, and ``rst_n`` alone
leaves it as the last run wrote it.

11. TAP
=======

The TAP follows the IEEE 1149.1 state machine, with a 4-bit instruction register whose reset instruction is IDCODE.
Capture-IR loads 4'b0001. Data registers shift least significant bit first, and ``tdo`` changes on the falling edge of
``tck``. Update-IR and Update-DR take effect on the falling edge of ``tck`` in their states, as does the load of IDCODE
in Test-Logic-Reset. The instructions and their data registers are listed below.

=========  ==============  ======  ====================================================================================
IR         Instruction     Bits    Data register
=========  ==============  ======  ====================================================================================
4'b0001    IDCODE          32      32'h0485_3001, capture only
4'b1000    BIST_CTRL       1       start level, set in Update-DR, read back by Capture-DR, reset 0 by ``trst_n``
4'b1001    BIST_STATUS     41      [0] done, [40:1] fail map, capture only (TAP copies)
4'b1010    ERROR_STATUS    5       [0] err_type, [1] err_prim, [2] err_end, [3] err_begin_open, [4] err_inherit_idle,
                                   capture only
others     BYPASS          1       captures 0
=========  ==============  ======  ====================================================================================

``done`` and the done toggle reach the TAP through a two-flop synchronizer each. The TAP copies ``done`` and the fail
map into TAP registers at the end of each run, seen as a rise of the synchronized ``done`` or, when ``tck`` was stopped
through the whole run, as a change of the synchronized toggle while the synchronized ``done`` is 1. The copy is made at
the third rising ``tck`` edge after ``done`` is set, so a Capture-DR of BIST_STATUS from the fourth edge on reads it.
The gclk side holds the fail map stable while ``done`` is set. A later ``rst_n`` therefore cannot change what the TAP
reads. Only a write that changes the start level from 0 to 1 clears the TAP copy of ``done``, at the rising edge that
enters Update-DR. A write of 1 over 1, as made by a read of BIST_CTRL that shifts the captured level back in, changes
nothing. Each error flag reaches the TAP through a separate two-flop synchronizer, and ERROR_STATUS reads the
synchronized flags.

12. Memories
============

Each bank uses three depth macros (192 bits, eight 24-bit depths) and two tag macros (128 bits, eight 16-bit tags) of the
kit's ``fakeregfile_64x64``, a 64-word by 64-bit register file of 8.36 x 28 um with one read and one write port and its pins
on M4 along one long edge. It is used behind the wrapper ``hsr_sram_2p_64x64``. The kit's shipped Verilog model has ports
that do not match the macro, and the project writes a separate model. The macro's Liberty has a typical corner only, with a
clock-to-output of 218 ps and 50 ps setup and hold on each input. Its arcs carry a 10% derate at sign-off, and any figure
that rests on this model is an estimate.

The Liberty puts 1.345 pJ on each edge of both macro clocks. Because the specification counts each macro at 1.5 mW, the flow
and sign-off read a view generated at build time from the kit's Liberty with its power tables set to zero and its timing
unchanged, and sign-off adds 1.5 mW to each instance. The difference is shown below.

::

    kit Liberty, per macro     4 edges x 1.345 pJ x 1.06 GHz = 5.70 mW
                               + leakage 0.129 mW            = 5.83 mW
    kit Liberty, 40 macros     40 x 5.83 mW                  = 233 mW
    specification, 40 macros   40 x 1.5 mW                   = 60 mW

Without the zeroed view, sign-off would count about 7.3 mW per macro.

13. Floorplan
=============

13.1 Tile
---------

The tile is a 2:1 rectangle with its long edge vertical. Its size is set so that the routed tile's standard cells and
taps, without fill and decap, fill 58% of the core, within one point. The same definition (cells and taps over the core)
serves the floorplan, the floorplan check and the README. The outline follows from the routed standard-cell area A, as shown
below. The planned figure uses the estimate of 23,000 cells, of which about 6,800 are flops (section 17) at 0.36 um2 for an
ASAP7 scan flop, and the rest average about 0.10 um2. This is an estimate. The routed A and the resulting outline are
measured in the runs, see runs/.

::

    A      = 6,800 x 0.36 um2 + 16,200 x 0.10 um2   = 4,100 um2   (estimate)
    core   = A / 0.58                              = 7,070 um2
    width  = sqrt(core / 2)                        = 59.5 um
    height = 2 x width                             = 119 um

Run T8 measured the routed standard-cell area at A = 4,844 um2 (31,700 cells, 4,623 of them scan flops), so the outline
that 58% gives is as follows.

::

    core   = 4,844 um2 / 0.58                      = 8,352 um2
    width  = sqrt(core / 2)                        = 64.6 um
    height = 2 x width                             = 129.2 um

Release 1.0 sized the core from the routed area at RTL freeze, A = 4,843 um2 (run S2), at 58%, on the site and row
grid: a core of 64.80 x 129.60 um and a die of 66.96 x 131.76 um (8,823 um2), with the 1.08 um ring between core and
die. Release 1.1's clock tree (section 14.1) took the routed area to about 4,740 um2, and a core of 58% of that area
would give a die of 8,538 um2, below the die goal of 8,628 to 8,924 um2. The floorplan therefore grows the core by
whole steps of ten sites until the die meets the goal: a core of 64.26 x 128.52 um and a die of 66.42 x 130.68 um
(8,680 um2), on which the routed tile fills 57.4% (run T17). Sign-off's area figure leaves out the taps (42 um2 in run T10), so the routed tile's utilisation with its taps lies
about half a point above the figure from A alone. Earlier runs sized the core from the synthesized area with an allowance for growth. T8's core of
68.04 x 136.08 um, sized with 15% growth, came out at 52.8%, and T9's core of 65.34 x 130.68 um, with 6%, at 57.2%.

The wide ports (``bc_`` and ``bk_``, about 880 signals) lie on the long east edge, in the order of the bank macros' pins
opposite it. The pins use the horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch). Over 119 um, with pins on every
other track, the edge offers about 1,240 M4 and 930 M6 pin sites, and the ports need about 40% of them. Signals are routed
on M2 to M6. The tile grid uses M1 and M2 rails and M5 and M6 straps. A band along the port edge is kept free of M6
straps and is fed by M5, so that the port pins keep their M4 and M6 tracks.

13.2 Top
--------

The top is a rectangle with a vertical spine in the middle and four tiles on each side, stacked with channels of at most
12 um. Left tiles are placed R0 and right tiles MY, so that each tile's port edge faces the spine. Row r, counted from
the south, holds tile 2r on the left and tile 2r+1 on the right, so the spine stage copy between rows 0 and 1 feeds tiles
0 to 3 and the copy between rows 2 and 3 feeds tiles 4 to 7. On each side of the
spine a column of depth macros (three per tile) faces the tiles directly, and a column of tag macros (two per tile)
stands behind it, also facing the tiles, with a pin-access gap between the two columns. The macros are R0 on the left
and MY on the right, because their M4 pins need horizontal access. Three depth macros take 84 um of a tile row of about
125 um, and the gaps in the macro columns are aligned into a corridor at each tile through which the broadcast reaches
the tile. The decoder, tracker and resolve sit at the south end of the spine beside the link pins. The top routes signals
on M1 to M7, and M8 and M9 carry power alone.

The die size that the bump count rests on is estimated below. The built die is 244.8 x 628.4 um (0.154 mm2): two tile
columns of 66.96 um, two bank columns on each side of a 41.5 um spine, four tile rows of 131.76 um with 10.8 um channels,
and a 66.6 um band at the south end (run P12). P10 had the same die with the larger tile of run T9 and a 62.2 um band.
Release 1.1's tile of 66.42 x 130.68 um (section 13.1) keeps the die, the 10.8 um channels and the bumps, and the south
band grows to 70.85 um (run P21).
Runs P1 to P8 used a die of 250 x 650 um, sized for the larger tile of run T8.

::

    width  = 2 x (59.5 tile + 6 gap + 8.36 depth + 4 gap + 8.36 tag) + 30 spine   = 202 um
    height = 4 x 119 tile + 3 x 6 channel + 45 south end                          = 539 um
    area   = 202 um x 539 um                                                      = 0.109 mm2 (estimate)

14. Clocking
============

gclk enters at the south edge. The tree builder grows the tree of the top's own registers from the port. The tiles and
the bank macros hang on a trunk that runs up the spine with one tap per tile row, built by script after that tree. Each
tap drives the two tile clock pins of its row, and a branch beside it drives the row's bank macros. The bank macros are
clocked ahead of the tile registers by 70 +/- 20 ps, set and measured at the fast corner.

A tile's own tree takes an insertion delay I from its clock pin to the mean of its registers, 114.2 ps at FF and
188.2 ps at SS for the tree of section 14.1 (run T17). The session that writes the tile's timing views measures I at each
corner, and the trunk reads it from there and clocks the tile pins that much ahead of the top's registers, so that the
registers of both levels share one edge. Release 1.0's tree took 127 ps at FF (run X2), which the trunk then held as a
constant. The targets below are mean arrivals at FF, counted from the gclk port, with R the mean arrival at the top's
registers.

=============================================  ===============  ============================================
Sinks                                          Target at FF     Reason
=============================================  ===============  ============================================
Top registers, link port registers included    R                reference
Tile clock pins                                R - I            tile registers at R
Bank macro clock pins                          R - 70 ps        macro lead over the tile registers
=============================================  ===============  ============================================

The trunk is the fastest path to the far row, so the far row's tap sets R. The register tree is delayed behind a chain
of buffers at the port, the nearer rows get pad buffers until their taps match the far row's, and each bank branch gets
pad buffers until its macros reach their target. A pad takes about 15 ps at FF, so each group lands within about 8 ps of
its target on the placement's parasitics. The targets hold at FF only. The tile's tree and the pads scale from FF to SS
by about 1.9, the trunk's and the register tree's buffers and wires by about 1.6, so at SS the rows part: on P12 the
tile registers' mean lay from 111 ps before the top's (the far row, with no pads) to 29 ps after it (the near row) at SS
(run X14). The paths across the tile boundary carry this in their slack; the worst paths at SS in S11 and X14 lie inside the
decoder and on its link inputs, not across the boundary.
The first built top balanced the tile pins with the top's registers, which clocked the tile registers 126 ps late at FF (run X2). That made the macro lead 102 to 125 ps and
put 126 ps of hold at every tile input fed from a top register.

The registers on the link ports must lie within 5% of the period (47.15 ps) of R at every corner, R being the mean
arrival at the top's own registers, link port registers included and macro and tile clock pins left out. They leave the
tree builder's leaves for a subtree of their own at the south pins: leaves of up to 20 registers in 15 um bins, mid
buffers of up to eight leaves and one root. Early leaves are first padded by whole pads that pass the latest leaf at
neither corner. The root then joins the register tree itself rather than the port, because a chain of pads from the
port that met R at FF ran 125 ps late at SS (run S11): a pad slows down by about 1.9 from FF to SS (16.7 to 32.4 ps), the
register tree's buffers and wires by about 1.6 (run X15). The flow tries the join, through a buffer beside the tap, on
the four nets of the register tree whose arrival promises the smallest error, measures each at SS and FF, and keeps the
one whose larger error of the two corners is least, with root pads where they lower it. A straight join is not used,
because it loads the tap's branch and moves the top's registers against the tile and macro clocks set before it (run
P13).

The join is chosen on the placement's parasitics, and the routed wires move the subtree against R: on P14 the link
registers lay 50 to 94 ps before R at SS and 19 to 45 ps before it at FF once extracted (run S15), although the join
had measured +3.2 and +23.3 ps. The ECO stage on the routed top therefore measures the link registers again on the
extraction and adds pads, the tree's own pad cell, ahead of each leaf of the subtree. A leaf gets the number of pads
that puts its registers' mean nearest R at the worse of SS and FF, counting a pad at 32.5 ps at SS and 16.5 ps at FF
(run X15). The pads move R as well, by the link registers' share of the top's registers (811 of 4,904 on P14), so the
counts are chosen a second time against the R that the first choice predicts. The pads go at the leaves because the
feed from the register tree's tap to the subtree's root is a 270 um wire whose delay depends on its route: with pads
at the root it was routed again and grew by about 140 ps at SS (run P15a). On P15, 17 leaves got two pads and 36 got
three, and the link registers then lay 19.8 ps before to 12.5 ps after R at SS and 10.9 ps before to 7.9 ps after it
at FF.

The pads clock the link registers later against the rest of the top, which gives hold slack to the paths out of them
(the decoder's count into the tracker and its entries into the launch register, the worst hold paths of P14) and takes
it from the paths into them, the link inputs at their 0 ps minimum delay among them. The pads are therefore routed and
extracted first, and the ECO stage's hold repair, with an 8 ps margin, is timed on that extraction.

With release 1.1's register tree (BUFx8 leaves) the ECO stage has ten steps (``flow/top.mk``). The first swaps
threshold flavours for setup, the second pads the link subtree, and the third repairs slew and hold and routes every
net again from the guides that the database keeps, since a reroute of the touched nets alone stopped on a flop's scan
pin without an access point (run P21). The whole reroute moves long nets' loads and clock arrivals, so the fourth step
swaps flavours on the new extraction, and the fifth mends what the reroute left:

- every clock net with a register or clock-gate pin over 55 ps at SS (about 52 ps at TT) is split by a clone of its
  driver, of the same master and on the same input, at the centre of the half of its sinks farther from the driver; a
  driver whose input is over 80 ps has its input net split too. A larger driver does not serve there: on the bank-4
  resolve leaves a BUFx24 left 65 ps at SS, since the wire sets the slew (run X42);
- a signal net of more than 32 loads with a load over 280 ps in the flow (40 ps under the 320 ps limit at FF, since
  the flow read 316.2 ps where sign-off read 336.2 ps on one such net in S29) has its loads cut along the longer side
  of their box into groups of at most 24, each behind a BUFx4 at the group's centre;
- a leaf that drives a register on a port path (the 828 that the link and scan ports reach or that reach them) more
  than 40 ps from the mean arrival at SS or FF, 7 ps inside the 47.15 ps limit, gets the fewest pads that bring its
  port registers within 40 ps (S29: one bank-0 register 52.9 ps early at SS behind the clock gate's driver clone);
- a tap buffer that drives tile clock pins alone gets the pads that bring its latest pin nearest R minus the tile's
  insertion delay at FF, which the trunk set at the tree stage (X43: tiles 4 and 5 at 15 ps early, and their banks'
  macro lead under 50 ps), but no more than keep the highest macro clock lead of its tiles' banks at FF 5 ps under the
  90 ps ceiling. The pass estimates a bank's lead as the tile's clock pin plus I less the macro's clock pin; on the
  input of P24's ninth step the estimate read 1.2 to 2.0 ps above flat timing's figure on P24's final layout (runs X56
  and X54).

It then repairs slew and hold. It times hold before its new nets are extracted, so the sixth step swaps flavours on the
extraction, the seventh runs the fifth step's pass again on it (with nothing to mend it writes its input again without a
route), and the eighth swaps flavours again. The ninth and tenth repeat the seventh and eighth, because a hold repair
timed before its route can end short of its 8 ps margin once routed (P24: +8.0 ps estimated, -0.6 ps at SS on the
extraction). Steps from the fifth on route only what they touch, with the other nets of every cell on a touched net. Run
P22 gave the second, third and fourth of these mends on P21d's result as a ninth step of their own, with three more
steps after it, since P21d's fifth and seventh steps had none.

The lead exists for hold at the macro inputs. Each macro input has a 50 ps hold time and is driven by a tile port register
over a short wire. At FF the port register's clock-to-output plus the wire is about 40 ps (estimate). The hold check at a
macro input is shown below.

::

    required after the macro clock    50 ps hold + 8 ps uncertainty         = 58 ps
    without a lead                    40 - 58                               = -18 ps (fails)
    with the least lead of 50 ps      40 + 50 - 58                          = +32 ps
    least clock-to-output that holds  58 - 50                               = 8 ps

The clock-to-output of an ASAP7 flop at FF is well above 8 ps, and the 880 or so macro inputs need no hold buffer. The lead
is made by clock buffers and grows with their delay at the slow corner, to roughly twice its FF value (estimate). A lead set
to 50 ps at SS would shrink to about 25 ps at FF and leave about 9 ps of hold slack, which is why it is set at FF. At SS the
lead is taken from the tile-to-macro setup paths, which have more than 400 ps of slack (section 15.2), and added to the
macro-to-tile paths. The lead and the hold slack at the macro pins are reported by the project's flat timing run at FF.

14.1 Tile tree
--------------

The tile's 4,623 registers fall into ten clock domains. Nine clock gates sit at the third stage of the tree and each
drives its own subtree: the six queue entries (324 registers each), the setup registers (338) and the walker's
primitive (322) and lane (188) registers. The other 1,831 registers, the lanes' pipeline among them, are clocked every
cycle. At the peak workload the pipeline captures every cycle and the gated groups load rarely, so the tree above the
ungated registers and their own clock pins draw most of the clock power.

The tree builder picks each cluster's buffer as the first whose maximum capacitance, derated by a factor that defaults
to 0.01, covers the cluster's load. The derate selects the largest buffer, BUFx24 (1,475 fF), for every cluster, so
release 1.0 drove clusters of about 15 registers with 264 BUFx24 leaves and balanced them with 191 dummy loads. The
script ``tile_clock_tree.tcl`` sets the tree instead, as given below.

==========================  ============================================================================================
Part                        Setting
==========================  ============================================================================================
Leaf buffer                 BUFx8, clusters of up to 30 registers within 20 um
Trunk                       BUFx16f as the root buffer and BUFx12f as the tree buffer, from which the builder built
                            40 BUFx16f and 24 BUFx12f (run T16)
Dummy loads                 none
Layers                      M5 and M6 for every clock net that drives no register, M2 to M6 for the leaves
==========================  ============================================================================================

A cluster of 30 registers loads 30 x 0.49 fF of clock pins and about 30 um of wire at 0.145 fF/um, about 19 fF. The
clock-pin slew limit is 60 ps at TT, and the leaves are held to about 40 ps on the placement's parasitics, because
routing and the top's input transition add to it. The trunk's nets are short and few, and M5 and M6 have 19.3 and
11.9 ohm/um against 46.2, 36.3 and 20.3 ohm/um on M2 to M4, so the upper stages keep their slew with smaller buffers.
The candidates were each built by the tree builder on one placed tile (run T15) and timed on the placement's parasitics.
Their figures are listed below, with the clock network's power from the default activities at TT, which ranks the trees
but is not the peak figure.

===============================================  ========  ========  ======  ===========  ==============  ===========
Tree (run)                                       Clock mW  TT slew   Hold    Cell area    Mean at SS/FF   Skew SS/FF
===============================================  ========  ========  ======  ===========  ==============  ===========
1.0, BUFx24 throughout (T15a)                    3.55      24.7      1,337   4,839 um2    260 / 158 ps    80 / 63 ps
BUFx4 leaves, automatic clusters (T15b)          2.66      41.1      1,265   4,787 um2    283 / 159 ps    99 / 56 ps
BUFx4 leaves, 30 within 20 um (T15c)             1.39      61.8      1,068   4,678 um2    283 / 155 ps    135 / 68 ps
BUFx8 leaves, 30 within 20 um, BUFx24 trunk      1.82      37.1      945     4,699 um2    256 / 152 ps    98 / 63 ps
(T15d)
BUFx4 leaves, 20 within 15 um (T15e)             1.53      48.9      946     4,679 um2    294 / 160 ps    112 / 60 ps
BUFx8 leaves, 30 within 20 um, BUFx16f and       1.70      37.1      866     4,686 um2    232 / 136 ps    107 / 61 ps
BUFx12f trunk (T15f)
T15f's settings on the new core (T16)            1.69      36.1      918     4,691 um2    238 / 139 ps    74 / 54 ps
===============================================  ========  ========  ======  ===========  ==============  ===========

Hold counts the hold buffers that the repair after the tree inserted, with its 8 ps margin. BUFx4 leaves on clusters of
30 exceed the slew limit, and on clusters of 20 leave less than 12 ps of it. T15f is the tree built. It halves the clock
network's power, needs a third fewer hold buffers because its skew at the gated subtrees is smaller, and shortens the
insertion delay, which the top's trunk takes from the tile view (section 14).

The smaller tree and the fewer hold buffers take about 150 um2 from the tile's cells, so a core sized at 58% of the new
area would give a die below the goal's 8,628 um2. The floorplan therefore takes the smallest core on the site grid whose
die meets the goal (section 13.1). Routed with repair held 10% under Liberty's slew limit (run T17), the tree gives the
figures below at sign-off (run S27, against S25 for release 1.0's tree on its own core).

==========================================  ==================  ==================
Figure                                      1.0 (S25)           1.1 (S27)
==========================================  ==================  ==================
Tile power at peak                          8.161 mW            6.882 mW
Clock tree, all stages                      2.502 mW            1.241 mW
Clock-pin slew at TT, worst                 26.4 ps             51.5 ps
Insertion delay at SS, TT, FF               242, 178, 142 ps    222, 160, 126 ps
Hold cells                                  1,308               894
==========================================  ==================  ==================

The insertion delays are those of the sign-off run, from a driven clock port. The view's session, at the clock
transitions that the top gives the tile, measures 188.2 ps at SS and 114.2 ps at FF (run T17), and the trunk uses those.

15. Timing budgets
==================

15.1 Links
----------

The link budgets are counted from the mean clock arrival at the registers. ``prim_valid`` and ``prim_data`` are captured
in registers at the pins, and ``prim_ready``, ``tag_valid`` and ``tag_data`` leave from registers. The budgets are listed
below.

================================  =====================  =============  ===========================================
Ports                             Outside (max, min)     Inside         Path inside
================================  =====================  =============  ===========================================
``prim_valid``, ``prim_data``     380 ps, 0 ps           533 ps         pin to capture register
``prim_ready``                    380 ps, 0 ps           533 ps         register to pin
``tag_valid``, ``tag_data``       470 ps, 0 ps           443 ps         register to pin
``tag_ready``                     470 ps, 0 ps           443 ps         pin to output register and FIFO enables
================================  =====================  =============  ===========================================

``tag_ready`` is the only link input that is not captured at the pin, and its inside budget holds logic. It is derived
below.

::

    period - input delay - setup uncertainty = 943 - 470 - 30 = 443 ps, about 440 ps

These 440 ps cover the pin buffer, the enable of the tag output register and the FIFO pop, the fanout to 160 output
flops and their setup. The tag pins are therefore placed next to the resolve's output stage at the south end.

15.2 Tile boundary
------------------

Each tile port has a register inside the tile at the port, and each path across the boundary ends at a register or a
macro on the top's side. Each such path has 943 - 30 = 913 ps, which the two levels share. The tile is signed off with
the outside figures below as input and output delays, and the top must fit its part of each path within them. The macro
figures use the typical-only macro model and are estimates.

==============================  =======  ======  =======  ========================================================
Ports                           Max      Min     Inside   Outside path (max)
==============================  =======  ======  =======  ========================================================
``bc_valid``, ``bc_data``,      400 ps   0 ps    513 ps   spine stage copy 100 at SS, 160 um of repeated wire
``bc_tile_id``, ``rst_n``                                 at 1.45 ps/um 230 (run S5), top skew 30
``bc_credit``, ``ev_*``         475 ps   0 ps    438 ps   700 um of repeated wire to the south end 420, setup 25,
                                                          top skew 30
``bk_rd_en``, ``bk_rd_addr``,   300 ps   0 ps    613 ps   macro setup 55 (derated), lead up to 180 at SS,
``bk_wr_*``                                               BIST multiplexer 40, channel 15
``bk_rd_depth``                 210 ps   100 ps  703 ps   clock-to-output 240 (218 + 10%), less the least lead 50,
                                                          channel 15
``bk_rd_valid``                 130 ps   0 ps    783 ps   bank register 60, wire 40, top skew 30
``scan_in``, ``scan_out``       3.5 ns   0 ns    6.5 ns   35% of the 10 ns shift period, at each end of a hop
``scan_en``, ``scan_mode``      300 ps   0 ps    613 ps   held static by case analysis in every sign-off mode
==============================  =======  ======  =======  ========================================================

The minimum of ``bk_rd_depth`` is the earliest arrival of read data at the tile. The derated 196 ps clock-to-output less the
largest lead of 90 ps gives 106 ps, rounded down to 100 ps. The hold of a macro input needs no minimum outside delay,
because the 55 ps derated hold less the least lead of 50 ps is covered by the multiplexer and the channel. The port
registers take about 100 ps inside the tile (estimate), which leaves more than 400 ps of slack on each tile path.

The credit and event wires are the longest single-cycle paths of the top. They carry no register stage, because a stage
would lengthen the credit round trip of section 5.3.

15.3 Tile views at the top
--------------------------

The top times each tile by its view, whose clock-to-output arcs have one delay table each, indexed by the output load.
``write_timing_model`` fills it from the tile's late analysis, without derate, at the largest ``gclk`` transition that
the eight instances see. The top applies its own 5% derates to that table, late for setup and early for hold. For
setup this equals the tile's own derated late arrival. For hold it does not, because the tile's early analysis
propagates smaller transitions and pin capacitances than its late one, from the smallest ``gclk`` transition. At SS
and 2.88 fF the tile's derated early arrival lies 1.4 to 11% under the table (median 9%), and 14.5% under it on
``scan_out[7]`` at 11.52 fF. On P16 the view read ``ev_busy`` of tile 4 19 ps later than the flat design, so that the
hold of ``u_tracker.busy_q[4]`` passed by 13.7 ps with the view where flat timing missed by 5.4 ps (run X31).

Each view therefore comes with an early derate for the tile's delay arcs, written by the same session
(``hsr_tile_early_CORNER.sdc`` beside ``hsr_tile_CORNER.lib``). The rule is given below.

::

    early derate = min over outputs, both edges and the table's loads up to 23 fF of
                   early arrival in the tile (with its 5% derates) / the view's table

The factors of the sign-off views are listed below.

==========================  ========  ========  ========  ======================================================
Views                       SS        TT        FF        Run
==========================  ========  ========  ========  ======================================================
P16's input transitions     0.8555    0.848     0.8531    X31
P17's input transitions     0.8555    0.848     0.8531    P17
==========================  ========  ========  ========  ======================================================

The TT view is written at the boundary budgets' transitions and serves every build. Sign-off reads the file of the
corner that it times, the ECO stage, with the slow and fast corners loaded together, applies the smaller factor, and
the hand-off gives each corner its own factor in an SDC fragment (``hsr_top_tile_early_SS.sdc`` and the like), read
after the mode's SDC in that corner's analysis, because an SDC derate holds for every corner of a session. The late side needs no factor of its own. The clock arrival targets
of section 14 are unchanged, because the derate builds no clock tree and flat timing measures the arrivals without
views (run X32). Loads above 23 fF
are not part of the rule. The routed top puts up to 33.3 fF on a tile output (44 outputs above 23 fF, on P16), and at
46.08 fF the smallest ratio, 0.8706, lies above the factor (run X31).

15.4 Clock-domain crossings
---------------------------

The crossings between gclk and tck, and the asynchronous resets, are listed below. Each keeps a bound of one gclk period
(943 ps) as a maximum delay, and none has a multicycle path.

==========================  ==============  ===========================================================
Signal                      Direction       Crossing
==========================  ==============  ===========================================================
BIST start level            tck to gclk     launched on the falling tck edge, two-flop synchronizer,
                                            run starts on its rising edge
``done`` and its toggle     gclk to tck     one two-flop synchronizer each
fail map (40 bits)          gclk to tck     held stable while ``done`` is set, copied only while the
                                            synchronized ``done`` is 1 (section 11)
error flags (5)             gclk to tck     one two-flop synchronizer each, sticky on the gclk side
``rst_n``                   pin to gclk     reset synchronizer with asynchronous assertion
``trst_n``                  pin to tck      reset synchronizer, release on the second tck edge
==========================  ==============  ===========================================================

16. Power
=========

16.1 Peak workload
------------------

The grid is sized for the peak workload. The testbench feeds all tiles full-coverage primitives, each nearer than the
last, with tags that alternate between 0x5555 and 0xAAAA. All tests pass and each bank reads and writes each cycle.
Eight primitives fill a screen tile, and the slots are used in turn, so that the resolve of one slot streams with
``tag_ready`` high while the next slot renders. The run takes 64 slot uses and measures from the first primitive of use
32 to that of use 63, so that a resolve that falls behind the slots shows in the rate. Power is measured over the window
that the bench marks with ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns``, and the same run prints ``FIGURE
depth_tests_per_clock``. Power and drop are taken at the typical corner, 0.7 V, with each macro counted at 1.5 mW. Tile
power enters the top's analysis per instance from the same run.

16.2 IR split
-------------

Static drop is at most 3% per rail at 1.25 times the peak power. Because drop is linear in current, the limit at the peak
power itself is 3% / 1.25 = 2.4%. The drops of the two levels add, and the limit is shared between them as shown below, with
0.1 point left for the tile's M6 straps between the top's M7 landings, which neither level's analysis counts.

=============================================  ===============  ===============  =============
Level                                          Drop at peak     At 1.25 x peak   At peak, mV
=============================================  ===============  ===============  =============
tile (pins to cells)                           0.8%             1.0%             5.6
top (bumps to tile pins and spine cells)       1.5%             1.875%           10.5
tile M6 between top M7 landings                0.1%             0.125%           0.7
sum                                            2.4%             3.0%             16.8
=============================================  ===============  ===============  =============

Sign-off checks each level at the peak power against its peak share. The top takes the larger share because its bumps are
70.7 um apart on each rail and each carries tens of milliamps, while a tile is fed from M7 straps that land on each
of its M6 straps.

16.3 Bumps
----------

The bumps alternate VDD and VSS on a 50 um area array. Bump (i, j) is at (25 + 50i, 25 + 50j) um from the die origin and
is VDD where i + j is even. Same-rail bumps are therefore 70.7 um apart, and each VDD bump serves 5,000 um2. A rough
estimate gives 15 to 25 mW per tile and 250 to 350 mW for the block at peak. A VDD bump then carries the current below, with
the die of section 13.2.

::

    VDD bumps  = 0.109 mm2 / 5,000 um2 = 22, and the array holds 4 columns x 11 rows = 44 bumps, 22 VDD
    I per bump = P x 1.25 / 0.7 V / 22
               = 250 mW x 1.25 / 0.7 V / 22 = 20 mA
               = 350 mW x 1.25 / 0.7 V / 22 = 28 mA
    top share  = 10.5 mV / (28 mA / 1.25)  = 0.46 ohm, effective from a VDD bump to the farthest point it serves

These figures are estimates. The top grid is therefore a dense M8 and M9 mesh (at least 40% of each layer, shared by the
two rails) fed at several points under each 16 um bump pad, with M7 straps that land on every M6 strap of the tiles and
the spine's grid. Because M8 and M9 carry no signal, their width costs no routing. An early top-level IR run with the real
bumps sizes the mesh before routing.

The built die of 244.8 x 628.4 um holds 5 x 13 bumps, 33 VDD and 32 VSS. The tile's sign-off run S1 measured 8.15 mW a tile
at peak (typical corner), well under the estimate. The early top IR run P2 set 437.5 mW on the block, 1.25 times the
upper estimate of 350 mW (tiles, 40 macros at 1.5 mW each and the top's logic), which is 625 mA a rail or 19 mA a VDD
bump. The mesh that holds the top's share is M8 and M9 straps of 2.0 um at a 5.2 um pitch (77% of each layer) and the
spine's M5 and M6 at a 2.7 um pitch.

17. Scan
========

Scan uses ASAP7 scan flops swapped in after synthesis, with clock gates held open by ``scan_mode``. Each chain holds at most
1,000 flops and shifts at 100 MHz. The TAP flops and the synchronizers' first stages are kept off the chains. The chain
count follows from the flop estimate below, which is an estimate from the registers of sections 5 to 9. Eight chains per
tile leave about 15% headroom over the estimate. The chain lengths are measured in the runs, see runs/.

::

    tile flops   queue 6 x 325                                    1,950
                 setup and walker primitive registers              2,400
                 lane pipeline E0 to E2                            1,550
                 write port registers and history                    740
                 clear depths and control                            150
                 total                                           about 6,800
    tile chains  6,800 / 1,000 = 6.8, at least 7, and 8 give about 850 flops each
    top flops    about 4,600 (skid buffer, decode, broadcast stages, block maps, resolve, BIST)
    top chains   8, about 575 flops each
    top K        8 tiles x 8 + 8                                  72 chains
    shift time   1,000 flops x 10 ns                              10 us per load

Top chain 8t + c (c = 0 to 7) is chain c of tile t, and chains 64 to 71 hold the top's flops.

18. Protocol models
===================

The slot protocol and the tile pipeline are model-checked in Murphi (``make model``, outside CI, rumur with its C compiled
at -O2). The slot-protocol model follows the packets from the decoder through the broadcast, the tile queues, the drains,
the tracker and the resolve, with BIST, at the smallest size at which requests collide. The pipeline model follows one
tile's accesses edge by edge through the history, the forwarding rule and the write rule of sections 7.3 to 7.5, and
compares every depth test with a plane updated in issue order. The checks and their sizes are listed below.

====================================  ====================================================  ===========================
Check                                 Size                                                  Expected result
====================================  ====================================================  ===========================
``slot_protocol``                     2 slots, 2 tiles, queue 2, 2 PRIMs per subpass, BIST  no error, no deadlock
``slot_protocol_nobist``              as above without BIST (BIST can release any hold)     no error, no deadlock
``tile_pipeline``                     2 slots, 1 lane                                       every test sees issue order
``tile_pipeline_lanes``               1 slot, 2 lanes                                       every test sees issue order
``slot_protocol_hold_open``           BEGIN on an OPEN slot held instead of dropped         deadlock (R5)
``slot_protocol_offer_held``          tracker offers slots that the resolve holds           slot taken twice
``tile_pipeline_fill_always``         a non-writing access fills a history entry            wrong depth read
``tile_pipeline_shift_on_access``     history shifts only on accesses                       stale forward (R9)
``tile_pipeline_masked_first_write``  first write to an invalid block uses the pixel masks  block lost at resolve (R8)
====================================  ====================================================  ===========================

The last five checks switch one rule of this specification off and must find a counterexample. Each counterexample but
the held slot's is a bench case (``+test=errors``, ``+test=directed``). In the slot-protocol model the resolve takes the
next slot at the read that issues the previous slot's last block, and each beat carries its slot through the FIFO. The
models leave out reset, the skid buffer, the error flags, the TAP, throughput, register delays on credits and drain
events, and the stages of the resolve's return path and its output register (one read is in flight at a time), which the
bench covers. The pipeline model has one block per slot, depths 0 and 1, one tag value and the LESS test, and slots and
lanes are never both at two in one run, because that size did not finish in five minutes.

The models settled these rules, which the sections above state:

* A cleared BEGIN's block-map clear may act at the edge at which the tile takes the packet, because the next access of the
  slot samples the map at least three edges later.
* The tracker clears a slot's drain bits when the slot moves to RESOLVING.
* ``ev_drained`` may pulse at the edge at which the last write lands while older history entries still hold the slot,
  which is safe only because the history shifts every cycle.
* A BIST run turns OPEN slots into IDLE, so later PRIM and END packets of that subpass are dropped with their flags.
* The read word of a block whose map bit is clear is never used unless a history entry matches.
* The resolve needs one drain register, because a slot's last read cannot issue until the previous slot's last beat has
  left. This holds while a slot has more blocks than the FIFO has entries (128 against 7), and the model asserts it.

19. Estimates
=============

The figures below were planning estimates. Where a run has measured one, the measured figure and its run are given
beside it; the runs are described in runs/.

===========================================  ======================  ==========================  ==========================
Figure                                       Estimate                Measured                    Basis of the estimate
===========================================  ======================  ==========================  ==========================
cells per tile, top                          23,000, 18,000          31,580, 19,375 (T9, P5)     planning estimate
tile standard-cell area A                    4,100 um2               4,843 um2 (S2)              flops and cell area
tile outline                                 59.5 x 119 um           65.34 x 130.68 um (T9)      58% of A
die                                          202 x 539 um            244.8 x 628.4 um (P10)      section 13.2
power of a tile at peak                      15 to 25 mW             8.13 mW, typical (S2)       planning estimate
current per VDD bump at 1.25 x peak          20 to 28 mA             not measured                section 16.3
macro clock-to-output, setup and hold        218 ps, 50 ps, 50 ps    kit's typical Liberty       typical-only macro model
tile boundary budgets with macros            section 15.2            tile signed off (S3)        typical-only macro model
macro clock lead at SS                       about twice FF          not built                   buffer delay ratio
flops per tile, top                          6,800, 4,600            4,623, 4,524 (T9, P5)       register count
===========================================  ======================  ==========================  ==========================
