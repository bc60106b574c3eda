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
swap, global placement with the scan chains, timing-driven placement), then
``make cts-top``, ``make route-top``, ``make report-top`` (extracted timing),
``make eco-top`` (the last electrical repairs on the routed layout),
``make flat-timing-top`` and ``make gds-top``. ``make congestion-top`` reads
the placed congestion and ``make picture-top`` draws the placed layout and the
routed TopMetal1. The tool behind each step is given in ``tools/README.rst``.

Outline
-------

.. list-table:: Sizes in micrometres
   :header-rows: 1

   * - size
     - value
     - derivation
   * - partition
     - 1157.76 x 873.18
     - the partition's routed abstract
   * - side and top margin
     - 19.68
     - 20 on the 0.48 site grid: pins, one row of port buffers and the 5
       um halo of the partitions
   * - bottom band
     - 50.40
     - twelve rows and the 5 um halo: three for the port buffers above
       their pins, three for the sample registers under the partitions'
       pins, four for the registers of channel 1's statistics port and two
       for repair. It also carries channel 1's 135 statistics wires from the
       channel between channels 0 and 1 to those registers, and a VDD and a
       VSS strap of TopMetal2.
   * - channels between partitions
     - 49.92 and 49.98
     - at most 50
   * - band above channels 1 and 2
     - 50.40
     - channel 2's statistics bus (135 signals) runs along it to the inner
       corner on Metal3 and Metal5 at 0.42 um, 70% of whose tracks stay free
       for routing, so at least 41 um
   * - region width
     - 650.40
     - the largest of half a partition (578.88), a memory with 26 um of
       clearance on each side (648.48) and 650, which holds both memories
       with their halos and about 290,000 um2 of the top level's own cells at
       the placement density of 0.62 over the region's height
   * - half width W/2
     - 1877.76
     - margin, partition, channel, region: 19.68 + 1207.68 + 650.40
   * - half height H/2
     - 973.98
     - bottom band, partition, band above: 50.40 + 873.18 + 50.40
   * - outline W x H
     - 3755.52 x 1947.96
     - 7.316 mm2 of bounding box, 5.487 mm2 of L
   * - margin above channel 3
     - 101.22
     - what the upper arm leaves: H less channel 3's top at 1846.74
   * - margin right of channel 2
     - 162.72
     - what the bottom arm leaves: three partitions, two channels and the
       left margin take 3592.80 of W

The region, not the bottom arm, sets W: the partition is narrower than the
region's 650 um demand from the memories and the region's cells would
allow at half a partition, so the bottom arm ends with rows that only fill
cells use.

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
     - 19.68, 50.40
     - statistics port on its right edge, towards the channel to the region
   * - ``u_channel1``
     - MY
     - 1227.36, 50.40
     - mirrored, so its port faces the same channel
   * - ``u_channel2``
     - MY
     - 2435.04, 50.40
     - its port faces the channel between channels 1 and 2, which opens
       into the band above channel 1
   * - ``u_channel3``
     - R0
     - 19.68, 973.56
     - its port faces the region directly
   * - ``u_est_mem``
     - R0
     - 1255.62, 1809.18
     - at the top of the region; its pins face a 40 um band of rows that
       holds its address, data and read registers
   * - ``u_tap_mem``
     - R0
     - 1255.62, 1650.40
     - below that band; its pins face the logic at the inner corner

Both memories stay upright. Turned by 90 degrees, their Metal4 supply pins
would run parallel to the Metal5 straps that feed them. They stand 26 um
from the notch rather than 20, so that the top level's TopMetal1 strap at
their left edge lies wholly under their Metal5 straps and clear of the ends
of the rows' rails. Rows stop 5 um short of every block, and row pieces
under 20 um wide are dropped.

The top level registers each channel's samples before the channel does. Each
of these 132 registers is placed in the three rows next to the partition pin
that it drives: under channels 0 to 2 in the bottom band, and under channel 3
in the channel between channels 0 and 3. Every port but the two clocks has a
buffer, and those of the bottom edge sit in the first three rows above their
pins. Channel 3's wires cross channel 0, where no row can take a repeater, so
their buffers are the strongest allowed (``sg13g2_buf_8``).

