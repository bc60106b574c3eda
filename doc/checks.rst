Sorgue-IQE own checks
=====================

The sign-off command judges the testbench, equivalence, timing, the layout and
the rule decks, but it does not look for unknown outputs after reset, trace the
scan chains or judge the current in the supply grid. The project checks those
with scripts of its own, together with the spacing of wide TopMetal2 lines,
which it measures on every layout from placement on, long before the rule decks
see a GDS. Each script prints its progress, ends with a line ``NAME PASS`` or
``NAME FAIL`` and exits non-zero on a failure. A missing input, a line that it
cannot read or a crash is a failure.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - reads
     - script
   * - reset from an unknown state
     - ``check-reset-x``
     - the RTL
     - ``scripts/reset_x/run.sh``
   * - scan shift
     - ``check-scan-top``, ``check-scan-channel``, ``check-scan-flat``
     - each level's netlist of global placement and its chain report
     - ``scripts/scan_shift/run.sh``
   * - supply current density
     - ``check-current-top``, ``check-current-channel``
     - the currents of a whole sign-off run and the DEF that it judged
     - ``scripts/power/current_density.py``
   * - supply tap currents
     - ``check-taps-current-top``
     - the currents of the top level's whole sign-off run and the DEF that it
       judged
     - ``scripts/power/tap_currents.py``
   * - reset paths, flat and through the views
     - ``flat-timing-top``
     - both levels' routed netlists and parasitics, and the partition's
       functional and shift views
     - ``flow/sorgue_iqe/flat_timing.tcl``, ``flow/sorgue_iqe/reset_views.tcl``
   * - TopMetal2 spacing
     - ``check-tm2-top``
     - the top level's placed DEF, or a GDS
     - ``scripts/power/tm2_spacing.py``
   * - top-level floorplan
     - ``check-floorplan-top``
     - the top level's placed DEF, its chain report and the flow's settings
     - ``scripts/check_floorplan_top.tcl``
   * - rectangle floorplan
     - ``check-floorplan-rect``
     - the rectangle's placed DEF, its chain report, limits and the flow's
       settings
     - ``scripts/check_floorplan_rect.tcl``
   * - channel floorplan and chains
     - ``check-floorplan-channel``
     - the channel's DEF of global placement and the flow's settings
     - ``scripts/check_floorplan.tcl``
   * - partition abstract
     - ``check-abstract-channel``
     - the channel's abstract and its DEF after the ECO
     - ``scripts/check_abstract.py``
   * - sequential equivalence against the frozen RTL
     - ``equiv-seq``
     - the RTL and its version at the freeze
     - ``scripts/equiv_seq/run.sh``
   * - equivalence of revision 2 with revision 1
     - ``equiv-rev2``
     - the RTL and its copy patched to revision 2
     - ``scripts/equiv_rev2/run.sh``
   * - activity over the peak window, and the duty of added clock gates
     - ``power-activity``
     - the RTL in the testbench's workload run
     - ``scripts/power/activity_run.sh``, ``scripts/power/activity.py``
   * - clock arrival at each level's registers
     - ``clock-spread``
     - each level's database and parasitics after the ECO, one corner a session
     - ``scripts/clock_spread.tcl``

You run each check with its make target. A target builds only the flow stage
that its check reads, so ``make check-scan-top`` may first run the top level's
flow through global placement. The current density check builds nothing,
because it reads a sign-off run. To run the checks on the final layout, see
`Final layout`_.

``make test-own-checks`` runs the scripts on small drawn cases, each of which
must pass or fail as stated:

* the spacing and current density scripts on the cases built into them;
* the current density script on ``tests/cases/current_density``: a grid that
  passes, the same grid overloaded, a grid with a VSS net but currents for VDD
  alone, and a current folder that does not exist;
* the channel floorplan script on ``tests/cases/floorplan_channel``, a routed
  layout with fill cells, a spare flop, one chain through an inverter pair and
  one chain broken by a single inverter. The script must fail, and every line
  of ``expected.txt`` must appear in its output.
* revision 2's patch step (``eco/rev2/test_apply.sh``) on its own RTL patch
  with the first hunk moved three lines down and with one line of context
  changed, both of which it must refuse without leaving copies, and on the
  project's two patches, which must apply;
* the equivalence of revision 2 with revision 1 on two bad copies of revision
  2 (``make equiv-rev2-demo``), each of which must fail.

``make terms-rev2``, which runs before revision 2's edit, proves the four
terms of revision 1's netlist that the cell list reuses (specification,
section Revisions) by SAT on their cones, and in the same run must see two
wrong expressions fail: an ID select that ignores ``req_addr[1]`` and a
``link_waiting`` with ``tap_ready`` inverted.

The simulations run in the four-state simulator through
``tools/simulate.sh``, which ``tools/README.rst`` describes.

Reset from an unknown state
---------------------------

The bench ``reset_x_tb`` runs the RTL of ``sorgue_iqe`` with the kit's SRAM
models and the clock gate model of the testbench. Every flop, latch and memory
word starts at X. Both clocks run at their functional periods, and every input
is driven to a defined value from the start. After four sample periods both
resets are asserted together and held for their minimum length, 4 periods of
``sample_clk`` (Sorgue-IQE specification, section Clocks, resets and modes),
and released together.

From the first core clock edge after the assertion to the end of the run, the
bench samples the outputs in the middle of every core cycle. ``reg_ack``,
``tap_valid``, ``tap_first`` and ``tap_last`` must never be X, ``reg_rdata``
must be known whenever ``reg_ack`` is high, and ``tap_data`` whenever
``tap_valid`` is high. To give those outputs something to carry, the bench
reads every register outside the windows and every tap register right after the
release, starts random 12-bit samples on all four channels, sets n to 2 and
waits for a packet from each channel. It then reads the registers again, four
estimates and one statistics pair of each channel. The estimates are read only
after the solver has served the channel, because the interface leaves them
undefined before that. A run in which no acknowledge or tap word was seen fails.

You can leave one reset out with ``+skip_reset=core`` or
``+skip_reset=sample`` (``RESET_X_OPTIONS`` in make) to see the check fail.

Scan shift
----------

The script simulates a level's netlist in shift mode:
``test_mode`` and ``scan_en`` high, both resets held high, both clocks in phase
from one 25 MHz tester clock and every functional input at 0. It shifts a
33-bit pattern into every chain at once: 0011 four times, then a single one
between eight zeros on each side. Each scan input changes in the low phase of
the clock, and each scan output is sampled there too. After the pattern the
inputs are driven to X, so that a chain that is too short shows X where the
pattern is due. A chain passes when its scan output gives the whole pattern
after exactly the number of shifts that the chain report states. The walking
one makes any other delay differ, and the X start of the flops makes a longer
chain show X.

The netlist is the one of global placement, or the routed netlist after the
ECO in the final run. The antenna diodes, hold cells, clock buffers and spare
cells of a routed netlist simulate with the kit's models like any other cell.
The spare cells have their inputs tied and stand on no chain, so they cannot
change a chain. Fill and decap cells are not in the netlist.

The script takes the expected lengths from the chain report that the stitch
writes at global placement, which no later stage changes.
A line that names the chain's ports (``chain N ports scan_in[K] scan_out[K]
length L ...``) gives the bit directly. In an older report without ports,
chain N uses bit ``chain_first_bit + N`` of the level's scan settings. Every
chain from 0 to ``chain_count - 1`` must be there exactly once, and lockup
lines are read and skipped.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - chains
     - model of the other level
   * - ``top``
     - ``build/sorgue_iqe/global/sorgue_iqe.v``, or ``eco/sorgue_iqe.v``
     - the top level's own 8, on bits 64 to 71
     - the channel's RTL, whose scan outputs are tied low
   * - ``channel``
     - ``build/iqe_channel/global/iqe_channel.v``, or ``eco/iqe_channel.v``
     - 16, on bits 0 to 15
     - none
   * - ``flat``
     - both netlists
     - all 72: channel c's chain k on bit 16c + k, then the top level's 8
     - none

