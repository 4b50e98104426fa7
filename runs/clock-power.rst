==============================
Release 1.1: clock-tree power
==============================

1. Baseline
===========

T15 rebuilt release 1.0's tile from commit 3ecc2de on this build machine, and S25 signed it off with the figures of S9
and S24 (setup +40.3 ps at SS, hold +4.9 ps, 8.161 mW at peak). ``make power-classes-tile`` (the script of commit
e4358ba) splits S25's per-instance table by class:

::

    class                          cells  internal switching   leakage     total  share
    clock tree stage 1 to 5           47     0.229     0.227    0.0004     0.457   5.6%
    clock tree stage 6               267     1.153     0.818    0.0032     1.974  24.2%
    clock tree stage 7               191     0.069     0.000    0.0009     0.070   0.9%
    clock gates                        9     0.004     0.000    0.0000     0.004   0.1%
    flops                           4623     2.743     0.180    0.0128     2.936  36.0%
    combinational                  25033     1.193     0.832    0.0668     2.092  25.6%
    repair buffers                  2041     0.105     0.472    0.0022     0.579   7.1%
    hold cells                      1308     0.024     0.024    0.0001     0.049   0.6%
    clock tree, all stages                                                 2.502  30.7%
    total                          71815                                   8.161
    leakage LVT 0.0235 mW, RVT 0.0019 mW, SLVT 0.0612 mW

Stage 6 is the 264 BUFx24 leaves and three dummy loads, stage 7 the other 188 dummy loads, which switch nothing of
their own. The classes follow the masters and names: repair buffers are every BUF or HB cell off the clock network,
hold cells those named ``hold``, and combinational the rest of the logic, inverters included.

2. Candidates
=============

Six trees were built by the tree builder on T15's placement, each in a folder of its own with the flow's own CTS stage
and repair, and read by the tile report's tree section (stages, power of the clock network with the default activities
at TT, worst clock-pin slew at TT, mean register arrival and skew at SS and FF, hold buffers inserted). The table is in
the specification, section 14.1. T15a is T15's own tree. T15b to T15f changed the buffer list, the leaf buffer, the
cluster size and diameter, the root and tree buffers and the dummy loads, one reasoned step at a time:

* T15b took the buffer choice's derate to 1.0 with BUFx4 first in the list: BUFx4 leaves, but the automatic clusters
  of about six registers doubled the leaf count, and the tree kept 2.66 of 3.55 mW.
* T15c fixed clusters of 30 within 20 um: 1.39 mW, but 61.8 ps of clock-pin slew at TT, over the limit.
* T15d put BUFx8 on the same clusters: 37.1 ps, 1.82 mW, and 945 hold buffers against 1,337.
* T15e tried BUFx4 on clusters of 20 within 15 um: 48.9 ps, too little margin for routing and the top's transition.
* T15f kept T15d's leaves under a BUFx16f root and BUFx12f tree buffers: 1.70 mW, 866 hold buffers and a shorter
  insertion delay. It is the tree of ``tile_clock_tree.tcl``, and a seventh build on T15's placement with that script
  gave T15f's tree.

3. The new tile
===============

T16 built the tile with the tree script and the core at the die goal's floor (64.26 x 128.52 um, die 8,679.8 um2),
from commit b3fb3b6. Its global route had no overflow, and the routed tile filled 57.4%. S26, its sign-off run,
measured 6.887 mW at peak and failed one check:

::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 8 pins over; worst u_walker/_5887_/A 0.3213 ns (at most 0.32)
        fail slew/func/FF: 22 pins over; worst u_walker/_5887_/A 0.3405 ns (at most 0.32)

