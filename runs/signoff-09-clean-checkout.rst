signoff-09: the 160 MHz grade closed at the ECO, from a clean checkout
======================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit
8d5ad73 beside the locked limits, with ``build/`` linked to an empty folder. It
rebuilt release 1.4 with its sign-off and own checks, built the 160 MHz grade
of both levels with the clock balance and setup skew in the top level's ECO
(release record 1.5, section Closing at the ECO), ran the grade's sign-off with
``--record`` and its own checks, and compared release 1.4's netlists and final
DEFs with their checksums, in 5,419 s. All 29 steps passed::

    signoff: layout-top-160 passed in 596 s
    signoff: signoff-channel-160 passed in 466 s
    signoff: signoff-top-160 passed in 1003 s
    signoff: own-checks-160 passed in 90 s
    signoff: check-release-1.4 passed in 0 s
    29 passed, 0 failed
    SIGNOFF PASS iqe_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sorgue_iqe: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN sorgue_iqe_rev2 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
    SIGNOFF PASS iqe_channel_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sorgue_iqe_160: 30 passed; not applicable: frozen, rebuilt, faults, record

The grade's top level reported, among its checks::

    PASS  mutants      2 of 2 items passed, 999 s
          all pass 86.667 % (at least 85), 26 of 30 caught (5 others proved equivalent)
    PASS  ir           drop/VDD 0.664 % (at most 1), drop/VSS 0.56483 %
    PASS  power        total 83.76 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  bench        16 of 16 items passed, 48 s
          note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
    figures: ... power_mw=83.756 period_ns=6.25 setup_slack_ns=0.34527 hold_slack_ns=0.10792

and the grade's own checks all passed, the two that run signoff-07 missed
among them::

    flat: slow_func    setup margin met: 0.161 ns against 0.15 ns
    flat: fast_func    hold margin met: 0.086 ns against 0.03 ns
    slow core_clk: 2741 registers, arrival 2.081 to 2.259 ns, mean 2.174, spread 0.178 ns
    15 passed, 0 failed

Revision 2 stayed open on its mutant draw alone, as in run signoff-07 (25 of
30): the command's proof of stat_port's count-enable mutant left an empty log
under its CPU limit of 20 s, as seven other proofs of that run did, while the
same mutant was proved equivalent for revision 1 and for the grade's top level
in this run. The row in ``signoff/pending`` marks it as a fault of the command,
so the verdict is OPEN rather than FAIL.

The grade's final DEFs equal those of the development build on which the ECO
was tried (md5 ``f981bf29...`` for the top level, ``cc19afe8...`` for the
channel), so the figures that the release record reads there belong to this
run's databases. Release 1.4's netlists and final DEFs equal run signoff-06's
(``make check-release-1.4``, 9 files), and its rows of ``runs/signoff.csv``
came out unchanged.

Run signoff-08, on commit 473ca56, was stopped after its first two sign-off
steps, when a reading of the clock balance found that its pad estimate looked
most registers up by the wrong names (design review, row F16); commit 8d5ad73
fixed that and the hold and setup guards before this run.

The grade's twelve testbench runs took 43 s here, against 31.8 s in run
signoff-07 on the same RTL and testbench, both with the sign-off's other jobs
running beside them (``-j 8``). The sign-off notes that runs over 40 s make its
gate simulation and mutants slow; both passed.
