Release 1.0
===========

Release 1.0 is ``make release THREADS=10`` on a clean clone of 85c89c6
(run ``release_1_0``): both levels rebuilt from the RTL to GDS, both
sign-offs under ``--release``, flat timing and every own check, and the
hand-off views with their check. The clone had its own build folder, an
empty HOME and a bare environment (``env -i`` with PATH, FLOW_HOME and
PYTHON_EXE). It ran on cores 0 to 9 and 14 for the first 28 minutes, beside
the CI of the same commit, and on cores 0 to 13 after that.

The run took 136 min 38 s and ``make release`` ended with status 0 (the log
shows no failed target, and the recipe prints its two verdict lines only
after ``make -k signoff`` has succeeded). Both
levels read SIGNOFF PASS under ``--release`` with nothing pending, every own
check passed, and the hand-off folder passed its check. Every stage's
database of both levels, the final ones included, is byte for byte that of
``trial_fe0d0ee`` (the GDS and SPEF files differ only in their date stamps),
and every sign-off figure is the same (SHA-1 of each stage's files of both
build folders, compared after the run).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - ``signoff run signoff/rdu_slice.toml --release``
     - SIGNOFF PASS, 29 checks passed (lock, frozen, antenna, levels and faults not applicable), release
   * - ``signoff run signoff/rdu_top.toml --release``
     - SIGNOFF PASS, 30 checks passed (lock, frozen, antenna and faults not applicable), release; rebuilt 7 of 7, goals 4 of 4, record 18 of 18
   * - flat timing, both levels extracted, 2 modes x 3 corners
     - PASS, 43 items
   * - scan shift, slice (2 chains) and top (11 chains)
     - PASS: slice 2 chains; top 11 chains, 26,027 scan flops
   * - four-state after reset
     - PASS
   * - hold buffers, SLVT share, clock slew (both levels), top floorplan
     - PASS
   * - hand-off check
     - PASS, 0 failed; manifest of 26 files from 85c89c6

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup at SS, sign-off
     - +3.1 ps
     - +2.6 ps
   * - hold at FF, TT, SS, sign-off
     - +0.4, +4.2, +11.4 ps
     - +0.4, +11.8, +15.5 ps
   * - flat timing, both levels extracted
     -
     - setup +2.6 ps at SS; hold +0.4 ps FF, +4.6 ps TT, +13.0 ps SS
   * - clock through the hierarchy, flat
     -
     - insertion 489.7 ps at SS; skew 81.9, 76.3 and 73.1 ps at SS, TT and
       FF; tap spread 4.0 ps at SS
   * - port skew of ``clk``, SS, TT, FF
     - 14.7, 9.9, 7.2 ps
     - 44.8, 43.6, 43.3 ps
   * - clock-pin slew at TT
     - 20.7 ps
     - 34.6 ps
   * - worst signal slew (limit 0.32 ns)
     - 0.226 ns at SS
     - 0.310 ns at SS
   * - power on the workload (TT)
     - 25.69 mW
     - 118.08 mW
   * - static IR drop, VDD and VSS
     - 0.24 % and 0.47 %
     - 1.63 % and 1.66 %
   * - die area (goal)
     - 10,343 um2 (10,343)
     - 59,003 um2 (59,004)
   * - cells: synthesized, placed
     - 32,526, 33,097
     - 38,589, 44,262
   * - wire, router violations
     - 175,186 um, 0
     - 387,213 um, 0 after 6 passes (19,322, 3,500, 2,389, 122, 7, 0)
   * - DRC and LVS
     - pass
     - pass
   * - coverage, lines and branches
     - 98.30 % and 97.92 %
     - 98.95 % and 98.77 %
   * - mutants caught, all and control
     - 93.3 % and 85 %
     - 100 % and 90 %
   * - hold buffers, share of cell area
     - 1.13 %
     - 5.40 % (2.34 % over all levels)
   * - SLVT share of cells
     - 9.95 %
     - 9.65 % (9.88 % over all levels)

The workload runs 7.977 sparse entries and 16 merge and 16 drain elements
per cycle at both levels.

Closure before and after
------------------------

The figures before are from the runs that the closure items started from;
those after are from this run unless another run is named.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - balance: shift that extraction brings to the top's registers against
       the slices' mean
     - 12.2 to 19.1 ps in five runs, taken up by a constant bias of 17.2 ps;
       -16.0 ps at SS and -9.4 ps at FF with the platform's values on the
       routes of ``parasitics_top_2``
     - -0.7 ps at SS and -0.5 ps at FF with the project's layer values
       (``parasitics_top_2``), no bias; here the global route put the top's
       registers 4.4 ps before the slices' mean at SS and 2.3 ps after it at FF, and
       flat, once extracted, they lie 3.8 ps before (444.9 against 448.7 ps) at SS and 2.9 ps after (274.1 against 271.2 ps) at FF
   * - hold at FF, input ports, estimate then extracted
     - 2.36 then 1.60 ps (platform's values)
     - 5.80 then 1.60 ps (``parasitics_top_2``)
   * - hold at FF, stations into the slices
     - 29.79 then 20.70 ps
     - 25.15 then 20.70 ps
   * - hold at FF, slices into the stations
     - 2.84 then 12.57 ps
     - 12.55 then 12.57 ps
   * - repair rounds on the global route
     - the last round kept: round 3 took SS setup from -1.1 to -6.7 ps
       (``make_signoff_269aa53``)
     - global route -39.7 ps at SS, round 1 -5.1 ps, round 2 +13.6 ps; round 2
       kept as the best, with no pin over the slew limit
   * - ECO hold buffers
     - the whole top re-routed, 319 violations left on clock nets
       (``make_signoff_31c16b4``)
     - 920 threshold swaps (setup at SS from -39.8 to -12.2 ps in the
       flow's report), 3 hold buffers, 6 cut nets routed alone with every
       other net held, violations by pass 6, 2, 0, 50 s of router sessions

Hand-off
--------

``build/handoff/MANIFEST.json`` lists 26 files, 333.8 MB, each with its
size, SHA-256 and the commit 85c89c6, and references flow/rdu_top/clock.tcl
and doc/integration.rst. For each level: GDS, LEF, Liberty at SS, TT and FF,
the final netlist, SPEF, and the SDC of each mode at each corner with the
mean arrival resolved (top ``clk`` 444.9, 335.1 and 274.1 ps at SS, TT and
FF, ``pclk`` 91.1, 66.8 and 53.6 ps; slice ``clk`` 230.4, 167.9 and
133.4 ps). The LEF and SDC files equal those committed in views/ (sign-off's
rebuilt check).

Not checked here
----------------

- The top's Liberty model and its LEF were read back by the hand-off
  check, but not placed in a chip.
- The ECO of this run picked the port budgets' reference register before it
  read the routed parasitics, and so read the hold of ``grad_data[246]`` at
  FF 15.8 ps above its sign-off figure. The change that reads them first
  (e2f300b) came after this release (*Make signoff from a clean checkout*).
- Every SRAM figure rests on the kit's abstract, typical-only SRAM view and
  the specification's 3 mW estimate.
