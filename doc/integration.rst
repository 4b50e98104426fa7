============================
Scilly-HSR integration notes
============================

1. Block
========

``hsr_top`` is integrated as one hard block. It contains eight instances of the hardened tile ``hsr_tile`` and 40
``fakeregfile_64x64`` SRAM macros, and the chip connects only to its ports, which the interface description specifies.
The block is not signed off yet, and section 8 lists what stands open.

1.1 Views
---------

``make handoff`` collects the views below from the routed levels and reads each one back with the tool that uses it. The
read-back times both levels from the delivered netlist, parasitics, constraints and Liberty, and fails when the worst
setup or hold slack differs from the sign-off run's by more than 1% of the period. On the release run's P18 and T13
every session lay within 1.11 ps of the sign-off runs S22 and S21 (run X38).

===============  ==================  ==================  ===========================================================
View             Top                 Tile                Content
===============  ==================  ==================  ===========================================================
GDS              yes                 yes                 the top's stream has the tiles and macros merged in
LEF abstract     yes                 yes                 every occupied layer is blocked over the whole outline
Netlist          yes                 yes                 final netlist with the scan chains stitched
SPEF             SS, TT, FF          SS, TT, FF          parasitics extracted by the sign-off runs
Liberty          none                SS, TT, FF          the top is timed from its netlist and SPEF over these
SDC              func, shift, mbist  func, shift         one flat file a mode
Tile derate      SS, TT, FF          none                the tiles' early derate, one SDC fragment a corner
===============  ==================  ==================  ===========================================================

Each flat SDC refers the port delays to the one register nearest the mean clock arrival of its level (section 3.2). The
SRAM macros are the kit's. Their Liberty has a typical corner only, so their timing arcs are derated by 10% at every
corner, and every figure that rests on them is an estimate.

The tile's Liberty has one delay table for each clock-to-output arc, taken from the tile's late analysis, so it is
exact for setup and optimistic for hold under the usual 5% early derate. An early cell derate on the ``hsr_tile``
cells (about 0.85, specification section 15.3) therefore comes with the views, one fragment a corner
(``hsr_top_tile_early_SS.sdc``, ``_TT`` and ``_FF``), to be read after the mode's SDC in that corner's analysis. A chip
team that times the top with the tile's Liberty and its own SDC must carry that derate over.

2. Footprint and pins
=====================

2.1 Footprint
-------------

The top is a rectangle with the bank spine in the middle and four tile rows on each side of it. The decoder, tracker and
resolve stand in a band at the south end beside the link pins. The sizes are listed below.

==============================  ==========================================================  ============
Item                            Size                                                        Run
==============================  ==========================================================  ============
top die                         244.8 x 628.4 um (0.154 mm2)                                P10, P12
tile die                        66.96 x 131.76 um, core 64.80 x 129.60 um at 58.3%          S8 on T11
top signal layers               M1 to M7 (routed on M2 to M7)                               S5
top power mesh                  M8 and M9, 2 um straps at a 5.2 um pitch, 77% of each       P10
==============================  ==========================================================  ============

M8 and M9 carry no signal, but the mesh covers them over the whole die, and the abstract blocks every layer. Chip nets
must therefore be routed around the block.

2.2 Pin map
-----------

Both links, the clock, the resets, the TAP and the top's own scan chains leave the south edge on M5. The tiles' 64
chains leave the west and east edges on M4, in the channel below each tile's row. The links' bit order follows the
neighbours' ports and is fixed at RTL freeze. It is given in the interface description, section 1.3 (Link bit order).
The pins of the routed top P10c are placed as follows, in um from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Pins
     - Edge
     - Position
   * - ``prim_data[339:0]``, ``prim_valid``, ``prim_ready``
     - south
     - x = 5.48 to 120.06 um, 0.336 um pitch, ``prim_data[0]`` at the west end
   * - ``gclk``, ``rst_n``
     - south
     - x = 122.41 and 123.42 um
   * - ``tag_data[159:0]``, ``tag_valid``, ``tag_ready``
     - south
     - x = 124.38 to 178.48 um, 0.336 um pitch, ``tag_data[0]`` at the west end
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en``, ``scan_mode``
     - south
     - x = 183.18 to 189.18 um, 1 um apart
   * - ``scan_in`` and ``scan_out`` 64 to 71
     - south
     - x = 190.14 to 197.68 um
   * - ``scan_in`` and ``scan_out`` 8t to 8t + 7
     - west for even t, east for odd t
     - in the channel below tile t, 0.48 um pitch