The pins are loads of one walker net of 77 loads, driven by a BUFx10 that placement's repair inserted. It met
Liberty's 320 ps on the global route and exceeded it once routed. The tile's repair had no slew margin, where the top's
keeps a fifth of the limit for the same reason. A threshold swap of the driver, tried in a session on T16's database,
took the flow's extraction from 321.3 to 314.3 ps, too little against sign-off's 340.5 ps, so the flow was changed
instead: repair now keeps slew 10% under the limit (cd7c47c). T17 rebuilt the tile with it, and S27 passed:

::

    SIGNOFF PASS hsr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

S27 ran with ``--record`` and wrote the tile's figures to runs/signoff.csv. Its power by class:

::

    class                          cells  internal switching   leakage     total  share
    clock tree stage 1 to 5           40     0.089     0.052    0.0003     0.139   2.0%
    clock tree stage 6               123     0.080     0.103    0.0006     0.183   2.7%
    clock tree stage 7                65     0.260     0.657    0.0002     0.917  13.3%
    clock gates                        9     0.004     0.000    0.0000     0.004   0.1%
    flops                           4623     2.768     0.184    0.0128     2.964  43.1%
    combinational                  24997     1.160     0.838    0.0664     2.065  30.0%
    repair buffers                  1886     0.105     0.467    0.0023     0.574   8.3%
    hold cells                       894     0.015     0.019    0.0001     0.034   0.5%
    clock tree, all stages                                                 1.241  18.0%
    total                          71358                                   6.882
    leakage LVT 0.0210 mW, RVT 0.0018 mW, SLVT 0.0598 mW

Stage 6 holds the 99 leaves of the gated subtrees and the trunk's last buffers, stage 7 the 65 leaves of the ungated
registers, which switch every cycle at peak. The tree's power halved (2.502 to 1.241 mW), the internal power of the
last two stages fell from 1.222 to 0.340 mW, and the flops' clock pins, which the tree cannot change, stayed at 2.96 mW.

4. Tile figures
===============

The table compares the tile of 1.0 with that of 1.1.

=======================================  ====================  ====================
Figure                                   1.0 (T15, S25)        1.1 (T17, S27)
=======================================  ====================  ====================
Power at peak                            8.161 mW              6.882 mW (-15.7%)
Setup at SS, hold (worst corner)         +40.3 ps, +4.9 ps     +34.9 ps, +3.2 ps
Clock-pin slew at TT                     26.4 ps               51.5 ps
Insertion delay at SS, TT, FF            242, 178, 142 ps      222, 160, 126 ps
Hold cells                               1,308                 894
Die, utilisation                         8,822.6 um2, 58.3%    8,679.8 um2, 57.4%
Cell area (sign-off figure, no taps)     4,853.6 um2           4,695.1 um2
SLVT share of cells                      15.0% of 33,519       15.2% of 32,637
IR at 1.25 x peak, VDD and VSS           0.768%, 0.794%        0.596%, 0.587%
=======================================  ====================  ====================

The checks on T17 after S27 (X41): the scan shift through all 8 chains with their stitched lengths, the three bad
cases of ``scan-tile-test`` failing, the IR maps of both rails within the tile's 1.0% share, the routed utilisation
at 57.4% (``check-floorplan-routed``) and its bad case failing.

The placed tile of T17 is drawn in ``img/hsr_tile_t17_place.png`` (``make -f flow/tile.mk tile-image``), and S27's drop
maps at 1.25 x peak in ``img/hsr_tile_ir_vdd_t17.png`` and ``img/hsr_tile_ir_vss_t17.png``.

The leaves' clock-pin slew rose from 26.4 to 51.5 ps at TT, 8.5 ps under the limit: the estimate at the tree gave 36.1
ps, and routing adds the rest. It stays the figure to watch when the tree is changed again.

5. The top
==========

P20 built the top on T16's views with the top's clock scripts of 64dd750: the trunk read T16's insertion delay,
114.3 ps at FF, in place of the 127 ps constant, and the register tree took LVT BUFx8 leaves of up to 20 registers
(design review G1). Its tree set the tile pins at 370.9 to 376.7 ps and the macro pins at 405.7 to 429.1 ps at FF
against a register mean of 487.7 ps, within half a pad of the targets R - 114.3 ps and R - 70 ps. Its global route had
no overflow. It was stopped in its detailed route when T17 replaced the tile.

