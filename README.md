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
run `top_route_14`, no router violation) with the four slices left blank,
the spine's wiring, the bus pins on the south and north edges and the M8
and M9 mesh.

**RTL freeze**: the RTL of commit 6819afb is frozen (doc/spec.rst). Since then
an RTL change carries the report, review or failing test that calls for it in
its commit message: 5ac5e28 and 2c50b29, assertions that wait for the first
reset cycle, from the gate-level runs of the slice and the top. Coverage of
both levels runs in CI.

## Targets and results

Figures come from the runs named in runs/runs.csv, which gives the commit of
each. The slice's sign-off figures are from `signoff_slice_5` (the routed
slice of `route_slice_4`, flow of f0f066f, RTL of 2c50b29); the top's from
`abstract_7`, `top_cts_12`, `top_route_14`, `eco_top_5`, `signoff_top_10`
and `own_checks_top_5` (flow of d203784, records of the commit that adds
them), and flat timing from `flat_timing_5`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, slice | 1.0 GHz, setup met | +3.1 ps setup, sign-off | `signoff_slice_5` |
| hold at FF, slice | met | +0.4 ps, sign-off | `signoff_slice_5` |
| core clock, top | 1.0 GHz | +5.2 ps setup at SS, sign-off (slices through their views); flat, both levels extracted: +3.1 ps at SS | `signoff_top_10`, `flat_timing_5` |
| hold, top | met | +5.6 ps at FF, sign-off; flat +0.4 ps at FF, +4.7 ps at TT, +7.2 ps at SS | `signoff_top_10`, `flat_timing_5` |
| sparse entries per cycle | at least 7 | 7.977 | bench `+test=workload`, sign-off bench |
| merge and drain elements per cycle | 16 each | 16.000 and 16.000 | bench `+test=workload` |
| RTL coverage | 90 % lines and branches | top 98.91 % / 98.72 %, slice 98.24 % / 97.83 % | `signoff run --only coverage` at the freeze |
| mutants caught | 85 % and 70 % | top 100 % / 85 %, slice 93.3 % / 85 % | `signoff run --only mutants` |
| slice size | about 25,000 cells | 32,526 synthesized cells, 4 SRAMs | `signoff_slice_5` |
| top size, own cells | about 17,000 cells | 35,671 logic cells, 38,589 standard cells (synthesis of e4f1ba0) | `signoff_top_10` |
| slice starting utilization | 52 % | 51.96 % | `placement_4_banks` |
| SLVT share | at most 28 % | slice 9.95 %, top 9.54 %, all levels 9.85 % | own check, `own_checks_top_5` |
| hold buffers | under 8 % of cell area | slice 1.13 %, top 5.68 %, all levels 2.42 % | own check, `own_checks_top_5` |
| slice routing | no violation | 0 router violations, 175,186 um, DRC and LVS pass | `route_slice_4`, `signoff_slice_5` |
| top routing | no violation | 0 router violations after 6 passes, 387,041 um; routing, DRC and LVS pass | `top_route_14`, `signoff_top_10` |
| slice power | with 3 mW per SRAM | 25.69 mW on the workload | `signoff_slice_5` |
| top power | reported | 118.00 mW, each slice at its own run's 25.69 mW | `signoff_top_10` |
| static IR drop, slice | 0.5 % | 0.24 % VDD, 0.47 % VSS | `signoff_slice_5` |
| static IR drop, top | 2.5 % | 1.62 % VDD, 1.76 % VSS (each bump fed over its pad); with the slice's, 1.86 % and 2.23 % of the 3 % | `signoff_top_10` |
| tap spread, SS | 15 ps | 0.6 ps, flat | `flat_timing_5` |
| skew through the hierarchy | 100 ps | 68.7 ps at SS, 68.8 ps TT, 69.7 ps FF | `flat_timing_5` |
| insertion delay through the hierarchy | 595 ps | 484.0 ps at SS, flat | `flat_timing_5` |
| port skew, clk | 50 ps (sign-off) | 42.0 ps at SS, 44.0 ps TT, 46.0 ps FF | `signoff_top_10` |
| clock-pin slew at TT | 60 ps (sign-off) | 32.9 ps, 9,785 pins | `signoff_top_10` |
| signal slew | 0.32 ns (sign-off) | 0 pins over, worst 0.298 ns at SS | `signoff_top_10` |
| top global route | no overflow | 0, and 0 after each repair round | `top_route_14` |

