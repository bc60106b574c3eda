signoff-07: release 1.5 with the 160 MHz grade, from a clean checkout
=====================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit
9cceaee beside the locked limits, with ``build/`` linked to an empty folder. It
rebuilt release 1.4 (the channel, revision 1 and revision 2 of the top level)
with its sign-off and own checks as in run signoff-06, then built the 160 MHz
grade of both levels, ran their sign-off with ``--record`` and the grade's own
checks, and compared release 1.4's netlists and final DEFs with their
checksums, in 5,008 s. 27 of 29 steps passed::

    signoff: signoff-channel passed in 436 s
    signoff: signoff-top passed in 886 s
    signoff: signoff-rev2 FAILED in 975 s
    signoff: own-checks-rev2 passed in 65 s
    signoff: layout-channel-160 passed in 151 s
    signoff: layout-top-160 passed in 198 s
    signoff: signoff-channel-160 passed in 466 s
    signoff: signoff-top-160 passed in 1033 s
    signoff: own-checks-160 FAILED in 107 s
    signoff: check-release-1.4 passed in 1 s
    27 passed, 2 failed
    SIGNOFF PASS iqe_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sorgue_iqe: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF FAIL sorgue_iqe_rev2 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, faults, record
    SIGNOFF PASS iqe_channel_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sorgue_iqe_160: 30 passed; not applicable: frozen, rebuilt, faults, record

The grade's top level reported, among its checks::

    PASS  mutants      2 of 2 items passed
          all pass 86.667 % (at least 85), 26 of 30 caught (5 others proved equivalent)
    PASS  ir           drop/VDD 0.66242 % (at most 1), drop/VSS 0.56475 %
    PASS  power        total 83.76 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  goals        6 of 6 items passed
    figures: bench_frame_cycles=1856 bench_frame_interval=2 bench_id_revision=2 power_mw=83.761
             period_ns=6.25 setup_slack_ns=0.31056 hold_slack_ns=0.1133

The grade's own checks passed but for two::

    own-check: flat-timing-160 FAILED (9 s)
    own-check: clock-spread-160 FAILED (4 s)
    own-check: check-current-top-160 passed (26 s)
    own-check: check-footprint-160 passed (0 s)
    own-check: check-footprint-160-changed passed (4 s)
    13 passed, 2 failed

    flat: slow_func    setup margin missed: 0.138 ns against 0.15 ns
    slow core_clk spread 0.260 ns over the aim of 0.20 ns

Revision 2 failed on its mutant draw alone::

    FAIL  mutants      1 of 2 items passed, 971 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
          note: survivor 1 (all): .../source/rtl/channel/stat_port.sv:80: '!data_line[3]' stuck at 1 ...

Run signoff-06 set the same mutant of the same databases aside. Here the
command's sequential proof of it wrote an empty log two seconds after it
started, and the command proved the same mutant equivalent for revision 1 in
this run. It stands in ``signoff/pending`` as a fault of the command.

Release 1.4's netlists and final DEFs equal run signoff-06's (``make
check-release-1.4``, 9 files), and its rows of ``runs/signoff.csv`` came out
unchanged. The grade's final DEFs equal those of the development build on which
the grade was closed, so the figures that the release record reads there (path
groups, the flat timing and clock spread at the typical and fast corners, which
this run did not reach after the slow corner failed) belong to this run's
databases.
