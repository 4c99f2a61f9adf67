include = ["signoff/rdu_top.limits.toml", "signoff/rdu_top_bumps.toml"]
name = "rdu_top-eco"
design = "designs/rdu_top_eco.json"

[vars]
build = "build/rdu_top_eco"
slice = "build/rdu_slice"
views = "build/rdu_slice_abstract"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# the functional ECO on release 1.0's routed top
[frozen]
start = "build/rdu_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ERROR_INFO adds registers to the link stage, the status crossing and the APB block, so the logic is not kept, and the new registers take their clock from leaf buffers of the existing tree, so its sinks change as well. Ports, pins, their order, the outline and every placed cell of release 1.0 stay as they were, because the engine is already integrated with release 1.0's abstract"

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# from the patch's size (runs/release_1_1.rst, Targets): its 703 cells, an
# isolation buffer for each of the 194 start nets that gain new loads, a
# repair buffer for each of its 703 new nets, and two hold buffers on each
# of the 145 scan hops that its 104 registers make behind 41 chain flops
[[goal]]
figure = "cells_added"
max = 1890

# its 703 new nets, the 194 start nets that gain loads and the 22 nets that
# lose a moved pin, two nets for each of the 1,187 cells allowed above the
# patch's own, and a tenth of the first three for nets that the route loop
# releases
[[goal]]
figure = "nets_rerouted"
max = 3385

[[mode]]
name = "func"
sdc = ["constraints/rdu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdu_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "rdu_slice"
lef = "$views/rdu_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$views/rdu_slice_SS.lib", typical = "$views/rdu_slice_TT.lib", fast = "$views/rdu_slice_FF.lib" }
model = [
  "rtl/rdu_pkg.sv",
  "rtl/rdu_clock_gate.sv",
  "rtl/rdu_sram_2p.sv",
  "rtl/rdu_adder.sv",
  "rtl/rdu_bank_arbiter.sv",
  "rtl/rdu_bank_pipe.sv",
  "rtl/rdu_bank_queue.sv",
  "rtl/rdu_slice_clear.sv",
  "rtl/rdu_slice_input_fifo.sv",
  "rtl/rdu_slice_steer.sv",
  "rtl/rdu_slice.sv",
]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous pins, and each reaches the clk and pclk domains only through rdu_sync chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode opens the clock gates and bypasses no reset synchronizer, so shift keeps the functional reset paths"

# configuration, pclk to clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.send_toggle", "u_config_cdc.receive_toggle"]
reason = "request and acknowledge toggles of the configuration handshake, each through a two-flop rdu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.send_word"]
reason = "the configuration word is held from the request toggle until the acknowledge while neither end is in reset, and loaded when the synchronized request differs from the received toggle; in this RTL (release 1.1 at e654eb0) a reset of the APB end can reload it while the core end may still take it, which release 1.0.1 mends (design review R23) and release 1.1 must take over before it resumes"

# status, clk to pclk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_status_cdc.send_toggle", "u_status_cdc.receive_toggle"]
reason = "request and acknowledge toggles of the status handshake, each through a two-flop rdu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.snapshot", "u_status_cdc.snapshot_events", "status_index_info", "status_drop_peer"]
reason = "the status snapshot, with the error information (its registers named status_index_info and status_drop_peer after the outputs that they drive), is held from the request toggle until the acknowledge while neither end is in reset, and loaded or passed on only when the synchronized request differs from the received toggle; in this RTL (release 1.1 at e654eb0) a core reset reloads the release 1.0 part of the snapshot while the APB end may still take it, which release 1.0.1 mends (design review R23) and release 1.1 must take over before it resumes"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's three chains are stitched by the flow after placement, and the slice chains are joined to their ports there"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]",
         "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]",
         "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]",
         "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "APB registers are word-addressed (paddr[11:2]) and at most 8 bits wide (the peer mask), so the byte offset and the upper 24 write-data bits are never read"

# the abstract is release 1.0's: the LEF built from the ECO's database must
# equal it. The SDC views carry the mean clock arrival at the top's registers,
# which the new registers move; release 1.1's are delivered in its hand-off
# folder only, and are not committed
[[rebuilt]]
committed = "views/rdu_top/rdu_top.lef"
built = "build/handoff_1_1/rdu_top/rdu_top.lef"
