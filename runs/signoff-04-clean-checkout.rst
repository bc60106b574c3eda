signoff-04: release 1.2 with the test mode run, from a clean checkout
======================================================================

``make signoff THREADS=12 SIGNOFF_JOBS=8`` ran on a fresh clone of commit
3b8d447 with ``build/`` linked to an empty folder. It rebuilt both levels from
synthesis to their final databases, ran each level's sign-off with
``--record``, and every own check on the final layout, in 2,070 s. All 19
steps passed, and both levels gave SIGNOFF PASS::

    SIGNOFF PASS iqe_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sorgue_iqe: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  mutants      2 of 2 items passed, 928 s
    PASS  gatesim      24 of 24 items passed, 253 s

The run differs from run signoff-03 in three ways. The testbench has a twelfth
run, gates_open, which holds ``test_mode`` high through two fits of every
channel. The register port's request, CONTROL and THRESHOLD registers and the
statistics reader's reply registers take their own load conditions, which that
run showed to be missing (specification, section Changes after the freeze;
design review, row G1). The top level's ECO keeps the hold cells in front of
memory pins and buffers each partition's core reset pin, after the first
attempt below. The channel's RTL and flow did not change, and its layout,
views and sign-off figures are those of run signoff-03 to the last digit.

Mutants and the new run
-----------------------

gates_open passed in the testbench on the RTL and at gate level on both
netlists from all four starts (gatesim 24 of 24). The top level caught 26 of
its 30 drawn mutants (86.7 %, 85 % needed) and 17 of 20 in control logic
(85 %). The run catches survivor 10 of run signoff-03 (``solver_cmac``,
accumulator 1's dual-step condition inverted). The other survivors are
described in the testbench's guide, section Mutants: 2 (``test_mode`` stuck
at 1 in one channel), 8 and 12 as in release 1.1, 30 (``u_im`` without its
reset, which no output can show), and 102, 106 and 111 in control logic.
``signoff/pending`` is empty.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - channel
     - top level
   * - setup, slow corner (ns)
     - +0.501
     - +0.546 (registers +0.577)
   * - hold, fast corner (ns)
     - +0.099
     - +0.068
   * - power over the peak window (mW)
     - 17.144
     - 79.589, the block (11.01 of its own)
   * - workload energy (nJ)
     - 20,221
     - 93,872
   * - clock, registers, logic, memories, own (mW, instance list)
     - 2.27, 6.19, 4.22, 4.46
     - 3.26, 4.61, 2.49, 0.65
   * - static drop at peak, VDD and VSS
     - 0.076 %, 0.098 %
     - 0.370 %, 0.482 %
   * - placed cells, synthesis cells
     - 17,136, 13,881
     - 25,538, 19,060
   * - hold cells, clock tree buffers
     - 486, 360
     - 686, 655
   * - register spread at the slow corner (own report)
     - 0.263 ns
     - 0.764 ns
   * - global routing overflow at the route stage
     - 0
     - 6,352
   * - mutants, all and control
     - 86.7 %, 80 %
     - 86.7 %, 85 %
   * - coverage, lines and branches
     - 98.9 %, 96.5 %
     - 99.2 %, 98.0 %
   * - DRC, router markers, LVS
     - 0, 0, clean
     - 0, 0, clean

Own checks on the final layout all passed: flat timing (registers +0.252 ns
setup against the 0.15 ns margin and +0.092 ns hold against 0.03 ns; reset
release +1.482 ns against 5.0 ns and +2.349 ns against 10.0 ns in shift, the
ten worst within 20 ps of the views; no slew, capacitance or fanout
violation), the four-state reset check, scan shift through 16, 8 and 72
chains, current density (worst 33.4 % at the top level, on a Metal1 pin of a
buffer, 22.4 % in the channel), tap currents (bottom taps 14.2 to 18.4 %, the
most 26.9 %), TopMetal2 spacing, both floorplan checks (the region's rows
63.3 % full on the final layout, 65 % allowed), the partition abstract, the
sequential equivalence of all 21 runs against the frozen RTL, the activity
probe (36 added gates, none open half of its edges) and the clock spread
report.

Flat timing's reading of the paths from ports, which has no bar, went from
+0.008 to -0.087 ns of hold at the fast corner (``scan_in[69]`` into a scan
input of the solver, with the port buffer that the ECO added). The sign-off
times the same path with the port's budget at +0.068 ns.

Where the figures moved
-----------------------

Against run signoff-03 the top level's setup fell from +0.634 to +0.546 ns and
its hold from +0.097 to +0.068 ns, and the block's power rose by 0.50 mW
(0.6 %), of which 0.33 mW is the top level's clock tree. Synthesis gives 849
more cells (the load enables of 370 register bits, and the buffering of
``reg_req``, which now reaches 45 of them), and the new netlist grew a
different clock tree: the core clock reaches the statistics pipelines of
links 0 and 1 up to 0.66 ns after the mean, so the register spread rose from
0.363 to 0.764 ns, and the port registers' mean latency fell from 2.295 to
2.075 ns at the slow corner (integration guide, section Clocks). Keeping the
hold cells at memory pins raised their count from 465 to 686, and all of them
together draw 0.04 mW. The worst current density at the top level rose from
26.6 to 33.4 %, on the Metal1 supply pin of a buffer, still under half of
the 70 % allowed. The top level's part of the reset release grew from 1.879
to 2.340 ns of its 3.0 ns, through the buffers at the partitions' core reset
pins, and the worst release slack fell from +1.885 to +1.482 ns. A
release run on these databases that compared their figures with run
signoff-03's record failed three of its 22 items, each past the record check's
2 %: the top level's synthesis cells (19,060 against 18,211), cell area
(394,494 against 381,160 um2) and wire length (2.588 against 2.413 m). Every
other recorded figure of both levels stayed within 2 % (run release-1.2).

Attempts before the passing run
-------------------------------

*First attempt, commit ade8a52.* Both layouts built, the channel gave SIGNOFF
PASS, and the top level passed every check but its timing::

    FAIL  slack        41 of 45 items passed, 79 s
        fail hold/func/fast_1p32V_m40C: -0.041548 ns (at least 0), u_solver.est_addr[7]$_DFFE_PP0P_/Q to u_est_mem.u_macro/A_ADDR[7]; 3 of 6137 endpoints miss, by 0.08452 ns in all
    SIGNOFF FAIL sorgue_iqe (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

The ECO's recovery had taken out both hold cells of ``est_mem``'s address
paths, one at a time, each judged at 0.10 ns of hold on the wires that its
removal joins, which are timed without parasitics until the layout is
extracted again. The limit repair after it then sized the inverter in front of
the pin up, and rerouting shortened the wire before it: the path lost 0.14 ns
between the judgement and the final extraction. The macro's hold time of about
0.3 ns leaves these paths the least room, so the recovery now keeps every hold
cell in front of a memory pin (686 cells kept of 1,181). A second hold repair
after the limit repair was tried on the same routed layout first: it put back
550 cells on estimates and gave +0.031 ns, and was dropped.

Flat timing also failed in this attempt, on a fanout of 9 against 8: one net
carried ``core_rst_n`` to three partitions, each of which feeds it to two loads,
and to their diodes. The ECO now buffers each partition's core reset pin beside
it, as it buffers the scan enable pin. Both fixes were tried on a copy of the
first attempt's routed layout, where the sign-off's timing and electrical
checks passed and flat timing found no violation, before the run started
again. A second clean checkout (commit 3707d8c, with the first fix alone) was
stopped after its layouts, since it could not pass flat timing.
