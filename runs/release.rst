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

* The hand-off views (``make handoff``) were not rebuilt inside R1. X38 built them afterwards from R1's databases and
  sign-off runs (section 6).
* The top's release run fails on the wells item of lvs, whose row (reason starting with ``tool:``) stays in the pending
  list. The layer check stands in for it: 0 of 5,308 n-wells without a tap on P18's GDS.
* At the release bars, only the design's own bench counts towards the mutant figures, and each level's control figure
  is 19 of 20 (the bar is 70%). The tile's survivor is the queue's ``busy`` stuck at 0, which the tile's extra bench
  catches and the top's bench cannot, since ``ev_busy`` reaches only the BIST's idle wait (F3). The top's survivor is
  the walker's ``~active`` held at 0 in its take, which changes nothing, because ``last`` is always 1 while the walker
  is idle (F2, ``function-bench-mutants.rst``). The command did not prove it equivalent in this run. F4, run after R1,
  proves it from the first reset on (``make formal``).

6. Hand-off views from R1 (X38)
===============================

X38 ran ``make handoff`` on 2026-12-21 on R1's build machine, with the hand-off targets of the change committed as
e7e4b84, on R1's results: P18's and T13's final databases, S22's and S21's parasitics and reports, and T13's timing
views. That change makes the read-back compare the worst hold slack with the sign-off run's figure as well as the setup
slack, with the same limit of 1% of the period (9.43 ps). The views took
7 min to write and read back. Every session passed, and the largest difference was 1.11 ps, as the following table
shows (slack in ps, hand-off against sign-off).

======  =====  ======  ====================  ================
Level   Mode   Corner  Setup                 Hold
======  =====  ======  ====================  ================
top     func   SS      +0.6 / +0.6           +7.6 / +7.6
top     func   TT      +155.7 / +155.9       +11.2 / +11.2
top     func   FF      +210.8 / +209.8       +6.7 / +7.8
top     shift  SS      +720.4 / +720.4       +7.6 / +7.6
top     mbist  SS      +0.6 / +0.6           +7.6 / +7.6
tile    func   SS      +40.3 / +40.3         +24.5 / +24.5
tile    func   TT      +212.8 / +212.6       +12.5 / +12.5
tile    func   FF      +287.0 / +286.8       +4.9 / +4.9
tile    shift  SS      +6,245.8 / +6,246.3   +24.5 / +24.5
======  =====  ======  ====================  ================

The top's hold at FF reads 1.1 ps worse from the hand-off, because its flat SDC applies the smallest of the three
corners' early derates on the tile (0.848, from TT) where sign-off applies the FF factor (0.8531). The worst path in
both starts at tile 4's ``bk_rd_en``, whose clock-to-output reads 185.8 ps in S22, and 185.8 x (1 - 0.848 / 0.8531) is
1.1 ps. Both GDS files are
the ones that S22 and S21 judged, the top holds eight tiles, and both abstracts read back (tile 66.96 x 131.76 um with
898 pins, top 244.8 x 628.4 um with 659 pins).

The tile's timing views are written in one session a corner, so that no view takes another corner's delays. On T13's
sign-off views, the clock-to-output of the 363 output pins (first table entry, rising output) averages 349.0 ps at SS,
259.3 ps at TT and 205.8 ps at FF. A view with the slow corner's delays in place of the fast one's hides hold misses,
and the setup comparison alone did not see it. With T13's SS view read as its FF view, the top's setup at FF was
unchanged (+210.8 ps) while hold fell to -8.3 ps, 16.1 ps from the sign-off figure. ``make handoff-check-test`` now
plants that view among its faults, and failed on every planted fault:

::

    HANDOFF CHECK FAULT: hsr_top func FF: hold slack -0.008323 ns is 16.10 ps from the sign-off figure hold_slack_func_FF_ns = 0.007777 ns
    HANDOFF CHECK FAULT: hsr_top mbist SS: setup slack 0.720388 ns is 719.74 ps from the sign-off figure setup_slack_mbist_SS_ns = 0.000644 ns
    handoff-check-test: the check failed on the damaged views with every planted fault

