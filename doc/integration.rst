Sorgue-IQE integration
======================

Sorgue-IQE reaches the chip as one hardened block, ``sorgue_iqe``, whose
outline is an L. The correction filter sits in the notch and meets the tap
link on the notch's inner edge. The block holds four instances of the hardened
channel partition ``iqe_channel``, two memories and the top level's own logic.
It is signed off on its own, with ideal supplies at its ten taps and the port
budgets below, and your chip's sign-off covers what lies outside it.
Positions are in micrometres from the block's lower-left corner.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 3755.52 x 1947.96
   * - notch, the upper-right quadrant
     - x from 1877.76 to 3755.52, y from 973.98 to 1947.96
   * - corners of the L
     - (0, 0), (3755.52, 0), (3755.52, 973.98), (1877.76, 973.98),
       (1877.76, 1947.96), (0, 1947.96)
   * - area
     - 7.316 mm2 of bounding box, 5.487 mm2 of L
   * - signal layers
     - Metal1 to TopMetal1, TopMetal1 also over the partitions
   * - supply layer
     - TopMetal2, for the supply alone

The block owns every layer over the L, so your chip routes no wire over it.
The abstract marks the L as its outline (an ``OVERLAP`` polygon) and blocks
every layer over it but at the pin windows, and leaves the notch free on
every layer. Along the notch's edges the block keeps its TopMetal2 back, at
least 10 um from the vertical edge and 17 um from the horizontal one, so the
correction filter's grid may run up to the notch's edges without meeting the
block's wide straps, and no supply tap lies on those edges.
The top level's signals cross the partitions on TopMetal1 between their
straps (channel 3's samples over channel 0, channel 1's statistics over
channel 1), and its TopMetal2 straps reach the left edge and the lower arm's
right edge (Sorgue-IQE power grid, section Straps). The places of the
partitions and memories are given in the Sorgue-IQE top-level floorplan.

Pins
----

Every signal pin lies on the bottom edge, the left edge or the notch's
vertical inner edge. The pins on Metal2 to Metal5 are 0.2 um wide and 0.72
um deep, those on TopMetal1 1.64 um wide and 3.28 um deep, and the tap link's
pins 0.3 um wide and 1.0 um deep. The abstract gives the exact place of every
pin.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - span
     - layers
   * - channel 3's ``rx_i[63:48]``, ``rx_q[63:48]``, ``rx_valid[3]``,
       ``scan_in[63:48]``, ``scan_out[63:48]``
     - bottom
     - x 519.88 to 1136.52, in that order and by rising bit, on every other
       free TopMetal1 track
     - TopMetal1
   * - channel 0's ``rx_i[15:0]``, ``rx_q[15:0]``, ``rx_valid[0]``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - bottom
     - x 740.16 to 1165.44
     - Metal2, Metal4
   * - ``scan_in[71:64]``, ``scan_en``, ``test_mode``, ``sample_clk``,
       ``sample_rst_n``, ``scan_out[71:64]``
     - bottom
     - x 911.04 to 913.92, 973.44, 973.44, 974.40, 974.40, 1146.24 to
       1149.12
     - Metal2, Metal4
   * - channel 1's ``rx_i[31:16]``, ``rx_q[31:16]``, ``rx_valid[1]``,
       ``scan_in[31:16]``, ``scan_out[31:16]``
     - bottom
     - x 1247.04 to 1267.20 (``scan_in``) and 1608.00 to 1696.32
     - Metal2, Metal4
   * - channel 2's ``rx_i[47:32]``, ``rx_q[47:32]``, ``rx_valid[2]``,
       ``scan_in[47:32]``, ``scan_out[47:32]``
     - bottom
     - x 2454.72 to 2476.80 (``scan_in``) and 2815.68 to 2904.00
     - Metal2, Metal4
   * - ``core_rst_n``, ``core_clk``
     - left
     - y 934.08 and 963.48, between channels 0 and 3
     - Metal3
   * - ``reg_*``
     - left
     - y 1848.84 to 1881.60, two pins every 0.84 um, in the order of their
       names as text
     - Metal3, Metal5
   * - ``tap_data[0]`` to ``tap_data[31]``, ``tap_first``, ``tap_last``,
       ``tap_ready``, ``tap_valid``
     - notch
     - y 983.98 to 1042.78, one pin every 1.68 um in that order, centred
       0.5 um inside the edge at x = 1876.76
     - Metal3

