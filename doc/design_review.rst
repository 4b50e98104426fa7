========================
Scilly-HSR design review
========================

1. Findings
===========

The review was of the plan, against the requirements alone. Findings R1 to R12 come from the first review and S1 and S2
from a second review of the fixed plan. Each finding is listed below with its failing case, its severity, the fix now in
the specification and the test or run that covers it. A covering test marked planned has not been run yet. Run names
refer to the run record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a register stage in each tile row, the farthest tile's credit loop takes 7 to 12 cycles. A four-entry queue
       then lets only four one-block primitives on one block issue back to back before the decoder runs out of credits
       and drops ``prim_ready``.
     - high
     - One mid-spine broadcast stage and one credit wire per tile. The queue entries are the ``bc_`` port registers, and
       the depth is the 5-cycle round trip plus one. BEGIN and END cost the walker no cycle.
     - ``+test=same_block``, ``+test=peak_workload``, ``model/tile_pipeline.m`` (passed, runs F2 and M1)
   * - R2
     - The kit's Liberty puts 1.345 pJ on each edge of both macro clocks and 129 uW of leakage on each macro, about
       5.8 mW at 1.06 GHz. With the 1.5 mW added at sign-off, each macro would count 7.3 mW.
     - high
     - The flow and sign-off read a view built from the kit's Liberty with zero power tables and unchanged timing, and
       sign-off adds 1.5 mW to each instance.
     - sign-off power and ir checks of the top with each macro at 1.5 mW (passed, runs S11 and S12)
   * - R3
     - A ``tag_ready`` registered at the pin acts one cycle late. When the dispatcher drops it, the output stage either
       overwrites the beat it holds or sends a beat twice.
     - high
     - ``tag_ready`` drives the enables of the output register and the FIFO in the same cycle, within about 440 ps.
       ``tag_valid`` and ``tag_data`` still leave from registers.
     - ``+test=random +seed=1``, ``+test=random +seed=2``, ``+test=resolve_order`` (passed, run F2)
   * - R4
     - A ``prim_ready`` from a synchronously reset flop stays high until the edge after ``rst_n`` falls, and a packet is
       taken into a buffer that is reset at that edge. A 1 ns ``rst_n`` pulse lets the decoder leave reset before the far
       tiles enter it. Their later pops raise a counter to 8 for a four-entry queue, a lost END leaves its slot CLOSING
       and the link deadlocks.
     - high
     - ``prim_ready`` and ``tag_valid`` are gated by the asynchronously asserted reset. The reset is stretched to at least
       16 cycles, and the shared units enter reset after the tiles and leave it after them.
     - ``+test=reset`` (passed, run F2)
   * - R5
     - A BEGIN for an OPEN slot, held until RESOLVED, waits for an END that is queued behind it, and ``prim_ready`` stays
       low for good. An inheriting BEGIN for an IDLE slot after a reset or a BIST run was taken and tested against stale
       clear depths.
     - medium
     - Only a BEGIN for a CLOSING or RESOLVING slot is held. A BEGIN for an OPEN slot and an inheriting BEGIN for an IDLE
       slot are dropped and set sticky error flags.
     - ``+test=errors``, ``model/slot_protocol.m`` (passed, runs F2 and M1)
   * - R6
     - A multi-bit error counter sampled on ``tck`` can read a mix of old and new bits. After a failing BIST run,
       ``rst_n`` alone cleared the fail map while the tck side still read ``done`` for up to 80 ns, and a capture in
       that window showed the faulty macro as passing.
     - medium
     - Error status is single-bit sticky flags, each through a two-flop synchronizer. ``done`` and the fail map are
       copied into the TAP domain when the synchronized ``done`` rises.
     - ``+test=errors``, both ``+test=bist_fault`` runs (passed, run F2)
   * - R7
     - A resolve read from row 3 at cycle t and one from row 0 at t + 3 reach the south end of a per-row return chain
       together. Even without the collision, beats leave out of order and the last flag can come before earlier blocks.
     - medium
     - Returns from nearer rows are delayed to the latency of the farthest row, and beats return in issue order.
     - ``+test=resolve_order`` (passed, run F2)
   * - R8
     - In a cleared slot, a passing PRIM with depth write off writes tags only. The valid bit stays clear, the resolve
       sends the block as background, and a later depth-writing PRIM overwrites the tags with background.
     - medium
     - A write to an invalid block stores all pixels of both planes and sets the valid bit.
     - ``+test=directed``, ``model/tile_pipeline.m`` (passed, runs F2 and M1)
   * - R9
     - Tile 0 writes block 5 of slot 0, then many slot-1 primitives miss its rows. Slot 0 is resolved and cleared, and a
       new slot-0 access to block 5 matches the old history entry and tests against its depth instead of the clear
       depth.
     - medium
     - The history shifts each cycle, and a cycle without a write enters an empty entry.
     - ``+test=directed``, ``model/tile_pipeline.m`` (passed, runs F2 and M1)
   * - R10
     - Same-rail bumps are 70.7 um apart and each VDD bump carries 20 to 35 mA at 1.25 times peak. The top's share
       in the first plan, 1.75%, is out of reach with a mesh of stock density, while the tile needs less than its
       1.25%. The tile's M6 between the top's M7 landings is counted by neither level.
     - medium to high
     - Tile 0.8% and top 1.5% at peak, with 0.1 point left for the tile's M6. A dense M8 and M9 mesh is fed at several
       points under each bump, and M7 lands on each tile M6 strap.
     - sign-off ir checks of the tile (0.61% and 0.64% at peak, run S9) and of the top (0.51% and 0.58%, run S12), IR
       maps at 1.25 times peak of both levels combined (1.10% and 1.20%, run X10)
   * - R11
     - The first peak workload kept one slot open, and no resolve ran. The tag read ports, return path, FIFO and tag link
       were idle in the activity that drives the IR analysis.
     - low
     - Eight primitives fill a screen tile and the slots are used in turn, so that one slot resolves while the next
       renders.
     - ``+test=peak_workload``, 64.0 depth tests per clock (passed, run F2)
   * - R12
     - A macro clock lead of 50 ps set at SS shrinks to about 25 ps at FF and leaves about 9 ps of hold slack at the
       macro inputs.
     - low
     - The lead is set and measured at FF, at 70 +/- 20 ps. The trunk clocks the tile pins 127 ps, the tile's own
       tree, ahead of the top's registers and the macros 70 ps ahead (specification section 14). X2 had read 101.9 to
       124.8 ps on P10c, where the trunk balanced the tile pins with the top's registers.
     - flat timing (``make flat-timing``), run X9 on P12 over T12: 54.5 to 69.9 ps at the pins (passed); X57 on P25
       over T20: 53.8 to 71.9 ps (passed)
   * - S1
     - Z0 is the depth at the screen-tile origin, which can lie outside the primitive. A primitive at column 31 with
       depth 100.0 and dZdx = +50.0 has Z0 = -1,450, which an unsigned 24.8 field cannot carry, and its pixels are
       tested with wrong depths.
     - high
     - Z0 is signed 34 bits (26.8). The C fields shrink to 26 bits, saturated by the setup unit, which leaves coverage
       unchanged because abs(A*x + B*y) < 2^25 within a screen tile. The packet stays 340 bits.
     - ``+test=directed``, ``+test=random +seed=1``, ``+test=random +seed=2`` (passed, run F2)
   * - S2
     - After a failing BIST run, ``rst_n`` alone arrives after ``done`` is set but before the TAP has copied it. The
       reset clears the fail map, the TAP copies ``done`` with an empty map, and the faulty macro reads as passing.
     - medium
     - The fail map has no reset. After ``rst_n`` the start level must be seen at 0 before a run can start, so that a
       level left at 1 does not start a second run.
     - ``+test=bist_fault``, ``+test=bist_pass``, ``+test=tap_reset`` (passed, run F2)

