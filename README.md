# RDU: compressed all-gather reduction engine

The RDU accumulates the top-K gradient entries that eight peers send over one
scale-up link into a window of FP32 sums, adds the local dense gradient, and
drains the window as BF16. It is built in ASAP7 for 1.0 GHz as a top level
`rdu_top` with four mirrored copies of the hardened slice `rdu_slice` on a
vertical spine. Each slice holds its part of the window in `BANKS` two-port
SRAMs (`fakeregfile_128x64`) and accumulates into them through one
read-add-write pipeline per bank, with accumulate-forwarding of in-flight sums.

The first synthesis measured the eight-bank slice at 51,361 logic cells, over
the 37,500 that keep eight banks, so the sizing rule of the specification set
`BANKS` to 4: a 4,096-element window, four SRAMs a slice and 16 in all
(*First synthesis* in runs/).

![routed slice](runs/pictures/slice_routed.png) ![routed top](runs/pictures/top_routed.png)

The pictures show the routed slice (70.416 x 146.88 um, run `route_slice_4`):
pins on the west edge facing the spine, the SRAM column flush with the east
edge, M5 straps and wires (green), the M6 straps (red) and the M6 bands
(yellow) that are left to the top; and the routed top (179.712 x 328.32 um,
release 1.0.1, run `top_1_0_1`, no router violation) with the four slices left blank,
the spine's wiring, the bus pins on the south and north edges and the M8
and M9 mesh.

**Release 1.0.1** is release 1.0 with the clock-domain crossings mended
under reset: each crossing's word loads only outside its sending end's reset,
and the acknowledge synchronizers run through the resets, so the far end never
samples a word that changes (design review R23, *Crossings under reset* in
runs/). The function and registers are release 1.0's (`ID` version 1). Make
builds release 1.0.1: the slice's RTL is release 1.0's, and the top is laid
out from the changed RTL. Release 1.0 itself is built from 85c89c6. Its state
is under Status.

**Release 1.1**, the register `ERROR_INFO` by a functional ECO of release
1.0's routed top, is deferred. Its patches (eco/) and ECO stage
(flow/rdu_top_eco/, signoff/rdu_top_eco.toml) stay in the tree outside the
build and CI; they apply to release 1.0's RTL and run at e654eb0.

**RTL freeze**: the RTL of commit 6819afb is frozen (doc/spec.rst). Since then
an RTL change carries the report, review or failing test that calls for it in
its commit message: 5ac5e28 and 2c50b29, assertions that wait for the first
reset cycle, from the gate-level runs of the slice and the top; e3b212a, the
crossings under reset (design review R23). Coverage of
both levels runs in CI.

## Targets and results