The cells are the kit's Verilog models, run without their specify blocks. In a
copy of the models under ``build/ownchecks``, every flop and latch output gets
a delay of 100 ps, because with zero delays a flop behind a deeper clock path
(a clock gate now, a clock tree later) can take the new value of the flop
before it and drop a bit. The SRAMs use the kit's models.

Supply current density
----------------------

The limits are the ``DCCURRENTDENSITY AVERAGE`` values of the kit's technology
LEF, read as mA per um of width on a metal layer and mA per cut on a via layer.
The sign-off's IR check writes, for each supply net, ``ir/NET.current.csv``
with one row per resistor of its grid model: the layer and position in um of
both nodes, and the current in A. Its power is the workload's power over the
peak window, so every current is multiplied by 1.25, the specification's
margin on peak power. A wire or via fails when it carries 70 % of its limit or
more.

The script reads the DEF that the sign-off run judged, with the same LEFs, and
collects the metal of each supply net:

.. list-table::
   :header-rows: 1

   * - conductor
     - shapes
   * - special wire
     - stripes, rings, followpins and fill of ``SPECIALNETS``
   * - routed wire
     - regular wires of the net in ``NETS``, with their patches
   * - special via, routed via
     - the via arrays of both kinds, with their metal on both layers
   * - block pin
     - the net's ports
   * - cell pin, macro pin
     - every supply pin shape of every cell and macro on the net, taken from
       its LEF and moved by the instance's placement and orientation

The width of a shape is its narrower side, which is the drawn width of a wire
and the LEF width of a pin shape.

A row between two nodes of one layer is a segment. The analysis merges
overlapping shapes of a net (a rail and the fingers of the cells above and
below it, for example) and places its nodes on the edges of the merged
rectangles, so a segment may run on a slant and cross several shapes. At each
point of the segment the widest shape there counts, and the segment takes the
narrowest of those along its length. Its limit is that width times the layer's
value. Where a rail's current runs through a cell's finger in the model, the
segment therefore takes the finger's width, which is on the safe side.

A row between two layers is a via. The analysis often places one of its nodes
off the via, at a node of the rail, stripe or macro pin that leads to it. The
row is given to the nearest via between those layers whose origin both nodes
reach in a straight line on their own layer's metal. Rows that fall in one
via array add up, because a wide array can be modelled as several resistors,
and the array's limit is its cut count times the cut layer's value.

A row that lies on no shape or reaches no via of its net, or that cannot be
read, fails the check. So do a missing current folder, a folder without
current files and a supply net of the DEF that has no current file. The
script's own drawn rows (``--self-test``) cover a mirrored cell, overlapping
fingers of abutting cells, a routed wire and via, and rows that must stay
unmatched. The report counts the conductors read and the kind
that set each row's limit, and lists the worst item of each layer and every
item over the limit.

You run it with ``make check-current-channel`` or ``make check-current-top``
after the level's whole sign-off run. The currents are read from
``build/signoff/LEVEL/ir``, and the DEF is the one that the level's sign-off
file names under ``[files] def``, which is the layout after the ECO.
``CURRENT_CHANNEL_IR`` and ``CURRENT_TOP_IR`` name another folder of current
files, and ``CURRENT_CHANNEL_DEF`` and ``CURRENT_TOP_DEF`` another DEF. The
target builds nothing, so a missing DEF or folder fails it. When the current
files are older than the DEF, the report says so, because they may then come
from an earlier layout and match few of its shapes.

Supply tap currents
-------------------

The script sums, for each supply pin of the top level's DEF, the current of
every row of ``ir/NET.current.csv`` that has one node inside the pin's box and
one outside it, which is the current that the tap feeds into the grid. A tap
whose box touches the bottom edge is a bottom tap. Each bottom tap must carry at
least 10 % of its rail and no tap more than 35 %, the project's own aim for the
grid (Sorgue-IQE power grid, section Supply taps). A missing file, a row that
it cannot read, a net without pins and a pin that no row leaves fail the
check. It writes its table to ``build/own_checks/tap_currents.txt``. It failed
on the layout of release 1.0, whose bottom taps lay inside the edge and whose
left taps at H/4 carried 51 % and 53 % of their rails.

Reset paths
-----------

The top level times each partition by its timing views, and the views check
the release of a reset at the partition's reset pins with the whole path from
the pin to the partition's synchronizers behind it. ``make flat-timing-top``
runs at the slow, typical and fast corners. It first reads every reset check
that a reset port reaches through the functional views, one corner a session
(``flow/sorgue_iqe/reset_views.tcl``), and then, in the flat session,
reads the same checks flat: a check of the top level by its own pin, a
partition's by the worst path through its reset pin. In both modes every
release must meet the block's bound (5.0 ns, and 10.0 ns in shift), the top
level's part up to a partition's first cell must stay within 3.0 ns, and the
partition's part from there, with the check's recovery time, within 2.0 ns
(7.0 ns in shift). In the functional mode the ten worst checks must read
within 20 ps of the views. The table goes to
``build/sorgue_iqe/flat/resets_CORNER.txt``. The check failed on the layouts
and views of release 1.0, where the views read the eight partition paths 0.43
to 0.47 ns short and the top level's part to channel 2 took 3.551 ns.

The same target checks the partition's shift views, which the partition hands
off but the top level's sign-off does not read. A second session reads the
top level with the shift constraints and each partition by its shift view,
and writes the check at each partition reset pin
(``resets_hier_shift_CORNER.txt``). The top level's own flops are left out,
because both readings time them through the same cells. Every one of the
eight partition pins must read within 20 ps of flat timing in shift. On run
signoff-04's databases they agree within 14 ps at the slow corner, 7 ps at the
typical corner and 2 ps at the fast corner, and on run signoff-05's within
16 ps at the slow corner.

The shift comparison was seen to fail on the functional view, which gives a
reset pin only its path to the synchronizers. You can repeat that at the slow
corner, into a folder of its own:

.. code-block:: sh

   make build/sorgue_iqe/flat_demo/summary_slow.txt TOP_FLAT=build/sorgue_iqe/flat_demo \
     TOP_PARTITION_SHIFT_SLOW=build/iqe_channel/views/iqe_channel_slow.lib

Every partition pin then differs by more than the 20 ps, and the target
fails with ``flat: misses in slow reset parts or agreement``:

.. list-table:: Slack of the release in shift at the slow corner (ns), run signoff-04's databases
   :header-rows: 1

   * - check
     - flat
     - shift view
     - functional view
     - functional view's miss
   * - ``core_rst_n`` to ``u_channel2/core_rst_n``
     - 4.072
     - 4.058
     - 6.468
     - -2.396
   * - ``core_rst_n`` to ``u_channel0/core_rst_n``
     - 4.247
     - 4.234
     - 6.643
     - -2.396
   * - ``sample_rst_n`` to ``u_channel3/sample_rst_n``
     - 7.201
     - 7.193
     - 8.103
     - -0.901

The other five pins miss by the same amounts, because the four instances
share one netlist and one extraction.

TopMetal2 spacing
-----------------

