=========================
Release 1.1 (R3)
=========================

1. Run
======

R3 ran ``make signoff SIGNOFF_ARGS=--release`` once in a clean clone of commit 1ec8e61 (tag v1.1), with an empty build
folder and the thread counts of the committed makefiles (tile flow 6, top flow 12, sign-off runs ``-j 6``), on
2026-12-23 from 09:39 UTC. Both sign-off runs inside it were the release runs, ``signoff run --release`` at each
level, with the command's version 1.6d. The top's release run fails on the wells item, as in R1, and ``make`` stopped
after the phase that ran it; ``make ir-maps-top power-classes-top bump-currents``, the last step of the target, was
run next in the same clone, and then ``make handoff`` (section 6). The parts of R3 have run names of their own.

=====  ====================================================================  ============  ==========
Run    Part                                                                  Start (UTC)   Wall
=====  ====================================================================  ============  ==========
T19    tile flow, RTL to GDS and timing views                                09:39         46 min
S32    tile sign-off, ``--release``                                          10:25         12 min
X49    tile checks (scan, IR maps, routed floorplan, power classes)          10:37         5 min
P23    top flow, RTL to GDS with the eight-step ECO stage, early IR run,     10:25         3 h 11 min
       tile slews
S33    top sign-off, ``--release``                                           13:37         44 min
X50    top checks (scan, capture, BIST, flat timing, wells, assertion)       13:37         38 min
X50    ``make ir-maps-top power-classes-top bump-currents``                  14:45         1 min
=====  ====================================================================  ============  ==========

``make signoff`` took 4 h 42 min (``/usr/bin/time``: 4:41:47, largest process 35.2 GB), against the estimate of about
6 h: the top's detailed route took 30 min at 12 threads (peak 33.8 GB, ORFS's own log), and the eight-step ECO stage
1 h 50 min (11:33 to 13:23) with its four routes. P23 is the first run of the committed eight-step stage from the
router's result to the end.

2. Verdicts
===========

::

    SIGNOFF PASS hsr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL hsr_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

The top's one failing item is the wells item of lvs, which counts 1,904 n-wells without a tap, as in S28 to S31; it
is the pending row whose reason starts with ``tool:``, tried again here with the command's version 1.6d. Every other
item of the top passes at the release bars, the levels item included (S32's PASS). The project's layer check stands in
for the wells item: 0 of 5,292 n-wells without a tap on P23's GDS (X50).

3. Against the built levels
===========================

T19 is identical to T17: the final database, netlist, DEF and SDC and every file of the timing views (the three
Liberty views, the abstract, the early-derate and clock fragments written before the top) are the same files, byte
for byte. The sign-off views, written from the routed top's own transitions at the tile pins, differ from those built
on P22 in the slow and fast Liberty views and their early-derate fragments and in the slow clock fragment, since P23's
transitions are not P22's; the abstract and the typical views are the same. S32 gives S27's
figures, but for the mutant control figure, which counts only the design's own bench at the release bars (19 of 20,
as in R1).

P23 ran the committed eight-step ECO stage, P22 the twelve-step stage of 21417d7 and f7fe705 on P21d, so the two
differ in their last steps. P23's steps, as its logs print them (slack at SS unless named, from the flow's own
extraction):

::

    step 1  (5_4)   before: setup -10.5 ps, hold -49.7 ps; 97 cells swapped, setup +3.3 ps
    step 2  (5_5)   link-subtree pads (26 leaves with none, 27 with one), one own leaf; 28 new cells, route 0 violations
    step 3  (5_6)   slew and hold: 798 new cells, hold +8.0 ps (SS) / +8.5 ps (FF); every net routed again, 0 violations
    step 4  (5_7)   75 failing endpoints, 421 cells swapped, setup +6.3 ps
    step 5  (5_8)   40 clock nets split by driver clones (worst clock pin 86.7 ps at SS before), the 107-load net
                    net24560 split in 5 groups, the bank-0 leaf of resolve_tags left to the next pass (a clone on its
                    path), one pad at the tap of tiles 4 and 5 (305.6 ps against 315.3 ps at FF); 126 new cells,
                    hold +8.7 / +8.0 ps; route 0 violations
    step 6  (5_9)   1 failing endpoint, 10 cells swapped, setup +18.3 ps
    step 7  (5_10)  one clock net split (56.6 ps); one pad on the bank-0 leaf (53.2 ps early at SS); 31 new cells,
                    hold +8.0 / +8.5 ps; route 0 violations
    step 8  (5_11)  no swap; setup +17.6 ps, hold +7.1 / +7.5 ps

