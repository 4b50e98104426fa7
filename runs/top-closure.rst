=========================================================
Top with spine stage copies and clock arrival targets
=========================================================

Sign-off run S5 on the routed top P10c failed on setup into tile 7 (-118.8 ps at SS), hold at a tile scan input
(-43.1 ps), the link registers' skew (+68.7 ps at FF against 47.2), the scan enable's slew, the TAP reset
synchroniser's clock slew and the well-tap item. Flat timing (X2) read -154.8 ps and a macro lead of 101.9 to 124.8 ps.
This record covers the changes made for those misses and the top built with them.

1. Causes and changes
=====================

Broadcast. The single spine register stood at the south end, 520 um of repeated wire from tile 7, where the placer had
pulled it towards the launch register. The routed wire ran at 1.45 ps/um at SS against the 0.6 ps/um of the budget, and
the global route's estimate had read it 141 ps faster than the extraction (run X4). The spine stage now has two equal
copies, each fenced in the spine at the channel between the two rows it feeds, with the latency unchanged. The estimates
use layer RC fitted to P10c's extraction, and the tile's ``bc_`` budget is 400 ps.

Clock arrival. The top's tree balanced the tile clock pins with the top's registers, and each tile's own tree adds 127 ps
at FF, so the tile registers ran 126 ps behind the top's (X2). That set the macro lead and the 126 ps of hold at every
tile input fed from a top register. The trunk script now sets targets at FF: tile pins at R - 127 ps and macros at
R - 70 ps, with R the top registers' mean. The trunk is the fastest path to the far row, so the register tree is
delayed behind a chain at the port, and rows and bank branches are padded up to their targets.

Link registers. The 811 registers on the link ports leave the tree for a subtree of their own, whose leaves are padded
to the latest and whose root is padded until its mean meets the mean of all registers. The buffers added after the tree
(``top_port_skew.tcl``) are gone.

Scan controls and the TAP. The SDC's flow mode leaves ``scan_en`` and ``scan_mode`` free, so that shift paths get hold
repair, and limits clock slew to 50 ps. The placer's repair stopped on the free ``scan_en`` net (RSZ-2008), so its
loads are held on a net that the resizer leaves alone and get a buffer tree after placement. The TAP reset synchroniser
moves from the ``trst_n`` pin to the TAP's centre, so the ``tck`` tree reaches it without a long wire.

2. Trial runs (P11)
===================

The new scripts were tried on T10's views up to the clock tree. Each trial stopped on one fault, which was fixed
before the next:

=====================================================  ==========================================================
Stop                                                   Fix
=====================================================  ==========================================================
RSZ-2008 in timing-driven placement on ``scan_en``     loads held on a net outside repair, tree after placement
DPL-0033, four fenced flops outside their region       fences on the site and row grid, 32 x 40.5 um
ODB-0372 on the held net                               hold lifted while the tree is built
EST-0104 before setup repair                           parasitics estimated after the tree
``insert_buffer`` named its buffers its own way        pads made with odb
=====================================================  ==========================================================

3. P12
======

P12 is the top on T11's views with every change above. Its first placement gave ``scan_en`` an input delay in the flow
mode and read -611.6 ps on paths through the new tree into scan enables, which cannot settle in a functional period
across the die. The input delay was taken out, since ``scan_en`` is static in every sign-off mode, and the top was
placed again. The link subtree's first leaf balancing padded leaves past the latest one in every round and never reached
its root (registers 265 ps early); leaves are now padded by whole pads only. The clock tree was then built again.

The clock targets after the tree, on the placement's parasitics at FF:

==========================  ================  ================
Sinks                       Target            Built
==========================  ================  ================
Top registers (mean)        R                 486.2 ps
Tile clock pins             R - 127 = 359     354.9 to 359.0 ps
Macro clock pins            R - 70 = 416      406.4 to 425.3 ps
Link registers              mean of all       490.0 to 505.4 ps (mean 493.7)
==========================  ================  ================

At SS the tile pins spread from 648 to 732 ps after global route, against 386 to 416 ps at FF: the pads that balance the
rows at FF are cells, which slow down by about 1.9 from FF to SS, while the trunk's wires slow down by about 1.5, as the
review's finding C5 expected.

Global route (repaired, no overflow) read the following.

=================  ==========  ==========  ============
Corner             Setup WNS   Setup TNS   Hold WNS
=================  ==========  ==========  ============
SS                 -318.9 ps   -844 ps     +1.2 ps
FF                 -286.1 ps   -286 ps     +14.2 ps
=================  ==========  ==========  ============

The worst endpoint at both corners is ``scan_out[69]``. Its chain ends on a flop of the north spine stage copy, and the
stitcher placed the port's buffer beside that flop, which left the port net a 937 ps wire to the south edge that repair
does not buffer. The next endpoints are a tag macro's read enable (-28.8 ps) and the decoder's launch register
(-17.6 ps), 20 endpoints in all. The stitcher can now place the port buffers at the ports (``SCAN_PORT_BUFFERS``), which
takes effect at the next placement. P12 went on to detailed routing as it was.

4. Route, GDS and the checks on the routed levels
=================================================

P12's detailed route took 46 minutes on 12 threads (33.6 GB at its peak) and ended with no violation. The finish
stage's own report read -49.6 ps (TNS -10,318 ps) after extraction, against -17.6 ps on the decoder's launch register at
global route: the routed decoder paths in the south band came out slower than the fitted estimate. The GDS merges T12.

