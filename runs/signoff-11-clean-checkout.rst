signoff-11: every level of release 1.7 from clean clones of one commit
======================================================================

Run signoff-11 rebuilt and signed off every level of release 1.7 from clean
clones of commit 6a9b9da beside the locked limits, with ``THREADS=8
SIGNOFF_JOBS=8`` and each clone's ``build/`` linked to an empty folder. The
steps are those of ``make signoff``, in its order, split over two clones of
the same commit so that the grade's and the rectangle's layouts could run
while revision 2 was signed off:

* Clone A ran ``make signoff`` from 08:09 and was stopped, as planned, at
  09:25 after its 24th step, ``own-checks-rev2``.
* Clone B was made at 08:51, after A's ``signoff-top``, with its build folder
  a copy of A's at that moment (the channel, both revisions' layouts and the
  channel's and revision 1's sign-offs). It built ``layout-channel-160``,
  ``layout-top-160`` and ``layout-rect`` from 08:51 to 09:32, signed off the
  grade's channel beside the rectangle's layout, and then ran the remaining
  steps of ``make signoff`` in their order, the layout steps finding their
  databases up to date.

Clone A, 24 steps, 21 passed and 3 failed::

    signoff: layout-channel passed in 151 s
    signoff: layout-top passed in 161 s
    signoff: layout-rev2 passed in 59 s
    signoff: signoff-channel passed in 655 s
    signoff: signoff-top passed in 1317 s
    signoff: signoff-rev2 passed in 1330 s
    signoff: flat-timing-top passed in 23 s
    signoff: check-reset-x passed in 1 s
    signoff: check-scan-channel-final passed in 0 s
    signoff: check-scan-top-final passed in 1 s
    signoff: check-scan-flat-final passed in 1 s
    signoff: check-current-channel passed in 19 s
    signoff: check-current-top FAILED in 38 s
    signoff: check-taps-current-top passed in 1 s
    signoff: check-tm2-top-final passed in 3 s
    signoff: check-floorplan-channel-final passed in 17 s
    signoff: check-floorplan-top-final passed in 20 s
    signoff: check-abstract-channel-final passed in 16 s
    signoff: equiv-seq passed in 531 s
    signoff: check-gate-miter passed in 2 s
    signoff: equiv-rev2 passed in 27 s
    signoff: power-activity passed in 62 s
    signoff: clock-spread FAILED in 4 s
    signoff: own-checks-rev2 FAILED in 94 s

Clone B, 7 steps, 6 passed and 1 failed; the rectangle's sign-off, which
had started after them, was stopped when the grade's electrical failure was
read, since its cause lay in a stage that the rectangle runs too::

    signoff: layout-channel-160 passed in 219 s
    signoff: layout-top-160 passed in 1571 s
    signoff: layout-rect passed in 656 s
    signoff: signoff-channel-160 passed in 618 s
    signoff: layout-channel-160 passed in 1 s
    signoff: layout-top-160 passed in 3 s
    signoff: signoff-top-160 FAILED in 1445 s

The verdicts::

    SIGNOFF PASS iqe_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN sorgue_iqe (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN sorgue_iqe_rev2 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
    SIGNOFF PASS iqe_channel_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL sorgue_iqe_160 (not signed off): 28 passed; failed: electrical; open: mutants; not applicable: frozen, rebuilt, faults, record

The grade's top level and the rectangle were laid out and signed off again in
run signoff-12 (record signoff-12), after the fault below was mended.

What failed
-----------

**Mutants (revision 1, revision 2).** Both top levels caught 24 of 30 mutants
(80 %, 85 % needed) and stand OPEN on their ``tool:`` rows::

    OPEN  mutants      1 of 2 items passed, 1312 s
          fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent)
          note: survivor 1 (all): rtl/channel/stat_port.sv:80: '!data_line[3]' stuck at 1 ...
          note: survivor 28 (all): rtl/top/sorgue_iqe.sv:144: u_link0.u_reply_pipe.g_stage[0].u_data_gate.test_enable inverted