The top's sign-off (`signoff_top_10`) is **SIGNOFF PASS**, 29 checks. Flat timing of both
routed levels (`flat_timing_5`) reads what sign-off, which times the slices
through their views, does not: every flat setup and hold check passes at every corner and mode, and the skew through the hierarchy is 68.7 ps at SS. Every SRAM figure rests on the
kit's abstract, typical-only SRAM view and the 3 mW estimate of the
specification.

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
  (register leaves wider than 50 um split), hold repair with the kit's delay
  cells and then BUFx2, a second balancing of the tree on the global route's
  parasitics aimed 17.2 ps after the slices' mean (the shift that extraction
  brings), repair rounds on the global route with slews 15 % under the limit
  and nets split to 64 loads, detailed route with no violation, ECO
  (threshold swaps: setup at SS from -2.8 to +4.9 ps), late clock leaves to
  SLVT, GDS; `signoff run signoff/rdu_top.toml` is **SIGNOFF PASS**
  (29 checks, `signoff_top_10`)
- the top's signal slews: with BUFx2 as the only hold cell, 1,141 hold
  buffers crowded the spine's south end and the legaliser stretched repair
  nets to 220 um (16 slews up to 0.909 ns, `signoff_top_6`); the delay cells
  took the crowd away (`top_route_12`), and the 64-load limit mended the one
  96-load net left over the limit (`signoff_top_8`, `top_route_14`)
- the top's port skew: the one port register 51.2 ps after the mean
  (`signoff_top_8`) sat on a slow split leaf; its buffer and one more go to
  SLVT in the final stage (latest register 42.9 ps after the mean)
- the slice's timing views: written with the block's extracted parasitics
  (before, the timer had none: SS latency 168.5 ps against 205.1 ps), with
  the clock latency for port slews of 0 to 120 ps, which the top reads at
  its taps' slew; with that, the skew through the hierarchy is 72.7 ps at
  SS flat (R7 met, `flat_timing_3`), and 68.7 ps on the signed-off top
  (`flat_timing_5`)
- the M6 reservation over the slices: the view's closure over the pin column
  stops at each band (top floorplan check PASS)
- the top's access to the slice pins: the view opens M5 over each pin alone
  and gives its obstructions over the pin column the layer's minimum width as
  their design-rule width, so that the router keeps the minimum spacing from
  them (runs/top_route.rst)
- the top's rtl check: synthesis now maps the return FIFO word by word, so
  its flops keep the RTL's names (e4f1ba0)
- own checks, each seen to fail once on a bad input: slice final: scan shift of
  2 chains, hold buffers 1.13 %, SLVT 9.95 %; top final (`own_checks_top_5`,
  on `eco_top_5`): hold buffers 5.68 % (2.42 % all levels), SLVT 9.54 %
  (9.85 % all levels), top floorplan, four-state, clock slew (no clock-path
  slew limit in the constraints, nothing to measure); flat timing
  (`flat_timing_5`) PASS; scan shift through all 11 chains of the
  top's final netlist with the slices' final netlists: PASS on `eco_top_3`'s
  netlist (26,027 scan flops, 57 min in Icarus, `scan_shift_top_final_2`), in
  `make_signoff_a67ac3c`, and on the signed-off top's netlist (`eco_top_5`,
  `scan_shift_top_final_3`)
- R7, R8 and R12 (doc/design_review.rst)

Open (signoff/pending and runs/):
- the balance bias of 17.2 ps: extraction moved the difference between the
  top's and the slices' registers by 17.2, 18.0, 19.1 and 12.2 ps in four
  runs (`flat_timing_3`, `flat_timing_5`, `make_signoff_7cb6e77`,
  `make_signoff_31c16b4`); the balance can only add delay, and the top's
  registers came out 6.8, 5.5 and 13.7 ps after the slices' mean, flat
