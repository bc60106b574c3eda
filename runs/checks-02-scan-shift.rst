checks-02: scan shift through every chain
=========================================

The scan shift check ran at commit 35f3da9 on the netlists of global placement
of both levels: the top level's own 8 chains with the channel's RTL in its
partitions, the channel's 16 chains, and all 72 chains of the top level with
the channel's netlist in each partition. Each chain gave the 33-bit pattern
after exactly the length in its chain report.

::

    scan: 72 chains, longest 358 flops, 33-bit pattern, 391 shift cycles at 40.0 ns
    scan_in[64] to scan_out[64]: pattern after 358 shifts, expected 358: pass
    scan_in[0] to scan_out[0]: pattern after 112 shifts, expected 112: pass
    scan_in[63] to scan_out[63]: pattern after 111 shifts, expected 111: pass
    scan: 72 of 72 chains pass
    SCAN PASS

To see the check fail, a copy of the top level's netlist under
``build/ownchecks/scan_top_skip`` had the scan input of
``u_link0.u_reply_pipe.g_stage[0].data_q[41]`` moved from the output of
``u_core_reset_sync.stage1`` to that of ``u_core_reset_sync.stage2``, so that
the chain on bit 66 skips one flop. A second copy of the top level's chain
report had one line cut short.

::

    scan_in[66] to scan_out[66]: pattern after 357 shifts, expected 358: FAIL
    SCAN FAIL (simulation exit 1, log build/ownchecks/scan_top_skip/scan.log)

    scan: unparsed line 9 of build/ownchecks/scan_top_badreport/chains.txt: chain 5 length 358 first a
    scan: chain 5 missing from build/ownchecks/scan_top_badreport/chains.txt
    scan: 7 chains in build/ownchecks/scan_top_badreport/chains.txt, expected 8
    scan: cannot read build/ownchecks/scan_top_badreport/chains.txt
    SCAN FAIL

.. list-table::
   :header-rows: 1

   * - level
     - input
     - chains
     - verdict
   * - top
     - netlist of global placement
     - 8 of 8 (357 and 358 flops, one lockup latch)
     - PASS
   * - channel
     - netlist of global placement
     - 16 of 16 (111 and 112 flops, one lockup latch)
     - PASS
   * - flat
     - both netlists
     - 72 of 72
     - PASS
   * - top
     - one flop bypassed
     - 7 of 8
     - FAIL
   * - top
     - chain report with a damaged line
     - not simulated
     - FAIL

The simulator warns that ``scan_lockup_0_134`` in the top level and
``scan_lockup_1_9`` in the channel each name both an instance and a net,
because the stitch names the lockup latch's output net after the latch. It
simulates them as intended, but other netlist readers refuse such a netlist
(see checks-03).

The same top-level run with the kit's models left at zero delay also passed,
since this simulator keeps the order of the flops at one clock edge. The
100 ps output delay stays for the netlists with clock trees. Not checked: the
netlists after the clock tree and routing, which do not exist yet, and shift
with the two clocks out of phase.