2. Findings from the implementation
===================================

The faults below were found while the design was built, by a run or a check, and each changed the design. They are listed
with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The BIST active flag, one mid-spine register, drove the 2,600 macro input multiplexer selects of all eight banks
       and missed setup by 139 ps at the top's first placement.
     - high
     - Each bank registers the BIST commands once more. Every command moves by one cycle, which the sequencer's
       eight-cycle flush covers.
     - ``+test=bist_pass``, both ``+test=bist_fault`` runs (passed, run F2), top placement (run P2)
   * - I2
     - The tag macros' read data ran down the spine into the resolve's return register, the BIST compare reduced 64 bits
       through the expected-value select into the fail bits, and the tag read enable carried a 64-to-1 block-map lookup.
     - medium
     - A return register in each bank (the resolve FIFO grows to seven entries so one beat per cycle still streams), a
       registered word reduction before the compare, and a tag read enable without the lookup.
     - ``+test=resolve_order``, ``+test=peak_workload`` (passed, run F2), top placement (run P2)
   * - I3
     - The TAP flops took the raw ``trst_n`` as their asynchronous reset, so its release was not synchronized to
       ``tck``.
     - medium
     - ``trst_n`` passes through a reset synchronizer on ``tck``. The TAP leaves Test-Logic-Reset at the second ``tck``
       edge after ``trst_n`` rises.
     - ``+test=tap_reset`` (passed, run F2), sign-off crossings check (planned)
   * - I4
     - The placement stage of the flow runs the pin placer again, and it moved every tile pin that the floorplan had
       placed with a movable status, so 464 wide port pins ended on the west edge.
     - high
     - The tile's pins are placed FIRM, which the pin placer leaves alone.
     - floorplan and scan target check in CI (runs T8 and T9)
   * - I5
     - After the top's clock tree the gates of the decoder's pin and launch registers and of the resolve's output register,
       each over hundreds of flops, were clocked about 300 ps ahead of the registers, while their enables came from
       ``prim_valid`` after 380 ps outside, the late launch decode, or ``tag_ready`` after 470 ps: -208 ps (run P6).
     - high
     - These four registers load through plain enables on the register tree.
     - top clock tree again (run P8), bench (passed after the change)
   * - I6
     - Synthesis merged the banks' BIST command registers across banks, so one bank's register drives another bank's
       macro inputs, and the locality that I1 sought is lost in the netlist (-158 ps before repair, run P6).
     - low
     - A keep attribute on the banks' command registers holds one copy a bank.
     - top synthesis of run P10 (eight ``bist_active`` flops, one a bank)
   * - I7
     - The tree clocks some registers on the link ports about 30 ps before the mean arrival that the link budgets count
       from, and the resolve's registers behind ``tag_ready`` missed setup by 60 ps after the tree (run P9). Sign-off
       bounds these registers at 5% of the period from the mean.
     - medium
     - The link registers hang on a subtree of their own, balanced leaf by leaf and padded to the mean at FF (in place
       of the buffers after the tree of run P10). The subtree's pads run late at SS.
     - top sign-off S11: within the limit at FF, up to +124.8 ps at SS and +63.9 ps at TT (open)
   * - I8
     - The specification's credit table placed the credit register one edge after the pop, where the tile loads it at the
       pop, so the loop is four cycles and the sixth queue entry is spare.
     - low
     - The table in section 5.3 now follows the tile.
     - tile bench ``hsr_tile_tb`` (checks one credit a pop at a constant lag)
   * - I9
     - A packet held at the decode stage by a BIST start was decoded in the cycle in which the run set the slots to
       IDLE, against the slot states from before the run. A PRIM held there was launched instead of dropped, and an END
       held behind a launched PRIM raised no error, so that the slot's next END resolved before its tiles had written.
     - high
     - The decoder also holds in the cycle of the BIST's slot reset.
     - ``+test=bist_pass``, which now sweeps a BIST start against the launch of a PRIM and its END (failed before the
       fix, passes after it)

