=====================
Scilly-HSR run record
=====================

1. Runs
=======

Every run that decided something is listed below, failed ones too. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and 30 ps of setup uncertainty, hold is the worse of the slow and fast corners, and both are in ps. Area is the
standard-cell area in um2. A dash means that the run did not produce the figure. Runs named T are tile flows, P top flows,
S sign-off runs, F function checks, M model checks, X the project's own checks on built levels and C the CI run. The
release run R1 is made of the runs T13, S21, P18, S22 and X37, and release 1.1's release run R3 of T19, S32, X49, P23,
S33 and X50.

.. list-table::
   :header-rows: 1
   :widths: 5 9 18 8 8 8 8 6 8 22

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - T1
     - tile
     - synthesis
     - -48.5
     - -394
     - -
     - -
     - -
     - 3,756
     - tile-first-synthesis
   * - T2
     - tile
     - detailed placement
     - -151.3
     - -4,662
     - -
     - -
     - -
     - 4,185
     - tile-walker-offsets
   * - T3
     - tile
     - placement, repaired
     - -76.7
     - -1,147
     - -
     - -
     - -
     - 4,193
     - tile-walker-offsets
   * - T4
     - tile
     - placement, chains stitched
     - -77.1
     - -1,317
     - -
     - -
     - -
     - 4,191
     - tile-walker-offsets
   * - T5
     - tile
     - clock tree, failed (RSZ-0060)
     - -85.7
     - -
     - -52.6
     - -
     - -
     - +10.3%
     - tile-clock-tree-hold
   * - T6
     - tile
     - placement
     - -57.3
     - -721
     - -
     - -
     - -
     - 4,202
     - tile-clock-tree-hold
   * - T7
     - tile
     - global route
     - +84.5
     - 0
     - +0.9
     - 0
     - -
     - 4,899
     - tile-walker-offsets, tile-pins-firm
   * - T8
     - tile
     - GDS
     - +44.2
     - 0
     - +7.9
     - 0
     - 0
     - 4,889
     - tile-routed
   * - F1
     - top
     - bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - function-bench-mutants
   * - F2
     - top
     - bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - function-bench-mutants
   * - M1
     - both
     - model checks
     - -
     - -
     - -
     - -
     - -
     - -
     - model-checks
   * - P1
     - top
     - placement, stand-in tile views
     - -139.2
     - -36,305
     - -
     - -
     - -
     - 2,884
     - top-placement
   * - P2
     - top
     - placement and early IR, stand-in tile views
     - +0.1
     - 0
     - +12.4
     - -
     - -
     - 3,147
     - top-placement
   * - P3
     - top
     - placement, tile views of T8
     - -0.2
     - -0.2
     - -44.1 (ideal)
     - -
     - -
     - 3,247
     - top-placement
   * - P4
     - top
     - placement with scan
     - 0.0
     - 0
     - -44.2 (ideal)
     - -
     - -
     - 3,567
     - top-placement
   * - S1
     - tile
     - full sign-off run on T8
     - +44.2
     - 0
     - +3.6
     - -
     - 0
     - 4,844
     - tile-routed
   * - S1b
     - tile
     - equivalence again, synthesis netlist rewritten
     - -
     - -
     - -
     - -
     - -
     - -
     - tile-routed
   * - T9
     - tile
     - GDS, core for 58%
     - +42.1
     - 0
     - +5.3
     - 0
     - 0
     - 4,843
     - tile-utilisation
   * - S2
     - tile
     - full sign-off run on T9 with --record
     - +42.1
     - 0
     - +5.3
     - -
     - 0
     - 4,843
     - tile-utilisation
   * - S3
     - tile
     - full sign-off run on T9
     - +42.1
     - 0
     - +5.3
     - -
     - 0
     - 4,843
     - tile-utilisation
   * - P5
     - top
     - placement with scan, tile views of T9
     - +0.5
     - 0
     - -42.8 (ideal)
     - -
     - -
     - 3,592
     - top-placement
   * - C1
     - both
     - make test on a clean clone
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-clean-clone
   * - P6a
     - top
     - clock tree, stopped in repair
     - -233
     - -
     - -
     - -
     - -
     - -
     - top-clock-tree
   * - P6
     - top
     - clock tree and repair
     - -208.4
     - -1,419
     - -5.1
     - -
     - -
     - +0.5%
     - top-clock-tree
   * - P7
     - top
     - global route
     - -227.8
     - -15,661
     - -10.1
     - 0
     - -
     - -
     - top-clock-tree
   * - C2
     - both
     - make test on a clean clone, commit b2ec9dc
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-clean-clone
   * - P8a
     - top
     - clock tree and repair, plain-enable RTL
     - -30.9
     - -8,032
     - +3.9
     - -
     - -
     - -
     - top-clock-tree
   * - P8b
     - top
     - global route, no repair after it
     - -80.3
     - -52,439
     - -21.2
     - 0
     - -
     - -
     - top-clock-tree
   * - T10
     - tile
     - GDS, T9 rebuilt from a clean checkout
     - +42.1
     - 0
     - +5.3
     - 0
     - 0
     - 4,843
     - tile-utilisation
   * - S4
     - tile
     - full sign-off run on T10
     - +42.1
     - 0
     - +5.3
     - -
     - 0
     - 4,843
     - tile-utilisation
   * - F3
     - tile
     - bench and mutants with the new directed cases and the tile bench
     - -
     - -
     - -
     - -
     - -
     - -
     - function-bench-mutants
   * - F4
     - tile
     - proof that the walker's take needs no ~active term from the first reset on (the top's surviving control mutant)
     - -
     - -
     - -
     - -
     - -
     - -
     - function-bench-mutants
   * - P9
     - top
     - clock tree on the tile's unfinished views, stopped
     - -60.4
     - -4,964
     - +14.9
     - -
     - -
     - -
     - top-route
   * - P10a
     - top
     - clock tree and repair, die for T9, port skew buffers
     - -6.7
     - -156
     - -2.3
     - -
     - -
     - 3,827 (placed)
     - top-route
   * - P10b
     - top
     - global route, repaired
     - -25.7
     - -1,699
     - +15.0
     - 0
     - -
     - -
     - top-route
   * - P10c
     - top
     - GDS, no ECO
     - -118.8
     - -11,366
     - -43.1
     - 0
     - 0
     - -
     - top-route
   * - P10d
     - top
     - ECO on the routed top, stopped in its route
     - +0.02 (repair)
     - -
     - -14.4 (repair)
     - -
     - 640,866
     - -
     - top-route
   * - S7
     - tile
     - full sign-off run on T10 with the new directed cases and the tile bench
     - +42.1
     - 0
     - +5.3
     - -
     - 0
     - 4,843
     - tile-utilisation
   * - P10e
     - top
     - ECO with the untouched nets' guides cleared, stopped in its route
     - -
     - -
     - -
     - -
     - 642,185
     - -
     - top-route
   * - S5
     - top
     - full sign-off run on P10c, FAIL
     - -118.8
     - -11,370
     - -43.1
     - -
     - -
     - -
     - top-route
   * - S6
     - top
     - sign-off structure, crossings and ir with the configuration fixed after S5
     - -
     - -
     - -
     - -
     - -
     - -
     - top-route
   * - X1
     - both
     - scan shift through the 72 chains of P10c over T10
     - -
     - -
     - -
     - -
     - -
     - -
     - top-route
   * - X2
     - both
     - flat timing of P10c over T10
     - -154.8
     - -102,961
     - -21.3
     - -
     - -
     - -
     - top-route
   * - X3
     - both
     - IR maps of the top and of both levels combined from S6 and S2
     - -
     - -
     - -
     - -
     - -
     - -
     - top-route
   * - T11
     - tile
     - GDS on the 58% core of 64.80 x 129.60 um
     - +42.9
     - 0
     - +2.7
     - 0
     - 0
     - 4,853
     - tile-closure
   * - S8
     - tile
     - full sign-off run on T11, FAIL
     - +42.9
     - 0
     - +2.7
     - -
     - 0
     - 4,853
     - tile-closure
   * - T12
     - tile
     - GDS with M5 straps from edge to edge
     - +40.3
     - 0
     - +4.9
     - 0
     - 0
     - 4,854
     - tile-closure
   * - S9
     - tile
     - full sign-off run on T12, PASS
     - +40.3
     - 0
     - +4.9
     - -
     - 0
     - 4,854
     - tile-closure
   * - S10
     - tile
     - S9 repeated with --record, PASS
     - +40.3
     - 0
     - +4.9
     - -
     - 0
     - 4,854
     - tile-closure
   * - P11
     - top
     - trials of the new placement and clock scripts on T10's views, to the clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - P12
     - top
     - global route on T11's views, repaired
     - -318.9
     - -844
     - +1.2
     - 0
     - -
     - -
     - top-closure
   * - P12
     - top
     - GDS, detailed route clean in 46 min, finish report
     - -49.6
     - -10,318
     - -
     - 0
     - 0
     - -
     - top-closure
   * - S11
     - top
     - full sign-off run on P12, FAIL
     - -49.6
     - -10,320
     - -49.6
     - -
     - 0
     - 4,942
     - top-closure
   * - S12
     - top
     - sign-off grid and ir on P12 with the supply pins of two buffers connected
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - S13
     - top
     - sign-off lvs again on P12 with the supply fix (signoff 1.6d): wells 1,920 as in S11
     - -
     - -
     - -
     - -
     - -
     - -
     - top-wells
   * - X6
     - both
     - scan shift through the 72 chains of P12 over T12
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - X7
     - both
     - memory BIST from the TAP pins on P12 over T12
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - X8
     - both
     - scan load, capture and unload on P12 over T12 against the RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - X9
     - both
     - flat timing of P12 over T12, func at SS and FF
     - -49.6
     - -10,365
     - -44.2
     - -
     - -
     - -
     - top-closure
   * - X10
     - both
     - IR maps of the tile, the top and both combined from S9 and S12
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - X11
     - both
     - hand-off views of P12 and T12, each read back
     - -49.6
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - X12
     - top
     - clock stage again on P12's placement with the shared pad procedure
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - C4
     - both
     - make test on a clean clone, commit 57bb06d
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - C5
     - both
     - make test on a clean clone, commit 8313c59
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - X13
     - top
     - clock stage on P12's placement: the link subtree's joins to the register tree, measured at SS and FF
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - P13
     - top
     - global route, stopped before detailed routing (link subtree joined straight to a first-level net)
     - -73.9
     - -10,467
     - -12.4
     - 0
     - -
     - -
     - top-closure
   * - X14
     - both
     - flat timing on P12 over T12, all six sessions, clock gates without the conditional arc
     - -49.6
     - -10,365
     - -44.2
     - -
     - -
     - -
     - top-closure
   * - X15
     - top
     - clock arrivals by register tree branch on the global routes of P12 and P13
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - X16
     - top
     - P14's tree on a fresh global route: link registers against the mean, the ports' reference register
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - P14
     - top
     - global route (re-chosen reference), then detailed route and finish
     - -35.9
     - -1,649
     - +12.5
     - 0
     - -
     - -
     - top-closure
   * - X17
     - top
     - threshold-swap ECO on P12's routed database (not finished to GDS)
     - +1.7
     - 0
     - -49.3
     - -
     - -
     - -
     - top-closure
   * - X18
     - top
     - ECO stage with LVT swaps alone on P14's routed database (not finished to GDS)
     - -39.5
     - -3,317
     - -29.6
     - -
     - -
     - -
     - top-closure
   * - X19
     - top
     - hold buffers and an incremental route on P14's database, stopped: the router took up every net
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - S14
     - top
     - full sign-off run on P14 after the first ECO stage, stopped in DRC: the ECO had dropped the router's patches
     - -2.2
     - -3
     - -32.8
     - -
     - -
     - -
     - top-closure
   * - C6
     - both
     - make test on a clean clone, commit 457847c
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - X21
     - top
     - sign-off routing check alone on P14's router result before the ECO: pass
     - -
     - -
     - -
     - -
     - 0
     - -
     - top-closure
   * - X20
     - both
     - flat timing on P14 over T12, all six sessions
     - +0.2
     - 0
     - -32.8
     - -
     - -
     - -
     - top-closure
   * - X23
     - both
     - scan shift through 72 chains, scan capture against the RTL and memory BIST on P14 over T12
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - X24
     - both
     - IR maps at 1.25 x peak from S15 (P14) and S9 (T12)
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - S15
     - top
     - full sign-off run on P14 after the mended ECO, FAIL (routing and lvs on stale pending rows; slack, clocks, electrical open)
     - -2.2
     - -3
     - -32.8
     - -
     - 0
     - 4,764
     - top-closure
   * - X22
     - both
     - flat timing on P14 over T12 after the mended ECO, all six sessions
     - +0.2
     - 0
     - -32.8
     - -
     - -
     - -
     - top-closure
   * - C7
     - both
     - make test on a clean clone, commit d65e55f
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - X25
     - top
     - sign-off lvs group on P14 again with the command's version 1.6d: the wells item still counts 1,920 n-wells
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - X26
     - top
     - P14's extraction timed with the link subtree's root delayed by 30, 60 and 90 ps, one corner a session
     - +0.2
     - -
     - -17.3
     - -
     - -
     - -
     - top-closure
   * - P15a
     - top
     - ECO on P14's route in one pass (three pads at the link subtree's root, hold cells, one route), stopped after
       its extraction read the link registers up to 110 ps late
     - -78.9
     - -11,226
     - -88.9
     - -
     - 0
     - -
     - top-closure
   * - P15
     - top
     - ECO on P14's route in four steps: swaps, link subtree leaf pads (routed, extracted), slew and hold repair
       (routed), swaps; to GDS
     - +1.2
     - 0
     - +7.8
     - -
     - 0
     - -
     - top-closure
   * - S16
     - top
     - full sign-off run on P15, stopped after its timing groups: slack and clocks pass, five pins over the slew limit
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - X27
     - both
     - flat timing on P15 over T12, all six sessions: hold -5.4 ps at SS on one tile output
     - +1.2
     - 0
     - -5.4
     - -
     - -
     - -
     - top-closure
   * - P16
     - top
     - P15 with the swap step's slew swaps (389 drivers to LVT); to GDS
     - +1.2
     - 0
     - +7.8
     - -
     - 0
     - -
     - top-closure
   * - S17
     - top
     - full sign-off run on P16 with ``--record``: SIGNOFF OPEN, only the wells item of lvs open (a tool: row); figures recorded
     - +1.2
     - 0
     - +7.8
     - -
     - 0
     - 4,796
     - top-closure
   * - X28
     - both
     - scan shift, scan capture, memory BIST and flat timing on P16 over T12
     - +1.2
     - 0
     - -5.4
     - -
     - -
     - -
     - top-closure
   * - X29
     - both
     - well-tap layer check on P16's GDS and IR maps at 1.25 x peak from S17 and S9
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - X30
     - both
     - make handoff on P16 and T12 with S17's parasitics: every view read back, setup within 1.0 ps of S17 and S9
     - +1.2
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - C8
     - both
     - make test on a clean clone, commit 91523ee
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - C9
     - both
     - make test on a clean clone, commit 614a6d9
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - S18
     - top
     - sign-off lvs group again on P16 with the command's version 1.6d: the wells item still counts 1,920 n-wells
     - -
     - -
     - -
     - -
     - -
     - -
     - top-wells
   * - X31
     - both
     - the view's 19 ps on tile 4's ev_busy traced: one table per arc from the late analysis; early derate written with each view
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - P17
     - top
     - P16's router result with the committed ECO stage (tile views' early derate); 209 hold cells; to GDS
     - +0.6
     - 0
     - +7.6
     - -
     - 0
     - -
     - top-closure
   * - S19
     - top
     - full sign-off run on P17 with ``--record``: SIGNOFF OPEN, only the wells item of lvs open (a tool: row); figures recorded
     - +0.6
     - 0
     - +7.6
     - -
     - 0
     - 4,796
     - top-closure
   * - X32
     - both
     - flat timing on P17 over T12, all six sessions: FLAT TIMING PASS, macro lead 54.8 to 70.3 ps at FF
     - +0.6
     - 0
     - +4.9
     - -
     - -
     - -
     - top-closure
   * - X33
     - both
     - scan shift, scan capture, memory BIST, well-tap layer check and IR maps on P17 over T12 (S19's drop analysis)
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - X34
     - both
     - make handoff on P17 and T12 with S19's parasitics: every view read back, setup within 1.0 ps of S19 and S9
     - +0.6
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - C10
     - both
     - make test on a clean clone, commit 2c40728
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - C11
     - both
     - make test on a clean clone, commit 7f3fdc9
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - X35
     - both
     - make signoff in a clean clone (224b0fe, then 9bc6439): tile identical to T12 and SIGNOFF PASS; top identical to P14 through its tree and global route; recorded in the top's detailed route
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - S20
     - top
     - sign-off lvs group again on P17 with the command's version 1.6d: the wells item still counts 1,920 n-wells
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - X36
     - tile
     - the views' early-derate fragment of b56c9d0 sourced under the roles slow, typical and bogus: stops on the third
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - C12
     - both
     - make test on a clean clone, commit b56c9d0
     - -
     - -
     - -
     - -
     - -
     - -
     - top-closure
   * - T13
     - tile
     - release R1: RTL to GDS and views in a clean clone of b56c9d0; identical to T12
     - +40.3
     - 0
     - +4.9
     - 0
     - 0
     - 4,854
     - release
   * - S21
     - tile
     - release R1: signoff run --release on T13, SIGNOFF PASS
     - +40.3
     - 0
     - +4.9
     - -
     - 0
     - 4,854
     - release
   * - P18
     - top
     - release R1: RTL to GDS with the ECO stage at 8 threads; as P17 but for the wiring of four nets
     - +0.6
     - 0
     - +7.6
     - -
     - 0
     - -
     - release
   * - S22
     - top
     - release R1: signoff run --release on P18, SIGNOFF FAIL on the wells item of lvs alone (a tool: row)
     - +0.6
     - 0
     - +7.6
     - -
     - 0
     - 4,796
     - release
   * - X37
     - both
     - release R1: the own checks of both levels on T13 and P18 (scan, capture, BIST, flat timing, wells, IR maps, floorplan), all pass
     - +0.6
     - 0
     - +4.9
     - -
     - -
     - -
     - release
   * - S23
     - top
     - sign-off lvs group again on P18 with the command's version 1.6d: the wells item still counts 1,920 n-wells
     - -
     - -
     - -
     - -
     - -
     - -
     - top-wells
   * - X38
     - both
     - make handoff on R1's databases and sign-off runs, read back with hold compared too: every session within 1.11 ps
     - +0.6
     - -
     - +6.7
     - -
     - -
     - -
     - release
   * - C13
     - both
     - make test on a clean clone, commit 17cc219, with the walker proof and the shared testbench code
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-clean-clone
   * - C14
     - both
     - make test on a clean clone, commit 87f5bb7, with scan-tile-test running its bench first (outside CI)
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-clean-clone
   * - X39
     - both
     - shared testbench packages, and the tile's scan bench with a stream of its own for every chain; every bench as before on R1's netlists, and a crossed tile chain now fails
     - -
     - -
     - -
     - -
     - -
     - -
     - testbench-sharing
   * - T14
     - tile
     - make signoff --release repeated on a replaced build machine, in a clean clone of 8923486: RTL to GDS and views, every figure as T13's
     - +40.3
     - 0
     - +4.9
     - 0
     - 0
     - 4,854
     - release
   * - S24
     - tile
     - signoff run --release on T14 inside that run, SIGNOFF PASS with S21's figures
     - +40.3
     - 0
     - +4.9
     - -
     - 0
     - 4,854
     - release
   * - P19
     - top
     - the top's flow in that run: stopped in its detailed route (second optimisation pass, 1,744 violations after the first), unfinished
     - -
     - -
     - -
     - -
     - -
     - -
     - release
   * - X40
     - tile
     - the benches of 17cc219 and the scan targets of 5847adf on T14: scan shift, stitched lengths, the three bad cases, gatesim 24 of 24
     - -
     - -
     - -
     - -
     - -
     - -
     - release
   * - T15
     - tile
     - release 1.0's tile rebuilt from 3ecc2de on this build machine, RTL to GDS; T14's figures
     - +40.3
     - 0
     - +4.9
     - 0
     - 0
     - 4,854
     - clock-power
   * - S25
     - tile
     - signoff run on T15, SIGNOFF PASS, 8.161 mW; its power by class is the 1.0 baseline
     - +40.3
     - 0
     - +4.9
     - -
     - 0
     - 4,854
     - clock-power
   * - T15a
     - tile
     - clock tree candidate on T15's placement: T15's own tree (BUFx24 throughout), read at the tree
     - +12.0
     - 0
     - +8.0
     - -
     - -
     - 4,839
     - clock-power
   * - T15b
     - tile
     - tree candidate: BUFx4 leaves, automatic clusters, no dummy loads
     - +19.2
     - 0
     - +8.0
     - -
     - -
     - 4,787
     - clock-power
   * - T15c
     - tile
     - tree candidate: BUFx4 leaves, 30 within 20 um; clock-pin slew 61.8 ps at TT
     - +17.5
     - 0
     - +2.8
     - -
     - -
     - 4,678
     - clock-power
   * - T15d
     - tile
     - tree candidate: BUFx8 leaves, 30 within 20 um, BUFx24 trunk
     - +23.1
     - 0
     - +8.0
     - -
     - -
     - 4,699
     - clock-power
   * - T15e
     - tile
     - tree candidate: BUFx4 leaves, 20 within 15 um
     - +14.2
     - 0
     - +4.6
     - -
     - -
     - 4,679
     - clock-power
   * - T15f
     - tile
     - tree candidate: BUFx8 leaves, 30 within 20 um, BUFx16f root and BUFx12f tree buffers; the tree built, and the tree script gave the same tree
     - +24.6
     - 0
     - +8.0
     - -
     - -
     - 4,686
     - clock-power
   * - T16
     - tile
     - release 1.1's tree and the core at the die goal's floor (b3fb3b6), RTL to GDS; 57.4%
     - +18.4
     - 0
     - +5.2
     - 0
     - 0
     - 4,695
     - clock-power
   * - S26
     - tile
     - signoff run --record on T16: SIGNOFF FAIL on slew, 8 to 22 pins of one walker net up to 340.5 ps at FF; 6.887 mW
     - +18.4
     - 0
     - +5.2
     - -
     - 0
     - 4,695
     - clock-power
   * - T17
     - tile
     - T16 with repair held 10% under Liberty's slew limit (cd7c47c), RTL to GDS and views; 57.4%, insertion delay 114.2 ps at FF in the views
     - +34.9
     - 0
     - +3.2
     - 0
     - 0
     - 4,695
     - clock-power
   * - S27
     - tile
     - signoff run --record on T17, SIGNOFF PASS, 6.882 mW (-15.7%), clock tree 1.241 mW
     - +34.9
     - 0
     - +3.2
     - -
     - 0
     - 4,695
     - clock-power
   * - X41
     - tile
     - checks on T17: scan shift of 8 chains at their stitched lengths, scan-tile-test, IR maps 0.596%/0.587%, routed utilisation 57.4% and its bad case
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-power
   * - P20
     - top
     - the top on T16's views with the trunk target from the view and the new register tree; stopped in its detailed route when T17 replaced the tile
     - -
     - -
     - -
     - 0
     - -
     - -
     - clock-power
   * - P21
     - top
     - the top on T17's views: routed with 0 violations; the ECO stage's third step stopped in its route on a pin without an access point (DRT-1231)
     - -25.5
     - -
     - -
     - 0
     - 0
     - -
     - clock-power
   * - P21b
     - top
     - P21's third ECO step again, with new cells padded by a site on each side: stopped on the same pin (DRT-1231); the padding was taken back
     - -25.5
     - -
     - -
     - -
     - -
     - -
     - clock-power
   * - P21c
     - top
     - P21's third ECO step with every net routed again from its kept guide (ffa5cd5): 0 violations; step 4 and the finish
     - +14.1
     - 0
     - -6.3
     - 0
     - 0
     - -
     - clock-power
   * - S28
     - top
     - signoff run on P21c, stopped after its routing group: slew (one net, 370.6 ps at FF), hold at SS (-2.8 ps) and clock-pin slew at TT (66.2 ps) fail; lvs open on the wells item alone
     - -
     - -
     - -2.8
     - -
     - -
     - -
     - clock-power
   * - X42
     - top
     - session on P21c's step-4 database: clock drivers swapped up to BUFx24 until their pins met 50 ps at SS; the bank-4 leaf nets stayed at up to 65.2 ps, so upsizing was not kept
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-power
   * - R2
     - both
     - make signoff --release in a clean clone of ffa5cd5: the tile (T18) identical to T17, SIGNOFF PASS hsr_tile at 6.882 mW; stopped in the top's global route after S28
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-power
   * - P21d
     - top
     - P21c's ECO steps 5 to 8 (41 clock nets split by driver clones, 111 hold and slew cells) and the finish; step 7 routed clean once the touched cells' other nets were rerouted too (a467322)
     - +2.0
     - 0
     - +6.7
     - 0
     - 0
     - -
     - clock-power
   * - S29
     - top
     - signoff run --record on P21d: slack, clock-pin slew and power pass; slew at FF fails on one 107-load net (336.2 ps, 26 pins), port skew at SS on one resolve-entry register (52.9 ps against 47.15); lvs open on the wells item alone
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-power
   * - X43
     - top
     - checks on P21d: scan shift of 72 chains and capture (0 mismatches) pass, BIST passes, IR maps 0.68%/0.77% and combined 0.90%/0.93%; flat timing fails on the macro lead at FF (42.2 ps, tiles 4 and 5); power-classes-top and bump-currents fail on their inputs
     - +14.1
     - 0
     - +6.4
     - -
     - -
     - -
     - clock-power
   * - X44
     - both
     - make handoff on P21d and T17 with per-corner tile derate fragments: every read-back session within 2.13 ps of S29 and S27, GDS check passes; handoff-check-test fails the damaged views with every planted fault
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-power
   * - C15
     - both
     - .ci/run on a clean clone of 0cbe4e2 with an empty HOME, beside the top's flow: pass in 16 min 30 s
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-power
   * - C16
     - both
     - .ci/run on a clean clone of bb08683 with an empty HOME, alone: pass in 18 min
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-power
   * - X45
     - top
     - sessions on P21d's step-8 database that traced S29's and X43's misses to their causes (not kept); power-classes-top and bump-currents of 282934c on S29's tables: 129.612 mW in classes, 231.4 mA a rail at 1.25 x peak
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-power
   * - P22
     - top
     - ECO steps 9 to 12 on P21d's result (21417d7, then f7fe705): one 107-load net split into 5 groups, one pad on a bank-0 leaf and one at the tap of tiles 4 and 5, 15 new cells; both routes 0 violations; finish
     - +1.9
     - 0
     - +9.0
     - 0
     - 0
     - -
     - clock-power
   * - S30
     - top
     - signoff run --record on P22: fails only where the pending list still named S29's slew and port-skew items; slew 251.2 ps at FF, port skew 33.9 ps at SS, 129.615 mW; lvs open on the wells item alone
     - +3.3
     - -
     - +9.0
     - -
     - -
     - -
     - clock-power
   * - X46
     - top
     - checks on P22: scan shift and capture (0 mismatches), BIST, flat timing pass (lead 50.5 to 70.5 ps), wells-top 0 of 5,292 untied, assert-test; IR maps 0.68%/0.77%, combined 0.90%/0.93%; classes 129.615 mW; bumps 231.5 mA a rail
     - +17.7
     - 0
     - +6.4
     - -
     - -
     - -
     - clock-power
   * - X48
     - both
     - make handoff on P22 and T17 with S30's and S27's parasitics: 18 read-back sessions within 2.13 ps of the sign-off runs (the top's hold equal to S30's at SS, TT and FF), GDS check passes; handoff-check-test fails the damaged views with every planted fault
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-power
   * - S31
     - top
     - signoff run --record on P22 with the three rows gone from the pending list: SIGNOFF OPEN, 28 passed, lvs open on the wells item alone (tool: row); figures as S30's
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-power
   * - C17
     - both
     - .ci/run on a clean clone of e5c772c with an empty HOME, beside the top's sign-off S31: pass in 19 min
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-power
   * - X47
     - top
     - the top's detailed route (ORFS do-5_2_route) from P21's global route at 12 threads: 38.9 min against P21's 47.1 min at 8, peak 33.7 GB against 32.5 GB, the same violations in every pass and the same database byte for byte
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-power
   * - T19
     - tile
     - release run R3: RTL to GDS and views in a clean clone of 1ec8e61; every file identical to T17's
     - +34.9
     - 0
     - +3.2
     - 0
     - 0
     - 4,695
     - release-1-1
   * - S32
     - tile
     - release run R3: signoff run --release on T19, SIGNOFF PASS, 6.882 mW
     - +34.9
     - 0
     - +3.2
     - -
     - 0
     - 4,695
     - release-1-1
   * - X49
     - tile
     - release run R3: the tile's own checks on T19 (scan, IR maps, routed floorplan, power classes), all pass
     - -
     - -
     - -
     - -
     - -
     - -
     - release-1-1
   * - P23
     - top
     - release run R3: RTL to GDS with the eight-step ECO stage, its first run from the router's result to the end; 327 SLVT of 54,668 cells
     - +17.6
     - 0
     - +7.1
     - 0
     - 0
     - 4,762
     - release-1-1
   * - S33
     - top
     - release run R3: signoff run --release on P23, SIGNOFF FAIL on the wells item of lvs alone (the tool: row); setup +10.3 ps, 129.609 mW
     - +10.3
     - 0
     - +7.1
     - -
     - 0
     - 4,762
     - release-1-1
   * - X50
     - top
     - release run R3: the top's own checks on P23 (scan, capture, BIST, flat timing with the macro lead, wells, assertion, IR maps, classes, bump currents), all pass
     - -
     - -
     - -
     - -
     - -
     - -
     - release-1-1
   * - X51
     - both
     - make handoff in R3's clone on P23 and T19 with S33's and S32's parasitics: 18 read-back sessions within 2.13 ps of the sign-off runs, GDS check pass; make handoff-check-test fails the damaged views
     - -
     - -
     - -
     - -
     - -
     - -
     - release-1-1
   * - C18
     - both
     - .ci/run on a clean clone of 78d4e0c with an empty HOME, after R3: pass in 18 min
     - -
     - -
     - -
     - -
     - -
     - -
     - release-1-1
   * - T20
     - tile
     - RTL to GDS and views on a replaced build machine, on 4c19954's tile files (unchanged since T17); sign-off figures those of T17
     - +34.9
     - 0
     - +3.2
     - 0
     - 0
     - 4,695
     - top-rtl-repairs
   * - F5
     - top
     - signoff run --only lock,design,bench,coverage,mutants on 5b8513e: 16 of 16 bench items, 64.00 depth tests per clock over slot uses 32 to 63, mutants pass with survivors 92 and 96
     - -
     - -
     - -
     - -
     - -
     - -
     - top-rtl-repairs
   * - F6
     - top
     - bench run tap_reset,bist_tap on a copy of the RTL whose done toggle never flips: fails at the second BIST_STATUS read; survivor 96 passes it
     - -
     - -
     - -
     - -
     - -
     - -
     - top-rtl-repairs
   * - S34
     - tile
     - signoff run --release on T20: SIGNOFF FAIL on the record item alone (the bench figures of the 64-use peak workload)
     - +34.9
     - 0
     - +3.2
     - -
     - 0
     - 4,695
     - top-rtl-repairs
   * - S35
     - tile
     - signoff run --release on T20 after the bench record: SIGNOFF PASS, 28 passed, 6.877 mW; bc_* and rst_n held to 400 ps
     - +34.9
     - 0
     - +3.2
     - -
     - 0
     - 4,695
     - top-rtl-repairs
   * - X52
     - tile
     - the tile's own checks on T20 after S35 (scan shift of 8 chains and its bad cases, IR maps 0.595% / 0.586% of the 1.0% share, routed floorplan 57.4% and its bad case, power classes 6.877 mW), all pass
     - -
     - -
     - -
     - -
     - -
     - -
     - top-rtl-repairs
   * - P24
     - top
     - RTL through six of the ECO stage's eight steps on afecd7e with T20's views: detailed route 50 min 43 s, 0 violations, each ECO route 0 violations; stopped at the start of step 7 (hold repair)
     - +0.5
     - 0
     - -29.1
     - 0
     - 0
     - -
     - top-rtl-repairs
   * - X53
     - top
     - make mbist-sim on P24's routed netlist before the ECO stage, with T20: pass, fault and reset_after_done all pass
     - -
     - -
     - -
     - -
     - -
     - -
     - top-rtl-repairs
   * - C19
     - both
     - .ci/run on a clean clone of 787c0d0 with an empty HOME, beside P24's ECO stage: pass in 22 min 46 s
     - -
     - -
     - -
     - -
     - -
     - -
     - top-rtl-repairs
   * - M2
     - both
     - model checks, resolve overlap
     - -
     - -
     - -
     - -
     - -
     - -
     - model-checks
   * - P24b
     - top
     - ECO steps 7 to 10, finish
     - +2.2
     - 0
     - +6.6
     - -
     - 0
     - 4,998.9
     - top-rtl-repairs
   * - S36
     - top
     - sign-off --record
     - +5.4
     - 0
     - +3.5
     - -
     - 0
     - 4,998.9
     - top-rtl-repairs
   * - X54
     - both
     - top checks, flat timing, IR, power, bumps
     - +6.4
     - 0
     - +6.4
     - -
     - -
     - -
     - top-rtl-repairs
   * - X55
     - both
     - hand-off views
     - -
     - -
     - -
     - -
     - -
     - -
     - top-rtl-repairs
   * - C20
     - both
     - .ci/run on a clean clone of 209f6f0, empty HOME: pass, 27 min 24 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-clean-clone
   * - X56
     - top
     - lead estimate of the tap mend on P24's step 5, 7 and 9 inputs
     - -
     - -
     - -
     - -
     - -
     - -
     - top-rtl-repairs
   * - P25
     - top
     - ECO steps 5 to 10 with the lead-bounded tap mend, finish
     - +2.8
     - 0
     - +6.9
     - -
     - 0
     - 4,974.9
     - top-rtl-repairs
   * - S37
     - top
     - sign-off --record
     - +5.4
     - 0
     - +3.5
     - -
     - 0
     - 4,974.9
     - top-rtl-repairs
   * - X57
     - both
     - top checks, flat timing, IR, power, bumps
     - +4.6
     - 0
     - +6.4
     - -
     - -
     - -
     - top-rtl-repairs
   * - X58
     - both
     - hand-off views
     - -
     - -
     - -
     - -
     - -
     - -
     - top-rtl-repairs
   * - C21
     - both
     - .ci/run on a clean clone of 7295697, empty HOME: pass, 24 min 33 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-clean-clone
   * - X4
     - top
     - global-route RC against the extraction of P10c
     - -
     - -
     - -
     - -
     - -
     - -
     - top-rc-correlation
   * - X5
     - top
     - well-tap layer check on P10c
     - -
     - -
     - -
     - -
     - -
     - -
     - top-wells
   * - C3
     - both
     - make test on a clean clone, commit 8be1e0c
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-clean-clone

2. Records
==========

The records below each describe one run or a group of runs.

* ``tile-first-synthesis.rst``: T1, cell count and the lane count.
* ``tile-walker-offsets.rst``: T2 to T4 and T7, the walker's block offsets.
* ``tile-clock-tree-hold.rst``: T5 and T6, hold buffering at the clock tree.
* ``tile-pins-firm.rst``: the floorplan check's first findings on T7 and T8.
* ``tile-routed.rst``: T8 and the sign-off runs S1 and S1b.
* ``tile-utilisation.rst``: T9, its rebuild T10 and the sign-off runs S2 to S4.
* ``function-bench-mutants.rst``: F1 to F4.
* ``model-checks.rst``: M1, M2.
* ``ci-clean-clone.rst``: C1 and C2, the CI runs on a clean checkout.
* ``top-placement.rst``: P1 to P5 and the early IR runs.
* ``top-clock-tree.rst``: P6a to P8b, the top's clock tree and global route.
* ``top-route.rst``: P9 and P10, the top resized for the T9 tile, through routing, ECO and sign-off, S5 and S6, and the
  own checks X1 and X2 on the routed levels.
* ``tile-closure.rst``: T11 and T12, the tile on the 58% core, and its sign-off runs S8 and S9.
* ``top-closure.rst``: P11 to P16, the top with the spine stage copies, the clock arrival targets, the link subtree's
  trim on the routed top, and its sign-off runs up to S17.
* ``top-rc-correlation.rst``: X4, the global route's wire parasitics against the extraction.
* ``top-wells.rst``: X5, the well-tap finding of S5, and the command's wells item run again up to S23.
* ``release.rst``: R1, the release run, with T13, S21, P18, S22 and X37, the hand-off views built from it (X38), and its
  repeat on a replaced build machine (T14, S24, X40, and P19, not finished).
* ``testbench-sharing.rst``: X39, the testbenches' shared code and the tile's scan bench streams.
* ``clock-power.rst``: release 1.1's clock-tree power: T15 and S25 (the 1.0 baseline), the tree candidates T15a to
  T15f, the new tile T16, T17, S26 and S27, its checks X41, the top's P20, P21, P21b, P21c, S28, X42, P21d, S29, X43 and
  X44, the stopped release run R2, C15 and C16, and in section 7 X45, P22, S30, X46, X48, S31, X47 and C17.
* ``release-1-1.rst``: R3, release 1.1's release run, with T19, S32, X49, P23, S33 and X50, the hand-off views built
  from it (X51), and release 1.1 against release 1.0 level by level.
* ``top-rtl-repairs.rst``: the four mends of the top's RTL and their bench cases (F5, F6), the tile rebuilt and signed
  off on a replaced build machine (T20, S34, S35, X52), the top's rebuild P24 and P24b with X53 and C19, its sign-off
  S36, checks X54, hand-off X55 and C20, and the ECO stage again with the lead-bounded tap mend: X56, P25, S37, X57
  and X58.

3. Commits
==========

The runs that the README quotes were made from these commits. T9, S2 and S3 rest on the tile's files as of commit
b7c6538, which the later commits have not changed (T9 ran with the 6% growth and six threads on the command line, which
c0d35d5 and b7c6538 then wrote into the configuration; the stamps of T9 were set to those files). P5 rests on commit
b7c6538 with T9's views, P8a and P8b on commit b2ec9dc, C1 on 815fdf8 and C2 on b2ec9dc. F2 ran on 0d0ca59 with the bench
of 244d1af, and M1 on 244d1af.


T10 and S4 rest on commit c6648b1, F3 on f2117ac and 47034e9 (the tile bench), P9 and P10 on commit 8500ba2 with the bank
change of 264a65d (P10c's route and finish and the ECO P10d on 31af14f, P10e on db000ae's ECO script), S5 on 8a03cbf's
configuration, S6 and X3 on db000ae's, S7 on 02dd23d's tile files, X1 and X2 on afb3e6d, and C3 on 8be1e0c.

This round's runs rest on these commits: T11 and S8 on cc3d708 (with the spine stage change of 64363cd in the
bench), T12, S9, S10 and P12 on the tile and top files of 766018b and 48a2142 (P12's placement with the flow mode's
input delay on ``scan_en`` taken out, and its clock tree with the link subtree's whole-pad balancing, both in 48a2142),
S11, S12 and X6 to X10 on 57bb06d with P12 and T12, C4 on 57bb06d.

The last round's runs rest on these commits: S13 on P12 with the command of S11; X13 and P13 on f9d4a67 (P13's placement
and tree from it, its global route the last stage run); X14 and X15 on b624df2's flat timing and analysis scripts over
P12 and P13; P14 on 5406ef6 up to its detailed route, with T12's views, and X16 on P14's tree; X17 on da3e029's ECO
script over P12; X18 on P14 with da3e029's ECO script; S14, X20 and X23 on P14 after a28ba7d's ECO script; X19 on P14
with a script that was not kept; C6 on 457847c, C7 on d65e55f; X21 on P14's router result. S15 and X22 rest on P14 with
the ECO scripts of fcb3cff.

