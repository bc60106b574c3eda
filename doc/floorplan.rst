Sorgue-IQE top-level floorplan
==============================

The top level ``sorgue_iqe`` is an L: its bounding box less the upper-right
quadrant, where the correction filter sits. Channels 0, 1 and 2 line the
bottom edge. Channel 3 starts the upper-left arm, and the top level's own
region lies to its right, against the notch, with the estimate and tap
memories at its top and the solver, the ends of the statistics pipelines and
the tap link at the inner corner. Every size below follows from the partition's
outline and the memories' length, and the floorplan script computes them in the
same order, so a new partition outline needs no edit.

You build the top level with ``make place-top`` (synthesis, floorplan, scan
swap, global placement with the scan chains, timing-driven placement), read its
congestion with ``make congestion-top`` and draw it with ``make picture-top``.
The tool behind each step is given in ``tools/README.rst``.

Outline
-------

.. list-table:: Sizes in micrometres
   :header-rows: 1

   * - size
     - value
     - derivation
   * - partition
     - 1309.92 x 869.40
     - the partition's floorplan (core 1300.32 x 861.84 and its margins)
   * - side and top margin
     - 19.68
     - 20 on the 0.48 site grid: pins, one row of port buffers and the 5
       um halo of the partitions
   * - bottom band
     - 39.90
     - nine rows: three for the port buffers above their pins and three
       for the sample registers under the partitions' pins. The band also
       needs a VDD and a VSS strap of TopMetal2 over it (15 um each, 15 um
       apart), or its rails have no feed.
   * - channels between partitions
     - 49.92 and 49.98
     - at most 50, and no narrower: the channel between channels 0 and 1
       carries both statistics buses (276 signals) up to the region
   * - band above channels 1 and 2
     - 50.40
     - channel 2's statistics bus (138 signals) runs 700 um to the inner
       corner on Metal3 and Metal5 at 0.42 um, 70% of whose tracks stay
       free for routing, so at least 41 um, with rows for its pipeline
   * - region width
     - 655.20
     - half a partition (654.96), and no less than a memory with 26 um of
       clearance on each side (648.48)
   * - half width W/2
     - 2034.72
     - margin, partition, channel, region: 19.68 + 1359.84 + 655.20
   * - half height H/2
     - 959.70
     - bottom band, partition, band above: 39.90 + 869.40 + 50.40
   * - outline W x H
     - 4069.44 x 1919.40
     - 7.811 mm2 of bounding box, 5.858 mm2 of L
   * - margin above channel 3
     - 90.72
     - what the upper arm leaves: H less channel 3's top at 1828.68

The bottom arm holds three partitions, two channels and two margins in
4029.6 um, so it fits W exactly when the region is half a partition wide.
If synthesis ever needs more region, the script widens the region and with it
W, and the bottom arm gains margin on its right, rather than packing the
region.

Placement of the blocks
-----------------------

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
     - reason
   * - ``u_channel0``
     - R0
     - 19.68, 39.90
     - statistics port on its right edge, towards the channel to the region
   * - ``u_channel1``
     - MY
     - 1379.52, 39.90
     - mirrored, so its port faces the same channel
   * - ``u_channel2``
     - MY
     - 2739.36, 39.90
     - its port faces the channel between channels 1 and 2, which opens
       into the band above channel 1
   * - ``u_channel3``
     - R0
     - 19.68, 959.28
     - its port faces the region directly
   * - ``u_est_mem``
     - R0
     - 1418.34, 1780.62
     - at the top of the region, 20 um from the notch edge; its pins face a
       40 um band of rows that holds its address, data and read registers
   * - ``u_tap_mem``
     - R0
     - 1418.34, 1621.84
     - below that band; its pins face the logic at the inner corner

Both memories stay upright. Turned by 90 degrees, their Metal4 supply pins
would run parallel to the Metal5 straps that feed them. Rows stop 5 um short
of every block, and row pieces under 20 um wide are dropped.

