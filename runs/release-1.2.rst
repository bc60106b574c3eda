release-1.2: Sorgue-IQE release 1.2, power recovery
===================================================

Release 1.2 takes the block's power over the workload's peak window from
105.79 mW to 79.59 mW (-24.8 %), and its workload energy from 124,776 nJ to
93,872 nJ, at the same function, workload and window: M = 4, frame interval
2.000, frame cycles 1,855, window 72.771 to 1,252.246 us in both releases, and
the sign-off's power settings as released. It rests on run signoff-04, ``make
signoff`` from a clean checkout of 3b8d447, and on ``signoff run --release``
at both levels on its databases (section Release runs). **Both levels are
signed off**: SIGNOFF PASS in run signoff-04 and in both release runs, with
``signoff/pending`` empty.

The RTL changed for the first time since the freeze, and every changed module
is proved sequentially equal to its version at 481d2a8. Run signoff-03, the
first build of this release, missed the top level's mutant bar (25 of 30
caught, 26 needed): one survivor changed the solver's accumulators only while
``test_mode`` held their clock gates open during a fit, which no testbench run
did. The testbench gained that run (gates_open), which first failed on five
register groups that their clock gates alone held since release 1.0. Those
registers now take their own load conditions (section Test mode run), and the
top level catches 26 of 30.

Where the power went and what was done
--------------------------------------

Run power-01 broke release 1.1's figure down: 933 registers of each channel
and 1,853 of the top level were clocked in every cycle, most of them holding,
about 5.4 and 10.2 mW of clock pin power, and the trees that clocked them took
4.1 and 5.9 mW with leaves of 3.8 registers on average. Memories draw power
only for their accesses, which the function needs but for 62 of a bank's 638
reads a frame, and 0.9 % of register toggles fall while a unit has no work.
The changes, largest first:

* clock gates in front of 36 register groups that load rarely (specification,
  sections Clock gating and Changes after the freeze), each register keeping
  its load condition, so that values, names and resets stay those of the
  frozen RTL;
* tree leaves of up to 8 registers within 100 um, where the 50 um bound had
  split them to 3.8 (run power-02);
* the ECO takes back every hold cell that no path needs on the final
  extraction (run power-02, run signoff-03);
* both levels extract and run their ECO with the kit's cut resistance.

The plan was reviewed before it was built (design review, rows P1 to P5, A1 to
A7 and B1 to B6).

