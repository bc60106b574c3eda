release-1.1: Sorgue-IQE release 1.1
===================================

Release 1.1 rests on run signoff-02: ``make signoff`` from a clean checkout of
commit c8ce770, which rebuilt both levels to their final databases in 30.6
minutes on 12 threads and gave SIGNOFF PASS at both levels with all 16 steps
passing. In the same checkout, with the figures that run recorded,
``signoff run signoff/NAME.toml --release`` was run at each level on the same
databases, and ``make handoff`` collected the hand-off files. The RTL stays
frozen at 481d2a8 and the outline as locked.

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
     - c8ce770 (RTL frozen at 481d2a8)
   * - ``make signoff``, clean checkout
     - run signoff-02, 1,838 s, 16 of 16 steps passed
   * - ``signoff run --release``, iqe_channel
     - SIGNOFF PASS, 306 s, record check 20 of 20 figures against run signoff-02
   * - ``signoff run --release``, sorgue_iqe
     - SIGNOFF PASS, 779 s, record check 22 of 22 figures against run signoff-02
   * - hand-off views
     - ``make handoff``: 10 files a level under ``build/handoff/``, the files the sign-off ran on
   * - ``signoff/pending``
     - empty
   * - CI, clean clone
     - ``.ci/run`` (``make ci``) on a clean clone of c8ce770: 10 of 10 steps
       passed in 527 s

Against release 1.0
-------------------

Release 1.0 is run signoff-01 on commit 13ca6ce. Tap currents of both runs are
summed by the project's tap current check from each run's branch currents; for
release 1.0 it was run on signoff-01's files afterwards. The overflow is the
total of the route stage's first global routing report.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - VDD taps, bottom W/6, W/2, 5W/6 (mA)
     - 0.26, 0.37, 7.58 (inside the edge)
     - 15.73, 15.49, 15.88 (on the edge)
   * - VDD taps, left H/4, 3H/4 (mA)
     - 42.82, 32.63
     - 16.06, 24.99
   * - VSS taps, bottom W/6, W/2, 5W/6 (mA)
     - 0.27, 0.36, 6.90 (inside the edge)
     - 12.44, 14.48, 13.29 (on the edge)
   * - VSS taps, left H/4, 3H/4 (mA)
     - 44.46, 31.67
     - 23.55, 24.34
   * - largest tap share, smallest bottom tap share
     - 53.1 %, 0.3 %
     - 28.3 %, 14.1 %
   * - power over the peak window
     - 101.0 mW
     - 105.8 mW
   * - worst static drop at peak, top level (VDD, VSS)
     - 0.634 %, 0.804 %
     - 0.521 %, 0.563 %
   * - worst static drop at peak, channel (VDD, VSS)
     - 0.108 %, 0.103 %
     - 0.123 %, 0.112 %
   * - worst current density, top level: Metal1, TopMetal1, TopMetal2, TopVia2
     - 33.4 %, 27.9 %, 23.2 %, 20.2 %
     - 32.3 %, 13.8 %, 13.0 %, 11.0 %
   * - worst current density, channel
     - 20.4 %
     - 24.7 %
   * - setup, top level and channel (sign-off)
     - +0.522 ns, +0.996 ns
     - +0.417 ns, +0.565 ns
   * - hold, top level and channel (sign-off)
     - +0.112 ns, +0.105 ns
     - +0.138 ns, +0.116 ns
   * - flat setup and hold between registers
     - +0.364 ns, +0.085 ns
     - +0.279 ns, +0.126 ns
   * - worst reset release, flat (bound 5.0 ns)
     - -0.050 ns
     - +2.126 ns
   * - top level's part of it, worst (3.0 ns)
     - 3.551 ns
     - 1.741 ns
   * - views against flat, ten worst reset paths
     - up to 0.468 ns apart
     - 0.010 ns apart
   * - hold cells, top level and channel
     - 1,488, 816
     - 1,736, 862
   * - placed cells, top level, channel, whole (spares apart)
     - 24,657, 17,869, 96,133
     - 24,871, 17,832, 96,199
   * - region's rows, placed and final
     - 58.6 %, 61.6 %
     - 59.8 %, 62.4 %
   * - global routing overflow, top level
     - 4,052
     - 1,402
   * - router markers, both levels
     - 0
     - 0

The channel was rebuilt from synthesis, because its constraints now hold the
partition's part of the reset bound, and synthesis, which reads them, gave a
netlist of 13,908 cells against 13,917. Its setup fell from +0.996 ns to
+0.565 ns with that netlist and layout, and its hold cells rose by 46.

Open items
----------

These stand at the release and are listed in the README:

- The channel's flow extracts with the platform's cut resistance, a tenth of
  the kit's, while the top level's now extracts with the kit's.
- The sign-off times with an older Liberty revision than the flow (run
  top-11).
- 1,736 hold cells at the top level, many of them not needed on the final
  extraction by an estimate (run top-14), and a top-level tree that spreads
  the registers by about 0.4 ns.
- The timing views are models of the functional mode.
- The solver's cycle count, the model's loss below -34 dBFS and four
  surviving mutants stand as in release 1.0.

Checked by hand
---------------

The kit's antenna deck, made stricter as the sign-off's closing notes give it,
was run by hand with KLayout on this release's top-level GDS (md5
5422dee0a4b12439dbe16ae3e2529a5c) in 638 s: no violation of rules Ant.a to
Ant.i on any layer. The deck copy is not part of the repository or of
``make signoff``.
