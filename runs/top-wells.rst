======================
Top well taps (run S5)
======================

Sign-off run S5 read the routed top of run P10c, whose GDS holds the tile of run T10 eight times
(``g_tile[0..7].u_tile``, even tiles R0 on the west, odd tiles MY on the east). Its lvs check failed on one item, and
its notes say that the tile is not checked inside:

::

    wells  fail  1936 n-wells reach no tap (fill every row): 208.458,355.65 um, 208.458,357.81 um,
                 208.458,368.07 um, 208.458,367.53 um, 208.458,359.43 um and 1931 more
    note         traced to their pins, and not checked inside: hsr_tile

The tile's own run S7 passes the same item on the same GDS file (SHA-256 ``e254ea5d...``):

::

    wells  pass  0 n-wells reach no tap (fill every row)

1. Where the n-wells are
========================

The five points that S5 prints are the centres of whole n-well strips of tile 5, each two rows high and 65.34 um long
(x = 175.788 to 241.128 um). Every one of them holds six tap diffusions. Each tile instance holds 242 such strips, and
8 x 242 = 1,936, so the failing count is every n-well inside every tile instance, R0 and MY alike. Tile 5 is only where
the printed list begins. None of the top's own 3,380 n-wells is in the count.

2. What was ruled out
=====================

The P10c and T10 GDS files were read with KLayout. The merged top holds one ``hsr_tile`` cell, placed eight times with a
plain transform (r0 or m90, magnification 1, no rotation). That cell and each of its 214 child cells draw exactly the
shapes of T10's GDS on every layer, and no cell was renamed in the merge. The top draws only metal, vias and the die
area over the tiles, nothing on a well, diffusion, select or threshold layer. Every instance contains the same wells and
taps, all of them ``TAPCELL_ASAP7_75t_L``, as the following table shows. The origin of an MY tile is its right edge.

====  ===========  =================  =======  =====  ===========
Tile  Orientation  Origin (um)        N-wells  Taps   Without tap
====  ===========  =================  =======  =====  ===========
0     R0           2.592, 62.208      242      1,454  0
1     MY           242.208, 62.208    242      1,454  0
2     R0           2.592, 205.824     242      1,454  0
3     MY           242.208, 205.824   242      1,454  0
4     R0           2.592, 349.44      242      1,454  0
5     MY           242.208, 349.44    242      1,454  0
6     R0           2.592, 493.248     242      1,454  0
7     MY           242.208, 493.248   242      1,454  0
====  ===========  =================  =======  =====  ===========

The finish stage's merge reads the kit's GDS and then the tile's, so the 133 kit cells that both hold carry every shape
twice in P10c's GDS. The copies coincide and change no mask, and the lvs item ``gds/cells`` passed on them.

3. Cause
========

The tile places ``TAPCELL_ASAP7_75t_L`` because its configuration lists LVT first (``ASAP7_USE_VT = LVT RVT SLVT``), and
the top places ``TAPCELL_ASAP7_75t_R`` (``RVT LVT``). The command's well check gathers n-wells through the whole GDS,
tiles included, but counts a tap only where its master is one that the top's database places. The S5 master list has one
tap master:

::

    MASTER TAPCELL_ASAP7_75t_R CORE_WELLTAP 17287 0.02916

None of the tiles' 11,632 taps is counted, while tile cells that the top also places (``INVx1_ASAP7_75t_R``) mark the
tiles' strips as logic. The layout is right, and the fault is the command's. It reads inside ``hsr_tile`` for wells
though it states that it does not check inside the tile.

4. Fix
======

Until the command is mended, ``hsr_top:lvs:wells`` is kept in ``signoff/pending`` as a fault of the command, and a layer
check stands in for it. The check merges the n-well layer (1/0) of the final GDS and fails on any n-well that touches no
n-tap diffusion (active 11/0 under nselect 12/0 inside the n-well), and on a missing or empty layer. On P10c it counts
one n-tap diffusion for each tap cell (17,287 + 8 x 1,454 = 28,919), so no logic cell reads as a tap. The following
table gives its results beside the command's.

==========================================  =======  ======  ==========  ===========
GDS                                         N-wells  N-tap   Command     Layer check
==========================================  =======  ======  ==========  ===========
T10 tile                                    242      1,454   0 (S7)      0
P10c top                                    5,316    28,919  1,936 (S5)  0
T10 with the six taps of one strip removed  242      1,448   not run     1
==========================================  =======  ======  ==========  ===========

The command would count the tiles' taps if the top placed the same tap master. The top keeps its own master, because
changing it only to satisfy the command would hide the fault rather than mend it.

5. Runs and checks
==================

The figures above come from KLayout reads of the P10c and T10 GDS files and from the layer check, now
``scripts/well_taps.py``, run by ``make wells-top`` on the top's final GDS (50 s and 1.4 GB on P10c: ``hsr_top: 5316
n-wells, 28919 n-tap diffusions, 0 n-wells without a tap``). ``make wells-test`` removes the six taps of one strip from
the routed tile and must fail (on T10: ``removed 6 tap cells``, ``1 n-wells without a tap``). Both run in
``make signoff``. No sign-off run followed S5 with this finding.

6. Try again (S13)
==================

S13 ran the command's lvs group alone on P12 with the supply fix, with the same command version as S11 (signoff 1.6d):
``fail wells: 1920 n-wells reach no tap (fill every row)``, at the same places as in S11 (the first at 208.728, 371.454
um, inside an east tile instance); the other six items passed. The finding and the pending row stand.

7. Try again (S18)
==================

S18 ran the command's lvs group alone on P16 on 2026-12-21 (``signoff run signoff/hsr_top.toml --only lvs``, signoff
1.6d, the same installation as S17): ``fail wells: 1920 n-wells reach no tap (fill every row)``, the first at 208.728,
371.454 um as before; the group's other items passed, and the run ended ``SIGNOFF PARTIAL``. The finding and the
pending row stand.

8. Try again (S23)
==================

S23 ran the command's lvs group alone on P18, the release run's top, on 2026-12-21 (``signoff run
signoff/hsr_top.toml --only lvs``, signoff 1.6d, 363 s). The command's files are unchanged since S19 ran. It printed
``fail wells: 1920 n-wells reach no tap (fill every row)``, the first at 208.728, 371.454 um as before, and the group's
other six items passed. The finding and the pending row stand, with the layer check of X37 (0 of 5,308 n-wells without
a tap on P18) in the command's place.