3. Review of the clocking and broadcast change
==============================================

The change that gives the spine stage two copies, sets the clock arrival targets of section 14 and widens the tile's
``bc_`` budget to 400 ps was read by a reviewer who had only the requirements, the specification and the change. The
findings are listed below with the same columns. Runs named here are listed in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The ``bc_`` budget uses 1.45 ps/um while the credit and event row still uses 0.6 ps/um over 700 um. At 1.45 ps/um
       the credit from a row 3 tile to the decoder would need 945 to 1,135 ps.
     - high
     - The 1.45 ps/um was read on the broadcast net of run S5, a 324-bit bus repaired on low layers, and the budget now
       names that net. Single-bit returns met setup in S5. Each row of section 15.2 is to be measured on its own kind of
       net on the new top.
     - top sign-off S11: no credit or event path fails
   * - C2
     - Nothing holds the copies at their channels, and S5's placer pulled the single stage to the south end.
     - high
     - The floorplan fences each copy in the spine at its channel (30 x 40 um) and stops if a copy has fewer than 300
       cells.
     - top placement (run P12: 325 cells a copy, inside their fences)
   * - C3
     - The far copy's clock gate takes its enable from the launch register 450 um away and loses the gate's setup and
       the gated tree's lead, about -30 to -70 ps at SS.
     - high
     - The copies load every cycle without a gate. The launch register holds its word between launches, so the copies
       see no data change between launches and the behaviour at the ports is unchanged.
     - bench on the changed RTL (all runs pass), scan capture against the RTL (run X8), top sign-off S11
   * - C4
     - ``rst_n`` is budgeted with ``bc_`` but still comes from one register for all eight tiles.
     - high
     - The single reset register stays. The top's timing of the tile reset pins shows no miss.
     - top sign-off S11
   * - C5
     - Wire delay scales from FF to SS by about 1.5 and cells by 1.9, so wire-heavy branches of the trunk arrive early
       at SS against padded ones.
     - medium
     - Open. After global route the tile pins spread over 648 to 732 ps at SS against 386 to 416 ps at FF (P12), and
       the link registers' subtree, padded at FF, misses hold on ``prim_data`` by 49.6 ps at SS (S11). The targets need
       a check at SS as well, with pads and wire mixed alike.
     - global route of P12, top sign-off S11 (fails)
   * - C6
     - 100 + 230 + 30 ps omits clock OCV, data OCV and the pin position, up to about 490 ps.
     - medium
     - The budget only bounds the time that the tile may use inside. The top's timing of the broadcast decides, and a
       tile whose input paths need less than the bound is not changed by it.
     - top sign-off S11 and flat timing X9: no broadcast path fails
   * - C7
     - The views mode without driving cells writes the tile's timing model at zero input slew, which reads setup about
       29 ps too good per 100 ps of slew.
     - medium
     - The views take the routed top's own transitions at the tile pins for the top's sign-off, budgets before it, and
       carry the derates that ``write_timing_model`` leaves out.
     - top sign-off S11 and flat timing X9 both read -49.6 ps at SS
   * - C8
     - Each group lands within 8 ps on placement parasitics, so the lead can leave 70 +/- 20 ps.
     - medium
     - The lead is measured per bank on routed parasitics by flat timing.
     - flat timing X9: 54.5 to 69.9 ps (passed)
   * - C9
     - A BIST start seen at the edge that launches a PRIM may find the broadcast empty while the tiles' ``ev_busy``
       registers have not yet risen.
     - medium
     - The run also waits for every tile's credits and for four quiet cycles, which covers the gap. Sections 10 and
       interface 5.5 now list those conditions. A directed case sweeps the start against the launch of a PRIM and
       found no early start, but it found I9.
     - ``+test=bist_pass``
   * - C10
     - ``empty`` read only the first copy's valid.
     - low
     - ``empty`` reads every copy's valid.
     - bench (passes)
   * - C11
     - The specification did not say which tile lies in which row, while the RTL groups tiles by t / 4.
     - low
     - Section 13.2 states that row r holds tiles 2r and 2r+1.
     - floorplan check
   * - C12
     - The insertion delay at the link ports grows, which an integrator balancing the chip clock at the ``gclk`` port
       must know.
     - low
     - The integration notes give the mean register arrival at FF and SS.
     - integration notes, section 3
   * - C13
     - Stale text: "mid-spine stage" in section 5.3 and the ``scan_en`` budget row "like the broadcast".
     - low
     - Both reworded.
     - document