.. list-table:: Clock gates added, duty over the peak window (activity probe, channel 0 and the top level)
   :header-rows: 1

   * - gate
     - level
     - register bits
     - enable on
   * - ``accum_mem.u_read_gate``
     - channel
     - 64
     - 11.68 %
   * - ``capture_mem.u_read_gate``
     - channel
     - 32
     - 11.21 %
   * - ``g_bank[0].bank_mem.u_read_gate``
     - channel
     - 64
     - 27.94 %
   * - ``g_bank[1].bank_mem.u_read_gate``
     - channel
     - 64
     - 27.94 %
   * - ``u_accumulate.u_address_gate``
     - channel
     - 8
     - 22.73 %
   * - ``u_accumulate.u_write_data_gate``
     - channel
     - 64
     - 11.05 %
   * - ``u_butterfly.g_write_bank[0].g_write_half[0].u_write_gate``
     - channel
     - 32
     - 25.21 %
   * - ``u_butterfly.g_write_bank[0].g_write_half[1].u_write_gate``
     - channel
     - 32
     - 25.21 %
   * - ``u_butterfly.g_write_bank[1].g_write_half[0].u_write_gate``
     - channel
     - 32
     - 25.21 %
   * - ``u_butterfly.g_write_bank[1].g_write_half[1].u_write_gate``
     - channel
     - 32
     - 25.21 %
   * - ``u_fft_agu.u_pending_gate``
     - channel
     - 8
     - 5.53 %
   * - ``u_fft_agu.u_write_pair_gate``
     - channel
     - 9
     - 22.46 %
   * - ``u_frame_seq.u_grid_gate``
     - channel
     - 16
     - 0.04 %
   * - ``u_frame_seq.u_load_gate``
     - channel
     - 17
     - 11.38 %
   * - ``u_stat_port.u_reply_gate``
     - channel
     - 76
     - 0.62 %
   * - ``u_window.u_coefficient_gate``
     - channel
     - 23
     - 11.25 %
   * - ``u_est_mem.u_read_gate``
     - top
     - 48
     - 4.10 %
   * - ``u_reg_if.u_answer_gate``
     - top
     - 32
     - 6.75 %
   * - ``u_solver.u_cmac.g_accumulator[0].u_accumulator_gate``
     - top
     - 54
     - 12.77 %
   * - ``u_solver.u_cmac.g_accumulator[1].u_accumulator_gate``
     - top
     - 54
     - 11.45 %
   * - ``u_solver.u_cmac.g_accumulator[2].u_accumulator_gate``
     - top
     - 54
     - 17.49 %
   * - ``u_solver.u_cmac.g_accumulator[3].u_accumulator_gate``
     - top
     - 54
     - 17.49 %
   * - ``u_solver.u_coefficient_gate``
     - top
     - 48
     - 0.23 %
   * - ``u_solver.u_divider.u_step_gate``
     - top
     - 95
     - 30.60 %
   * - ``u_solver.u_error_gate``
     - top
     - 24
     - 0.06 %
   * - ``u_solver.u_estimate_gate``
     - top
     - 69
     - 3.11 %
   * - ``u_solver.u_field_gate``
     - top
     - 37
     - 7.75 %
   * - ``u_solver.u_packet_gate``
     - top
     - 96
     - 0.00 %
   * - ``u_solver.u_pair_gate``
     - top
     - 147
     - 0.63 %
   * - ``u_solver.u_service_gate``
     - top
     - 38
     - 0.00 %
   * - ``u_solver.u_slot_gate``
     - top
     - 32
     - 12.46 %
   * - ``u_solver.u_u_gate``
     - top
     - 52
     - 16.69 %
   * - ``u_solver.u_v_gate``
     - top
     - 52
     - 17.21 %
   * - ``u_solver.u_write_gate``
     - top
     - 56
     - 8.86 %
   * - ``u_solver.u_xn_gate``
     - top
     - 48
     - 3.79 %
   * - ``u_tap_mem.u_read_gate``
     - top
     - 48
     - 12.15 %

Before and after
----------------