P21 repeated the top from synthesis on T17's views, from commit aeda015. Its figures so far:

::

    tree          Tile insertion delay 114.2 ps at FF; 53 pads to the arrival targets; 3,835 hold buffers
                  tile pins 359.2 to 372.6 ps, macro pins 395.3 to 427.8 ps at FF
    global route  overflow 0; setup -72.2 ps at SS (global-route parasitics)
    route         0 violations
    ECO step 1    setup -10.5 ps at SS on the extraction, 97 threshold swaps, then +3.3 ps
    ECO step 2    link registers -25.4 to +13.9 ps at SS and -40.2 to -14.2 ps at FF from the mean, pads at 27
                  leaves; one register 79 um from its leaf (133.7 ps of clock slew at SS) given a leaf of its own
    ECO step 3    extracted after step 2: setup -25.5 ps at SS, hold -68.3 ps at SS and -14.3 ps at FF; hold repair
                  with its 8 ps margin inserted 796 cells (hold +8.0 ps at SS, +8.5 ps at FF, setup unchanged), and
                  1,570 nets were routed again

Step 3's route then stopped:

::

    [ERROR DRT-1231] Pin g_bank\[1\].u_bank.resolve_tags\[119\]$_DFF_P_/SI does not have access point
    Error: top_eco_route.tcl, 23 DRT-1231

The pass legalises its new cells with every other cell locked. A hold cell placed against the flop was the first
suspect, so P21b ran step 3 again on step 2's result with every new and resized cell padded by a site on each side.
Its repair gave the same figures and the same 796 new cells, and its route stopped on the same pin after its first
optimisation pass (120 violations). The padding therefore did not cure it and was taken back, and the cause is still
open: the neighbours and the guides of that pin were not read, because the failing pass writes no database.

The neighbours of that flop were read later on step 2's database: it sits in a row beside a tap cell, among other
resolve-entry flops, and its scan-in net kept the wires of the first route.

6. The top's ECO, continued
===========================

Guidance for the kit names this stop (DRT-1231 on nets that the ECO did not touch) and two ways out that served: the
failing nets' wires destroyed too, or every wire destroyed and the guides kept. The database keeps a guide for each of
its 42,202 routed nets, so ffa5cd5 gives the third step the second way (``eco_route`` with scope ``all``): its hold
repair is unchanged, and every signal net is then routed again from its guide.

P21c ran that third step on P21's step-2 database (the same repair, 796 new cells, hold +8.0 ps at SS and +8.5 ps at FF on
the old extraction). Its route took 46 min at 8 threads and ended with 0 violations, 33.0 GB at peak. Step 4 then read,
on the new extraction, setup -32.0 ps and hold -6.3 ps at SS; 492 threshold swaps took setup to +14.1 ps, 223 drivers
of nets near the slew limit took a faster flavour, and hold stayed at -6.3 ps at SS on one input (``prim_data[75]`` to a
decoder entry), with no slower flavour left on its path. The finish stage wrote the GDS.

S28 (``signoff run`` on that result, stopped after its routing group, so not recorded) failed three groups:

::

    FAIL  electrical  slew at SS, TT and FF: 40, 42 and 60 pins over, worst _24860_/B 339.1, 346.5 and 370.6 ps
                      (one net of 125 loads)
    FAIL  slack       hold at SS: -2.8 ps, prim_data[75] to u_decoder.g_entry[1].packet[75]
    FAIL  clocks      clock-pin slew at TT: 24 of 4,979 pins over 60 ps, worst 66.2 ps on a bank-4 resolve-entry flop
    OPEN  lvs         the wells item alone (pending row, tool:), 1,904 n-wells

