release-1.6: Sorgue-IQE release 1.6, the rectangle derivative of the top level
==============================================================================

Release 1.6 adds ``sorgue_iqe_rect``, the top level laid out again as a
rectangle for a chip that has room for a rectangle and not for an L
(specification, section Rectangle derivative). It has revision 2's function and
testbench, the 137.5 MHz clock, every target of the released top level and the
four released ``iqe_channel`` partitions of release 1.4, used through their
views as they are. Releases 1.4 and 1.5 stay in the checkout as they were:
``make signoff`` compares their netlists and final DEFs with committed
checksums. The release rests on run signoff-10, ``make signoff`` from a clean
checkout of e78e219 (record signoff-10-clean-checkout), and on ``signoff run
--release`` for the rectangle on its databases (section Release runs).

The rectangle gave SIGNOFF PASS in run signoff-10 with all 12 of its own
checks passing, and the run rebuilt release 1.4's and 1.5's netlists and final
DEFs byte for byte. In the same run revision 2 stood OPEN and the 160 MHz
grade's top level FAILED on one mutant of revision 2's RTL whose proof the
command left undecided under its CPU limit, with the machine's load within its
cores (section Mutants and the machine's load). ``signoff run --release`` for
the rectangle on run signoff-10's databases gave SIGNOFF PASS with nothing
pending, and the 160 MHz grade's top level, run again on the same databases,
gave SIGNOFF PASS.

The plan of the derivative was read before it was built (design review, rows D1
to D3), and the built derivative after (rows D4 to D9).

Release 1.5's checksums
-----------------------

Before any shared script changed, release 1.5 was rebuilt at commit 004800d
(``make layout-channel layout-channel-160``, then ``layout-top``,
``layout-rev2`` and ``layout-top-160`` at 8 threads, 814 s). Its two final DEFs
gave md5 ``cc19afe8...`` for the channel and ``f981bf29...`` for the top level,
run signoff-09's recorded prefixes, and all six netlists and final DEFs equal
run signoff-09's files byte for byte. ``runs/release-1.5.sha256`` holds their
SHA-256 sums, and ``make check-release-1.5`` compares the build with them beside
``make check-release-1.4``. On a copy of the six files with one byte changed in
the grade's top-level DEF the comparison failed::

    release files: CHANGED build/sorgue_iqe_160/eco/eco.def
    release files: 6 files compared, 1 missing or changed

The rectangle then changed four shared files: the clock trunk's procedures
moved into ``flow/lib/clock_trunk.tcl``, spare cells learned the rectangle's
region, the abstract learned its outline, and the rules learned
``DERIVATIVE=rect``. After these changes both releases were built again in
the development build and compared (9 and 6 files identical, and the L's
abstract and timing views identical to run signoff-09's), and run signoff-10
compared them again from a clean checkout.

Trial
-----

The trial synthesized revision 2's patched copies at 7.2727 ns, with the scan
flops, clock gates, the 5 % derates and the uncertainties in, placed them in
the first plan's floorplan (specification, section Rectangle derivative) and
read the worst setup path to every endpoint at the slow corner by group (``make
DERIVATIVE=rect build/sorgue_iqe_rect/STAGE/path_groups.txt``), the placed
congestion (``make DERIVATIVE=rect congestion-top``) and every partition
input's slack against its view's budget beside the L's (``make
budgets-rect``). Each layout below ran the whole flow from the floorplan in the
development build at 8 threads.

.. list-table:: Worst setup slack by group at the slow corner (ns); placement on ideal clocks
   :header-rows: 1

   * - group
     - first plan with the rows cut, placed
     - the same, final
     - with the port and read registers fixed, final
     - with the ECO's clock balance, final
   * - memory read
     - +0.580
     - +0.429
     - +1.023
     - +1.023
   * - register read
     - +0.697
     - +0.358
     - +0.273
     - +0.269
   * - solver and tap link
     - +0.591
     - +0.254
     - +0.118
     - +0.194
   * - partition pins
     - +0.979
     - +0.907
     - +0.565
     - +0.578
   * - statistics
     - +2.469
     - +2.137
     - +1.348
     - +1.347
   * - resets
     - +2.362
     - +2.097
     - +2.318
     - +2.318
   * - ports
     - +2.825
     - +2.332
     - +2.356
     - +2.346

The statistics ports of all four channels, which the L's channels had to share
and which needed the L's planned wires, are the least critical of the
rectangle's groups: each faces the column, and the four channels' statistics
inputs keep 4.6 to 5.6 ns of their view's budgets with 260 to 920 um of wire.
Channel 3's one-stage pipeline keeps 5.55 ns. Of the 56 groups of partition
inputs, 19 have a longer wire than in the L; the least slack is 1.10 ns on
channel 2's ``sample_rst_n`` (1,078 um, against 1.23 ns and 1,093 um in the
L), and the resets of the upper pair, which come up the column, keep 1.2 to
1.9 ns. The placed layout overflowed global routing by 47 tracks, and the
route stage by 8, against the aim of 1,402.