The kit recommends (rule TM2.bR) that TopMetal2 lines be at least 5 um apart
where one of them is wider than 5 um and they run side by side for more than
50 um, in power straps and rings too. The script merges every TopMetal2 shape of the layout, including
straps, rings, vias, pins and the macros' pins and obstructions, and finds the
parts wider than 5 um as those that survive an opening by half that width.
For each pair of facing edges less than 5 um apart (between two shapes, or
across a notch of one), it takes the stretch over which they face each other
and the part of it where either edge bounds a wide part. A violation is a
stretch of that kind longer than 50 um. The script also reports the closest
pair to which the rule applies, within 20 um.

It reads a DEF with the LEFs of the level, or a GDS by layers 134/0 and 134/2
when you give ``TM2_TOP_GDS=FILE``. Fill is not read. ``make check-tm2-top``
reads the placed DEF (``TM2_TOP_DEF``), and the final run reads the DEF after
the ECO.

Top-level floorplan
-------------------

The script holds the top level's placed DEF and the flow's settings to the
floorplan of the Sorgue-IQE specification (section Floorplan) and of the
Sorgue-IQE top-level floorplan. It reads the DEF with the level's LEFs, the
top level's setup, floorplan, power grid, placement and scan scripts, the
chain report that the stitch writes at global placement, and
``flow/sorgue_iqe/power_sources.toml``. Each item prints PASS or FAIL with its
figures, and the last line is ``FLOORPLAN-TOP PASS`` or ``FLOORPLAN-TOP
FAIL``. A file that cannot be read, a line that is not understood, a setting
or an instance that is missing, and an item that cannot be evaluated all fail.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - read
     - every line of the DEF, the chain report and the tap list is understood,
       every instance and pin is placed and every master is in a LEF
   * - outline
     - the DIEAREA is the bounding box less its upper-right quadrant (a
       rectangle passes only with a placement blockage over that quadrant),
       and no row or instance lies in the notch
   * - partitions
     - ``u_channel0`` to ``u_channel2`` stand in one row on the bottom band,
       left to right, ``u_channel3`` at the left edge of the upper arm above
       them, fixed, in R0, MY, MY and R0
   * - gaps
     - each channel between neighbouring partitions is at most 50 um wide,
       and so is the floorplan's ``gap``
   * - region
     - the region, from the right edge of channel 3 plus the channel between
       channels 0 and 1 up to the notch, is at least 650 um wide
   * - memories
     - ``u_est_mem`` and ``u_tap_mem`` are fixed inside the region and the
       core, on the manufacturing grid, overlap no block, stand in the
       orientation that the floorplan script gives them, and face rows of the
       region with their pin edge, within the depth of ``memory_band``
   * - pins
     - ``rx_*``, ``sample_clk``, ``sample_rst_n``, ``scan_*`` and
       ``test_mode`` touch the bottom edge, ``reg_*``, ``core_clk`` and
       ``core_rst_n`` the left edge, and ``tap_*`` one of the notch's inner
       edges. Any other signal pin fails.
   * - utilization
     - the standard cells whose centre lies in the region fill from 50% of
       its rows up to the placement density (``place_density``) on the placed
       layout, and up to 3 points more on the final layout (``--layout
       final``)
   * - keep-outs
     - no row or standard cell comes within the floorplan's ``halo`` of a
       partition or memory, and no row is shorter than the row cut's
       ``-row_min_width``
   * - layers
     - the flow routes signals up to TopMetal1, the grid has TopMetal2, no
       signal pin or wire lies above TopMetal1, and only supply nets use
       TopMetal2
   * - scan
     - the report has 8 chains, chain N on bit 64 + N of ``scan_in`` and
       ``scan_out``, within one flop of the mean and none over 400, and each
       chain traced in the DEF has the reported length
   * - taps
     - each rail has five TopMetal2 pins on shapes of its own: on the bottom
       edge within 25 um of W/6, W/2 and 5W/6 and touching it, on the left
       edge near H/4 and 3H/4 (within half a pitch), and the list gives the
       same centres within 0.01 um

Fill and decap cells are left out of the utilization, and the item counts
them. The region's fill has no bound in the floorplan's derivation. The upper
bound on the placed layout is the placement density, at which the region was
sized for its own cells, and a fill under 50% means that much of the region's
logic was placed outside it. On the final layout the bound is 3 points higher,
for the clock tree, repair, hold cells and diodes that the later stages add in
place (Sorgue-IQE floorplan, section Region fill). The trace follows buffers, delay cells and inverter pairs that
repair added to a chain. An element reached through an odd number of inverters
breaks it.

You run the check with ``make check-floorplan-top``, which first builds the
top level through placement, or on the DEF after the ECO with ``make
check-floorplan-top-final``. ``FLOORPLAN_TOP_DEF`` and
``FLOORPLAN_TOP_CHAINS`` name another DEF and chain report, and
``FLOORPLAN_TOP_OPTIONS="--perturb ITEM"`` changes the input as read so that
the item must fail (outline, partitions, gaps, region, memories, pins,
utilization, keepout, layers, scan, chains, taps). ``scan`` reports chain 0
with 401 flops, and ``chains`` cuts chain 0 from its scan input in the DEF.

Rectangle floorplan
-------------------

The rectangle derivative ``sorgue_iqe_rect`` has its own floorplan check,
since the top level's check holds the layout to the L. The script reads the
rectangle's DEF with the top level's LEFs, the rectangle's setup, floorplan,
power grid, placement and scan scripts (with the released top level's files
that they source), the chain report of the stitch, the committed tap list
``flow/sorgue_iqe_rect/power_sources.toml`` and the limits
``signoff/sorgue_iqe_rect.limits.toml``. The column and the arm are derived
again from the partition's and the memory's LEF sizes, the partition's
TopMetal1 straps and the floorplan's margins, in the same way as the floorplan
script derives them. Each item prints PASS or FAIL with its figures, the last
line is ``FLOORPLAN-RECT PASS`` or ``FLOORPLAN-RECT FAIL``, and an item that
cannot be evaluated fails.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - read
     - every line of the DEF, the chain report and the tap list is understood,
       every instance and pin is placed and every master is in a LEF
   * - outline
     - the DIEAREA is a rectangle of the derived width and height, with an
       area no larger than the limits' ``die_area_um2``
   * - partitions
     - ``u_channel0`` and ``u_channel1`` stand on the bottom band, in R0 and
       MY, ``u_channel3`` and ``u_channel2`` above them in R0 and MY, the
       column between the left and right pairs and the arm between the lower
       and upper pairs have their derived sizes, the outer margins are the
       floorplan's ``edge``, no partitions overlap, and every ``stat_*``,
       ``sts_*`` and ``cfg_*`` pin lies on the edge that faces the column
   * - pins
     - ``rx_*``, ``sample_clk``, ``sample_rst_n``, ``scan_*`` and
       ``test_mode`` touch the bottom edge, ``core_clk``, ``core_rst_n`` and
       ``reg_*`` the left edge and ``tap_*`` the right edge within the arm, and
       no signal pin touches the top edge. Any other signal pin fails.
   * - taps
     - each rail has five TopMetal2 pins on shapes of its own: on the bottom
       edge within the grid's ``tap_offset`` of W/6, W/2 and 5W/6, on the left
       edge on the rail's strap nearest H/4 and 3H/4, none on the top or right
       edge, and the tap list gives the same centres within 0.01 um
   * - memories
     - both memories are fixed in R0 inside the die and inside the arm, a
       ``halo`` from the partitions and ``edge`` from the sides, and overlap no
       block or standard cell, and neither lies under the span of the
       ``rx_*`` pins of a partition above it
   * - registers
     - every register that drives a ``reg_rdata``, ``reg_ack`` or ``tap_*``
       port, through buffers and delay cells, stands within the floorplan's
       ``edge_depth`` and 20 um of its edge (left for the register port,
       right for the tap link), and each memory has 48 read registers, all in
       the rows under it, within its length and 20 um
   * - utilization
     - the standard cells fill the rows outside the partitions and memories
       between the share of the chain report's scan flops and the placement
       density, 5 points more on the final layout
   * - layers
     - the flow routes signals up to the limits' ``top_layer``, the grid has
       ``top_supply_layer``, no signal pin, wire or via reaches it, and only
       supply nets use it
   * - scan
     - the report has 8 chains, chain N on bit 64 + N of ``scan_in`` and
       ``scan_out``, within one flop of the mean and none over 400, and each
       chain traced in the DEF has the reported length

