# Scilly-HSR

Scilly-HSR is the hidden-surface-removal and depth-reuse block of a tile-based deferred GPU, implemented in ASAP7 for
1.06 GHz. Primitives arrive from the setup unit as plane coefficients on a 340-bit valid/ready link. Eight identical
hardened tiles (`hsr_tile`) each test one 4x2 pixel block per cycle against their slice of the depth and tag planes, 64
depth tests per clock in all. The planes are held in 40 two-port SRAM macros in the top (`hsr_top`), which also holds the
packet decoder, the subpass tracker, the resolve path that streams visible tags over a 160-bit link, memory BIST and its
test access port. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are described in
[doc/interface.rst](doc/interface.rst).

![Routed top P25: eight tiles, the bank spine with its two broadcast stage copies, and the south band](runs/img/hsr_top_p25.png)

**The design is not signed off as a whole.** Commit afecd7e mended four faults of the top's RTL
(runs/top-rtl-repairs.rst): BIST_CTRL and the instruction register took a written value half a tck period late, a BIST
run through which tck was stopped was never reported, a read of BIST_CTRL lost the reported result, and the resolve
left nine idle cycles between slots, which held the sustained peak workload to 55.06 depth tests per clock (64.00 with
the mends, F5). The tile, whose files did not change, signs off at the release bars (T20, S35). The top was laid out
again from the mended RTL (P24), and its ECO stage ran again from its fifth step with a tap mend bounded by the macro
clock lead (P25, on the flow of 3241c47). Its sign-off leaves only the command's well-tap item open, which counts the
tiles' taps wrongly (a `tool:` row; the project's layer check passes in its place):

    SIGNOFF PASS hsr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults       (S35)
    SIGNOFF OPEN hsr_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt,
      faults, record                                                                                         (S37)

Flat timing across both levels passes in every mode, with the macro clock lead at FF within 53.8 to 75.2 ps (X57). One
target is missed on P25 and listed in `signoff/pending`: the top's own logic draws 14.752 mW at peak (S37, X57), 9.3%
below release 1.0's 16.27 mW, where release 1.1 asked for 10%; the mended resolve streams without a gap over the new
workload's window, while 1.0's figure came from the old one. The scan, capture and BIST simulations pass on the final
netlists, and the hand-off views read back within 2.89 ps of the sign-off runs in 18 sessions (X58).

Release 1.1 (run R3, tag v1.1 on commit 1ec8e61) cuts the clock trees' power (runs/clock-power.rst,
runs/release-1-1.rst). Its tile, with a tree of BUFx8 leaves under a BUFx16f and BUFx12f trunk in place of BUFx24
throughout, draws 6.88 mW at peak against 8.16 mW in release 1.0, and the top's own logic 14.55 mW against 16.27 mW
(-10.6%). R3 ran `make signoff SIGNOFF_ARGS=--release` once from a clean checkout with an empty build folder, `signoff
run --release` at both levels, in 4 h 42 min. Its verdicts are

    SIGNOFF PASS hsr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL hsr_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

as in release 1.0: every check of the top passes except the command's own well-tap item, which counts the tiles' taps
wrongly (a `tool:` row in `signoff/pending`, with the project's layer check in its place: 0 of 5,292 n-wells without a
tap, X50). Flat timing across both levels passes in every mode at SS and FF with the macro lead (X50), and the hand-off
views read back within 2.13 ps of the sign-off runs (X51). The top is rebuilt with release 1.1's tile, the trunk's
tile target taken from the tile view, its register tree built as the tile's, and an eight-step ECO stage (specification
section 14) whose fifth and seventh steps split long clock nets and wide loads and pad early leaves and taps; R3's top
(P23) is that stage's first run from the router's result to the end. Release 1.1's tile in R3 (T19) is T17 file for
file; its top (P23) lies within 7.1 ps of slack and 0.01 mW of P22 (S30), the top that the earlier records measured.

Release 1.0 (run R1, tag v1.0 on commit b56c9d0) ran `make signoff` once from a clean checkout with an empty build
folder, with `signoff run --release` at both levels. Its verdicts are

    SIGNOFF PASS hsr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL hsr_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

