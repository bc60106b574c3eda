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

![The routed top level, TopMetal1](runs/top-05-routed.png)

## Status

**Both levels are signed off.** The channel partition has a whole sign-off with the verdict
SIGNOFF PASS (run channel-05). The top level's whole sign-off of run top-10,
on the layout of run top-08 (partition abstract closed over all but its pins),
gave SIGNOFF PASS on every check, with an empty list of open items. The RTL is frozen (specification, section RTL freeze).

## Targets and results

Figures come from commit `9ed66fc` (the top level, runs top-08 and top-10,
and the testbench) and commit `a2eddb2` (the channel, run channel-05), from the
sign-off command unless a row says otherwise; the run records in `runs/` give
the report lines.

| target | required | measured |
|---|---|---|
| setup, slow corner, 5 % OCV, core clock 7.2727 ns | slack at least 0 | top +0.312 ns, channel +1.023 ns; flat across both levels +0.013 ns (own script) |
| hold, slow and fast corners | slack at least 0 | top +0.072 ns, channel +0.078 ns; flat +0.005 ns in shift at the fast corner |
| frame cycles, M = 4 | at most 2,200 | 1,855 |
| frame interval, M = 4 | at most 2.0 | 2.000 |
| multipliers M | 2 to 4 | 4 |
| static IR drop at peak power | top 1.0 %, channel 0.6 % (2 % at 1.25 x peak) | top 0.725 %, channel 0.093 % |
| supply current density at 1.25 x peak | under 70 % of the LEF's limit | worst 27.8 % (top), 19.8 % (channel); own check |
| TopMetal2 lines over 5 um wide | 5 um apart where side by side over 50 um | at least 7.085 um; own check on the placed DEF |
| scan chains | balanced, at most 400 flops | channel 16 of 111 to 112; top 8 of 357 to 358 |
| power over the peak window | (measured) | 100.3 mW, of which 20.4 mW per channel |
| cells, channel | about 18,000 | 13,917 at synthesis (10,707 with M = 2), 17,486 placed |
| cells, top level's own | about 14,000 | 18,164 at synthesis, 24,207 placed |
| placed cells, whole | about 86,000 | 94,151 |
| outline | L, notch a quarter of the bounding box | 3,755.52 x 1,947.96 um, die_area_um2 7,315,603 |
| image rejection after the fit (model) | (not set) | wide occupancy 32.5 to 42.5 dB, one-sided 35.7 to 71.4 dB |
| mutants | 26 of 30 and 14 of 20 | 26 of 30, 16 of 20 |
| coverage | 90 % of lines and branches | passed |

The cell counts are over the plan's estimates because the solver alone takes
about 13,900 cells, and because clock trees, hold buffers (617 a channel, 773
at the top) and port buffers add about a quarter after synthesis. Nothing was
added to reach a size.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
channel's flow through global placement with its own checks, the equivalence
check of that netlist against the RTL, the early sign-off of both levels, the
floorplan and scan checks of both levels, the scan shift simulation of the
channel and the four-state reset check, in about 9 minutes. `make help` lists
the flow's stages; `make gds-top` builds the top level from a clean checkout
through its GDS, and `make handoff-channel` collects the channel's GDS, LEF,
Liberty, netlist, SPEF and SDC.

The project needs the installed sign-off command `signoff`, whose verdict
SIGNOFF PASS alone signs a level off; the IHP SG13G2 kit in `$PDK_ROOT`;
OpenROAD, Yosys, Verilator and KLayout; and the team's synthesis, layout,
simulation and equivalence tools, whose use is described in `tools/`.

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan, own checks, design review |
| `rtl/` | SystemVerilog: `common/` wrappers, `channel/`, `top/` |
| `model/` | bit-exact reference model and the image-rejection check |
| `tb/` | self-checking top-level testbench |
| `tests/` | cases written by the model, unit benches, model self-tests |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, scan, placement, clock tree, routing, ECO, GDS and check stages, driven by make |
| `scripts/` | the floorplan checks and the own checks |
| `signoff/`, `designs/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and the run record file of the sign-off |
| `tools/` | everything specific to the team's tools |

## Open items

Nothing stands in `signoff/pending`. These weaknesses remain:

* Setup across both levels, flat, meets by only 13 ps at the slow corner
  (own flat timing script), and flat hold in scan shift at the fast corner
  by 5 ps; the sign-off times the top level by the partition's views and
  reads +0.312 ns and +0.072 ns.
* The solver takes about 20,000 cycles a channel; nothing in the
  specification bounds it, and a channel that waits keeps its sums within
  range by the halve pass.
* The reference model's fit loses against floating point below about
  -34 dBFS (3.8 dB at -38 dBFS), because the weights drop 8 bits of bin
  power (model guide, section Findings).
* Four mutants of the full draw survive; the testbench's guide explains why
  none of them changes an output reachable from the ports.
* The kit's stricter antenna deck has not been run on the top level's GDS.
* `make ci` has passed on a clean clone of this repository; a build of both
  levels to GDS from a clean clone has been run only in parts (the channel
  through its views in CI, the top level in the working tree).
