ECO netlist patch with functional matching
==========================================

The netlist patch of release 1.1 (flow/rdu_top_eco/netlist_patch.py) used to
copy the whole fan-in cone of every new register from the patched synthesis
back to registers and ports. On release 1.1's patched RTL that gave 119
registers and 1,072 gates, because the cones of the new registers repeat logic
that the routed top already has: the decoder's index and peer events, the
status crossing's idle, the link stage's accept and skid load and the hold
selects of the skid entries. The copies loaded the outputs of the link
stage's input register (154 new loads on ``u_link_stage.input_data``), which
start the routed top's worst setup paths at SS (*RDU design review*, E4). A
patch run also took 16.5 minutes, most of it in the register-by-register
comparison of the two syntheses, where each point that ``equiv_simple`` left
unproven had its own SAT call on the whole miter.

Matching
--------

Before a gate of the patched synthesis is copied, the generator now looks for
a net of the routed netlist (``6_final.v`` of release 1.0) that carries the
same function of the boundary signals and binds to it. Both netlists are
simulated with 1,024 random vectors, bit-parallel, from the Liberty
``function`` attributes of the kit's cells. Register outputs take the same
value in both netlists (registers whose flop type changed are paired by RTL
name), as do top-level inputs and the slice outputs. Clock-gate outputs,
undriven nets and new registers take values of their own. Clock nets, nets
that reach only scan inputs and functions with fewer than 1 % ones or zeros
are never bound. Among routed nets of equal value the one of least logic
depth from its register is taken.

Equal values are no proof, so every binding is then proven by SAT and the
patch is built again without the bindings that fail, taking the next routed
net of equal value where there is one. In the run below six bindings were
disproved in the first pass, all of them functions that differ from the
routed net only on inputs that the random vectors did not reach::

   comparison: 115 points proven equal by SAT sweeping, 6 for single proofs
     finding: binding of _20210_ to _20050_ is disproved
     finding: binding of _20244_ to _20040_ is disproved
     ...
   comparison: 118 points proven equal by SAT sweeping, 0 for single proofs
   matching: 118 nets of the patched synthesis bound to routed nets, 36 rare functions copied

A routed net that would gain more than four loads drives them through one
new ``BUFx2``, so that its own paths see one added pin. That applied to 18
nets, among them the three event nets that feed the capture selects of the
new registers (36 or 37 loads each) and the ports ``link_data[63]``,
``link_data[127]`` and ``link_valid``.

Comparison
----------

Points whose structure differs now go to one miter with an exclusive-or
output per point, mapped to AIGER by Yosys and swept by ABC (``&fraig``),
which merges only nodes that it proves equal. A point whose output comes back
as constant 0 is proven. The few that are left get their own SAT proof in
Yosys on a miter of those points alone, and a point is reported different
only with a model.

Results
-------

Run on the main build's inputs of release 1.1 (``rdu_top/1_synth.v``,
``rdu_top_eco/1_synth.v``, ``rdu_top/6_final.v`` and the read patch), three
threads.

.. list-table::
   :header-rows: 1

   * - figure
     - whole cones
     - functional matching
   * - new registers
     - 119
     - 119
   * - new gates
     - 1,072
     - 748
   * - buffers and inverters among them
     - 315
     - 168
   * - routed nets that gain loads
     - 269
     - 269
   * - loads added to routed nets
     - 473
     - 354
   * - loads added to ``u_link_stage.input_data``
     - 154
     - 7
   * - registers changed in the synthesis comparison
     - 22
     - 22
   * - time of a patch run
     - 16.5 min
     - 61 s
   * - time of ``compare`` (patched netlist against the patched synthesis)
     - not run
     - 44 s

The patched netlist written with ``--write-verilog`` equals the patched
synthesis at all 20,677 points but the three top ``scan_out`` ports of the
slice chains, which the patch leaves to the scan stitch::

   comparison: 20677 points, 16346 equal by structure, 4331 left for SAT
   comparison: 4328 points proven equal by SAT sweeping, 3 for single proofs
   compared 20677 points, 3 differ (3 of them ignored)
   COMPARE PASS

The same comparison of release 1.0's ``6_final.v`` against its own synthesis
passes in 22 s (20,439 points, 327 left after the structural match, 3
ignored ``scan_out`` ports).

Failures seen
-------------

A first version bound by simulation alone. Its patched netlist failed the
comparison at 39 register inputs of the new registers (``u_apb_regs``
index and peer fields, ``u_status_cdc`` pending fields), the cones of the
bindings that the SAT proof now rejects. A wrong binding forced into the
generator (``_20244_`` to ``_20040_``, with its proof skipped) failed the
comparison at the 18 inputs of ``u_status_cdc.pending_index_info``.

Open points
-----------

Rare functions are copied, not matched. Among the 36 in this run are the
room check over the decoder FIFOs and other wide conjunctions, which read as
constant under uniform random register values. A net that is the inverse of
a routed net is copied as well. The bound events are named here by their
routed nets, since the routed netlist keeps no RTL names for its logic. The
timing of the ECO with this patch has not been run.

Present patch
-------------

With the RTL patch that forms the first outside field from the input
register's own field bits by a one-hot select, the generator gives 703
cells: 104 registers (83 of ``clk``, 21 of ``pclk``) and 599 gates, with the
same 22 changed registers (``prdata`` bits and ``pslverr``). 194 routed nets
gain 244 loads, 50 nets of the patched synthesis are bound to routed nets and
two rare functions are copied. The routed netlist with the patch proves
equal to the patched synthesis at 20,647 points, three scan outputs ignored
as synthesis ties them low (COMPARE PASS, make's 6_patch.json rule in a build
folder copied from release 1.0's stages).

The previous RTL patch, which registered each slot's masked field beside the
input register (bb51d71), gave 1,230 cells: 224 registers and 1,006 gates,
132 of them AND3x1 of the fields' masking and load enable, and proved equal
at 20,439 points.
