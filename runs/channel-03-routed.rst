channel-03: the channel routed and extracted
============================================

The channel went from its placement through the clock trees, global and
detailed routing and extraction, at full size (M = 4), with the memories
on the register tree and both corners repaired. The routed layout has no
router violation and meets setup and hold in both modes at both corners on
extracted parasitics.

.. image:: channel-03-routed.png

::

    [INFO CTS-0901]  Latency 1054.2 - 1182.0 ps, skew 127.8 ps, largest slew at a register 70.6 ps, wire 40431 um
    [INFO CTS-0901]  Latency 508.3 - 559.4 ps, skew 51.1 ps, largest slew at a register 81.1 ps, wire 3564 um
    cts: 484 hold cells, 367 from placement and 117 after the tree
    cts: scan enable tree of 340 buffers and inverters, fanout at most 8
    [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
    route: 617 hold cells
    [INFO DRT-0199]   Number of violations = 0.

Clocks at the routing stage
---------------------------

The first routing run timed the global routes on ideal clocks: the stage
opened the clock tree's database and read the constraints again, which
left the clocks ideal, and it repaired nothing after global routing. It
read -0.076 ns of hold at the slow corner. Every stage after the tree now
sets the tree as built before it reads the constraints, so the clocks are
propagated and the port budgets count from the tree's mean arrival. Timed
so, hold at the global routes was -0.142 ns at the slow corner, at the
capture memory's write data: the delay cells had been sized on placement
wires, and the memories' hold time grows with the slew at their pins.
Setup and hold are now repaired again on the global routes, which added
133 hold cells.

An input that reaches nothing (``stat_addr[0]``, which the interface
ignores) is listed as an unconstrained endpoint once its input delay has a
reference pin on the tree. The stage check now passes such an input and
prints it.

Timing by stage
---------------

Setup is the worst slack of ``core_clk`` in the functional mode at the slow
corner, hold the worst of either mode at the fast corner unless noted.

.. list-table::
   :header-rows: 1

   * - stage
     - wires
     - setup (ns)
     - hold (ns)
     - hold cells
   * - placement
     - estimated, ideal clocks
     - +0.917
     - +0.100
     - 367
   * - clock trees, repaired
     - estimated
     - +0.822
     - +0.100
     - 484
   * - global routes, before repair
     - global routes
     - +0.762
     - -0.142 (slow)
     - 484
   * - global routes, repaired
     - global routes
     - +0.763
     - +0.100
     - 617
   * - routed
     - extracted, capacitance x1.12 and x0.88
     - +0.727
     - +0.029
     - 617
   * - sign-off (run channel-04)
     - extracted afresh
     - +1.023
     - +0.078
     - 617

The worst setup path runs from ``u_mult_datapath.operand_a[28]`` to
``u_mult_datapath.product[62]``, the multiplier as at placement. The worst
hold end is ``g_bank[1]``'s address from ``u_fft_agu.bank_addr[10]``.
The shortest periods that the routed layout meets at the slow corner are
6.40 ns for ``core_clk`` and 6.34 ns for ``sample_clk`` (ports left out).

The 617 hold cells lie within the 500 to 900 of the design review's
estimate for the memories' write pins. The memories' clock pins joined
leaves 30 to 101 um from their drivers, at the mean arrival of their
clock within 0.1 ns at the slow corner.

Routing and area
----------------

Global routing keeps back 65% of Metal2, 50% of Metal3 and 15% above. It
ends with 9 gcell edges over that adjusted capacity by one track each and
none over the real one. Detailed routing needs four passes to reach zero
violations. Signals use Metal2 to Metal5 (992 mm of wire, 131,988 vias)
and nothing above.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - routed
   * - cells and macros over the core
     - 54% (538,973 um2)
     - 55% (550,901 um2)
   * - clock buffers
     - 0
     - 522 (490 ``core_clk``, 32 ``sample_clk``)
   * - input diodes
     - 0
     - 70
   * - overflow of global routing
     - 1 track (30% kept back)
     - 0 (9 tracks over the adjusted capacity)
   * - router violations
     -
     - 0

The routing stage stops on any router marker or antenna violation left
after fill. On a copy of the routed database with 20 ``sg13g2_nand2_1``
cells moved by two sites, the router's check found 417 markers, which the
stage counts from its report.

Each stage takes seconds on 8 threads: clock trees 8.5 s, routing 7.5 s,
extraction and the timing report 4.0 s, the GDS merge 3.4 s and the
three timing views with the abstract 5 s.

Not checked in this run: DRC and LVS of the GDS, power and drop, which
the sign-off run (channel-04) covers.
