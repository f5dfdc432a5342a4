# Dolerite-DPD limits for release 3.0, the derivative with less logic on its own outline: the same as the block's, from the specification: requirements 3, 4, 5 and 7
kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 1.5
fakeram_256x64 = 1.5
fakeregfile_64x64 = 0.8

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.904225
uncertainty_ns = [0.008, 0.02713]

[[timing.clock]]
name = "obs_clk"
modes = ["func"]
period_ns = 5.42535
uncertainty_ns = [0.008, 0.16277]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "tx_in_*"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "frame_strobe"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "tx_out_*"
modes = ["func"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "obs_t*"
modes = ["func"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_latency_cycles"
max = 14

[[goal]]
figure = "bench_iteration_cycles"
max = 60000

[[goal]]
figure = "bench_forward_samples_per_cycle"
min = 1.0

# Outline fixed at RTL freeze (requirement 7): 57,387 um2 at 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 57387
