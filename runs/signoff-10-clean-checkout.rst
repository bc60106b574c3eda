signoff-10: six configurations from a clean checkout, the rectangle signed off
==============================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit
e78e219 beside the locked limits, with ``build/`` linked to an empty folder,
from 20:24 to 22:11 (6,403 s). It rebuilt release 1.4 with its sign-off and own
checks, the 160 MHz grade of release 1.5 with its sign-off and own checks, and
the rectangle derivative with its sign-off and own checks, and compared the
netlists and final DEFs of releases 1.4 and 1.5 with their checksums. A first
run of signoff-10 on commit 9608ff5 was stopped after its first four steps,
when a reading of the built rectangle (design review, rows D4 to D9) found
the port and read registers away from their edges and pins. 32 of 33 steps
passed::

    signoff: signoff-top-160 FAILED in 972 s
    signoff: own-checks-160 passed in 92 s
    signoff: layout-rect passed in 114 s
    signoff: signoff-rect passed in 918 s
    signoff: own-checks-rect passed in 200 s
    signoff: check-release-1.4 passed in 0 s
    signoff: check-release-1.5 passed in 0 s
    32 passed, 1 failed
    SIGNOFF PASS iqe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sorgue_iqe: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN sorgue_iqe_rev2 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
    SIGNOFF PASS iqe_channel_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL sorgue_iqe_160 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS sorgue_iqe_rect: 30 passed; not applicable: frozen, rebuilt, faults, record

The rectangle reported, among its checks::

    PASS  mutants      2 of 2 items passed, 915 s
          86.667 % (at least 85), 26 of 30 caught (5 others proved equivalent)
    PASS  ir           drop/VDD 0.39875 % (at most 1), drop/VSS 0.39867 %
    PASS  power        82.23 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  slack        0.33955 ns (at least 0), u_reg_if.req_addr[11] to u_reg_if.reg_rdata[11]
    PASS  drc          ran 862 KLayout rules
    figures: ... die_area_um2=5.4858e+06 wire_length_um=2.1124e+06 power_mw=82.227 setup_slack_ns=0.33955 hold_slack_ns=0.12428

and all twelve of its own checks passed::

    slow_func    setup margin met: 0.194 ns against 0.15 ns
    fast_func    hold margin met: 0.092 ns against 0.03 ns
    slow core_clk: 2741 registers, arrival 1.934 to 2.076 ns, mean 2.003, spread 0.142 ns
    taps: VSS            477.92, 7.50  bottom     8.83   12.9%  ok
    floorplan-rect: 10 of 10 changes failed, as they must
    aim: route-stage overflow              8 tracks  aim 1,402  met
    aim: top-level hold cells            413 cells  aim 572  met
    aim: top-level wire length         2.112 m  aim 2.378  met
    12 passed, 0 failed

The 160 MHz grade's top level failed on one mutant, the one that revision 2
leaves undecided (stat_port's count enable stuck at 1): its proof left an
empty log under the command's CPU limit, with the machine's one-minute load at
most 8.70 on 15 cores. The grade had passed in run signoff-09 and had no
pending row, so its verdict was FAIL; ``signoff/pending`` now lists it as a
fault of the command, as revision 2's row does (release record 1.6, section
Mutants and the machine's load). Every other check of the grade passed, and so
did its own checks. The final DEFs of release 1.5 came out as run signoff-09's
(md5 ``cc19afe8...`` and ``f981bf29...``), and those of the rectangle equal the
development build's on which the documents' trial figures were read
(``f66fd738...``).

The run's sign-offs recorded their figures in ``runs/signoff.csv``, which this
repository carries from that run.
