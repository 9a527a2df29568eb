// ----------------------------------------------------------------
// corr_history.sv
// History register file, one write and eight read ports
// ----------------------------------------------------------------

module corr_history
  import corr_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [WORD_WIDTH-1:0]                   word,
  input  logic [READ_PORTS-1:0][OFFSET_WIDTH-1:0] offset,
  output logic [READ_PORTS-1:0][WORD_WIDTH-1:0]   read_word
);

  localparam int POINTER_WIDTH = $clog2(HISTORY_DEPTH);
  localparam int INDEX_WIDTH   = POINTER_WIDTH + 1;
  localparam int SOURCES       = HISTORY_DEPTH + 1;
  localparam int BYPASS        = HISTORY_DEPTH;

  // ----------------------------------------------------------------
  // Write pointer
  // ----------------------------------------------------------------

  logic [POINTER_WIDTH-1:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_pointer == POINTER_WIDTH'(HISTORY_DEPTH - 1)) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(1);
    end
  end

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------

  logic [HISTORY_DEPTH-1:0][WORD_WIDTH-1:0] entry;

  for (genvar i = 0; i < HISTORY_DEPTH; i++) begin : g_entry
    logic                  write_clk;
    logic [WORD_WIDTH-1:0] data;

    corr_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_pointer == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      data <= word;
    end

    assign entry[i] = data;
  end

  // ----------------------------------------------------------------
  // Read ports
  // ----------------------------------------------------------------

  for (genvar g = 0; g < READ_PORTS; g++) begin : g_port
    logic [OFFSET_WIDTH-1:0]       port_offset;
    logic [INDEX_WIDTH-1:0]        read_sum;
    logic [INDEX_WIDTH-1:0]        read_index;
    logic [INDEX_WIDTH-1:0]        read_source;
    logic [SOURCES-1:0]            select_next;
    logic [SOURCES-1:0]            select;
    logic                          bypass;
    logic [WORD_WIDTH-1:0]         read_next;
    logic [WORD_WIDTH-1:0]         data;

    assign port_offset = offset[g];

    // The select is a registered one-hot over the entries and the bypass,
    // so the read path is a plain AND-OR. It is computed a cycle ahead for
    // the next pointer value, so a new offset acts one cycle later than
    // the offset register. Offsets only change between frames.
    always_comb begin
      read_sum   = INDEX_WIDTH'(write_pointer) + INDEX_WIDTH'(HISTORY_DEPTH + 1) - INDEX_WIDTH'(port_offset);
      read_index = read_sum;
      if (read_sum >= INDEX_WIDTH'(HISTORY_DEPTH)) begin
        read_index = read_sum - INDEX_WIDTH'(HISTORY_DEPTH);
      end

      read_source = read_index;
      if (port_offset == '0) begin
        read_source = INDEX_WIDTH'(BYPASS);
      end

      for (int i = 0; i < SOURCES; i++) begin
        select_next[i] = read_source == INDEX_WIDTH'(i);
      end
    end

    always_ff @(posedge clk) begin
      select <= select_next;
    end

    // Read multiplexer
    assign bypass = select[BYPASS];

    always_comb begin
      read_next = word & {WORD_WIDTH{bypass}};
      for (int i = 0; i < HISTORY_DEPTH; i++) begin
        read_next = read_next | (entry[i] & {WORD_WIDTH{select[i]}});
      end
    end

    always_ff @(posedge clk) begin
      data <= read_next;
    end

    assign read_word[g] = data;
  end

endmodule
