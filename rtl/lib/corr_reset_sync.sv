// ----------------------------------------------------------------
// corr_reset_sync.sv
// Reset synchroniser from plain flops, active low
// ----------------------------------------------------------------

module corr_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // The raw reset is sampled as data, because ASAP7 has no scan flop
  // with an asynchronous reset. Assertion therefore also waits for
  // two edges of clk.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= reset_in_n;
    second_stage <= first_stage;
  end

  assign reset_out_n = second_stage;

endmodule