Every check of the top passes except the command's own well-tap item, which counts the tiles' taps wrongly (a `tool:`
row in `signoff/pending`, with the project's layer check in its place). Without `--release`, the top's full run
`signoff run --record` S19 on P17 ends `SIGNOFF OPEN hsr_top (not signed off): 28 passed; open: lvs`. Flat timing
across both levels passes in every mode at SS and FF (X32, and again in R1). The rebuild gave the tile identical to
T12 and the top as P17 but for the wiring of four nets, with every figure below the same (runs/release.rst). The
figures below come from the runs named beside them (runs/index.rst, section 3, gives each run's commit).

## Targets and measured results

The table gives each target of the specification against the figure measured, with the run that measured it (runs are
described in [runs/index.rst](runs/index.rst)). The tile is T20 (S35) and the top P25 (S37), on the mended RTL; flat
timing and the project's checks on both are X57.

| Target | Measured | Run |
|---|---|---|
| gclk 1.06 GHz, setup at SS 0.63 V 100 C | tile +34.9 ps; top +5.4 ps; flat +4.6 ps | S35, S37, X57 |
| Hold at SS, TT and FF | tile +3.2 ps; top +6.9 ps (SS), +13.2 ps (TT), +3.5 ps (FF); flat +6.9 ps (SS), +6.4 ps (FF) | S35, S37, X57 |
| Modes func, shift, mbist | pass at both levels | S35, S37 |
| Uncertainty 30 ps setup, 8 ps hold; 5% OCV | in both SDCs; the sdc check passes at both levels, with the tile's `bc_*` and `rst_n` held to the specification's 400 ps outside the tile | S35, S37 |
| Link registers within 5% of the period (47.15 ps) of the mean clock arrival | the 827 port registers within 44.0 ps (SS), 45.3 ps (TT) and 45.7 ps (FF), the worst `u_broadcast.g_group[0].data_q[104]` in each | S37 |
| Clock-pin slew at most 60 ps at TT; Liberty's slew limits | tile 51.5 ps; top 53.2 ps, Liberty's slew at most 292.6 ps (SS) and 257.3 ps (FF) against 320 ps | S35, S37 |
| Tile 2:1 at 58% utilization, die 8,628 to 8,924 um2 | 2:1 core of 64.26 x 128.52 um at 57.4% (cells and taps over the core), die 8,679.8 um2 | S35, `make check-floorplan-routed` (X52) |
| Top outline at most 153,900 um2, channels at most 12 um | 244.8 x 628.4 um (153,832 um2), channels 10.8 um, south band 66.6 um | S37 |
| Both links on the south edge in bit order | pass (floorplan check) | S37 |
| Layers: tile M1 to M6; top M1 to M7, M8 and M9 power | tile routed on M2 to M6; top signals on M2 to M7 | S35, S37 |
| SLVT at most 25% of cells | tile 15.2%; top 0.6% (352 of 57,449 cells after the ECO stage) | T20, P25 |
| Static IR drop at most 3% at 1.25 x peak | tile 0.60%/0.59% of its 1.0% share; top 0.64%/0.78% of its 1.875%; both levels combined 0.90%/0.93% (VDD/VSS) | X52, X57 |
| Read to write-back at most 6 cycles | 3 cycles, held by an assertion in the tile, armed by the first reset | F2, `make assert-test` (X57) |
| 64 depth tests per clock (goal at least 63), sustained | 64.00 over slot uses 32 to 63 of the 64-use peak workload (55.06 with the RTL before afecd7e) | F5, S35, S37 |
| Scan chains of at most 1,000 flops | 72 chains of 577 to 610 flops shift through the routed top and tiles, each its stitched length; capture of 41,862 cells with 0 mismatches | X57 |
| Memory BIST and its TAP | March C- on the final netlists passes, a stuck bit reads as its macro's fail bit alone, resets after done behave as specified | X57 |
| Macro clock lead 70 +/- 20 ps at FF (design review R12) | 53.8 to 71.9 ps at the pins, 57.9 to 75.2 ps on the strobes (P24, before the tap mend was bounded: up to 105.8 ps, X54) | X57 |
| Tile at peak at most 7.34 mW (release 1.1, 10% below 1.0) | 6.877 mW over the 64-use workload's window, against 8.16 mW in 1.0 | S35, S25 |
| Top's own logic at peak at least 10% below 1.0's (16.27 mW) | **missed**: 14.752 mW, 9.3% less, over the 64-use workload's window (release 1.1: 14.55 mW over the old window, S33); block 129.925 mW | S37, X57, S19 |
| Sign-off | tile SIGNOFF PASS at the release bars; top SIGNOFF OPEN with only the wells item of lvs open (a `tool:` row); release 1.1 (R3) and 1.0 (R1) as above | S35, S37, S33, S22 |

## Status

Open after the top's rebuild with the mended RTL (runs/top-rtl-repairs.rst, sections 4 to 6):

- The top's own logic at 9.3% below release 1.0 instead of 10% (above). Release 1.0's figure and release 1.1's come
  from the old workload's window, in which the resolve idled between slots, and no change to win back the 0.11 mW has
  been tried on the mended RTL.
- The port skew's margin: one broadcast register lies 45.7 ps after the mean at FF, 1.5 ps inside the limit (S37).
- The ECO's tap mend gives a tile tap no more pads than keep its banks' macro clock lead 5 ps under 90 ps at FF
  (9922336). On P25 it placed none, since one pad would have taken each padded tile's banks past 85 ps, and the tile
  clock pins lie up to 26.5 ps before the trunk's target; the ECO's last setup at SS and hold at FF read within 0.6 ps
  of P24's (P25), and sign-off's setup at SS and hold at FF lie within 0.03 ps of S36's (S37).
- The ECO stage has ten steps since 9bfe0fb: the ninth and tenth repeat the hold pass and the flavour swaps, since
  step 7's hold repair estimated +8.0 ps before its route and read -0.6 ps at SS once routed (P24).
- The slot-protocol model follows the mended resolve, with a switched check that must find a slot taken twice (M2).

Closed in release 1.1 (runs/clock-power.rst, runs/release-1-1.rst):

- The release run R3 rebuilt both levels from a clean checkout of 1ec8e61 (tag v1.1) to GDS and ran every check in
  4 h 42 min: the tile SIGNOFF PASS at the release bars, the top failing on the wells `tool:` row alone, flat timing,
  scan, capture, BIST, IR maps, power classes and bump currents passing; its hand-off views read back within 2.13 ps
  (X51). Its top ran the eight-step ECO stage from the router's result to the end for the first time.

- The tile's clock tree is set by `flow/scripts/tile_clock_tree.tcl` (specification section 14.1) instead of the tree
  builder's defaults, which drove every cluster of about 15 registers with a BUFx24. The tree's power at peak fell
  from 2.50 to 1.24 mW and the tile's from 8.16 to 6.88 mW (S25, S27), with a third fewer hold cells. The core stops
  at the die goal's lower bound, because 58% of the smaller area would give a die below it (57.4%, 8,679.8 um2).
- `make power-classes-tile` and `power-classes-top` split a sign-off run's power by class (clock tree by stage, gates,
  flops, logic, repair and hold buffers, blocks, leakage by threshold); `make bump-currents` gives each bump's current
  at 1.25 x peak from the top's drop analysis. Each has a bad-input test in CI.
- The top's trunk reads the tile's insertion delay from the tile view's session instead of a constant.
- The ECO passes share one set-up, and both levels' stage stamps one rule (`flow/stamp.mk`).
- The hand-off gives each corner its own tile early derate; read back on P21d within 2.13 ps of sign-off (X44).
- The top's ECO route no longer stops on a pin without an access point (DRT-1231): the hold-repair step routes every
  net again from its kept guide, and later steps reroute the other nets of every cell on a touched net (P21c, P21d).
- The top's clock-pin slew at TT with the BUFx8 register tree: 24 pins over 60 ps after routing (S28) pass once the
  ECO splits each leaf net with a pin over 55 ps at SS by a clone of its driver (S29).
- The top's three misses of S29 and X43, each traced to its cause (runs/clock-power.rst, section 7): Liberty's slew at
  FF on the 107 loads of one net behind a chain of wire buffers (336.2 ps, now 251.2 ps once its loads are split into
  five groups), the port skew at SS of one bank-0 register behind the clock gate's driver clone (52.9 ps early, now
  33.9 ps within the mean after a pad on its leaf), and the macro lead at FF beside tiles 4 and 5, whose clock tap lay
  15 ps before the trunk's target (42.2 ps, now 58.5 ps after a pad at the tap; 50.5 ps at least over all banks). P22
  ran the mends; S30, S31 and X46 judged them.
