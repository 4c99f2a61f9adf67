Release 1.1
===========

Release 1.1 adds the read-only register ``ERROR_INFO`` at 0x028 and reads
``ID`` as version 2 (*RDU interface*, Error information). It is a functional
ECO of release 1.0's routed top. The slice, its database and its views are
release 1.0's, and rtl/ and tb/ stay release 1.0's, so that make rebuilds
release 1.0 exactly. The RTL and testbench changes are
eco/01_error_info_rtl.patch and eco/02_error_info_tb.patch, which make
applies to a copy of the sources.

The runs below were made in a build folder copied from release 1.0's
(``release_1_0``), whose stages make found up to date. Both levels' ECO
stages, rerun at 10 threads after each change to the shared ECO route
(c2fd34f, 7a08a0d, cba8a49, be60545 and 6a0f2ce), wrote
``6_eco.odb`` byte for byte as release 1.0 (slice 57afb445, top 19ff808d).

The change
----------

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - RTL patch
     - five files, one of them new (rtl/rdu_outside_field.sv)
   * - testbench patch
     - a twelfth run, ``+test=error_info``, and the ``apb`` run on version 2
   * - patched synthesis
     - 39,534 cells against 38,589, 9,904 flops against 9,785
   * - registers whose next state changes
     - 22: ``prdata`` bits 0 to 14, 16 to 18 and 24 to 26, and ``pslverr``
   * - new registers
     - 119, 98 on ``clk`` and 21 on ``pclk``
   * - netlist patch
     - 867 cells (119 registers, 748 gates), 22 data pins moved to the read
       patch, 269 routed nets with new loads (runs/eco_netlist_patch.rst)

Placement and route
-------------------

The patch stage removes release 1.0's 217,934 fill cells, places the new
cells at the mean of the pins that they join and legalises them with every
start cell locked. The new registers join 30 leaf buffers of ``clk`` and 7
of ``pclk``, at most four new sinks a leaf, and follow 44 and 12 scan flops
of their own clock's chains. The new and changed nets, 1,243 of them, are
routed alone in a scratch session with every other net held.

The first trial (``eco_route_1``, 10 threads) routed all of them in each of
its sessions. Its first session was at 77 violations after 14 passes, at
7 minutes and 29 GB a pass, and was stopped. The violations after three
passes of that placement (``eco_diag``) lay where the new cells were
densest, in the spine's centre and at the link pins, most of them M2 and M3
shorts and end-of-line spacing between new and held nets::

       674 violation type: Short
       559 violation type: Lef58EolKeepOut
       278 violation type: Metal Spacing

Two sites of padding on each side of every new cell took that figure from
1,738 to 1,440 after three passes and from 179 to 99 after six
(``eco_diag3``). The route loop then spliced each session's wires and routed
again only the nets of the violations, the released nets and the nets of
the cells that it moved, with the rest held. With four sessions at 5
threads (``eco_route_4``) the patch ended at 2 violations:

.. list-table::
   :header-rows: 1

   * - session
     - nets
     - violations by pass
     - moves and releases after it
   * - 1
     - 1,246
     - 8,221, 1,878, 1,440, 290, 144, 99, 75, 60, 59
     - 33 new cells moved, 1 held net released
   * - 2
     - 130
     - 1,746, 494, 375, 134, 39, 22, 22, 13, 13
     - 6 new cells moved
   * - 3
     - 35
     - 438, 149, 90, 44, 37, 37, 4, 4, 4
     - 2 new cells moved
   * - 4
     - 10
     - 67, 31, 23, 16, 9, 4, 4, 2, 2
     - stage stopped with 2 violations

Both of the last violations are M2 shorts beside new cells at the link pins.
The stage now allows eight sessions and keeps its database when violations
are left. At 10 threads (``eco_route_5``) the sessions repeated the figures
above and a fifth one, of 10 nets, ended at 0 (57, 32, 12, 0), after 2,073 s
of router sessions.

