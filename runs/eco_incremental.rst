Incremental ECO route
=====================

The ECO stage (flow/common/eco.tcl) works on the routed top. Threshold swaps
change no wire. Hold buffers cut nets: each buffer goes in ahead of an
endpoint that misses hold, is placed with every other cell locked, and the
cut nets lose their wires. Before a9274d5 those nets were routed by
``global_route -end_incremental`` and ``detailed_route`` in the ECO's own
session, with a retry that stripped the net of any pin that the router
reported without access point (DRT-1231). In ``make_signoff_31c16b4`` that
re-routed the whole top and ended at 319 violations on clock nets against
the M1 and M2 rails.

Cause
-----

The detailed router does not keep to the changed nets when it reads a routed
database in a session of its own. ``eco_route_session_1`` ran
``detailed_route`` (one pass) on the signed-off top of
``make_signoff_269aa53``, unchanged, in a fresh session. The router analysed
the access of every pin and assigned tracks to every guide in the database,
with exactly the counts of the route stage's full route::

   #scanned instances     = 47655
   #stdCellPinCnt         = 159263
   [INFO DRT-0267] cpu time = 00:36:20, elapsed time = 00:07:19, memory = 572.47 (MB), peak = 582.86 (MB)
   [INFO DRT-0157] Number of guides:     458698
   [INFO DRT-0184] Done with 212874 vertical wires in 7 frboxes and 159587 horizontal wires in 12 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 80% with 406 violations.
       elapsed time = 00:27:21, memory = 15126.90 (MB).
   [ERROR DRT-1231] Pin u_drain_unit.u_return_fifo.storage\[1\]\[11\]$_DFF_P_/SE does not have access point

Its first pass swept every worker of the die with the memory of a full route
(15.1 GB at 80 %, against 16.2 GB at the same point of the route stage's
first pass), read 406 violations in a top that the route stage had left at 0, and
stopped on a pin without access point although nothing had changed. The
router keeps a net's wires only in its first three passes, which route nets
without wires alone; from the fourth pass on it rips up the nets at every
violation, whichever nets they are. So a hold ECO in that session inherits
hundreds of violations spread over the die, and DRT-1231 comes from the
session, not from the new buffers: in ``make_signoff_31c16b4`` it named the
SE pin of ``g_spine[0].u_beat_fifo.storage[2][70]`` and here the SE pin of a
return FIFO flop, both on scan-enable nets that no ECO touched. The router
raises it for a net taken into a worker whose pin has no access point inside
that worker's box. The retry then stripped the scan-enable net and ran the
same whole-die router again, and in ``make_signoff_31c16b4`` its passes read
20,262, 3,780, 2,641 and 396 violations, like a full route. Why that second
call started above the first pass of ``eco_route_session_1`` was not
established.

The incremental global route does not limit the detailed router either: the
routed database keeps the guides of all 45,360 nets, and after one net's
wires were destroyed ``global_route -end_incremental`` routed no net
(``Routed nets: 0``), since destroying wires does not make a net dirty.

This build's ``detailed_route`` has no option that holds the other nets'
wires, so OpenROAD's own incremental mode was not used.

Fix
---

The cut nets are now routed in a scratch session of their own
(flow/common/eco_route.tcl), started by the ECO stage:

1. The ECO session writes its database, with the cut nets' wires destroyed,
   as a DEF and lists the cut nets.
2. The scratch session reads the DEF and turns every other net into a special
   net whose shapes, segments, vias and the router's patches, are special
   wires. The router takes them as fixed shapes, cannot rip them up or move
   them, and analyses no access for their pins, so DRT-1231 cannot arise on
   an untouched net.
3. The global router guides the cut nets alone, on the route stage's layers
   and adjustment, and the detailed router routes them with the route stage's
   pass limit.
4. The scratch session writes the cut nets' wires as wire paths (points,
   vias and patches), and the ECO session encodes them into its own database.

A violation against a held net after the last pass is a held wire over the
only access point of a pin. When a new buffer lies under the violation, the
buffer moves out of that spot (a placement blockage over it and 0.5 um on
either side, every other cell locked), and the scratch session runs again.
Otherwise a held signal net named by the violation loses its wires and is
routed with the cut nets, and counts as touched. Clock nets are never routed
again, since that would move the clock arrivals that the buffers were sized
against. The stage runs the scratch session four times at most.