3. Clocks
=========

3.1 Sources
-----------

The block needs the two clocks below, which are asynchronous to each other. Every crossing between them is synchronized
inside the block (specification section 15.4), so the chip need not relate them.

=========  ===============================  ===================  ======================================
Clock      Frequency                        Modes                Use
=========  ===============================  ===================  ======================================
``gclk``   1.06 GHz (943 ps)                func, mbist          all logic but the TAP, and all SRAMs
``gclk``   100 MHz (10 ns)                  shift                scan shift through every chain
``tck``    25 MHz (40 ns)                   all                  the TAP
=========  ===============================  ===================  ======================================

Both clocks are signed off with 30 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation. Setup is signed
off at SS (0.63 V, 100 C), and hold at SS and FF.

3.2 Insertion delay
-------------------

``gclk`` enters at the centre of the south edge. The top's own registers hang on a tree built from the port behind a
delay chain, and a trunk up the spine feeds the tile clock pins and the bank macros with one tap per tile row. A tile's
own tree takes 127 ps from its clock pin to the mean of its registers at FF and 240 ps at SS (runs X2 and S7). The trunk
clocks the tile pins that much ahead, so that the registers of both levels share one edge (specification section 14).
The targets are mean arrivals at FF counted from the ``gclk`` pin, with R the mean arrival at the top's registers. The
routed top P17 gives the arrivals below (flat timing, run X32, and the ECO's extraction, run P17).

==========================================  ===============  ==============================
Sinks                                       Target at FF     P17, routed, at FF
==========================================  ===============  ==============================
top registers, link registers included      R                461.5 ps (799.1 ps at SS)
tile registers (mean of each tile)          R                446.1 to 468.6 ps
bank macro clock pins                       R - 70 ps        lead 54.8 to 70.3 ps
link port registers                         R +/- 47.15 ps   10.9 ps before to 7.9 ps after R
==========================================  ===============  ==============================

At SS the link port registers lie from 19.8 ps before to 12.5 ps after R (P17), and sign-off finds them within 47.15 ps
of R at SS, TT and FF (run S19). The ECO stage on the routed top pads the link subtree's leaves to put them there
(specification section 14).

The link budgets of the interface description (380 ps and 470 ps) count from R, not from the ``gclk`` pin (design review
C12). A chip clock tree that is balanced at the block's ``gclk`` pin must therefore count an insertion delay of R behind
that pin, so that the neighbours' link registers and the block's are clocked together. Sign-off holds every link
register within 47.15 ps (5% of the period) of R at each corner. ``tck`` needs no balancing with ``gclk``, because the
TAP pins are timed against ``tck``'s own mean arrival.

4. Reset
========

``rst_n`` resets the gclk domain and ``trst_n`` the TAP. Both are active low, asserted asynchronously and released
through synchronizers, and either can be used without the other (specification sections 2.2 and 2.3). The gclk domain
behaves at its ports as listed below.

==================================  ===================================================================================
Event                               Behaviour
==================================  ===================================================================================
``rst_n`` falls                     ``prim_ready`` and ``tag_valid`` fall at once, without a clock edge
``rst_n`` low for any time          the internal reset lasts at least 16 gclk cycles after ``rst_n`` rises
edge 23 after ``rst_n`` rises       ``prim_ready`` rises, and a packet offered in the next cycle is taken at edge 24
rise inside the sampling window     each event moves one edge later
==================================  ===================================================================================

``gclk`` must run through the reset, because the tiles and the shared units clear synchronously. All slots are IDLE
after it, so the first packet must be a cleared BEGIN. Packets taken before the reset are lost. A resolve that the reset
cuts off ends without the beat that carries the last flag, and the dispatcher must discard its partial beats. The BIST
fail map and the TAP keep their contents.

Before the first reset the gclk domain has no defined state, and ``prim_ready``, ``tag_valid`` and the other outputs are
undefined until the reset synchronizer has taken ``rst_n``. This happens when ``rst_n`` is asserted, and at the latest
at the first gclk edge with ``rst_n`` low. The tiles are cleared at the fourth gclk edge after that, and the shared
units at the fifth. ``rst_n`` must therefore be asserted at power-up with ``gclk`` running, and the neighbours must
ignore both links until it has been. The link inputs are ignored until the first reset ends.

``trst_n`` should be asserted at power-up as well, because it alone clears the BIST start level and the TAP's copies of
``done`` and the fail map. At power-up, ``trst_n`` rises only after ``rst_n`` has been asserted with ``gclk`` running
for eight cycles. Otherwise the TAP can copy the undefined ``done`` and fail map of the gclk domain, and BIST_STATUS
then reads an undefined result until the next copy. The release of the TAP's reset is timed in specification section
2.3. The gclk domain keeps running through it.

5. Power
========

5.1 Peak power
--------------

The grid is sized for the peak workload of specification section 16.1, in which every tile tests and writes every cycle
and the resolve streams at the same time. Power is taken at the typical corner and 0.7 V, with each SRAM counted at 1.5
mW. The figures are listed below.

==================================================  ============================================  ==================
Figure                                              Value                                         Run
==================================================  ============================================  ==================
one tile at peak                                    8.16 mW                                       S8 on T11
block at peak (top logic, eight tiles, 40 SRAMs)    141.6 mW                                      S19 on P17
block at 1.25 x peak                                176.9 mW, 253 mA a rail                       from S19
block at peak, the mended RTL's top and tile        129.925 mW                                    S37 on P25
==================================================  ============================================  ==================

The kit's SRAM Liberty puts about 5.8 mW on each macro at 1.06 GHz. The block's analysis reads a view of it with the
power tables set to zero and adds 1.5 mW per macro (specification section 12). A chip-level analysis must do the same,
or it counts 233 mW for the macros instead of 60 mW.

5.2 Bumps
---------

The bumps stand on a 50 um area array of 16 um pads centred on the die. Bump (i, j), with i from 0 to 4 and j from 0 to
12, is at (22.4 + 50i, 14.2 + 50j) um from the south-west corner and is VDD where i + j is even. This gives 33 VDD and
32 VSS bumps, and same-rail bumps are 70.7 um apart. Each pad feeds the M9 straps of its rail beneath it, at 651 VDD and
630 VSS points in all (run S6). The bump currents are listed below.

==================================================  ========  =====================  ========
Basis                                               Per rail  Per bump               Run
==================================================  ========  =====================  ========
grid sizing, 437.5 mW (1.25 x the 350 mW estimate)  625 mA    19 mA (VDD mean)       P2
measured peak x 1.25, 176.9 mW                      253 mA    7.7 mA (VDD mean)      from S19
measured peak x 1.25, 162.0 mW (release 1.1)        231.5 mA  7.01 mA (VDD mean)     S30, X46
most loaded VDD bump, 1.25 x peak (release 1.1)     -         9.92 mA, bump (2, 4)   S30, X46
most loaded VSS bump, 1.25 x peak (release 1.1)     -         9.95 mA, bump (1, 4)   S30, X46
measured peak x 1.25, 162.4 mW (P25)                232.0 mA  7.03 mA (VDD mean)     S37, X57
most loaded VDD bump, 1.25 x peak (P25)             -         9.89 mA, bump (2, 4)   S37, X57
most loaded VSS bump, 1.25 x peak (P25)             -         10.02 mA, bump (1, 4)  S37, X57
==================================================  ========  =====================  ========

``make bump-currents`` reads the top's sign-off drop analysis at peak: each bump gives the current of the wires that
leave the source pins on its feed points, scaled by 1.25. In X46, on S30's tables, the bumps of each rail gave 231.5 mA
in all, which is the run's 129.615 mW at 0.7 V times 1.25, so no current is lost or counted twice (X45 on S29's: 231.4
mA and the same largest bumps). The 32 VSS bumps carry 7.23 mA on the mean.

