top-04: the top level on the partition's own views, and its statistics wires
===========================================================================

The top level was placed again on the partition's own abstract and timing
views, first from its placed layout and then from its routed one. The
partition is 1157.76 x 873.18 um, so the outline became 3755.52 x 1947.96
um, with the region at its 650.40 um floor. Setup met at placement, but
global routing at the 30% margin overflowed by 9,442 tracks, most of it in
the channel between channels 0 and 1 and in the band above channels 1 and 2:

::

    chan 0|1 (x1177-1227,y<963)              Vertical   edges   557 overflow   3941
    band above ch1/2 (y913-963,x>1227)       Horizontal edges   512 overflow   3760

.. image:: top-04-statistics-wires.png

Cause
-----

Channels 0 and 1 both bring their statistics ports into that channel, 270
wires where Metal2 and Metal4 hold 208 tracks, and about 145 at the margin.
Thinning the channel's cells cannot help, because the wires alone are too
many. TopMetal1 over the partitions is free between their straps, but a wire
can only reach it outside a partition, since every other layer is blocked
over it and TopMetal1 runs up and down alone. In the band, channel 2's bus
met the placer's cells at the inner corner, with both stages of its reply
pipeline spread along the band.

Fix
---

The floorplan now places the register at the partition end of every
statistics wire. Channel 1's stand in the bottom band under the region, so
its wires run down the lower half of the channel, and from each register
one straight TopMetal1 wire rises over channel 1 to its pipeline partner, or
a buffer, at the same x above it. Channel 0's registers stand beside those
partners, so its wires take the upper half of the channel. The channel holds
no cells and no top-level strap. Channel 2's registers stand above its
channel and their partners at the inner corner. Each step was read at
global routing before the next:

.. list-table::
   :header-rows: 1

   * - step
     - overflow (tracks)
     - of which channel 0-1
   * - partition views, floorplan as before
     - 9,442
     - 3,941
   * - channel 1's registers in a 50.4 um bottom band
     - 12,765
     - 6,767
   * - their partners above channel 1
     - 10,299
     - 5,941
   * - no cells or top strap in the channel, repair kept off the wires
     - 9,978
     - 5,578
   * - channel 0's registers placed, its wires kept from repair too
     - 3,846
     - 853
   * - shared test pins away from the channel
     - 3,386
     - 659
   * - top straps beside the partition's own
     - 3,252
     - 754
   * - final, channel 2 placed, scan enable and test mode trees
     - 2,702
     - 474

Two attempts were taken back. Keeping cells out of the band right of the
region sent channel 2's pipeline into the bottom band (6,306 tracks), and a
column of its registers in the channel between channels 1 and 2 blocked
that channel (7,126). Removing the channel's rows instead of blocking them
halved what global routing counted there.

Placement with the channels' wires held from repair first missed setup by
0.89 ns: timing-driven placement strung 60 buffers onto the reset tree's
branch to channel 2's registers. The reset, scan enable and test mode trees
are now built once in global placement, under the fanout limit of 8, and
kept. Setup at placement is +0.536 ns (ideal clocks), against +0.551 ns
before.

Not checked at placement: the remaining overflow, 1,302 tracks of it in the
band above channels 1 and 2, which detailed routing then cleared (top-05).
