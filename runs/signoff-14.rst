signoff-14: make signoff once from a clean checkout, the 160 MHz grade's register spread
==========================================================================================

Run signoff-14 ran ``make signoff THREADS=8 SIGNOFF_JOBS=8`` once, from a
clean clone of commit 0900f4e with ``build/`` linked to an empty folder, from
18:39 to 20:00 UTC on 2026-12-27 (4,850 s), in the target's two lanes side by
side. Each top-level sign-off started at once beside the other lane
(one-minute load mean 11.7 to 13.5 on 15 cores for the L, revision 2 and the
grade, peak 16.5; 6.4 for the rectangle, which ran alone). Nothing else ran
on the machine.

Cause
-----

The 160 MHz grade's top level missed its register spread in run signoff-13 at
0.273 ns, and its ECO read 0.253 ns after the first setup repair, before any
clock move of its own. The tree stage pads the trunk's branches at their heads
to one arrival, on placement estimates with the kit's cut resistance. On the
route stage's extraction of that layout two branches had come out late. The
table gives the mean late arrival at each branch's registers, read with the
timer at the slow corner by a script outside the repository, on the tree
stage's database with its estimates and on the route stage's database with
the report stage's extraction:

.. list-table::
   :header-rows: 1

   * - branch (tap)
     - registers
     - tree stage, estimate
     - route stage, extracted
   * - region (``clock_region``)
     - 2,305
     - 2.214 ns
     - 2.208 ns
   * - bottom band (``clock_bottom_driver``)
     - 292
     - 2.217 ns
     - 2.340 ns
   * - channel 2's port (``clock_port2_driver``)
     - 144
     - 2.205 ns
     - 2.275 ns

The two late branches are the leaf trees of the narrow bands under channels 0
to 2 and beside channel 2, whose routed clock wires read heavier than their
estimates (the bottom tap's first buffer has an output edge of 0.163 ns
extracted against 0.079 ns estimated). Their means stood 0.132 and 0.067 ns
after the region's, so the spread was set across branches before the ECO, and
its leaf pads, which setup refused near the solver, could not close it. The region's own registers spanned 2.135 to 2.335 ns.

Fix
---

The grade's ECO now brings each branch to the region's mean on the extraction
before any other change (``balance_trunk_branches`` in
``flow/lib/clock_balance.tcl``, settings in ``flow/sorgue_iqe_160/eco.tcl``,
commit 0900f4e). It tries every drive of every pad in front of a branch head,
keeps the one that brings the branch nearest while setup and hold keep their
guards, and takes a pad out or puts one in only where no drive helps::

    trunk: region's registers at 2.208 ns on average, setup -0.366 ns, hold 0.058 ns
    trunk: bottom at 2.340 ns, 0.131 ns off, pads sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_1
    trunk: bottom takes size 2 sg13g2_buf_8, now at 2.222 ns, 0.014 ns off, setup -0.366 ns, hold 0.058 ns
    trunk: port2 at 2.275 ns, 0.066 ns off, pads sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_4
    trunk: port2 takes size 4 sg13g2_buf_8, now at 2.232 ns, 0.024 ns off, setup -0.366 ns, hold 0.058 ns
    trunk: port2 takes size 2 sg13g2_buf_8, now at 2.206 ns, -0.002 ns off, setup -0.366 ns, hold 0.058 ns

The ECO's register balance and setup skew then work inside the region, and
the grade's first balance keeps the guard that its rounds on the final
extraction had: no clock move on a buffer whose input net has over 500 um of
wire. The L and the rectangle set no trunk branches and no first-pass guard,
and their final DEFs came out byte for byte as in run signoff-13.

Development builds before the run
---------------------------------

Each setting was tried in a development build (``THREADS=8``) that held run
signoff-13's layout up to the route stage, with the grade's ECO run again. The
figures are the ECO's own report lines and, where a row says so, the
project's ``clock-spread-160``.

