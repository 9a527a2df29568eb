// ----------------------------------------------------------------
// corr_lag_group.sv
// One partner and port: four AND-popcount units and counters
// ----------------------------------------------------------------

module corr_lag_group
  import corr_pkg::*;
(
  input  logic                                  clk,
  input  logic [BINS-1:0]                       partner,
  input  logic [2*BINS-1:0]                     window,
  input  logic                                  clear,
  output logic [SUB_LAGS-1:0][COUNT_WIDTH-1:0]  count
);

  localparam int INCREMENT_WIDTH = $clog2(BINS + 1);

  // ----------------------------------------------------------------
  // AND-popcount
  // ----------------------------------------------------------------

  logic [SUB_LAGS-1:0][INCREMENT_WIDTH-1:0] increment;

  always_comb begin
    for (int s = 0; s < SUB_LAGS; s++) begin
      increment[s] = '0;
      for (int b = 0; b < BINS; b++) begin
        increment[s] = increment[s] + INCREMENT_WIDTH'(partner[b] & window[b + s]);
      end
    end
  end

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------

  // Each group is dumped every 64 cycles, so a counter reaches at most
  // 256 and needs no saturation.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SUB_LAGS; s++) begin
      count[s] <= (clear ? '0 : count[s]) + COUNT_WIDTH'(increment[s]);
    end
  end

endmodule
