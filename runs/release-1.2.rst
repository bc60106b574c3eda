release-1.2: Sorgue-IQE release 1.2, power recovery
===================================================

Release 1.2 takes the block's power over the workload's peak window from
105.79 mW to 79.08 mW (-25.2 %), and its workload energy from 124,776 nJ to
93,278 nJ, at the same function, workload and window: M = 4, frame interval
2.000, frame cycles 1,855, window 72.771 to 1,252.246 us in both releases, and
the sign-off's power settings as released. It rests on run signoff-03, ``make
signoff`` from a clean checkout of 22aa5d4, and on ``signoff run --release``
at both levels on its databases (section Release runs). The channel gave
SIGNOFF PASS. The top level passed every check but its mutants, 25 of 30
caught against 26 needed, and is **not signed off** (SIGNOFF FAIL): two of
the three new survivors show only while ``test_mode`` holds the clock gates
open, and a test for the one that changes an output needs the locked testbench
to change; the miss stands in ``signoff/pending`` (run signoff-03). The RTL
changed for the first time since the freeze, and every changed module is
proved sequentially equal to its version at 481d2a8.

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

Release 1.1 is run signoff-02 on c8ce770, release 1.2 run signoff-03 on
22aa5d4. Figures are the sign-off's unless the row names an own check.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power over the peak window, block
     - 105.79 mW
     - 79.08 mW
   * - workload energy, block
     - 124,776 nJ
     - 93,278 nJ
   * - power, each channel (clock, registers, logic, memories)
     - 21.76 mW (4.09, 8.56, 4.65, 4.46)
     - 17.14 mW (2.27, 6.19, 4.22, 4.46)
   * - power, top level's own (clock, registers, logic, memories)
     - 18.77 mW (5.92, 9.86, 2.35, 0.65)
     - 10.51 mW (2.94, 4.56, 2.37, 0.65)
   * - clock tree buffers, channel and top level
     - 581 and 883
     - 360 and 635
   * - registers clocked in every cycle, channel and top level
     - 933 and 1,853
     - 368 and 717
   * - register spread at the slow corner, channel and top level (own report, aims 0.15 and 0.20 ns)
     - 0.199 and 0.411 ns
     - 0.263 and 0.363 ns, aims not met
   * - hold cells, channel and top level
     - 862 and 1,736
     - 486 and 465
   * - setup, channel and top level
     - +0.565, +0.417 ns
     - +0.501, +0.634 ns
   * - hold, channel and top level
     - +0.116, +0.138 ns
     - +0.099, +0.097 ns
   * - flat setup and hold between registers (own check, margins 0.15 and 0.03 ns)
     - +0.279, +0.126 ns
     - +0.252, +0.079 ns
   * - worst reset release, flat (bound 5.0 ns; 10.0 ns in shift)
     - +2.126 ns (+3.534 ns)
     - +1.885 ns (+2.567 ns)
   * - top level's and partition's parts (3.0 and 2.0 ns)
     - 1.741 and 1.334 ns
     - 1.879 and 1.238 ns
   * - views against flat, ten worst reset paths
     - 0.010 ns apart
     - 0.014 ns apart
   * - static drop at peak, top level (VDD, VSS; share 1.0 %)
     - 0.521 %, 0.563 %
     - 0.360 %, 0.505 %
   * - static drop at peak, channel (VDD, VSS; share 0.6 %)
     - 0.123 %, 0.112 %
     - 0.076 %, 0.098 %
   * - worst current density at 1.25 x peak, top level and channel (own check)
     - 32.3 %, 24.7 %
     - 26.6 %, 22.4 %
   * - VDD taps, bottom and left (mA, own check)
     - 15.73, 15.49, 15.88; 16.06, 24.99
     - 12.02, 11.82, 12.19; 12.25, 17.63
   * - VSS taps, bottom and left (mA, own check)
     - 12.44, 14.48, 13.29; 23.55, 24.34
     - 9.36, 10.96, 10.15; 17.68, 17.72
   * - smallest bottom tap share, largest tap share (aims 10 % and 35 %)
     - 14.1 %, 28.3 %
     - 14.2 %, 26.9 %
   * - placed cells, top level and channel
     - 24,925, 17,888
     - 23,834, 17,136
   * - cells at synthesis, top level and channel
     - 18,117, 13,908
     - 18,211, 13,881
   * - region's rows, final layout (own check, at most 65 %)
     - 62.4 %
     - 61.5 %
   * - global routing overflow, top level's route stage
     - 1,402
     - 8,239
   * - router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - mutants, all and control, top level (bars 85 and 70 %)
     - 86.7 %, 80 %
     - 83.3 %, 85 %: not met
   * - mutants, all and control, channel
     - 90 %, 85 %
     - 86.7 %, 80 %
   * - coverage, lines and branches, top level
     - 99.2 %, 97.6 %
     - 99.0 %, 95.6 %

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
     - 2.295, 1.460, 0.983
     - 129, 0.162 ns at most
   * - ``sample_clk``
     - 1.200, 0.778, 0.541
     - 1.181, 0.763, 0.523
     - 132, 0.069 ns at most

