RDU integration
===============

The RDU is delivered as one hardened block, ``rdu_top``, of 179.712 x
328.32 um in ASAP7, with four copies of the hardened slice ``rdu_slice`` and 16
SRAMs inside. The accelerator carries eight of these engines, one per scale-up
port, and each is an independent instance with its own link, local gradient,
output and APB interfaces. Every signal pin is on the north or south edge,
but for scan pins of chains 1, 3, 4, 6, 8 and 9 on the east and west edges, and the supply is
taken from bumps on the block's M9 straps.

The behaviour at the ports and registers is specified in the *RDU interface*
manual and the design in the *RDU specification*. This manual gives what the
chip needs to place, connect, time and test the block.

Ports and budgets
-----------------

The budgets are external delays in the functional mode, counted from the
mean arrival of ``clk`` at the engine's port registers, not from the edge at
the ``clk`` pin. The chip must therefore deliver ``clk`` to the pin earlier by
the engine's insertion delay (see Clocks), so that the link layer and the
output consumer see the budgets at the pins. The time left inside the engine is the 1 ns period less the
external delay and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 16 22

   * - ports
     - edge
     - external delay
     - inside the engine
     - first element inside
   * - ``link_valid``, ``link_data``, ``link_peer``, ``link_last`` (in)
     - north
     - 400 ps
     - 570 ps
     - link stage register
   * - ``link_ready`` (out)
     - north
     - 450 ps
     - 520 ps
     - register
   * - ``grad_valid``, ``grad_data`` (in)
     - south, west of the spine
     - 550 ps
     - 420 ps
     - gradient stage register
   * - ``grad_ready`` (out)
     - south, west of the spine
     - 450 ps
     - 520 ps
     - register
   * - ``out_valid``, ``out_data``, ``out_last`` (out)
     - south, east of the spine
     - 500 ps
     - 470 ps
     - output register
   * - ``out_ready`` (in)
     - south, east of the spine
     - 550 ps
     - 420 ps
     - load enables of the output register and its skid entry
   * - APB ports and ``irq``
     - south, west end
     - 4 ns
     - 5.97 ns
     - registers on ``pclk``
   * - ``scan_in``, ``scan_out``
     - chain 10 south, east end; chains 8 and 9 and the slices' chains as in
       *Floorplan and pins*
     - 500 ps
     -
     - quiet in the functional mode

In the scan shift mode every port has an external delay of 4 ns against a
10 ns clock. Every input is driven by a BUFx4_ASAP7_75t_R and every output
drives 5 fF. ``out_ready`` has no figure of its own in the requirements and
takes 550 ps, the stricter of the two input budgets. ``scan_en`` and
``test_mode`` are constant within a mode.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - scan shift
     - note
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - enters at the south edge on the spine's centre line, x = 89.856 um
   * - ``pclk``
     - 100 MHz
     - 100 MHz
     - asynchronous to ``clk``, south edge, west end
   * - ``rst_n``
     - asynchronous, active low
     -
     - core reset
   * - ``presetn``
     - asynchronous, active low
     -
     - APB reset, also resets the core

The two clocks have no phase relation, and every crossing between them is a
toggle handshake inside the block, so the chip constrains them as asynchronous
groups. The block's own tree, the H-tree and the slices' trees included,
delays ``clk`` from the pin to the registers as the table gives (flat timing
of both routed levels, run ``flat_timing_1_0_1c``; the specification's
limit is 595 ps). The chip's clock tree must deliver ``clk`` to the pin
earlier by the mean arrival, so that the engine's port registers see the
chip's clock edge, and must allow for the spread when it balances the block
against the link layer and the other neighbours on ``clk``.

.. list-table::
   :header-rows: 1

   * - corner
     - earliest register
     - mean of the top's registers
     - latest register
     - skew
   * - SS
     - 407.6 ps
     - 439.0 ps
     - 496.0 ps
     - 88.3 ps
   * - TT
     - 306.3 ps
     - 335.0 ps
     - 396.6 ps
     - 90.3 ps
   * - FF
     - 249.6 ps
     - 276.8 ps
     - 342.8 ps
     - 93.2 ps

Both resets may be asserted and released at any time, since each is
synchronized inside. Each must stay low for at least 40 ns and for at least
four cycles of each running clock, which four ``pclk`` cycles at 100 MHz
cover. After the release the core leaves reset within four ``clk`` cycles
and the slices then clear the window for 128 cycles. Their effects are given
in *RDU interface*, Resets. A reset of the link path alone should use ``rst_n``, which
keeps the software configuration, while ``presetn`` returns the engine to
CLEAR with ``CTRL.ENABLE`` at 0. No port takes a transfer while the logic
behind it is in reset.

