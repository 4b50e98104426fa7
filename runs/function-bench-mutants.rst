================================
Bench, coverage and mutant runs
================================

Run F1 was the first sign-off function run (``signoff run signoff/hsr_top.toml --only lock,design,bench`` and ``--only
mutants,coverage``), on the first complete RTL before the walker change of commit 2062520. All eleven bench runs passed
and coverage passed, but the mutant check failed.

::

    FAIL  mutants      1 of 2 items passed, 685 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)

The survivors showed where the bench looked too narrowly. Mutants are drawn in one instance, and the forwarding cases ran
on tile 7's block alone (survivors in the forwarding of tiles 2 to 6), the fault run hit bank 3 alone (a survivor in bank
6's comparator), and no run checked a TAP register's length. The bench now sweeps one block row through all eight tiles
with every depth function against clear, forwarded and stored depths, probes every stored depth exactly with EQUAL and
NOTEQUAL primitives, checks each TAP register's length, and has a twelfth run that faults all 40 macros.

Run F2 repeated the checks on commit 0d0ca59 with the stronger bench.

=============================  ================  ================
Figure                         F1                F2
=============================  ================  ================
bench runs passed              11 of 11          12 of 12
bench wall time                about 2 s         about 2.2 s
depth tests per clock          64.0              64.0
line coverage                  at least 90%      99.7%
branch coverage                at least 90%      98.9%
mutants caught, all            22 of 30          29 of 30
mutants caught, control        17 of 20          19 of 20
=============================  ================  ================

Two survivors remain in F2, and no test can reach them. One flips the walker's held row in a cycle in which the walker
neither takes a primitive nor advances; the row then reaches only idle macro pins and the next take reloads it. The other
holds ``~active`` at 0 in the walker's take, which changes nothing because ``last`` is always 1 while the walker is idle.
The first rests on reasoning only, since the tool's proof ran out of time. Not run here: gate-level simulation, which
needs the final netlists.

Run F3 is the tile's mutant check. The tile's own draw (mutants in ``dut.g_tile[0].u_tile``) left three survivors in S4:
a fractional bit of the walker's row depth stuck at 1, the hazard unit's ``young_hit`` stuck at 0 in lane 1's merged
word, and the queue's ``busy`` stuck at 0. The directed run now sends flat planes with a fraction of 248/256 around the
clear depth, which turns each result when a carry reaches the integer part, and a write followed on the next cycle by an
access that keeps half of the block, probed one to three cycles later. ``busy`` drives only ``ev_busy``, which the top
reads only in the BIST's idle wait, where one cycle earlier changes nothing that the specification fixes; a tile bench
(``hsr_tile_tb``, an extra bench of the tile's sign-off) now checks ``ev_busy``, ``bc_credit`` and the drain events
cycle by cycle against a model of the queue and pipeline.

::

    signoff run signoff/hsr_tile.toml --only lock,design,bench,mutants
    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed

=============================  ================  ================
Figure (tile draw)             S4                F3
=============================  ================  ================
mutants caught, all            29 of 30          30 of 30
mutants caught, control        18 of 20          20 of 20
=============================  ================  ================

The control figure of the design's own bench alone is 19 of 20, which is the figure that counts at a release, where
extra benches are not used. The top's bench and coverage still pass (99.7% of lines, 99.0% of branches).

Run F4, on commit e9cb1db, is a proof for the control mutant that survives the top's draw at the release bars (S22): the
walker's take without its ``~active`` term, ``take = setup_valid & last``. The sign-off command's own proof of it stops
at its time limit. ``make formal`` proves with SymbiYosys (k-induction, depth 4, yices) on the walker RTL that, from the first reset
on, the walker is never idle with rows left (``active | last``), and that the design's take then equals the mutant's in
every cycle. The two designs start from the same reset state and their takes agree in it, so the mutant's state follows
the design's cycle by cycle, and no bench can tell them apart. Before the first reset the two can differ, where the
specification gives the tile no defined state (specification section 2.2). ``make formal-test`` runs the same proof on
a walker whose reset sets ``has_row`` and ``remaining`` to ones, and it must fail.

::

    make formal
    SBY [walker_take] summary: successful proof by k-induction.
    SBY [walker_take] DONE (PASS, rc=0)
    make formal-test
    SBY [bad/run] engine_0.basecase: Assert failed in walker_take: walker_take.sv:64.7-64.48
    formal-test: the proof failed on a walker that idles with rows left

Each run takes under a second. The mutant is still counted as a survivor by the command, whose figure (19 of 20) is
unchanged. The tile's survivor at the release bars (the queue's ``busy`` stuck at 0) is no equivalent and has no proof.
