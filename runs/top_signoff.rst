Top: sign-off runs without a routed top
=======================================

``signoff run signoff/rdu_top.toml`` (``signoff_top_1``, 8d662b6, 5 min 32 s
on 8 threads): **SIGNOFF FAIL**. Passed: lock, size, design, bench (15 of 15),
coverage, mutants (100 % and 85 %), goals (sparse 7.977, merge 16, drain 16).
Every check that reads the routed database errs on the missing file::

   error run: files.odb: there is no file build/rdu_top/6_final.odb

since the top's detailed route stops in pin access (*Top route, first trial*).
gatesim also fails on the synthesized top with the slices as RTL::

   fail synth/test=workload: fails from seed1, seed2, seed3: %Error: rdu_slice.sv:215:
        Assertion failed in rdu_tb.dut.u_u_slice0.unnamedblk3: drain words of one beat left the banks apart

The slice RTL's assertions fire before any reset when registers start at
random values, as the top RTL's did in the slice's first run. The guard of
5ac5e28 is not applied to the slice RTL here: it changes the slice's
synthesized netlist, which the routed slice was built from.

``signoff run signoff/rdu_top.toml --early build/rdu_top/5_cts.odb``
(``signoff_top_early_cts``): PARTIAL, lock, placement, constrained,
exceptions and sdc pass (19, 3 and 21 items), so the top's constraints are
complete and consistent on the database after its tree.

Top: sign-off of the routed top (``signoff_top_3``)
---------------------------------------------------

``signoff run signoff/rdu_top.toml --record`` on the routed top of this pass
(``top_route_5`` with its 636 kept router violations, ECO ``eco_top_1``, GDS
restreamed with absolute LEF paths at 9b4c2e8) took 18 min 45 s at ``-j 10``:
**SIGNOFF FAIL**, 23 passed, 6 failed.

