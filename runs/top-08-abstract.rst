top-08: partition abstract without open edge bands
===================================================

The second whole sign-off of the routed top level (run top-09) failed LVS and
DRC at the partitions' pin edges. Top-level wires touched the partition's own
Metal2 and Metal3 just inside its outline, on the bottom edge and on the edge
with the core-side pins (channel 1's left edge after mirroring, channel 3's
right edge):

::

    fail macro/iqe_channel: 18 faults at the macro's edge: a wire touches its inner Metal3 at (1227.72, 504.84), ...
    fail shorts: 52 shorts: _00645_ [_15915_/Y (1121.52, 931.77)] with net3782 [diode_219/A (1228.56, 43.47)], ...
    fail rule/M2.b: 31 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (774.40, 974.17) in sorgue_iqe, ...
    fail rule/M3.b: 63 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 μm.' at (1227.74, 568.68) in sorgue_iqe, ...

Cause
-----

The abstract left each routing layer open in a band two pin depths wide
(1.44 um) along every edge where that layer has pins: Metal2 along the bottom
edge and Metal3 along the right edge. The top-level router was free to run
wires of any net in those bands. The partition's own pin stubs also lie
there, because the partition's router lands on a pin, runs inward past it and
often jogs sideways into the gap towards the neighbouring pin's track. A
top-level wire in the band then shorts to a stub of another net or stands
closer than 0.21 um to it.

The abstract check confirms this on the routed partition. Against the old
abstract, 344 partition shapes lie in an open band that holds 69 (Metal2) or
140 (Metal3) pins of other nets. Every one of them belongs to the net of a
pin on its layer, so the partition's wiring itself was clean:

::

    abstract: Metal2 69 pins, 1 windows, 1 of them shared by several nets
    abstract: Metal3 140 pins, 1 windows, 1 of them shared by several nets
    abstract: 344 shapes lie partly open to other nets: Metal2 136, Metal3 208
    abstract:   Metal2 wire of rx_i[11] at (729.980, 0.320) (730.660, 0.520), 0.1360 um2 in a window of 68 other pins
    ABSTRACT FAIL

All 94 DRC markers of that sign-off lie within 1.5 um of a partition edge
and inside the span of that edge's pins. The DRC shows nothing that
this fault does not explain.

Fix
---

The abstract now blocks Metal1 to Metal5 over the whole outline except a
window at each signal pin. The window is the pin widened by the layer's
minimum spacing (0.21 um) along the edge, and it has the pin's own depth, so
a top-level wire can only enter the pin through its face on the outline.
Metal2 is written as 71 obstruction rectangles, Metal3 as 142, and Metal1,
Metal4 and Metal5 as one rectangle each. TopMetal1 keeps the straps alone, as
before.

