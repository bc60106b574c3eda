# Sorgue-IQE

Sorgue-IQE is the blind receive IQ-imbalance estimator of a four-channel
zero-IF radio front end, in IHP SG13G2, in two speed grades: a core clock of
137.5 MHz and of 160 MHz, the second a drop-in part for the first, and, for a
chip with room for a rectangle and not for an L, a rectangle derivative of the
137.5 MHz top level. Each channel partition (`iqe_channel`, placed four times)
windows 256-sample frames, transforms them in a memory-based radix-2 FFT and
accumulates the powers and cross-spectrum of every mirror pair of bins. The
top level (`sorgue_iqe`) reads the statistics, estimates the gain and phase
mismatch of every occupied pair, fits 12 complex image-cancelling taps per
channel and sends them to the correction filter over a valid/ready link. A
register port configures the block and reads statistics, estimates and taps
back.

![The routed top level, revision 2, TopMetal1 (run signoff-13)](runs/signoff-13-top-rev2.png)

## Release 1.7

Release 1.7 mends the tap link in test mode. With `test_mode` high and
`scan_en` low every clock gate is open, and `tap_tx`'s port and skid registers,
which their gates alone had held, took a new word at every edge, so a tap word
that waited on the link changed and later words left outside any packet. They
now take their load conditions in their own process (specification, section
Changes after the freeze), and the testbench's run gates_open, which stalls the
link at random while the gates are open, passes on both revisions. Every top
level that the repository builds carries `tap_tx`, so each is laid out again:
revision 1 and revision 2 of the L (the delivery of release 1.4), the 160 MHz
grade's top level (release 1.5) and the rectangle (release 1.6). The channel
partitions of both grades are not changed and came out byte for byte as
released (`make check-release-channels`).

The new layouts of the L and of the 160 MHz grade's top level take these
changes:

* a TopMetal1 pair over the clock trunk's centre at the region's left end,
  whose drivers had drawn their current along one Metal1 rail (power grid,
  section Straps);
* the L's ECO balances its register clocks, after setup repair and again on
  the final extraction (specification, section Clock trees);
* the 160 MHz grade's ECO first gives the pads of the clock trunk's branches
  the drives that bring the bottom band's and channel 2's port branches to the
  region's mean arrival on the extraction, and no clock move of its balance
  touches a buffer whose input net has over 500 um of wire (specification,
  section Layout of the grade);
* revision 1's ECO gives drive 2 to the drivers of the nets that revision 2's
  spare cells tap (specification, section Revisions);
* the route stage routes again the nets of any marker that its antenna rounds
  leave.

