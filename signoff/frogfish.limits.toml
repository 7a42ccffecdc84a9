# Frogfish-FTQ limits from the specification

kind = "block"
kit  = "asap7"

# Ceiling of twice the 48,000-instance estimate
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets in functional mode
[[timing.port]]
name      = "fetch_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "redirect_*"
modes     = ["func"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name      = "update_*"
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]

# Drivers and loads in every mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAM power for IR analysis, estimates
[power.macro_mw]
fakeram_256x64    = 1.5
fakeram_256x128   = 2.5
fakeregfile_64x64 = 1.0

# Sustained four-thread throughput from the workload run
[[goal]]
figure = "bench_throughput_pct"
min    = 98

# Outline fixed at RTL freeze by the 53% starting utilization:
# core 179.928 x 113.400 um inside a 1.08 um margin, die 182.088 x 115.560 um
[[goal]]
figure = "die_area_um2"
max    = 21043
