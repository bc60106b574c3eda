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
       the region and the right margin. Over channel 0 each pair runs from
       the bottom straps up into channel 3's pair, VSS from y = 2.5 and VDD
       from y = 32.5
   * - top
     - TopMetal1, vertical, VSS left
     - 4.0
     - 2.0
     - 100.8
     - over channels 1 and 2 only, VSS at x = 1242.90 + 100.8k and
       2450.58 + 100.8k (k = 0 to 11), 2.0 left of the mirrored partition's
       own pair, VSS from y = 2.5 to 917.5 (977.5 under the region) and VDD
       from y = 32.5 to 947.5
   * - top
     - TopMetal1, vertical, VSS left
     - 4.0
     - 2.0
     - one pair
     - over the clock trunk's centre, midway between channels 0 and 1: VSS at
       x = 1197.40 and VDD at x = 1203.40, from the lower arm's top edge
       (from channel 3's bottom edge in the 160 MHz grade) to 120 um above
       channel 3's bottom edge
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

The top level's pairs over channels 0 to 2 run down across the bottom band
onto the lowest TopMetal2 strap of their net, VSS at y = 10 and VDD at y = 40,
and up into the band above onto the highest full strap of their net below the
upper arm, VDD at y = 940 and, left of the notch, VSS at y = 970. pdngen stops
them at their first and last crossing inside the partition, and without the
runs the bottom taps fed little more than the bottom band's rows, and the
region drew almost all its current from the upper left taps. Where a pair of
channel 3 already joins the strap at y = 970 on the same line, the run adds
no second cut array there.

The trunk's centre stands in the region's first rows beside channel 3, and its
drivers of drive 8 and 16 share those rows' rails. The region's pairs stand at
the partition's pitch, and the first one over its rows lies some 70 um right
of the centre, so without the pair over the centre those drivers drew their
current along one Metal1 rail to its first cut stack. The pair crosses two
TopMetal2 straps of each rail.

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

Each tap is a 15 x 15 um TopMetal2 pin that touches its edge, and the sign-off
holds the ten pins at the ideal supply. A left tap is the end of the rail's
strap nearest H/4 or 3H/4 at the left edge. At W/6, W/2 and 5W/6 the two
rails' taps stand side by side on the bottom edge, VSS 20 um left and VDD
20 um right of the point, each the lower end of a 15 um TopMetal2 stub of its
own rail, VSS up to its strap at y = 10 and VDD up to its strap at y = 40. The
VSS strap at y = 10 is cut from 12.5 um left to 12.5 um right of the VDD
stub's centre, which keeps 5 um of TopMetal2 clear on each side of the stub,
and its cut arrays under that gap are taken off. The chip's grid reaches every tap from below or from
the left without crossing the other rail.

.. list-table:: Tap centres
   :header-rows: 1

   * - tap
     - VDD
     - VSS
   * - bottom, W/6
     - 645.92, 7.50
     - 605.92, 7.50
   * - bottom, W/2
     - 1897.76, 7.50
     - 1857.76, 7.50
   * - bottom, 5W/6
     - 3149.60, 7.50
     - 3109.60, 7.50
   * - left, H/4
     - 7.50, 460.00
     - 7.50, 490.00
   * - left, 3H/4
     - 7.50, 1480.00
     - 7.50, 1450.00

Each bottom tap feeds the strap at y = 10 or 40, and from it the top level's
36 pairs over the lower arm straight up, 12 over each partition, through 7 x 4
cut arrays on the 8 um straps over channel 0 and 7 x 2 on the 4 um straps over
channels 1 and 2. Each tap pair lies under one partition, near its middle.
The pairs join every TopMetal2 strap over the partition, which feeds the
partition's TopMetal1 pins through 7 x 1 arrays. The project's aim is that
each bottom tap carries at least 10 % of its rail and no tap more than 35 %,
which ``make check-taps-current-top`` holds on the sign-off's currents.

Peak load
---------

Every figure is taken over the peak window of the testbench's workload run,
at the typical corner and 1.20 V. A rail may drop at most 2 % at 1.25 times
peak power, which is 1.6 % at peak. The drops of the two levels add, so the
top level takes 1.0 % of it and a channel 0.6 %. Current density counts every
supply wire and via at 1.25 times its peak current against 70 % of the
technology LEF's DC limit.

.. list-table:: Power and current (release 1.7)
   :header-rows: 1

   * - figure
     - value
     - run
   * - power, one channel partition
     - 17.54 mW (release 1.3: 17.54 mW)
     - signoff-13
   * - power, whole block
     - 81.78 mW (release 1.3: 81.74 mW)
     - signoff-13, revision 2
   * - of which the four partitions
     - 70.14 mW
     - signoff-13, each at the channel's figure of the same run
   * - of which the top level's own cells and memories
     - 11.64 mW (release 1.3: 11.59 mW)
     - signoff-13
   * - workload energy, whole block
     - 96,457 nJ (release 1.3: 96,406 nJ)
     - signoff-13
   * - current per rail, at peak and at 1.25 x peak
     - 68.2 mA, 85.2 mA
     - signoff-13, the sum of the tap currents
   * - current per rail into one partition
     - 14.6 mA
     - signoff-13

.. list-table:: Tap currents at peak, mA and share of the rail (run signoff-13, revision 2)
   :header-rows: 1

   * - tap
     - VDD
     - VSS
   * - bottom, W/6
     - 12.45 (18.3 %)
     - 9.67 (14.2 %)
   * - bottom, W/2
     - 12.23 (17.9 %)
     - 11.34 (16.6 %)
   * - bottom, 5W/6
     - 12.58 (18.5 %)
     - 10.46 (15.4 %)
   * - left, H/4
     - 12.67 (18.6 %)
     - 18.26 (26.8 %)
   * - left, 3H/4
     - 18.22 (26.7 %)
     - 18.38 (27.0 %)

Every bottom tap carries at least 10 % of its rail and no tap more than 35 %.
The left taps carry the most, because they are the only taps next to the
upper arm, which holds channel 3 and the region, more than a third of the
load. The bottom taps reach the upper arm only through the pairs that run up
from the lower arm into the band between the arms. Release 1.1's figures
(run signoff-02) were 15.5 to 15.9 mA on the bottom VDD taps and 16.1 and
25.0 mA on the left ones, 12.4 to 14.5 and 23.6 and 24.3 mA for VSS.

.. list-table:: Drop and current density (release 1.7)
   :header-rows: 1

   * - figure
     - limit
     - top level, run signoff-13
     - channel, run signoff-13
     - both levels added
   * - worst static drop at peak, VDD
     - 1.0 %, 0.6 %, 1.6 %
     - 0.365 % (4.38 mV)
     - 0.084 % (1.01 mV)
     - 0.449 %
   * - worst static drop at peak, VSS
     - 1.0 %, 0.6 %, 1.6 %
     - 0.474 % (5.69 mV)
     - 0.092 % (1.10 mV)
     - 0.566 %
   * - static drop at 1.25 x peak, VDD
     - 2 %
     - 0.456 %
     - 0.105 %
     - 0.561 %
   * - static drop at 1.25 x peak, VSS
     - 2 %
     - 0.592 %
     - 0.115 %
     - 0.707 %
   * - left for the chip's grid up to the taps, at 1.25 x peak
     -
     -
     -
     - VDD 1.439 % (17.3 mV), VSS 1.293 % (15.5 mV)
   * - current density, Metal1
     - 70 %
     - 34.0 %
     - 24.0 %
     -
   * - current density, Metal2 and Metal3
     - 70 %
     - no wire, only via stacks
     - no wire, only via stacks
     -
   * - current density, Metal4
     - 70 %
     - 0.9 %
     - 1.0 %
     -
   * - current density, Metal5
     - 70 %
     - 0.9 %
     - 2.9 %
     -
   * - current density, TopMetal1
     - 70 %
     - 10.7 %
     - 0.0 %, fed over its length
     -
   * - current density, TopMetal2
     - 70 %
     - 9.6 %
     - none in the partition
     -
   * - current density, Via1 to Via4
     - 70 %
     - 7.6 %
     - 3.2 %
     -
   * - current density, TopVia1
     - 70 %
     - 2.2 %
     - 4.0 %
     -
   * - current density, TopVia2
     - 70 %
     - 8.5 %
     - none in the partition
     -

The worst Metal1 item at the top level, 34.0 %, is the VSS pin of a cell in
the region's lowest rows at (1,247.7, 997.9), between the pair over the clock
trunk's centre and the region's first pair. The trunk's drivers beside that
centre draw through the cut stacks of the pair over them. The worst drop of
VDD lies at (1,587, 1,281) in the region and of VSS at (2,633, 960) in the
band above channel 2, far from every tap.

No run was made at 1.25 times peak. Because a static drop grows in
proportion to the load, those rows are the peak drops times 1.25. The sum of
both levels adds each level's worst point, which lie in different places, so
it is on the safe side. The tap currents are summed from the branch currents
of run signoff-13 at the edge of each tap pin by the project's own check
(Sorgue-IQE own checks, section Supply tap currents), and they add up to the
rail current. The channel's run holds its TopMetal1 pins at the supply over
their whole length, so they carry no current there. The top level's run
carries the partitions' current through those pins, and its worst TopMetal1
item is the TopMetal1 end of a 2.2 um via stack from TopMetal2 at
(37.6, 490) beside the left VSS tap at H/4. Current
density is judged by the project's own check (Sorgue-IQE own checks, section
Supply current density), and drop and power by the sign-off.

