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
run `top_route_10`, no router violation) with the four slices left blank,
the spine's wiring, the top's wires in the slices' M6 bands, the bus pins on
the south and north edges and the M8 and M9 mesh.

**RTL freeze**: the RTL of commit 6819afb is frozen (doc/spec.rst). Since then
an RTL change carries the report, review or failing test that calls for it in
its commit message: 5ac5e28 and 2c50b29, assertions that wait for the first
reset cycle, from the gate-level runs of the slice and the top. Coverage of
both levels runs in CI.

## Targets and results

Figures come from the runs named in runs/runs.csv, which gives the commit of
each. The slice's sign-off figures are from `signoff_slice_5` (the routed
slice of `route_slice_4`, flow of f0f066f, RTL of 2c50b29); the top's from
`abstract_7`, `top_cts_11`, `top_route_10`, `eco_top_3`, `signoff_top_6`
and `signoff_top_7` (flow of a8803e7), and flat timing from `flat_timing_3`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, slice | 1.0 GHz, setup met | +3.1 ps setup, sign-off | `signoff_slice_5` |
| hold at FF, slice | met | +0.4 ps, sign-off | `signoff_slice_5` |
| core clock, top | 1.0 GHz | +4.3 ps setup at SS, sign-off (slices through their views); **flat, both levels extracted: -4.9 ps at SS** on one input port's paths | `signoff_top_6`, `flat_timing_3` |
| hold, top | met | +1.1 ps at FF, sign-off; flat +0.4 ps at FF, +4.8 ps at TT, +12.9 ps at SS | `signoff_top_6`, `flat_timing_3` |
| sparse entries per cycle | at least 7 | 7.977 | bench `+test=workload`, sign-off bench |
| merge and drain elements per cycle | 16 each | 16.000 and 16.000 | bench `+test=workload` |
| RTL coverage | 90 % lines and branches | top 98.91 % / 98.72 %, slice 98.24 % / 97.83 % | `signoff run --only coverage` at the freeze |
| mutants caught | 85 % and 70 % | top 100 % / 85 %, slice 93.3 % / 85 % | `signoff run --only mutants` |
| slice size | about 25,000 cells | 32,526 synthesized cells, 4 SRAMs | `signoff_slice_5` |
| top size, own cells | about 17,000 cells | 35,671 logic cells, 38,589 standard cells (synthesis of e4f1ba0) | `signoff_top_7` |
| slice starting utilization | 52 % | 51.96 % | `placement_4_banks` |
| SLVT share | at most 28 % | slice 9.95 %, top 8.70 %, all levels 9.63 % | own check, `own_checks_top_3` |
| hold buffers | under 8 % of cell area | slice 1.13 %, top 6.52 %, all levels 2.67 % | own check, `own_checks_top_3` |
| slice routing | no violation | 0 router violations, 175,186 um, DRC and LVS pass | `route_slice_4`, `signoff_slice_5` |
| top routing | no violation | 0 router violations after 13 passes, 408,802 um; routing, DRC and LVS pass | `top_route_10`, `signoff_top_6` |
| slice power | with 3 mW per SRAM | 25.69 mW on the workload | `signoff_slice_5` |
| top power | reported | 118.27 mW, each slice at its own run's 25.69 mW | `signoff_top_6` |
| static IR drop, slice | 0.5 % | 0.24 % VDD, 0.47 % VSS | `signoff_slice_5` |
| static IR drop, top | 2.5 % | 1.66 % VDD, 1.77 % VSS (each bump fed over its pad); with the slice's, 1.90 % and 2.24 % of the 3 % | `signoff_top_6` |
| tap spread, SS | 15 ps | 4.8 ps, flat | `flat_timing_3` |
| skew through the hierarchy | 100 ps | 72.7 ps at SS, 72.3 ps TT, 73.1 ps FF, flat | `flat_timing_3` |
| insertion delay through the hierarchy | 595 ps | 486.9 ps at SS, flat | `flat_timing_3` |
| clock-pin slew at TT | 60 ps (sign-off) | 33.2 ps, 9,785 pins | `signoff_top_6` |
| signal slew | 0.32 ns (sign-off) | **0.909 ns on 16 pins**, repair buffers on nets zigzagging across a slice | `signoff_top_6`, `signoff_top_7` |
| top global route | no overflow | 0, and 0 after each repair round | `top_route_10` |

The top's sign-off (`signoff_top_7`) is SIGNOFF OPEN: 28 checks pass, among
them routing, DRC, LVS, slack, clocks, rtl, ir, power and the gate-level
runs, and electrical is open on its pending row: 16 slews over the limit
(runs/top_route.rst). Flat timing of both
routed levels (`flat_timing_3`) reads what sign-off, which times the slices
through their views, does not: the skew through the hierarchy is 72.7 ps at
SS, and every flat setup and hold check passes but one, setup at SS on the
paths from the `grad_valid` input port (-4.9 ps on 9 endpoints), because
flat the port's budget is set against the mean arrival of all levels'
registers, and the top's registers come 19.8 ps before the slices'. Every
SRAM figure rests on the kit's abstract, typical-only SRAM view and the
3 mW estimate of the specification.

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
- the top: floorplan, grid, placement, scripted H-tree and its own tree
  (register leaves wider than 50 um split), a second balancing of that tree
  and up to four rounds of repair on the global route's parasitics, detailed
  route with no violation, ECO (threshold swaps: setup at SS from -49.3 to
  +2.6 ps), GDS; routing, LVS, DRC, slack, clocks and rtl pass at sign-off
