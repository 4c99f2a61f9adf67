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
run `top_route_8`, no router violation) with the four slices left blank, the
spine's wiring, the bus pins on the south and north edges and the M8 and M9
mesh.

**RTL freeze**: the RTL of commit 6819afb is frozen (doc/spec.rst). Since then
an RTL change carries the report, review or failing test that calls for it in
its commit message: 5ac5e28 and 2c50b29, assertions that wait for the first
reset cycle, from the gate-level runs of the slice and the top. Coverage of
both levels runs in CI.

## Targets and results

Figures come from the runs named in runs/runs.csv, which gives the commit of
each. The slice's sign-off figures are from `signoff_slice_5` (the routed
slice of `route_slice_4`, flow of f0f066f, RTL of 2c50b29); the top's from
`top_cts_10`, `top_route_8`, `eco_top_2` and `signoff_top_5` (flow of
42dea1a), and flat timing from `flat_timing_2`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, slice | 1.0 GHz, setup met | +3.1 ps setup, sign-off | `signoff_slice_5` |
| hold at FF, slice | met | +0.4 ps, sign-off | `signoff_slice_5` |
| core clock, top | 1.0 GHz | +1.9 ps setup at SS, sign-off (slices through their views); **flat, both levels extracted: -40.7 ps at SS** | `signoff_top_5`, `flat_timing_2` |
| hold, top | met | +2.5 ps, sign-off; **flat: -11.4 ps at FF, -11.2 ps at TT, -2.5 ps at SS** | `signoff_top_5`, `flat_timing_2` |
| sparse entries per cycle | at least 7 | 7.977 | bench `+test=workload`, sign-off bench |
| merge and drain elements per cycle | 16 each | 16.000 and 16.000 | bench `+test=workload` |
| RTL coverage | 90 % lines and branches | top 98.91 % / 98.72 %, slice 98.24 % / 97.83 % | `signoff run --only coverage` at the freeze |
| mutants caught | 85 % and 70 % | top 100 % / 85 %, slice 93.3 % / 85 % | `signoff run --only mutants` |
| slice size | about 25,000 cells | 32,526 synthesized cells, 4 SRAMs | `signoff_slice_5` |
| top size, own cells | about 17,000 cells | 35,671 logic cells, 38,589 standard cells (synthesis of e4f1ba0) | `signoff_top_5` |
| slice starting utilization | 52 % | 51.96 % | `placement_4_banks` |
| SLVT share | at most 28 % | slice 9.95 %, top 7.92 %, all levels 9.42 % | own check, `own_checks_top_2` |
| hold buffers | under 8 % of cell area | slice 1.13 %, top 6.74 %, all levels 2.73 % | own check, `own_checks_top_2` |
| slice routing | no violation | 0 router violations, 175,186 um, DRC and LVS pass | `route_slice_4`, `signoff_slice_5` |
| top routing | no violation | 0 router violations after 9 passes, 396,514 um; routing, DRC and LVS pass | `top_route_8`, `signoff_top_5` |
| slice power | with 3 mW per SRAM | 25.69 mW on the workload | `signoff_slice_5` |
| top power | reported | 118.03 mW, each slice at its own run's 25.69 mW | `signoff_top_5` |
| static IR drop, slice | 0.5 % | 0.24 % VDD, 0.47 % VSS | `signoff_slice_5` |
| static IR drop, top | 2.5 % | 1.54 % VDD, 1.73 % VSS (each bump fed over its pad); with the slice's, 1.78 % and 2.20 % of the 3 % | `signoff_top_5` |
| tap spread, SS | 15 ps | 5.8 ps, flat | `flat_timing_2` |
| skew through the hierarchy | 100 ps | **115.9 ps at SS**, 88.0 ps TT, 71.2 ps FF, flat | `flat_timing_2` |
| insertion delay through the hierarchy | 595 ps | 519.4 ps at SS, flat | `flat_timing_2` |
| clock-pin slew at TT | 60 ps (sign-off) | **91.4 ps on 10 of 9,785 pins**, one leaf of the return FIFO's tree | `signoff_top_5` |
| top global route | no overflow | 0, and 0 after each repair round | `top_route_8` |

The top's sign-off (`signoff_top_5`) is SIGNOFF OPEN: 28 checks pass, among
them routing, DRC, LVS, slack, electrical, rtl, ir, power and the gate-level
runs, and clocks stays open on its pending row (clock-pin slew at TT). Flat
timing of both routed levels (`flat_timing_2`) reads what sign-off, which
times the slices through their views, does not: flat, the
slices' flip-flops sit 213 ps after their tap at SS on average, while the
slice's view gives 168.5 ps, and the top's tree is balanced to the view. So
the top's flip-flops (403.5 to 453.0 ps) come 67 ps before the slices'
(480.5 to 519.4 ps) on average, the skew through the hierarchy is 115.9 ps,
and paths between the top and the slices miss by up to 40.7 ps of setup at
SS and 11.4 ps of hold at FF. Every SRAM figure rests on the kit's abstract,
typical-only SRAM view and the 3 mW estimate of the specification.

## Status