Supplies
--------

The block has one supply, VDD and VSS at 1.20 V, which enters at five
TopMetal2 taps a rail. The Sorgue-IQE power grid gives the taps' places
(section Supply taps) and the current that each one carried at peak (section
Peak load). Your chip's grid must bring each rail to all ten taps, because the
block's drop was measured with all of them fed.

Every tap touches its edge. The two left taps of each rail are the ends of
TopMetal2 straps at the left edge, at H/4 and 3H/4. On the bottom edge the
rails' taps stand side by side, VSS 20 um left and VDD 20 um right of W/6, W/2
and 5W/6, each the lower end of a 15 um stub of its own rail, and the block's
VSS strap along the bottom is cut around each VDD stub. Your grid reaches each
bottom tap straight from below on TopMetal2 without crossing the other rail.
Keep 5 um between your TopMetal2 lines and the block's where both are over
5 um wide and run side by side for more than 50 um.

.. list-table:: Supply taps, centres in micrometres and current at peak (run signoff-13, revision 2)
   :header-rows: 1

   * - tap
     - VDD centre
     - VDD current
     - VSS centre
     - VSS current
   * - bottom, W/6
     - 645.92, 7.50
     - 12.45 mA
     - 605.92, 7.50
     - 9.67 mA
   * - bottom, W/2
     - 1897.76, 7.50
     - 12.23 mA
     - 1857.76, 7.50
     - 11.34 mA
   * - bottom, 5W/6
     - 3149.60, 7.50
     - 12.58 mA
     - 3109.60, 7.50
     - 10.46 mA
   * - left, H/4
     - 7.50, 460.00
     - 12.67 mA
     - 7.50, 490.00
     - 18.26 mA
   * - left, 3H/4
     - 7.50, 1480.00
     - 18.22 mA
     - 7.50, 1450.00
     - 18.38 mA

Clocks
------

The latency is the mean clock arrival at the block's port registers, from
the clock pin, as the own clock spread report gives it on the final layout of
revision 2 in run signoff-13. The
port budgets count from that arrival, so your tree must bring the clock to the
registers that face the block at the same time, or you take the difference
from the budget.

.. list-table::
   :header-rows: 1

   * - clock
     - period, functional
     - period, shift
     - latency, slow, typical, fast (ns)
     - port registers
   * - ``core_clk``
     - 7.2727 ns (137.5 MHz)
     - 40.0 ns
     - 2.116, 1.373, 0.950
     - 165, at most 0.193 ns apart at the slow corner
   * - ``sample_clk``
     - 32.552 ns (30.72 MHz)
     - 40.0 ns
     - 1.434, 0.908, 0.620
     - 134, at most 0.034 ns apart at the slow corner

The layout of releases 1.3 to 1.6 (run signoff-05, as the sign-off's clock check reported
it) gave 1.951, 1.261 and 0.870 ns for ``core_clk`` and 1.321, 0.836 and
0.572 ns for ``sample_clk``. Release 1.7's layout brings ``core_clk`` 0.17 ns
and ``sample_clk`` 0.11 ns later at the slow corner, so take the new figures
into your tree.

