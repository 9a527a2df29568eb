// ----------------------------------------------------------------
// corr_readout.sv
// Cube read issue, read data tree and DMA output
// ----------------------------------------------------------------

module corr_readout
  import corr_pkg::*;
#(
  localparam int GROUP_WIDTH = $clog2(GROUPS),
  localparam int BEAT_WIDTH  = 64
)(
  input  logic                                clk,
  input  logic                                compute_reset_n,
  input  logic                                scan_en,

  input  logic                                readout_start,
  output logic                                readout_done,

  output logic                                read_valid,
  output logic [2:0]                          read_tile,
  output logic                                read_half,
  output logic [GROUP_WIDTH-1:0]              read_group,

  input  logic [CHANNELS-1:0][BEAT_WIDTH-1:0] bank_data,

  output logic                                dma_valid,
  input  logic                                dma_ready,
  output logic [BEAT_WIDTH-1:0]               dma_data,
  output logic                                dma_last
);

  localparam int BEAT_COUNT_WIDTH = 10;
  localparam int PAIRS            = CHANNELS / 2;
  localparam int ROWS             = 2;

  // Edges after the issue register: central and column stage, bank
  // input register, SRAM read and read-data register, then pair, row
  // and FIFO write.
  localparam int BANK_DATA_EDGE   = 5;
  localparam int READ_LATENCY     = BANK_DATA_EDGE + 3;

  // One entry covers each beat in flight, one the beat that waits for
  // the output register and one the issue decision taken a cycle early.
  localparam int FIFO_DEPTH       = READ_LATENCY + 2;
  localparam int POINTER_WIDTH    = $clog2(FIFO_DEPTH);
  localparam int LEVEL_WIDTH      = $clog2(FIFO_DEPTH + 1);

  // ----------------------------------------------------------------
  // Read issue
  // ----------------------------------------------------------------

  // Beat n reads tile n[9:7], group n[6:1] and half n[0]. A read is
  // issued only while the FIFO has room for every read in flight, so
  // dma_ready never has to stop the read pipeline.
  logic                        issuing;
  logic                        issue;
  logic [BEAT_COUNT_WIDTH-1:0] issue_beat;
  logic [LEVEL_WIDTH-1:0]      reserved;

  assign issue = issuing && reserved < LEVEL_WIDTH'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      issuing <= 1'b0;
    end else if (readout_start) begin
      issuing <= 1'b1;
    end else if (issue && issue_beat == '1) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      issue_beat <= '0;
    end else if (issue) begin
      issue_beat <= issue_beat + BEAT_COUNT_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_tile  <= issue_beat[9:7];
    read_group <= issue_beat[6:1];
    read_half  <= issue_beat[0];
  end

  logic [READ_LATENCY-1:1] in_flight;

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[READ_LATENCY-2:1], read_valid};
    end
  end

  // ----------------------------------------------------------------
  // Read data tree
  // ----------------------------------------------------------------

  // Unselected banks drive zeros, so each stage is a plain OR. A pair is
  // two neighbouring tiles of one row, tiles 0 to 3 form the north row
  // and tiles 4 to 7 the south row.
  logic                                pair_clk;
  logic                                row_clk;
  logic [PAIRS-1:0][BEAT_WIDTH-1:0]    pair_data;
  logic [ROWS-1:0][BEAT_WIDTH-1:0]     row_data;

  corr_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (in_flight[BANK_DATA_EDGE]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int j = 0; j < PAIRS; j++) begin
      pair_data[j] <= bank_data[2*j] | bank_data[2*j + 1];
    end
  end

  corr_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (in_flight[BANK_DATA_EDGE + 1]),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int k = 0; k < ROWS; k++) begin
      row_data[k] <= pair_data[2*k] | pair_data[2*k + 1];
    end
  end

  // ----------------------------------------------------------------
  // FIFO
  // ----------------------------------------------------------------

  logic                                  fifo_write;
  logic [BEAT_WIDTH-1:0]                 fifo_in;
  logic [FIFO_DEPTH-1:0][BEAT_WIDTH-1:0] fifo;
  logic [POINTER_WIDTH-1:0]              write_pointer;
  logic [POINTER_WIDTH-1:0]              read_pointer;
  logic [LEVEL_WIDTH-1:0]                fill;
  logic                                  advance;
  logic                                  pop;

  assign fifo_write = in_flight[READ_LATENCY-1];
  assign fifo_in    = row_data[0] | row_data[1];

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [BEAT_WIDTH-1:0] entry;

    corr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fifo_write && write_pointer == POINTER_WIDTH'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= fifo_in;
    end

    assign fifo[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      write_pointer <= '0;
    end else if (fifo_write) begin
      if (write_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1)) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + POINTER_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      if (read_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1)) begin
        read_pointer <= '0;
      end else begin
        read_pointer <= read_pointer + POINTER_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      fill     <= '0;
      reserved <= '0;
    end else begin
      fill     <= fill + LEVEL_WIDTH'(fifo_write) - LEVEL_WIDTH'(pop);
      reserved <= reserved + LEVEL_WIDTH'(issue) - LEVEL_WIDTH'(pop);
    end
  end

  // ----------------------------------------------------------------
  // DMA output
  // ----------------------------------------------------------------

  // dma_ready only selects the next state of the output registers and
  // counters, which keeps its path short.
  logic [BEAT_COUNT_WIDTH-1:0] sent;

  assign advance = !dma_valid || dma_ready;
  assign pop     = advance && fill != '0;

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      dma_valid <= 1'b0;
      dma_last  <= 1'b0;
    end else if (advance) begin
      dma_valid <= fill != '0;
      dma_last  <= fill != '0 && sent == '1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      dma_data <= fifo[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      sent <= '0;
    end else if (pop) begin
      sent <= sent + BEAT_COUNT_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      readout_done <= 1'b0;
    end else begin
      readout_done <= dma_valid && dma_ready && dma_last;
    end
  end

endmodule