The rows of the rectangle are sized by its outline, which keeps the L's area,
and not by its logic, so the fill has no lower bound in the density. The least
fill is what the scan flops alone take: the chain report's count at the
smallest scan flop's area. A lower fill means that cells are missing from the
DEF or that rows are counted that the floorplan cut. The upper bound is the
placement density, which global placement holds on average. The later stages
add or resize cells in place, 3.2 points of the rows in the rectangle's first
pass, so the final layout may hold 5 points more. Fill and decap cells are
left out, and the item counts them.

The checks build nothing. You run ``make check-floorplan-rect`` on the placed
DEF (``RECT_FLOORPLAN_DEF``) after ``make place-rect``, and ``make
check-floorplan-rect-final`` on the DEF after the ECO (``RECT_FINAL_DEF``). A
missing file fails with a line that names it. ``FLOORPLAN_RECT_OPTIONS="--perturb
CHANGE"`` changes the input as read. ``make check-floorplan-rect-changed``
runs every change on the final DEF and passes only when each makes its own
item fail. It writes each result to
``build/sorgue_iqe_rect/own_checks/floorplan_changed.txt``.

.. list-table::
   :header-rows: 1

   * - change
     - what is changed
     - item that fails
   * - ``pin-top``
     - ``tap_data[0]`` is moved onto the top edge
     - pins
   * - ``pin-bottom``
     - ``reg_ack`` is moved onto the bottom edge
     - pins
   * - ``tap-along``
     - a bottom VSS tap is moved 200 um along the edge
     - taps
   * - ``tap-right``
     - the upper left VDD tap is moved onto the right edge
     - taps
   * - ``orientation``
     - ``u_channel1`` is placed R0
     - partitions
   * - ``outline``
     - the die is one site wider
     - outline
   * - ``memory``
     - ``u_est_mem`` is moved under the sample pins of ``u_channel3``
     - memories
   * - ``registers``
     - the register behind ``tap_data[0]`` is moved to the column's centre
     - registers
   * - ``utilization``
     - two rows in three are taken out
     - utilization
   * - ``layers``
     - a signal net is given a TopMetal2 wire
     - layers
   * - ``scan``
     - chain 0 is reported with 401 flops
     - scan

Channel floorplan and chains
----------------------------

The script holds the channel's DEF to the channel's floorplan and scan
settings. It reads the DEF with the channel's LEFs, and the setup, floorplan
and scan scripts of ``flow/iqe_channel``. Each item prints pass or FAIL with
its figures, and the last line counts the failed items.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - utilization
     - cells and macros fill 50% to 60% of the core, and the floorplan is
       sized at 52%. Fill and decap cells are left out and counted.
   * - keep-outs
     - no cell lies within a macro's halo (``halo_x``, ``halo_y``)
   * - pin-sides
     - ``rx_*``, ``sample_clk``, ``sample_rst_n``, ``scan_*`` and
       ``test_mode`` lie on the bottom edge, and ``core_clk``,
       ``core_rst_n``, ``cfg_*``, ``sts_*`` and ``stat_*`` on the upper half
       of the right edge. Any other signal pin fails.
   * - macros
     - the four memories stand fixed from the bottom edge up in the order and
       orientations that the script lists, the lowest ``margin_y`` above the
       edge
   * - layers
     - the flow routes signals no higher than Metal5, no signal pin lies above
       Metal5, supply pins lie on TopMetal1 alone and no supply wire lies above
       it
   * - chain-count
     - each of the 16 chains runs from its ``scan_in`` bit to its ``scan_out``
       bit
   * - chain-cover
     - every scan flop is on a chain. Spare flops (``spare_*``) off the chains
       are counted apart and named on a line of their own.
   * - chain-balance
     - every chain is within one flop of the mean
   * - chain-length
     - no chain is longer than 400 flops
   * - lockups
     - a lockup latch stands wherever a chain passes from one clock domain to
       the other
   * - sync-ends
     - no chain ends on a synchronizer's first stage

The trace follows buffers, delay cells and inverter pairs from one element to
the next, as the top-level check does. An element reached through an odd
number of inverters breaks the chain. ``make check-floorplan-channel`` reads
the DEF of global placement, ``CHECK_FLOORPLAN_DEF`` names another, and ``make
check-floorplan-channel-final`` reads the DEF after the ECO.
``CHECK_FLOORPLAN_OPTIONS="--perturb ITEM"`` changes the input as read so that
an item must fail (utilization, keepout, pins, orientation, layers, chains,
balance, length, lockup, synchronizer).

Partition abstract
------------------

