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

![The routed top level after its ECO, TopMetal1 (run signoff-05)](runs/signoff-05-top.png)

## Release 1.3

**Both levels are signed off.** `make signoff` from a clean checkout of commit
`905388c` (run signoff-05, 32 minutes on 8 threads) rebuilt both levels to
their final databases and gave SIGNOFF PASS at both, with every own check
passing, and `signoff run --release` gave SIGNOFF PASS at both levels on those
databases with `signoff/pending` empty (run release-1.3, commit `8044e7b`).

Release 1.3 replaces the top level's clock tree, which the tree builder made
over the whole L, by a planned distribution: a trunk from the `core_clk` pin to
a centre beside the inner corner, a tap for each group of registers on its own
side of the partitions, a feed to each partition pin that the partition's
timing view times, and buffer padding that brings every branch to one arrival
(floorplan guide, section Clock distribution). The sample clock gets a tap for
each partition, and the channel's own tree is rebalanced. The register spread
at the slow corner falls from 0.764 to 0.164 ns at the top level (aim 0.20 ns)
and from 0.263 to 0.117 ns in a channel (aim 0.15 ns), and `make signoff` now
fails above either aim. The top level keeps 572 hold cells (686 in release
1.2), its route-stage overflow falls from 6,352 to 2,799, and the partition
hands off Liberty views for scan shift beside the functional ones. No RTL,
testbench, case or limit changed. `runs/release-1.3.rst` compares the two
releases, with the trials before the clean checkout, and the plan's review is
in `doc/design_review.rst` (rows C1 to C12).

Two aims of the release are missed: the block takes 81.74 mW over the
workload's peak window, against the 81.18 mW (release 1.2 plus 2 %) that the
release aimed at, because the trunk and the channel's balanced tree add 2.15 mW
of clock and repair power; and the route-stage overflow is 2,799 against 1,402,
after three changes to the floorplan (section Open items).

Release 1.2 (run signoff-04, both levels signed off) stays buildable from its
commit `230723c`, whose databases come from `3b8d447`; release 1.1 from
`a42f9b4` (databases of `c8ce770`).

## Targets and results

Every figure comes from run signoff-05 on commit `905388c`, from the sign-off
command unless the row names an own check or another source; the run records
in `runs/` give the report lines.