``make check-abstract-channel`` reads the routed partition's DEF and the
abstract, and checks every Metal1 to Metal5 shape of the partition (wires,
vias, special wires and the cells' pins and obstructions). Each part of a
shape outside the obstructions must lie in a window that holds pins of the
shape's own net alone. Set ``ABSTRACT_LEF`` to check another abstract. The
new abstract passes:

::

    abstract: Metal2 69 pins, 69 windows, 0 of them shared by several nets
    abstract: Metal3 140 pins, 140 windows, 0 of them shared by several nets
    abstract: checked 536313 cell shapes, 23923 special via shapes, 2159 special wire shapes, 263976 via shapes, 134424 wire shapes
    ABSTRACT PASS

Two other window shapes were routed first, each from the floorplan on:

.. list-table::
   :header-rows: 1

   * - window
     - overflow at global routing
     - hold cells
     - result
   * - the pin itself
     - 1,454
     - 642
     - 3 router markers, all Metal2 spacing between a wire on a bottom pin
       and the obstruction that abuts the pin's side
   * - the pin widened by 0.21 um along the edge and inward
     - 6,422
     - 1,353
     - not routed: 3,692 violations left in the first detailed routing,
       nearly all where the channel between channels 1 and 2 meets the
       strip above them
   * - the pin widened by 0.21 um along the edge
     - 3,147
     - 773
     - 0 router markers, 0 antenna violations

The flow gives the same result each time for the same abstract, but any
change of the abstract moves the global placement of nearly every cell. The
difference between the second and third rows is mostly such a change, not
an effect of the inward clearance. The junctions of the channels between the
partitions with the strip above them have little room to spare.

Rebuild
-------

``make views-channel`` rewrote only the abstract, in under a second. The
partition's routed database and DEF, and its three timing views, kept their
checksums. Its GDS was written again by the stream merge, whose script was
newer than the stream. The new stream equalled the one that the partition's
sign-off passed in every record but the dates, and the signed-off file was put
back in its place. The top level then went from its floorplan through the
ECO, the GDS and flat timing in 21.5 minutes on 8 threads: 28 s up to the
clock trees, 7 minutes in routing and 14 minutes in the ECO.

Results
-------

Setup is the worst slack in the functional mode at the slow corner, hold the
worst of either mode at the fast corner, each from the flow's extracted
reports after the ECO.

.. list-table::
   :header-rows: 1

   * - item
     - run top-06, old abstract
     - new abstract
   * - overflow at global routing
     - 1,621
     - 3,147
   * - hold cells after routing
     - 1,029
     - 773
   * - router markers, antenna violations
     - 0, 0
     - 0, 0
   * - setup, functional mode (ns)
     - +0.331
     - +0.013
   * - setup, scan shift (ns)
     - +3.752
     - +3.974
   * - hold, worst scene (ns)
     - +0.057
     - +0.045
   * - flat timing, setup at the slow corner (ns)
     - +0.331
     - +0.013
   * - flat timing, hold in scan shift at the fast corner (ns)
     - +0.007
     - +0.005
   * - drivers over a limit before the ECO
     - 8
     - 18
   * - limit violations after the ECO
     - 0
     - 5 capacitance
   * - design area after routing (um2)
     - 4,572,822
     - 4,571,349

The worst setup path runs from ``u_solver.u_im[8]`` to
``u_tap_tx.tap_data[2]`` through two ``sg13g2_dlygate4sd3_1`` that hold
repair put in on the global routes, and it meets by 13 ps once extracted.

Sign-off
--------

The new layout was checked with ``signoff run signoff/sorgue_iqe.toml --only
lvs,routing,macros -j 8`` in 6.3 minutes:

::

    PASS  macros       11 of 11 items passed, 123 s
    PASS  routing      6 of 6 items passed, 229 s
    FAIL  lvs          11 of 13 items passed, 376 s
            fail pending/macro/iqe_channel: nothing fails under the pending row sorgue_iqe:lvs:macro/iqe_channel: remove the row
            fail pending/shorts: nothing fails under the pending row sorgue_iqe:lvs:shorts: remove the row

The macro edge and short items that run top-09 had failed pass, and only
their rows in the pending list failed. With those two rows taken out, LVS
passes alone (``--only lvs``, 5.4 minutes):

::

    PASS  lvs          11 of 11 items passed, 325 s

Not checked
-----------

Five statistics outputs of the partitions stay over their 0.300 pF
capacitance limit after the ECO, by 21 to 54 fF. The worst is
``u_channel2/sts_max_cycles[10]`` at 0.354 pF, the least
``u_channel0/stat_rdata[2]`` at 0.321 pF. The ECO buffered each of them, but
the buffers of channel 2's pins stand in the strip above channel 1, some
400 um from the pins. The sign-off's electrical item is expected to fail on
them until the buffers stand nearer the pins.

The DRC deck was not run on the new GDS here, so the two DRC rows of the
pending list stay until a whole sign-off shows the spacing markers gone. The
13 ps of setup margin is thinner than the 0.3 ns that repair keeps in hand on
the global routes, and the sign-off's own slack was not run on this layout.
