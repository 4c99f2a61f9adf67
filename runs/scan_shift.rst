Scan shift in Verilator
=======================

The scan shift of the top's final netlist with the four slices' final
netlists (11 chains, 26,027 scan flops, 9,724 shift cycles) ran in Icarus
with the kit's Verilog cell models and took 62 to 118 min, the longest step
at the end of ``make signoff`` (118 min in ``make_signoff_06164a8``). From
fb90ca0 ``scripts/scan_shift.py`` simulates in Verilator by default. The
chains are traced from the netlist as before, and the patterns, the pass
rule and the failures on a check that cannot run are the same.

Cell models
-----------

Verilator compiles the kit's Verilog models, but it turns their sequential
UDPs into blocking assignments. Three SDFHx1 kit models in a chain, with one
clock through a buffer, moved one pulse through all three flops at a single
edge in Verilator, and one flop an edge in Icarus. The cells that a netlist
uses are therefore written at run time by Yosys from the kit's TT Liberty
(``read_liberty`` without ``-lib``, then ``write_verilog``). The clock gates
take the project's latch model, since Liberty describes the ICG with a
statetable and no function, and the SRAM takes its model in sim/.

The 189 models that the two netlists need were compared in Icarus with the
kit's Verilog models: every input combination of each combinational cell,
and 2,000 random clock cycles of SDFHx1 (L and SL), DFFHQNx1 and the ICG,
compared in both clock phases. The 26,464 comparisons gave no mismatch. With
SI read as D in the SDFHx1 model, the same comparison gave 753 mismatches.

Verilator has two states, so the model runs twice, with every unset flop,
latch and undriven net at 0 and at 1, and a chain passes only if it passes
in both. A net with two drivers stops the compile.

Results
-------

Both levels on the signed-off netlists of ``make_signoff_06164a8``, three
cores, the C++ built with 3 jobs (``scan_shift_slice_verilator`` and
``scan_shift_top_verilator``). The slice's Icarus time is from
``--simulator icarus`` on one core of the same machine, the top's from
``make_signoff_06164a8``:

.. list-table::
   :header-rows: 1

   * - level
     - Icarus, wall
     - Verilator compile (C++ build)
     - two runs
     - wall
     - peak RSS
   * - slice
     - 7 min 21 s
     - 68 s (26 s)
     - 1.4 s
     - 1 min 15 s
     - 0.58 GB
   * - top with four slices
     - 118 min
     - 274 s (73 s)
     - 48 s
     - 5 min 40 s
     - 2.1 GB

A second run of the top, with the script of the time-out fix that followed,
took 5 min 4 s (compile 265 s, runs 24 s). The C++ is compiled without
optimization. At the default ``-Os`` the top's build took 341 s and its runs
7 to 10 s, 9 min 18 s in all. Every per-chain line is the same as in the
Icarus log::

   scan_shift: chain 8: PASS, 4862 bits emerge after exactly 4797 cycles, inverted
   scan_shift: chain 9: PASS, 4862 bits emerge after exactly 4798 cycles
   scan_shift: chain 10: PASS, 4862 bits emerge after exactly 172 cycles
   scan_shift: rdu_top: 11 chains, 0 failed
   scan_shift: PASS

Faults
------

Copies of the slice's final netlist, each with one fault:

.. list-table::
   :header-rows: 1

   * - fault
     - result
   * - SE of a chain 0 flop on the TIELO net
     - chain 0 traces as before, and fails in both runs: the pattern
       emerges nowhere
   * - the same SE pin left open
     - chain 0 fails in the run at 0 and passes in the run at 1
   * - SI of a chain 0 flop and a chain 1 flop swapped
     - both chains end at the other's ``scan_out``, no traced chain, both fail
   * - SI of two neighbouring chain 0 flops swapped
     - the first flop is left on a loop of its own, and chain 0 traces
       2,031 flops and shifts them. This passed until the check compared the
       traced flops with the scan flops; it now fails with "4065 scan flops
       in rdu_slice, 4064 on traced chains" and "1 scan flops on no traced
       chain" (``scan_shift_neighbours``)

Not checked
-----------

The two runs stand in for Icarus's x: an output that depends on two unset
bits which cancel would pass both. The model comparison ran once on the
cells of these netlists, not in each run.