- `make power-classes-top` takes the blocks' power from the run's `macro_power_mw` (115.209 mW in S30, beside 14.405
  mW of the top's own cells), and `make bump-currents` counts the wires that leave the run's source pins, 231.5 mA a
  rail at 1.25 x peak with the most loaded bump at 9.92 mA (VDD) and 9.95 mA (VSS) (X46; doc/integration.rst, section
  5.2).

Closed in the earlier rounds, each at its cause (runs/top-closure.rst, sections 16 to 18, runs/release.rst and
runs/testbench-sharing.rst):

- The hand-off read-back compares hold as well as setup with the sign-off runs. A tile FF view with the slow corner's
  delays moved the top's setup at FF by under 1 ps and its hold by 16.1 ps, so only the hold comparison fails it. The
  views built from R1 lie within 1.11 ps of S22 and S21 in every session (X38).
- The tile's scan bench fed every chain from one LFSR, so a chain wired to its neighbour's scan input passed one flop
  short. Every chain now gets a stream of its own, and both scan benches compare each chain's length with the count
  that the flow stitched (X39).
- The walker's take is proved to need no `~active` term from the first reset on, which settles the top's surviving
  control mutant (F4, `make formal` in CI).
- The tile was rebuilt from a clean checkout on a replaced build machine and signed off again at the release bars,
  with every figure of R1 (T14, S24; runs/release.rst, section 7).
- The release run R1 rebuilt both levels from a clean checkout to GDS and ran every check, in 5 h 59 min.
- A tile view's early-derate fragment read under an unknown sign-off role now stops the session (design review F5,
  X36).
