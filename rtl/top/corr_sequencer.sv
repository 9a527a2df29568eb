// ----------------------------------------------------------------
// corr_sequencer.sv
// Frame phases, frame configuration and dump controls
// ----------------------------------------------------------------

module corr_sequencer
  import corr_pkg::*;
(
  input  logic                                clk,
  input  logic                                compute_reset_n,
  input  logic                                register_reset_n,

  input  logic                                start_request,
  input  logic [CHANNELS-1:0]                 enable,
  input  logic [23:0]                         frame_length,
  input  logic [READ_PORTS*OFFSET_WIDTH-1:0]  offset,

  input  logic [23:0]                         slot,
  input  logic                                emit_next,
  input  logic                                emit_last_next,
  output logic [CHANNELS-1:0]                 frame_enable,
  output logic                                frame_slot,
  output logic                                frame_start,
  output logic                                frame_idle,

  output logic [READ_PORTS*OFFSET_WIDTH-1:0]  frame_offset,
  output logic                                dump_valid,
  output logic [$clog2(GROUPS)-1:0]           dump_index,
  output logic                                dump_store,
  output logic                                dump_overwrite,
  output logic                                dump_last,

  input  logic                                banks_written,
  input  logic                                readout_done,
  output logic                                readout_start,

  output logic [2:0]                          phase,
  output logic                                start_held,
  output logic [15:0]                         frames,
  output logic [23:0]                         frame_s0,
  output logic [23:0]                         frame_slots
);

  localparam int SLOT_WIDTH   = 24;
  localparam int GROUP_WIDTH  = $clog2(GROUPS);
  localparam int CLEAR_WIDTH  = GROUP_WIDTH + 1;

  // Phase codes
  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] COUNT   = 3'd1;
  localparam logic [2:0] FLUSH   = 3'd2;
  localparam logic [2:0] SETTLE  = 3'd3;
  localparam logic [2:0] READOUT = 3'd4;
  localparam logic [2:0] CLEAR   = 3'd5;

  // ----------------------------------------------------------------
  // Phase
  // ----------------------------------------------------------------

  logic                   start_now;
  logic                   frame_dump;
  logic [CLEAR_WIDTH-1:0] clear_count;
  logic [GROUP_WIDTH-1:0] flush_count;

  assign start_now     = phase == IDLE && (start_held || start_request);
  assign frame_dump    = (phase == COUNT && emit_next) || phase == FLUSH;
  assign frame_idle    = phase == IDLE || phase == CLEAR;
  assign readout_start = phase == SETTLE && banks_written;

  // COUNT runs from the start edge until the last slot word leaves
  // the binner, which includes the four slots that the window holds.
  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      phase <= CLEAR;
    end else begin
      case (phase)
        CLEAR: begin
          if (clear_count == '1) begin
            phase <= IDLE;
          end
        end
        IDLE: begin
          if (start_now) begin
            phase <= COUNT;
          end
        end
        COUNT: begin
          if (emit_last_next) begin
            phase <= FLUSH;
          end
        end
        FLUSH: begin
          if (flush_count == '1) begin
            phase <= SETTLE;
          end
        end
        SETTLE: begin
          if (banks_written) begin
            phase <= READOUT;
          end
        end
        READOUT: begin
          if (readout_done) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      clear_count <= '0;
    end else if (phase == CLEAR) begin
      clear_count <= clear_count + CLEAR_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      flush_count <= '0;
    end else if (phase == FLUSH) begin
      flush_count <= flush_count + GROUP_WIDTH'(1);
    end
  end

  // ----------------------------------------------------------------
  // Start
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!compute_reset_n || !register_reset_n) begin
      start_held <= 1'b0;
    end else if (start_now) begin
      start_held <= 1'b0;
    end else if (start_request) begin
      start_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= start_now;
    end
  end

  // Frame configuration
  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      frame_enable <= '1;
      frame_offset <= '0;
    end else if (start_now) begin
      frame_enable <= enable;
      frame_offset <= offset;
    end
  end

  // The slot register holds sigma(c_s) in the cycle after the start
  // edge c_s, so S0 is taken from it then.
  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      frame_s0 <= '0;
    end else if (frame_start) begin
      frame_s0 <= slot + SLOT_WIDTH'(1);
    end
  end

  // ----------------------------------------------------------------
  // Frame slots
  // ----------------------------------------------------------------

  // frame_slot is 1 after edge c for c_s < c <= c_s + N, the edges at
  // which the frame's slots are current.
  logic [SLOT_WIDTH-1:0] frame_left;

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      frame_left <= '0;
      frame_slot <= 1'b0;
    end else begin
      frame_slot <= frame_left != '0;
      if (start_now) begin
        frame_left <= frame_length;
      end else if (frame_left != '0) begin
        frame_left <= frame_left - SLOT_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!compute_reset_n || start_now) begin
      frame_slots <= '0;
    end else if (phase == COUNT && emit_next) begin
      frame_slots <= frame_slots + SLOT_WIDTH'(1);
    end
  end

  // ----------------------------------------------------------------
  // Dump controls
  // ----------------------------------------------------------------

  // The clearing pass dumps every group twice and the banks discard it.
  // A frame dumps with each slot word and 64 times after the last one,
  // and its first 64 dumps overwrite the cube.
  logic [GROUP_WIDTH-1:0] group;
  logic                   first_pass;

  always_ff @(posedge clk) begin
    if (!compute_reset_n || start_now) begin
      group <= '0;
    end else if (phase == CLEAR || frame_dump) begin
      group <= group + GROUP_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      first_pass <= 1'b0;
    end else if (start_now) begin
      first_pass <= 1'b1;
    end else if (frame_dump && group == '1) begin
      first_pass <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      dump_valid <= 1'b0;
      dump_store <= 1'b0;
    end else begin
      dump_valid <= phase == CLEAR || frame_dump;
      dump_store <= frame_dump;
    end
  end

  always_ff @(posedge clk) begin
    dump_index     <= group;
    dump_overwrite <= first_pass;
    dump_last      <= phase == FLUSH && flush_count == '1;
  end

  // ----------------------------------------------------------------
  // Completed frames
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      frames <= '0;
    end else if (phase == READOUT && readout_done) begin
      frames <= frames + 16'd1;
    end
  end

endmodule
