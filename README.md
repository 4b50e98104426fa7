# Scilly-HSR

Scilly-HSR is the hidden-surface-removal and depth-reuse block of a tile-based deferred GPU, implemented in ASAP7 for
1.06 GHz. Primitives arrive from the setup unit as plane coefficients on a 340-bit valid/ready link. Eight identical
hardened tiles (`hsr_tile`) each test one 4x2 pixel block per cycle against their slice of the depth and tag planes, 64
depth tests per clock in all. The planes are held in 40 two-port SRAM macros in the top (`hsr_top`), which also holds the
packet decoder, the subpass tracker, the resolve path that streams visible tags over a 160-bit link, memory BIST and its
test access port. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are described in
[doc/interface.rst](doc/interface.rst).

![Routed top P14: eight tiles, the bank spine with its two broadcast stage copies, and the south band](runs/img/hsr_top_p14.png)

**The design is not signed off.** The tile passes its full `signoff run` on its final GDS and RTL, recorded (S9, S10).
The top is routed to GDS with its ECO (P14), and its full `signoff run` S15 ends `SIGNOFF FAIL hsr_top (not signed
off): 24 passed; failed: routing, lvs; open: slack, clocks, electrical, record`. Routing and lvs failed only on two
pending rows that S15 found empty, since removed, and on the command's own wells fault (`tool:`); the open misses are
listed below and in `signoff/pending`. The figures below come from the runs named beside them (runs/index.rst, section
3, gives each run's commit).

## Targets and measured results

The table gives each target of the specification against the figure measured, with the run that measured it (runs are
described in [runs/index.rst](runs/index.rst)).

| Target | Measured | Run |
|---|---|---|
| gclk 1.06 GHz, setup at SS 0.63 V 100 C | tile +40.3 ps; top -2.2 ps on three `prim_data` inputs; flat +0.2 ps | S9, S15, X22 |
| Hold at SS and FF | tile +4.9 ps; top -29.6 ps at SS, -31.0 ps at TT, -32.8 ps at FF, out of the link registers and the tag macros | S9, S15 |
| Modes func, shift, mbist | tile passes all; top: every mode shares the misses above | S9, S15 |
| Uncertainty 30 ps setup, 8 ps hold; 5% OCV | in both SDCs; the sdc check passes at both levels | S9, S15 |
| Tile 2:1 at 58% utilization, die 8,628 to 8,924 um2 | 2:1 core of 64.80 x 129.60 um at 58.3% (cells and taps over the core), die 8,822.6 um2 | S9, `make check-floorplan-routed` |
| Top outline at most 153,900 um2, channels at most 12 um | 244.8 x 628.4 um (153,832 um2), channels 10.8 um, south band 66.6 um | P14 |
| Both links on the south edge in bit order | pass (floorplan check) | P14 |
| Layers: tile M1 to M6; top M1 to M7, M8 and M9 power | tile routed on M2 to M6; top signals on M2 to M7 | S9, P14 |
| SLVT at most 25% of cells | tile 15%; top 0.6% (315 of 53,286 cells, from the ECO) | T12, P14 |
| Static IR drop at most 3% at 1.25 x peak | tile 0.77%/0.79% of its 1.0% share; top 0.67%/0.78% of its 1.875%; both levels combined 1.10%/1.20% (VDD/VSS) | S9, S15, X24 |
| Read to write-back at most 6 cycles | 3 cycles, held by an assertion in the tile, armed by the first reset | F2, `make assert-test` |
| 64 depth tests per clock (goal at least 63) | 64.0 | S9, S15 |
| Scan chains of at most 1,000 flops | 72 chains of 577 to 607 flops shift through the routed top and tiles | X23 |
| Memory BIST and its TAP | March C- on the netlist passes, a stuck bit reads as its macro's fail bit alone, resets after done behave as specified | X23 |
| Macro clock lead 70 +/- 20 ps at FF (design review R12) | 54.8 to 70.2 ps at the pins, 54.5 to 69.8 ps on the write strobes | X22 |
| Sign-off | tile: SIGNOFF PASS, recorded; top: SIGNOFF FAIL (above) | S9, S10, S15 |

## Status

Closed in this round, each at its cause (runs/top-closure.rst):

- The scan control trees: their input buffers now stand at the ports and the trees are repaired with the rest of the
  logic, which took the root slew of 658 ps at SS (S11) under the limit; repair keeps a 20% slew margin (203 pins over
  the limit at SS in S11, 16 in S15).
- Setup at SS, to within 2.2 ps: the routed-database ECO is a scripted stage of `top-final` again. It swaps threshold
  flavours of the same footprint only (RVT to LVT to SLVT, under a tenth of the cells), so no wire changes, and a
  second session applies the swaps to the router's database so that the router's patches stay. On P14 it took setup
  from -50.5 ps to +0.2 ps in its own extraction (-2.2 ps on three link inputs in S15) with 530 swaps; on P12 it took
  the decoder from -49.6 ps to +1.7 ps (X17). Its first version dropped the router's patches (S14's routing check);
  the mended stage passes routing in S15.
- The link subtree no longer hangs on a chain of pads from the port, which ran 125 ps late at SS (S11): it joins the
  register tree through a buffer at the net chosen by measuring both corners, and the fresh review of that change (D1
  to D9 in doc/design_review.rst) is entered with its covering runs.
- Flat timing reads the clock gates without their conditional arc, so the shift sessions time the registers behind the
  gates; X14 ran all six sessions on P12 and X22 on P14.
