top-06: ECO for scan enable, the partitions' control pins and a lost port buffer
================================================================================

The first sign-off of the routed top level failed, among other items, on
the slew of scan enable, on a port without a buffer and on the places of the
partitions in the GDS. Scan enable reached the four partitions at about 4 ns
of slew at the slow corner, in both modes, against a limit of 2.507 ns:

::

    Pin                                        Limit        Slew       Slack
    ------------------------------------------------------------------------
    u_channel2/scan_en                      2.507100    4.050323   -1.543223 (VIOLATED)
    u_channel1/scan_en                      2.507100    4.024755   -1.517655 (VIOLATED)
    _15972_/A                               2.507400    4.009243   -1.501843 (VIOLATED)
    u_channel3/scan_en                      2.507100    4.000944   -1.493844 (VIOLATED)
    u_channel0/scan_en                      2.507100    3.989055   -1.481955 (VIOLATED)
    input285/X                              2.507400    3.985709   -1.478309 (VIOLATED)

The input ``scan_in[68]`` met its chain's first flop with no buffer between,
and the GDS placed the two mirrored partitions a partition's width left of
their places in the layout. The stream merge now takes its LEFs by absolute
paths, so the GDS only had to be built again.

Cause
-----

One ``sg13g2_buf_1`` after the scan enable port buffer drove all four
partition pins and the gate into the top level's own scan enable tree, over
4,348 um of wire and 0.647 pF. Global placement builds the trees of scan
enable and test mode with their case analysis lifted, and from then on every
net of the reset and scan enable trees is held against repair. Case analysis
holds both ports constant in each mode, and the timer checks no limit on a
constant net, so the extracted report and the ECO found nothing. With the
case analysis lifted, the routed layout showed the same slew, and five
buffers of the scan enable tree over their 0.3 pF capacitance limit. A scan
input buffer over the same limit had been found before and was given a buffer
of its own. The ECO now sizes it instead.

The buffer of ``scan_in[68]`` was put in by hand at global placement, after
the chains were stitched. Setup repair after the clock tree removed it, which
it may do with any buffer put in by hand. The other chains kept theirs or got
a repair buffer in its place.

Fix
---

The ECO now reads the parasitics of the report stage and checks slew,
capacitance and fanout with the case analysis of test mode and scan enable
lifted, as the sign-off sees those nets. It then makes these edits:

- A ``sg13g2_buf_2`` beside each partition's scan enable pin, which takes the
  pin and its diode onto a short net of their own.
- The drivers over a limit are sized, or buffered where the driver is fixed
  or not a buffer, so that the load stays under half of the capacitance limit.
  The scan enable port buffer, fixed by the floorplan, is followed by a
  ``sg13g2_buf_8``, and six ``sg13g2_buf_1`` become ``sg13g2_buf_4``.
- The driver of any partition scan enable, test mode or reset pin above half
  of its slew limit is sized the same way. This took the inverter on the
  core reset of channels 0 and 1 from drive 1 to 2.
- Every input port whose loads hold no buffer gets a ``sg13g2_buf_4`` at its
  pin, with the port's diode moved beside it, which gave ``scan_in[68]`` its
  buffer again.

Every other cell stays locked while the new and resized cells are legalized,
and the nets of the changed cells are routed again, with up to three rounds
of antenna repair. The fix stays in the ECO, so that the placement and routing
that the sign-off judged for its other items stay as they were.

::

    eco: u_channel0/core_rst_n at 1.649 ns of slew, over 50% of its limit
    eco: 8 drivers over a slew or capacitance limit, test mode and scan enable free
    eco: u_channel1/scan_en buffered by scan_enable_buffer_18216, 1 diode
    eco: input285/X buffered by eco_buffer_08219 (sg13g2_buf_8) for 0.647 pF
    eco: load_slew1744 sized from sg13g2_buf_1 to sg13g2_buf_4 for 0.387 pF
    eco: rebuffer3781 sized from sg13g2_inv_1 to sg13g2_inv_2 for 0.264 pF
    eco: port scan_in[68] buffered by port_buffer_08220, 1 loads
    eco: 14 cells changed, 22 nets routed again
    eco: 0 router markers, 0 antenna violations
    eco: 0 lines of limit violations, test mode and scan enable free

The buffer of channel 1 found no free site nearer than 57 um from its pin,
because the bottom band under channel 1 holds its statistics registers.

Results
-------

Slews are at the slow corner, extracted, and the same in both modes. The
figures after the ECO come from the ECO's own reports and agree with a second
session that read the saved layout and its parasitics afresh.

.. list-table::
   :header-rows: 1

   * - item
     - routed
     - after the ECO
   * - scan enable at the partition pins (ns)
     - 4.03 to 4.04
     - 0.090 to 0.102
   * - scan enable trunk, worst pin (ns)
     - 4.04
     - 0.556
   * - scan enable trunk driver, load / limit (pF)
     - 0.647 / 0.30
     - 0.607 / 2.40
   * - scan enable trunk fanout, diodes counted
     - 9 of 8
     - 5 of 8
   * - core reset at channels 0 and 1 (ns)
     - 1.649
     - 0.941
   * - test mode at the partition pins (ns)
     - 0.244 to 0.639
     - unchanged
   * - sample reset at the partition pins (ns)
     - 0.303 to 0.616
     - unchanged
   * - ``scan_in[68]`` port buffer
     - none
     - ``sg13g2_buf_4``, 0.536 ns at the flop
   * - limit violations, test mode and scan enable free
     - 10 slew, 2 fanout, 7 capacitance
     - 0
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - setup, functional mode (ns)
     - +0.330
     - +0.331
   * - setup, scan shift (ns)
     - +3.758
     - +3.752
   * - hold, worst scene (ns)
     - +0.057
     - +0.057
   * - flat timing, hold in scan shift at the fast corner (ns)
     - +0.007
     - +0.007
   * - design area (um2)
     - 4,572,837
     - 4,572,942

The worst pins of every scene after the ECO are the memories' address pins
for slew (0.297 of 0.595 ns at the slow corner), channel 1's statistics
outputs for capacitance (0.295 of 0.300 pF, unchanged by the ECO) and gates
at their fanout limit of 8.

The ECO was first run on a copy of the routed stages and then in the build
itself, where the ECO's DEF came out the same and the GDS differs only in the
date in its header. The new GDS places the mirrored partitions at their DEF
outlines, channel 1 from 1227.36 to 2385.12 um and channel 2 from 2435.04 to
3592.80 um, where the old one had them from 69.60 and from 1277.28 um.

Not checked
-----------

The sign-off was not run again on the new layout, so its electrical, LVS
and DRC items are not confirmed here. Its DRC had also failed metal spacing
and well rules, nearly all of them over channel 0 and in the channels on
either side of channel 1, where the misplaced partition streams overlapped
channel 0 and the top level's wires. Those should go with the new GDS, but
only a new run can tell. Its crossing check and its run table are open
items of their own, which this ECO does not touch. The statistics outputs of
channel 1 keep 5 fF under their capacitance limit, as before.