The top's figures are release 1.0.1's: `make release THREADS=10` on a
clean clone of fc43ddb (run `release_1_0_1`, runs/release_1_0_1.rst), whose
databases equal byte for byte those of the working build of 1fdfbff
(`top_1_0_1`), where the sign-off record (`signoff_top_1_0_1c`), flat
timing (`flat_timing_1_0_1c`) and the own checks (`checks_1_0_1c`) gave the
same figures. The slice's figures and the
starting utilization (`placement_4_banks`) are release 1.0's: `make release
THREADS=10` on a clean clone of 85c89c6 (run `release_1_0`,
runs/release_1_0.rst); release 1.0.1 keeps that slice, whose rebuild gave
the same views and whose sign-off on it passed with the same figures
(`signoff_slice_1_0_1`). Timing is in the functional mode, and
power at TT on the workload.

| target | specification | measured | check |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, slice | 1.0 GHz, setup met | +3.1 ps setup | sign-off |
| hold, slice | met | +0.4 ps at FF, +4.2 ps TT, +11.4 ps SS | sign-off |
| core clock, top | 1.0 GHz | +6.1 ps setup at SS (slices through their views); flat, both levels extracted: +3.1 ps at SS (inside a slice) | sign-off, flat timing |
| hold, top | met | +4.4 ps at FF, +8.2 ps TT, +7.7 ps SS; flat +0.4 ps at FF (inside a slice), +4.6 ps TT, +7.7 ps SS | sign-off, flat timing |
| sparse entries per cycle | at least 7 | 7.977 | sign-off bench `+test=workload` |
| merge and drain elements per cycle | 16 each | 16.000 and 16.000 | sign-off bench `+test=workload` |
| RTL coverage | 90 % lines and branches | top 98.97 % / 98.80 %, slice 98.30 % / 97.92 % | sign-off coverage |
| mutants caught | 85 % and 70 % | top 100 % / 90 %, slice 93.3 % / 85 % | sign-off mutants |
| slice size | about 25,000 cells | 32,526 synthesized cells (29,765 logic), 4 SRAMs, over the estimate | sign-off size (at most 75,000) |
| top size, own cells | about 17,000 cells | 38,972 synthesized cells (36,005 logic), about twice the estimate | sign-off size (at most 51,000) |
| outlines | at most 10,343 and 59,004 um2 | slice 10,343 um2 (70.416 x 146.88 um), top 59,003 um2 (179.712 x 328.32 um) | sign-off goals |
| slice starting utilization | 52 % | 51.96 % | `placement_4_banks` |
| SLVT share | at most 28 % | slice 9.95 %, top 9.63 %, all levels 9.87 % | own check |
| hold buffers | under 8 % of cell area | slice 1.13 %, top 5.75 %, all levels 2.45 % | own check |
| slice routing | no violation | 0 router violations, 175,186 um; DRC and LVS pass | sign-off |
| top routing | no violation | 0 router violations after 8 passes (387,761 um), 387,775 um after the ECO; DRC and LVS pass | route stage, sign-off |
| top global route | no overflow | 0 after the global route and after the repair rounds | route stage |
| slice power | with 3 mW per SRAM | 25.69 mW on the workload | sign-off |
| top power | reported | 118.16 mW, each slice at its own run's 25.69 mW | sign-off |
| static IR drop, slice | 0.5 % | 0.24 % VDD, 0.47 % VSS | sign-off |
| static IR drop, top | 2.5 % | 1.55 % VDD, 1.65 % VSS (each bump fed over its pad); with the slice's, 1.79 % and 2.12 % of the 3 % (sum of the two levels' figures) | sign-off |
| tap spread, SS | 15 ps | 2.5 ps | flat timing |
| skew through the hierarchy | 100 ps | 88.3 ps at SS, 90.3 ps TT, 93.2 ps FF | flat timing |
| insertion delay through the hierarchy | 595 ps | 496.0 ps at SS | flat timing |
| port skew, clk, top | 50 ps | 37.2 ps at SS, 38.1 ps TT, 39.3 ps FF | sign-off |
| clock-pin slew at TT | 60 ps | top 42.1 ps (9,785 pins), slice 20.7 ps | sign-off |
| signal slew | 0.32 ns | 0 pins over at either level | sign-off |

Every SRAM figure rests on the kit's abstract, typical-only SRAM view and
the 3 mW estimate of the specification (*RDU integration*, Estimates).

## Status

Release 1.0.1 (fc43ddb) is signed off: `make release THREADS=10` on a
clean clone ended with status 0 (run `release_1_0_1`, runs/release_1_0_1.rst),
both levels **SIGNOFF PASS** under `--release` (slice 29 checks, top 30
checks, nothing pending, the top's record check against runs/signoff.csv
passing), flat timing, the scan shift, the four-state simulation and every
other own check PASS, and the hand-off views complete with their check
passing. Its bench, coverage, mutants and four-state runs pass on the
changed RTL (*Crossings under reset* in runs/).

Release 1.0 (85c89c6) is signed off: `make release` ended with status 0,
both levels **SIGNOFF PASS** under `--release` (slice 29 checks, top 30
checks, nothing pending), flat timing, the scan shift, the four-state
simulation and every other own check PASS, and the hand-off views complete
with their check passing.

Release 1.1 is not signed off. Its patches, specification, review, bench,
model and cases, netlist patch and ECO stage are on main, and its bench,
coverage and mutants and the netlist patch's proof pass on the present RTL
patch (runs/mutants.rst, runs/eco_netlist_patch.rst, runs/release_1_1.rst).
The RTL patch now forms the first outside field from the input register's
field bits (703 patch cells), and the ECO stage places the new logic by the
start nets that are short of time, isolates near-critical start nets beside
their drivers, takes clock leaves by arrival and repairs the new cells'
setup at placement. Its layout (bb26d3d, `eco_route_11`, `eco_11`) routed
to 0 router violations and met setup at SS after the repair (+3.6 ps; the
final stage read +6.6 ps at SS and -0.9 ps of hold at FF), but its sign-off
(`signoff_eco_1`, without `--release`) failed routing and lvs (new cells
placed under held M2 wires, 236 M2 shorts that the router's sessions did
not report), electrical and clocks (slews on the scan enable and clock of
the 21 new `pclk` registers) and slack (-0.1 ps at SS on a path of release
1.0). Release 1.1 so has no signed-off layout, own checks or hand-off
views. Release 1.0's two ECO stages, which share the changed route loop,
wrote their databases byte for byte as signed off at 47352dc; the ECO
stage has changed since (e81d74c, 1fdfbff).

Closed:
- specification, interface and integration notes (doc/), reference model
  (model/) and directed cases (tests/cases/, generated by
  model/make_cases.py)
- RTL of both levels at full size, frozen at 6819afb; self-checking
  testbench of eleven runs, coverage and mutants of both levels in CI
- constraints by mode for both levels (constraints/) and the sign-off
  configurations (signoff/), with the bump feed points for the top's drop
  analysis (signoff/rdu_top_bumps.toml, generated by flow/rdu_top/bumps.tcl)
- the flow of both levels from RTL to GDS (flow/): synthesis, scan,
  floorplan, power grid, placement, the scripted H-tree and the top's own
  tree, hold repair with the kit's delay cells, a second balancing of the
  tree on the global route, repair rounds that keep the best round, detailed
  route in a session of its own, an ECO of threshold swaps and hold buffers
  whose cut nets are routed alone, and the GDS with the slice copied in as a
  block; each stage saves its database and reruns when its inputs' content
  changes
- the global route's parasitics: the route stage estimates with the
  project's layer values (flow/rdu_top/layer_rc_*.tcl, generated by
  scripts/layer_rc.py from an extracted top), clock nets at their own
  capacitance, so the balance aims at the slices' mean with no bias;
  extraction moved the balance by -0.7 ps at SS and -0.5 ps at FF
  (`parasitics_top_2`), against 12.2 to 19.1 ps before (runs/top_parasitics.rst)
- the incremental ECO route: `make eco-hold-trial` (runs/eco_incremental.rst)
- hand-off views of both levels (`make handoff`, `make handoff-check`), with
  the LEF and SDC committed in views/ and compared by sign-off's rebuilt
  check
- flat timing counts the top's port budgets from the mean arrival at the
  top's own registers, as sign-off and the delivered SDC do; with both
  levels' registers in that mean, the same layouts read -2.1 ps of hold at
  FF (`flat_ref_all` against `flat_ref_top`, runs/make_signoff.rst)
- own checks, each seen to fail once on a bad input: flat timing, scan
  shift, four-state, hold-buffer and SLVT shares, the top's floorplan, the
  hand-off check; the clock-slew check passes with nothing to measure, since
  the constraints set no clock-path slew limit (sign-off's clocks check
  measures the clock-pin slew)
- the design review's findings R7, R8, R12 and R18 (doc/design_review.rst)

Open:
- the estimate is optimistic for setup on long M5 and M7 buses, whose
  extracted capacitance per um lies above the fitted mean: the kept repair
  round read +13.6 ps at SS and the routed top -39.8 ps before the ECO
  (214 endpoints below zero in `parasitics_top_2`, on the same routed top);
  the ECO's threshold swaps left its own report at -12.2 ps and sign-off
  at +2.6 ps. In release 1.0.1 the kept round read +3.2 ps and the routed
  top -50.7 ps, on the link stage's select into the head data muxes; the
  swaps took it to +6.1 ps (`top_1_0_1`)
- the slices' timing views read hold on paths from the slices into the
  stations 8.3 to 8.7 ps above flat timing at FF (`flat_timing_1_0_1b`);
  the ECO stage covers it with a 12 ps hold target on those paths, an
  allowance from one layout
- the project's layer values were fitted on one routed top and checked on
  one other
- each ECO router session sweeps the whole die (two sessions of 307 s in
  all for 28 nets in `eco_hold_trial_4`, 50 s for 6 nets in the release), and
  whether new wires keep the clock nets' double spacing from a held clock
  net was not checked
- the top's Liberty model reads port slacks better than its netlist on
  most ports (by up to 47.0 ps at SS and 30.1 ps at FF, and up to 7.1 ps
  worse on some outputs' setup, `handoff_compare_4`), because its
  constraints carry no derates and each output has one clock-to-output
  arc, so port timing must be signed off on the netlist; the top's LEF has
  not been placed in a chip
- hold margin at FF is +0.4 ps at both levels in release 1.0, and in
  release 1.0.1 +4.4 ps at the top through the slices' views and +0.4 ps
  flat, inside a slice. The top's ECO
  aims its hold buffers at 5 ps, but in the release it read the constraints
  before the routed parasitics, picked the port budgets' reference register
  on arrivals without wire load, and read every input's hold at FF 15.8 ps
  high (`eco_ref_1` to `eco_ref_3`); reading the parasitics first
  (`release_1_1`, c6fcaa5) left 3.5 ps of hold in the ECO's view and
  +2.4 ps at sign-off, but fewer setup swaps and -2.0 ps of setup at SS on `out_ready` into the output skid register (7 endpoints),
  so the change was taken back (runs/make_signoff.rst); the ECO's setup
  margin must first cover the difference between its view and sign-off's
- the 64-load limit on repair nets stands on one case (the 96-load net of
  `signoff_top_8`)
- port skew is 39.3 ps at FF against 50 ps (44.8 ps in release 1.0), with
  the late leaves already at SLVT
- clock nets have double spacing at the default width, not the plan's double
  width and spacing (doc/spec.rst, Clocking)
- the requirements' 32 SRAMs: the sizing rule gives 16 (*First synthesis*
  in runs/)
- cell counts above the requirements' estimates: 29,765 logic cells a slice
  against about 25,000, and 35,671 in the top against about 17,000, within
  sign-off's size limits
- release 1.1's ECO layout: the present stage and patch (bb26d3d) route to
  0 router violations and meet setup after the repair, but sign-off finds
  236 M2 shorts and 94 spacing violations where new cells and rerouted nets
  meet held M2 wires along the spine's west half, 81 LVS shorts, slews up to
  0.602 ns on the new `pclk` registers' scan enable and 243 ps on their
  clock at TT, and -0.1 ps of setup at SS on `out_ready`
  (`signoff_eco_1`, runs/release_1_1.rst, which lists what the next run
  needs). Earlier forms missed setup by 432.9 ps (`eco_9`) and 222.6 ps at
  placement (`eco_place_2`), and the masked-field form did not route
  (`eco_route_10`)
- release 1.1's layout, sign-off (rdu_top-eco), own checks on the ECO's top,
  chain lengths and hand-off views; its SDC views are delivered in the
  hand-off folder and not committed; its goals on cells_added and
  nets_rerouted are wide bounds from the patch's size
- `make release` of release 1.1 on a clean clone: none has run

CI (`make test` through .ci/run) with an empty HOME and a bare environment:
10 passed, 0 failed on clean clones of 7d15f7d (24 min 13 s on 15 cores), fc43ddb (32 min 38 s on five cores
beside the release run), 903a7e2 (27 min 19 s on 15 cores), 1fdfbff (33 min 45 s on four cores
beside the layout runs), e81d74c (32 min 29 s on four cores), 85c89c6 (22 min 54 s on four cores
beside the release), c6fcaa5 (20 min 10 s) and 3319e68 (14 min 4 s on 14
cores), and with release 1.1's step 11 passed, 0 failed on be60545 (17 min
58 s on eight cores), on 27e18d8 (19 min 17 s), on bb51d71, which
changed the RTL patch to register the slots' fields (22 min 20 s on eight
cores), and on f74b954, with the present RTL patch (17 min 20 s on eight
cores). Main builds release 1.0.1, whose top RTL differs from release
1.0's; release 1.0 is built from 85c89c6.

## Building and testing

Tools: the installed `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with numpy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command is `make test` (`THREADS=8` in CI, whose .ci/run installs
numpy and calls it). It checks the model and the generated
cases, runs the adder's vectors, runs `signoff run --only lock,design,bench`,
`--only coverage` and `--only mutants` on both levels, takes the slice through
global placement with the floorplan check, and runs `signoff run --early` on
the placed slice and on the top's synthesized netlist.

