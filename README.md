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

![The routed top level after its ECO, TopMetal1 (run signoff-02)](runs/signoff-02-top.png)

## Release 1.1

**Both levels are signed off.** `make signoff` from a clean checkout of commit
`c8ce770` (run signoff-02, 31 minutes on 12 threads) rebuilt both levels to
their final databases and gave SIGNOFF PASS at the channel partition and at
the top level, and every own check on the final layout passed.
`signoff run --release` then passed at both levels on the same databases
(run release-1.1). Release 1.1 is the commit that adds `runs/release-1.1.rst`;
the repository keeps no tags. The RTL is frozen (specification, section RTL
freeze), and `signoff/pending` is empty.

Release 1.1 changes two things against release 1.0 (run signoff-01, commit
`13ca6ce`). The six bottom supply taps now touch the bottom edge, VSS and VDD
side by side on TopMetal2 stubs, and the top level's TopMetal1 pairs over the
lower arm run down to them, so each bottom tap carries 14 to 18 % of its rail
(0.3 to 9 % before) and no tap more than 28.3 % (53 % before). The reset bound
is shared out between the levels, and the partition's timing views read each
reset path whole, so the top level's reading agrees with flat timing within
10 ps (0.47 ns before). `runs/release-1.1.rst` compares the two releases.

![The bottom supply taps at W/6: TopMetal2 red, TopMetal1 straps blue, TopVia2 black, tap pins yellow (run signoff-02)](runs/signoff-02-taps.png)

## Targets and results

Every figure comes from run signoff-02 on commit `c8ce770`, from the sign-off
command unless the row names an own check or another source; the run records
in `runs/` give the report lines.

| target | required | measured |
|---|---|---|
| setup, slow corner, 5 % OCV, core clock 7.2727 ns | slack at least 0 | top +0.417 ns, channel +0.565 ns; flat across both levels +0.279 ns (own check, margin 0.15 ns) |
| hold, slow and fast corners | slack at least 0 | top +0.138 ns, channel +0.116 ns; flat +0.126 ns in both modes at the fast corner (own check, margin 0.03 ns) |
| reset release, port to every synchronizer | 5.0 ns (10.0 ns in shift): top level 3.0 ns, partition 2.0 ns (7.0 ns) | flat +2.126 ns (+3.534 ns in shift), top level's part at most 1.741 ns, partition's 1.334 ns; the top level's reading through the views within 10 ps of flat on the ten worst paths (own check) |
| frame cycles, M = 4 | at most 2,200 | 1,855 |
| frame interval, M = 4 | at most 2.0 | 2.000 |
| multipliers M | 2 to 4 | 4 |
| static IR drop at peak power | top 1.0 %, channel 0.6 % (2 % at 1.25 x peak) | top 0.563 %, channel 0.123 % |
| supply tap currents at peak | each bottom tap at least 10 % of its rail, no tap over 35 % (own aim) | bottom taps 14.1 to 18.0 %, the most 28.3 % (own check) |
| supply current density at 1.25 x peak | under 70 % of the LEF's limit | worst 32.3 % (top), 24.7 % (channel); own check on each level's currents |
| TopMetal2 lines over 5 um wide | 5 um apart where side by side over 50 um | at least 7.085 um; own check on the routed top level |
| scan chains | balanced, at most 400 flops | channel 16 of 111 to 112; top 8 of 357 to 358; shift through every chain passes (own check) |
| power over the peak window | (measured) | 105.8 mW, of which 21.76 mW per channel |
| cells, channel | about 18,000 | 13,908 at synthesis (10,707 with M = 2, run channel-01), 17,832 placed (final DEF), 60 spare cells apart |
| cells, top level's own | about 14,000 | 18,117 at synthesis, 24,871 placed (final DEF), 60 spare cells apart |
| placed cells, whole | about 86,000 | 96,199 (final DEFs), spare cells apart |
| outline | L, notch a quarter of the bounding box | 3,755.52 x 1,947.96 um, die_area_um2 7,315,600 (goal at most 7,316,000); channel 1,010,930 (at most 1,011,000) |
| image rejection after the fit (model) | (not set) | wide occupancy 32.5 to 42.5 dB, one-sided 35.7 to 71.4 dB (reference model's check, model guide) |
| mutants | 26 of 30 and 14 of 20 | top 86.7 % and 80 %, channel 90 % and 85 % killed |
| coverage | 90 % of lines and branches | passed |

The cell counts are over the plan's estimates because the solver alone takes
about 13,900 cells, and because clock trees, hold buffers (862 a channel,
1,736 at the top) and port buffers add about a quarter after synthesis.
Nothing was added to reach a size.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks,
the channel's flow through global placement with its own checks, the
equivalence check of that netlist against the RTL, the early sign-off of both
levels, the floorplan and scan checks of both levels, the scan shift simulation
of the channel and the four-state reset check, in about 9 minutes (527 s on a clean clone of commit `c8ce770`).

`make signoff` rebuilds both levels from a clean checkout through their ECO,
streams and views, runs each level's sign-off and records its figures in
`runs/signoff.csv`, and runs every own check on the final layout, printing one
line a step (about 31 minutes on 12 threads; set `THREADS` and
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

* The channel's flow still extracts with the platform's cut resistance, a
  tenth of the kit's, while the top level's flow now extracts with the kit's
  (run signoff-02). The channel was left as it was in this release; its
  sign-off, which extracts with the kit's, passes with +0.565 ns of setup and
  +0.116 ns of hold.
* The sign-off times with an older revision of the standard-cell Liberty than
  the flow, and reads setup up to 0.3 ns better (run top-11); the project's
  margins are taken on the flow's reading.
* The top level has 1,736 hold cells. Of release 1.0's 1,488, 840 came from
  hold repair at global routing, most on paths from partition outputs into
  the top level's link registers, and about 690 of those paths keep 0.08 ns
  of hold without them on the final extraction by an estimate (run top-14).
  They are kept, and the clock tree, which spreads the top level's registers
  by about 0.4 ns, was not rebalanced.
* The timing views are models of the functional mode. In scan shift only flat
  timing and the partition's own constraints read the reset paths inside a
  partition.
* The solver takes about 20,000 cycles a channel; nothing in the
  specification bounds it, and a channel that waits keeps its sums within
  range by the halve pass.
* The reference model's fit loses against floating point below about
  -34 dBFS (3.8 dB at -38 dBFS), because the weights drop 8 bits of bin
  power (model guide, section Findings).
* Four mutants of the full draw survive; the testbench's guide explains why
  none of them changes an output reachable from the ports.