The top's sign-off reads T12's views written at the routed top's own input transitions at the tile pins
(``top-tile-slews`` and ``tile-views-signoff``). The checks on the routed levels gave the following.

=======  ===========================================================================================================
Run      Result
=======  ===========================================================================================================
X6       ``SCAN PASS: all 72 chains shift``; the cut chain fails as it must
X7       March C- from the TAP pins passes; a stuck bit in tile 5's tag macro 0 reads as that fail bit alone; every
         reset window after done behaves as the interface describes; a tied-off write enable fails as it must
X8       41,837 scan cells compared after one capture in each of two patterns, 0 mismatches, none excluded; an
         inverter turned into a buffer fails as it must
X9       setup -49.6 ps at SS, hold -44.2 ps at SS and -8.8 ps at FF between registers; tile and top registers at
         463.7 and 463.8 ps at FF; macro lead 54.5 to 69.9 ps (pins) and 54.2 to 69.5 ps (strobes)
X10      drop at 1.25 x peak: tile 0.77%/0.79% of 1.0%, top 0.63%/0.73% of 1.875%, combined 1.10%/1.20% of 3%
X11      ``make handoff``: every view read back, timing within 1.8 ps of S11 and S9 in each mode and corner timed
X12      the clock stage again on P12's placement after the trunk and the link subtree came to share one pad
         procedure (5c3f016): 52 trunk pads and 118 link pads as in P12, link rounds equal to 0.1 ps, tile pins
         within 0.4 ps (T12's views in place of T11's); stopped before its repair
C4       ``make test`` on a clean clone of 57bb06d with an empty HOME passed in 28 minutes
C5       ``make test`` on a clean clone of 8313c59 with an empty HOME passed in 22 minutes
=======  ===========================================================================================================

X9's worst setup path is inside the decoder (``g_entry[1].packet[1]`` to ``launch_data[12]``). Its worst hold between
registers is a scan hop from bank 1 into a decoder entry at SS, and the resolve's return path into bank 0 at FF. The
decoder entries hang on the link subtree, whose pads make it later than the main tree at SS (review finding C5). No broadcast path fails: the spine stage copies removed S5's
-118.8 ps. The worst path of all at SS is the hold of ``prim_data[0]`` into the decoder's entries (-87.3 ps flat).

Sign-off's grid check found the supply pins of ``scan_en_in_buf`` and ``scan_mode_in_buf`` on no net, which stopped
its ir check: the placement hook had held both buffers from repair before ``global_connect``, which passes over such
cells. ``flow/scripts/top_supply_eco.tcl`` connects them on the routed database (the layout is unchanged, the cells abut
the rails), and fails on the database before the fix. S12 ran grid and ir on that database: both pass, with a drop of
0.505% (VDD) and 0.580% (VSS) at peak against 1.5%. The placement hook now connects the supplies before it holds the
buffers, which takes effect at the next placement.

5. Sign-off of P12 (S11)
========================

S11, the full sign-off run on P12 with T12's views and GDS, failed:

::

    SIGNOFF FAIL hsr_top (not signed off): 22 passed; failed: gatesim, grid, ir; open: lvs, slack, clocks,
    electrical, record

The table sets its items against S5's on P10c.

================  ==========================================  =========================================================
Check             S5 (P10c)                                   S11 (P12)
================  ==========================================  =========================================================
slack, setup SS   -118.8 ps, broadcast into tile 7            -49.6 ps inside the decoder, 354 endpoints
slack, hold       -43.1 ps at SS, scan_in[4] into tile 0      -49.6 ps at SS on prim_data[0] into the decoder's
                                                              entries, -18.8 ps at TT, -8.8 ps at FF
clocks            link registers +68.7 ps at FF; TAP reset    link registers +124.8 ps at SS and +63.9 ps at TT, within
                  synchroniser's clock slew 127 ps at TT      47.2 ps at FF; one bank register's clock slew 62.5 ps at TT
electrical        scan_en unbuffered, 216 ns of slew          root inputs of the scan control trees, 658 ps at SS
gatesim           time-0 assertion from random starts         passes; only the pending row had nothing left to cover
grid, ir          passed (ir after S6)                        two buffers' supply pins on no net; passed in S12 after
                                                              the supply fix
lvs               wells: 1,936, the tiles' n-wells            wells: 1,920, the tiles' n-wells (fault of the command)
drc, routing      passed                                      passed
goals             die area not yet a goal                     passed (153,830 um2 against at most 153,900)
power             138.7 mW                                    141.7 mW
================  ==========================================  =========================================================

What limits the top now is the clocking at SS. The trunk, the link subtree and the rows are balanced at FF with pads,
and pads slow down from FF to SS by about 1.9 while the trunk's and the register tree's wires slow down by about 1.5. The
link subtree carries about 20 pads ahead of its root, so at SS it arrives 125 ps after the mean, which gives both the
port skew miss and the hold miss at the decoder's entries. The next placement should balance each group at both
corners, for example by feeding the link subtree from the register tree's chain rather than from the port, so that its
delay is mostly shared path, and by mixing wire and cells alike in the pads. The scan control trees need their roots
next to the ports' buffers. The decoder's setup miss (-49.6 ps, 354 endpoints) met within 18 ps at global route and is
the size that a routed-database ECO should mend once the router keeps to the touched nets (P10d, P10e).

6. Not run
==========

