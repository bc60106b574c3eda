checks-03: supply current density
=================================

First trial on the top level
----------------------------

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

Channel currents of a whole sign-off run
----------------------------------------

The whole sign-off of the routed channel (run channel-05, 20.4 mW over the
peak window) wrote the supply currents of both nets, 96,740 rows for VDD and
93,688 for VSS. The check read them against the DEF that the run judged:

::

    make check-current-channel CURRENT_CHANNEL_IR=build/ownchecks/channel_ir/ir

At commit 9079766 it stopped on rows that it could not place:

::

    current: VDD Metal1 segment at (13.26, 355.32): on no wire of the net
    current: VDD via Metal1 to Metal2 at (20.46, 355.32): on no via of the net
    current: 18858 rows lie on no wire or via of their net
    CURRENT FAIL

Each of those rows was read against the DEF and the cell and memory LEFs.
They fall into two groups, and none of them lies on a regular wire, because
the DEF's ``NETS`` holds no wire of VDD or VSS.

.. list-table::
   :header-rows: 1

   * - rows
     - layer
     - what they are
   * - 12,930
     - Metal1
     - segments inside one supply pin shape of a standard cell (11,374 on a
       slant, 1,556 straight). The script collected the pin shapes of macros
       only.
   * - 5,146
     - Metal1
     - segments that cross several overlapping shapes, a cell's finger, the
       rail and the finger of the mirrored cell in the next row. The analysis
       merges the shapes and places its nodes at the middle of each edge
       between merged rectangles, so such a segment is held whole by no single
       shape.
   * - 568
     - Via1
     - vias whose Metal1 node lies up to 2.1 um off the via, at a node of the
       rail that leads to it. The script looked the via up at that node.
   * - 128
     - Via4
     - vias whose Metal4 node lies on the memory's supply pin below the via
   * - 86
     - TopVia1
     - vias whose Metal5 node lies on the stripe beside the via, 32 of them
       with the TopMetal1 node too on the strap, up to 6.5 um away

Commit 9f4ed6b collects every supply pin shape of every instance from its
LEF, placed and oriented, as well as regular wires and their vias. A segment
takes, at each point, the widest shape of its net there, and the narrowest of
those along its length. A via row goes to the nearest via whose origin both
nodes reach in a straight line on their own layer's metal. Within 2 um of
every via row exactly one via qualified. The 4.42 um wide Via4 arrays are
modelled as two or three resistors, which the check adds up. With the fix
every row matches and the check passes:

::

    current: conductors read: 72 block pin, 181379 cell pin, 712 macro pin, 13119 special via, 2183 special wire, 26238 via metal
    current: rows matched by the conductor that sets their limit: 18357 cell pin, 2988 macro pin, 13799 special via, 155284 special wire
    current: 190428 rows, currents times 1.25, limit 70 % of the LEF's
    CURRENT PASS

.. list-table::
   :header-rows: 1

   * - layer
     - items
     - worst %
     - mA
     - limit mA
     - worst item
   * - Metal1
     - 166,991
     - 19.8
     - 0.0494
     - 0.250
     - VSS pin of ``hold4958``, 0.25 um finger
   * - Metal4
     - 2,988
     - 1.0
     - 0.0571
     - 5.620
     - ``VDDARRAY!`` of ``g_bank[0].bank_mem.u_macro``, 2.81 um
   * - Metal5
     - 4,105
     - 2.9
     - 0.1030
     - 3.600
     - VDD stripe, 1.8 um, at (425.52, 513.12)
   * - TopMetal1
     - 2,545
     - 0.0
     - 0.0000
     - 33.000
     - VDD strap, 2.2 um
   * - Via1, Via2, Via3
     - 1,871 each
     - 3.7
     - 0.0737
     - 2.000
     - VDD via stack, 5 cuts, at (324.72, 589.68)
   * - Via4
     - 5,191
     - 3.7
     - 0.0737
     - 2.000
     - the same stack
   * - TopVia1
     - 2,315
     - 4.0
     - 0.1125
     - 2.800
     - VDD, 2 cuts, at (223.92, 513.12)