- Hold across the tile boundary. The tile's view has one table for each clock-to-output arc, filled from the tile's
  late analysis, so the top's early derate read the tile's outputs up to 19 ps late, and flat timing missed hold by
  5.4 ps on tile 4's `ev_busy` where the view passed it (X31). Each view now comes with an early derate for the
  tile's delay arcs, the smallest ratio of the tile's own early arrival to the table (0.8555 at SS, 0.8531 at FF),
  which sign-off, the ECO stage and the hand-off SDC apply (specification section 15.3). The ECO stage run again with
  it (P17) inserted 209 hold cells, and flat timing passes every mode at SS and FF (X32).
- The ECO stage and the finish are now built from the committed scripts (P17, from P16's router result).

Closed earlier and still holding: the link registers' clock, padded at the subtree's leaves on the routed top (P15,
S19); hold and slew repair on the routed top's extraction; the tile on the 58% core, signed off on its final GDS and
RTL (S9, S10); the broadcast's spine stage in two fenced copies; the clock arrival targets at FF (macro lead inside 70
+/- 20 ps, X32); tile views written one corner a session, from an SDC without driving cells; gate-level simulation
from every start; the decoder held through the BIST's slot reset (design review I9).

Open, the first in `signoff/pending` with its figure, the others weaknesses under which no check fails:

- The command's well-tap item (`tool:`), tried again with the command's version 1.6d (S18 to S20, S22 in the release
  run, S23 on the release run's top, S28 to S31 on release 1.1's top, S33 in its release run, S36 on P24 and S37 on
  P25): it counts 1,920 n-wells of the tile instances without a tap (1,904 in release 1.1, on P24 and on P25), because
  it counts only taps of the top's own tap master. The layer check stands in for it (`make wells-top`: 0 of 5,308
  n-wells untied on P17, run X33, and on P18 in the release run; 0 of 5,292 on P22, X46, on P23 in release 1.1's release
  run, X50, on P24, X54, and on P25, X57). It makes the top's release run fail (S22 in R1, S33 in R3), so the top is not
  signed off by the command.
- At the release bars only the design's own bench counts towards the mutant figures, and one control mutant survives
  at each level (19 of 20, against the bar of 70%): the tile queue's `busy` stuck at 0, which reaches only `ev_busy`
  and which the tile's extra bench catches, and the walker's `~active` held at 0 in its take, which changes nothing
  from the first reset on because `last` is always 1 while the walker is idle (proved by `make formal`, run F4;
  runs/function-bench-mutants.rst, runs/release.rst). At the top, survivor 96 makes the BIST's done toggle flip at each
  of the first seven FLUSH cycles instead of at the last, which ends a run with the same toggle while `done` is still
  0, so no port shows it (F5, runs/top-rtl-repairs.rst, section 2).