What each layout found, and what was kept:

* **Rows over the memories.** The first layout routed with 18 router markers,
  Metal1 rails shorted across both memories: the upper pair's sample registers
  were placed in the arm before the rows were cut, and rows under placed cells
  are not cut. The floorplan now places them once to find their span, takes
  them out, cuts the rows and places them again (0 markers).
* **Orientation.** The first plan's orientations closed every group at
  placement with 0.58 ns or more and routed with 8 tracks of overflow, so the
  alternative of the upper pair in MX and R180 with a top band was not built.
* **Port and read registers.** A reading of the built layout (design review,
  rows D4 and D5) found the tap link's and the register port's output
  registers 826 to 1,173 um from their pins and the tap memory's read
  registers 277 to 1,081 um from theirs. The floorplan now fixes the port
  registers at their edges and the read registers under their pins, which took
  memory read to +1.02 ns. Fixing the address and write registers at the pins
  too put the solver's tap data register 700 to 1,200 um from its logic
  (-0.060 ns), and the reset tree to channel 2 missed its top-level share by
  0.033 ns, so those are left to placement.
* **Solver.** With the registers fixed, setup repair left the solver's error
  register at +0.118 ns, under the flat margin of 0.15 ns. The 160 MHz grade's
  ECO clock balance and setup skew, with the same settings, took it to
  +0.194 ns and the register spread to 0.142 ns.
* **Bottom tap at W/6.** With VSS left of each bottom point, as in the L, the
  VSS tap at W/6 fed only the 465 um piece of the cut bottom strap at the
  corner, beside the left tap at H/4, and carried 5.6 % of its rail (the
  project's aim is at least 10 %). With VDD left and VSS right of each point,
  each VSS tap feeds the piece to its right: 12.9 % at W/6, 14.6 % and 15.9 %
  at W/2 and 5W/6.

Mutants and the machine's load
------------------------------

The rectangle draws revision 2's 30 mutants, since the draw follows the RTL's
text, and the command's proof of one of them (stat_port's count enable stuck
at 1) left an empty log in four of nine runs on that RTL (design review, row
D1). The load of run signoff-09 was read back from its logs and the folders'
times. ``make signoff`` ran one sign-off at a time with 8 jobs on the
machine's 15 cores (15 cores of one thread each). Revision 2's sign-off ran
from 16:07 to 16:23. The last step of a CI run of that session, which lays out
and signs off with 8 threads, ran beside it until 16:13, so for about six
minutes 16 or more jobs shared the 15 cores. The eight proofs that left empty
logs ended between 16:15 and 16:22, when the sign-off's own jobs ran alone.
Each had been stopped by its limit of 20 s of CPU time (``prlimit --cpu=20``),
which counts the proof's own CPU time and which other work on the machine
barely changes, before it wrote a line. The 160 MHz grade's first release run,
which failed on the same mutant, ran with 6 jobs beside the channel's 6, within
the cores, and the run of revision 2 alone at 18:07 failed as well. The
proof's outcome therefore does not follow the load; it depends on how far the
proof gets in 20 s on each netlist.

``make signoff`` now starts each top level's sign-off only once the one-minute
load leaves its jobs free cores, and records the load every 5 s while it runs
(``scripts/machine_load.sh``, ``build/signoff_load/``), so a run's record
shows that nothing else shared its cores. In run signoff-10 the four top
levels' sign-offs started at a load of 2.0 to 4.1 and ran with the one-minute
load at most 8.4 to 8.8 (mean 6.6 to 6.8) on the 15 cores::

    load: 183 samples, one-minute load at most 8.43, mean 6.57, at most 13 threads running, on 15 cores   (sorgue_iqe)
    load: 188 samples, one-minute load at most 8.59, mean 6.56, at most 14 threads running, on 15 cores   (sorgue_iqe_rev2)
    load: 194 samples, one-minute load at most 8.70, mean 6.80, at most 12 threads running, on 15 cores   (sorgue_iqe_160)
    load: 183 samples, one-minute load at most 8.75, mean 6.69, at most 13 threads running, on 15 cores   (sorgue_iqe_rect)