Setup of the first patch
------------------------

On the routed patch of ``eco_route_5``, release 1.0's ECO stage read setup
at SS of -443.3 ps before its swaps, on the load enable of the pending
index fields::

   u_link_stage.input_data[157]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   584.6
   _43545_/Y (AOI21x1_ASAP7_75t_R)                                  1018.9
   eco_145/Y (AND4x1_ASAP7_75t_L)     20.1 fF   274.4 ps slew      1204.9
   eco_111/Y (NAND2x1_ASAP7_75t_R)    24.2 fF   309.1 ps slew      1452.5
   u_status_cdc.pending_index_info[5]$_DFFE_PP_/D                   1855.4
   -443.3   slack (VIOLATED)

The index event comes from the decoder's room check at the centre of the
spine, release 1.0's worst path, and the pending registers sit at the south
end. The RTL patch was changed so that the pending fields follow the head in
every cycle while no event of their kind is pending, which holds the first
event's fields from the edge that takes it with no event as load enable.
The bench passes all twelve runs on it (``dev_eco_function``), coverage and
mutants read as before (``dev_eco_coverage``: 99.00 % of lines, 98.86 % of
branches, no uncovered point in the patched files; ``dev_eco_mutants``: 30 of
30 and 17 of 20), and the netlist patch fell from 748 to 665 gates with no
rare function left to copy, its comparison passing at 20,677 points.

Route of the corrected patch
----------------------------

The corrected patch is 784 cells (119 registers, 665 gates) and routes 1,203
nets at first. At 10 threads (``eco_route_6``) its sessions ended at 55, 23
and 15 violations. Ten of the last 15 are shorts and spacing violations of
new nets against the VDD and VSS straps at x = 77.6 um, where new cells sit
under the straps near the spine's west edge::

   Short 77.8320 80.9830 net:VDD net:eco_net_265
   Short 77.5550 80.1730 net:VSS net:eco_net_541
   Metal Spacing 77.7420 78.8230 net:VDD net:eco_net_14

The route loop moves a new cell only when a violation lies over it, and
releases only held signal nets, so it routes those nets again beside the
same straps in every session. Moving the cells on an offending net away from
the supply straps, or keeping new cells out from under them at placement,
is the next step. The run was stopped in its fourth session when this
working session ended, so the corrected patch has no routed database yet.

