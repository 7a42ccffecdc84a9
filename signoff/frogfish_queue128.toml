# ============================================================================
# frogfish_queue128.toml : sign-off of the 128-entry queue derivative
# ============================================================================
include = ["signoff/frogfish_queue128.limits.toml", "signoff/frogfish_block.toml", "signoff/frogfish_queue128_power.toml"]
design  = "flow/frogfish_queue128/design.json"

# The derivative is ECO 2's RTL with 128-entry queues, synthesized at the
# grade's clocks and laid out in its own outline, with spare cells, which
# the sign-off takes without an entry of their own. Nothing earlier shares
# its outline or macros, so it has no [frozen] table.
[files]
synth = "build/frogfish_queue128/1_synth.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# The layout under sign-off. A trial layout on a copy names its own folder
# with -D layout=FOLDER.
[vars]
layout = "build/frogfish_queue128"

# ============================================================================
# Modes of the 1.0 GHz grade
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/frogfish_queue128_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frogfish_queue128_shift.sdc"]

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
# Macros
# ============================================================================
# The kit's views, with the project's own behavioural models. The queue
# macro's model is made by the derivative's model patch.
[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/queue128/src/model/macros/fakeregfile_128x64.v"]

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "latch"
names  = ["lockup_*"]
reason = "lock-up latches of the scan chains, one on each shift link between clock leaves, open while the launching leaf's clock is low; each drives one SI pin only, which scan_en at 0 leaves unread in functional mode"