Statistics ports
----------------

Channels 0 and 1 face the channel between them with their statistics ports,
135 wires each once the tied address bit is left out. The channel's Metal2
and Metal4 hold 208 tracks, and about 145 at the routing margin, so the two
ports cannot share it. The floorplan therefore places the registers at the
partition end of every statistics wire (the status and configuration
registers and the first stage of each pipeline), spread evenly in the order
of their pins, with the pins farthest from the rows in the columns nearest
the partition:

.. list-table::
   :header-rows: 1

   * - port
     - registers
     - their wires
   * - channel 0
     - the band above channel 1 beneath the region, rows 5 to 8
     - up the upper half of the channel between channels 0 and 1
   * - channel 1
     - the bottom band under the region, rows 5 to 8
     - down the lower half of that channel and along the bottom band; from
       each register one straight TopMetal1 wire rises over channel 1 to the
       pipeline register or buffer at the same x in the band above it
   * - channel 2
     - the band above the channel between channels 1 and 2, ten rows
     - once along the band to their pipeline registers or buffers in the
       region's lowest ten rows at the inner corner

The channel's replies and status words leave it from two blocks of pins in bit
order, so that these wires keep their order from the pins to the registers.
The band above channels 1 and 2 holds no cells but channel 2's port registers
until routing, and the route stage keeps it so through its repairs and
detailed routing, but for the 100 um beside the region, where channel 1's port
registers take their diodes and hold cells. The ECO may use the whole band.

Channel 1's 135 rising wires need one TopMetal1 track each over its 640 um
beneath the region. The partitions' own straps and the top level's pairs
leave 125 tracks there at full strap width, so the top level's pairs over
the mirrored partitions are half as wide, which leaves 144. The channel
between channels 0 and 1 holds no cells and no top-level strap, and neither
holds the channel between channels 1 and 2. Repair keeps off the wires of
channels 0 and 1, whose buffers would land in the channels; their registers
are of drive 2, for the 0.3 to 0.45 pF of these wires. The trees of the
resets, scan enable and test mode are built once, under the fanout limit of
8, and kept as they are, since setup repair would string chains of buffers
onto the reset trees' far branches.

Region fill
-----------

The region holds the top level's own rows, sized for its cells at the
placement density of 0.62. From release 1.7 on the top level places at 0.66,
because at 0.62 the timing-driven placement of its netlist spread the
region's logic until the global routes overflowed by 11,611 tracks (4,081 at
0.66) and the router ended with 4,040 markers. The density bounds the placed
layout: the floorplan check holds the region's rows, fill and decap cells left
out, between 50 % and the density, 66 %, full on the placed DEF. After
placement the flow only adds cells or resizes them in place, and the check
holds the final DEF to 3 points more, 69 %. The 3 points are what the later stages added in run
signoff-01 on its own databases: the clock tree 1.98, repair after the tree
0.27, hold cells 0.64, antenna diodes 0.05 and the ECO 0.04, which took the
region from 58.6 % at placement to 61.6 %. The spare cells are placed with
the placed layout and count there. Routability is judged on the routed
layout itself: at 61.6 % the first global routes left 3 of the die's 1,419
overflowing gcells in the region, and the router closed with no marker. Run
signoff-02 placed the region at 59.8 % and ended at 62.4 %; run signoff-03,
with 465 hold cells at the end in place of 1,736, ended at 61.5 %, and run
signoff-04, with 686, at 63.3 %, and run signoff-05, with 572 and the clock
trunk's 38 cells, at 63.7 %.

