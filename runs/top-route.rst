=======================
Top through to routing
=======================

Run P10 takes the top from synthesis to GDS on the views of the tile as rebuilt in run T10 (figures equal to T9's). It
differs from P8 in four ways: the die is 244.8 x 628.4 um, sized for the T9 tile (P8 used 250 x 650 um); the banks keep
one BIST command register each (design review I6); the link ports' early registers get a clock buffer of their own after
the tree; and timing is repaired again at global route. Run P9 went ahead of it on views that the tile had not finished,
to try the clock tree.

1. Views of an unfinished tile (P9)
===================================

Views written from the tile's global placement have no clock tree, so the whole of gclk's fanout hangs on the clock pin
in the timing model. P9's first tree failed in hold repair on them:

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8934 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
       final |    1202 |    8934 |   0 |  +0.9% | -2692.838 | -7169937.000 | g_tile[4].u_tile/scan_in[7]

Views from the tile's clock tree (``4_cts``) gave a normal tree: after it and repair, setup was -60.4 ps at SS, all at the
resolve's registers behind ``tag_ready``, which arrives 470 ps into the cycle. Those registers were clocked about 30 ps
before the mean arrival that the link budgets count from, and sign-off holds every register on a port path within 5% of
the period (47 ps) of that mean at every corner. Read on the placed tree with the clock wires on M5, as the tree builder
sees them, the port registers lay between -28 and +28 ps of the mean at SS and between -15 and +38 ps at FF. The late
ones are the decoder's pin entries, whose leaf buffers carry long wires. A leaf buffer of their own, fed from the same
parent net, made them later, not earlier (+36 ps at SS), because the parent net's wire then runs to the sinks' centre;
only the buffer behind the early registers was kept (``top_port_skew.tcl``). P9 was stopped after that.

2. Clock tree and global route (P10)
====================================

The tree builder built the register tree from the port as before, and the trunk then hung the tiles and the macros on the
spine. ``top_port_skew.tcl`` found 811 registers on the link ports and moved the early ones behind 13 buffers:

::

    [INFO FLW-0150] 811 port registers on the link ports.
    [INFO FLW-0151] Before: port registers at slow from -33.3 to +31.3 ps of the mean
    [INFO FLW-0151] Before: port registers at fast from -18.6 to +41.7 ps of the mean
    [INFO FLW-0152] Inserted 13 port skew buffers.
    [INFO FLW-0151] After: port registers at slow from -10.2 to +29.5 ps of the mean
    [INFO FLW-0151] After: port registers at fast from +1.8 to +40.8 ps of the mean

The repair at global route took setup from -64.2 ps to 0.0 ps on the global route's parasitics, and hold repair then
closed hold with 119 more buffers:

::

       0* |  0 |   0 |  0 | 0 | 0 | +0.0% | -64.210 | -17439.2 | -5716.7 | 497 | u_resolve.return_tags\[36\]$_SDFF_PN0_/D
    final | 34 | 103 |  9 | 1 | 4 | -0.0% |   0.003 | -16630.2 |     0.0 |   0 | g_bank\[1\].u_bank.bk_rd_valid$_DFFE_PP_/D

The report after the stage reads the SDC again, so its link budgets count from the mean arrival on the global route's
wires, where the repair counted from the register chosen after the tree. It reads -25.7 ps at the decoder's pin entries.

=====================================  ===================  ===================  ===================
Figure                                 P10 placement        P10 tree, repaired   P10 global route
=====================================  ===================  ===================  ===================
setup WNS / TNS, slow (ps)             +0.9 / 0             -6.7 / -156          -25.7 / -1,699
setup WNS, fast (ps)                   +175.8               +164.5               +146.7
hold WNS, slow / fast (ps)             +44.6 / -43.9 (ideal) +13.3 / -2.3        +18.5 / +15.0
FF latency of registers (ps)           -                    324 to 414           334 to 439
FF latency of tile clock pins (ps)     -                    329 to 349           326 to 348
FF latency of macro clock pins (ps)    -                    327 to 363           334 to 369
hold buffers                           -                    4,660                5,667
global route overflow                  -                    -                    0 (864,809 um)
=====================================  ===================  ===================  ===================

3. Detailed route and finish (P10c)
===================================

The router needed seven passes and 67 minutes on eight threads (peak 31 GB), and ended clean. The finish stage wrote the
GDS with the tile's GDS merged in.

::

    [INFO DRT-0199]   Number of violations = 15499.   (pass 0)
    [INFO DRT-0199]   Number of violations = 1540.    (pass 1)
    [INFO DRT-0199]   Number of violations = 32.      (pass 3)
    [INFO DRT-0199]   Number of violations = 0.       (pass 6)

On the extracted wires the top misses setup by 118.8 ps at SS, on the broadcast into tile 7 in the top row, and hold by
43 ps at SS on one tile scan input (run S5, section 5). At global route the broadcast paths met timing, so the extracted
wires are slower than the global route's estimate on the spine's longest nets; the cause was not analysed further.

4. Timing ECO on the routed top
===============================

``flow/scripts/top_eco.tcl`` reads the router's result, extracts it, puts three BUFx4 ahead of each of the eight bank
buffers (43 ps at FF, for the macro clock lead, section 6), repairs setup and hold with the placed cells held, destroys
the wires of the nets whose pins changed, and routes them again. Its first run (P10d) repaired setup from -122.1 ps to
+0.02 ps on the extracted wires and changed 792 cells, but the router then took up every net of the top, because the
database keeps every net's guides from global route: it stood at 640,866 violations after eight minutes of its first pass
and was stopped. A second try (P10e) cleared the guides of the untouched nets before the router, which left 30,279
guides of 373,491, and mended the four hold endpoints that repair left with a BUFx2 each; the router stood at 642,185
violations at 30% of its first pass all the same, and was stopped when the machine ran short of memory. Why the router
takes up the untouched nets' wires was not found. ``top-final`` does not run the stage; ``top-final-eco`` does.

::

    top_eco: before slow setup WNS  -118.8 ps, TNS  -11432.1 ps, hold WNS   -52.2 ps
    top_eco: before fast setup WNS   172.1 ps, TNS       0.0 ps, hold WNS    -3.9 ps
        final |  0 | 493 |  0 |  0 | 1 | +0.0% |  0.015 | 0.0 | 0.0 | 0 | g_tile\[7\].u_tile/bc_data[82]
    top_eco: repair changed 792 cells; wires of 1150 of 1492 touched nets destroyed
        Completing 30% with 640866 violations.

5. Sign-off of the routed top (S5, S6)
======================================

Run S5 is the full ``signoff run signoff/hsr_top.toml`` on P10c. The lines below are its failures, shortened.

::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 14 constant outputs not listed under [[allow]] what = "constant_output": tag_data[146], ...
            fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": prim_data[324], ...
    FAIL  crossings    9 of 10 items passed
            fail synchroniser/u_tap.start_level*: ... logic between stage 1 (u_mbist.u_start_sync.meta) and
                 u_mbist.u_start_sync.q takes u_reset_ctrl.core_rst_n (a clear or an enable goes under gated_by)
    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 4583 pins over; worst g_bank[6].u_bank.block_map[37]$_SDFF_PP0_/SE 215.9 ns (at most 0.32)
    FAIL  slack        64 of 72 items passed
            fail setup/func/SS: -0.11881 ns (at least 0), u_broadcast.bc_data[131]$_DFF_P_/QN to g_tile[7].u_tile/bc_data[131];
                 340 of 19087 endpoints miss, by 11.37 ns in all
            fail hold/func/SS: -0.043139 ns (at least 0), scan_in[4] to g_tile[0].u_tile/scan_in[4]; 1 of 19081 endpoints miss
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=reset: fails from seed2, seed3: %Error: hsr_tile.sv:249: Assertion failed in hsr_tb.dut.u_g_tile[1].u_tile
    ERROR ir           0 of 2 items passed
            error drop/VDD: power.sources: ['M9', 18.614, 623.0] lies on no wire of VDD
    FAIL  clocks       15 of 24 items passed
            fail port_skew/func/FF/gclk: 0.068723 ns (at most 0.04715), u_decoder.g_entry[1].packet[95]$_DFFE_PP_/CLK at 0.3969,
                 mean 0.3282; 242 of 829 port registers over
            fail slew/func/TT: 127.45 ps (at most 60), u_tap_reset_sync.meta$_DFF_PN0_/CLK; 10 of 4651 pins over
    FAIL  lvs          6 of 7 items passed
            fail wells: 1936 n-wells reach no tap (fill every row): 208.458,355.65 um, ...

It ended ``SIGNOFF FAIL hsr_top (not signed off): 21 passed; failed: gatesim, structure, crossings, ir, lvs, slack,
clocks, electrical, record``. DRC passed (3,402 s), as did routing, equivalence, bench (64 depth tests per clock),
coverage, mutants, power (138.7 mW at peak, typical corner, with the SRAMs at 1.5 mW each) and the layers. The record
check asks for a ``--record`` run, which waits for a run whose other checks pass.

Three of these were faults of the configuration and its generator, fixed after S5 and checked by run S6 (``--only
structure,crossings,ir``): the link bits that the specification defines as reserved or always 0 are now listed under
``[[allow]]`` with the section that defines them; the start-level synchroniser's clear, the gclk domain's own synchronous
reset, is named under ``gated_by``; and the bump generator placed the top row of bumps at y = 625 um, whose feed points
overhung the M9 straps' ends on the 628.4 um die, so the bump grid is now centred on the die (5 x 13 bumps from 22.4 and
14.2 um) and feed points stay on the straps.

