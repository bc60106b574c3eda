channel-05: whole sign-off of the routed channel
================================================

The routed channel of run channel-03 was signed off whole with the
configuration entries drafted in run channel-04 (scan inserted after
synthesis, the lockup latches and the unread statistics address bit allowed,
the three kinds of crossing listed) and the top level's memory named, because
the testbench around the channel holds it. The run was made at commit a2eddb2
with ``signoff run signoff/iqe_channel.toml -j 8 --record`` and took about 9
minutes. Its figures are in ``runs/signoff.csv``.

::

    signoff 1.6d: iqe_channel (block, ihp-sg13g2); logs in /var/cache/sorgue-build/signoff/iqe_channel
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    7 of 7 items passed, 9 s
    PASS  bench        5 of 5 items passed, 22 s
    PASS  crossings    5 of 5 items passed, 29 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 51 s
    PASS  antenna      1 of 1 items passed, 51 s
    PASS  parasitics   3 of 3 items passed, 56 s
    PASS  corners      12 of 12 items passed, 57 s
    PASS  electrical   19 of 19 items passed, 57 s
    PASS  slack        39 of 39 items passed, 57 s
    PASS  clocks       16 of 16 items passed, 113 s
    PASS  constrained  19 of 19 items passed, 114 s
    PASS  exceptions   3 of 3 items passed, 115 s
    PASS  sdc          21 of 21 items passed, 122 s
    PASS  gatesim      2 of 2 items passed, 150 s
    PASS  routing      6 of 6 items passed, 164 s
    PASS  macros       15 of 15 items passed, 170 s
    PASS  rtl          7 of 7 items passed, 181 s
    PASS  lvs          12 of 12 items passed, 258 s
    PASS  power        4 of 4 items passed, 279 s
    PASS  mutants      2 of 2 items passed, 322 s
    PASS  ir           2 of 2 items passed, 330 s
    PASS  drc          3 of 3 items passed, 556 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iqe_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner (ns)
     - +1.023
   * - hold slack, worst mode and corner (ns)
     - +0.078
   * - power over the peak window (mW)
     - 20.4
   * - die area (um2)
     - 1,010,930
   * - cells at synthesis
     - 13,917

The current-density check of the channel has not yet read this run's supply
currents; it is listed as open.
