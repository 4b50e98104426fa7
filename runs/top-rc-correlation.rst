====================================================
Top wire parasitics: global route against extraction
====================================================

The top repairs timing at global route on the global route's own parasitic estimate, which takes each layer's resistance
and capacitance per um from the platform's ``set_layer_rc`` values. On the routed top of run P10c, sign-off run S5 reads
-118.8 ps at SS on the broadcast from ``u_broadcast.bc_data[131]`` into tile 7, a path that met at global route. This
record compares the estimate with the extraction that S5 times with, per layer and per net class, and gives the values
that the estimates should use instead.

1. Inputs and method
====================

The extracted parasitics are S5's SS extraction, which is byte for byte P10c's own ``6_final.spef`` apart from its date
line (OpenRCX with the kit's rules, vias at 17.2, 11.8 and 8.2 ohm). The study took 8,232 of the top's 39,598 nets:

* all 4,588 broadcast nets, every net on the buffer and inverter chains from the ``u_broadcast`` data registers to the
  tiles' ``bc_data`` pins;
* all 718 clock nets;
* 2,926 other signal nets drawn at random, half of them among nets whose pins span more than 20 um.

For each net the routed length per layer (wire centre lines) and the vias come from P10c's ``6_final.odb``, and the
guide length per layer from its ``5_1_grt.odb``. The estimate is ``estimate_parasitics -global_routing`` on
``5_1_grt.odb`` with the platform values, written out with ``-spef_file`` and read by the same parser as the extraction.
Wire delays from each driver to each load are OpenSTA's at SS (RVT and LVT libraries, the slow view of tile T10, the
SRAM view) with the SDC as the flow wrote it. Elmore delays are computed from both parasitic files with 0.5 fF at each
load pin. The routed session reproduces S5 at -118.8 ps and TNS -11.37 ns. It counts 333 failing endpoints where S5
counts 340, because it reads the written SDC rather than the project's constraints with the sign-off helper. The study's scripts
ran outside the repository, in about three minutes, and were not kept; the recommended values are committed in
``flow/scripts/top_layer_rc.tcl``.

2. Per-layer figures
====================

The extracted values below are least-squares fits of each net's total capacitance, and of its resistance less its vias,
to its routed length per layer, over the 5,878 signal nets of 5 um and more. The lumping factor is explained in section
4, and its quantiles are taken over the loads of signal nets of 30 um and more with 70% of their length on the layer.
The proposed values are the extracted C and the extracted R times the 75th percentile of the lumping factor.

=====  ========  =========  ========  =========  ===========  ========  ========  ========  ========
Layer  R plat.   R extr.    C plat.   C extr.    C extr.,     Lumping   Lumping   R prop.   C prop.
       (ohm/um)  (ohm/um)   (fF/um)   (fF/um)    clock nets   median    p75       (ohm/um)  (fF/um)
=====  ========  =========  ========  =========  ===========  ========  ========  ========  ========
M2     46.2      30.0       0.185     0.172      0.174        1.24      1.44      43.3      0.172
M3     36.3      31.4       0.154     0.161      0.163        1.21      1.42      44.7      0.160
M4     20.3      18.2       0.189     0.190      0.154        1.21      1.44      26.3      0.190
M5     19.3      19.1       0.172     0.183      0.154        1.34      1.47      28.0      0.182
M6     11.9      12.0       0.176     0.190      0.118        1.19      1.38      16.5      0.190
M7     12.5      12.6       0.147     0.196      0.144        1.24      1.37      17.2      0.195
=====  ========  =========  ========  =========  ===========  ========  ========  ========  ========

The extracted resistance matches the kit's extraction rules within 1% on every layer. The platform's M2 and M3 values
are the LEF's sheet resistance over the minimum width, 56% and 16% above the rules, so the estimate overstates R on M2
and M3 and is right above them. The capacitance agrees within 8% on M2 to M6 and is 33% above the platform's on M7. It
scatters by 22% rms from net to net with the neighbours. Clock nets carry 15% to 38% less capacitance than signal nets
on M4 to M7, because fewer wires run beside them (at the median, coupling is 43% of their capacitance against 54% for
other nets and 65% for the broadcast).

3. Layer assignment and detours
===============================

The broadcast nets are routed where the global route put them. Their share of length per layer is the same within 0.3
points on every layer, as the following table shows, and 1.5% of their length runs on another layer than its guide.

=====  ======  ======  ======  ======  ======  ======
Share  M2      M3      M4      M5      M6      M7
=====  ======  ======  ======  ======  ======  ======
guide  0.146   0.286   0.234   0.189   0.098   0.047
route  0.146   0.289   0.235   0.188   0.096   0.047
=====  ======  ======  ======  ======  ======  ======

The routed length is 309,336 um against 308,287 um of guides and 298,863 um of half-perimeter. Over the 3,511 broadcast
nets of 20 um and more, routed over guide length is 1.002 at the median and 1.018 at the 90th percentile. For the
two-pin nets among them the routed length is 1.019 times the Manhattan distance at the median, 1.107 at the 90th
percentile and 1.276 at the 99th. Neither the layers nor detours contribute to the miss.

