// ============================================================================
// config_regs.sv : control register, status bits and their crossings
// ============================================================================
module config_regs
  import frogfish_pkg::*;
(
  input  logic               axi_clock,
  input  logic               axi_reset_n,
  input  logic               core_clock,
  input  logic               core_reset_n,

  // ---------------------------------------------------------------- writes from the AXI slave
  input  logic               control_write,
  input  logic [THREADS-1:0] control_data,
  input  logic               status_write,
  input  logic [7:0]         status_clear,
  input  logic               counter_clear_write,
  output logic [THREADS-1:0] control,

  // ---------------------------------------------------------------- core side
  output logic [THREADS-1:0] thread_enable,
  output logic               counter_clear,
  input  logic               redirect_error_valid,
  input  logic               update_error_valid,
  input  logic [THREAD_BITS-1:0] redirect_error_thread,
  input  logic [THREAD_BITS-1:0] update_error_thread,
  output logic [THREADS-1:0] redirect_error,
  output logic [THREADS-1:0] update_error
);

  logic       clear_request;
  logic [7:0] status_request;
  logic [7:0] status_request_core;

  // ---------------------------------------------------------------- AXI domain
  // Clear requests stand for one AXI cycle, which the core samples twice.
  always_ff @(posedge axi_clock) begin
    if (!axi_reset_n) begin
      control        <= '1;
      clear_request  <= 1'b0;
      status_request <= '0;
    end else begin
      if (control_write) begin
        control <= control_data;
      end
      clear_request  <= counter_clear_write;
      status_request <= status_write ? status_clear : 8'd0;
    end
  end

  // ---------------------------------------------------------------- core domain
  always_ff @(posedge core_clock) begin
    thread_enable       <= control;
    counter_clear       <= clear_request;
    status_request_core <= status_request;
  end

  // A new error in the cycle of a clear is kept.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      redirect_error <= '0;
      update_error   <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        redirect_error[t] <= (redirect_error[t] & ~status_request_core[t]) | (redirect_error_valid & (redirect_error_thread == THREAD_BITS'(t)));
        update_error[t]   <= (update_error[t] & ~status_request_core[4 + t]) | (update_error_valid & (update_error_thread == THREAD_BITS'(t)));
      end
    end
  end

endmodule
