# Clock domain crossings and asynchronous inputs, read after the mode's own constraints (ps)

set core_period 904.224
set apb_period 10000

# Reset pins
# Each reset pin enters only the first stage of its own reset synchronizer. One core period keeps the
# synchronizers next to their pins, and the hold check is dropped because the pins are asynchronous.
set reset_pins [get_ports {core_rst_n obs_rst_n apb_rst_n}]
set reset_inputs [get_pins -hierarchical {*reset_sync.stage1*/D}]
set_max_delay $core_period -ignore_clock_latency -from $reset_pins -to $reset_inputs
set_false_path -hold -from $reset_pins -to $reset_inputs

# Synchronizer first stages
# Every path from another clock into the first stage of a sync_bit is a crossing. We bound it by the core
# period, the shortest clock, so that the bits of a Gray pointer cannot skew by a cycle of either FIFO
# clock, and drop its hold check. The same-domain reset of each stage keeps its ordinary checks.
set sync_inputs [get_pins -hierarchical {*sync.stage1*/D}]
foreach {launch capture} {obs_clk core_clk core_clk obs_clk apb_clk core_clk core_clk apb_clk} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -through $sync_inputs -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -through $sync_inputs -to [get_clocks $capture]
}

# Observation FIFO data, obs to core
# An entry is written at least two core cycles before its pointer passes the synchronizer, and the core
# reads it through the entry mux, so one core period bounds the read.
set fifo_entries [get_cells {u_obs_fifo/entry*}]
set_max_delay $core_period -ignore_clock_latency -from $fifo_entries -to [get_clocks core_clk]
set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]

# Register and table requests, APB to core
# The request payload is held stable while req is high, and the core samples it only after req has passed
# its synchronizer, so the payload needs one core period.
set request_payload [get_cells {u_apb_regs/regs_req_kind* u_apb_regs/regs_req_index* u_apb_regs/regs_req_data*}]
set_max_delay $core_period -ignore_clock_latency -from $request_payload -to [get_clocks core_clk]
set_false_path -hold -from $request_payload -to [get_clocks core_clk]

# Acknowledge status and events, core to APB
# The acknowledge error and the event results are held while ack or the event request is high, and are read
# on the APB side only behind the matching synchronizer, so one APB period bounds them.
set event_payload [get_cells {u_cfg_sync/ack_error$* u_cfg_sync/sync_ev_*}]
set_max_delay $apb_period -ignore_clock_latency -from $event_payload -to [get_clocks apb_clk]
set_false_path -hold -from $event_payload -to [get_clocks apb_clk]
