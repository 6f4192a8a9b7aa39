kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[timing]
max_slew_ns = 0.120
max_delay_ns = 1.0

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# STREAMS
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# RING
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[power]
macro_mw = { fakeram7_256x256 = 2.5, fakeram7_2048x39 = 2.0, fakeram7_256x32 = 1.0, fakeram_256x128 = 1.0 }

[[goal]]
figure = "bench_byte_cycles"
max = 82

# OUTLINE
# A 2:1 outline at 52% starting utilization. Cells with scan flops and macros take about
# 20,770 um2 at floorplan, so the core is 39,940 um2 (about 283 x 141 um) and the die,
# with a margin of one or two rows round the core, about 291 x 146 um.
[[goal]]
figure = "die_area_um2"
max = 42500