This round's runs rest on these commits: X25 on P14 with the command's version 1.6d; X26 on P14 with a session
script that is not kept (a cell derate on the link subtree's root buffer, in S15's timing set-up); P15a on P14 with a
first version of the ECO script that is not kept; P15, S16 and X27 on the ECO scripts of 2d77d26; P16, S17, X28 and X29
on 0ae3f5b, X30 and C8 on 91523ee. The ECO scripts were then rearranged so that the link subtree's traversal,
the register arrivals, the faster-flavour choice and the hold take-back each have one procedure; run again on P16's
databases, the swap step gave the same 389 swaps and the same report, and the link pad step the same prediction and
pad counts, while the routed passes were not run again. C9 ran make test on a clean clone of that commit (614a6d9). P15 and P16 take P14's placement, tree and first route unchanged. P14's tree was built with the tree script
of 5406ef6, and the committed script (457847c) lists its candidate taps from the registers clocked from gclk alone and
tries no straight join. The top was not rebuilt with it: the stage stamps of P15 were written for the committed files
without running those stages again, so that only the ECO and finish stages ran.

The last runs rest on these commits: S18 on P16 with the command's version 1.6d; X31 on P16 and T12 with session
scripts that are not kept (the path traced in the top with the tile's view and flat, the tile alone at SS, and the
ratios of the tile's early arrival to the view's tables); P17, S19, X32, X33, X34 and C10 on 2c40728, with P16's router
result; C11 on 7f3fdc9; X35 on 224b0fe up to the tile's views and on 9bc6439 after. P17's ECO stage and finish ran from the committed scripts, with their stamps computed, not written by hand.

