Make signoff from a clean checkout
==================================

``make signoff THREADS=<n>`` rebuilds both levels from the RTL to GDS, runs
``signoff run`` on the slice and on the top, and then the project's own
checks. Each run here is on a fresh clone of the named commit, with a build
folder of its own, an empty HOME and a bare environment (``env -i`` with
PATH, FLOW_HOME and PYTHON_EXE), pinned to cores 0 to 13 of 15.

The first run (``make_signoff_a67ac3c``, 311 min 46 s at 8 threads) ran every
step one after another. It is recorded under *Top route* (the flow before the
delay-cell hold repair, 111 router violations on the top) and led to the TT
view being built and to the own checks running on past a failing one.

Two phases with parallel jobs (52beb3f)
---------------------------------------

From 52beb3f the recipe runs the slice's sign-off beside the top's flow, and
the top's sign-off beside the own checks, with flat timing after the top's
sign-off (it reads its extracted parasitics). In the a67ac3c run the slice's
sign-off and the own checks had taken about 90 minutes one after another.

``make_signoff_52beb3f`` was stopped in the top's route stage after 30
minutes: in one make, the slice's views had been written from the slice's
database after its tree (``5_cts.odb``, estimated parasitics). The top's
rules pick the views' source from the slice database that exists when make
starts, and in a clean checkout the final database does not exist yet.

