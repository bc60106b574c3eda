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

![The routed top level after its ECO, TopMetal1 (run signoff-01)](runs/signoff-01-top.png)

## Release 1.0

**Both levels are signed off.** `make signoff` from a clean checkout of commit
`13ca6ce` (run signoff-01, 32 minutes on 12 threads) rebuilt both levels
to their final databases and gave SIGNOFF PASS at the channel partition and at
the top level, and every own check on the final layout passed.
`signoff run --release` then passed at both levels on the same databases,
its record check comparing every figure with run signoff-01's (run
release-1.0). Release 1.0 is the commit that adds `runs/release-1.0.rst`;
the repository keeps no tags. The RTL is frozen (specification, section RTL freeze),
and `signoff/pending` is empty.

## Targets and results

Every figure comes from run signoff-01 on commit `13ca6ce`, from the sign-off
command unless the row names an own check or another source; the run records
in `runs/` give the report lines.

| target | required | measured |
|---|---|---|
| setup, slow corner, 5 % OCV, core clock 7.2727 ns | slack at least 0 | top +0.522 ns, channel +0.996 ns; flat across both levels +0.364 ns (own check, margin 0.15 ns) |
| hold, slow and fast corners | slack at least 0 | top +0.112 ns, channel +0.105 ns; flat +0.085 ns in both modes at the fast corner (own check, margin 0.03 ns) |
| frame cycles, M = 4 | at most 2,200 | 1,855 |
| frame interval, M = 4 | at most 2.0 | 2.000 |
| multipliers M | 2 to 4 | 4 |
| static IR drop at peak power | top 1.0 %, channel 0.6 % (2 % at 1.25 x peak) | top 0.804 %, channel 0.108 % |
| supply current density at 1.25 x peak | under 70 % of the LEF's limit | worst 33.4 % (top), 20.4 % (channel); own check on each level's currents |
| TopMetal2 lines over 5 um wide | 5 um apart where side by side over 50 um | at least 7.085 um; own check on the routed top level |
| scan chains | balanced, at most 400 flops | channel 16 of 111 to 112; top 8 of 357 to 358; shift through every chain passes (own check) |
| power over the peak window | (measured) | 101.0 mW, of which 20.52 mW per channel |
| cells, channel | about 18,000 | 13,917 at synthesis (10,707 with M = 2, run channel-01), 17,869 placed (final DEF), 60 spare cells apart |
| cells, top level's own | about 14,000 | 18,275 at synthesis, 24,657 placed (final DEF), 60 spare cells apart |
| placed cells, whole | about 86,000 | 96,133 (final DEFs), spare cells apart |
| outline | L, notch a quarter of the bounding box | 3,755.52 x 1,947.96 um, die_area_um2 7,315,600 (goal at most 7,316,000); channel 1,010,930 (at most 1,011,000) |
| image rejection after the fit (model) | (not set) | wide occupancy 32.5 to 42.5 dB, one-sided 35.7 to 71.4 dB (reference model's check, model guide) |
| mutants | 26 of 30 and 14 of 20 | top 86.7 % and 80 %, channel 90 % and 85 % killed |
| coverage | 90 % of lines and branches | passed |

The cell counts are over the plan's estimates because the solver alone takes
about 13,900 cells, and because clock trees, hold buffers (815 a channel,
1,488 at the top) and port buffers add about a quarter after synthesis.
Nothing was added to reach a size.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks,
the channel's flow through global placement with its own checks, the
equivalence check of that netlist against the RTL, the early sign-off of both
levels, the floorplan and scan checks of both levels, the scan shift simulation
of the channel and the four-state reset check, in about 9 minutes (518 s on a clean clone of the release's design).

`make signoff` rebuilds both levels from a clean checkout through their ECO,
streams and views, runs each level's sign-off and records its figures in
`runs/signoff.csv`, and runs every own check on the final layout, printing one
line a step (about 32 minutes on 12 threads; set `THREADS` and
`SIGNOFF_JOBS`). `make handoff` collects each level's GDS, abstract LEF,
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

Nothing stands in `signoff/pending`. These weaknesses remain:

* The bottom supply taps sit on the TopMetal2 straps next to the bottom edge,
  VSS 2.5 um and VDD 32.5 um inside it, behind the VSS strap. The chip's
  grid cannot reach the bottom VDD taps across the bottom edge on TopMetal2;
  the integration guide asks you to settle that before you draw your grid.
  The bottom taps also carry little of the current, because the top level's
  TopMetal1 in the bottom band joins only the two lowest TopMetal2 straps,
  and most current enters at the left taps (power grid guide, section Peak
  load). The drop meets its share with this. A trial that put both rails'
  bottom taps at the edge, side by side on TopMetal2 stubs with the VSS strap
  cut around the VDD stub, routed clean with setup +0.250 ns, but filled the
  top level's region rows to 62.0 %, over the floorplan check's 62 % bound,
  and was not taken into this release.
* Flat timing reads the reset path from `sample_rst_n` into channel 2's
  reset synchronizers 0.050 ns over the top level's own 5.0 ns reset bound,
  while the top level through the partition's view reads +0.406 ns; the view
  may read the partition's share short (run top-12).
* The sign-off times with an older revision of the standard-cell Liberty and
  its own extraction, and reads setup up to 0.3 ns better than the flow (run
  top-11); the project's margins are taken on the flow's reading.
* The top level's hold cells rose from 773 to 1,488 with the closure work;
  the clock tree spreads the top level's registers by about 0.45 ns and was
  not rebalanced.
* The solver takes about 20,000 cycles a channel; nothing in the
  specification bounds it, and a channel that waits keeps its sums within
  range by the halve pass.
* The reference model's fit loses against floating point below about
  -34 dBFS (3.8 dB at -38 dBFS), because the weights drop 8 bits of bin
  power (model guide, section Findings).
* Four mutants of the full draw survive; the testbench's guide explains why
  none of them changes an output reachable from the ports.
