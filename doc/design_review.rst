Design review
=============

The plan of Sorgue-IQE was reviewed before any design work by readers who had
only the requirements and the plan, and who worked concrete cases through it
(rows R1 to R12). A second reading of the plan later added rows S1 to S5. Each
row gives the failing case, its severity, the fix that the specification now
carries (or why there is none), and the test or run that covers it. The status
column says whether that test or run has been carried out and passed on the
current design; the testbench runs are named as in the testbench's guide, and
the model's figures come from its image-rejection check.

Checked without a fault: the FFT's parity bank mapping and re-pairing, mirror-pair
reads within the four-cycle slot, the accumulate read to write-back of 8 cycles,
memory widths, the handshake under each reset and both, scan entry and exit, port
budgets against wire lengths, port skew, SRAM read setup, current density at the
taps.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - R1
     - high
     - At M = 4 a channel accumulates every second frame exactly. Freezing all
       channels at a period end while the solver reads 1,024 words and does
       about 500 divisions loses 5 to 7 frames a period, so the frame interval
       rises to 2.3 to 2.4 with 16-frame periods.
     - Channels never stop between frames. At a period end a channel raises
       ``sts_done`` and keeps accumulating until the top level has read its pairs
       and pulses ``cfg_restart``; the next frame is a clear pass. Sums keep
       headroom for twice 2^n frames, and a halve pass bounds longer waits
       (S1).
     - ``test=workload``: frame interval at or below 4 - M/2 across two period ends per channel, and no lost frame at a boundary
     - passed: interval 2.000 on every channel
   * - R2
     - medium
     - With lock-step channels, one channel at 25 % valid duty idles the others
       half the time, and a channel with ``rx_valid`` held low stops the taps of
       every channel.
     - Each channel runs its own periods. The solver serves channels in the
       order their ``sts_done`` rises and restarts only that channel.
     - ``test=duty``
     - passed
   * - R3
     - high
     - The 12-tap normal equations are singular or nearly so for narrow
       occupancy (condition number 7.9e5 at 20 MHz-like, 2.9e13 at 10 MHz,
       singular at 5 MHz or 8 bins), so the recursion divides by almost zero.
     - Diagonal load of 2^-8 r(0). With fewer than 12 occupied pairs there is
       no fit: the previous taps are kept (status 1), or zero taps are sent if
       there was no fit since reset (status 2).
     - Model cases wide, partial and narrow; ``test=mixed`` on the RTL
     - passed: narrow channel sends status 2 with zero taps
   * - R4
     - medium
     - The plan gave the re-arm point twice. Re-arming after accumulate takes one
       frame in three at M = 4.
     - Re-arm right after the last capture read, stated once in the frame
       schedule.
     - ``test=workload``: every second grid frame accumulated at M = 4
     - passed
   * - R5
     - low
     - A DC offset leaks equally into bins 1 and 255 through the window, so pair
       1 shows a false image of about -19 dB at -20 dBc of DC and passes the
       occupancy test.
     - The estimates and the fit use pairs 2 to 127.
     - Model case with -20 dBc DC and no imbalance; ``test=mixed``
     - passed: estimates equal the model; the model puts the fitted taps' image 47 dB below the signal
   * - R6
     - medium
     - A core reset within a 13-word tap packet leaves it without
       ``tap_last``, and the receiver cannot tell the next header from a tap.
     - Output ``tap_first`` on the header. A packet not closed by
       ``tap_last`` before the next ``tap_first`` is discarded by the receiver.
     - ``test=tap_reset``: core reset at each word position, long ``tap_ready`` low
     - passed
   * - R7
     - low
     - Register read-back of statistics spans thousands of cycles while the
       channel accumulates, so a pair's sums can come from different frames.
     - Statistics reads run outside the accumulate phase and take a pair's two
       words in consecutive cycles. The statistics window keeps a snapshot of a
       pair with its count. ``cfg_hold`` stops a channel at a period end.
     - ``test=readback``
     - passed
   * - R8
     - high
     - The top region was 530 um wide, and each 256 x 48 macro is 596.48 x
       118.78 um with every signal pin on the long edge, so neither fits
       unrotated.
     - The region is at least 650 um wide, half a channel. If the top level
       grows, the outline widens.
     - First top-level floorplan with both macros legal; the floorplan check
     - passed: the top level's floorplan check in CI holds both memories legal in a region 650.40 um wide and channels of 49.92 and 49.98 um
   * - R9
     - medium
     - Power averaged over a whole workload run with idle phases is about 0.6
       of peak, so the drop at peak would exceed its budget.
     - The workload run prints ``peak_start_ns`` and ``peak_end_ns`` around the
       window in which all four channels process while the solver fits; power,
       drop and current density are taken over that window.
     - Sign-off power and drop at both levels, and the current-density check, over that window
     - passed in run signoff-02: 105.8 mW over the window (72.8 to 1,252 us); drop 0.563 % at the top and 0.123 % in a channel; current density at most 32.3 % of the limit
   * - R10
     - low
     - The SRAMs' write-side hold at the slow corner (0.8 to 1.0 ns) needs
       about 500 to 900 delay cells a channel at the congested pin edges.
     - Bit masks tied to write-all, every write a whole word, and about two
       delay cells per remaining input pin budgeted along each pin edge.
     - Hold at the slow and fast corners after the clock tree, with the hold buffer count
     - passed in run signoff-02: hold +0.116 ns in the channel with 862 hold cells, +0.138 ns at the top with 1,736
   * - R11
     - low
     - The locked cell ceiling is twice each level's estimate, and the size
       check allows 1.5 times that.
     - The ceiling stays; the project's own size report tracks the distance
       from 18,000 and 14,000 cells.
     - Cell counts at the first synthesis, and the multiplier count chosen from them
     - done: channel 13,921 cells at M = 4 and 10,711 at M = 2, so M = 4; top level 18,450
   * - R12
     - medium
     - TopMetal2 runs horizontally, so current from the bottom taps needs
       vertical TopMetal1, and over a partition the only TopMetal1 was the
       partition's own straps.
     - The top level runs its own TopMetal1 straps over the partitions on
       tracks that each partition keeps free.
     - Top-level drop with the five taps per rail as the only sources, and partition drop
     - passed in run signoff-02: top-level drop 0.563 % (limit 1.0 %) from the five taps per rail as the only sources, each bottom tap at 14 to 18 % of its rail, channel drop 0.123 % (limit 0.6 %)
   * - S1
     - high
     - A channel that waits long for the solver (for example 2 ms of
       ``tap_ready`` low) keeps adding frames beyond twice 2^n; a near
       full-scale tone then saturates P while C grows, so B is too large, and
       the occupancy test, which compared a sum against a fixed threshold,
       depends on how long the channel waited.
     - A halve pass when the count reaches 2^(n+1) keeps every sum within its
       headroom and keeps the ratio of sums to the count. The count travels
       with every pair read, the occupancy threshold is per frame and is
       multiplied by the count, and the weights of the fit are divided by it.
     - Model check of count invariance; ``test=tap_reset`` (long ``tap_ready`` low) and ``test=readback``
     - passed
   * - S2
     - high
     - The plan named no bin for B. For a carrier on bins 10 to 70 only, fitting
       W(+k) = B leaves the image bins -10 to -70 unconstrained, so the taps do
       not cancel the image. The filter equation, its delay and the tap format
       were also missing.
     - The specification gives the filter ``y(n) = z(n - 6) + sum w(i)
       conj(z(n - i))``, taps in Q1.15 on the link, and fits B at bin -k with
       weight P(k) and at bin k with weight P(-k), delay included. The normal
       equations stay Hermitian Toeplitz.
     - Model image-rejection case with one-sided occupancy; ``test=mixed``
     - passed: one-sided image rejection 35.7 dB before, 71.4 dB after
   * - S3
     - medium
     - If the first period after power-up has fewer than 12 occupied pairs, the
       packet that keeps the previous taps carries the uninitialized contents
       of ``tap_mem``.
     - A taps-valid bit per channel, cleared by core reset and set by the first
       fit. While it is clear, packets and register read-back carry zero taps
       (status 2).
     - ``test=mixed`` (narrow channel) and ``test=tap_reset``
     - passed
   * - S4
     - medium
     - The products were only said to be scaled. A plain arithmetic shift
       rounds down, which biases the cross-spectrum by half an LSB a frame, a
       false B of about 6 % at -30 dBFS with n = 10.
     - Round to nearest on all four products before accumulation, in the RTL
       and in the model.
     - Model low-level case with n = 10 against floating point
     - passed: estimate bias -5 - 12j in units of 2^-15, against +2012 + 1529j if the products were truncated
   * - S5
     - medium
     - What a reset of one domain clears was not stated. If ``sample_rst_n``
       cleared the channel's core logic, a statistics read in flight would
       never be acknowledged and the solver would hang.
     - The specification's table of resets: ``sample_rst_n`` clears the
       capture side, the handshake and a frame being loaded, and leaves the
       statistics port, sums and solver running; ``core_rst_n`` clears
       everything and restarts the frame grid. Each reset's minimum length is 4
       sample clock periods.
     - ``test=resets``, ``test=sweep_core`` and ``test=sweep_sample``
     - passed

