signoff-05: release 1.3 with the planned clock distribution, from a clean checkout
=================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit
905388c with ``build/`` linked to an empty folder. It rebuilt both levels from
synthesis to their final databases, ran each level's sign-off with
``--record``, and every own check on the final layout, in 1,938 s. All 19
steps passed, and both levels gave SIGNOFF PASS::

    signoff: signoff-channel passed in 423 s
    signoff: signoff-top passed in 920 s
    signoff: clock-spread passed in 5 s
    19 passed, 0 failed
    SIGNOFF PASS iqe_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sorgue_iqe: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The clone stood in a folder with no locked limits beside it, so the sign-off
compared no lock in this run; the release runs on its databases, from a clone
that has them, compared the lock (3 of 3 at both levels).

The run differs from run signoff-04 in the clock trees of both levels, the
estimates before routing, channel 2's port registers over 350 um of their band,
and the shift views and their reset comparison; the RTL, testbench, cases and
limits are those of release 1.2 (release record 1.3). Its layouts equal those
of the last trial in the integration build to the last figure.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - channel
     - top level
   * - setup, slow corner (ns)
     - +0.468
     - +0.510
   * - hold, fast corner (ns)
     - +0.099
     - +0.119
   * - power over the peak window (mW)
     - 17.536
     - 81.736, the block (11.59 of its own)
   * - static drop at peak, VDD and VSS
     - 0.084 %, 0.092 %
     - 0.444 %, 0.460 %
   * - placed cells, synthesis cells
     - 17,392, 13,881
     - 24,386, 19,050
   * - hold cells, clock tree cells
     - 571, 362
     - 572, 663 and 38 of the trunk
   * - register spread at the slow corner (own report)
     - 0.117 ns
     - 0.164 ns
   * - global routing overflow at the route stage
     - 0
     - 2,799
   * - mutants, all and control
     - 86.7 %, 80 %
     - 86.7 %, 85 %
   * - coverage, lines and branches
     - 98.9 %, 96.5 %
     - 99.2 %, 98.0 %
   * - DRC, router markers, LVS
     - 0, 0, clean
     - 0, 0, clean

Own checks on the final layout all passed: flat timing (registers +0.256 ns
setup against the 0.15 ns margin and +0.094 ns hold against 0.03 ns; every path
from a port +0.044 ns of hold at the fast corner; reset release +1.288 ns
against 5.0 ns and +2.650 ns against 10.0 ns in shift, the top level's part at
most 2.289 ns of 3.0 ns; the ten worst reset paths and the 8 partition reset
pins in shift within 20 ps of the views; no slew, capacitance or fanout
violation), the four-state reset check, scan shift through every chain,
current density (worst 49.4 % at the top level on a Metal1 cell pin, 24.0 % in
the channel), tap currents (bottom taps 14.2 to 18.4 %, the most 27.0 %),
TopMetal2 spacing, both floorplan checks (the region's rows 63.7 % full, 65 %
allowed), the partition abstract, the sequential equivalence of all 21 runs,
the activity probe and the clock spread report, which now fails above its
aims (0.117 ns against 0.15 ns in the channel, 0.164 ns against 0.20 ns at the
top level, and at most 0.158 ns of skew at a partition pin against 0.45 ns).

The block's power of 81.74 mW is over the 81.18 mW that the release aimed at,
which no check of the run holds; the release record gives the cause.
