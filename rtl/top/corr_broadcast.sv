// ----------------------------------------------------------------
// corr_broadcast.sv
// Central and column stages from binner to tiles and banks
// ----------------------------------------------------------------

module corr_broadcast
  import corr_pkg::*;
#(
  localparam int COLUMNS      = CHANNELS / 2,
  localparam int GROUP_WIDTH  = $clog2(GROUPS),
  localparam int OFFSET_BITS  = READ_PORTS * OFFSET_WIDTH
)(
  input  logic                                   clk,
  input  logic                                   compute_reset_n,

  input  logic                                   word_valid,
  input  logic [WORD_WIDTH-1:0]                  word,
  input  logic [OFFSET_BITS-1:0]                 offset,
  input  logic                                   dump_valid,
  input  logic [GROUP_WIDTH-1:0]                 dump_index,
  input  logic                                   dump_store,
  input  logic                                   dump_overwrite,
  input  logic                                   dump_last,
  input  logic                                   read_valid,
  input  logic [2:0]                             read_tile,
  input  logic                                   read_half,
  input  logic [GROUP_WIDTH-1:0]                 read_group,

  output logic [COLUMNS-1:0]                     column_word_valid,
  output logic [COLUMNS-1:0][WORD_WIDTH-1:0]     column_word,
  output logic [COLUMNS-1:0][OFFSET_BITS-1:0]    column_offset,
  output logic [COLUMNS-1:0]                     column_dump_valid,
  output logic [COLUMNS-1:0][GROUP_WIDTH-1:0]    column_dump_index,
  output logic [COLUMNS-1:0]                     column_dump_store,
  output logic [COLUMNS-1:0]                     column_dump_overwrite,
  output logic [COLUMNS-1:0]                     column_dump_last,
  output logic [COLUMNS-1:0]                     column_read_valid,
  output logic [COLUMNS-1:0][2:0]                column_read_tile,
  output logic [COLUMNS-1:0]                     column_read_half,
  output logic [COLUMNS-1:0][GROUP_WIDTH-1:0]    column_read_group
);

  // ----------------------------------------------------------------
  // Central stage
  // ----------------------------------------------------------------

  logic                   central_word_valid;
  logic [WORD_WIDTH-1:0]  central_word;
  logic [OFFSET_BITS-1:0] central_offset;
  logic                   central_dump_valid;
  logic [GROUP_WIDTH-1:0] central_dump_index;
  logic                   central_dump_store;
  logic                   central_dump_overwrite;
  logic                   central_dump_last;
  logic                   central_read_valid;
  logic [2:0]             central_read_tile;
  logic                   central_read_half;
  logic [GROUP_WIDTH-1:0] central_read_group;

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      central_word_valid <= 1'b0;
      central_dump_valid <= 1'b0;
      central_dump_store <= 1'b0;
      central_read_valid <= 1'b0;
    end else begin
      central_word_valid <= word_valid;
      central_dump_valid <= dump_valid;
      central_dump_store <= dump_store;
      central_read_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    central_word           <= word;
    central_offset         <= offset;
    central_dump_index     <= dump_index;
    central_dump_overwrite <= dump_overwrite;
    central_dump_last      <= dump_last;
    central_read_tile      <= read_tile;
    central_read_half      <= read_half;
    central_read_group     <= read_group;
  end

  // ----------------------------------------------------------------
  // Column stages
  // ----------------------------------------------------------------

  // Column c serves tile c in the north row and tile c + 4 in the south
  // row. The copies are kept, because synthesis would otherwise merge
  // identical registers into one and lose the fan-out tree.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    (* keep *)
    always_ff @(posedge clk) begin
      if (!compute_reset_n) begin
        column_word_valid[c] <= 1'b0;
        column_dump_valid[c] <= 1'b0;
        column_dump_store[c] <= 1'b0;
        column_read_valid[c] <= 1'b0;
      end else begin
        column_word_valid[c] <= central_word_valid;
        column_dump_valid[c] <= central_dump_valid;
        column_dump_store[c] <= central_dump_store;
        column_read_valid[c] <= central_read_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      column_word[c]           <= central_word;
      column_offset[c]         <= central_offset;
      column_dump_index[c]     <= central_dump_index;
      column_dump_overwrite[c] <= central_dump_overwrite;
      column_dump_last[c]      <= central_dump_last;
      column_read_tile[c]      <= central_read_tile;
      column_read_half[c]      <= central_read_half;
      column_read_group[c]     <= central_read_group;
    end
  end

endmodule
