top-07: first whole sign-off of the routed top level
=====================================================

The routed top level of commit e79a103 (run top-05, after its first ECO) was
signed off whole with ``signoff run signoff/sorgue_iqe.toml -j 8``, with the
scan and latch entries of commit f7a0131 in the configuration but not yet its
crossing entries. It took 26 minutes, 24 of them in the DRC deck.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 12 s
    PASS  bench        15 of 15 items passed, 45 s
    FAIL  crossings    1 of 3 items passed, 55 s
            fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[49] (core_clk) to u_channel3.scan_in[1] (sample_clk). Mend the design, or list them 
            fail reset/sample_rst_n: core_rst_n reaches u_channel0.core_rst_n, which is no flip-flop, core_rst_n reaches u_channel1.core_rst_n, which is no flip-flo
    PASS  grid         7 of 7 items passed, 65 s
    PASS  placement    3 of 3 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 83 s
    PASS  antenna      1 of 1 items passed, 87 s
    PASS  parasitics   3 of 3 items passed, 94 s
    FAIL  electrical   16 of 19 items passed, 95 s
            fail slew/func/slow_1p08V_125C: 10 pins over; worst u_channel2/scan_en 4.05 ns (at most 2.507), diode_465/A 4.05 ns (at most 2.507)
            fail slew/shift/slow_1p08V_125C: 10 pins over; worst u_channel2/scan_en 4.05 ns (at most 2.507), diode_465/A 4.05 ns (at most 2.507)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[68]
    PASS  slack        45 of 45 items passed, 95 s
    PASS  corners      12 of 12 items passed, 95 s
    FAIL  lvs          1 of 3 items passed, 103 s
            fail gds/cells: 4 cells differ between the GDS and the database: u_channel1 (iqe_channel) is not at (1806.24, 486.99) in the GDS, u_channel2 (iqe_channe
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  clocks       16 of 16 items passed, 167 s
    PASS  constrained  19 of 19 items passed, 167 s
    PASS  exceptions   3 of 3 items passed, 167 s
    PASS  sdc          21 of 21 items passed, 168 s
    PASS  gatesim      22 of 22 items passed, 322 s
    PASS  power        4 of 4 items passed, 327 s
    PASS  macros       11 of 11 items passed, 342 s
    PASS  routing      6 of 6 items passed, 343 s
    PASS  ir           2 of 2 items passed, 369 s
    PASS  rtl          7 of 7 items passed, 469 s
    PASS  mutants      2 of 2 items passed, 920 s
    FAIL  drc          2 of 17 items passed, 1442 s
            fail gds/cells: 4 cells differ between the GDS and the database: u_channel1 (iqe_channel) is not at (1806.24, 486.99) in the GDS, u_channel2 (iqe_channe
            fail rule/M2.a: 58 of '5.17. M2.a: Min. Metal2 width: 0.2 μm.' at (2419.73, 569.39) in sorgue_iqe, (2419.73, 569.33) in sorgue_iqe, (2416.89, 914.85) i
            fail rule/M2.b: 6337 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1208.76, 502.42) in sorgue_iqe, (1204.20, 499.36) in sorgue_iqe, (1185.2
            fail rule/M2.e: 137 of '5.17. M2.e Min. space of Metal2 lines if, at least one line is wider than 0.195 µm and the parallel run is more than 1.0 µm is
            fail rule/M3.a: 6 of '5.17. M3.a: Min. Metal3 width: 0.2 μm.' at (1197.99, 878.98) in sorgue_iqe, (1197.99, 878.98) in sorgue_iqe, (1222.12, 511.52) in
            fail rule/M3.b: 1017 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 μm.' at (2415.82, 918.70) in sorgue_iqe, (2421.12, 914.96) in sorgue_iqe, (2393.9
            fail rule/M3.c1: 1 of 'Min. Metal3 endcap enclosure of Via2 (For vias at Metal3 corners at least one side must be treated as an endcap and for the other
            fail rule/M3.e: 103 of '5.17. M3.e Min. space of Metal3 lines if, at least one line is wider than 0.195 µm and the parallel run is more than 1.0 µm is
            fail rule/M4.b: 540 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.' at (1225.29, 460.67) in sorgue_iqe, (1217.93, 485.83) in sorgue_iqe, (1195.49
            fail rule/M4.e: 170 of '5.17. M4.e Min. space of Metal4 lines if, at least one line is wider than 0.195 µm and the parallel run is more than 1.0 µm is
            fail rule/M5.b: 41 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (2411.42, 573.00) in sorgue_iqe, (2425.40, 919.01) in sorgue_iqe, (1201.08,
            fail rule/M5.e: 28 of '5.17. M5.e Min. space of Metal5 lines if, at least one line is wider than 0.195 µm and the parallel run is more than 1.0 µm is 
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s

Every timing, placement, routing, grid, power and drop check passed: setup
slack +0.581 ns, hold slack +0.077 ns, 100.3 mW over the peak window. Four
checks failed, each with a cause found:

* crossings: the partitions' raw reset pins and their scan inputs had no
  entries. With the entries of commit f7a0131 the crossing check passes (5 of
  5, on the same netlist).
* electrical: one port buffer drove scan enable to all four partitions, with
  4.05 ns of slew against 2.507 ns, because the flow had kept the scan enable
  tree out of repair; and ``scan_in[68]`` had no port buffer. Both are mended
  by the ECO of run top-06.
* lvs and drc: the stream merge read the partition's LEF by a relative path,
  which the reader takes from the DEF's folder, found no macro and placed the
  two mirrored partitions without their width, 49.92 um off. The wrong places
  made the cell comparison fail. The misplaced partitions also overlapped the
  top level's wires: the markers that the report prints, among some 8,500
  Metal2 to Metal5 width and spacing markers, lie at the edges of the wrong
  outlines (x from 1,185 to 1,225 um and from 2,386 to 2,425 um). Whether every
  marker has this cause is shown only by the next run on the mended GDS. The merge
  takes absolute paths since commit "Give the stream merge its LEFs as
  absolute paths".
* record: the top level had no row in the run record file yet.