Passed, among others: gatesim (22 of 22, with the slice RTL's guard of
2c50b29), equiv, crossings, clocks, constrained, sdc, exceptions, placement,
grid, macros, parasitics, corners, power (117.99 mW, each slice counted with
the 25.69 mW of its own run), ir (1.44 % VDD, 1.77 % VSS with each bump fed
over its pad), levels (the slice's own run passes), bench, coverage,
mutants, goals, structure (with the unread APB bits under ``[[allow]]``).

Failed, each on signoff/pending with its figure:

.. list-table::
   :header-rows: 1

   * - check
     - worst items
   * - slack
     - setup -94.3 ps at SS, 530 of 20,037 endpoints (``u_link_stage.skid_read``
       through its fanout tree to the beat FIFOs, 68 ps of clock skew against
       it); hold -10.1 ps at FF (232 endpoints, ``grad_data`` inputs to
       ``u_grad_stage.input_data``) and -0.5 ps at TT (one scan path)
   * - electrical
     - 98 pins over the 320 ps slew limit at SS (553 ps at the return FIFO),
       86 at TT, 101 at FF
   * - routing
     - 636 violations, 355 of them shorts, all at the slices' pin edges
   * - lvs
     - 54 shorts from those, VDD to VSS through the two tap nets among them
   * - drc
     - 294 M6 bends, 36 M6 spacing, one V5 spacing, at the pin edges (119 of
       594 windows)
   * - rtl
     - 768 of 8,387 registers' next states differ from the RTL, all in the
       drain's output stage (``out_data``, ``u_output_stage.skid_data``); not
       yet traced, while equiv and gatesim pass

The earlier run of the same database (``signoff_top_2``) was stopped after
nine minutes: lvs found the mirrored slices 70.4 um off their places in the
GDS, since the stream did not find the slice view by its relative path and
made an empty cell of it; structure failed on the 26 unread APB bits. Both
were fixed at 9b4c2e8.

Flat timing of both routed levels (``flat_timing_1``, make flat-timing on the
parasitics that sign-off extracted at each level) agrees: setup -94.3 ps at
SS, hold -9.3 ps at FF and -0.5 ps at TT in func, -3.1 ps at FF in shift;
skew through the hierarchy 104.4 ps at SS (over 100 ps), 76.7 ps at TT and
70.4 ps at FF; insertion 494.5 ps at SS; tap spread 4.2 ps at SS.

Routed clean (``signoff_top_4`` and ``signoff_top_5``)
-------------------------------------------------------

``signoff run signoff/rdu_top.toml --record`` on the GDS of ``eco_top_2``
(route ``top_route_8``, flow of 42dea1a; 18 min at -j 10) passed slack
(setup +1.9 ps at SS, hold +2.5 ps, slices through their views), electrical,
routing, lvs, drc and rtl: those six reported failure only because their
pending rows no longer covered a failure, and the rows were removed. The rtl
check proved all but 64 of 30,588 compare points, which rest on 20,000 random
cycles (the spine's beat FIFOs), now that the return FIFO's flops keep the
RTL's names. Two checks failed:

- clocks: the clock-pin slew at TT is 91.4 ps against 60 ps at 10 of 9,785
  register clock pins, all on ``clkbuf_leaf_89`` of the return FIFO's gated
  tree, a BUFx16f whose 30 flip-flops the tree builder clustered over 99 um
  of the spine's height (y 11.6 to 111.0 um) in ``top_cts_10``;
- levels: the slice's GDS had been streamed again after ``signoff_slice_4``
  (same database, a new file), so no run of the slice had judged it, and
  sign-off then counted no power for the slices: 15.28 mW, and ir 1.19 % on
  VDD and 1.17 % on VSS. ``signoff_slice_5`` judged the slice again.

The same database run again after the slice's new run and with the six rows
removed (``signoff_top_5``, 17 min at -j 12) is SIGNOFF OPEN: 28 checks pass
and clocks is open on its pending row (``rdu_top:clocks``). Slack: setup
+1.9 ps at SS, hold +2.5 ps; power 118.03 mW with each slice at its own run's
25.69 mW; ir 1.54 % on VDD and 1.73 % on VSS, each bump fed over its pad, so
with the slice's 0.24 % and 0.47 % the drops sum to 1.78 % and 2.20 % of the
3 % (R8).

Flat timing of both routed levels (``flat_timing_2``, on the parasitics of
``signoff_top_4`` and ``signoff_slice_4``) disagrees with the views: setup
-40.7 ps at SS (TNS -4.31 ns); hold -2.5 ps at SS, -11.2 ps at TT and
-11.4 ps at FF, -4.3 ps at FF in shift mode; skew through the hierarchy
115.9 ps at SS, 88.0 ps at TT, 71.2 ps at FF; insertion 519.4 ps; tap spread
5.8 ps. Flat, the slices' flip-flops sit 213 ps after their tap at SS on
average (480.5 to 519.4 ps against taps at 279.7 to 285.5 ps), while the
slice's view, to which the top's tree is balanced, gives a mean of 168.5 ps;
so the top's flip-flops (403.5 to 453.0 ps) come about 67 ps before the
slices' and the paths between them lose that. The view's latency should be
measured with the tap's own slew, or the balance should take the flat
latency.

The cause of that gap lay in the view itself: extraction in the view's
session had left the timer without parasitics, so the view and its latency
were those of bare pins. With the parasitics read back and the latency given
for a range of clock-port slews (``abstract_7``: 205.1 to 230.0 ps at SS),
the top was built again from its floorplan (``top_cts_11``,
``top_route_10``, ``eco_top_3``).

``signoff_top_6`` (16 min at -j 12) on that database is SIGNOFF FAIL, 27
checks passed:

- clocks failed only because its pending row no longer covered a failure:
  the clock-pin slew at TT is 33.2 ps on 9,785 pins, with the wide leaves
  split; the port skew at FF is 49.3 ps against 50 ps;
- electrical: 16 pins over the 0.32 ns slew limit at every corner and mode,
  worst 0.909 ns at ``_52683_/A1``, each the input of a repair buffer on a
  net of about 220 um across the west slice (runs/top_route.rst).

Slack: setup +4.3 ps at SS, hold +1.1 ps at FF; power 118.27 mW; ir 1.66 %
on VDD and 1.77 % on VSS, so with the slice's the drops sum to 1.90 % and
2.24 % of the 3 % (R8).

The same database with the clocks row removed and a row for electrical
(``signoff_top_7``, 21 min at -j 5 beside the slew stage) is SIGNOFF OPEN:
28 checks pass and electrical is open on its pending row. runs/signoff.csv
was written by it.

Flat timing of both routed levels (``flat_timing_3``, on the parasitics of
``signoff_top_6`` and ``signoff_slice_5``): skew through the hierarchy
72.7 ps at SS, 72.3 ps at TT and 73.1 ps at FF; insertion 486.9 ps; tap
spread 4.8 ps; every hold check passes (FF +0.4 ps, TT +4.8 ps, SS
+12.9 ps, shift FF +5.1 ps), and setup passes but at SS, -4.9 ps on 9
endpoints from the ``grad_valid`` input port. The port's input delay is
set against the mean arrival of the registers, which flat takes the
slices' in (mean 460.6 ps) while the top's own come at 440.8 ps. Balanced
on the global route's parasitics, the top's registers came out 33.6 ps
faster once extracted and the taps 12.9 ps faster.

Delay-cell hold repair and balance bias (``signoff_top_8``, ``flat_timing_4``)
-----------------------------------------------------------------------------

On ``top_route_12`` and ``eco_top_4`` (runs/top_route.rst), ``signoff_top_8``
(-j 6 beside a route) is SIGNOFF FAIL, 27 checks passed:

- electrical is open on its pending row: the 220 um nets are gone, but one
  placement-buffer net of 96 loads (``place4533``) reads 0.327 ns at SS and
  0.342 ns at FF against 0.32 ns on 17 to 25 of its pins; on the global
  route's parasitics it had been under the limit. A threshold swap of its
  driver took it only from 0.342 to 0.340 ns, since its wire sets the slew;
- clocks failed on one port register, ``u_drain_unit.u_return_fifo.storage[0][89]``,
  51.2 ps after the mean arrival at SS against 50 ps, at the end of a split
  register leaf whose buffer took 97.4 ps. The SLVT copy of that buffer
  takes the register 10.1 ps earlier with setup and hold unchanged.

Slack: setup +6.9 ps at SS, hold +3.1 ps at FF; power 118.00 mW; ir 1.63 %
on VDD and 1.76 % on VSS. Routing, drc, lvs, rtl and gatesim (22 of 22)
pass.

Flat timing of both routed levels (``flat_timing_4``, on the parasitics of
``signoff_top_8`` and ``signoff_slice_5``) passes every check: setup +3.1 ps
at SS (the ``grad_valid`` paths that missed by 4.9 ps now pass), hold +0.4 ps
at FF, +4.7 ps at TT, +6.7 ps at SS; shift hold +5.1 ps at FF; skew through
the hierarchy 77.7 ps at SS, 71.0 ps at TT and 70.0 ps at FF; insertion
492.2 ps; tap spread 0.4 ps. The top's registers sit 6.4 ps after the
slices' at SS (mean 440.6 against 434.2 ps).

Signed off (``signoff_top_10``)
-------------------------------

On ``top_route_14`` and ``eco_top_5`` (runs/top_route.rst), with the
electrical pending row removed, ``signoff run signoff/rdu_top.toml
--record`` (-j 12, 20 min) is **SIGNOFF PASS**, 29 checks. A first run on
the same database (``signoff_top_9``) was stopped after 24 checks, all
passing, once electrical had failed only because its pending row covered no
failure.

- slack: setup +5.2 ps at SS, hold +5.6 ps at FF;
- electrical: 0 pins over 0.32 ns, worst 0.298 ns at SS;
- clocks: port skew 42.0 ps at SS, 44.0 ps at TT and 46.0 ps at FF against
  50 ps; clock-pin slew 32.9 ps at TT against 60 ps;
- power 118.00 mW; ir 1.62 % on VDD and 1.76 % on VSS, with the slice's
  0.24 % and 0.47 %, 1.86 % and 2.23 % of the 3 % (R8);
- routing, drc, lvs, rtl, equiv, crossings and gatesim (22 of 22) pass.

runs/signoff.csv was written by this run.