- the global route's parasitics misjudge the slews of wide nets: a 15 %
  margin did not catch the 96-load net, and the 64-load limit that mended
  it stands on that one case
- the port skew at FF is 46.0 ps against 50 ps (`signoff_top_10`), with the
  late leaves already at SLVT
- `make signoff` from a clean checkout: at 7cb6e77 it ran to its end in
  161 min 35 s at 10 threads (`make_signoff_7cb6e77`, runs/make_signoff.rst;
  the first run, at a67ac3c, took 311 min 46 s with every step in turn). The
  slice came out SIGNOFF PASS, flat timing and every own check passed, and the
  top routed with no violation and met timing, but its sign-off failed drc
  and lvs: the top's GDS was streamed with the slices empty, since its rule
  names the slice's GDS by what exists when make starts. From 31c16b4 the
  slice is finished by a make of its own first. The run of 31c16b4
  (`make_signoff_31c16b4`) streamed the slices into the top's GDS (drc and
  lvs pass), but the top's global placement differs from one run to the next
  at the same thread count, and on its placement the top's sign-off is
  SIGNOFF FAIL: setup -13.4 ps at SS (grad_valid port), 3 slews up to
  0.3246 ns, and its wire length off the record; flat timing FAIL (setup
  -4.1 ps at SS, hold -1.2 ps at FF); the ECO's hold buffers made
  it route the whole top again, which ended with 319 router violations.
  That run's top scan shift had not ended when this was
  written, so it has no wall time. The signed-off top is still the product
  of the stage targets run one by one (`top_route_14`)
- the repair rounds on the global route stop when the count of pins over
  the slew limit no longer falls, and `make_signoff_31c16b4` left 4 there, 3
  of them over the limit at sign-off
- the ECO stage's hold buffers (flow/common/eco.tcl) routed a database to
  its end once, in `make_signoff_31c16b4`: the router stopped on DRT-1231
  beside a new buffer, and the retry re-routed the whole top to 319
  violations on clock nets against the rails
- the slew stage (`make slew-top`, flow/rdu_top/slew.tcl) has not routed a
  database to its end (DRT-1231, `slew_top_1` to `slew_top_3`); it is not on
  the final stage's path and is no longer needed by the final top
- clock nets have double spacing at the default width, not the plan's double
  width and spacing (doc/spec.rst, Clocking)
- the requirements' 32 SRAMs: the sizing rule gives 16

CI on a clean clone of 52beb3f with an empty HOME: 10 passed, 0 failed,
21 min 12 s on four cores beside `make signoff` (later commits change the
Makefile's signoff recipe, records and the README only).

Signed off: the slice (`signoff_slice_5`, SIGNOFF PASS, 27 checks) and the
top (`signoff_top_10`, SIGNOFF PASS, 29 checks, on `top_route_14` and
`eco_top_5`, flow of d203784). The top's figures come from that commit's
flow; the records that report them come from the commits after it.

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
(`slew-top`, a stage after the ECO that is not on the final stage's path,
runs by itself).
`make signoff THREADS=<n>` chains them and runs both sign-offs and the
project's own checks (scripts/rules.mk): first the slice to its GDS, then the
slice's sign-off (`SIGNOFF_JOBS`, 4 by default) beside the top's flow, then
the top's sign-off beside the own checks, flat timing after it. About 2 h 40
min at 10 threads on 14 cores (`make_signoff_7cb6e77`). A sign-off verdict
other than pass stays in that level's report; a failing own check fails make. Each stage saves its database in build/ and reruns only
when the content of its inputs changes.

Sign-off is the `signoff` command alone. The project's own scripts cover what
it does not measure: flat timing across the levels, tap spread, skew and
insertion through the hierarchy, hold-buffer and SLVT shares, the top's
floorplan targets, a scan shift through every chain and a four-state
simulation after reset.
