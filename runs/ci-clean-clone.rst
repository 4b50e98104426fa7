======================
CI on a clean checkout
======================

Run C1 is ``.ci/run`` (``make test``) on a fresh clone of commit 815fdf8, with the locked files beside it, an empty home
folder and an empty build folder, as CI runs it. It passed in about 23 minutes on this machine while other runs shared
its cores. Its last lines:

::

    PASS  exceptions   3 of 3 items passed, 56 s
    PASS  sdc          33 of 33 items passed, 57 s
    figures: timed_endpoints=44295 exceptions=16 excepted_endpoints=306 max_delays_ns=0.943
    SIGNOFF PARTIAL hsr_top (not signed off): 4 passed; not applicable: placement; not run: design, ...

The steps and their outcomes are listed below.

==========================================  ==================================================================
Step                                        Outcome
==========================================  ==================================================================
tile lock, design, bench                    pass (bench through the top's bench, 12 runs)
top lock, design, bench, coverage, mutants  pass
four-state reset check, and without reset   pass, and fails as it must
IR map check on a 7% drop                   fails as it must
tile flow through global placement          GPL CHECK PASS (32,903 instances)
the same check on its bad case              fails with every planted fault
floorplan and scan target check             FLOORPLAN CHECK PASS
the same check on a damaged tile            fails with every planted fault
``--early`` on the placed tile              PARTIAL, every judged check passes
``--early`` on the synthesised top          PARTIAL, constrained, exceptions and sdc pass
==========================================  ==================================================================

Run C2 repeated it on commit b2ec9dc, after the bench, RTL and flow changes that followed, and passed as well, with the
same outcome of every step (mutants 2 of 2 items, the top's early check constrained, exceptions and sdc).

Two earlier tries on a clone failed and were fixed before C1: the tile views for the top's synthesis went to a doubled
path, and the top's early check found case analysis without reasons and ports without budgets (scan and TAP pins, and
the links in shift mode).

Run C3 repeated ``.ci/run`` on a clean clone of commit 8be1e0c beside a copy of the lock, with an empty HOME and a
cleared environment, while the top was being routed on eight threads. It passed in 19 min 38 s; the bench runs now
include the tile bench, and the IR map test includes the combined case.

Run C13 repeated ``.ci/run`` on a clean clone of 17cc219 with an empty HOME and a cleared environment, on a build
machine that had just been replaced, while the tile flow T14 ran beside it on six threads. It passed in 30 min 20 s. It
includes the walker proof and its bad case (``make formal formal-test``) and the testbenches' shared code:

::

    PASS  bench        16 of 16 items passed, 102 s
    PASS  mutants      2 of 2 items passed, 459 s
    SBY [walker_take] summary: successful proof by k-induction.
    formal-test: the proof failed on a walker that idles with rows left

Run C14 repeated it on a clean clone of 87f5bb7, the last commit of this round but for records, in the same way, beside
the top's flow P19 on eight threads. It passed in 30 min 46 s.
