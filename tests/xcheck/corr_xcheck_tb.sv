// ----------------------------------------------------------------
// corr_xcheck_tb.sv
// Four-state reset check of the control outputs
// ----------------------------------------------------------------

`timescale 1ps/1ps

module corr_xcheck_tb;

  import corr_pkg::*;

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  localparam int CLK_HIGH         = 472;
  localparam int CLK_LOW          = 471;
  localparam int CFG_HALF         = 5000;
  localparam int RESET_START      = 3000;
  localparam int RESET_LENGTH     = 40000;
  localparam int COMPUTE_LATENCY  = 4;
  localparam int REGISTER_LATENCY = 3;
  localparam int CHECKED_CYCLES   = 400;
  localparam int ACK_TIMEOUT      = 40;
  localparam int WATCHDOG         = 2000000;

  localparam logic [5:0] STATUS_ADDRESS = 6'h01;
  localparam logic [5:0] DEPTH_ADDRESS  = 6'h05;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic [7:0]   tag_valid;
  logic [255:0] tag_time;
  logic         dma_valid;
  logic         dma_ready;
  logic [63:0]  dma_data;
  logic         dma_last;
  logic         reg_req;
  logic         reg_we;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  corr_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .tag_valid (tag_valid),
    .tag_time  (tag_time),
    .dma_valid (dma_valid),
    .dma_ready (dma_ready),
    .dma_data  (dma_data),
    .dma_last  (dma_last),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever begin
      #CLK_LOW  clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    forever #CFG_HALF cfg_clk = ~cfg_clk;
  end

  // ----------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------

  bit failed;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("XCHECK FAIL %s", reason);
      $finish(0);
    end
  endtask

  initial begin
    #WATCHDOG;
    fail("watchdog expired");
  end

  // ----------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------

  // Each check is armed with a nonblocking write at the edge where the
  // reset takes hold, so that the same edge still samples the old value.
  logic compute_checked  = 1'b0;
  logic register_checked = 1'b0;
  logic read_pending     = 1'b0;

  always @(posedge clk or negedge clk) begin
    if (compute_checked) begin
      if ($isunknown(dma_valid))
        fail($sformatf("dma_valid is %b at %0t ps", dma_valid, $time));
      else if ($isunknown(dma_last))
        fail($sformatf("dma_last is %b at %0t ps", dma_last, $time));
      else if (dma_valid && $isunknown(dma_data))
        fail($sformatf("dma_data is %h with dma_valid high at %0t ps", dma_data, $time));
      else if (dma_valid)
        fail($sformatf("dma_valid high with no frame started at %0t ps", $time));
    end
  end

  always @(posedge cfg_clk or negedge cfg_clk) begin
    if (register_checked) begin
      if ($isunknown(reg_ack))
        fail($sformatf("reg_ack is %b at %0t ps", reg_ack, $time));
      else if (reg_ack && read_pending && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata is %h with reg_ack high at %0t ps", reg_rdata, $time));
    end
  end

  // ----------------------------------------------------------------
  // Register read
  // ----------------------------------------------------------------

  task automatic read_register(input logic [5:0] address, output logic [31:0] data);
    int cycles;

    @(negedge cfg_clk);
    reg_we       = 1'b0;
    reg_addr     = address;
    reg_req      = 1'b1;
    read_pending = 1'b1;

    cycles = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      cycles++;
      if (cycles > ACK_TIMEOUT)
        fail($sformatf("no reg_ack for read of 0x%h", address));
    end
    data = reg_rdata;

    reg_req      = 1'b0;
    read_pending = 1'b0;

    cycles = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      cycles++;
      if (cycles > ACK_TIMEOUT)
        fail($sformatf("reg_ack stuck high after read of 0x%h", address));
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  logic [31:0] depth;
  logic [31:0] status;

  initial begin
    tag_valid = '0;
    tag_time  = '0;
    dma_ready = 1'b1;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_en   = 1'b0;
    scan_in   = '0;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    // Reset entry

    #RESET_START;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;

    fork
      // rst_n reaches the compute domain through a cfg_clk synchroniser
      begin
        repeat (2) @(posedge cfg_clk);
        repeat (COMPUTE_LATENCY) @(posedge clk);
        compute_checked <= 1'b1;
      end
      begin
        repeat (REGISTER_LATENCY) @(posedge cfg_clk);
        register_checked <= 1'b1;
      end
    join_none

    #RESET_LENGTH;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    if (!compute_checked || !register_checked)
      fail("reset released before the entry latency passed");

    // First access after release

    repeat (4) @(posedge cfg_clk);
    read_register(DEPTH_ADDRESS, depth);
    if ($isunknown(depth))
      fail($sformatf("DEPTH reads %h", depth));
    else if (depth !== 32'(HISTORY_DEPTH))
      fail($sformatf("DEPTH reads %0d, expected %0d", depth, HISTORY_DEPTH));

    // Idle after the clearing pass

    repeat (CHECKED_CYCLES) @(posedge clk);
    read_register(STATUS_ADDRESS, status);
    if ($isunknown(status))
      fail($sformatf("STATUS reads %h", status));
    else if (status !== 32'h0)
      fail($sformatf("STATUS reads %h, expected 0 when idle", status));

    if (!failed) begin
      $display("XCHECK PASS");
      $finish(0);
    end
  end

endmodule