Power recovery of release 1.2
-----------------------------

The power recovery was read twice before it was built. A first reading of its
aim, with the requirements, the plan, the locked limits and the released
repository, gave rows P1 to P5. The changed plan (the specification's sections
Power, Clock gating and Clock trees) was then read in two separate passes, each
given only the requirements and those sections, one hunting faults of
function, equivalence and test (rows A1 to A7), the other of timing, clock
trees and power (rows B1 to B6). Checked without a fault: the aim's arithmetic (4 x 21.76 +
18.77 = 105.8 mW, 95.2 mW at 10 % below), the drop shares, tap aims, current
density and cell ceilings against the locked limits, glitch-free gating from
registered enables, gates forced open in shift and capture, X on a gated clock
with a known load condition, scan chain lengths, leaf slew of a drive-4 buffer
with 8 registers, enable hold at an early gate, and that the savings can reach
the aim.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - P1
     - high
     - The aim can be met by doing less work: M = 2, accepted by the
       requirements, accumulates one frame in three, and a longer peak window
       lowers the power of the same energy.
     - M stays 4, the frame interval 2.000, the power settings as released and
       the window within 2 % of release 1.1's; the workload energy is given
       beside the power.
     - runs signoff-03 and signoff-04, release 1.2's table
     - passed in run signoff-04: M = 4, frame interval 2.000, window 72.771 to 1,252.246 us in both releases, 93,872 against 124,776 nJ beside 79.59 against 105.79 mW; the workload run prints the same lines with the testbench before and after the run gates_open was added
   * - P2
     - high
     - A changed locked file, listed as pending, fails the lock check and is a
       different workload.
     - The testbench and its cases stay as locked.
     - the sign-off's lock check in CI and in runs signoff-03 and signoff-04
     - passed: the lock check 3 of 3 in runs signoff-03 and signoff-04 and in the release runs. The testbench later gained one run, gates_open, when its three files left the lock; the workload's printed lines are unchanged (row P1)
   * - P3
     - high
     - The sign-off's equivalence checks compare netlists with the new RTL, so
       a gating change that breaks a behaviour the testbench does not reach
       passes them.
     - Every changed module is proved equal at its outputs to its frozen
       version by an unbounded sequential equivalence check; an undecided proof
       is a miss.
     - make equiv-seq
     - passed in run signoff-04: 21 of 21 proofs, none undecided; ``reg_if``, ``stat_client`` and the top level with the test enable held low (row G1)
   * - P4
     - medium
     - A new top-level tree moves the port registers' latency that the chip
       team balances to, and hold cells and link nets move at the partitions'
       edges where the stricter antenna deck last ran on release 1.1.
     - Latency at three corners before and after in the integration guide; the
       stricter antenna deck on the new GDS.
     - runs signoff-03 and signoff-04, release 1.2's record
     - passed in run signoff-04: latencies in the integration guide, section Clocks; the stricter antenna deck, run by hand, found no violation on its top-level GDS
   * - P5
     - medium
     - Gating and a new clock structure were to go straight to implementation
       without the review that the requirements ask for.
     - This review, before anything was built.
     - this table
     - done
   * - A1
     - high
     - A frozen wrapper that held the read enable high during writes would
       write through, so a read data register gated on reads would keep a
       stale word; and a proof with the macro as a black box sees a free output
       and fails at once.
     - The specification states that every wrapper drives the read enable as
       its enable without its write (as the frozen wrappers do); the wrapper
       proofs share one macro model whose output changes only at an edge with
       memory and read enables high.
     - make equiv-seq
     - passed in run signoff-03 (the wrappers' proofs)
   * - A2
     - medium
     - An enable taken from a registered phase or event is one edge late:
       ``frame_seq`` loads the grid index at the edge that enters the load
       phase, while its state register still reads idle.
     - Every enable is the OR of the process's own assignment conditions in
       the cycle before the edge, or a wider condition that includes the entry
       condition.
     - make equiv-seq; the locked testbench
     - passed in run signoff-03: the proofs and every bench run
   * - A3
     - medium
     - A gate enable held open changes no value anywhere, so no test can catch
       that mutant.
     - The sign-off sets aside mutants that a proof shows change no output.
       The activity probe fails when a gate's duty over the peak window
       reaches one half, which a gate held open breaks.
     - make power-activity
     - partly: the activity probe passes, and failed with two gates forced open; the sign-off did not set aside the mutant that holds every gate's test enable high (signoff/pending)
   * - A4
     - medium
     - Hold-cell removal judged in the functional mode alone removes a cell
       that a scan path needs in shift.
     - A cell stays if a path through it would fall below 0.10 ns of hold at
       either corner in either mode; the scan shift simulation runs on the
       final netlist.
     - the top level's ECO stage; check-scan-top-final
     - passed in run signoff-04: flat hold in shift +0.092 ns at the fast corner; scan shift passes on the final netlists
   * - A5
     - medium
     - An asynchronous clear of the frame sequencer decoded from its state
       would break a frame that must complete.
     - None needed: the sequencer abandons a load synchronously when the
       synchronized acknowledge falls, and only the request flop takes the
       handshake reset (specification, section Clocks, resets and modes).
     - ``test=resets``, ``test=sweep_sample``
     - passed (release 1.1)
   * - A6
     - low
     - The outcome of a request held high across the release of the core reset
       seemed undefined.
     - None needed: a request is one cycle with ``reg_req`` high, and the first
       request taken after the release is the one sampled at the third edge
       (interface specification, section Register port).
     - ``test=resets``
     - passed (release 1.1)
   * - A7
     - low
     - No engine was named for proofs over wide sums, and the installed Yices
       can pass a false property there.
     - Proofs over the solver's sums run on z3 or property-directed
       reachability, never on Yices.
     - make equiv-seq
     - passed: the proofs run on ABC's engines, and replay a trace on z3
   * - B1
     - medium
     - The only clock gate has drive 1: driving 8 register pins it gives a 155
       ps edge at the slow corner, and beyond 37 um of wire into a drive-16
       buffer it passes 150 ps.
     - A gate drives one tree buffer of drive 4 or 8 beside it.
     - the clock stage's gate check; the sign-off's slew check
     - passed in run signoff-04: the sign-off's slew checks at both levels
   * - B2
     - medium
     - The gate takes the clock about 0.6 ns before its registers, so an enable
       at the channel's worst slack would miss the gate's setup.
     - Enables are a few gates from registers, and the flow times every gate's
       enable on the built tree; the run record gives the worst enable slack.
     - the flow's timing reports; the sign-off's setup check
     - passed: worst enable slack +1.291 ns in the channel and +0.798 ns at the top level, slow corner, in run signoff-04
   * - B3
     - medium
     - The channels gain gated groups but kept the platform's cut resistance,
       the error behind the top level's 0.41 ns spread.
     - Both levels use the kit's cut resistance in every stage, and each
       level's register spread is reported against its skew aim.
     - clock spread report of both levels, runs signoff-03 and signoff-04
     - not met: spread 0.263 ns in the channel (aim 0.15) and 0.764 ns at the top level (aim 0.20) in run signoff-04
   * - B4
     - medium
     - Judging each hold cell alone can remove three cells in series that
       together are needed.
     - Cells are removed one at a time, each removal timed again before the
       next, and the layout is extracted and timed after the last.
     - the top level's ECO stage
     - passed in run signoff-04: 686 hold cells at the top level, those in front of memory pins kept, hold +0.068 ns at sign-off
   * - B5
     - low
     - As A1: the read enable during writes was not stated.
     - As A1.
     - make equiv-seq
     - passed, as A1
   * - B6
     - low
     - The reset bound's reasoning took 1.2 ns of clock latency, which the top
       level's tree cannot have, since the partitions' own trees add 1.07 ns.
     - The reasoning now uses the spread of clock arrival between
       synchronizers, which is what counts for a release timed without
       latency.
     - flat timing's reset section, runs signoff-03 and signoff-04
     - passed in run signoff-04: worst reset slack +1.482 ns against 5.0 ns, the top level's part at most 2.340 ns

Test mode run of release 1.2
----------------------------

This finding came from a failing testbench run, not from a reading of the
plan. The fix changes RTL that was frozen, so it is recorded here with the
plan's other findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - G1
     - medium
     - With ``test_mode`` high and ``scan_en`` low after reset, the register
       port's request, CONTROL and THRESHOLD registers and the statistics
       reader's reply registers load at every edge, because their clock gates
       alone hold them: CONTROL takes every request's write data, no packet
       leaves, and statistics items come from the wrong beat (run gates_open,
       5,348 errors in 9,049 checks).
     - Each of these registers takes its load condition in its own process,
       as the specification's section Clock gating asks of every gated
       register. Both modules are proved sequentially equal to the frozen RTL
       with the test enable low.
     - ``test=gates_open``; make equiv-seq
     - passed in run signoff-04: the run passes in RTL and on both netlists, and make equiv-seq proves 21 of 21

Clock distribution of release 1.3
---------------------------------

The clock distribution of release 1.3 was read twice before it was built. A
first reading of its aim, with the requirements, the plan, the locked limits
and the released repository, gave rows C1 to C5. The written plan (the
specification's section Clock trees and the floorplan's section Clock
distribution) was then read by a reader who had no part in it, with the
requirements, the measured data of run signoff-04 and the kit, and who built
each case with the timer on that run's databases (rows C6 to C12). Checked
without a fault in that reading: the latency table's arithmetic, the wire
values of Metal5 and TopMetal1, the view's 1.32 ns at a 0.1 ns edge, the layer
directions and the free TopMetal1 in the channel between channels 0 and 1, rows
for the root, the repeater, the centre and the bottom driver, the fanout of the
trunk's nets, hold from the partitions into the link registers and back, the
5 % derate on the padding (about 0.03 ns), the padding's power (about 0.2 mW)
and the group counts.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - C1
     - high
     - The late registers of release 1.2 hang on gated leaves with about
       0.9 ns of subtree behind each gate. Balancing only the trunk leaves
       them late, and the 0.20 ns aim missed.
     - Each gate stands at the centre of its registers and its subtree is
       built first. The gate is then a sink of its group's tap whose
       insertion delay is its own and its subtree's, and the tree builder
       feeds it that much earlier on the same tree as the free registers
       beside it. Every gated net is named to the tree builder.
     - clock spread report at the tree stage and on the final extraction,
       per unit
     - passed in run signoff-05: top level 0.101 ns at the tree stage and 0.164 ns on the final extraction, against 0.20 ns; all 45 gated nets built first
   * - C2
     - medium
     - A register port group at the left edge, 2,100 um from the centre by
       wire, would set every branch's delay, and ``core_clk`` would reach
       the partitions about 0.62 ns after ``sample_clk``, past the 0.45 ns
       that the channel's shift constraints cover.
     - The register port's registers stand at the region's left edge beside
       the centre, so they take the region's tap with no feed of their own.
       The clock spread report gives the two clocks' skew at each partition
       pin and fails past 0.45 ns.
     - clock spread report, slow corner; flat timing in shift
     - passed in run signoff-05: at most 0.158 ns at the partition pins; flat timing in shift passes (reset +2.650 ns against 10.0 ns)
   * - C3
     - medium
     - Branches down the channel between channels 0 and 1 and along the band
       right of the region, and centre buffers in the mouth of that channel,
       undo the floorplan's congestion fixes.
     - The centre stands four rows up the channel beside the region. The
       bottom drop and channel 2's feed are single nets on Metal5 and
       TopMetal1, driven from rows beside them, and the band keeps its
       blockages.
     - global routing overflow at the route stage
     - centre and drops built as planned; the overflow fell from 6,352 to 2,799 in run signoff-05 but misses the aim of 1,402 (release record 1.3)
   * - C4
     - medium
     - The stages before routing estimate every net with the platform's cut
       resistance, so the tree reads out of balance later and hold repair
       pads to the wrong reading.
     - From the tree stage on, clock nets are estimated with the kit's cut
       resistance and signal nets with the platform's.
     - hold cells by stage; spread at the tree stage against the final one
     - passed in run signoff-05: 277, 1,232, 1,232 and 572 hold cells after placement, the tree, the route stage and the ECO; spread 0.101 ns at the tree stage against 0.164 ns final
   * - C5
     - low
     - A shift comparison on the sign-off's functional view fails by far,
       and one on new shift views checks files that no sign-off loads.
     - The partition hands off shift views at three corners under library
       names of their own, the reset comparison runs in shift on them, and
       the integration guide states that flat timing alone holds the 10.0 ns
       shift bound at the top level.
     - flat timing's reset comparison in make signoff; the integration
       guide's view table
     - passed in run signoff-05: three shift views in make handoff, and all 8 partition reset pins within 20 ps of flat timing in shift at each corner
   * - C6
     - high
     - Placement estimates price every wire on the platform's mean layer. A
       drive-16 feed of 1,580 um to channel 2's pin reads 0.6 ns of wire and
       a 1.14 ns edge, against about 0.16 ns on its own layers, so padding
       the other pins to it would put them 0.34 ns late once routed (0.64 ns
       of ``core_clk`` after ``sample_clk`` at channel 1).
     - The trunk's long nets are written as parasitics on their own layers
       (Metal5 along x, TopMetal1 along y, with the kit's cuts) and read over
       the estimates, and the router keeps them on those layers.
     - partition pins' arrival and edge at the tree stage against the final
       extraction
     - passed in run signoff-05: the router kept the trunk's 11.1 mm of wire on Metal5 and TopMetal1 but for 30 um, and the four pins take core_clk from 0.803 to 0.838 ns late on the final extraction
   * - C7
     - high
     - The kit's cut resistance alone does not bring the tree stage to the
       extraction. In run signoff-04 the late registers came from clock nets
       routed around channel 1 through the channel between channels 0 and 1
       (0.77 ns for a stage estimated at 0.31 ns).
     - Every group's tap lies on its own side of the partitions, so no tree
       net crosses one. The spread is read at global routing before detailed
       routing as well.
     - spread at global routing and on the final extraction
     - passed in run signoff-05: 0.184 ns at global routing, 0.164 ns final
   * - C8
     - medium
     - The plan blamed the gated groups. In run signoff-04, 115 of the 129
       registers later than 2.5 ns were free, and the tree builder already
       balanced gates by their insertion delay.
     - The specification names the long clock wires across the partitions
       as the cause, and the gates keep their place in the plan for the
       groups' balance alone.
     - the specification's section Clock trees
     - done
   * - C9
     - medium
     - Channel 2's 1,580 um feed has no repeater: its edge at the pin is
       0.33 ns, where the view's insertion delay is 1.41 ns, not 1.32.
     - A repeater at the east end of the band beneath the region halves the
       feed, and the insertion delay is read from the view at the edge that
       the pin has.
     - partition pins' edges at the tree stage and on the final extraction
     - passed in run signoff-05: channel 2's pin within 0.035 ns of the others
   * - C10
     - low
     - The plan's 0.81 ns for ``sample_clk`` at the partition pins is not
       what run signoff-04 measured (0.53 to 0.69 ns early), so its margin to
       0.45 ns was overstated.
     - The skew is measured at each pin, late ``core_clk`` against early
       ``sample_clk``, and the sample clock gets a planned tap for each
       partition.
     - clock spread report, slow corner
     - passed in run signoff-05: 0.111 to 0.158 ns
   * - C11
     - low
     - The plan's latencies mixed the spread report's late arrival, the
       sign-off's mean and nominal figures.
     - Latencies and the spread aim are given in the spread report's
       measure, the late arrival at the slow corner, and the insertion delay
       is read from the current view when the trunk is built.
     - the floorplan's section Clock distribution
     - done
   * - C12
     - low
     - Facts of the written plan did not match the data: rows in the
       channel between channels 0 and 1 under a blockage, the pin 1,878 um
       from the inner corner, channels 0 and 1 sharing a feed, the port
       segment's length and about 20 registers in no group.
     - The floorplan's section Clock distribution is brought to the built
       layout, and every sink falls in a group by place.
     - the floorplan's section Clock distribution
     - done

Metal-only revision 2 of release 1.4
------------------------------------

The plan of revision 2 was read by a reader who had no part in it, with the
requirements, the plan, the locked limits and release 1.3's repository, which
gave rows E1 to E5. That reading checked without a fault: that ``~port_free``
is exactly a waiting word at the edge where ``reg_ack`` rises, since
``reg_rdata`` loads at that edge; that the bit reads 0 after a core reset and
in the first access after it, and that a sample reset alone does not touch it;
setup of the new ``tap_ready`` path and the cost of a longer ``port_free`` net
to the existing ``tap_ready`` paths (hand estimates from the kit's Liberty);
hold at the fast corner; slew and capacitance of the drive-1 spares; antenna by
layer change; revision 2's limits; the testbench staying at twelve runs; and
the power bar.

The written revision (the specification's section Revisions, the interface's
register table, the scripts under ``eco/rev2`` and the built databases) was
then read by a reader who had no part in it, with the requirements, who gave
rows E6 to E8. Checked without a fault in that reading: each of the 32
``reg_rdata`` next-state functions of revision 2's netlist against revision
1's, proved with a SAT check on the extracted cones (29 bits unchanged, bits 0,
1 and 9 exactly as the RTL, unreachable combinations included) and simulated
in concrete states; that the changed nets reach no other flop; the two DEFs
(components, supply nets, vias and rules identical, 14 nets different, no
clock net among them); slack, slew and load of the touched nets on the final
extraction; antennas; the patch step on shifted, stale, reversed and fuzzy
patches; the testbench's sampling edge, with a mutant whose ``link_waiting``
is one cycle late; the overlay equivalence; and the frozen table and goals.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - E1
     - high
     - A spare in series in front of the ``reg_rdata`` flops of bits 0, 1
       and 9, which also carry the tap read-back's rounding and saturation
       (``reg_rdata[1]`` was the second-worst core endpoint in run top-11),
       would cost 0.30 to 0.55 ns at the slow corner with no sizing allowed,
       about -0.3 ns.
     - The change enters the plain-register term before it joins the tap,
       estimate and snapshot terms. Every touched endpoint is timed on the
       first ECO netlist before routing, and the edit stops below 0.15 ns of
       setup or any negative hold.
     - the edit's endpoint table before routing, the final extraction's,
       flat timing and the sign-off of revision 2
     - passed in run signoff-06: ``reg_rdata[9]`` +0.614 ns before
       routing and +0.540 ns on the final extraction, every touched endpoint
       at least 0.540 ns of setup and 0.218 ns of hold, sign-off setup
       +0.510 ns
   * - E2
     - medium
     - The ``ID`` and ``STATUS`` selects are case items, so no net keeps
       their names after synthesis, and a query by name finds nothing.
       Built from the registered address, the change would take about 20
       spares, every NOR2 of the four groups.
     - Revision 1's netlist was searched for nets that carry the terms, and
       each one is proved equal to its expression before the edit. Both
       selects, ``port_free`` and two plain-register terms already exist, so
       the change takes four spares and moves three gate inputs.
     - ``make terms-rev2``; the specification's cell list
     - done: 4 terms proved and 2 wrong ones rejected in run signoff-06;
       4 spares used
   * - E3
     - medium
     - Routing a finished layout again moves wires of other nets, clocks
       among them (a clock net of the top level once went from 0.13 to
       0.32 ns a stage at the fast corner), and the frozen clock tree check
       covers cells, places and sinks, not wires.
     - The touched nets are routed in a session where every other net is
       held as fixed shapes, and only their wires are spliced back. No clock
       net may be touched. The sign-off bounds ``nets_rerouted`` at the 14
       touched nets, and the clock spread report runs on revision 2 and is
       compared with revision 1's.
     - the ``frozen`` figures and goals of revision 2's sign-off; the clock
       spread comparison
     - passed in run signoff-06: ``nets_rerouted`` 14 of at most 14,
       ``clock_tree`` 0 changes, spread +0 ps against revision 1
   * - E4
     - medium
     - The sequential equivalence against the frozen RTL cannot leave bits
       out, and leaving bits 9, 1 and 0 out at every address would also pass
       an ID select that ignores ``req_addr[1]``.
     - ``make equiv-rev2`` proves revision 2's RTL equal to revision 1's
       with an overlay that replaces ID bits 1:0 and STATUS bit 9, selected
       by the registered address, over every output, and requires the proof
       without the overlay to fail in those bits. Two bad copies are seen to
       fail.
     - ``make equiv-rev2``, ``make equiv-rev2-demo``
     - passed in run signoff-06: overlay PROVED, bare FAILED in
       ``reg_rdata`` bit 9; both bad copies FAILED in CI
   * - E5
     - medium
     - Revision 2's design file names patched copies under ``build/``,
       which only make writes, so a clean checkout fails the sign-off's
       design check, and GNU patch applies with fuzz and exits 0 on a shifted
       hunk.
     - Every revision 2 target depends on the patch step, which applies with
       no fuzz and fails on an offset, a reversal or a reject. CI runs it
       with revision 2's lock, design and bench.
     - CI on a clean clone; ``eco/rev2/test_apply.sh`` in the own checks'
       test
     - passed: CI on a clean clone of aa74483, 13 of 13 steps in 941 s;
       the shifted and the stale patch refused
   * - E6
     - medium
     - A revision 2 that sets bit 9 on every plain register read while a
       word waits passes all twelve runs, because only ``STATUS`` is read
       while ``tap_ready`` is random.
     - The lowlevel run also reads the other plain registers and an unmapped
       address while a word waits, checks their values, and fails unless it
       made such reads.
     - the testbench patch, run lowlevel
     - passed: the leaking revision fails lowlevel with 22 errors; all
       twelve runs pass on revision 2 in run signoff-06
   * - E7
     - low
     - Revision 2 changes ``tap_ready``'s setup requirement in the slow view
       from -0.39 to 1.49 ns, and the hand-off and integration guide did not
       say which views are revision 2's.
     - ``make handoff`` writes revision 2's views beside revision 1's, and
       the integration guide, section Revisions, names them with the new
       requirement and its slack.
     - the integration guide; ``make handoff``
     - done: ``make handoff`` writes 10 files of revision 2
       beside revision 1's 10 and the channel's 13
   * - E8
     - low
     - The specification said that bit 0 loses the ID select at ``_31141_``,
       whose moved input carried only the address decode ``req_addr == 0``.
     - The sentence names the address decode and the term it was ORed with.
     - the specification's section Revisions
     - done

160 MHz grade of release 1.5
----------------------------

The plan of the 160 MHz grade was read by a reader who had no part in it, with
the requirements, the plan and release 1.4's repository, by reading and hand
calculation from the kit's Liberty and the repository's runs. That reading gave
rows F1 to F5 and checked without a fault: power scaled to 160 MHz (81.74 mW x
160 / 137.5 x 1.05 = 99.9 mW, the bar), static drop and current density scaled
the same way, the frame interval (a frame is 1,333 core cycles at 6.25 ns, so
1,855 cycles still fit within two frames), the channel's crossing bounds
following the core period, and the testbench's ``+period_ns`` giving exactly
6,250 ps.

The built grade (its scripts, constraints, floorplan settings, the checks on
it and the development build's reports) was then read by a reader who had no
part in it, which gave rows F6 to F15. Checked without a fault in that
reading: that the grade's constraints differ from the released ones only in the
period, the crossing bounds and the reset bound, with every exception's reason
kept; that no change to a shared script alters the released path; the
stage stamps and the dependency on revision 2's patched sources; the
checksum comparison's logic; that each of the five deliberate changes fails the
footprint check; that the other own checks read the grade's files; and the
documents' figures (read path, frame cycles, 21 cycles, 95 and 99.9 mW, the
reset parts of release 1.4).

The clock balance and setup skew that the grade's top-level ECO gained after
run signoff-07 were read in the same way, from the procedures, the settings,
the ECO script that both grades run and the log and reports of the
development build, which gave rows F16 to F24. Checked without a fault in that reading: that the
balance measures the spread as the own clock spread report does (the same
registers, memories left out, the slow corner's functional scene), the walk
through clock gates, that port and macro endpoints are skipped, that every
trial drive is taken back with its recorded cell, that every net that a trial
stripped was routed again with no router marker, and that the setup skew loop
ends.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - F1
     - high
     - The memory read was budgeted with about 0.18 ns of register setup.
       The macros' clock to output at the slow corner is 5.31 ns (256x48,
       0.107 ns clock slew, 5.1 fF), 5.58 ns with the 5 % derate, the scan
       register's setup 0.32 to 0.34 ns and the uncertainty 0.22 ns, so the
       path takes 6.12 ns before wire and skew: -0.02 ns against the 0.15 ns
       flat margin, and -0.17 ns with the macro clocked 0.15 ns after its
       register.
     - Each memory's clock is taken from the tree a planned 0.30 ns before
       its read registers' mean arrival, like the clock gates and partition
       pins. The memories' negative input setup and long write hold absorb
       the lead. The read registers behind clock gates are timed by their own
       branch.
     - the memory read path group at placement and after the tree; the
       grade's sign-off and flat timing; the memory clock leads in the clock
       spread report
     - passed in run signoff-09: memory read paths +0.414 ns (channel) and
       +0.392 ns (top level) on the flow's extraction, leads 0.26 to 0.55 ns,
       sign-off setup +0.422 and +0.345 ns
   * - F2
     - medium
     - The block's reset release bound of 5.0 ns was derived from 7.27 ns
       (5.0 ns plus 1.2 ns of spread between synchronizers plus 0.22 ns). At
       6.25 ns that sum is 6.42 ns, so synchronizers could release two
       cycles apart while every check passes.
     - The grade's bound is 4.8 ns (at most 4.83 ns from its period),
       shared as 2.8 ns for the top level and 2.0 ns for the partition.
     - the grade's constraints and flat timing of the reset paths, with the
       views compared against flat timing
     - passed in run signoff-09: flat reset +1.874 ns against 4.8 ns, top
       level's part at most 1.852 ns, partition's 1.075 ns, the views within
       20 ps
   * - F3
     - medium
     - A grade RTL patch had to pass the locked testbench, which fails on
       revision 2's top level at its ``ID`` reads, so no top-level change
       could ever pass.
     - A top-level change must pass revision 2's patched testbench and a
       channel change the locked testbench. Both patch files of revision 2
       are locked.
     - the grade's bench, mutants and coverage at both levels
     - passed in runs signoff-07 and signoff-09 with no grade patch: bench,
       mutants (top 26 of 30, channel 26 of 30) and coverage at both levels
   * - F4
     - low
     - At 6.25 ns the runs, paced by the sample clock, hold 1.16 times as
       many core edges, about 38 to 42 s for the twelve against the 40 s
       above which the sign-off notes that gate simulation and mutants slow
       down.
     - The run time is measured at 6.25 ns and recorded, and the grade's
       configurations take the released top level's patience of 3.
     - the grade's ``rtl_simulation_s`` and its note
     - done: 31.8 s for the twelve runs in run signoff-07, 43.0 s in run
       signoff-09 (noted by the sign-off, whose gate simulation and mutants
       passed), 35.8 s alone; patience 3 in both grade configurations
   * - F5
     - low
     - The minimum reset length of 4 sample periods (131 ns) was also given
       as 18 core cycles, which at 6.25 ns is 112.5 ns.
     - The grade's documents give 4 sample periods, 21 core cycles at
       6.25 ns.
     - the specification's section Speed grades; the integration guide
     - done
   * - F6
     - high
     - The development build missed the grade's spread aims on the final
       extraction: 0.212 ns at the top level (aim 0.20 ns) and 0.185 ns in the
       channel (aim 0.15 ns), so the clock spread report, the grade's own
       checks and ``make signoff`` fail.
     - The spread aims stay. The causes found and fixed are in the release
       record of release 1.5: memory clock stubs that slowed the leaves below
       them, drive-4 chains in the region's tree and the crowded corner of the
       channel between channels 0 and 1.
     - the clock spread report of the grade, in its own checks
     - missed at the top level in run signoff-07, 0.260 ns; met in run
       signoff-09 after the ECO's clock balance (rows F16 to F24), 0.178 ns
       at the top level and 0.137 ns in the channel
   * - F7
     - medium
     - The partition's port budgets were the released ones, 2.0 ns for the
       top level's register and wire, while the grade's top level took
       2.44 ns to ``cfg_enable`` and ``cfg_period``.
     - The budgets are derived from the grade's top level: 2.6 ns for
       ``cfg_enable`` and ``cfg_period``, 2.0 ns for the other inputs (at most
       1.40 ns measured) and the outputs (at most 1.39 ns).
     - the grade's partition constraints; the top level's sign-off and flat
       timing of those paths
     - passed in run signoff-07: the channel signed off on the new budgets,
       setup +0.422 ns
   * - F8
     - medium
     - Nothing held the block's power to the grade's 100 mW.
     - A goal of the top level's sign-off holds ``power_mw`` to at most
       100 mW.
     - the goals of ``sorgue_iqe_160``
     - passed in run signoff-07: 83.76 mW, goal at most 100 mW
   * - F9
     - medium
     - With ``GRADE=160`` revision 2's rules took the grade's constraints and
       database and wrote into revision 2's folder (``make GRADE=160
       synth-rev2`` resynthesized revision 2 at 6.25 ns), and ``make
       GRADE=160 signoff`` mixed the grades.
     - Revision 2's rules are defined only without ``GRADE``, and the
       project's and the grade's own targets stop when ``GRADE`` is given.
     - ``make -n GRADE=160 synth-rev2`` and ``make -n GRADE=160 signoff``
       stop
     - done
   * - F10
     - medium
     - The footprint check took its reference from the top level's build
       folder, which is the grade's own with ``GRADE=160``, so it could
       compare the grade with itself and pass.
     - The reference is revision 1's final DEF by its path, the check refuses
       a reference that is the layout itself, and a partition that the
       reference lacks fails it. Revision 1 is the reference because the
       drop-in rule names release 1.3's top level; revision 2 is metal-only
       and has the same ports, taps and slots.
     - the footprint check and its five changed layouts in the grade's own
       checks
     - passed in run signoff-07: the grade's footprint equals release 1.3's,
       and each of the five changes fails
   * - F11
     - low
     - The four-state reset check ran the grade's RTL at the released core
       period of 7.2727 ns.
     - The check takes the core period from ``+core_period_ns`` and runs the
       grade at 6.25 ns, and prints the period.
     - the grade's four-state reset check
     - passed in run signoff-07 at 6.25 ns
   * - F12
     - low
     - The path group reports depended on a stage's input checksums, not on
       its database, and could read a stale database.
     - Each report depends on its stage's database.
     - the path group reports of the release record
     - done
   * - F13
     - low
     - The memory clock procedure may pick any net of the tree with room, a
       held trunk net included, and for a write port the nearest such net,
       not only a leaf.
     - None in this release. Excluding held nets and non-leaves changes the
       tree stage of both levels and, through the partition's views, the top
       level's synthesis, and the build that tried it missed the grade's
       setup. No held net is chosen in the grade's trees (their tree logs),
       and the specification describes the procedure as it stands.
     - the tree logs of both levels
     - open
   * - F14
     - low
     - The checksums of release 1.4 covered netlists and final DEFs, not
       revision 2's synthesized netlist, the views or the hand-off files, and
       the comparison builds nothing.
     - Revision 2's synthesized netlist is added. ``make signoff`` runs the
       comparison after every level is built. The views and hand-off files
       stay out, because they are written from the listed databases.
     - the comparison in ``make signoff``
     - passed in run signoff-07: 9 files the same
   * - F15
     - low
     - The grade's early sign-off in CI ran on the synthesized netlists,
       before the scan chains are stitched. On a clean clone the top level's
       two exceptions between the clocks, which time its chains, matched no
       path there, and CI failed.
     - The top level's early sign-off runs on its placed DEF, as the released
       top level's does, and the channel's on its synthesized netlist. CI
       builds release 1.3's top level first, whose final DEF gives the grade's
       ports.
     - ``make ci-160`` in CI on a clean clone
     - passed: CI on a clean clone of 2dbc6e4, 14 of 14 steps in 1,286 s
   * - F16
     - high
     - The pad estimate looked the registers below a buffer up by the
       database's names, whose bus brackets are escaped, while the arrivals
       are kept by the timer's names. It shifted 97 of the 2,741 registers, 39
       of the 399 below ``clkbuf_leaf_2_clock_region_net``, and 10 of the 11
       estimated pads were refused once made.
     - The registers below a buffer are named through the timer.
     - the ECO's log in run signoff-09
     - done for the names. The estimate stays coarse, because a pad's own
       delay and its load on the net into it differ from one buffer to the
       next: in run signoff-09 three estimated pads were kept and 42 refused
       once made, 15 of them on setup and the rest on their arrivals
   * - F17
     - high
     - A refused pad put its buffer's nets up for routing again, and the
       balance sizes buffers that drive only other tree buffers, which the
       ECO's own sizing step leaves alone. Upper nets of the region's tree
       came out of routing with other wires (18 % more capacitance on one),
       and the spread rose from 0.172 ns at the end of the balance to
       0.182 ns on the final extraction.
     - A refused pad no longer returns its buffer; the net that its trial
       stripped is routed again as any changed net. Moves on upper buffers
       stay, because they are the ones that delay a whole group of early
       registers, and the window of 0.15 ns leaves room for their routing.
     - run signoff-09's spread at the end of the balance and on the final
       extraction
     - open: the upper nets are still routed again
   * - F18
     - medium
     - The second balance pass spent the setup that the setup skew had
       gained, down to its floor of 0.15 ns, and moved one branch back and
       forth.
     - A pass keeps setup over the lower of the setup target and its value
       when the pass starts.
     - the ECO's log in run signoff-09
     - done
   * - F19
     - medium
     - The balance read no hold, and the setup skew read hold at
       ``fast_func`` alone, down to 0 ns, against the 0.03 ns bar.
     - Both keep hold in both modes at the fast corner over the lower of
       0.03 ns and its value before the move.
     - flat hold in run signoff-09
     - done
   * - F20
     - low
     - The slew guard reads the changed cell's own output, not the net into
       it or the clock pins further down.
     - None. The sign-off's clock and electrical checks read every pin of the
       tree, and the tree's aim of 0.20 ns at the slow corner is under their
       limits.
     - run signoff-09's clocks and electrical checks
     - open
   * - F21
     - low
     - The settings' comments gave a setup floor of 0.15 ns where setup
       repair had left 0.142 ns, room of 0.05 ns that the passes, ending
       outside the window, did not leave, and a move count that included
       refused pads.
     - The comments give the floors as the procedures take them, and the log
       counts refused pads apart.
     - reading
     - done
   * - F22
     - low
     - The window is centred again every round, so the measure that a move
       must lower changes between rounds, and only the cap of 400 rounds
       bounds a pass.
     - None. A register with no move is set aside for the pass. In run
       signoff-09 the two passes kept 13 and 2 moves and refused 34 and 8
       pads.
     - the ECO's log in run signoff-09
     - open
   * - F23
     - low
     - Taking a trial pad out called ``remove_buffers`` on a name without
       checking that it matched one cell; given none, the command strips every
       buffer of the design.
     - The pad must be found once, or the ECO stops with an error.
     - reading
     - done
   * - F24
     - low
     - The setup skew takes the worst paths of every group, so paths that no
       clock move helps (port paths under a bound without latency) could take
       its slots, and a sample clock buffer could be moved outside the range
       guard, which reads the core clock alone.
     - None in this release: in run signoff-09 the worst such paths kept
       0.564 ns (reset recovery) and 0.700 ns (scan input), and no sample
       clock buffer was chosen.
     - the ECO's log in run signoff-09
     - open

Rectangle derivative of release 1.6
-----------------------------------

The plan of the rectangle derivative was read by a reader who had no part in
it, with the requirements, the plan and release 1.5's repository, by reading
and hand calculation from the kit's files and the repository's runs. That
reading gave rows D1 to D3 and checked without a fault: that both orientation
options fit the outline bound (a column of 380 um and an arm of 180 um give
5,460,025 um2, the upper pair in MX and R180 with 365 and 170 um gives
5,486,433 um2), rows for the released top level's 396,900 um2 of cells at the
0.62 density (about 640,000 um2 needed, about 1.07 mm2 given), about 410 wires
up a 380 um column against 1,583 vertical tracks on Metal2 and Metal4, channel
3's one-stage statistics pipeline (717 to 1,133 um of wire, shorter than the
L's, which closed), the reset bound (at most 2,501 um of path), ``tap_ready``
into ``reg_rdata[9]`` (about 2,050 um more wire than in the L), clock skew at
the partition pins, the static drop at channel 2's far corner, the tap
currents and the TopMetal2 spacing.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 15 7

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run
     - status
   * - D1
     - medium
     - The rectangle draws revision 2's 30 mutants, since the draw follows the
       RTL's text. The command's proof of stat_port's count-enable mutant left
       an empty log in four of nine runs on that RTL (runs signoff-07 and
       signoff-09 for revision 2, a run alone, the 160 MHz top level's first
       release run), each giving 25 of 30 against 26, so a release bar of
       nothing pending holds only when a CPU-limited proof finishes.
     - The load was read: in run signoff-09 revision 2's sign-off ran with 8
       jobs on the machine's 15 cores, one thread per core, and the last CI
       step of that session ran beside it only until 16:13, while the proofs
       that left empty logs ran from 16:15 to 16:22 with the sign-off's own
       jobs alone. Each was stopped by its limit of 20 s of CPU time, which
       other work on the machine barely moves, before it wrote a line. The
       160 MHz grade's first release run, which failed, ran with 6 jobs
       beside the channel's 6, within the cores for the channel's six
       minutes, and the run alone on revision 2 (18:07) failed as well. ``make signoff`` now starts each top
       level's sign-off only when its cores are free and records the load
       while it runs. Where the proof stays undecided, every attempt is
       recorded and the level stands OPEN on a ``tool:`` row for that mutant
       alone.
     - the rectangle's mutants in run signoff-10 and its release run, each
       26 of 30 with the mutant proved equivalent; revision 2's and the
       160 MHz grade's proofs of it stayed undecided in run signoff-10 with
       the cores free, and both passed when signed off again (release record
       1.6)
     - done
   * - D2
     - low
     - Release 1.5 had no committed checksums, only the md5 prefixes of two
       final DEFs in a run record, and the make file compared release 1.4
       alone, so the first change to a shared script would be compared with
       nothing.
     - Release 1.5 was rebuilt at commit 004800d, before any shared script
       changed; its final DEFs matched run signoff-09's prefixes (cc19afe8,
       f981bf29), and ``runs/release-1.5.sha256`` holds the sums of its six
       netlists and final DEFs. ``make check-release-1.5`` compares them and
       ``make signoff`` runs it. A copy with one changed byte in the grade's
       top-level DEF failed it.
     - ``make check-release-1.5`` in run signoff-10, passed on all six files
     - done
   * - D3
     - low
     - The released top-level SDC holds crossing exceptions that match no path
       on the synthesized netlist (row F15), so the rectangle's early sign-off
       in CI needs a placed DEF, a third top-level placement, while CI took
       1,303 s against its 20-minute aim.
     - CI runs its steps in four lanes side by side within the 15 cores, and
       the rectangle's lock, design, testbench, early sign-off and floorplan
       check on its placed DEF join the layout lane.
     - CI on a clean clone of 18d08f8: 16 of 16 steps in 702 s
     - open