Floorplan and pins
------------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - link
   * - south, west of the spine
     - local gradient
   * - south, east of the spine
     - reduced output
   * - south, west end
     - APB and ``pclk``
   * - south, east end
     - ``scan_en``, ``test_mode``, ``scan_in[8]`` and chain 10 (``pclk``)
   * - east edge, in the channel between the slices
     - ``scan_out[8]`` and ``scan_in[9]``: chain 8 runs through the top's
       southern half of registers, chain 9 through the northern half
   * - north, east of the link pins
     - ``scan_out[9]``
   * - beside each slice's scan pins
     - that slice's two chains: chain 0 of the lower slices on the south
       edge and chain 1 of the upper slices on the north edge, next to the
       bus pins; chain 1 of the lower and chain 0 of the upper slices on the
       west or east edge, in the channel between the slices
   * - south, spine centre line
     - ``clk``
   * - south
     - ``rst_n`` and ``presetn``
   * - east and west
     - scan chains of the slices on that side, in the channel between them

The link layer should therefore sit north of the block, and the local gradient
source, the output consumer and the APB south of it. The block's internal
floorplan is given in *RDU specification*, Floorplan.

.. list-table::
   :header-rows: 1

   * - pins
     - layer
     - count
   * - signal pins on the north and south edges, ``clk`` excepted
     - M5
     - 878
   * - scan pins at the channel on the east and west edges
     - M4
     - 10
   * - ``clk``
     - M7
     - 1
   * - ``VDD``, ``VSS``
     - M8 and M9 straps
     - 2

The exact pin positions are in the block's LEF. The LEF obstructs M1 to M7
over the whole block, less a lane to each edge pin, so the chip routes
nothing over the engine below M8, and M8 and M9 carry the engine's own
supply straps.

Placing the engines
-------------------

Each of the eight engines is one instance of ``rdu_top``, with an outline
of 179.712 x 328.32 um (59,003 um2). The block is built in R0. Any
orientation keeps it correct, since its pins, straps and bump sites turn with
it, but R0 and MY keep the link pins on the north edge and the gradient,
output and APB pins on the south edge, which matches one link layer above a
row of engines. The origin must lie on the placement grid of the kit
(0.054 um in x, 0.27 um in y), so that the engine's rows and tracks stay on
the chip's. The pins are only on the four edges, so the space between two
engines needs no more than the chip's own routing to those pins, and the
scan pins at the east and west channel need a route to the chip's scan
controller.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the final databases
into ``build/handoff/``, one folder a level, and lists every file with its
size, SHA-256 and the commit that built it in ``build/handoff/MANIFEST.json``.
The H-tree script (flow/rdu_top/clock.tcl) and this manual are handed over by
reference, with their hashes in the manifest. The LEF of both levels and the
SDC files are also committed in ``views/``, and sign-off compares them with
the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - view
     - levels
     - content
   * - GDS
     - ``rdu_top``, ``rdu_slice``
     - layout of the routed block, the slices' layout placed in the top's.
       The SRAMs are abstracts with no layout, so the memory's own GDS must
       be merged in.
   * - LEF
     - ``rdu_top``, ``rdu_slice``
     - abstract with the outline, pins and obstructions. The top obstructs M1
       to M7 over the whole block, less a lane as deep as the pins to each
       signal pin at the edge, and its supply pins are its M8 and M9 straps.
   * - Liberty
     - ``rdu_top``, ``rdu_slice``, one per corner (SS, TT, FF)
     - timing model of the routed block with its extracted parasitics (the
       top's from its final stage, with the slices through their own model of
       the same corner), each written in a session with that corner alone
       and from constraints without the clock ports' driving cell, so that its
       arcs are not slowed by that cell
   * - netlist
     - ``rdu_top``, ``rdu_slice``
     - Verilog of the routed netlists with the scan chains. The top's file
       holds the ``rdu_slice`` module too, instanced four times.
   * - SPEF
     - ``rdu_top``, ``rdu_slice``
     - parasitics extracted from the routed layouts by their final stage.
       ASAP7 has one set of extraction rules, so the same file serves every
       corner.
   * - SDC
     - ``rdu_top``, ``rdu_slice``, functional and scan shift, one per corner
     - clocks, uncertainty, derates, exceptions and the port budgets, the
       slice's at 300 ps on every port