.. list-table::
   :header-rows: 1

   * - build
     - found
     - kept
   * - the trunk balance alone
     - 0.150 ns at the end of the register balance, on its estimates, and
       0.215 ns on the first extraction, with setup +0.002 ns, and 0.215 ns
       with setup +0.163 ns after the first touch-up round. The balance and
       the setup skew changed 31 tree buffers, among them buffers whose input
       or output nets have 300 to 990 um of wire, and routing those nets
       again moved their branches.
     - the trunk balance
   * - the same, balancing again on the final extraction while the spread is
       over 0.18 ns, as the L does
     - 0.213 ns after one round and 0.217 ns after two; setup +0.100 ns at
       the end of two rounds and +0.103 ns at the end of three, under the
       flat margin. No move was found for
       the extremes, the solver's sequencer and products, whose clocks the
       setup skew had set early, and three of the tap link's skid registers
       on a far leaf
     - not kept
   * - register balance windows of 0.13 and 0.12 ns
     - the balance stopped at 0.168 ns on its estimates, with 27 and 33 pads
       refused; both builds were stopped there
     - not kept
   * - the touch-up rounds' wire guard (500 um) in the first balance as well
     - 0.178 ns at the end of the balance, 0.190 ns on the first extraction
       and after the rounds; ECO setup +0.197 ns, hold +0.091 ns at the fast
       corner; ``clock-spread-160`` 0.190 ns
     - the guard (commit 0900f4e); this run laid it out
   * - a guard of 300 um
     - 0.184 ns at the end of the balance, 0.187 ns after the rounds
       (``clock-spread-160``), ECO setup +0.159 ns
     - not kept, for its setup

The steps, in the order in which they ended::

    signoff: layout-channel passed in 108 s (8 threads)
    signoff: layout-top passed in 446 s (8 threads)
    signoff: layout-rev2 passed in 44 s (8 threads)
    signoff: layout-channel-160 passed in 149 s (8 threads)
    signoff: signoff-channel passed in 433 s (8 threads)
    signoff: layout-top-160 passed in 628 s (8 threads)
    signoff: signoff-channel-160 passed in 462 s (8 threads)
    signoff: signoff-top passed in 951 s (8 threads)
    signoff: signoff-top-160 passed in 948 s (8 threads)
    signoff: own-checks-160 passed in 90 s (8 threads)
    signoff: check-release-channels passed in 0 s (8 threads)
    signoff: signoff-rev2 passed in 927 s (8 threads)
    signoff: flat-timing-top passed in 14 s (8 threads)
    signoff: check-reset-x passed in 0 s (8 threads)
    signoff: check-scan-channel-final passed in 1 s (8 threads)
    signoff: check-scan-top-final passed in 0 s (8 threads)
    signoff: check-scan-flat-final passed in 1 s (8 threads)
    signoff: check-current-channel passed in 11 s (8 threads)
    signoff: check-current-top passed in 18 s (8 threads)
    signoff: check-taps-current-top passed in 2 s (8 threads)
    signoff: check-tm2-top-final passed in 1 s (8 threads)
    signoff: check-floorplan-channel-final passed in 6 s (8 threads)
    signoff: check-floorplan-top-final passed in 13 s (8 threads)
    signoff: check-abstract-channel-final passed in 11 s (8 threads)
    signoff: equiv-seq passed in 241 s (8 threads)
    signoff: check-gate-miter passed in 1 s (8 threads)
    signoff: equiv-rev2 passed in 13 s (8 threads)
    signoff: power-activity passed in 42 s (8 threads)
    signoff: clock-spread passed in 4 s (8 threads)
    signoff: own-checks-rev2 passed in 53 s (8 threads)
    signoff: layout-rect passed in 415 s (8 threads)
    signoff: signoff-rect passed in 889 s (8 threads)
    signoff: own-checks-rect passed in 205 s (8 threads)
    33 passed, 0 failed