Release 1.1 is run signoff-02 on c8ce770, release 1.2 run signoff-04 on
3b8d447. Figures are the sign-off's unless the row names an own check. Run
signoff-04's record says where its figures moved from run signoff-03's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power over the peak window, block
     - 105.79 mW
     - 79.59 mW
   * - workload energy, block
     - 124,776 nJ
     - 93,872 nJ
   * - power, each channel (clock, registers, logic, memories)
     - 21.76 mW (4.09, 8.56, 4.65, 4.46)
     - 17.14 mW (2.27, 6.19, 4.22, 4.46)
   * - power, top level's own (clock, registers, logic, memories)
     - 18.77 mW (5.92, 9.86, 2.35, 0.65)
     - 11.01 mW (3.26, 4.61, 2.49, 0.65)
   * - clock tree buffers, channel and top level
     - 581 and 883
     - 360 and 655
   * - registers clocked in every cycle, channel and top level
     - 933 and 1,853
     - 368 and 717
   * - register spread at the slow corner, channel and top level (own report, aims 0.15 and 0.20 ns)
     - 0.199 and 0.411 ns
     - 0.263 and 0.764 ns, aims not met
   * - hold cells, channel and top level
     - 862 and 1,736
     - 486 and 686
   * - setup, channel and top level
     - +0.565, +0.417 ns
     - +0.501, +0.546 ns
   * - hold, channel and top level
     - +0.116, +0.138 ns
     - +0.099, +0.068 ns
   * - flat setup and hold between registers (own check, margins 0.15 and 0.03 ns)
     - +0.279, +0.126 ns
     - +0.252, +0.092 ns
   * - worst reset release, flat (bound 5.0 ns; 10.0 ns in shift)
     - +2.126 ns (+3.534 ns)
     - +1.482 ns (+2.349 ns)
   * - top level's and partition's parts (3.0 and 2.0 ns)
     - 1.741 and 1.334 ns
     - 2.340 and 1.232 ns
   * - views against flat, ten worst reset paths
     - 0.010 ns apart
     - 0.015 ns apart
   * - static drop at peak, top level (VDD, VSS; share 1.0 %)
     - 0.521 %, 0.563 %
     - 0.370 %, 0.482 %
   * - static drop at peak, channel (VDD, VSS; share 0.6 %)
     - 0.123 %, 0.112 %
     - 0.076 %, 0.098 %
   * - worst current density at 1.25 x peak, top level and channel (own check)
     - 32.3 %, 24.7 %
     - 33.4 %, 22.4 %
   * - VDD taps, bottom and left (mA, own check)
     - 15.73, 15.49, 15.88; 16.06, 24.99
     - 12.09, 11.91, 12.23; 12.31, 17.78
   * - VSS taps, bottom and left (mA, own check)
     - 12.44, 14.48, 13.29; 23.55, 24.34
     - 9.41, 11.05, 10.19; 17.78, 17.86
   * - smallest bottom tap share, largest tap share (aims 10 % and 35 %)
     - 14.1 %, 28.3 %
     - 14.2 %, 26.9 %
   * - placed cells, top level and channel
     - 24,925, 17,888
     - 25,538, 17,136
   * - cells at synthesis, top level and channel
     - 18,117, 13,908
     - 19,060, 13,881
   * - region's rows, final layout (own check, at most 65 %)
     - 62.4 %
     - 63.3 %
   * - global routing overflow, top level's route stage
     - 1,402
     - 6,352
   * - router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - mutants, all and control, top level (bars 85 and 70 %)
     - 86.7 %, 80 %
     - 86.7 %, 85 %
   * - mutants, all and control, channel
     - 90 %, 85 %
     - 86.7 %, 80 %
   * - coverage, lines and branches, top level
     - 99.2 %, 97.6 %
     - 99.2 %, 98.0 %

The top level's global routes overflow more than in release 1.1, because the
band above the bottom partitions now stays free of cells through the route
stage and the router has fewer places for the wires it crosses; the detailed
routes closed with no marker.

.. list-table:: Port registers' clock latency, the chip team's balance point (sign-off's clock check)
   :header-rows: 1

   * - clock
     - release 1.1, slow, typical, fast (ns)
     - release 1.2, slow, typical, fast (ns)
     - port registers, within the mean
   * - ``core_clk``
     - 2.022, 1.292, 0.871
     - 2.075, 1.335, 0.912
     - 131, 0.241 ns at most (0.5 allowed)
   * - ``sample_clk``
     - 1.200, 0.778, 0.541
     - 1.193, 0.744, 0.495
     - 132, 0.038 ns at most

Run signoff-03 had given 2.295 ns for the core clock at the slow corner. The
new netlist of run signoff-04 grew another tree, whose port registers sit
closer to the root, while the statistics pipelines of links 0 and 1 come up to
0.66 ns after the mean, so the register spread of 0.764 ns is the largest of
any release.

Test mode run
-------------

The testbench's run gates_open (testbench guide, section Test mode with the
clocks running) raises ``test_mode`` with ``scan_en`` low after reset, keeps it
high through two fits and tap transfers of every channel of case random, and
compares every packet, estimate, tap register and statistics item with the
model. On release 1.2's RTL as first built it failed with 5,348 errors in
9,049 checks and sent no packet. Opening the gates of one source file at a
time, with every other gate's test input tied low, found two modules:
``reg_if``, whose request, CONTROL and THRESHOLD registers loaded at every
edge, so CONTROL took the write data of every request, and
``stat_client``, whose reply registers took the second beat over the first.
Their gates, in place since release 1.0, were the only thing that held them.
Each now has its load condition in its own process (design review, row G1),
and the run passes in RTL and on both netlists of run signoff-04 at gate
level. The same run catches survivor 10 of run signoff-03, which inverts
accumulator 1's dual-step condition in ``solver_cmac``: its first packet
differs from the model.

