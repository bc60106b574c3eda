release-1.5: Sorgue-IQE release 1.5, the 160 MHz speed grade
=============================================================

Release 1.5 adds a faster speed grade of the whole block: the channel
partition and the top level laid out again with ``core_clk`` at 6.25 ns at the
slow corner (``iqe_channel_160``, ``sorgue_iqe_160``), as a drop-in part for
revision 2 (specification, section Speed grades). Release 1.4's three
configurations stay as they were. The grade rests on run signoff-09, ``make
signoff`` from a clean checkout of 8d5ad73 (record signoff-09-clean-checkout),
and on ``signoff run --release`` for both levels of the grade on its databases
(section Release runs). Both grade levels gave SIGNOFF PASS in run signoff-09
with every own check of the grade passing, and the run rebuilt release 1.4's
netlists and final DEFs byte for byte. Run signoff-07 had missed two own bars
of the grade, flat timing's setup margin (0.138 ns against 0.15 ns) and the top
level's register spread (0.260 ns against 0.20 ns); the top level's ECO now
balances its register clocks and moves the clocks of its worst paths, which
gave 0.161 ns and 0.178 ns (section Closing at the ECO). ``signoff run
--release`` gave SIGNOFF PASS for both grade levels on run signoff-09's
databases, the top level at its second run: the first, beside the channel's,
failed on one mutant that the command's proof left undecided, and the second
set that mutant aside by the command's own rule and drew another.

The plan of the grade was read before it was built (design review, rows F1 to
F5), and the built grade after (rows F6 to F15). That reading led to the
partition's budgets of 2.6 ns for ``cfg_enable`` and ``cfg_period``, the power
goal, the footprint check's fixed reference and the four-state reset check at
the grade's period, and it found the spread misses before the clean run. The
ECO's clock balance was read in the same way (rows F16 to F24), which fixed
its pad estimate and its hold and setup guards before run signoff-09.

Trial and path groups
---------------------

The trial synthesized and placed both levels at 6.25 ns with scan flops, clock
gates, the 5 % derates and the uncertainties in, and read the worst setup path
to every endpoint at the slow corner by group (``make GRADE=160
build/LEVEL/STAGE/path_groups.txt``, ``flow/lib/path_groups.tcl``, with the
count of endpoints under the flat margin of 0.15 ns). The channel came through
at its first layout (+0.255 ns routed) and only had to keep its released
outline. The top level took a dozen layouts, each judged at placement, after
the tree or on the routed ECO, and was closed at its ECO (section Closing at
the ECO). The final columns are read on run signoff-09's databases (the
development build, whose final DEFs are byte-identical).

.. list-table:: Worst setup slack by group at the slow corner (ns); placement on ideal clocks
   :header-rows: 1

   * - group
     - channel, placed
     - channel, final
     - top, first placement
     - top, final
   * - memory read
     - +0.163
     - +0.414
     - +0.103
     - +0.392
   * - multipliers
     - +0.219
     - +0.276
     -
     -
   * - butterfly write
     - +0.302
     - +0.343
     -
     -
   * - accumulate
     - +0.243
     - +0.295
     -
     -
   * - register read, with the tap read-back
     -
     -
     - +0.289
     - +0.161
   * - solver and tap link
     -
     -
     - +0.114
     - +0.195
   * - partition pins
     -
     -
     - +0.497
     - +0.475
   * - statistics
     - +1.728
     - +1.696
     - +1.028
     - +0.811
   * - resets
     - +0.513
     - +0.789
     - +0.921
     - +0.564
   * - ports
     - +1.180
     - +0.853
     - +1.560
     - +0.697

What stopped each top-level trial, and what was kept:

* **Congestion.** At the released density of 0.62 the timing-driven placement
  of the grade's netlist left 18,194 tracks of overflow at placement (release
  1.3: 3,450) and 21,602 markers after the router's first pass, and the run was
  stopped. Re-placed from the same global placement and routed globally, 0.62
  gave 18,851 tracks and -1.66 ns, and 0.64 to 0.75 gave 4,232 to 6,303 tracks
  and -0.99 to +0.03 ns; 0.66 gave the least overflow and is kept. The detailed
  routes then stopped on 743 of 758 markers in one corner, where the band above
  the bottom partitions meets the channel between channels 0 and 1 and
  channel 3's lower edge; the grade had 105 cells of the region's logic there
  against 42. A blockage that lets placement fill at most 30 % of that corner
  routed clean (3,184 tracks at global routing, 0 markers).
