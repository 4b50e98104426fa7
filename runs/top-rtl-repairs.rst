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
7       clock pads, hold repair,     SS -28.0 / -0.6, FF +7.8     one pad each on the taps of tiles 2 and 3 and of
        route                        (step 8's extraction)        tiles 6 and 7 (latest pins 323.8 and 326.2 ps at FF
                                                                  against 336.5), 580 new cells, 1,152 nets routed
                                                                  again, 0 violations (33 min 32 s)
8       threshold swaps              SS +3.3 / -0.6, FF +0.9      25 cells swapped on 2 failing endpoints; no cell on
                                                                  the hold path (bank 7's tag macro into
                                                                  ``resolve_tags[4]``) to swap to RVT
9       hold pass again, route       SS +2.2 / +6.6, FF +8.1      no clock net over 55 ps, no pad (tile pins 332.4 to
                                     (step 10's extraction)       342.3 ps at FF against 336.4), 16 new cells, 32
                                                                  nets routed again, 0 violations (34 min 26 s, 41.5
                                                                  GB at its peak)
10      threshold swaps              SS +2.2 / +6.6, FF +8.1      no failing endpoint, nothing swapped
======  ===========================  ===========================  ====================================================

The link registers stayed within -17.3 to +31.3 ps (SS) and -38.6 to -7.4 ps (FF) of their mean arrival in every step,
inside the 47.15 ps limit. Steps 9 and 10 were added to the stage (9bfe0fb) when step 8 left hold at -0.6 ps at SS: step
7's hold repair had estimated +8.0 ps before its route. The first run of the stage (2 h 11 min to the start of step 7)
and its resumption P24b from ``5_9_eco.odb`` (steps 7 to 10, the finish and the tile slews, 2 h 7 min, with the finish
run once more after steps 9 and 10 were added) were both on twelve threads.

Before the ECO stage, ``make mbist-sim`` ran on P24's routed netlist (written from ``5_3_fillcell.odb`` with the fill,
decap and tap cells left out) and T20's final netlist (X53). All three cases passed, with ``prim_ready`` held low for
397 gclk cycles in every run that reached ``done``.

5. Sign-off and checks
======================

S36 is ``signoff run --record`` on P24's final database with T20's sign-off views (``make signoff-top``, six jobs,
77 min). Its verdict is

::

    SIGNOFF OPEN hsr_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

The open item is the wells row of the pending list alone (1,904 n-wells of the tile instances counted without a tap).
The figures, with release 1.1's top (P23, S33) beside them, are listed below.

=======================================  ====================  ====================
Figure                                   S33 on P23            S36 on P24
=======================================  ====================  ====================
setup at SS, TT, FF                      +10.3, +128.4,        +5.4, +108.9,
                                         +181.6 ps             +166.6 ps
hold at SS, TT, FF                       +7.1, +15.6, +9.8 ps  +6.6, +19.2, +3.5 ps
clock-pin slew at TT                     52.2 ps               53.2 ps
port skew at SS, TT, FF (limit 47.15)    33.9, 25.8, 37.3 ps   43.6, 45.1, 45.4 ps
Liberty slew, worst, at SS and FF        287.8, 249.6 ps       292.7, 257.0 ps
power at peak                            129.609 mW            129.954 mW
clock network (clock_power_mw)           5.737 mW              6.008 mW
cell area                                4,762.3 um2           4,998.9 um2
=======================================  ====================  ====================

The port skew's worst register in every corner is ``u_broadcast.g_group[0].data_q[104]``, 45.4 ps after the mean at FF
and 1.7 ps inside the limit. S33's figures come from the old workload's window.

The project's checks on P24 and T20 (X54, ``make signoff-top-checks`` and the power and IR scripts) gave the following.

::

    scan-top           SCAN PASS: all 72 chains shift; SCAN LENGTH PASS (608 to 610 flops on chains 64 to 71)
    scan-capture       CAPTURE PASS on both patterns: 41,862 scan cells compared, 0 mismatches
    mbist-sim          pass, fault and reset_after_done pass; prim_ready low for 397 gclk cycles in every run
    flat-timing        FLAT TIMING FAIL (macro lead, below)
    wells-top          0 of 5,292 n-wells without a tap
    ir-maps-top        the top 0.644% (VDD) and 0.777% (VSS) of its 1.875% share; combined 0.902% and 0.931% of 3%
    power-classes-top  129.954 mW in 33 classes: blocks 115.162 mW, own cells 14.792 mW, clock tree 5.988 mW
    bump-currents      232.1 mA a rail at 1.25 x peak; largest bump 9.90 mA (VDD, (2, 4)), 10.02 mA (VSS, (1, 4))

Each of the bad cases (a cut chain, an inverter turned into a buffer, a macro's write enable tied low) failed as it must.

Flat timing (slack and lead in ps) meets setup and hold in every mode but misses the macro lead at FF:

::

    Mode   Corner  Setup WNS     Setup TNS  Hold WNS  Macro hold      Lead, pins   Lead, strobes
    func   slow          6.4           0.0       6.6        90.0   81.4 to 164.4   82.2 to 165.1
    func   fast        291.7           0.0       6.4        40.6   53.7 to 101.9   57.8 to 105.8

    Tile  Registers  Clock pin Register mean      Lead, pins   Lead, strobes
    0          4623      338.7         449.9    53.7 to 66.8    57.8 to 70.9
    2          4623      347.1         459.0    72.8 to 87.0    76.9 to 90.5
    6          4623      349.8         461.0   86.1 to 101.9   90.2 to 105.1
    7          4623      350.6         461.9   90.5 to 101.8   94.7 to 105.8

    func fast: lead outside 50 to 90 ps at 14 of 80 clock pins, farthest 101.9 ps at g_bank[6].u_bank.u_depth1.u_macro/rclk
    func fast: lead outside 50 to 90 ps at 12 of 40 write strobe paths, farthest 105.8 ps at g_bank[7].u_bank.u_depth1.u_macro/wen_in

The tile taps' pads cause it. The ECO's tap mend brings each tap's latest tile clock pin to the mean link arrival less
the tile's insertion delay at FF, and never looks at the lead of the tiles' banks. Step 5 padded the taps of tiles 4 to
7, and step 7 padded the taps of tiles 2 and 3 and, a second time, of tiles 6 and 7, because the target had moved from
329.0 to 336.5 ps with the link registers' mean. A pad adds 16.5 ps at FF and the mend rounds to the nearest count, so
tiles 6 and 7 ended 5 to 6 ps past the target (341.6 and 342.3 ps in the ECO, 349.8 and 350.6 ps in flat timing with the
tile's own tree). Their banks' macro clocks did not move, so the lead of banks 6 and 7 grew to 86 to 106 ps. In P23
every tile lay within 51.2 to 70.5 ps. Taking the second pad off the taps of tiles 6 and 7 alone would leave their
strobe paths at about 90 ps, so the mend has to bound each tap's pads by the lead of its banks (70 +/- 20 ps at FF) as
well as by the link registers' target, and the ECO stage has to run again from step 5. Section 6 gives that run.

The top's own cells draw 14.792 mW, 9.1% below release 1.0's 16.27 mW, where release 1.1 asked for at least 10%. The
class table against P23's (X51) puts 0.27 of the 0.39 mW increase in the clock tree (5.988 against 5.717 mW), and the
rest in flops and logic (4.094 against 4.047 and 2.134 against 2.107 mW). The window differs too: S36 measures slot
uses 32 to 63 of the 64-use workload, where the resolve streams without a gap and its gated return-path branches run
every cycle, while P23's 14.400 mW came from the old workload's window, in which the resolve idled between slots.
Release 1.0's figure was measured on the old workload as well, so the two figures are not from the same stimulus. No
attempt to win the 0.15 mW back was made.

The hand-off views (X55, ``make handoff`` on P24 and T20) read back within 3.20 ps of the sign-off runs in all 18
sessions (the worst the top's setup at SS in func and mbist, +2.2 against +5.4 ps), and the GDS check passes. The
hand-off check's bad-view test (``make handoff-check-test``) was not run again.

6. The ECO stage with the lead-bounded tap mend
===============================================

The tap mend now estimates the macro clock lead of each tile's banks at FF, as the tile's clock pin plus the tile's
insertion delay (114.2 ps) less the arrival at each macro clock pin, and gives a tap no more pads than keep the highest
lead of its tiles' banks 5 ps under the 90 ps ceiling (9922336, specification section 14). X56 ran the mend alone,
writing nothing, on the inputs of P24's steps 5, 7 and 9. Before any tile pad (the inputs of steps 5 and 7) the highest
lead of each tile's banks read 69.1 to 73.9 ps, so one pad of 16.5 ps takes every tile that wanted one past 85 ps. On
step 9's input, with P24's pads in place, it read 89.6 ps for tile 3 and 103.9 and 103.6 ps for tiles 6 and 7, where
flat timing read 88.4, 101.9 and 101.8 ps on P24's final layout (X54): the estimate lies 1.2 to 2.0 ps above flat
timing, on the safe side.

P25 ran the ECO stage again from step 5 on P24's step-4 database, with the finish, on twelve threads (2 h 21 min in all,
with the early drop analysis and the tile slews). The figures after each step are listed below, as in section 4.

======  ===========================  ===========================  ====================================================
Step    Work                         After (setup / hold, ps)     Notes
======  ===========================  ===========================  ====================================================
5       clock-pin splits, hold       SS +4.9 / +8.9, FF +8.0      37 clock nets split as in P24; the taps of tiles 4/5
        repair, route                (the repair's estimate)      and 6/7 wanted one pad each and got none (highest
                                                                  leads 71.2 and 71.5 ps), 190 new cells, 363 nets
                                                                  routed again, 0 violations (36 min 52 s)
6       threshold swaps              SS +0.6 / -29.1, FF -2.8     22 cells swapped on 2 failing endpoints (before:
                                                                  setup -7.9 ps at SS)
7       hold repair, route           SS -3.1 / -0.4, FF +7.7      the taps of tiles 2/3, 4/5 and 6/7 wanted 1, 1 and 2
                                     (step 8's extraction)        pads and got none (73.9, 71.2, 71.5 ps), 265 new
                                                                  cells, 522 nets routed again, 0 violations (36 min
                                                                  42 s)
8       threshold swaps              SS +3.9 / -0.4, FF +1.3      12 cells swapped on 1 failing endpoint, 5 drivers
                                                                  swapped for slew
9       hold pass again, route       SS +2.8 / +6.9, FF +8.5      no clock net over 55 ps, no pad, 5 new cells, 10
                                     (step 10's extraction)       nets routed again, 0 violations (33 min 54 s, 35.6
                                                                  GB at its peak)
10      threshold swaps              SS +2.8 / +6.9, FF +8.5      no failing endpoint, nothing swapped; 352 SLVT of
                                                                  57,449 cells
======  ===========================  ===========================  ====================================================

The link registers ended -16.9 to +23.3 ps (SS) and -38.3 to -12.6 ps (FF) from their mean arrival. Without the tap
pads the tile clock pins lie 309.9 to 332.6 ps at FF in the ECO's timing, up to 26.5 ps before the trunk's target (329.0
ps at step 5, 336.4 ps at step 7), and the paths across the tile boundary carry it: the top's setup at SS and hold at
FF after step 10 lie 0.6 ps and 0.4 ps above P24's.

S37 is ``signoff run --record`` on P25's final database with T20's sign-off views, written again from P25's tile slews
(``make signoff-top``, six jobs, 69 min). Its verdict is

::

    SIGNOFF OPEN hsr_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

The open item is the wells row of the pending list alone, with the same 1,904 n-wells. Its figures against S36:

=======================================  ====================  ====================
Figure                                   S36 on P24            S37 on P25
=======================================  ====================  ====================
setup at SS, TT, FF                      +5.4, +108.9,         +5.4, +108.5,
                                         +166.6 ps             +166.8 ps
hold at SS, TT, FF                       +6.6, +19.2, +3.5 ps  +6.9, +13.2, +3.5 ps
clock-pin slew at TT                     53.2 ps               53.2 ps
port skew at SS, TT, FF (limit 47.15)    43.6, 45.1, 45.4 ps   44.0, 45.3, 45.7 ps
Liberty slew, worst, at SS and FF        292.7, 257.0 ps       292.6, 257.3 ps
power at peak                            129.954 mW            129.925 mW
clock network (clock_power_mw)           6.008 mW              5.997 mW
cell area                                4,998.9 um2           4,974.9 um2
=======================================  ====================  ====================

The port skew's worst register is ``u_broadcast.g_group[0].data_q[104]`` in every corner, as on P24, now 45.7 ps after
the mean at FF and 1.5 ps inside the limit.

The project's checks on P25 and T20 (X57, ``make signoff-top-checks`` and the power and IR scripts):

::

    scan-top           SCAN PASS: all 72 chains shift; SCAN LENGTH PASS: each its stitched length
    scan-capture       CAPTURE PASS on both patterns: 41,862 scan cells compared, 0 mismatches
    mbist-sim          pass, fault and reset_after_done pass; prim_ready low for 397 gclk cycles in every run
    flat-timing        FLAT TIMING PASS
    wells-top          0 of 5,292 n-wells without a tap
    assert-test        the unmodified RTL passes and the write-back fault trips the assertion
    ir-maps-top        the top 0.644% (VDD) and 0.777% (VSS) of its 1.875% share; combined 0.902% and 0.931% of 3%
    power-classes-top  129.925 mW in 33 classes: blocks 115.173 mW, own cells 14.752 mW, clock tree 5.976 mW
    bump-currents      232.0 mA a rail at 1.25 x peak; largest bump 9.89 mA (VDD, (2, 4)), 10.02 mA (VSS, (1, 4))

Each bad case (a cut chain, an inverter turned into a buffer, a macro's write enable tied low) failed as it must.
Flat timing, slack and lead in ps:

::

    Mode   Corner  Setup WNS     Setup TNS  Hold WNS  Macro hold      Lead, pins   Lead, strobes
    func   slow          4.6           0.0       6.9        90.0   81.4 to 109.0   82.2 to 108.9
    func   fast        294.7           0.0       6.4        40.6    53.8 to 71.9    57.9 to 75.2

    Tile  Registers  Clock pin Register mean      Lead, pins   Lead, strobes
    0          4623      338.6         449.9    53.8 to 66.8    57.9 to 71.0
    3          4623      329.5         441.2    61.8 to 71.9    65.9 to 75.2
    6          4623      317.3         428.5    54.1 to 69.4    58.2 to 72.6
    7          4623      318.0         429.3    58.0 to 69.2    62.2 to 73.2

The shift and mbist modes give the same hold and leads (shift's setup at SS is +725.8 ps). Every lead lies within 50 to
90 ps at FF, 3.8 ps above the floor on bank 0 and 14.8 ps under the ceiling on the strobes of tile 3. The slow corner's
leads are not held to the band (specification section 14).

The top's own cells draw 14.752 mW, 9.3% below release 1.0's 16.27 mW: the target of 10% is still missed by 0.11 mW.
Against P24 the hold cells fell from 10,255 to 9,930 (0.156 to 0.128 mW) and the clock tree from 5.988 to 5.976 mW; no
change was made for power.

The hand-off views (X58, ``make handoff`` on P25 and T20, 9 min) read back within 2.89 ps of the sign-off runs in all
18 sessions (the worst the top's setup at FF in func, +163.9 against +166.8 ps; at SS +3.3 against +5.4 ps), and the
GDS check passes.

7. Not run
==========

Release 1.0's top was not measured on the new workload, and no change to win back the top's own power has been tried on
the mended RTL. The hand-off check's bad-view test (``make handoff-check-test``) did not run again on P25.
