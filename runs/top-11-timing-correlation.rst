top-11: flow and sign-off setup on one layout, 0.3 ns apart
===========================================================

On the layout of run top-10 (the top level's ECO database of commit 9ed66fc),
the flow's extracted report and the project's flat timing gave +0.013 ns of
setup at the slow corner, while the sign-off gave +0.312 ns on the same path
(``u_solver.u_im[8]`` to ``u_tap_tx.tap_data[2]``). The ten worst core
endpoints were timed again in one session per case, the functional mode alone
at the slow corner, with two inputs swapped one at a time: the parasitics
(the flow's extraction against the sign-off's) and the standard-cell Liberty
(the kit's own view against the copy that the sign-off reads).

Cause
-----

Two inputs differ, and together they account for the whole difference.

- **Standard-cell Liberty.** The flow and the hand-off views read the kit's
  ``sg13g2_stdcell_slow_1p08V_125C.lib`` from ``libs.ref``, revision 0.1.4.
  The sign-off reads the flow platform's copy of the same view, revision
  0.1.3 (its ``timing/func/slow_1p08V_125C/sta.tcl`` lists it first). Cell
  delays differ by 2 to 7 % between the revisions on these paths. This is
  0.19 to 0.23 ns of the difference.
- **Parasitics.** The flow extracts with the router's own extractor, the
  sign-off with OpenRCX of the installed OpenROAD, both from the kit's
  ``IHP_rcx_patterns.rules`` and both scaled by 1.12 at the slow corner. Over
  all 24,010 nets of the layout the router's extraction gives 6.3 % more
  capacitance (median of the ratio per net, mean 9.2 %) and about a fifth of
  the resistance. This is 0.05 to 0.16 ns.

The several scenes that the flow loads in one session are not a cause: the
single-scene session gives the flow's figure to the picosecond.

.. list-table:: Setup slack (ns) at the slow corner, functional mode
   :header-rows: 1

   * - endpoint
     - flow (kit Liberty, router's extraction)
     - kit Liberty, sign-off's extraction
     - platform Liberty, router's extraction
     - platform Liberty, sign-off's extraction
     - sign-off
   * - ``u_tap_tx.tap_data[2]``
     - +0.013
     - +0.116
     - +0.205
     - +0.313
     - +0.312
   * - ``u_reg_if.reg_rdata[1]``
     - +0.220
     - +0.386
     - +0.426
     - +0.596
     - +0.597
   * - ``u_solver.tap_wdata[27]``
     - +0.326
     - +0.374
     - +0.549
     - +0.601
     - +0.615
   * - ``u_solver.tap_wdata[47]``
     - +0.348
     - +0.393
     - +0.555
     - +0.603
     - +0.605
   * - ``u_solver.error_q[1]``
     - +0.340
     - +0.399
     - +0.565
     - +0.629
     - not in its ten

The other endpoints of the ten follow the same pattern.

Decision
--------

The flow keeps the kit's own Liberty and its extraction. Both are the slower
of each pair on this design, so the flow's and the flat timing's figures are
the pessimistic ones, and the project's margins (0.15 ns of setup at the slow
corner, 0.03 ns of hold at the fast corner) are taken against them. The
hand-off timing views are written from the kit's Liberty as well. The chip's
own sign-off should use the kit's current revision, and you should expect the
sign-off command's figures to read up to 0.3 ns better on setup.

Not checked: hold at the fast corner was not compared in the same way.