The two clocks are asynchronous in the functional mode. In scan shift the
tester drives both from one 25 MHz source. The corners are slow (1.08 V,
125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The block was timed
with a setup uncertainty of 0.22 ns on ``core_clk`` and 0.65 ns on
``sample_clk``, 0.05 ns for hold, and 5 % on-chip variation.

Port budgets
------------

A budget is your share of the period. An input must arrive that long after
the clock edge, and an output is needed that long before the next edge. The
minimum delay is 0.0 ns on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional (ns)
     - shift (ns)
     - driver or load assumed
   * - ``rx_i``, ``rx_q``, ``rx_valid``
     - ``sample_clk``
     - 13.0
     - 13.0
     - ``sg13g2_buf_4``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``core_clk``
     - 4.0
     - 4.0
     - ``sg13g2_buf_8``
   * - ``reg_ack``, ``reg_rdata``
     - ``core_clk``
     - 4.0
     - 4.0
     - 20 fF
   * - ``tap_ready``
     - ``core_clk``
     - 2.6
     - 2.6
     - ``sg13g2_buf_4``
   * - ``tap_valid``, ``tap_first``, ``tap_last``, ``tap_data``
     - ``core_clk``
     - 2.6
     - 2.6
     - 10 fF
   * - ``scan_in``
     - ``core_clk``
     - 2.0
     - 10.0
     - ``sg13g2_buf_4``
   * - ``scan_out``
     - ``core_clk``
     - 2.0
     - 10.0
     - 10 fF
   * - ``core_rst_n``, ``sample_rst_n``
     - none
     - 5.0 to the synchronizers
     - 10.0 to every flop
     - ``sg13g2_buf_8``, ``sg13g2_buf_4``
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1
     - ``sg13g2_buf_4``
   * - ``core_clk``, ``sample_clk``
     -
     -
     -
     - ``sg13g2_buf_8``

Resets
------

``core_rst_n`` and ``sample_rst_n`` are active low and asserted
asynchronously. Each is released through a two-flop synchronizer in every
clock domain that it reaches, so the reset pins have no hold relation to
either clock. Each reset must be held low for at least 131 ns, 4 periods of
``sample_clk`` (18 core cycles), with both clocks running. What each reset
clears is given in the Sorgue-IQE specification, section Clocks, resets and
modes, with the bounds on the release: 5.0 ns from a reset port to every
synchronizer, and 10.0 ns to every flop in scan shift.

The partition's timing views check the release at its reset pins as recovery
and removal against its clocks. Their values are the whole path from the pin to
the partition's synchronizers with the synchronizer's recovery time, read with
ideal clocks and no uncertainty, as the bound reads it. If you time a partition
by its view, bound the path from your reset source to its reset pins with
``set_max_delay -ignore_clock_latency`` and that view then gives you the whole
path. A view written on the built tree would take the partition's clock latency
(about 1.0 ns of ``core_clk`` and 0.45 ns of ``sample_clk``) off every such
check, which reads the path that much short.

In scan shift the resets pass the synchronizers and reach every flop. The
partition's shift views check the release at its reset pins the same way, as
recovery against both clocks on ideal clocks, and there each check holds the
whole path from the pin to every flop of the partition with that flop's
recovery time. At the slow corner of run signoff-05 that part, read flat, is at
most 2.855 ns from ``core_rst_n`` and 2.267 ns from ``sample_rst_n``, against
the partition's 7.0 ns, and the shift views read each of the eight pins within
16 ps of flat timing.

The block's own sign-off reads each partition by its functional view in both
modes. In shift it therefore gives a partition's reset pin only the path to
the synchronizers, and flat timing alone holds the block's 10.0 ns shift bound
at the top level. The shift views are for your own timing of scan shift.

Test mode and scan
------------------

With ``test_mode`` high every reset synchronizer passes its pin straight
through, so the tester drives the resets, and every clock gate is open.
``scan_en`` high shifts the chains. In the functional mode both pins must be
held low.

The 72 chains have their own ``scan_in`` and ``scan_out`` bits. Where a chain
passes from ``sample_clk`` to ``core_clk`` flops it has a lockup latch
(``sg13g2_dllrq_1``), open while the launching clock is low. No chain ends on
the first stage of a synchronizer. The lengths are those of the chain reports
of each level's global placement.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - flops a chain
     - lockup latches
   * - ``16c`` to ``16c + 15``, channel c
     - 16 a channel
     - 112 (chains 0 to 12), 111 (chains 13 to 15)
     - on chains 0 and 1 of each channel, which start on ``sample_clk``
       flops
   * - 64 to 71, the top level's own
     - 8
     - 358 (chains 0 to 6), 357 (chain 7)
     - on chain 0, which starts on the sample registers of channel 2

A chain load takes 358 shift cycles, 14.3 us at 25 MHz, for 10,019 scan flops.
The checks of the chains and of a shift through both levels are described in
the Sorgue-IQE own checks, section Scan shift.

Scan input timing
~~~~~~~~~~~~~~~~~

In shift each ``scan_in`` bit feeds the first flop of its chain on
``core_clk``. Its budget (section Port budgets) lets it change from 0.0 ns to
10.0 ns after the rising edge of ``core_clk``, counted from the block's
latency (section Clocks), and hold at the fast corner binds. Your tester path must
keep each bit stable until the rising edge has reached the block's port
registers, 0.870 ns after the edge at the ``core_clk`` pin at the fast corner
in run signoff-05 (0.912 ns in run signoff-04). Launch the bits on a rising
edge of ``core_clk`` with your tree at that latency, and make sure no faster
path changes a bit earlier. In run signoff-05 flat timing reads every path
from a port, the scan inputs among them, with at least +0.044 ns of hold at the
fast corner, and the sign-off's worst hold of the block is +0.119 ns.

The rest of this section reads the tightest bit of run signoff-04, where the
two readings disagreed, to show how they count.

The tightest bit is ``scan_in[69]``, the top level's chain 5. It passes the
input buffer that the top level's ECO put at the port and a hold delay cell
into the scan input of ``u_solver.u_cmac.target_2[1]``. At the fast corner it
must hold for 0.80 ns after the rising edge at the ``core_clk`` pin, so a bit
that changes at the block's latency leaves 0.068 ns. The functional mode times
the same path with the same figures.

Flat timing of both levels (``make flat-timing-top``) reads this path at
-0.087 ns, because it counts the same 0.0 ns from another register. The
constraints take the register whose clock arrival lies nearest the mean of
``core_clk``. The sign-off times each partition by its timing view, so its
mean is that of the top level's own registers. Flat timing links the
partitions as netlists, and its mean takes in all 9,495 registers of both
levels, so it counts from ``u_channel0/u_stat_port.stat_count[7]`` inside
channel 0, whose clock arrives 0.128 ns before that of the sign-off's register
in the same session. Counted from the sign-off's register, flat timing keeps
0.040 ns. The other 0.028 ns comes from the two readings' own extractions and
libraries, which put the capturing flop's clock 0.042 ns later in flat timing.

.. list-table:: Hold of ``scan_in[69]`` in shift at the fast corner (run signoff-04)
   :header-rows: 1

   * - reading
     - input delay counted from
     - early clock arrival there (ns)
     - hold needed after the edge at the ``core_clk`` pin (ns)
     - slack (ns)
   * - sign-off, the budget
     - ``u_link0.u_reply_pipe.g_stage[1].data_q[56]``
     - 0.866
     - 0.798
     - +0.068
   * - flat timing
     - ``u_channel0/u_stat_port.stat_count[7]``
     - 0.748
     - 0.835
     - -0.087
   * - flat timing, from the sign-off's register
     - ``u_link0.u_reply_pipe.g_stage[1].data_q[56]``
     - 0.876
     - 0.835
     - +0.040

A scan input that changes no earlier than 0.84 ns after the rising edge at the
``core_clk`` pin at the fast corner meets both readings. If you time the block
flat, count the scan inputs from the top level's registers, as the budget does.

Tap link and register port
--------------------------

The tap link is a valid/ready stream to the correction filter on
``core_clk``, and the register port a request and acknowledge port on
``core_clk``. Their protocols, the packet words and the register map are in
the Sorgue-IQE interface, sections Register port, Registers and Tap link.

Revisions
---------

Release 1.4 hands off revision 2 of the top level, which you should take.
Its register ``ID`` reads ``0x49514502`` and its ``STATUS`` bit 9 shows a tap
word waiting on the link (Sorgue-IQE interface, section Registers). It is a
metal-only change of revision 1, so its outline, pins, supply taps, cells,
their places and the partitions' views are revision 1's, and only four spare
cells and 14 nets differ. Its abstract holds the same pins and shapes, with the
supply pins listed in another order. Its stream, netlist, parasitics and
timing views are its own, under ``build/handoff/sorgue_iqe_rev2``, with the
same file names as revision 1's.

``tap_ready`` now also reaches ``reg_rdata[9]`` through the new status bit. In
the slow timing view its setup requirement against ``core_clk`` rises from
-0.39 ns in revision 1 to 1.49 ns, and the path keeps 0.86 ns of slack on its
2.6 ns budget at the slow corner of revision 2's final extraction. The tap
transmitter's own ``tap_ready`` paths keep at least 2.72 ns. Every other port
budget and figure of this guide holds for both revisions.

Hand-off views
--------------

``make handoff`` writes the views of each level to ``build/handoff/<level>/``,
that is ``build/handoff/sorgue_iqe_rev2``, ``build/handoff/sorgue_iqe`` and
``build/handoff/iqe_channel``. You
need the partition's views as well for flat timing and for LVS, because the
top level's netlist holds ``iqe_channel`` as a cell.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``<level>.gds``
     - the layout with the kit's cells and memories, the top level's with the
       partitions' stream
   * - ``<level>.lef``
     - the abstract, with the outline and the pins, the top level's with the
       supply taps as pins
   * - ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the timing view of each corner, functional mode
   * - ``iqe_channel_shift_slow.lib``, ``_shift_typ.lib``, ``_shift_fast.lib``
     - the partition's timing view of each corner in scan shift, with the
       library names ``iqe_channel_shift_slow``, ``_shift_typ`` and
       ``_shift_fast``. The top level has none.
   * - ``<level>.v``
     - the netlist
   * - ``<level>_slow.spef``, ``_fast.spef``
     - the extracted parasitics of the slow and fast corners
   * - ``<level>_func.sdc``, ``_shift.sdc``
     - the constraints of each mode

Your chip's sign-off
--------------------

The block's sign-off does not see these, so your chip's sign-off must check
them:

* the crossings at the block's boundary. ``rx_*`` are registered on
  ``sample_clk`` without a synchronizer, and ``reg_*`` and ``tap_*`` on
  ``core_clk``, so each must come from its own clock's domain. The resets are
  asynchronous, and ``scan_en`` and ``test_mode`` are held low in the
  functional mode.
* the timing of your paths to the ports against the budgets above, with your
  clock tree at the block's latency.
* the static drop of your grid up to the taps, added to the block's, within
  2 % at 1.25 times peak power. The share left to your grid, and the current
  of each tap, are in the Sorgue-IQE power grid, section Peak load.
* the current density of your grid and of its links to the taps.
* the rule decks on the merged layout, in particular the spacing of wide
  TopMetal2 lines along the block's edges. The kit's antenna deck, made
  stricter so that diodes do not count for a driver that only a higher metal
  joins, found no violation of rules Ant.a to Ant.i on any metal or via layer
  of the block's GDS of run signoff-05 (md5
  48a6e8e76791bf72bc6dce3d3f6df89a, 559 s), as on that of run signoff-04.
  That deck is not part of the block's
  sign-off or of the repository, so run it again on your merged layout.