The core clock reaches the top level's registers 0.27 ns later at the slow
corner than in release 1.1: the gated groups add a gate and a tree behind it,
and the tree balances the rest of the registers to them.

Equivalence with the frozen RTL
-------------------------------

``make equiv-seq`` (own check, section Sequential equivalence against the
frozen RTL) proved every changed module equal at its outputs to its version at
481d2a8, unbounded, with no undecided run, in run signoff-03: the four memory
wrappers, ``window``, ``frame_seq``, ``stat_port``, ``fft_agu``, ``butterfly``
and ``accumulate`` (the last three at both multiplier counts), ``iqe_channel``
with its changed children boxed at both counts, ``reg_if``, ``solver_cmac``,
``solver_divider``, ``solver`` and ``sorgue_iqe``: 20 runs. No cycle moves at
a port, so the interface specification is unchanged. The locked testbench
passes unchanged (lock check 3 of 3) with frame cycles 1,855.

Checked by hand
---------------

The kit's antenna deck, made stricter as the sign-off's closing notes give it,
ran on release 1.2's top-level GDS from run signoff-03 (md5
72f690a18835294c37fdc396c41883d5) in 541 s: no violation of rules Ant.a to
Ant.i on any layer. It ran on the GDS of the second attempt too (no violation,
578 s). The deck copy is not part of the repository or of ``make signoff``.

Survivor 10 was read in the sign-off's mutated netlist: the inverted compare
is accumulator 1's (``partner == 1``, read as the target's upper bit low).
Two proofs were run by hand with the project's sequential equivalence script
on a copy of the RTL carrying the mutant, against the frozen RTL. At
``solver_cmac``'s ports, with the accumulator gates' test enable tied low in
the copy, the engines found the copy not equal, with no trace found in 600 s;
by the reading, a dual step into accumulator 0 or 1 differs, which the
module's free inputs allow and the solver never issues. At the
solver's ports, where only target 2 takes dual steps, the proof stayed
undecided within 600 s, and again within 2,400 s. Neither proof is part of
``make``.

Release 1.1 stays buildable: check out commit a42f9b4 (its databases come from
c8ce770) and run ``make signoff``.

Release runs
------------

``signoff run --release`` ran at both levels on the databases of run
signoff-03, from the same clean checkout brought to a7d1864, which adds only
the pending row and the run record file (6 and 8 threads side by side):

.. code-block:: text

    SIGNOFF PASS iqe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed
    (449 s)

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (6 others proved equivalent)
    PASS  record       22 of 22 items passed
    SIGNOFF FAIL sorgue_iqe (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
    (949 s)

A release allows nothing open, so the pending row does not turn the top
level's miss into SIGNOFF OPEN there; run signoff-03 itself, made before the
row was written, also ended SIGNOFF FAIL on mutants alone. The lock check
passed at both levels (3 of 3). ``make handoff`` then collected 10 files a
level under ``build/handoff/`` (GDS, abstract LEF, Liberty at three corners,
netlist, SPEF at two corners, SDC of both modes).

CI (``.ci/run``) ran on a clean clone of a7d1864 and passed all 11 steps in
969 s; its function step, which runs with the pending list, shows the
mutants check as OPEN and ends SIGNOFF PARTIAL.

Open
----

* The top level's mutants (``signoff/pending``): a test that raises
  ``test_mode`` through a fit belongs in the locked testbench.
* The register spread aims: 0.363 ns at the top level against 0.20, 0.263 ns
  in a channel against 0.15. The top level's late registers hang on tree nets
  that cross the partitions (run power-02); a trunk planned for the L is not
  built.
* The flow's and the sign-off's Liberty revisions, the solver's cycle count,
  the model's loss below -34 dBFS and the views' functional mode stand as in
  release 1.1.
