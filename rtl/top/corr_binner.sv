// ----------------------------------------------------------------
// corr_binner.sv
// Tag judgement, reorder window and drop counters
// ----------------------------------------------------------------

module corr_binner
  import corr_pkg::*;
(
  input  logic                                clk,
  input  logic                                compute_reset_n,
  input  logic                                register_reset_n,
  input  logic                                scan_en,

  input  logic [CHANNELS-1:0]                 tag_valid,
  // Bits 5:0 of each tag lie below the bin resolution.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHANNELS*32-1:0]              tag_time,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [CHANNELS-1:0]                 frame_enable,
  input  logic                                frame_slot,
  input  logic                                frame_start,
  input  logic                                frame_idle,

  input  logic                                capture_arm,
  input  logic                                adjust_valid,
  input  logic [23:0]                         adjust_value,

  output logic                                emit_next,
  output logic                                emit_last_next,
  output logic                                word_valid,
  output logic [WORD_WIDTH-1:0]               word,

  output logic [23:0]                         slot,
  output logic [CHANNELS-1:0][15:0]           drop_count,
  output logic                                capture_armed,
  output logic                                tag_delta_valid,
  output logic [23:0]                         tag_delta
);

  localparam int TAG_WIDTH    = 32;
  localparam int SLOT_WIDTH   = 24;
  localparam int BIN_WIDTH    = 2;
  localparam int USED_LSB     = 6;
  localparam int USED_WIDTH   = TAG_WIDTH - USED_LSB;
  localparam int WINDOW_SLOTS = 4;
  localparam int DROP_WIDTH   = 16;

  // ----------------------------------------------------------------
  // Slot numbering
  // ----------------------------------------------------------------
  //
  // The slot register holds sigma(c) from edge c until the next edge,
  // the cycle in which a tag sampled at edge c sits in the input
  // registers, so the tag is judged against it directly. A write to
  // SLOT_ADJUST moves the value loaded at the following edge. Slot
  // sigma(c) - 3 leaves the window at edge c + 2, so the word on the
  // binner output after edge e is that of slot sigma(e) - 5.
  // slot_open[k] is 1 in the cycle after edge c when slot sigma(c) - k
  // belongs to the frame.

  logic [SLOT_WIDTH-1:0] slot_step;

  assign slot_step = (adjust_valid && frame_idle) ? adjust_value : '0;

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      slot <= '0;
    end else begin
      slot <= slot + slot_step + SLOT_WIDTH'(1);
    end
  end

  // Frame membership of the open slots
  logic [WINDOW_SLOTS:1] slot_open_history;
  logic [WINDOW_SLOTS:0] slot_open;

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      slot_open_history <= '0;
    end else begin
      slot_open_history <= {slot_open_history[WINDOW_SLOTS-1:1], frame_slot};
    end
  end

  assign slot_open = {slot_open_history, frame_slot};

  assign emit_next      = slot_open[WINDOW_SLOTS];
  assign emit_last_next = slot_open[WINDOW_SLOTS] && !slot_open[WINDOW_SLOTS-1];

  // ----------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------

  logic [CHANNELS-1:0]                 tag_valid_q;
  logic [CHANNELS-1:0][USED_WIDTH-1:0] tag_used_q;

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CHANNELS; i++) begin
      tag_used_q[i] <= tag_time[TAG_WIDTH*i + USED_LSB +: USED_WIDTH];
    end
  end

  // ----------------------------------------------------------------
  // Judgement
  // ----------------------------------------------------------------

  logic [WINDOW_SLOTS-1:0]             open_by_lateness;
  logic [CHANNELS-1:0][SLOT_WIDTH-1:0] tag_slot;
  logic [CHANNELS-1:0][1:0]            tag_position;
  logic [CHANNELS-1:0][BIN_WIDTH-1:0]  tag_bin;
  logic [CHANNELS-1:0]                 live;
  logic [CHANNELS-1:0]                 accept;
  logic [CHANNELS-1:0]                 drop;

  assign open_by_lateness = slot_open[WINDOW_SLOTS-1:0];

  for (genvar i = 0; i < CHANNELS; i++) begin : g_judge
    logic [SLOT_WIDTH-1:0] slot_lateness;

    assign tag_slot[i]     = tag_used_q[i][USED_WIDTH-1:BIN_WIDTH];
    assign tag_position[i] = tag_used_q[i][BIN_WIDTH+1:BIN_WIDTH];
    assign tag_bin[i]      = tag_used_q[i][BIN_WIDTH-1:0];
    assign slot_lateness   = slot - tag_slot[i];
    assign live[i]         = tag_valid_q[i] && frame_enable[i];
    assign accept[i]       = live[i]
                          && slot_lateness[SLOT_WIDTH-1:2] == '0
                          && open_by_lateness[slot_lateness[1:0]];
    assign drop[i]         = live[i] && !accept[i];
  end

  logic [CHANNELS-1:0]                hit_valid;
  logic [CHANNELS-1:0][1:0]           hit_position;
  logic [CHANNELS-1:0][BIN_WIDTH-1:0] hit_bin;
  logic [CHANNELS-1:0]                drop_valid;
  logic [1:0]                         emit_position;

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      hit_valid  <= '0;
      drop_valid <= '0;
    end else begin
      hit_valid  <= accept;
      drop_valid <= drop;
    end
  end

  always_ff @(posedge clk) begin
    hit_position  <= tag_position;
    hit_bin       <= tag_bin;
    emit_position <= slot[1:0] + 2'd1;
  end

  // ----------------------------------------------------------------
  // Reorder window
  // ----------------------------------------------------------------

  // A slot keeps its window word at the position of its two low bits.
  logic [WINDOW_SLOTS-1:0][WORD_WIDTH-1:0] hit_bits;

  for (genvar q = 0; q < WINDOW_SLOTS; q++) begin : g_position
    for (genvar i = 0; i < CHANNELS; i++) begin : g_channel
      for (genvar b = 0; b < BINS; b++) begin : g_bin
        assign hit_bits[q][BINS*i + b] = hit_valid[i]
                                      && hit_position[i] == 2'(q)
                                      && hit_bin[i] == BIN_WIDTH'(b);
      end
    end
  end

  logic [WINDOW_SLOTS-1:0][WORD_WIDTH-1:0] window;

  for (genvar q = 0; q < WINDOW_SLOTS; q++) begin : g_window
    logic                  leaving;
    logic                  window_clk;
    logic [WORD_WIDTH-1:0] bits;

    assign leaving = emit_position == 2'(q);

    corr_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (leaving || hit_bits[q] != '0),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      if (leaving) begin
        bits <= '0;
      end else begin
        bits <= bits | hit_bits[q];
      end
    end

    assign window[q] = bits;
  end

  // Binner output register
  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= emit_next;
    end
  end

  always_ff @(posedge clk) begin
    word <= window[emit_position] | hit_bits[emit_position];
  end

  // ----------------------------------------------------------------
  // Drop counters
  // ----------------------------------------------------------------

  // Tags sampled up to the start edge reach the counters up to two
  // edges later, so the clear waits one edge behind frame_start.
  logic drop_clear;

  always_ff @(posedge clk) begin
    drop_clear <= frame_start;
  end

  for (genvar i = 0; i < CHANNELS; i++) begin : g_drop
    always_ff @(posedge clk) begin
      if (!compute_reset_n || drop_clear) begin
        drop_count[i] <= '0;
      end else if (drop_valid[i] && drop_count[i] != '1) begin
        drop_count[i] <= drop_count[i] + DROP_WIDTH'(1);
      end
    end
  end

  // ----------------------------------------------------------------
  // Time base capture
  // ----------------------------------------------------------------

  logic                  tag_seen;
  logic [SLOT_WIDTH-1:0] first_slot;

  assign tag_seen = tag_valid_q != '0;

  always_comb begin
    first_slot = '0;
    for (int i = CHANNELS - 1; i >= 0; i--) begin
      if (tag_valid_q[i]) begin
        first_slot = tag_slot[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!compute_reset_n || !register_reset_n) begin
      capture_armed <= 1'b0;
    end else if (capture_arm) begin
      capture_armed <= 1'b1;
    end else if (tag_seen) begin
      capture_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      tag_delta_valid <= 1'b0;
      tag_delta       <= '0;
    end else if (capture_arm) begin
      tag_delta_valid <= 1'b0;
    end else if (capture_armed && tag_seen) begin
      tag_delta_valid <= 1'b1;
      tag_delta       <= first_slot - slot;
    end
  end

endmodule