* LVS of the chip with the block's stream and netlists.
* scan shift through your tester paths, with the scan inputs held as section
  Scan input timing gives. Hold in shift across both levels, timed flat
  between registers, meets by 0.094 ns at the fast corner, and so does the
  functional mode (run signoff-05).

Speed grades
------------

The block is handed off in two speed grades. The 137.5 MHz grade is the one
that the rest of this guide describes. The 160 MHz grade runs ``core_clk`` at
6.25 ns (160 MHz) at the slow corner and is a drop-in part for revision 2 (see
Revisions). Its function, including the value that ``ID`` reads, its outline,
pins, pin order, supply taps and port budgets in ns are revision 2's, so your
floorplan, grid and port timing need no change when you move between the
grades. The grade is timed at the same corners, with the same uncertainties and
5 % on-chip variation, as given in section Clocks. What differs for your chip
is listed in this section, and the derivations are in the Sorgue-IQE
specification, section Speed grades.

Because ``ID`` is the same in both grades, software cannot tell them apart.
The grade of a block is known only from the views that your chip was built
with.

Views of each grade
~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the views of both grades, each level in a folder of
its own.

.. list-table::
   :header-rows: 1

   * - folder
     - grade
     - level
     - files
   * - ``build/handoff/iqe_channel``
     - 137.5 MHz
     - partition
     - 13
   * - ``build/handoff/sorgue_iqe``
     - 137.5 MHz
     - top level, revision 1
     - 10
   * - ``build/handoff/sorgue_iqe_rev2``
     - 137.5 MHz
     - top level, revision 2
     - 10
   * - ``build/handoff/iqe_channel_160``
     - 160 MHz
     - partition
     - 13
   * - ``build/handoff/sorgue_iqe_160``
     - 160 MHz
     - top level
     - 10

