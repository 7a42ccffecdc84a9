# ============================================================================
# frogfish_macros.toml : macro masters of the released levels
# ============================================================================
# The kit's views, with the project's own behavioural models. A level with
# other memories lists its own masters in place of this file.
[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]
