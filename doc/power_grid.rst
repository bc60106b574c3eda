Sorgue-IQE power grid
=====================

The block has one supply, VDD and VSS at 1.20 V. Horizontal TopMetal2 straps
cover the whole L and take the supply from five taps a rail on the outer
edges. They feed the four channel partitions where they cross the partitions'
own TopMetal1 straps, which are their supply pins. The top level's vertical
TopMetal1 straps carry the supply down to its rows and, through Metal5, to its
two memories. Positions are in micrometres from the lower-left corner of the
level, channel positions with the partition in R0.

Straps
------

Spacing is the gap between the VSS and VDD straps of a pair, and pitch the
distance between two straps of one net.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - width
     - spacing
     - pitch
     - where
   * - top
     - TopMetal2, horizontal
     - 15.0
     - 15.0
     - 60, VDD and VSS alternating every 30
     - VSS at y = 10 + 60k and VDD at y = 40 + 60k over the whole L, from
       the left edge to the lower arm's right edge or to the notch
   * - top
     - TopMetal1, vertical, VSS left
     - 8.0
     - 4.0
     - 100.8
     - VSS at x = 49.10 + 100.8k (k = 0 to 36), 2.0 right of a partition's
       own pair over channels 0 and 3, and on the same lines over the bands,
       the region and the right margin
   * - top
     - TopMetal1, vertical, VSS left
     - 4.0
     - 2.0
     - 100.8
     - over channels 1 and 2 only, VSS at x = 1242.90 + 100.8k and
       2450.58 + 100.8k (k = 0 to 11), 2.0 left of the mirrored partition's
       own pair
   * - top
     - Metal5, horizontal
     - 2.0
     - 3.04
     - 10.08
     - across the Metal4 supply pins of each memory
   * - top
     - Metal1 rails
     - 0.44
     -
     - 3.78
     - every row
   * - channel
     - TopMetal1, vertical, VSS left
     - 2.2
     - 2.2
     - 100.8
     - VSS at x = 17.92 + 100.8k (k = 0 to 11), over the full height, as
       the partition's supply pins
   * - channel
     - Metal5, horizontal
     - 1.8
     - 1.8
     - 14.0
     - across the Metal4 supply pins of each memory
   * - channel
     - Metal1 rails
     - 0.44
     -
     - 3.78
     - every row

The channels between the bottom partitions hold no strap. In the upper arm
the TopMetal2 straps end at the last TopMetal1 strap of their net, at
x = 1867.50 (VSS) and 1778.70 (VDD). The lower arm has no VSS strap at
y = 970, which would cross the notch's edge, and its topmost VSS strap is
2.0 um wide at y = 955.585, from x = 1960.30 to 3681.90.

.. list-table:: Vias
   :header-rows: 1

   * - level
     - between
     - cuts
     - where
   * - top
     - Metal1 and TopMetal1
     - 2 on each of Via1 to TopVia1
     - every rail under a strap
   * - top
     - TopMetal1 and TopMetal2
     - TopVia2 arrays of 7 x 4 on 8 um straps, 7 x 2 on 4 um straps and 7 x
       1 on the partitions' pins
     - every crossing of one net
   * - top
     - Metal4 and Metal5
     - Via4 arrays of 4 x 6
     - the memories' supply pins
   * - top
     - Metal5 and TopMetal1
     - TopVia1 arrays of 9
     - every crossing over the memories
   * - channel
     - Metal1 and TopMetal1
     - 5 on each of Via1 to Via4, 2 on TopVia1
     - every rail under a strap
   * - channel
     - Metal4 and Metal5
     - Via4 arrays of 4 x 6, and 4 x 9 on the 4.42 um pins
     - the memories' supply pins
   * - channel
     - Metal5 and TopMetal1
     - TopVia1 arrays of 2
     - every crossing over the memories

Supply taps
-----------

Each tap is a 15 x 15 um TopMetal2 pin on its rail's strap, and the sign-off
holds the ten pins at the ideal supply. The left taps touch the left edge. The
bottom taps lie on the straps next to the bottom edge, VSS 2.5 um and VDD
32.5 um inside it.

.. list-table:: Tap centres
   :header-rows: 1

   * - tap
     - VDD
     - VSS
   * - bottom, W/6
     - 625.92, 40.00
     - 625.92, 10.00
   * - bottom, W/2
     - 1877.76, 40.00
     - 1877.76, 10.00
   * - bottom, 5W/6
     - 3129.60, 40.00
     - 3129.60, 10.00
   * - left, H/4
     - 7.50, 460.00
     - 7.50, 490.00
   * - left, 3H/4
     - 7.50, 1480.00
     - 7.50, 1450.00

