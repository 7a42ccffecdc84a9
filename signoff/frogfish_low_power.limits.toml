# Frogfish-FTQ low-power revision of the 1.0 GHz grade with gated SRAM clocks,
# limits from the specification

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
period_ns      = 1.000
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 2.000
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets in functional mode, the outside delays of the 900 MHz grade
# kept in picoseconds, since the wires to the neighbours do not get shorter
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

# SRAM power for IR analysis, estimates: the 900 MHz figures scaled by the
# clock, 1000/900, and rounded up
[power.macro_mw]
fakeram_256x64    = 1.67
fakeram_256x128   = 2.78
fakeregfile_64x64 = 1.12

# Sustained four-thread throughput from the workload run
[[goal]]
figure = "bench_throughput_pct"
min    = 98

# Same outline as the 900 MHz grade and release 2.1: die 182.088 x 115.560 um
[[goal]]
figure = "die_area_um2"
max    = 21043

# Power on the sustained workload at TT with every macro clock gated by its
# own access enable: release 2.1 reads 91.0 mW, the estimate with the gates
# is about 54 mW, and about 58 mW with the queue macros gated alone
[[goal]]
figure = "power_mw"
max    = 60.0
