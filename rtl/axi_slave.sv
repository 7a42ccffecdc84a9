// ============================================================================
// axi_slave.sv : AXI4-Lite slave and register decode
// ============================================================================
module axi_slave
  import frogfish_pkg::*;
(
  input  logic               clock,
  input  logic               reset_n,
  input  logic               core_reset_n,

  // ---------------------------------------------------------------- AXI4-Lite
  input  logic               axi_awvalid,
  output logic               axi_awready,
  input  logic [11:0]        axi_awaddr,
  input  logic               axi_wvalid,
  output logic               axi_wready,
  input  logic [31:0]        axi_wdata,
  input  logic [3:0]         axi_wstrb,
  output logic               axi_bvalid,
  input  logic               axi_bready,
  output logic [1:0]         axi_bresp,
  input  logic               axi_arvalid,
  output logic               axi_arready,
  input  logic [11:0]        axi_araddr,
  output logic               axi_rvalid,
  input  logic               axi_rready,
  output logic [31:0]        axi_rdata,
  output logic [1:0]         axi_rresp,

  // ---------------------------------------------------------------- register writes
  output logic               control_write,
  output logic [THREADS-1:0] control_data,
  output logic               status_write,
  output logic [7:0]         status_clear,
  output logic               counter_clear_write,

  // ---------------------------------------------------------------- register reads
  input  logic [THREADS-1:0] control,
  input  logic [THREADS-1:0] thread_active,
  input  logic [THREADS-1:0] redirect_error,
  input  logic [THREADS-1:0] update_error,
  input  logic               tables_ready,
  input  logic [31:0]        counts [THREADS * 4]
);

  localparam logic [31:0] IDENTITY = 32'h4646_5451;

  logic        write_ready;
  logic        write_handshake;
  logic        write_known;
  logic        write_error;
  logic        response_valid;
  logic        read_ready;
  logic        read_handshake;
  logic        read_known;
  logic        read_error;
  logic        read_valid;
  logic [31:0] read_value;
  logic [31:0] read_data;

  // ---------------------------------------------------------------- write channel
  // Address and data are taken together, one write at a time.
  assign write_handshake = write_ready & axi_awvalid & axi_wvalid;
  assign write_known     = (axi_awaddr[1:0] == 2'b00) & ((axi_awaddr[11:4] == 8'h00) | (axi_awaddr[11:6] == 6'b000100));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_ready    <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      write_ready <= ~write_ready & axi_awvalid & axi_wvalid & ~response_valid;
      if (write_handshake) begin
        response_valid <= 1'b1;
      end else if (axi_bready) begin
        response_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_error <= 1'b0;
    end else if (write_handshake) begin
      write_error <= ~write_known;
    end
  end

  assign control_write       = write_handshake & (axi_awaddr == 12'h004) & axi_wstrb[0];
  assign control_data        = axi_wdata[THREADS-1:0];
  assign status_write        = write_handshake & (axi_awaddr == 12'h008);
  assign status_clear        = {axi_wdata[11:8] & {4{axi_wstrb[1]}}, axi_wdata[7:4] & {4{axi_wstrb[0]}}};
  assign counter_clear_write = write_handshake & (axi_awaddr == 12'h00C) & axi_wstrb[0] & axi_wdata[0];

  // ---------------------------------------------------------------- read channel
  // Data are sampled at the address handshake, so a write in the same cycle is not seen.
  assign read_handshake = read_ready & axi_arvalid;
  assign read_known     = (axi_araddr[1:0] == 2'b00) & ((axi_araddr[11:4] == 8'h00) | (axi_araddr[11:6] == 6'b000100));

  // The core's registers clear on the core clock edge after the reset pin
  // falls, so their read data is forced to zero by the reset itself, to avoid
  // returning a count from before the reset at the first edge.
  always_comb begin
    read_value = '0;
    if (axi_araddr[1:0] == 2'b00) begin
      if (axi_araddr[11:6] == 6'b000100) begin
        read_value = core_reset_n ? counts[axi_araddr[5:2]] : '0;
      end else if (axi_araddr[11:4] == 8'h00) begin
        case (axi_araddr[3:2])
          2'd0:    read_value = IDENTITY;
          2'd1:    read_value = {28'd0, control};
          2'd2:    read_value = core_reset_n ? {15'd0, tables_ready, 4'd0, update_error, redirect_error, thread_active} : '0;
          default: read_value = '0;
        endcase
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_ready <= ~read_ready & axi_arvalid & ~read_valid;
      if (read_handshake) begin
        read_valid <= 1'b1;
      end else if (axi_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_error <= 1'b0;
    end else if (read_handshake) begin
      read_error <= ~read_known;
    end
  end

  always_ff @(posedge clock) begin
    if (read_handshake) begin
      read_data <= read_value;
    end
  end

  // ---------------------------------------------------------------- outputs, closed in reset
  assign axi_awready = write_ready & reset_n;
  assign axi_wready  = write_ready & reset_n;
  assign axi_bvalid  = response_valid & reset_n;
  assign axi_bresp   = {write_error, 1'b0};
  assign axi_arready = read_ready & reset_n;
  assign axi_rvalid  = read_valid & reset_n;
  assign axi_rdata   = read_data;
  assign axi_rresp   = {read_error, 1'b0};

endmodule
