channel-01: the channel placed at full size
===========================================

The first run of the channel flow on the finished channel RTL (M = 4) went
from synthesis through timing-driven placement, repair and detailed
placement at the slow and fast corners, with scan flops, clock gates, 5% OCV
and the clock uncertainties in. Clocks are ideal, so hold is read before any
tree.

.. image:: channel-01-placed.png

The floorplan was first set by hand at the plan's 1,300 x 860 um, which
left cells and macros at 44% of the core. It is now sized from synthesis:
the macro stack and two bands of 60 rows set the height, and the width
follows from 52% utilization with every flop at the size of its scan twin.

::

    floorplan: cells 226337 um2 with scan, macros 290425 um2, core 1148.16 x 865.62 um at 52.0%
    scan: 1789 flops in 16 chains of 111 to 112, 1 lockup latches
    check: placement, supplies and constraints are clean
    slow_func  setup wns    1.055 tns      0.000  hold wns    0.220 tns      0.000
    fast_func  setup wns    4.091 tns      0.000  hold wns    0.100 tns      0.000
    slow_shift setup wns    3.216 tns      0.000  hold wns    0.220 tns      0.000
    fast_shift setup wns    5.384 tns      0.000  hold wns    0.100 tns      0.000

.. list-table::
   :header-rows: 1

   * - figure
     - first outline
     - sized from synthesis
   * - die (um)
     - 1,309.92 x 869.40
     - 1,157.76 x 873.18
   * - cells and macros over the core, after scan
     - 46%
     - 52.0%
   * - utilization after placement
     -
     - 54% (538,779 um2)

The worst core_clk paths at the slow corner are the multipliers and the
accumulator's scaling behind them, and both meet with about 1 ns to spare:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ns)
   * - ``u_mult_datapath.operand_b[2]`` to ``u_mult_datapath.product[25]``
     - +1.055
   * - ``u_frame_seq.period[1]`` to ``u_accumulate.scaled[86]``
     - +1.089
   * - ``u_mult_datapath.product[0]`` to ``u_accumulate.scaled[124]``
     - +1.089

Synthesis alone, with wires by fan-out and no repair, read the multiplier
stage at -0.39 ns. After placement and repair it meets, so the multiplier
stays in one stage.

.. list-table:: Cell counts
   :header-rows: 1

   * - build
     - cells at synthesis
     - registers
     - cell area (um2)
     - cells placed
   * - M = 4
     - 13,917 and 4 macros
     - 1,789
     - 200,370
     - 16,581 and 4 macros
   * - M = 2
     - 10,707 and 4 macros
     - 1,664
     - 165,192
     - not placed

Placement adds 2,508 buffers and inverters: 206 at the ports, 373 that
pad hold at the memories' write pins, and the rest from repair. Global
routing with 30% of Metal2 to Metal5 kept back overflows by one track, on
Metal4, and uses 22% of the tracks.

Not checked in this run: the clock tree and hold after it, routing and
extracted parasitics, and the sign-off's slack. The placement figures rest
on estimated wires.