and passed lock, size, placement, structure, design, parasitics, crossings, corners, equiv, grid, bench, exceptions,
constrained, sdc, coverage, power, macros, gatesim, rtl, ir and routing.

The slew and hold misses came with the whole reroute: the step 3 repair had judged the old wires. The clock-pin slew
did not: the leaf nets of the bank-4 resolve entries kept their capacitance within 0.05 fF through the reroute (12.5 fF
on the worst one in P21's step-1 extraction and after). These are the first clock-pin slews of the top's new register
tree after routing, and release 1.0's top, with BUFx24 buffers throughout, read 59.7 ps.

X42, a session on step 4's database, listed every clock net with a pin over 50 ps at SS (63 nets) and swapped each
driver up the ladder BUFx4, 6f, 8, 12f, 16f, 24 until its pins met 50 ps: the bank-4 leaf nets stayed at 59.9 to 65.2
ps on a BUFx24, and the gated nets of the level-4 tree at up to 209 ps on their leaf buffers' inputs. Their wires,
not their drivers, set the slew, so the upsizing was not kept.

P21d continues P21c with the fifth and sixth steps of 5b40560 and the seventh and eighth of 8cad1a5. The fifth
(``top_eco_hold.tcl``) found the worst register or clock-gate pin at 87.0 ps at SS and split 41 clock nets by a clone of
their driver at the far half's centre: five leaf nets of the register tree, two leaves that reach a bank's clock gate,
five level-4 nets of the gated bank-4 resolve tree, two level-4 nets of the register tree whose leaf buffers saw over 80
ps, and 27 leaves of the link subtree. Its hold repair then added 82 cells, and its route of the 211 nets that it touched
ended with 0 violations. The sixth step read setup +1.2 ps at SS and hold -7.4 ps at FF on the new extraction, the
link registers -9.1 to +30.7 ps at SS and -34.6 to -9.1 ps at FF from the mean; the hold miss is a shift path between
two BIST flops whose capture clock came later behind a split leaf, with no slower flavour on it. The fifth step had
repaired hold before its new nets were extracted, so the seventh step runs the same pass on the sixth step's
extraction, and the eighth swaps again.

The seventh step found every clock pin within 54.7 ps at SS, split nothing, and added 29 hold and slew cells. Its
route of the 57 touched nets stopped again on the scan pin of ``g_bank[1].u_bank.resolve_tags[119]`` (DRT-1231), the
flop of P21's stop, in the router's second optimisation pass. The cells on a touched net now lose the wires of their
other nets as well (a467322): run again, the step removed the wires of 1,960 nets, and its route ended with 0 violations
in about 40 min. The eighth step then read setup +2.0 ps at SS, hold +6.7 ps at SS and +8.1 ps at FF, the link
registers -8.6 to +31.2 ps at SS and -34.1 to -8.6 ps at FF from the mean, and swapped six drivers for slew; 333 of
54,661 cells are SLVT. P21d's fifth and sixth steps ran with the route procedure of 8cad1a5, before that change; a
rebuild runs them with it.

S29, ``signoff run --record`` on P21d (a467322's files; the record item did not apply, since the run fails), ended

::

    SIGNOFF FAIL hsr_top (not signed off): 26 passed; failed: clocks, electrical; open: lvs; not applicable: frozen,
    antenna, rebuilt, faults, record
    FAIL  electrical  slew at FF: 26 pins over; worst _24806_/B 336.2 ps (at most 320)
    FAIL  clocks      port_skew at SS (func, mbist): 52.9 ps (at most 47.15), g_bank[0].u_bank.resolve_tags[5]/CLK
                      at 734.1 ps, mean 787.0 ps; 1 of 828 port registers over
    OPEN  lvs         the wells item alone (pending row, tool:), 1,904 n-wells

The run wrote its figures to ``signoff.csv`` (setup +3.2 ps, hold +6.7 ps, 129.612 mW, cell area 4,762.11 um2 as the
command counts it). Slack passes in every mode and corner (72 of 72), and the clock-pin slew at TT passes: the driver clones of the fifth
step mended S28's 24 pins. The 26 slew pins are the loads of one 107-load net of the resolve path, ``net25432``,
driven by a BUFx16f wire buffer that the slew repair put back in each ECO step (wire22086, wire25353, wire25433); the
flow's sessions read 316.2 ps on it, sign-off at FF 336.2 ps, and a buffer on the wire does not mend a net that needs
its loads split. The port-skew register lies in bank 0, whose clock gate took a driver clone in the fifth step (87.0 ps
of clock-pin slew at SS before): its gated tree now arrives earlier than the rest.

X43, the top's own checks on P21d beside S29 (``make signoff-top-checks``, then ``ir-maps-top``, ``power-classes-top``
and ``bump-currents``):

::

    scan-top        SCAN PASS: all 72 chains shift; SCAN LENGTH PASS (their stitched lengths); the cut-chain case fails
    scan-capture    41,837 scan cells compared, 0 mismatches, in both patterns (func, gates_open); the case with an
                    inverter turned into a buffer fails with one mismatch
    mbist-sim       MBIST PASS in pass, fault and reset_after_done; the case with one macro's write enable tied
                    low fails (tile 0 u_depth0 reads as faulty)
    flat-timing     FLAT TIMING FAIL: setup +14.1 ps at SS, hold +6.7 ps at SS and +6.4 ps at FF, macro hold +33.1 ps
                    at FF, in every mode; the macro lead at FF is 42.2 to 70.5 ps at the pins and 46.3 to 73.7 ps on
                    the strobes, under the 50 ps floor on the banks beside tiles 4 and 5 (42.2 to 54.1 ps), whose
                    tile clock pins arrive at 313.0 and 312.6 ps against 322.1 to 333.3 ps for the others
    ir-maps-top     the top 0.679% (VDD) and 0.767% (VSS) of its 1.875% share, both levels combined 0.903% and 0.933%
                    of 3%, at 1.25 x peak
    power-classes   FAIL: the classes add up to 14.559 mW, the run's power_mw is 129.612 mW; the per-instance table
                    holds the top's own cells only, and the script does not yet take the tiles' and macros' power
                    (macro_power_mw, 115.209 mW) from the report
    bump-currents   FAIL: 342 feed points of signoff/hsr_top.bumps.toml have no wire in the run's VDD current table

``make`` stopped at flat timing's failure, so ``wells-top`` and ``assert-test`` did not run on P21d, and neither did
``make handoff``. The top's own cells draw 14.559 mW at peak in S29 (internal 7.712, switching 6.829, leakage 0.018
mW; the clock network 5.733 mW), against 16.27 mW in release 1.0 (S19: 141.55 mW less the SRAMs' 60 mW and eight
tiles at 8.16 mW), 10.5% less; the block at peak draws 129.612 mW against 141.55 mW. The drop maps are in
``img/hsr_top_ir_vdd_p21d.png``, ``img/hsr_top_ir_vss_p21d.png``, ``img/combined_ir_vdd_p21d.png`` and
``img/combined_ir_vss_p21d.png``, and the routed top in ``img/hsr_top_p21d.png``.