The 160 MHz grade
-----------------

The 160 MHz grade keeps the grid, the straps and the ten taps of the
137.5 MHz grade, and the same limits; its pair over the clock trunk's centre
starts at channel 3's bottom edge, and the L's at the lower arm's top edge
(section Straps). Both grades' figures come from run signoff-14, over the
workload's peak window at 7.2727 and 6.25 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - 137.5 MHz grade
     - 160 MHz grade
   * - power over the peak window, block
     - 81.78 mW
     - 83.90 mW
   * - power over the peak window, a channel
     - 17.54 mW
     - 17.39 mW
   * - static drop at peak, top level (limit 1.0 %)
     - 0.474 %
     - 0.581 % (6.97 mV, VSS)
   * - static drop at peak, channel (limit 0.6 %)
     - 0.092 %
     - 0.088 % (1.05 mV)
   * - worst current density at 1.25 times peak, top level (limit 70 %)
     - 34.0 %
     - 60.4 %
   * - worst current density at 1.25 times peak, channel (limit 70 %)
     - 24.0 %
     - 27.7 %
   * - bottom taps' share of their rail (aim at least 10 %)
     - 14.2 to 18.5 %
     - 14.2 to 18.2 %
   * - largest tap's share (aim at most 35 %)
     - 27.0 %
     - 27.4 %

