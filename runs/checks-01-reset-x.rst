checks-01: reset from an unknown state
======================================

The four-state reset check ran on the RTL of the top level at commit 52d83ab,
with every flop, latch and memory word starting at X. Both resets were held
low for 4 sample periods (130.2 ns) and released together, then the bench read
the registers, sent random samples on all four channels with n = 2, waited for
a packet from each channel and read the registers, estimates and statistics
again. No control output was unknown from the first core edge after the
assertion to the end, and no read data or tap word under its valid was
unknown.

::

    [130.2 ns] asserting both resets for 4 sample periods
    [260.4 ns] released both resets
    [209430.0 ns] packet header of channel 0, sequence 0, status 0, 126 occupied pairs
    [625897.4 ns] packet header of channel 3, sequence 0, status 0, 126 occupied pairs
    reset-x: 86671 core edges, 204 acknowledges and 52 tap words checked, 0 errors
    RESET-X PASS

To see the check fail, the same run left the core reset out
(``make check-reset-x RESET_X_OPTIONS=+skip_reset=core``). The core domain then
never leaves X, and the bench stopped after 20 errors in the first five core
cycles:

::

    [130.2 ns] asserting sample_rst_n alone for 4 sample periods
    [130.9 ns] ERROR reg_ack is x
    [130.9 ns] ERROR tap_valid is x
    [130.9 ns] ERROR tap_first is x
    [130.9 ns] ERROR tap_last is x
    reset-x: 5 core edges, 0 acknowledges and 0 tap words checked, 20 errors
    RESET-X FAIL (simulation exit 1, log build/ownchecks/reset_x_skip_core/reset_x.log)

.. list-table::
   :header-rows: 1

   * - resets applied
     - core edges checked
     - X seen
     - verdict
   * - both
     - 86,671
     - none
     - PASS
   * - ``sample_rst_n`` alone
     - 5
     - all four control outputs
     - FAIL
   * - ``core_rst_n`` alone
     - 86,671
     - none
     - PASS

The last row agrees with the specification, in which the core reset also
clears the whole capture sample side. Not checked here: resets from a random
two-state start, resets in mid-traffic and at every cycle of a crossing, which
the testbench's reset runs cover, and the netlists.
