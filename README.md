# Sorgue-IQE

Sorgue-IQE is the blind receive IQ-imbalance estimator of a four-channel
zero-IF radio front end, in IHP SG13G2 at a core clock of 137.5 MHz. Each
channel partition (`iqe_channel`, placed four times) windows 256-sample frames,
transforms them in a memory-based radix-2 FFT and accumulates the powers and
cross-spectrum of every mirror pair of bins. The top level (`sorgue_iqe`) reads
the statistics, estimates the gain and phase mismatch of every occupied pair,
fits 12 complex image-cancelling taps per channel and sends them to the
correction filter over a valid/ready link. A register port configures the block
and reads statistics, estimates and taps back.

![The routed top level after its ECO, TopMetal1 (run signoff-03)](runs/signoff-03-top.png)

## Release 1.2

**The channel partition is signed off; the top level is not.** `make signoff`
from a clean checkout of commit `22aa5d4` (run signoff-03, 33 minutes on 12
threads) rebuilt both levels to their final databases, and `signoff run
--release` ran at both levels on them (run release-1.2). The channel gave
SIGNOFF PASS. The top level passed 30 of its 31 checks, and every own check on
the final layout passed, but it caught 25 of the 30 drawn mutants against the
26 that the bar needs, and ended SIGNOFF FAIL. Two of the three new survivors
show only while the clock gates' test enable is high: one changes the solver's
accumulators only when `test_mode` holds their gates open during a fit, which
the locked testbench never does, and a test for it needs the testbench to
change; the other changes no output. The third, a solver register without its
reset, was not analysed further. The miss stands in `signoff/pending`, which a
release does not accept.

Release 1.2 recovers power at the same function and workload: the block takes
79.1 mW over the workload's peak window against 105.8 mW in release 1.1
(-25.2 %), and its workload energy falls from 124,776 to 93,278 nJ. Run
power-01 traced the power to registers clocked in cycles in which they hold and
to clock trees with leaves of 3.8 registers. Release 1.2 puts 36 register
groups behind clock gates, each register keeping its load condition, builds
tree leaves of up to 8 registers, takes back the hold cells that the final
extraction does not need (465 at the top level against 1,736) and extracts both
levels with the kit's cut resistance. Every changed module is proved
sequentially equal to the frozen RTL (`make equiv-seq`). `runs/release-1.2.rst`
compares the two releases.

Release 1.1 (run signoff-02, both levels signed off) stays buildable from its
commit `a42f9b4`, whose databases come from `c8ce770`.

## Targets and results

Every figure comes from run signoff-03 on commit `22aa5d4`, from the sign-off
command unless the row names an own check or another source; the run records
in `runs/` give the report lines.