The M5 straps stand in pairs (VSS at x = 77.54 to 77.66 um, VDD at 77.732 to
77.852 um at the spine's west edge) every 5.4 um, and the via stacks from the
M2 rails up to them hold the M3 and M4 tracks under a pair on every row. Two
changes followed:

- placement keeps each new cell two sites clear of every M5 strap, by
  placement blockages over the straps while the new cells are legalised;
- after a session, a violation between a new net and a supply net alone
  releases the held signal nets with a pin within 1 um of it and routes the
  new nets with a pin there again.

``eco_route_7`` (10 threads, on those two changes before they were
committed) ended its sessions at 68, 14 and 12 violations. Three of the last
12 were still new wires against the strap pair at x = 77.6 um, on the net of
``eco_263``, which the loop had moved after the first session by a
legalisation that knew nothing of the straps, and which had landed under the
VSS strap. The run was stopped, and the loop's moves now keep out of the
same strap spans.

``eco_route_8`` (10 threads, with the moves kept off the straps as well,
before that was committed) placed the 784 new cells 11.03 um from the mean of
their pins on average and 27.51 um at most, none within two sites of an M5
strap, and hung 98 new registers on 27 leaf buffers of ``clk`` and 21 on 6 of
``pclk``. Its sessions:

.. list-table::
   :header-rows: 1

   * - session
     - nets
     - violations after the last pass
     - after it
   * - 1
     - 1,067
     - 68 (7,227 after the first pass)
     - 3 violations against a supply net alone; 53 held nets released, 29
       cells moved
   * - 2
     - 180
     - 8
     - 3 cells moved
   * - 3
     - 24
     - 6
     - 2 cells moved
   * - 4
     - 12
     - 2
     - 1 cell moved
   * - 5 to 8
     - 7, 2, 2, 2
     - 1, 1, 1, 1
     -

No violation against a supply strap was left after the second session. The
last one, an M2 short between the released ``link_data[61]`` and a new net
over the new cell ``eco_219`` at (85.6, 314.0) um, stood through sessions 5
to 8, because the loop moved a new cell only when a held net was in the
violation, and both nets were being routed. The stage stopped with 1
violation after 3,579 s of router sessions (63 min 35 s in all). The loop
now also moves a new cell under a violation between routed nets alone from
the second session on.

Timing of the corrected patch
-----------------------------

Routing the last violation: a session from ``eco_route_8``'s database (5
threads, ``eco_route_9_dev``, outside the make stage) with the loop's new
rule moved ``eco_219`` and ended at 0 violations after two router sessions
(255 s). Its extraction and release 1.0's repair (``eco_9``) read setup at SS
of -432.9 ps before the threshold swaps, which did not improve it (402 swaps,
151 taken back), and hold at FF of -37.4 ps. 59 hold buffers in three rounds,
routed alone to 0 violations in four sessions (1,170 s), left hold at FF at
-0.8 ps with their new nets unextracted, and 5 endpoints unbuffered, the
gradient input registers ``u_grad_stage.input_data``, whose 22.5 to 24.6 ps
of setup slack at SS is under the 30 ps that a buffer needs there::

   link_data[222] (in)                              886.3
   eco_89 ... eco_418  (ten new gates)              1379.1
   eco_417/Y (AO21x1_ASAP7_75t_R)   27.8 fF 451.4 ps slew   1562.5
   eco_416/Y (OA21x2_ASAP7_75t_R)                   1789.6
   u_link_stage.input_outside_field[6]$_DFFE_PP_/D  1802.6
   -432.9   slack (VIOLATED)

The field's register sat 213 um south of the link pins, drawn there by the
loads of its output, and its logic starts from pins whose data arrive 400 ps
into the cycle. A first run of the stage's repair read a parasitics file of
the first patch, since the extraction was not run again by hand, and its
figures (-167.9 ps) are not used.

The patch stage then gained three steps, judged at placement with
estimated parasitics at SS (``eco_place_*``, the stage cut before its route
and a timing session on its database). The same session on release 1.0's
final top reads -17.5 ps worst and -620.7 ps total at SS
(``eco_place_base``), against +3.1 ps routed and extracted, so the estimate
runs about 20 ps pessimistic on the start paths:

- a new register is placed by the pins of its data input's net alone;
- a start net with a new load more than 10 um from all of its start pins
  drives its new loads through a new BUFx4 at its start pin nearest to them;
