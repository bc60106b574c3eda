release-1.4: Sorgue-IQE release 1.4, metal-only revision 2 of the top level
===========================================================================

Release 1.4 makes revision 2 of the top level on release 1.3's routed
database with the spare cells alone: ``ID`` reads ``0x49514502`` and
``STATUS`` bit 9 shows a tap word waiting on the link (specification, section
Revisions). The channel partition, its views, ``rtl/``, ``tb/``, the flow's
stage scripts and every locked file stay as they were, so ``make`` still builds
release 1.3's databases (the make rules of flat timing, the clock spread, the
reset check and the tap currents gained variables that point them at revision
2, with revision 1's commands unchanged), and revision 2 is a script on the top level's final
database with its RTL and testbench changes as patches in ``eco/rev2``. It
rests on run signoff-06, ``make signoff`` from a clean checkout of aa74483,
and on ``signoff run --release`` for the partition and revision 2 on its
databases (section Release runs). **The partition and both revisions of the
top level are signed off**: SIGNOFF PASS for ``iqe_channel``, ``sorgue_iqe``
and ``sorgue_iqe_rev2`` in run signoff-06 (23 of 23 steps) and in both release
runs, with ``signoff/pending`` empty. Revision 2 keeps revision 1's timing,
power, drop and clock spread to within 1 ps and 1 uW.

The plan of the revision was read before it was built (design review, rows E1
to E5), and the written revision with its built databases after (rows E6 to
E8), which strengthened the testbench patch and corrected one sentence of the
specification.

The cell list
-------------

Synthesis had left no named net for the ``ID`` and ``STATUS`` selects. A
bit-parallel random simulation of release 1.3's netlist (``make
search-rev2``), with the registered address drawn mostly from the plain
registers, found nets that carry both selects, the ID address decode and the
tap transmitter's ``port_free``, and ``make terms-rev2`` proves each one equal
to its expression by SAT on its cone, and sees an ID select that ignores
``req_addr[1]`` and a ``port_free`` with ``tap_ready`` inverted fail. The
selects already existed, so no zero test of the address had to be built, and
the change takes four spares where a decode from the registers would have
taken about 20.

.. list-table::
   :header-rows: 1

   * - bit
     - change
     - spares
   * - 0
     - input ``B1`` of ``_31141_`` (``a21oi_1``) moved from the address
       decode ``_15010_`` to the tie ``spare_lower_left_low_0``
     - none
   * - 1
     - ``eco_id_term = S ? 0 : A0`` on the plain term ``_15088_`` and the ID
       select ``_15278_``, into input ``B`` of ``_31239_`` (``nand4_1``)
     - ``spare_lower_left_mux2_1_0``
   * - 9
     - ``eco_status_term = ~((select & link_waiting) | ~_15251_)``, into
       input ``B`` of ``_31388_`` (``nand3_1``), with ``link_waiting`` the
       inverse of ``port_free``
     - ``spare_lower_right_inv_2_0``, ``spare_lower_left_inv_2_0``,
       ``spare_lower_left_a21oi_1_0``

Spares left: 8 NAND2, 8 NOR2, 6 INV, 3 MUX2, 3 A21OI, 4 BUF4 and the 8 flops.
The inverter of ``port_free`` stands in the lower-right group, 250 um from its
driver, so that the late ``tap_ready`` net gains as little wire as it can. Each
change enters a plain-register term before the gate that joins it to the
snapshot, estimate and tap terms, never in front of a ``reg_rdata`` flop.

.. figure:: signoff-06-rev2.png

   Revision 2's change in run signoff-06: the wires of the 14 touched nets by
   layer (Metal2 green, Metal3 orange, Metal4 violet, Metal5 red), the four
   spares and three rewired gates in black, and the places of the cells
   around them in grey, drawn from the final DEF by ``eco/rev2/picture.py``.
   The long red wire is ``eco_link_waiting`` from the lower-right group to
   the lower-left one.

The edit and the route
----------------------

``eco/rev2/edit.tcl`` reads release 1.3's final database, checks that every
spare input still sits on a tie and that every gate input carries the net
that the list names, connects the spares, moves the three inputs and takes the
wires off the 14 touched nets. It then times the 21 endpoints behind them on
placement estimates for the touched nets merged into release 1.3's extraction,
and stops on a setup slack under 0.15 ns or any negative hold.
``eco/rev2/route.tcl`` routes the touched nets in a session of its own in
which every other net, 24,137 of them, is held as 452,220 fixed shapes, and
``eco/rev2/splice.py`` puts their wires into the edited layout. No repair,
buffer, diode, hold or fill step runs. The router found 0 markers and 0
antenna violations, and the whole spliced layout 0 and 0 again.

