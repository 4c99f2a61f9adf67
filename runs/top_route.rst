Top route, first trial
======================

The clock-tree database of *Top clock tree* (second run) was taken to global
route on M2 to M7 with 25 % of every layer's resources held back. The run
took 17 minutes. Over the slices, the slice abstract leaves only M7 and the
upper 2.88 um of each 8.64 um M6 band open, so the top's wires there are
confined to those by the obstructions themselves. The stage writes
``6_groute.odb`` and its guides after a global route without overflow, before
the detailed router starts.

Global route
------------

The router did not converge. It ran its 50 extra iterations to remove
overflow several times, dropping the double width and spacing of one more
clock net before each new round, and stopped with 47 overflows after 292
extra iterations::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_tap_north
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_tap_south
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_4_0_0_clock_top_regs
   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              396599        113132           28.53%             3 /  0 / 15
   M3              557433        272606           48.90%             0 /  1 /  1
   M4              423865         70347           16.60%             4 /  0 / 17
   M5              405510        177636           43.81%             1 /  0 /  1
   M6              378590         15026            3.97%             1 /  0 /  4
   M7              572887         61273           10.70%             0 /  1 /  9
   Total          2734884        710020           25.96%             9 /  2 / 47
   [ERROR GRT-0116] Global routing finished with congestion.

The stage stopped there, so no database of the global route was written. Of
the 27 congested cells in ``reports/route_congestion.rpt``, 24 lie in the
south-west corner, between x = 65.0 and 74.7 um and below y = 14.3 um. The
local gradient pins reach west to x = 61.164 um along the south edge, under
``u_slice0``, and their wires turn east into the spine through the 8.64 um
south margin, where every horizontal track is taken (capacity 18, demand 22
in the worst cell). ``grad_data[178]`` also runs horizontally at y = 9.1 um,
over the slice's edge, where the slice leaves no horizontal track. The other
three cells sit on the spine's west edge at the slice ports (y = 89.5, 235.4
and 296.4 um).

The fix belongs to the pin placement: the local gradient pins should stay
within the spine's width on the south edge, or the south margin should carry
no cells under the pin band, so that the gradient wires do not have to cross
the margin sideways.

Open points
-----------

The router reports ``Found 0 clock nets``, because the route session reads no
constraints, so the clock nets are routed as signals on M2 to M7 instead of
on the clock layers M4 to M7. The route stage should read the constraints
and set the clock propagated before global route.

The router's own fallback removes the double width and spacing from the clock
nets, the H-tree's tap nets first. A routed tree without them does not meet
the plan, so the congestion at the south-west corner must be relieved
instead, and the clock nets' rule checked after routing.

Detailed route, fill, the final database, the GDS and the picture of the
routed top were not reached. The make rules for them (``route-top``,
``final-top``) are written but have not yet run to the end.

Second floorplan: south margin of two bands (8576f82 to 87d29eb)
----------------------------------------------------------------

Global route of the top's clock-tree database (``top_cts_7``) with the clock
nets reached no overflow after its extra iterations (GRT-0273 dropped the
spacing rule of ``clock_tap_north`` and ``clock_tap_south`` on the way). The
detailed router then stopped in pin access (``top_route_2``)::

   [ERROR DRT-0073] No access point for u_slice0/clk (rdu_slice).
   [ERROR DRT-0073] No access point for u_slice1/clk (rdu_slice).

Moving the M8 pairs off the lower slices' clock pins (87d29eb) did not change
it. ``pin_access`` alone on the global-route database, each in a session of its
own, gave the same two errors with:

- the lower slices moved to the upper places and the upper ones down: the
  errors follow ``u_slice0`` and ``u_slice1``, not the place;
- the two lower clock pins moved to a new net, and with both clock pins
  disconnected altogether;
- no non-default rule on any net, and the tap nets made signal nets;
- ``-min_access_points 1`` and ``-via_in_pin_bottom_layer M4
  -via_in_pin_top_layer M5``;
- the slice view's M4 obstructions between the edge pins removed from the
  master in memory (272 rectangles);