![The L's region at its left end beside channel 3, with the pair over the clock trunk's centre at x = 1,197 to 1,207 um, Metal1 and TopMetal1 supply wires (drawn by the rule of make picture-top of commit b9570bf from run signoff-13's final DEF)](runs/signoff-13-trunk-pair.png)

Run signoff-14 ran `make signoff` once from a clean checkout of commit
`0900f4e` (record `runs/signoff-14.rst`), and all 33 of its steps passed.
**Both grades' channels gave SIGNOFF PASS. No top level of release 1.7 is
signed off:** revision 1 and revision 2 of the L, the 160 MHz grade's top
level and the rectangle each stand SIGNOFF OPEN on its mutant check alone,
where the bench catches 24 of 30 mutants against 85 % and two survivors are
faults of the command's proofs (section Open items). Every other check of the
command passed at every level, but for the lock check, which found no locked
limits beside that clone and did not apply; `signoff run --only lock` of every
configuration on the same files passed. Every one of the project's own targets
holds at every level. The L's, revision 2's and the rectangle's final DEFs
came out byte for byte as in run signoff-13, and both grades' channels as
released.

Releases 1.4 and 1.5 rebuild byte for byte at commit `f96073b`, where `make
check-release-1.4` and `make check-release-1.5` compare their netlists and
final DEFs with their checksums; both targets stay in the tree, outside `make
signoff` and CI, since this checkout's top levels differ. Release 1.6's
rectangle was signed off in run signoff-10 on commit `e78e219`.

## Targets and results, 137.5 MHz grade

![Revision 2's metal-only change, its 14 routed nets by layer, the four spares and three moved gate inputs in black (run signoff-13)](runs/signoff-13-rev2.png)

Every figure is from run signoff-14 on commit `0900f4e`, for revision 2 of the
top level (`sorgue_iqe_rev2`) and the channel, from the sign-off command
unless the row names an own check; the run records `runs/signoff-14.rst` and
`runs/signoff-13.rst` (same databases) give the report lines. Revision 1's
figures in the same run are the same to the picosecond, and its power differs
by 0.4 uW.

| target | required | measured |
|---|---|---|
| setup, slow corner, 5 % OCV, core clock 7.2727 ns | slack at least 0 | top +0.349 ns, channel +0.468 ns; flat across both levels +0.253 ns (own check, margin 0.15 ns) |
| hold, slow and fast corners | slack at least 0 | top +0.117 ns, channel +0.099 ns; flat +0.094 ns in both modes at the fast corner (own check, margin 0.03 ns) |
| reset release, port to every synchronizer | 5.0 ns (10.0 ns in shift): top level 3.0 ns, partition 2.0 ns (7.0 ns) | flat +1.310 ns (+4.326 ns in shift), no part of a path over its level's share; the views within 20 ps of flat (own check) |
| register spread at the slow corner, final extraction | top 0.20 ns, channel 0.15 ns (specification's aims) | top 0.193 ns, channel 0.117 ns (own check) |
| frame cycles and interval, M = 4 | at most 2,200 and 2.0 | 1,855 and 2.000 |
| static IR drop at peak power | top 1.0 %, channel 0.6 % | top 0.474 % (VSS; VDD 0.365 %), channel 0.092 % |
| supply current density at 1.25 x peak | under 70 % of the LEF's limit | top 34.0 %, channel 24.0 % (own check) |
| supply tap currents at peak | each bottom tap at least 10 % of its rail, none over 35 % (own aim) | bottom taps 14.2 to 18.5 %, the most 27.0 % (own check) |
| TopMetal2 lines over 5 um wide | 5 um apart where side by side over 50 um | at least 7.085 um (own check) |
| scan chains | balanced, at most 400 flops | channel 16 of 112 to 113, top 8 of 358 to 359; shift through every chain passes (own check) |
| power over the peak window | within 1 % of 81.74 mW (release 1.4's aim) | 81.78 mW, of which 17.54 mW per channel |
| metal-only revision 2 | no cell added, removed, moved or resized; at most the 14 touched nets rerouted | 0, 0, 0, 0; 14 nets; base layers, placement, pins, pin order, outline, ports and clock tree unchanged |
| revision read back | `ID` revision byte 2 | 2 |
| cells | channel about 18,000, top level about 14,000 | channel 13,881, top level 19,179 at synthesis |
| outline | L, notch a quarter of the bounding box | 3,755.52 x 1,947.96 um, die_area_um2 7,315,603 (at most 7,316,000) |
| mutants | 85 % of 30 and 70 % of 20 | **top 24 of 30 (80 %), open** as a fault of the command (`signoff/pending`), and 17 of 20; channel 26 of 30 and 16 of 20 |
| coverage | 90 % of lines and branches | top 99.2 % and 98.0 %, channel 98.9 % and 96.5 % |
| DRC, LVS, antenna | clean | 0, clean, 0 |

## Targets and results, 160 MHz grade

![The routed top level of the 160 MHz grade, TopMetal1 (run signoff-14)](runs/signoff-14-top-160.png)

Every figure is from run signoff-14 on commit `0900f4e`, from the sign-off
command unless the row names an own check.

| target | required | measured |
|---|---|---|
| setup, slow corner, 5 % OCV, core clock 6.25 ns | slack at least 0 | top +0.357 ns, channel +0.422 ns; flat across both levels +0.197 ns (own check, the grade's margin 0.15 ns) |
| hold, slow and fast corners | slack at least 0 | top +0.120 ns, channel +0.092 ns; flat +0.086 ns at the fast corner in both modes (own check, margin 0.03 ns) |
| reset release, port to every synchronizer | 4.8 ns (10.0 ns in shift) | flat +1.202 ns (+2.027 ns in shift) (own check) |
| register spread at the slow corner, final extraction | top 0.20 ns, channel 0.15 ns (specification's aims) | top 0.190 ns, channel 0.137 ns; port registers 0.186 ns (own check) |
| static IR drop at peak power | top 1.0 %, channel 0.6 % | top 0.581 % (VSS; VDD 0.416 %), channel 0.088 % |
| supply current density at 1.25 x peak | under 70 % of the LEF's limit | top 60.4 %, channel 27.7 % (own check) |
| supply tap currents at peak | each bottom tap at least 10 % of its rail, none over 35 % (own aim) | bottom taps 14.2 to 18.2 %, the most 27.4 % (own check) |
| power over the peak window | at most 100 mW | 83.90 mW, of which 17.39 mW per channel |
| drop-in footprint | outline, ports, pin order, supply taps and partition slots of release 1.3 | the same (own check, which fails on each of five changes) |
| revision read back | `ID` revision byte 2 | 2 |
| cells at synthesis | channel about 18,000, top level about 14,000 | channel 14,136, top level 20,269 |
| outline | the released L and partition | die_area_um2 7,315,603 (at most 7,316,000); channel 1,010,933 (at most 1,011,000) |
| mutants | 85 % of 30 and 70 % of 20 | **top 24 of 30 (80 %), open** as a fault of the command (`signoff/pending`), and 17 of 20; channel 26 of 30 and 16 of 20 |
| coverage | 90 % of lines and branches | top 99.2 % and 98.0 %, channel 98.9 % and 96.7 % |
| DRC, LVS, antenna | clean | 0, clean, 0 |

## Targets and results, rectangle derivative

![The clock trunk of the rectangle, Metal5 and TopMetal1 (run signoff-13)](runs/signoff-13-rect-trunk.png)

Every figure is from run signoff-14 on commit `0900f4e`, from the sign-off
command unless the row names an own check. The rectangle's final DEF came out
byte for byte as in runs signoff-12 and signoff-13.

| target | required | measured |
|---|---|---|
| setup, slow corner, 5 % OCV, core clock 7.2727 ns | slack at least 0 | +0.440 ns; flat across both levels +0.156 ns (own check, bar 0.15 ns) |
| hold, slow and fast corners | slack at least 0 | +0.114 ns; flat +0.085 ns at the fast corner in both modes (own check, bar 0.03 ns) |
| reset release, port to every synchronizer | 5.0 ns (10.0 ns in shift): top level 3.0 ns, partition 2.0 ns | flat +1.716 ns (+4.606 ns in shift), no part of a path over its level's share; the views within 20 ps of flat (own check) |
| register spread at the slow corner, final extraction | at most 0.20 ns | 0.191 ns (own check) |
| static IR drop at peak power | 1.0 % | 0.423 % (VDD), 0.394 % (VSS) |
| supply current density at 1.25 x peak | under 70 % of the LEF's limit | worst 34.8 % (own check) |
| supply tap currents at peak | each bottom tap at least 10 % of its rail, none over 35 % | bottom taps 12.9 to 21.1 %, the most 29.6 % (own check) |
| TopMetal2 lines over 5 um wide | 5 um apart where side by side over 50 um | at least 15.0 um (own check) |
| power over the peak window | at most 82.56 mW (release 1.4's 81.74 mW plus 1 %) | 82.09 mW |
| outline | a rectangle of at most 5,490,000 um2 | 2,747.52 x 1,996.62 um, 5,485,753 um2; partitions, pins, taps, memories and the port and read registers as planned (own check) |
| frame cycles and interval, M = 4 | at most 2,200 and 2.0 | 1,855 and 2.000 |
| revision read back | `ID` revision byte 2 | 2 |
| mutants | 85 % of 30 and 70 % of 20 | **24 of 30 (80 %), open** as a fault of the command (`signoff/pending`), and 17 of 20 |
| coverage | 90 % of lines and branches | 99.2 % and 98.0 % |
| DRC, LVS, antenna | clean | 0, clean, 0 |
| route-stage overflow, hold cells, wire (aims) | at most 1,402; at most 572; below 2.378 m | 2, 545, 2.168 m (own report) |

## Earlier releases

Release 1.6 added the rectangle derivative `sorgue_iqe_rect`, the top level
laid out again as a rectangle of 2,747.52 x 1,996.62 um with revision 2's
function and the four released partitions used through their views
(specification, section Rectangle derivative); run signoff-10 on `e78e219`
gave it SIGNOFF PASS with all 12 of its own checks, and `signoff run
--release` gave SIGNOFF PASS with nothing pending (release record 1.6).
Release 1.5 added the 160 MHz grade of both levels (specification, section
Speed grades), signed off in run signoff-09 on `8d5ad73` and by `signoff run
--release` (release record 1.5). Release 1.4 is revision 2 of the top level,
a metal-only change with four spare cells and three moved gate inputs on
revision 1's final database (`ID` reads `0x49514502`, `STATUS` bit 9 shows a
tap word waiting on the link), signed off in run signoff-06 on `aa74483` and
by `signoff run --release` (release record 1.4). Release 1.3 stays buildable
from `905388c`, release 1.2 from `230723c` and release 1.1 from `a42f9b4`.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs, in four lanes side by side within the machine's 15 cores: the sign-off
command's lock, design, bench, mutant and coverage checks of the whole design;
the channel's flow through global placement with its own checks, the
equivalence check of that netlist against the RTL, the early sign-off of the
channel, of the L on its placed DEF and of the rectangle on its placed DEF, and
the floorplan and scan checks of the channel, the L and the rectangle; the
four-state reset check, the tests of the own checks, the sequential
equivalence of every changed module against the frozen RTL and the proof of a
statistics pipeline's gate; and, once the lane that builds revision 2's patched
copies, the partition's views and the L's final DEF is past them, revision 2's
lock, design and bench checks, its equivalence with revision 1 and the 160 MHz
grade's lock, design, bench and early sign-off at both levels. The rectangle's
lock, design and bench checks run in its layout lane. On a clean clone of
`229c0e3` with an empty environment it passed 17 of 17 steps in 940 s, alone on
the machine.

`make signoff` rebuilds every level from a clean checkout: the channel and the
L through their ECO, streams and views, revision 2 from its patches and its
metal-only change on revision 1's final database, the 160 MHz grade of both
levels and the rectangle. It runs the sign-off of each level, records their
figures in `runs/signoff.csv`, runs every own check on the final layouts (flat
timing with its margins as bars, the reset, scan, floorplan, supply current,
tap current and TopMetal2 checks, the clock spread, the 160 MHz grade's
footprint check against release 1.3 and the rectangle's aims), the sequential
equivalence, the proof of a pipeline's gate, the equivalence of revision 2
with revision 1 and the activity probe of the peak window, and compares both
grades' channels with their released checksums. The steps run in two lanes
side by side, the 137.5 MHz grade and then the rectangle in one and the
160 MHz grade in the other, each with `THREADS` threads and sign-off jobs
(default 8), printing one line a step into `build/signoff_steps/steps.txt`;
run signoff-14 took 81 minutes. The rectangle is signed off once the
partition's sign-off has passed. Each top level's sign-off records the
machine's load in `build/signoff_load`; run alone, it first waits for free
cores. Any level's
target runs for the 160 MHz grade with `GRADE=160` (for example `make GRADE=160
eco-top`), and any top-level target for the rectangle with `DERIVATIVE=rect`.
`make handoff` collects each level's GDS, abstract LEF, Liberty at three
corners (the partition's for scan shift as well), netlist, SPEF at two corners
and SDC of both modes under `build/handoff/`, revision 2's in
`build/handoff/sorgue_iqe_rev2`, the 160 MHz grade's in
`build/handoff/iqe_channel_160` and `build/handoff/sorgue_iqe_160`, and the
rectangle's in `build/handoff/sorgue_iqe_rect`. `make help` lists the flow's
stages.

The project needs the installed sign-off command `signoff`, whose verdict
SIGNOFF PASS alone signs a level off; the IHP SG13G2 kit in `$PDK_ROOT`;
OpenROAD, Yosys, SymbiYosys, Verilator and KLayout; and the team's synthesis,
layout, simulation and equivalence tools, whose use is described in `tools/`.

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan, power grid, integration guide, own checks, design review |
| `rtl/` | SystemVerilog: `common/` wrappers, `channel/`, `top/` |
| `model/` | bit-exact reference model and the image-rejection check |
| `tb/` | self-checking top-level testbench |
| `tests/` | cases written by the model, unit benches, model self-tests, own-check cases |
| `constraints/` | SDC by level and mode, for each grade and the rectangle |
| `flow/` | synthesis, floorplan, scan, placement, clock tree, routing, ECO, GDS, view and check stages, driven by make; each grade's settings (`flow/*_160`) and the rectangle's (`flow/sorgue_iqe_rect`) |
| `eco/rev2/` | revision 2: RTL and testbench patches, the patch step, the search and proof of the reused terms, the cell list, the edit, route and splice scripts, its own checks and its equivalence with revision 1 |
| `scripts/` | the floorplan checks and the own checks |
| `signoff/`, `designs/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records and the run record file of the sign-off |
| `tools/` | everything specific to the team's tools |

## Open items

`signoff/pending` lists these items, with their figures and what was tried:

* The mutant check of every top level (`sorgue_iqe`, `sorgue_iqe_rev2`,
  `sorgue_iqe_160`, `sorgue_iqe_rect`): release 1.7's RTL draws 30 mutants
  of which the bench catches 24 (85 % needed). Two survivors are faults of
  the command's proofs. Mutant 28 inverts the test enable of one statistics
  pipeline gate, which no port of the RTL can show, and the command's proof
  compares the gate's output in a network without latches; `make
  check-gate-miter` proves such a pipeline equal to the original in
  everything that is read and stands in for it. Mutant 1, `stat_port`'s count
  enable, leaves an empty proof log under the command's CPU limit, as in
  earlier runs. The testbench is locked, so no test can be added, and each
  top level stands SIGNOFF OPEN.

These weaknesses remain as well:

* Flat setup is +0.156 ns in the rectangle against the margin of 0.15 ns,
  reached by the ECO's touch-up rounds on the final extraction.
* The register spreads of the L (0.193 ns) and of the 160 MHz grade's top
  level (0.190 ns), and the grade's current density (60.4 % of the limit at a
  VSS cell pin in the region's lowest rows), meet their bars with little
  room. The grade's spread includes the ECO's setup skew, which clocks the
  solver's sequencer early and some of its capture registers late.
* The statistics pipelines' data registers load at every edge of an open
  gate, since nothing reads them while their valid flop is low (specification,
  section Clock gating); mutant 28 above inverts such a gate's test enable.
* The rectangle's floorplan, grid and floorplan-check scripts repeat parts of
  the L's rather than share them.
* The ECO's clock balance routes again the upper tree nets whose buffers it
  resizes or whose pads it tries, its pad estimate is coarse and its slew
  guard reads the changed cell's output alone (design review, rows F17, F20,
  F22 and F24). The 160 MHz grade's balance and rounds keep off buffers
  whose input net has over 500 um of wire; the L's and the rectangle's do
  not. The trunk balance of the grade's ECO took drives alone in this
  layout; its removal and insertion of pads ran in development trials only.
* The 160 MHz grade's memory clocks lead their read registers by 0.46 and
  0.50 ns at the top level and 0.26 to 0.55 ns in the channel on the final
  extraction, against the planned 0.30 ns; the memory clock procedure may
  hang a memory's clock on a held trunk net (design review, row F13).
* The grade's top level's early sign-off in CI runs on its placed DEF, not on
  the synthesized netlist, because two exceptions time scan chains that are
  stitched at placement (design review, row F15).
* The sign-off times with an older revision of the standard-cell Liberty than
  the flow, and reads setup up to 0.3 ns better (run top-11); the project's
  margins are taken on the flow's reading.
* The top level's sign-off reads each partition by its functional view in
  both modes, so in scan shift only flat timing holds the 10.0 ns reset bound
  inside the partitions.
* The solver takes about 20,000 cycles a channel; nothing in the specification
  bounds it.
* The reference model's fit loses against floating point below about
  -34 dBFS (3.8 dB at -38 dBFS) (model guide, section Findings).
* The locked testbench never checks `STATUS` bit 9, so on revision 2's RTL it
  fails only at its `ID` reads; revision 2's checks of the bit live in the
  testbench patch.
