// ============================================================================
// frogfish_tb.f : testbench file list, package first
// ============================================================================
rtl/frogfish_pkg.sv
rtl/axi_slave.sv
rtl/branch_select.sv
rtl/btb.sv
rtl/clock_gate.sv
rtl/config_regs.sv
rtl/direction_table.sv
rtl/event_counters.sv
rtl/fetch_port.sv
rtl/index_hash.sv
rtl/next_address.sv
rtl/redirect_unit.sv
rtl/regfile_64x64.sv
rtl/reset_sync.sv
rtl/return_stack.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/target_queue.sv
rtl/thread_arbiter.sv
rtl/thread_state.sv
rtl/update_unit.sv
rtl/frogfish.sv
model/macros/fakeram_256x64.v
model/macros/fakeram_256x128.v
model/macros/fakeregfile_64x64.v
model/frogfish_reference.sv
tb/frogfish_tb_pkg.sv
tb/frogfish_tb.sv
