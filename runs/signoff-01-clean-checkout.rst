signoff-01: make signoff from a clean checkout, SIGNOFF PASS at both levels
==========================================================================

Commit 13ca6ce was cloned into a fresh folder, its ``build/`` made a link to
an empty folder, and ``make signoff THREADS=12 SIGNOFF_JOBS=12`` run with an
empty home folder. The run rebuilt the channel partition from synthesis through
its ECO, stream, abstract and timing views, then the top level from synthesis
through its ECO, stream and views, ran each level's sign-off with ``--record``
and every own check on the final layout. It ended with all 15 steps passed in
1,943 s (32.4 minutes). The channel's and the top level's ECO databases were
byte for byte those of the working-tree build of run top-12.

Steps
-----

::

    signoff: layout-channel passed in 41 s
    signoff: layout-top passed in 664 s
    signoff: signoff-channel passed in 390 s
    signoff: signoff-top passed in 774 s
    signoff: flat-timing-top passed in 9 s
    signoff: check-reset-x passed in 0 s
    signoff: check-scan-channel-final passed in 0 s
    signoff: check-scan-top-final passed in 1 s
    signoff: check-scan-flat-final passed in 1 s
    signoff: check-current-channel passed in 11 s
    signoff: check-current-top passed in 19 s
    signoff: check-tm2-top-final passed in 2 s
    signoff: check-floorplan-channel-final passed in 6 s
    signoff: check-floorplan-top-final passed in 13 s
    signoff: check-abstract-channel-final passed in 12 s
    15 passed, 0 failed

The top level's sign-off took 13 minutes, of which the DRC deck 12.9.

Verdicts
--------

::

    SIGNOFF PASS iqe_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sorgue_iqe: 30 passed; not applicable: frozen, rebuilt, faults, record

Every check of both levels passed, the lock (against the locked limits with the
frozen outline) and the outline goals included: die_area_um2 1,010,930 for the
channel (at most 1,011,000) and 7,315,600 for the top level (at most
7,316,000). The top level's LVS found the channel's stream signed off by the
channel's sign-off of the same run.

.. list-table:: Figures of the sign-off (``runs/signoff.csv``)
   :header-rows: 1

   * - figure
     - iqe_channel
     - sorgue_iqe
   * - setup slack (ns)
     - +0.996
     - +0.522
   * - hold slack (ns)
     - +0.105
     - +0.112
   * - power over the peak window (mW)
     - 20.52
     - 101.0 (the four channels' own runs included)
   * - static drop, worst rail (% of the supply, share)
     - 0.108 (0.6)
     - 0.804 (1.0)
   * - clock latency, slow corner (ns)
     - 1.173
     - 2.072
   * - mutants killed, all and control (%)
     - 90, 85
     - 86.7, 80
   * - cell area (um2)
     - 263,654
     - 389,907
   * - cells at synthesis
     - 13,917
     - 18,275

The top level's synthesis now gives 18,275 cells against 18,164 before run
top-12: it reads the channel's new timing views, whose outputs are stronger.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels, between registers and memories
     - setup +0.364 ns at the slow corner (margin 0.15 ns met), hold +0.085 ns
       at the fast corner in both modes (margin 0.03 ns met), no negative slack,
       no slew, capacitance or fanout violation
   * - four-state reset, RTL
     - RESET-X PASS, 86,673 core edges, 206 acknowledges and 52 tap words
       checked
   * - scan shift through the final netlists
     - channel 16 of 16, top level 8 of 8, flat 72 of 72 chains
   * - supply current density at 1.25 times peak, each level's own currents
     - top level worst 33.4 % of the LEF's limit (Metal1 pin), channel 20.4 %
       (Metal1 pin), against 70 %
   * - TopMetal2 spacing, routed top level
     - closest wide lines 7.085 um apart over 1,721.6 um, against 5 um
   * - floorplan, channel (ECO DEF)
     - 0 checks failed
   * - floorplan, top level (ECO DEF)
     - 0 of 12 items failed, region rows 61.6 % full, the L 83.4 %
   * - partition abstract against the channel's ECO DEF
     - ABSTRACT PASS

Flat timing also reports the paths from and to ports apart, since their
budgets count from a mean clock arrival that the flat reading moves: the worst
is the reset path from ``sample_rst_n`` into channel 2's reset synchronizers,
-0.050 ns against the top level's own 5.0 ns bound (run top-12).

Not run in make: the kit's antenna deck made stricter as the sign-off's notes
describe (diodes not counted for a driver that only a higher metal joins) was
run by hand on the top level's stream of this run (md5
9b343ffe9c30aaa0ffa8814ddf5fb3d6) in 9 minutes and found no violation in any
rule. ``make handoff`` in the same checkout then collected 10 files a level
under ``build/handoff/``.
