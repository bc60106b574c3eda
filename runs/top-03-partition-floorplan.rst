top-03: the top level on the partition's own floorplan
=======================================================

The partition's floorplan script now runs, on a stand-in of the channel, so
the top level's partition views were estimated from it instead of from a
floorplan of the same size: the same outline (1309.92 x 869.40 um) and supply
straps (pairs every 100.8 um), and the partition's own pin places. The
statistics pins lie on the upper half of the right edge, from 435 to 849 um.
Outline, grid and supply taps are unchanged.

.. image:: top-03-partition-floorplan.png

::

    slow_func  setup wns    0.505 tns      0.000  hold wns   -0.699 tns    -40.050
    slow_shift setup wns    0.942 tns      0.000  hold wns   -0.699 tns    -40.054
    Total          1090988        268983           24.65%            12 / 11 / 4565

.. list-table::
   :header-rows: 1

   * - figure
     - top-02
     - top-03
   * - slow-corner setup WNS (ns, estimate)
     - +0.482
     - +0.505
   * - cells placed (without blocks)
     - 21,156
     - 21,060
   * - overflow at 30% on Metal2 to Metal5 (tracks)
     - 2,562
     - 4,565
   * - of which in the channel between channels 0 and 1
     - 1,804 with the band
     - 2,912
   * - of which in the band above channels 1 and 2
     -
     - 1,635

The worst core_clk path runs inside the solver, from ``u_solver.pm_q[0]``
through 34 cells of the complex multiply-accumulate into
``u_solver.u_cmac.accumulator[1][53]``.

With the partition's own pins the two statistics buses meet lower in the
channel between channels 0 and 1, and all of its overflow is vertical on
Metal2 and Metal4: 276 signals need that many tracks where the channel's 50 um
give 208, or 145 at the routing margin. TopMetal1 over the partitions stays
without overflow at 15% use, so the router does not move wires up to it on its
own. Thinning the cells in the channels and the band to 30% (a placement
blockage) raised the overflow to 5,241 tracks and was taken back.

Not checked: the clock tree and hold repair, routing, the partition's real
views, and the sign-off's early check. The overflow figure moves by about
1,000 tracks between runs that differ only in a few cells, so it shows where
the routing is tight rather than how much.