The script checks that the top level cannot touch the channel's own wiring
through its abstract. It reads the channel's DEF and its abstract LEF, and
finds the windows that the abstract's obstructions leave open on Metal1 to
Metal5. Every Metal1 to Metal5 shape of the channel (wires, vias, special
wires and the cells' pins and obstructions) must lie under an obstruction or
in a window that holds pins of its own net alone. The report lists the first
shapes that lie open to other nets, and the last line is ``ABSTRACT PASS`` or
``ABSTRACT FAIL``.

``make check-abstract-channel`` builds the abstract and compares it with the
DEF after the ECO, from which it is written. ``ABSTRACT_LEF`` and
``ABSTRACT_DEF`` name another abstract and DEF.

Sequential equivalence against the frozen RTL
---------------------------------------------

The RTL was frozen at commit 481d2a8. A module that changes after it, for
example to put registers behind a clock gate, must still give the same value
at every output in every cycle from reset. The sign-off's equivalence check
cannot show that, because it compares a netlist with the RTL it was built
from. This check proves each changed module against its own frozen version.

You list the changed modules in ``scripts/equiv_seq/modules.txt`` and run
``make equiv-seq``. For each line the script writes the frozen sources with
``git show 481d2a8:PATH`` into ``build/equiv_seq/NAME/old``, elaborates both
versions from the four file lists of the RTL, flattens them and joins them in
a miter in which both versions share every input. One assertion compares
every output of the two versions. Each module ends with one line, such as::

   equiv-seq: stat_port PROVED in 2 s, induction at depth 1

The verdict is PROVED, FAILED or UNDECIDED. A proof that runs out of its
budget, a module that cannot be elaborated or modelled and a boxed module that
is not covered (see `Parent modules`_) are UNDECIDED. Before a FAILED line the
script names the outputs that differ, and it writes a counterexample (see
`Provers`_). The last lines count the verdicts and end with ``EQUIV-SEQ PASS``
or ``EQUIV-SEQ FAIL``, and the target fails unless every listed module is
PROVED. The module lines are also written to ``build/equiv_seq/summary.txt``.
An empty list passes with a line that says that nothing was proved.
``EQUIV_SEQ_OPTIONS`` passes options to the script: ``--list FILE`` for
another list, ``--new DIR`` for a folder whose ``rtl`` takes the place of the
working RTL, and ``--out DIR``.

A line of the list holds the module's name and any of these options:

.. list-table::
   :header-rows: 1

   * - option
     - effect
   * - ``name=RUN``
     - names the run's folder and report line, so that one module can be
       proved twice with other parameters
   * - ``box=MODULE``
     - keeps every instance of ``MODULE`` as a box; repeat it for each module
   * - ``param=NAME=VALUE``
     - sets a parameter of the module, as a parent sets it
   * - ``clock=PORT``, ``reset=PORT``
     - names a clock or an active-low reset, where the names do not end in
       ``clk`` and ``rst_n``
   * - ``hold=PORT=VALUE``
     - holds an input at a value in every step, in both versions
   * - ``budget=SECONDS``
     - sets the time for the proof, 600 s by default

Model
~~~~~

Both versions run on one global step, in which a flop takes the data of the
step before its clock rises and a latch follows its data while its enable is
on (Yosys ``clk2fflogic``). A clock is an input like any other, so the proof
covers every period, phase and duty cycle of every clock, and of two clocks
together. The clock gate cell ``sg13g2_slgcp_1`` is modelled in
``scripts/equiv_seq/sg13g2_slgcp_1.sv`` as a latch that follows ``GATE | SCE``
while ``CLK`` is low, and ``GCLK`` as ``CLK`` AND the latch. A gated flop
therefore sees an edge exactly when the enable was high in the step before the
clock rose. A gate whose enable misses a load, or opens at the wrong edge,
shows a difference, and so does a plain AND gate whose enable changes after
the edge.

The proof rests on these assumptions:

* In the first step every clock is low and every reset is asserted. After
  that each reset may assert or release in any step.
* Every other input is free in every step and the same in both versions. An
  input that only the working version has (a ``test_enable``) is free too.
  Because ``test_enable`` opens the gate in any cycle, a register that loses
  its own load condition fails the check. The exceptions are ``reg_if``,
  ``stat_client`` and ``sorgue_iqe``, listed with ``hold=`` so that the test
  enable (``test_mode`` and ``scan_en`` at the top level) stays low. Their
  frozen versions had registers that their gates alone held, which loaded at
  every edge while the test enable was high; release 1.2 gave them their load
  conditions. With the test enable free, ``reg_if`` fails, as it must (CONTROL
  and THRESHOLD differ from step 2 on), and so does ``stat_client``. The
  testbench's run gates_open covers these modules with the test enable high.
* Every flop and latch starts at a free value, and cells of the same name in
  both versions start at the same value. The registers must therefore keep
  their names. The resets, asserted in the first step, then set every flop
  that has one.
* A reset that releases in the step of a clock edge still holds its flop in
  that step. Both versions share this behaviour of the model.
* A memory macro changes its read data only at a clock edge with its memory
  and read enables high, as the kit's model does, to a free value that both
  versions share. Its BIST multiplexer is modelled as well. Every other pin of
  the macro is compared like an output.

The proof says nothing about timing. The setup of a gate's enable, the delay of
the gate and the clock tree are left to the flow, which times every enable.
Glitches are outside the model too, since it holds the cell's function alone.
The model is two-valued, so the check cannot show an X that reaches an output.
The netlists are checked against the new RTL by the sign-off.

Parent modules
~~~~~~~~~~~~~~

A parent whose change only wires ``test_enable`` to its children is proved
with those children as boxes (``box=``). A boxed instance's outputs become
inputs that both versions share, and its inputs are compared like outputs in
every step. A pin that only the working child has (its ``test_enable``) is
left out. Since each boxed child is proved on its own to give the same outputs
for the same inputs, the parent's proof and the children's together cover the
whole parent. The script therefore accepts a box only if its module is listed
too or its source file is unchanged since the freeze, and gives UNDECIDED
otherwise. A child that its parents use with other parameters must be listed
once for each set (``name=`` and ``param=``). Memory macros are always
modelled as described above, whether or not their wrapper is boxed.

Box every changed child of a parent. A line for the channel, for example,
names each changed unit and memory wrapper with ``box=``, and the unchanged
units are then proved inside it. With its changed units flattened inside it
instead, the channel finds no answer in 600 s, while the units take seconds
each on their own.

Provers
~~~~~~~

The miter goes to ABC's ``dprove`` as an and-inverter graph. It runs a
short bounded check, then induction that merges the flops that it
shows equal in both versions, and then property-directed reachability (pdr)
on what is left. The proof is unbounded, and the report line gives the
induction depth or the frame of pdr's invariant. A module without flops is
compared combinationally. When the versions differ, SymbiYosys runs pdr on the
same miter and replays the counterexample with z3 into
``build/equiv_seq/NAME/trace/engine_0/trace.vcd``. ``counterexample.txt``
beside the miter lists the one-bit inputs step by step and the first step at
which each output differs. The search for the counterexample gets the budget
again, and if pdr proves the versions equal instead, the verdict is UNDECIDED.
No step uses Yices.

A gated register holds the same value as its frozen version in every cycle,
so induction can match the two one to one, and a unit proves in seconds. The
size that the provers reach shows in a proof of the frozen RTL against itself:

.. list-table::
   :header-rows: 1

   * - module
     - storage bits
     - result
   * - ``solver``
     - 1,324
     - PROVED in 34 s
   * - ``iqe_channel``, nothing boxed
     - 1,794, and five memory read ports
     - PROVED in 30 s
   * - ``sorgue_iqe``, nothing boxed
     - 10,087, and 22 memory read ports
     - PROVED in 136 s

Seen to fail
~~~~~~~~~~~~

``make equiv-seq-demo`` runs the check on three versions of ``stat_port`` in
copies of the RTL under ``build/equiv_seq/demo``, where each must get the
verdict of the table. The versions lie in ``scripts/equiv_seq/demo``. The good
one puts ``stat_rdata`` and ``stat_count`` behind a clock gate whose enable is
``data_line[2]``, keeps both load conditions and adds the input
``test_enable``. pdr's search depends on time, so the trace of a failure can
differ from one run to the next (the ``missing`` case has also given 22
steps).

.. list-table::
   :header-rows: 1

   * - version
     - change
     - verdict
   * - ``gated``
     - the good gate
     - PROVED in 2 s, induction at depth 1
   * - ``wrong``
     - enable ``data_line[2] & ~data_line[3]`` (the first beat only), both
       load conditions removed
     - FAILED in 2 s: ``stat_count`` loads in step 2 of 4, where
       ``test_enable`` had opened the gate
   * - ``missing``
     - the same enable, both load conditions kept
     - FAILED in 19 s: a request in step 1 reads both words, and in step 12 of
       14 the frozen version loads the second word while the gate stays shut

A pipeline's gate with the inverted test enable
-----------------------------------------------

The data registers of a statistics pipeline (``stat_pipe``) load at every edge
of their gate and are read only with the valid flop beside them
(specification, section Clock gating). ``make check-gate-miter`` proves that
the test enable of their gates changes nothing that is read: it joins a
two-stage, 4-bit pipeline to a copy whose gates take the inverted test enable,
with the same clock, reset and inputs, and compares the valid bits in every
step and the data while valid, with both copies in reset and the clock low in
the first step (SymbiYosys, ``multiclock on``, abc pdr, with the clock gate
model of the sequential equivalence check). A second run inverts one input bit
of the copy and must fail. The check stands in for the sign-off's proof of
mutant 28 of release 1.7's draw, which inverts one such gate's test enable and
which the sign-off command compares as a network without latches.

.. list-table::
   :header-rows: 1

   * - run
     - compares
     - verdict (this checkout)
   * - ``read``
     - the copy as it is
     - PASS, unbounded
   * - ``broken``
     - the copy with one input bit inverted
     - FAIL at step 4, when the bit reaches the outputs with its valid

Equivalence of revision 2 with revision 1
-----------------------------------------

Revision 2 of the top level changes two read values. ID reads 0x4951_4502
instead of 0x4951_4501, and STATUS bit 9 reads ``tap_valid & ~tap_ready`` as
sampled at the edge that loads ``reg_rdata``, where revision 1 reads 0. This
check proves that revision 2's RTL changes nothing else. It proves the patched
copy equal to revision 1's RTL with an overlay that replaces only those bits,
and it proves that without the overlay the two revisions differ.

You run ``make equiv-rev2``. The script patches copies of ``rtl`` and ``tb``
into ``build/equiv_rev2/rev2`` with the revision's own patch step, elaborates
both revisions with ``iqe_channel``, ``solver`` and the memory macros as boxes,
and runs two proofs side by side, one thread each. Each proof uses the miter,
model and provers of the sequential check (section Sequential equivalence
against the frozen RTL), and compares every output of the top level and every
pin of a box in every step.

.. list-table::
   :header-rows: 1

   * - proof
     - revision 1 side
     - verdict that passes
   * - ``overlay``
     - revision 1 with the overlay
     - PROVED
   * - ``bare``
     - revision 1 as it is
     - FAILED, with a counterexample in which only ``reg_rdata`` differs,
       in bits 9, 1 or 0

Each proof ends with a line such as::

   equiv-rev2: overlay PROVED in 24 s, pdr invariant at frame 10

The script then prints its judgement of both verdicts and ends with
``EQUIV-REV2 PASS`` or ``EQUIV-REV2 FAIL``. An UNDECIDED proof fails the
target, and so does a bare proof that fails on any other output or bit, since
then the overlay would not hold the whole change. The work of each proof is
written to ``build/equiv_rev2/overlay`` and ``build/equiv_rev2/bare``, with
``counterexample.txt`` beside a failed miter. ``EQUIV_REV2_OPTIONS`` passes
``--budget SECONDS`` (300 by default), ``--out DIR``, ``--only RUNS`` and
``--patch FILE``, which applies another patch after revision 2's.

Overlay
~~~~~~~

The overlay (``scripts/equiv_rev2/overlay.sv``) is put between revision 1's
``reg_rdata`` register and the port. Its three flops are clocked by
``reg_if``'s ``answer_clk`` with the ``reg_if`` reset, so they load exactly
when ``reg_rdata`` loads. At each load they note an ID read (``finish`` with
``req_write`` low and ``req_addr`` 0x000), a STATUS read (``req_addr`` 0x004)
and ``tap_valid & ~tap_ready``. After an ID read, bits 1:0 read 10, and after
a STATUS read, bit 9 reads the noted value. Every other bit, and these bits
after any other read, come from revision 1.

The overlay reads revision 1's own registered address, and both selects decode
all 12 bits of it. Every bit of ``reg_rdata`` is compared at every address, so
a revision 2 whose ID select ignored an address bit (``req_addr[1]``, which
also hits CONTROL at 0x002) fails in CONTROL's bits 1:0. A check that left bits
9, 1 and 0 out of the comparison would pass it.

Boxes
~~~~~

The four instances of ``iqe_channel`` and the solver are boxes on both sides.
A box's outputs become inputs that both sides share, and its inputs are
compared like outputs in every step. Because a box stands for the same module,
read from the same source in both revisions, equal inputs in every step give
equal outputs. Free shared outputs therefore cover every behaviour of the real
partition, and a box can only make the proof fail where the top level would
not. The script compares every file of the common, channel and solver file
lists, and the four file lists, between the two copies, and stops before
elaborating if one differs. The top level's own units, among them ``reg_if``,
``tap_tx``, the channel links, the statistics reader and the memory wrappers,
are flattened into the proof.

The model's assumptions are those of the sequential check, with one
difference. ``test_mode`` and ``scan_en`` are free in every step, because both
revisions load the same registers when the test enable opens their gates. The
proof therefore covers the test enable and the reset synchronizers' bypass.

Results
~~~~~~~

The results below are those of run signoff-06.

.. list-table::
   :header-rows: 1

   * - proof
     - result
   * - ``overlay``
     - PROVED in 25 s, pdr invariant at frame 10. 1,594 storage bits paired
       by name, and the overlay's 3 flops unpaired
   * - ``bare``
     - FAILED in 13 s: a STATUS read loads ``reg_rdata`` in step 4 of 6 with
       0x702 in revision 2 and 0x502 in revision 1, which differ in bit 9
   * - whole target
     - PASS in 25 s

``dprove``'s verdict on the overlay was checked once by ABC's ``scorr``
followed by ``pdr`` on the same and-inverter graph, which proved it in 8 s with
a verified invariant. SymbiYosys with pdr alone found no answer in 600 s. No
step uses Yices.

``make equiv-rev2-demo`` runs the overlay proof on two bad copies of revision
2 under ``build/equiv_rev2/demo``, each made by a patch in
``scripts/equiv_rev2/demo`` over revision 2's. Each must fail with a
counterexample in the bits of the table.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - verdict
   * - ``id_select``
     - ID_VALUE left at 0x4951_4501, and bits 1:0 set to 10 where
       ``{req_addr[11:2], req_addr[0]}`` is zero
     - FAILED in 17 s: a CONTROL read after reset, bit 0 reads 0 against 1
   * - ``status_ready``
     - ``link_waiting`` from ``tap_valid & tap_ready``
     - FAILED in 17 s: a STATUS read with ``tap_valid`` and ``tap_ready``
       high, and bit 9 reads 1 against 0

Activity over the peak window
-----------------------------

``make power-activity`` builds the locked testbench with a probe of its own
(``scripts/power/activity_probe.sv``), runs the workload run once to read the
peak window from its FIGURE lines, and again with a dump of channel 0 and the
top level's own units from the window's start. The reader finds every clock
gate, register and memory wrapper in the elaborated design and writes
``build/power/activity/summary.txt``: each gate's duty and gated bits, each
memory's enabled cycles, reads and writes per accumulated frame or solver
service, and each unit's busy share and the register toggles that it makes
without work. It fails when the run does not pass, a FIGURE line is missing,
the dump lacks a scope or ends before the window does, or a clock gate added
after the freeze is open on half of its edges or more, since a gate held open
changes no value and only its duty shows it. The gates of the frozen RTL are
found by name in its history. With the read data gates of bank0 and bank1
forced open in a copy of the RTL, the check failed with both at 100 %.

Clock arrival
-------------

``make clock-spread`` reads each level's database after the ECO with one
corner's libraries and parasitics (slow, typical and fast in sessions of their
own) and writes, for each clock, the late arrival at every register's clock
pin, the register spread (latest less earliest), and the arrival of the port
registers, those at the end of a path from an input port or the start of one to
an output port. Memories and partitions are left out. At the top level it also
gives, for each partition, ``core_clk``'s late arrival at its pin, ``sample_clk``'s
early arrival there and their difference, the skew that the channel's shift
constraints cover up to 0.45 ns. It gives the worst setup slack at the clock
gates' enable pins too, which the functional constraints time as the gate
cell's setup check, since a gate takes the clock ahead of its registers.