- the master's clk terminal, which the database holds as a clock terminal
  although the view says ``USE SIGNAL``, set to a signal terminal.

The clk pin is not the only pin on a row boundary of the spine (30 pins
are), and its size, track and spacing to the view's obstructions equal those
of the other pins.

The error names the first instance of each orientation class of the slice, so
the clock pin of the slice view has no access point in any copy; every other
edge pin of the same view, with the same size and spacing to the view's M4
obstructions, has one. ``detailed_route -no_pin_access`` stops on guides that
miss pins (DRT-0218). The cause is not found; the top has no detailed route,
no GDS and no sign-off of its layout in this pass.

Cause of the missing access point (this pass)
---------------------------------------------

A test design of two slice instances alone (the slice view, the kit's
technology and cell views, the platform's tracks, one net on each of three
pins, ``pin_access``) gives the same error in ten seconds, so neither the top's
nets, its power grid nor its placement take part. In that test:

- with the view's pins in their written order, the error names ``clk``;
  with the ``clk`` pin moved to the end of the view, it names
  ``drn_data[0]``, and with ``rst_n`` moved first, it names ``rst_n``: the
  error follows the first signal pin of the view, whatever its place;
- exchanging the shapes of ``clk`` and ``drn_data[0]`` in the database leaves
  the error on ``clk``;
- without the view's obstructions, or with only those on M4, every pin has an
  access point; with those on M4 and M5 the error returns. The view covered
  M5 over the whole block, so no pin could be reached from above, and the
  router then finds a side access for every edge pin but the first.

So the router's pin access fails on the first edge pin when the layer above
the pins is closed. Opening M5 over the 0.24 um pin column (the view's M5
obstruction starting at x = 0.24 um) gives every pin an access point in the
test design and on the top's global-route database.

The opening must be true of the slice: the routed slice of ``eco_slice_1``
has M5 wires inside the column (47 segments and vias at x = 0.156 um). The
slice floorplan now puts a routing obstruction on M5 over the column, the
abstract opens M5 there only if that obstruction is present, and the top can
reach each edge pin from above as well as from the side.

A detailed route of the top's global-route database of ``top_route_3`` with
such a view (the old routed slice, so not a result that stands) passed pin
access and started its iterations; it served only to see the router run past
pin access on the top.

Detailed route on the new slice view (``top_route_4``)
------------------------------------------------------

With the slice of ``final_slice_4`` (M5 open over its pin column) the top was
built again from its floorplan (``top_place_10``, ``top_cts_8``). Global route
had no overflow, pin access passed, and the detailed router ran at 10
threads:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
   * - 1
     - 21,424
   * - 2 to 4
     - 4,399, 3,757, 916
   * - 5 to 16
     - 750, 710, 680, 644, 636, 627, 581, 564, ... 523, 522
   * - 17
     - 841

After pass 12 the 564 violations were 261 shorts and 83 spacing violations
on M6, 135 spacing violations on M4 and 70 shorts on M5; after pass 17, 344
spacing violations on M4, 202 shorts and 117 spacing violations on M6 and
56 shorts on M5. The count fell by a few tens a pass and rose again, so the
run was stopped after 1 h 20 min, without a database. The router writes the
location of its violations only at its end, and a second run meant to write
them after each pass had not finished its first pass when it was stopped, so
where these violations lie is not known from this run.