The verdicts::

    SIGNOFF PASS iqe_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN sorgue_iqe (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF OPEN sorgue_iqe_rev2 (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, faults, record
    SIGNOFF PASS iqe_channel_160: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN sorgue_iqe_160 (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF OPEN sorgue_iqe_rect (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record

Every level's other checks of the command passed, but for its lock check: the
clone stood where the command finds no locked limits, so the check did not
apply in this run. ``signoff run --only lock`` of each of the six
configurations, on the same files in the working checkout, passed (3 of 3
items each). The four top levels stand OPEN on their mutant check alone, with
the draw of runs signoff-11 to signoff-13 (24 of 30 over all modules, 17 of
20 in control logic, survivors 1, 2, 8, 12, 28 and 30); the rows in
``signoff/pending`` give the faults of the command's proofs. The grade's own
checks passed 15 of 15::

    slow core_clk: 2741 registers, arrival 2.152 to 2.342 ns, mean 2.233, spread 0.190 ns
    slow core_clk port registers: 165, arrival 2.156 to 2.342 ns, mean 2.237, spread 0.186 ns
    slow_func    setup margin met: 0.197 ns against 0.15 ns
    fast_func    hold margin met: 0.086 ns against 0.03 ns
    Metal1       278512     60.4     0.1571      0.260  VSS cell pin _34069_/VSS, 0.26 um wide, (1254.280, 1028.160) to (1254.520, 1028.600)

Revision 1's, revision 2's and the rectangle's final DEFs came out byte for
byte as in run signoff-13 (md5 ``3dde6c8d...``, ``f48f02a8...`` and
``870c139a...``), and so did their sign-off figures and own checks. Both
grades' channels came out as released (``make check-release-channels``). The
grade's final DEF (``3bad6b56...``) is the development build's.

Figures of the 160 MHz grade
----------------------------

From the sign-off command unless the row names an own check.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-13
     - signoff-14
   * - setup, top level (ns)
     - +0.283
     - +0.357
   * - setup, flat across both levels (own, margin 0.15 ns)
     - +0.177
     - +0.197
   * - hold, top level (ns)
     - +0.114
     - +0.120
   * - hold, flat at the fast corner (own, margin 0.03 ns)
     - +0.086
     - +0.086
   * - reset, flat slack against 4.8 ns (own)
     - +1.197 ns (+2.022 in shift)
     - +1.202 ns (+2.027 in shift)
   * - register spread, slow corner (own, aim 0.20 ns)
     - **0.273 ns, missed**
     - 0.190 ns
   * - port registers' spread, slow corner (own)
     - 0.173 ns
     - 0.186 ns
   * - worst current density at 1.25 x peak (own, under 70 %)
     - 59.7 %, Metal1
     - 60.4 %, Metal1
   * - static drop at peak, VDD and VSS
     - 0.457 %, 0.581 %
     - 0.416 %, 0.581 %
   * - tap shares: bottom taps, largest (own)
     - 14.1 to 18.2 %, 27.4 %
     - 14.2 to 18.2 %, 27.4 %
   * - power over the peak window
     - 84.03 mW
     - 83.90 mW
   * - wire length, top level
     - 2.687 m
     - 2.690 m

The channel of the grade read +0.422 ns setup, +0.092 ns hold and 17.39 mW,
and its spread 0.137 ns, as in run signoff-13. The grade's memory clocks lead
their read registers by 0.460 and 0.500 ns at the top level. ``tap_ready``
keeps 0.602 ns of setup slack into ``reg_rdata[9]`` on the final extraction
(``report_checks`` on the final database at the slow corner), and the slow
timing view's setup requirement at that port is 0.836 ns at the smallest input
edge.

What was not run
----------------

No ``signoff run --release`` was made, since every top level has a pending
row. CI (``.ci/run`` with an empty environment) ran after the run, on a clean
clone of commit 229c0e3, which adds this record: 17 of 17 steps in 940 s.