5.3 Static drop
---------------

The limit is 3% per rail at 1.25 times peak, counted from the bumps to the cells, and the two levels share it as in
specification section 16.2. Drop in the package and ahead of the bumps is outside this budget. The shares and the worse
rail's measured drop are listed below.

================================================  ===============  ==========================  ============
Level                                             Share            Measured, 1.25 x peak       Run
================================================  ===============  ==========================  ============
tile, pins to cells                               1.0%             0.60% (tile T17)            S27, X41
top, bumps to tile pins and spine cells           1.875%           0.78% (top P25)             S37, X57
tile M6 between the top's M7 landings             0.125%           not analysed                -
both levels combined                              3.0%             0.93%                       X57
================================================  ===============  ==========================  ============

The top's and the combined figures are those of the top rebuilt with the mended RTL (release 1.1's top P22 read the
same, X46); release 1.0's were 0.79% (tile T12, S9 and X10), 0.78% (top P17, S19 and X33) and 1.20% combined (X33). The
combined figure stacks the tile's drop on the top's worst drop at each tile's supply pins. The tile on its 58% core
first read 1.04% (VDD) and 1.06% (VSS) at peak in run S8, because its last M5 strap pair ended 5 um short of the port
edge; the M5 straps now span the core, and the signed-off tile T12 reads 0.61% and 0.64% at peak (S9). ``make
ir-maps-top`` draws the maps of both rails for the top and for both levels combined (runs X29 on P16 and X33 on P17,
with the same figures).