P23 has 54,668 standard cells (taps included, fill excluded), 327 of them SLVT (0.6%), against P22's 54,676 and 336.
Its sign-off figures lie within 7.1 ps of P22's (S30) in slack, and within 0.01 mW in power:

=======================================  ====================  ====================
Figure                                   S30 on P22            S33 on P23
=======================================  ====================  ====================
setup at SS, TT, FF                      +3.3, +122.9,         +10.3, +128.4,
                                         +180.4 ps             +181.6 ps
hold at SS, TT, FF                       +9.0, +18.0, +9.8 ps  +7.1, +15.6, +9.8 ps
clock-pin slew at TT                     53.0 ps               52.2 ps
port skew at SS, TT, FF                  33.9, 26.6, 38.0 ps   33.9, 25.8, 37.3 ps
Liberty slew, worst, at SS and FF        286.5, 251.2 ps       287.8, 249.6 ps
mean register clock arrival at SS        787.0 ps              787.5 ps
power at peak                            129.615 mW            129.609 mW
clock network (clock_power_mw)           5.735 mW              5.737 mW
cell area                                4,763.4 um2           4,762.3 um2
=======================================  ====================  ====================

The routed top of P23 is drawn in ``img/hsr_top_p23.png`` (the tile flow's ``layout_image.tcl`` on P23's final
database, 200 pixels wide).

4. Checks
=========

