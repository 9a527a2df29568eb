// ----------------------------------------------------------------
// corr_tile.sv
// Correlator tile: history, lag units and counters
// ----------------------------------------------------------------

module corr_tile
  import corr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [$clog2(CHANNELS)-1:0]         tile_id,
  input  logic                                bcast_valid,
  input  logic [WORD_WIDTH-1:0]               bcast_word,
  input  logic [READ_PORTS*OFFSET_WIDTH-1:0]  bcast_offset,
  input  logic                                bcast_dump_valid,
  input  logic [$clog2(GROUPS)-1:0]           bcast_dump_index,
  output logic                                dump_valid,
  output logic [$clog2(GROUPS)-1:0]           dump_index,
  output logic [SUB_LAGS*COUNT_WIDTH-1:0]     dump_count,
  input  logic                                scan_en,
  // Chains are stitched after synthesis, so scan_in has no load here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TILE_CHAINS-1:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_CHAINS-1:0]              scan_out
);

  // ----------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------

  logic                                    in_valid;
  logic [$clog2(CHANNELS)-1:0]             in_tile_id;
  logic [WORD_WIDTH-1:0]                   in_word;
  logic [READ_PORTS-1:0][OFFSET_WIDTH-1:0] in_offset;
  logic                                    in_dump_valid;
  logic [$clog2(GROUPS)-1:0]               in_dump_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      in_dump_valid <= 1'b0;
    end else begin
      in_valid      <= bcast_valid;
      in_dump_valid <= bcast_dump_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_tile_id    <= tile_id;
    in_word       <= bcast_word;
    in_offset     <= bcast_offset;
    in_dump_index <= bcast_dump_index;
  end

  // ----------------------------------------------------------------
  // Effective word and reference window
  // ----------------------------------------------------------------

  logic [WORD_WIDTH-1:0] word;
  logic [BINS-1:0]       ref_now;
  logic [BINS-1:0]       ref_prev;
  logic [2*BINS-1:0]     window;

  assign word    = in_valid ? in_word : '0;
  assign ref_now = word[BINS*in_tile_id +: BINS];

  always_ff @(posedge clk) begin
    ref_prev <= ref_now;
  end

  assign window = {ref_now, ref_prev};

  // ----------------------------------------------------------------
  // History and lag array
  // ----------------------------------------------------------------

  logic [READ_PORTS-1:0][WORD_WIDTH-1:0] read_word;

  corr_history u_history (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .word      (word),
    .offset    (in_offset),
    .read_word (read_word)
  );

  corr_lag_array u_lag_array (
    .clk                (clk),
    .rst_n              (rst_n),
    .read_word          (read_word),
    .window             (window),
    .dump_request_valid (in_dump_valid),
    .dump_request_index (in_dump_index),
    .dump_valid         (dump_valid),
    .dump_index         (dump_index),
    .dump_count         (dump_count)
  );

  assign scan_out = '0;

endmodule