6. Test
=======

6.1 Scan
--------

The block has 72 scan chains (``scan_in[71:0]``, ``scan_out[71:0]``), shifted at 100 MHz with ``scan_en`` and
``scan_mode`` high and ``rst_n`` held high. ``scan_mode`` holds every clock gate open. The TAP flops and the first stage
of each synchronizer are kept off the chains. Run X33 shifted a random stream through all 72 chains of the routed top
P17 with the routed tile T12 in every tile, and each chain returned it. On the release run's P18 and T13, each chain
also shifted exactly the number of flops that the flow stitched into it (run X39), and so did each chain of the top
P25 with the tile T20 (run X57). The chains are listed below.

==============  ===========================  ==================  ============
Chains          Flops of                     Length              Run
==============  ===========================  ==================  ============
8t + c          chain c of tile t            577 or 578 flops    X57
64 to 71        the top's own logic          608 to 610 flops    X57
==============  ===========================  ==================  ============

One load therefore takes 610 shifts, 6.10 us at 100 MHz.

``scan_en`` and ``scan_mode`` are static in every sign-off mode (section 7). They are 0 in func and mbist and 1 in
shift, and no path from them is timed at 1.06 GHz. The tester must change ``scan_en`` only while ``gclk`` runs at the
shift rate or is stopped, and allow one 10 ns period before the next edge. A capture cycle, with ``scan_en`` low and
``scan_mode`` high, is not one of the signed-off modes. On the top each pin drives a buffer tree of its own, built
after placement (273 and 30 buffers in P14) and repaired with the rest of the logic.

6.2 TAP and memory BIST
-----------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, whose reset instruction is IDCODE. Its instructions are
listed below. The bit fields and their reset values are given in the interface description, section 3 (TAP registers).

=========  ==============  ======  ==============================================================
IR         Instruction     Bits    Register
=========  ==============  ======  ==============================================================
4'b0001    IDCODE          32      32'h0485_3001
4'b1000    BIST_CTRL       1       start level, written and read back
4'b1001    BIST_STATUS     41      [0] done, [40:1] fail map, bit 5t + k + 1 for macro k of tile t
4'b1010    ERROR_STATUS    5       the five sticky error flags of the link
others     BYPASS          1       captures 0
=========  ==============  ======  ==============================================================

A memory BIST run tests all 40 macros with March C- at 1.06 GHz in mbist mode. It is started by writing 0 and then 1 to
BIST_CTRL, because only a rising start level starts a run. From the start until ``done``, ``prim_ready`` is held low.
The run first lets closed slots resolve and the tiles drain, then takes about 384 cycles of March C-. BIST_STATUS is
polled until bit 0 reads 1, and the fail map is then valid. The run ends with every slot IDLE and every block map clear,
so the setup unit must open slots with a cleared BEGIN afterwards. The order of a run against resets and traffic is
given in the interface description, sections 5.5 and 5.6.

