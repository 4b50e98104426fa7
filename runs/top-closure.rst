=========================================================
Top with spine stage copies and clock arrival targets
=========================================================

Sign-off run S5 on the routed top P10c failed on setup into tile 7 (-118.8 ps at SS), hold at a tile scan input
(-43.1 ps), the link registers' skew (+68.7 ps at FF against 47.2), the scan enable's slew, the TAP reset
synchroniser's clock slew and the well-tap item. Flat timing (X2) read -154.8 ps and a macro lead of 101.9 to 124.8 ps.
This record covers the changes made for those misses and the top built with them.

1. Causes and changes
=====================

Broadcast. The single spine register stood at the south end, 520 um of repeated wire from tile 7, where the placer had
pulled it towards the launch register. The routed wire ran at 1.45 ps/um at SS against the 0.6 ps/um of the budget, and
the global route's estimate had read it 141 ps faster than the extraction (run X4). The spine stage now has two equal
copies, each fenced in the spine at the channel between the two rows it feeds, with the latency unchanged. The estimates
use layer RC fitted to P10c's extraction, and the tile's ``bc_`` budget is 400 ps.

Clock arrival. The top's tree balanced the tile clock pins with the top's registers, and each tile's own tree adds 127 ps
at FF, so the tile registers ran 126 ps behind the top's (X2). That set the macro lead and the 126 ps of hold at every
tile input fed from a top register. The trunk script now sets targets at FF: tile pins at R - 127 ps and macros at
R - 70 ps, with R the top registers' mean. The trunk is the fastest path to the far row, so the register tree is
delayed behind a chain at the port, and rows and bank branches are padded up to their targets.

Link registers. The 811 registers on the link ports leave the tree for a subtree of their own, whose leaves are padded
to the latest and whose root is padded until its mean meets the mean of all registers. The buffers added after the tree
(``top_port_skew.tcl``) are gone.

Scan controls and the TAP. The SDC's flow mode leaves ``scan_en`` and ``scan_mode`` free, so that shift paths get hold
repair, and limits clock slew to 50 ps. The placer's repair stopped on the free ``scan_en`` net (RSZ-2008), so its
loads are held on a net that the resizer leaves alone and get a buffer tree after placement. The TAP reset synchroniser
moves from the ``trst_n`` pin to the TAP's centre, so the ``tck`` tree reaches it without a long wire.

2. Trial runs (P11)
===================

The new scripts were tried on T10's views up to the clock tree. Each trial stopped on one fault, which was fixed
before the next:

=====================================================  ==========================================================
Stop                                                   Fix
=====================================================  ==========================================================
RSZ-2008 in timing-driven placement on ``scan_en``     loads held on a net outside repair, tree after placement
DPL-0033, four fenced flops outside their region       fences on the site and row grid, 32 x 40.5 um
ODB-0372 on the held net                               hold lifted while the tree is built
EST-0104 before setup repair                           parasitics estimated after the tree
``insert_buffer`` named its buffers its own way        pads made with odb
=====================================================  ==========================================================

3. P12
======

P12 is the top on T11's views with every change above. Its first placement gave ``scan_en`` an input delay in the flow
mode and read -611.6 ps on paths through the new tree into scan enables, which cannot settle in a functional period
across the die. The input delay was taken out, since ``scan_en`` is static in every sign-off mode, and the top was
placed again. The link subtree's first leaf balancing padded leaves past the latest one in every round and never reached
its root (registers 265 ps early); leaves are now padded by whole pads only. The clock tree was then built again.

The clock targets after the tree, on the placement's parasitics at FF:

==========================  ================  ================
Sinks                       Target            Built
==========================  ================  ================
Top registers (mean)        R                 486.2 ps
Tile clock pins             R - 127 = 359     354.9 to 359.0 ps
Macro clock pins            R - 70 = 416      406.4 to 425.3 ps
Link registers              mean of all       490.0 to 505.4 ps (mean 493.7)
==========================  ================  ================

At SS the tile pins spread from 648 to 732 ps after global route, against 386 to 416 ps at FF: the pads that balance the
rows at FF are cells, which slow down by about 1.9 from FF to SS, while the trunk's wires slow down by about 1.5, as the
review's finding C5 expected.

Global route (repaired, no overflow) read the following.

=================  ==========  ==========  ============
Corner             Setup WNS   Setup TNS   Hold WNS
=================  ==========  ==========  ============
SS                 -318.9 ps   -844 ps     +1.2 ps
FF                 -286.1 ps   -286 ps     +14.2 ps
=================  ==========  ==========  ============

The worst endpoint at both corners is ``scan_out[69]``. Its chain ends on a flop of the north spine stage copy, and the
stitcher placed the port's buffer beside that flop, which left the port net a 937 ps wire to the south edge that repair
does not buffer. The next endpoints are a tag macro's read enable (-28.8 ps) and the decoder's launch register
(-17.6 ps), 20 endpoints in all. The stitcher can now place the port buffers at the ports (``SCAN_PORT_BUFFERS``), which
takes effect at the next placement. P12 went on to detailed routing as it was.