- One Liberty list of the kit serves the hand-off and flat timing (scripts/kit_liberty.tcl).

Closed earlier and still holding on P14: the tile on the 58% core, signed off on its final GDS and RTL (S9, S10); the
broadcast's spine stage in two fenced copies (no broadcast path fails in S15 or X22); the clock arrival targets at FF
(tile and top registers within 14 ps of each other at FF, macro lead inside 70 +/- 20 ps, X22); tile views that carry
the derates and the routed top's input transitions; gate-level simulation from every start (S15); the decoder held
through the BIST's slot reset (design review I9).

Open, each listed in `signoff/pending` with its figure:

- Top hold after routing: -29.6 ps at SS, -31.0 ps at TT, -32.8 ps at FF (S15), on paths out of the link registers and
  the tag macros. The ECO cannot add delay, and hold buffers with an incremental route made the router take up every
  net (X19). Setup at SS is met by the ECO with no margin (-2.2 ps on three `prim_data` inputs in S15).
- The link registers lie up to 94.3 ps before the mean clock arrival at SS, 64.6 ps at TT and 48.7 ps at FF against
  47.15 ps (S15). Their subtree was balanced at both corners on the placement's parasitics and moved earlier on the
  global route (X16) and after extraction. One register's clock slew is 70.4 ps at TT against 60 ps.
- Slew over 320 ps on 16 pins at SS and one at TT and FF (S15).
- The well-tap item of the command (`tool:`), tried again with the same result (S13, S15); the layer check stands in
  for it (`make wells-top`: 0 of 5,308 n-wells untied on P14).
- No `--record` run of the top, since its full run does not pass.

Attempts on the top's slack, each well founded and each recorded in runs/top-closure.rst: the link subtree padded from
the port (P12, S11: -49.6 ps setup and hold at SS), joined straight to a tree branch (P13, stopped at global route at
-73.9 ps), joined through a buffer with the threshold-swap ECO (P14, S15); hold buffers with an incremental route on
the routed top (X19) made the router take up every net and were stopped.

RTL: the RTL froze at 264a65d. Two changes followed, each with its reason in its commit: the broadcast's spine stage in
two copies (S5's setup miss) and the decoder held through the BIST's slot reset (a failing bench case, I9). No RTL
change was made in this round.

## Building and testing

The test command that CI runs is

    make test

It runs `signoff run --only lock,design,bench` on the tile and the same with coverage and mutants on the top, the
four-state reset check in Icarus, the tile's flow through global placement with its constraint, macro and supply check,
the floorplan and scan target check, `signoff run --early` on the placed tile and on the synthesised top, and the
four-state, IR map, placement and floorplan checks once on a bad input that each must fail. It passed in about 23
minutes in run C7, on a clean clone of d65e55f with an empty HOME (19 minutes in C6 on 457847c). The checks
on routed levels run outside CI; their bad-input targets (`scan-tile-test`, `scan-top-test`, `scan-capture-test`,
`mbist-sim-test`, `flat-timing-test`, `wells-test`, `check-floorplan-routed-test`, `handoff-check-test`, `assert-test`)
were seen to fail as they must.

Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi model checks of the slot protocol and the tile pipeline (outside CI; needs the Debian package rumur) |
| `make -f flow/tile.mk tile-place tile-cts tile-route tile-final tile-views` | the tile's flow stage by stage, and its timing views for the top, one corner a session |
| `make -f flow/top.mk top-final top-ir-early` | the top's flow to GDS, with the scripted timing ECO on the routed top (`flow/scripts/top_eco.tcl`, threshold swaps only), and the early IR run at the bumps that writes the bump fragment of its sign-off configuration |
| `make scan-tile`, `make scan-top` | scan shift through every chain of the routed tile and of the routed top (with `-test` targets that must fail on a cut chain) |
| `make flat-timing` | flat timing of the routed top with its eight tiles, every mode at SS and FF, and the macro clock lead |
| `make ir-maps-tile`, `make ir-maps-top` | IR maps of both rails at 1.25 x peak: the tile, the top, and both levels combined |
| `make scan-capture` | one scan load, functional capture and unload on the final netlists, compared with the RTL from the same load (with `-test`) |
| `make mbist-sim` | March C- from the TAP pins on the final netlists: pass, a stuck bit in one macro, and resets after done (with `-test`) |
| `make assert-test` | the tile's write-back assertion on the unchanged RTL and on a planted write-back fault |
| `make wells-top`, `make wells-test` | the layer check of n-well taps on the top's GDS, in place of sign-off's wells item |
| `make check-floorplan-routed` | the routed tile's utilisation against 57 to 59% (with `-test`) |
| `make handoff` | the hand-off views in `build/handoff`, each read back by `make handoff-check` (with `handoff-check-test`) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the checks above at both levels (outside CI) |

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

`make handoff` on P12 and T12 (run X11) read every view back: the timing of both levels in every mode and corner it
times lies within 1.8 ps of S11's and S9's figures (top -49.6 ps at SS in both), both GDS files are the ones the sign-off
runs judged, and the top holds eight tiles. `make handoff-check-test` failed on the damaged views as it must.

Results go to `build/`, which may be a link to a folder elsewhere. A stage is redone when the content of its inputs
changes.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (with read_slang), Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, and rumur for `make
model`. The ASAP7 kit is used as installed with OpenROAD-flow-scripts.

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
