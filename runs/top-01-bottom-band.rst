top-01: the bottom band and the sample registers
================================================

The first placements of the top level used the real top-level RTL with a
stand-in solver and partition views estimated from a floorplan of the
partition's size and pin sides. Setup met at the slow corner (+0.47 ns), but
global routing at a 30% margin overflowed by 4,173 tracks, most of it at the
lower right corner of channel 0 and along the bottom band:

::

    violation type: Horizontal congestion
      srcs: net:rx_i[10] net:rx_i[11] ... net:scan_out[48] ... net:u_link0.rx_i\[2\] ...
      comment: capacity:22 usage:47 congestion:25
      bbox = (1303.2000, 0.0000) - (1310.4000, 7.2000) on Layer -

The sample registers of channels 0 and 1 sat in the channel between them, and
those of channel 3 near the region. The 20 um bottom band had lost its rows:
the grid removed them because no VDD strap of TopMetal2 crossed the band, so its
TopMetal1 stubs had nothing to join on that net. Channel 3's sample and scan
wires ran along the band and up the channel between channels 0 and 1 instead of
over channel 0.

The bottom band became 40 um, which fits a VDD and a VSS strap of TopMetal2
over it and nine rows. Each sample register is now placed in the rows next to
the partition pin that it drives, and channel 3's sample and scan pins sit on
every other TopMetal1 track left free over channel 0. The top's TopMetal1 pairs
now continue the partitions' gaps over the channels and bands, so those tracks
run free from edge to edge.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - rows in the bottom band
     - 1 piece in each channel
     - 9 across the width
   * - sample registers beside their partition pin
     - 0 of 132
     - 132
   * - overflow at a 30% margin (tracks)
     - 4,173
     - 2,552
   * - slow-corner setup WNS (ns, estimate)
     - +0.47
     - +0.34

Outline height grew from 1879.08 to 1919.40 um. The stand-in solver, the
estimated partition views and the congestion reading before any routing are
what this run leaves unchecked.