- the new nets alone are repaired electrically (repair_design, wires split
  over 60 um) with every start cell and net marked do-not-touch.

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - added at placement
     - setup at SS, estimated
   * - ``eco_place_1``
     - field formed from the pins (784 cells)
     - 73 isolation, 103 repair buffers
     - -319.2 ps, ``link_data[156]`` to ``input_outside_field[10]``, 13
       stages of which 9 are the field's logic
   * - ``eco_place_2``
     - masked fields registered, field formed after them (1,230 cells)
     - 160 isolation, 603 repair buffers
     - -222.6 ps, ``input_fields[104]`` to ``status_index_info[7]`` (16
       stages, launched from a leaf 149 ps later than the capture's);
       -220.4 ps, ``link_valid`` through the input register's load enable
       and a new tree to the field registers' enable logic
   * - ``eco_place_3``
     - as ``eco_place_2``, new loads moved onto the start buffer tree's
       nearest net
     - 157 isolation, 598 repair buffers
     - -294.4 ps on the same enable path; not kept
   * - ``eco_place_4``
     - as ``eco_place_3``, a start net counted by its driver alone at
       placement
     - 163 isolation, 565 repair buffers
     - -373.0 ps on the same enable path; not kept

The field's logic, eight comparisons and a priority select, does not fit in
the 164 ps that the paths from ``link_data`` to the input register leave, so
the RTL patch was changed: each slot's field, masked with its bit 31, is taken
into registers of its own beside the input register, and the first outside
field is formed after them (*Error information* in the specification). The
value is the same in every cycle, and the bench, coverage and mutants read as
before on it: ``dev_eco_function_2`` (lock, design and bench of
``rdu_top-eco``, 16 of 16 bench items), ``dev_eco_coverage_2`` (99.01 % of
lines, 98.86 % of branches, the four uncovered points in release 1.0's
files) and ``dev_eco_mutants_2`` (30 of 30, 17 of 20 in control logic, the
same three survivors). The netlist patch is now 1,230 cells (224 registers,
1,006 gates) with the same 22 changed registers, and its comparison passes
at 20,439 points.

With it the field's register paths from the pins are gone, and two paths
bind at placement: the 120 field registers' load enable, which the input
register's enable tree reaches only through a new tree about 250 ps deep and
with their enable logic placed far from them, and the path from the field
registers through the field's logic and the head select to the snapshot at
the south end, launched from a late leaf. The stage keeps the form of
``eco_place_2``.

A route of that stage (``eco_route_10``, 4d5f635, 10 threads) routed 2,354
nets in its first session and stood at 32,233, 15,261, 12,233 and 9,885
violations after four passes, at 10 minutes and 13 GB a pass, against 1,035
after three for the 784-cell patch. After the fourth pass 3,074 of them were
M3 shorts and 2,904 end-of-line keep-outs on M2 to M5, where the 1,230 patch
cells, 160 isolation and 603 repair buffers crowd the link pins at the
north edge. It was stopped as not converging. Release 1.0's two ECO stages,
rerun in it with the present route loop, wrote their databases byte for
byte as before (slice 57afb445, top 19ff808d).

The field from the input register
---------------------------------

The RTL patch now forms the first outside field from the input register's
own field bits again, by a one-hot select, with no field registers (703
cells: 104 registers, 599 gates; *Error information* in the specification).
The bench passes on it (``dev_eco_function_3``, 16 of 16 items). The ECO
stage changed with it, each change made for a cause read in the paths and
places of the run before; ``eco_place_6`` to ``eco_place_9`` ran a select
tree of pairs, quads and the flit (763 cells) in place of the one-hot select,
which timed the same at the end and was not kept:

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup at SS, estimated
   * - ``eco_place_5``
     - stage of ``eco_place_2``, one-hot field from the input register
     - -89.0 ps into the snapshot registers, a path spread over 220 um of
       the spine by the status crossing's control nets, captured 106 ps
       before its launch; the room check's start nets lost 30 ps to three
       new loads each (``input_data[221]``: 3.7 to 7.3 fF)
   * - ``eco_place_6``
     - select tree; pins weighed 1/(p-1); start nets under 50 ps of setup
       slack isolated beside their driver; leaf of the nearest launching
       register
     - -74.9 ps; the logic still spread, and clock slews of 331 ps and more
       where a leaf reached across the spine
   * - ``eco_place_6a``
     - select tree on the stage of ``eco_place_2``
     - -167.4 ps
   * - ``eco_place_7``
     - as ``eco_place_6``, start nets with over 300 ps of setup slack not
       pulling, leaves within 30 um
     - -145.7 ps; the logic compact at the link stage, captured 80 ps before
       its launch, 12 stages of R and x1 cells
   * - ``eco_place_8``
     - as ``eco_place_7``, the leaf within 40 um whose arrival is nearest
       the latest launch into the register
     - -133.3 ps, 67 ps of skew left
   * - ``eco_place_9``
     - as ``eco_place_8``, setup repair of the new cells at placement to a
       margin of 20 ps
     - -22.9 ps, on release 1.0's path from ``input_data[157]``; every new
       endpoint above +20 ps
   * - ``eco_place_10``
     - as ``eco_place_9``, one-hot select (the present stage)
     - -23.5 ps on the same path (-17.5 ps in ``eco_place_base``), TNS
       -1,100.0 ps; every new endpoint above +20 ps

The remaining loss on release 1.0's paths, 6.0 ps on the worst, is the
isolation buffers' pins on the room check's start nets, which the repair on
the routed database is to recover.

Route, repair and sign-off of the present stage
-----------------------------------------------

The present stage and patch (bb26d3d) were run to the final layout in a
second work tree whose build folder was copied from release 1.0's stages, at
10 threads (``eco_route_11``, ``eco_11``, ``final_eco_11``):

- patch and placement: 703 cells, 183 isolation buffers (44 beside a driver
  with under 50 ps of setup slack), 128 repair buffers and 16 cells resized
  by the setup repair at placement; the 83 ``clk`` registers on 24 leaf
  buffers, 72 of them chosen by arrival, and the 21 ``pclk`` registers on 6;
  scan behind 40 ``clk`` chain flops and one ``pclk`` chain flop;
- route: 1,299 nets, 0 router violations after four sessions (8,676 to 126
  in the first, then 3,280 to 16, 818 to 7 and 355 to 0), 4 held nets
  released, 89 cell moves, 2,669 s of router sessions;
- repair on the extracted parasitics: setup at SS -77.9 ps (TNS -1,058.5 ps)
  and hold at FF -14.0 ps before; 513 threshold swaps in two rounds took
  setup at SS to +3.6 ps; 57 hold buffers in three rounds, five endpoints
  of ``u_grad_stage.input_data`` left for their setup slack, routed to 0
  violations in three sessions (817 s); hold at FF +2.8 ps without the new
  nets' parasitics;
- final stage: setup +6.6 ps at SS and +151.1 ps at FF, hold +8.8 ps at SS
  and -0.9 ps at FF (``scan_in[10]`` to ``u_config_cdc.send_word[7]``).

Sign-off of that layout (``signoff_eco_1``, ``signoff run`` without
``--release`` at five jobs, 2,139 s; that work tree was laid from ebeccb2,
so its goals were the earlier 3,269 and 5,666) ended SIGNOFF FAIL with 22
checks passed: placement, size, grid, structure, design, frozen, crossings,
parasitics, equiv, corners, macros, power (15.80 mW), bench, ir (1.20 %),
constrained, exceptions, sdc, coverage, gatesim (24 of 24 on the ECO's
netlist), rtl, mutants and goals (cells_added 1,071, nets_rerouted 1,377,
cells_moved and cells_removed 0, within the present goals of 1,890 and
3,385 as well). Hold was +1.2 ps at FF and setup +98.8 ps at TT. It failed:

- routing: 236 M2 shorts and 94 other M2 spacing violations, all between
  x = 76 and 97 um along the spine's west half, where the router's sessions
  had reported none. 172 of them are between a new cell and a held net's M2
  wire (the scan flops have M2 shapes), 63 between a new net and a held
  net, and 95 between two nets of release 1.0, at least one of them a start
  net that the patch rerouted. The likely cause, found by reading and not
  yet checked by a run: the router's scratch session holds the other nets
  as fixed wires and the new cells are placed and fixed before it, and a
  conflict between two fixed objects is neither reported nor repaired
  there;
- lvs: 81 shorts, the same conflicts traced from the GDS;
- electrical: 41 pins over the slew limit at SS, the worst 0.602 ns on the
  scan enable of the new ``ERROR_INFO`` registers (limit 0.32 ns). The 21
  ``pclk`` registers sit together along the spine, pulled there by the
  snapshot registers, since every start net of the APB block has more than
  300 ps of setup slack and does not pull, and all of them follow one chain
  flop, whose scan enable net then reaches them unbuffered: scan stitching
  comes after the stage's repair;
- clocks: clock slew of 243 ps at TT on the same registers' clock pins
  (limit 60 ps), 21 of 9,889 pins, for the leaves that reach them;
- slack: setup at SS -0.1 ps, ``out_ready`` to
  ``u_drain_unit.u_output_stage.skid_data[106]``, a path of release 1.0,
  against the repair's margin of 7.0 ps;
- drc: one M2 corner-to-corner marker (M2.S.6) at (82.61, 220.42) um, in
  the same region, on the 119 windows that the deck ran;
- rebuilt: not run, as the hand-off folder of release 1.1 was not written;
- levels: the slice's sign-off in that build folder was a copy, and no run
  of that folder judged the slice's GDS;
- record: no row in runs/signoff.csv, since the run was not made with
  ``--record``.

The scan shift check on that layout's netlist (``scan_shift_eco_11``)
traced all 26,131 scan flops on the 11 chains: chain 9 grows from 4,798 to
4,881 flops and chain 10 from 172 to 193, and with an odd number of new
flops each both chains now invert.

The untouched-wires check on that layout failed as well, on a list of
touched nets that named only the nets of each stage's last router session
(17 of 1,299); the route loop now writes every net that a session routed
(47352dc).

A scratch count on ``eco_route_11``'s routed database, not kept as a
script (``eco_overlap_11``), found 169 held nets, joined to no new cell,
whose M1 or M2 wires overlap an M1 or M2 shape of a new cell, and 286 within
18 nm of one; 179 of the 245 nets named in sign-off's routing violations are
among the 286.

What the next run needs: new cells kept off sites under held M1 and M2 wires
or those held nets (about 290) released to the router, the APB block's new registers
pulled by their own clock's start nets, the scan enable of stitched
registers buffered and repaired after stitching, and the leaf limit applied
to ``pclk`` as to ``clk``.

Targets
-------

The ECO's own targets are goals on the frozen figures of its sign-off
(rdu_top-eco), derived from the size of the present patch (703 cells, 703
new nets, 194 start nets that gain loads, 22 moved pins, 104 registers behind
41 chain flops in ``eco_place_10``). They are wide, since the repair's share
is not known before a run of the whole stage:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - derivation
   * - cells_removed
     - 0
     - no start cell is removed; fill, which the stage removes and the final
       stage puts back, is not a start cell in the comparison
   * - cells_moved
     - 0
     - every start cell stays locked while the new cells are legalised
   * - cells_added
     - 1,890 at most
     - the patch's 703 cells, an isolation buffer for each of the 194 start
       nets that gain loads, a repair buffer for each of the 703 new nets,
       and two hold buffers on each of the 145 scan hops that the 104
       registers make behind 41 chain flops
   * - nets_rerouted
     - 3,385 at most
     - the 703 new nets, the 194 start nets that gain loads and the 22 that
       lose a moved pin (919), two nets for each of the 1,187 cells allowed
       above the patch's own, and a tenth of 919 (92) for held nets that the
       route loop releases

Not run
-------

- on ``eco_route_11``'s layout: the own checks on the ECO's top (flat
  timing, the scan shift through 11 chains with the new flops among them,
  four-state, hold-buffer and SLVT shares, floorplan, tap spread, skew and
  insertion), the hand-off views and their check, and sign-off's rebuilt,
  drc, mutants, levels, goals, faults and record checks where the run had
  not reached them when it was recorded; the chain lengths of release 1.1
  in the integration notes wait for a layout that passes
- a sign-off under ``--release`` of any release 1.1 layout
- ``make release`` of release 1.1 on a clean clone. One was started on a
  clean clone of 08d040c and stopped in release 1.0's top route, to give the
  ECO's route the machine's cores; two more, on 047decc and 5485224, were
  stopped in release 1.0's slice synthesis once the ECO's timing was found
  to miss, since their ECO stage would have failed