Release record 1.7, section Mutants, gives the cause and the stand-in check,
which passed in step ``check-gate-miter``.

**Current density (check-current-top, and check-current-rev2 in
own-checks-rev2).** Three Metal1 segments of the VDD rail at y = 1,009.26 um,
the lowest row of the region at its left end, reach 79.7 to 79.8 % of the LEF's
limit at 1.25 times peak::

    Metal1       263495     79.7     0.2072      0.260  VDD cell pin _32439_/VDD, 0.26 um wide, (1244.200, 1009.260) to (1244.340, 1008.630)
    over: Metal1 79.8 % (0.207 of 0.260 mA) VDD cell pin clkbuf_leaf_2__00643_/VDD, 0.26 um wide, (1269.860, 1009.260) to (1269.930, 1008.590)
    CURRENT FAIL

0.166 mA of that row's cells flows along the rail to its first via at
x = 1,270.19 um. The check takes the width of the cell pin shapes that the
segments lie on, 0.26 um; on the 0.44 um rail they would be at 47 %. Release
1.6's layout read 49.4 % at its worst Metal1 item. The region places at 0.66
from release 1.7 on, which packs more cells into that end of the row. No new
layout of the L was run.

**Clock spread (clock-spread, and clock-spread-rev2 and compare-spread-rev2 in
own-checks-rev2).** ``core_clk`` spreads 0.216 ns over the registers of the top
level at the slow corner, against the aim of 0.20 ns (release 1.6: 0.164 ns).
The L's ECO balances no clocks. The comparison of revision 2's spread with
revision 1's could not read revision 1's slow-corner report, which the miss
deletes; both reports gave 0.216 ns.

**The 160 MHz grade's electrical check.** One pin broke its slew limit in both
modes at the slow corner::

    FAIL  electrical   17 of 19 items passed, 152 s
          fail slew/func/slow_1p08V_125C: 1 pins over; worst u_link0.u_reply_pipe.g_stage[1].data_q[19]$_DFF_P_/D 2.568 ns (at most 2.507)

The ECO's touch-up rounds, new in this release, repair setup on the final
extraction, and that repair sizes cells down as well as up (18 of 49 in the
grade's first round), but the rounds ran no limit repair after it, as the ECO's
first pass does. The rounds now repair slew and capacitance with the first
pass's margin (commit 6d4fd60), and run signoff-12 laid out and signed off the
grade's top level and the rectangle again with that change.


Figures
-------

Revision 2 of the L against release 1.6's (run signoff-10, which rebuilt
release 1.4's databases byte for byte), from the sign-off command unless the
row names an own check:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - setup, slow corner
     - +0.510 ns
     - +0.403 ns
   * - hold
     - +0.119 ns
     - +0.118 ns
   * - flat setup, flat hold (own check)
     - +0.256 ns, +0.094 ns
     - +0.226 ns, +0.094 ns
   * - reset release, top level's part at most
     - 2.289 ns
     - 2.571 ns
   * - register spread, slow corner (own check)
     - 0.164 ns
     - 0.216 ns
   * - power over the peak window
     - 81.74 mW
     - 81.66 mW
   * - static drop, VDD and VSS
     - 0.444 %, 0.460 %
     - 0.495 %, 0.473 %
   * - current density, worst (own check)
     - 49.4 %
     - 79.8 %
   * - cells at synthesis, top level
     - 19,050
     - 19,179
   * - route-stage overflow of revision 1
     - 2,799
     - 4,382
   * - mutants, all and control
     - 26 of 30 (revision 1), 25 of 30 (revision 2); 17 of 20
     - 24 of 30; 17 of 20

The channel's netlists and final DEFs of both grades equal releases 1.4's and
1.5's (the grade's by the same flow in clone B), and its figures are as in run
signoff-10.