.. list-table:: Touched endpoints, slack in ns: release 1.3, before routing, final extraction
   :header-rows: 1

   * - endpoint
     - setup, slow
     - hold, slow
     - hold, fast
   * - ``reg_rdata[0]``
     - 1.278, 1.278, 1.265
     - 1.363, 1.363, 1.364
     - 0.443, 0.443, 0.444
   * - ``reg_rdata[1]``
     - 1.514, 1.156, 1.134
     - 0.773, 0.773, 0.773
     - 0.266, 0.266, 0.267
   * - ``reg_rdata[9]``
     - 0.942, 0.614, 0.540
     - 0.997, 0.997, 0.999
     - 0.329, 0.329, 0.330
   * - ``tap_tx`` ``skid_valid``
     - 3.109, 2.690, 2.720
     - 0.463, 0.703, 0.687
     - 0.145, 0.223, 0.218
   * - ``tap_tx`` ``tap_valid``
     - 3.145, 2.731, 2.758
     - 0.503, 0.745, 0.729
     - 0.160, 0.239, 0.235
   * - ``tap_tx`` port word's gate enable
     - 2.679, 2.255, 2.281
     - 1.057, 1.317, 1.300
     - 0.364, 0.448, 0.444
   * - ``tap_tx`` skid word's gate enable
     - 2.667, 2.178, 2.215
     - 0.945, 1.216, 1.197
     - 0.326, 0.412, 0.406

The slacks come from the edit's endpoint table (release 1.3's extraction, then
the estimates merged into it) and from the final extraction, both in the flow's
own timing, functional mode. In scan shift every one of these endpoints keeps
over 33 ns of setup. The 14 other touched endpoints, bits of ``reg_rdata``
whose cones share a gate with the changed terms, moved by at most 11 ps of
setup and 6 ps of hold. ``tap_ready``'s own path into ``reg_rdata[9]`` keeps
0.86 ns; the bit's worst path starts at ``req_addr[5]`` and runs through the
plain term ``_15251_``.

Figures of the frozen table
---------------------------

The sign-off's ``frozen`` check compares revision 2's final DEF with revision
1's (``build/sorgue_iqe/eco/eco.def``), and the goals of revision 2's
configuration bound its figures.

.. list-table::
   :header-rows: 1

   * - figure or kept item
     - goal
     - run signoff-06
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0 each
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - at most 14, the touched nets
     - 14
   * - ``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline``,
       ``ports``, ``clock_tree``
     - unchanged
     - 0 changes each
   * - ``bench_id_revision``
     - 2
     - 2

A comparison of the two DEFs outside the sign-off finds the components, the
supply nets, the vias and the rules identical, and the NETS section different
only in the 14 touched nets, none of them a clock net. The wire grows by
1,248 um (2,377,500 to 2,378,748 um).

Before and after
----------------

Figures of run signoff-06 for revision 2 against run signoff-05 for revision 1
(release 1.3), slow corner unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1 (signoff-05)
     - revision 2 (signoff-06)
   * - setup, sign-off, slow corner
     - +0.510 ns
     - +0.510 ns
   * - hold, sign-off, fast corner
     - +0.119 ns
     - +0.119 ns
   * - flat timing with the partitions: setup, hold (margins 0.15, 0.03 ns)
     - +0.256, +0.094 ns
     - +0.256, +0.094 ns
   * - reset release, flat: functional, shift
     - +1.288, +2.650 ns
     - +1.288, +2.650 ns
   * - block power over the peak window
     - 81.736 mW
     - 81.736 mW (+0.4 uW)
   * - static IR drop at peak power (limit 1.0 % at the top level)
     - 0.460 %
     - 0.460 %
   * - register spread, ``core_clk``: slow, typical, fast
     - 0.164, 0.105, 0.095 ns
     - 0.164, 0.106, 0.095 ns (slow corner +0 ps, limit 5 ps)
   * - current density at 1.25 x peak, worst
     - 49.4 % (Metal1)
     - 49.4 % (Metal1)
   * - supply tap currents: bottom taps, most
     - 14.2 to 18.4 %, 27.0 %
     - 14.2 to 18.4 %, 27.0 %
   * - DRC (kit deck, 862 rules)
     - 0
     - 0
   * - LVS
     - 82,097 instances, 24,193 nets, 399 ports, no fault
     - the same
   * - antenna
     - 0 nets
     - 0 nets
   * - router markers on the final layout
     - 0
     - 0
   * - coverage, lines and branches
     - 99.228 %, 97.958 %
     - 99.228 %, 97.958 %

