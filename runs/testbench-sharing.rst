==============================
Shared testbench code (X39)
==============================

1. Change
=========

The testbenches repeated several pieces of code, and the scan benches of the tile and the top each held their own copy
of the chain length check. The repeated pieces now live in two packages. ``scan_shift_pkg`` holds the chain check, the
record of shifted bits and the random source of both scan benches. ``hsr_tb_pkg`` gained the period plusarg, the clock
task, the pass and fail reporting, the macro fault map, a shared packet header and the reference model's drop step,
which ``hsr_tb``, ``hsr_tile_tb`` and ``mbist_netlist_tb`` now call. No file under rtl/, flow/, constraints/ or
scripts/ changed, so no layout stage is affected.

The tile's scan bench had a weakness of its own. Its inputs came from one LFSR, ``scan_in = lfsr[7:0] ^ lfsr[15:8]``,
so that each chain's input repeated chain 0's one cycle later per chain. A chain wired to its neighbour's scan input
then passed with a length one flop short. The tile's bench now draws every chain's stream from the top's random source,
and ``make scan-tile-test`` plants that fault as a second bad netlist (the first reference to ``scan_in[1]`` in the
tile's final netlist changed to ``scan_in[0]``).

2. Runs
=======

Each bench target was run on the release netlists of R1 (P18 and T13) before and after the change. The following table
gives the results, which were the same before and after but for the tile scan bench's new messages.

=======================  =====================================================================================
Target                   Result, before and after
=======================  =====================================================================================
function-tile            lock, design, bench (15 of 15) pass; 64 depth tests per clock
function-top             bench (16 of 16), coverage and mutants pass; mutants caught and survivor the same
tile sign-off function   bench, coverage (100%, 100%) and mutants (control 19 of 20) pass, after the change only
xprop, xprop-test        pass; the run without reset fails
assert-test              pass on the RTL; the planted write-back fault fires the assertion at the same time
scan-tile, -test         8 chains of 577 to 578 flops; the cut chain fails
scan-top, -test          72 chain lines identical; the cut chain 67 fails
scan-capture, -test      0 mismatches; the planted fault gives the same 2 mismatches
mbist-sim, -test         the three cases pass; the netlist with one macro's write enable tied low fails
=======================  =====================================================================================

In the top's mutant run, 19 mutants were first caught by another bench run than before, because the command orders the
runs by their measured time. Each of them was run again with the earlier run on the new bench, and every log matched.

The tile's old scan bench passed the crossed netlist, while the new one fails it:

::

    old bench   chain 1: 577 flops,     true
                SCAN PASS: every chain shifts
    new bench   chain 1: no stream within 1100 flops, fail
                SCAN FAIL: 1 of 8 chains do not shift

3. Not run
==========

The full ``make signoff`` was not run again. The command's gate-level item (``gatesim``) was run alone at both levels
on R1's netlists with the new benches (section 4). The chain lengths are compared with the stitched ones since the
change of section 5.

4. Gate-level runs
==================

The command's ``gatesim`` item, which runs ``hsr_tb`` on the final netlists at SS and FF, was run alone at both levels
with the new benches on R1's netlists (``signoff run --only gatesim``, signoff 1.6d):

::

    hsr_tile  PASS  gatesim      24 of 24 items passed, 320 s
    hsr_top   PASS  gatesim      24 of 24 items passed, 168 s

5. Stitched lengths
===================

Both scan benches judged each chain's length only against the limit of 1,000 flops, so a chain that lost or gained a
flop would still have passed. ``scripts/scan_lengths.py`` now compares every length that a bench found with the count
that the flow's stitch step printed in its global placement log (chain 8t + c of the top is chain c of tile t), and
``make scan-tile`` and ``make scan-top`` run it after the shift. ``make scan-tile-test`` also runs it against a copy of
the tile's stitch log with chain 3's count changed to 999, which must fail. On R1's netlists:

::

    SCAN LENGTH PASS: all 8 chains shift their stitched lengths
    scan-tile-test: ... and the length comparison on a changed stitch log
    SCAN LENGTH PASS: all 72 chains shift their stitched lengths

