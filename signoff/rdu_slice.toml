include = "signoff/rdu_slice.limits.toml"
design = "designs/rdu_slice.json"

[vars]
build = "build/rdu_slice"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdu_slice_shift.sdc"]

# the SRAM's Liberty without its internal power, which the flow writes into the
# build folder, so that each SRAM counts power.macro_mw alone
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$build/fakeregfile_128x64_no_power.lib" }

# spine ports, against the mean clock arrival at the slice registers
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the two chains are stitched by the flow after placement, so the synthesized netlist has the scan ports but no chain"

# bits 26 to 30 of sparse entries 2 and 3: the index's top bit and the zero pad
# of the entry format, which a slice of 1,024 elements never reads (entries 0
# and 1 read the same bits as values of a dense beat, and entry 2 its low byte
# as the dense beat number)
[[allow]]
what = "unread_input"
names = ["ent_data[90]", "ent_data[91]", "ent_data[92]", "ent_data[93]", "ent_data[94]",
         "ent_data[122]", "ent_data[123]", "ent_data[124]", "ent_data[125]", "ent_data[126]"]
reason = "bits 26 to 30 of sparse entries 2 and 3 are the index's top bit and the zero pad of the entry format; a slice of 1,024 elements never reads them, and in a dense beat they lie above the beat number"

# hand-off views, committed and built again by make handoff from the final database
[[rebuilt]]
committed = "views/rdu_slice/rdu_slice.lef"
built = "build/handoff/rdu_slice/rdu_slice.lef"

[[rebuilt]]
committed = "views/rdu_slice/*.sdc"
built = "build/handoff/rdu_slice/*.sdc"