In the bottom band the top level's TopMetal1 joins only the TopMetal2 straps
at y = 10 and 40, and it stops short of the partitions. The taps at W/6 and
W/2 therefore feed only the bottom band's rows, and the tap at 5W/6 also the
lower arm through the full-height pair at x = 3677.90 in the right margin.
The left taps carry about 90 % of each rail.

Peak load
---------

Every figure is taken over the peak window of the testbench's workload run,
at the typical corner and 1.20 V. A rail may drop at most 2 % at 1.25 times
peak power, which is 1.6 % at peak. The drops of the two levels add, so the
top level takes 1.0 % of it and a channel 0.6 %. Current density counts every
supply wire and via at 1.25 times its peak current against 70 % of the
technology LEF's DC limit.

.. list-table:: Power and current
   :header-rows: 1

   * - figure
     - value
     - run
   * - power, one channel partition
     - 20.52 mW
     - signoff-01
   * - power, whole block
     - 101.00 mW
     - signoff-01
   * - of which the four partitions
     - 82.10 mW
     - signoff-01, each at the channel's figure of the same run
   * - of which the top level's own cells and memories
     - 18.90 mW
     - signoff-01
   * - current per rail, at peak and at 1.25 x peak
     - 84.2 mA, 105.2 mA
     - signoff-01
   * - current per rail into one partition
     - 17.1 mA
     - signoff-01
   * - VDD tap currents, bottom W/6, W/2, 5W/6, left H/4, 3H/4
     - 0.35, 0.50, 7.86, 42.82, 32.63 mA
     - signoff-01
   * - VSS tap currents, in the same order
     - 0.35, 0.50, 7.18, 44.46, 31.67 mA
     - signoff-01

.. list-table:: Drop and current density
   :header-rows: 1

   * - figure
     - limit
     - top level, run signoff-01
     - channel, run signoff-01
     - both levels added
   * - worst static drop at peak, VDD
     - 1.0 %, 0.6 %, 1.6 %
     - 0.634 % (7.61 mV)
     - 0.108 % (1.29 mV)
     - 0.742 %
   * - worst static drop at peak, VSS
     - 1.0 %, 0.6 %, 1.6 %
     - 0.804 % (9.64 mV)
     - 0.103 % (1.24 mV)
     - 0.907 %
   * - static drop at 1.25 x peak, VDD
     - 2 %
     - 0.793 %
     - 0.135 %
     - 0.928 %
   * - static drop at 1.25 x peak, VSS
     - 2 %
     - 1.005 %
     - 0.129 %
     - 1.134 %
   * - left for the chip's grid up to the taps, at 1.25 x peak
     -
     -
     -
     - VDD 1.072 % (12.9 mV), VSS 0.866 % (10.4 mV)
   * - current density, Metal1
     - 70 %
     - 33.4 %
     - 20.4 %
     -
   * - current density, Metal2 and Metal3
     - 70 %
     - no wire, only via stacks
     - no wire, only via stacks
     -
   * - current density, Metal4
     - 70 %
     - 1.6 %
     - 1.0 %
     -
   * - current density, Metal5
     - 70 %
     - 1.5 %
     - 2.9 %
     -
   * - current density, TopMetal1
     - 70 %
     - 27.9 %
     - 0.0 %, fed over its length
     -
   * - current density, TopMetal2
     - 70 %
     - 23.2 %
     - none in the partition
     -
   * - current density, Via1 to Via4
     - 70 %
     - 7.4 %
     - 4.2 %
     -
   * - current density, TopVia1
     - 70 %
     - 2.1 %
     - 4.0 %
     -
   * - current density, TopVia2
     - 70 %
     - 20.2 %
     - none in the partition
     -

No run was made at 1.25 times peak. Because a static drop grows in
proportion to the load, those rows are the peak drops times 1.25. The sum of
both levels adds each level's worst point, which lie in different places, so
it is on the safe side. The tap currents are summed from the branch currents
of run signoff-01 at the edge of each tap pin, and they add up to the rail
current. The channel's run holds its TopMetal1 pins at the supply over their
whole length, so they carry no current there. The top level's run carries the
partitions' current through those pins, and its worst TopMetal1 item is the
2.2 um VDD pin of channel 0 beside the left VDD tap at H/4. Current density
is judged by the project's own check (Sorgue-IQE own checks, section Supply
current density), and drop and power by the sign-off.