X49 on T19 after S32 (``make signoff``'s tile branch):

::

    scan-tile             SCAN PASS: all 8 chains shift; SCAN LENGTH PASS: all 8 chains shift their stitched lengths
    scan-tile-test        fails on a cut chain, on a chain fed from its neighbour's input and on a changed stitch log
    ir-maps-tile          VDD 0.596%, VSS 0.587% at 1.25 x, within the tile's 1.0% share
    check-floorplan-routed  tile routed utilisation 57.4%; its bad case fails
    power-classes-tile    6.882 mW in 13 classes, the clock tree 1.241 mW (18.0%)

X50 on P23 and T19 after S33:

::

    scan-top              SCAN PASS and SCAN LENGTH PASS: all 72 chains shift their stitched lengths; the cut chain fails
    scan-capture          41,837 scan cells, 0 mismatches in both patterns; the inverted-cell case fails
    mbist-sim             MBIST PASS in pass, fault and reset_after_done; the tied write-enable case fails
    flat-timing           FLAT TIMING PASS (table below)
    wells-top             5,292 n-wells, 0 without a tap; wells-test's tile without one strip's taps fails
    assert-test           the unmodified RTL passes and the write-back fault trips the assertion
    ir-maps-top           the top 0.672% (VDD) and 0.767% (VSS) of its 1.875% share; combined 0.903% and 0.933% of 3%
    power-classes-top     129.609 mW in 33 classes: blocks 115.209 mW, own cells 14.400 mW, clock tree 5.717 mW
    bump-currents         231.4 mA a rail at 1.25 x peak; largest bump 9.92 mA (VDD, (2, 4)), 9.95 mA (VSS, (1, 4))

Flat timing in R3 (``make flat-timing``, slack and lead in ps):

::

    Mode   Corner  Setup WNS     Setup TNS  Hold WNS  Macro hold      Lead, pins   Lead, strobes
    func   slow          7.5           0.0       7.1        93.6   79.3 to 105.6   80.1 to 106.3
    func   fast        272.3           0.0       6.4        34.2    51.2 to 70.5    55.3 to 74.3
    shift  slow        676.2           0.0       7.1        93.6   79.3 to 105.6   80.1 to 106.3
    shift  fast        824.9           0.0       6.4        34.2    51.2 to 70.5    55.3 to 74.3
    mbist  slow          7.5           0.0       7.1        93.6   79.3 to 105.6   80.1 to 106.3
    mbist  fast        272.3           0.0       6.4        34.2    51.2 to 70.5    55.3 to 74.3
    FLAT TIMING PASS

The smallest lead at FF, 51.2 ps, is on tile 2 again (its tile clock pin 333.4 ps at FF, the latest of the eight); it
is 1.2 ps inside the 50 ps floor.

5. Release 1.1 against release 1.0
==================================

1.0's figures are R1's (T13, S21, P18, S22, X37), which are those of S9, S19, X32 and X33, and, for the tile's power by
class, S25 on T15 (1.0's tile rebuilt on this build machine). 1.1's are R3's.

Tile:

=======================================  ==========================  ==========================
Figure                                   1.0                         1.1 (R3)
=======================================  ==========================  ==========================
Power at peak                            8.161 mW (S25)              6.882 mW (-15.7%) (S32)
  clock tree, all stages                 2.502 mW                    1.241 mW
  flops                                  2.936 mW                    2.964 mW
  combinational                          2.092 mW                    2.065 mW
  repair buffers                         0.579 mW                    0.574 mW
  hold cells                             0.049 mW                    0.034 mW
  clock gates                            0.004 mW                    0.004 mW
  leakage LVT, RVT, SLVT                 0.024, 0.002, 0.061 mW      0.021, 0.002, 0.060 mW
Setup at SS, FF                          +40.3, +286.8 ps            +34.9, +296.2 ps (S32)
Hold (worst, at FF)                      +4.9 ps                     +3.2 ps
Hold cells                               1,308                       894
Clock-pin slew at TT                     26.4 ps                     51.5 ps
Insertion delay at SS, TT, FF            242, 178, 142 ps            222, 160, 126 ps
IR at 1.25 x peak, VDD and VSS           0.768%, 0.794%              0.596%, 0.587%
Utilisation, die                         58.3%, 8,822.6 um2          57.4%, 8,679.8 um2
=======================================  ==========================  ==========================

Top:

=======================================  ==========================  ==========================
Figure                                   1.0                         1.1 (R3)
=======================================  ==========================  ==========================
Block at peak                            141.55 mW (S22)             129.609 mW (-8.4%) (S33)
Top's own logic (less 60 mW, 8 tiles)    16.27 mW                    14.553 mW (-10.6%)
Top's clock network (clock_power_mw)     7.67 mW                     5.737 mW
Top's own cells by class                 not measured                clock tree 5.717, flops 4.047, repair
                                                                     buffers 2.408, logic 2.105, hold cells
                                                                     0.109, clock gates 0.015 mW
Setup at SS, TT, FF                      +0.6, +155.9, +209.8 ps     +10.3, +128.4, +181.6 ps
Hold at SS, TT, FF                       +7.6, +11.2, +7.8 ps        +7.1, +15.6, +9.8 ps
Hold cells                               not split                   6,864
Clock-pin slew at TT                     59.7 ps                     52.2 ps
Mean register clock arrival, SS and FF   not recorded                787.5, 444.8 ps
SLVT share of cells                      1.1% of 53,670 (P17)        0.6% of 54,668
IR at 1.25 x peak, top VDD and VSS       0.672%, 0.776% (X37)        0.672%, 0.767%
IR combined, VDD and VSS                 1.104%, 1.197% (X37)        0.903%, 0.933%
Flat setup at SS, hold at SS and FF      +0.6, +7.6, +4.9 ps         +7.5, +7.1, +6.4 ps
Macro lead at FF, at the pins            54.8 to 70.3 ps             51.2 to 70.5 ps
=======================================  ==========================  ==========================

The top's own logic is the job's measure: the block at peak less the SRAMs' 60 mW and eight tiles at their own
release's power (8.16 mW in 1.0, 6.882 mW in 1.1). The class table's own cells (14.400 mW) are 0.153 mW less, since
the command counts what the top's nets switch at the blocks' pins into macro_power_mw. 1.0's top was not rebuilt on
this build machine, so its own cells by class, its hold cells and its mean register arrival were not measured; its
clock network is the command's clock_power_mw in S19's figures.

6. Hand-off views from R3 (X51)
===============================

X51 ran ``make handoff`` in R3's clone right after it (14:56 to 15:04 UTC), on P23's and T19's final databases,
S33's and S32's parasitics and reports and T19's sign-off views, with the per-corner early derate of the tile. Every one
of the 18 read-back comparisons lies within 2.13 ps of the sign-off runs (limit 9.43 ps, 1% of the period); the GDS
check passes, and both abstracts read back (tile 66.42 x 130.68 um with 898 pins, top 244.8 x 628.4 um with 659 pins).
Slack in ps, hand-off against sign-off:

======  =====  ======  ====================  ================
Level   Mode   Corner  Setup                 Hold
======  =====  ======  ====================  ================
top     func   SS      +10.3 / +10.3         +7.1 / +7.1
top     func   TT      +128.2 / +128.4       +15.6 / +15.6
top     func   FF      +182.3 / +181.6       +9.8 / +9.8
top     shift  SS      +676.2 / +676.2       +7.1 / +7.1
top     mbist  SS      +10.3 / +10.3         +7.1 / +7.1
tile    func   SS      +34.9 / +34.9         +6.6 / +5.8
tile    func   TT      +222.5 / +223.7       +4.3 / +6.4
tile    func   FF      +296.9 / +296.2       +2.7 / +3.2
tile    shift  SS      +6,253.4 / +6,253.1   +6.6 / +5.8
======  =====  ======  ====================  ================

The top's hold at FF now equals sign-off's, where R1's hand-off read it 1.1 ps worse: each corner's session takes that
corner's early derate on the tile. The tile's hold at TT reads 2.13 ps worse from its hand-off than in S32, the largest
difference of the 18.

``make handoff-check-test``, run next in the same clone (15:11 to 15:14 UTC), failed on the damaged views with every
planted fault:

::

    HANDOFF CHECK FAULT: hsr_tile func FF: hold slack -0.024010 ns is 27.17 ps from the sign-off figure hold_slack_func_FF_ns = 0.003158 ns
    HANDOFF CHECK FAULT: hsr_top func FF: hold slack -0.012765 ns is 22.59 ps from the sign-off figure hold_slack_func_FF_ns = 0.009825 ns
    HANDOFF CHECK FAULT: hsr_top mbist SS: setup slack 0.676202 ns is 665.89 ps from the sign-off figure setup_slack_mbist_SS_ns = 0.010311 ns
    HANDOFF CHECK FAULT: build/handoff_bad/hsr_top.gds is not the GDS that build/signoff/hsr_top/report.json judged
    handoff-check-test: the check failed on the damaged views with every planted fault

R3's build folder stays on this build machine, outside the repository; the excerpts above are its record.

7. What was not run or stays open
=================================

* The top's release run fails on the wells item of lvs, whose row (reason starting with ``tool:``) stays in the pending
  list. The layer check stands in for it: 0 of 5,292 n-wells without a tap on P23's GDS (X50).
* The comparison with 1.0 lacks the top's own cells by class (above).
* Margins that stay small: the macro lead on tile 2 (51.2 ps at FF, floor 50), port skew at FF (37.3 ps against
  47.15), tile hold (+3.2 ps) and the tile's clock-pin slew (51.5 ps at TT against 60).