4. Review of the link subtree's join
====================================

The change that joins the link registers' subtree to the register tree at a measured tap, judged at SS and FF (section
14), and hands the scan control trees back to repair was read by a reviewer who had only the requirements, the
specification and the change. The findings are listed below with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The flow scores a join by the subtree's mean only. A leaf left just short of a pad at both corners, plus a root
       pad, can put its registers past 47.15 ps while the flow reports success.
     - high
     - Open in the flow: it logs the link registers' range at both corners after each try but does not stop on it. The
       sign-off run judges every register at SS, TT and FF.
     - top sign-off S15: up to 94.3 ps before the mean at SS; the ECO's leaf pads are chosen on each leaf's own
       registers (P15, S17)
   * - D2
     - Registers anywhere in the 47.15 ps window lose hold at the link ports, whose minimum budget is 0 ps: a late input
       register or an early output register fails hold at FF.
     - medium
     - Hold repair at the link ports is part of the flow (hold margin 15 ps), and its buffers sit inside the 533 and
       443 ps budgets. Section 15.1 does not yet state the hold check at the ports.
     - top sign-off S15: hold -29.6 ps (SS) and -32.8 ps (FF) on paths out of the link registers (open); flat timing X22
   * - D3
     - A straight join loads the register tree and moves R against the tile and macro clocks, which were set before it.
     - medium
     - Straight joins are no longer tried; the join is a buffer beside the tap. P13's straight join put the loaded half
       of the register tree 73 ps after the other at SS on its global route (X15).
     - global route of P13 (X15), clock stage of P14
   * - D4
     - Section 14 still said that the levels stay together at SS because the tile's tree and the pads both scale by
       1.9, while the register tree scales by about 1.6.
     - medium
     - The sentence now gives the measured offsets: on P12 the tile registers' mean lies 111 ps before to 29 ps after
       the top's at SS (X14). A trunk balanced at both corners is not built.
     - flat timing X14
   * - D5
     - Every join and pad is chosen on the placement's parasitics, and routing moves the arrivals.
     - medium
     - P14's link registers moved about 27 ps earlier against the mean from the tree's estimate to a global route's
       (X16) and lay 49 to 94 ps before it after extraction (S15). The ECO stage now pads the subtree's leaves on the
       routed top's extraction (section 14, review E1 to E10 below).
     - P15: -19.8 to +12.5 ps at SS, -10.9 to +7.9 ps at FF; top sign-off S17 passes clocks
   * - D6
     - The skew rule did not define R (which registers, which corners) and wrote 47.2 ps for 47.15 ps.
     - medium
     - Section 14 now defines R as the mean at the top's own registers, link port registers included, macro and tile
       clock pins left out, at every corner, with 47.15 ps.
     - document
   * - D7
     - The ``tag_ready`` derivation of 443 ps ignores the skew that the window allows at the capture registers.
     - low
     - Open: the ``tag_ready`` paths into the resolve were the only misses on P14's global route (-35.9 ps at SS).
     - global route of P14; S15: -2.2 ps on three ``prim_data`` inputs after the ECO (open)
   * - D8
     - The new paragraph described a different order from the script, no root pads, and pad delays that differ from the
       script's.
     - low
     - The paragraph follows the script and gives the pad delays of run X15.
     - document
   * - D9
     - Nothing checks the scan control trees' slew where they are built.
     - low
     - Open in the flow; the sign-off run's slew check covers the routed top.
     - top sign-off S15: the trees' pins within the limit; 16 other pins over at SS (open)

