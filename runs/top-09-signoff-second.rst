top-09: second whole sign-off of the routed top level
======================================================

The top level after the ECO of run top-06 and the stream merge with absolute
LEF paths (commit ffeb484, configuration of commit f7a0131) was signed off
whole with ``signoff run signoff/sorgue_iqe.toml -j 8 --record``, in 28
minutes. The crossing, electrical and cell-placement faults of run top-07 are
gone; 28 checks pass.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 12 s
    PASS  bench        15 of 15 items passed, 42 s
    PASS  placement    3 of 3 items passed, 57 s
    PASS  crossings    5 of 5 items passed, 58 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 75 s
    PASS  antenna      1 of 1 items passed, 80 s
    PASS  parasitics   3 of 3 items passed, 110 s
    PASS  electrical   19 of 19 items passed, 110 s
    PASS  slack        45 of 45 items passed, 113 s
    PASS  corners      12 of 12 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  macros       11 of 11 items passed, 244 s
    PASS  routing      6 of 6 items passed, 311 s
    PASS  constrained  19 of 19 items passed, 341 s
    PASS  clocks       16 of 16 items passed, 341 s
    PASS  gatesim      22 of 22 items passed, 342 s
    PASS  exceptions   3 of 3 items passed, 348 s
    PASS  power        4 of 4 items passed, 425 s
    PASS  sdc          21 of 21 items passed, 427 s
    PASS  ir           2 of 2 items passed, 464 s
    PASS  rtl          7 of 7 items passed, 531 s
    FAIL  lvs          9 of 11 items passed, 574 s
            fail macro/iqe_channel: 18 faults at the macro's edge: a wire touches its inner Metal3 at (1227.72, 504.84), a wire touches its inner Metal3 at (1227.72
            fail shorts: 52 shorts: _00645_ [_15915_/Y (1121.52, 931.77)] with net3782 [diode_219/A (1228.56, 43.47)], _00646_ [_15916_/Y (1177.68, 943.11)] with _0
    PASS  mutants      2 of 2 items passed, 1014 s
    FAIL  drc          3 of 5 items passed, 1087 s
            fail rule/M2.b: 31 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (774.40, 974.17) in sorgue_iqe, (771.78, 974.17) in sorgue_iqe, (774.40, 51
            fail rule/M3.b: 63 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 μm.' at (1227.74, 568.68) in sorgue_iqe, (1227.74, 491.40) in sorgue_iqe, (1227.74,
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared

Two checks still fail, with one cause. The partition's abstract leaves each
routing layer open in a band two pin depths wide along the edges where that
layer has pins, for the top level's wires into them. The partition's own wires
also run in that band, so the top level's router laid wires against them:
LVS finds 18 wires touching the partition's inner Metal3 at its edges and 52
shorts through them, and the DRC deck finds 94 Metal2 and Metal3 spacing
markers, every listed one on a partition edge that carries pins (x = 1,227.7
um, channel 1's core-side edge once mirrored; y = 51.0 and 974.2 um, the
bottom edges of the partitions). Run top-08 closes the abstract over
everything but the pins and routes the top level again.

.. list-table::
   :header-rows: 1

   * - figure
     - top-07
     - top-09
   * - setup slack (ns)
     - +0.581
     - +0.582
   * - DRC markers
     - about 8,500
     - 94
   * - LVS
     - cells misplaced, not compared
     - 18 edge faults, 52 shorts