The release run R1 (T13, S21, P18, S22, X37) rests on b56c9d0, tagged v1.0, as do X36 and C12. S20 ran on P17 with the
command's version 1.6d. S23, X38 and X39 ran on 2026-12-21 over R1's results, on the build machine of R1, whose build
folder is no longer on disk: S23 is the command's lvs group (version 1.6d) on P18, X38 the hand-off targets of the
change committed as e7e4b84, and X39 the benches of the change committed as 17cc219, whose length script was tidied
after those runs. F4 ran on e9cb1db, C13 on a clean clone of 17cc219 and C14 on one of 87f5bb7. T14 and S24 ran on a
replaced build machine on 8923486, which differs from b56c9d0 only in records and in the pending list, as did P19; X40
ran on 5847adf over T14.

Release 1.1's release run R3 (T19, S32, X49, P23, S33, X50) rests on 1ec8e61, tagged v1.1; X51, its hand-off views,
ran in the same clone after it, and C18 on a clean clone of 78d4e0c.

Release 1.1's runs rest on these commits: T15 and S25 on 3ecc2de (release 1.0's files), T15a to T15f on T15's
placement with the tree settings given on the command line, and the tree script's check on b3fb3b6's script; T16 on
b3fb3b6 and S26 on T16; T17 and S27 on cd7c47c, X41 on e4358ba's checks over T17, C15 on a clean clone of 0cbe4e2, C16 on one of bb08683.
P20 ran with the top's clock scripts of 64dd750 (its tree log names the LVT buffers of that commit) and T16's views, and
P21 on aeda015 with T17's views, and P21b on P21's step-2 database with the ECO procedures of fb8ddd2, taken back in the next
commit.
P21c ran P21's third and fourth ECO steps and the finish on ffa5cd5 (the third step's ``make`` line run by hand on P21's
step-2 database, the stage stamp then written for the changed scripts, so that steps 1 and 2 were not run again), S28
ran on it, and X42 with a session script that is not kept. R2 ran in a clean clone of ffa5cd5. P21d ran the fifth and sixth ECO steps on 5b40560 (by hand, then by ``make`` with the stamp
written for 8cad1a5), and the seventh and eighth steps and the finish on a467322; S29 and X43 ran on P21d with a467322's files, X44 on bde9a5b. d2c788d then gave the ECO's repeated make lines one macro each and
tidied eco_route, with ``make -n`` printing the same commands; no ECO step ran on it. X45's sessions ran on d2c788d's
scripts, its power-classes and bump-currents on 282934c. P22 ran ECO steps 9 and 10 on 21417d7 and steps 11, 12 and
the finish on f7fe705, with the stage stamp written for the changed scripts so that steps 1 to 8 kept P21d's results;
one start before that ran step 1 again from the router's result, and its database equalled P21d's byte for byte. S30,
X46 and X48 ran on P22 with 4376051's files, and S31 with e5c772c's, X47 on e5c772c's flow files with P21's global-route database; 4376051 merged the eight-step ECO stage, whose hold
pass ran only ahead of its detailed route (on P21c's step-4 and P21d's step-8 databases).

