# release 1.1's read patch, synthesised alone by flow/common/synth.tcl with
# the top's mapping
set design_name rdu_eco_read_patch
set synth_blackboxes {}
set clock_period_ns 1.0
