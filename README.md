# Scilly-HSR

Scilly-HSR is the hidden-surface-removal and depth-reuse block of a tile-based deferred GPU, implemented in ASAP7 for
1.06 GHz. Primitives arrive from the setup unit as plane coefficients on a 340-bit valid/ready link. Eight identical
hardened tiles (`hsr_tile`) each test one 4x2 pixel block per cycle against their slice of the depth and tag planes, 64
depth tests per clock in all. The planes are held in 40 two-port SRAM macros in the top (`hsr_top`), which also holds the
packet decoder, the subpass tracker, the resolve path that streams visible tags over a 160-bit link, memory BIST and its
test access port. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are described in
[doc/interface.rst](doc/interface.rst).

![Routed top: eight tiles, the bank spine and the south band](runs/img/hsr_top_route.png)

**The design is not signed off.** The tile passes its full `signoff run` on routed GDS (S4, and S7 with the new benches). The top is routed to GDS
(P10c), and its full `signoff run` (S5) fails on setup, hold, port skew, the scan enable's slew, gate-level simulation
from random start values and a well-tap check, each listed below and in `signoff/pending`.

## Targets and measured results

The table gives each target of the specification against the figure measured so far, with the run that measured it
(runs are described in [runs/index.rst](runs/index.rst)).

| Target | Measured | Run |
|---|---|---|
| gclk 1.06 GHz, setup at SS 0.63 V 100 C | tile +42.1 ps; top routed -118.8 ps (broadcast into tile 7) | S4, S5 |
| Hold at SS and FF | tile +5.3 ps at FF, +17.1 ps at SS; top routed -43.1 ps at SS (one tile scan input) | S4, S5 |
| Modes func, shift, mbist | tile passes all; top: shift meets setup, every mode shares the hold miss above | S4, S5 |
| Uncertainty 30 ps setup, 8 ps hold; 5% OCV | in both SDCs; the sdc check passes at both levels | S4, S5 |
| Link delays 380 ps and 470 ps | from the mean clock arrival; the link registers lie up to 68.7 ps from it at FF, against 47.2 ps | S5 |
| Tile 2:1 at 58% utilization | 2:1 core of 65.34 x 130.68 um at 57.2% | S4 |
| Wide ports on the long edge facing the spine | every bc_ and bk_ pin on the east edge, in macro pin order | T10 |
| Top rectangle, channels at most 12 um | 244.8 x 628.4 um, channels 10.8 um | P10 |
| Both links on the south edge in bit order | pass (floorplan check) | P10 |
| Layers: tile M1 to M6; top M1 to M7, M8 and M9 power | tile routed on M2 to M6; top signals on M2 to M7 | S4, S5 |
| SLVT at most 25% of cells | tile 15.1%; top 0% | T10, P10 |
| Static IR drop at most 3% at 1.25 x peak | tile 0.78% of its 1.0% share; top 0.76% of its 1.875% (0.61% at peak, fed at the bumps); both levels combined 1.18% | S2, S6, X3 |
| Read to write-back at most 6 cycles | 3 cycles, held by an assertion in the tile | F2 |
| Back-to-back primitives on one block without a stall | 72 one-block primitives with prim_ready high | F2 |
| 64 depth tests per clock (goal at least 63) | 64.0 | F2, S5 |
| Scan chains of at most 1,000 flops | 72 chains of 563 to 578 flops shift through the routed top and tiles | X1 |
| Memory BIST and its TAP | pass, with an injected fault and resets after done | F2, S5 |
| Macro clock lead 70 +/- 20 ps at FF (design review R12) | 101.9 to 124.8 ps on the routed top | X2 |
| Sign-off | tile: SIGNOFF PASS; top: SIGNOFF FAIL, 21 checks passed and 9 failed (3 of them passed after S5 in S6) | S7, S5, S6 |

## Status

