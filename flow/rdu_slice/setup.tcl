set design_name rdu_slice

# synthesis
set synth_blackboxes {}
set clock_period_ns 1.0

# constraints
set sdc_file constraints/rdu_slice_func.sdc

# floorplan; the width is a multiple of the 0.054 um site and the 0.036 and
# 0.048 um pitches of M3 and M5, so mirrored copies stay on the top's grid
set width_grid 0.432
set slice_width 70.416
set slice_height 146.88
set inner_column_x {}
set sram_halo {1.08 0.54}
# M5 straps over each SRAM, offset from the west edge of its grid (SRAM and halo)
set sram_m5_strap {width 0.12 spacing 0.072 pitch 1.08 offset 3.0}
set tap_distance 25
set target_utilization 52.0

# M6 bands kept for the top, the upper third of every 8.64 um
set band_pitch 8.64
set band_free 2.88

# pins on the west edge, south to north, clock tap in the middle
set pin_layer M4
set pin_pitch 0.48
# depth of the edge pins into the block, the width of the pin column
set pin_depth 0.24
set pin_order {rst_n scan_en test_mode scan_in[0] scan_out[0] ent_valid ent_kind[0] ent_kind[1]}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend pin_order "ent_data\[$bit\]"
}
lappend pin_order ent_credit clk drn_valid
for {set bit 0} {$bit < 128} {incr bit} {
  lappend pin_order "drn_data\[$bit\]"
}
lappend pin_order slice_idle slice_ovf {scan_in[1]} {scan_out[1]}

# scan
set scan_chains {{0 clk} {1 clk}}
set scan_band 4.32
set scan_controls {scan_en test_mode}

# placement and routing
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.60
set setup_margin 0
# global-route capacity taken off each layer: the first detailed route of
# the slice had most of its violations on M2 and M3 (end-of-line keep-out,
# spacing), so global routing leaves more of them to pin access
set routing_adjustment {M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2}
set skip_fanout 1000