The power rose less than in proportion to the clock, because the workload's
peak window is shorter at 6.25 ns while its work is the same: its energy is
83,555 nJ against 96,457 nJ. The worst Metal1 item at the top level is the VSS
pin of a cell at (1,254.3, 1,028.2) in the region's lowest rows, about 50 um
right of the pair over the trunk's centre, and with drive-16 leaves in the
region's tree a leaf beside a register reached 78.2 % in release 1.5, so the
grade's tree takes drive-8 buffers alone. The worst drop of VDD lies at
(1,437, 1,531) in the region, and of VSS at (2,611, 960) in the band above
channel 2.

The rectangle derivative
------------------------

The rectangle ``sorgue_iqe_rect`` (Sorgue-IQE specification, section
Rectangle derivative) keeps the partition's grid as released and the limits
of section Peak load. Its top-level grid is drawn by the same rules on the
rectangle's outline of 2,747.52 x 1,996.62 um. Figures are from run
signoff-13, over the workload's peak window at 7.2727 ns.

.. list-table:: Straps of the rectangle's top level
   :header-rows: 1

   * - layer
     - width
     - spacing
     - pitch
     - where
   * - TopMetal2, horizontal
     - 15.0
     - 15.0
     - 60, VDD and VSS alternating every 30
     - VSS at y = 10 + 60k and VDD at y = 40 + 60k across the whole
       rectangle, from edge to edge
   * - TopMetal1, vertical, VSS left
     - 8.0
     - 4.0
     - 100.8
     - VSS centred at x = 49.10 + 100.8k (k = 0 to 26), VDD 12 um to its
       right, over the column, the arm, the bands and all four partitions. Over
       the unmirrored partitions each pair stands 2 um into the partition's
       free gap, and the column's width puts the same lines 53.68 um into the
       mirrored partitions' gaps. Each pair that stops inside a partition
       within two TopMetal2 pitches of its lower or upper edge runs on across
       that edge onto the nearest full TopMetal2 strap of its net outside (92
       down, 46 up)
   * - Metal5, horizontal
     - 2.0
     - 3.04
     - 10.08
     - across the Metal4 supply pins of each memory
   * - Metal1 rails
     - 0.44
     -
     - 3.78
     - every row, joined to TopMetal1 by two columns of cuts