Of the top level's hold cells in run signoff-01, 840 of 1,488 came from hold
repair at global routing, 477 of them on paths from partition outputs into the
top level's link registers, and 688 of those 840 paths kept 0.08 ns of hold
without their cells on the final extraction (run top-14). From release 1.2 on,
the ECO takes back every hold cell that no path needs once its own hold repair
has run: a cell goes when every path through it keeps 0.10 ns of hold without
it at both corners in both modes and its driver keeps its slew and capacitance
limits on the joined wire. At the top level a cell in front of a memory pin
stays in any case, since the macro's hold time of about 0.3 ns leaves those
paths the least room. In run signoff-04 that left 686 hold cells at the top
level (1,736 in release 1.1) and 486 in a channel (862), and in run
signoff-05, with the planned clock distribution, 572 at the top level and 571
in a channel.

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
     - bottom, the last 245 um under channel 0
     - Metal2, Metal4
   * - ``core_clk``, ``core_rst_n``
     - left, in the channel between channels 0 and 3
     - Metal3, Metal5
   * - ``reg_*``
     - left, above channel 3
     - Metal3, Metal5
   * - ``tap_*``
     - the notch's vertical inner edge, 10 um up from the inner corner, at
       1.68 um, 0.5 um inside the edge
     - Metal3

No bottom pin lies under a top-level TopMetal1 strap, whose stack down to the
edge row's rail would short it. The tap pins stand 0.5 um inside the notch's
edge, because the router counts the notch as an obstruction on every layer
and a pin on the edge touches it. Channel 3's sample and scan wires run
straight up over channel 0 on TopMetal1 and enter its bottom edge from the
channel between channels 0 and 3.

Clock distribution
------------------

The core clock enters on the left edge in the channel between channels 0 and
3, 1,878 um from the inner corner, where the top level's registers, three of
the four partition pins and the ends of the statistics pipelines lie. The
script ``flow/sorgue_iqe/clock_trees.tcl`` builds the distribution in the clock
tree stage. Every point that it uses comes from the partitions' outlines, the
rows and the clock pins, never from typed coordinates.

.. list-table:: Core clock sinks
   :header-rows: 1

   * - group and tap
     - place
     - sinks
   * - region
     - everything above the band above channel 1 and left of the notch,
       with the band beneath the region, the channel between channel 3 and
       the region, and channel 3's link registers in the channel between
       channels 0 and 3. The register port's registers stand at the region's
       left edge beside the centre, and take this tap.
     - about 475 free registers and gates (2,470 registers)
   * - bottom
     - the bottom band below the partitions: channel 1's port registers and
       the core reset synchronizer
     - about 60 (140 registers)
   * - port2
     - the band right of the region: channel 2's port registers
     - about 55 (135 registers)
   * - partition pins
     - right edge of channels 0 and 3 (x 1177), left edge of channels 1 and 2
       (x 1227 and 2435), at y 604 and 1527
     - 4

.. list-table:: Trunk cells, of drive 16 but where the trim weakens a head
   :header-rows: 1

   * - cell
     - place
     - drives
   * - ``clock_root``
     - the first row at the core's left edge, in the middle of the channel
       between channels 0 and 3, beside the pin
     - the first half of the stretch on Metal5
   * - ``clock_repeater``
     - the middle of that channel, halfway to the centre
     - the second half, 600 um, to the heads
   * - heads ``clock_region``, ``_feed01``, ``_feed3``, ``_feed2``,
       ``_bottom``, ``_port2``
     - the centre: one row each from four rows up the channel between channel
       3 and the region, at its middle. The meeting of the channel between
       channels 0 and 3 with the channel between channels 0 and 1 is the top
       level's worst congestion, so the centre stands above it.
     - the region's tap; the two feeds down the channel between channels 0
       and 1 to channels 0 and 1 (390 um) and up to channel 3 (530 um); the
       feed along the band to channel 2; the bottom drop; the band to channel
       2's port
   * - ``clock_bottom_driver``
     - the bottom band at the foot of the drop (x 1202)
     - the bottom tap; the drop is 970 um of TopMetal1 in the channel between
       channels 0 and 1, which holds no cell until the route stage
   * - ``clock_port2_driver``, ``clock_feed2_repeater``
     - the east end of the rows beneath the region, 20 um short of its right
       edge
     - the port2 tap, one segment of about 560 to 800 um along the band that
       stays blocked for cells, and the rest of channel 2's feed (550 um along
       the band and 350 um down the channel between channels 1 and 2)

The tree builder builds the leaf trees below the three taps, with each clock
gate as a sink. Before that, each gate is moved to the centre of the registers
that it drives and its subtree is built alone, so the tree builder sees the
gate's insertion delay (its own delay and its subtree's) and taps it that much
earlier than the free registers beside it.

