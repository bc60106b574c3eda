power-02: clock trees, cut resistance and hold cells on release 1.1's RTL
=========================================================================

Before the RTL changed, the flow's part of the power recovery was tried on
release 1.1's RTL and placements: the trees' leaf span, the cut resistance that
each stage uses, a clock gate's first buffer and the ECO's take-back of hold
cells. The runs were made in scratch folders from commits 97051a9 to 3990abb
with 4 threads each. Tree power at the tree stage is the timer's figure at the
slow corner with its default activity, which ranks trees but is not the
sign-off's figure.

Leaf span
---------

The channel's tree had 453 leaf buffers for about 1,700 core clock pins, 3.8
registers a leaf, although the tree stage reported that leaves drive up to 8
pins. The leaves' span was bounded to 50 um, and 8 registers at the channel's
register density span about that much, so most clusters were split.

.. list-table:: Channel tree stage, release 1.1 placement
   :header-rows: 1

   * - leaf span, settings
     - buffers (leaves)
     - tree power (mW)
     - skew (ps)
     - hold cells after the tree
   * - 50 um (release 1.1)
     - 545 (453)
     - 3.79
     - 94
     - 542
   * - 100 um
     - 319 (263)
     - 2.90
     - 76
     - 530
   * - 150 um
     - 300 (241)
     - 2.98
     - 113
     - 563
   * - 200 um
     - 299 (234)
     - 3.20
     - 89
     - 542
   * - 100 um, buffers of drive 4 and 8 only
     - 338 (264)
     - 2.87
     - 108, latency 0.4 ns longer
     - 539
   * - 100 um, skew limit 0.10 ns
     - 360 (263)
     - 3.52
     - 92
     - 512

At the top level 100 um took the tree from 846 to 509 buffers and its power at
the tree stage from 5.42 to 4.27 mW. A span of 100 um is used at both levels.

The top level's register spread
-------------------------------

Release 1.1's top-level registers arrived within 0.155 ns of each other at the
tree stage (on placement estimates) and within 0.411 ns on the final
extraction. The latest registers are the statistics pipelines' stages behind
their clock gates. Two causes were found on the final layout of the first
trial below, whose tree is built the same way. Nets of the tree
span the die: ``clknet_4_0__f_core_clk``, one buffer of drive 8 at (1775,
1060), reaches five buffers from the bottom edge (y = 32) to the upper arm
(y = 1544), routed over the partitions as 3,291 um of wire and 0.47 pF, with a
0.37 ns edge; its leaf ``clknet_leaf_3_core_clk`` runs 2,599 um to a buffer at
the bottom edge and three link gates. The gates hang on leaf nets, and the
subtree behind each adds 0.9 ns, so a gated group ends 0.3 to 0.4 ns after the
mean.

.. list-table:: Top level on release 1.1's RTL, slow corner, final extraction
   :header-rows: 1

   * - trial
     - register spread (ns)
     - setup (ns)
     - hold (ns)
     - hold cells
   * - release 1.1 (run signoff-02)
     - 0.411
     - +0.417 (sign-off)
     - +0.138 (sign-off)
     - 1,736
   * - 100 um leaves, kit's cut resistance in every stage, gates buffered, hold cells taken back after the ECO's repair
     - 0.395
     - +0.033
     - +0.075
     - 504
   * - as before, the platform's cut resistance before routing
     - 0.422
     - +0.350
     - +0.093
     - 563
   * - tree repair after global routing
     - stopped: the repaired tree left an overflow of 2,084 and the router did not converge
     -
     -
     -
   * - buffers at most 300 um apart
     - 0.663, latency 1 ns longer
     - +0.259
     - +0.066
     - 562

With the kit's cut resistance in the estimates, the global routes read the late
branches later still (hold -1.30 ns before repair, against -0.49 in release
1.1), and hold repair turned a buffer on the reset's trunk into a 0.64 ns delay
cell to meet the removal checks of the late link registers, which left +0.033
ns of recovery for the rest. The top level therefore keeps the platform's values
before routing and the kit's for the extraction and the ECO. In the channel the
kit's values gave +0.425 ns of setup and a spread of 0.229 ns, against +0.266
ns and 0.294 ns on the platform's, and the channel keeps them.

A buffer put behind every gate that drove anything but one tree buffer made
those gated groups 0.18 ns later; a gate now gets its own buffer only where it
drives register pins, and a drive-16 buffer behind a gate becomes one of drive
8.

The spread is not brought to the 0.20 ns aim by any of these trials. What would
is a trunk planned for the L: buffers in the channels between the partitions
and along the bottom band, with the link registers and the gated groups hung
on short nets. It is not built in release 1.2.

Hold cells
----------

The ECO took back hold cells before its own hold repair at first: in the
channel 332 of 903 went, and the repair put 290 back in the same places, 861
in the end as before. Taken back after the repair, with 0.10 ns kept at every
scene, the channel ended with 589 (hold +0.093 ns after extraction) and the top
level with 504 to 563 of the 1,736 of release 1.1.
