# ============================================================================
# frogfish.toml : sign-off configuration of Frogfish-FTQ release 1.0
# ============================================================================
include = ["signoff/frogfish.limits.toml", "signoff/frogfish_block.toml"]
design  = "design.json"

# The layout under sign-off. An ECO trial on a copy names its own folder
# with -D layout=FOLDER.
[vars]
layout = "build/frogfish"

[files]
synth = "build/frogfish/1_synth.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