::

    PASS  structure    7 of 7 items passed, 46 s
    PASS  crossings    10 of 10 items passed, 68 s
    PASS  ir           2 of 2 items passed, 1140 s
            note: static, with ideal supplies: VDD at the 651 points of power.sources; VSS at the 630 points of power.sources
    figures: ir_drop_pct=0.6076, ir_drop_mv=4.253

The rest stand open in ``signoff/pending``:

* setup on the broadcast into tile 7 (-118.8 ps at SS) and hold on one tile scan input (-43.1 ps at SS, 125.7 ps of hold
  time at the tile's pin in its view), which the ECO stage is for;
* the decoder's pin entries, up to 68.7 ps after the mean arrival at FF against 47.2 ps; the tree's estimate at the clock
  tree stage put them at +41 ps;
* the scan enable's slew: the top's SDC holds ``scan_en`` constant in every mode, so the flow never buffers the net that
  scan stitching adds; the tile's SDC has a flow mode with ``scan_en`` free for this reason;
* the TAP reset synchroniser's clock slew (127 ps at TT on ten pins);
* gate-level simulation, whose seeds 2 and 3 start registers at random values: the tile's read-to-write-back assertion
  fires at time 0, before reset reaches the tile; seed 1 passes every run;
* the well-tap check's 1,936 n-wells without a tap; the five it lists lie at x = 208.5 um, y = 355 to 368 um, inside
  tile 5 (MY, row 2), where the top's database has no row or cell, and the tile passes the same check on the same GDS in
  its own runs; the cause was not analysed.

6. Own checks on the routed levels (X1, X2)
===========================================

``make scan-top`` (X1) shifted a random stream through all 72 chains of the routed top with the routed tile's netlist
below it: 64 tile chains of 577 or 578 flops and the top's eight of 563 to 566, ``SCAN PASS: all 72 chains shift``.

``make flat-timing`` (X2) read both levels' netlists and SPEFs, the tile's on each of its eight instances, one mode and
corner a session (six sessions, 386 to 472 s each). It fails:

::

    Mode   Corner  Setup WNS     Setup TNS  Hold WNS  Macro hold      Lead, pins   Lead, strobes
    func   slow       -154.8     -102961.3     -21.3        29.3  165.6 to 193.2  158.4 to 184.9
    func   fast        247.4           0.0      -4.3         9.3  101.9 to 124.8  100.7 to 122.6
    shift  slow        729.0           0.0     -16.6        29.3  158.7 to 186.3  158.4 to 184.9
    shift  fast        844.0           0.0      -4.3         9.3  101.9 to 124.8  100.7 to 122.6

The setup miss is the broadcast into tile 7 again, 36 ps worse than the top's own run reads it with the tile's view. The
hold misses run into the tile's queue and hazard registers, which the top's run reads through the view and finds met: the
view and the flat netlist differ by up to 21 ps there. The macro clock lead is 101.9 to 124.8 ps at FF against 70 +/- 20
ps, because the trunk clocks the macros at about the time of the tile clock pins and the tile's own tree adds about
126 ps; the ECO stage's three buffers ahead of each bank buffer (43 ps at FF) would bring it to about 59 to 82 ps. The
flat run also flags 2,176 top drivers without full parasitics in the top's SPEF (the first is ``prim_data[324]``, an
unread link input), which it counts as a fault; these were not examined one by one.

``make ir-maps-top`` (X3) drew the top's maps from S6's pin voltages and the combined maps, each tile's own drop from S2
stacked on the top's worst drop at that tile's supply pins, all at 1.25 times the peak workload's power:

::

    hsr_top   VDD: worst drop 5.12 mV (0.731%) at 1.25 x, within the 1.875% share; 272305 pins
    hsr_top   VSS: worst drop 5.32 mV (0.759%) at 1.25 x, within the 1.875% share; 272305 pins
    combined  VDD: worst drop 7.74 mV (1.106%) at 1.25 x, within the 3.0% share; 880121 pins
    combined  VSS: worst drop 8.27 mV (1.181%) at 1.25 x, within the 3.0% share; 880121 pins

The SRAMs count with the specification's 1.5 mW each on a model with no power of its own, so these figures are
estimates.
