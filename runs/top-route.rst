=======================
Top through to routing
=======================

Run P10 takes the top from synthesis to GDS on the views of the tile as rebuilt in run T10 (figures equal to T9's). It
differs from P8 in four ways: the die is 244.8 x 628.4 um, sized for the T9 tile (P8 used 250 x 650 um); the banks keep
one BIST command register each (design review I6); the link ports' early registers get a clock buffer of their own after
the tree; and timing is repaired again at global route. Run P9 went ahead of it on views that the tile had not finished,
to try the clock tree.

1. Views of an unfinished tile (P9)
===================================

Views written from the tile's global placement have no clock tree, so the whole of gclk's fanout hangs on the clock pin
in the timing model. P9's first tree failed in hold repair on them:

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8934 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
       final |    1202 |    8934 |   0 |  +0.9% | -2692.838 | -7169937.000 | g_tile[4].u_tile/scan_in[7]

Views from the tile's clock tree (``4_cts``) gave a normal tree: after it and repair, setup was -60.4 ps at SS, all at the
resolve's registers behind ``tag_ready``, which arrives 470 ps into the cycle. Those registers were clocked about 30 ps
before the mean arrival that the link budgets count from, and sign-off holds every register on a port path within 5% of
the period (47 ps) of that mean at every corner. Read on the placed tree with the clock wires on M5, as the tree builder
sees them, the port registers lay between -28 and +28 ps of the mean at SS and between -15 and +38 ps at FF. The late
ones are the decoder's pin entries, whose leaf buffers carry long wires. A leaf buffer of their own, fed from the same
parent net, made them later, not earlier (+36 ps at SS), because the parent net's wire then runs to the sinks' centre;
only the buffer behind the early registers was kept (``top_port_skew.tcl``). P9 was stopped after that.

2. Clock tree and global route (P10)
====================================

The tree builder built the register tree from the port as before, and the trunk then hung the tiles and the macros on the
spine. ``top_port_skew.tcl`` found 811 registers on the link ports and moved the early ones behind 13 buffers:

::

    [INFO FLW-0150] 811 port registers on the link ports.
    [INFO FLW-0151] Before: port registers at slow from -33.3 to +31.3 ps of the mean
    [INFO FLW-0151] Before: port registers at fast from -18.6 to +41.7 ps of the mean
    [INFO FLW-0152] Inserted 13 port skew buffers.
    [INFO FLW-0151] After: port registers at slow from -10.2 to +29.5 ps of the mean
    [INFO FLW-0151] After: port registers at fast from +1.8 to +40.8 ps of the mean

The repair at global route took setup from -64.2 ps to 0.0 ps on the global route's parasitics, and hold repair then
closed hold with 119 more buffers:

::

       0* |  0 |   0 |  0 | 0 | 0 | +0.0% | -64.210 | -17439.2 | -5716.7 | 497 | u_resolve.return_tags\[36\]$_SDFF_PN0_/D
    final | 34 | 103 |  9 | 1 | 4 | -0.0% |   0.003 | -16630.2 |     0.0 |   0 | g_bank\[1\].u_bank.bk_rd_valid$_DFFE_PP_/D

The report after the stage reads the SDC again, so its link budgets count from the mean arrival on the global route's
wires, where the repair counted from the register chosen after the tree. It reads -25.7 ps at the decoder's pin entries.

=====================================  ===================  ===================  ===================
Figure                                 P10 placement        P10 tree, repaired   P10 global route
=====================================  ===================  ===================  ===================
setup WNS / TNS, slow (ps)             +0.9 / 0             -6.7 / -156          -25.7 / -1,699
setup WNS, fast (ps)                   +175.8               +164.5               +146.7
hold WNS, slow / fast (ps)             +44.6 / -43.9 (ideal) +13.3 / -2.3        +18.5 / +15.0
FF latency of registers (ps)           -                    324 to 414           334 to 439
FF latency of tile clock pins (ps)     -                    329 to 349           326 to 348
FF latency of macro clock pins (ps)    -                    327 to 363           334 to 369
hold buffers                           -                    4,660                5,667
global route overflow                  -                    -                    0 (864,809 um)
=====================================  ===================  ===================  ===================