Each rail enters at five TopMetal2 taps, three on the bottom edge and two on
the left. On the bottom edge VDD stands 20 um left and VSS 20 um right of each
point, the other way round from the L, and the lowest VSS strap is cut around
each VDD stub with 5 um clear. With VSS on the left, as in the L, the VSS tap at
W/6 fed only the 465 um piece of that strap in the corner, beside the left tap
at H/4, and carried 5.6 % of its rail; on the right it feeds the 891 um piece
up to the next cut.

.. list-table:: Supply taps of the rectangle, centres in micrometres and current at peak (run signoff-13)
   :header-rows: 1

   * - tap
     - VDD centre
     - VDD current
     - VSS centre
     - VSS current
   * - bottom, W/6
     - 437.92, 7.50
     - 11.44 mA (16.7 %)
     - 477.92, 7.50
     - 8.82 mA (12.9 %)
   * - bottom, W/2
     - 1,353.76, 7.50
     - 11.88 mA (17.4 %)
     - 1,393.76, 7.50
     - 10.00 mA (14.6 %)
   * - bottom, 5W/6
     - 2,269.60, 7.50
     - 14.42 mA (21.1 %)
     - 2,309.60, 7.50
     - 10.90 mA (15.9 %)
   * - left, H/4
     - 7.50, 520.00
     - 12.96 mA (18.9 %)
     - 7.50, 490.00
     - 18.47 mA (27.0 %)
   * - left, 3H/4
     - 7.50, 1,480.00
     - 17.72 mA (25.9 %)
     - 7.50, 1,510.00
     - 20.23 mA (29.6 %)

.. list-table:: Peak load of the rectangle beside revision 2 of the L (run signoff-13)
   :header-rows: 1

   * - figure
     - L, revision 2
     - rectangle
   * - power over the peak window, block
     - 81.78 mW
     - 82.09 mW (at most 82.56 mW)
   * - current per rail at peak
     - 68.2 mA
     - 68.4 mA
   * - static drop at peak, top level (limit 1.0 %)
     - 0.365 % VDD, 0.474 % VSS
     - 0.423 % VDD (5.08 mV), 0.394 % VSS (4.73 mV)
   * - worst current density at 1.25 times peak (limit 70 %)
     - 34.0 %
     - 34.8 %, the VSS pin of a repair buffer at (1,393.7, 1,020.6)
   * - bottom taps' share of their rail (aim at least 10 %)
     - 14.2 to 18.5 %
     - 12.9 to 21.1 %
   * - largest tap's share (aim at most 35 %)
     - 27.0 %
     - 29.6 %
   * - closest TopMetal2 lines over 5 um wide, side by side over 50 um
     - 7.085 um
     - 15.0 um

The worst drop of both rails lies at the column's left edge at (1,183,
1,610 to 1,614), beside channel 3's statistics port. The upper right corner
over channel 2, farthest from every tap, draws through the TopMetal2 straps
from the left taps and through the pairs joined across the arm from the
bottom taps, and stays under both figures. The partitions' own drop (0.092 %)
is that of release 1.4, since the partition is the same.
