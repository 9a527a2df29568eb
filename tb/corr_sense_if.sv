// ----------------------------------------------------------------
// corr_sense_if.sv
// Correlator outputs observed by the testbench
// ----------------------------------------------------------------

interface corr_sense_if;

  logic        dma_valid;
  logic [63:0] dma_data;
  logic        dma_last;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0]  scan_out;

endinterface