A partition's folder holds the GDS, the abstract, the timing views of the
three corners in the functional mode and in scan shift, the netlist, the
parasitics of the slow and fast corners and the constraints of both modes. A
top level's folder holds the GDS, the abstract, the timing views of the three
corners, the netlist, the parasitics of the slow and fast corners and the
constraints of both modes. The files are those of section Hand-off views.

The two grades' files have the same names, and so do their cells
(``iqe_channel``, ``sorgue_iqe``) and libraries (``iqe_channel_slow``,
``sorgue_iqe_fast`` and so on). A tool that reads both sets takes whichever it
finds first, without a warning. Never mix the views of the grades. Take every
view of the top level and of the partition from ``build/handoff/sorgue_iqe_160``
and ``build/handoff/iqe_channel_160`` for the 160 MHz grade, and from
``build/handoff/sorgue_iqe_rev2`` and ``build/handoff/iqe_channel`` for the
137.5 MHz grade. The grade's partition is laid out again, with its memory
clocks taken early from the tree, so its netlist, parasitics and timing views
do not fit the other grade's top level even where the cells are the same.

Clocks of the 160 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency is defined as in section Clocks, and the port budgets count from
it in the same way.

.. list-table::
   :header-rows: 1

   * - clock
     - period, functional
     - period, shift
     - latency, slow, typical, fast (ns)
     - port registers
   * - ``core_clk``
     - 6.25 ns (160 MHz)
     - 40.0 ns
     - 2.237, 1.431, 0.972
     - 165, at most 0.186 ns apart at the slow corner
   * - ``sample_clk``
     - 32.552 ns (30.72 MHz)
     - 40.0 ns
     - 1.375, 0.877, 0.604
     - 134, at most 0.075 ns apart at the slow corner

