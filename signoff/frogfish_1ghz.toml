# ============================================================================
# frogfish_1ghz.toml : sign-off configuration of the 1.0 GHz grade
# ============================================================================
include = ["signoff/frogfish_1ghz.limits.toml", "signoff/frogfish_block.toml", "signoff/frogfish_macros.toml", "signoff/frogfish_power.toml"]
design  = "flow/frogfish_1ghz/design.json"

# The grade is release 1.1's RTL, the patched copy that make eco1-src
# writes to build/eco1/src, laid out anew at the grade's clock.
[files]
synth = "build/frogfish_1ghz/1_synth.v"
def   = "build/frogfish_1ghz/6_final.def"
gds   = "build/frogfish_1ghz/6_final.gds"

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
# Frozen against release 1.0
# ============================================================================
# Placement and the clock tree are the grade's own, so only the block's
# footprint and pins are compared.
[frozen]
start  = "build/frogfish/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the core takes either grade's abstract in the same slot, so the grade keeps release 1.0's outline, ports, pin shapes and pin order"