5. Review of the link subtree's trim on the routed top
======================================================

The change that measures the link registers on the routed top's extraction and pads the link subtree in the ECO stage
(section 14) was read by a reviewer who had only the requirements, the specification and the change, in its first form
(pads ahead of the subtree's root, then hold repair and one route). The findings are listed below with the same
columns.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The detailed router routes nets again after the pads are chosen, and new wires can undo the prediction.
     - high
     - The ECO now routes after the pads alone, extracts, and takes hold repair from that extraction. The pads sit at
       the subtree's leaves, so the feed to its root, which moved by about 140 ps at SS when rerouted, keeps its wires.
     - P15a (the failure), P15 step 2 (predicted -19.2 to +13.2 ps at SS, measured -20.2 to +12.1 ps)
   * - E2
     - The subtree's root was found by a fixed instance name, which a new tree numbers differently.
     - high
     - The root is the one subtree buffer whose input is driven from outside the subtree, and two such buffers stop
       the stage.
     - P15 steps 2 to 4
   * - E3
     - Nothing measures the link registers against the limit after the ECO's route.
     - high
     - The extraction after step 2 and the swap step after step 3 both report the link registers' range at SS and FF.
       The sign-off run judges SS, TT and FF.
     - P15 reports; S17: the clocks check passes at SS, TT and FF
   * - E4
     - Later link registers lose setup on the paths out of them.
     - medium
     - Timed before the change: moving them by up to 90 ps left setup at SS at +0.2 ps (X26). The swap step after the
       last route mends what setup the routes cost.
     - X26; P15 step 4; S17: setup +1.2 ps at SS
   * - E5
     - TT is loaded by neither ECO session, and the swap step can spend the hold margin.
     - medium
     - Open in the flow: the 8 ps margin is meant to cover TT; the sign-off run judges TT.
     - S17: hold +12.4 ps at TT, link registers within the limit at TT
   * - E6
     - The clock-slew rule ranked the tiles' clock pins, and a register over the limit near its leaf would be missed.
     - medium
     - The ranking now takes the top's own registers alone. A register over the limit within 40 um of its leaf is not
       handled, and the sign-off run's slew check stays the judge.
     - S17: clock-pin slew passes
   * - E7
     - Edits made before the global router's incremental mode get no new guides; no antenna or violation check after
       the route.
     - medium
     - The incremental mode starts before any edit, and each pass stops on an open net, a routing violation or a
       missing report; antennas are repaired and checked. P15a's new leaf net had been left unrouted.
     - P15a (open net found), P15 steps 2 and 3
   * - E8
     - The new text of section 14 had the hold effect reversed and figures that disagreed.
     - low
     - Rewritten: later link registers gain hold on the paths out of them and lose it on the paths into them; one set
       of figures with their runs.
     - document
   * - E9
     - The script's mean could differ from the mean that sign-off uses.
     - low
     - The mean leaves out cells whose master is a block, and equals the helper's ``mean_clock_arrival`` (458.8 ps at FF
       on P14 in both).
     - P14, one session
   * - E10
     - The pads move R, and with it the tile and macro clocks against their targets.
     - low
     - The link registers are a sixth of the top's registers, so R moves by about a sixth of their shift (15 ps at SS
       and 8 ps at FF on P15). The macro lead is judged by flat timing.
     - P15 step 2 report; flat timing on P15