``make mbist-sim`` runs the BIST on the final netlists of both levels, started and read through the TAP pins alone. It
reads no delays, so it shows function at the BIST's clock rates, not timing. Its three cases passed on the final top
P25 with the tile T20 in every tile (run X57), as listed below.

==================  =========================================================================  ===============
Case                Checks                                                                     Result
==================  =========================================================================  ===============
pass                IDCODE, then a run without faults reads done 1 and an empty fail map       11 of 11 pass
fault               bit 0 of tile 5's first tag macro stuck at 1 sets its fail-map bit alone   11 of 11 pass
reset_after_done    ``rst_n`` in each of the four windows of interface section 5.6             34 of 34 pass
==================  =========================================================================  ===============

Every run that reached ``done`` held ``prim_ready`` low for 397 gclk cycles on the idle block (396 on P10c). ``make
mbist-sim-test`` ties one macro's write enable low in a copy of the netlist, and the simulation then fails as it must.

7. Timing modes
===============

The top is signed off in three modes and the tile in two, each from one constraint file per level. What each mode times
is listed below.

=========  ==========  ==============  =================================================================  ===========
Mode       gclk        scan_en,        Timed                                                              Levels
                       scan_mode
=========  ==========  ==============  =================================================================  ===========
func       943 ps      0, 0            every register and macro path at speed, the links against their    top, tile
                                       budgets from R, the crossings to ``tck`` bounded to one gclk
                                       period, and ``rst_n`` and ``trst_n`` bounded to 943 ps
shift      10 ns       1, 1            the shift paths of every chain with the clock gates open, the      top, tile
                                       links at their functional budgets
mbist      943 ps      0, 0            the same constraints as func, which cover the BIST command,        top
                                       multiplexer and compare paths at speed
flow       943 ps      free            used only inside the implementation flow, so that repair also      top, tile
                                       sees the shift paths, with clock slew held to 50 ps on the top.
                                       It is never signed off or handed off.
=========  ==========  ==============  =================================================================  ===========

Inputs are timed with a BUFx2 driver, and outputs with 4 fF of load (10 fF on the tag link). The kit's clock gates carry
a falling clock arc that is conditional on their enables. Once ``scan_mode`` holds a gate open, OpenSTA drops the gate's
unconditional arc, and no rising edge reaches the registers behind it in shift. The hand-off's timing read-back reads a
copy of the sequential Liberty without that condition, and a chip team that times shift with OpenSTA must do the same.

8. Known limits
===============

The top P25, built from the mended RTL, passes every sign-off check but the command's well-tap item (run S37), as
did the tops of releases 1.0 and 1.1 (S22, S33), and it passes flat timing across both levels (run X57). The limits
below stand open, each with the run that measured it.

.. list-table::
   :header-rows: 1
   :widths: 52 32 16

   * - Limit
     - Figure
     - Run
   * - One broadcast register lies close to the port-skew limit at every corner.
     - 45.7 ps at FF against 47.15 ps
     - S37
   * - The sign-off well check counts taps by the top's cell master and misses the tiles' taps. A layer check on the GDS
       finds every n-well tapped. A chip check that counts taps by master must accept both tap cells.
     - 1,920 n-wells counted without a tap, 0 of 5,308 in the layer check
     - S19, S22, ``make wells-top`` (X33, X37)
   * - The tile's Liberty carries one early derate for all of its outputs (section 1.1). It is pessimistic for most
       outputs, and covers the table's loads up to 23 fF by its rule. The routed top loads tile outputs up to 33.3 fF,
       where the ratio still lies above the factor.
     - factor 0.8555 (SS), 0.8531 (FF); ratios 0.889 to 0.986 at 2.88 fF
     - X31, P17
   * - Release 1.0's hand-off SDC applied the smallest of the corners' early derates on the tile to every corner, so
       the top's hold at FF read slightly pessimistic from the views. Release 1.1 gives each corner its own fragment,
       whose read-back has not run yet, because it needs release 1.1's routed top and its sign-off run.
     - 0.848 in place of 0.8531 at FF; hold +6.7 ps against +7.8 ps in sign-off (1.0)
     - X38, S22