X44, ``make handoff`` on P21d and T17 with S29's and S27's parasitics (bde9a5b), the first read-back with a tile early
derate for each corner: every session within 2.13 ps of the sign-off runs (tile TT hold, 4.3 against 6.4 ps); the top
at FF reads hold +9.8 ps and at SS +6.7 ps, the same as S29 to 0.01 ps, and setup at SS +1.8 against +3.2 ps; the GDS
check passes. ``make handoff-check-test`` then failed the damaged views with every planted fault.

R2, the release run ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of ffa5cd5, started at 22:14 beside P21c.
Its tile part (T18) gave the final netlist, DEF and database of T17 byte for byte, and its tile sign-off read
``SIGNOFF PASS hsr_tile: 27 passed`` at 6.882 mW; the clone stood outside the project's place beside the locked limits,
so the lock item did not apply. R2 was stopped in its top's global route once S28 showed that the top's ECO stage needed
another step.


7. The top's last mends and its sign-off
========================================

S29 and X43 left three misses on P21d, each traced to its cause in X45, sessions (not kept) on step 8's database and
extraction:

- ``net25432`` has 107 AO21 loads in an 8 x 29 um box behind a chain of three BUFx16f wire buffers. Its driver's output
  slew is 21.8 ps at SS and its far loads' 308.1 ps in the flow (336.2 ps at FF in sign-off): the wire's resistance to
  the far loads, not the driver, sets the slew, and the slew repair of each ECO step put back one more wire buffer.
