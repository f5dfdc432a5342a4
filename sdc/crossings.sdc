# Clock domain crossings and asynchronous inputs, read after the mode's own constraints (ps)

set core_period 904.224
set apb_period 10000

# Synchronizer first stages
# Everything that reaches the first stage of a sync_bit or reset_sync comes from another domain or from a
# reset pin. We bound it by the core period, the shortest clock, so that the bits of a Gray pointer cannot
# skew by a cycle of either FIFO clock, and drop the hold check, which a two-flop synchronizer does not need.
set sync_inputs [get_pins -hierarchical {*sync.stage1*/D}]
set_max_delay $core_period -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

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
