top-02: the top level placed
============================

The top level with its solver, scan flops and the eight chains of its own is
placed through timing-driven placement, repair and detailed placement. The
partitions enter by views estimated from a floorplan of the partition's size,
pin sides and supply straps, so every figure here is an estimate. Clocks are
ideal, so hold is read before any tree.

.. image:: top-02-placed.png

::

    slow_func  setup wns    0.482 tns      0.000  hold wns   -0.688 tns    -39.996
    fast_func  setup wns    2.259 tns      0.000  hold wns   -0.283 tns    -22.219
    slow_shift setup wns    1.655 tns      0.000  hold wns   -0.688 tns    -40.003
    fast_shift setup wns    3.478 tns      0.000  hold wns   -0.283 tns    -22.214
    check: placement, supplies and constraints are clean

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells placed (without blocks)
     - 21,156, of which 3,467 repair buffers and inverters
   * - scan chains
     - 2,863 scan flops in 8 chains of 357 to 358, one lockup latch
   * - region rows filled
     - 58.7% (271,059 of 462,119 um2)
   * - worst core_clk path
     - ``u_solver.state[1]`` to ``u_solver.error_q[23]``, +0.482 ns
   * - overflow at 30% on Metal2 to Metal5 (tracks)
     - 2,562

Two places still overflow. The mouth of the channel between channels 0 and 1
carries both statistics buses (276 signals) through 50 um, and the band above
channel 1 carries channel 2's bus into the inner corner. Their share of the
overflow is 1,804 of the 2,562 tracks, and the channel width is at its
limit. A build with one pipeline stage per channel instead of two changed the
overflow by less than its run-to-run spread (3,292 tracks), so the pipeline
depth is not the cause.

Before the first run the port buffers were placed by global placement, which
put channel 3's input buffers near the region, and TopMetal1 was read with a 30%
margin, which counted each straight wire over a partition as overflow along its
length (5,027 of 7,275 tracks). Each bottom-edge buffer now sits above its pin,
channel 3's buffers are ``sg13g2_buf_8``, and TopMetal1 keeps its full capacity
in the reading.

Not checked in this run: the clock tree and hold repair, routing, the
partition's own views, and the sign-off's early check of the constraints.
