top-10: whole sign-off of the top level, SIGNOFF PASS
=====================================================

The top level of run top-08, routed on the partition abstract that is closed
over all but its pin windows (commit 9ed66fc, with an empty list of open
items), was signed off whole with ``signoff run signoff/sorgue_iqe.toml -j 7
--record``. Every check passed. The run's figures are in ``runs/signoff.csv``.
A run started a few minutes earlier on the same layout, still holding the four
DRC and LVS rows of run top-09, passed every check but reported those rows as
matching nothing, which confirms that run top-08 removed both faults.

::

    signoff 1.6d: sorgue_iqe (block, ihp-sg13g2); logs in /var/cache/sorgue-build/signoff/sorgue_iqe_final
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 15 s
    PASS  bench        15 of 15 items passed, 59 s
    PASS  crossings    5 of 5 items passed, 65 s
    PASS  placement    3 of 3 items passed, 68 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  antenna      1 of 1 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 97 s
    PASS  parasitics   3 of 3 items passed, 169 s
    PASS  electrical   19 of 19 items passed, 169 s
    PASS  slack        45 of 45 items passed, 170 s
    PASS  corners      12 of 12 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 208 s
    PASS  clocks       16 of 16 items passed, 286 s
    PASS  constrained  19 of 19 items passed, 287 s
    PASS  exceptions   3 of 3 items passed, 290 s
    PASS  sdc          21 of 21 items passed, 292 s
    PASS  routing      6 of 6 items passed, 304 s
    PASS  power        4 of 4 items passed, 347 s
    PASS  macros       11 of 11 items passed, 357 s
    PASS  ir           2 of 2 items passed, 384 s
    PASS  gatesim      22 of 22 items passed, 438 s
    PASS  lvs          11 of 11 items passed, 475 s
    PASS  rtl          7 of 7 items passed, 493 s
    PASS  drc          3 of 3 items passed, 1016 s
    PASS  mutants      2 of 2 items passed, 1130 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sorgue_iqe: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-09
     - top-10
   * - setup slack (ns)
     - +0.582
     - +0.312
   * - hold slack (ns)
     - +0.077
     - +0.072
   * - DRC markers
     - 94
     - 0
   * - LVS
     - 18 edge faults, 52 shorts
     - clean
   * - static drop (%)
     - 0.738
     - 0.725
   * - power over the peak window (mW)
     - 100.3
     - 100.3
   * - placed cells
     - 24,159
     - 24,207

The own supply current-density check read this layout's currents (from the
earlier run on it): worst 27.8 % of the limit, on TopMetal1 at a via column.
