# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# asynchronous resets
# rst_n and presetn get one core period from the pin and no hold check, because they are
# asynchronous to both clocks and feed nothing but the rdu_sync reset chains
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# pclk to clk
# the request toggle and the configuration word get one core period and no hold check, because
# the word changes only with a request toggle outside the apb end's reset, and the apb end starts
# no new transfer until the acknowledge of the last has returned, so the word is held until the
# core end has taken or dropped it, and the toggle passes two rdu_sync stages before it is used
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# clk to pclk
# the acknowledge and status toggles and the status words get one core period and no hold check,
# because the words change only with a request toggle outside the core reset, and the core starts
# no new transfer until the acknowledge of the last has returned, so each word is held until the
# apb end has taken or dropped it, and each toggle passes two rdu_sync stages first
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