The latencies are the own clock spread report's on run signoff-14's final
databases. Section Scan input timing holds for the grade with the fast latency
of ``core_clk`` above in place of the 137.5 MHz grade's.

Port timing of the 160 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget of section Port budgets holds in ns, although the period is
shorter, so the block keeps less of the period at each port and your side
keeps the same. ``tap_ready`` reaches ``reg_rdata[9]`` through the status bit
of revision 2 as well. In the slow timing view its setup requirement against
``core_clk`` is 0.84 ns at the smallest input edge (1.67 ns in revision 2 of
the 137.5 MHz grade), and the path keeps 0.602 ns of slack on its 2.6 ns
budget at the slow corner of the grade's final extraction (run signoff-14).

Resets of the 160 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 131 ns, 4 periods of ``sample_clk``,
with both clocks running, as in the 137.5 MHz grade. At 6.25 ns that is
**21 core cycles**. If your reset controller counts core cycles, it must count
21 for this grade, because the 18 cycles of the 137.5 MHz grade last only
112.5 ns at 160 MHz.

The release of a reset must reach every synchronizer of the block within
**4.8 ns** of its port, instead of 5.0 ns. The bound is split into 2.8 ns for
the top level, from a reset port to a partition's reset pin, and 2.0 ns for the
partition, from its pin to its synchronizers. In scan shift the bound stays
10.0 ns to every flop, with 3.0 ns for the top level and 7.0 ns for the
partition. The grade's partition views check the release at their reset pins
as section Resets describes. If you time a partition by its view, bound the
path from your reset source with ``set_max_delay -ignore_clock_latency`` at
4.8 ns, and the view then adds its part from the pin.

Supplies of the 160 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's power grows about in proportion to the clock, to about 95 mW over
the peak window against 81.74 mW in the 137.5 MHz grade, and it must stay below
100 mW. The tap currents of the Sorgue-IQE power grid, section Peak load, are
those of the 137.5 MHz grade and rise in about the same proportion. Size your
grid's links to the taps for the larger currents. The block's own drop stays
within the limits of the 137.5 MHz grade (1.0 % at the top level and 0.6 % in a
channel, at peak), and the drop of your grid, added to the block's, must stay
within 2 % at 1.25 times peak power, as section Your chip's sign-off gives.

The rectangle derivative
------------------------

