signoff-13: make signoff once from a clean checkout, release 1.7's final layouts
===============================================================================

Run signoff-13 ran ``make signoff THREADS=8 SIGNOFF_JOBS=8`` once, from a
clean clone of commit 5472d41 with ``build/`` linked to an empty folder, from
14:25 to 16:01 UTC on 2026-12-27 (5,739 s). The steps ran in the target's two
lanes side by side: the 137.5 MHz grade and then the rectangle in one, the
160 MHz grade in the other, from the end of ``layout-rev2``. Each top-level
sign-off started at once, beside the other lane (one-minute load up to 17.4
on 15 cores, mean 10.3 to 13.7), and for the last minutes of the
rectangle's sign-off and its own checks CI ran on the machine too, on a clean
clone of commit b9570bf, which adds a picture rule to 5472d41.

The steps, in the order in which they ended::

    signoff: layout-channel passed in 149 s (8 threads)
    signoff: layout-top passed in 597 s (8 threads)
    signoff: layout-rev2 passed in 60 s (8 threads)
    signoff: layout-channel-160 passed in 205 s (8 threads)
    signoff: signoff-channel passed in 566 s (8 threads)
    signoff: layout-top-160 passed in 1023 s (8 threads)
    signoff: signoff-top passed in 1015 s (8 threads)
    signoff: signoff-channel-160 passed in 497 s (8 threads)
    signoff: signoff-rev2 passed in 1078 s (8 threads)
    signoff: flat-timing-top passed in 18 s (8 threads)
    signoff: check-reset-x passed in 0 s (8 threads)
    signoff: check-scan-channel-final passed in 1 s (8 threads)
    signoff: check-scan-top-final passed in 0 s (8 threads)
    signoff: check-scan-flat-final passed in 1 s (8 threads)
    signoff: check-current-channel passed in 13 s (8 threads)
    signoff: check-current-top passed in 20 s (8 threads)
    signoff: check-taps-current-top passed in 1 s (8 threads)
    signoff: check-tm2-top-final passed in 2 s (8 threads)
    signoff: check-floorplan-channel-final passed in 6 s (8 threads)
    signoff: check-floorplan-top-final passed in 15 s (8 threads)
    signoff: check-abstract-channel-final passed in 11 s (8 threads)
    signoff: signoff-top-160 passed in 1071 s (8 threads)
    signoff: own-checks-160 FAILED in 103 s (8 threads)
    signoff: check-release-channels passed in 0 s (8 threads)
    signoff: equiv-seq passed in 330 s (8 threads)
    signoff: check-gate-miter passed in 1 s (8 threads)
    signoff: equiv-rev2 passed in 15 s (8 threads)
    signoff: power-activity passed in 45 s (8 threads)
    signoff: clock-spread passed in 5 s (8 threads)
    signoff: own-checks-rev2 passed in 60 s (8 threads)
    signoff: layout-rect passed in 473 s (8 threads)
    signoff: signoff-rect passed in 1033 s (8 threads)
    signoff: own-checks-rect passed in 224 s (8 threads)
    32 passed, 1 failed

