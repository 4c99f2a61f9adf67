Release 1.0.1
=============

Release 1.0.1 is release 1.0 with the crossings mended under reset
(e3b212a, *Crossings under reset*). The slice's RTL is release 1.0's; the
top is laid out anew from the changed RTL. This record gives the layout runs
that led to the release and the release run itself.

Layout in the working build (``top_1_0_1``)
-------------------------------------------

The working build was emptied and both levels rebuilt at 10 threads: the
slice from dee06ac's RTL (release 1.0's), the top from e3b212a's. The
slice's hand-off LEF and its six SDC views came out byte for byte as the
committed release 1.0 views, and its sign-off passed.

.. list-table::
   :header-rows: 1

   * - stage of the top
     - figures (flow's reports)
   * - synthesis
     - 38,972 cells, 36,005 logic, 9,785 flops (release 1.0: 38,589 and
       35,671, same flops)
   * - placement
     - SS setup +7.5 ps on the estimate, hold +22.7 ps
   * - clock tree and hold repair
     - SS setup -3.0 ps, FF hold -0.6 ps before the route stage; 1,879 hold
       buffers, 2.79 % of the standard-cell area
   * - global route and repair rounds
     - overflow 0; SS setup -24.4 ps, round 1 -6.2 ps, round 2 +3.2 ps (kept,
       no pin over the slew limit)
   * - detailed route
     - 0 router violations, 387,761 um, 497,710 vias
   * - extracted, before the ECO
     - SS setup -50.7 ps (TNS -4,519.8 ps), FF hold +4.1 ps

The worst paths start at ``u_link_stage.skid_count[0]`` and ``[1]``: the
select of the link stage's head flit runs through a NAND2 and three buffers
(42, 16 and 64 loads, 43.4 fF on the last net, 110.6 ps slew) into the head
data muxes and on to ``beat_data`` and the beat FIFOs' storage, and its first
mux cell alone takes 171.8 ps on the extracted wire. The launch register sits
65 ps later in the tree than the capture register (31.8 ps of it given back
as reconvergence pessimism).

ECO stage
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - ECO stage
     - result
   * - ``top_1_0_1`` (eco.tcl of e3b212a)
     - a round that breaks hold is taken back cell by cell in path order
     - round 1: 777 swaps took FF hold below its floor (0 ps); 436 were
       taken back, the worst path's first, and the round left SS at
       -51.0 ps, so the stage stopped (341 swaps, 11 hold buffers). Final
       stage -51.0 ps at SS, +4.4 ps hold at FF
   * - ``signoff_top_pre``
     - sign-off's slack check alone (``--only timing``) on that database
     - FAIL: -51.0 ps at SS on the same path, 220 of 20,037 endpoints, 3.15 ns
       in all; parasitics, electrical and corners pass
   * - ``swap_bound`` (a scratch session, no database written)
     - swaps on the 200 worst paths to 15 ps, no hold floor
     - round 1 (1,129 swaps) -0.4 ps, round 2 (451) +15.0 ps at SS; FF hold
       -1.1 ps, SS hold +7.6 ps: the swaps alone can close setup, and the
       take-back was the limit
   * - ``top_1_0_1`` (e81d74c)
     - a round that breaks hold takes back its swaps on the paths below the
       hold floor, which are not swapped again; margin 5 ps at the top
     - 827 swaps in two rounds (SS -0.4, then +6.1 ps), 4 taken back; FF hold
       0.0 ps, then 18 hold buffers (0 endpoints left), 36 nets routed in
       263 s, 0 router violations. Final stage: SS +6.1 ps, FF hold +4.4 ps,
       6 late leaf buffers to SLVT

The mux cells at ``beat_data`` lie on the select's setup path and on the
hold path from the FIFO storage, where FF hold had 4.1 ps. Swapping them
costs that hold; taking back only those cells left the select's own cells
swapped. The slice's ECO makes no swap, and its database was written byte
for byte as before.

Sign-off in the working build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - ``signoff_top_1_0_1a`` (e81d74c's layout)
     - ``signoff run signoff/rdu_top.toml --record``
     - SIGNOFF FAIL on levels alone: make had streamed the slice's GDS again
       (the same layout, a new date stamp in the file), so no slice run had
       judged it, and power counted the top's own 15.42 mW without the
       slices. Setup +6.1 ps at SS, hold +4.4 ps at FF; every other check
       passed
   * - ``signoff_slice_1_0_1`` and ``signoff_top_1_0_1b``
     - the slice's sign-off on that GDS, then the top's with ``--record``
     - SIGNOFF PASS at both levels (slice 30 checks, top 30 checks); top
       118.16 mW, setup +6.1 ps at SS, hold +4.4 ps at FF
   * - ``flat_timing_1_0_1b``
     - ``make flat-timing`` on those sign-off folders
     - FAIL: hold at FF -1.8 ps (TNS -2.8 ps) in both modes, on paths from
       the slices into the stations (``return_data[49]`` -1.8,
       ``slice_idle`` -0.7, ``overflow`` -0.2 ps), which the ECO stage read
       at +6.5, +8.0 and +8.4 ps through the slices' timing views; every
       other item passed (setup +6.1 ps at SS, clock insertion 496.0 ps,
       skew 88.3 ps at SS, tap spread 2.5 ps)
   * - ``handoff_compare_3``
     - ``make handoff-compare`` on the views of ``signoff_top_1_0_1b``
     - model less netlist: inputs setup +4.0 to +47.0 ps at SS, +3.5 to
       +30.1 ps at FF; inputs hold +6.4 to +29.8 and +7.9 to +18.4 ps;
       outputs setup -7.1 to +7.5 and -5.7 to +2.5 ps; outputs hold +7.2 to
       +34.6 and +4.5 to +21.5 ps

The ECO stage now gives endpoints whose worst hold path a slice launches a
hold target of 12 ps and keeps 5 ps for the rest (1fdfbff). On the same
routed top the swaps came out as before (827, 4 taken back, +6.1 ps at SS),
and 21 hold buffers went in where there had been 18 (42 nets routed, 0
router violations, 229 s of router sessions).

Sign-off of the layout at 1fdfbff
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's GDS was not streamed again this time, so the slice's
``signoff_slice_1_0_1`` judged it.

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - ``signoff_top_1_0_1c``
     - ``signoff run signoff/rdu_top.toml --record`` (without ``--release``)
     - SIGNOFF PASS, 30 checks (frozen, antenna, faults and record not
       applicable); the record written to runs/signoff.csv
   * - ``flat_timing_1_0_1c``
     - ``make flat-timing`` on the two levels' sign-off folders
     - PASS: setup +3.1 ps at SS, hold +0.4 ps at FF, +4.6 ps TT, +7.7 ps SS,
       both at FF inside a slice; the slice-to-station paths now pass
   * - ``checks_1_0_1c``
     - scan shift, four-state, hold-buffer and SLVT shares, clock slew, the
       top's floorplan, the hand-off check
     - PASS: 11 chains, 26,027 scan flops, longest 4,798; hold buffers
       5.75 % at the top, 2.45 % over all levels; SLVT 9.63 % and 9.87 %
   * - ``handoff_compare_4``
     - ``make handoff-compare`` on the hand-off views of this layout
     - the same as ``handoff_compare_3``; the LEF and SDC views equal those
       of e81d74c's layout

.. list-table::
   :header-rows: 1

   * - figure
     - top, release 1.0.1
     - top, release 1.0
   * - setup at SS, sign-off
     - +6.1 ps
     - +2.6 ps
   * - hold at FF, TT, SS, sign-off
     - +4.4, +8.2, +7.7 ps
     - +0.4, +11.8, +15.5 ps
   * - clock through the hierarchy, flat
     - insertion 496.0 ps at SS; skew 88.3, 90.3 and 93.2 ps at SS, TT and
       FF; tap spread 2.5 ps
     - 489.7 ps; 81.9, 76.3, 73.1 ps; 4.0 ps
   * - port skew of ``clk``, SS, TT, FF
     - 37.2, 38.1, 39.3 ps
     - 44.8, 43.6, 43.3 ps
   * - clock-pin slew at TT
     - 42.1 ps
     - 34.6 ps
   * - worst signal slew (limit 0.32 ns)
     - 0.289 ns at SS
     - 0.310 ns at SS
   * - power on the workload (TT)
     - 118.16 mW
     - 118.08 mW
   * - static IR drop, VDD and VSS
     - 1.55 % and 1.65 %
     - 1.63 % and 1.66 %
   * - cells: synthesized, placed
     - 38,972, 44,753
     - 38,589, 44,262
   * - wire, router violations
     - 387,775 um, 0 after 8 passes (19,177, 3,271, 2,509, 99, 17, 14, 14, 0)
     - 387,213 um, 0
   * - coverage, lines and branches
     - 98.97 % and 98.80 %
     - 98.95 % and 98.77 %
   * - mutants caught, all and control
     - 100 % and 90 %
     - 100 % and 90 %

Release run (``release_1_0_1``)
------------------------------

``make release THREADS=10`` on a clean clone of fc43ddb, with an empty HOME
and a bare environment (PATH, FLOW_HOME, PYTHON_EXE), on cores 0 to 9, beside
the CI for its first 33 minutes: 319 min 44 s, make status 0.

- Slice: **SIGNOFF PASS** under ``--release``, 29 checks (lock, frozen,
  antenna, levels and faults not applicable).
- Top: **SIGNOFF PASS** under ``--release``, 30 checks (lock, frozen,
  antenna and faults not applicable); the record check compared the run
  with runs/signoff.csv and passed (18 items). Setup +6.1 ps at SS, hold
  +4.4 ps at FF, 118.16 mW, 38,972 synthesized cells.
- Every database of both levels came out byte for byte as in the working
  build of 1fdfbff (``top_1_0_1``): the ECO made the same 827 swaps (4
  taken back) and 21 hold buffers, 0 router violations.
- Flat timing PASS: setup +3.1 ps at SS, hold +0.4 ps at FF, +4.6 ps TT,
  +7.7 ps SS; insertion 496.0 ps, skew 88.3, 90.3 and 93.2 ps at SS, TT and
  FF, tap spread 2.5 ps.
- Scan shift (slice 2 chains, top 11 chains), four-state, SLVT shares (top
  9.63 %, slice 9.95 %, all levels 9.87 %), hold-buffer shares, clock slew,
  the top's floorplan and the hand-off check PASS; the hand-off folder is
  333 MB, and its LEF and SDC views equal those committed in views/.

Not done here
-------------

- The sign-offs' record in runs/signoff.csv was written by the working
  build's run (``signoff_top_1_0_1c``), since ``--record`` does not run
  with ``--release``; the release run compared with it.