The top level registers each channel's samples before the channel does. Each
of these 132 registers is placed in the three rows next to the partition pin
that it drives: under channels 0 to 2 in the bottom band, and under channel 3
in the channel between channels 0 and 3. Every port but the two clocks has a
buffer, and those of the bottom edge sit in the first three rows above their
pins. Channel 3's wires cross channel 0, where no row can take a repeater, so
their buffers are the strongest allowed (``sg13g2_buf_8``).

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge and span
     - layers
   * - ``rx_*``, ``scan_in``, ``scan_out`` of channels 0 to 2
     - bottom, under the partition's own pins, 40 um beyond them on each
       side
     - Metal2, Metal4
   * - ``rx_*``, ``scan_in``, ``scan_out`` of channel 3
     - bottom, under channel 0, on every other TopMetal1 track that no
       strap of either level takes over channel 0
     - TopMetal1
   * - ``sample_clk``, ``sample_rst_n``, ``scan_en``, ``test_mode`` and the
       top level's own chains (bits 64 to 71)
     - bottom, from the channel between channels 0 and 1 over 250 um
     - Metal2, Metal4
   * - ``core_clk``, ``core_rst_n``
     - left, in the channel between channels 0 and 3
     - Metal3, Metal5
   * - ``reg_*``
     - left, above channel 3
     - Metal3, Metal5
   * - ``tap_*``
     - the notch's vertical inner edge, 10 um up from the inner corner, at
       1.68 um
     - Metal3

Channel 3's sample and scan wires run straight up over channel 0 on TopMetal1
and enter its bottom edge from the channel between channels 0 and 3.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - where
   * - TopMetal2, horizontal
     - 15.0
     - 60 for each net, VDD and VSS 30 apart
     - the whole L, to its edges
   * - TopMetal1, vertical
     - 12.0, a VSS and VDD pair 6 apart
     - 100.8, the partition's own pitch
     - in the middle of each gap between the partition's straps, and at the
       same places over the channels, bands and region
   * - Metal5, horizontal
     - 2.0
     - 10.08
     - over each memory, across its Metal4 supply pins
   * - Metal1 rails
     - 0.44
     - every row
     - the top level's rows

The partitions' TopMetal1 supply pins join the TopMetal2 straps wherever they
cross. The top level's own TopMetal1 pairs continue straight through the
channels and the region at the places of the partitions' gaps, so that
TopMetal1 tracks between them run free from one edge to the other. Two columns
of cuts join each rail to TopMetal1, because a rail carries microamperes and
wider stacks would block the tracks under the strap. The TopMetal2 straps are
wider than 5 um, so VDD and VSS keep 15 um between them, three times what
lines of that width need where they run side by side for over 50 um.

The widths come from a sheet model of the L: TopMetal2 conducts along x with
0.0145 ohm per square times pitch over width, the top level's TopMetal1 along
y with 0.021 ohm per square times its pitch over width, all current enters at
the five taps below, and 200 mW at 1.2 V is drawn evenly, 40 mW by each
partition and 40 mW by the region. The worst drop, at the region's upper-right
corner, is then 8.3 mV, 0.69% of the supply, against the top level's share of
1.0%. The sign-off's static drop on the routed layout at the workload's peak
power replaces this estimate.

Supply taps
-----------

Each rail enters at five TopMetal2 taps on the outer edges, none near the
notch: the bottom at W/6, W/2 and 5W/6, the left at H/4 and 3H/4. A tap is a
15 x 15 um pin on that rail's TopMetal2 strap nearest the tap point.
``flow/sorgue_iqe/power_sources.toml`` holds them as the sign-off's
``power.sources``, and ``make check-taps-top`` compares it with the list that
the floorplan writes.

.. list-table:: Tap centres in micrometres
   :header-rows: 1

   * - tap
     - VDD
     - VSS
   * - bottom, W/6
     - 678.24, 40.00
     - 678.24, 10.00
   * - bottom, W/2
     - 2034.72, 40.00
     - 2034.72, 10.00
   * - bottom, 5W/6
     - 3391.20, 40.00
     - 3391.20, 10.00
   * - left, H/4
     - 7.50, 460.00
     - 7.50, 490.00
   * - left, 3H/4
     - 7.50, 1420.00
     - 7.50, 1450.00

Partition views
---------------

Until the partition hands over its abstract and timing views, the top level
uses estimates derived from the partition's floorplan: its outline, its pins,
its TopMetal1 straps as supply pins, and Metal1 to Metal5 blocked inside a
band at the edge that its pins need. Every signal port gets timing at the
partition's port budgets, so an input must arrive 2.0 ns after the clock edge
and an output leaves 2.0 ns before the next one. Scan ports, which run straight
to top-level ports, get a register at the pin (0.5 ns of setup, 1.0 ns to the
output). Figures that rest on these views are estimates, and the runs say so.
