top-05: the top level routed on the partition's routed views
============================================================

The top level went from placement through the clock trees, global and
detailed routing, extraction and an ECO round, on the partition's routed
abstract, timing views and stream. The routed layout has no router marker
and no antenna violation, meets setup and hold in both modes at both corners
on extracted parasitics, and meets every slew, capacitance and fanout limit
after the ECO. Flat timing across both levels meets too.

.. image:: top-05-routed.png

The picture shows the signal wires on TopMetal1: channel 3's samples over
channel 0, and channel 1's statistics wires rising over channel 1.

::

    [INFO CTS-0901]  Latency 776.1 - 2015.7 ps, skew 1239.7 ps, largest slew at a register 205.8 ps, wire 66382 um
    cts: 396 hold cells, 274 from placement and 122 after the tree
    cts: scan enable tree of 797 buffers and inverters, fanout at most 8
    route: 840 diodes at the partitions' pins, 257 at the input ports
    Total          1311023        331596           25.29%            10 /  9 / 1621
    route: 1029 hold cells
    route: 0 router markers, 0 antenna violations
    eco: scan_in_buffer_7491/X buffered by eco_buffer_08215
    eco: 0 lines of limit violations

The tree's skew counts the partitions' clock pins, whose own trees add about
1.0 ns inside. The top level's registers lie between 1.95 and 2.28 ns.

Faults met on the way
---------------------

The first routing, on partition views that had gone stale, showed the
partitions' clock pins at 1.0 to 1.7 ns of slew: the top level's copies of
the timing views were not rebuilt when the partition's views changed, so
they still gave the placed partition's unbuffered clock pin of 2.4 pF. The
copies are now rebuilt from the views that make uses.

That run also left 54 router markers. The tap link pins touched the notch,
which the router counts as an obstruction on every layer, so they now stand
0.5 um inside the edge. Two scan input pins lay under a top-level TopMetal1
strap and shorted its stack to the edge row's rail, so no bottom pin lies
under such a strap now. Stacks from short rail ends beside the memories
broke the TopVia1 cut rules, so the memories stand 6 um further from the
notch and their Metal5 straps reach 5 um past them. Later, 23 TopMetal1
shorts over channel 1 showed that its 135 rising wires had 125 tracks; the
top level's pairs over the mirrored partitions are now half as wide.

Hold repair on the global routes first padded a setup path of channel 1's
request pipeline with four delay cells, which extraction then read at
-0.35 ns. Repair now keeps 0.3 ns of setup in hand, and hold repair may not
use it.

Timing by stage
---------------

Setup is the worst slack in the functional mode at the slow corner, hold the
worst of either mode at the fast corner.

.. list-table::
   :header-rows: 1

   * - stage
     - wires
     - setup (ns)
     - hold (ns)
     - hold cells
   * - placement
     - estimated, ideal clocks
     - +0.536
     - +0.101
     - 274
   * - clock trees
     - estimated
     - +0.424
     - +0.100
     - 396
   * - global routing, repaired
     - global routes
     - +0.402
     - +0.100
     - 1,029
   * - routed, extracted
     - extracted
     - +0.330
     - +0.057
     - 1,029
   * - after the ECO
     - extracted
     - +0.330
     - +0.057
     - 1,029
   * - flat, both levels
     - extracted, each level's own
     - +0.330
     - +0.007 (shift)
     - 1,029

Scan shift meets setup by 3.76 ns and hold by 0.057 ns at the same stage.
The slowest edge at a register clock pin of either level is 0.205 ns at the
slow corner and 0.088 ns at the fast one. The hold cells count every delay
and hold buffer of the top level, 753 of them ``sg13g2_dlygate4sd3_1``.

Not checked
-----------

The sign-off was not run on this layout, so its drc, lvs, ir, power,
current density, the clock pin slew at the typical corner and the port
registers' spread are not measured here. The TopMetal1 straps over channels
1 and 2 are half as wide as the grid's sheet estimate assumed, so the static
drop is open until the sign-off's ir runs. The top-level floorplan check
fails its pin item, because it asks the tap link pins to touch the notch,
which the router does not allow.
