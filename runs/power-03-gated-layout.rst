power-03: laying out the gated RTL
==================================

The first layouts of the gated RTL (commits dc13ef1 to f9a5cda, working tree,
8 threads) did not route at the top level. Four builds found and removed two
causes. Figures are the flow's own, on the extraction of each ECO.

First and second builds
-----------------------

With the channel's tree built on the kit's cut resistance and hold repair at
the top level's global routing padding every miss, the global routes read hold
at -0.90 ns (slow) and -1.07 ns (fast), the repair put in 2,055 hold cells, and
detailed routing left 1,253 markers, which three rounds of routing the marked
nets again took to 2,953. Padding only misses over 0.3 ns left 1,283 hold
cells, but the markers stayed (1,253, then 1,978 after the rounds). Almost all
lay in one spot::

    drc.rpt: 1838 markers, (2300, 900) 1585, (2400, 900) 172 (100 um squares)
    layers: Metal4 617, Metal2 606, Metal5 253, Metal3 234
    nets: u_link2.u_reply_pipe.g_stage[0].data_q[*], uplink_*, repair buffers

That is where channel 2's statistics wires, which climb the 50 um channel
between channels 1 and 2 from the partition's pins, turn into the band above
the bottom partitions towards their port registers. The global routes there
overflowed by 1,624 tracks in sum, against 511 on release 1.1's RTL with the
same flow and 261 in release 1.1.

Third build
-----------

The channel's tree on the kit's values came out 0.2 ns longer than on the
platform's (mean register arrival 1.325 against 1.133 ns at the slow corner),
and its statistics outputs as much later (``stat_rdata[10]`` 1.72 against 1.58
ns from the clock pin), which left the top level's repair more to buffer on
those wires. On the platform's values the gated channel gave setup +0.420 ns,
hold +0.092 ns and 581 hold cells, and its outputs came back to 1.62 ns. The
top level's markers stayed at the same spot (1,845).

The channel's pins were then compared with release 1.1's. The pin placer puts
the configuration, status and statistics pins anywhere in the upper half of
the right edge, and with the gated netlist it interleaved them in another
order:

.. list-table:: Pins of the right edge, y in the partition (um)
   :header-rows: 1

   * - pins
     - release 1.1
     - gated RTL, free
     - gated RTL, blocks in order
   * - ``stat_rdata``
     - 446 to 510
     - 438 to 493
     - 437 to 490
   * - ``stat_count``
     - 487 to 521
     - 498 to 519
     - 491 to 500
   * - ``sts_grid_span``
     - 514 to 530
     - 489 to 518
     - 516 to 529
   * - ``core_clk``
     - 750
     - 535
     - 553

The top level sets its port registers out in the order of these pins, so
interleaved blocks make the wires of the replies and of the status words cross
where they turn into the band.

Fourth build
------------

The channel's floorplan now keeps the replies (``stat_rdata``, ``stat_count``,
``stat_ack``) and the status words each in one block in bit order. The top
level then routed with no marker::

    route: 391 hold cells
    route: 0 router markers, 0 antenna violations
    eco: 1209 hold cells, 0 of them on paths under 0.300 ns of setup, 704 removed, 505 kept
    timing: slow_func  setup wns    0.253 tns      0.000  hold wns    0.239 tns      0.000
    timing: fast_func  setup wns    2.095 tns      0.000  hold wns    0.094 tns      0.000

.. list-table:: Fourth build against release 1.1 (flow's figures)
   :header-rows: 1

   * - figure
     - release 1.1 (run signoff-02)
     - fourth build
   * - channel setup, hold (ns)
     - +0.565, +0.116 (sign-off)
     - +0.238, +0.092
   * - top-level setup, hold (ns)
     - +0.417, +0.138 (sign-off)
     - +0.253, +0.094
   * - hold cells, channel and top level
     - 862 and 1,736
     - 466 and 505
   * - register spread at the slow corner, channel and top level (ns)
     - 0.199 and 0.411
     - 0.263 and 0.311

The channel's worst setup path now runs from the multiplier's product
register into the butterfly's write data, which stands behind one of the new
gates and receives its clock 0.19 ns before the product register does; its
register spread rose with the 16 new gated groups. Neither reaches the
tree's skew aim (0.15 ns in the channel, 0.20 at the top level). Run
signoff-03 repeats this build from a clean checkout and signs it off.
