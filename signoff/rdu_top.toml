include = ["signoff/rdu_top.limits.toml", "signoff/rdu_top_bumps.toml"]
design = "design.json"

[vars]
build = "build/rdu_top"
slice = "build/rdu_slice"
views = "build/rdu_slice_abstract"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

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
reason = "the configuration word loads only with a request toggle outside the APB end's reset, and no new one starts until the acknowledge of the last has returned, so the word is held from each toggle, the one that the reset makes included, until the core end has taken or dropped it; the core end loads it when the synchronized request differs from the received toggle"

# status, clk to pclk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_status_cdc.send_toggle", "u_status_cdc.receive_toggle"]
reason = "request and acknowledge toggles of the status handshake, each through a two-flop rdu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.snapshot", "u_status_cdc.snapshot_events"]
reason = "the status snapshot loads only with a request toggle outside the core reset, and no new one starts until the acknowledge of the last has returned, so the snapshot is held from each toggle, the one that the reset makes included, until the APB end has taken or dropped it; the APB end loads or passes it on only when the synchronized request differs from the received toggle"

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

# hand-off views, committed and built again by make handoff from the final database
[[rebuilt]]
committed = "views/rdu_top/rdu_top.lef"
built = "build/handoff/rdu_top/rdu_top.lef"

[[rebuilt]]
committed = "views/rdu_top/*.sdc"
built = "build/handoff/rdu_top/*.sdc"