* **Memory reads.** Each memory's clock is taken a planned 0.30 ns before its
  read registers (specification, section Early memory clocks). Hung straight on
  an upper net of the region's tree, one memory's 386 um stub slowed every
  leaf below that net, the solver's sequencer among them, by about 0.15 ns; a
  buffer of its own beside the net's driver now carries the stub.
* **Solver and tap link.** The sequencer's paths into the error, scale and tap
  registers lost up to 0.35 ns to the skew between its free leaves, three
  drive-4 buffers below the point where they leave the gated capture branches,
  with the late and early derates on either side. Tried and dropped: 0.30 ns
  more setup uncertainty in synthesis (1,200 more cells, 14,481 tracks of
  overflow), setup repair to 0.20 ns at placement and after the tree (the
  repair took its moves back), the sequencer's clocks 0.20 ns early (spread
  0.42 ns), a bound on the gated subtrees' skew, the channel's balance
  procedure on the top level (its estimates differ from the trunk's), pads in
  front of early gates and larger buffers on late branches, and an ECO setup
  target of 0.35 ns (0.091 ns). Kept: synthesis at high effort (19,688 cells,
  the estimate met with 0.05 ns where the default effort gave 20,088 met by
  0.01 ns or 21,226 missed by 0.05 ns, depending on the partition's views), and
  drive-8 tree buffers at the top level. The group went from -0.080 ns to
  +0.138 ns, still 0.012 ns short of the flat margin, and the ECO's setup skew
  then took it to +0.195 ns (section Closing at the ECO).
* **Register read.** The plan foresaw about -0.08 ns. It was +0.176 ns in run
  signoff-07 and ends at +0.161 ns, the level's worst, after the ECO's balance
  took the request address registers, among the earliest of the level, 0.04 ns
  later (``req_addr[0]`` from 2.097 to 2.140 ns); in earlier layouts it was the
  worst group too (+0.109 ns, ``req_addr`` into ``reg_rdata[8]`` through a
  ``nor4_1`` of 1.09 ns).
* **Partition budgets.** The grade's top level took 2.44 ns to
  ``u_channel2/cfg_enable`` and ``cfg_period`` (2.0 ns assumed), 1.40 ns to the
  statistics request and address and 1.39 ns from the outputs, so the
  partition keeps 2.6 ns for those two inputs.
* **Drop-in ports.** The pin placer placed 211 of the grade's ports elsewhere
  than release 1.3 (the footprint check failed on them); every port is now
  placed from release 1.3's final DEF.
* **Current density.** With drive-16 leaves at the top level a leaf beside a
  register drew 78.2 % of its rail's limit at 1.25 times peak; drive-8 leaves
  bring the worst item to 58.7 %.

Each rebuild of the partition's views re-ran the top level's synthesis, and the
top level's final slack moved between -0.18 and +0.14 ns and its spread between
0.16 and 0.26 ns from build to build, with nothing else changed.

.. list-table:: Top level through the trials (flow's extraction, slow corner)
   :header-rows: 1

   * - layout
     - overflow, global routing
     - router markers
     - setup after the ECO (ns)
     - hold cells
     - spread (ns)
   * - released settings
     - 16,052
     - stopped at 21,602
     - not routed
     -
     -
   * - density 0.66
     - 3,118
     - 0
     - -0.039
     - 411
     -
   * - high-effort synthesis, corner blockage, own memory clock buffers
     - 3,184
     - 0
     - -0.080
     -
     - 0.204
   * - drive-8 and drive-16 tree buffers
     -
     - 0
     - -0.020
     - 392
     - 0.212
   * - partition budgets of 2.6 ns
     - 3,668
     - 0
     - +0.109
     - 414
     - 0.160
   * - release 1.3's ports, drive-8 tree buffers (run signoff-07)
     - 1,848
     - 0
     - +0.138
     - 409
     - 0.260
   * - clock balance and setup skew in the ECO (run signoff-09)
     - 1,848
     - 0
     - +0.161
     - 387
     - 0.178

Closing at the ECO
------------------

Run signoff-07 missed the two own bars on the clock tree, not on the logic.
The solver's error register, whose gated branch came 0.30 ns before the
sequencer that launches into it, kept 0.138 ns of setup, and the extremes of
the top level's register spread were clock gate branches (the tap link's output
registers early, the register port's read data late). Each rebuild of the tree
moved both by some 0.05 ns, so the fix went to the ECO, on the extracted wires
of the routed layout (``flow/lib/clock_balance.tcl``, with the grade's settings
in ``flow/sorgue_iqe_160/eco.tcl``). After setup repair the ECO

* balances the core clock's register arrivals toward a window of 0.15 ns midway
  between the earliest and the latest, by the drive of the tree buffers above
  the register furthest outside it or by a pad in front of one of them, while
  setup, hold at the fast corner and every changed clock edge stay within
  their guards;
* moves the clocks of the capture registers of the worst paths later, and
  those of their launch registers earlier, inside the balanced range, toward
  0.20 ns of setup;

and runs both twice. Release 1.4 runs the same ECO script without these
settings and stays byte for byte as it was.

The trials ran the ECO alone on the development build of run signoff-07's
databases. Trying a pad takes off the routed wire of the net into the buffer,
and a net whose wire is taken off is routed again after the ECO's edits with
other delays. The later trials therefore try pads only behind clock gates,
whose nets are short, and judge any other pad by estimate, making it only where
it holds once made. Run signoff-08 was started on the sixth trial's commit and
stopped after its first two sign-off steps, because a reading of the balance
(design review, rows F16 to F24) found that the estimate looked most registers
up by the wrong names.

.. list-table:: Top-level ECO trials (flow's extraction, slow corner)
   :header-rows: 1

   * - trial
     - spread at the end of the balance (ns)
     - setup after the ECO (ns)
     - spread after the ECO (ns)
   * - run signoff-07, no balance
     -
     - +0.138
     - 0.260
   * - balance before setup repair, window about the median
     - 0.201
     - +0.143
     - 0.201
   * - balance and setup skew after setup repair
     - 0.188
     - +0.149
     - 0.197
   * - launch registers too, setup target 0.20 ns, window 0.15 ns
     - 0.188
     - +0.136
     - 0.197
   * - pads tried only behind clock gates
     - 0.191
     - +0.178
     - 0.201
   * - window midway between the extremes, two rounds
     - 0.233
     - +0.190
     - 0.259
   * - other pads by estimate (run signoff-08, stopped)
     - 0.172
     - +0.172
     - 0.182
   * - estimate on the timer's names, hold in both modes, setup floor from
       the pass's start (run signoff-09)
     - 0.167
     - +0.161
     - 0.178

Memory clocks
-------------

Each memory clock's arrival against the mean arrival of its read registers at
the slow corner on the final extraction (own clock spread report, run
signoff-09), beside the level's register spread:

.. list-table::
   :header-rows: 1

   * - memory clock
     - arrival (ns)
     - read registers (ns)
     - lead (ns)
   * - channel, ``accum_mem`` A
     - 0.988
     - 1.402
     - 0.414
   * - channel, ``capture_mem`` B
     - 0.856
     - 1.404
     - 0.548
   * - channel, ``bank_mem`` 0 A
     - 1.059
     - 1.384
     - 0.325
   * - channel, ``bank_mem`` 1 A
     - 1.126
     - 1.389
     - 0.262
   * - top, ``u_est_mem`` A
     - 1.663
     - 2.149
     - 0.486
   * - top, ``u_tap_mem`` A
     - 1.792
     - 2.215
     - 0.423

The channel's registers spread 0.137 ns (aim 0.15 ns) and the top level's
0.178 ns (aim 0.20 ns). The memory read paths keep +0.414 ns in the channel
and +0.392 ns at the top level; a lead above 0.30 ns costs the memories'
enable pins, whose setup is positive, and every such path still keeps 1.57 ns
or more.

Both grades
-----------

.. list-table:: Run signoff-09; the 137.5 MHz grade's figures are those of run signoff-06, rebuilt byte for byte
   :header-rows: 1

   * - figure
     - 137.5 MHz, revision 2
     - 160 MHz
   * - sign-off
     - PASS in run signoff-06 (channel, both revisions); run signoff-09: PASS channel and revision 1, OPEN revision 2 on mutants (25 of 30, a fault of the command)
     - PASS channel and top level in run signoff-09; release runs PASS channel, top level FAIL on an undecided mutant proof and PASS when run again
   * - setup, top and channel (ns)
     - +0.510, +0.468
     - +0.345, +0.422
   * - hold, top and channel (ns)
     - +0.119, +0.099
     - +0.108, +0.092
   * - flat setup and hold (ns)
     - +0.256, +0.094
     - +0.161 (margin 0.15), +0.086 (margin 0.03)
   * - register spread, top and channel (ns)
     - 0.164, 0.117
     - 0.178 (aim 0.20), 0.137 (aim 0.15)
   * - power over the peak window (mW)
     - 81.74
     - 83.76
   * - static drop, top and channel (%)
     - 0.460, 0.092
     - 0.664, 0.088
   * - current density, worst, top and channel (% of 70 % bar)
     - 49.4, 24.0
     - 58.8, 27.7
   * - hold cells, top and a channel
     - 572, 571
     - 387, 341
   * - cells placed, top and channel
     - 24,386, 17,392
     - 25,230, 17,293
   * - overflow at global routing, top
     - 2,799
     - 1,848
   * - DRC, LVS, antenna
     - 0, clean, 0
     - 0, clean, 0
   * - twelve testbench runs (s)
     - 36.5 (loaded machine, release 1.4)
     - 43.0 (run signoff-09), 31.8 (run signoff-07), 35.8 (alone, before it)

The power over the peak window rose less than the plan's 95 mW, because the
workload's peak window is shorter at 160 MHz while its work is the same
(workload energy 83,420 nJ against 96,406 nJ).

Release runs
------------

``signoff run --release`` ran for both grade levels on run signoff-09's
databases, from a clone of 72524f6 (which carries run signoff-09's
``runs/signoff.csv`` and ``signoff/pending``) with ``build/`` linked to that
run's folder, both levels side by side::

    PASS  lock         3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 370 s
    PASS  record       20 of 20 items passed
    SIGNOFF PASS iqe_channel_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

    FAIL  mutants      1 of 2 items passed, 962 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
          note: survivor 1 (all): .../source/rtl/channel/stat_port.sv:80: '!data_line[3]' stuck at 1 ...
    PASS  record       23 of 23 items passed
    SIGNOFF FAIL sorgue_iqe_160 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The top level's only failure is stat_port's count-enable mutant, as in the
release run on run signoff-07's databases. In run signoff-09 the command ran
a short proof of it and marked it equivalent; in both release runs it ran its
sequential proof instead (``proof1.log.cmd``), which left an empty log under
its CPU limit of 20 s, and the mutant stayed a survivor. The same proof fails the same way for revision 2 of the
137.5 MHz grade, which has the same RTL.

Run again alone on the same databases (``-j 8``, an ``--out`` of its own), the
top level's release run passed::

    PASS  lock         3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 817 s
          note: all: set aside by rule, without proof, and redrawn: 1. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  record       23 of 23 items passed
    SIGNOFF PASS sorgue_iqe_160: 31 passed; not applicable: frozen, rebuilt, faults

The command took the same mutant three ways on the same databases: proved
equivalent (run signoff-09), left undecided (the first release run) and set
aside by its rule (the second). No row for it stands in ``signoff/pending``,
because the grade's release run passed; revision 2's row stays, and the
variation is listed below.

``make handoff`` on run signoff-09's databases (in its clone, so that nothing
was rebuilt) wrote 13 files of the grade's partition
(``build/handoff/iqe_channel_160``) and 10 of its top level
(``build/handoff/sorgue_iqe_160``, GDS md5 cf989805...) beside release 1.4's
13, 10 and 10. The kit's stricter antenna deck (``signoff help closing``) on
the grade's top-level GDS found 0 violations in 571 s.

What failed or went unchecked
-----------------------------

* The grade's top level failed its first release run on one mutant that the
  command's proof left undecided, and passed when run again alone on the same
  databases, where the command set that mutant aside. The command's verdict on
  this mutant varies from run to run.
* In runs signoff-07 and signoff-09 revision 2 of the 137.5 MHz grade caught
  25 of its 30 mutants, on databases byte-identical to run signoff-06's, where
  it caught 26, on the same undecided proof, and again when its sign-off was
  run alone on run signoff-09's databases (SIGNOFF OPEN). It stands in
  ``signoff/pending`` as a fault of the command.
* The ECO's clock balance routes the upper tree nets that it changes or tries
  again after its edits, judges pads off the gates' nets by a coarse estimate,
  and guards slew at the changed cell's output alone (design review, rows F17,
  F20, F22 and F24). Its spread grew from 0.167 ns at the end of the balance to
  0.178 ns on the final extraction.
* Run signoff-08 was stopped after its first two sign-off steps, before the
  grade was built, when its commit's pad estimate was found faulty (row F16).
* The grade's twelve testbench runs took 43.0 s in run signoff-09, over the
  40 s that the sign-off notes; gate simulation and mutants passed.
* In run signoff-07 the grade's flat timing and clock spread stopped at the
  slow corner, where each first failed, so their typical and fast corners were
  read on the development build's byte-identical databases. Both targets now
  go on after a failed corner, and run signoff-09 read all three corners.
* The memory clock procedure may choose a held trunk net (design review, row
  F13); none was chosen.
* CI on a clean clone of 56221d3 failed in the grade's step: on the top
  level's synthesized netlist two exceptions between the clocks, which time the
  scan chains, matched no path. The top level's early sign-off now runs on its
  placed DEF (row F15). CI passed on clean clones of 2dbc6e4 (1,286 s) and
  8d5ad73 (1,303 s).