- The bank-0 resolve leaf ``clkbuf_4_0_0_g_bank[0].u_bank.resolve_return_clk`` drives eight registers at 734.1 ps at
  SS against the top's mean of 787.0 ps; of them only ``resolve_tags[5]`` is on a port path. The fifth step had split
  the bank's clock-gate input behind a driver clone (``clk_eco_clone_4``), which shortened the whole gated tree.
- The tile clock pins read 317.4, 326.1, 304.9 and 313.5 ps at FF on the taps of tiles 0 and 1, 2 and 3, 4 and 5, and
  6 and 7, against the trunk's target of R minus the tile's insertion delay, 433.9 - 114.2 = 319.7 ps. Tiles 4 and 5
  were 15 ps early, so their banks' macros led their registers by too little. The paths that a pad at their tap would
  lengthen had room: setup at SS out of tiles 4 and 5 +129.5 and +137.6 ps, hold at FF into them +49.4 and +41.6 ps.

P22 ran a ninth to twelfth ECO step on P21d's result. The ninth (``top_eco_balance.tcl``, 21417d7) splits the loads of
every signal net of more than 32 loads with a load over 280 ps into groups of at most 24 behind BUFx4 buffers, pads
every leaf whose port register lies more than 40 ps from the mean, and pads every tile tap to the trunk's target; then
it repairs slew and hold and routes what it touched. It took four starts to run: two stopped on a script fault before
any edit, and two were stopped by hand when the port registers came out as 4,855 (every register that the reset and
scan ports reach) and as 811 (the tree stage's count, one worst path an output). Counted as the registers that the link
and scan inputs reach and that reach the link and scan outputs, they are 828, sign-off's own count. One start also ran
the first step again, since the edited script changed the stage stamp: its database was the same as before byte for
byte. The step ran as follows:

::

    load splits   net25432: 107 loads, 308.1 ps, into 5 groups of at most 22
    port pads     828 port registers; the bank-0 leaf (-52.9 ps at SS, -35.6 ps at FF): 1 pad
    tile pads     tap of tiles 4 and 5 (304.9 ps at FF, target 319.7 ps): 1 pad; the others within half a pad
    repair        hold at FF -0.5 ps after the pads, +8.1 ps after repair; 14 new cells, 592 nets cleared
    route         0 violations
    step 10       on the new extraction: setup +1.8 ps at SS, hold +8.6 / +7.8 ps (SS / FF); no swap
    step 11       clock pins within 54.7 ps at SS, nothing split; one hold cell; route of 10 nets, 0 violations
    step 12       setup +1.9 ps at SS, hold +9.0 / +8.7 ps; no swap; 336 SLVT of 54,676 cells

The tenth to twelfth steps ran on f7fe705, which numbers a second run's driver clones on from the first run's.

S30, ``signoff run --record`` on P22, failed only where the pending list still held the three rows of S29 and X43:

::

    SIGNOFF FAIL hsr_top (not signed off): 26 passed; failed: clocks, electrical; open: lvs; not applicable: frozen,
    antenna, rebuilt, faults, record
    FAIL  electrical  nothing fails under the pending row hsr_top:electrical:slew/*/FF: remove the row
    FAIL  clocks      nothing fails under the pending row hsr_top:clocks:port_skew/*/SS/gclk: remove the row
    OPEN  lvs         the wells item alone (pending row, tool:), 1,904 n-wells

Its figures: Liberty's slew 286.5 ps at SS, 254.2 ps at TT and 251.2 ps at FF, all under 320 ps (336.2 ps at FF in
S29); port skew 33.9 ps at SS, 26.6 ps at TT and 38.0 ps at FF against 47.15 ps (52.9 ps at SS in S29; the worst at FF
is still ``u_decoder.g_entry[0].packet[220]``, 9.1 ps inside the limit); clock-pin slew 53.0 ps at TT; setup +3.3 ps
at SS, hold +9.0 ps at SS and +9.8 ps at FF; 129.615 mW at peak, of which the clock network 5.735 mW and the blocks
115.209 mW. The rows went with e5c772c, and so did the macro-lead row, since flat timing passes (below).