6. Review of the tile views' early derate
=========================================

The early derate that comes with each tile view (specification section 15.3) was read by a reviewer who had only the
requirements, the specification and the change. The findings are listed below with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Hold at the tile's inputs could still read optimistic, because ``-cell_delay`` does not reach check arcs.
     - high
     - None needed. The view's setup and hold values are replaced by checks timed in the tile with its own derates, at
       the smallest input transitions for hold, and they are not derated again at the top.
     - X32 (flat timing), S19
   * - F2
     - The ratio would come out near 0.90 if the session held no derates.
     - high
     - None needed. The session reads the views SDC, whose derates are in force when the ratio is taken (294.6 ps
       derated against 310.1 ps without on ``ev_busy``).
     - X31
   * - F3
     - A tile output loaded above 23 fF lies outside the rule.
     - medium
     - Not mended in the rule. The routed top has 44 outputs above 23 fF, up to 33.3 fF (``scan_out[5]`` of tile 4),
       and the smallest ratio at 46.08 fF, 0.8706, lies above the factor. The specification states the limit.
     - X31
   * - F4
     - The transitions at the tile pins can move after the views are written.
     - medium
     - The sign-off views are written from the final top's own transitions (``top-tile-slews``, then
       ``tile-views-signoff``, in ``make signoff``). The ECO stage's views use the boundary budgets' transitions.
     - P17, S19
   * - F5
     - A fragment could apply nothing: an empty list of files, or a sign-off role other than slow, typical or fast.
     - medium
     - The ECO and the hand-off always name their files, and a missing file stops the session. Each fragment now
       stops on a role other than slow, typical or fast, the command's three roles (b56c9d0). Sourced under the roles
       slow, typical and bogus, it passed the first two and stopped on the third.
     - X36
   * - F6
     - One factor for every output is pessimistic for most, and the extra hold cells could cost setup on ``ev_*`` and
       ``bc_credit`` or break the claim that the macro inputs need no hold cell.
     - medium
     - Measured on P17: the hold repair inserted 209 cells against 208 on P16, setup at SS ended at +0.6 ps (+1.2 ps
       on P16), and none of the 5,856 hold cells drives an SRAM input.
     - P17, S19, X32
   * - F7
     - The hand-off SDC names the ``hsr_tile`` cells, and another tool could read the derate differently.
     - medium
     - The integration notes (section 1.1) state the derate and that it must be carried over with the tile's Liberty.
     - document
   * - F8
     - The text gave no FF factor, stated a range that the measured ratios contradict, and left the load limit out.
     - low
     - Rewritten with the rule, the factors at SS, TT and FF with their runs, and the load limit.
     - document

