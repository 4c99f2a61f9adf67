Hand-off views
==============

``make handoff`` was run on the final databases of ``make_signoff_06164a8``
(both levels signed off), in a build folder whose level folders link to
that run's, at three threads on three cores. Nothing upstream was rerun
(``make -n handoff`` lists only the hand-off's own steps).

First run (``handoff_1``, 7cf3c3c)
----------------------------------

The run took 4 min 27 s and wrote 26 files, 340.3 MB:

.. list-table::
   :header-rows: 1

   * - file
     - ``rdu_slice`` (bytes)
     - ``rdu_top`` (bytes)
   * - GDS
     - 53,596,544
     - 130,293,578
   * - LEF
     - 68,598
     - 146,844
   * - Liberty, SS / TT / FF
     - 219,497 / 218,879 / 218,732
     - 652,789 / 652,188 / 651,786
   * - netlist
     - 3,983,468
     - 9,910,480 (both modules)
   * - SPEF
     - 55,449,749
     - 84,232,940
   * - SDC, six each
     - 1,644 to 1,659
     - 2,982 to 4,166

The delivered SDC and the top's views use the SPEF of the final stage, not
sign-off's, because each level's sign-off compares the committed views with
these and so needs them before it runs. Read with sign-off's parasitics of
the same databases, which carry the kit's via resistances, the mean
arrivals come out the same to 0.1 ps (top ``clk`` 444.1 ps at SS and
273.4 ps at FF, slice 230.4 ps at SS).

The first sessions, before 7cf3c3c, read the kit's sequential libraries as
they are. In the shift mode the check then found the registers behind the
clock gates untimed, with the ports of slice chain 1 and top chain 8, and the
mean arrival of the shift mode came from the other registers alone. The clock gates' clock-to-output arcs carry
the condition ``(ENA) + (!ENA * SE)``, under which OpenSTA kept only the
falling edge at the gated clock's output::

   bank[0].u_pipe.a1_mask[0]$_DFF_P_/CLK   (clk ^) r ---:---   f ---:---
                                           (clk v) r ---:---   f 5174.90:5209.40

The sessions now read copies without the condition
(scripts/icg_lib_without_condition.py, 10 arcs in each library).

.. list-table::
   :header-rows: 1

   * - shift mode, SS
     - kit libraries
     - without the condition
   * - top ``clk`` mean arrival
     - 457.7 ps
     - 444.1 ps (as in the functional mode)
   * - unconstrained ports, slice and top
     - 2 and 2 (one chain each)
     - 0 and 0
   * - unconstrained endpoints and inputs, slice and top
     - 3,666 and 9,728
     - 0 and 0

``make handoff-check`` then passed, 107 items in 1 min 24 s. It failed on a
copy of the folder without ``rdu_top_TT.lib`` (manifest and Liberty items),
on an SDC with an output delay on a port ``slice_busy`` that does not exist
(``Warning 366: port 'slice_busy' not found``), and on one with the output
delays of the shift mode taken out (306 unconstrained ports). ``signoff run
--only rebuilt`` passed 7 of 7 items at each level and failed with one built
SDC missing. The router's pin access found an access point for all 891 pins
of the top's view and 273 of the slice's, but it did the same with the top's
pins buried under an added M5 obstruction, so it is not a test of the view
and is not in the check.

``make handoff-compare`` timed the top's Liberty against its netlist with
the SPEF, both under the delivered SDC of the functional mode, and found the
model's port slacks higher, by up to 39.8 ps for input setup and 31.3 ps for
output hold at SS (table in *RDU integration*, Hand-off views). With the
derates set to 1 in both sessions, inputs agree within 7.4 ps and output
setup within 7.0 ps, while output hold stays up to 32.9 ps higher: the
model's constraints miss the derates of the engine's tree, and each output
has one clock-to-output arc.

Second run (``handoff_2``, ac3a06b)
-----------------------------------

The same target from an empty folder took 4 min 34 s and wrote the same 26
files. Every committed LEF and SDC in ``views/`` equals the one built
(``signoff run --only rebuilt``, 7 of 7 at each level), the top's SS Liberty
and LEF are byte for byte those of the first trial session, and
``make handoff-check`` passed 107 items in 1 min 16 s.

Not run: ``make signoff`` with the views built before each level's sign-off,
and a route of the top's view in a chip.
