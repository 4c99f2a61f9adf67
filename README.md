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
run `trial_46a4589`, no router violation) with the four slices left blank,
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
slice of `route_slice_4`, flow of f0f066f, RTL of 2c50b29; `make signoff`
rebuilds that slice byte for byte). The top's figures, flat timing and the
own checks are from `make_signoff_269aa53`: `make signoff` on a clean clone
of 269aa53, which rebuilt both levels from the RTL and signed both off
(runs/make_signoff.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, slice | 1.0 GHz, setup met | +3.1 ps setup, sign-off | `signoff_slice_5` |
| hold at FF, slice | met | +0.4 ps, sign-off | `signoff_slice_5` |
| core clock, top | 1.0 GHz | +6.4 ps setup at SS, sign-off (slices through their views); flat, both levels extracted: +3.1 ps at SS | `make_signoff_269aa53` |
| hold, top | met | +0.1 ps at FF, +10.6 ps TT, +14.8 ps SS, sign-off; flat +0.1 ps at FF, +4.6 ps at TT, +13.0 ps at SS | `make_signoff_269aa53` |
| sparse entries per cycle | at least 7 | 7.977 | bench `+test=workload`, sign-off bench |
| merge and drain elements per cycle | 16 each | 16.000 and 16.000 | bench `+test=workload` |
| RTL coverage | 90 % lines and branches | top 98.91 % / 98.72 %, slice 98.24 % / 97.83 % | `signoff run --only coverage` at the freeze |
| mutants caught | 85 % and 70 % | top 100 % / 85 %, slice 93.3 % / 85 % | `signoff run --only mutants` |
| slice size | about 25,000 cells | 32,526 synthesized cells, 4 SRAMs | `signoff_slice_5` |
| top size, own cells | about 17,000 cells | 35,671 logic cells, 38,589 standard cells (synthesis of e4f1ba0) | `make_signoff_269aa53` |
| slice starting utilization | 52 % | 51.96 % | `placement_4_banks` |
| SLVT share | at most 28 % | slice 9.95 %, top 9.40 %, all levels 9.81 % | own check, `make_signoff_269aa53` |
| hold buffers | under 8 % of cell area | slice 1.13 %, top 5.45 %, all levels 2.36 % | own check, `make_signoff_269aa53` |
| slice routing | no violation | 0 router violations, 175,186 um, DRC and LVS pass | `route_slice_4`, `signoff_slice_5` |
| top routing | no violation | 0 router violations after 7 passes, 388,627 um; routing, DRC and LVS pass | `make_signoff_269aa53` |
| slice power | with 3 mW per SRAM | 25.69 mW on the workload | `signoff_slice_5` |
| top power | reported | 118.04 mW, each slice at its own run's 25.69 mW | `make_signoff_269aa53` |
| static IR drop, slice | 0.5 % | 0.24 % VDD, 0.47 % VSS | `signoff_slice_5` |
| static IR drop, top | 2.5 % | 1.63 % VDD, 1.66 % VSS (each bump fed over its pad); with the slice's, 1.87 % and 2.13 % of the 3 % | `make_signoff_269aa53` |
| tap spread, SS | 15 ps | 3.8 ps, flat | `make_signoff_269aa53` |
| skew through the hierarchy | 100 ps | 82.4 ps at SS, 76.7 ps TT, 73.4 ps FF | `make_signoff_269aa53` |
| insertion delay through the hierarchy | 595 ps | 488.9 ps at SS, flat | `make_signoff_269aa53` |
| port skew, clk | 50 ps (sign-off) | 44.8 ps at SS, 43.6 ps TT, 43.2 ps FF | `make_signoff_269aa53` |
| clock-pin slew at TT | 60 ps (sign-off) | 35.7 ps, 9,785 pins | `make_signoff_269aa53` |
| signal slew | 0.32 ns (sign-off) | 0 pins over, worst 0.2954 ns at SS, 0.3158 ns at FF | `make_signoff_269aa53` |
| top global route | no overflow | 0, and 0 after each repair round | `make_signoff_269aa53` |

The top's sign-off in `make_signoff_269aa53` is **SIGNOFF PASS**, 29 checks,
as was `signoff_top_10` on the top that the stage targets built one by one
(flow of d203784). Flat timing of both routed levels reads what sign-off,
which times the slices through their views, does not: every flat setup and
hold check passes at every corner and mode, and the skew through the
hierarchy is 82.4 ps at SS. Every SRAM figure rests on the
kit's abstract, typical-only SRAM view and the 3 mW estimate of the
specification.

## Status

Closed (signed off with the flow of 06164a8):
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
  (29 checks, `signoff_top_10` on the stage targets run one by one, and
  `make_signoff_269aa53` and `make_signoff_06164a8` from a clean checkout)
- `make signoff` from a clean checkout (`make_signoff_269aa53`, 201 min 17 s
  at 10 threads): both levels rebuilt from the RTL to GDS and **SIGNOFF
  PASS**, flat timing and every own check PASS. The top's placement is now
  the same from run to run: the floorplan placed the link control registers
  in the order of their database handles, which is the order of their
  addresses (fixed in 269aa53); a second placement at another thread count
  gave a byte-for-byte identical DEF
- the same flow again from a clean clone of 06164a8 on another machine
  (`make_signoff_06164a8`, 293 min 53 s at 10 threads): every figure that the two
  runs report is the same, the slice's and the top's sign-off, the router's
  violations pass by pass, the ECO, flat timing and the own checks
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
- own checks, each seen to fail once on a bad input, all PASS in
  `make_signoff_269aa53`: slice final: scan shift of 2 chains, hold buffers
  1.13 %, SLVT 9.95 %; top final: hold buffers 5.45 % (2.36 % all levels),
  SLVT 9.40 % (9.81 % all levels), top floorplan, four-state, clock slew (no
  clock-path slew limit in the constraints, nothing to measure); flat timing;
  scan shift through all 11 chains of the top's final netlist with the
  slices' final netlists (26,027 scan flops; also on `eco_top_3`'s and
  `eco_top_5`'s netlists, `scan_shift_top_final_2` and `_3`)
- R7, R8 and R12 (doc/design_review.rst)

Closed since the last signed-off flow (06164a8), each shown on its own run
but not yet in a clean `make signoff` of the current flow:
- outline goals: the locked limits hold the outlines at the freeze as goals,
  and both levels lie within them (slice 10,343 um2, top 59,003 um2 against
  59,004 um2; `trial_46a4589`)
- the balance bias: the global route now estimates with the project's layer
  values (flow/rdu_top/layer_rc_*.tcl, generated by scripts/layer_rc.py from
  an extracted top), clock nets at their own capacitance, and the balance
  aims at the slices' mean with no bias; extraction then moved the balance
  by -0.7 ps at SS and -0.5 ps at FF, against -16.0 and -9.4 ps with the
  platform's values on the same routes (`parasitics_top_2`), and by 12.2 to
  19.1 ps in five earlier runs
- the repair rounds: each round's database is saved and the best one goes to
  the detailed router (in `make_signoff_269aa53` the last round took SS
  setup from -1.1 to -6.7 ps and was kept); the detailed route now runs in a
  session of its own from 6_groute.odb
- the ECO stage's hold buffers re-routed the whole top (`make_signoff_31c16b4`,
  319 violations left): a router that reads the routed database in a session
  of its own takes every net, reads 406 violations in the unchanged top and
  stops on DRT-1231 (`eco_route_session_1`). The cut nets are now routed alone
  in a scratch session with every other net's wires held; at a 5 ps hold
  target, 14 buffers routed to 0 violations, one of them moved by 0.4 um off
  a held wire, with every other net's routed paths and every cell's place
  unchanged (`eco_hold_trial_4`)