With no hold buffer the stage runs as before. From the signed-off
``6_route.odb``, the stage of 47154fc wrote a ``6_eco.odb`` byte for byte
the same as the signed-off one, with the same summary (266 threshold swaps,
``eco_signoff_path_2``, 1 thread).

The hold target of the buffers is ``ECO_HOLD_TARGET`` (ps at SS and FF,
0.0 on the sign-off path). ``make eco-hold-trial`` runs the stage on the
routed top in a folder of its own with the target raised, writes the DEFs
before and after, and compares them with scripts/untouched_wires.py, which
fails when any net outside the ECO's list differs in its routed paths,
connections or other properties, when a special net's wiring differs, when a
cell moved, or when a DEF cannot be read. It was seen to fail on bad
inputs (below).

Trial on the signed-off top
---------------------------

``eco_hold_trial_4``: ``make eco-hold-trial ECO_HOLD_TARGET=5`` at 6
threads on the routed top of ``make_signoff_269aa53``, flow of 47154fc.

The threshold swaps were those of the sign-off run (266, SS setup -21.9 to
+2.3 ps, FF hold +0.1 ps). At the 5 ps target, 14 endpoints missed hold at
FF, all with room in setup, and 14 BUFx2 buffers went in, in one round, with
a largest move of 1.3 um in legalisation. They cut 14 nets into 28.

The first scratch session routed the 28 nets to 16, 2 and then 1 violation
in each of its remaining passes: an M2 short between the access via of
``hold_eco_1111488``'s output and the held net ``_24142_``, whose M2 wire
runs over that pin. The buffer moved by 0.4 um, and the second session
routed the same 28 nets to 0::

   router attempt 1: 28 nets, violations by pass 16, 2, 1, 1, 1, 1, 1, 1, 1
     buffers moved: hold_eco_1111488
   router attempt 2: 28 nets, violations by pass 14, 1, 0
   hold buffers 14, endpoints left 0, router violations 0
   nets routed 28 (0 held nets released, 1 buffer moves), router sessions 307 s

The second session's detailed route took 1 min 13 s (41 um of wire, 129
vias). The stage took 6 min 44 s and the make target 7 min 0 s, with the
DEFs and the check. FF hold rose from +0.1 to +5.0 ps, without parasitics on
the new nets. The check of the DEFs::

   untouched wires: 45375 untouched nets, 45375 with the same routed paths (45360 routed nets before); 28 nets touched; 2 special nets; 47655 of 47655 cells in place, 14 new
   untouched wires: PASS

On the same DEF with one M3 segment of ``_00000_`` moved by 36 nm it read
``net _00000_: 1 routed paths lost, 1 gained`` and FAIL, with the inverter
``_33444_`` moved by 54 nm ``cell _33444_: PLACED ( 75384 182250 ) became
PLACED ( 75438 182250 )`` and FAIL, and on an empty DEF ``no NETS section``
and FAIL.

``eco_hold_trial_5`` ran the same flow at 8 ps. 63 endpoints missed hold at
FF, 60 BUFx2 buffers went in (3 endpoints had less than 30 ps of setup
slack) and cut 120 nets. Five buffers moved after the first session, one of
them again after the second, and the third session routed the 120 nets to
0, with no held net touched::

   router attempt 1: 120 nets, violations by pass 61, 20, 18, 15, 15, 6, 6, 5, 5, 5, 5, 5, 5, 5
     buffers moved: hold_eco_5111528, hold_eco_5711534, hold_eco_6011537, hold_eco_2611503, hold_eco_3711514
   router attempt 2: 120 nets, violations by pass 60, 14, 3, 2, 2, 1, 1, 1, 1, 1, 1, 1
     buffers moved: hold_eco_3711514
   router attempt 3: 120 nets, violations by pass 56, 13, 2, 1, 1, 0
   hold buffers 60, endpoints left 3, router violations 0
   untouched wires: 45329 untouched nets, 45329 with the same routed paths (45360 routed nets before); 120 nets touched; 2 special nets; 47655 of 47655 cells in place, 60 new

The moves were 1.2 um at most, the router sessions took 1,733 s and the make
target 30 min 48 s, with another run's router on the machine.

