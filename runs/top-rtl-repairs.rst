=====================================
Top RTL repairs and the top's rebuild
=====================================

1. Faults
=========

Four faults of the top's RTL were mended in one change (afecd7e), and the top was laid out again from RTL (P24) with the
tile rebuilt unchanged on a replaced build machine (T20). The faults and their causes are listed below.

=====================================  ==============================================================================
Fault                                  Cause and mend
=====================================  ==============================================================================
BIST_CTRL takes a written level half   ``hsr_tap`` loaded the start level and the instruction at the rising edge that
a tck period late                      leaves Update-DR and Update-IR. Both now latch on the falling edge in those
                                       states, as does the load of IDCODE in Test-Logic-Reset.
A second run with tck stopped is       The TAP copied ``done`` only on a rise of its synchronized ``done``. With tck
never reported                         stopped through a run it never sampled the fall, so it saw no rise. The BIST
                                       sequencer now inverts a done toggle when it sets ``done``, and the TAP also
                                       copies when the synchronized toggle changes while its synchronized ``done`` is
                                       1.
A read of BIST_CTRL loses the result   Every Update-DR of BIST_CTRL with a 1 cleared the TAP copy of ``done``. Only a
                                       write that changes the level from 0 to 1 clears it now.
Nine idle cycles between slots on the  The resolve took a slot two edges after the previous slot's last beat was
tag link                               accepted. It now takes the next slot at the edge that issues the last read of
                                       the slot before, each beat carries its slot down the return path and the FIFO,
                                       and the tracker offers only RESOLVING slots that the resolve does not hold.
=====================================  ==============================================================================

The crossing table (specification section 15.4), the top's SDC and the crossing entries of its sign-off configuration
take the toggle's synchronizer, and the start level is launched on the falling tck edge.

2. Bench
========

The bench gained ``bist_tap``, which runs after ``tap_reset`` in the same entry (the command allows 12 runs), and the
peak workload now runs 64 slot uses and measures uses 32 to 63 (the 15 uses of before measured uses 2 to 13, which ended
before the resolve's backlog held a BEGIN). Each new case failed on the RTL before afecd7e with the lines below.

::

    ERROR ... prim_ready fell 24.9 gclk cycles after the falling tck edge in Update-DR, 3 to 6 expected
    ERROR ... no BIST run from a start level of 1 held 10 ns before trst_n
    ERROR ... BIST_STATUS read 2 after a run with tck stopped: done 0 fail map 0000000000, expected done 1 fail map 0
    ERROR ... BIST_STATUS done 0 fail map 0000000000, expected done 1 fail map 0000000000 after BIST_CTRL was read
              back with 1 written over 1
    ERROR ... sustained 55.06 depth tests per clock, 63 needed

The first line stops the run, so the later lines come from a copy of the bench whose failures do not stop it. With
afecd7e every run passes (F5, ``signoff run --only lock,design,bench,coverage,mutants`` on the top: 16 of 16 bench
items, 64.00 depth tests per clock, prim_ready 3.4 gclk cycles after the falling edge). The old RTL loses about 320
cycles in one burst every 20 slot uses, at uses 20, 40 and 60, so its rate depends on where the window lies (55.06
here).

The run that the bench marks for power now spans uses 32 to 63 (3,946.0 to 7,687.8 ns, 8,614 cycles in all), and
``signoff run --only bench --record`` wrote the new figures of both levels to ``signoff.csv``.

F5's mutant draw left one new survivor, number 96, beside the tile walker's ``~active`` that F4 proved needless. It
inverts the value that the sequencer's FLUSH state gives the done toggle, so the toggle flips at each of the first
seven FLUSH cycles instead of at the last. It ends a run with the same value, one cycle before ``done`` rises. The TAP
copies only while its synchronized ``done`` is 1, and in FLUSH ``done`` is 0, so no sample of the early flips is
copied and no port shows the mutant. A case was added in which gclk is held from the falling edge in Update-DR until
tck has stopped, so that the TAP samples the previous run's ``done`` and never sees it fall (5b8513e). A toggle that
never flips (a mutant made by hand in a copy of the RTL) fails it at the second BIST_STATUS read, while survivor 96
still passes it (F6).

3. Tile
=======

The build machine was replaced, so the tile was built again from RTL (T20, 48 min on six threads beside the work
on the top's RTL). Its sign-off figures equal T17's and T19's (setup +34.9 ps at SS, hold +3.2 ps, cell area
4,695.07 um2). S34 (``--release``) failed on the record item alone, on the bench figures of the longer peak workload
(8,614 cycles against 2,468 recorded). After the bench record, S35 (``--release``) ran on T20 again. Its sdc group
holds the ``bc_*`` and ``rst_n`` inputs to the specification's 400 ps outside the tile (section 15.2), to which the
configuration now holds the SDC in place of 300 ps. S35's verdict is

::

    SIGNOFF PASS hsr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with 6.877 mW at peak over the new window (6.882 mW over the old one in S32), setup +34.9 ps at SS and +296.2 ps at FF,
hold +3.2 ps at FF and a clock-pin slew of 51.5 ps at TT. The tile's own checks after it (X52) pass: scan shift through
its 8 chains (577 and 578 flops) with their stitched lengths and the bad cases, IR maps of 0.595% (VDD) and 0.586%
(VSS) of the tile's 1.0% share, a routed utilisation of 57.4% with its bad case, and power by class (clock tree 1.241
mW of 6.877 mW).