- the slew stage is removed; the specification's pin edges agree with the
  floorplan; R18 is settled
- the top's GDS no longer holds every kit cell's shapes twice (the slice's
  GDS is copied in as a block; XOR with the old GDS empty)
- the scan shift check simulates in Verilator (5 min on the top against
  118 min in Icarus) and fails on a scan flop that no traced chain reaches
- flat timing reads the sequential libraries without the clock gates'
  enable condition, so the registers behind the gates are timed in the
  shift mode too, and fails on an unconstrained endpoint
- hand-off views of both levels (`make handoff`, `make handoff-check`,
  committed LEF and SDC in views/ compared by sign-off's rebuilt check)

Open (signoff/pending and runs/):
- the current flow has not been signed off from a clean checkout, and
  `make release` has not run. From the tree of `make_signoff_06164a8`,
  `trial_46a4589` ended with the top SIGNOFF FAIL on the committed SDC views
  alone (since updated), and `trial_fe0d0ee`, with the ECO aiming hold at
  5 ps, gives both levels **SIGNOFF PASS** (slice 29 checks, top 29 checks)
  and every own check PASS but flat timing: hold at FF fails by 2.1 ps on
  `grad_data[246]` (TNS -2.4 ps). Flat, that input's delay counts from a
  mean arrival of 253.8 ps at FF, where the top's registers average
  274.1 ps, so the ECO, which times the slices through their views, read
  the path above its target and left it
- hold margin at FF: the signed-off top of `make_signoff_269aa53` has
  +0.1 ps, and `trial_fe0d0ee` +0.4 ps at sign-off and -2.1 ps flat
- the estimate is optimistic for setup on long M5 and M7 buses, whose
  extracted capacitance per um lies above the fitted mean: the best repair
  round read +13.6 ps at SS and the routed top -39.8 ps, 214 endpoints below
  zero (the platform's values read -31.3 ps); the ECO's threshold swaps
  closed it for sign-off (+2.6 ps)
- the project's layer values were fitted on the top of
  `make_signoff_06164a8` and checked on one other routed top
- the ECO's hold-buffer route has not been through sign-off, and each
  router session sweeps the whole die (307 s for 28 nets); whether new
  wires keep the clock nets' double spacing from a held clock net was not
  checked
- the top's Liberty model reads port slacks up to 39.8 ps better than its
  netlist (no derates in its constraints, one clock-to-output arc), so port
  timing must be signed off on the netlist (`handoff_1`); the top's LEF has
  not been placed in a chip
- the global route's parasitics misjudge the slews of wide nets: a 15 %
  margin did not catch the 96-load net, and the 64-load limit that mended
  it stands on that one case
- the port skew is 44.8 ps at SS against 50 ps (`make_signoff_269aa53` and
  `trial_46a4589`), with the late leaves already at SLVT
- clock nets have double spacing at the default width, not the plan's double
  width and spacing (doc/spec.rst, Clocking)
- the requirements' 32 SRAMs: the sizing rule gives 16

CI (`make test` through .ci/run) on a clean clone of b240511 with an empty
HOME and a bare environment: 10 passed, 0 failed, 26 min 16 s on four cores
beside `trial_fe0d0ee`; the later commits change records and the README only.

Signed off: both levels by `make signoff` on a clean clone of 269aa53
(`make_signoff_269aa53`): the slice SIGNOFF PASS, 27 checks (byte for byte
the slice of `signoff_slice_5`), and the top SIGNOFF PASS, 29 checks; and
again, with every figure the same, on a clean clone of 06164a8 (the same
flow) on another machine (`make_signoff_06164a8`). The
figures come from that flow; the records that report them come from
the commits after it. Before it, the top was signed off on the stage targets
run one by one (`signoff_top_10`, flow of d203784). The flow on main since
then (the closure and hand-off changes listed above) is not signed off: its
runs `trial_46a4589` and `trial_fe0d0ee` started from the tree of
`make_signoff_06164a8`; the second gives SIGNOFF PASS at both levels and
fails flat hold at FF by 2.1 ps (runs/make_signoff.rst).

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
the top's sign-off beside the own checks, flat timing after it. About 2 h 40
min at 10 threads on 14 cores with the machine to itself
(`make_signoff_7cb6e77`), 3 h 21 min beside two other runs
(`make_signoff_269aa53`), 4 h 54 min on a slower machine
(`make_signoff_06164a8`, its top's detailed route 70 min 40 s against
53 min 26 s). A sign-off verdict
other than pass stays in that level's report; a failing own check fails make.
The top scan shift of those runs took 72 to 118 min in Icarus and now takes
about 5 min in Verilator. Each stage saves its database in build/ and reruns
only when the content of its inputs changes, and a copy of a build folder
under another `BUILD` keeps its stamps.

`make release THREADS=<n>` is `make signoff` with both sign-offs under
`--release` (nothing may be open), the hand-off views and their check among
the own checks, and it fails unless both levels read SIGNOFF PASS.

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