The views of X38 were written to a folder of their own outside the release clone. Only the hand-off targets ran, not
the flow or the sign-off command. R1's build folder is no longer on disk, so X38's logs are kept only as the excerpts
above, and X38 was not run again on e7e4b84 itself.


7. Repeat on a replaced build machine (T14, S24, X40)
=====================================================

The build machine was replaced after R1, and its build folder went with it. ``make signoff SIGNOFF_ARGS=--release`` was
started again on 2026-12-22 at 00:51 UTC, in a clean clone of 8923486 with an empty build folder and the committed
thread counts. That commit differs from b56c9d0 only in records and in the pending list, which a ``--release`` run does
not read. The tile's phase ran in full:

=====  =================================================================  ============  ==========
Run    Part                                                               Start (UTC)   Wall
=====  =================================================================  ============  ==========
T14    tile flow, RTL to GDS and timing views                             00:51         1 h 33 min
S24    tile sign-off, ``--release``                                       02:24         31 min
X40    the benches of 17cc219 and the scan targets of 5847adf, on T14     02:25         -
=====  =================================================================  ============  ==========

The tile's phase took half as long again as in R1 (T13 59 min, S21 17 min). For its first 30 min the tile flow shared
the machine with the CI run C13, and for the rest with the top's flow, the tile's checks and X40, up to 18 threads on
15 cores.

S24 gives R1's verdict and figures:

::

    SIGNOFF PASS hsr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=======================================  ====================  ====================
Figure                                   S21 on T13            S24 on T14
=======================================  ====================  ====================
setup at SS, hold (worst, at FF)         +40.3, +4.9 ps        +40.3, +4.9 ps
utilisation, die                         58.3%, 8,822.6 um2    58.3%, 8,822.6 um2
cell area                                4,854 um2             4,853.6 um2
power at peak                            8.16 mW               8.16 mW
IR at 1.25 x peak, VDD and VSS           0.768%, 0.794%        0.768%, 0.794%
control mutants, design bench            19 of 20              19 of 20 (95%)
=======================================  ====================  ====================

The tile's checks inside the run (scan shift, its bad case, IR maps, routed floorplan and its bad case) passed as in
R1. T13's files are no longer on disk, so T14 was compared with T13 by these figures alone, not file by file.

X40 ran the changed benches and targets on T14. ``make scan-tile-test`` now runs ``scan-tile`` first; the bench shifted
every chain its stitched length, and each of the three bad cases failed as it must:

::

    SCAN PASS: all 8 chains shift
    SCAN LENGTH PASS: all 8 chains shift their stitched lengths
    chain 3: 578 flops shifted, 999 stitched
    scan-tile-test: the simulation failed on a netlist with a cut chain and on one with a chain fed from its
    neighbour's input, and the length comparison on a changed stitch log

The command's gate-level item on T14 with the shared benches (``signoff run signoff/hsr_tile.toml --only gatesim``):

::

    PASS  gatesim      24 of 24 items passed, 889 s

The top's phase (P19 onward) had not finished when this record was written; section 8 gives where it stood.

8. The top's phase of the repeat (P19), not finished
====================================================

P19, the top's flow in the same ``make signoff``, started at 02:20 once T14's views were written. It stood as follows:

=======================================  ============  =====================================================
Stage                                    Ended (UTC)   Note
=======================================  ============  =====================================================
synthesis, floorplan, placement          02:42
clock tree                               02:56
global route with repair                 03:58         1 h 2 min
detailed route, first pass               04:43         17,176 violations after it
detailed route, first optimisation       05:28         1,744 violations after it; router at 31 GB
=======================================  ============  =====================================================

At 05:37 the router was in its second optimisation pass, 3 h 17 min after the top's start, where R1's whole top flow
took 4 h 9 min. The ECO stage, the finish, the top's sign-off run and its checks had not run, so nothing about the
top is compared with R1 here, and the command's wells item was not tried again on this machine (S23 on P18 is the
last try). The run was stopped there, unfinished; its saved stages up to the global route remain in its build
folder and are redone only where their inputs change.