The top's RTL repairs rest on these commits, run on a replaced build machine: T20 on 4c19954's tile files, which no
later commit changed, P24 on afecd7e's files (its stages take no file that later commits changed), F5 on 5b8513e, F6 on
5b8513e's bench with one line of the BIST sequencer changed in a copy, S34 on 9268d92, S35 and X52 on 9e8eba5 (the
bench record), X53 on P24's routed database with 5b8513e's bench, and C19 on a clean clone of 787c0d0. M2 ran on
4dfea96. P24b resumed P24 at step 7 with 9bfe0fb's ECO stage (steps 9 and 10 added; the stage stamp does not hash
``flow/top.mk``, so steps 1 to 6 kept their results), and S36, X54 and X55 ran on its final database with 9bfe0fb's
files and T20's sign-off views. C20 ran on a clean clone of 209f6f0; the later commits up to 71aae89 change the README,
the records and the form of ``flow/top.mk`` only. X56 ran the tap mend of 9922336 by hand on P24's databases, writing
nothing. P25 ran ECO steps 5 to 10, the finish, the early drop and the tile slews on 3241c47, from P24's step-4
database (``5_7_eco.odb``): the stage stamp was written for 9922336's mend procedures, which only steps 5, 7 and 9 read,
so steps 1 to 4 kept P24's results. A first start on 9922336 ran synthesis and the first floorplan step again, because
the zero-power macro view was made after the results' common date, and was stopped; its synthesis result had P24's
hash, and 3241c47 mends the order. S37, X57 and X58 ran on P25's final database with 3241c47's files and T20's sign-off
views, written again from P25's tile slews. C21 ran on a clean clone of 7295697.

4. RTL freeze
=============

The RTL froze at commit 264a65d. Two changes followed, each for a reason named in its commit (64363cd): the
broadcast's spine stage in two copies, for S5's setup miss, and the decoder held through the BIST's slot reset, for a
failing bench case (design review I9). The last RTL change kept one BIST command register a bank (design review I6); the
runs after it called for no RTL change. The links' bit order is written in the interface description, section 1.3. A
later change to rtl/ needs a reason from a report, a review or a failing test, named in its commit.
