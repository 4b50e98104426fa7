==============================
Tile at 58% and its sign-off
==============================

T8 routed at 52.8% of its core against the specification's 58% within one point, because the floorplan allowed 15%
growth from the scan netlist to the routed tile and the tile grew 5.4%. Run T9 rebuilt the tile with a 6% allowance
(``TILE_GROWTH``), everything else as in T8.

::

    Tile sizing
      synthesised area         4247.1 um2
      scan flop growth          337.0 um2
      repair growth             275.0 um2 (6%)
      core                     65.340 x 130.680 um = 8538.6 um2
      utilisation expected       57.6 %

The smaller core routed clean in five iterations, against four for T8.

::

    [INFO DRT-0199]   Number of violations = 10185.
    [INFO DRT-0199]   Number of violations = 1290.
    [INFO DRT-0199]   Number of violations = 790.
    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 0.

Run S2 is the full ``signoff run signoff/hsr_tile.toml --record`` on T9. It passed every check but ``record``, which
asked for the pending row ``hsr_tile:record`` to be removed once the run had written ``runs/signoff.csv``. Run S3
repeated the full run with the row removed and ended as below.

::

    PASS  ir           2 of 2 items passed, 1066 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

=============================  ==============  ==============  ============================================
Figure                         T8 (S1)         T9 (S2)         Limit or target
=============================  ==============  ==============  ============================================
die (um)                       70.20 x 138.24  67.50 x 132.84  2:1 core
core (um)                      68.04 x 136.08  65.34 x 130.68
utilisation                    52.8%           57.2%           58% within one point
cell area (um2)                4,844           4,843
setup slack, func SS           +44.2 ps        +42.1 ps        0
hold slack, func FF            +3.6 ps         +5.3 ps         0
clock skew                     -               32 ps           -
clock slew at the typical      -               28.6 ps         60 ps
corner
router and DRC markers         0, 0            0, 0            0
power at peak (typical)        8.15 mW         8.13 mW         -
static drop at peak            0.569%          0.622%          0.8% (1.0% at 1.25 x peak)
drop at 1.25 x peak, VDD       0.692%          0.764%          1.0%
drop at 1.25 x peak, VSS       0.711%          0.778%          1.0%
=============================  ==============  ==============  ============================================

The drop maps at 1.25 times peak (``img/hsr_tile_ir_vdd.png``, ``img/hsr_tile_ir_vss.png``) are written by
``scripts/ir_maps.py`` from S2's pin voltages. T9 was built on six threads, which the configuration now pins, so that a
rebuild repeats it.

Run T10 rebuilt the tile from a clean checkout of commit c6648b1 on a new machine (``make -f flow/tile.mk tile-place
tile-cts tile-route tile-final tile-views``, about 62 minutes) and repeated T9: the same 4,843 um2 of standard cells, the
same +42.12 ps of setup slack and a clean route. Run S4 is the full sign-off run on T10:

::

    PASS  slack        30 of 30 items passed, 397 s
    PASS  mutants      2 of 2 items passed, 1308 s
    SIGNOFF PASS hsr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its mutant check listed three survivors, which run F3 (``function-bench-mutants.rst``) then caught.

Run S7 repeated the full run on T10 with the bench of F3 and the tile bench as an extra bench, and passed in about
16 minutes: ``SIGNOFF PASS hsr_tile: 27 passed``, with every figure as in S4.