Adding the run changed nothing else that the testbench does. The workload run,
built once from the testbench before the run was added (commit 0694976) and
once from the current one, on the same RTL (de3fc65) and with the same build
options, printed the same 38 lines, among them::

    [    72.771 us] solver busy, peak window open
    [  1252.246 us] traffic stopped, peak window closed
    FIGURE multipliers 4
    FIGURE frame_cycles 1855
    FIGURE frame_interval 2.0000
    FIGURE peak_start_ns 72771
    FIGURE peak_end_ns 1252246
    [  1906.566 us] test workload: 10386 checks, 0 errors, 0 values left unchecked
    BENCH PASS

So release 1.1's and release 1.2's power are measured on the same work.

Survivor 30 of both runs (``u_im`` of the solver's U register without its
reset) was read through the whole solver: after any core reset the solver
starts from IDLE with its read tags, its multiply-accumulate pipeline,
``fit_ok`` and the taps-valid bits cleared, and U is written by a read of
``tap_mem`` before the first slot of a fit can start, so no output can show
the stale value (testbench guide, section Mutants). The mutant, applied by hand
to a copy of the RTL of commit 0694976 and run with every register starting at
all ones, as the sign-off's mutant runs start, passed resets, tap_reset and
workload with logs equal to the original's.

Mutants
-------

Run signoff-04 and both release runs catch 26 of the top level's 30 mutants
(86.7 %) and 17 of its 20 in control logic (85 %), and 26 of the channel's 30
(86.7 %) and 16 of 20 (80 %). The survivors, with when the ports can show them
(testbench guide, section Mutants):

.. list-table::
   :header-rows: 1

   * - level and mutant
     - change
     - shown
   * - top 2
     - ``test_mode`` stuck at 1 in channel 0's test enable
     - never: gates_open passes with every gate open
   * - top 8, top 12
     - the accumulator's negative saturation; a bin read of both banks
     - never, as in release 1.1
   * - top 30
     - ``u_im`` without its reset
     - never: U is written before it is read after every reset
   * - top 102
     - every solver loop waits for its second operand
     - only in the solver's timing, which the specification leaves free
   * - top 106
     - the read-back's CR and CI load at every edge of their gate
     - with ``test_mode`` high; by hand it fails gates_open, the sign-off's
       run passed, not settled
   * - top 111
     - the second sum word reloaded before its write-back
     - never
   * - channel 12
     - the sample reset synchronizer's bypass stuck at 1
     - only with a reset while ``test_mode`` is high, which no run does
   * - channel 22, 34, 109
     - a bank's read data register loads at every edge
     - never
   * - channel 23
     - bit 0 of the period stuck at 0
     - only with an odd n on channel 0, which no run sets
   * - channel 92
     - the reply count loads at every edge of its gate
     - with ``test_mode`` high, at the channel's own port only
   * - channel 100, 102
     - the bank address's load condition inverted; an upper write word
       loaded on a lower point
     - never

Equivalence with the frozen RTL
-------------------------------

``make equiv-seq`` (own check, section Sequential equivalence against the
frozen RTL) proved every changed module equal at its outputs to its version at
481d2a8, unbounded, with no undecided run, in run signoff-04: the four memory
wrappers, ``window``, ``frame_seq``, ``stat_port``, ``fft_agu``, ``butterfly``
and ``accumulate`` (the last three at both multiplier counts), ``iqe_channel``
with its changed children boxed at both counts, ``reg_if``, ``stat_client``,
``solver_cmac``, ``solver_divider``, ``solver`` and ``sorgue_iqe``: 21 runs.
``reg_if``, ``stat_client`` and ``sorgue_iqe`` are proved with the test enable
held low, because their frozen versions differ while it is high, which is the
fault that row G1 fixes; with it free, ``reg_if`` and ``stat_client`` fail, and
their traces show CONTROL, THRESHOLD and the reply items differing from the
second step. No cycle moves at a port in the functional mode, so the interface
specification is unchanged.

