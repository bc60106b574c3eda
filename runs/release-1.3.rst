release-1.3: Sorgue-IQE release 1.3, clock distribution and shift-mode views
=============================================================================

Release 1.3 replaces the top level's core clock tree, which the tree builder
made over the whole L, by a planned distribution, brings the channel's tree to
its aim, and hands off the partition's timing views for scan shift. It changes
no RTL, testbench, case or limit. The register spread at the slow corner on the
final extraction falls from 0.764 to 0.164 ns at the top level (aim 0.20 ns)
and from 0.263 to 0.117 ns in a channel (aim 0.15 ns), and the clock spread
report now fails ``make signoff`` above either aim. It rests on run signoff-05,
``make signoff`` from a clean checkout of 905388c, and on ``signoff run
--release`` at both levels on its databases (section Release runs).
**Both levels are signed off**: SIGNOFF PASS in run signoff-05 (19 of 19
steps) and in both release runs, with ``signoff/pending`` empty. Two of the
release's own aims are missed and stay open (section What missed or stayed open): the block's
power over the peak window is 81.74 mW against the 81.18 mW that release 1.2
plus 2 % allows, and the top level's global routes overflow by 2,799 at the
route stage against an aim of 1,402.

The plan was written into the specification (section Clock trees) and the
top-level floorplan (section Clock distribution) and read before it was built
(design review, rows C1 to C12). Its second reading built each case on run
signoff-04's databases and changed the plan in two places: the cause of the
late registers, and how the trunk's long nets are estimated before routing.

What was late, and why
----------------------

At the top level release 1.2's tree stood at 0.236 ns on placement estimates
and came out at 0.764 ns. Most of its late registers were free ones: 115 of
the 129 registers later than 2.5 ns, among them the bottom band's 58 at 2.74 to
2.80 ns against a mean of 2.31 ns. The tree builder fed the bottom band from a
buffer in the band above channel 1, and that net was routed round channel 1
through the channel between channels 0 and 1, where it took 0.77 ns for a
stage that placement had estimated at 0.31 ns.

In the channel the accumulator memory's read gate hung on a net from above the
memory stack that was routed 1,868 um round its end (that group 0.16 ns late),
17 drive-16 buffers behind gates were resized to drive 8 after the tree had
been balanced (which made the statistics port and the multiplier datapath
early), and the gated trees' upper nets were routed without the clock's wiring
rule.

What was done
-------------

* Top level: a trunk from the ``core_clk`` pin along the channel between
  channels 0 and 3 to a centre four rows up the channel beside the region, with
  a tap for each group of sinks on its own side of the partitions (region,
  bottom band, channel 2's port), a feed to each partition pin, and buffer
  padding at each branch's head to a common arrival that the partitions' views
  set (floorplan, section Clock distribution). The tree builder builds only the
  leaf trees below the taps, with each gate a sink whose subtree it balances,
  and holds each to 0.08 ns of skew.
* The sample clock has a tap for each partition's sample registers and a feed
  of its own from the pin: left to itself the tree builder had clustered
  channel 0's registers with channel 3's, 900 um apart, which put a leaf
  0.4 ns late in a trial.
* From the tree stage on, clock nets are estimated at the kit's cut
  resistance and the trunk's long nets on Metal5 and TopMetal1, which the router
  keeps them on (specification, section Clock trees).
* The memories' clock pins hang on leaves that reach registers only. The old
  rule counted a clock gate as a register, and in a trial put the tap memory's
  clock on a leaf that feeds gates, 0.74 ns early.
* Channel 2's port registers spread over 350 um of their band instead of 250.
* The channel's tree: drive-8 roots behind gates, the wiring rule on every
  clock net above the leaves, the multipliers' operand gate at the open end of
  the memory stack, and a balance of the built tree by drives and by moving
  leaves, never across a memory (specification, section Clock trees).
* Shift views of the partition at three corners, under library names of their
  own, in ``make handoff``, and flat timing's reset comparison in shift on them
  (integration guide, sections Resets and Hand-off views).

.. figure:: signoff-05-trunk.png

   The clock distribution of run signoff-05: the nets of both clocks' trunks,
   feeds and taps on Metal5 (red) and TopMetal1 (blue) over the outline and
   the partitions, drawn from the final DEF by
   ``flow/sorgue_iqe/picture_trunk.py``. The router kept 11.1 mm of these
   wires on those two layers and 30 um on others.

Trials before the clean checkout
--------------------------------

Each trunk was judged at the tree stage and at global routing before any
detailed route, in the integration build at 8 threads. The figures are the top
level's register spread at the slow corner and the route-stage overflow.

.. list-table::
   :header-rows: 1

   * - trial (commit)
     - change
     - tree stage, global routing, final spread (ns)
     - overflow
     - verdict
   * - 1 (working copy, then 0737fd7)
     - trunk with one tap a group, then with a tap for the gates and one for
       the free registers of each group, padding on the estimates
     - branches within 0.08 ns; not routed to the end
     - 10,655
     - dropped: the first route stage did not converge (about 800 markers a
       round) and was stopped, because the tree builder's legalization had
       thrown reset buffers around channel 2's port to the bottom band (7.7 ns
       of recovery path); with the split taps, neighbours on different taps
       took 1,132 hold cells after the tree (100 in release 1.2)
   * - 2 (af37024)
     - single taps, channel 2's port registers over 350 um, repeater on
       channel 2's feed, planned sample clock, trim
     - 0.114, 0.196, 0.177
     - 4,708
     - spread met; carried on
   * - 3 (18f703c)
     - the channel's balanced tree joined
     - 0.131, 0.193, 0.203
     - 2,553
     - top spread 3 ps over its aim; carried on
   * - 4 (137c273)
     - leaf trees held to 0.08 ns of skew; memory pins on register leaves,
       after the tree stage of this trial had hung the tap memory's clock pin
       on a leaf that feeds gates, 0.74 ns early
     - 0.101, 0.184, 0.164
     - 2,799
     - taken to the clean checkout
   * - 5 (b42200f)
     - channel 1's 13 input registers moved to the band above
     - 0.134, 0.262, not routed
     - 3,794
     - worse here, though it had taken an earlier commit from 4,708 to
       2,649; taken back (905388c)

