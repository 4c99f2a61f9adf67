Slice: routing, ECO and sign-off
================================

Route
-----

The third detailed route (``route_slice_3``) ran on the clock tree with double
spacing at the default width on the tree nets (``cts_slice_3``). The
rectangle-only markers of the second run did not appear, and the router
finished in seven passes and 31:24::

   10,076   1,157   870   21   1   1   0
   global route overflow 0
   wire length 175844 um, vias 351268
   router violations 0

First sign-off run, before any ECO (``slice_first``)
----------------------------------------------------

``signoff run signoff/rdu_slice.toml`` on the filled and extracted route
(``final_slice_1``), 9 min 38 s on 8 threads: 23 checks passed; failed
gatesim, structure, ir, slack and record::

   fail setup/func/SS: -0.012816 ns (at least 0), bank[2].u_pipe.a1_take_sum$_DFF_P_/QN to
        bank[2].u_pipe.u_adder_lane0.window_q[26]$_DFF_P_/D; 13 of 8454 endpoints miss, by 0.05919 ns in all
   fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input": ent_data[122], ...
   fail synth/test=workload: fails from seed3: rdu_top.sv:341: Assertion failed ... (0 of 22 runs)
   fail drop/VDD: 0.568 % (at most 0.5), 3.98 mV at bank[3].u_pipe.u_sram.u_sram (66.236, 123.984)
   fail drop/VSS: 0.58829 % (at most 0.5), 4.12 mV at bank[3].u_pipe.u_sram.u_sram (66.236, 123.6)

Fixes:

- slack: the ECO stage (flow/common/eco.tcl) swaps every cell on a failing
  path to the next faster flavour of the same footprint, under a hold floor
  at FF; two rounds kept 89 swaps: SS setup +3.2 ps, FF hold 0.2 ps
  (``eco_slice_1``). ``repair_timing`` on the routed database had crashed
  (signal 11 in ``grt::GlobalRouter::addDirtyNet``) or stopped (RSZ-0074);
- structure: the index's top bit and the zero pad of sparse entries 2 and 3
  (``ent_data[90:94]``, ``[122:126]``) are listed under ``[[allow]]``;
- gatesim: the top RTL's assertions fired on the first clock edges, before
  any reset, with registers started at random values; they now wait for the
  core reset (5ac5e28). ``--only gatesim``: 22 of 22.

Second run, after the ECO (``rdu_slice`` at 5ff115b)
----------------------------------------------------

Routing and drc failed with thousands of markers that the first run did not
have (Min_Area on M2 7,290, Corner_Spacing on M3 2,046, V1.M2.EN.2 10,682):
the ECO session had extracted parasitics before writing its database, which
drops the router's patches. lvs failed on two M2 wires missing from the GDS,
where the DEF reader had warned of paths with short end segments. Extraction
now runs in a session of its own (flow/common/extract.tcl) and the stream
reads DEF paths whole (967503c). ``--only routing,drc,lvs`` on the rebuilt
slice: all three pass.

Third run (``rdu_slice`` at 967503c, ``--record``)
--------------------------------------------------

12 min 2 s on 6 threads. **SIGNOFF FAIL**: 26 checks passed, ir failed; not
applicable: frozen, antenna, rebuilt, levels, goals, faults, record (the run
wrote runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +3.2 ps / +280.3 ps / +419.7 ps
   * - hold slack, func, SS / TT / FF
     - +12.5 ps / +7.2 ps / +0.2 ps
   * - clock latency SS, skew, port skew, clock slew
     - 229.6 ps, 31.0 ps, 10.8 ps, 19.6 ps
   * - cells (synthesis), placed cells, cell area
     - 32,486, 33,528, 4,419.0 um2; utilization 54.2 %
   * - wire length, vias, router violations
     - 175,845 um, 351,268, 0
   * - power (workload, TT), of it SRAMs
     - 25.75 mW, 12.02 mW (four SRAMs at 3 mW each)
   * - static IR drop
     - 0.568 % VDD, 0.588 % VSS (limit 0.5 %)
   * - DRC, LVS
     - 0 violations (10,908 markers of kinds that stock blocks have); LVS by
       trace, no device extraction in ASAP7
   * - coverage, mutants
     - 98.24 % lines, 97.83 % branches; 93.3 % and 85 % (control)

The drop sits at the top of the SRAM column (bank 3), which the slice feeds
only through its M5 straps, one pair every 5.4 um, from the M6 straps that are
its supply pins. Denser M5 straps over the SRAM column are the fix; they change
the power grid and so need the slice's placement, tree and route again, which
did not fit before the top's run. The item is on signoff/pending.

Second pass: sign-off passes (``signoff_slice_4``)
--------------------------------------------------

The slice was rebuilt from synthesis with the assertion guard in its RTL
(2c50b29) and the flow of f0f066f: M5 straps every 1.08 um over each SRAM
(five pairs in place of one), M5 kept free over the pin column for the top's
pin access, and each SRAM clock through two buffers, one at its feed and one
beside the SRAM's clock pins.

A first build of this pass, with one SRAM clock buffer at its feed as before,
missed hold at FF by 11.6 ps at bank 1's SRAM inputs: the bank's clock gate,
and with it the buffer, stood 45 um from the SRAM's clock pins, and the routed
wire to the two pins (55 fF) took 71 ps. The buffer beside the pins fixed it
(``route_slice_one_sram_buffer`` and ``final_slice_4`` in runs/runs.csv).

``signoff run signoff/rdu_slice.toml --record`` on that database took
14 min 31 s at ``-j 4``: **SIGNOFF PASS**, 27 checks passed, none failed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +3.1 ps / +286.1 ps / +428.4 ps
   * - hold slack, func, SS / TT / FF
     - +11.4 ps / +4.2 ps / +0.4 ps
   * - port skew SS, clock slew TT
     - 14.7 ps, 20.7 ps
   * - synthesized cells, cell area
     - 32,526, 4,401.4 um2
   * - wire length, router violations
     - 175,186 um (sign-off 175,190 um), 0
   * - power (workload, TT)
     - 25.69 mW
   * - static IR drop
     - 0.24 % VDD at a bank clock buffer, 0.47 % VSS at the pin edge
       (x 0.6 um, y 35.9 um); limit 0.5 %
   * - DRC, LVS, gate-level runs
     - pass; pass (0 shorts, 0 opens); 22 of 22

The worst VSS drop now lies at the pin edge, not at the SRAMs. The abstract
written from this database has an SS mean clock latency of 168.5 ps.

The slice's GDS was streamed again by the top's final stage in this pass (the
ECO stage's script changed, the slice's database did not), so a new run
judged it (``signoff_slice_5``, 42dea1a): SIGNOFF PASS, 27 checks, with the
figures of ``signoff_slice_4`` (setup +3.1 ps at SS, hold +0.4 ps at FF,
25.69 mW).
