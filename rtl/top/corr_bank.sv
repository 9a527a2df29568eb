// ----------------------------------------------------------------
// corr_bank.sv
// Cube bank of one tile: read-add-write over two SRAMs
// ----------------------------------------------------------------

module corr_bank
  import corr_pkg::*;
#(
  localparam int GROUP_WIDTH = $clog2(GROUPS),
  localparam int DUMP_BITS   = SUB_LAGS * COUNT_WIDTH,
  localparam int SRAM_WIDTH  = 64
)(
  input  logic                   clk,
  input  logic                   compute_reset_n,
  input  logic                   scan_en,
  input  logic [2:0]             tile_id,

  input  logic                   dump_store,
  input  logic                   dump_overwrite,
  input  logic                   dump_last,
  input  logic                   read_valid,
  input  logic [2:0]             read_tile,
  input  logic                   read_half,
  input  logic [GROUP_WIDTH-1:0] read_group,

  input  logic                   dump_valid,
  input  logic [GROUP_WIDTH-1:0] dump_index,
  input  logic [DUMP_BITS-1:0]   dump_count,

  output logic                   last_write,
  output logic [SRAM_WIDTH-1:0]  read_data
);

  localparam int TILE_DUMP_LATENCY = 3;
  localparam int HALVES            = 2;
  localparam int COUNTER_WIDTH     = 32;
  localparam int LAGS_PER_HALF     = SUB_LAGS / HALVES;

  // ----------------------------------------------------------------
  // Mode delay
  // ----------------------------------------------------------------

  // The mode leaves the column stage together with the dump control,
  // and the tile returns the dump three edges after taking it in.
  logic [TILE_DUMP_LATENCY-1:0] store_delay;
  logic [TILE_DUMP_LATENCY-1:0] overwrite_delay;
  logic [TILE_DUMP_LATENCY-1:0] last_delay;

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      store_delay <= '0;
    end else begin
      store_delay <= {store_delay[TILE_DUMP_LATENCY-2:0], dump_store};
    end
  end

  always_ff @(posedge clk) begin
    overwrite_delay <= {overwrite_delay[TILE_DUMP_LATENCY-2:0], dump_overwrite};
    last_delay      <= {last_delay[TILE_DUMP_LATENCY-2:0], dump_last};
  end

  // ----------------------------------------------------------------
  // Bank input register
  // ----------------------------------------------------------------

  logic store_in;
  logic read_here;

  assign store_in  = dump_valid && store_delay[TILE_DUMP_LATENCY-1];
  assign read_here = read_valid && read_tile == tile_id;

  logic                   write_1;
  logic                   add_1;
  logic                   last_1;
  logic [HALVES-1:0]      read_1;
  logic [GROUP_WIDTH-1:0] address_1;
  logic [DUMP_BITS-1:0]   count_1;

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      write_1 <= 1'b0;
      add_1   <= 1'b0;
      read_1  <= '0;
    end else begin
      write_1 <= store_in;
      add_1   <= store_in && !overwrite_delay[TILE_DUMP_LATENCY-1];
      read_1  <= {read_here && read_half, read_here && !read_half};
    end
  end

  always_ff @(posedge clk) begin
    last_1    <= last_delay[TILE_DUMP_LATENCY-1];
    address_1 <= read_valid ? read_group : dump_index;
  end

  logic count_1_clk;

  corr_clock_gate u_count_1_gate (
    .clk         (clk),
    .enable      (store_in),
    .test_enable (scan_en),
    .gated_clk   (count_1_clk)
  );

  always_ff @(posedge count_1_clk) begin
    count_1 <= dump_count;
  end

  // ----------------------------------------------------------------
  // SRAM read
  // ----------------------------------------------------------------

  logic                   write_2;
  logic                   add_2;
  logic                   last_2;
  logic [HALVES-1:0]      read_2;
  logic [GROUP_WIDTH-1:0] address_2;
  logic [DUMP_BITS-1:0]   count_2;

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      write_2 <= 1'b0;
      add_2   <= 1'b0;
      read_2  <= '0;
    end else begin
      write_2 <= write_1;
      add_2   <= add_1;
      read_2  <= read_1;
    end
  end

  always_ff @(posedge clk) begin
    last_2    <= last_1;
    address_2 <= address_1;
  end

  logic count_2_clk;

  corr_clock_gate u_count_2_gate (
    .clk         (clk),
    .enable      (write_1),
    .test_enable (scan_en),
    .gated_clk   (count_2_clk)
  );

  always_ff @(posedge count_2_clk) begin
    count_2 <= count_1;
  end

  // ----------------------------------------------------------------
  // Read-data register
  // ----------------------------------------------------------------

  logic                   write_3;
  logic                   add_3;
  logic                   last_3;
  logic [HALVES-1:0]      read_3;
  logic [GROUP_WIDTH-1:0] address_3;
  logic [DUMP_BITS-1:0]   count_3;

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      write_3 <= 1'b0;
      add_3   <= 1'b0;
      read_3  <= '0;
    end else begin
      write_3 <= write_2;
      add_3   <= add_2;
      read_3  <= read_2;
    end
  end

  always_ff @(posedge clk) begin
    last_3    <= last_2;
    address_3 <= address_2;
  end

  logic count_3_clk;

  corr_clock_gate u_count_3_gate (
    .clk         (clk),
    .enable      (write_2),
    .test_enable (scan_en),
    .gated_clk   (count_3_clk)
  );

  always_ff @(posedge count_3_clk) begin
    count_3 <= count_2;
  end

  // ----------------------------------------------------------------
  // Add and saturate
  // ----------------------------------------------------------------

  logic                   write_4;
  logic                   last_4;
  logic [GROUP_WIDTH-1:0] address_4;

  always_ff @(posedge clk) begin
    if (!compute_reset_n) begin
      write_4 <= 1'b0;
    end else begin
      write_4 <= write_3;
    end
  end

  always_ff @(posedge clk) begin
    last_4    <= last_3;
    address_4 <= address_3;
  end

  assign last_write = write_4 && last_4;

  logic sum_clk;

  corr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (write_3),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // ----------------------------------------------------------------
  // SRAM halves
  // ----------------------------------------------------------------

  // SRAM A holds sub-lags 0 and 1, SRAM B sub-lags 2 and 3, one group a
  // word. A group is dumped again only 64 cycles after its read, long
  // after its write three edges later, so reads need no forwarding.
  logic [HALVES-1:0][SRAM_WIDTH-1:0] stored;

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    logic                  stored_clk;
    logic [SRAM_WIDTH-1:0] sram_data;
    logic [SRAM_WIDTH-1:0] stored_data;
    logic [SRAM_WIDTH-1:0] sum_next;
    logic [SRAM_WIDTH-1:0] sum;

    corr_sram_64x64 u_sram (
      .clk           (clk),
      .read_enable   (add_1 || read_1[h]),
      .read_address  (address_1),
      .read_data     (sram_data),
      .write_enable  (write_4),
      .write_address (address_4),
      .write_data    (sum)
    );

    corr_clock_gate u_stored_gate (
      .clk         (clk),
      .enable      (add_2 || read_2[h]),
      .test_enable (scan_en),
      .gated_clk   (stored_clk)
    );

    always_ff @(posedge stored_clk) begin
      stored_data <= sram_data;
    end

    assign stored[h] = stored_data;

    // Counters are 32-bit and saturating. The dump overwrites during
    // the first 64 dumps of a frame.
    for (genvar lane = 0; lane < LAGS_PER_HALF; lane++) begin : g_lane
      localparam int SUB_LAG = LAGS_PER_HALF * h + lane;

      logic [COUNTER_WIDTH-1:0] base;
      logic [COUNTER_WIDTH:0]   total;

      assign base  = add_3 ? stored_data[COUNTER_WIDTH*lane +: COUNTER_WIDTH] : '0;
      assign total = {1'b0, base} + (COUNTER_WIDTH + 1)'(count_3[COUNT_WIDTH*SUB_LAG +: COUNT_WIDTH]);

      assign sum_next[COUNTER_WIDTH*lane +: COUNTER_WIDTH] = total[COUNTER_WIDTH] ? '1 : total[COUNTER_WIDTH-1:0];
    end

    always_ff @(posedge sum_clk) begin
      sum <= sum_next;
    end
  end

  // ----------------------------------------------------------------
  // Readout data
  // ----------------------------------------------------------------

  assign read_data = ({SRAM_WIDTH{read_3[0]}} & stored[0])
                   | ({SRAM_WIDTH{read_3[1]}} & stored[1]);

endmodule
