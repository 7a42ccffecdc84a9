# ============================================================================
# frogfish_eco1.toml : sign-off configuration of ECO 1 (release 1.1)
# ============================================================================
include = ["signoff/frogfish.limits.toml", "signoff/frogfish_block.toml", "signoff/frogfish_macros.toml", "signoff/frogfish_power.toml"]
design  = "eco/eco1/design.json"

# The patched sources are copied to build/eco1/src by make eco-src, and the
# ECO layout is built on the released database of release 1.0.
[files]
synth = "build/frogfish_eco1/1_synth.v"
def   = "build/frogfish_eco1/6_final.def"
gds   = "build/frogfish_eco1/6_final.gds"

# ============================================================================
# Modes of the 900 MHz grade
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/frogfish_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frogfish_shift.sdc"]

# The scan and test ports leave 40% of the 1111 ps period outside
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 0.444]

# ============================================================================
# Frozen against the released layout
# ============================================================================
# The placement comparison covers the start's cells only, and fill is not
# compared, so the new gates (eco1_*) and the fill that they displace need
# no entry. No cell is swept. The ECO script lists the displaced fill in
# build/frogfish_eco1/6_final.eco.
[frozen]
start  = "build/frogfish/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_config_regs.control[4]$_SDFFE_PP0P_",
  "u_config_regs.control[5]$_SDFFE_PP0P_",
  "u_config_regs.static_direction$_DFF_P_",
  "u_config_regs.stack_off$_DFF_P_",
]
reason = "the new CONTROL bits 5:4 and their core-domain copies are new sinks, each on an existing free-running leaf of its clock tree"

# ============================================================================
# Targets of the ECO
# ============================================================================
# No start cell moves
[[goal]]
figure = "cells_moved"
max    = 0

# 1% of the 23,975 cells of place_4 placed without fill and taps
[[goal]]
figure = "cells_added"
max    = 240

# 2% of the 25,263 signal and clock nets of place_4
[[goal]]
figure = "nets_rerouted"
max    = 505

# ============================================================================
# Faults of ECO 1
# ============================================================================
# Each patch plants one mutant of the new logic in the patched copy under
# build/eco1/src, which the testbench must catch.
[[fault]]
name  = "static_direction_ignored"
patch = "eco/eco1/faults/static_direction_ignored.patch"
fails = "bench"

[[fault]]
name  = "static_direction_low_bit"
patch = "eco/eco1/faults/static_direction_low_bit.patch"
fails = "bench"

[[fault]]
name  = "stack_off_ignored"
patch = "eco/eco1/faults/stack_off_ignored.patch"
fails = "bench"

[[fault]]
name  = "stack_off_returns_only"
patch = "eco/eco1/faults/stack_off_returns_only.patch"
fails = "bench"

[[fault]]
name  = "stack_off_calls_only"
patch = "eco/eco1/faults/stack_off_calls_only.patch"
fails = "bench"

[[fault]]
name  = "controls_reset_ones"
patch = "eco/eco1/faults/controls_reset_ones.patch"
fails = "bench"

[[fault]]
name  = "controls_kept_by_axi_reset"
patch = "eco/eco1/faults/controls_kept_by_axi_reset.patch"
fails = "bench"

[[fault]]
name  = "controls_write_byte1"
patch = "eco/eco1/faults/controls_write_byte1.patch"
fails = "bench"

[[fault]]
name  = "controls_write_no_strobe"
patch = "eco/eco1/faults/controls_write_no_strobe.patch"
fails = "bench"

[[fault]]
name  = "controls_read_zero"
patch = "eco/eco1/faults/controls_read_zero.patch"
fails = "bench"

[[fault]]
name  = "controls_read_swapped"
patch = "eco/eco1/faults/controls_read_swapped.patch"
fails = "bench"

[[fault]]
name  = "core_copies_swapped"
patch = "eco/eco1/faults/core_copies_swapped.patch"
fails = "bench"

[[fault]]
name  = "static_direction_late"
patch = "eco/eco1/faults/static_direction_late.patch"
fails = "bench"

[[fault]]
name  = "stack_off_late"
patch = "eco/eco1/faults/stack_off_late.patch"
fails = "bench"

[[fault]]
name  = "controls_copy_early"
patch = "eco/eco1/faults/controls_copy_early.patch"
fails = "bench"

[[fault]]
name  = "all_copies_early"
patch = "eco/eco1/faults/all_copies_early.patch"
fails = "bench"