``make_signoff_7cb6e77`` (views named from the slice's final database)
----------------------------------------------------------------------

10 threads, the slice's sign-off at 4 jobs. The whole run took
161 min 35 s (17:21 to 20:03), and make ended with status 0:
the top's verdict is kept in its report, and every own check passed.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - result
   * - slice: synthesis to GDS
     - 17:21
     - 17:51
     - route 0 violations; after the ECO SS setup +3.1 ps, FF hold +0.4 ps,
       as ``route_slice_4``
   * - slice sign-off (4 jobs, beside the top)
     - 17:51
     - 18:06
     - **SIGNOFF PASS**, 27 checks
   * - top: synthesis (beside the slice)
     - 17:21
     - 17:22
     -
   * - top: views, floorplan, grid, placement
     - 17:51
     - 17:57
     -
   * - top: clock trees
     - 17:57
     - 18:01
     - SS setup -7.6 ps, FF hold 0.0 ps; 1,656 hold cells, 2.48 % of cell area
   * - top: route stage
     - 18:01
     - 18:58
     - see below; global route and repairs to 18:17, detailed route
       38 min 17 s
   * - top: extraction, ECO, final, GDS
     - 18:58
     - 19:01
     - ECO: 159 threshold swaps, SS setup -31.1 to +9.6 ps, FF hold +1.3 ps;
       final: no leaf buffer swapped, latest register 43.8 ps after the mean
   * - top sign-off (10 jobs)
     - 19:01
     - 19:14
     - **SIGNOFF FAIL**, 27 passed; drc and lvs failed (below)
   * - own checks of the slice, four-state, the top's shares and floorplan
     - 19:01
     - 19:04
     - all PASS
   * - flat timing (after the top's sign-off)
     - 19:14
     - 19:21
     - PASS at every corner and mode
   * - scan shift of the top's final netlist (1 thread)
     - 19:01
     - 20:03
     - PASS, 11 chains, 26,027 scan flops

The route stage on the global route's parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - SS setup
     - FF hold
     - pins over the slew limit
   * - global route
     - -34.0 ps
     - -9.7 ps
     - 0
   * - after the first repair
     - -1.8 ps
     - +8.5 ps
     - 780
   * - after round 2
     - +3.9 ps
     - +11.3 ps
     - 0

The balance after global route found the top's registers 7.4 ps later than
its target (the slices' mean plus 17.2 ps), so no delay buffer went in. Hold
cells: 3,664 HB4xp67 and 35 buffers. The detailed router converged in 8
passes (19,368, 3,089, 2,456, 137, 5, 1, 1 and 0 violations), 38 min 17 s at
10 threads; 386,995 um of wire, 491,669 vias.

The top's sign-off passed every check but two. Its figures: setup +6.4 ps
at SS, hold +1.3 ps at FF; worst slew 0.300 ns at SS and 0.300 ns at FF, no
pin over 0.32 ns; port skew 43.3, 45.4 and 47.4 ps at SS, TT and FF against
50 ps; clock-pin slew 36.7 ps at TT; power 117.92 mW; ir 1.56 % on VDD and
1.77 % on VSS; routing, rtl, gatesim 22 of 22, clocks 16 of 16 pass.

drc and lvs failed on one item each::

   fail gds/cells: 1 cells differ between the GDS and the database: rdu_slice is not drawn as in its library

The stream log of the top reads ``stream: rdu_slice has no layout and stays
an empty cell``. The top's GDS rule names the slice's GDS by what exists when
make starts, like the views' source, and in one make it did not exist yet.
From 31c16b4 the recipe finishes the slice in a make of its own, and the
views' source and the slice's GDS are both named after it.

Flat timing (``make_signoff_7cb6e77``): setup +3.1 ps at SS, hold +4.9 ps
SS, +4.6 ps TT, +0.4 ps FF, shift hold +5.1 ps at FF; skew through the
hierarchy 70.9, 70.6 and 71.5 ps at SS, TT and FF; insertion 479.3 ps; tap
spread 3.3 ps. At SS the top's registers lie from 408.5 to 479.3 ps (mean
435.6) and the slices' from 415.9 to 452.0 ps (mean 430.1).

The balance bias, a second and third measure: on the global route the top's
registers' mean lay 24.6 ps after the slices' mean, and flat, extracted, 5.5
ps after it, so extraction moved the difference by 19.1 ps. On the signed-off
top the same figures are 24.8 ps (``top_route_14``) and 6.8 ps
(``flat_timing_5``), 18.0 ps. The bias of 17.2 ps came from ``top_route_10``
and ``flat_timing_3``. The three measures lie within 1.9 ps of each other; a fourth, in
``make_signoff_31c16b4``, is 12.2 ps.

Own checks: hold buffers 2.35 % over all levels, SLVT 9.78 % over all
levels, top floorplan (17 bands a slice, 765 top tracks, no shape in them),
four-state, and on the slice: scan shift of 2 chains, hold buffers 1.13 %,
SLVT 9.95 %; all PASS. Neither level's constraints set a clock-path slew
limit, so the clock-slew checks had nothing to measure.

``make_signoff_31c16b4``
------------------------

10 threads, as ``make_signoff_7cb6e77``. The slice's final database is the
same as in that run (its DEF is byte for byte the same), and so are the
slice's views and the top's synthesis. The top's global placement is not:
the residual of its first initial-placement iteration differs
(0.00054710 against 0.00043701), and from there the top differs, so the
top from ``make signoff`` is not the same from one run to the next at a
fixed thread count. The slice and the top's placement ran beside the
slice's sign-off in both runs.

The top in this run:

- clock trees: SS setup -1.3 ps, FF hold -1.9 ps; 2,172 hold cells, 3.23 %
  of cell area (1,656 and 2.48 % in ``make_signoff_7cb6e77``);
- balance after global route: the top's registers 8.6 ps after the target,
  no delay buffer;
- repairs on the global route: SS setup -56.7 ps with 15 pins over the slew
  limit, then -17.8 ps (719), +2.3 ps (4) and +3.2 ps (4) after rounds 2
  and 3; the rounds stopped on the count of slews that no longer fell;
- detailed route: 8 passes (20,309, 3,476, 2,799, 71, 4, 4, 12 and 0
  violations), 45 min 36 s at 10 threads; 434,508 um of wire, 525,705 vias,
  12 % more wire than in ``make_signoff_7cb6e77``;
- ECO on the extracted route: 149 and then 2 threshold swaps took SS setup to
  +2.1 ps, and FF hold stayed at -11.4 ps on one endpoint, so the ECO's hold
  repair put in one buffer and routed again. The router stopped on DRT-1231
  (``g_spine[0].u_beat_fifo.storage[2][70]`` SE pin without access point), and
  the retry, which strips that pin's net, ran the detailed router again with
  violations in the thousands, as in a full route: 20,262, 3,780, 2,641,
  396, and then 319 in each of the remaining passes to the last (43 min 58 s
  at 10 threads). The 319 left are metal spacing (313), two shorts and four
  end-of-line rules, 304 of them on M1 and M2, nearly all between clock nets
  (the return FIFO's gated tree, the top registers' tree, the delay
  buffers' nets of the balance, the beat FIFOs' gated trees) and the VDD and
  VSS rails. Two hold buffers went in; FF hold +2.6 ps without parasitics on
  the new nets.
- final stage, with the extracted route: SS setup -5.9 ps (TNS -28.3 ps),
  FF hold +2.4 ps; the top's GDS now holds the slices' layout (226 cells,
  against 183 with the slices empty).

This is the first database that the ECO's hold buffers routed to its end,
and the route did not close: re-routing one stripped net restarted the
detailed router on the whole top, and its clock nets did not converge
against the rails. In ``make_signoff_7cb6e77`` the ECO needed no hold buffer.

The top's sign-off (10 jobs, 22:14 to 22:34): **SIGNOFF FAIL**, 26 passed;
failed slack, electrical and record:

- slack: setup -13.4 ps at SS, from the grad_valid port to
  ``u_grad_stage.input_data[32]``, 21 of 20,037 endpoints, 135.3 ps in all;
  hold +2.4 ps at FF;
- electrical: 3 pins over the 0.32 ns slew limit at SS, worst 0.3246 ns
  (``_35490_/B``) and 0.3231 ns (``place3936/A``); the repair rounds on the
  global route had stopped with 4 pins over the limit;
- record: 434,470 um of wire against the 387,040 um recorded from
  ``signoff_top_10``.

Passed among others: routing (0 violations by its own count, while the
router's last report holds 319), drc (on 119 of 594 windows), lvs, the
slices' layout in the GDS, clocks (port skew 33.4 ps at FF, clock-pin slew
44.9 ps at TT), power 118.1 mW, ir 1.57 % on VDD and 1.74 % on VSS, gatesim
22 of 22, rtl, mutants.

The slice's sign-off in this run: **SIGNOFF PASS**, 27 checks. Flat timing
(22:34 to 22:41): **FAIL**, setup -4.1 ps at SS (TNS -15.9 ps), hold -1.2 ps
at FF and -0.9 ps at FF in shift mode; skew through the hierarchy 62.3 ps at
SS; top registers' mean 440.7 ps, slices' 427.0 ps at SS. On the global
route that difference was 25.9 ps, so extraction moved it by 12.2 ps, a
fourth measure of the balance bias, 5 to 7 ps under the other three. The
top's scan shift was still running when this record was written, so this
run has no wall time here; the own checks done by then (slice: scan
shift, hold buffers, SLVT; top: hold buffers, SLVT, floorplan, four-state)
are listed in runs/runs.csv under this run.

So ``make signoff`` builds both levels to GDS and signs them off from a
clean checkout in one command, and in 7cb6e77 it did so with every check of
both levels passing but the one that the empty slices failed. It does not yet
give a signed-off top each time: the top's placement differs from run to run,
and on this run's placement the ECO's hold buffers and the repair rounds'
stop on a steady slew count left setup, slews and the ECO route open.

``make_signoff_269aa53`` (a reproducible top placement)
-------------------------------------------------------

The cause of the top's changing placement was in its floorplan, not in the
placer: the floorplan places the link control registers under the link pins
in the order of ``lsort`` over a list of database handles, which sorts them
by address, and addresses differ from run to run. Between
``make_signoff_7cb6e77`` and ``make_signoff_31c16b4`` the power-grid
databases differed in 17 such registers, and the global placement started
from different fixed cells. From 269aa53 the registers go in name order.

Proof of the fix: the top's floorplan, grid and placement were run a second
time, at 3 threads, from this run's synthesis and slice views; the placed
DEF is byte for byte the same as this run's at 10 threads (first
initial-placement residual 0.00078344 in both). The slice's final DEF is
again byte for byte that of ``make_signoff_7cb6e77``.

10 threads, the slice's sign-off at 4 jobs, from 23:07:24. Beside it ran the
second placement above (3 threads, cores 12 to 14, 23:45 to 23:51) and, from
23:52, a route of another tree at 4 threads on cores 11 to 14, so the top's
detailed route took longer than in ``make_signoff_7cb6e77``.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - result
   * - slice: synthesis to GDS
     - 23:07
     - 23:39
     - as ``route_slice_4`` (DEF byte for byte)
   * - slice sign-off (4 jobs, beside the top)
     - 23:39
     - 23:56
     - **SIGNOFF PASS**, 27 checks
   * - top: synthesis, views, floorplan, grid, placement
     - 23:39
     - 23:48
     - placement: SS setup -1.2 ps, FF hold +24.5 ps (estimated)
   * - top: clock trees
     - 23:48
     - 23:52
     - SS setup -2.4 ps, FF hold -2.8 ps; 1,844 hold cells, 2.74 % of cell
       area
   * - top: route stage
     - 23:52
     - 01:12
     - global route and repairs to 00:15, detailed route 7 passes to 0
       violations in 53 min 26 s (below)
   * - top: extraction, ECO, final, GDS
     - 01:12
     - 01:16
     - ECO: 266 threshold swaps, SS setup -21.9 to +2.3 ps, FF hold +0.1 ps,
       no hold buffer; final: no leaf buffer swapped, latest register 44.8 ps
       after the mean
   * - top sign-off (10 jobs)
     - 01:16
     - 01:41
     - **SIGNOFF PASS**, 29 checks
   * - own checks of the slice, four-state, the top's shares and floorplan
     - 01:16
     - 01:21
     - all PASS
   * - flat timing (after the top's sign-off)
     - 01:41
     - 01:51
     - PASS at every corner and mode
   * - scan shift of the top's final netlist (1 thread)
     - 01:16
     - 02:28
     - PASS, 11 chains, 26,027 scan flops

The whole run took 201 min 17 s (23:07:24 to 02:28:42) and make ended with
status 0. The two other runs beside it lengthened the top's detailed route
(53 min 26 s against 38 min 17 s in ``make_signoff_7cb6e77``) and the top's
scan shift (72 against 62 min), which sets the run's end.

The route stage on the global route's parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - SS setup
     - FF hold
     - pins over the slew limit
   * - global route
     - -57.3 ps
     - -9.4 ps
     - 0
   * - after the first repair
     - -20.4 ps
     - +10.2 ps
     - 751
   * - after round 2
     - -1.1 ps
     - +9.9 ps
     - 0
   * - after round 3
     - -6.7 ps
     - +11.0 ps
     - 0

The rounds stopped after round 3, which lost setup; its state went on to the
detailed route. The balance after global route found the top's registers'
mean 10.9 ps after the slices' mean, 6.3 ps short of its target (the
slices' mean plus 17.2 ps), within the balance's threshold of half a delay
buffer's step, so no delay buffer went in. Hold cells: 3,663 HB4xp67 and 64
buffers. The detailed router converged in 7 passes (19,411, 3,294, 2,711,
97, 15, 15 and 0 violations), 53 min 26 s at 10 threads beside the other
route; 388,627 um of wire, 493,785 vias.

The top's sign-off: **SIGNOFF PASS**, 29 checks. Setup +6.4 ps at SS
(``u_link_stage.input_data[124]`` to a beat FIFO), hold +0.1 ps at FF
(+14.8 ps SS, +10.6 ps TT); worst slew 0.2954 ns at SS and 0.3158 ns at FF
(``out_data[61]`` SE pin), no pin over 0.32 ns; port skew 44.8, 43.6 and
43.2 ps at SS, TT and FF against 50 ps; clock-pin slew 35.7 ps at TT;
power 118.04 mW; ir 1.63 % on VDD and 1.66 % on VSS; routing, drc (on 119
of 594 windows), lvs, rtl, gatesim 22 of 22, mutants, clocks 16 of 16, and
record pass; the record compares with ``signoff_top_10``'s figures, each
within its tolerance (wire 388,627 um against 387,040 um, within 7,740 um;
hold 0.1 ps against 5.6 ps, within 20 ps).

Flat timing (``make_signoff_269aa53``): PASS. Setup +3.1 ps at SS, hold
+13.0 ps SS, +4.6 ps TT, +0.1 ps FF; shift hold +4.3 ps at FF; skew through
the hierarchy 82.4, 76.7 and 73.4 ps at SS, TT and FF; insertion 488.9 ps
at SS; tap spread 3.8 ps. At SS the top's registers lie from 406.6 to
488.9 ps (mean 444.1) and the slices' from 433.1 to 470.0 ps (mean 447.3).

The balance bias, a fifth measure: on the global route the top's registers'
mean lay 10.9 ps after the slices' mean, and flat, extracted, 3.2 ps before
it, so extraction moved the difference by 14.1 ps (17.2, 18.0, 19.1 and
12.2 ps before).

Own checks: hold buffers 5.45 % of the top's own cell area, 2.36 % over all
levels; SLVT 9.40 % of the top's cells, 9.81 % over all levels; top
floorplan (17 bands a slice, 765 top tracks, no shape in them); four-state
(8 signals, none unknown after reset); slice: scan shift of 2 chains, hold
buffers 1.13 %, SLVT 9.95 %; clock slew: neither level's constraints set a
clock-path slew limit, so nothing was measured. All PASS.

So ``make signoff`` from a clean checkout of 269aa53 builds both levels to
GDS and signs both off, SIGNOFF PASS at each level, with flat timing and every
own check passing; and since the top's placement no longer changes from run
to run, the same commit gives the same top.

``make_signoff_06164a8`` (the same flow on another machine)
-----------------------------------------------------------

06164a8 carries the flow of 269aa53; the commits between them change records
and the README only. This run repeats ``make_signoff_269aa53`` from a clean
clone on a machine that had replaced the earlier one (a new build folder, no
database of an earlier run), at the same thread count. 10 threads, the
slice's sign-off at 4 jobs, from 03:12:03. For its first 26 minutes the run
was pinned to cores 0 to 9 while the CI ran on cores 10 to 14; from then on
it had cores 0 to 13 to itself.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - result
   * - slice: synthesis to GDS
     - 03:12
     - 03:56
     - route 0 violations, 175,186 um
   * - slice sign-off (4 jobs, beside the top)
     - 03:56
     - 04:16
     - **SIGNOFF PASS**, 27 checks
   * - top: synthesis, views, floorplan, grid, placement
     - 03:56
     - 04:08
     - first initial-placement residual 0.00078344, as in
       ``make_signoff_269aa53``
   * - top: clock trees
     - 04:08
     - 04:14
     - 1,844 hold cells, 2.74 % of cell area, as in
       ``make_signoff_269aa53``
   * - top: route stage
     - 04:14
     - 06:03
     - global route and repairs to 04:48 (rounds -57.3, -20.4, -1.1,
       -6.7 ps at SS), detailed route 7 passes to 0 violations (19,411,
       3,294, 2,711, 97, 15, 15, 0) in 70 min 40 s, 388,627 um
   * - top: extraction, ECO, final, GDS
     - 06:03
     - 06:08
     - ECO: 266 threshold swaps (260 and 6 in two rounds), SS setup -21.9 to
       +2.3 ps, FF hold +0.1 ps, no hold buffer
   * - top sign-off (10 jobs)
     - 06:08
     - 06:38
     - **SIGNOFF PASS**, 29 checks
   * - own checks of the slice, four-state, the top's shares and floorplan
     - 06:08
     - 06:16
     - all PASS
   * - flat timing (after the top's sign-off)
     - 06:38
     - 06:52
     - PASS at every corner and mode
   * - scan shift of the top's final netlist (1 thread)
     - 06:08
     - 08:06
     - PASS, 11 chains, 26,027 scan flops (118 min in Icarus, against 72 in
       ``make_signoff_269aa53``)

The whole run took 293 min 53 s (03:12:03 to 08:05:56) and make ended with status
0. The top's detailed route took 70 min 40 s against 53 min 26 s in
``make_signoff_269aa53``, at the same thread count and with no other run
beside it: this machine is slower, and the top's scan shift, which sets the run's end,
took 118 against 72 minutes. The results are the same.

Every figure that both runs report is the same: slice sign-off (setup
+3.1 ps at SS, hold +0.4 ps at FF, wire 175,190 um, power 25.686 mW); the
repair rounds on the top's global route; the detailed router's violation
counts pass by pass and its wire length; the ECO's swaps and slack; the top's
sign-off (setup +6.4 ps at SS, hold +0.1 ps at FF, wire 388,630 um, power
118.04 mW, 40,681 timed endpoints); flat timing (setup +3.1 ps SS; hold
+13.0, +4.6 and +0.1 ps at SS, TT and FF; shift hold +4.3 ps at FF; skew
82.4, 76.7 and 73.4 ps; insertion 488.9 ps; tap spread 3.8 ps); hold
buffers 5.45 % of the top and 2.36 % of all levels; SLVT 9.40 % and 9.81 %;
top floorplan, four-state and the slice's scan shift PASS. The databases of
the two runs were not compared byte for byte: the earlier machine's build
folder is gone.

So one commit gives the same signed-off design on two machines at 10
threads, and the figures in the README stand for 06164a8 as for 269aa53.

The new closure flow on the tree of ``make_signoff_06164a8`` (``trial_46a4589``)
--------------------------------------------------------------------------------

Commit 46a4589 changes the top from its global route on: the global route
stage estimates with the project's layer values and balances with no bias,
keeps the best repair round and hands it to a detailed route of its own; the
ECO routes only the nets that its hold buffers cut; the GDS takes the slice's
layout as a block; the hand-off views are built before each level's
sign-off. The stages before the top's global route are the same as in
06164a8, so this run started from a copy of the build folder of
``make_signoff_06164a8`` and ran ``make signoff THREADS=10`` from there
(cores 4 to 14, empty HOME, bare environment), with the flat timing script of
4e8cdd9 and the ECO script of the merged incremental route. The top's
sign-off also wrote runs/signoff.csv (``--record``). It is not a clean
checkout: the slice, the views and the top up to its clock trees were taken
as built.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - result
   * - slice ECO, final, GDS, views
     - 10:38
     - 10:39
     - ECO unchanged (no hold buffer); the slice's GDS streamed again
   * - slice sign-off (4 jobs, beside the top)
     - 10:39
     - 11:01
     - **SIGNOFF PASS**, 29 checks (goals and rebuilt now among them)
   * - top: global route, balance, repair rounds
     - 10:39
     - 11:10
     - balance offset 4.4 ps at SS, no delay buffer; rounds -39.7,
       -5.1 (520 pins over the slew limit), +13.6 ps at SS, round 2 kept
   * - top: detailed route (new session)
     - 11:10
     - 12:21
     - 6 passes to 0 violations (19,322, 3,500, 2,389, 122, 7, 0) in
       65 min 58 s, 387,206 um, 491,756 vias
   * - top: extraction, ECO, final, GDS, views
     - 12:21
     - 12:28
     - ECO: SS setup -39.8 ps extracted, 920 threshold swaps to -12.2 ps;
       FF hold +1.1 ps, no hold buffer
   * - own checks and the hand-off check
     - 12:28
     - 12:33
     - all PASS; the top's scan shift in Verilator took 5 minutes
   * - top sign-off (10 jobs, ``--record``)
     - 12:28
     - 12:51
     - **SIGNOFF FAIL**, 28 passed, failed only rebuilt: the committed top
       SDC views held the mean clock arrival of 06164a8's tree
   * - flat timing
     - 12:51
     - 13:02
     - **FAIL**: hold -1.2 ps at FF on ``grad_data[246]``, everything else
       PASS

The run took 144 min 11 s and make ended with status 2 on flat timing.

Sign-off of the top: setup +2.6 ps at SS, hold +0.4 ps at FF (+9.2 ps TT,
+15.5 ps SS), port skew 44.8 ps, clock-pin slew 34.6 ps, power 118.08 mW,
ir 1.66 %, wire 387,207 um, DRC and LVS pass on the GDS that takes the
slice's layout as a block, die area 59,003 um2 within its goal of
59,004 um2. With the views of this run committed, ``signoff run --only
rebuilt`` passes 7 of 7.

The shift that extraction brings to the balance is now under a picosecond:
the global route put the top's registers 4.4 ps before the slices' mean at
SS and 2.3 ps after it at FF; flat, once both levels are extracted, they lie
3.8 ps before at SS (444.9 against 448.7 ps) and 2.9 ps after at FF (274.1
against 271.2 ps). ``make parasitics-top`` on this run's routed top gives
-0.7 ps at SS and -0.5 ps at FF as the route stage measures it, against
-16.0 and -9.4 ps with the platform's values on the same database
(*Top parasitics*).

The hold miss is an input port path: flat, the gradient input's delay counts
from the mean arrival over all 25,863 registers of both levels, and the
path reads -1.2 ps; the ECO, timing the slices through their views, read
+1.1 ps at FF and added no buffer. Sign-off read +0.4 ps. The ECO's hold
target for the top is now 5 ps (fe0d0ee), which the incremental route of
its buffers allows.

The estimate is optimistic for setup: the best round read +13.6 ps at SS
and the routed top -39.8 ps, 214 endpoints below zero, on long M5 and M7
buses whose extracted capacitance per um is above the fitted mean (*Top
parasitics*). With the platform's values the same routed top reads -31.3 ps
on the global route. The ECO's swaps closed it for sign-off.

A second run of the same tree with the top's ECO aiming hold at 5 ps
(``trial_fe0d0ee``, 53 min 45 s from the ECO on) added 3 hold buffers: the
scratch router took 6 nets to 0 violations in three passes (6, 2, 0) in 93 s,
and no held net was touched. The slice stayed **SIGNOFF PASS** (29 checks)
and the top's sign-off is now **SIGNOFF PASS**, 29 checks, rebuilt 7 of 7:
setup +2.6 ps at SS, hold +0.4 ps at FF (+11.8 ps TT, +15.5 ps SS), port skew
44.8 ps, clock-pin slew 34.6 ps, power 118.08 mW, ir 1.66 %, wire
387,213 um, and the top's sign-off wrote runs/signoff.csv. Own checks and the
hand-off check pass (hold buffers 5.40 % of the top, 2.34 % of all levels;
SLVT 9.65 % and 9.88 %).

Flat timing still fails hold at FF, now by 2.1 ps on the same gradient
input (``grad_data[246]``, TNS -2.4 ps, one more endpoint at -0.2 ps on
``grad_valid``). None of the three buffers went on that path: the ECO, which
times the slices through their views, read it above its 5 ps target. Flat,
the input delay counts from a mean arrival of 253.8 ps at FF, while the
top's registers average 274.1 ps there, so the ECO and flat timing do not
agree on where the budget starts. The constraints take the budget's
reference from sign-off's helper (``at_mean_arrival``), which picks the
register nearest the mean arrival of all registers it sees and leaves hard
macros out when it runs in OpenROAD. In the ECO and in the top's sign-off
the slices are macros, so the reference is one of the top's registers; in
flat timing, in plain OpenSTA, the 16,255 slice registers join the mean and
another register becomes the reference, whose early arrival at FF is
253.8 ps. Which reference the flat check should take, or how far the ECO
must aim above it, is the next thing to settle; make ended with status 2.

Flat timing's reference for the top's port budgets (85c89c6)
-------------------------------------------------------------

The top's sign-off reads the slices by their timing views, so the helper
that resolves the budgets' reference sees only the top's registers,
and the delivered SDC writes that mean arrival as a number for each corner.
The interface section of the integration notes states the budgets against
the mean arrival at the engine's port registers, which are the top's. Flat
timing counted the slices' registers into the mean as well and so checked
the top's ports against a reference that neither sign-off nor the delivered
constraints use. It now hides the slices' registers from the helper while
the constraints are read, and a verdict for each mode, corner and clock
fails when the reference register lies in a slice or when the mean counted
both levels (``CHECK_REFERENCE=all``).

Both readings were run on the layouts and extracted parasitics of
``trial_fe0d0ee``, three sessions at a time:

.. list-table::
   :header-rows: 1

   * - run
     - reference at FF
     - hold FF
     - setup SS
     - verdict
   * - ``flat_ref_all``
     - ``u_slice1/bank[1].u_pipe.u_adder_lane1.exponent_q[3]``
     - -2.1 ps (TNS -2.4 ps)
     - +2.6 ps
     - FAIL: hold at FF, and the 12 reference verdicts
   * - ``flat_ref_top``
     - ``ent_data[462]``, as in the top's sign-off
     - +0.4 ps
     - +2.6 ps
     - PASS, 43 items

Flat hold at FF now equals the top's sign-off figure on the same path
(``grad_data[246]`` into ``u_grad_stage.input_data[246]``, +0.4 ps). Hold
at TT reads +4.6 ps flat against +11.8 ps in the top's sign-off, on a path
inside a slice (``u_slice2``, bank 2, queue to pipeline) that the top's
sign-off does not time. Setup at TT moved from 105.0 to 100.7 ps and at FF from 154.9 to
153.7 ps. The shift mode gives the same figures.

The ECO's reference register (e2f300b)
--------------------------------------

The top's ECO read the hold of ``grad_data[246]`` above its 5 ps target in
``trial_fe0d0ee``, where sign-off read +0.4 ps. Three sessions on that run's
routed top (``6_route.odb`` and ``6_route.spef``) load the ECO's libraries
and the slices' views, read the constraints and the parasitics, and report
the path at FF (runs ``eco_ref_1`` to ``eco_ref_3``, scripts/eco_reference.tcl
with FLOW_BLOCK=rdu_top and FLOW_BUILD at the run's top folder, one thread):

.. list-table::
   :header-rows: 1

   * - run
     - corners loaded
     - order
     - reference register
     - its early arrival at FF
     - hold of ``grad_data[246]``
   * - ``eco_ref_1``
     - SS and FF, as the ECO
     - constraints, then parasitics, as the ECO
     - ``beat_data[153]``
     - 273.3 ps
     - +17.4 ps
   * - ``eco_ref_2``
     - FF
     - constraints, then parasitics
     - ``beat_data[153]``
     - 273.3 ps
     - +17.4 ps
   * - ``eco_ref_3``
     - SS and FF
     - parasitics, then constraints
     - ``beat_data[87]``
     - 257.5 ps
     - +1.6 ps

The corners loaded make no difference. The order does: read before the
parasitics, the constraints pick the register nearest the mean of arrivals
without wire load, which is 15.8 ps late at FF once the parasitics are in,
and every input's hold reads that much high. The stage now reads the
parasitics first. The slice's ECO gives the same ``6_eco.odb`` with the
change (a session on ``trial_fe0d0ee``'s routed slice, one thread). The
remaining 1.2 ps against sign-off's +0.4 ps is the route's extraction
against sign-off's own. The release (``release_1_0``, 85c89c6) was built
before this change.

``release_1_1``: the ECO with that order (c6fcaa5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release THREADS=10`` on a clean clone of c6fcaa5, which holds
e2f300b, took 117 min 22 s and ended with status 2. Up to the top's routed
database everything is as in release 1.0. The top's ECO then read setup at
SS from -39.8 ps and made two swap rounds of 661 and 15 cells (920 in the
release), reaching +2.6 ps in its own report. Its hold rounds put 4 buffers
in and left 8 endpoints above zero but under the 5 ps target (3.5 ps at FF
in its report). The slice stayed **SIGNOFF PASS** (29 checks). The top read
**SIGNOFF FAIL** on slack alone:

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_1_0`` (85c89c6)
     - ``release_1_1`` (c6fcaa5)
   * - ECO threshold swaps, hold buffers
     - 920, 3
     - 676, 4
   * - top setup at SS, sign-off
     - +2.6 ps
     - -2.0 ps, 7 endpoints, TNS -7.9 ps
   * - top hold at FF, TT, SS, sign-off
     - +0.4, +11.8, +15.5 ps
     - +2.4, +11.8, +15.5 ps
   * - flat timing
     - PASS
     - FAIL on setup at SS (-2.0 ps), hold +0.4 ps at FF
   * - power, wire
     - 118.08 mW, 387,213 um
     - 118.06 mW, 387,213 um

Every failing endpoint is in ``u_drain_unit.u_output_stage.skid_data``,
reached from ``out_ready`` through a 64-load fanout buffer. The input's
budget of 550 ps counts from the reference register, which at SS sign-off
takes as ``u_drain_unit.u_return_fifo.storage[11][158]`` (478.2 ps late
arrival). With the reference picked without parasitics, the release's ECO
had read these paths more pessimistically and swapped 244 more cells, which
left them met. With the right reference, the ECO's 2 ps setup margin does
not cover the difference between its view (the route's extraction, the
slices through their views) and sign-off's. The change was taken back
(2dd9c60), so main builds release 1.0 again. The order stays wrong in the
released flow and is listed as open.
