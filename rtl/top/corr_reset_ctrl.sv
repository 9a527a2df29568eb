// ----------------------------------------------------------------
// corr_reset_ctrl.sv
// Reset synchronisers, domain crossings and tile resets
// ----------------------------------------------------------------

module corr_reset_ctrl
  import corr_pkg::*;
(
  input  logic                clk,
  input  logic                cfg_clk,
  input  logic                rst_n,
  input  logic                cfg_rst_n,
  output logic                compute_reset_n,
  output logic                register_reset_clk_n,
  output logic                register_reset_n,
  output logic                compute_reset_cfg_n,
  output logic [CHANNELS-1:0] tile_reset_n
);

  // ----------------------------------------------------------------
  // Compute domain
  // ----------------------------------------------------------------

  // rst_n is sampled on cfg_clk first, and the compute domain takes its
  // reset from that synchroniser. The register port closes at the cfg_clk
  // edge after the synchroniser's output falls, and the compute domain
  // enters reset four clk edges after it, so that no acknowledge can rise
  // once the compute domain is in reset. An access that was not
  // acknowledged by then is sent again once the port opens.
  logic compute_request_n;
  logic compute_sync_n;

  corr_reset_sync u_compute_request_sync (
    .clk         (cfg_clk),
    .reset_in_n  (rst_n),
    .reset_out_n (compute_request_n)
  );

  corr_reset_sync u_compute_sync (
    .clk         (clk),
    .reset_in_n  (compute_request_n),
    .reset_out_n (compute_sync_n)
  );

  // One distribution stage keeps the entry latency at four edges.
  always_ff @(posedge clk) begin
    compute_reset_n <= compute_sync_n;
  end

  // ----------------------------------------------------------------
  // Register domain
  // ----------------------------------------------------------------

  corr_reset_sync u_register_sync (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .reset_out_n (register_reset_n)
  );

  // ----------------------------------------------------------------
  // Cross-domain copies
  // ----------------------------------------------------------------

  corr_reset_sync u_register_to_clk (
    .clk         (clk),
    .reset_in_n  (register_reset_n),
    .reset_out_n (register_reset_clk_n)
  );

  // The register port is closed from the cfg_clk edge after rst_n is seen
  // low until the compute domain's own reset, seen from cfg_clk, has
  // ended.
  logic compute_release_cfg_n;

  corr_reset_sync u_compute_to_cfg (
    .clk         (cfg_clk),
    .reset_in_n  (compute_reset_n),
    .reset_out_n (compute_release_cfg_n)
  );

  assign compute_reset_cfg_n = compute_request_n && compute_release_cfg_n;

  // ----------------------------------------------------------------
  // Tile resets
  // ----------------------------------------------------------------

  // The tiles leave reset two cycles after the top, before the first
  // clearing dump reaches them through the three broadcast stages.
  logic tile_reset_central_n;

  always_ff @(posedge clk) begin
    tile_reset_central_n <= compute_reset_n;
  end

  // Each tile has its own copy beside it. The copies are kept, because
  // synthesis would otherwise merge identical registers into one.
  for (genvar r = 0; r < CHANNELS; r++) begin : g_tile
    (* keep *)
    always_ff @(posedge clk) begin
      tile_reset_n[r] <= tile_reset_central_n;
    end
  end

endmodule
