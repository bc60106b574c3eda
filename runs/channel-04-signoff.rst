channel-04: the channel's sign-off on the routed layout
=======================================================

One whole sign-off ran on the routed channel of run channel-03 (commit
2cec196), with the synthesized netlist, the routed DEF and the merged GDS.
It took 9 minutes on 8 threads. Every check of the layout passed: slack
in both modes at the three corners, clocks, electrical limits, placement,
routing, antennas, grid, macros, DRC and LVS. The verdict was FAIL on the
configuration's missing entries and on one crossing that the scan chains
made.

The command refused the project at first, because both ``tb/pending``
(empty) and ``signoff/pending`` existed (``SIGNOFF ERROR: there are two
lists of open items``). The run was made from a copy of the working tree
without the empty ``tb/pending``, and nothing else differed.

::

    PASS  slack        39 of 39 items passed, 33 s
    PASS  clocks       16 of 16 items passed, 54 s
    PASS  routing      6 of 6 items passed, 166 s
    PASS  lvs          12 of 12 items passed, 240 s
    PASS  drc          3 of 3 items passed, 507 s
    FAIL  crossings    1 of 2 items passed, 35 s
            fail unlisted/func: 29 crossings with no [[crossing]] entry: ...
            scheme = "?"; from = ["u_capture.grid_index"]; to = ["scan_out", "u_frame_seq.frame_grid"]
    ERROR bench        0 of 1 items passed, 2 s
            error run: the bench does not build: %Error-MODMISSING: rtl/common/iqe_sram_1p_256x48.sv:18:3:
            Cannot find file containing module: 'RM_IHPSG13_1P_256x48_c2_bm_bist'
    FAIL  structure    4 of 6 items passed, 10 s
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_1_9
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": stat_addr[0]
    FAIL  equiv        4 of 6 items passed, 164 s
            fail outputs: 16 of 138 outputs differ from the synthesised netlist: scan_out[0], ...
    SIGNOFF FAIL iqe_channel (not signed off): 18 passed; failed: bench, coverage, mutants, gatesim,
      equiv, rtl, structure, crossings, power, ir, record

Scan output crossing
--------------------

Chain 0 held only sample domain flops and ended on
``u_capture.grid_index[8]``, so ``scan_out[0]`` came from a ``sample_clk``
flop while the constraints time the scan outputs against ``core_clk``.
The stitch now shares the 121 sample domain flops out over the first two
chains, each of which goes on into the core domain behind a lockup latch,
so every chain ends on a core domain flop. The chains stay 111 to 112
long, the scan shift check passes on all 16, and equivalence and the
floorplan check pass.

Second run on the final layout
------------------------------

The logic, timing, layout and deck groups ran again on the rebuilt layout
(``--only logic,timing,layout,decks``, 8 minutes). The scan output
crossing is gone, and the layout checks still pass.

.. list-table::
   :header-rows: 1

   * - figure
     - whole run
     - final layout
   * - setup slack, functional, slow (ns)
     - +1.066
     - +1.023
   * - setup slack, shift, slow (ns)
     - +3.255
     - +2.102
   * - hold slack, fast (ns)
     - +0.062
     - +0.078
   * - clock skew, port skew (ns)
     - 0.197, 0.096
     - 0.115, 0.048
   * - clock pin slew, typical (ps)
     - 54
     - 49
   * - cell area (um2), utilization
     - 259,615, 55.3%
     - 260,475, 55.4%
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - unlisted crossings
     - 29
     - 28
   * - checks failed
     - 11
     - 6 of those run

The worst path in shift is the 7.0 ns bound on ``core_rst_n``, which test
mode passes straight from the pin to every register (here the capture
memory's read data register). Its buffer tree came out about 1.1 ns longer
in the new placement, and 2.1 ns of the bound is left.

Configuration entries
---------------------

The remaining failures come from entries that the channel's configuration
does not have yet. These entries were tried in a scratch copy of the
configuration, with the same layout, and every check that they touch
passed (``--only bench,gatesim,power,ir,equiv,rtl,structure,crossings``):

.. code-block:: toml

    [[macro]]
    name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

    [[inserted]]
    hold = { scan_en = 0 }
    ports = ["scan_in*", "scan_out*"]
    stage = "layout"
    reason = "scan flops, chains and lockup latches are put in after the floorplan"

    [[allow]]
    what = "latch"
    names = ["scan_lockup_*"]
    reason = "lockup latches where a scan chain passes from the sample to the core domain"

    [[allow]]
    what = "unread_input"
    names = ["stat_addr[0]"]
    reason = "bit 0 of the statistics address is ignored by the interface"

    [[crossing]]
    scheme = "synchroniser"
    from = ["u_capture.acknowledge", "u_frame_seq.request"]
    reason = "frame handshake levels, each through a two-flop synchronizer"

    [[crossing]]
    scheme = "reset"
    from = ["sample_rst_n", "core_rst_n"]
    reason = "asynchronous assertion, release through the reset synchronizers"

    [[crossing]]
    scheme = "qualified"
    from = ["u_capture.grid_index"]
    to = ["u_frame_seq.frame_grid"]
    reason = "held while the acknowledge is high, and read after the synchronized acknowledge"

::

    PASS  crossings    5 of 5 items passed, 11 s
    PASS  bench        5 of 5 items passed, 12 s
    PASS  rtl          7 of 7 items passed, 101 s
            note: not a full proof: 102 of 6635 compare points rest on 20000 random cycles
    PASS  power        4 of 4 items passed, 170 s
    PASS  ir           2 of 2 items passed, 214 s
            note: static, with ideal supplies: VDD over its 36 pin shapes on TopMetal1; VSS over its 36 pin shapes on TopMetal1

The channel takes 20.4 mW over the workload's peak window (3.7 mW of it in
the clock network, 4.5 mW in the memories), and its own static drop is
0.093% against its share of 0.6%.

Not run or not passed: coverage and mutants, which the scratch run left
out. The ``record`` check needs a row of the channel in
``runs/signoff.csv``, which only a whole run with ``--record`` writes.
Density was not checked by the decks.