4. Coupling on the far node
===========================

The extraction puts the coupling capacitance of a wire segment on the segment's node away from the driver, while it
splits the ground capacitance between both ends. On the segments of 500 ohm and more in the sampled nets:

::

    coupling_nodes: 4588 broadcast nets, segments of 500 ohm and more:
      coupling on far only     2697
      coupling on near only      10
      coupling on far nodes   25574.5 fF, on near nodes    63.1 fF
    coupling_nodes: 2926 other nets, segments of 500 ohm and more:
      coupling on far nodes    7367.2 fF, on near nodes    19.5 fF

For one long segment whose capacitance is a share f coupling, the Elmore delay is then 1 + f times that of the same R
and C spread along the wire. The lumping factor is measured per load as the Elmore delay on the extracted network over
that on the same network with each node's coupling moved onto the ground capacitors in proportion. The estimate spreads
its capacitance along every segment. The following table gives the routed figures over the estimate's, as geometric
means over the loads of nets of 20 um and more.

==========  =====  =====  =====  ==============  ========  ==========  ==========  ========
Class       Loads  C      R      Elmore, C       Lumping   Wire delay  Wire delay  Coupling
                                 spread                    (STA)       p90         share
==========  =====  =====  =====  ==============  ========  ==========  ==========  ========
broadcast   5,755  1.026  0.894  0.917           1.200     1.072       1.483       0.65
other       5,136  0.921  0.909  0.964           1.105     1.039       1.472       0.54
clock       3,613  0.796  0.820  0.722           1.018     0.724       1.129       0.43
==========  =====  =====  =====  ==============  ========  ==========  ==========  ========

On average the extracted signal nets are 4% to 7% slower than the estimate, the lumping outweighing the lower R. The
spread is wide, and one load in ten is 47% slower or more. The clock nets are 28% faster than estimated.

5. The worst broadcast path
===========================

The nets of the S5 path are listed below with the estimate's and the extraction's figures (length is the whole net's,
branches to other tiles included).

==============================  ======  =====  ======  ======  =====  =====  =======  =======  =======  =====  =====
Load                            Length  Layer  C est.  C extr  R est  R ext  Elmore   Elmore   Elmore   STA    STA
                                (um)           (fF)    (fF)    (ohm)  (ohm)  est.     spread   extr.    est.   extr.
==============================  ======  =====  ======  ======  =====  =====  =======  =======  =======  =====  =====
place16715/A                    4.6     M2     0.85    0.70    349    283    0.3      0.2      0.2      0.3    0.3
_34331_/A                       62.0    M7     9.72    12.38   1115   1062   6.0      7.5      9.6      7.6    10.9
place14019/A                    74.8    M7     12.20   15.15   1953   1692   6.5      9.4      10.7     7.0    11.0
place14018/A                    102.9   M3     16.38   21.34   4031   3382   34.9     39.0     61.6     30.8   52.9
place14016/A                    99.7    M3     17.12   17.22   3165   2855   14.2     12.9     15.1     14.7   15.2
place14015/A                    101.1   M3     16.10   20.97   3962   3290   33.2     37.0     58.4     29.3   50.6
place14013/A                    94.9    M5     16.89   21.01   2897   2507   9.2      11.8     14.4     9.6    14.2
place14012/A                    94.6    M5     16.60   21.85   2038   1925   17.6     22.9     36.4     17.7   34.6
g_tile[7].u_tile/bc_data[131]   117.5   M4     22.03   24.45   2789   2382   32.0     29.6     42.0     34.0   41.5
sum                             752.1          127.89  155.07  22299  19376  154.0    170.5    248.5    151.1  231.1
==============================  ======  =====  ======  ======  =====  =====  =======  =======  =======  =====  =====

The path's slack falls by 141.2 ps from the estimate to the extraction, made up as follows.

==================================  ==========  ==========  ==========
Term (ps)                           Estimate    Extracted   Change
==================================  ==========  ==========  ==========
launch clock at the register        673.2       599.7       -73.5
clock to QN                         98.5        96.3        -2.2
wire delays, nine nets              151.1       231.1       +80.0
cell delays, eight cells            487.2       526.3       +39.1
capture clock at tile 7             508.5       410.7       -97.8
slack                               +22.4       -118.8      -141.2
==================================  ==========  ==========  ==========

