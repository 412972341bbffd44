# Loach-PTM sign-off limits of the 1.2 GHz speed grade on the B0 outline, from
# the specification: the targets of the B0 revision with the core clock at 833 ps

kind = "block"
kit  = "asap7"

# Planned size about 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 5.0

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk_reg"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- ports

[[timing.port]]
name     = ["fe_*"]
modes    = ["func"]
input_ns = [0.0, 0.330]
driver   = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = ["dac_*"]
modes     = ["func"]
output_ns = [0.0, 0.375]
load_ff   = 10.0

[[timing.port]]
name      = ["pm_*"]
modes     = ["func"]
output_ns = [0.0, 0.470]
load_ff   = 10.0

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name   = ["clk_core", "clk_reg"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# ---------------------------------------------------------------- goals

# Sustained two-chain workload, FIGURE lines of the testbench
[[goal]]
figure = "bench_ch0_msps"
min    = 2400.0

[[goal]]
figure = "bench_ch1_msps"
min    = 2400.0

[[goal]]
figure = "bench_ch0_amp_latency"
max    = 24

[[goal]]
figure = "bench_ch0_phase_latency"
max    = 24

[[goal]]
figure = "bench_ch1_amp_latency"
max    = 24

[[goal]]
figure = "bench_ch1_phase_latency"
max    = 24

[[goal]]
figure = "ch0_latency_difference"
value  = "bench_ch0_amp_latency - bench_ch0_phase_latency"
min    = 0
max    = 0

[[goal]]
figure = "ch1_latency_difference"
value  = "bench_ch1_amp_latency - bench_ch1_phase_latency"
min    = 0
max    = 0

# The speed grade on the B0 outline keeps B0's outline and pins, inside the
# base revision's bounding box of 200.232 x 131.220 um
[[goal]]
figure = "die_area_um2"
max    = 26300.0