The verdicts::

    SIGNOFF PASS iqe_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN sorgue_iqe (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN sorgue_iqe_rev2 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
    SIGNOFF PASS iqe_channel_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN sorgue_iqe_160 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN sorgue_iqe_rect (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Every level's other checks of the command passed. The four top levels stand
OPEN on their mutant check alone: the draw is the same as in runs signoff-11
and signoff-12 (24 of 30 over all modules, 17 of 20 in control logic), with
survivors 1, 2, 8, 12, 28 and 30, and the rows in ``signoff/pending`` give
the faults of the command's proofs. The one failed step, ``own-checks-160``,
failed on ``clock-spread-160`` alone; its other 14 own checks passed::

    slow core_clk: 2741 registers, arrival 2.137 to 2.409 ns, mean 2.266, spread 0.273 ns
    slow core_clk spread 0.273 ns over the aim of 0.20 ns

Revision 1's and revision 2's final DEFs came out byte for byte as in the
development build (md5 ``3dde6c8d...`` and ``f48f02a8...``), the rectangle's
as in run signoff-12 (``870c139a...``), and both grades' channels as released
(``make check-release-channels``: 6 files compared, 0 missing or changed).

Figures
-------

From the sign-off command unless the row names an own check.

.. list-table::
   :header-rows: 1

   * - figure
     - L, revision 2
     - 160 MHz grade
     - rectangle
   * - setup, top level (ns)
     - +0.349
     - +0.283
     - +0.440
   * - setup, flat across both levels (own, margin 0.15 ns)
     - +0.253
     - +0.177
     - +0.156
   * - hold, top level (ns)
     - +0.117
     - +0.114
     - +0.114
   * - hold, flat at the fast corner (own, margin 0.03 ns)
     - +0.094
     - +0.086
     - +0.085
   * - reset, flat slack (own)
     - +1.310 ns (+4.326 in shift)
     - +1.197 ns (+2.022 in shift), against 4.8 ns
     - +1.716 ns (+4.606 in shift)
   * - register spread, slow corner (own, aim 0.20 ns)
     - 0.193 ns
     - **0.273 ns, missed**
     - 0.191 ns
   * - worst current density at 1.25 x peak (own, under 70 %)
     - 34.0 %, Metal1
     - 59.7 %, Metal1
     - 34.8 %, Metal1
   * - static drop at peak, VDD and VSS
     - 0.365 %, 0.474 %
     - 0.457 %, 0.581 %
     - 0.423 %, 0.394 %
   * - tap shares: bottom taps, largest (own)
     - 14.2 to 18.5 %, 27.0 %
     - 14.1 to 18.2 %, 27.4 %
     - 12.9 to 21.1 %, 29.6 %
   * - power over the peak window
     - 81.78 mW
     - 84.03 mW
     - 82.09 mW
   * - cells at synthesis, top level
     - 19,179
     - 20,269
     - 19,179

The channels read +0.468 ns setup and +0.099 ns hold at 137.5 MHz and
+0.422 ns and +0.092 ns at 160 MHz, 17.54 mW and 17.39 mW, and their register
spreads 0.117 ns and 0.137 ns (aim 0.15 ns). Revision 1's figures equal
revision 2's to the picosecond; its power is 0.4 uW lower. ``compare-spread-rev2``
read 193 ps on both revisions, a difference of 0 ps against its limit of 5 ps.

The L's worst Metal1 item is the VSS pin of cell ``_31187_`` at
(1,247.7, 997.9) um, between the pair over the clock trunk's centre and the
region's first pair; in run signoff-11 it was 79.7 % on the VDD rail at
y = 1,009.26 um beside the trunk's drivers. The grade's is the VSS pin of
``u_solver.packet_info[21]`` at (1,244.2, 1,028.5) um; in run signoff-12 it
was 98.4 % at (1,255.3, 1,032.4) um.

The grade's spread runs from the solver's sequencer (``cycle``, ``kind``,
2.137 ns) to the second stage of ``u_link1``'s reply pipeline (2.409 ns), a
gated branch. Its ECO read 0.253 ns after the first setup repair, 0.254 ns
after the balance's two rounds, which refused 46 and 29 pads on setup (worst
setup +0.13 ns at the time), 0.257 ns on the first extraction with setup
+0.007 ns, and 0.271 ns with setup +0.150 ns after the first touch-up round.

Development builds before the run
---------------------------------

Each change was tried in one development build (``THREADS=8``) before the
clean run, the L and the 160 MHz grade each on its own final extraction. The
figures are the project's own reports of that build unless a row says
otherwise.

.. list-table::
   :header-rows: 1

   * - build
     - found
     - kept
   * - the L on the new grid, with a TopMetal1 pair over the clock trunk's
       centre from the lower arm's top edge
     - The trunk's drivers (``clock_feed01``, ``clock_bottom`` and their
       pads, drive 8 and 16) stand at x = 1,188 to 1,224 um in the region's
       lowest rows, 50 to 80 um from the first cut stack at x = 1,270.19 um,
       and drew 0.166 mA along the VDD rail at y = 1,009.26 um in run
       signoff-11. With the pair, the worst Metal1 item fell to 34.2 %, read
       on the sign-off's power and drop steps run alone, which leave the
       partitions' current out.
     - the pair (commit 9776de4)
   * - the L's ECO with the clock balance of the rectangle
     - 0.192 ns at the end of the balance, 0.221 ns on the final extraction:
       routing the changed clock nets moved the tap link's reply stage and
       skid branches by about 0.03 ns. Every pad in front of the skid leaves
       was refused, since one pad speeds its gate's other leaves by 7 to
       8 ps.
     - a range give of 0.010 ns, and the balance again on the final
       extraction while the spread is over 0.18 ns: 0.159 ns, setup
       +0.255 ns
   * - revision 2 on that L
     - ``make layout-rev2`` stopped at the edit: ``u_tap_tx.skid_data[12]``
       kept 0.120 ns of setup before routing, under the margin of 0.15 ns.
       The register sits in the bottom band, 900 um from the rest of the skid
       register, and the spare's input and wire hang on ``_00701_``, whose
       driver was a ``nor2b_1``.
     - the L's ECO gives drive 2 to the drivers of the nets that revision 2's
       cell list taps: the edit keeps 0.602 ns there; the L's spread came to
       0.193 ns, setup +0.253 ns flat (commit a3219e9)
   * - the 160 MHz grade on the new grid
     - Detailed routing did not converge: after the antenna rounds 64 of 175
       markers lay at the mouth of the channel between channels 0 and 1,
       where the pair's cut stacks stood in the band's rows, and the route
       stage ended with one short between two statistics wires over
       channel 1, which the report stage's extraction refused (RCX-0577).
     - in the grade the pair starts at channel 3's bottom edge; the route
       stage routes the nets of markers that the antenna rounds leave again
       (commits 9776de4 and f385ae8): 0 markers
   * - the grade's ECO balancing again on the final extraction
     - register spread 0.253 ns after the first setup repair (0.448 ns on
       the layout of run signoff-12), 0.254 ns after the balance, whose pads
       were refused on setup; on the final extraction setup +0.137 ns, under
       the flat margin, and a pad in front of a gated leaf of ``u_link0``'s
       request pipeline brought two registers 0.35 ns late: 0.566 ns
     - the grade's rounds repair setup alone (commit cacc989)
   * - the grade's ECO with setup-only rounds
     - setup +0.178 ns flat, but the second round's setup skew gave drive 2
       to a leaf at the end of a 2,254 um net of a gated tree, which was
       routed again: that stage came out at 0.64 ns and the spread at
       0.673 ns
     - no clock move in the grade's rounds on a buffer whose input net has
       over 500 um of wire (commit 5472d41); this run laid it out