The budgets in the delivered SDC count from the ``clk`` and ``pclk`` pins.
The project's own constraints refer them to a register near the mean clock
arrival, which only a session with the layout and the sign-off helper can
find. In the delivered files that mean arrival is a number for each corner,
added to every input delay and taken from every output delay, so a file
reads in a plain OpenSTA session with its netlist and nothing else. The
files propagate the clocks, because the numbers hold only with the block's
own tree. The arrivals are the mean over all registers of a clock, midway
between the early and the late arrival, measured on the final databases
with the final stages' parasitics: the top's of release 1.0.1 (run
``top_1_0_1``), the slice's of release 1.0, which release 1.0.1 keeps
(run ``release_1_0``).

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - SS
     - TT
     - FF
   * - ``rdu_top``
     - ``clk``
     - 439.0 ps
     - 335.0 ps
     - 276.8 ps
   * - ``rdu_top``
     - ``pclk``
     - 92.4 ps
     - 67.9 ps
     - 54.6 ps
   * - ``rdu_slice``
     - ``clk``
     - 230.4 ps
     - 167.9 ps
     - 133.4 ps

With the kit's Liberty as it is, OpenSTA drops the rising edge of every
gated clock in the scan shift mode, because the clock gates' clock-to-output
arcs carry an enable condition that the mode's case analysis leaves open, so
the registers behind the gates go untimed. The hand-off views were measured
and checked with the kit's sequential libraries read without that condition
(scripts/icg_lib_without_condition.py), and a timing run of the shift mode
should read them the same way.

The top's Liberty model reads higher port slacks than its routed netlist
does on most ports, because its setup and hold constraints do not carry the 5 % derates
of the engine's own clock tree, and each output has one clock-to-output arc,
the latest, which also serves hold. ``make handoff-compare`` times both under
the delivered SDC. The table gives the largest difference over the port
groups (model less netlist, run ``handoff_compare_4`` on the views of
``top_1_0_1``). Timing at the engine's ports
must therefore be signed off on the netlist with its SPEF, as the project's
own flat timing does, and the model serves placement and early budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - SS
     - FF
   * - inputs
     - setup
     - +47.0 ps
     - +30.1 ps
   * - inputs
     - hold
     - +29.8 ps
     - +18.4 ps
   * - outputs
     - setup
     - +7.5 ps
     - +2.5 ps
   * - outputs
     - hold
     - +34.6 ps
     - +21.5 ps

On the setup of some outputs the model reads below the
netlist, by up to 7.1 ps at SS and 5.7 ps at FF.

``make handoff-check`` reads the views back: the manifest against the files,
the GDS cells, the LEF and Liberty of both levels and their pins against the
netlists, the netlists linked, and every SDC read on its netlist with no
unmatched object and no unconstrained port.

A flat timing run reads the routed netlists of both levels, links the top,
and reads each level's SPEF, the slice's once per instance. The top's port
budgets count there from the mean arrival at the top's own registers, as in
the top's sign-off and the delivered SDC, so the slices' registers are left
out of that mean.

Slice abstract
--------------

The slice abstract is used by the top's own flow and is handed over with the
slice GDS. Its outline is 70.416 x 146.88 um. Every signal pin, the clock tap
included, is on M4 on one vertical edge (west in R0), in one order for all
four copies, with the clock tap at the middle of that edge. The supply pins are
the slice's M6 straps. M1 to M4 are obstructed over the whole slice, M4
less a lane to each pin. M5 is obstructed over the whole slice except a
window over each pin, three M5 tracks to either side of its centre, inside
the 0.24 um pin column along the pin edge, which the slice keeps free of M5
by a routing obstruction of its own, so that the top can reach each pin from
above as well as from the side. The obstructions over the pin column on M4
and M5 carry the layer's minimum width as their design-rule width, so that
the top's router keeps the minimum spacing from them and not the wide-metal
spacing. On M6 the slice obstructs the lower two thirds of each 8.64 um
band, the pin column included, and leaves the upper 2.88 um (45 of 135
tracks) free for the top's wires over the whole width. Nothing above M6 is
obstructed.

The timing views, one Liberty a corner, are written from the routed slice
with its extracted parasitics, each in a session that loads that corner
alone. Beside each is the slice's clock latency at that corner, the mean,
earliest and latest register, for clock-port slews from 0 to 120 ps; the
top's tree is balanced to it at the slew of its taps.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M8
and M9 straps, 1.6 um wide on a 10.8 um pitch (M8 horizontal at an offset
of 9.8 um, M9 vertical at 2.7 um). The chip feeds them from bumps of 16 um
on a 50 um pitch for each rail, with the VSS array offset by half a pitch in
x and y from the VDD array and both arrays centred on the block, so that
each bump lands on one or two M9 straps of its own net. The bump
positions that sign-off's drop analysis assumes are in
signoff/rdu_top_bumps.toml (generated by flow/rdu_top/bumps.tcl). The
block's share of the static IR drop, 3 % per rail, is measured from those
bumps to every cell, and the drop in the package and bumps is the chip's.