At the slow corner the report fails when ``core_clk``'s register spread is over
the specification's aim (0.15 ns in a channel, 0.20 ns at the top level) or a
partition pin's skew is over 0.45 ns. It was seen to fail on two bad inputs: on
run signoff-04's top level, whose spread of 0.764 ns is over the aim ("slow
core_clk spread 0.764 ns over the aim of 0.20 ns", exit 1), and on the same
layout with a copy of the functional constraints that delays ``core_clk`` at its
port by 0.35 ns and an aim of 0.80 ns, where all four pins failed on skew alone
(0.472 to 0.690 ns over 0.45 ns).

The clock tree stage writes the register spread on its own estimates to
``cts/spread.txt``, and the route stage on the global routes to
``route/spread_global.txt``, so that a tree can be judged before detailed
routing.

Final layout
------------

``make own-checks-final`` runs every own check on the files that the
sign-off judges, each in a make call of its own, and goes on after a failure.
It builds nothing, so you build both levels and run their sign-off first
(``make signoff`` does all of that and then runs these checks). A check whose
file is missing fails with a line that names the file. Each check prints one
line, such as ``own-check: check-tm2-top-final passed (3 s)``, the last line
counts the passed and failed checks, and any failure fails the target. The
lines are also written to ``build/own_checks/summary.txt``, and the output of
each check to ``build/own_checks/TARGET.log``.