The wire delays dominate. In Elmore terms, 16.5 ps of their rise come from the values (C 21% higher and R 13% lower on
these nets) and 78.0 ps from the coupling on the far nodes: the three long M3 and M5 segments into ``place14018``,
``place14015`` and ``place14012`` have lumping factors of 1.58 to 1.59, their coupling being 82% to 85% of their
capacitance. The cell delays rise with the slower input edges at the far ends (175 ps against 108 ps into
``place14018``). The clock adds 24.3 ps because the estimate overstates the clock nets, more on the spine trunk to
tile 7 (about 750 um of M5 and M6, extracted at 0.09 to 0.13 fF/um against the estimate's 0.17 to 0.19) than on the
launch side.

These are tail nets. The bus runs in dense parallel bundles, so its long segments carry more coupling than the average
net, and the worst of 2,592 bit and tile pairs is the one where the far-node coupling and the bundle coincide.

6. Proposed values
==================

The estimate should take the extracted C per layer, and an R that carries the far-node coupling, at the 75th percentile
of the lumping factor so that repair sees the upper part of the spread. M1 and the vias keep the platform values. The
placement estimate's ``-signal`` values are the same layers weighted by the top's routed signal length per layer.

::

    set_layer_rc -layer M2 -resistance 4.33E-02 -capacitance 1.72E-01
    set_layer_rc -layer M3 -resistance 4.47E-02 -capacitance 1.60E-01
    set_layer_rc -layer M4 -resistance 2.63E-02 -capacitance 1.90E-01
    set_layer_rc -layer M5 -resistance 2.80E-02 -capacitance 1.82E-01
    set_layer_rc -layer M6 -resistance 1.65E-02 -capacitance 1.90E-01
    set_layer_rc -layer M7 -resistance 1.72E-02 -capacitance 1.95E-01
    set_wire_rc -signal -resistance 3.54E-02 -capacitance 1.74E-01

Against the platform these scale R by 0.94, 1.23, 1.29, 1.45, 1.39 and 1.37 and C by 0.93, 1.04, 1.00, 1.06, 1.08 and
1.33 from M2 to M7. The table below reads P10c's global route with the platform values, the proposal, and the median and
90th-percentile variants beside the extraction. Nothing was repaired in these sessions.

==================================  ========  ========  ========  ========  ==========  ==========
Figure at SS                        Platform  Median    Proposed  p90       p90, C      Extracted
                                                        (p75)               +10%        (S5)
==================================  ========  ========  ========  ========  ==========  ==========
broadcast data, QN to pin (ps)      638.3     674.9     701.3     721.8     765.6       757.4
launch clock (ps)                   673.2     712.2     728.9     741.3     763.3       599.7
capture clock, tile 7 (ps)          508.5     573.1     593.8     610.2     644.6       410.7
path slack (ps)                     +22.4     +11.4     -11.4     -28.2     -60.7       -118.8
worst slack into tile 7 (ps)        0.0       -10.0     -39.4     -79.8     -114.4      -118.8
worst slack into tile 6 (ps)        +10.5     +5.8      -24.6     -67.1     -105.2      -88.4
worst slack into tile 5 (ps)        +74.7     +84.7     +52.5     +23.2     -7.7        +48.8
design setup WNS (ps)               -9.0      -38.7     -91.4     -154.6    -227.5      -118.8
design setup TNS (ns)               -0.07     -0.89     -9.30     -26.36    -66.90      -11.37
failing endpoints                   18        112       661       1,039     1,861       333
==================================  ========  ========  ========  ========  ==========  ==========

With the proposed values the global route's design figures come close to the routed ones (TNS -9.3 ns against -11.4 ns),
and the broadcast into tiles 6 and 7 fails, so repair works on it. It still sees about 80 ps less than routing on the
tile 7 path. Layer values that close this too (p90 with 10% more C) put six times the routed TNS on the repair and move
the clock further from the routed one, because the clock nets share the layer values: the capture clock at tile 7 goes
to 644.6 ps against 410.7 ps routed. The rest of the broadcast miss therefore needs a setup margin of its own on the
broadcast paths at global route, or less coupling on the bus, rather than other layer values.

The placement estimate with the proposed ``set_wire_rc`` values reads the broadcast data path at 659.6 ps, against
642.3 ps with the platform's. That session also used the clock values of section 7 and a propagated clock, which the
flow's placement does not have.

7. What was not checked
=======================

* No stage was rerun with these values. The figures above are timing reads of P10c's own global route and placement,
  so what repair would add (buffers, area, congestion) is not known.
* Only SS was compared. The extraction is the same at every corner, with one rules set.
* No layer setting separates clock nets from signal nets at global route, where the estimate already puts the clock nets
  28% slow. The clock nets' own fit gives ``set_wire_rc -clock -resistance 2.51E-02 -capacitance 1.59E-01``. The top's
  ``set_wire_rc -clock -layer M5`` would take up the new M5 R, while the clock nets measure 19.3 ohm/um and 0.154 fF/um
  on M5. Neither was run through the clock tree stage.
* ORFS reads such a file through ``LAYER_PARASITICS_FILE`` wherever a stage loads the design, but its detailed placement
  script sources the platform's file again. The tile's scripts source the platform's file directly. The tile was not
  studied.
* Margins on the broadcast paths, wider spacing on the bus and shorter repeater spacing were not tried.