The block's power on the sustained workload is 118.16 mW, with each slice
at its own run's 25.69 mW (run ``signoff_top_1_0_1c``). This is an
estimate, because the 16 SRAMs are counted at the specification's 3 mW
each (48 mW in all) on an abstract model, and stands until the real
memory's views are available. The static drop at that power is 1.55 % on
VDD and 1.65 % on VSS for the top and 1.79 % and 2.12 % with the slice's
own drop added, again an estimate for the same reason.

Estimates
---------

Every figure that rests on the SRAM is an estimate, because the SRAM is an
abstract view with a typical-only timing model. This covers the timing of paths
into and out of the SRAMs at SS and FF, the SRAM power and the IR drop that
follows from it, and the SRAM area and blockages. *RDU specification*,
Estimates, gives the full list.

Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` 1.0 GHz, ``pclk`` 100 MHz
   * - scan shift
     - 1
     - 1
     - both 100 MHz
   * - scan capture
     - 0
     - 1
     - both 100 MHz

The block has eleven chains, mapped to ``scan_in[10:0]`` and
``scan_out[10:0]`` as given in *RDU interface*, Scan. Their lengths are
those of the final netlist (26,027 scan flops in all, run
``checks_1_0_1c``), and a full load or unload at 100 MHz takes as
many shift cycles as the longest chain, 4,798 cycles or 47.98 us.

.. list-table::
   :header-rows: 1

   * - chain
     - registers
     - flops
     - inverting
     - shift time at 100 MHz
   * - 0, 2, 4, 6
     - chain 0 of slices 0 to 3
     - 2,032 each
     - no
     - 20.32 us
   * - 1, 3, 5, 7
     - chain 1 of slices 0 to 3
     - 2,033 each
     - yes
     - 20.33 us
   * - 8
     - the top's ``clk`` registers, southern half
     - 4,797
     - yes
     - 47.97 us
   * - 9
     - the top's ``clk`` registers, northern half
     - 4,798
     - no
     - 47.98 us
   * - 10
     - the top's ``pclk`` registers
     - 172
     - no
     - 1.72 us

An inverting chain delivers the complement of what was shifted in, because
the kit's scan flop has only an inverted output. ``test_mode`` opens every
clock gate, so a capture cycle clocks every register. ``rst_n`` and ``presetn``
are held high in both scan modes, because the reset synchronizers are on no
chain. The SRAMs are neither read nor written while ``scan_en`` is 1.

Link layer obligations
----------------------

The engine relies on the following behaviour of the link layer.

1. Each peer of the round's mask sends one chunk per round and marks its last
   flit with ``link_last``. Software writes ``PEER_MASK`` to the peers that the
   link layer will deliver before the round begins.
2. The link layer holds back every peer's next chunk until the round has
   ended, which the engine shows by raising ``link_ready`` in the next
   ACCUMULATE. A flit from a peer that has finished the round is taken,
   dropped and flagged in ``ERROR.PEER``, so it is lost, not deferred.
3. ``link_ready`` falls in the cycle after the edge that takes the last
   ``link_last`` of the masked peers. The link layer keeps offering any flit
   that it is offering at that time, and the engine takes it in the next round.
4. A flit offered with ``link_valid`` stays unchanged until it is taken.
5. To reach the sparse rate the link layer offers a flit in every cycle that
   it has one. The engine then takes just under 8 entries per cycle
   (*RDU specification*, Throughput).

Output and gradient obligations
-------------------------------

``out_ready`` drives the load enable of the output register and its skid entry
combinationally, the load enables of the output register and its skid
entry (516 flops). It must arrive within its 550 ps budget, which
leaves 420 ps inside the block to fan out to those flops. ``out_valid``,
``out_data`` and ``out_last`` come from registers, so the consumer may form
``out_ready`` from them without a loop through the block. ``out_ready`` may be
toggled in any pattern.

The local gradient source sends exactly 256 beats in each MERGE, in order of
the element index, as ``grad_ready`` allows. The window holds 4,096 elements,
because the block is built with four banks per slice (*RDU specification*,
Size).

Releases
--------

Release 1.0.1 has the function, registers, outline, pins and pin order of
release 1.0, and its crossings keep every word stable under reset
(*RDU interface*, Configuration crossing). The top is laid out anew, so its
netlist, SPEF, GDS, Liberty, SDC and scan chains are its own; the slice's views
are release 1.0's. The top's figures here are those of the
release run (``release_1_0_1``), whose layout equals byte for byte that of
``top_1_0_1``, the run that the figures' names give.

Release 1.1, which adds ``ERROR_INFO`` at 0x028 and reads ``ID`` as
0x5244_0204 by an ECO of release 1.0's routed top, is deferred and has no
delivered views.

Scan shift leaves arbitrary values in ``ERROR``, as in every other register,
and ``rst_n`` alone keeps it, so ``presetn`` must be asserted after a scan
test before the block is used.
