set design_name rdu_top

# synthesis, the slice is a hardened block
set synth_blackboxes {rdu_slice}
set clock_period_ns 1.0
# the return FIFO's flops keep the RTL's word and bit names (see synth.tcl)
set synth_memories_as_words 1

# constraints
set sdc_file constraints/rdu_top_func.sdc

# slice views, read with the standard cells
set slice_master rdu_slice
set abstract_dir [file join [file dirname $build_dir] rdu_slice_abstract]
lappend cell_lefs $abstract_dir/$slice_master.lef
foreach corner {SS TT FF} {
  set slice_lib($corner) $abstract_dir/${slice_master}_$corner.lib
}

# floorplan, all heights on the 8.64 um grid of rows, M4 and M6
set grid_pitch 8.64
set spine_width 30.24
set margin_x 4.32
set margin_y 8.64
# the south margin is two grid steps: with one, global routing overflowed
# where the gradient pins, the APB and status logic in the margin and the
# spine's south end meet (top_groute_2: 632 of 657 overflows; with the margin
# under u_slice0 blocked, 377 in the spine's south-west end and the status
# counters split from the spine, -286.6 ps at placement, top_place_8)
set margin_south 17.28
set channel_height 8.64
set slice_halo {0.54 0.54}
set tap_distance 25

# slice places: instance, side of the spine, level, orientation (ports face the spine)
set slice_places {
  {u_slice0 west lower MY}
  {u_slice1 east lower R0}
  {u_slice2 west upper MY}
  {u_slice3 east upper R0}
}
set station_reach 20.0

# link_ready and peers_done take the link pins' 400 ps budget in one cycle,
# so they and the link stage's control registers start beside the link pins
set link_control_cells {link_ready* peers_done* u_link_stage.input_valid* u_link_stage.input_drop*
  u_link_stage.skid_count* u_link_stage.skid_read* u_link_stage.skid_write* u_link_stage.skid_drop*}

# pins
set pin_layer M5
set pin_step 2
# the link, gradient and output buses on every free track, so that the
# gradient and output pins stay within the spine's width
set bus_pin_step 1
set side_pin_layer M4
set pin_depth 0.24
set clock_pin_layer M7
set clock_pin_gap 2.0

# power grid, shared by the pin placement, which keeps clear of the M5 straps
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 2.0}
set m6_strap {width 0.288 spacing 0.096 pitch 8.64 offset 2.4}
set m7_strap {width 0.288 spacing 0.096 pitch 10.8}
# M8 pairs clear of the slices' clk pins (90.72 and 246.24 um, 4.32 and 8.64
# past a multiple of the pitch): with an M8 strap over them the detailed
# router found no access point for the lower slices' clk (DRT-0073, top_route_2)
set m8_strap {width 1.6 spacing 0.4 pitch 10.8 offset 9.8}
set m9_strap {width 1.6 spacing 0.4 pitch 10.8 offset 2.7}

# scan: two chains on clk and one on pclk; the slices' chains are wired in the RTL
set scan_chains {{8 clk} {9 clk} {10 pclk}}
# the clk chains split the top's flops into a south and a north half: chain 8
# runs from the south edge to the channel between the slices, chain 9 from
# there to the north edge, so that no chain end is far from its port
set top_chain_pins {{scan_out[8] east} {scan_in[9] east} {scan_out[9] north}}
set scan_band 4.32
set scan_controls {scan_en test_mode}

# clock tree below the H-tree
set sink_cluster_size 30
set sink_cluster_diameter 50

# placement and routing
set signal_layers M2-M7
# detailed route: the first full route of the top did not converge (21,424
# violations after pass 1, 4,399, 3,757, 916, then 750 to 522 over passes 5
# to 16, and 841 after pass 17, mostly M6 shorts, M4 spacing and M5 shorts;
# top_route_4), all at the slices' pin edges, where the view then left M5
# open over the whole pin column; the view now opens M5 over each pin alone.
# The router stops after sixteen passes and a route with violations is kept,
# so that sign-off's routing and drc checks report them
set route_passes 16
set route_keep_violations 1
# repair on the global route's parasitics, ahead of detailed route: margins
# for the change to extracted parasitics; with 5 ps of hold margin, FF hold
# read -3.0 ps once the repaired placement was routed again (top_route_6)
set route_setup_margin 10
set route_hold_margin 12
set clock_layers M4-M7
set place_density 0.60
set setup_margin 0
set routing_adjustment 0.25
set skip_fanout 1000