The ECO stage was not run on P12. Flat timing ran func only (shift and mbist were not run on P12). No ``--record`` run of
the top was made, since S11 failed. P12 was built with T11's views, and a top rebuilt from the committed files would
also carry the stitcher's port buffers and the supply fix at placement, which P12 does not.

7. Clocks balanced at both corners (X13, P13)
=============================================

The link subtree now joins the register tree instead of the port (``top_link_tree.tcl``), and every join is judged at
SS and FF at once. X13 ran the clock stage on P12's placement, first with the old pads and then with the new joins.
The subtree's own delay from its root to its registers is 101.5 ps at FF and 197.7 ps at SS. The joins measured, on the
placement's parasitics, were these (gap of the link registers' mean after the mean of all registers):

=================================  ==========  ==========  ==========
Join                               Distance    FF          SS
=================================  ==========  ==========  ==========
Port, 22 pads (P12)                -           +3.6 ps     not read
Tree root net, buffer              261 um      +26.1 ps    +11.6 ps
Tree root net, straight            261 um      +5.2 ps     -27.0 ps
First tree level, buffer           254 um      +37.8 ps    +36.8 ps
First tree level, straight         254 um      +14.5 ps    -6.5 ps
Second tree level, straight        219 um      +11.3 ps    -1.1 ps
=================================  ==========  ==========  ==========

P12's subtree, read on its global route, was -21.8 ps at FF and +52.5 ps at SS from the same mean. The second level's straight join keeps both
corners within 12 ps. The scan control trees in the same trial took their input buffers to the ports and were repaired
with the rest: ``repair_design`` with a 20% slew margin found 492 slew violations after the trees and inserted 304
buffers.

P13 is the top built from the committed files of f9d4a67 on T12's views, with the link subtree joined by that rule, the
scan control trees handed back to repair and a slew margin of 20% in repair. Its placement read +2.0 ps of setup at SS
with ideal clocks (``scan_out[69]`` no longer fails). The clock stage joined the link subtree straight to a first-level
net of the register tree, at +9.7 ps (FF) and -7.9 ps (SS) from the mean. On its global route the link registers lay
-1.2 ps (FF) and -17 ps (SS) from the mean of all registers, against -21.8 and +52.5 ps in P12, but setup repair stalled:

==================================  ===============  ===============
Global route, after repair          P12              P13
==================================  ===============  ===============
Setup WNS at SS                     -318.9 ps        -73.9 ps
Setup TNS at SS                     -844 ps          -10,467 ps
Endpoints over at SS                20               1,306
Hold WNS at FF                      +14.2 ps         -12.4 ps
==================================  ===============  ===============

P12's only large miss was ``scan_out[69]``, which the stitcher's port buffers now remove. The straight join had loaded
one half of the register tree with 225 um of wire. Read on the global route (X15), the registers below that first-level
net lay 73 ps after those of the other half at SS (31 ps in P12), and the broadcast stage copies, the resolve's bank
address and the tag macros' read ports straddle the two halves: the worst paths after repair were the tag macros' read
address and enable in banks 6 and 7 (-73.9 ps) and the tiles' ``rst_n`` (-42.9 ps). P13 was stopped before detailed
routing, and a straight join is now tried only on a net that every register's clock passes through.

Flat timing of P12 in every mode (X14). X9 timed func only, and its sessions read the kit's clock gate, whose falling arc
is conditional, so that no rising edge passes a gate held open in shift. ``make flat-timing`` now reads the sequential
Liberty without that condition, as the hand-off's timing does, and X14 ran all six sessions on P12 over T12:

=======  ======  =========  ==========  ========  ===============
Mode     Corner  Setup WNS  Setup TNS   Hold WNS  Lead, pins
=======  ======  =========  ==========  ========  ===============
func     SS      -49.6      -10,365     -44.2     72.0 to 89.9
func     FF      +302.8     0           -8.8      54.5 to 69.9
shift    SS      +705.0     0           -44.2     72.0 to 89.9
shift    FF      +834.3     0           -8.8      54.5 to 69.9
mbist    SS      -49.6      -10,365     -44.2     72.0 to 89.9
mbist    FF      +302.8     0           -8.8      54.5 to 69.9
=======  ======  =========  ==========  ========  ===============

Shift adds no miss of its own; every mode shares func's decoder setup and link-input hold at SS and the -8.8 ps hold
into bank 0's resolve register at FF.

P14 is the top built from the committed files of 5406ef6: P13's placement again, and the link subtree joined through a
buffer to the net of the register tree's root buffer, at +23.3 ps (FF) and +3.2 ps (SS) from the mean after the tree.
A straight join was not tried, since the TAP's registers on ``tck`` counted among the register paths and left no net
common to all (mended in eb6732c; X13 had measured that join at +5.2 and -27.0 ps). The tree, the global route and the
checks on them read as follows:

====================================  ===============  ===============  ===============
Stage, at SS unless named             P12              P13              P14
====================================  ===============  ===============  ===============
Tree: setup WNS                       -164.2 ps        -27.1 ps         -2.1 ps
Tree: hold WNS at FF                  +14.1 ps         -10.0 ps         -6.2 ps
Global route: setup WNS               -318.9 ps        -73.9 ps         -35.9 ps
Global route: setup TNS               -844 ps          -10,467 ps       -1,649 ps
Global route: hold WNS, SS / FF       +1.2 / +14.2 ps  +11.9 / -12.4 ps +15.0 / +12.5 ps
Hold buffers                          8,923            6,822            5,647
====================================  ===============  ===============  ===============

