Top parasitics: the global route's estimate against extraction
==============================================================

The route stage balances the top's clock tree and repairs setup, slews and
hold on the parasitics that ``estimate_parasitics -global_routing`` makes
from the global route with the platform's layer values. Extraction of the
routed top then moves the top's registers against the slices' by a different
amount from run to run (12.2 to 19.1 ps in five runs), and in
``make_signoff_31c16b4`` one scan input read 14.3 fF on the global route
against 5.2 fF extracted and lost 23 ps of hold at FF. This record compares
the two on the signed-off top of ``make_signoff_06164a8`` (the flow of
269aa53): the estimate on ``6_groute.odb`` as the route stage makes it, both
corners with their slice views, against ``6_route.spef`` read on
``6_route.odb``, net by net (``make parasitics-top``, run
``parasitics_top_1``). The estimate reproduces the route stage's own last
figures (SS setup -6.7 ps, FF hold 11.0 ps, top registers at a mean of
481.5 ps against the slices' 470.6 ps at SS).

Estimate against extraction
---------------------------

By net class, the H-tree being every clock net from the port to a slice tap
(sums over the class; Elmore is the wire's own delay to the farthest load)::

   class            nets  guide um  route um detour  C est fF  C ext fF  ratio   R est   R ext  ratio
   H-tree              8       394       393  0.997        68        53  1.282    8508    8012  1.062
   register tree      99      3824      3862  1.010       710       509  1.394  129655  113045  1.147
   register leaves   363     10031     10499  1.047      2221      1826  1.216 1004939  821151  1.224
   ports and spine  1939      6762      6657  0.984      1441      1158  1.244  405770  312681  1.298
   signal, long     3574    249824    254628  1.019     43745     47653  0.918 9045787 8554100  1.057
   signal, short   39377    109537    112588  1.028     24196     20371  1.188 10366695 8153498 1.271

Extracted capacitance and resistance per um of routed wire, by least squares
over the nets against their routed length by layer and via count, with the
platform's values (fF/um, ohm/um)::

   layer  C signal  C clock  C platform   R extracted  R platform  R rules
   M2      0.146     0.166     0.185        29.8         46.2        29.7
   M3      0.169     0.179     0.154        31.3         36.3        31.3
   M4      0.147     0.118     0.189        18.0         20.3        18.0
   M5      0.193     0.126     0.172        19.0         19.3        19.0
   M6      0.175       -       0.176        11.9         11.9        11.9
   M7      0.201     0.151     0.147        12.5         12.5        12.5
   vias V1 to V6: 17.7, 17.7, 17.7, 12.2, 12.2, 8.5 ohm extracted, 17.2, 17.2, 17.2, 11.8, 11.8, 8.2 ohm platform

The detailed route follows the guides closely, from 2 % shorter to 5 %
longer per class,
but it moves wire from M2 to M4 (short signal nets 34,543 um of M2 guides
against 29,792 um routed, 6,173 um of M4 against 12,159 um). The estimator
also draws a wire from every pin to the centre of its gcell (0.57 um) on M2,
about 44,000 um in all for 161,000 pins, with M2's full capacitance, while the
router reaches the pins through V1. The clock nets, with double spacing,
carry a fifth to a third less capacitance per um on M4, M5 and M7 than the
signal nets beside them, close to what the extraction rules give at twice
the minimum spacing between wires above and below (M4, 0.134 fF/um; M5,
0.135; M7, 0.164).

Clock arrival, mean over the sinks at SS::

   sinks                 estimate  extracted
   slice taps               254.8      233.2    -21.6
   top's tree, inputs       412.4      378.7    -33.7
   top's registers          481.4      444.1    -37.4

Cause
-----

The estimator takes one capacitance per layer for every net. The platform's
values overstate the clock nets by 22 to 39 % (their double spacing is not
seen) and the short signal nets by 19 % (the pin wires), and understate the
long signal nets by 8 % (M5 and M7 buses at minimum spacing). The top's own
tree, on M4 and M5 with many short leaves, is overstated more than the
H-tree, whose long M5 and M7 wires are nearer their true value, so
extraction speeds the top's registers by 37.4 ps and the slices' by 22.0 ps
(taps, and the view's latency at the taps' lower slew). Measured the
balance's way, extraction moves the difference between the two by 15.4 ps
at SS and 9.0 ps at FF; flat timing, with the slices extracted too,
measured 14.1 ps in ``make_signoff_269aa53``. The amount varies from run to run with
the share of the tree on each layer. Resistance is overstated on M2 and M3
(46.2 and 36.3 ohm/um against 29.7 and 31.3 in the extraction rules) and on
the pin wires (M1 at 70.4 ohm/um), which matters less than capacitance for
these nets.

Fix
---

The route stage can estimate with the project's own layer values
(flow/rdu_top/route_parasitics.tcl). Resistance is taken from the extraction
rules' tables. Capacitance is fitted by least squares to the extraction of
the routed top, over the length by layer that the estimator itself gives each
net, pin wires included, once for the signal nets and once for the clock
nets (scripts/layer_rc.py, ``make layer-rc-top``, which writes
flow/rdu_top/layer_rc_signal.tcl and layer_rc_clock.tcl). A clock layer with
too little wire to fit (M6, 19 um) takes the signal value. M2 comes out low
(0.123 fF/um for signal nets, 0.112 for clock nets) because its length there
includes the pin wires; the others lie near the per-um figures above:

   ======  ==============  =============  ============
   layer   signal fF/um    clock fF/um    R ohm/um
   ======  ==============  =============  ============
   M2      0.123           0.112          29.7
   M3      0.169           0.171          31.3
   M4      0.183           0.129          18.0
   M5      0.198           0.126          19.0
   M6      0.181           0.181          11.9
   M7      0.202           0.158          12.5
   ======  ==============  =============  ============

Since the estimator has one value per layer, ``estimate_route_parasitics``
estimates twice, with each set, writes both as SPEF, and reads back the signal
estimate with the clock nets' sections taken from the clock one. Reading a
SPEF that holds only the clock nets does not work: read_spef drops every
other net's parasitics (44,964 drivers unannotated). After the merged read,
repair_hold with the route stage's 12 ps margin added 185 cells and left FF
hold at 12.01 ps on the incremental estimates of the changed nets, and
11.81 ps when every net was estimated again.

The same comparison with the project's values::

   class            C est fF  C ext fF  ratio    R est     R ext  ratio
   H-tree                 54        53  1.022     8188      8012  1.022
   register tree         513       509  1.008   122921    113045  1.087
   register leaves      1837      1826  1.006   865998    821151  1.055
   ports and spine      1341      1158  1.158   353149    312681  1.129
   signal, long        47422     47653  0.995  8026730   8554100  0.938
   signal, short       21401     20371  1.051  8967666   8153498  1.100

Balance
-------

The balance's own measure, the mean of the top's registers against the mean
of the slice taps plus the view's latency at the taps' slew (ps)::

                         SS top  SS slices  top-slices   FF top  FF slices  top-slices
   platform estimate     481.5     470.6       10.9      290.3     279.0       11.3
   project estimate      438.9     443.3       -4.4      264.7     262.4        2.3
   extracted             444.1     448.6       -4.5      273.4     271.2        2.3
   shift, platform                            -15.4                            -9.0
   shift, project                              -0.1                            -0.1

With the project's values the balance can aim at the slices' mean with no
bias: on this top the difference moves by 0.1 ps at either corner. Both
levels come out about 5 ps early at SS (9 ps at FF) against extraction, which
the balance does not see.

Hold and setup by endpoint
--------------------------

Worst slack (ps) on the paths from the input ports, from the spine stations
into the slices, and from the slices to the stations::

   paths              platform  project  extracted
   all, hold FF          11.03     3.79       0.12
   ports, hold FF        11.03    12.01       7.28
   to slices, hold FF    29.77    25.05      21.18
   from slices, hold FF  12.04    17.70      16.28
   all, setup SS         -6.65    13.80      -8.14
   ports, setup SS       -6.65    13.80      -2.33

The worst extracted hold paths (0.12 to 3.6 ps at FF) end on the output
stage's skid register and scan inputs, where the platform estimate read 12.7
to 16.5 ps and the project's 5.7 to 8.8 ps. The scan inputs of the earlier
case read the same here: ``scan_in[9]``, 75 um of M2 along the die edge,
13.97 fF with the platform's values, 9.40 fF with the project's, 5.18 fF
extracted.

Route stage with the project's values
-------------------------------------

The route stage was run up to the end of its repair rounds (``6_groute.odb``,
no detailed route) from the signed-off ``5_cts.odb``, with
``estimate_route_parasitics`` in place of every ``estimate_parasitics
-global_routing`` (four in route.tcl, two in clock_balance.tcl) and the
balance aimed at the slices' mean (run
``top_route_parasitics_1``, 2 threads). The global route was the same as in
``make_signoff_06164a8``, and the balance read the figures above (target
4.4 ps after the top's registers at SS, within its 10 ps threshold, no delay
buffer). Each estimate took 51 s. ``route_repair.txt``::

   global route: SS setup -39.7 ps (TNS -788.4 ps), hold -4.1 ps; FF setup 174.4 ps (TNS 0.0 ps), hold -5.9 ps; pins over the slew limit 0
   after repair: SS setup -5.1 ps (TNS -31.4 ps), hold 15.1 ps; FF setup 182.2 ps (TNS 0.0 ps), hold 11.3 ps; pins over the slew limit 520
   after round 2: SS setup 13.6 ps (TNS 0.0 ps), hold 15.1 ps; FF setup 182.2 ps (TNS 0.0 ps), hold 5.8 ps; pins over the slew limit 0
   cells added 1903, global route overflow 0 (database gcells)

The second round's setup repair took FF hold from 11.3 to 5.8 ps, under the
12 ps margin, and the round repairs hold only below zero, so the top went to
the router with 5.8 ps of estimated hold. With the platform's values the
same step had ended at 11.0 ps, which extraction turned into 0.1 ps.

A top routed on the project's values (``parasitics_top_2``)
-----------------------------------------------------------

The route stage ran with these values in ``trial_46a4589`` (*Make signoff
from a clean checkout*), and ``make parasitics-top`` then compared its own
global route with its own extraction, out of the sample that the values were
fitted on. The balance, as the route stage measures it:

.. list-table::
   :header-rows: 1

   * - values
     - top less slices, estimate
     - extracted
     - shift
   * - project's, SS
     - -4.4 ps
     - -5.1 ps
     - -0.7 ps
   * - project's, FF
     - +2.3 ps
     - +1.9 ps
     - -0.5 ps
   * - platform's on the same routes, SS
     - +10.9 ps
     - -5.1 ps
     - -16.0 ps
   * - platform's on the same routes, FF
     - +11.3 ps
     - +1.9 ps
     - -9.4 ps

Worst slack by path class, estimate on the global route against the
extracted routed top (ps):

.. list-table::
   :header-rows: 1

   * - paths
     - check
     - project's estimate
     - platform's estimate
     - extracted
   * - all
     - hold FF
     - 5.80
     - 2.36
     - 1.60
   * - from the input ports
     - hold FF
     - 5.80
     - 2.36
     - 1.60
   * - stations into the slices
     - hold FF
     - 25.15
     - 29.79
     - 20.70
   * - slices into the stations
     - hold FF
     - 12.55
     - 2.84
     - 12.57
   * - all
     - setup SS
     - +13.58
     - -31.33
     - -39.84
   * - from the input ports
     - setup SS
     - +14.85
     - -25.76
     - -5.58

Capacitance by class stays within 1.4 % for the H-tree, the register tree
and the leaves, and within 0.4 % for long signal nets; the ports and spine
class reads 20 % high and short signal nets 5.6 % high. The shift of the
balance is now under a picosecond, so the balance aims at the slices' mean
with no bias. Setup is the weak side: the worst path reads +13.6 ps on the
estimate and -39.8 ps extracted, 214 endpoints below zero, where the
platform's values read -31.3 ps; the ECO's threshold swaps took it to
-12.2 ps in the flow's report and sign-off read +2.6 ps.

Open
----

The values are fitted to the extraction of the same top that they are
compared with, so the 0.1 ps is an in-sample figure. Fitted on a random half
of the nets, they give the other half's capacitance within 1 % for the clock
nets and within 2.3 % for the signal nets (three draws each), and the clock
values lie within 7 % of the rules' entries at double spacing, which do not
depend on the fit.

No layer value follows a net's neighbours. Isolated wires at the die edge
extract at 0.06 to 0.13 fF/um and wires in the M7 buses at 0.28 fF/um, so the
estimate stays optimistic for hold on the former and for setup on the
latter: the worst extracted setup path (``beat_data[82]``, -8.1 ps) ends in
81.5 um of M7 that loads its buffer with 23.5 fF extracted, 13.9 fF with
the platform's values and 18.4 fF with the project's, and the project's estimate reads +13.8 ps of
setup at SS where extraction reads -8.1 ps.