7. Review of the clock-tree power change
========================================

The change of release 1.1 that sets the tile's clock tree for power (specification section 14.1), sizes the tile's core
at the die goal's lower bound, takes the tile's insertion delay from its view for the top's trunk, and builds the top's
register tree as the tile's was read by a reviewer who had only the requirements, the specification and the change. The
reviewer read the first tile build of the change (T16, up to its global route) and no top build. The findings are listed
below with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The top's flow mode holds clock slew to 50 ps at SS. An RVT BUFx8 on 30 registers gives about 60 ps there, and
       a BUFx8 on a macro's two clock pins 102 ps against 71 ps with the BUFx12f, to save about 30 uW.
     - low
     - The macro leaves stay BUFx12f, and the top's register tree takes LVT BUFx8 leaves of up to 20 registers.
     - P21's tree (LVT BUFx8 leaves); after routing, 24 pins missed 60 ps at TT (S28, 66.2 ps); the ECO's driver
       clones pass the clock-pin slew item (S29), which moved one bank's gated tree outside the port-skew window (open)
   * - G2
     - Section 14 still gave the tile's tree as 127 ps at FF, and the target table R - 127 ps, while the trunk reads
       the tile's insertion delay from its view.
     - low
     - Section 14 now gives the target as R - I, with I from the view's session and its value for the new tree.
     - document; P21's tree (tile pins within half a pad of R - I at FF); flat timing on P21d fails the macro lead at FF
       on tiles 4 and 5 (42.2 ps against 50 ps, X43; open)
   * - G3
     - Sections 13.1, 13.2 and 14.1 gave figures of the old tile and of the candidate tree on the old core.
     - low
     - Updated from the runs of the new tile and top, with the trunk cells as built.
     - document
