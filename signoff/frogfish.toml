# ============================================================================
# frogfish.toml : sign-off configuration of Frogfish-FTQ release 1.0
# ============================================================================
include = ["signoff/frogfish.limits.toml", "signoff/frogfish_block.toml", "signoff/frogfish_macros.toml", "signoff/frogfish_power.toml"]
design  = "design.json"

# The layout under sign-off. An ECO trial on a copy names its own folder
# with -D layout=FOLDER.
[vars]
layout = "build/frogfish"

[files]
synth = "build/frogfish/1_synth.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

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