4. Top
======

P24 built the top from RTL with T20's views, twelve threads, on commit afecd7e's RTL and the flow of 4c19954 (the flow's
files have not changed since). From synthesis to the end of the global route took 46 min, of which the global route
31 min and the clock tree 6 min. At global route the flow's own repair left setup at -118.5 ps at SS (TNS -12.4 ns),
the worst path being the reset from ``u_reset_ctrl.tile_rst_n`` into tile 7 through a 152 ps slew on one buffered
wire. The detailed route took 50 min 43 s at twelve threads (34.5 GB) and ended with 0 violations.

The ECO stage (specification section 14) then ran its eight steps from the router's result. Its first extraction read
setup -32.1 ps (TNS -272.7 ps) and hold -50.0 ps at SS, hold -9.8 ps at FF, and the link registers -15.6 to +31.3 ps
(SS) and -36.2 to -7.4 ps (FF) from their mean clock arrival. The figures after each step are listed below, each from
the step's own extraction unless the row says otherwise.

======  ===========================  ===========================  ====================================================
Step    Work                         After (setup / hold, ps)     Notes
======  ===========================  ===========================  ====================================================
1       threshold swaps              SS +0.5 / -50.0, FF -9.8     178 cells swapped on 42 failing endpoints
2       clock mends                  SS +0.5 / -50.0, FF -9.8     11 new cells on 21 nets, routed with 0 violations
3       slew and hold repair, route  SS -21.5 / +8.0, FF +8.0     539 new cells, every net routed again (45 min), 0
                                     (the repair's estimate)      violations
4       threshold swaps              SS +4.9 / +0.3, FF +3.4      51 cells swapped on 6 failing endpoints
5       clock-pin splits, tile tap   SS +4.9 / +8.9, FF +8.0      37 clock nets split (worst pin 74.9 to 55.3 ps at
        pads, hold repair, route     (the repair's estimate)      SS), one net of over 32 loads split, the taps of
                                                                  tiles 4 to 7 padded, 192 new cells, routed with 0
                                                                  violations (46 min)
6       threshold swaps              SS +0.5 / -29.1, FF -2.8     22 cells swapped on 2 failing endpoints (before:
                                                                  setup -7.9 ps at SS)
7       hold repair, route           stopped at its start         the hold of step 6's extraction is its work
8       threshold swaps              not reached
======  ===========================  ===========================  ====================================================

The link registers stayed within -16.5 to +31.3 ps (SS) and -37.4 to -7.4 ps (FF) of their mean arrival in every
step, inside the 47.15 ps limit, and before step 5 the tiles' clock pins lay at 309.3 to 332.6 ps at FF against the
trunk's target of 329.0 ps. The routes of this machine took about 1.6 times as long as R3's (50 min against 30 min for
the first detailed route at twelve threads), so the ECO stage, which took 1 h 50 min in R3, had reached step 7 after
2 h 11 min, when the run was stopped to end the session. The stage writes a database after every step (here up to
``5_9_eco.odb``), and ``make -f flow/top.mk top-final`` starts again from the last one written.

Before the ECO stage, ``make mbist-sim`` ran on P24's routed netlist (written from ``5_3_fillcell.odb`` with the fill,
decap and tap cells left out) and T20's final netlist (X53). All three cases passed: a run without faults reads done 1
and an empty fail map, a stuck bit reads as its macro's fail bit alone (fail map 0010000000), and ``rst_n`` in each of
the four windows of interface section 5.6 gives the outcome listed there, with ``prim_ready`` held low for 397 gclk
cycles in every run that reached ``done``.

5. Not run
==========

On P24 the following did not run: the ECO stage's last two steps and the finish, the top's sign-off, flat timing, the
scan shift and capture simulations, the BIST simulation on the final netlist, the layer check of the wells, the IR maps,
power classes and bump currents, and the hand-off views. The top's figures in the README are therefore release 1.1's
(P23, S33, X50, X51), whose RTL predates afecd7e. The model checks (``make model``) were not run again. The slot
protocol's model lets the resolve hold one slot at a time, so the overlap of a draining slot with the next slot's reads
is not in it.