| target | required | measured |
|---|---|---|
| setup, slow corner, 5 % OCV, core clock 7.2727 ns | slack at least 0 | top +0.634 ns, channel +0.501 ns; flat across both levels +0.252 ns (own check, margin 0.15 ns) |
| hold, slow and fast corners | slack at least 0 | top +0.097 ns, channel +0.099 ns; flat +0.079 ns in both modes at the fast corner (own check, margin 0.03 ns) |
| reset release, port to every synchronizer | 5.0 ns (10.0 ns in shift): top level 3.0 ns, partition 2.0 ns (7.0 ns) | flat +1.885 ns (+2.567 ns in shift), top level's part at most 1.879 ns, partition's 1.238 ns; the top level's reading through the views within 14 ps of flat on the ten worst paths (own check) |
| frame cycles, M = 4 | at most 2,200 | 1,855 |
| frame interval, M = 4 | at most 2.0 | 2.000 |
| multipliers M | 2 to 4 | 4 |
| static IR drop at peak power | top 1.0 %, channel 0.6 % (2 % at 1.25 x peak) | top 0.505 %, channel 0.098 % |
| supply tap currents at peak | each bottom tap at least 10 % of its rail, no tap over 35 % (own aim) | bottom taps 14.2 to 18.5 %, the most 26.9 % (own check) |
| supply current density at 1.25 x peak | under 70 % of the LEF's limit | worst 26.6 % (top), 22.4 % (channel); own check on each level's currents |
| TopMetal2 lines over 5 um wide | 5 um apart where side by side over 50 um | at least 7.085 um; own check on the routed top level |
| scan chains | balanced, at most 400 flops | channel 16 of 112 to 113; top 8 of 358 to 359; shift through every chain passes (own check) |
| power over the peak window | (measured; release 1.2 aims at 95.2 mW) | 79.08 mW, of which 17.14 mW per channel; workload energy 93,278 nJ |
| cells, channel | about 18,000 | 13,881 at synthesis, 17,136 placed (final DEF) |
| cells, top level's own | about 14,000 | 18,211 at synthesis, 23,834 placed (final DEF) |
| placed cells, whole | about 86,000 | 92,378 (final DEFs) |
| outline | L, notch a quarter of the bounding box | 3,755.52 x 1,947.96 um, die_area_um2 7,315,603 (goal at most 7,316,000); channel 1,010,933 (at most 1,011,000) |
| image rejection after the fit (model) | (not set) | wide occupancy 32.5 to 42.5 dB, one-sided 35.7 to 71.4 dB (reference model's check, model guide) |
| mutants | 26 of 30 and 14 of 20 | top 83.3 % (25 of 30, **not met**) and 85 %, channel 86.7 % and 80 % killed |
| coverage | 90 % of lines and branches | passed |

The cell counts are over the plan's estimates because the solver alone takes
about 13,900 cells, and because clock trees, hold buffers (486 a channel, 465
at the top) and port buffers add about a quarter after synthesis. Nothing was
added to reach a size.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks,
the channel's flow through global placement with its own checks, the
equivalence check of that netlist against the RTL, the early sign-off of both
levels, the floorplan and scan checks of both levels, the scan shift simulation
of the channel, the four-state reset check and the sequential equivalence of
every changed module against the frozen RTL, in about 16 minutes (969 s on a clean clone of a7d1864).

`make signoff` rebuilds both levels from a clean checkout through their ECO,
streams and views, runs each level's sign-off and records its figures in
`runs/signoff.csv`, and runs every own check on the final layout, the
sequential equivalence, the activity probe of the peak window and the clock
spread report, printing one line a step (about 33 minutes on 12 threads; set
`THREADS` and `SIGNOFF_JOBS`). `make handoff` collects each level's GDS, abstract LEF,
Liberty at three corners, netlist, SPEF at two corners and SDC of both modes
under `build/handoff/`. `make help` lists the flow's stages.

The project needs the installed sign-off command `signoff`, whose verdict
SIGNOFF PASS alone signs a level off; the IHP SG13G2 kit in `$PDK_ROOT`;
OpenROAD, Yosys, Verilator and KLayout; and the team's synthesis, layout,
simulation and equivalence tools, whose use is described in `tools/`.

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan, power grid, integration guide, own checks, design review |
| `rtl/` | SystemVerilog: `common/` wrappers, `channel/`, `top/` |
| `model/` | bit-exact reference model and the image-rejection check |
| `tb/` | self-checking top-level testbench |
| `tests/` | cases written by the model, unit benches, model self-tests, own-check cases |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, scan, placement, clock tree, routing, ECO, GDS, view and check stages, driven by make |
| `scripts/` | the floorplan checks and the own checks |
| `signoff/`, `designs/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and the run record file of the sign-off |
| `tools/` | everything specific to the team's tools |

## Open items

`signoff/pending` holds one row: the top level's mutants, 25 of 30 caught
against 26 (runs signoff-03 and release-1.2). Survivor 10 inverts accumulator
1's dual-step condition in `solver_cmac`: the solver issues dual steps only
into accumulators 2 and 3, so accumulator 1's clock gate is closed in them,
unless `test_mode` holds every gate open, and then accumulator 1 takes the
partner sum (read from the RTL and the sign-off's mutated netlist; an own
proof at the solver's ports with that gate's test enable tied low stayed
undecided). A test that raises `test_mode` through a fit should catch it, but
it belongs in the testbench, which is locked (`tb/sorgue_iqe_tb.sv`). Survivor 2
holds the channel's gates open through `test_mode` and changes no output
(`make equiv-seq` proves every changed module with the test enable free); the
sign-off's proof cuts the memories out and cannot show it. Survivor 30
(`u_im` in the solver loses its reset) is drawn in the block that the gating
split out of the solver's main process and was not analysed further; survivors
8 and 12 stand as in release 1.1. These weaknesses remain too:

* The register spread misses its aims: 0.363 ns at the top level against
  0.20 ns, 0.263 ns in a channel against 0.15 ns (run signoff-03). The top
  level's late registers hang on tree nets that cross the partitions (run
  power-02); a trunk planned for the L is not built.
* The top level's global routes overflow by 8,239 tracks at the route stage
  (1,402 in release 1.1), since the band above the bottom partitions stays
  free of cells there; the detailed routes close with no marker.
* The sign-off times with an older revision of the standard-cell Liberty than
  the flow, and reads setup up to 0.3 ns better (run top-11); the project's
  margins are taken on the flow's reading.
* The timing views are models of the functional mode. In scan shift only flat
  timing and the partition's own constraints read the reset paths inside a
  partition.
* The solver takes about 20,000 cycles a channel; nothing in the
  specification bounds it, and a channel that waits keeps its sums within
  range by the halve pass.
* The reference model's fit loses against floating point below about
  -34 dBFS (3.8 dB at -38 dBFS), because the weights drop 8 bits of bin
  power (model guide, section Findings).
* Of the channel's draw, four mutants survive as in release 1.1; the
  testbench's guide explains them.
