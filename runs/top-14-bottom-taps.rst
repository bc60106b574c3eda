top-14: bottom supply taps on the edge, and the lower arm fed from them
======================================================================

In release 1.0 the bottom VSS taps lay on the strap at y = 10 and the VDD
taps on the strap at y = 40, 32.5 um inside the bottom edge behind the
full-width VSS strap, so a chip's grid on TopMetal2 could not reach them. The
bottom taps also carried little: the top level's TopMetal1 in the bottom band
joined only the two bottom straps, and pdngen stopped the top level's straps
over the partitions at their first TopMetal2 crossing inside the partition.
Tap currents below are summed by ``scripts/power/tap_currents.py`` from the
sign-off's branch currents at the edge of each tap pin, at peak power. The
runs were made in the working tree at commits 31a4c0f to e30e6d1.

Trials
------

A. Taps at the edge only (previous session's trial, the same tap layout as
   now). Its top-level drop of 0.41 % was read by a sign-off run that had no
   run of the partition to take the partition's power from, so it counted the
   top level's 18.4 mW alone. It is not a figure of the grid and is not used.

B. Taps at the edge, and each of the 72 top-level TopMetal1 straps over
   channels 0 to 2 run down across the bottom band onto the lowest TopMetal2
   strap of its net, with the cut array of its other crossings. The bottom
   taps then took 12.7 to 16.6 % each, but the left tap at 3H/4 took 35.7 %
   (VDD) and 36.7 % (VSS). Summed across the region's edges, the region drew
   13.3 mA from its left (channel 3 and that tap) and 1.15 mA (VDD) and
   0.41 mA (VSS) from below. Over channels 1 and 2 the top-level straps also
   stopped at the last crossing inside the partition, at y = 887.5 (VDD) and
   917.5 (VSS), so the band above them joined the region to the lower arm only
   through TopMetal2 and the right margin.

C. As B, and each of those straps also run up into the band above onto the
   highest full TopMetal2 strap of its net that starts below the upper arm
   (55 straps). The first route stopped with 480 markers, all TopVia2 cut
   shorts and cut spacing on VSS at y = 963 to 977 over channel 0, where
   channel 3's own straps on the same lines already had cut arrays at that
   crossing. The crossing is now left to the array that is there, and the
   layout routed with 0 markers.

.. list-table:: Tap currents at peak, mA and share of the rail
   :header-rows: 1

   * - tap
     - VDD, release 1.0
     - VDD, trial C
     - VSS, release 1.0
     - VSS, trial C
   * - bottom, W/6
     - 0.26 (0.3 %)
     - 15.73 (17.8 %)
     - 0.27 (0.3 %)
     - 12.44 (14.1 %)
   * - bottom, W/2
     - 0.37 (0.4 %)
     - 15.49 (17.6 %)
     - 0.36 (0.4 %)
     - 14.48 (16.4 %)
   * - bottom, 5W/6
     - 7.58 (9.1 %)
     - 15.88 (18.0 %)
     - 6.90 (8.2 %)
     - 13.29 (15.1 %)
   * - left, H/4
     - 42.82 (51.2 %)
     - 16.06 (18.2 %)
     - 44.46 (53.1 %)
     - 23.56 (26.7 %)
   * - left, 3H/4
     - 32.63 (39.0 %)
     - 25.00 (28.4 %)
     - 31.67 (37.9 %)
     - 24.35 (27.6 %)
   * - total
     - 83.66
     - 88.16
     - 83.66
     - 88.12

The rail current rose with the rebuilt channel's power (21.76 mW against
20.52 mW). In trial C the top level's worst static drop at peak fell from
0.634 % to 0.52 % (VDD) and from 0.804 % to 0.56 % (VSS). The worst current
density at 1.25 times peak is 32.3 % on Metal1 (a cell pin), 13.8 % on
TopMetal1, 13.0 % on TopMetal2 and 11.0 % on TopVia2, against 33.4, 27.9, 23.2
and 20.2 % in release 1.0. The TopMetal2 spacing check reads the same closest
wide lines as before, 7.085 um apart.

Region fill and hold cells
--------------------------

Trial A's final layout filled the region's rows to 62.0 %, against the
placement density of 62 %, which the floorplan check had held the final
layout to. On run signoff-01's own databases the region went from 58.6 % at
placement to 61.6 % after the ECO: the clock tree added 1.98 points, repair
after the tree 0.27, hold cells 0.64, antenna diodes 0.05 and the ECO 0.04.
The floorplan check now holds the placed layout to the placement density and
the final layout to 3 points more (Sorgue-IQE floorplan, section Region
fill). Trial C placed the region at 59.8 % and ended at 62.2 %.

The top level's 1,488 hold cells of run signoff-01 were traced one by one on
the ECO's extraction: 266 were added at placement on the memories' write pins,
145 after the tree, 840 at global routing and 237 by the ECO. Of those from
global routing, 477 sit on paths from partition outputs into the top level's
link registers (367 of them from channel 1 into ``u_link1``, behind its reply
pipe's clock gate), 129 on paths from input ports and 197 between the top
level's registers. Scan-input paths account for 105. On the final extraction,
688 of the 840 paths keep 0.08 ns of hold or more without their cells, which
was estimated by taking the cells' delay off the path, not by timing the path
again. The cells were not taken out: the ECO takes back only cells on paths
under 0.30 ns of setup, and found none. Trial C has 1,473.

Not checked
-----------

DRC, LVS and the rest of the sign-off were not run on the trials. Run
signoff-02 runs them from a clean checkout.
