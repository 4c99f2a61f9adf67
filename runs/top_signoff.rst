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
