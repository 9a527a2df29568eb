// ----------------------------------------------------------------
// corr_top_tb.sv
// Top-level testbench: clocks, the design and the bench
// ----------------------------------------------------------------

`timescale 1ns/1ps

module corr_top_tb;

  import corr_tb_pkg::*;

  // Outputs sit in their own interface. Verilator does not settle when a class
  // writes one member of an interface whose other members are driven by logic.
  corr_drive_if drive ();
  corr_sense_if sense ();

  corr_top dut (
    .clk       (drive.clk),
    .rst_n     (drive.rst_n),
    .cfg_clk   (drive.cfg_clk),
    .cfg_rst_n (drive.cfg_rst_n),
    .tag_valid (drive.tag_valid),
    .tag_time  (drive.tag_time),
    .dma_valid (sense.dma_valid),
    .dma_ready (drive.dma_ready),
    .dma_data  (sense.dma_data),
    .dma_last  (sense.dma_last),
    .reg_req   (drive.reg_req),
    .reg_we    (drive.reg_we),
    .reg_addr  (drive.reg_addr),
    .reg_wdata (drive.reg_wdata),
    .reg_ack   (sense.reg_ack),
    .reg_rdata (sense.reg_rdata),
    .scan_en   (drive.scan_en),
    .scan_in   (drive.scan_in),
    .scan_out  (sense.scan_out)
  );

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  corr_bench bench;
  string     test_name      = "workload";
  int        seed           = 1;
  real       clk_period     = 0.943;
  real       clk_high       = 0.471;
  real       cfg_half       = 5.0;
  real       cfg_phase      = 3.0;
  real       run_limit_ns   = 150000.0;
  bit        settings_ready = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.943;
    if (!$value$plusargs("limit_ns=%f", run_limit_ns))
      run_limit_ns = 150000.0;
    void'($urandom(seed));

    // cfg_clk starts at a seed-dependent phase that is no multiple of the clk period
    clk_high       = real'(longint'(clk_period * 500.0)) / 1000.0;
    cfg_phase      = 0.31 + real'($urandom_range(0, 9000)) / 1000.0;
    bench          = new(drive, sense, test_name, seed, clk_period, cfg_phase);
    settings_ready = 1'b1;
    bench.run();
  end

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  initial begin
    wait (settings_ready);
    forever begin
      #(clk_high) drive.clk = 1'b1;
      #(clk_period - clk_high) drive.clk = 1'b0;
    end
  end

  initial begin
    wait (settings_ready);
    #(cfg_phase);
    forever begin
      drive.cfg_clk = ~drive.cfg_clk;
      #(cfg_half);
    end
  end

  // ----------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------

  initial begin
    wait (settings_ready);
    #(run_limit_ns);
    $display("watchdog: run %s stopped at %0.1f ns in %s", test_name, $realtime, bench.group_name);
    bench.fail("watchdog expired");
    bench.finish_run();
  end

endmodule
