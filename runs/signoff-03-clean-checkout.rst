signoff-03: release 1.2 from a clean checkout
=============================================

``make signoff THREADS=12 SIGNOFF_JOBS=8`` ran on a fresh clone of commit
22aa5d4 with ``build/`` linked to an empty folder. It rebuilt both levels from
synthesis to their final databases, ran each level's sign-off with
``--record``, and every own check on the final layout, in 1,992 s. 18 of 19
steps passed. The channel gave SIGNOFF PASS. The top level failed one check,
its mutants, and signed off everything else::

    SIGNOFF PASS iqe_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL sorgue_iqe (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, faults, record
    FAIL  mutants      1 of 2 items passed, 1047 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (6 others proved equivalent)

The draw of 30 mutants over all modules comes from each expression's text,
and the RTL changes drew new ones. Of release 1.1's four survivors, two survive
again (the accumulator's unreachable saturation, 8, and the unused bank read
of the address generator, 12), one is now proved equivalent, and one (a
channel register without reset) is no longer drawn. Three are new:

* survivor 2, ``test_mode`` stuck at 1 in ``scan_en | test_mode``, which holds
  every clock gate of the channel open. It changes no output: every changed
  module proves equal to its frozen version with the test enable free (``make
  equiv-seq``). The sign-off's proof cuts the memories out, and the memory
  wrappers' read data registers, which their gate alone holds between reads,
  then load a free value in every cycle, so it cannot show that;
* survivor 10, in ``solver_cmac``, accumulator 1's dual-step condition
  inverted (the compare ``partner == 1``, which synthesis reads as the
  target's upper bit low). The solver issues dual steps only into accumulators
  2 and 3, so accumulator 1's gate is closed in them; only when ``test_mode``
  holds every gate open does accumulator 1 take the partner sum. The locked
  testbench never raises ``test_mode`` through a fit, and a test that does
  needs ``tb/`` to change, which the lock forbids;
* survivor 30, ``u_solver.u_im`` without its reset, drawn in the block that
  the gating split out of the solver's main process. Every bench run passes
  with it; it was not analysed further.

The miss was written into ``signoff/pending`` after this run (commit a7d1864).
A release accepts nothing open, and the release run on these databases ended
SIGNOFF FAIL on the mutants alone (run release-1.2). The 20 control mutants
pass (85 %).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - channel
     - top level
   * - setup, slow corner (ns)
     - +0.501
     - +0.634
   * - hold, fast corner (ns)
     - +0.099
     - +0.097
   * - power over the peak window (mW)
     - 17.144
     - 79.085, the block (10.51 of its own)
   * - workload energy (nJ)
     - 20,221
     - 93,278
   * - clock, sequential, combinational, memories (mW)
     - 2.273, 6.194, 4.216, 4.460
     - 2.938, 4.557, 2.366, 0.647 (own)
   * - static drop at peak
     - 0.098 %
     - 0.505 %
   * - placed cells, synthesis cells
     - 17,136, 13,881
     - 23,834, 18,211
   * - hold cells
     - 486
     - 465
   * - register spread at the slow corner (own report)
     - 0.263 ns
     - 0.363 ns
   * - mutants, all and control
     - 86.7 %, 80 %
     - 83.3 %, 85 %
   * - coverage, lines and branches
     - 98.9 %, 96.5 %
     - 99.0 %, 95.6 %
   * - DRC, router markers, LVS
     - 0, 0, clean
     - 0, 0, clean

Own checks on the final layout all passed: flat timing (registers +0.252 ns
setup against the 0.15 ns margin and +0.079 ns hold against 0.03 ns; reset
release +1.885 ns against 5.0 ns and +2.567 ns against 10.0 ns in shift, the
ten worst within 20 ps of the views), the four-state reset check, scan shift
through 16, 8 and 72 chains, current density (worst 26.6 % at the top level,
22.4 % in the channel), tap currents (bottom taps 14.2 to 18.5 %, the most
26.9 %), TopMetal2 spacing, both floorplan checks (the region's rows 61.5 %
full on the final layout), the partition abstract, the sequential equivalence
of all 20 runs against the frozen RTL, the activity probe (36 added gates, none
open half of its edges) and the clock spread report.

Attempts before the passing run
-------------------------------

Two earlier clean checkouts did not pass, and each fix went into the flow
before the next.

*First attempt, commit a6d0175.* Both layouts built, and the top level's
sign-off passed every check that it reached before it was stopped, but the
channel's failed its electrical check::

    FAIL  electrical   15 of 19 items passed, 50 s
        fail slew/func/slow_1p08V_125C: 18 pins over; worst g_bank[0].bank_mem.u_macro/A_DIN[61] 1.096 ns (at most 0.5952)
        fail slew/func/typ_1p20V_25C: 7 pins over; worst g_bank[0].bank_mem.u_macro/A_DIN[61] 0.6438 ns (at most 0.476)

The ECO had taken back the hold cells between bank0's write data registers and
the memory's data pins, so a register of drive 1 drove the whole wire. The ECO
now keeps a hold cell whose removal would let its driver break a slew or
capacitance limit on the joined wire (20 cells in the channel). A repair of
slew and capacitance after the take-back was tried first in the working tree:
it met the limits but took the channel's setup from +0.25 to +0.07 ns once the
hold repair that it needed had run, and was dropped.

*Second attempt, commit 91d24c2.* The channel passed its sign-off (SIGNOFF
PASS in 507 s), but the top level's detailed routes did not close: 3,038
markers after the first pass, 2,757 after three rounds of routing the marked
nets again and three of antenna repair, 2,429 of them in the 100 um square at
(2300, 900), and extraction stopped on the shorts (``[ERROR RCX-0577] 450
faults of the layout``). The channel's new views had changed the top level's
hold picture on the global routes: their hold repair put in 338 cells, 246 of
them into the band above the bottom partitions beside channel 2, in chains of
two behind 62 of its statistics outputs, where the floorplan had kept the band
free of cells until routing. The route stage now keeps the band's blockages
through its repairs and detailed routing, but for the 100 um beside the top
level's region, where channel 1's port registers need room for their diodes and
hold cells (with the band blocked whole, 14 of their pins lost their access),
and frees the band again before the ECO. The ECO also no longer takes wires
from a cell that a later repair has taken out again, which stopped it once on
the way.
