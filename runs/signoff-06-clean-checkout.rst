signoff-06: release 1.4 with revision 2 of the top level, from a clean checkout
===============================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit
aa74483 beside the locked limits, with ``build/`` linked to an empty folder. It
rebuilt the channel and revision 1 of the top level from synthesis to their
final databases, applied revision 2's patches, resynthesized them, made
revision 2 on revision 1's final database, ran the sign-off of
``iqe_channel``, ``sorgue_iqe`` and ``sorgue_iqe_rev2`` with ``--record``, and
every own check on the final layouts, in 3,159 s. All 23 steps passed, and the
three configurations gave SIGNOFF PASS::

    signoff: layout-rev2 passed in 46 s
    signoff: signoff-channel passed in 501 s
    signoff: signoff-top passed in 958 s
    signoff: signoff-rev2 passed in 973 s
    signoff: equiv-rev2 passed in 25 s
    signoff: own-checks-rev2 passed in 58 s
    23 passed, 0 failed
    SIGNOFF PASS iqe_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sorgue_iqe: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS sorgue_iqe_rev2: 31 passed; not applicable: rebuilt, faults, record

Revision 2's sign-off reported, among its checks::

    PASS  frozen       7 of 7 items passed, 113 s
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed, 970 s
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... bench_id_revision=2 ... power_mw=81.736 ... setup_slack_ns=0.51016 hold_slack_ns=0.11896

The channel's and revision 1's databases, streams' contents and figures equal
those of run signoff-05; the run added revision 2, its checks, and the
patience of the top level's sign-off.

Two clean runs came before it. The first, of c79f336, was stopped after its
revision 1 sign-off, because a reading of the written revision had found a
testbench gap (design review, row E6) that changed the testbench patch. The
second, of 5ad59fd, passed 22 of 23 steps: revision 2's sign-off failed on its
mutants, 25 of 30 caught against 26, because the proof that stat_port's
count-enable mutant changes no output ran out of its time-out, where revision
1's sign-off had proved it in the same run. Commit aa74483 gives the top
level's sign-off three times the command's time-outs, and in this run the
command set that mutant aside for revision 2 as one that changes only reads
that no output uses.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - channel
     - revision 1
     - revision 2
   * - setup, slow corner (ns)
     - +0.468
     - +0.510
     - +0.510
   * - hold, fast corner (ns)
     - +0.099
     - +0.119
     - +0.119
   * - power over the peak window (mW)
     - 17.536
     - 81.736, the block
     - 81.736, the block
   * - static drop at peak, VSS
     - 0.092 %
     - 0.460 %
     - 0.460 %
   * - synthesis cells
     - 13,881
     - 19,050
     - 19,205, the resynthesized patched RTL
   * - register spread at the slow corner (own report)
     - 0.117 ns
     - 0.164 ns
     - 0.164 ns
   * - mutants, all and control
     - 86.7 %, 80 %
     - 86.7 %, 85 %
     - 86.7 %, 85 %
   * - coverage, lines and branches
     - 98.9 %, 96.5 %
     - 99.2 %, 98.0 %
     - 99.2 %, 98.0 %
   * - DRC, LVS, antenna
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0

Every own check on the final layouts passed, those of revision 2 with the
figures of revision 1: flat timing (registers +0.256 ns of setup against the
0.15 ns margin and +0.094 ns of hold against 0.03 ns, reset release +1.288 ns
and +2.650 ns in shift), the four-state reset check on the patched RTL (86,673
core edges, no X), scan shift through all 8 and 72 chains, current density
(worst 49.4 %), tap currents (bottom taps 14.2 to 18.4 %, the most 27.0 %),
TopMetal2 spacing (7.085 um), the floorplan (12 of 12 items), the clock spread
at three corners and its comparison with revision 1 (+0 ps against 5 ps), the
equivalence of revision 2 with revision 1 (overlay PROVED, bare FAILED in
``reg_rdata`` bit 9) and the sequential equivalence of the frozen RTL (21 of
21).
