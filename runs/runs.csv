run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
mapping_delay_script,0dd1ac7,place,1.8,0,9.3,,,9545,"8 banks, ABC delay script with Yosys carry map, chosen; ideal clock"
mapping_default_script,0dd1ac7,place,-145.3,-22433.9,9.3,,,9552,"8 banks, ABC default script; ideal clock"
first_synthesis_slice,8f64d94,synth,,,,,,8958.7,"8 banks: 56,250 standard cells, 51,361 logic cells, 17.1 % SLVT, above the 37,500 of the sizing rule"
first_synthesis_top,8f64d94,synth,,,,,,5397.0,"37,820 standard cells, 34,783 logic cells, 10.5 % SLVT"
first_placement_8_banks,8f64d94,place,-3.5,-11.4,9.3,,,9543,"124.416 x 146.88 um, 52.07 % at the start; ideal clock"
synthesis_4_banks_slice,382c353,synth,,,,,,5015.8,"32,299 standard cells, 29,519 logic cells, 16.2 % SLVT"
synthesis_4_banks_top,a5d2a68,synth,,,,,,5409.7,"37,860 standard cells, 34,737 logic cells, 12.6 % SLVT"
first_placement_4_banks,382c353,place,11.5,0,6.9,0,,5358,"69.984 x 146.88 um, 52.28 % at the start; scan enable buffered; ideal clock, clock net not routed"
placement_4_banks,a5d2a68,place,7.9,0,6.1,0,,5363,"32,486 standard cells; 70.416 x 146.88 um, 51.96 % at the start; ideal clock, clock net not routed"
synthesis_6_banks_slice,b9b8058,synth,,,,,,,"6 banks (BANKS edited in a scratch copy): 44,265 standard cells, 40,498 logic cells, 3,765 buffers, 5,311 flops, 17.1 % SLVT"
top_place_1,c954e8e,place,-408.3,-8058,18.0,,,47701,"top own cells about 6,580 um2; worst path link_peer to link_ready through the south end; ideal clock"
top_place_2,c954e8e,place,-41.5,-12606,11.1,,,47700,"link control registers pre-placed under the link pins, one tie per load; worst path link skid read to skid write through the decoder room check; ideal clock"
cts_slice,0b941c4,cts,3.6,0,15.0,,,4438.5,"BUFx12 tree, SRAM clocks on a BUFx16f at each bank gate, leads 58/74/46/48 ps; 724 hold buffers (1.19 %); FF hold 5.6 ps; placement parasitics"
route_slice_all_clock_ndr,0b941c4,droute,,,,0,25482,,"double width and spacing on every clock net; 25,482 violations after pass 1, stopped"
route_slice_trunk_ndr,0b941c4,droute,,,,0,564,,"clock rule on tree trunks only; 564 violations after pass 5, 487 at 80 % of pass 6 when the session stopped; no database"
top_place_3,0b941c4,place,-42.8,-554,14.3,,,47946,"one station register per slice kept, 1,504 station cells, farthest 1.88 um; slice view from the slice with its tree; ideal clock"
top_cts_2,0b941c4,cts,-63.0,-3656,0.0,,,,"tap spread 0.4 ps SS; window 80.9 ps SS, 67.2 ps FF; insertion 495.6 ps SS; 29 delay buffers; 3,260 hold buffers (3.41 %); setup repair on the worst path only; estimated parasitics"
top_groute_1,0b941c4,route,,,,47,,,"global route stopped with 47 overflows at the south-west corner (local gradient pins under u_slice0); no database"
placement_density_060,74f861a,place,2.1,0,9.0,0,,5363,"slice at global placement density 0.60; global route with 0.5 on M2, 0.4 on M3, 0.2 above: usage M2 52.6 %, M3 49.1 %, M4 20.1 %, M5 15.2 % of the reduced capacity; ideal clock"
cts_slice_2,74f861a,cts,1.6,0,12.7,,,4439.4,"FF hold 5.9 ps; 710 hold buffers (1.17 %); register latency 240.5 to 280.6 ps at SS, mean 256.4, skew 40.1 ps; SRAM leads 45 to 61 ps; placement parasitics"
top_place_4,dc65538,place,2.5,0,18.3,,,47858,"RTL of 160047b (skid load, grad_ready, registered entries_taken) and the pins of dc65538; slice view from cts_slice (before cts_slice_2); ideal clock"
top_cts_3,dc65538,cts,-44.7,-244.2,1.3,,,6896.6,"RTL of 160047b; FF hold -0.0 ps; 3,554 hold buffers (3.76 %); worst paths skid_read to the beat FIFOs' clock-gate enables, link_peer to link_ready, peers_done[6] to scan_out[9]; slice view from cts_slice; estimated parasitics"
top_place_5,d70181a,place,-9.3,-16.9,12.0,,,,"RTL of 43c3f09 (head summary, link_ready from registers): 38,488 standard cells, 35,544 logic cells; worst path skid_read through the beat packing and the empty-FIFO bypass to beat_data[6]; slice view from cts_slice; ideal clock"
route_slice_2,74f861a,droute,,,,0,222,,"double width and spacing on the tree nets (not the flop leaves); 11,974 violations after pass 1 (7:50), 2,410, 2,077, 692, 416, 339, 276, 255, 236, 222 after pass 10, 204 of them rectangle-only on M4 and M5; stopped, no database"
top_cts_4,d70181a,cts,,,,,,,"RTL of 43c3f09; stopped in setup repair; before repair -167.8 ps at g_spine[3].u_beat_fifo.u_clock_gate.u_icg ENA from skid_count[0] through the head-select buffer tree (ICG clock 302.9 ps, launch 518.9 ps); slice view from cts_slice"
cts_slice_3,5cf3c5c,cts,1.9,0,13.1,,,4466.5,"double spacing at the default width on the tree nets; FF hold 5.7 ps; 1,081 hold buffers (1.76 %); register latency 244.9 to 289.3 ps, mean 261.5, skew 44.4 ps; placement parasitics"
top_place_6,78ed9c5,place,-3.1,-3.1,11.5,,,,"RTL of 6819afb (own selects for the head summary); slice view from cts_slice; ideal clock"
top_cts_5,78ed9c5,cts,-1.1,-1.1,0.2,,,7019.3,"RTL of 6819afb; before repair -63.1 ps; FF hold -0.1 ps; 4,305 hold buffers (4.47 %); tap spread 0.5 ps SS; through the hierarchy 438.6 to 584.9 ps SS (window 146.3, insertion 584.9), FF window 135.2; slice view from cts_slice; estimated parasitics"
route_slice_3,5cf3c5c,droute,,,,0,0,,"double spacing at the default width on the tree nets; 10,076 violations after pass 1, then 1,157, 870, 21, 1, 1 and 0 after pass 7 (31:24 in all); wire 175,844 um, 351,268 vias"
final_slice_1,5cf3c5c,final,-12.8,-59.2,1.3,0,0,,"route_slice_3 filled and extracted, before the ECO; FF setup 406.4 ps; signoff run slice_first: slack fails setup -12.8 ps (13 of 8,454 endpoints)"
eco_slice_1,5ff115b,eco,3.2,0,0.2,0,0,,"threshold swaps on the routed slice (89 kept, 57 taken back for hold), no routing change; SS hold 12.5 ps, FF setup 419.7 ps; extracted parasitics"
top_groute_2,78ed9c5,route,,,,657,,,"global route of top_cts_5: 657 overflows (M2 133, M4 216, M6 163, M7 124), 632 of them west of the spine in y < 20 um, in the margin under u_slice0; stopped (GRT-0116)"
top_place_7,adbacd0,place,,,,,,,"south margin under u_slice0 blocked from 20 um; legalization failed on two repair buffers beyond 500 sites (DPL-0036)"
top_place_8,967503c,place,-286.6,-4577.4,5.8,,,,"south margin under u_slice0 a keepout from 20 um; worst path stalled to stall_count[31], the status counters split between the margin's west end and the spine (187 ps on one wire); slice view from eco_slice_1; ideal clock"
top_cts_6,967503c,cts,-312.8,-4998.1,0.1,,,7126.2,"on top_place_8; FF hold -0.3 ps; 6,149 hold buffers (6.29 %); estimated parasitics"
top_groute_3,967503c,route,,,,377,,,"global route of top_cts_6, 10 congestion iterations: 377 overflows, all at the spine's south-west end (x 70 to 90 um, y 0 to 20 um); stopped"
signoff_slice_first,5cf3c5c,signoff,-12.8,-59.2,1.3,0,0,,"signoff run, 9 min 38 s: 23 passed; failed gatesim, structure, ir (0.588 %), slack, record"
signoff_slice_2,5ff115b,signoff,3.2,0,0.2,0,,,"signoff run after the ECO: routing and drc fail on the router patches that extraction dropped, lvs on two M2 wires lost in the stream, ir; 23 passed"
signoff_slice_3,967503c,signoff,3.2,0,0.2,0,0,4419.0,"signoff run --record, 12 min 2 s: 26 passed, ir failed (0.568 % VDD, 0.588 % VSS); power 25.75 mW"
top_place_9,8576f82,place,0.0,0,9.1,0,,,"south margin 17.28 um, die 179.712 x 328.32 um; global route of the placement (10 congestion iterations, clock skipped): 0 overflow; slice view from eco_slice_1 (967503c); ideal clock"
top_cts_7,8576f82,cts,1.0,0,0.1,,,6917.3,"after the tree -41.1 ps before repair; FF hold -0.9 ps; 4,927 hold buffers (5.19 %); tap spread 0.3 ps SS; through the hierarchy 426.5 to 533.5 ps SS (window 106.9, insertion 533.5), FF window 86.1; slice latency from the routed slice's view (168.9 ps SS); estimated parasitics"
top_route_2,8576f82,route,,,,0,,,"global route of top_cts_7 with the clock nets: overflow cleared after extra iterations; detailed route stopped in pin access: no access point for u_slice0/clk and u_slice1/clk (DRT-0073), the lower slices' clk pins lying under an M8 strap"
top_route_3,87d29eb,route,,,,0,,,"M8 pairs moved off the slices' clk pins; global route overflow 0; detailed route stopped again in pin access (DRT-0073, u_slice0/clk and u_slice1/clk); see Top route, first trial"
own_checks_slice,967503c,checks,,,,,,,"on the slice's final database and netlist: scan shift 2 chains PASS (2,032 and 2,033 flops), hold buffers 1.78 %, SLVT 10.18 %, clock slew: no clock-path slew limit in the constraints"
own_checks_top_cts,87d29eb,checks,,,,,,,"on the top after its tree (5_cts.odb; no routed top): hold buffers 5.27 % own, 2.75 % all levels; SLVT 8.80 % own, 9.84 % all levels; top floorplan PASS (orientation, grid, channels 8.64 um, M6 bands free); four-state PASS (8 outputs known after reset)"
signoff_top_1,8d662b6,signoff,,,,,,,"signoff run: 7 passed (lock, size, design, bench, coverage, mutants, goals); gatesim fails (slice RTL assertion before reset, seeds 1 to 3); the checks on the routed database err: no 6_final.odb"
signoff_top_early_cts,8d662b6,signoff,,,,,,,"signoff --early on the top after its tree: lock, placement, constrained, exceptions, sdc pass"
scan_shift_top_cts,87d29eb,checks,,,,,,,"scan shift through all 11 chains of the top's netlist after its tree (written from 5_cts.odb) with the slices' final netlists, Icarus: PASS, chains of 2,032/2,033 (slices), 4,797 and 4,798 (top, clk) and 172 (pclk) flops; 71 min 55 s"
pa_test_design,dcf24d6,route,,,,,,,"pin access on a test design of two slice instances: DRT-0073 follows the first signal pin of the view (clk; drn_data[0] with clk moved last; rst_n moved first), not its shape; gone without the view's M5 obstruction, or with M5 open over the 0.24 um pin column"
top_route_pa_trial,dcf24d6,droute,,,,0,5183,,"detailed route of top_route_3's global-route database with the old routed slice's view and M5 opened over the pin column (not a true view): pin access passed; 21,874 violations after pass 1 (20 min at 8 threads beside the slice's run), 5,183 after pass 2; stopped, only to see the router past pin access"
route_slice_one_sram_buffer,f0f066f,final,-6.0,-7.7,-11.6,0,0,,"slice with M5 free over the pin column and M5 straps every 1.08 um over the SRAMs, one SRAM clock buffer at its feed (f0f066f less the second buffer): FF hold -11.6 ps at bank 1's SRAM inputs, where the buffer 45 um from the SRAM drove 55 fF and the routed wire took 71 ps; eco: SS setup to +8.4 ps"
cts_slice_4,f0f066f,cts,6.9,0,3.3,,,4449.0,"two buffers on each SRAM clock, one at its feed and one beside the SRAM's clock pins; 683 hold buffers (1.12 %); register latency 245.1 to 288.9 ps at SS, mean 262.5, skew 43.8 ps; SRAM leads 43.3 to 50.6 ps; placement parasitics"
route_slice_4,f0f066f,droute,,,,0,0,,"9,435 violations after pass 1, then 1,189, 818, 5 and 0 after pass 5 (24:56 at 7 threads); wire 175,186 um, 348,283 vias"
final_slice_4,f0f066f,final,3.1,0,0.4,0,0,,"route_slice_4 extracted; eco made no swap, setup being above its 2 ps margin: SS setup +3.1 ps, FF hold +0.4 ps; abstract SS latency mean 168.5 ps (162.8 to 173.4)"
top_place_10,f0f066f,place,-2.1,-3.0,7.2,,,,"slice view of final_slice_4 (M5 open over the pin column); 81 % of the die's area in cells and slices; ideal clock"
top_cts_8,f0f066f,cts,0.8,0,-0.3,,,6968.1,"after the tree -84.7 ps before repair; FF hold -0.3 ps; 5,260 hold buffers (5.50 %); tap spread 0.1 ps SS; through the hierarchy 428.6 to 511.9 ps SS (window 83.3, insertion 511.9), FF window 65.5; slice latency from final_slice_4's view (168.5 ps SS); estimated parasitics"
signoff_slice_4,b3bb244,signoff,3.1,0,0.4,0,0,4401.4,"signoff run --record on final_slice_4 (flow of f0f066f, RTL of 2c50b29), 14 min 31 s at -j 4: SIGNOFF PASS, 27 passed; ir 0.24 % VDD, 0.47 % VSS (worst at the pin edge, y 35.9 um); power 25.69 mW; gatesim 22 of 22 with the slice RTL's guard"
own_checks_slice_2,b3bb244,checks,,,,,,,"on final_slice_4's database and netlist, make own-checks-slice (2 min 57 s): scan shift 2 chains PASS (2,032 and 2,033 flops), hold buffers 1.13 % PASS, SLVT 9.95 % PASS, clock slew: no clock-path slew limit in the constraints, nothing to measure"
top_route_4,f0f066f,droute,,,,0,841,,"detailed route of top_cts_8, 10 threads: 21,424 violations after pass 1, 4,399, 3,757, 916, then 750 to 522 over passes 5 to 16 and 841 after pass 17 (M4 spacing, M6 shorts, M5 shorts); stopped after 1 h 20 min, no database"
top_route_5,2dd3bc4,droute,,,,0,636,,"the same with the router stopped after eight passes and the route kept: same counts pass for pass, 636 in its report after pass 8 (365 shorts, 242 spacing), all within 1.5 um of the slices' pin edges (x 74.5 and 105.0 um); wire 422,326 um, 522,128 vias"
eco_top_1,c95d4ea,eco,-94.3,-7261.9,-9.3,,636,,"threshold swaps on top_route_5: one round, 120 swaps kept and 562 taken back for hold at SS; SS TNS -8,037 to -7,262 ps, SS hold +0.6 ps kept; the worst path (skid_read fanout, 68 ps of skew against it) did not move; run by hand with the stage's script, not by make"
signoff_top_2,c95d4ea,signoff,-94.3,,-10.1,,,,"signoff run on the first top GDS, stopped after 9 min: lvs gds/cells failed, the mirrored slices 70.4 um off their places (relative LEF path in the GDS stream); structure failed on 26 unread APB inputs; ir passed (1.44 % VDD, 1.77 % VSS)"
signoff_top_3,9b4c2e8,signoff,-94.3,-8878,-10.1,0,636,,"signoff run --record on the routed top (top_route_5, eco_top_1, GDS restreamed with absolute LEF paths): SIGNOFF FAIL, 23 passed (gatesim 22 of 22, ir 1.44 % VDD and 1.77 % VSS, power 117.99 mW, levels, equiv, crossings, clocks, mutants); failed slack (SS setup -94.3 ps, FF hold -10.1 ps, TT hold -0.5 ps), electrical (98 slews over at SS), routing (636), lvs (54 shorts), drc (331 markers at the slices' pin edges), rtl (768 registers of the output stage differ); 18 min 45 s at -j 10"
flat_timing_1,9b4c2e8,checks,-94.3,-21522,-9.3,,,,"make flat-timing on signoff_top_3 and signoff_slice_4: FAIL; func SS setup -94.3 ps, TT hold -0.5, FF hold -9.3, shift FF hold -3.1; clock SS insertion 494.5 ps, skew 104.4 ps (over 100), TT 76.7, FF 70.4; tap spread SS 4.2 ps"
own_checks_top_final,9b4c2e8,checks,,,,,,,"on the top's final database: hold buffers 5.58 % own, 2.38 % all levels PASS; SLVT 8.97 % own, 9.70 % all levels PASS; top floorplan PASS; four-state PASS (8 signals, 0 unknown after reset); clock slew: no clock-path slew limit in the constraints, nothing to measure"
top_cts_9,1a69a28,cts,-17.9,-185.9,-0.4,,,,"top tree on the view with per-pin M5 windows and the netlist with the return FIFO's RTL names, estimated parasitics, 10 threads: FF hold -0.4 ps, hold buffers 4.57 %; registers through the hierarchy 419.0 to 488.0 ps at SS (window 69.0), 59.8 ps at FF"
top_route_6,1a69a28,droute,-5.1,-22.7,-3.0,0,1471,,"global route, balance and repair (figures here on the global route's parasitics after repair): balance 52.1 ps late, 4 delay buffers, window 85.5 to 45.0 ps SS, 71.6 to 46.0 ps FF; repair SS -44.1 to -5.1 ps, FF hold -9.2 to -3.0 ps, 556 cells; detailed route 16 passes, 22,018 to 1,471 violations (1,174 M4 spacing against the view's lane obstructions, 174 M5, 101 M6), all at the slices' pin edges; 391,756 um, 502,768 vias"
top_route_6_timing,1a69a28,checks,-22.7,-572.7,-5.3,,,,"top_route_6 extracted in its own session and timed with the flow's constraints at SS and FF (not sign-off): worst path skid_count[1] to beat_data[105] with 74 ps of the top tree's skew against it; registers 11.4 ps before their target at SS; window through the hierarchy 39.4 ps SS, 45.5 ps FF"
top_cts_10,219a4fe,cts,-0.8,-1.1,-0.6,,,,"top tree on the view with design-rule widths over the pin column, estimated parasitics, 10 threads: FF hold -0.6 ps, hold buffers 4.32 %"
top_route_7,219a4fe,groute,-121.1,-779.8,5.2,0,,,"balance 50.6 ps late, 4 delay buffers, window 92.8 to 55.8 ps SS (global route's parasitics); repair -24.5 to -121.1 ps at SS after legalisation (cells moved up to 38 um) and a full second global route: one 173 ps wire with a 517 ps slew; detailed route stopped in its second pass (20,573 violations after the first)"
ci_b8d6b41,b8d6b41,ci,,,,,,,"env -i PATH HOME= bash .ci/run on a clean clone: ci: 10 passed, 0 failed, 16 min 4 s (5 cores, beside a detailed route)"
top_route_8,42dea1a,droute,9.1,0,9.9,0,0,,"route stage with the second repair round (figures here on the global route's parasitics after it; SS hold +12.3 ps); detailed route converged in 9 passes (20,305, 3,885, 3,192, 243, 58, 20, 19, 19, 0), 52 min 45 s at 10 threads; 396,514 um, 511,592 vias"
eco_top_2,42dea1a,eco,2.1,0,2.5,,0,,"make final-top on top_route_8: extraction, then threshold swaps in 2 rounds (147 cells): SS setup -13.8 to +2.1 ps (TNS -109.4 to 0), FF hold +2.5 ps, SS hold +13.0 ps; no endpoint missed hold, so no hold buffer was added; fill, GDS"
signoff_top_4,42dea1a,signoff,1.9,,2.5,0,0,,"signoff run --record on eco_top_2's GDS: SIGNOFF FAIL, 21 passed; slack, electrical, routing, lvs, drc and rtl failed only because their pending rows no longer covered a failure; clocks failed (clock-pin slew at TT 91.4 ps against 60 ps, 10 of 9,785 pins); levels failed (the slice's GDS was streamed again after its last run), so the slices counted no power (15.28 mW) and ir read 1.19 % VDD, 1.17 % VSS; 18 min at -j 10"
flat_timing_2,42dea1a,checks,-40.7,-4309.4,-11.4,,,,"make flat-timing on signoff_top_4 and signoff_slice_4: FAIL; func SS setup -40.7 ps, SS hold -2.5, TT hold -11.2, FF hold -11.4, shift FF hold -4.3; clock SS insertion 519.4 ps, skew 115.9 ps (top 403.5 to 453.0, slices 480.5 to 519.4), TT 88.0, FF 71.2; tap spread SS 5.8 ps"
own_checks_top_2,42dea1a,checks,,,,,,,"on the top's final database of eco_top_2: hold buffers 6.74 % own, 2.73 % all levels PASS; SLVT 7.92 % own, 9.42 % all levels PASS; four-state PASS; clock slew: no clock-path slew limit, nothing to measure; top floorplan FAIL (the view's M6 closure over the pin column lies in every band)"
signoff_slice_5,42dea1a,signoff,3.1,,0.4,0,0,,"signoff run --record on the slice's GDS as streamed again by make final-top (database of route_slice_4 unchanged): SIGNOFF PASS, 27 passed; power 25.69 mW, setup +3.1 ps, hold +0.4 ps; 7 min at -j 10"
signoff_top_5,42dea1a,signoff,1.9,,2.5,0,0,,"signoff run --record on eco_top_2's GDS after signoff_slice_5, with the six pending rows that no longer failed removed: SIGNOFF OPEN, 28 passed, clocks open on its pending row (clock-pin slew at TT 91.4 ps, 10 pins); power 118.03 mW, ir 1.54 % VDD and 1.73 % VSS; 17 min at -j 12"
scan_shift_top_final,42dea1a,checks,,,,,,,"make scan-shift-top on eco_top_2's final netlist with the slices' final netlists, 1 thread: PASS, 11 chains, 26,027 scan flops, each pattern out after exactly its chain's length; 64 min in Icarus"
ci_94c200e,94c200e,ci,,,,,,,"env -i PATH HOME= bash .ci/run on a clean clone: ci: 10 passed, 0 failed, 15 min 18 s"
abstract_7,587bf07,abstract,,,,,,,"slice views from route_slice_4's final database, one session a corner: parasitics now written and read back after extraction (before, the views and latency were timed with bare pins: SS mean 168.5 ps, with parasitics 205.1 ps); latency per clock-port slew 0 to 120 ps: SS 205.1 to 230.0 ps, TT 153.1 to 172.0 ps, FF 123.6 to 137.8 ps; M6 pin-column closure by band"
top_place_11,587bf07,place,1.6,0,25.0,,,,"top placement on abstract_7's views, 10 threads: 81 % of the die's area in cells and slices; ideal clock; station cells within 2.84 um of their slice pin"
top_cts_11,587bf07,cts,-16.3,-321.9,-0.1,,,,"top tree with wide register leaves split (21 splits, widest 122.5 um of sink half-perimeter before, limit 50 um) and the slice latency read at the taps' slew (38.1 ps SS, 24.2 ps FF), estimated parasitics: target 456.0 ps SS, window through the hierarchy 63.9 ps SS and 65.7 ps FF, tap spread 0.5 ps; 990 hold buffers in the repair, 3.58 % of cell area; -117.3 ps after the tree before repair"
top_route_9,587bf07,groute,-71.9,-134.7,-1.9,0,,,"stopped during detailed route: balance on the global route 24.9 ps late, 2 delay buffers ahead of the branches, window 93.4 to 75.7 ps SS; repair -40.6 to -294.0 ps at SS after legalisation moved cells by up to 39 um, second round -71.9 ps with moves up to 73 um; three paths with a 250 ps wire each, 1,319 hold buffers at the spine's south end"
top_route_10,a8803e7,droute,-10.2,-26.0,11.4,0,0,,"repair rounds on the global route (figures here on its parasitics after round 4): SS setup -294.0, -243.6, -54.8, -10.2 ps; detailed route converged in 13 passes (16,033, 4,319, 3,270, 502, 183, 93, 83, 62, 62, 4, 4, 1, 0), 69 min 47 s at 10 threads; 408,802 um, 519,020 vias"
eco_top_3,a8803e7,eco,2.6,0,1.1,,0,,"make final-top on top_route_10: extraction, threshold swaps in 2 rounds (267 cells): SS setup -49.3 to +2.6 ps (TNS -530.9 to 0), FF hold +1.1 ps, SS hold +13.5 ps; no hold buffer added; fill, GDS"
own_checks_top_3,a8803e7,checks,,,,,,,"on eco_top_3's final database: hold buffers 6.52 % own, 2.67 % all levels PASS; SLVT 8.70 % own, 9.63 % all levels PASS; top floorplan PASS (17 bands a slice, 765 top tracks, no shape in them); four-state PASS; clock slew: no clock-path slew limit, nothing to measure"
signoff_top_6,a8803e7,signoff,4.3,,1.1,0,0,,"signoff run --record on eco_top_3's GDS: SIGNOFF FAIL, 27 passed; electrical failed (slew over 0.32 ns on 16 pins, worst 0.909 ns, each the input of a repair buffer on a net of about 220 um zigzagging across the west slice); clocks failed only because its pending row no longer covered a failure (clock-pin slew at TT now 33.2 ps on 9,785 pins; port skew 49.3 ps at FF against 50 ps); power 118.27 mW; ir 1.66 % VDD, 1.77 % VSS; setup +4.3 ps at SS, hold +1.1 ps at FF; 408,802 um; 16 min at -j 12"
flat_timing_3,a8803e7,checks,-4.9,-16.7,0.4,,,,"make flat-timing on signoff_top_6 and signoff_slice_5: FAIL on func SS setup only (-4.9 ps, 9 endpoints from the grad_valid input port, whose delay is set against the mean arrival of all levels' registers); hold +12.9 SS, +4.8 TT, +0.4 FF, shift FF +5.1 ps; skew 72.7 ps SS, 72.3 TT, 73.1 FF (top 414.1 to 486.9 ps, slices 445.6 to 483.3 ps at SS); insertion 486.9 ps; tap spread 4.8 ps"
scan_shift_top_final_2,a8803e7,checks,,,,,,,"make scan-shift-top on eco_top_3's final netlist with the slices' final netlists, 1 thread: PASS, 11 chains, 26,027 scan flops, each pattern out after exactly its chain's length; 57 min in Icarus (07:13 to 08:10, beside the route and sign-off runs)"
ci_4003b97,4003b97,ci,,,,,,,"env -i PATH HOME= bash .ci/run on a clean clone, pinned to 4 cores beside a route: ci: 10 passed, 0 failed, 18 min 46 s"
slew_top_1,a513768,eco,,,,,,,"make slew-top on eco_top_3: buffers on the nets over the slew limit placed with every other cell locked (largest move 4.6 um); the incremental global route without the route stage's layer settings; detailed route 1,261 violations after pass 1, 472 after pass 2, stopped in pass 3 on DRT-1231 (u_grad_stage.skid_data[167] SI has no access point)"
slew_top_2,90a9ff7,eco,,,,,,,"make slew-top with the route stage's layers and adjustments: the same 1,261 and 472 violations, the same DRT-1231 in pass 3; the retry stopped since the router writes the instance's name with escaped brackets; the final stage's path is back on 6_eco.odb (5973c9b)"
ci_90a9ff7,90a9ff7,ci,,,,,,,"env -i PATH HOME= bash .ci/run on a clean clone, pinned to 4 cores beside the slew stage: ci: 10 passed, 0 failed, 19 min 36 s"
signoff_top_7,a8803e7,signoff,4.3,,1.1,0,0,,"signoff run --record on eco_top_3's GDS again, with the pending rows of 874160d: SIGNOFF OPEN, 28 passed, electrical open on its pending row (16 slews over 0.32 ns); runs/signoff.csv written by this run; 21 min at -j 5 beside the slew stage"
slew_top_3,5973c9b,eco,,,,,,,"make slew-top with the retry on DRT-1231 fixed: the same stop in pass 3 on u_grad_stage.skid_data[167] SI; the retry stripped that net and ran the router again, whose passes then read 16,942 and 4,667 violations, as in a full route; stopped at the end of the session during its third pass"
ci_51613e1,51613e1,ci,,,,,,,"env -i PATH HOME= bash .ci/run on a clean clone, pinned to 4 cores beside the slew stage: ci: 10 passed, 0 failed, 17 min 51 s"
top_cts_12,2bc2e96,cts,-4.0,-8.0,-0.4,,,,"tree as top_cts_11 (tap spread 0.5 ps, window through the hierarchy 63.9 ps SS and 65.7 ps FF on the estimate), 7 threads; hold repair with the kit's delay cells and then BUFx2 where hold was still under the margin: 1,853 HB4xp67 and 3 BUFx2, 2.77 % of cell area (top_cts_11: 990 BUFx2, 3.58 %); with HB4xp67 alone FF hold stayed at -4.3 ps on the grad_valid paths (first trial, stopped)"
top_route_12,2bc2e96,droute,2.0,0,11.3,0,0,,"7 threads; balance after global route with the 17.2 ps bias: target less the top's mean -7.6 ps, no delay buffer (GR window 93.8 ps SS); first repair on the global route's parasitics: SS setup -40.4 to +2.0 ps, hold SS +12.3 and FF +11.3 ps, no pin over the slew limit, so one round; 3,840 HB4xp67 and 14 BUFx2 hold cells in the design; detailed route converged in 6 passes (13,458, 2,795, 2,419, 115, 16, 0), 64 min 12 s at 7 threads beside another 8-thread route; 385,880 um, 491,865 vias"
eco_top_4,2bc2e96,eco,5.3,0,3.1,,0,,"make final-top on top_route_12: extraction, threshold swaps in 1 round (361 cells): SS setup -43.0 to +5.3 ps (TNS -619.0 to 0), FF hold +3.1 ps, SS hold +6.7 ps; no hold buffer added; fill, GDS; the final stage's summary, now on the extracted parasitics read back, reads the same"
signoff_top_8,2bc2e96,signoff,6.9,,3.1,0,0,,"signoff run --record on eco_top_4's GDS (top_route_12), -j 6: SIGNOFF FAIL, 27 passed; clocks failed on one port register 51.2 ps after the mean arrival at SS against 50 ps (u_drain_unit.u_return_fifo.storage[0][89], at the end of a split register leaf whose buffer took 97.4 ps); electrical open on its pending row, now 17 pins at SS and 25 at FF over 0.32 ns, all on one net of 96 loads (place4533, worst 0.327 ns SS, 0.342 ns FF; the 220 um nets of signoff_top_6 are gone); setup +6.9 ps SS, hold +3.1 ps FF, power 118.00 mW, ir 1.63 % VDD and 1.76 % VSS; routing, drc, lvs, rtl, gatesim 22 of 22 pass; runs/signoff.csv written by this run"
flat_timing_4,2bc2e96,checks,3.1,0,0.4,,,,"make flat-timing on signoff_top_8 and signoff_slice_5, 1 job: PASS, every check; func setup SS +3.1, TT +114.7, FF +164.2 ps, hold SS +6.7, TT +4.7, FF +0.4 ps; shift hold SS +16.8, TT +10.6, FF +5.1 ps; skew 77.7 ps SS, 71.0 TT, 70.0 FF (top 414.5 to 492.2 ps, mean 440.6; slices 421.9 to 454.7, mean 434.2 at SS: the balance bias left the top's registers 6.4 ps after the slices', against 19.8 ps before them in flat_timing_3); insertion 492.2 ps; tap spread 0.4 ps"
own_checks_top_4,2bc2e96,checks,,,,,,,"on eco_top_4's final database (top_route_12): hold buffers 5.65 % own (3,855 cells, 393.0 um2), 2.41 % all levels PASS; SLVT 8.82 % own, 9.67 % all levels PASS; top floorplan PASS; four-state PASS; clock slew: no clock-path slew limit, nothing to measure"
top_route_13,5b7fb70,groute,2.0,0,11.3,0,,,"stopped at the start of detailed route: with slews repaired 15 % under the limit the repair on the global route came out cell for cell as in top_route_12 (SS setup -40.4 to +2.0 ps, 2,005 cells added, no pin over the slew limit), so the margin alone could not mend the 96-load net of signoff_top_8"
top_route_14,d203784,droute,2.8,0,11.5,0,0,,"7 threads; repairs on the global route with slews 15 % under the limit and every signal net split to at most 64 loads (43 nets, 50 buffers); balance as top_route_12 (no delay buffer); SS setup -40.4 ps on the global route, -3.0 ps after the first repair with 948 pins over the slew limit after legalisation, +2.8 ps after round 2 with none; FF hold +11.5 ps; 3,856 HB4xp67 and 30 other hold cells; detailed route converged in 6 passes (13,764, 2,937, 2,233, 115, 13, 0), 59 min 44 s at 7 threads; 387,041 um, 493,893 vias"
eco_top_5,d203784,eco,4.9,0,5.6,,0,,"make final-top on top_route_14: threshold swaps in 1 round (26 cells): SS setup -2.8 to +4.9 ps, FF hold +5.6 ps, SS hold +7.2 ps, no hold buffer; final stage: 2 late leaf buffers to SLVT (clock_split_12 and clock_split_21), the latest register from 51.1 to 42.9 ps after the mean arrival at SS, setup and hold unchanged; fill, GDS"
own_checks_top_5,d203784,checks,,,,,,,"on eco_top_5's final database (top_route_14): hold buffers 5.68 % own (3,886 cells, 396.0 um2), 2.42 % all levels PASS; SLVT 9.54 % own, 9.85 % all levels PASS; top floorplan PASS; four-state PASS; clock slew: no clock-path slew limit, nothing to measure"
make_signoff_a67ac3c,a67ac3c,signoff,,,,,,,"make signoff THREADS=8 on a clean clone with an empty HOME, pinned to 8 cores beside other runs: 311 min 46 s wall (10:11 to 15:23); slice SIGNOFF PASS (27 checks), slice own checks PASS; the top routed (111 router violations after 16 passes; repair rounds at SS -360.8, -330.5, -147.6, -323.0 ps, ECO -307.5 to -220.3 ps: the flow before the delay-cell hold repair) and streamed; the top's sign-off SIGNOFF FAIL with every check stopped for want of the slice's TT view, which the top's flow did not build (fixed in 3e7b66b); the top's scan shift PASS; flat timing FAIL for want of the top's parasitics; make stopped there, so the top's hold-buffer, SLVT, floorplan and clock-slew checks did not run"
signoff_top_9,d203784,signoff,,,,,,,"signoff run --record on eco_top_5's GDS (top_route_14), -j 12, stopped after 24 of its checks to run again without the electrical pending row: every check done passed (clocks 16 of 16: the port skew now within 50 ps; slack, routing, lvs, ir, power, gatesim 22 of 22), and electrical failed only because its pending row covered no failure (no pin over the slew limit)"
signoff_top_10,d203784,signoff,5.2,,5.6,0,0,,"signoff run --record on eco_top_5's GDS (top_route_14) with the electrical pending row removed, -j 12: SIGNOFF PASS, 29 checks; setup +5.2 ps SS, hold +5.6 ps FF; slews: worst 0.298 ns at SS, 0 pins over 0.32 ns; port skew 42.0 ps SS, 44.0 TT, 46.0 FF against 50 ps; clock-pin slew 32.9 ps at TT; power 118.00 mW; ir 1.62 % VDD and 1.76 % VSS (with the slice's 0.24 and 0.47 %, 1.86 % and 2.23 % of 3 %); routing, drc, lvs, rtl, gatesim 22 of 22 pass; 20 min; runs/signoff.csv written by this run"
flat_timing_5,d203784,checks,3.1,0,0.4,,,,"make flat-timing on signoff_top_10 and signoff_slice_5, 6 jobs: PASS, every check; func setup SS +3.1, TT +115.7, FF +172.5 ps, hold SS +7.2, TT +4.7, FF +0.4 ps; shift hold SS +24.2, TT +11.3, FF +5.1 ps; skew 68.7 ps SS, 68.8 TT, 69.7 FF (top 415.3 to 484.0 ps, mean 441.1; slices 421.5 to 454.9, mean 434.3 at SS); insertion 484.0 ps; tap spread 0.6 ps"
ci_b254804,b254804,ci,,,,,,,"env -i PATH HOME= bash .ci/run on a clean clone, pinned to 4 cores beside sign-off and flat timing: ci: 10 passed, 0 failed, 22 min 14 s"
scan_shift_top_final_3,d203784,checks,,,,,,,"make scan-shift-top on eco_top_5's final netlist (top_route_14) with the slices' final netlists, 1 thread beside sign-off and CI: PASS, 11 chains, 26,027 scan flops, each pattern out after exactly its chain's length; about 74 min in Icarus"
make_signoff_52beb3f,52beb3f,signoff,,,,,,,"make signoff THREADS=10 on a clean clone with an empty HOME, pinned to cores 0 to 13: stopped after 30 min in the top's route stage, since in one make the slice's views had been written from the slice's database after its tree (the views' source is the slice database that exists when make starts); CI on a clean clone of 52beb3f beside it, cores 11 to 14: ci: 10 passed, 0 failed, 21 min 12 s"
make_signoff_7cb6e77,7cb6e77,signoff,6.4,0,1.3,0,0,,"make signoff THREADS=10 (slice sign-off at 4 jobs beside the top's flow) on a clean clone with an empty HOME, cores 0 to 13: 161 min 35 s wall, make status 0; slice: route 0 violations, SS setup +3.1, FF hold +0.4 ps, SIGNOFF PASS (27 checks); top: repair rounds on the global route -34.0, -1.8, +3.9 ps at SS, detailed route 8 passes to 0 violations (38 min 17 s, 386,995 um), ECO 159 swaps (SS -31.1 to +9.6 ps, FF hold +1.3 ps); top sign-off SIGNOFF FAIL, 27 passed, drc and lvs failed on gds/cells: the top's GDS had the slices empty, since the slice's GDS did not exist when make started; setup +6.4 SS, hold +1.3 FF, port skew 43.3/45.4/47.4 ps, clock-pin slew 36.7 ps, power 117.92 mW, ir 1.56/1.77 %; flat timing PASS (setup +3.1 SS, hold +0.4 FF, skew 70.9 ps SS, tap spread 3.3 ps); own checks PASS (hold buffers 2.35 %, SLVT 9.78 % all levels; top floorplan; four-state; scan shift of the top's 11 chains, 62 min)"
make_signoff_31c16b4,31c16b4,signoff,-13.4,-135.3,2.4,0,319,,"make signoff THREADS=10 on a clean clone with an empty HOME, cores 0 to 13, from 19:34: slice the same as in make_signoff_7cb6e77 (DEF byte for byte), SIGNOFF PASS (27 checks); the top's placement differs (first initial-placement residual 0.00054710 against 0.00043701); top: tree SS -1.3 ps, 2,172 hold cells (3.23 %); repair rounds -56.7, -17.8, +2.3, +3.2 ps at SS, 4 pins over the slew limit left; detailed route 8 passes to 0 violations (45 min 36 s, 434,508 um); ECO: 151 swaps, SS +2.1 ps, FF hold -11.4 ps on one endpoint, 2 hold buffers, router stopped on DRT-1231, the retry re-routed the whole top and ended with 319 violations (clock nets against the rails on M1 and M2); final SS setup -5.9 ps; the top's GDS holds the slices (226 cells); top sign-off SIGNOFF FAIL, 26 passed: slack (-13.4 ps SS, grad_valid port, 21 endpoints), electrical (3 pins over 0.32 ns, worst 0.3246 ns), record (wire 434,470 um against 387,040); drc, lvs, routing, clocks (port skew 33.4 ps FF), ir 1.57/1.74 %, power 118.1 mW pass; own checks done before the record: hold buffers 2.58 %, SLVT 9.92 % all levels, top floorplan, four-state, slice scan shift, all PASS; flat timing FAIL (setup -4.1 ps SS, hold -1.2 ps FF, shift hold -0.9 ps FF; skew 62.3 ps SS; balance shift from the global route 12.2 ps); the top's scan shift still running when recorded, so no wall time"
make_signoff_269aa53,269aa53,signoff,6.4,0,0.1,0,0,,"make signoff THREADS=10 (slice sign-off at 4 jobs) on a clean clone with an empty HOME, cores 0 to 13, beside two other runs: 201 min 17 s wall, make status 0; the top's link control registers placed in name order, and a second placement at 3 threads gave a byte-for-byte identical DEF; slice as route_slice_4 (DEF byte for byte), SIGNOFF PASS (27 checks); top: tree SS -2.4 ps, FF hold -2.8 ps, 1,844 hold cells (2.74 %); repair rounds on the global route -57.3, -20.4, -1.1, -6.7 ps at SS, no pin over the slew limit; detailed route 7 passes to 0 violations (53 min 26 s, 388,627 um); ECO 266 swaps (SS -21.9 to +2.3 ps, FF hold +0.1 ps), no hold buffer; top sign-off SIGNOFF PASS (29 checks): setup +6.4 SS, hold +0.1 FF, worst slew 0.2954 ns SS / 0.3158 ns FF, port skew 44.8/43.6/43.2 ps, clock-pin slew 35.7 ps, power 118.04 mW, ir 1.63/1.66 %; flat timing PASS (setup +3.1 SS, hold +0.1 FF, skew 82.4 ps SS, insertion 488.9 ps, tap spread 3.8 ps; balance shift from the global route 14.1 ps); own checks PASS (hold buffers 5.45 % top, 2.36 % all levels; SLVT 9.40 % top, 9.81 % all levels; top floorplan; four-state; slice scan shift; top scan shift of 11 chains, 72 min)"
make_signoff_06164a8,06164a8,signoff,6.4,0,0.1,0,0,,"make signoff THREADS=10 (slice sign-off at 4 jobs) on a clean clone of 06164a8 (the flow of 269aa53) on another machine, empty HOME, bare environment, cores 0 to 9 for 26 min beside the CI and then 0 to 13: 293 min 53 s wall, make status 0; every figure the same as make_signoff_269aa53: slice route 0 violations, SIGNOFF PASS (27 checks, setup +3.1 SS, hold +0.4 FF); top initial-placement residual 0.00078344; 1,844 hold cells (2.74 %); repair rounds -57.3, -20.4, -1.1, -6.7 ps at SS; detailed route 7 passes (19,411, 3,294, 2,711, 97, 15, 15, 0) in 70 min 40 s, 388,627 um; ECO 266 swaps, SS +2.3 ps, FF hold +0.1 ps, no hold buffer; top SIGNOFF PASS (29 checks: setup +6.4 SS, hold +0.1 FF, power 118.04 mW); flat timing PASS (setup +3.1 SS, hold +0.1 FF, skew 82.4 ps SS, insertion 488.9 ps, tap spread 3.8 ps); own checks PASS (hold buffers 5.45 % top, 2.36 % all levels; SLVT 9.40 %, 9.81 %; top floorplan; four-state; slice scan shift; top scan shift of 11 chains, 118 min)"
handoff_1,7cf3c3c,handoff,,,,,,,"make handoff THREADS=3 on the final databases of make_signoff_06164a8 (level folders linked), cores 6 to 8: 4 min 27 s, 26 files, 340.3 MB; mean arrival at SS/TT/FF: top clk 444.1/334.4/273.4 ps, pclk 91.6/67.3/54.1 ps, slice clk 230.4/167.9/133.4 ps; make handoff-check PASS, 107 items; rebuilt 7 of 7 at each level; the top's Liberty against its netlist and SPEF (handoff-compare): inputs setup up to +39.8 ps SS, outputs hold up to +31.3 ps SS"
handoff_2,ac3a06b,handoff,,,,,,,"make handoff THREADS=3 from an empty folder on the same databases: 4 min 34 s, the same 26 files; views/ equal to the built LEF and SDC (rebuilt 7 of 7 at each level); make handoff-check PASS, 107 items, 1 min 16 s"
scan_shift_slice_verilator,fb90ca0,checks,,,,,,,"scripts/scan_shift.py in Verilator on the slice's final netlist of make_signoff_06164a8, 3 cores: PASS, 2 chains, every line as in Icarus; 1 min 15 s wall (compile 68 s, two runs 1.4 s), peak RSS 0.58 GB; --simulator icarus on the same netlist, 1 core: PASS, 7 min 21 s; faults on copies: SE on the TIELO net, SE open, SI swapped across chains FAIL; SI swapped between neighbouring flops of one chain passes (runs/scan_shift.rst)"
scan_shift_top_verilator,fb90ca0,checks,,,,,,,"scripts/scan_shift.py in Verilator on the top's final netlist of make_signoff_06164a8 with the slices' final netlists, 3 cores: PASS, 11 chains, 26,027 scan flops, every line as in Icarus; 5 min 40 s wall (compile 274 s with the C++ at -O0, two runs 48 s), peak RSS 2.1 GB; 9 min 18 s with the C++ at -Os; 118 min in Icarus in make_signoff_06164a8; again with the script of the time-out fix: PASS, 5 min 4 s (compile 265 s, runs 24 s), peak RSS 2.1 GB"
scan_shift_neighbours,8abbc44,checks,,,,,,,"scripts/scan_shift.py (Verilator, 1 core) on a copy of the slice's final netlist of make_signoff_06164a8 with SI swapped between chain 0's flops 101 and 102: FAIL, as it must: both chains shift (chain 0 after 2,031 cycles), 4,064 of 4,065 scan flops on traced chains, 1 on no traced chain; 2 min 29 s"
parasitics_top_1,4962c22,parasitics,,,,,,,"make parasitics-top on the routed top of make_signoff_06164a8 (6_groute.odb estimated as the route stage does, 6_route.spef on 6_route.odb), 1 thread: clock nets C 1.22 to 1.39 times the extraction with the platform's layer values, short signal nets 1.19, long 0.92; top registers 37.4 ps and slices 22.0 ps faster extracted at SS, a shift of 15.4 ps (9.0 ps FF); with the project's layer values (clock and signal sets) C 0.995 to 1.16 by class and the shift 0.1 ps at SS and FF; FF hold worst 11.03 ps platform, 3.79 ps project, 0.12 ps extracted"
top_route_parasitics_1,4e32499,groute,13.6,0,5.8,0,,,"route.tcl with estimate_route_parasitics in place of every global-route estimate and balance_bias 0, from the signed-off 5_cts.odb of make_signoff_06164a8, 2 threads, stopped before the detailed route: the same global route; balance offset 4.4 ps at SS, no delay buffer; estimated SS setup -39.7 ps after the global route (-57.3 with the platform's values), -5.1 after the repair, +13.6 after round 2; FF hold 11.3 after the repair and 5.8 after round 2, which repairs hold only below zero; 1,903 cells added; 51 s per estimate"
eco_route_session_1,a26e17b,route,,,,,,,"detailed_route (one pass) in a session of its own on the unchanged routed top of make_signoff_269aa53, 5 threads, cores 0 to 4 beside other runs: pin access on all 159,263 pins (7 min 19 s), 458,698 guides and track assignment of 212,874 + 159,587 wires as in the full route, first pass 406 violations at 80 % (15.1 GB), stopped after 36 min on DRT-1231 (SE pin of u_drain_unit.u_return_fifo.storage[1][11]) with nothing changed; the cause of the ECO's whole-top re-route"
eco_signoff_path_1,3f8e1bc,eco,2.3,0,0.1,,,,"ECO stage of this flow with no hold target from the signed-off 6_route.odb, 1 thread: 266 threshold swaps, no hold buffer, 6_eco.odb byte for byte the same as the signed-off one, summary the same"
eco_hold_trial_1,3f8e1bc,eco,2.3,0,5.0,,0,,"make eco-hold-trial ECO_HOLD_TARGET=5 THREADS=6 on the routed top of make_signoff_269aa53, cores 0 to 5: 266 swaps, 14 BUFx2 hold buffers (14 nets cut into 28), scratch router session 1: 28 nets, violations 16, 2, then 1 for seven passes (M2 short against held net _24142_), _24142_ released; session 2: 29 nets, 15, 1, 0; router sessions 196 + 114 s, stage 6 min 34 s, make 6 min 50 s; FF hold +5.0 ps without parasitics on the new nets; untouched_wires PASS: 45,374 of 45,374 untouched nets with the same routed paths, 47,655 cells in place, 14 new; the check FAILs on the same DEF with one M3 segment of _00000_ moved 36 nm"
flat_timing_gated,4e8cdd9,checks,3.1,0,0.1,,,,"make flat-timing's script on the levels of make_signoff_06164a8, three sessions at a time on cores 1 to 3: PASS; every mode and corner 0 unconstrained endpoints (the five reset synchronizer inputs, reached from rst_n and presetn alone, not counted); func setup +3.1 ps SS, hold +13.0/+4.6/+0.1 ps SS/TT/FF; shift hold +13.0/+4.6/+0.1 ps (+4.3 ps at FF before, with the registers behind clock gates untimed); insertion 488.9/377.9/316.7 ps, skew 82.4/76.7/73.4 ps, tap spread 3.8 ps"
flat_timing_clock_tied,4e8cdd9,checks,,,,,,,"the same script, func at SS, on a copy of the top's netlist with beat_data[0]'s clock pin on a tie-low net: FAIL, as it must: 4 unconstrained endpoints and 1 loaded driver without parasitics (the tie cell's new load)"
eco_old_flow_1,a26e17b,eco,2.3,0,,,,,"ECO stage of the flow before a9274d5 (a copy of its eco.tcl with a 5 ps hold target) on the routed top of make_signoff_269aa53, 6 threads on cores 0 to 5 beside the 8 ps trial: 266 swaps, 14 hold buffers; global_route -end_incremental then detailed_route on the whole top: pin access on all 159,263 pins (10 min 26 s), 458,781 guides, track assignment of 212,913 + 159,607 wires, first pass 205 violations at 30 % and 312 at 60 % (17.3 GB); stopped by hand after 22 min of the first pass"
eco_hold_trial_2,3f8e1bc,eco,2.3,0,5.0,,1,,"make eco-hold-trial ECO_HOLD_TARGET=8 THREADS=6 beside eco_old_flow_1: 63 endpoints under 8 ps, 60 BUFx2 hold buffers, 3 endpoints without setup room; 120 cut nets; router session 1: 61, 20, 18, 15, 15, 6, 6, then 5 to the last pass; 4 held signal nets released (beat_data[129], _08958_, _01804_, _01631_); session 2, 124 nets: 51, 6, 3, 2, 2, then 1: a short between hold_eco_2611503's output and the held clock net clknet_leaf_94_clock_top_regs, not released; router sessions 2,661 s shared; untouched_wires PASS (45,325 nets); make failed on the violation left"
eco_hold_trial_3,8f79d5f,eco,,,,,,,"make eco-hold-trial ECO_HOLD_TARGET=8 THREADS=6 on 8f79d5f with an uncommitted draft of 47154fc in which a buffer left only its last spot: session 1 as eco_hold_trial_2, 5 buffers moved; session 2: 60, 14, 3, 2, 2, then 1, 1 buffer moved; session 3: 57, 16, 5, 2, 2, then 1, 1 buffer moved; stopped by hand in session 4; the blockages of a buffer's earlier spots now stay"
eco_hold_trial_4,47154fc,eco,2.3,0,5.0,,0,,"make eco-hold-trial ECO_HOLD_TARGET=5 THREADS=6 on the routed top of make_signoff_269aa53, cores 0 to 5: 266 swaps, 14 BUFx2 hold buffers (14 nets cut into 28), router session 1: 28 nets, 16, 2, then 1 for seven passes (M2 short between hold_eco_1111488's output and held net _24142_), the buffer moved 0.4 um; session 2: 28 nets, 14, 1, 0 (1 min 13 s of detailed route, 41 um, 129 vias); router sessions 189 + 118 s, stage 6 min 44 s, make 7 min 0 s; FF hold +5.0 ps without parasitics on the new nets; untouched_wires PASS: 45,375 of 45,375 untouched nets with the same routed paths, 47,655 of 47,655 cells in place, 14 new; the check FAILs on the same DEF with one M3 segment of _00000_ moved 36 nm, with cell _33444_ moved 54 nm, and on an empty DEF"
eco_signoff_path_2,47154fc,eco,2.3,0,0.1,,,,"ECO stage of 47154fc with no hold target from the signed-off 6_route.odb, 1 thread: 266 threshold swaps, no hold buffer, 6_eco.odb byte for byte the same as the signed-off one (cmp), summary the same"
eco_hold_trial_5,e67304e,eco,2.3,0,5.0,,0,,"make eco-hold-trial ECO_HOLD_TARGET=8 THREADS=6 (eco.tcl of 47154fc) on the routed top of make_signoff_269aa53, cores 0 to 5 beside another helper's router: 63 endpoints under 8 ps, 60 BUFx2 hold buffers, 3 endpoints without 30 ps of setup room; 120 cut nets; router session 1: 61, 20, 18, 15, 15, 6, 6, then 5, 5 buffers moved; session 2: 60, 14, 3, 2, 2, then 1, 1 buffer moved again; session 3: 56, 13, 2, 1, 1, 0; moves at most 1.2 um; no held net touched; router sessions 1,733 s, make 30 min 48 s; untouched_wires PASS: 45,329 of 45,329 untouched nets with the same routed paths, 47,655 cells in place, 60 new"
trial_46a4589,46a4589,signoff,2.6,0,-1.2,0,0,6957.3,"make signoff THREADS=10 from a copy of make_signoff_06164a8's build (the top from its global route on), cores 4 to 14, empty HOME, bare environment: 144 min 11 s, make status 2 (flat timing); slice SIGNOFF PASS, 29 checks; top: balance offset 4.4 ps, no delay buffer; repair rounds -39.7, -5.1, +13.6 ps at SS, round 2 kept; detailed route in a session of its own, 6 passes to 0 violations (19,322 ... 0) in 65 min 58 s, 387,206 um; ECO 920 swaps, SS -39.8 to -12.2 ps, FF hold +1.1 ps, no hold buffer; top SIGNOFF FAIL, 28 passed, rebuilt failed on the committed SDC views (setup +2.6 ps SS, hold +0.4 ps FF, port skew 44.8 ps, clock-pin slew 34.6 ps, power 118.08 mW, ir 1.66 %, die 59,003 um2 within its goal); own checks and hand-off check PASS (top scan shift 5 min in Verilator); flat timing FAIL, hold -1.2 ps at FF on grad_data[246], setup +2.6 ps SS; balance after extraction 3.8 ps before the slices at SS, 2.9 ps after at FF"
parasitics_top_2,46a4589,parasitics,,,,,,,"make parasitics-top THREADS=2 on trial_46a4589's routed top (out of the fitting sample): balance shift from global route to extraction -0.7 ps SS, -0.5 ps FF with the project's values, -16.0 and -9.4 ps with the platform's on the same routes; hold FF worst 5.80 estimated, 1.60 extracted (platform 2.36); setup SS +13.58 estimated, -39.84 extracted (platform -31.33); capacitance within 1.4 % for the clock classes, ports and spine 20 % high"
trial_fe0d0ee,fe0d0ee,signoff,2.6,0,-2.1,0,0,6957.5,"make signoff THREADS=10 again on trial_46a4589's build with the ECO's hold target for the top at 5 ps, cores 4 to 14: 53 min 45 s from the ECO on, make status 2 (flat timing); ECO 920 swaps, 3 hold buffers, 6 nets routed alone (violations 6, 2, 0, 93 s), no held net touched; slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 29 checks, rebuilt 7 of 7 (setup +2.6 ps SS, hold +0.4 ps FF, port skew 44.8 ps, clock-pin slew 34.6 ps, power 118.08 mW, ir 1.66 %, 387,213 um), runs/signoff.csv recorded; own checks and hand-off check PASS; flat timing FAIL: hold -2.1 ps at FF on grad_data[246] (TNS -2.4 ps), the input delay counting from a mean arrival of 253.8 ps against 274.1 ps for the top's registers"
flat_ref_all,85c89c6,checks,2.6,0,-2.1,,,,"scripts/flat_timing.tcl with CHECK_REFERENCE=all (both levels' registers in the budgets' mean, the reading before 85c89c6) on trial_fe0d0ee's signed-off layouts and parasitics, 6 sessions at a time: FAIL, hold -2.1 ps at FF on grad_data[246] (TNS -2.4 ps), reference at FF u_slice1/bank[1].u_pipe.u_adder_lane1.exponent_q[3], 12 reference verdicts fail as they must; setup +2.6 ps SS"
flat_ref_top,85c89c6,checks,2.6,0,0.4,,,,"scripts/flat_timing.tcl (the top's registers in the budgets' mean, as in the top's sign-off and the delivered SDC) on the same layouts: PASS, 44 items; reference at FF ent_data[462] as in the top's sign-off; hold +0.4 ps FF, +4.6 ps TT, +13.0 ps SS; setup +2.6 ps SS, +100.7 TT, +153.7 FF; skew 81.9 ps SS, tap spread 4.0 ps"
eco_ref_1,e2f300b,eco,,,17.4,,,,"session on trial_fe0d0ee's routed top (6_route.odb, 6_route.spef) as the ECO loads it: SS and FF scenes, constraints read before the parasitics: reference register beat_data[153] (early arrival 273.3 ps at FF), hold of grad_data[246] at FF +17.4 ps"
eco_ref_2,e2f300b,eco,,,17.4,,,,as eco_ref_1 with the FF scene alone: the same reference register and +17.4 ps
eco_ref_3,e2f300b,eco,,,1.6,,,,"as eco_ref_1 with the parasitics read before the constraints: reference beat_data[87] (257.5 ps at FF), hold of grad_data[246] +1.6 ps (sign-off +0.4 ps); the slice's ECO with that order gives a 6_eco.odb byte for byte the same"
release_1_0,85c89c6,release,2.6,0,0.4,0,0,6957.5,"make release THREADS=10 on a clean clone of 85c89c6, empty HOME, bare environment, cores 0 to 9 and 14 for 28 min beside the CI, then 0 to 13: 136 min 38 s, make status 0; slice SIGNOFF PASS (29 checks) and top SIGNOFF PASS (30 checks) under --release; flat timing PASS (setup +2.6 ps SS, hold +0.4 ps FF), scan shift, four-state and every own check PASS; hand-off check PASS (26 files, 333.8 MB); every database byte for byte that of trial_fe0d0ee"
handoff_compare_2,85c89c6,handoff,,,,,,,"make handoff-compare THREADS=1 on the hand-off views of release_1_0, core 14: 1 min 5 s; model less netlist, largest by port group: SS inputs setup +40.5 ps (link_peer), hold +34.6 ps (link_last), outputs setup +7.3 ps, hold +32.0 ps (out_valid); FF inputs setup +28.4 ps, hold +17.2 ps (grad_data), outputs setup +2.5 ps, hold +21.3 ps"
