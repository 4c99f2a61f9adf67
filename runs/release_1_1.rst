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

Targets
-------

The ECO's own targets are goals on the frozen figures of its sign-off
(rdu_top-eco), derived from the patch's size before the release run:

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
     - 1,108 at most
     - the patch's 784 cells, and up to two hold buffers on each of the 162
       scan hops that its 119 registers make behind 43 chain flops (39 of
       ``clk``, 4 of ``pclk``), since a new hop from one flop's output to
       the next flop's scan input has no logic on it
   * - nets_rerouted
     - 1,822 at most
     - the 1,067 nets that the patch routes (its new nets and the nets that
       gain loads), a tenth of that (107) for held nets that the route loop
       releases (53 in ``eco_route_8``), and two nets for each of the 324
       repair buffers allowed above

Not run
-------

- the layout of release 1.1 with the corrected RTL patch and everything
  after it: extraction, repair, final stage, sign-off of ``rdu_top-eco``, the
  own checks on the ECO's top, the untouched-wires check and the hand-off
  views
- ``make release`` of release 1.1 on a clean clone. One was started on a
  clean clone of 08d040c and stopped in release 1.0's top route, to give the
  ECO's route the machine's cores