Power and drop differ by less than the figures' last digit because four
spares switch and 1.2 mm of wire was added. The flat timing and the spread do
not move, because the change adds no clock wire and its paths are far from the
worst ones.

Patches and equivalence
-----------------------

``make patch-rev2`` copies ``rtl/`` and ``tb/`` to
``build/sorgue_iqe_rev2/source`` and applies ``eco/rev2/rtl.patch`` and
``eco/rev2/tb.patch`` with no fuzz, failing on an offset, a reversal or a
reject. Every revision 2 target depends on it. ``eco/rev2/test_apply.sh``, in
the own checks' test that CI runs, sees it refuse a patch whose first hunk was
moved three lines (``applies only with an offset``) and one whose context
changed (``does not apply``), and leave no copies behind.

The patched testbench on revision 1's RTL fails lowlevel (111 errors, at the
ID reads and at ``STATUS`` bit 9 with a word waiting), resets (7 ID errors),
tap_reset (1 bit 9 error) and registers (2 ID errors, ``FIGURE
id_revision 1``). The locked testbench on revision 2's RTL fails only resets
and registers, at 8 ID reads, since it never checks ``STATUS`` bit 9 on its
own. A reading of the written revision found that a revision 2 that leaked
``link_waiting`` into bit 9 of every plain register passed all twelve runs; the
patch's lowlevel run now reads ten other registers while a word waits and
catches it with 22 errors (design review, row E6). Seven hand mutants of the
changed logic are caught too.

``make equiv-rev2`` proved revision 2's RTL equal to revision 1's with the
overlay in 25 s, and the bare proof failed in 13 s at a ``STATUS`` read whose
bit 9 differs (``0x702`` against ``0x502``). ``make terms-rev2`` proved the four
reused terms and rejected the two wrong ones. The sign-off's ``equiv`` check
compared revision 2's final netlist with the resynthesized patched RTL (6 of 6
items), and its ``rtl`` check with the patched RTL (7 of 7).

Release runs
------------

``signoff run --release`` ran for ``iqe_channel`` and ``sorgue_iqe_rev2``
from a clone of 920c85b, which carries run signoff-06's ``runs/signoff.csv``,
on that run's databases, side by side at 7 jobs each::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iqe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 822 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sorgue_iqe_rev2: 32 passed; not applicable: rebuilt, faults

``signoff/pending`` was empty. ``make handoff`` in run signoff-06's checkout
then collected 13 files of the channel, 10 of revision 1 and 10 of revision 2,
the last under ``build/handoff/sorgue_iqe_rev2`` (revision 2's GDS has md5
ff16e1a9536b3ac847e659361bc73216), and rebuilt nothing. The kit's antenna deck,
made stricter as in release 1.2 so that a diode does not count for a driver
that only a higher metal joins, ran by hand on revision 2's GDS in 510 s and
found no violation of rules Ant.a to Ant.i.

CI (``.ci/run`` with an empty environment) on a clean clone of aa74483 passed
13 of 13 steps in 941 s, among them revision 2's patches, lock, design and
bench (21 s), the patch test and the equivalence of revision 2 with revision
1.

What failed or stayed open
--------------------------

* Revision 2's mutant draw over all modules is caught at 26 of 30, the bar.
  The proof that stat_port's count-enable mutant changes no output ran out of
  the command's time-out for revision 2 in the second clean run, though it had
  proved the same mutant for revision 1; with three times the time-outs the
  command set the mutant aside in run signoff-06 (changes only reads that no
  output uses) and caught 26. No draw put a mutant into the changed logic.
  Seven mutants of it and the leaking revision of row E6 were made by hand,
  outside the sign-off's draw, and each fails a run of the patched testbench.
* The testbench's twelve runs took 36.5 s on a loaded machine against the
  40 s that the sign-off asks for.
* The locked testbench does not check ``STATUS`` bit 9, so it passes
  revision 2 at every ``STATUS`` read; only the patch checks the bit.
* The timing before routing rests on placement estimates for the touched nets
  merged into release 1.3's extraction. The timer reported 1,272 nets without
  parasitics in that reading, which were not examined one by one (the flow's
  own stages see the same warning for ties and constants of case analysis).
  The final extraction read ``reg_rdata[9]`` 74 ps worse than the estimate.
* The block's power and the route-stage overflow stay as release 1.3 left
  them (81.74 mW against that release's aim of 81.18 mW; 2,799 against
  1,402), as do the other open items of the README.
* Not checked: timing of revision 2 with the chip's own clock tree, and the
  kit's stricter antenna deck on revision 1's stream in this run (it ran on
  release 1.3's).