After the clean checkout three changes aimed at the top level's clock power
were tried on the tree stage: leaf trees of drive 4 and 8 alone (the tree
builder had made 472 of the leaf trees' 607 buffers drive 16), which gave a
final spread of 0.270 ns and 697 hold cells, and leaf trees at 0.12 ns of skew
or with a drive-8 root, which left 450 and 454 drive-16 buffers. None was
kept. The drive-16 buffers turned out not to be where the power went (section
What missed or stayed open).

Before and after
----------------

Figures of run signoff-05 against run signoff-04 (release 1.2), slow corner
unless a row says otherwise. Spreads come from the project's clock spread
report and the flow's own readings, latencies from the sign-off's clock check.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-04)
     - release 1.3 (signoff-05)
   * - top level's register spread: tree stage, final
     - 0.236, 0.764 ns
     - 0.101, 0.164 ns (0.184 at global routing)
   * - channel's register spread: tree stage, final
     - 0.262, 0.263 ns
     - 0.069, 0.117 ns
   * - register spread, typical and fast corners, top and channel
     - 0.632 and 0.529, 0.214 and 0.172 ns
     - 0.105 and 0.095, 0.085 and 0.095 ns
   * - top level's hold cells: placement, tree, route stage, ECO before and
       after recovery
     - 276, 376, 381, 1,181, 686
     - 277, 1,232, 1,232, 1,338, 572
   * - channel's hold cells, the same stages
     - 388, 502, 642, 813, 486
     - 411, 524, 648, 1,010, 571
   * - clock tree cells, top level and channel
     - 659 and 360
     - 663 leaf-tree buffers and 38 trunk cells and pads, and 362
   * - clock power of the top level's own cells (instance list: trees,
       trunk, pads, gates)
     - 3.26 mW
     - 4.05 mW, of which trunk 0.58 and pads 0.14
   * - clock power of a channel (the same)
     - 2.27 mW
     - 2.46 mW
   * - block power over the peak window
     - 79.59 mW (17.14 a channel, 11.01 the top level's own)
     - 81.74 mW (17.54 a channel, 11.59 the top level's own)
   * - setup, sign-off: top level, channel
     - +0.546, +0.501 ns
     - +0.510, +0.468 ns
   * - hold, sign-off, fast corner: top level, channel
     - +0.068, +0.099 ns
     - +0.119, +0.099 ns
   * - flat timing across both levels: setup, hold
     - +0.252, +0.092 ns
     - +0.256, +0.094 ns
   * - global routing overflow at the top level's route stage
     - 6,352
     - 2,799
   * - ``core_clk`` late less ``sample_clk`` early at the partition pins,
       channels 0 to 3
     - 0.223, 0.262, 0.340, 0.122 ns
     - 0.158, 0.153, 0.144, 0.111 ns
   * - port registers' mean latency, ``core_clk``, slow, typical, fast
     - 2.075, 1.335, 0.912 ns, at most 0.241 ns from the mean
     - 1.951, 1.261, 0.870 ns, at most 0.066 ns from the mean
   * - port registers' mean latency, ``sample_clk``
     - 1.193, 0.744, 0.495 ns
     - 1.321, 0.836, 0.572 ns
   * - static drop at peak, top level VDD and VSS; channel
     - 0.370, 0.482 %; 0.076, 0.098 %
     - 0.444, 0.460 %; 0.084, 0.092 %
   * - worst supply current density at 1.25 times peak, top level, channel
     - 33.4, 22.4 %
     - 49.4, 24.0 %
   * - reset release: flat slack, top level's part of 3.0 ns
     - +1.482 ns, 2.340 ns
     - +1.288 ns, 2.289 ns
   * - placed cells, top level and channel (final DEFs)
     - 25,538 and 17,136
     - 24,386 and 17,392
   * - mutants, all and control: top level, channel
     - 86.7 and 85 %, 86.7 and 80 %
     - 86.7 and 85 %, 86.7 and 80 %
   * - DRC, router markers, LVS
     - 0, 0, clean
     - 0, 0, clean

The trunk made the core clock 0.12 ns earlier at the port registers and the
sample clock 0.13 ns later, since each sample group now has its own feed and
padding. Hold repair after the tree padded the reply pipelines' first
registers of links 0, 2 and 3, whose paths from the partitions' statistics
ports read tight at the fast corner on estimates; the ECO took all of those
back on the final extraction, and 572 cells remain, 114 fewer than in release
1.2. The channel keeps 85 more, mostly at its memories' write pins, because
every memory clock now sits on a register leaf. The top level's worst current
density rose to 49.4 % on the Metal1 supply pin of a cell beside the drive-16
trunk cells at the east end of the band beneath the region, under the 70 %
allowed. The top level's wire length fell from 2.588 to 2.378 m.

What missed or stayed open
--------------------------

* **Block power, 81.74 mW against 81.18 mW.** The aim was release 1.2's
  79.59 mW plus 2 %. The planned trunk costs 0.72 mW at the top level (19
  trunk cells of drive 16 and 8 that drive 11.1 mm of trunk wire of both
  clocks, and 19 pads), and the channel's balanced tree 0.19 mW of clock and
  about 0.2 mW of repair and hold cells a channel, 1.57 mW for four. The
  trials above on the top level's leaf trees did not reduce it. A trial of the
  channel's tree without its balance pass gave 0.142 ns of spread and, on the
  flow's own estimate, about 0.06 mW less clock power a channel, which would
  not have closed the gap either. No further attempt was made. The sign-off's
  own power check passes.
* **Route-stage overflow, 2,799 against 1,402.** Three changes were tried:
  channel 2's port registers over 350 um (6,352 to 4,708 on the commit of that
  time), channel 1's input registers moved to the band above (4,708 to 2,649
  on that commit, 2,799 to 3,794 on the final one, taken back), and the scan
  enable's and resets' drivers of channel 2's port built among its registers
  (no gain, 3,345 against 2,649). What remains is the channel between channels
  0 and 1, which the statistics wires of channels 0 and 1 fill, channel 2's
  register slot, where the wires from the pins and the bus pass each other,
  and TopMetal1 over channel 1, of which global routing counts one of a
  gcell's two tracks as taken. Detailed routing closes with no marker at both
  levels.
* The tree stage's estimates still read the bottom band's and channel 2's
  port groups about 0.05 ns early against the final extraction, which is most
  of the top level's remaining spread.

Release runs
------------

``signoff run --release`` ran at both levels on run signoff-05's databases,
from a clone of commit 8044e7b, which adds run signoff-05's record
(``runs/signoff.csv``) and beside which the locked limits lie::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iqe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 773 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sorgue_iqe: 31 passed; not applicable: frozen, rebuilt, faults

``signoff/pending`` was empty. ``make handoff`` then collected 13 files of the
channel, its three shift views among them, and 10 of the top level, with the
signed-off streams as they were (the top level's GDS has md5
48a6e8e76791bf72bc6dce3d3f6df89a). The kit's antenna deck, made stricter as in
release 1.2 so that a diode does not count for a driver that only a higher
metal joins, ran by hand on that GDS in 559 s and found no violation of rules
Ant.a to Ant.i. Two of these figures differ from run signoff-04's record by more
than the record check's 2 %: the block's power (81.736 against 79.589 mW,
+2.7 %) and the top level's wire length (2.378 against 2.588 m, -8.1 %). No
release run was made against that record; ``runs/signoff.csv`` holds run
signoff-05's figures.