P14's misses at global route all lie on the ``tag_ready`` paths into the resolve's FIFO pointers, block counter and
output register (20 endpoints listed, the worst -35.9 ps). The global route stage's own repair read them about 25 ps
worse (-59.3 ps at its end): it times the ports against the reference register chosen on the placement's parasitics,
whose arrival at SS rose to 976 to 1,002 ps on the global route against a mean of 914 ps (X16), while the report after
the stage chooses the reference again. The link registers were -23.7 ps (SS) and -3.2 ps (FF) from the mean on a fresh
global route of P14's tree (X16), so that their clocks moved about 27 ps earlier from the tree's estimate to the global
route's at both corners. P14 went on to detailed routing.

8. ECO by threshold swaps (X17)
===============================

The ECO stage used to repair timing with new and moved cells and route the changed nets again, and its router took up
every net of the top (P10d, P10e). ``top_eco.tcl`` now changes no wire: after extracting the routed top it swaps the RVT
cells on each path that misses setup at SS to the LVT master of the same footprint, round by round, and takes back the
swaps on any path that then misses hold at SS or FF. X17 ran it on P12's routed database:

======  ======  ===========  ===========  ========
Stage   Corner  Setup WNS    Setup TNS    Hold WNS
======  ======  ===========  ===========  ========
before  SS      -49.6 ps     -10,318 ps   -49.3 ps
before  FF      +185.0 ps    0            -14.0 ps
after   SS      +1.7 ps      0            -49.3 ps
after   FF      +185.0 ps    0            -14.0 ps
======  ======  ===========  ===========  ========

Two rounds swapped 790 cells (783 for the 353 failing endpoints, then 7), none taken back. The stage mends setup only:
P12's hold misses come from the link subtree's clock and stay. ``top-final`` now runs the stage before the finish.

P14's detailed route took 40 minutes on 12 threads (34.4 GB at its peak) and ended with no violation. The ECO stage with
LVT swaps alone (X18) read P14's extracted route at -50.5 ps setup at SS (TNS -4,174 ps) and -29.7 ps hold, and took
setup to -39.5 ps with 222 swaps: every endpoint left was a ``tag_ready`` path into the resolve (155 endpoints), whose
cells the global route's repair had already made LVT. Its hold misses were a tag macro's read data into the bank's
``resolve_tags`` (48 endpoints, -16.8 ps at SS), the decoder's entries into the launch register (41, -12.5 ps at FF) and
single scan hops (the worst -29.7 ps). The stage now also swaps LVT cells to SLVT, under a tenth of the cells, and takes
back any swap that makes an endpoint miss hold that met it before.

The stage with SLVT swaps and a 5 ps setup margin then read P14's extracted route at +0.2 ps setup at SS after 531
swaps (315 SLVT cells of 53,286, under the tenth that the stage allows), and left hold at -29.7 ps, as no swap can add
delay. The finish stage then ran on that database.

X19 tried the hold misses by buffers on a copy of P14's database: fillers out, ``global_route -start_incremental``,
``repair_timing -hold`` (165 endpoints, 179 cells changed, hold +3.1 ps on the extraction), the old cells locked through
``detailed_placement``, the wires of the 362 touched nets destroyed, ``global_route -end_incremental`` and
``detailed_route``. The router again assigned tracks to every net of the top (167,904 vertical wires) and counted
699,688 violations at 30% of its first pass, as in P10d and P10e, and the trial was stopped at 33 GB. The script was not
kept. Routing only the touched nets needs the others held as special nets in a scratch session, which was not tried.

9. Sign-off of P14 (S14, S15)
=============================

S14 ran the full sign-off on P14 after the ECO stage and was stopped in its DRC check, because its routing check had
found the cause of a fault in the ECO itself:

