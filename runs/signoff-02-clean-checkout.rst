signoff-02: make signoff from a clean checkout, release 1.1
===========================================================

``make signoff`` ran on a fresh clone of commit c8ce770 with ``build/``
linked to an empty folder and 12 threads. It rebuilt both levels from
synthesis through their ECO, streams, views and pictures, ran each level's
sign-off with ``--record``, and every own check on the final layouts: 16 of 16
steps passed in 1,838 s, SIGNOFF PASS at both levels. Both levels' final DEFs
equal, byte for byte, those that the working tree built from the same commit.

::

    signoff: layout-channel passed in 64 s
    signoff: layout-top passed in 143 s
    signoff: signoff-channel passed in 534 s
    signoff: signoff-top passed in 1013 s
    signoff: flat-timing-top passed in 9 s
    ...
    signoff: check-taps-current-top passed in 1 s
    signoff: check-floorplan-top-final passed in 17 s
    16 passed, 0 failed
    SIGNOFF PASS iqe_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sorgue_iqe: 30 passed; not applicable: frozen, rebuilt, faults, record

A first attempt
---------------

The first ``make signoff`` of this release, from a clean clone of commit
e30e6d1, passed the channel (setup +0.565 ns, hold +0.116 ns) and failed the
top level's hold at the fast corner::

    FAIL  slack        43 of 45 items passed, 83 s
        fail hold/func/fast_1p32V_m40C: -0.054712 ns (at least 0),
        u_solver.u_divider.remainder[20]$_DFFE_PP0P_/Q to u_solver.cr_q[20]$_DFFE_PP0P_/SCD;
        45 of 6109 endpoints miss, by 1.259 ns in all

The flow read the same path at +0.102 ns. The capture clock passes
``clkbuf_3_0__f_core_clk`` and a far ``clkbuf_leaf_5_core_clk``, whose stage
took 0.341 ns in the sign-off and 0.185 ns in the flow. The ECO had sized
``clkbuf_3_0__f_core_clk`` up for a 0.277 ns edge and routed its net again,
and the new route ran on Metal2 to Metal5 with 146 cuts where the first had
run on Metal4 and Metal5 with 45. The net's resistors added up to 4,167 ohm in
the sign-off's extraction and 1,333 ohm in the flow's: the platform's RC
settings, which every stage writes into the database, give each cut 2 ohm
where the kit's technology LEF and the sign-off give 20 (Via1 to Via4), 4
(TopVia1) and 2.2 (TopVia2). Commit c8ce770 makes the top level's extraction
take the kit's cut resistance, and the ECO sizes only clock buffers that drive
registers. The first of these made the flow read the miss (-0.038 ns after the
ECO), and the second kept the branch net's first route, after which the ECO
read +0.104 ns and the sign-off +0.138 ns. The channel's flow still extracts
with the platform's cut resistance, as in release 1.0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top level
     - channel
   * - setup slack, sign-off
     - +0.417 ns
     - +0.565 ns
   * - hold slack, sign-off
     - +0.138 ns
     - +0.116 ns
   * - power over the peak window
     - 105.79 mW, each channel at 21.75 mW
     - 21.755 mW
   * - worst static drop at peak, VDD and VSS
     - 0.52 % and 0.56 %
     - 0.12 % and 0.11 %
   * - worst current density at 1.25 x peak
     - 32.3 % (Metal1 cell pin), TopMetal1 13.8 %, TopMetal2 13.0 %,
       TopVia2 11.0 %
     - 24.7 % (Metal1 cell pin)
   * - flat timing, registers
     - setup +0.279 ns (slow), hold +0.126 ns (fast), both modes
     -
   * - flat timing, resets
     - +2.126 ns against 5.0 ns, +3.534 ns against 10.0 ns in shift;
       top level's part 1.741 ns at most, partition's 1.334 ns; ten worst
       within 10 ps of the views
     -
   * - region's rows
     - 59.8 % placed, 62.4 % final
     - 55.9 % of the core
   * - hold cells
     - 1,736
     - 862
   * - placed cells, final DEF, spares apart
     - 24,871
     - 17,832

Tap currents at peak, summed at each pin's edge from the top level's branch
currents (``build/own_checks/tap_currents.txt``)::

    net         tap centre (um)    edge       mA   share  verdict
    VDD            645.92, 7.50  bottom    15.73   17.8%  ok
    VDD           1897.76, 7.50  bottom    15.49   17.6%  ok
    VDD           3149.60, 7.50  bottom    15.88   18.0%  ok
    VDD            7.50, 460.00   other    16.06   18.2%  ok
    VDD           7.50, 1480.00   other    24.99   28.3%  ok
    VDD                   total            88.15
    VSS            605.92, 7.50  bottom    12.44   14.1%  ok
    VSS           1857.76, 7.50  bottom    14.48   16.4%  ok
    VSS           3109.60, 7.50  bottom    13.29   15.1%  ok
    VSS            7.50, 490.00   other    23.55   26.7%  ok
    VSS           7.50, 1450.00   other    24.34   27.6%  ok
    VSS                   total            88.10

``signoff-02-top.png`` is the routed top level after the ECO (TopMetal1
signal wires), and ``signoff-02-taps.png`` the supply at the bottom taps at
W/6 from the stream: TopMetal2 (red), the TopMetal1 straps (blue), TopVia2
(black) and the two tap pins (yellow).

Not run
-------

The kit's stricter antenna deck is not part of ``make signoff``. It was run
by hand on this run's top-level GDS afterwards, with no violation (run
release-1.1). The removal checks of the reset pins are not read by any bound.