The route stage now stops the router after eight passes and keeps the route
with its violations (``route_passes`` and ``route_keep_violations`` in the
top's setup), so that the top reaches its GDS and sign-off in this pass and
sign-off's routing and drc checks report each violation.

Eight passes kept (``top_route_5``)
-----------------------------------

The same build with the router stopped after eight passes (2dd3bc4) repeated
the counts of ``top_route_4`` pass for pass and ended with 636 violations in
its report: 365 shorts, 242 spacing violations, 16 end-of-line spacing, 12
end-of-line keep-out and one cut spacing. Every one of them lies at a slice's
pin edge, within 1.5 um of x = 74.5 um (the west slices' pin column, 74.496 to
74.736 um) or x = 105.0 um (the east slices', 104.976 to 105.216 um):

- M6, 294 shorts and 123 spacing violations: the entry and drain data nets
  (``ent_data``, ``g_spine[*].u_station.drn_data``) on M6 inside the pin
  column, against the slices' M6 supply straps (``VDD``, ``VSS``), which run
  to the slice's edge;
- M4, 118 spacing violations, most against the slice's own M4 obstructions
  beside the pin lanes;
- M5, 66 shorts between data nets inside the pin column.

So the data nets use the opened M5 column as a vertical channel along the
slice edge and climb to M6 there, where the slice's straps lie. The view
should open M5 only over each pin and a little around it, not over the whole
column, so that the top can drop onto a pin from above but cannot run along
the column; the slice keeps its whole column free, so a smaller opening stays
true of it. That change needs the top to be placed and routed again, and it
is open.

Per-pin M5 windows, balance and repair at global route (``top_route_6``)
------------------------------------------------------------------------

The next build (commits eb4cf8e, e4f1ba0 and 1a69a28, 10 threads) changed
three things ahead of the detailed router:

- the slice view opens M5 over each pin alone, three M5 tracks either side of
  the pin's centre (0.288 um), and closes the column between pins; with one
  track either side the two-instance test design had no access point for the
  first pin again;
- the top's netlist keeps the RTL's names for the return FIFO's flops (the
  rtl check of ``signoff_top_3``);
- after global route, the top's registers are balanced again against their
  target (root-to-tap arrival plus the slice's mean latency) on the global
  route's parasitics, and repair_design, setup repair (10 ps margin) and hold
  repair (5 ps) run there, with the repaired placement routed again in full.

After its tree (``top_cts_9``, estimated parasitics) the top read -17.9 ps of
setup at SS and -0.4 ps of hold at FF, with 4.57 % of hold buffers. On the
global route's parasitics its registers came 52.1 ps after their target at
SS; four delay buffers ahead of the branches (24.2 ps a step) left 2.9 ps, and
the register window through the hierarchy (slice view's earliest and latest)
went from 85.5 to 45.0 ps at SS and from 71.6 to 46.0 ps at FF. The repair
took setup at SS from -44.1 ps (TNS -4,619 ps) to -5.1 ps (TNS -23 ps) and
hold at FF from -9.2 to -3.0 ps, with 556 cells added and no overflow.

The detailed router did not converge: 22,018 violations after pass 1, then
5,327, 4,483, 1,834, 1,649, and from 1,609 down to 1,471 over passes 6 to 17.
Its report holds 1,471 violations, all within 1.5 um of the slices' pin edges
(x 74.6 and 105.1 um):

- M4, 1,174 spacing violations, each between a wire on a pin lane and the
  view's obstructions either side of the lane, over the pin's whole length.
  M4 needs 0.072 um from metal 0.025 um wide or more, and the router took each
  obstruction at its drawn size, so no wire on a lane one track wide could
  keep it. The obstructions there stand for the slice's own wires, which are
  all of minimum width;
- M5, 138 shorts and 36 spacing violations with the obstructions between the
  windows, where the router still ran along the column;
- M6, 57 shorts and 44 spacing violations between data wires that end in the
  pin column and the slice's straps, which reach its edge.

The run's wire length was 391,756 um with 502,768 vias. Its database,
extracted in a session of its own and timed at SS and FF with the flow's
constraints (not sign-off), read setup -22.7 ps at SS (TNS -573 ps; worst
path from ``u_link_stage.skid_count[1]`` to ``beat_data[105]``, with 74 ps of
the top tree's own skew against it, 31 ps of it given back by reconvergence)
and hold -5.3 ps at FF. Its registers stood 11.4 ps before their target at SS,
and the register window through the hierarchy was 39.4 ps at SS and 45.5 ps
at FF.

The view now gives the obstructions over the pin column the layer's minimum
width as their design-rule width (M4 and M5), and closes M6 over the column
(219a4fe); the hold margin at global route is 12 ps.

Design-rule widths over the pin column (``top_route_7``, stopped)
-----------------------------------------------------------------

With the view of 219a4fe and a hold margin of 12 ps at global route, the tree
(``top_cts_10``) read -0.8 ps of setup at SS and -0.6 ps of hold at FF on
estimated parasitics, with 4.32 % of hold buffers. On the global route's
parasitics the top's registers again came late, by 50.6 ps; four buffers ahead
of the branches (25.0 ps a step) left 1.3 ps, and the window through the
hierarchy went from 92.8 to 55.8 ps at SS and from 71.4 to 47.5 ps at FF.

The repair met setup on the global route (from -24.5 ps) and inserted 253
hold buffers, but legalising its cells moved others by up to 38 um, and with
the placement routed again in full, setup at SS read -121.1 ps (TNS -780 ps):
``u_link_stage.input_data[48]`` to ``u_round_ctrl.entries_counted[0]`` ended
in a wire of 173 ps with a slew of 517 ps, and two more paths of that counter
missed by 55.5 and 36.8 ps. Hold read +11.7 ps at SS and +5.2 ps at FF.

The detailed router's first pass ended with 20,573 violations (22,018 in
``top_route_6``). The run was stopped during its second pass, since its
placement carried the three paths above; the route stage now routes the
repaired placement incrementally and runs a second round of slews and setup
on those routes (42dea1a).

A second repair round, routed clean (``top_route_8``)
-----------------------------------------------------

The same database after the tree (``top_cts_10``), with the repaired
placement routed incrementally and a second round of repair_design and setup
repair on those routes (42dea1a, 10 threads). The balance repeated that of
``top_route_7``. On the global route's parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold at SS
     - hold at FF
   * - global route
     - -24.5 ps (TNS -1,832 ps)
     - -12.5 ps
     - -15.8 ps
   * - after the repair
     - -14.5 ps (TNS -15 ps)
     - +12.3 ps
     - +11.2 ps
   * - after the second round
     - +9.1 ps
     - +12.3 ps
     - +9.9 ps

with no overflow in the database's gcells after either round. The detailed
router converged in nine passes: 20,305 violations after the first, then
3,885, 3,192, 243, 58, 20, 19, 19 and 0, in 52 min 45 s at 10 threads (peak
20 GB). Wire length 396,514 um, 511,592 vias. So the design-rule width over
the pin column and the closed M6 there removed the violations that had kept
the top's route from converging since ``top_route_4``.

Views with parasitics and wide leaves split (``top_route_9``, stopped)
----------------------------------------------------------------------

Three changes reran the top from its floorplan (587bf07). The slice's views
are written with the block's parasitics, which extraction alone had left
out of the timer, and give the clock latency for clock-port slews of 0 to
120 ps (``abstract_7``: SS 205.1 to 230.0 ps, where the old view said
168.5 ps). The view's M6 closure over the pin column stops at each band.
The tree builder's register leaves wider than 50 um of sink half-perimeter
are split (21 splits, the widest 122.5 um before).

After the tree (``top_cts_11``, estimated parasitics) the target read at the
taps' slew of 38.1 ps was 456.0 ps at SS; the window through the hierarchy
was 63.9 ps at SS and 65.7 ps at FF. On the global route's parasitics the
top came 24.9 ps late, and two buffers ahead of the branches left 2.6 ps.

The repair met setup on the global route, but legalising its 349 hold
buffers moved cells by up to 39 um, and setup at SS read -294.0 ps; the
second round brought it to -71.9 ps, with moves up to 73 um. Three paths
kept a wire of about 250 ps each. In 10 um bins the spine's south end held
cells over 92 % of the area, among them 1,319 hold buffers. The detailed
route was stopped during its third pass (a8803e7 adds rounds).

Repair rounds (``top_route_10``)
--------------------------------

The same database after the tree, with rounds of slews and setup (and hold
where a corner missed it) until SS setup stopped gaining, four at most
(a8803e7). On the global route's parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold at FF
   * - global route
     - -40.6 ps (TNS -5,007 ps)
     - -16.9 ps
   * - after the repair
     - -294.0 ps (TNS -2,153 ps)
     - +11.0 ps
   * - after round 2
     - -243.6 ps
     - +11.8 ps
   * - after round 3
     - -54.8 ps
     - +11.4 ps
   * - after round 4
     - -10.2 ps (TNS -26 ps)
     - +11.4 ps

Each legalisation moved some cell by about 73 um. The detailed router
converged in 13 passes (16,033 violations after the first, then 4,319,
3,270, 502, 183, 93, 83, 62, 62, 4, 4, 1 and 0), in 69 min 47 s at 10
threads; 408,802 um of wire and 519,020 vias. The ECO's threshold swaps
(``eco_top_3``) took SS setup from -49.3 to +2.6 ps on the extracted
database; FF hold +1.1 ps, no hold buffer added.

Sign-off (``signoff_top_6``) found the cause of the long wires: 16 pins
with slews of 0.35 to 0.91 ns against 0.32 ns, each the input of a repair
buffer, on nets of about 220 um between one buffer at the channel's spine
end (x = 76 um, y = 165 um) and the next beyond the west slice's south-west
corner (x = 2 to 5 um, y = 15 um). A net from the spine to a cell in the
south margin under the west slice has its Steiner tree over that slice; the
repair put its buffers there and the legaliser took each to the nearest
free site, on one side of the slice or the other, so the chains zigzagged
across it. The route stage now moves every cell that a repair put down over
a slice to the slice's spine-facing edge before legalising, and the rounds
go on while a slew is over its limit.

Repair cells moved off the slices (``top_route_11``, stopped, reverted)
----------------------------------------------------------------------

A trial of that fix (1cbb8fd, reverted): the cells that a repair put down
over a slice, 1 to 15 a round, went to the slice's spine-facing edge before
legalising, and the rounds went on while a slew was over its limit. On the
global route's parasitics SS setup went -294.0, -387.5, -209.1 and
-441.0 ps (FF -70.3 ps), with 46, 39, 16 and 17 slews over the limit, and
each legalisation still moved some cell by about 73 um. So the long nets
come from the legaliser's moves at the crowded south end of the spine, not
from where the repair puts its buffers; the run was stopped at the start of
detailed route, and the route stage of a8803e7 is kept.

The 16 slews are mended instead on the routed database, in a stage of their
own after the ECO (flow/rdu_top/slew.tcl, ``make slew-top``): each net over
the limit gets a buffer halfway along a path that keeps to the spine, placed
with every other cell locked, and the router runs on the cut nets alone.

The slew stage has not yet routed a database to its end. On eco_top_3's
database it placed its buffers with moves of at most 4.6 um, and the
detailed router, run on the cut nets, went from 1,261 violations after its
first pass to 472 after its second, then stopped in its third on a pin with
no access point (DRT-1231, ``u_grad_stage.skid_data[167]`` SI), both
without (``slew_top_1``) and with (``slew_top_2``) the route stage's layer
settings for the incremental global route. The retry, which strips that
pin's net and runs the router again, could not find the instance at first,
since the router writes its name with escaped brackets (fixed in 5973c9b).
Until the stage routes a database to its end, the final stage reads the ECO's
database, and the 16 slews stay open on the pending list.

A third run (``slew_top_3``, 5973c9b) stopped at the same pin; the retry
stripped that pin's net and ran the router again, but its passes then read
16,942 and 4,667 violations, as in a full route, and the run was stopped
during its third pass at the end of the session.

Delay cells for hold, and a balance bias (``top_cts_12``, ``top_route_12``)
--------------------------------------------------------------------------

The crowd at the spine's south end was hold buffers: 6,317 BUFx2 in the
design after ``top_route_10``, 1,141 of them within 10 um of the south edge
between x = 50 and 120 um, 476 chains on the ``grad_data`` inputs alone,
whose 256 pins lie within 13 um of that edge. Each input needs some 35 ps of
hold delay at FF against a minimum input delay of zero from the mean clock
arrival, and a BUFx2 gives about 12 ps there. The flow's dont-use list
excluded the kit's delay cells HB1xp67 to HB4xp67 with every other
0.67-drive cell, so the repair had nothing coarser.

Flow of 2bc2e96 (flow/rdu_top/hold.tcl): the hold repairs of the tree and
route stages allow the delay cells for the repair alone, then repair again
with BUFx2 wherever hold at a corner is still under the margin. A first
trial with HB4xp67 alone left FF hold at -4.3 ps on the ``grad_valid``
paths after the tree, where setup left no room for a 35 ps step (stopped);
the BUFx2 pass closed it to -0.4 ps with three cells (``top_cts_12``). Hold
cells fell from 3.58 % to 2.77 % of cell area after the tree.

The balance after global route now aims the top's registers 17.2 ps after
the slices' mean, the amount by which extraction moved the difference in
``top_route_10`` (``flat_timing_3``): the top's registers came out 7.6 ps
from that target, within the threshold, so no delay buffer went in.

.. list-table:: ``top_route_12`` on the global route's parasitics
   :header-rows: 1

   * - step
     - SS setup
     - FF hold
     - pins over the slew limit
   * - global route
     - -40.4 ps (TNS -1,751 ps)
     - -12.6 ps
     - 0
   * - after the first repair
     - +2.0 ps
     - +11.3 ps
     - 0

One round sufficed, against four in ``top_route_10`` (-294.0 ps after its
first). The design holds 3,840 HB4xp67 and 14 BUFx2 hold cells. The detailed
router converged in 6 passes (13,458, 2,795, 2,419, 115, 16 and 0
violations), 64 min 12 s at 7 threads beside another 8-thread route;
385,880 um of wire (``top_route_10``: 408,802 um) and 491,865 vias. The
ECO's threshold swaps (361 cells, one round) took SS setup from -43.0 to
+5.3 ps on the extracted database; SS hold +6.7 ps, FF hold +3.1 ps, no hold
buffer added. The routed picture no longer shows the long nets across the
west slice.

``signoff_top_8`` on that database left one net over the slew limit: a
placement-buffer net of 96 loads (``place4533``), 0.327 ns at SS and
0.342 ns at FF against 0.32 ns, which the global route's parasitics had
under the limit. It also found one port register 51.2 ps after the mean
arrival at SS against 50 ps (runs/top_signoff.rst).

Slew margin and a 64-load limit (``top_route_13``, ``top_route_14``)
-------------------------------------------------------------------

A slew margin of 15 % on the route stage's repairs (5b7fb70) changed
nothing: the repair came out cell for cell as in ``top_route_12``, so the
estimate misjudges that net by more than the margin, and the run
(``top_route_13``) was stopped at the start of detailed route. Extracted,
the nets with the highest slews but for two-pin wires were the widest: 96
loads at 0.327 ns, then 101 and 81 loads at 0.272 and 0.269 ns at SS; 131
signal nets had more than 64 loads. So the repairs now split every signal
net to at most 64 loads (d203784).

.. list-table:: ``top_route_14`` on the global route's parasitics
   :header-rows: 1

   * - step
     - SS setup
     - FF hold
     - pins over the slew limit
   * - global route
     - -40.4 ps (TNS -1,751 ps)
     - -12.6 ps
     - 0
   * - after the first repair (50 buffers in 43 nets over 64 loads)
     - -3.0 ps
     - +10.6 ps
     - 948
   * - after round 2
     - +2.8 ps
     - +11.5 ps
     - 0

The 948 pins after the first repair followed its legalisation; the slews
now keep the rounds going, and the second round mended them all. The
detailed router converged in 6 passes (13,764, 2,937, 2,233, 115, 13 and 0
violations), 59 min 44 s at 7 threads; 387,041 um of wire, 493,893 vias.
The ECO swapped 26 cells (SS setup -2.8 to +4.9 ps, FF hold +5.6 ps), and the
final stage moved two late leaf buffers to SLVT (``clock_split_12`` and
``clock_split_21``): the latest register went from 51.1 to 42.9 ps after the
mean arrival at SS, with setup and hold unchanged (``eco_top_5``).

``make signoff`` on a clean clone of a67ac3c, the flow before the delay-cell
hold repair, routed the top at 8 threads to 111 violations after 16 passes,
with the repair rounds at -360.8, -330.5, -147.6 and -323.0 ps at SS
(``make_signoff_a67ac3c``): at another thread count the crowded south end
gave a worse route than ``top_route_10``.