- the slice's timing views: written with the block's extracted parasitics
  (before, the timer had none: SS latency 168.5 ps against 205.1 ps), with
  the clock latency for port slews of 0 to 120 ps, which the top reads at
  its taps' slew; with that, the skew through the hierarchy is 72.7 ps at
  SS flat (R7 met, `flat_timing_3`)
- the M6 reservation over the slices: the view's closure over the pin column
  stops at each band (top floorplan check PASS)
- the top's access to the slice pins: the view opens M5 over each pin alone
  and gives its obstructions over the pin column the layer's minimum width as
  their design-rule width, so that the router keeps the minimum spacing from
  them (runs/top_route.rst)
- the top's rtl check: synthesis now maps the return FIFO word by word, so
  its flops keep the RTL's names (e4f1ba0)
- own checks, each seen to fail once on a bad input: slice final: scan shift of
  2 chains, hold buffers 1.13 %, SLVT 9.95 %; top final (`own_checks_top_3`):
  hold buffers 6.52 % (2.67 % all levels), SLVT 8.70 % (9.63 % all levels),
  top floorplan, four-state, clock slew (no clock-path slew limit in the
  constraints, nothing to measure); scan shift through all 11 chains of the
  top's final netlist with the slices' final netlists (26,027 scan flops,
  57 min in Icarus, `scan_shift_top_final_2`, on `eco_top_3`); flat timing
  runs and reports its figures (FAIL, see above)
- R7, R8 and R12 (doc/design_review.rst)

Open (signoff/pending and runs/):
- the top's signal slews (`signoff_top_6`, rdu_top:electrical): 16 pins over
  0.32 ns, worst 0.909 ns, each the input of a repair buffer on a net of
  about 220 um that zigzags across the west slice. Moving what a repair puts
  down over a slice to the slice's spine-facing edge made the route worse
  (`top_route_11`, reverted); a slew stage on the routed database
  (`make slew-top`) places its buffers, but its router stopped in its third
  pass on a pin with no access point (DRT-1231, `slew_top_1` to
  `slew_top_3`); after the retry that strips the pin's net, the router's
  passes read 16,942 and 4,667 violations, as in a full route, and the run
  was stopped. The stage is not on the final stage's path. The lasting fix
  is less crowding at the spine's south end, where the legaliser moves cells
  by up to 73 um
- flat timing (`flat_timing_3`): setup -4.9 ps at SS on 9 endpoints from the
  `grad_valid` input port; balanced on the global route's parasitics, the
  top's registers came out 33.6 ps faster once extracted and the taps
  12.9 ps faster, so the top's registers sit 19.8 ps before the slices'
- `make signoff` from a clean checkout has not been run to its end, so its
  wall time is not recorded; in this pass the top took 69 min 47 s of
  detailed route at 10 threads, about 30 min of global route, balancing and
  repair rounds, and each sign-off run 15 to 19 min
- the ECO stage's hold buffers (flow/common/eco.tcl) have not yet routed a
  database to its end: their trial on `top_route_5` met DRT-1231 and was
  stopped during its second router run; `top_route_8` and `top_route_10`
  needed none
- the top's port skew at FF is 49.3 ps against 50 ps (`signoff_top_6`,
  clocks passes with 0.7 ps to spare)
- clock nets have double spacing at the default width, not the plan's double
  width and spacing (doc/spec.rst, Clocking)
- the requirements' 32 SRAMs: the sizing rule gives 16

CI on a clean clone of 51613e1 with an empty HOME: 10 passed, 0 failed,
17 min 51 s on four cores beside the slew stage (later commits change
records only).

Signed off: the slice (`signoff_slice_5`, SIGNOFF PASS). The top's run is
SIGNOFF OPEN (`signoff_top_7`: 28 passed, electrical open on its pending
row), so the top is not signed off.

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
floorplan-top pdn-top place-top cts-top route-top eco-top final-top`
(`slew-top`, a stage after the ECO that is not yet on the final stage's
path, runs by itself).
`make signoff` chains them and runs the project's own checks
(scripts/rules.mk). Each stage saves its database in build/ and reruns only
when the content of its inputs changes.

Sign-off is the `signoff` command alone. The project's own scripts cover what
it does not measure: flat timing across the levels, tap spread, skew and
insertion through the hierarchy, hold-buffer and SLVT shares, the top's
floorplan targets, a scan shift through every chain and a four-state
simulation after reset.