.. list-table::
   :header-rows: 1

   * - input
     - commit 9079766
     - commit 9f4ed6b
   * - channel currents
     - FAIL: 18,858 rows unmatched
     - PASS: worst 19.8 % (Metal1)
   * - drawn pass case
     - PASS
     - PASS, the same figures
   * - drawn fail case
     - FAIL at 70.3 % and 71.4 %
     - FAIL at 70.3 % and 71.4 %
   * - drawn rows of the script
     - none
     - 10 of 10 matched as stated

The worst Metal1 row (39.5 uA before the margin) is rail current that the
analysis routes through the merged rectangle of a rail and a cell's finger,
so it is judged at the finger's width. The drawn rows of ``--self-test``
place an unmirrored and a mirrored ``sg13g2_buf_4`` with overlapping fingers,
a routed Metal2 wire and a Via1 whose Metal1 node lies 1 um along the rail,
and three rows that must stay unmatched. Copies of the script without the
placement transform, with placement but no orientation, without cell pins or
without routed vias each failed those rows.

Not checked: TopMetal1 carries no current here, because the sign-off feeds
the channel over the full length of its TopMetal1 straps. Metal2 and Metal3
hold only via stacks, so they have no segment items. No regular supply wire
exists in the channel, so that path is covered by the drawn rows alone. The
placement of nodes is read from the rows, not from a description of the
analysis, and a row that breaks it will still fail the check. The top level
has no whole sign-off run yet.

Top level
---------

The top level's supply currents come from its first whole sign-off run, on
the routed top of commit e79a103 (the currents and the DEF that the run
judged were copied aside, so that later stages do not change them). Every one of the
333,009 rows matched a conductor, and the check passed in 20 s:

::

    layer         items  worst %         mA   limit mA  where
    Metal1       250276     28.6     0.0715      0.250  VSS cell pin load_slew1643/VSS, 0.25 um wide, (1550.790, 960.545) to (1550.935, 959.632)
    Metal4         2392      1.6     0.0894      5.620  VSS macro pin u_tap_mem.u_macro/VSS!, 2.81 um wide, (1266.905, 1709.790) to (1266.905, 1712.880)
    Metal5         3168      1.5     0.0617      4.000  VSS special wire, 2 um wide, (1260.380, 1712.880) to (1266.905, 1712.880)
    TopMetal1     14421     27.8     9.1700     33.000  VDD via metal via6_7_2200_15000_7_1_1960_1960, 2.2 um wide, (42.000, 465.880) to (42.000, 486.990)
    TopMetal2     27328     23.0    55.2625    240.000  VSS special wire, 15 um wide, (15.000, 490.000) to (25.000, 490.000)
    TopVia1        3045      2.3     0.0647      2.800  VDD special via via5_6_8000_440_1_2_840_840, 2 cuts, at (1774.700, 1266.300)
    TopVia2        3238     20.1    14.0675     70.000  VSS special via via6_7_2200_15000_7_1_1960_1960, 7 cuts, at (37.600, 490.000)
    Via1           2757      8.1     0.0647      0.800  VDD special via via1_2_8000_440_1_2_410_410, 2 cuts, at (1774.700, 1266.300)
    Via2           2757      8.1     0.0647      0.800  VDD special via via2_3_8000_440_1_2_410_410, 2 cuts, at (1774.700, 1266.300)
    Via3           2757      8.1     0.0647      0.800  VDD special via via3_4_8000_440_1_2_410_410, 2 cuts, at (1774.700, 1266.300)
    Via4           5253      8.1     0.0647      0.800  VDD special via via4_5_8000_440_1_2_410_410, 2 cuts, at (1774.700, 1266.300)
    CURRENT PASS
