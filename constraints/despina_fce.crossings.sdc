# clk_cfg to clk_core
# The two clocks are asynchronous. Each path between them ends in the first stage of a synchronizer or in a
# register that loads only after a synchronized Gray pointer or handshake has settled, so it is bounded by one core
# period of wiring, the skew budget of a Gray pointer, and not timed for hold.
set cfg_to_core [get_pins {u_fifo.u_write_sync.*stage1*/D u_status.u_request_sync.stage1*/D u_resets.u_cfg_release_sync.stage1*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to $cfg_to_core
set_false_path -hold -from [get_clocks clk_cfg] -to $cfg_to_core

# The FIFO words are written two core edges or more before the synchronized write pointer shows them.
set fifo_words [get_cells {u_fifo.entries*}]
set_max_delay $core_period -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]

# The link number of a status read is set before the request toggles and held until the acknowledge returns, so
# the core side's selection registers take it settled.
set status_select [get_cells {u_status.selected_*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to $status_select
set_false_path -hold -from [get_clocks clk_cfg] -to $status_select

# clk_core to clk_cfg
# the same bound for the synchronizers in the other direction
set core_to_cfg [get_pins {u_fifo.u_read_sync.*stage1*/D u_status.u_acknowledge_sync.stage1*/D u_resets.u_core_release_sync.stage1*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_cfg
set_false_path -hold -from [get_clocks clk_core] -to $core_to_cfg

# The status hold register is loaded before the acknowledge toggles, and the cfg side loads its output word from
# it only after the acknowledge has passed its synchronizer.
set status_word [get_cells {cfg_out_data*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $status_word
set_false_path -hold -from [get_clocks clk_core] -to $status_word
