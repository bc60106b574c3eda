signoff-12: the 160 MHz grade's top level and the rectangle again, after the touch-up's limit repair
===================================================================================================

Run signoff-11's sign-off of the 160 MHz grade's top level failed one pin's
slew after the ECO's touch-up rounds, which ran no limit repair after their
setup repair (record signoff-11-clean-checkout). Commit 6d4fd60 adds that
repair. Clone B of run signoff-11 was moved forward to 6d4fd60, which changes
``flow/sorgue_iqe/eco.tcl`` and documents alone, and ran the steps that it
changes, with ``THREADS=8 SIGNOFF_JOBS=8``: the shared inputs first, then the
grade's and the rectangle's ECO, streams and views, sign-offs and own checks
side by side, each sign-off started without waiting for free cores
(``LOAD_WAIT=0``, the machine's one-minute load up to 21 on 15 cores while
CI ran beside them), then the channels' comparison with their releases. Every
stage whose inputs did not change kept its database from signoff-11; revision
1's final DEF, rebuilt by ``eco-top`` with the new script, came out byte for
byte as in signoff-11 (md5 ``6eb5dd71...``), since the L sets no touch-up.

Clone B's steps::

    signoff: patch-rev2 passed in 0 s
    signoff: eco-top passed in 73 s
    signoff: layout-rect passed in 591 s
    signoff: layout-top-160 passed in 1458 s
    signoff: signoff-top-160 passed in 1734 s
    signoff: own-checks-160 FAILED in 177 s
    release files: 6 files compared, 0 missing or changed   (make check-release-channels)

The rectangle's sign-off in clone B ended its LVS check with an error, since
the partition's sign-off that it reads was the copy from clone A, which names
A's files::

    ERROR lvs          11 of 12 items passed, 512 s
          error inside/iqe_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

That sign-off was stopped. Clone A was moved forward to 6d4fd60 as well, the
rectangle's build folder of clone B (every stage of the same commit) was
copied into it, and the rectangle was signed off there beside the partition's
own sign-off of run signoff-11, followed by its own checks::

    signoff: signoff-rect passed in 1395 s
    signoff: own-checks-rect passed in 418 s   (12 of 12 own checks)

The verdicts::

    SIGNOFF OPEN sorgue_iqe_160 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN sorgue_iqe_rect (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The rectangle reads +0.440 ns setup, +0.114 ns hold, a static drop of 0.423 %
(VDD) and 0.394 % (VSS) and 82.09 mW over the peak window (bar 82.56 mW); the
grade +0.309 ns, +0.086 ns, 0.573 % and 84.06 mW (bar 100 mW).

The touch-up rounds now repair slew and capacitance after their edits: in the
rectangle the first round repaired 3 cells and the second none, and the final
extraction reads +0.156 ns setup and +0.085 ns hold; in the grade +0.151 ns and
+0.065 ns. The grade's electrical check passes::

    PASS  electrical   ...
          0 pins over; worst u_est_mem.u_macro/A_REN 0.2831 ns (at most 0.5952)

What failed
-----------

**Mutants.** Both top levels caught 24 of 30 (80 %, 85 % needed) and stand
OPEN on their ``tool:`` rows (release record 1.7, section Mutants).

**The grade's current density (check-current-top-160).** 98.4 % of the LEF's
limit at 1.25 times peak on a Metal1 segment of the VDD rail at
(1255.3, 1032.4) um, through the 0.26 um pin shape of cell ``_33677_``, in the
lowest rows of the region's left end, where the L's worst item lies too::

    over: Metal1 98.4 % (0.256 of 0.260 mA) VDD cell pin _33677_/VDD, 0.26 um wide, (1255.310, 1032.450) to (1255.465, 1031.940)
    CURRENT FAIL

Release 1.5's layout read 58.8 %.

**The grade's register spread (clock-spread-160).** 0.323 ns at the slow
corner against the aim of 0.20 ns (release 1.5: 0.178 ns)::

    slow core_clk spread 0.323 ns over the aim of 0.20 ns

The ECO's clock balance made no move in its first round, since each pad in
front of the early solver groups would have taken setup under its floor, and
the setup skew of the touch-up rounds moved launch registers earlier. Flat
setup is +0.151 ns against the grade's margin of 0.15 ns.

The rectangle missed none of its own targets: flat setup +0.156 ns, register
spread 0.191 ns, current density 35.7 %, bottom taps 13.6 to 21.2 % of their
rails.
