RDU design review
=================

The findings below came from an independent reading of the requirements and
the plan before design work began. Each one is a concrete case that the plan
got wrong, worked through step by step, and the plan was then corrected.
R14 to R16 came from a second reading of the corrected plan, R17 to R22
from an independent reading of the four-bank configuration that the sizing
rule gave, and R23 from a reading of the crossings under reset after release
1.0 was signed off. The *RDU
specification* and the *RDU interface* manual state the design with every fix
in place.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The last peer's last flit is taken at cycle 0, after every other peer
       is done and the slices are idle. Round control sees all peers done at
       about cycle 2, while the flit's beats reach the slice ports at about
       cycle 5 and ``slice_idle`` falls at the top at about cycle 7. MERGE
       starts in between, and the entries either wait in the decoder FIFOs
       for the next round or are added after the local gradient.
     - serious
     - ACCUMULATE and MERGE end only when the link stage, decoder, decoder
       FIFOs and entry mux are empty, every credit is back, and
       ``slice_idle`` has been high for the slice-to-top delay since the last
       credit returned.
     - ``+test=late_peer``
   * - R2
     - ``link_ready`` stays high for about 16 cycles after the round's last
       ``link_last`` while the engine empties. The next round's chunk enters
       this round, its ``link_last`` counts as a repeat, and the next round
       never ends.
     - serious
     - ``link_ready`` falls in the cycle after the last masked ``link_last``
       is taken. The link layer holds each peer's next chunk until the round
       ends, and a flit from a finished peer is taken, dropped and flagged.
     - ``+test=rounds``
   * - R3
     - Updates to the two halves of one word, granted four cycles apart. The
       interlock compared elements, so the second read fell on the edge of the
       first write and returned an undefined word, and a compare by element
       missed lane updates still in A1. About one operation in 1,000 on random
       indices.
     - serious
     - Interlock, compare and forwarding work on the whole word, and every
       operation carries both lanes and writes the whole word.
     - ``+test=hazards``, grant distances 1 to 6 for one element and for the
       two halves of one word
   * - R4
     - With ``out_ready`` registered at its pin, a one-cycle stall loses or
       reorders a drain beat, and the only safe registered form halves the
       drain to 8 elements per cycle.
     - serious
     - ``out_ready`` drives the load enable of the output register and its
       skid entry directly (516 flops, about 420 ps inside the cycle).
     - ``+test=stalls``, and the ``out_ready`` paths in every timing run
   * - R5
     - After an even number of ``PEER_MASK`` writes the request toggle is back
       at 0. ``rst_n`` alone clears the core side, both toggles agree, and the
       core runs on the default mask while the register reads back the written
       one. ``presetn`` alone makes the core load reset values mid-round.
     - serious
     - Either reset clears both ends of every toggle crossing, the
       configuration is sent again after any reset, and round control stays in
       CLEAR until it has arrived.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``
   * - R6
     - ``rst_n`` falls while ``link_valid`` and ``link_ready`` are high. An
       asynchronous reset reaching synchronous-reset flops can leave
       ``link_ready`` metastable, and a synchronized one leaves it high at the
       edge where the link stage resets, so a flit that the link layer counts
       as sent is lost.
     - serious
     - Resets are asserted and released at clock edges in each domain, and
       every ready register is reset one stage ahead of the logic behind it.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``, a
       reset in each cycle of a transfer on every valid/ready port
   * - R7
     - The top's registers were balanced to the slice's tap-to-register
       latency alone, about 90 ps early at SS. Skew through the hierarchy
       comes to about 120 ps, and station-to-slice hold loses 90 ps at SS and
       50 ps at FF.
     - serious
     - The top tree's target is the root-to-tap arrival plus the slice's mean
       tap-to-register latency, balanced at SS and checked at FF.
     - the top's clock report after its tree (run ``top_cts_8``, estimated
       parasitics): through the hierarchy 83.3 ps at SS, 65.5 ps at FF,
       insertion 511.9 ps; the flat report of the routed levels (run
       ``flat_timing_1``, each level's extracted parasitics): skew 104.4 ps
       at SS, over the 100 ps target, and 70.4 ps at FF, insertion 494.5 ps,
       tap spread 4.2 ps. The tree is now balanced again on the global
       route's parasitics (``top_route_8``: 55.8 ps at SS and 47.5 ps at FF
       through the hierarchy on those parasitics, by the view's latencies),
       but flat (run ``flat_timing_2``) the slices' registers sat 213 ps
       after their tap at SS, not the view's 168.5 ps, so the skew was
       115.9 ps at SS. The view had been timed without the block's
       parasitics; written with them and read at the taps' slew
       (``abstract_7``, about 216 ps at SS), the flat report of the routed
       levels (run ``flat_timing_3``) gives a skew of 72.7 ps at SS,
       72.3 ps at TT and 73.1 ps at FF, insertion 486.9 ps, tap spread
       4.8 ps. Settled. The top's registers sat 19.8 ps before the
       slices' at SS there, from the global route's estimate of the top's
       tree; with the balance aimed 17.2 ps after the slices' mean on those
       parasitics, the flat report (run ``flat_timing_4``, on
       ``top_route_12``) gives 77.7 ps at SS, 71.0 ps at TT and 70.0 ps at
       FF, the top's registers 6.4 ps after the slices' at SS, insertion
       492.2 ps, tap spread 0.4 ps, and every flat setup and hold check
       passes. On the top from ``make signoff`` (run
       ``make_signoff_269aa53``) flat timing gives 82.4 ps at SS, 76.7 ps
       at TT and 73.4 ps at FF, insertion 488.9 ps, tap spread 3.8 ps, and
       every flat check passes
   * - R8
     - About 2 W/mm2 (96 mW of SRAMs and some 35 mW of flop clock power on
       0.068 mm2). Scaled from a recorded ASAP7 grid that read 2.7 % at
       1.6 W/mm2 with one feed point per bump on a 50 um pitch, the top alone
       would read about 3.3 %, over the whole 3 % and far over the top's
       planned share of 2.0 %.
     - serious
     - Each bump is fed as several points spread over its pad on the M9
       straps, and the limit is split 0.5 % slice and 2.5 % top. With four
       banks the density falls to about 1.3 W/mm2 and one feed point would
       read about 2.2 %, so the pad feed is kept for margin.
     - signoff ir of the slice (run ``signoff_slice_4``, M5 straps every
       1.08 um over the SRAMs): 0.24 % on VDD and 0.47 % on VSS; of the top
       with each bump fed over its pad (run ``signoff_top_6``, the route
       without violations, signoff/rdu_top_bumps.toml): 1.66 % on VDD and
       1.77 % on VSS, under its 2.5 %; the sum, 1.90 % and 2.24 %, is under
       the 3 % (``signoff_top_5`` read 1.54 % and 1.73 %). Settled; the
       signed-off top (``signoff_top_10``) reads 1.62 % and 1.76 %, with the
       slice's 1.86 % and 2.23 %; the top from ``make signoff``
       (``make_signoff_269aa53``) reads 1.63 % and 1.66 %, with the
       slice's 1.87 % and 2.13 %
   * - R9
     - The plan's widths give about 29,000 cells per slice and 20,000 at the
       top. The rule "``BANKS`` nearest 25,000 cells" would then pick 7 banks
       and 28 SRAMs, below the required 8 and 32.
     - serious
     - The slice's stated size includes 8 SRAMs, so ``BANKS`` stays 8 unless
       the 8-bank slice exceeds 1.5 times the cell estimate, and the planned
       counts are corrected to the measured ones. The 8-bank slice gave
       51,361 logic cells, over the 37,500 of the rule, so ``BANKS`` is 4
       (29,519 logic cells).
     - run record *First synthesis* (runs first_synthesis_slice,
       first_synthesis_top and synthesis_4_banks_slice)
   * - R10
     - A flit with five to eight entries for one slice gives two beats, and
       the second left the decoder FIFO a cycle after the first and reached
       the slice port at 5 cycles, in about 10 % of random flits.
     - minor
     - The decoder FIFO is bypassed when empty, so the two beats reach the
       port at 3 and 4 cycles.
     - RTL assertion on the decoder-to-port latency, active in every bench
       run
   * - R11
     - With the slices at y = 10.8 and 162.0 um their M6 tracks lie 16 nm off
       the top's in opposite directions. Each band loses a track to spacing,
       the slices' M6 supply pins are off the top's grid, and 140.4 um is not
       a whole number of bands.
     - minor
     - Slice heights and y origins are multiples of 8.64 um, and the reserved
       bands are 45 of every 135 M6 tracks.
     - floorplan check in CI (origins, heights, bands)
   * - R12
     - signoff adds the macro power to the SRAM Liberty's own 1.345 pJ per
       edge of ``rclk`` and ``wclk``, so each SRAM counts about 8.4 mW
       instead of 3 mW, about 270 mW for all 32.
     - serious
     - signoff reads a run-time copy of the SRAM Liberty without internal
       power, made outside the repository by a committed script, and each
       bank's clock gate stops its SRAM clocks while idle.
     - signoff power of the slice (run ``signoff_slice_3``): 25.75 mW on
       the workload, of it 12.02 mW for the four SRAMs, 3 mW each
   * - R13
     - The operations and drain data of banks 4 to 7 (about 330 wires) were
       planned over the first SRAM column on M5, which is vertical.
     - minor
     - They cross on M6 within the slice's two thirds of it (about 1,250
       tracks), which the slice's bands and straps leave free. With
       ``BANKS`` = 4 the slice has a single SRAM column at its far edge and no
       wire crosses it, so the finding no longer applies to the slice.
     - global route record *First placement of the slice* (run
       placement_4_banks), in which no wire crosses the single column and
       1,208 of its 2,100 M6 tracks are free
   * - R14
     - ``presetn`` alone returned round control to CLEAR while nothing cleared
       the slices, so the next round added onto the old sums.
     - serious
     - ``presetn`` also resets the core domain and the slices.
     - ``+test=reset_apb``
   * - R15
     - The first round after reset could hang, because the plan did not say
       when a ``PEER_MASK`` write takes effect. A round that started before
       the written mask arrived waited for all eight peers of the reset mask,
       while only the configured peers sent.
     - serious
     - ``CTRL.ENABLE`` starts the rounds, round control leaves CLEAR only once
       the configuration has arrived, and ``PEER_MASK`` is sampled on entry to
       each ACCUMULATE.
     - ``+test=apb``, ``+test=rounds``
   * - R16
     - Adder overflow could not reach ``ERROR`` because the slice had no port
       for it, and inferring it from drained values is wrong. +Inf followed by
       -Inf drains as a NaN with no flag, and +Inf added to 1.0 is no
       overflow.
     - minor
     - A registered ``slice_ovf`` output reaches ``ERROR.OVERFLOW`` through a
       spine station. Overflow is a finite plus a finite giving an infinity,
       and drain rounding of a finite sum to infinity counts as well.
     - ``+test=errors``
   * - R17
     - The integration notes gave the port budgets against the ``clk`` edge at
       the pin, while the constraints and sign-off count them from the mean
       clock arrival at the port registers. A link layer reading the notes
       would plan ``link_ready`` at 550 ps after its edge and get it up to the
       insertion delay later.
     - serious
     - The integration notes state the budgets against the mean arrival and
       ask the chip to deliver ``clk`` earlier by the insertion delay.
     - the ``sdc`` check of each sign-off run, which holds the budgets to the
       mean arrival
   * - R18
     - The specification put the OCV cost of hold on the slice-to-station
       paths at 5 % of the insertion delay. Launch and capture are derated in
       opposite directions, so it is up to 10 %, about 32 ps at FF.
     - minor
     - Derivation corrected, and the station paths planned for it.
     - hold of the flat timing run at FF. Settled: in release 1.0 (run
       ``release_1_0``) every flat hold check passes, the slice to station
       paths included, with +0.4 ps at FF, +4.6 ps at TT and +13.0 ps at SS
   * - R19
     - The beat mapping and the pair arbiter fail for an odd bank count: at
       five banks beat 2 falls in bank 4 at word 0 and bank 0 at word 1. At
       six banks the bank of a word operation is (j >> 1) mod 8, so drain
       beat 3 goes to banks 6 and 7 and the round stops in DRAIN.
     - minor
     - The design accepts 4 and 8 banks only, because bank and word are bit
       fields of j >> 1.
     - the bench at four banks; no bench run at eight banks is recorded
   * - R20
     - ``out_ready`` was said to drive 257 flops. The output register and its
       skid entry hold 258 bits each, 516 flops.
     - minor
     - Count corrected. One more buffer level still fits inside the budget.
     - ``out_ready`` paths of the placed top
   * - R21
     - Two logic-cell counts of the four-bank slice were given without saying
       which run made which.
     - minor
     - Both named with their runs.
     - runs/runs.csv
   * - R22
     - The mirrored west slices do not keep the top's M1, M3 and M5 tracks,
       which fall half a pitch off, although the specification claimed they
       did.
     - minor
     - Claim limited to the east copies and the horizontal layers. No effect,
       since M1 to M5 are obstructed over the slice and its pins are on M4.
     - none needed
   * - R23
     - ``rst_n`` falls while a status transfer is in flight. The core reset
       held ``send_toggle`` and the acknowledge at 0, so the crossing read
       idle and the snapshot and its event bits reloaded at every ``clk``
       edge of the reset, while the APB end, reset 2 to 4 ``pclk`` cycles
       later, could still take the transfer launched before the reset or the
       one that the reset of ``send_toggle`` makes. ``STATUS`` and the
       counters then take a mix of old and reset bits, and one event bit
       reaches its ERROR flop and ``IRQ_STATUS.ERROR`` apart, so the two can
       disagree after the reset. The APB end's reset reloaded the
       configuration word in the same way.
     - serious
     - Each word loads only outside its sending end's reset, so the toggle
       that the reset makes carries the word last sent. The acknowledge
       synchronizers take no reset, so neither end starts a transfer after
       its reset before the far end has taken or dropped the last one.
     - assertions in ``rdu_status_cdc`` and ``rdu_config_cdc``, run by
       ``+test=reset_core``, ``reset_apb`` and ``reset_both``; all three
       fail on release 1.0's crossings (*Crossings under reset* in runs/)

