top-12: closure of both levels with margin, partition limits and spares
======================================================================

Both levels were rebuilt in the working tree from synthesis to their ECO
databases (commits 1a325da to 13ca6ce, 12 threads), after the changes below.
Each change answers a failing figure of run top-10 or top-11, or one that the
rebuild itself showed. The flat figures are those of the project's flat timing
script (``make flat-timing-top``), the level figures those of each level's ECO
report on its own extraction.

Partition outputs over their capacitance limit
----------------------------------------------

Run top-10 left five statistics outputs of the channels driving 0.321 to
0.354 pF against the 0.300 pF limit of their ``sg13g2_buf_1`` port buffers,
with the top level's repair buffers legalized some 400 um away, since the
channels between the partitions hold no rows. The channel's constraints had
loaded every output with 0.040 pF. The top level's routed wires to the
statistics reader reach 0.29 pF (mean 0.17 pF), so the statistics and status
outputs now carry 0.30 pF and the scan outputs 0.20 pF. The channel's repair
sizes their port buffers for it (``sg13g2_buf_4``). The timing views now give
each output the limit that its driver has left once the partition's own wire
and pins are counted (138 outputs a view), and the top level's repair and
sign-off read it. The top level's ECO found 4 drivers over a limit, all
repaired, and the flat reading of both levels finds no slew, capacitance or
fanout violation at either corner.

Timing views and the channel's ECO
----------------------------------

The views are written right from the channel's ECO database with the reset
pins' checks named recovery and removal (4 a view), and the top level reads
exactly the files that are handed off. The relabelled copies and their script
are gone. The channel's ECO stage (``flow/iqe_channel/eco.tcl``) repairs
limits, setup to 0.25 ns, and hold to 0.08 ns in every scene, on the report
stage's extraction: 279 cells new, resized or moved, 0 router markers, 0
antenna violations.

Thin setup at the top and the hold cells on it
----------------------------------------------

The two ``sg13g2_dlygate4sd3_1`` on ``u_tap_tx.tap_data[2]`` were put in by
hold repair at global routing, which padded to 0.10 ns on the global routes.
Once extracted, the short path into that register (``u_tap_tx.skid_data[2]``)
had +0.26 ns of hold at the fast corner without them. Its two ends are clocked
behind two clock gates of the tap link, ``u_skid_gate`` and ``u_port_gate``,
which the tree builder balances only coarsely: 0.747 and 0.932 ns at the fast
corner, 185 ps apart. Hold repair at global routing now pads only the ends that
miss, and the ECO gives hold its margin on the extracted layout: it repairs
setup to 0.25 ns, takes back hold cells from paths under 0.30 ns of setup where
hold keeps 0.08 ns without them, and repairs hold to 0.08 ns with a setup guard
of 0.30 ns. The tap link's worst path then had no hold cell left to take back.
The tree itself was not changed: three trees built with skew limits of 0.10,
0.15 and 0.30 ns all spread the top level's registers by 420 to 449 ps.

Routing
-------

The first rebuild stopped with 344 shorts on TopMetal1 over channel 1 (global
routing overflow 7,470 tracks). Two variants, without the new output loads and
without spares, failed too (775 and 2,164 markers, in the band above channel
2), so neither change alone was the cause. In all three, the router's first
detailed pass did not close where four statistics wires of one column climb
over channel 1 beside the region's TopMetal1 straps, and reported that it did
not close. Taking the wires off the marked nets alone and routing them again,
global routes first, cleared 578 markers in two rounds. The route stage and
both ECO stages now do so, up to three rounds. The final top level routed with
0 markers in its first pass.

Port skew and the last limits
-----------------------------

A whole top-level sign-off of the build at commit de9ce9b failed one item of
its clock check::

    fail port_skew/func/slow_1p08V_125C/core_clk: 0.54292 ns (at most 0.5),
      u_tap_tx.tap_valid$_DFF_PP0_/CLK at 2.62, mean 2.077; 1 of 131 port registers over

``tap_valid`` hangs alone on a leaf buffer behind ``clkbuf_8_41__f_core_clk``,
whose routed load gave its output a 0.32 ns edge against the tree's 0.20 ns
aim, so the leaf buffer after it took 0.33 ns. The top level's ECO now sizes
up every clock buffer whose output edge is slower than that aim (three, one of
them this one), which brings ``tap_valid`` to 0.136 ns after the mean of the
port registers by the flow's reading.

Flat timing then found one capacitance violation, a buffer that the ECO's setup
repair had put on the scan output path driving 0.306 pF against 0.300 pF. The
ECO now repairs slew and capacitance after its timing repairs, with a 10 %
margin and with test mode and scan enable free of their case analysis, since
under it the repair had merged a test net's loads onto one buffer (fanout 11).

Shift-mode hold across the partition's clocks
---------------------------------------------

Flat timing then found -0.033 ns of hold in scan shift at the fast corner from
``u_capture.grid_index`` to ``u_frame_seq.frame_grid`` in channel 2. In shift
both clocks come from the tester, and the top level's two trees bring
``core_clk`` to channel 2's pin 0.38 to 0.42 ns after ``sample_clk`` at the
slow corner (0.10 to 0.20 ns at the other channels), which the partition alone
does not see. The channel's shift constraints now hold paths from
``sample_clk`` to ``core_clk`` to a 0.50 ns hold uncertainty.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run top-10 (commit 9ed66fc)
     - this run (commit 13ca6ce)
   * - top level, extracted setup, slow corner (ns)
     - +0.013
     - +0.364
   * - top level, extracted hold, fast corner (ns)
     - +0.045
     - +0.116
   * - flat setup between registers, slow corner (ns)
     - +0.013
     - +0.364
   * - flat hold between registers, fast corner, func and shift (ns)
     - +0.029, +0.005
     - +0.085, +0.085
   * - flat slew, capacitance and fanout violations
     - not checked
     - 0
   * - channel, extracted setup and hold (ns)
     - +0.727, +0.029 (routed)
     - +0.697, +0.085
   * - hold cells, channel and top level
     - 617, 773
     - 815, 1,488
   * - placed cells, channel and top level, spares included
     - 17,486, 24,207
     - 17,929, 24,717
   * - router markers, top level
     - 0
     - 0

The channel's whole sign-off on this build gave SIGNOFF PASS (setup +0.996 ns,
hold +0.105 ns, 20.5 mW); the top level's was left to the run from a clean
checkout (run signoff-01). Flat timing reads paths between registers and
memories; a path from a port counts from the mean clock arrival of every
register in both levels there, which differs from each level's own mean, so
port paths are reported apart and judged by each level's sign-off. The worst of
them, from ``sample_rst_n`` to channel 2's reset synchronizers, reads -0.050 ns
flat against the top level's 5.0 ns reset bound, while the top level, through
the partition's view, reads its worst reset path at +0.406 ns (core_rst_n to
channel 2). The view gives
the reset pin a recovery check against the partition's clock, and the bound
ignores clock latency, so the view may read the partition's share of that path
short. This was not resolved.

Not done: the top level's hold cells nearly doubled, mostly at global routing
in scan shift between registers on gated and free branches of the tree; the
tree was not rebalanced.