Closed:
- specification (doc/), reference model (model/) and directed cases
  (tests/cases/, generated by model/make_cases.py)
- RTL of both levels at full size, frozen at 6819afb
- constraints by mode for both levels (constraints/), sign-off configurations
  (signoff/), bump feed points for the top's ir check
  (signoff/rdu_top_bumps.toml, generated by flow/rdu_top/bumps.tcl)
- self-checking testbench of eleven runs passing on the RTL at both levels;
  coverage and mutants of both levels in CI
- the slice: synthesis, scan, floorplan, power grid, placement, clock tree,
  detailed route with no violation, ECO, GDS and abstract (LEF and one Liberty
  a corner); `signoff run signoff/rdu_slice.toml` is **SIGNOFF PASS**
  (27 checks, `signoff_slice_5`)
- the top: floorplan, grid, placement, scripted H-tree and its own tree, a
  second balancing of that tree and two rounds of repair on the global
  route's parasitics, detailed route with no violation (first since
  `top_route_4`), ECO (threshold swaps: setup at SS from -13.8 to +2.1 ps),
  GDS; routing, LVS, DRC, slack, electrical and rtl pass at sign-off
- the top's access to the slice pins: the view opens M5 over each pin alone
  and gives its obstructions over the pin column the layer's minimum width as
  their design-rule width, so that the router keeps the minimum spacing from
  them (runs/top_route.rst)
- the top's rtl check: synthesis now maps the return FIFO word by word, so
  its flops keep the RTL's names (e4f1ba0)
- own checks, each seen to fail once on a bad input: slice final: scan shift of
  2 chains, hold buffers 1.13 %, SLVT 9.95 %; top final: hold buffers 6.74 %
  (2.73 % all levels), SLVT 7.92 % (9.42 % all levels), four-state, clock
  slew (no clock-path slew limit in the constraints, nothing to measure),
  scan shift through all 11 chains of the top's final netlist with the
  slices' final netlists (26,027 scan flops, 64 min in Icarus,
  `scan_shift_top_final`); flat timing runs and reports its figures (FAIL,
  see above)
- R8 and R12 (doc/design_review.rst)

Open (signoff/pending and runs/):
- the top's clock-pin slew at TT: 91.4 ps against 60 ps on 10 pins, all on
  one leaf of the return FIFO's gated tree, whose 30 flip-flops the tree
  builder clustered over 99 um of the spine's height (`signoff_top_5`,
  rdu_top:clocks)
- flat timing (`flat_timing_2`): the top's tree is balanced to the slice
  view's mean latency, 168.5 ps at SS, while flat the slices' flip-flops sit
  213 ps after their tap; skew through the hierarchy 115.9 ps at SS (R7),
  setup -40.7 ps at SS, hold -11.4 ps at FF, -11.2 ps at TT, -2.5 ps at SS,
  -4.3 ps at FF in shift mode
- the top's floorplan check fails on the M6 reservation: the view closes M6
  over the slice's 0.24 um pin column, which cuts the spine-facing end of
  every band (top_floorplan)
- `make signoff` from a clean checkout has not been run to its end, so its
  wall time is not recorded; in this pass the top took 52 min 45 s of
  detailed route at 10 threads, about 30 min of global route, balancing and
  repair, and each sign-off run 15 to 19 min
- the ECO stage's hold buffers (flow/common/eco.tcl) have not yet routed a
  database to its end: their trial on `top_route_5` met DRT-1231 and was
  stopped during its second router run; `top_route_8` needed none
- clock nets have double spacing at the default width, not the plan's double
  width and spacing (doc/spec.rst, Clocking)
- the requirements' 32 SRAMs: the sizing rule gives 16

CI on a clean clone of 94c200e with an empty HOME: 10 passed, 0 failed,
15 min 18 s (later commits change records only).

Signed off: the slice (`signoff_slice_5`, SIGNOFF PASS). The top's run is
SIGNOFF OPEN (`signoff_top_5`: 28 passed, clocks open on its pending row), so
the top is not signed off.

## Building and testing

Tools: the installed `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with numpy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command is `bash .ci/run`. It checks the model and the generated
cases, runs the adder's vectors, runs `signoff run --only lock,design,bench`,
`--only coverage` and `--only mutants` on both levels, takes the slice through
global placement with the floorplan check, and runs `signoff run --early` on
the placed slice and on the top's synthesized netlist.

Stages of the slice: `make synth-slice floorplan-slice pdn-slice place-slice
groute-slice check-floorplan cts-slice route-slice eco-slice final-slice
signoff-slice`. Stages of the top: `make synth-top abstract-slice
floorplan-top pdn-top place-top cts-top route-top eco-top final-top`.
`make signoff` chains them and runs the project's own checks
(scripts/rules.mk). Each stage saves its database in build/ and reruns only
when the content of its inputs changes.

Sign-off is the `signoff` command alone. The project's own scripts cover what
it does not measure: flat timing across the levels, tap spread, skew and
insertion through the hierarchy, hold-buffer and SLVT shares, the top's
floorplan targets, a scan shift through every chain and a four-state
simulation after reset.
