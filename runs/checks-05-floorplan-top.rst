checks-05: top-level floorplan
==============================

The top-level floorplan check ran on a placed DEF of the top level on the
partition's new outline (1157.76 x 873.18 um), built by
``make check-floorplan-top`` from commit 8c2e43a with the floorplan scripts
still being reworked and not yet committed. The outline was 3755.52 x
1947.96 um and the region 650.40 um wide. Every item passed but the supply
taps, because ``flow/sorgue_iqe/power_sources.toml`` still lists the taps of
the 4069.44 um outline:

::

    utilization  PASS  58.4% (273416 of 468182 um2 of rows in the region), from 50% to the placement density of 62%
    scan         PASS  8 chains on bits 64 to 71, 357 to 358 flops (mean 357.88, at most 400)
    taps         FAIL  bottom at x = 625.92, 1877.76, 3129.60 um, left at y = 486.99, 1460.97 um, checked against
                 power_sources.toml: 14 faults: VDD tap at (625.92, 40.00) not listed; ...
    FLOORPLAN-TOP FAIL

Given the tap list that the same floorplan wrote, the taps passed too, and
every perturbation below ran against that list. Each one changes the input
as read, and each item failed on at least one of them:

.. list-table::
   :header-rows: 1

   * - perturbation
     - what changes
     - items that fail
   * - outline
     - the outline mirrored, notch at the upper left
     - outline
   * - partitions
     - ``u_channel2`` in R0
     - partitions
   * - gaps
     - ``u_channel2`` 10 um to the right
     - gaps (59.92 um), keep-outs (rows now by the partition)
   * - region
     - ``u_channel3`` 20 um to the right
     - region (630.40 um), partitions, keep-outs
   * - memories
     - ``u_tap_mem`` in MX, pins up
     - memories
   * - pins
     - ``tap_data[0]`` on the left edge
     - pins
   * - utilization
     - every other row of the upper arm taken out
     - utilization (118.4%)
   * - keepout
     - a cell 3.78 um under ``u_est_mem``
     - keep-outs
   * - layers
     - ``reg_ack`` on TopMetal2
     - layers
   * - scan
     - chain 0 reported with 401 flops
     - scan (balance, length, and 358 traced)
   * - chains
     - chain 0 cut from its scan input in the DEF
     - scan (broken after 0)
   * - taps
     - VSS's tap at 5W/6 taken out
     - taps (4 taps)

The first trace of the chains broke on every chain, at an inverter pair that
placement repair had put after a flop. The trace now follows inverters and
counts an element reached through an odd number of them as a break.

A truncated DEF, an unknown line, a rectangular outline without a blockage,
an instance taken out of the components, an unknown line in the chain report
and a missing chain report each failed the run as well.

.. list-table::
   :header-rows: 1

   * - input
     - items failed
     - run time
   * - placed DEF, committed tap list
     - taps
     - 4.1 s
   * - placed DEF, the floorplan's own tap list
     - none
     - 4.1 s

Not checked: the routed layout, which the top level does not have yet. The
bounds on the region's fill are the check's own, since the floorplan's
derivation gives none.