R12 is settled by the slice's power run, R8 by the ir runs of both
levels and R7 by the flat clock report of the routed levels
(``flat_timing_3``: 72.7 ps of skew at SS against 100 ps; ``flat_timing_4``:
77.7 ps, with every flat setup and hold check passing). The bench runs are named by the ``+test`` argument of the
top-level testbench.

Release 1.1
-----------

E1 to E7 came from an independent reading of the release 1.1 change, given
the requirements, the change, the new text of the specification and the
interface manual, and the ECO method, before the RTL patch was written. The
specification and the manual state the change with every fix in place.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``rst_n`` falls while a snapshot with an index event is in flight.
       The core reset clears ``send_toggle`` and the acknowledge, so the
       crossing reads idle and the snapshot reloads in every cycle, its
       fields from registers that no reset clears. The APB side enters reset
       two or three ``pclk`` edges later and can still take the transfer
       within about 1 ns of a reload. ``ERROR.INDEX`` and the 21 field flops
       then sample a changing event bit and changing fields apart, so
       ``INDEX_SLOT`` can end as a mix of old and arbitrary bits, below
       ``WINDOW``.
     - serious
     - The new snapshot bits do not load during a core reset. In the APB
       domain each part loads at every arrival while its ERROR bit is 0 or
       being cleared, a select of that domain alone, and reads as 0 while
       the bit is 0. The manual says that an event in flight when ``rst_n``
       falls may arrive or be lost, with its fields.
     - ``+test=error_info`` (``rst_n`` alone in every cycle of a status
       transfer)
   * - E2
     - The new logic loads at events and arrivals (``head_take``,
       ``status_events``) whose nets the start database does not name, so
       cells copied from the patched synthesis would have inputs that join
       nothing, and the method did not say how they are joined.
     - serious
     - The patched synthesis is cut at register outputs and ports and the
       fan-in of every new register is copied back to those points, joined
       by name. Gates that the patched synthesis kept from release 1.0 are
       reused. The stage stops on an input that joins nothing, and the
       equivalence check proves the result.
     - ``equiv`` of ``rdu_top-eco`` against the patched synthesis
   * - E3
     - The method did not say that the repair reads the parasitics before it
       picks the port budgets' reference register. The one run in that order
       (release_1_1 on c6fcaa5) left sign-off at -2.0 ps of setup at SS on
       ``out_ready``, with the ECO's 2.0 ps margin.
     - serious
     - The order is stated, and the release 1.1 repair takes a setup margin
       of 7.0 ps, derived from the 4.6 ps difference on ``out_ready``.
     - ``slack`` of ``rdu_top-eco``
   * - E4
     - The input register's field was formed from ``input_data``, whose bits
       start release 1.0's worst setup path at SS (2.6 ps into the clock gate
       enable of decoder FIFO 1) and 14 paths under 10 ps. One more gate
       input costs about 3.5 ps on those bits.
     - minor
     - The field is still formed from ``input_data``, but every start net
       whose driver has under 50 ps of setup slack at SS drives its new
       loads through one new buffer beside the driver. On the estimate at
       placement the worst path lost 6.0 ps to that buffer's pin
       (``eco_place_10``), which the repair on the routed database is to
       recover. The first fix, the field formed from the link pins, read
       -319.2 ps at placement (``eco_place_1``); the second, each slot's
       masked field registered beside the input register, read -222.6 ps
       (``eco_place_2``) and its route did not converge (``eco_route_10``).
     - ``slack`` of ``rdu_top-eco`` at SS
   * - E5
     - The new snapshot bits are not named ``u_status_cdc.snapshot``, so the
       qualified crossing entry does not cover them and the crossing check
       fails on an unlisted crossing.
     - minor
     - The registers that the patched synthesis names after the status
       outputs are listed in the qualified entry of the ECO's sign-off
       configuration.
     - ``crossings`` of ``rdu_top-eco``
   * - E6
     - The method removes all 217,934 fill cells, while no start cell may
       move or be removed, and it named neither the frozen start nor what the
       repair may change.
     - minor
     - Fill is removed and placed again around the new cells by the final
       stage; the frozen comparison reads a refilled copy of release 1.0's
       database as unchanged. The frozen start is release 1.0's final
       database, with ports, pins, pin order, outline and placement kept. The
       repair swaps threshold flavours of start cells and buffers the nets
       that it lists, and scripts/untouched_wires.py is run with those nets.
     - ``frozen`` of ``rdu_top-eco``; scripts/untouched_wires.py against
       release 1.0's final DEF
   * - E7
     - Scan shift leaves arbitrary values in ``ERROR`` and ``ERROR_INFO``,
       which ``rst_n`` alone keeps, and the chain lengths and flop counts in
       the documents still describe release 1.0.
     - minor
     - The manual says that ``presetn`` must follow a scan test. The chain
       table of the integration notes is renewed from the ECO's netlist.
     - scan shift of the ECO's final netlist


Of the tests and runs in the last column, ``+test=error_info`` has run and
passes; the sign-off checks of ``rdu_top-eco`` (equivalence, slack,
crossings, frozen), the untouched-wires check and the scan shift of the
ECO's netlist have not run, because the ECO has no final layout yet
(*Release 1.1* in runs/).
