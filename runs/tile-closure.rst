=====================================
Tile on the 58% core and its sign-off
=====================================

The locked limits give the tile's die a goal of 8,628 to 8,924 um2, a 2:1 core at 58% utilisation within one point of the
routed cell area at RTL freeze (4,843 um2, run S2), with the 1.08 um ring. T10's die of 8,966.7 um2 lay outside it. The
floorplan now sizes the core from that frozen area rather than from the synthesized area with a growth allowance, and
the floorplan check judges the routed tile's utilisation (cells and taps over the core) against 57 to 59%.

1. Runs
=======

T11 was the tile on the new core, with the read-to-write-back assertion armed by the tile's first reset and the views
written without driving cells and with derated checks. Its sign-off run S8 failed on the drop, and on the bench because
the bench and the top's RTL were changed while the run read them (the BIST-against-launch case and its fix, design review
I9). The bench passed on the same files afterwards (``signoff run --only design,bench``, 15 of 15 items). The drop sat at
the east edge:

::

    fail drop/VDD: 1.039 % (at most 0.8), 7.27 mV at clkbuf_leaf_73_gclk_regs (64.962, 9.45)
    fail drop/VSS: 1.0646 % (at most 0.8), 7.45 mV at clkbuf_leaf_73_gclk_regs (64.962, 9.18)

The port band along the east edge has no M6, and its cells are fed by the M5 straps that cross it. At a 5.4 um pitch
from the core's west edge, T10's 65.34 um core had an M5 pair at x = 66.18 um, within 0.3 um of its east edge. T11's
64.80 um core ended 5 um past the last pair at x = 60.78 um, so the band's cells drew their current through 5 um of M1
and M2 rails. T12 puts thirteen M5 pairs at a 5.328 um pitch from edge to edge, everything else as in T11. Its LEF
abstract is identical to T11's. S9, the full sign-off run on T12, passed:

::

    PASS  ir           2 of 2 items passed
    SIGNOFF PASS hsr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

2. Figures
==========

The table gives the figures of the three sign-off runs of the tile on this floorplan's predecessor and on it.

=========================================  ==================  ==================  ==================
Figure                                     S4 (T10)            S8 (T11)            S9 (T12)
=========================================  ==================  ==================  ==================
Core                                       65.34 x 130.68 um   64.80 x 129.60 um   64.80 x 129.60 um
Die                                        8,966.7 um2         8,822.6 um2         8,822.6 um2
Cell area (sign-off, without taps)         4,843.0 um2         4,853.0 um2         4,853.6 um2
Utilisation, cells and taps over the core  57.2%               58.3%               58.3%
Setup at SS                                +42.1 ps            +42.9 ps            +40.3 ps
Hold                                       +5.3 ps             +2.7 ps             +4.9 ps
Drop at peak, VDD and VSS                  0.62% (S2)          1.04%, 1.06%        0.61%, 0.64%
Power at peak                              8.13 mW             8.16 mW             8.16 mW
Mutants, all and control                   30/30, 20/20        30/30, 20/20        30/30, 20/20
Verdict                                    PASS                FAIL                PASS
=========================================  ==================  ==================  ==================

The utilisation comes from ``make check-floorplan-routed`` (``tile routed utilisation 58.3%``), which is seen to fail
on a copy of the routed tile without 300 um2 of cells (53.7% on T10). Sign-off's own area figure leaves out the 42 um2 of
taps. At 1.25 times the peak the drop is 0.77% (VDD) and 0.79% (VSS) of the tile's 1.0% share.

3. Not checked
==============

The top was placed, its tree built and its global route made with T11's views (run P12), because T12 finished while the
top was being placed. T12's views differ from T11's in a few pin capacitances and check values, and its abstract is the
same. The top's sign-off reads T12's views and GDS.

4. Record
=========

S10 repeated S9 with ``--record`` and passed (``SIGNOFF PASS hsr_tile: 27 passed``); its figures are the tile's rows of
``runs/signoff.csv``.
