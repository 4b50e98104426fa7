============
Model checks
============

Run M1 is ``make model`` at commit 244d1af (rumur 2025.02.02, C at -O2 -mcx16, two threads), 81 s in all.

::

    slot_protocol                      PASS                           18s  954071 states, 4572518 rules fired
    slot_protocol_nobist               PASS                            6s  476780 states, 2180853 rules fired
    tile_pipeline                      PASS                           12s  191366 states, 3093280 rules fired
    tile_pipeline_lanes                PASS                            1s  12449 states, 305198 rules fired
    slot_protocol_hold_open            PASS (counterexample found)     0s  238 states, 439 rules fired
    tile_pipeline_fill_always          PASS (counterexample found)     1s  40180 states, 104378 rules fired
    tile_pipeline_shift_on_access      PASS (counterexample found)    22s  420349 states, 5690786 rules fired
    tile_pipeline_masked_first_write   PASS (counterexample found)     0s  1486 states, 3444 rules fired

The first four check the specification's rules. The last four switch one rule off each and must find the counterexample
that the rule prevents: a BEGIN held on an OPEN slot deadlocks the link (R5), a non-writing access that fills a history
entry lets a later write mark a block valid with tags never written, a history that shifts only on accesses forwards a
stale depth after a clear (R9), and a first write to an invalid block under the pixel masks loses the block at the resolve
(R8). Each counterexample is a bench case. What the models leave out is listed in section 18 of the specification.

Run M2 is ``make model`` at commit 4dfea96, with the slot-protocol model following the resolve of afecd7e (the next slot
taken at the read that issues the previous slot's last block, each beat carrying its slot through the FIFO, the draining
slot RESOLVED at its last beat, and only slots that the resolve does not hold offered by the tracker). Same tools and
threads, 68 s in all.

::

    slot_protocol                      PASS                           19s  956303 states, 4581062 rules fired
    slot_protocol_nobist               PASS                            7s  477896 states, 2184855 rules fired
    tile_pipeline                      PASS                           12s  191366 states, 3093280 rules fired
    tile_pipeline_lanes                PASS                            1s  12449 states, 305198 rules fired
    slot_protocol_hold_open            PASS (counterexample found)     0s  238 states, 439 rules fired
    slot_protocol_offer_held           PASS (counterexample found)     0s  2724 states, 8290 rules fired
    tile_pipeline_fill_always          PASS (counterexample found)     0s  4266 states, 9720 rules fired
    tile_pipeline_shift_on_access      PASS (counterexample found)     4s  203161 states, 1020605 rules fired
    tile_pipeline_masked_first_write   PASS (counterexample found)     0s  1364 states, 3095 rules fired

The overlap of a draining slot with the next slot's reads adds about 2,200 states to ``slot_protocol``. The new switched
check lets the tracker offer the slots that the resolve holds, and the resolve then takes again, at the read that issues
its last block, the slot that it is about to drain. The counterexample checks' state counts differ from M1's because the
two threads reach the first error in a different order. The model still reads one block per tile and one read in flight,
so the single drain register's condition (a slot's reads outlast the FIFO) is asserted at that size only. At the full
size the bench's peak workload runs 64 slot uses back to back, each reported RESOLVED (F5).