Closed: the specification, interface description and design review; the Murphi model checks; the full RTL at eight
lanes; the self-checking bench with twelve runs and a tile bench (30 of 30 and 20 of 20 of the tile's mutants caught,
19 of 20 control mutants by the design's own bench alone; 99.7% line and 99.0% branch coverage at the top); the
constraints of both levels by mode; the tile from RTL to GDS and sign-off, rebuilt from a clean checkout in T10 with the
same figures; the top from RTL to GDS; the project's own checks at both levels (four-state reset, floorplan and scan
targets, scan shift through every chain, flat timing and IR maps), which all run, and of which flat timing fails.

RTL freeze: the RTL is frozen at commit 264a65d, the last RTL change (the banks' kept BIST command registers, design
review I6). The links' bit order is given in [doc/interface.rst](doc/interface.rst), section 1.3. A later RTL change needs
a reason from a report, a review or a failing test.

Open, each listed in `signoff/pending` with its figure:

- Top setup -118.8 ps at SS on the broadcast into tile 7 and hold -43.1 ps at SS on one tile scan input (S5). The
  scripted ECO stage repaired setup on the extracted wires but its router took up every net of the top, also with the
  untouched nets' guides cleared, and was stopped both times (P10d, P10e; runs/top-route.rst).
- The link registers lie up to 68.7 ps from the mean clock arrival at FF against the 47.2 ps that sign-off allows (the
  decoder's pin entries, late), and the TAP reset synchroniser's clock slew is 127 ps at TT against 60 ps.
- The scan enable is unbuffered at the top (216 ns of slew): the top's SDC holds it constant in every mode, so the flow
  never buffers the net that scan stitching adds.
- Gate-level simulation fails from random start values: the tile's read-to-write-back assertion fires at time 0, before
  reset.
- The well-tap check finds 1,936 n-wells without a tap; those it lists lie inside tile 5, whose own run passes the same
  check, and the cause was not analysed.
- The macro clock lead is 101.9 to 124.8 ps at FF; the ECO stage's bank clock delay (43 ps) is not yet in a routed top.

The drop maps at 1.25 times the peak workload's power, the top's (`runs/img/hsr_top_ir_*.png`) and both levels combined
(`runs/img/combined_ir_*.png`), come from S6's and S2's pin voltages (`make ir-maps-top`, run X3).

## Building and testing

The test command that CI runs is

    make test

It runs `signoff run --only lock,design,bench` on the tile and the same with coverage and mutants on the top, the
four-state reset check in Icarus, the tile's flow through global placement with its constraint, macro and supply check,
the floorplan and scan target check, `signoff run --early` on the placed tile and on the synthesised top, and the
four-state, IR map, placement and floorplan checks once on a bad input that each must fail. It took about 20 minutes in
run C3. The scan shift and flat timing checks need routed levels and run outside CI; their bad-input targets
(`scan-tile-test`, `scan-top-test`, `flat-timing-test`) were seen to fail as they must, the top's two on the routed top.

Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi model checks of the slot protocol and the tile pipeline (outside CI; needs the Debian package rumur) |
| `make -f flow/tile.mk tile-place tile-cts tile-route tile-final tile-views` | the tile's flow stage by stage, and its timing views for the top, one corner a session |
| `make -f flow/top.mk top-final top-ir-early` | the top's flow to GDS, and the early IR run at the bumps that writes the bump fragment of its sign-off configuration |
| `make -f flow/top.mk top-final-eco` | the same with the scripted timing ECO on the routed top (`flow/scripts/top_eco.tcl`) |
| `make scan-tile`, `make scan-top` | scan shift through every chain of the routed tile and of the routed top (with `-test` targets that must fail on a cut chain) |
| `make flat-timing` | flat timing of the routed top with its eight tiles, every mode at SS and FF, and the macro clock lead |
| `make ir-maps-tile`, `make ir-maps-top` | IR maps of both rails at 1.25 x peak: the tile, the top, and both levels combined |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the checks above at both levels (outside CI) |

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
