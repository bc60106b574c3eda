checks-04: TopMetal2 spacing of wide lines
==========================================

The spacing check ran on the top level's placed DEF at commit 378f564. The grid
has 32 VDD and 32 VSS straps of TopMetal2, each 15 um wide, alternating at a
pitch of 30 um, with the ten supply taps on them. The merged layer holds 64
shapes, and the closest wide lines are 15 um apart.

::

    tm2: build/sorgue_iqe/place/place.def: 3650 shapes, 64 merged polygons
    tm2: closest wide lines side by side: 15.000 um apart over 2002.4 um
    TM2 PASS

To see it fail, a copy of the DEF under ``build/ownchecks/tm2_moved`` had the
VSS strap at y = 70 um moved to y = 59 um, 4 um from the VDD strap at y = 40 um.

::

    tm2: closest wide lines side by side: 4.000 um apart over 4069.4 um
      4.000 um apart over 4069.4 um: edges at y = 47.500 and 51.500, facing from x = 0.000 to 4069.440
    tm2: 1 pairs of TopMetal2 edges closer than 5 um
    TM2 FAIL

The script's drawn cases (``--self-test``) all gave the stated result, among
them a run of exactly 50 um and a space of exactly 5 um (no violation), a run
of 51 um, a notch within one shape and a 6 um line beside a 2 um line (one
violation each), and a wide part of only 30 um beside a narrow line (none). A
GDS of two cells with three 6 um lines 4 um apart, one of them on the pin
layer, gave two violations.

.. list-table::
   :header-rows: 1

   * - input
     - closest wide lines
     - violations
     - verdict
   * - placed DEF
     - 15.0 um
     - 0
     - PASS
   * - placed DEF, one VSS strap moved
     - 4.0 um
     - 1
     - FAIL

Not checked: the routed layout and its GDS, which do not exist yet, and
TopMetal2 fill, which the script does not read.