Stages of the slice: `make synth-slice floorplan-slice pdn-slice place-slice
groute-slice check-floorplan cts-slice route-slice eco-slice final-slice
signoff-slice`. Stages of the top: `make synth-top abstract-slice
floorplan-top pdn-top place-top cts-top groute-top route-top eco-top
final-top`.
`make signoff THREADS=<n>` chains them and runs both sign-offs and the
project's own checks (scripts/rules.mk): first the slice to its GDS, then the
slice's sign-off (`SIGNOFF_JOBS`, 4 by default) beside the top's flow, then
the top's sign-off beside the own checks, flat timing after it. A sign-off
verdict other than pass stays in that level's report, and a failing own
check fails make. Each stage saves its database in build/ and reruns only
when the content of its inputs changes, and a copy of a build folder under
another `BUILD` keeps its stamps.

`make release THREADS=<n>` is `make signoff` with both sign-offs under
`--release` (nothing may be open), the hand-off views and their check among
the own checks, and it fails unless both levels read SIGNOFF PASS. At 10
threads on 14 cores it took 136 min 38 s (`release_1_0`).

Release 1.1's ECO (flow/rdu_top_eco/rules.mk, which the Makefile does not
include) is run from a checkout of e654eb0, where `make src-eco synth-eco
eco-function final-eco` build it on release 1.0's routed top and `make
signoff` signs it off with signoff/rdu_top_eco.toml.

The ECO stage routes only the nets that it cuts. When it adds hold buffers,
a scratch session routes the cut nets from the ECO's DEF while every other
net's wires are held as special wires, and the stage splices the new wires
into its database (*Incremental ECO route* in runs/). `make eco-hold-trial
ECO_HOLD_TARGET=<ps>` exercises that path on the routed top in
`$(BUILD)/eco_hold_trial`, away from the sign-off databases: it raises the
hold target of the buffers (5 ps for the top and 0.0 ps for the slice on
the sign-off path, 8 ps by default here) so that a top that meets hold takes buffers, and
scripts/untouched_wires.py then checks, from the DEFs before and after, that
every net that the ECO did not touch keeps its routed paths and every cell
its place.

Sign-off is the `signoff` command alone. The project's own scripts cover what
it does not measure: flat timing across the levels, tap spread, skew and
insertion through the hierarchy, hold-buffer and SLVT shares, the top's
floorplan targets, a scan shift through every chain and a four-state
simulation after reset.

The scan shift simulates the final netlists in Verilator, with cell models
that Yosys writes from the kit's Liberty at run time
(`scripts/scan_shift.py --simulator icarus` runs the kit's own Verilog
models instead). On the top with the four slices it takes 5 to 6 min on
three cores, against 118 min in Icarus in `make_signoff_06164a8`
(`scan_shift_top_verilator`, runs/scan_shift.rst).

## Hand-off

`make handoff` (after `final-top`) builds the views of both levels from the
final databases into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF,
the netlist with its scan chains, SPEF and the SDC of each mode and corner,
with `MANIFEST.json` giving each file's size, SHA-256 and commit, and the
H-tree script and the integration notes by reference. `make handoff-check`
reads them back and prints PASS or FAIL. The LEF and SDC files are committed
in `views/`, and each level's sign-off checks that they equal the ones just
built, so `make signoff` builds each level's views before its sign-off and
runs the check with the own checks. The *RDU integration* manual, Hand-off views, describes the views and
how the delivered budgets count from the clock pins.

