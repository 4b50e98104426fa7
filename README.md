# Scilly-HSR

Scilly-HSR is the hidden-surface-removal and depth-reuse block of a tile-based deferred GPU, implemented in ASAP7 for
1.06 GHz. Primitives arrive from the setup unit as plane coefficients on a 340-bit valid/ready link. Eight identical
hardened tiles (`hsr_tile`) each test one 4x2 pixel block per cycle against their slice of the depth and tag planes, 64
depth tests per clock in all. The planes are held in 40 two-port SRAM macros in the top (`hsr_top`), which also holds the
packet decoder, the subpass tracker, the resolve path that streams visible tags over a 160-bit link, memory BIST and its
test access port. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are described in
[doc/interface.rst](doc/interface.rst).

![Routed top P12: eight tiles, the bank spine with its two broadcast stage copies, and the south band](runs/img/hsr_top_p12.png)

**The design is not signed off.** The tile passes its full `signoff run` on its final GDS and RTL, recorded (S9, S10).
The top is routed to GDS (P12) and its full `signoff run` (S11) fails; the misses are listed below and in
`signoff/pending`. The figures below come from commit 57bb06d and the runs it made (runs/index.rst, section 3).

## Targets and measured results

The table gives each target of the specification against the figure measured, with the run that measured it (runs are
described in [runs/index.rst](runs/index.rst)).

| Target | Measured | Run |
|---|---|---|
| gclk 1.06 GHz, setup at SS 0.63 V 100 C | tile +40.3 ps; top -49.6 ps (decoder, one packet entry to the launch register); flat -49.6 ps | S9, S11, X9 |
| Hold at SS and FF | tile +4.9 ps; top -49.6 ps at SS on the link input `prim_data` into the decoder's entries, -8.8 ps at FF | S9, S11 |
| Modes func, shift, mbist | tile passes all; top shift meets setup, every mode shares the hold misses above | S9, S11 |
| Uncertainty 30 ps setup, 8 ps hold; 5% OCV | in both SDCs; the sdc check passes at both levels | S9, S11 |
| Tile 2:1 at 58% utilization, die 8,628 to 8,924 um2 | 2:1 core of 64.80 x 129.60 um at 58.3% (cells and taps over the core), die 8,822.6 um2 | S9, `make check-floorplan-routed` |
| Top outline at most 153,900 um2, channels at most 12 um | 244.8 x 628.4 um (153,832 um2), channels 10.8 um, south band 66.6 um | P12, S11 |
| Both links on the south edge in bit order | pass (floorplan check) | P12 |
| Layers: tile M1 to M6; top M1 to M7, M8 and M9 power | tile routed on M2 to M6; top signals on M2 to M7 | S9, S11 |
| SLVT at most 25% of cells | tile 15%; top 0% | T12, P12 |
| Static IR drop at most 3% at 1.25 x peak | tile 0.77%/0.79% of its 1.0% share; top 0.63%/0.73% of its 1.875%; both levels combined 1.10%/1.20% (VDD/VSS) | S9, S12, X10 |
| Read to write-back at most 6 cycles | 3 cycles, held by an assertion in the tile, armed by the first reset | F2, `make assert-test` |
| 64 depth tests per clock (goal at least 63) | 64.0 | S9, S11 |
| Scan chains of at most 1,000 flops | 72 chains of 563 to 578 flops shift through the routed top and tiles | X6 |
| Memory BIST and its TAP | March C- on the netlist passes, a stuck bit reads as its macro's fail bit alone, resets after done behave as specified | X7 |
| Macro clock lead 70 +/- 20 ps at FF (design review R12) | 54.5 to 69.9 ps at the pins, 54.2 to 69.5 ps on the write strobes | X9 |
| Sign-off | tile: SIGNOFF PASS, recorded; top: SIGNOFF FAIL | S9, S10, S11 |

## Status

Closed in this round, each at its cause (runs/tile-closure.rst, runs/top-closure.rst):

