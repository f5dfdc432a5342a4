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
proc sync_inputs_of {clock} {
    set domain [dict create]
    foreach pin [all_registers -clock $clock -data_pins] {
        dict set domain [get_full_name $pin] 1
    }
    set found {}
    foreach pin [get_pins -hierarchical {*sync.stage1*/D}] {
        if {[dict exists $domain [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}

# Into core_clk from the other two clocks
set core_sync_inputs [sync_inputs_of core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {obs_clk apb_clk}] -to $core_sync_inputs
set_false_path -hold -from [get_clocks {obs_clk apb_clk}] -to $core_sync_inputs

# Into obs_clk from the core
set obs_sync_inputs [sync_inputs_of obs_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $obs_sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $obs_sync_inputs

# Into apb_clk from the core
set apb_sync_inputs [sync_inputs_of apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $apb_sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $apb_sync_inputs

# Observation FIFO data, obs to core
# An entry is written at least two core cycles before its pointer passes the synchronizer, and the core
# reads it through the entry mux, so one core period bounds the read.
# The bound ends at registers alone, since in the shift mode an entry can end a scan chain and
# drive scan_out, whose budget counts from core_clk.
set fifo_entries [get_cells {u_obs_fifo/entry*}]
set core_data_pins [all_registers -clock core_clk -data_pins]
set_max_delay $core_period -ignore_clock_latency -from $fifo_entries -to $core_data_pins
set_false_path -hold -from $fifo_entries -to $core_data_pins

# Register and table requests, APB to core
# The request payload is held stable while req is high, and the core samples it only after req has passed
# its synchronizer, so the payload needs one core period.
set request_payload [get_cells {u_apb_regs/regs_req_kind* u_apb_regs/regs_req_index* u_apb_regs/regs_req_data*}]
set_max_delay $core_period -ignore_clock_latency -from $request_payload -to [get_clocks core_clk]
set_false_path -hold -from $request_payload -to [get_clocks core_clk]

# Acknowledge status and events, core to APB
# The acknowledge error is written with ack, and the event's flags and results before its request rises.
# The APB side reads them only behind the matching synchronizer, so one APB period bounds them. From
# release 3.1 none of them changes, also through a reset of either side, until the APB end has taken
# them; earlier releases clear them at a core reset.
set event_payload [get_cells {
    u_cfg_sync/ack_error$* u_cfg_sync/sync_ev_flags* u_cfg_sync/sync_ev_error_code* u_cfg_sync/sync_ev_lag*
    u_cfg_sync/sync_ev_phase* u_cfg_sync/sync_ev_gain* u_cfg_sync/sync_ev_peak*
}]
set_max_delay $apb_period -ignore_clock_latency -from $event_payload -to [get_clocks apb_clk]
set_false_path -hold -from $event_payload -to [get_clocks apb_clk]