X46, the top's own checks on P22 beside S30 (``make signoff-top-checks``, ``ir-maps-top``, ``power-classes-top``,
``bump-currents``):

::

    scan-top        SCAN PASS, all 72 chains at their stitched lengths; the cut-chain case fails
    scan-capture    41,837 scan cells, 0 mismatches in both patterns; the inverted-cell case fails with one mismatch
    mbist-sim       MBIST PASS in pass, fault and reset_after_done; the tied write-enable case fails
    flat-timing     FLAT TIMING PASS: setup +17.7 ps at SS, hold +9.0 ps at SS and +6.4 ps at FF, macro hold +33.3 ps,
                    lead 50.5 to 70.5 ps at the pins and 54.6 to 74.3 ps on the strobes at FF, in every mode
    wells-top       5,292 n-wells, 0 without a tap
    assert-test     the unmodified RTL passes and the write-back fault trips the assertion
    ir-maps-top     the top 0.679% (VDD) and 0.767% (VSS) of its 1.875% share, combined 0.903% and 0.933% of 3%
    power-classes   129.615 mW in 33 classes: blocks 115.209 mW (macro_power_mw), the top's own cells 14.405 mW,
                    clock tree 5.715 mW over 26 stages, flops 4.047 mW, repair buffers 2.412 mW, logic 2.107 mW
    bump-currents   231.5 mA a rail at 1.25 x peak; largest bump 9.92 mA (VDD) and 9.95 mA (VSS)

Flat timing's tile clock pins at FF are now 322.3 to 333.5 ps, tiles 4 and 5 at 329.4 and 329.0 ps (313.0 and 312.6 ps
in X43), and their banks lead by 58.5 to 70.3 ps. The smallest lead, 50.5 ps, is on tile 2, whose tap was 6.4 ps late
and took no pad; it is 0.5 ps inside the floor.