- Release 1.1's top is not signed off by the command: its release run S33 (R3) fails on the wells item alone (the
  `tool:` row above), as release 1.0's did. The smallest macro lead is 51.2 ps on tile 2, 1.2 ps inside the floor,
  and the port skew at FF 37.3 ps, 9.9 ps inside the limit (X50, S33). The comparison of 1.1 with 1.0 lacks the top's
  own cells by class, its hold cells and its mean register arrival for 1.0, because 1.0's top was not rebuilt on this
  build machine (runs/release-1-1.rst, section 5).
- The tile's clock-pin slew is 51.5 ps at TT, 8.5 ps under the limit (S27), against 26.4 ps with 1.0's tree.
- S23, X38 and X39 ran over R1's results on R1's build machine, which are no longer on disk, and X38 was not repeated
  on the commit that holds its change.

Setup at SS is met by 5.4 ps, hold at FF by 3.5 ps and the clock-pin slew at TT by 6.8 ps on P25 (S37; 10.3 ps, 9.8
ps and 7.8 ps in release 1.1, S33), so every change to the top must be timed again.

Attempts on the top's slack and clocks, each recorded in runs/top-closure.rst: the link subtree padded from the port
(P12), joined straight to a tree branch (P13), joined through a buffer with the threshold-swap ECO (P14), padded at its
root on the routed top (P15a), and padded at its leaves on the routed top with hold repair after it (P15, P16), which
closed them. Hold across the tile boundary was first traced to its cause in X31 and closed in P17.

RTL: the RTL froze at 264a65d. Three changes followed, each with its reason in its commit: the broadcast's spine stage
in two copies (S5's setup miss), the decoder held through the BIST's slot reset (a failing bench case, I9), and the four
mends of the top's TAP, BIST sequencer and resolve in afecd7e.

`flow/scripts/top_supply_eco.tcl`, the supply ECO of P12's routed database, is no longer needed, because the placement
hook now connects those supplies. It stays in the tree, outside the build and CI, and runs at commit 8313c59.

## Building and testing

The test command that CI runs is

    make test

It runs `signoff run --only lock,design,bench` on the tile and the same with coverage and mutants on the top, the
four-state reset check in Icarus, the proof that the walker's take needs no `~active` term, the tile's flow through
global placement with its constraint, macro and supply check, the floorplan and scan target check, `signoff run --early`
on the placed tile and on the synthesised top, and the four-state, proof, IR map, power class, bump current, placement
and floorplan checks once on a bad input that each must fail. It passed in 22 min 46 s in run C19, on a clean clone of
787c0d0 with an empty HOME, beside the top's ECO stage on twelve threads (18 min in C16 on bb08683 alone). The checks on
routed levels run outside CI; their bad-input targets (`scan-tile-test`, `scan-top-test`, `scan-capture-test`,
`mbist-sim-test`, `flat-timing-test`, `wells-test`, `check-floorplan-routed-test`, `handoff-check-test`, `assert-test`)
were seen to fail as they must.

Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi model checks of the slot protocol and the tile pipeline (outside CI; needs the Debian package rumur) |
| `make -f flow/tile.mk tile-place tile-cts tile-route tile-final tile-views` | the tile's flow stage by stage, and its timing views for the top, one corner a session |
| `make -f flow/top.mk top-final top-ir-early` | the top's flow to GDS, with the scripted ECO on the routed top (threshold swaps, the link subtree's leaf pads, slew and hold repair, each routed pass timed on a fresh extraction), and the early IR run at the bumps that writes the bump fragment of its sign-off configuration |
| `make scan-tile`, `make scan-top` | scan shift through every chain of the routed tile and of the routed top and each chain's length against the count that the flow stitched (with `-test` targets that must fail on a cut chain, and the tile's also on a chain fed from its neighbour's scan input and on a changed stitch count) |
| `make flat-timing` | flat timing of the routed top with its eight tiles, every mode at SS and FF, and the macro clock lead |
| `make ir-maps-tile`, `make ir-maps-top` | IR maps of both rails at 1.25 x peak: the tile, the top, and both levels combined |
| `make scan-capture` | one scan load, functional capture and unload on the final netlists, compared with the RTL from the same load (with `-test`) |
| `make mbist-sim` | March C- from the TAP pins on the final netlists: pass, a stuck bit in one macro, and resets after done (with `-test`) |
| `make formal`, `make formal-test` | the proof (SymbiYosys, k-induction) that no state reached from reset has an idle walker with rows left, so that its take needs no `~active` term; the test must fail on a walker whose reset leaves rows |
| `make assert-test` | the tile's write-back assertion on the unchanged RTL and on a planted write-back fault |
| `make wells-top`, `make wells-test` | the layer check of n-well taps on the top's GDS, in place of sign-off's wells item |
| `make power-classes-tile`, `make power-classes-top` | a sign-off run's power at peak by class: clock tree by stage, clock gates, flops, logic, repair and hold buffers, tiles and macros, leakage by threshold (with `power-classes-test` in CI) |
| `make bump-currents` | each bump's current at 1.25 x peak from the top's sign-off drop analysis, per rail (with `bump-currents-test` in CI) |
| `make check-floorplan-routed` | the routed tile's utilisation against 57 to 59% (with `-test`) |
| `make handoff` | the hand-off views in `build/handoff`, each read back by `make handoff-check` (with `handoff-check-test`) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the checks above at both levels, the tile's sign-off beside the top's flow and the top's checks beside its sign-off run (outside CI; `SIGNOFF_ARGS=--release` gives both runs the release bars; 5 h 59 min in R1) |

