Runs
====

Each run that decided something has a record beside this table. Figures at
placement rest on ideal clocks, and overflow is that of global routing
with 30% of Metal2 to Metal5 kept back. A routed run gives the overflow
and router violations of its own routing stage. Runs top-01 to top-03 rest on
partition views estimated from the partition's floorplan and are marked as
estimates, later top-level runs on the partition's own views.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC count
     - area (um2)
     - utilization
   * - top-01-bottom-band
     - 2026-12-25
     - da48d84
     - placement, top level with a stand-in solver
     - +0.34 (estimate)
     - 0
     - -0.65 (no tree)
     - 4,173 then 2,552
     - not routed
     - 4,920,400
     - 36% of rows
   * - top-02-placed
     - 2026-12-25
     - 0fc0938
     - placement, top level
     - +0.482 (estimate)
     - 0
     - -0.688 (no tree)
     - 2,562
     - not routed
     - 5,048,068
     - 59% of the region's rows
   * - top-03-partition-floorplan
     - 2026-12-25
     - 732bf65
     - placement, top level on the partition's own floorplan
     - +0.505 (estimate)
     - 0
     - -0.699 (no tree)
     - 4,565
     - not routed
     - 5,046,767
     - 57% of the region's rows
   * - top-04-statistics-wires
     - 2026-12-25
     - 29940d1
     - placement, top level on the partition's routed views
     - +0.536
     - 0
     - +0.101 (no tree)
     - 2,702
     - not routed
     - 4,538,697
     - 62% of the core
   * - top-05-routed
     - 2026-12-25
     - 29940d1
     - routed, extracted and ECO, top level; flat timing
     - +0.330
     - 0
     - +0.057 (+0.007 flat)
     - 1,621 at global routing
     - 0 (router)
     - 4,572,822
     - 63% of the core
   * - top-06-eco
     - 2026-12-25
     - bdb5037
     - ECO on the routed top level: scan enable to the partitions, port
       buffer, GDS built again
     - +0.331
     - 0
     - +0.057 (+0.007 flat)
     - 1,621 at global routing
     - 0 (router)
     - 4,572,942
     - 63% of the core
   * - top-08-abstract
     - 2026-12-25
     - 5f1f1f1
     - partition abstract blocked but for its pin windows, top level
       rebuilt from the floorplan through ECO, GDS and flat timing
     - +0.013
     - 0
     - +0.045 (+0.005 flat)
     - 3,147 at global routing
     - 0 (router)
     - 4,571,349
     - 63% of the core
   * - top-09-signoff-second
     - 2026-12-25
     - ffeb484
     - sign-off, top level: DRC and LVS fail at the partition edges
     - +0.582
     - 0
     - +0.077
     - 0
     - 94 (DRC), LVS 52 shorts
     - 387,510
     - 62.5%
   * - top-10-signoff-pass
     - 2026-12-25
     - 9ed66fc
     - sign-off, top level: SIGNOFF PASS
     - +0.312
     - 0
     - +0.072
     - 0
     - 0 (DRC), LVS clean
     - 386,210
     - 62.5%
   * - top-11-timing-correlation
     - 2026-12-25
     - 9ed66fc
     - flow against sign-off timing on the layout of top-10
     - +0.013 (flow), +0.312 (sign-off)
     - 0
     - not compared
     - not routed again
     - not routed again
     - 386,210
     - 62.5%
   * - top-12-closure
     - 2026-12-25
     - 13ca6ce
     - both levels routed, ECO and flat timing, working tree
     - +0.364 (flat +0.364)
     - 0
     - +0.116 (flat +0.085)
     - 3,845
     - 0 (router)
     - 4,572,777
     - 63% of the core
   * - signoff-01-clean-checkout
     - 2026-12-25
     - 13ca6ce
     - make signoff from a clean checkout: SIGNOFF PASS at both levels, own checks pass
     - +0.522 (top), +0.996 (channel)
     - 0
     - +0.112 (top), +0.105 (channel)
     - 3,845
     - 0 (DRC), LVS clean
     - 389,907
     - 61.6% of the region's rows
   * - release-1.0
     - 2026-12-25
     - 13ca6ce
     - signoff run --release at both levels on the databases of signoff-01: SIGNOFF PASS
     - +0.522 (top), +0.996 (channel)
     - 0
     - +0.112 (top), +0.105 (channel)
     - 3,845
     - 0 (DRC), LVS clean
     - 389,907
     - 61.6% of the region's rows
   * - top-13-reset-views
     - 2026-12-25
     - e30e6d1
     - reset paths read flat and through the views, on release 1.0's layouts
       and on both levels rebuilt in the working tree
     - +0.279 (flat, rebuilt)
     - 0
     - +0.072 (flat, rebuilt)
     - not read
     - 0 (router)
     - not read
     - 62.2% of the region's rows
   * - top-14-bottom-taps
     - 2026-12-25
     - e30e6d1
     - bottom taps on the edge and the lower arm's pairs run to the bottom
       and top straps, top level rebuilt in the working tree: three trials
     - +0.366 (flow)
     - 0
     - +0.072 (flow)
     - not read
     - 480 (router, trial C's first route), then 0
     - not read
     - 59.8% placed, 62.2% final, of the region's rows
   * - signoff-02-clean-checkout
     - 2026-12-25
     - c8ce770
     - make signoff from a clean checkout: SIGNOFF PASS at both levels, own checks pass (a first attempt on e30e6d1 failed top-level hold, -0.055 ns)
     - +0.417 (top), +0.565 (channel)
     - 0
     - +0.138 (top), +0.116 (channel)
     - 1,402
     - 0 (DRC), LVS clean
     - 394,904
     - 62.4% of the region's rows
   * - release-1.1
     - 2026-12-25
     - c8ce770
     - signoff run --release at both levels on the databases of signoff-02: SIGNOFF PASS
     - +0.417 (top), +0.565 (channel)
     - 0
     - +0.138 (top), +0.116 (channel)
     - 1,402
     - 0 (DRC), LVS clean
     - 394,904
     - 62.4% of the region's rows
   * - power-01-release-1.1
     - 2026-12-25
     - c8ce770
     - where release 1.1's power goes: the sign-off's power split, an activity
       probe on the workload's run, clock trees and hold cells; no layout
     -
     -
     -
     -
     - not routed
     -
     -
   * - power-02-trees-and-hold-cells
     - 2026-12-25
     - 97051a9 to 3990abb
     - tree leaves, cut resistance, gate buffers and the ECO's take-back of
       hold cells on release 1.1's RTL, both levels in scratch folders
     - see record
     - 0
     - see record
     - 2,084 in the stopped trial
     - see record
     -
     -
   * - power-03-gated-layout
     - 2026-12-25
     - dc13ef1 to a6d0175
     - first layouts of the gated RTL: four builds, routing closed at the top
       level once the channel's reply and status pins were kept in order
     - +0.253 (top, flow)
     - 0
     - +0.094 (top, flow)
     - not read
     - 1,800 markers, then 0 (router)
     -
     -
   * - signoff-03-clean-checkout
     - 2026-12-25
     - 22aa5d4
     - make signoff from a clean checkout: channel SIGNOFF PASS, top level
       passes all but mutants (25 of 30, 26 needed; in signoff/pending); two
       earlier attempts on a6d0175 and 91d24c2 recorded
     - +0.634 (top), +0.501 (channel)
     - 0
     - +0.097 (top), +0.099 (channel)
     - 8,239
     - 0 (DRC), LVS clean
     - 381,160
     - 61.5% of the region's rows
   * - release-1.2 (first release runs)
     - 2026-12-25
     - a7d1864
     - signoff run --release at both levels on the databases of signoff-03:
       channel SIGNOFF PASS, top level SIGNOFF FAIL on mutants alone
     - +0.634 (top), +0.501 (channel)
     - 0
     - +0.097 (top), +0.099 (channel)
     - 8,239
     - 0 (DRC), LVS clean
     - 381,160
     - 61.5% of the region's rows
   * - signoff-04-clean-checkout
     - 2026-12-25
     - 3b8d447
     - make signoff from a clean checkout with the testbench run gates_open
       and the register load conditions that it asked for: SIGNOFF PASS at
       both levels, 19 of 19 steps; a first attempt on ade8a52 failed hold
       at est_mem's address and flat fanout, and a second on 3707d8c was
       stopped, both recorded
     - +0.546 (top), +0.501 (channel)
     - 0
     - +0.068 (top), +0.099 (channel)
     - 6,352
     - 0 (DRC), LVS clean
     - 394,494
     - 63.3% of the region's rows
   * - release-1.2
     - 2026-12-25
     - 3b8d447
     - signoff run --release at both levels on the databases of signoff-04:
       SIGNOFF PASS at both, nothing pending
     - +0.546 (top), +0.501 (channel)
     - 0
     - +0.068 (top), +0.099 (channel)
     - 6,352
     - 0 (DRC), LVS clean
     - 394,494
     - 63.3% of the region's rows
   * - release-1.3 (trials)
     - 2026-12-26
     - 0737fd7 to b42200f
     - five trials of the planned clock distribution in the integration
       build, judged at the tree stage and global routing (release record)
     - +0.256 (top, trial 4)
     - 0
     - +0.101 (top, trial 4)
     - 10,655 to 2,553
     - 0 (DRC) where routed
     - 396,900 (trial 4)
     - 63.7% of the region's rows (trial 4)
   * - signoff-05-clean-checkout
     - 2026-12-26
     - 905388c
     - make signoff from a clean checkout with the planned clock
       distribution: SIGNOFF PASS at both levels, 19 of 19 steps; register
       spread 0.164 ns (top) and 0.117 ns (channel)
     - +0.510 (top), +0.468 (channel)
     - 0
     - +0.119 (top), +0.099 (channel)
     - 2,799
     - 0 (DRC), LVS clean
     - 396,900
     - 63.7% of the region's rows
   * - release-1.3
     - 2026-12-26
     - 8044e7b
     - signoff run --release at both levels on the databases of signoff-05:
       SIGNOFF PASS at both, nothing pending; lock 3 of 3, record 20 of 20 (channel) and 22 of 22 (top level)
     - +0.510 (top), +0.468 (channel)
     - 0
     - +0.119 (top), +0.099 (channel)
     - 2,799
     - 0 (DRC), LVS clean
     - 396,900
     - 63.7% of the region's rows
   * - release-1.4 (clean trials)
     - 2026-12-26
     - c79f336, 5ad59fd
     - make signoff from clean checkouts with revision 2: the first stopped
       after revision 1's sign-off for a testbench change; the second passed
       22 of 23 steps, revision 2's mutants at 25 of 30 on a proof's time-out
       (release record 1.4)
     - +0.510 (revision 2)
     - 0
     - +0.119 (revision 2)
     - 2,799 (revision 1's route stage)
     - 0 (DRC), LVS clean
     - 396,900
     - 63.7% of the region's rows
   * - signoff-06-clean-checkout
     - 2026-12-26
     - aa74483
     - make signoff from a clean checkout with revision 2 of the top level:
       SIGNOFF PASS for the channel and both revisions, 23 of 23 steps;
       revision 2 with 0 cells added, removed, moved or resized and 14 nets
       rerouted
     - +0.510 (both revisions), +0.468 (channel)
     - 0
     - +0.119 (both revisions), +0.099 (channel)
     - 2,799 (revision 1's route stage)
     - 0 (DRC), LVS clean
     - 396,900
     - 63.7% of the region's rows
   * - release-1.4
     - 2026-12-26
     - 920c85b
     - signoff run --release for the channel and revision 2 on the
       databases of signoff-06: SIGNOFF PASS at both, nothing pending; lock
       3 of 3, record 20 of 20 (channel) and 23 of 23 (revision 2)
     - +0.510 (revision 2), +0.468 (channel)
     - 0
     - +0.119 (revision 2), +0.099 (channel)
     - 2,799 (revision 1's route stage)
     - 0 (DRC), LVS clean
     - 396,900
     - 63.7% of the region's rows
   * - release-1.5 (trials)
     - 2026-12-26
     - 2ba1200 to 9cceaee
     - the 160 MHz grade's layouts in the development build, channel and top
       level (release record 1.5, section Trial and path groups)
     - first top level stopped at 21,602 router markers; then -0.080 to
       +0.138 (top, flow's extraction), +0.215 to +0.276 (channel)
     - 0 from the fourth layout on
     - +0.085 to +0.102 (top), +0.075 to +0.092 (channel)
     - 18,194 at placement (0.62), then 1,848 to 4,917 at the route stage
     - 0 from the fourth layout on
     - 409,575 (top, final)
     - 62.9% (top), 55.5% (channel)
   * - signoff-07-clean-checkout
     - 2026-12-26
     - 9cceaee
     - make signoff from a clean checkout with the 160 MHz grade: SIGNOFF PASS
       for both grade levels, the channel and revision 1, FAIL for revision 2
       on its mutant draw alone; 27 of 29 steps, the grade's flat timing margin
       and spread missed
     - +0.311 (grade top), +0.422 (grade channel); release 1.4 as signoff-06
     - 0
     - +0.113 (grade top), +0.092 (grade channel)
     - 1,848 (grade top's route stage)
     - 0 (DRC), LVS clean
     - 409,575 (grade top)
     - 62.9% (grade top)
   * - release-1.5 (ECO trials)
     - 2026-12-26
     - 473ca56 and trials before it
     - the grade's top-level ECO alone on the development build of
       signoff-07's databases, with the clock balance and setup skew (release
       record 1.5, section Closing at the ECO)
     - +0.136 to +0.190 (grade top, flow's extraction); spread 0.182 to 0.259
     - 0
     - +0.084 to +0.093 (grade top, fast)
     - 1,848 (grade top's route stage)
     - 0 (router)
     - 409,296 (grade top, kept trial)
     - 62.8% (grade top, kept trial)
   * - signoff-08
     - 2026-12-26
     - 473ca56
     - make signoff from a clean checkout, stopped after its first two
       sign-off steps (channel and revision 1 passed) when a reading of the
       clock balance found the pad estimate's name fault (design review, row
       F16)
     -
     -
     -
     -
     -
     -
     -
   * - signoff-09-clean-checkout
     - 2026-12-26
     - 8d5ad73
     - make signoff from a clean checkout with the grade closed at the ECO:
       SIGNOFF PASS for both grade levels, the channel and revision 1, OPEN
       for revision 2 on its mutant draw alone (a fault of the command); 29 of
       29 steps, every own check of the grade passing
     - +0.345 (grade top), +0.422 (grade channel); flat +0.161; release 1.4 as
       signoff-06
     - 0
     - +0.108 (grade top), +0.092 (grade channel); flat +0.086
     - 1,848 (grade top's route stage)
     - 0 (DRC), LVS clean
     - 409,296 (grade top)
     - 62.8% (grade top)
   * - release-1.5
     - 2026-12-26
     - 3b24076
     - signoff run --release for both grade levels on the databases of
       signoff-07: SIGNOFF PASS for the channel (lock 3 of 3, record 20 of
       20), FAIL for the top level on its mutant draw alone (25 of 30, record
       23 of 23); make handoff 13 and 10 files of the grade; stricter antenna
       deck 0 on the grade's top-level GDS
     - +0.311 (grade top), +0.422 (grade channel)
     - 0
     - +0.113 (grade top), +0.092 (grade channel)
     - 1,848 (grade top's route stage)
     - 0 (DRC), LVS clean
     - 409,575 (grade top)
     - 62.9% (grade top)
   * - release-1.5 (signoff-09)
     - 2026-12-26
     - 72524f6
     - signoff run --release for both grade levels on the databases of
       signoff-09: SIGNOFF PASS for the channel (lock 3 of 3, record 20 of
       20); the top level FAIL beside it on one undecided mutant proof (25 of
       30), then SIGNOFF PASS run again alone (26 of 30, record 23 of 23); make
       handoff 13 and 10 files of the grade; stricter antenna deck 0 on the
       grade's top-level GDS
     - +0.345 (grade top), +0.422 (grade channel)
     - 0
     - +0.108 (grade top), +0.092 (grade channel)
     - 1,848 (grade top's route stage)
     - 0 (DRC), LVS clean
     - 409,296 (grade top)
     - 62.8% (grade top)
   * - release-1.6 trial
     - 2026-12-26
     - 4640262 to eedad2a
     - the rectangle's first plan to the ECO in the development build, six
       layouts: rows cut under the upper sample registers (18 router markers
       before), port and read registers fixed, the ECO's clock balance, the
       bottom taps' order (release record 1.6, section Trial)
     - +0.115, +0.254, -0.060, +0.118, +0.194 (rect top)
     - 0
     - +0.092 to +0.099 (rect top)
     - 8 (route stage), 47 placed
     - 18, then 0 (router)
     - 398,254 (rect top)
     - 35.0% of the rows outside the blocks
   * - signoff-10-clean-checkout
     - 2026-12-26
     - e78e219
     - make signoff from a clean checkout, six configurations: SIGNOFF PASS
       for the rectangle (own checks 12 of 12), the channel, revision 1 and the
       grade's channel; OPEN for revision 2 and FAIL for the grade's top level,
       each on one mutant whose proof the command left undecided with the
       cores free; releases 1.4 and 1.5 byte for byte; 32 of 33 steps
     - +0.340 (rect top), flat +0.194; the other levels as signoff-09
     - 0
     - +0.124 (rect top), flat +0.092
     - 8 (rect top's route stage)
     - 0 (DRC), LVS clean
     - 398,254 (rect top)
     - 35.0% of the rows outside the blocks
   * - release-1.6
     - 2026-12-26
     - 18d08f8
     - signoff run --release for the rectangle on the databases of signoff-10:
       SIGNOFF PASS, nothing pending (31 passed); the 160 MHz grade's top level
       signed off again beside it: SIGNOFF PASS; make handoff 10 files of the
       rectangle; stricter antenna deck 0 on the rectangle's GDS
     - +0.340 (rect top)
     - 0
     - +0.124 (rect top)
     - 8 (rect top's route stage)
     - 0 (DRC), LVS clean
     - 398,254 (rect top)
     - 35.0% of the rows outside the blocks
   * - release-1.7 trial
     - 2026-12-27
     - 52fa2f6 to 6a9b9da
     - every top level laid out again in the development build with tap_tx's
       load conditions: the L at 0.62 (4,040 router markers, not
       converging), at 0.66 (0 markers); the rectangle's ECO without and with
       the touch-up; a trial of load conditions in stat_pipe, taken back;
       revision 2's cell list found again; the 160 MHz grade's ECO with the
       touch-up (release record 1.7, section Layout)
     - +0.226 (L top), +0.083 then +0.153 (rect top), -0.050 then +0.153
       (grade top), flow's extraction
     - 0
     - +0.100 (L), +0.085 (rect), +0.082 (grade)
     - 11,611 placed at 0.62, 4,081 at 0.66 (L)
     - 4,040, then 0 (router)
     - 279,309 of the region's 466,658 um2 of rows, placed (L)
     - 59.9% placed, 64.6% final (L region)
   * - signoff-11-clean-checkout
     - 2026-12-27
     - 6a9b9da
     - make signoff's steps from two clean clones of one commit: SIGNOFF PASS
       for both grades' channels, OPEN for both revisions of the L on their
       mutant draw (a fault of the command), FAIL for the 160 MHz grade's top
       level on one pin's slew after the ECO's touch-up; the L's current
       density (79.8 %) and clock spread (0.216 ns) missed; 27 of 31 steps
       passed
     - +0.403 (rev2 top), +0.468 (channel); flat +0.226
     - 0
     - +0.118 (rev2 top), +0.099 (channel); flat +0.094
     - 4,382 (rev1 top's route stage)
     - 0 (DRC), LVS clean
     - 401,454 (rev2 top)
     - 64.6% of the region's rows (final)
   * - signoff-12
     - 2026-12-27
     - 6d4fd60
     - the 160 MHz grade's top level and the rectangle laid out and signed off
       again after the touch-up's limit repair, in the clones of signoff-11
       moved forward: OPEN for both on their mutant draw (a fault of the
       command); the grade's current density (98.4 %) and clock spread
       (0.323 ns) missed; the rectangle meets its own targets
     - +0.309 (grade top), +0.440 (rect top); flat +0.151 (grade), +0.156 (rect)
     - 0
     - +0.086 (grade top), +0.114 (rect top); flat +0.086 (grade), +0.085 (rect)
     - 5,691 (grade top), 2 (rect top), route stage
     - 0 (DRC), LVS clean
     - 425,341 (grade top)
     - the grade at 0.66, the rectangle at 0.62
   * - signoff-13
     - 2026-12-27
     - 5472d41
     - make signoff once from a clean clone, in two lanes: SIGNOFF PASS for
       both grades' channels, OPEN for every top level on its mutant draw (a
       fault of the command); every own target of the L and the rectangle
       met (current density 34.0 % and 34.8 %, spread 0.193 and 0.191 ns);
       the 160 MHz grade misses its register spread (0.273 ns); 32 of 33
       steps passed
     - +0.349 (rev2 top), +0.283 (grade top), +0.440 (rect top); flat +0.253, +0.177, +0.156
     - 0
     - +0.117 (rev2 top), +0.114 (grade top), +0.114 (rect top); flat +0.094, +0.086, +0.085
     - 3,271 (rev1 top's route stage)
     - 0 (DRC), LVS clean
     - 403,802 (rev2 top)
     - 65.0% of the region's rows (final)
   * - release-1.7 (the grade's ECO trials)
     - 2026-12-27
     - 73c35f1 to 0900f4e
     - the 160 MHz grade's ECO run again in a development build on run
       signoff-13's route stage: the trunk's branches set on the extraction,
       alone (spread 0.215 ns), with the balance again on the final
       extraction (0.214 ns, setup +0.100 ns), with narrower balance windows
       (stopped at 0.168 ns), with a wire guard of 500 um (0.190 ns, kept)
       and of 300 um (0.187 ns, setup +0.159 ns) (record signoff-14)
     - +0.197 (grade top, kept build), ECO's extraction
     - 0
     - +0.091 (grade top, fast corner)
     - 5,723 (route stage, unchanged)
     - 0 (router)
     - 420,184 (grade top)
     - the grade at 0.66
   * - signoff-14
     - 2026-12-27
     - 0900f4e
     - make signoff once from a clean clone, in two lanes: SIGNOFF PASS for
       both grades' channels, OPEN for every top level on its mutant draw (a
       fault of the command); every own target of every level met, the
       160 MHz grade's register spread 0.190 ns; 33 of 33 steps passed; the
       L, revision 2 and the rectangle byte for byte as in signoff-13
     - +0.349 (rev2 top), +0.357 (grade top), +0.440 (rect top); flat +0.253, +0.197, +0.156
     - 0
     - +0.117 (rev2 top), +0.120 (grade top), +0.114 (rect top); flat +0.094, +0.086, +0.085
     - 5,723 (grade top's route stage)
     - 0 (DRC), LVS clean
     - 420,184 (grade top)
     - the grade at 0.66
   * - channel-01-placed
     - 2026-12-25
     - 4f4e6b7
     - placement, channel
     - +1.055
     - 0
     - +0.220 (no tree)
     - 1
     - not routed
     - 538,779
     - 54% of the core
   * - channel-02-checks
     - 2026-12-25
     - 6553cf8
     - global placement, channel, checks on bad inputs
     -
     -
     -
     -
     - not routed
     - 518,178
     - 52% of the core
   * - channel-03-routed
     - 2026-12-25
     - 8c2e43a
     - routed and extracted, channel
     - +0.727
     - 0
     - +0.029
     - 0 (9 tracks over the adjusted capacity)
     - 0 (router)
     - 550,901
     - 55% of the core
   * - channel-04-signoff
     - 2026-12-25
     - 2cec196, then 8c2e43a
     - sign-off, channel
     - +1.023
     - 0
     - +0.078
     - 0
     - 0 (DRC), LVS clean
     - 550,901
     - 55% of the core
   * - channel-05-signoff-pass
     - 2026-12-25
     - a2eddb2
     - sign-off, channel: SIGNOFF PASS
     - +1.023
     - 0
     - +0.078
     - 0
     - 0 (DRC), LVS clean
     - 550,901
     - 55% of the core

Own checks
----------

The runs of the project's own checks (Sorgue-IQE own checks) have records of
their own, each with the bad input that was used to see the check fail.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - check
     - result on the design
     - bad input
   * - checks-01-reset-x
     - 52d83ab
     - reset from an unknown state, RTL
     - PASS
     - core reset left out: FAIL
   * - checks-02-scan-shift
     - 35f3da9
     - scan shift, netlists of global placement
     - PASS, 72 of 72 chains
     - one flop bypassed: FAIL
   * - checks-03-current-density
     - 378f564
     - supply current density
     - not run: no routed layout
     - drawn overload: FAIL
   * - checks-04-tm2-spacing
     - 378f564
     - TopMetal2 spacing, top level's placed DEF
     - PASS, 15 um
     - strap moved to 4 um: FAIL
