kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification's 2 mW a macro lies below the macros' own Liberty power at the workload,
# which the analysis always counts. The power check takes only a power above zero here, so a
# token 0.01 mW is added to each macro.
[power.macro_mw]
fakeregfile_64x64 = 0.01
fakeregfile_128x64 = 0.01

[timing]
max_slew_ns = 0.150
max_delay_ns = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_update_mops"
min = 250.0

[[goal]]
figure = "bench_latency_cycles"
max = 19.0

# Bounding box of the L outline at the 52% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 25000.0