With the cores free, revision 2's proof of the mutant again left an empty log
(20:58), and so did the 160 MHz grade's (25 of 30, SIGNOFF FAIL, since the
grade had no pending row after it passed in run signoff-09), while the
rectangle's and revision 1's were decided. The proof is therefore not
undecided because of the load but because it needs about its limit of CPU
time on this RTL, which is the same file in every configuration. Revision 2
and the grade stand on ``tool:`` rows in ``signoff/pending``.

Every attempt at the rectangle's draw, with the mutant's verdict:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict of stat_port's count-enable mutant
     - draw
   * - development sign-off (19:14), 8 jobs, beside other work
     - first floorplan
     - proved equivalent
     - 26 of 30, PASS
   * - run signoff-10, 8 jobs, cores free
     - final
     - proved equivalent
     - 26 of 30, PASS
   * - release run on run signoff-10's databases
     - final
     - proved equivalent
     - 26 of 30, PASS

The rectangle beside revision 2 of the L
----------------------------------------

Both from run signoff-10, from the sign-off command unless the row names an
own check or report.

.. list-table::
   :header-rows: 1

   * - figure
     - L, revision 2
     - rectangle
   * - outline
     - L, 3,755.52 x 1,947.96 um less the notch, 5,486,702 um2
     - 2,747.52 x 1,996.62 um, 5,485,753 um2
   * - setup, slow corner (sign-off)
     - +0.510 ns
     - +0.340 ns
   * - hold (sign-off)
     - +0.119 ns
     - +0.124 ns
   * - flat setup, slow, and hold, fast (own check)
     - +0.256 ns, +0.094 ns
     - +0.194 ns, +0.092 ns
   * - reset, top level's part at most (own check, 3.0 ns)
     - 2.289 ns
     - 1.692 ns
   * - register spread, slow (own check)
     - 0.164 ns
     - 0.142 ns
   * - power over the peak window
     - 81.74 mW
     - 82.23 mW
   * - static drop, top level
     - 0.460 %
     - 0.399 %
   * - current density at 1.25 times peak (own check)
     - 49.4 %
     - 42.7 %
   * - bottom taps, largest tap (own check)
     - 14.2 to 18.4 %, 27.0 %
     - 12.9 to 21.1 %, 29.6 %
   * - top-level hold cells kept by the ECO
     - 572
     - 413
   * - top-level cells, final DEF (no fill)
     - 24,386
     - 24,447
   * - top-level wire length
     - 2.379 m
     - 2.112 m
   * - route-stage overflow
     - 2,771 tracks
     - 8 tracks
   * - DRC, LVS, antenna
     - 0, clean, 0
     - 0, clean, 0
   * - mutants
     - 25 of 30 (the undecided proof), 17 of 20
     - 26 of 30, 17 of 20

The rectangle spends its setup differently: the register port's read data now
travel from the column to registers at the left edge (+0.340 ns against
+0.510 ns), while every group of the statistics ports has more than a
nanosecond to spare and the wire is 11 % shorter. Its power is 0.49 mW above
revision 2's, within the bar of 82.56 mW by 0.33 mW; where the difference
comes from was not traced.

Clock and grid
--------------

The trunk runs from ``core_clk`` on the left edge along the arm's band under
the estimate memory to a repeater and the centre at the crossing, and its heads
feed the column's tree (515 sinks), two arm drivers (69 and 8 sinks), and one
feed each for the lower and the upper pair's partition pins; the bottom band
has no core clock sinks and gets no branch. The branches were padded to
2.054 ns at placement and ``sample_clk``'s four taps to 1.290 ns. The picture
``runs/signoff-10-rect-trunk.png`` shows the trunk's wires on Metal5 and
TopMetal1. On the final extraction the register spread is 0.142 ns at the
slow corner (2,741 registers from 1.934 to 2.076 ns), the memory clocks lead or
follow their read registers by 0.035 to 0.078 ns, and the two clocks stand at
most 0.066 ns apart at each partition's pins.

The grid's figures are in the Sorgue-IQE power grid, section The rectangle
derivative. Static drop is 0.399 % on both rails, current density at most
42.7 %, each bottom tap 12.9 to 21.1 % of its rail and the left taps 18.9 to
29.6 %.

Release 1.5's own runs
----------------------

Run signoff-10 built release 1.5 again: its final DEFs gave ``cc19afe8...``
and ``f981bf29...`` once more, and ``make check-release-1.5`` passed on all six
files. The grade's channel gave SIGNOFF PASS and its own checks all passed
(15 of 15); its top level failed only on the undecided mutant (above).

