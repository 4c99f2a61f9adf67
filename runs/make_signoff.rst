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
---------------------------------------------------------------------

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
and ``flat_timing_3``. The three measures lie within 1.9 ps of each other.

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

The run was still going when this record was written.
