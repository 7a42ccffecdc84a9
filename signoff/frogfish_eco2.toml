# ============================================================================
# frogfish_eco2.toml : sign-off configuration of ECO 2, TRAIN_OFF
# ============================================================================
include = ["signoff/frogfish_1ghz.limits.toml", "signoff/frogfish_block.toml", "signoff/frogfish_macros.toml", "signoff/frogfish_power.toml"]
design  = "eco/eco2/design.json"

# ECO 2's RTL is the 1.0 GHz grade's with eco/eco2's patches, made by spare
# cells and metal on the spare base's final database.
[files]
synth = "build/frogfish_eco2/1_synth.v"
def   = "build/frogfish_eco2/6_final.def"
gds   = "build/frogfish_eco2/6_final.gds"

# ============================================================================
# Modes of the 1.0 GHz grade
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/frogfish_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frogfish_shift.sdc"]

# The scan and test ports leave 40% of the 1000 ps period outside
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 0.400]

# ============================================================================
# Frozen against the spare base
# ============================================================================
# A metal-only change: every cell, fill included, stays where it was, the
# clock tree keeps its cells and sinks, and the power mesh above M7 keeps
# every shape.
[frozen]
start  = "build/frogfish_1ghz_spares/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "ECO 2 is made by metal and via masks on the spare base's base layers, below the power mesh on V7 to M9, with the spare base's pins and clock tree"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# 2% of the spare base's 25,802 nets
[[goal]]
figure = "nets_rerouted"
max    = 516

# ============================================================================
# Planted faults of the new logic, each of which the bench must catch
# ============================================================================
[[fault]]
name  = "train_off_reset_one"
patch = "eco/eco2/faults/train_off_reset_one.patch"
fails = "bench"

[[fault]]
name  = "train_off_read_zero"
patch = "eco/eco2/faults/train_off_read_zero.patch"
fails = "bench"

[[fault]]
name  = "train_off_kept_by_axi_reset"
patch = "eco/eco2/faults/train_off_kept_by_axi_reset.patch"
fails = "bench"

[[fault]]
name  = "train_off_cleared_by_core_reset"
patch = "eco/eco2/faults/train_off_cleared_by_core_reset.patch"
fails = "bench"

[[fault]]
name  = "train_off_branch0_only"
patch = "eco/eco2/faults/train_off_branch0_only.patch"
fails = "bench"

[[fault]]
name  = "train_off_branch1_only"
patch = "eco/eco2/faults/train_off_branch1_only.patch"
fails = "bench"

[[fault]]
name  = "train_off_from_bit5"
patch = "eco/eco2/faults/train_off_from_bit5.patch"
fails = "bench"

[[fault]]
name  = "train_off_late"
patch = "eco/eco2/faults/train_off_late.patch"
fails = "bench"

[[fault]]
name  = "train_off_early"
patch = "eco/eco2/faults/train_off_early.patch"
fails = "bench"

[[fault]]
name  = "train_off_write_data"
patch = "eco/eco2/faults/train_off_write_data.patch"
fails = "bench"

[[fault]]
name  = "train_off_inverted"
patch = "eco/eco2/faults/train_off_inverted.patch"
fails = "bench"

[[fault]]
name  = "train_off_write_no_strobe"
patch = "eco/eco2/faults/train_off_write_no_strobe.patch"
fails = "bench"

[[fault]]
name  = "train_off_stops_trained"
patch = "eco/eco2/faults/train_off_stops_trained.patch"
fails = "bench"
