# ============================================================================
# frogfish_queue128_func.sdc : functional mode of the 128-entry derivative
# ============================================================================
# The grade's functional constraints, with the derivative's queue macros in
# the list of masters that take the SRAM derate.

set frogfish_macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
source [file join [file dirname [info script]] frogfish_1ghz_func.sdc]