The sample clock enters at the bottom edge under channel 0 (x 1005). Its heads
``clock_sample0`` to ``_sample3`` stand in the rows above the pin, and each
drives a feed to a driver at the centre of one partition's sample registers:
under channels 0 to 2 in the bottom band, and for channel 3 in the channel
between channels 0 and 3, which its feed reaches over channel 0 on TopMetal1.
Each partition's sample pin is a sink of its group's tap.

Each branch is padded at its head, in the rows beside it, with buffers of drive
4 in series to the latest branch at the slow corner. A pad is measured at about
0.13 ns, so a trim then gives single pads drive 1 or 8, or a head without pads
drive 8, where that brings the branch nearer. A partition pin counts with its
view's insertion delay, read from the view at the edge that the pin has, so it
takes the clock that much before the top level's registers. The trunk's nets
are estimated on their own layers (Metal5 along x, TopMetal1 along y, with the
kit's cut resistance) and the router keeps them there, because the platform's
mean layer read channel 2's feed 0.5 ns late with a 1.1 ns edge. The trunk's
cells and pads are then fixed.

Channel 2's port registers spread over 350 um of the band above the channel
between channels 1 and 2 (250 um in release 1.2), whose rows were 86 % full at
placement and 97 % once the tree stood. Legalization then threw the port's
scan enable and reset buffers 470 to 930 um away, and their wires ran back along
the band beside the statistics bus, the top level's worst overflow.

The common arrival follows from channel 2's pin, the latest branch before
padding. In run signoff-05 the repeater's output reaches the centre's heads at
0.29 ns on the final extraction, channel 2's feed brings the clock to its pin
0.84 ns late there, and at the tree stage that pin's arrival and the
partition view's insertion delay at the pin's edge (1.3 to 1.4 ns, as the edge
goes) sum to 2.14 ns, the common arrival. Unpadded, the
region's tap reached its registers at 1.92 ns on the tree stage's estimates,
the bottom band's at 1.58 ns and channel 2's port at 1.68 ns, and the feeds of
channels 0, 1 and 3 fell 0.16 and 0.22 ns short; the pads make up those
differences. The sample clock's latest group, channel 2's, sets 1.39 ns in the
same way.

The link registers, the first and last registers of each statistics port, lie
in their groups (channel 0's and channel 3's in the region's tap, channel 1's
in the bottom band's, channel 2's in the port2 tap) and take the common
arrival. The partitions' registers that face them take the clock at the
partition view's insertion delay after the pin, so both sides of a link meet
at about the same time at the slow corner. Hold across the links is judged at
the fast corner by flat timing, +0.094 ns on run signoff-05's layout.

.. list-table:: The distribution in run signoff-05, slow corner
   :header-rows: 1

   * - figure
     - core clock
     - sample clock
   * - common arrival at the tree stage
     - 2.142 ns
     - 1.385 ns
   * - pads (drive 4, some trimmed to 1 or 8)
     - region 2, bottom 5, port2 4, feed to channels 0 and 1 1, to channel
       3 2, to channel 2 none
     - channels 0 and 3 2 each, channel 1 1, channel 2 none
   * - branches after the trim, from the common arrival
     - within 25 ps
     - within 17 ps
   * - register spread: tree stage, global routing, final extraction
     - 0.101, 0.184, 0.164 ns
     - 0.072, 0.133, 0.145 ns
   * - ``core_clk`` late less ``sample_clk`` early at the partition pins
     - channels 0 to 3: 0.158, 0.153, 0.144, 0.111 ns
     -
   * - trunk cells and pads
     - 38, of both clocks
     -

The register spread grew by 0.06 ns from the tree stage to the final
extraction, where release 1.2's grew by 0.53 ns, and it stays under the aim of
0.20 ns. The bottom band's and channel 2's port groups come out of extraction
about 0.05 ns later than the region against the tree stage's balance, which
sets most of what is left.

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
     - 8.0, a VSS and VDD pair 4 apart
     - 100.8, the partition's own pitch
     - 2 um beside each of the partition's own pairs over channels 0 and
       3, and at the same places over the bands, the region and the channel
       between channels 0 and 3
   * - TopMetal1, vertical
     - 4.0, a pair 2 apart
     - 100.8
     - over channels 1 and 2
   * - Metal5, horizontal
     - 2.0
     - 10.08
     - over each memory and 5 um beyond, across its Metal4 supply pins
   * - Metal1 rails
     - 0.44
     - every row
     - the top level's rows

The partitions' TopMetal1 supply pins join the TopMetal2 straps wherever they
cross. Each top-level pair stands next to the partition's own, so that
TopMetal1 between pairs runs free in one stretch from one edge of a partition
to the other. Two columns of cuts join each rail to TopMetal1, because a rail
carries microamperes and wider stacks would block the tracks under the strap.
The TopMetal2 straps are wider than 5 um, so VDD and VSS keep 15 um between
them, three times what lines of that width need where they run side by side
for over 50 um.

The top level's pairs over channels 0 to 2 also run down across the bottom
band onto the bottom straps and up into the band above, so that the bottom
taps feed the lower arm (Sorgue-IQE power grid, section Straps). The
sign-off's static drop on this grid, with the five taps a rail as the only
sources, meets the top level's 1.0% share at 0.460% (VSS) at peak in run
signoff-05 (0.482% in run signoff-04, 0.563% in run signoff-02). The figures of both levels are in the Sorgue-IQE power grid,
section Peak load.

Supply taps
-----------

Each rail enters at five TopMetal2 taps on the outer edges, none near the
notch: the bottom at W/6, W/2 and 5W/6, the left at H/4 and 3H/4. Every tap is
a 15 x 15 um pin that touches its edge. A left tap lies on the rail's
TopMetal2 strap nearest the tap point, which runs out to the left edge. On the
bottom edge the two rails' taps stand side by side, VSS 20 um left and VDD
20 um right of the tap point, each on a TopMetal2 stub of its own rail from
the edge up onto its lowest strap (VSS at y = 10, VDD at y = 40). The VSS strap
at y = 10 is cut for 25 um where the VDD stub crosses it, 5 um clear on each
side, so each tap can be reached from below the block without crossing the
other rail. ``flow/sorgue_iqe/power_sources.toml`` holds the tap centres as the
sign-off's ``power.sources``, and ``make check-taps-top`` compares it with the
list that the floorplan writes.

.. list-table:: Tap centres in micrometres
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

Partition views
---------------

The top level reads the partition by the abstract and the three timing views
that the partition's flow writes from its routed layout, one corner a view in
a session of its own, exactly as they are handed off. The partition's clock
pins carry the latency of its own trees (about 1.0 ns on ``core_clk`` and
0.45 ns on ``sample_clk`` at the slow corner), which the top level's trees
balance against. The two reset pins reach only the partition's reset
synchronizers, so their checks are written as recovery and removal, and their
values come from a second model of the same session on ideal clocks without
uncertainty: the whole path from the pin to the synchronizers with the
synchronizer's recovery time, as the reset bound reads it (Sorgue-IQE
specification, section Clocks, resets and modes). A model on the built tree
takes the partition's clock latency off those checks, and read the paths of
release 1.0 0.43 to 0.47 ns short.

The block's reset bound, 5.0 ns, is read by the top level's constraints
through those views. The top level's own part, 3.0 ns to a partition's reset
pin, is held in the flow by a bound on each pin of 3.0 ns plus the check that
the pin has in the view at that stage, and judged on the final layout by flat
timing.

The partition also writes a view of each corner for scan shift, from its shift
constraints and under a library name of its own (``iqe_channel_shift_slow``,
for example), with the reset pins' checks made the same way. In shift the
resets pass the synchronizers, so those checks hold the path to every flop.
The top level does not read these views. In shift it times each partition by
its functional view, which gives a reset pin only its path to the
synchronizers, so flat timing judges the shift reset bound of 10.0 ns and
also compares the shift views with its own reading.

``make flat-timing-top`` times the routed top level flat, one corner a
session: both levels' routed netlists, the top level's extracted parasitics
and the partition's for each of its four instances, and the top level's
constraints in both modes. It also reports the slowest edge at any register
clock pin of either level.