The hand-off views are written to `build/handoff/` by `make handoff`, which then runs `make handoff-check`. They stay out
of git.

| View | File | Made by |
|---|---|---|
| GDS of the top, tiles merged | `hsr_top.gds` | `top-final`, copied by `handoff` |
| GDS of the tile | `hsr_tile.gds` | `tile-final`, copied by `handoff` |
| LEF abstract of the top | `hsr_top.lef` | `handoff` (`scripts/handoff_views.tcl`) |
| LEF abstract of the tile | `hsr_tile.lef` | `tile-views`, copied by `handoff` |
| Liberty of the tile at SS, TT, FF | `hsr_tile_SS.lib`, `hsr_tile_TT.lib`, `hsr_tile_FF.lib` | `tile-views-signoff` (SS, FF) or `tile-views`, copied by `handoff` |
| Final netlists | `hsr_top.v`, `hsr_tile.v` | `top-final`, `tile-final`, copied by `handoff` |
| SPEF per corner | `hsr_top_{SS,TT,FF}.spef`, `hsr_tile_{SS,TT,FF}.spef` | `signoff` (parasitics of the sign-off runs), copied by `handoff` |
| SDC per mode | `hsr_top_{func,shift,mbist}.sdc`, `hsr_tile_{func,shift}.sdc` | `handoff` (`scripts/handoff_views.tcl`) |

`make handoff` on the release run's results (run X38, on P18 and T13) read every view back: the setup and hold slack
of both levels in every mode and corner it times lies within 1.11 ps of S22's and S21's figures (the top +0.6 ps of
setup at SS in both), both GDS files are the ones the sign-off runs judged, and the top holds eight tiles. The top's
flat SDC carries the tile views' early derate, the smallest of the three corners' factors (0.848), which reads the top's
hold at FF 1.1 ps worse than sign-off does. `make handoff-check-test` failed on the damaged views as it must (X38),
among them a tile FF view with the slow corner's delays, which only the hold comparison catches.

Results go to `build/`, which may be a link to a folder elsewhere. A stage is redone when the content of its inputs
changes.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with read_slang), SymbiYosys with the Yices SMT solver (`make formal`), Verilator 5, Icarus Verilog,
KLayout, Python 3, GNU make, and rumur for `make model`. The ASAP7 kit is used as installed with OpenROAD-flow-scripts.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `tile/` the hardened tile, `top/` the top's units, `lib/` the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking testbench, its reference model, and the SRAM macro model |
| `model/` | Murphi models |
| `constraints/` | SDC of each level, all modes in one file selected by `SIGNOFF_MODE` |
| `flow/` | ORFS configurations and the project's Tcl hooks |
| `scripts/` | the project's own checks and view generators |
| `signoff/` | sign-off configurations, the locked limits, and the pending list |
| `doc/` | specification, interface description, design review, integration notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
