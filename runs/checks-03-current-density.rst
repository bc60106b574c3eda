checks-03: supply current density
=================================

The current density check needs the currents that a whole sign-off run writes
with the workload's power. No such run exists yet, so a partial run of only
power and IR drop was tried on the top level's placed DEF, into a folder of its
own (``signoff run signoff/sorgue_iqe.toml --only power,ir --out
build/ownchecks/signoff_ir -j 4``). It stopped before any current was solved:

::

    ERROR ir           0 of 1 items passed, 0 s
            error run: macro iqe_channel: there is no file (no lef given)

A copy of the configuration under ``build/ownchecks/ir_trial`` then named the
partition's estimated LEF and Liberty. Three more causes came to light, one
after the other:

.. list-table::
   :header-rows: 1

   * - step
     - message
     - cause
   * - reading the DEF
     - ``ODB-0167 cannot file VIA GENERATE rule in technology (viaTop1Array)``
     - the sign-off reads the OpenROAD flow platform's technology LEF, which
       has no ``viaTop1Array`` or ``viaTop2Array`` rule, while the grid's vias
       were made from the kit's LEF. The copy named the kit's LEFs under
       ``[platform]``.
   * - writing the netlist
     - ``Cannot add cell `\scan_lockup_0_134' because a signal with the same
       name was already created``
     - the scan stitch names the lockup latch's output net after the latch.
       The copy's DEF had the net renamed.
   * - extraction
     - ``extraction found no routed net``
     - power needs a routed layout, which does not exist yet

The first two also stop a whole sign-off run of the top level once it is
routed, unless they are mended in the flow or its configuration.

The check therefore ran only on the drawn case in ``tests/cases/current_density``
(``make test-own-checks``): a TopMetal2 strap 15 um wide, a TopMetal1 strap 10
um wide, a Metal5 strap 2 um wide, a 3 x 6 TopVia2 array and a 1 x 2 TopVia1
array, with the TopVia2 current split over two rows.

::

    layer         items  worst %         mA   limit mA  where
    Metal5            1     62.5      2.500      4.000  VDD 2 um wide, (100.00, 50.00) to (150.00, 50.00)
    TopMetal1         1     58.3     87.500    150.000  VDD 10 um wide, (100.00, 100.00) to (100.00, 50.00)
    TopMetal2         1     70.3    168.750    240.000  VDD 15 um wide, (7.50, 100.00) to (100.00, 100.00)
    TopVia1           1     71.4      2.000      2.800  VDD via5_6_case, 2 cuts, at (98.95, 49.37)
    TopVia2           1     62.5    112.500    180.000  VDD via6_7_case, 18 cuts, at (94.00, 96.42)
      over: TopVia1 71.4 % (2.000 of 2.800 mA) VDD via5_6_case, 2 cuts, at (98.95, 49.37)
      over: TopMetal2 70.3 % (168.750 of 240.000 mA) VDD 15 um wide, (7.50, 100.00) to (100.00, 100.00)
    current: 2 wires or vias at 70 % of their limit or more
    CURRENT FAIL

.. list-table::
   :header-rows: 1

   * - case
     - TopMetal2 strap
     - TopVia1 array
     - verdict
   * - pass
     - 52.1 %
     - 67.0 %
     - PASS
   * - fail
     - 70.3 %
     - 71.4 %
     - FAIL

On the top level's placed DEF the script read both supply nets and stopped
for want of a current file, as it must. Not checked: a real current file, so
the node positions that the grid analysis writes for vias and pins are still
an assumption of the script, and any row that breaks it will fail the check
until the script is mended.
