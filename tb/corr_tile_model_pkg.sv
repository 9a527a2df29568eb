// ----------------------------------------------------------------
// corr_tile_model_pkg.sv
// Behavioural model of one correlator tile
// ----------------------------------------------------------------

package corr_tile_model_pkg;

  import corr_pkg::*;

  localparam int INDEX_WIDTH   = $clog2(GROUPS);
  localparam int OFFSETS_WIDTH = READ_PORTS * OFFSET_WIDTH;
  localparam int DUMP_WIDTH    = SUB_LAGS * COUNT_WIDTH;
  localparam int FLUSH_EDGES   = HISTORY_DEPTH + 2;

  class corr_tile_model;

    // ----------------------------------------------------------------
    // State
    // ----------------------------------------------------------------

    // Effective words, newest first. Entry 0 is the word in the input
    // register, so the history proper starts at entry 1.
    bit [WORD_WIDTH-1:0]    words [HISTORY_DEPTH+1];
    bit [OFFSETS_WIDTH-1:0] in_offset;

    // Dump pipeline
    bit                     in_dump_valid;
    bit [INDEX_WIDTH-1:0]   in_dump_index;
    bit                     stage_valid;
    bit [INDEX_WIDTH-1:0]   stage_index;
    bit                     dump_valid;
    bit [INDEX_WIDTH-1:0]   dump_index;
    bit [DUMP_WIDTH-1:0]    dump_count;

    // Counters
    bit [COUNT_WIDTH-1:0]   counters [GROUPS][SUB_LAGS];
    bit                     trusted  [GROUPS];

    // What the outputs after the last edge may be judged on
    bit                     judge_valid;
    bit                     judge_count;

    // Reset tracking
    bit                     outputs_known;
    bit                     in_reset;
    bit                     history_known;
    int                     clean_edges;
    int                     reset_edges;

    function new();
      foreach (words[j])
        words[j] = '0;
      foreach (counters[i, s])
        counters[i][s] = '0;
      in_offset     = '0;
      in_dump_valid = 1'b0;
      in_dump_index = '0;
      stage_valid   = 1'b0;
      stage_index   = '0;
      dump_valid    = 1'b0;
      dump_index    = '0;
      dump_count    = '0;
      judge_valid   = 1'b0;
      judge_count   = 1'b0;
      outputs_known = 1'b0;
      in_reset      = 1'b0;
      history_known = 1'b0;
      clean_edges   = 0;
      reset_edges   = 0;
      foreach (trusted[i])
        trusted[i] = 1'b0;
    endfunction

    // ----------------------------------------------------------------
    // Queries
    // ----------------------------------------------------------------

    function bit all_trusted();
      foreach (trusted[i])
        if (!trusted[i])
          return 1'b0;
      return 1'b1;
    endfunction

    function bit history_is_zero();
      foreach (words[j])
        if (words[j] != '0)
          return 1'b0;
      return 1'b1;
    endfunction

    // ----------------------------------------------------------------
    // One clock edge
    // ----------------------------------------------------------------

    // The arguments are the tile inputs sampled at the edge.
    function void edge_step(bit reset_active, int reference,
                            bit valid, bit [WORD_WIDTH-1:0] word,
                            bit [OFFSETS_WIDTH-1:0] offset,
                            bit dump_request, bit [INDEX_WIDTH-1:0] dump_request_index);
      bit [7:0]             window;
      bit [WORD_WIDTH-1:0]  partner_word;
      int                   port_offset;
      int                   group;
      bit [COUNT_WIDTH-1:0] increment [GROUPS][SUB_LAGS];
      bit                   quiet;
      bit                   first_reset_edge;

      // Increments of this edge
      window = {words[0][BINS*reference +: BINS], words[1][BINS*reference +: BINS]};
      for (int port = 0; port < READ_PORTS; port++) begin
        port_offset = int'(in_offset[OFFSET_WIDTH*port +: OFFSET_WIDTH]);
        if (port_offset >= HISTORY_DEPTH)
          $fatal(1, "model: port %0d offset %0d is beyond the history", port, port_offset);
        partner_word = words[1 + port_offset];
        for (int partner = 0; partner < CHANNELS; partner++) begin
          group = READ_PORTS * port + partner;
          for (int sub_lag = 0; sub_lag < SUB_LAGS; sub_lag++) begin
            increment[group][sub_lag] = '0;
            for (int bin = 0; bin < BINS; bin++)
              increment[group][sub_lag] += COUNT_WIDTH'(partner_word[BINS*partner + bin] & window[bin + sub_lag]);
          end
        end
      end

      // Counters and dump
      if (reset_active) begin
        quiet = history_known && history_is_zero();
        if (!quiet) begin
          foreach (trusted[i])
            trusted[i] = 1'b0;
        end

        // A dump that reaches its apply edge during reset may or may not clear
        // its group, so that group is no longer trusted.
        if (stage_valid)
          trusted[stage_index] = 1'b0;

        foreach (counters[i, s])
          counters[i][s] += increment[i][s];
        dump_valid  = 1'b0;
        judge_count = 1'b0;
      end
      else begin
        quiet = 1'b1;
        foreach (counters[i, s])
          if (!(stage_valid && i == int'(stage_index)))
            counters[i][s] += increment[i][s];
        dump_valid  = stage_valid;
        judge_count = 1'b0;
        if (stage_valid) begin
          dump_index = stage_index;
          for (int s = 0; s < SUB_LAGS; s++)
            dump_count[COUNT_WIDTH*s +: COUNT_WIDTH] = counters[stage_index][s];
          judge_count = trusted[stage_index];
          for (int s = 0; s < SUB_LAGS; s++)
            counters[stage_index][s] = increment[stage_index][s];
          trusted[stage_index] = history_known;
        end
      end

      // Dump pipeline
      stage_valid   = reset_active ? 1'b0 : in_dump_valid;
      stage_index   = in_dump_index;
      in_dump_valid = reset_active ? 1'b0 : dump_request;
      in_dump_index = dump_request_index;

      // History and offsets
      for (int j = HISTORY_DEPTH; j > 0; j--)
        words[j] = words[j-1];
      words[0]  = (valid && !reset_active) ? word : '0;
      in_offset = offset;

      // Reset tracking. The first reset edge of each reset is not judged.
      first_reset_edge = reset_active && !in_reset;
      in_reset         = reset_active;
      if (reset_active) begin
        reset_edges++;
        if (!first_reset_edge)
          outputs_known = 1'b1;
      end
      judge_valid = outputs_known && !first_reset_edge;

      if (!quiet) begin
        clean_edges   = 0;
        history_known = 1'b0;
      end
      else if (!reset_active) begin
        clean_edges++;
        if (clean_edges >= FLUSH_EDGES)
          history_known = 1'b1;
      end
    endfunction

  endclass

endpackage
