release-1.7: Sorgue-IQE release 1.7, load conditions of the tap link
=====================================================================

Release 1.7 gives ``tap_tx``'s port and skid registers their own load
conditions (specification, section Changes after the freeze), and lays out
every top level again: revision 1 and revision 2 of the L, the 160 MHz grade's
top level and the rectangle. The statistics pipelines' data registers are not
changed: they load at every edge of their gated clock, with no condition of
their own (specification, section Clock gating). The channel partitions of
both grades are not changed, and their netlists and final DEFs came out byte
for byte as in releases 1.4 and 1.5.

The release rests on run signoff-14, ``make signoff`` once from a clean
checkout of commit 0900f4e (record signoff-14). Both grades' channels gave
SIGNOFF PASS. Revision 1 and revision 2 of the L, the 160 MHz grade's top
level and the rectangle stand SIGNOFF OPEN, each on its mutant check alone,
which ``signoff/pending`` lists as a fault of the command (section Mutants);
so no top level of release 1.7 is signed off. Every one of the project's own
targets holds at every level.

The failure
-----------

The locked testbench's run gates_open keeps ``tap_ready`` high in 30 % of the
cycles while ``test_mode`` holds every clock gate open, and checks that a
word waiting on the link holds. On the RTL of release 1.6 it failed on both
revisions (``tb/run.sh gates_open``, revision 1 from a clean export of
f96073b, revision 2 from its patched copies)::

    [   205.067 us] ERROR: tap word changed while waiting: 27e000000 to 000000000
    [   205.096 us] ERROR: tap word changed while waiting: 000000000 to 00011fff2
    [   205.103 us] ERROR: tap word 0011fff2 outside a packet without tap_first
    [  2155.675 us] test gates_open: 11755 checks, 238 errors, 0 values left unchecked

``tap_tx``'s port register loaded at every edge of its gated clock, and its
skid register too, because neither process had a condition of its own and
``test_mode`` opened both gates. The port register now loads under
``port_load`` and the skid register under ``skid_load``. Every other register
behind a clock gate was read for the same fault. The memory wrappers' read
data and the register port's read data load at every edge of their gates, but
load the value that they hold; the statistics pipelines' data registers
(``stat_pipe``, 581 bits at the top level) load at every edge of their gates,
and nothing reads them while their valid flop is low (specification, section
Clock gating). The channel's modules are proved equal to their frozen versions
with the test enable free.

After the change all twelve runs pass on both revisions (gates_open 9,814 and
10,033 checks, no error), and ``make equiv-seq`` proves ``tap_tx`` equal to
its frozen version with the test enable held low; with it free, the proof
fails, as it must.

Layout
------

Each top level was laid out again in a development build before the clean run.