``sorgue_iqe_rect`` is the top level of revision 2 laid out as a rectangle,
for a chip whose correction filter stands beside the block's right edge
(Sorgue-IQE specification, section Rectangle derivative). Its function,
registers, ports, port budgets, clocks, resets, test mode and scan are those
of revision 2 of ``sorgue_iqe``, and the sections above hold for it but where
this section says otherwise. It holds the same four ``iqe_channel``
partitions, whose views you take from ``build/handoff/iqe_channel``.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is 2,747.52 x 1,996.62 um, with every layer of the block over all
of it. No pin lies on the top edge, and none but the tap link on the right
edge, where the correction filter's grid may run up to the edge. Pins on
Metal2 to Metal5 are 0.2 um wide and 0.72 um deep. Coordinates are from the
lower-left corner, as the final layout of run signoff-13 places them.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - span
     - layers
   * - channel 0's ``rx_i[15:0]``, ``rx_q[15:0]``, ``rx_valid[0]``,
       ``scan_out[15:0]``, and ``scan_in[15:0]``
     - bottom
     - x 740.16 to 910.08, and 1,136.64 to 1,163.52
     - Metal2, Metal4
   * - channel 3's ``rx_i[63:48]``, ``rx_q[63:48]``, ``rx_valid[3]``,
       ``scan_in[63:48]``, ``scan_out[63:48]``
     - bottom
     - x 1,182.72 to 1,213.44, under the column
     - Metal2, Metal4
   * - ``scan_en``, ``test_mode``, ``sample_rst_n``, ``scan_in[71:64]``,
       ``scan_out[71:64]``, ``sample_clk``
     - bottom
     - x 1,344.00 to 1,400.64, at the column's centre
     - Metal2, Metal4
   * - channel 2's ``rx_i[47:32]``, ``rx_q[47:32]``, ``rx_valid[2]``,
       ``scan_in[47:32]``, ``scan_out[47:32]``
     - bottom
     - x 1,524.48 to 1,555.20, under the column
     - Metal2, Metal4
   * - channel 1's ``scan_in[31:16]``, and ``rx_i[31:16]``,
       ``rx_q[31:16]``, ``rx_valid[1]``, ``scan_out[31:16]``
     - bottom
     - x 1,589.76 to 1,609.92, and 1,952.64 to 2,039.04
     - Metal2, Metal4
   * - ``core_clk``, ``core_rst_n``, ``reg_*``
     - left
     - y 1,004.64 to 1,097.88, within the arm between the lower and upper
       partitions
     - Metal3, Metal5
   * - ``tap_*``
     - right
     - y 934.92 to 979.44, within the arm
     - Metal3, Metal5

The register port's output registers stand within 57 um of the left edge and
the tap link's within 73 um of the right edge, so the block's side of each of
those ports is a short wire from a register, as in the L.

Supplies of the rectangle
~~~~~~~~~~~~~~~~~~~~~~~~~

Each rail enters at five TopMetal2 taps, three on the bottom edge and two on
the left, none on the top or right edge (Sorgue-IQE power grid, section The
rectangle derivative, gives their centres and currents). On the bottom edge
VDD stands 20 um left and VSS 20 um right of W/6, W/2 and 5W/6, the other way
round from the L, each the lower end of a 15 um stub of its own rail. Your grid
must bring each rail to all ten taps and reach each bottom tap from below
without crossing the other rail. The block's TopMetal2 straps run from edge to
edge, so along the right edge your wide TopMetal2 lines must keep 5 um from
the block's where both are over 5 um wide and run side by side for more than
50 um.

Clocks of the rectangle
~~~~~~~~~~~~~~~~~~~~~~~

The latency is defined as in section Clocks, from the own clock spread report
on run signoff-13's final layout.

.. list-table::
   :header-rows: 1

   * - clock
     - latency, slow, typical, fast (ns)
     - port registers
   * - ``core_clk``
     - 2.139, 1.386, 0.963
     - 165, at most 0.129 ns apart at the slow corner
   * - ``sample_clk``
     - 1.265, 0.798, 0.539
     - 134, at most 0.155 ns apart at the slow corner

At each partition's pins the report puts ``core_clk`` at most 0.121 ns after
``sample_clk`` at the slow corner, against the 0.45 ns allowed.

Views of the rectangle
~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the rectangle's views to
``build/handoff/sorgue_iqe_rect``, with the file names of section Hand-off
views (``sorgue_iqe.gds``, ``sorgue_iqe.lef``, ``sorgue_iqe_slow.lib``,
``_typ.lib``, ``_fast.lib``, ``sorgue_iqe.v``, ``sorgue_iqe_slow.spef``,
``_fast.spef``, ``sorgue_iqe_func.sdc``, ``_shift.sdc``), since the module
is ``sorgue_iqe``. The partition's views are the released ones in
``build/handoff/iqe_channel``. The abstract gives the rectangle as its
outline and blocks every layer over it but at the pin windows.
