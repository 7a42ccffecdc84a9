# Frogfish-FTQ derivative with 128-entry fetch-target queues at the 1.0 GHz grade, limits from the specification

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
# clock, 1000/900, and for the 128-entry register file also by its
# footprint against the 64-entry one, 33.6/28, rounded up
[power.macro_mw]
fakeram_256x64     = 1.67
fakeram_256x128    = 2.78
fakeregfile_128x64 = 1.34

# Sustained four-thread throughput from the workload run
[[goal]]
figure = "bench_throughput_pct"
min    = 98

# Outline from 53% starting utilization of the derivative's netlist, long
# edge south, estimated at a die of 21,912 um2; the starting utilization
# itself is held by the project's own check
[[goal]]
figure = "die_area_um2"
max    = 22000