.. list-table::
   :header-rows: 1

   * - layout
     - found
     - kept
   * - revision 1 with ``tap_tx``'s change, density 0.62
     - 19,219 cells at synthesis (167 more). The timing-driven placement
       reweighted nets after a reading of -5.28 ns at iteration 214 and ended
       with 2.154 m of wire (2.061 m for release 1.6's netlist); the placed
       layout overflowed global routing by 11,611 tracks (3,898), the route
       stage by about 9,400, and detailed routing ended with 4,040 markers in
       the channel between channels 0 and 1 and in channel 2's register slot,
       not converging over its rounds.
     - The L places at 0.66, the density that the 160 MHz grade's study found
       best on the same outline: 4,081 tracks after placement, 0 markers.
       Routability-driven placement asked for explicitly gave the same figures
       as 0.62.
   * - the rectangle with ``tap_tx``'s change
     - The ECO read +0.208 ns after setup repair and the clock balance and
       +0.083 ns on the final extraction, under the flat margin of 0.15 ns:
       routing the 6,812 nets that the first repair changed cost the solver's
       tap data and error registers 0.125 ns.
     - A touch-up on the final extraction, up to two rounds toward 0.20 ns:
       setup skew, setup repair, and hold repair with the hold cells taken
       back. On that netlist it took the flat setup to +0.153 ns. Without the
       hold recovery the round's hold repair padded 822 endpoints that met
       hold narrowly.
   * - revision 2 on the new revision 1
     - ``make terms-rev2`` failed all four terms: the nets that the cell list
       named were gone.
     - A new cell list from ``make search-rev2`` and the cones of read data
       bits 0, 1 and 9 (specification, section Revisions). A first choice
       for bits 1 and 9 held estimate and snapshot registers in its cone and
       was replaced by plain terms alone.
   * - every top level with both changes
     - revision 1 routes with 2,048 tracks of route-stage overflow and 0
       markers, +0.354 ns setup and flat +0.284 ns; the rectangle's first
       pass reads +0.209 ns, so no touch-up round runs, flat +0.209 ns;
       revision 2's edit touches 14 nets and routes them with 0 markers.
     - these layouts went into run signoff-11

The layouts of runs signoff-11 and signoff-12 missed the supply current
density at the L's and the grade's region (79.8 % and 98.4 % against 70 %)
and the register spread (0.216 and 0.323 ns against 0.20 ns). The release's
final layouts take five changes, tried in development builds that the records
of runs signoff-13 and signoff-14 list:

* a TopMetal1 pair over the clock trunk's centre at the region's left end, so
  that the trunk's drivers draw through cut stacks beside them; in the grade
  it starts at channel 3's bottom edge (power grid, section Straps);
* the L's ECO balances its register clocks after setup repair and again on
  the final extraction (specification, section Clock trees);
* the grade's ECO first brings the clock trunk's bottom band and channel 2
  branches to the region's mean arrival on the extraction by the drives of
  their pads, and no clock move of its balance or of its rounds on the final
  extraction touches a buffer whose input net has over 500 um of wire
  (specification, section Layout of the grade);
* revision 1's ECO gives drive 2 to the drivers of the nets that revision 2's
  spares tap (specification, section Revisions);
* the route stage routes again the nets of any marker that its antenna rounds
  leave.

Run signoff-14's figures (the L's and the rectangle's databases are those of
run signoff-13):

.. list-table::
   :header-rows: 1

   * - figure
     - L, revision 2
     - 160 MHz grade
     - rectangle
   * - setup, top level and flat (ns)
     - +0.349, +0.253
     - +0.357, +0.197
     - +0.440, +0.156
   * - hold, top level and flat (ns)
     - +0.117, +0.094
     - +0.120, +0.086
     - +0.114, +0.085
   * - register spread, slow corner (ns, aim 0.20)
     - 0.193
     - 0.190
     - 0.191
   * - worst current density at 1.25 x peak (limit 70 %)
     - 34.0 %
     - 60.4 %
     - 34.8 %
   * - power over the peak window (mW)
     - 81.78
     - 83.90
     - 82.09

Mutants
-------

The sign-off's draw follows the RTL, and on release 1.7's RTL it caught 24 of
30 mutants over all modules at the top level of both revisions (85 % needed),
with survivors 1, 2, 8, 12, 28 and 30, and 17 of 20 in control logic. 2, 8,
12 and 30 are those of release 1.6's draw (testbench guide, section Mutants).
Mutant 1, ``stat_port``'s count enable, left an empty proof log under the
command's CPU limit, as it did for revision 2 and the 160 MHz grade in runs
signoff-07 to signoff-10. Mutant 28 is new to the draw: it inverts the test
enable of one statistics pipeline gate, so in the functional mode that stage's
data registers load data that nothing reads. The command's proof of it reduces
the netlist to a network without latches and compares the gate's output::

    Error: The network is combinational.
    The network has no latches. Running CEC.
    SATISFIABLE    Time =     0.00 sec

``make check-gate-miter`` stands in: a two-stage pipeline against a copy whose
gates take the inverted test enable is proved equal in the valid bits and in
the data while valid (abc pdr, unbounded), and a copy with one input bit
inverted fails at step 4. The testbench is locked, so no test can be added,
and each top level's mutant check stands in ``signoff/pending`` as a fault of
the command.