- The tile sits on the 58% core of the locked goal and is signed off again on its final GDS and RTL (S9), recorded (S10).
  Its drop first rose to 1.04% at the east edge, whose port band had lost its last M5 strap pair (S8); thirteen pairs now
  span the core.
- Broadcast setup: the spine stage is built as two copies, each fenced at the channel between the rows it feeds. No
  broadcast path is among the failing ones (S11, X9).
- Clock arrival across the hierarchy: the trunk is built to targets (tile pins 127 ps and macros 70 ps ahead of the top's
  registers at FF). Tile and top registers share one edge at FF (flat reference 463.7 ps against the top's mean 463.8 ps,
  X9), and the macro lead is inside 70 +/- 20 ps.
- The tile's timing views carry the derates that `write_timing_model` leaves out and the top's own input transitions, so
  the top's sign-off and flat timing agree: both read -49.6 ps at SS (S11, X9).
- The scan enable and scan mode get their own buffer trees (the slew at their roots is still open, below), and the TAP
  reset synchroniser's clock comes from a short wire (no TAP pin over the clock slew limit in S11).
- Gate-level simulation passes from every start (S11); the tile's write-back assertion is armed by the first reset and
  still fires on a planted write-back fault (`make assert-test`).
- The well-tap finding is a fault of the command: it counts the tiles' n-wells but only the top's own tap master. A layer
  check stands in for it (`make wells-top`: 0 of 5,308 n-wells untied on P12, X5 on P10c; `make wells-test` fails on a tile without one
  strip's taps), and the row stays in `signoff/pending` with the reason `tool:`.
- A new bench case found that a packet held by a BIST start was decoded against the slot states from before the run
  (design review I9); the decoder now holds through the slot reset.

Open, each listed in `signoff/pending` with its figure (S11 on P12, runs/top-closure.rst):

- Top setup -49.6 ps at SS inside the decoder (354 endpoints) and hold -49.6 ps at SS on the link input `prim_data`
  into the decoder's entries. The routed-database ECO, whose router took up every net in P10d and P10e, was not tried
  again.
- The link registers lie up to 124.8 ps after the mean clock arrival at SS and 63.9 ps at TT against 47.2 ps, and are
  within it at FF. Their subtree is padded to the mean at FF with cells, which slow down more from FF to SS than the
  trunk's wires (design review C5). One bank register's clock slew is 62.5 ps at TT against 60 ps.
- Slew at the inputs of the scan control trees' roots, up to 658 ps at SS against 320 ps: the roots stand at their
  sinks' centre, far from the ports' input buffers.
- Flat timing (X9) fails on the same decoder and link paths; the macro lead is met.
- The well-tap item of the command (`tool:`), with the layer check standing in for it.
- No `--record` run of the top, since its full run fails.
- The first full run S11 also failed grid and ir, because two input buffers' supply pins were on no net; a scripted fix
  on the routed database (`flow/scripts/top_supply_eco.tcl`) passed both in S12 (drop 0.51% and 0.58% at peak), and the
  placement hook now connects them first. The full run was not repeated on the fixed database.

RTL: the RTL froze at 264a65d. Two changes followed, each with its reason in its commit: the broadcast's spine stage in
two copies (S5's setup miss) and the decoder held through the BIST's slot reset (a failing bench case, I9).

## Building and testing

The test command that CI runs is

    make test

It runs `signoff run --only lock,design,bench` on the tile and the same with coverage and mutants on the top, the
four-state reset check in Icarus, the tile's flow through global placement with its constraint, macro and supply check,
the floorplan and scan target check, `signoff run --early` on the placed tile and on the synthesised top, and the
four-state, IR map, placement and floorplan checks once on a bad input that each must fail. It passed in 28 minutes in
run C4, on a clean clone of 57bb06d with an empty HOME, beside the top's detailed routing (20 minutes in C3 on an idle
machine). The checks on routed levels run outside CI; their bad-input targets (`scan-tile-test`, `scan-top-test`,
`scan-capture-test`, `mbist-sim-test`, `flat-timing-test`, `wells-test`, `check-floorplan-routed-test`,
`handoff-check-test`, `assert-test`) were seen to fail as they must.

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