Checked by hand
---------------

The kit's antenna deck, made stricter as the sign-off's closing notes give it,
ran on release 1.2's top-level GDS from run signoff-03 (md5
72f690a18835294c37fdc396c41883d5) in 541 s: no violation of rules Ant.a to
Ant.i on any layer. It ran again on the top-level GDS of run signoff-04,
the one that ``make handoff`` collected (md5
a6b46281134ccbc56d15d04a1c6b7926), in 555 s on 4 threads: no violation either.
The deck copy is not part of the repository or of ``make signoff``.

Survivor 10 of run signoff-03 was read in the sign-off's mutated netlist: the
inverted compare is accumulator 1's (``partner == 1``, read as the target's
upper bit low). Before the run gates_open existed, two proofs were run by hand
with the project's sequential equivalence script on a copy of the RTL carrying
the mutant, against the frozen RTL. At ``solver_cmac``'s ports, with the
accumulator gates' test enable tied low in the copy, the engines found the copy
not equal, with no trace found in 600 s; by the reading, a dual step into
accumulator 0 or 1 differs, which the module's free inputs allow and the solver
never issues. At the solver's ports, where only target 2 takes dual steps, the
proof stayed undecided within 600 s, and again within 2,400 s. Neither proof is
part of ``make``.

Release 1.1 stays buildable: check out commit a42f9b4 (its databases come from
c8ce770) and run ``make signoff``.

Release runs
------------

``signoff run --release`` ran at both levels on the databases of run
signoff-04, in its clean checkout, first with the run record file of run
signoff-03 (commit 3b8d447) and then with the one that run signoff-04 wrote
(commit bf91096, which adds only that file). The first pair shows where the
figures moved: the channel passed, and the top level failed only its record
check, on three figures that the register load conditions grew past 2 %::

    SIGNOFF PASS iqe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  record       19 of 22 items passed, 0 s
            fail cell_area_um2: 3.9449e+05, recorded as 3.8116e+05 (within 7.62e+03)
            fail synth_cells: 19060, recorded as 18211 (within 364)
            fail wire_length_um: 2.5883e+06, recorded as 2.4126e+06 (within 4.83e+04)
    SIGNOFF FAIL sorgue_iqe (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Power (79.589 against 79.085 mW), setup, hold and every other recorded figure
of both levels stayed within 2 %. With run signoff-04's record, both levels
signed off::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 618 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sorgue_iqe: 31 passed; not applicable: frozen, rebuilt, faults

    PASS  lock         3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 603 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iqe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` is empty. ``make handoff`` then collected 10 files a level
under ``build/handoff/`` (GDS, abstract LEF, Liberty at three corners, netlist,
SPEF at two corners, SDC of both modes). CI (``.ci/run``) ran on a clean clone
of 5539fe5 with an empty environment and passed all 11 steps in 722 s; its
function step passed the bench (12 runs) and the mutants check with nothing
pending.

The first release runs of release 1.2, on run signoff-03's databases at
commit a7d1864, had given SIGNOFF PASS for the channel and SIGNOFF FAIL for
the top level on its mutants alone (25 of 30 caught), which a release does not
accept as pending.

Open
----

* The register spread aims: 0.764 ns at the top level against 0.20, 0.263 ns
  in a channel against 0.15. The top level's late registers hang on tree nets
  that cross the partitions (run power-02); a trunk planned for the L is not
  built.
* The top level's global routes overflow by 6,352 at the route stage; the
  detailed routes close with no marker.
* The flow's and the sign-off's Liberty revisions, the solver's cycle count,
  the model's loss below -34 dBFS and the views' functional mode stand as in
  release 1.1.