Earlier trials led to the buffer moves. In ``eco_hold_trial_1`` (flow of
3f8e1bc, 5 ps) the stage released ``_24142_`` instead, and the second
session routed 29 nets to 0 (15, 1, 0), with every other net unchanged. In
``eco_hold_trial_2`` (3f8e1bc, 8 ps) 60 buffers cut 120 nets, and 3 more
endpoints had no setup room. The first session ended at 5 violations, four
held signal nets were released, and the second ended at 1: a short between
``hold_eco_2611503``'s output and the clock net
``clknet_leaf_94_clock_top_regs``, whose M2 jog to a flop's clock pin runs
over the buffer. Clock nets are not released, so the trial failed with one
violation, while its other 45,325 nets kept their routed paths. In
``eco_hold_trial_3`` (8 ps, a draft of 47154fc) buffers moved out of their
last spot only: 5
moved after the first session, and one after each of the second (60, 14, 3,
2, 2, then 1) and third (57, 16, 5, 2, 2, then 1). Which buffers moved in
those sessions was not recorded. Since a buffer may move back to a spot that
it left, the blockages of a buffer's earlier spots now stay, and the run was
stopped in its fourth session.

The flow before a9274d5 was also run on the signed-off top with the same 14
buffers (``eco_old_flow_1``, a copy of its eco.tcl with the 5 ps target, 6
threads beside ``eco_hold_trial_2``). Its router again analysed every pin
(10 min 26 s), read 458,781 guides and assigned 212,913 and 159,607 wires,
and its first pass read 205 violations at 30 % and 312 at 60 % with 17.3 GB,
as the unchanged top did. It was stopped there after 22 min of that pass, to
give the cores to the trial.

.. list-table:: Hold buffers routed by the ECO stage, before and after
   :header-rows: 1

   * - 
     - ``make_signoff_31c16b4`` (flow before a9274d5)
     - ``eco_old_flow_1`` (flow before a9274d5)
     - ``eco_route_session_1`` (no change)
     - ``eco_hold_trial_4``
   * - top
     - its own placement
     - signed-off top
     - signed-off top
     - signed-off top
   * - hold buffers
     - 2
     - 14
     - 0
     - 14
   * - nets given to the router
     - every net
     - every net (159,263 pins, 458,781 guides)
     - every net (159,263 pins, 458,698 guides)
     - 28 cut nets
   * - violations by pass
     - stopped on DRT-1231, then 20,262, 3,780, 2,641, 396 and 319 in each
       pass to the 16th
     - 312 at 60 % of the first pass (stopped by hand)
     - 406 at 80 % of the first pass, stopped on DRT-1231
     - 16, 2, 1 (seven passes), then 14, 1, 0 after one buffer moved
   * - violations left
     - 319
     - (stopped)
     - (stopped)
     - 0
   * - router time
     - 43 min 58 s for the retry, 10 threads
     - 10 min 26 s of pin access and 22 min in the first pass, 6 threads
       shared
     - 7 min 19 s of pin access and 36 min in the first pass, 5 threads
     - 189 s and 118 s, 6 threads
   * - wires of the other nets
     - routed again over the whole top
     - (stopped)
     - (stopped)
     - 45,375 of 45,375 unchanged

What failed or went unchecked
-----------------------------

- Each router session sweeps the whole die in every pass, so a pass takes
  about a minute even for 28 nets, and a session that ends on a held wire
  spends its last passes on one violation: 307 s for 28 nets, 1,733 s for
  120.
- The trial's database was not signed off. Timing after the buffers is
  without parasitics on the new nets; sign-off extracts them.
- The router checks the new wires against the held ones as fixed shapes.
  The clock nets' double spacing is a rule of their own routing, and whether
  the new wires keep it from a held clock net was not checked.
- A DRT-1231 on a pin of a cut net, a new buffer's for one, would stop the
  scratch session; it was not seen.
- The slew stage (flow/rdu_top/slew.tcl) still routes in its own session
  with the old retry, and no metal-only ECO script exists yet. Either would
  route through the scratch session by adding its nets to the ECO's list.
- The old flow was not run to its end on the signed-off top
  (``eco_old_flow_1`` was stopped in its first pass), so the 319 violations
  of ``make_signoff_31c16b4`` were not reproduced there.
