# ============================================================================
# frogfish_1ghz_spares.toml : sign-off configuration of the spare base
# ============================================================================
include = ["signoff/frogfish_1ghz.limits.toml", "signoff/frogfish_block.toml", "signoff/frogfish_macros.toml", "signoff/frogfish_power.toml"]
design  = "flow/frogfish_1ghz/design.json"

# The spare base is the 1.0 GHz grade's synthesized netlist laid out again
# with spare cells, which the sign-off takes without an entry of their own.
[files]
synth = "build/frogfish_1ghz/1_synth.v"
def   = "build/frogfish_1ghz_spares/6_final.def"
gds   = "build/frogfish_1ghz_spares/6_final.gds"

# ============================================================================
# Modes of the 1.0 GHz grade, which the spare base keeps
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
# Placement and the clock tree are the spare base's own, so only the
# block's footprint and pins are compared.
[frozen]
start  = "build/frogfish/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the core takes any 1.0 GHz or 900 MHz abstract in the same slot, so the spare base keeps release 1.0's outline, ports, pin shapes and pin order"
