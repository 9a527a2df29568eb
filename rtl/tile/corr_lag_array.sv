// ----------------------------------------------------------------
// corr_lag_array.sv
// Lag groups, dump stage and dump multiplexer
// ----------------------------------------------------------------

module corr_lag_array
  import corr_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [READ_PORTS-1:0][WORD_WIDTH-1:0]   read_word,
  input  logic [2*BINS-1:0]                       window,
  input  logic                                    dump_request_valid,
  input  logic [$clog2(GROUPS)-1:0]               dump_request_index,
  output logic                                    dump_valid,
  output logic [$clog2(GROUPS)-1:0]               dump_index,
  output logic [SUB_LAGS*COUNT_WIDTH-1:0]         dump_count
);

  localparam int INDEX_WIDTH = $clog2(GROUPS);

  // ----------------------------------------------------------------
  // Dump stage
  // ----------------------------------------------------------------

  logic                   dump_stage_valid;
  logic [INDEX_WIDTH-1:0] dump_stage_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_stage_valid <= 1'b0;
    end else begin
      dump_stage_valid <= dump_request_valid;
    end
  end

  always_ff @(posedge clk) begin
    dump_stage_index <= dump_request_index;
  end

  // ----------------------------------------------------------------
  // Groups
  // ----------------------------------------------------------------

  logic [GROUPS-1:0][SUB_LAGS-1:0][COUNT_WIDTH-1:0] group_count;

  for (genvar g = 0; g < READ_PORTS; g++) begin : g_port
    for (genvar p = 0; p < CHANNELS; p++) begin : g_partner
      localparam int GROUP = CHANNELS * g + p;

      corr_lag_group u_group (
        .clk     (clk),
        .partner (read_word[g][BINS*p +: BINS]),
        .window  (window),
        .clear   (dump_stage_valid && dump_stage_index == INDEX_WIDTH'(GROUP)),
        .count   (group_count[GROUP])
      );
    end
  end

  // ----------------------------------------------------------------
  // Dump output
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= dump_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    dump_index <= dump_stage_index;
    dump_count <= group_count[dump_stage_index];
  end

endmodule
