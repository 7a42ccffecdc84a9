# ============================================================================
# frogfish_east.toml : sign-off configuration of the east-facing derivative
# ============================================================================
include = ["signoff/frogfish_east.limits.toml", "signoff/frogfish_block.toml", "signoff/frogfish_macros.toml", "signoff/frogfish_east_power.toml"]
design  = "flow/frogfish_east/design.json"

# The derivative is ECO 2's RTL synthesized at the grade's clocks and laid
# out in its own outline, with spare cells, which the sign-off takes without
# an entry of their own. Nothing earlier shares its outline or pins, so it
# has no [frozen] table.
[files]
synth = "build/frogfish_eco2/1_synth.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# The layout under sign-off. A trial layout on a copy names its own folder
# with -D layout=FOLDER.
[vars]
layout = "build/frogfish_east"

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
# Structure
# ============================================================================
[[allow]]
what   = "latch"
names  = ["lockup_*"]
reason = "lock-up latches of the scan chains, one on each shift link between clock leaves, open while the launching leaf's clock is low; each drives one SI pin only, which scan_en at 0 leaves unread in functional mode"
