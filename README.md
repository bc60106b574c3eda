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

![The routed top level after its ECO, TopMetal1 (run signoff-04)](runs/signoff-04-top.png)

## Release 1.2

**Both levels are signed off.** `make signoff` from a clean checkout of commit
`3b8d447` (run signoff-04, 35 minutes on 12 threads) rebuilt both levels to
their final databases and gave SIGNOFF PASS at both, with every own check
passing, and `signoff run --release` gave SIGNOFF PASS at both levels on those
databases with `signoff/pending` empty (run release-1.2).

Release 1.2 recovers power at the same function and workload: the block takes
79.6 mW over the workload's peak window against 105.8 mW in release 1.1
(-24.8 %), and its workload energy falls from 124,776 to 93,872 nJ. Run
power-01 traced the power to registers clocked in cycles in which they hold and
to clock trees with leaves of 3.8 registers. Release 1.2 puts 36 register
groups behind clock gates, each register keeping its load condition, builds
tree leaves of up to 8 registers, takes back the hold cells that the final
extraction does not need (686 at the top level against 1,736) and extracts both
levels with the kit's cut resistance. Every changed module is proved
sequentially equal to the frozen RTL (`make equiv-seq`). `runs/release-1.2.rst`
compares the two releases.

The testbench's twelfth run, gates_open, holds `test_mode` high through two
fits of every channel and checks every packet against the model. It first
failed, because five register groups of the register port and the statistics
reader, gated since release 1.0, had no load condition of their own and loaded
at every edge with their gates open. They now have one (design review, row
G1). The run also catches the mutant that kept the top level under its mutant
bar in run signoff-03.

Release 1.1 (run signoff-02, both levels signed off) stays buildable from its
commit `a42f9b4`, whose databases come from `c8ce770`.

## Targets and results

Every figure comes from run signoff-04 on commit `3b8d447`, from the sign-off
command unless the row names an own check or another source; the run records
in `runs/` give the report lines.

| target | required | measured |
|---|---|---|
| setup, slow corner, 5 % OCV, core clock 7.2727 ns | slack at least 0 | top +0.546 ns, channel +0.501 ns; flat across both levels +0.252 ns (own check, margin 0.15 ns) |
| hold, slow and fast corners | slack at least 0 | top +0.068 ns, channel +0.099 ns; flat +0.092 ns in both modes at the fast corner (own check, margin 0.03 ns) |
| reset release, port to every synchronizer | 5.0 ns (10.0 ns in shift): top level 3.0 ns, partition 2.0 ns (7.0 ns) | flat +1.482 ns (+2.349 ns in shift), top level's part at most 2.340 ns, partition's 1.232 ns; the top level's reading through the views within 15 ps of flat on the ten worst paths (own check) |
| frame cycles, M = 4 | at most 2,200 | 1,855 |
| frame interval, M = 4 | at most 2.0 | 2.000 |
| multipliers M | 2 to 4 | 4 |
| static IR drop at peak power | top 1.0 %, channel 0.6 % (2 % at 1.25 x peak) | top 0.482 %, channel 0.098 % |
| supply tap currents at peak | each bottom tap at least 10 % of its rail, no tap over 35 % (own aim) | bottom taps 14.2 to 18.4 %, the most 26.9 % (own check) |
| supply current density at 1.25 x peak | under 70 % of the LEF's limit | worst 33.4 % (top), 22.4 % (channel); own check on each level's currents |
| TopMetal2 lines over 5 um wide | 5 um apart where side by side over 50 um | at least 7.085 um; own check on the routed top level |
| scan chains | balanced, at most 400 flops | channel 16 of 112 to 113; top 8 of 358 to 359; shift through every chain passes (own check) |
| power over the peak window | (measured; release 1.2 aims at 95.2 mW) | 79.59 mW, of which 17.14 mW per channel; workload energy 93,872 nJ |
| cells, channel | about 18,000 | 13,881 at synthesis, 17,136 placed (final DEF) |
| cells, top level's own | about 14,000 | 19,060 at synthesis, 25,538 placed (final DEF) |
| placed cells, whole | about 86,000 | 94,082 (final DEFs) |
| outline | L, notch a quarter of the bounding box | 3,755.52 x 1,947.96 um, die_area_um2 7,315,603 (goal at most 7,316,000); channel 1,010,933 (at most 1,011,000) |
| image rejection after the fit (model) | (not set) | wide occupancy 32.5 to 42.5 dB, one-sided 35.7 to 71.4 dB (reference model's check, model guide) |
| mutants | 26 of 30 and 14 of 20 | top 86.7 % (26 of 30) and 85 %, channel 86.7 % and 80 % killed |
| coverage | 90 % of lines and branches | passed |

The cell counts are over the plan's estimates because the solver alone takes
about 13,900 cells, and because clock trees, hold buffers (486 a channel, 686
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
every changed module against the frozen RTL, in about 12 minutes (722 s on a clean clone of 5539fe5).

`make signoff` rebuilds both levels from a clean checkout through their ECO,
streams and views, runs each level's sign-off and records its figures in
`runs/signoff.csv`, and runs every own check on the final layout, the
sequential equivalence, the activity probe of the peak window and the clock
spread report, printing one line a step (about 35 minutes on 12 threads; set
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

* The register spread misses its aims: 0.764 ns at the top level against
  0.20 ns, 0.263 ns in a channel against 0.15 ns (run signoff-04). The top
  level's late registers are the statistics pipelines of links 0 and 1, on
  tree nets that cross the partitions; a trunk planned for the L is not built.
  The sign-off's port skew check passes (0.241 ns at most from the mean
  against 0.5 ns).
* The top level's global routes overflow by 6,352 tracks at the route stage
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
* Four of the 30 mutants drawn over all modules survive at each level, and
  three of 20 in the top level's control logic and four in the channel's; the
  testbench's guide, section Mutants, says when the ports can show each. Two
  of them point at runs not written: a reset while `test_mode` is high, and an
  odd period n on channel 0. A third (106, in the register read-back) fails
  gates_open when applied by hand, though the sign-off's run of it passed;
  why is not settled.