CI
--

CI now runs its steps in four lanes side by side, with the sign-off's cores
and the flow's threads of each lane set so that they add up to the machine's
15 (6 for the whole design's function, 4 for the layout steps, 2 for the RTL
checks, 3 for the steps on revision 2's copies and the 160 MHz grade), and the
lane of revision 2 and the grade waits for the layout lane's first step,
which builds the inputs that both read. The rectangle's lock, design and bench
checks, its flow to placement, its early sign-off on the placed DEF and its
floorplan check on that DEF joined the layout lane (``make ci-rect``). On a
clean clone of 18d08f8, through ``.ci/run`` with an empty environment, it
passed 16 of 16 steps in 702 s (release 1.5: 14 steps in 1,303 s, one after
the other)::

    ci: equiv-seq passed in 255 s (2 threads)
    ci: ci-prepare passed in 305 s (4 threads)
    ci: ci-rect passed in 84 s (4 threads)
    ci: ci-function passed in 560 s (6 threads)
    ci: ci-160 passed in 328 s (3 threads)
    16 passed, 0 failed

The stage stamps now write their new lists to a file of the writing process,
since two lanes may check one stamp at the same time (design review, row D9).

Release runs
------------

The release runs used run signoff-10's databases in its clone, updated to
18d08f8, which adds only the pending rows. ``signoff run
signoff/sorgue_iqe_rect.toml --release -j 7`` gave SIGNOFF PASS with nothing
pending::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 422 s
    PASS  mutants      2 of 2 items passed, 842 s
    SIGNOFF PASS sorgue_iqe_rect: 31 passed; not applicable: frozen, rebuilt, faults

Beside it, the 160 MHz grade's top level was signed off again on the same
databases (``-j 7``, without ``--record``) and gave SIGNOFF PASS, its proof of
stat_port's count-enable mutant deciding it equivalent (26 of 30). The kit's
stricter antenna deck ran beside both on the rectangle's GDS (md5
e053c435...), so for most of those 15 minutes the machine ran 15 jobs, with
the one-minute load up to 16.0 on its 15 cores::

    load: 168 samples, one-minute load at most 15.98, mean 12.72, at most 28 threads running, on 15 cores   (release run)
    load: 218 samples, one-minute load at most 15.98, mean 10.94, at most 29 threads running, on 15 cores   (the grade)

Both proofs of the mutant were decided under that load, which again shows that
the load does not decide them. Revision 2 was then signed off again alone on
the same databases (``-j 8``, load at most 9.29): SIGNOFF PASS, 26 of 30, the
command setting the mutant aside by its own rule without a proof. The antenna deck found no violation of rules
Ant.a to Ant.i in 596 s. The deck copy is not part of the repository or of
``make signoff``.

``make handoff`` in the same clone wrote the rectangle's 10 views to
``build/handoff/sorgue_iqe_rect`` beside the released 13, 10, 10, 13 and 10,
and rebuilt nothing.

What failed or went unchecked
-----------------------------

* Revision 2 and the 160 MHz grade's top level did not sign off in run
  signoff-10, each on one mutant whose proof the command left undecided under
  its CPU limit with the cores free. Signed off again on the same databases,
  both gave SIGNOFF PASS: the grade's proof decided the mutant equivalent, and
  revision 2's run, alone with the load at most 9.3, set it aside by the
  command's own rule. Both stand on ``tool:`` rows, since the clean run failed
  under them.
* The release run and the grade's second sign-off ran side by side with the
  antenna deck, up to a load of 16 on the 15 cores, against the rule that
  ``make signoff`` now keeps for its own sign-offs.
* The floorplan check had no item for the port and read registers in run
  signoff-10 (design review, row D4). The distances were first read from the
  final DEF by a short script on its components (the register port's output
  registers 1.4 to 56.2 um from the left edge, the tap link's 18.2 to 73.0 um
  from the right edge, each memory's 48 read registers in the two rows under
  it), and the item ``registers`` was then added to the check: on run
  signoff-10's final and placed DEFs it passed (33 and 35 port registers, 48
  and 48 read registers), and with the register behind ``tap_data[0]`` moved
  to the column it failed, 11 of 11 changes failing as they must. No clean run
  has run the item yet.
* The partition budgets report reads the placed layouts of the rectangle and of
  the L in the development build, not in run signoff-10.
* The rectangle's power is within 0.33 mW of its bar.
* The first release run of the 160 MHz grade, in release 1.5, and revision 2's
  runs are the only evidence of the proof's behaviour under load; no run was
  made with the machine deliberately loaded.
