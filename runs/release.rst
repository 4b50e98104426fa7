=========================
Release 1.0 (R1)
=========================

1. Run
======

R1 ran ``make signoff SIGNOFF_ARGS=--release`` once in a clean clone of commit b56c9d0, with an empty build folder and
the thread counts of the committed makefiles (tile flow 6, top flow 8, sign-off runs ``-j 6``). Both sign-off runs inside
it were therefore the release runs, ``signoff run --release`` at each level, with the command's version 1.6d. The top's
release run fails on the wells item, as expected while that item stands open, and ``make`` stopped after the phase that
ran it; ``make ir-maps-top``, the last step of the target, was run next in the same clone. The parts of R1 have run
names of their own.

=====  ====================================================================  ============  ========
Run    Part                                                                  Start (UTC)   Wall
=====  ====================================================================  ============  ========
T13    tile flow, RTL to GDS and timing views                                15:36         59 min
S21    tile sign-off, ``--release``                                          16:35         17 min
P18    top flow, RTL to GDS with the ECO stage, early IR run, tile slews     16:35         4 h 9 min
S22    top sign-off, ``--release``                                           20:44         51 min
X37    tile checks (scan, IR maps, floorplan), after S21                     16:52         -
X37    top checks (scan, capture, BIST, flat timing, wells, assertion)       20:44         46 min
=====  ====================================================================  ============  ========

``make signoff`` took 5 h 59 min, against the estimate of five and a quarter hours, and ``make ir-maps-top`` 9 s more.
The top's detailed route took 68 min at 8 threads, where P14's took 41 min at 12.

2. Verdicts
===========

The tile's release run passes and the top's fails on the one item in the pending list:

::

    SIGNOFF PASS hsr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL hsr_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

The top's one failing item is the wells item of lvs, which counts 1,920 n-wells without a tap, as in S19 and S20.
Without ``--release`` the same result reads SIGNOFF OPEN, since the item is in the pending list (S19).

3. Against the built levels
===========================

T13 is identical to T12: the final netlist and DEF, the three timing views and the abstract are the same files, and the
GDS differs only in the dates of its records. The views' early-derate fragments differ by the role check of b56c9d0
alone (section 18 of the top closure record).

P18 repeats P17's stages. Its ECO stage printed the same lines as P17's, step by step, and the final netlist and SDC are
the same files. The routed DEF differs from P17's on four nets (``_03407_``, ``_13115_``, ``clk_link_feed_net`` and
one leaf net of the resolve entries' clock), because P17's ECO routed at 12 threads and P18's at 8, and the router's
result depends on the thread count. The tile's sign-off views, written from the top's own transitions, differ from
those of P17 in the last digits of 10 of the 3,576 table rows in each view.

4. Figures
==========

The README's figures come from S9, S19 and X32 to X33 on T12 and P17. The table compares them with R1.

Every figure below is the same in R1 as in the earlier runs, to the precision that the earlier record gives. The top's
sign-off figures that differ at all (power, wire length and capacitance, vias, clock arrival, port skew, and the stock
drc markers that are not judged) differ by less than one part in ten thousand.

=============================================  ===========================  ==================  ================
Figure                                         Earlier run                  Earlier             R1
=============================================  ===========================  ==================  ================
tile setup at SS, hold                         S9                           +40.3, +4.9 ps      +40.3, +4.9 ps
tile utilisation, die                          S9                           58.3%, 8,822.6 um2  58.3%, 8,822.6 um2
tile power at peak                             S9                           8.16 mW             8.16 mW
tile IR at 1.25 x peak, VDD and VSS            S9                           0.77%, 0.79%        0.768%, 0.794%
tile scan shift, 8 chains                      S9                           pass                pass
top setup at SS, TT, FF                        S19                          +0.6, +155.9,       +0.6, +155.9,
                                                                            +209.8 ps           +209.8 ps
top hold at SS, TT, FF                         S19                          +7.6, +11.2, +7.8   +7.6, +11.2, +7.8
top die                                        S19                          153,832 um2         153,832 um2
top power at peak                              S19                          141.55 mW           141.55 mW
top IR at 1.25 x peak, VDD and VSS             X33                          0.672%, 0.776%      0.672%, 0.776%
combined IR at 1.25 x peak, VDD and VSS        X33                          1.104%, 1.197%      1.104%, 1.197%
flat setup at SS, hold at SS and FF            X32                          +0.6, +7.6, +4.9    +0.6, +7.6, +4.9
macro clock lead at FF, at the pins            X32                          54.8 to 70.3 ps     54.8 to 70.3 ps
scan shift, 72 chains                          X33                          pass                pass
scan capture, 41,837 cells                     X33                          0 mismatches        0 mismatches
March C- from the TAP, three cases             X33                          pass                pass
n-wells without a tap (layer check)            X33                          0 of 5,308          0 of 5,308
=============================================  ===========================  ==================  ================

Flat timing in R1 (``make flat-timing``, slack and lead in ps):

::

    Mode   Corner  Setup WNS     Setup TNS  Hold WNS  Macro hold      Lead, pins   Lead, strobes
    func   slow          0.6           0.0       7.6        72.3    71.0 to 92.7    65.2 to 86.8
    func   fast        303.9           0.0       4.9        32.9    54.8 to 70.3    54.5 to 69.9
    shift  slow        720.4           0.0       7.6        72.3    71.0 to 92.7    65.2 to 86.8
    shift  fast        840.5           0.0       4.9        32.9    54.8 to 70.3    54.5 to 69.9
    mbist  slow          0.6           0.0       7.6        72.3    71.0 to 92.7    65.2 to 86.8
    mbist  fast        303.9           0.0       4.9        32.9    54.8 to 70.3    54.5 to 69.9
    FLAT TIMING PASS

Each bad-input target (``scan-tile-test``, ``check-floorplan-routed-test``, ``scan-top-test``, ``scan-capture-test``,
``mbist-sim-test``, ``wells-test``, ``assert-test``) failed as it must in R1. Flat timing again reports the port path
from ``scan_in[71]`` at -10.3 ps of hold at SS, which the top's own sign-off times and passes, and which flat timing does
not judge.

5. What was not run or stays open
=================================

* The hand-off views (``make handoff``) were not rebuilt from R1. X34 built and read them back on P17 and T12.
* The top's release run fails on the wells item of lvs, whose row (reason starting with ``tool:``) stays in the pending
  list. The layer check stands in for it: 0 of 5,308 n-wells without a tap on P18's GDS.
* At the release bars, only the design's own bench counts towards the mutant figures, and each level's control figure
  is 19 of 20 (the bar is 70%). The tile's survivor is the queue's ``busy`` stuck at 0, which the tile's extra bench
  catches and the top's bench cannot, since ``ev_busy`` reaches only the BIST's idle wait (F3). The top's survivor is
  the walker's ``~active`` held at 0 in its take, which changes nothing, because ``last`` is always 1 while the walker
  is idle (F2, ``function-bench-mutants.rst``). The command did not prove it equivalent in this run, so that rests on
  reasoning.
