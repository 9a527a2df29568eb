// ----------------------------------------------------------------
// corr_drive_if.sv
// Testbench-driven inputs of the correlator
// ----------------------------------------------------------------

interface corr_drive_if;

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         cfg_clk   = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [7:0]   tag_valid = '0;
  logic [255:0] tag_time  = '0;
  logic         dma_ready = 1'b0;
  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [5:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en   = 1'b0;
  logic [8:0]   scan_in   = '0;

endinterface
