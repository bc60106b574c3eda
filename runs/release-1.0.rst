release-1.0: Sorgue-IQE release 1.0
===================================

Release 1.0 rests on run signoff-01: ``make signoff`` from a clean checkout of
commit 13ca6ce, which rebuilt both levels to their final databases in 32.4
minutes on 12 threads and gave SIGNOFF PASS at both levels with every own check
passing. In the same checkout, with the figures that run recorded,
``signoff run signoff/NAME.toml --release`` was run at each level on the same
databases. The release bars leave nothing open: both levels passed, and their
record check compared every recorded figure with run signoff-01's (22 items at
the top level).

Verdicts
--------

::

    SIGNOFF PASS iqe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sorgue_iqe: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - commit of the design
     - 13ca6ce (RTL frozen at 481d2a8)
   * - ``make signoff``, clean checkout
     - run signoff-01, 1,943 s, 15 of 15 steps passed
   * - ``signoff run --release``, iqe_channel
     - SIGNOFF PASS, 231 s
   * - ``signoff run --release``, sorgue_iqe
     - SIGNOFF PASS, 532 s
   * - setup and hold slack, top level and channel
     - +0.522 and +0.112 ns, +0.996 and +0.105 ns
   * - flat timing across both levels
     - setup +0.364 ns, hold +0.085 ns, no limit violation
   * - power and worst static drop at peak
     - 101.0 mW; top level 0.804 %, channel 0.108 %
   * - own checks on the final layout
     - reset, scan shift (channel, top level, flat), current density (both
       levels), TopMetal2 spacing, floorplan (both levels), partition
       abstract: all pass
   * - hand-off views
     - ``make handoff``: 10 files a level under ``build/handoff/``, the files
       the sign-off ran on
   * - ``signoff/pending``
     - empty
   * - CI, clean clone
     - ``.ci/run`` (``make ci``) on a clean clone: 10 of 10 steps passed in 518 s

Open items
----------

These stand at the release and are listed in the README:

- The bottom supply taps lie on the TopMetal2 straps next to the bottom edge,
  the VDD taps 32.5 um inside it behind the full-width VSS strap, so a chip
  grid on TopMetal2 cannot reach them across the bottom edge, and the bottom
  taps carry only 0.35 to 7.9 mA of a rail's 84.2 mA (power grid guide).
- Flat timing reads the reset path from ``sample_rst_n`` into channel 2's
  synchronizers 0.050 ns over the top level's own 5.0 ns reset bound (run
  top-12).
- The sign-off reads setup up to 0.3 ns better than the flow, from an older
  standard-cell Liberty and its own extraction (run top-11).
- The top level's hold cells rose to 1,488, and its tree spreads the
  registers by about 0.45 ns.
- The solver takes about 20,000 cycles a channel; the model's fit loses to
  floating point below about -34 dBFS; four mutants of the full draw survive
  (testbench guide).

The repository keeps no tags, so none was made. Release 1.0 is the commit that
adds this record, on the design of commit 13ca6ce.