| target | required | measured |
|---|---|---|
| setup, slow corner, 5 % OCV, core clock 7.2727 ns | slack at least 0 | top +0.510 ns, channel +0.468 ns; flat across both levels +0.256 ns (own check, margin 0.15 ns) |
| hold, slow and fast corners | slack at least 0 | top +0.119 ns, channel +0.099 ns; flat +0.094 ns in both modes at the fast corner (own check, margin 0.03 ns) |
| reset release, port to every synchronizer | 5.0 ns (10.0 ns in shift): top level 3.0 ns, partition 2.0 ns (7.0 ns) | flat +1.288 ns (+2.650 ns in shift), top level's part at most 2.289 ns, partition's 1.432 ns; the top level's reading through the views within 20 ps of flat on the ten worst paths, and on the partitions' reset pins in shift through the shift views (own check) |
| register spread at the slow corner, final extraction | top 0.20 ns, channel 0.15 ns (specification's aims) | top 0.164 ns, channel 0.117 ns; `core_clk` at most 0.158 ns after `sample_clk` at a partition pin, against 0.45 ns (own check) |
| frame cycles, M = 4 | at most 2,200 | 1,855 |
| frame interval, M = 4 | at most 2.0 | 2.000 |
| multipliers M | 2 to 4 | 4 |
| static IR drop at peak power | top 1.0 %, channel 0.6 % (2 % at 1.25 x peak) | top 0.460 %, channel 0.092 % |
| supply tap currents at peak | each bottom tap at least 10 % of its rail, no tap over 35 % (own aim) | bottom taps 14.2 to 18.4 %, the most 27.0 % (own check) |
| supply current density at 1.25 x peak | under 70 % of the LEF's limit | worst 49.4 % (top), 24.0 % (channel); own check on each level's currents |
| TopMetal2 lines over 5 um wide | 5 um apart where side by side over 50 um | at least 7.085 um; own check on the routed top level |
| scan chains | balanced, at most 400 flops | channel 16 of 112 to 113; top 8 of 358 to 359; shift through every chain passes (own check) |
| power over the peak window | (measured; release 1.3 aims at 81.18 mW) | 81.74 mW, of which 17.54 mW per channel; workload energy 96,406 nJ (missed, see Open items) |
| cells, channel | about 18,000 | 13,881 at synthesis, 17,392 placed (final DEF) |
| cells, top level's own | about 14,000 | 19,050 at synthesis, 24,386 placed (final DEF) |
| placed cells, whole | about 86,000 | 93,954 (final DEFs) |
| outline | L, notch a quarter of the bounding box | 3,755.52 x 1,947.96 um, die_area_um2 7,315,603 (goal at most 7,316,000); channel 1,010,933 (at most 1,011,000) |
| image rejection after the fit (model) | (not set) | wide occupancy 32.5 to 42.5 dB, one-sided 35.7 to 71.4 dB (reference model's check, model guide) |
| mutants | 26 of 30 and 14 of 20 | top 86.7 % (26 of 30) and 85 %, channel 86.7 % and 80 % killed |
| coverage | 90 % of lines and branches | passed |

The cell counts are over the plan's estimates because the solver alone takes
about 13,900 cells, and because clock trees, hold buffers (571 a channel, 572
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
every changed module against the frozen RTL, in about 14 minutes (825 s on a clean clone of 91d69a4).

`make signoff` rebuilds both levels from a clean checkout through their ECO,
streams and views, runs each level's sign-off and records its figures in
`runs/signoff.csv`, and runs every own check on the final layout, the
sequential equivalence, the activity probe of the peak window and the clock
spread report, printing one line a step (about 32 minutes on 8 threads; set
`THREADS` and `SIGNOFF_JOBS`). `make handoff` collects each level's GDS, abstract LEF,
Liberty at three corners (the partition's for scan shift as well), netlist, SPEF
at two corners and SDC of both modes under `build/handoff/`. `make help` lists the flow's stages.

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

`signoff/pending` is empty: both levels are signed off. These weaknesses
remain:

* The block's power over the peak window is 81.74 mW, over the 81.18 mW that
  release 1.3 aimed at (release 1.2's 79.59 mW plus 2 %). The trunk's cells,
  wires and pads take 0.72 mW at the top level, and the channel's balanced
  tree 0.19 mW of clock and about 0.2 mW of repair and hold cells a channel.
  The sign-off's power check passes; the aim is the release's own.
* The top level's global routes overflow by 2,799 tracks at the route stage,
  against 1,402 in release 1.1, after three floorplan changes (release record
  1.3): the channel between channels 0 and 1, channel 2's register slot and
  TopMetal1 over channel 1 remain short. Detailed routing closes with no marker.
* The tree stage still reads the bottom band's and channel 2's port groups
  about 0.05 ns early against the final extraction, which is most of the top
  level's remaining spread of 0.164 ns.
* The sign-off times with an older revision of the standard-cell Liberty than
  the flow, and reads setup up to 0.3 ns better (run top-11); the project's
  margins are taken on the flow's reading.
* The top level's sign-off reads each partition by its functional view in both
  modes, so in scan shift only flat timing holds the 10.0 ns reset bound inside
  the partitions. The partition's shift views are handed off for the chip
  team's own shift timing and checked against flat timing.
* The solver takes about 20,000 cycles a channel; nothing in the
  specification bounds it, and a channel that waits keeps its sums within
  range by the halve pass.
* The reference model's fit loses against floating point below about
  -34 dBFS (3.8 dB at -38 dBFS), because the weights drop 8 bits of bin
  power (model guide, section Findings).
* Four of the 30 mutants drawn over all modules survive at each level, and
  three of 20 in the top level's control logic and four in the channel's; the
  testbench's guide, section Mutants, says when the ports can show each. Two
  of them point at runs not written: a reset while `test_mode` is high, and an
  odd period n on channel 0. A third (106, in the register read-back) makes
  only the CR register load at every gated edge, which no listed run reaches
  in the cycles between its fetch and its read; applied by hand to CR and CI
  together it fails gates_open on CI.
