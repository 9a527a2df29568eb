// ----------------------------------------------------------------
// corr_reg_port.sv
// Four-phase register port on cfg_clk
// ----------------------------------------------------------------

module corr_reg_port (
  input  logic        cfg_clk,
  input  logic        register_reset_n,
  input  logic        compute_reset_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  // Writable fields end at bit 23.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_toggle,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [23:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] read_data
);

  logic acknowledge_sync;

  corr_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  // ----------------------------------------------------------------
  // Access control
  // ----------------------------------------------------------------

  // The port is closed from the cfg_clk edge after its synchroniser sees
  // rst_n low, which comes before the compute domain enters reset, until
  // the compute domain has left reset. While it is closed an access in
  // flight returns to idle and is sent again once it opens, because
  // reg_req is still high. An access already acknowledged keeps reg_ack
  // until reg_req falls, so it is never repeated.
  logic busy;
  logic start_access;
  logic finish_access;

  assign start_access  = compute_reset_n && reg_req && !reg_ack && !busy;
  assign finish_access = compute_reset_n && busy && acknowledge_sync == request_toggle;

  always_ff @(posedge cfg_clk) begin
    if (!register_reset_n || !compute_reset_n) begin
      busy           <= 1'b0;
      request_toggle <= 1'b0;
    end else if (start_access) begin
      busy           <= 1'b1;
      request_toggle <= !request_toggle;
    end else if (finish_access) begin
      busy           <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!register_reset_n) begin
      reg_ack <= 1'b0;
    end else if (finish_access) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Request and read data
  // ----------------------------------------------------------------

  always_ff @(posedge cfg_clk) begin
    if (start_access) begin
      request_write   <= reg_we;
      request_address <= reg_addr;
      request_data    <= reg_wdata[23:0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!register_reset_n) begin
      reg_rdata <= '0;
    end else if (finish_access) begin
      reg_rdata <= read_data;
    end
  end

endmodule