.. list-table::
   :header-rows: 1

   * - target
     - reads
   * - ``check-reset-x``
     - the RTL
   * - ``check-scan-channel-final``
     - ``FINAL_CHANNEL_NETLIST``, ``FINAL_CHANNEL_CHAINS``
   * - ``check-scan-top-final``
     - ``FINAL_TOP_NETLIST``, ``FINAL_TOP_CHAINS``, the channel's RTL
   * - ``check-scan-flat-final``
     - both levels' netlists and chain reports
   * - ``check-floorplan-channel-final``
     - ``FINAL_CHANNEL_DEF``
   * - ``check-floorplan-top-final``
     - ``FINAL_TOP_DEF``, ``FINAL_TOP_CHAINS``
   * - ``check-tm2-top-final``
     - ``FINAL_TOP_DEF``
   * - ``check-current-channel``, ``check-current-top``
     - each level's sign-off currents and DEF
   * - ``check-taps-current-top``
     - the top level's sign-off currents and DEF
   * - ``check-abstract-channel-final``
     - ``FINAL_CHANNEL_DEF``, ``FINAL_CHANNEL_LEF``

Each variable can be set on the command line, for example to run a check on
another layout.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``FINAL_CHANNEL_DEF``
     - ``build/iqe_channel/eco/eco.def``
   * - ``FINAL_CHANNEL_NETLIST``
     - ``build/iqe_channel/eco/iqe_channel.v``
   * - ``FINAL_CHANNEL_CHAINS``
     - ``build/iqe_channel/global/chains.txt``
   * - ``FINAL_CHANNEL_LEF``
     - ``build/iqe_channel/views/iqe_channel.lef``
   * - ``FINAL_TOP_DEF``
     - ``build/sorgue_iqe/eco/eco.def``
   * - ``FINAL_TOP_NETLIST``
     - ``build/sorgue_iqe/eco/sorgue_iqe.v``
   * - ``FINAL_TOP_CHAINS``
     - ``build/sorgue_iqe/global/chains.txt``

Revision 2 of the top level
---------------------------

Revision 2 is a metal-only change of the top level's final database, and its
files stand under ``build/sorgue_iqe_rev2``. ``make own-checks-rev2`` runs the
own checks of the final layout on them, each by revision 1's own rule in a make
call of its own, in the same way as ``make own-checks-final``. Every check
writes into revision 2's folders, so both revisions can be checked in one
sign-off. The lines go to ``build/sorgue_iqe_rev2/own_checks/summary.txt`` and
the output of each check to ``build/sorgue_iqe_rev2/own_checks/TARGET.log``.
The scan and floorplan checks read revision 1's chain report, which holds
because the change keeps every scan flop, its place and its chain.

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - writes
   * - ``flat-timing-rev2``
     - ``eco/eco.odb``, ``eco/sorgue_iqe.v`` and the three corners' parasitics,
       the channel's final netlist, parasitics and views
     - ``flat/``
   * - ``check-reset-x-rev2``
     - the patched copies under ``source/``, by their lists in ``source/lists``
     - ``own_checks/reset_x/``
   * - ``check-scan-top-rev2``
     - ``eco/sorgue_iqe.v``, revision 1's chain report, the channel's RTL
     - ``own_checks/scan_top/``
   * - ``check-scan-flat-rev2``
     - ``eco/sorgue_iqe.v``, both levels' chain reports, the channel's final
       netlist
     - ``own_checks/scan_flat/``
   * - ``check-floorplan-rev2``
     - ``eco/eco.def``, revision 1's chain report
     - nothing
   * - ``check-tm2-rev2``
     - ``eco/eco.def``
     - nothing
   * - ``check-current-rev2``
     - ``build/signoff/sorgue_iqe_rev2/ir`` and the DEF of revision 2's sign-off
       configuration
     - nothing
   * - ``check-taps-current-rev2``
     - the same currents and DEF
     - ``own_checks/tap_currents.txt``
   * - ``clock-spread-rev2``
     - ``eco/eco.odb`` and the three corners' parasitics
     - ``clock_spread/sorgue_iqe/``
   * - ``compare-spread-rev2``
     - both revisions' ``spread_slow.txt``
     - nothing

The paths in the table are under ``build/sorgue_iqe_rev2`` unless they begin
with ``build/``. Flat timing and the clock spread report take the top level's
final files from ``TOP_FINAL`` (by default ``build/sorgue_iqe/eco``), the tap
current table goes to ``TAPS_CURRENT_OUT``, and the reset check reads the file
lists in ``RESET_X_LISTS`` in place of those under ``rtl/`` and ``tb/``. The
reset check makes the patched copies first when they are missing or stale.
The other targets build nothing, so a missing file fails its check.

The clock tree keeps its cells and places in revision 2, so
``compare-spread-rev2`` fails when ``core_clk``'s register spread at the slow
corner differs from revision 1's by more than 5 ps. It reads
``build/clock_spread/sorgue_iqe/spread_slow.txt`` and revision 2's report as
they stand, and a missing report fails. You therefore run ``make
clock-spread`` before it. Both figures are read to the report's 1 ps. The
comparison passed on copies of revision 1's layout standing in for revision
2 (164 ps in both), and failed on a copy of that report with the spread
raised to 170 ps ("core_clk spread moved by +6 ps, over 5 ps"), lowered to
158 ps, or without its ``core_clk`` line.

The 160 MHz grade
-----------------

``make own-checks-160`` runs the released checks on the grade's final files,
each in a make call of its own with ``GRADE=160``, which points the level's
folders, constraints and settings at the grade's, and writes into
``build/sorgue_iqe_160/own_checks``. The grade's checks differ in three ways.
Flat timing holds the grade's margins, 0.15 ns of setup at the slow corner and
0.03 ns of hold at the fast one, as bars, and reads the reset paths against
the grade's bound of 4.8 ns, with 2.8 ns for the top level. The reset check
runs the patched copies of the RTL at the grade's core period
(``+core_period_ns=6.25``). The clock spread report also gives each memory
clock's lead over its read registers, on both grades.