::

    FAIL  routing      5 of 18 items passed, 2002 s
            fail rules/Min_Area/M2: 26277 in .../routing/violations.txt
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO session extracted parasitics on the database that it then wrote, and extraction drops the router's min-area
patches, so the routed top lost them (34,209 min-area and 4,058 corner-spacing violations in S14, where the router had
ended clean). The lvs group also found one M2 shape of the database missing from the GDS. Extraction now runs in a
session of its own (``top_eco_extract.tcl``), and the ECO and the finish were run again on P14's route for S15. The
timing figures of S14 do not depend on the patches: setup -2.2 ps at SS on three link inputs (``prim_data`` into the
decoder's first entry), hold -29.6 ps (SS), -31.0 ps (TT) and -32.8 ps (FF), the link registers 94.3 ps (SS), 64.6 ps
(TT) and 48.7 ps (FF) before the mean, 16 pins over the slew limit at SS, and one register's clock slew of 70.4 ps at TT.

X21 ran the routing check alone on P14's router result before the ECO: ``PASS routing 6 of 6 items passed``, which
places the violations of S14 in the ECO's database.

10. Checks on P14 (X20, X23)
============================

X20 ran ``make flat-timing`` on P14 after S14's ECO, over T12, in all six sessions:

=======  ======  =========  =========  ========  ===============
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Lead, pins
=======  ======  =========  =========  ========  ===============
func     SS      +0.2       0          -29.6     71.0 to 92.5
func     FF      +306.6     0          -32.8     54.8 to 70.2
shift    SS      +720.5     0          -29.6     71.0 to 92.5
shift    FF      +840.5     0          -32.8     54.8 to 70.2
mbist    SS      +0.2       0          -29.6     71.0 to 92.5
mbist    FF      +306.6     0          -32.8     54.8 to 70.2
=======  ======  =========  =========  ========  ===============

The worst hold in every session is the scan hop from ``u_decoder.count[1]`` into ``u_tracker.collected[1][0]``. The
top's registers have their mean at 454.5 ps at FF and 785.5 ps at SS, and the tiles' registers at 446.2 to 468.5 ps at
FF, so both levels share one edge at FF within 14 ps.

X23 ran the netlist simulations on the same netlists: ``make scan-top`` shifted all 72 chains (577 to 607 flops), ``make
scan-capture`` compared 41,837 scan cells after one capture in each of two patterns with 0 mismatches, and ``make
mbist-sim`` passed its three cases (``pass``, ``fault``, ``reset_after_done``). Each ``-test`` target failed as it must.
The final ECO changes threshold flavours only, so the netlists' function is that of X23.

X24 drew the IR maps of both rails at 1.25 x peak from S15's drop analysis of P14 (``make ir-maps-top``) and the
tile's from S9: the top drops 0.673% (VDD) and 0.776% (VSS) against its 1.875% share, and both levels combined 1.104% and
1.197% against 3%. The maps in runs/img now show P14.

11. Sign-off of P14 with the mended ECO (S15)
=============================================

S15 is the full sign-off run of P14 after the mended ECO stage (swap list applied to the router's database) and the
finish, with T12's views at P14's own input transitions. Its items read as follows.

===========  =================================================================================================
Check        S15
===========  =================================================================================================
slack        setup -2.2 ps at SS on three ``prim_data`` inputs; hold -29.6 ps (SS, 55 endpoints), -31.0 ps (TT,
             4), -32.8 ps (FF, 82), the worst the scan hop from ``u_decoder.count[1]`` into the tracker
clocks       link registers up to 94.3 ps (SS), 64.6 ps (TT) and 48.7 ps (FF) before the mean, limit 47.15 ps;
             one register's clock slew 70.4 ps at TT, limit 60 ps
electrical   16 pins over 320 ps of slew at SS (460 ps at worst), one at TT and one at FF
routing      passes (the pending row written after S14 had nothing left under it)
lvs          passes but for the command's wells item (1,920, ``tool:``); the missing M2 shape of S14 is gone
ir, grid     pass
drc          passes (0 violations judged)
goals        pass (die 153,832 um2 against at most 153,900 um2); power 141.2 mW at peak
===========  =================================================================================================

The run ended ``SIGNOFF FAIL hsr_top (not signed off): 24 passed; failed: routing, lvs; open: slack, clocks,
electrical, record``. Every other check passed. The two rows that S14 had put in ``signoff/pending`` (the routing violations and the
missing M2 shape) had nothing left under them, which the command counts as a failure; both rows were removed after S15,
and no run was made with the list as it now stands. The timing of S15 equals S14's and the flat timing of X22, so the
setup and hold misses and the link registers' early clock are properties of P14's route, not of the ECO's database.

12. What limits the top now
===========================

P14's remaining misses share one cause: the link registers' clock. Their subtree was balanced at SS and FF on the
placement's parasitics (+23.3 and +3.2 ps from the mean), arrived about 27 ps earlier on the global route (X16), and
lies 49 ps (FF) to 94 ps (SS) before the mean after extraction (S15). Launched early, the link registers miss hold into
the rest of the top (the decoder's count into the tracker, its entries into the launch register), and the subtree
misses the port skew limit. The join should be measured again on the global route's or the extraction's parasitics
before detailed routing, or trimmed after routing with cells of the same footprint, as the ECO already does for data
paths. The tag macros' read data into the banks' ``resolve_tags`` miss hold by up to 16.8 ps at SS, which needs delay
cells and therefore a routed-database ECO that routes only its own nets (the others held as special nets); X19 showed
that the plain incremental route takes up every net. Setup at SS is 2.2 ps short on three ``prim_data`` inputs whose
cells the ECO had already swapped.

After S15 the ECO script was restructured (one procedure for a path set's cells, one for a cell's other flavour, and
each corner's hold paths read before the next search, whose reuse of freed paths had crashed OpenSTA in a trial). Run
again on P14's router result, it gave the same 530 swaps and the same report as the run behind S15.
13. The link subtree measured on the extraction (X25, X26, P15a, P15)
======================================================================

X25 ran the lvs group of the sign-off command again on P14, as the command's version had changed (1.6d). Its wells
item still counts 1,920 n-wells of the tile instances without a tap, so the ``tool:`` row stands and ``make wells-top``
stays in its place.

X26 timed P14's extraction (S15's parasitics and the sign-off SDC, one corner a session) with the link subtree's root
buffer slowed by a cell derate, to find how far the link registers must move and what that does to the rest. Offsets
are from the mean arrival of the top's registers, in ps; the shift is the added delay at the root.

=======  ======  ================  =========  ========
Shift    Corner  Link registers    Setup WNS  Hold WNS
=======  ======  ================  =========  ========
0        SS      -93.1 to -49.0    -2.2       -29.6
0        TT      -63.8 to -33.6    +123.7     -31.0
0        FF      -47.9 to -21.9    +185.7     -32.8
30       SS      -68.1 to -24.0    +0.2       -17.3
30       TT      -38.7 to -8.6     +151.9     -3.1
30       FF      -22.9 to +3.1     +213.9     -5.8
60       SS      -43.0 to +1.0     +0.2       -17.3
60       TT      -13.7 to +16.4    +154.6     -3.1
60       FF      +2.1 to +28.2     +217.5     -15.5
90       SS      -18.0 to +26.1    +0.2       -17.3
90       TT      +11.4 to +41.5    +154.6     -33.5
90       FF      +27.2 to +53.2    +217.5     -47.3
=======  ======  ================  =========  ========

The middle of the spread lies 71 ps (SS), 49 ps (TT) and 35 ps (FF) before the mean, close to the ratio of a pad's
delay at the corners, so that one delay centres all three. Moving the link registers later clears the hold misses out
of them and makes the paths into them the worst at FF; the misses at SS that stay at -17.3 ps (a tag macro's read data
into bank 4's ``resolve_tags``, bank 6's ``all_ones``) do not depend on the link clock. Setup at SS is met once the
link registers move, because the three ``prim_data`` inputs that missed end at link registers.

P15a was the first ECO of this kind on P14's routed database, in one pass: three pads ahead of the subtree's root,
chosen by the pad delays of X15, a leaf of its own for the register with the worst clock-pin slew, ``repair_design``,
``repair_timing -hold`` with an 8 ps margin (1,827 hold buffers for 622 endpoints), and a new route. The detailed
router kept 22,669 of the 41,534 nets' parasitics exactly and ended with no violation in 32 minutes, but the extraction
of the result read the link registers 65.6 to 110.2 ps after the mean at SS and 56.1 to 82.3 ps after it at FF, and
hold at -88.9 ps (SS) and -61.9 ps (FF). The pads had moved the feed from the register tree's tap to the subtree's root
onto a new route: the 270 um feed net and the first pad now took 235 ps at SS, against 127 ps from the tap to the root's
output on P14, and the ECO session had timed the feed without its parasitics, since moving its load pin dropped them.
The new leaf's net was also left unrouted, because the script had started the global router's incremental mode after
the edits. P15a was stopped there.

P15 splits the ECO into passes, each timed on the extraction of the pass before, and each routed before the next
(``top-eco``, in four steps):

1. the threshold swaps of P14 on the router's result (530 swaps, unchanged);
2. pads ahead of each leaf of the link subtree, which leaves the feed and the subtree's trunk untouched, with each
   leaf's count chosen from its own registers' mean at SS and FF, and a leaf of its own for the register whose
   clock-pin slew was the worst; routed, then extracted in a session of its own;
3. ``repair_design`` and ``repair_timing -hold`` with an 8 ps margin on that extraction; routed;
4. the threshold swaps again on the extraction of step 3.

The global router's incremental mode now starts before any edit, every pass ends with checks for open nets, routing
violations and antennas, and the link subtree's root is found by its connections rather than by name. Step 2 placed
142 pads (17 leaves with two, 36 with three) and one leaf buffer, and routed 165 nets again:

================================  ===================  ===================
Link registers from the mean      SS                   FF
================================  ===================  ===================
P14 (S15)                         -94.3 to -50.2 ps    -45.2 to -19.2 ps
P15 step 2, predicted             -19.2 to +13.2 ps    -11.3 to +7.9 ps
P15 step 2, extracted             -20.2 to +12.1 ps    -11.1 to +7.9 ps
P15 step 4, extracted             -19.8 to +12.5 ps    -10.9 to +7.9 ps
================================  ===================  ===================

The prediction held within 1.1 ps. The mean moved 15 ps later at SS and 8 ps at FF with the link registers. On step 2's
extraction setup at SS read -0.7 ps and hold -18.1 ps (SS) and -16.2 ps (FF), now on the paths into the link
registers. Step 3 found 87 slew violations (with a 10% margin) and 189 hold endpoints (with an 8 ps margin), inserted
38 buffers and 208 hold buffers, and routed 487 nets again. Both routes ended with no violation and no antenna
violation (27 and 35 minutes on 12 threads, 34.7 GB at the peak). Step 4's extraction read setup +1.2 ps at SS and hold
+7.8 ps (SS) and +8.3 ps (FF), and swapped nothing.

S16 was the full sign-off run on P15 with ``--record``. It was stopped after 31 minutes, once its timing groups had
run, to give P16 the machine: slack passed in every mode and corner and clocks passed (port skew and clock-pin slew),
so that their pending rows had nothing left under them. Electrical still failed at SS on five driver pins of the
broadcast's ``bc_data`` buffers, 320.1 to 329.1 ps against 320 ps (``place13983/Y`` the worst), the same pins as in S15:
``repair_design`` in step 3 had not taken them. Equiv, crossings, power, grid, ir, gatesim, bench and coverage passed.

X27 ran ``make flat-timing`` on P15 over T12 in all six sessions: setup +1.2 ps at SS, hold -5.4 ps at SS and -1.1 ps
at FF on one path, from tile 4's ``u_drain.ev_busy`` register into ``u_tracker.busy_q[4]``, and the macro lead 54.8 to
70.3 ps at FF. With the tile's view the top's own timing reads that path at +13.7 ps at SS, 19 ps apart; no other
path was compared. The tile's view carries one delay table for each clock-to-output arc, written by
``write_timing_model`` (``ev_busy``: 323 to 326 ps at small loads), and the top derates it by 0.95 to 310.1 ps for hold;
flat timing reaches the same pin about 19 ps earlier. A view without a separate minimum arc is therefore optimistic for
hold at the top; how much of the 19 ps comes from the tile's own early analysis and how much from the clock slew at the
tile pin was not traced in this round.

P16 is P15 with step 4 extended: every driver of a net with a pin within 5% of Liberty's 320 ps slew limit at SS takes
the next faster threshold flavour, a swap that leaves no wire changed, and goes back if it makes a path miss hold. It
swapped 389 drivers, nearly all the broadcast's ``bc_data`` buffers and inverters into the tiles (RVT to LVT), and took
none back; setup and hold in its own extraction stayed at +1.2 ps and +7.8 ps. The finish stage then wrote P16's GDS.

X28 ran the checks on P16's netlists: ``make scan-top`` shifted all 72 chains (577 to 607 flops), ``make scan-capture``
compared 41,837 scan cells after one capture in each of two patterns with 0 mismatches, ``make mbist-sim`` passed its
three cases, and ``make flat-timing`` read the same figures as X27 (setup +1.2 ps at SS, hold -5.4 ps at SS and -1.1 ps
at FF on tile 4's ``ev_busy``, macro lead 54.8 to 70.3 ps at FF). X29 ran ``make wells-top`` on P16's GDS (0 of 5,308
n-wells without an n-tap) and ``make ir-maps-top`` on S17's drop analysis: the top drops 0.672% (VDD) and 0.776% (VSS)
against its 1.875% share, and both levels combined 1.104% and 1.197% against 3%.

14. Sign-off of P16 (S17)
=========================

S17 is the full sign-off run of P16 with ``--record``, with T12's views at P16's own input transitions and the pending
list holding only the well-tap row and the project's flat timing row. Its items read as follows.

===========  =================================================================================================
Check        S17
===========  =================================================================================================
slack        setup +1.2 ps at SS, +155.9 ps at TT, +209.8 ps at FF; hold +7.8 ps (SS), +12.4 ps (TT), +8.9 ps
             (FF); every mode passes
clocks       the link registers and the clock-pin slew pass at SS, TT and FF
electrical   passes (19 of 19 items)
routing      passes (6 of 6 items)
lvs          passes but for the command's wells item (1,920, ``tool:``)
ir, grid     pass; 0.54% (VDD) and 0.62% (VSS) at peak
drc          passes (0 violations judged)
goals        pass (die 153,832 um2 against at most 153,900 um2); power 141.5 mW at peak
record       17 figures written to runs/signoff.csv
===========  =================================================================================================

The run ended ``SIGNOFF OPEN hsr_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record``.

X30 ran ``make handoff`` on P16 and T12 with S17's parasitics. Every view was read back: OpenSTA on the netlists,
Liberty, SPEF and SDC of the hand-off gave the setup slack of every session within 1.0 ps of S17's and S9's (the top
+1.2 ps at SS in both), both GDS files are those the sign-off runs judged, and the top's GDS holds eight tiles.

15. What limits the top now
===========================

The top passes every check of the sign-off command but its well-tap item, which stays a ``tool:`` row with the layer
check in its place. Flat timing across both levels misses hold by 5.4 ps at SS on one tile output that the tile's view
passes by 13.7 ps, because the view has one delay table a clock-to-output arc and no minimum of its own. Setup at SS is met by 1.2 ps. The
ECO's passes route the whole top again along its guides (the detailed router in this OpenROAD kept the parasitics of about
half the nets exactly in P15a), so a later ECO must again be measured on a fresh extraction. P16's placement, tree and
first route are P14's, built with the tree script of 5406ef6, and the top has not been rebuilt from the committed files
since.

16. The tile view's hold optimism (X31) and P17
===============================================

X31 traced the 19 ps by which the top's timing with the tile's view (S17's libraries, database, SS parasitics and SDC,
in OpenROAD) and flat timing (X28's session func at SS) differ on the hold path from tile 4's ``ev_busy`` into
``u_tracker.busy_q[4]``. Both reach the tile's ``gclk`` pin through the same trunk (497.6 ps at ``clk_tap_buf_2``) and
capture at 850.7 ps; they part inside the tile. With the view, ``ev_busy`` falls at 818.9 ps, 310.1 ps after the pin;
flat, the tile's output buffer falls at 799.3 ps, 19.4 ps earlier. The tile alone at SS, with the views SDC, a 63.5 ps
``gclk`` transition and 2.7 fF on ``ev_busy``, gives the reason:

=========================================  ==================  ==================
Arrival at ``ev_busy``                     Late analysis       Early analysis
=========================================  ==================  ==================
falling, without derates                   325.7 ps            310.1 ps
with the SDC's 5% derates, either edge     343.2 ps (rising)   294.6 ps (falling)
=========================================  ==================  ==================

Without derates the two analyses still differ by 15.6 ps, because the early one propagates smaller transitions (34.4
against 41.0 ps at ``clkbuf_3_6__f_gclk_regs``) and pin capacitances. ``write_timing_model`` fills the arc's one table
from the late analysis without derates, at the largest ``gclk`` transition of the eight instances; the top's early
derate of 0.95 on that table then stands 15 to 20 ps above the tile's own early arrival. The views had already been
written one corner a session (the fast view's ``ev_busy`` is 193 ps against 324 at SS), so the corner mix that the
command's notes warn of was not the cause.

The fix gives each view an early derate of its own (specification section 15.3). ``tile_views.tcl`` now writes
``hsr_tile_early_CORNER.sdc`` beside each library: the smallest ratio of the tile's derated early arrival to the view's
table, over every output, both edges and the table's loads up to 23 fF. The libraries that it writes are unchanged
byte for byte. Sign-off reads the fragment of the corner that it times, the ECO stage's sessions (slow and fast
loaded together) apply the smaller factor, and the hand-off SDC carries the smallest of the three.

==============================================  =======  =======  =======  ===========================================
Views                                           SS       TT       FF       Set by
==============================================  =======  =======  =======  ===========================================
``views`` (budget transitions, the ECO's)       0.8466   0.848    0.8465   ``scan_out[7]`` at 11.52 fF
``views_signoff`` at P16's transitions          0.8555   -        0.8531   ``scan_out[7]`` at 11.52 fF
==============================================  =======  =======  =======  ===========================================

At 2.88 fF the 726 arcs of the SS sign-off view range from 0.889 (``bk_wr_depth[109]`` falling) to 0.986, median 0.910,
so a single factor costs most outputs a few ps of hold. Timed on P16 with S17's parasitics in func, the factor 0.8555
leaves three hold endpoints under zero at SS (worst -17.1 ps) and three at FF (-8.7 ps); 0.889 would leave one (-6.2
and -2.2 ps). The ECO stage's hold repair therefore runs again.

P17 is the ECO stage and the finish run again on P16's router result (``5_3_fillcell``, P14's placement, tree and
first route) from the committed scripts of 2c40728, so that every stage from the ECO on is built from committed files.
Step 1 now also swaps slow drivers for slew, as the refactor of 614a6d9 made it, and step 2 padded the link subtree
exactly as in P15. The early derate moved the extraction's hold at SS before step 3 from -18.1 ps to -25.3 ps.

=====================================  ===================  ===================
ECO step, as reported                  P16                  P17
=====================================  ===================  ===================
1: setup swaps, slew swaps             530, none            531, 407 (51 back)
2: link leaf pads, nets routed again   143 cells, 165       143 cells, 165
3: hold endpoints, hold cells          189, 208             192, 209
3: slew buffers, nets routed again     38, 487              32, 475
4: slew swaps                          389                  272
4: setup at SS, hold at SS and FF      +1.2, +7.8, +8.3 ps  +0.6, +7.6, +8.3 ps
SLVT cells                             318 of 53,675        591 of 53,670
=====================================  ===================  ===================

Both routes ended with no violation and no antenna violation. The link registers lie at -19.8 to +12.5 ps of the mean
at SS and -10.9 to +7.9 ps at FF, as in P16. None of the 5,856 hold cells drives an SRAM input (5,855 on P16), so the
macro inputs still need no hold cell.

X32 ran ``make flat-timing`` on P17 over T12 in all six sessions and passed: setup +0.6 ps at SS, hold +7.6 ps at SS
and +4.9 ps at FF between registers, macro hold 72.3 ps (SS) and 32.9 ps (FF), and the macro lead 54.8 to 70.3 ps at
the clock pins and 54.5 to 69.9 ps on the write strobes at FF. The worst path that starts at a port, ``scan_in[71]``
into ``u_resolve.g_entry[3].tags[121]`` at -10.3 ps (SS), is timed against the flat design's reference register, about
16 ps earlier than the top's own mean, and is reported, not judged. The top's sign-off judges it (S19).

X33 ran the checks on P17's netlists and GDS. ``make scan-top`` shifted all 72 chains (577 to 607 flops), ``make
scan-capture`` compared 41,837 scan cells after one capture in each of two patterns with 0 mismatches, and ``make
wells-top`` found 0 of 5,308 n-wells without an n-tap (28,885 n-tap diffusions). ``make mbist-sim`` passed its three
cases (pass, a stuck bit in one macro, and resets after done).

S19 is the full sign-off run of P17 with ``--record``, with T12's views at P17's own input transitions (factors 0.8555
at SS and 0.8531 at FF, as on P16) and the early derates in every mode. Its items read as follows.

===========  =================================================================================================
Check        S19
===========  =================================================================================================
slack        setup +0.6 ps at SS, +155.9 ps at TT, +209.8 ps at FF; hold +7.6 ps (SS), +11.2 ps (TT), +7.8 ps
             (FF); every mode passes
clocks       the link registers and the clock-pin slew (59.7 ps at TT) pass
electrical   passes (19 of 19 items)
routing      passes (6 of 6 items)
lvs          passes but for the command's wells item (1,920, ``tool:``)
ir, grid     pass; 0.62% at peak on the worse rail
drc          passes (0 violations judged)
goals        pass (die 153,832 um2 against at most 153,900 um2); power 141.6 mW at peak
record       17 figures written to runs/signoff.csv
===========  =================================================================================================

The run ended ``SIGNOFF OPEN hsr_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt,
faults, record``. X34 ran ``make handoff`` on P17 and T12 with S19's parasitics. Every view was read back, the setup
slack of every session lay within 1.0 ps of S19's and S9's (the top +0.6 ps at SS in both), and the top's flat SDC
carries the early derate 0.848 on the tile's cells. ``make ir-maps-top`` on S19's drop analysis (X33) gave the figures of X29 again: the top 0.672% (VDD)
and 0.776% (VSS) against its 1.875% share, both levels combined 1.104% and 1.197% against 3%.

The top now passes every check of the sign-off command but its well-tap item, and flat timing passes. What remains
open is the rebuild of the top from synthesis with the committed tree script (P17's placement, tree and first route
are P14's) and the release run.