The top's own logic by the job's measure (the block at peak less the SRAMs' 60 mW and eight tiles at 6.882 mW) draws
14.559 mW in S30, 10.5% below release 1.0's 16.27 mW (S19: 141.55 mW less 60 mW and eight tiles at 8.16 mW).
The class table gives 14.405 mW, since the run counts the 0.156 mW that the top's nets switch at the blocks' pins into
macro_power_mw.

S31, ``signoff run --record`` on P22 again with e5c772c's pending list, in which the wells row alone is left, ended

::

    SIGNOFF OPEN hsr_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

with S30's figures (the record item writes them to ``signoff.csv`` and compares nothing). As in release 1.0, only the
command's wells item stays open, a ``tool:`` row; the project's layer check finds no untied n-well (X46).

X48, ``make handoff`` on P22 and T17 with S30's and S27's parasitics: each of the 18 read-back sessions lies within
2.13 ps of the sign-off runs, the top's hold equal to S30's at SS, TT and FF and its setup at SS 1.32 ps below it; the
GDS check passes, and ``make handoff-check-test`` failed the damaged views with every planted fault.

The committed stage (4376051) has eight steps again: the load splits and the pads run inside the hold pass of the fifth
and seventh steps, after its clock-net splits (``top_eco_mend_procs.tcl``), so that a rebuild routes at most four times
in the stage where P22's twelve steps route six times. A leaf or tap whose clock path passes a cell that the same pass
added (a driver clone) waits for the next pass, since its arrival is then an estimate on unextracted nets: on P21c's
step-4 database the bank-0 leaf read 81.0 ps early at SS right after the fifth step's clones, where the extraction gave
52.9 ps in S29. The merged pass ran up to its detailed route on P21c's step-4 database (41 clock nets split, the
107-load net split, the bank-0 leaf left to the next pass, one pad at the tap of tiles 4 and 5) and, in the version
before that deferral, on P21d's step-8 database, where it made the ninth step's edits (14 new cells, 592 nets cleared).
It has not run through a route or from the router's result.

Each detailed route of the top takes 38 to 47 min at 8 threads, however few nets it carries (P22's eleventh step
routed 10 nets in 38 min, and each of the router's first passes walks the whole die), and peaks at 33 GB. From the stage times
of T17, P21 and P22, a clean ``make signoff`` at the committed thread counts would take about 6.7 h: the tile 41 min,
the top to its routed result 87 min, the eight ECO steps about 200 min (four routes, one of them the whole reroute), the
finish and views 17 min, and the top's sign-off with its checks 57 min.

X47 ran the top's detailed route again from P21's global-route database at 12 threads (ORFS ``do-5_2_route`` in a
folder of its own): 38.9 min against P21's 47.1 min at 8 threads, a peak of 33.7 GB against 32.5 GB, the same count of
violations after every pass (15,540, 1,950, 1,210, 23, 2, 2, 0) and the same database byte for byte. The top's flow
now runs at 12 threads (``TOP_THREADS``), which takes about 8 min off each of its five detailed routes and brings the
release run to about 6 h; the other stages at 12 threads have not been compared with their 8-thread results.

C17, ``.ci/run`` on a clean clone of e5c772c with an empty HOME, beside S31, passed in 19 min.

The table compares the top of 1.0 with that of 1.1 (each with its own release's tile).

=======================================  ==========================  ==========================
Figure                                   1.0 (P17, S19, X32, X33)    1.1 (P22, S30, X46)
=======================================  ==========================  ==========================
Block at peak                            141.554 mW                  129.615 mW (-8.4%)
Top's own logic (less 60 mW, 8 tiles)    16.27 mW                    14.559 mW (-10.5%)
Top's clock network (clock_power_mw)     7.67 mW                     5.735 mW
Setup at SS                              +0.6 ps                     +3.3 ps
Hold at SS, FF                           +7.6 ps, +7.8 ps            +9.0 ps, +9.8 ps
Clock-pin slew at TT                     59.7 ps                     53.0 ps
Mean register clock arrival at SS        not recorded                787.0 ps
Port skew, worst corner                  within 47.15 ps             38.0 ps (FF)
Hold cells (class table)                 not split                   6,868
SLVT share of cells                      1.1% of 53,670              0.6% of 54,676
Cell area (sign-off figure)              4,795.95 um2                4,763.4 um2
IR at 1.25 x peak, worse rail            0.78% top, 1.20% combined   0.77% top, 0.93% combined
Flat timing, macro lead at FF            54.8 to 70.3 ps             50.5 to 70.5 ps
=======================================  ==========================  ==========================

1.0's top clock-network figure is the command's clock_power_mw in S19's figures; 1.0's top split by class was not
measured, since 1.0's top was not rebuilt on this build machine.