The built derivative (its floorplan, grid and clock scripts, constraints, make
rules and own checks, the development build's reports and layout pictures) was
then read by a reader who had no part in it, by reading and parsing files only,
which gave rows D4 to D9. Checked without a fault in that reading: the outline
by hand (2,747.52 x 1,996.62 um, 5,485,753 um2, the column's 393.11 um rounded
down to 392.64), the partitions' slots and orientations and that the partition
is release 1.4's byte for byte, every port on its edge and none on the top, the
memories beside the sample registers, the TopMetal1 pairs 53.68 um into the
mirrored gaps, the tap places against the committed list, the grid's
connectivity, the TopMetal2 spacing, the constraints (the released ones but for
the title), flat timing at three corners in both modes, the reset paths, the
skew at the partition pins, the trunk's rules, the aims, the sign-off
configuration and the rules' handling of ``DERIVATIVE``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 15 7

   * - id
     - severity
     - failing case
     - fix or reason for none
     - test or run
     - done
   * - D4
     - medium
     - The tap link's and the register port's output registers stood 826 to
       1,173 um from their pins: the floorplan placed only the sample
       registers and the port buffers, and the floorplan check read only the
       pins' edges.
     - The floorplan fixes every register that drives a ``reg_*`` or ``tap_*``
       port in the arm's rows nearest its pin, from its edge up to 80 um in.
       The floorplan check's item ``registers`` holds them there and each
       memory's read registers under it, and fails when one is moved.
     - the floorplan check on run signoff-10's final DEF, and its change
       ``registers``
     - done
   * - D5
     - medium
     - The memories' read registers stood 39 to 1,081 um from their output
       pins, not in the band under the memories.
     - The floorplan fixes each memory's read registers in the two rows under
       its pins, at the x of the pin (memory read +1.02 ns). The address and
       write registers stay with placement, since fixed at the pins the
       solver's tap data register missed setup by 0.06 ns.
     - the memory read group in run signoff-10, +1.023 ns at the ECO
     - done
   * - D6
     - medium
     - The development sign-off of the rectangle ran without the partition's
       own sign-off, so its power and drop left the partitions out (11.8 mW)
       and the tap currents read from it put the VSS tap at W/6 at 5.6 %.
     - ``make signoff-rect`` stops unless the partition's sign-off has passed.
       With the partition's currents the same layout draws 82.2 mW, and the
       tap at W/6 still carried 5.6 %, a fault of the grid that the taps' new
       order fixed (release record 1.6, section Trial).
     - the rectangle's sign-off (82.23 mW) and own checks in run signoff-10, all passed
     - done
   * - D7
     - low
     - The specification's new section cited a grid section and a release
       record that did not exist yet, and placed the register and tap logic
       and the memories' registers where the layout did not have them.
     - The grid description has a section on the rectangle, the release record
       exists, and the specification says what is placed where.
     - reading
     - done
   * - D8
     - low
     - The partition budgets report gave the rectangle's slack and wire but not
       the L's, and a commit message gave its worst as 1.23 ns on channel 2's
       core reset, where the report had 0.979 ns on channel 2's sample reset.
     - ``make budgets-rect`` prints the L's slack and wire beside the
       rectangle's and counts the groups whose wire grew; the release record
       gives the figures of the final floorplan.
     - ``make budgets-rect``
     - done
   * - D9
     - low
     - CI's lanes read the same stage stamps, whose recipe wrote one fixed
       temporary file, so one lane could delete or move another's list.
     - The stamp writes its list to a file named by the shell's process.
     - CI on a clean clone of 18d08f8, 16 of 16 steps; a race is not
       excluded by one run
     - done