Two checks are the grade's own. ``check-footprint-160`` compares the grade's
final top-level DEF with release 1.3's (``build/sorgue_iqe/eco/eco.def``): the
outline, every pin with its layers, shapes and places, the pin order, the
supply taps and the partitions' slots and orientations, and fails on any
difference, on a partition that the reference lacks, or when both paths name
the same file. ``check-footprint-160-changed`` runs it five times, each with one change
made to the grade's layout as read (``--perturb``: a port moved by 0.48 um, a
tap by 2 um, two pins swapped, the outline moved by 10 nm, a partition moved by
0.96 um), and fails unless each run fails. ``make check-release-1.4`` compares release 1.4's
netlists and final DEFs with their checksums from run signoff-06
(``runs/release-1.4.sha256``), builds nothing and fails on a missing or
changed file; the own checks' test runs the same script on a scratch copy with
one byte changed, which must fail.

The rectangle derivative
------------------------

``make own-checks-rect`` runs the released top level's checks on the
rectangle's final files, each in a make call of its own with
``DERIVATIVE=rect``, and writes into ``build/sorgue_iqe_rect/own_checks``:
flat timing at three corners in both modes, with the released bound of 5.0 ns
(3.0 ns for the top level) and the margins of 0.15 ns of setup and 0.03 ns of
hold as bars; the four-state reset check on revision 2's patched copies at
7.2727 ns; scan shift through the top level's chains and through all 72 flat;
the floorplan check and its eleven changes (section Rectangle floorplan); the tap
list against the floorplan's; TopMetal2 spacing; current density and tap
currents on the rectangle's sign-off; and the clock spread report with its aim
of 0.20 ns at the slow corner as a bar. ``aims-rect`` then reports the
release's aims beside the bars and fails only on a missing figure: the route
stage's last global-routing overflow (aim 1,402 tracks), the hold cells that
the ECO kept (572) and the sign-off's wire length (below 2.378 m). ``make
check-release-1.5`` compares release 1.5's netlists and final DEFs with
``runs/release-1.5.sha256`` in the same way as release 1.4's; a copy with one
changed byte in the grade's top-level DEF failed it.

Results on the current design
-----------------------------

Every result below comes from run signoff-06 (release 1.4), which ran each
check on the final layout of the channel and of both revisions of the top
level. Each check on revision 2 gave the same figures as on revision 1 unless
its row says otherwise.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - reset from an unknown state
     - RTL
     - PASS: 86,673 core edges, 206 acknowledges and 52 tap words, with no X
   * - scan shift, top level
     - netlist after the ECO
     - PASS: 8 chains of 358 and 359
   * - scan shift, channel
     - netlist after the ECO
     - PASS: 16 chains of 112 and 113
   * - scan shift, flat
     - both netlists after the ECO
     - PASS: 72 chains
   * - current density, channel
     - currents of the channel's whole sign-off run, DEF after the ECO
     - PASS: worst Metal1 at 24.0 % (a 0.26 um cell pin),
       every via layer at 4.0 % or less. TopMetal1 carries no
       current, because the sign-off feeds the straps over their length.
   * - current density, top level
     - currents of the top level's whole sign-off run, DEF after the ECO
     - PASS: worst Metal1 at 49.4 % (the 0.26 um supply pin of a cell),
       TopMetal1 at 10.7 % (a via stack beside the left VSS tap at H/4),
       TopMetal2 at 9.6 %, every via layer at 8.5 % or less
   * - supply tap currents
     - the same currents and DEF
     - PASS: bottom taps 14.2 to 18.4 % of their rail, the most 27.0 % (the
       left VSS tap at 3H/4)
   * - reset paths
     - both levels' netlists and parasitics, the partition's views
     - PASS: worst release +1.288 ns against 5.0 ns and +2.650 ns against
       10.0 ns in shift, the top level's part at most 2.289 ns, the
       partition's 1.432 ns, the ten worst paths within 20 ps of the views,
       and the 8 partition reset pins in shift within 20 ps of the shift views
       at each corner
   * - TopMetal2 spacing
     - top level's DEF after the ECO
     - PASS: the closest wide lines are 7.085 um apart over 1,721.6 um
   * - top-level floorplan
     - top level's DEF after the ECO
     - PASS on all 12 items. The L is 83.5% full and the region's rows 63.7%,
       against 65% on the final layout.
   * - channel floorplan and chains
     - channel's DEF after the ECO
     - PASS on all 11 items: 55.6% of the core, 16 chains of 112 and 113
       holding all 1,797 scan flops, with the 8 spare flops apart
   * - partition abstract
     - the channel's abstract and its DEF after the ECO
     - PASS: 69 Metal2 and 140 Metal3 windows, none shared by two nets, and
       no shape open to another net
   * - sequential equivalence with the frozen RTL
     - RTL of both commits
     - PASS: 21 of 21 runs proved, none undecided
   * - clock gate duty
     - activity of the workload's run
     - PASS: 36 gates added after the freeze, each open under 50 % of its
       edges
   * - clock spread
     - both levels' final databases and parasitics
     - PASS: core_clk 0.117 ns in the channel (aim 0.15 ns) and 0.164 ns at
       the top level (aim 0.20 ns) at the slow corner, and core_clk at most
       0.158 ns after sample_clk at a partition pin (0.45 ns allowed)
   * - revision 2's own checks (``own-checks-rev2``)
     - revision 2's final database, DEF, netlist, parasitics and sign-off
       currents, and the patched RTL
     - PASS on all 10: flat timing, the reset check on the patched copies,
       scan shift top and flat, floorplan, TopMetal2 spacing, current density,
       tap currents and the clock spread with the figures of revision 1, and
       the spread at the slow corner 0 ps from revision 1's (5 ps allowed)
   * - equivalence of revision 2 with revision 1
     - RTL and its patched copy
     - PASS: the overlay proof PROVED in 25 s, the bare proof FAILED in 13 s
       in ``reg_rdata`` bit 9
   * - terms reused by revision 2
     - revision 1's final netlist
     - PASS: 4 terms proved, 2 wrong expressions rejected

The 160 MHz grade's own checks in run signoff-09, 15 of 15 passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - PASS: setup +0.161 ns at the slow corner against the grade's margin of
       0.15 ns (+0.138 ns in run signoff-07, before the ECO's clock balance);
       hold +0.086 ns at the fast corner in both modes; reset release
       +1.874 ns against 4.8 ns, the top level's part at most 1.852 ns, the
       partition's 1.075 ns
   * - clock spread
     - PASS: core_clk 0.178 ns at the top level (aim 0.20 ns; 0.260 ns in run
       signoff-07) and 0.137 ns in the channel (aim 0.15 ns) at the slow corner
   * - reset from an unknown state
     - PASS at 6.25 ns
   * - scan shift, channel, top level and flat
     - PASS: 72 chains, the longest 359 flops
   * - floorplan, channel and top level
     - PASS
   * - TopMetal2 spacing
     - PASS: 7.085 um
   * - current density
     - PASS: worst Metal1 at 58.8 % (top level) and 27.7 % (channel)
   * - supply tap currents
     - PASS: bottom taps 14.1 to 18.2 %, the most 27.6 %
   * - partition abstract
     - PASS
   * - footprint against release 1.3, and its five changes
     - PASS: 399 pins with 10 tap shapes and 4 slots the same; each change
       fails
   * - release 1.4's checksums
     - PASS: 9 files the same

Each check was seen to fail on a bad input, as the records
``checks-01-reset-x`` to ``checks-05-floorplan-top`` in ``runs/`` show. The
tap current and reset checks failed on the layouts of release 1.0 (runs
top-13 and top-14).
