channel-02: the floorplan check and the flow's own checks
=========================================================

The floorplan and scan check had run for 45 minutes at full CPU on the
global placement of a stand-in netlist without finishing. It read the whole
DEF into one string and cut out each section with a non-greedy regular
expression (``\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS``). On a DEF of
2.9 MB that one match alone ran over two minutes, and the nets and supply
sections took longer. The check now reads the DEF line by line, gathers
each statement up to its semicolon and parses it on its own, so its time
grows with the file.

.. list-table::
   :header-rows: 1

   * - DEF
     - before
     - after
   * - stand-in, global placement (2.9 MB)
     - over 45 minutes, stopped
     - 1.4 s
   * - channel, global placement
     -
     - 2.3 s

Two faults came to light on the way. The pin side test called
``lsearch -glob`` with the list and the port name in swapped roles, so no
pin was ever compared with its edge. The failure tests for balance, lockups
and synchronizer ends set the verdict instead of changing the input. Pins
are now matched against the patterns, a pin that matches neither edge
fails, every scan flop must lie on a chain, and each ``--perturb`` option
changes the DEF as read: it moves a cell, a pin or a macro, doubles the
core, or rewires the chains.

Each check failed on its perturbed input and passed on the real one:

.. list-table::
   :header-rows: 1

   * - perturbation
     - what changes
     - checks that fail
   * - utilization
     - the core twice as wide
     - utilization (26.0%)
   * - keepout
     - a read data register moved into the accumulator's halo
     - keep-outs
   * - pins
     - ``rx_i[0]`` on the left edge
     - pin-sides
   * - orientation
     - the capture memory turned to N
     - macros
   * - layers
     - ``stat_ack`` on TopMetal1
     - layers
   * - chains
     - the scan input of chain 0 cut
     - chain-count, chain-cover, chain-balance
   * - balance
     - the first three flops taken out of chain 0
     - chain-cover, chain-balance
   * - length
     - every chain joined to the next
     - chain-count, chain-balance, chain-length (1,789 of 400)
   * - lockup
     - the lockup latch bypassed
     - lockups
   * - synchronizer
     - ``u_capture.u_request_sync.stage1`` moved to the end of chain 0
     - sync-ends

The checks of the flow itself failed on bad inputs as well:

::

    Error: floorplan.tcl, 3 constraints of func: [WARNING STA-0366] port 'cfg_enabled' not found.
    Warning: There are 32 unconstrained endpoints.
    Error: stage_check.tcl, 3 check: constraints of func are incomplete
    [WARNING DPL-0005] Overlap check failed (124).
     accum_mem.u_macro (RM_IHPSG13_1P_256x64_c2_bm_bist) overlaps _12371_ (sg13g2_nor2b_1)
    check: _12471_/VDD has no supply net
    Error: flow_faults.tcl, 17 check: 1 supply pins unconnected

The inputs were a copy of the functional constraints with a port name
misspelt, one without the scan port budgets, the accumulator memory moved
30 um down over band A, and one cell's VDD pin disconnected. Each was run
once by hand and is not repeated in CI.

Two more faults showed when the failure tests ran again on the channel.
The chain perturbations looked for the first flop on the scan input's own
net, which the port buffers of global placement had moved one cell away,
so the chain, balance and length cases changed nothing and passed; they now
follow the port's buffers (commit a31cfcf). And a mode file given on make's
command line was not among the stage checksums, so a changed constraint
file did not run the stages again and its fault went unseen; the checksums
now take the mode files too (commit a610bb0). With both mended, every case
above fails as listed.
