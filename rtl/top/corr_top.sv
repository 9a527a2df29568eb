// ----------------------------------------------------------------
// corr_top.sv
// Correlator top: binner, tiles, cube banks and ports
// ----------------------------------------------------------------

module corr_top
  import corr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic [7:0]   tag_valid,
  input  logic [255:0] tag_time,

  output logic         dma_valid,
  input  logic         dma_ready,
  output logic [63:0]  dma_data,
  output logic         dma_last,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  // Chain 8 is stitched after synthesis, so scan_in[8] has no load here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  localparam int COLUMNS     = CHANNELS / 2;
  localparam int GROUP_WIDTH = $clog2(GROUPS);
  localparam int OFFSET_BITS = READ_PORTS * OFFSET_WIDTH;
  localparam int DUMP_BITS   = SUB_LAGS * COUNT_WIDTH;
  localparam int BEAT_WIDTH  = 64;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  logic                compute_reset_n;
  logic                register_reset_clk_n;
  logic                register_reset_n;
  logic                compute_reset_cfg_n;
  logic [CHANNELS-1:0] tile_reset_n;

  corr_reset_ctrl u_reset_ctrl (
    .clk                  (clk),
    .cfg_clk              (cfg_clk),
    .rst_n                (rst_n),
    .cfg_rst_n            (cfg_rst_n),
    .compute_reset_n      (compute_reset_n),
    .register_reset_clk_n (register_reset_clk_n),
    .register_reset_n     (register_reset_n),
    .compute_reset_cfg_n  (compute_reset_cfg_n),
    .tile_reset_n         (tile_reset_n)
  );

  // ----------------------------------------------------------------
  // Register port and registers
  // ----------------------------------------------------------------

  logic                                    request_toggle;
  logic                                    request_write;
  logic [5:0]                              request_address;
  logic [23:0]                             request_data;
  logic                                    acknowledge_toggle;
  logic [31:0]                             read_data;

  logic [CHANNELS-1:0]                     enable;
  logic [23:0]                             frame_length;
  logic [READ_PORTS-1:0][OFFSET_WIDTH-1:0] offset;
  logic                                    start_request;
  logic                                    capture_arm;
  logic                                    adjust_valid;
  logic [23:0]                             adjust_value;

  logic [2:0]                              phase;
  logic                                    start_held;
  logic                                    capture_armed;
  logic [15:0]                             frames;
  logic [23:0]                             frame_s0;
  logic [23:0]                             frame_slots;
  logic                                    tag_delta_valid;
  logic [23:0]                             tag_delta;
  logic [CHANNELS-1:0][15:0]               drop_count;

  corr_reg_port u_reg_port (
    .cfg_clk            (cfg_clk),
    .register_reset_n   (register_reset_n),
    .compute_reset_n    (compute_reset_cfg_n),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data)
  );

  corr_reg_file u_reg_file (
    .clk                (clk),
    .compute_reset_n    (compute_reset_n),
    .register_reset_n   (register_reset_clk_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (read_data),
    .enable             (enable),
    .frame_length       (frame_length),
    .offset             (offset),
    .start_request      (start_request),
    .capture_arm        (capture_arm),
    .adjust_valid       (adjust_valid),
    .adjust_value       (adjust_value),
    .phase              (phase),
    .start_held         (start_held),
    .capture_armed      (capture_armed),
    .frames             (frames),
    .frame_s0           (frame_s0),
    .frame_slots        (frame_slots),
    .tag_delta_valid    (tag_delta_valid),
    .tag_delta          (tag_delta),
    .drop_count         (drop_count)
  );

  // ----------------------------------------------------------------
  // Binner and sequencer
  // ----------------------------------------------------------------

  logic [CHANNELS-1:0]    frame_enable;
  logic                   frame_slot;
  logic                   frame_start;
  logic                   frame_idle;
  logic [23:0]            slot;
  logic                   emit_next;
  logic                   emit_last_next;

  logic                   word_valid;
  logic [WORD_WIDTH-1:0]  word;
  logic [OFFSET_BITS-1:0] frame_offset;
  logic                   dump_valid;
  logic [GROUP_WIDTH-1:0] dump_index;
  logic                   dump_store;
  logic                   dump_overwrite;
  logic                   dump_last;

  logic                   banks_written;
  logic                   readout_start;
  logic                   readout_done;

  corr_binner u_binner (
    .clk              (clk),
    .compute_reset_n  (compute_reset_n),
    .register_reset_n (register_reset_clk_n),
    .scan_en          (scan_en),
    .tag_valid        (tag_valid),
    .tag_time         (tag_time),
    .frame_enable     (frame_enable),
    .frame_slot       (frame_slot),
    .frame_start      (frame_start),
    .frame_idle       (frame_idle),
    .capture_arm      (capture_arm),
    .adjust_valid     (adjust_valid),
    .adjust_value     (adjust_value),
    .emit_next        (emit_next),
    .emit_last_next   (emit_last_next),
    .word_valid       (word_valid),
    .word             (word),
    .slot             (slot),
    .drop_count       (drop_count),
    .capture_armed    (capture_armed),
    .tag_delta_valid  (tag_delta_valid),
    .tag_delta        (tag_delta)
  );

  corr_sequencer u_sequencer (
    .clk              (clk),
    .compute_reset_n  (compute_reset_n),
    .register_reset_n (register_reset_clk_n),
    .start_request    (start_request),
    .enable           (enable),
    .frame_length     (frame_length),
    .offset           (offset),
    .slot             (slot),
    .emit_next        (emit_next),
    .emit_last_next   (emit_last_next),
    .frame_enable     (frame_enable),
    .frame_slot       (frame_slot),
    .frame_start      (frame_start),
    .frame_idle       (frame_idle),
    .frame_offset     (frame_offset),
    .dump_valid       (dump_valid),
    .dump_index       (dump_index),
    .dump_store       (dump_store),
    .dump_overwrite   (dump_overwrite),
    .dump_last        (dump_last),
    .banks_written    (banks_written),
    .readout_done     (readout_done),
    .readout_start    (readout_start),
    .phase            (phase),
    .start_held       (start_held),
    .frames           (frames),
    .frame_s0         (frame_s0),
    .frame_slots      (frame_slots)
  );

  // ----------------------------------------------------------------
  // Readout
  // ----------------------------------------------------------------

  logic                                read_valid;
  logic [2:0]                          read_tile;
  logic                                read_half;
  logic [GROUP_WIDTH-1:0]              read_group;
  logic [CHANNELS-1:0][BEAT_WIDTH-1:0] bank_data;

  corr_readout u_readout (
    .clk             (clk),
    .compute_reset_n (compute_reset_n),
    .scan_en         (scan_en),
    .readout_start   (readout_start),
    .readout_done    (readout_done),
    .read_valid      (read_valid),
    .read_tile       (read_tile),
    .read_half       (read_half),
    .read_group      (read_group),
    .bank_data       (bank_data),
    .dma_valid       (dma_valid),
    .dma_ready       (dma_ready),
    .dma_data        (dma_data),
    .dma_last        (dma_last)
  );

  // ----------------------------------------------------------------
  // Broadcast
  // ----------------------------------------------------------------

  logic [COLUMNS-1:0]                  column_word_valid;
  logic [COLUMNS-1:0][WORD_WIDTH-1:0]  column_word;
  logic [COLUMNS-1:0][OFFSET_BITS-1:0] column_offset;
  logic [COLUMNS-1:0]                  column_dump_valid;
  logic [COLUMNS-1:0][GROUP_WIDTH-1:0] column_dump_index;
  logic [COLUMNS-1:0]                  column_dump_store;
  logic [COLUMNS-1:0]                  column_dump_overwrite;
  logic [COLUMNS-1:0]                  column_dump_last;
  logic [COLUMNS-1:0]                  column_read_valid;
  logic [COLUMNS-1:0][2:0]             column_read_tile;
  logic [COLUMNS-1:0]                  column_read_half;
  logic [COLUMNS-1:0][GROUP_WIDTH-1:0] column_read_group;

  corr_broadcast u_broadcast (
    .clk                   (clk),
    .compute_reset_n       (compute_reset_n),
    .word_valid            (word_valid),
    .word                  (word),
    .offset                (frame_offset),
    .dump_valid            (dump_valid),
    .dump_index            (dump_index),
    .dump_store            (dump_store),
    .dump_overwrite        (dump_overwrite),
    .dump_last             (dump_last),
    .read_valid            (read_valid),
    .read_tile             (read_tile),
    .read_half             (read_half),
    .read_group            (read_group),
    .column_word_valid     (column_word_valid),
    .column_word           (column_word),
    .column_offset         (column_offset),
    .column_dump_valid     (column_dump_valid),
    .column_dump_index     (column_dump_index),
    .column_dump_store     (column_dump_store),
    .column_dump_overwrite (column_dump_overwrite),
    .column_dump_last      (column_dump_last),
    .column_read_valid     (column_read_valid),
    .column_read_tile      (column_read_tile),
    .column_read_half      (column_read_half),
    .column_read_group     (column_read_group)
  );

  // ----------------------------------------------------------------
  // Tiles and cube banks
  // ----------------------------------------------------------------

  logic [CHANNELS-1:0] last_write;

  for (genvar r = 0; r < CHANNELS; r++) begin : g_tile
    localparam int COLUMN = r % COLUMNS;

    logic                   tile_dump_valid;
    logic [GROUP_WIDTH-1:0] tile_dump_index;
    logic [DUMP_BITS-1:0]   tile_dump_count;
    logic [TILE_CHAINS-1:0] tile_scan_in;
    logic [TILE_CHAINS-1:0] tile_scan_out;

    // Both chains of tile r run in series on top chain r.
    assign tile_scan_in = {tile_scan_out[0], scan_in[r]};
    assign scan_out[r]  = tile_scan_out[1];

    corr_tile u_tile (
      .clk              (clk),
      .rst_n            (tile_reset_n[r]),
      .tile_id          (3'(r)),
      .bcast_valid      (column_word_valid[COLUMN]),
      .bcast_word       (column_word[COLUMN]),
      .bcast_offset     (column_offset[COLUMN]),
      .bcast_dump_valid (column_dump_valid[COLUMN]),
      .bcast_dump_index (column_dump_index[COLUMN]),
      .dump_valid       (tile_dump_valid),
      .dump_index       (tile_dump_index),
      .dump_count       (tile_dump_count),
      .scan_en          (scan_en),
      .scan_in          (tile_scan_in),
      .scan_out         (tile_scan_out)
    );

    corr_bank u_bank (
      .clk             (clk),
      .compute_reset_n (compute_reset_n),
      .scan_en         (scan_en),
      .tile_id         (3'(r)),
      .dump_store      (column_dump_store[COLUMN]),
      .dump_overwrite  (column_dump_overwrite[COLUMN]),
      .dump_last       (column_dump_last[COLUMN]),
      .read_valid      (column_read_valid[COLUMN]),
      .read_tile       (column_read_tile[COLUMN]),
      .read_half       (column_read_half[COLUMN]),
      .read_group      (column_read_group[COLUMN]),
      .dump_valid      (tile_dump_valid),
      .dump_index      (tile_dump_index),
      .dump_count      (tile_dump_count),
      .last_write      (last_write[r]),
      .read_data       (bank_data[r])
    );
  end

  assign scan_out[TOP_CHAINS-1] = 1'b0;

  // The last flush dump is in every SRAM once all banks report it.
  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      banks_written <= 1'b0;
    end else begin
      banks_written <= &last_write;
    end
  end

endmodule
