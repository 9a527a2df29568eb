// ----------------------------------------------------------------
// corr_model_pkg.sv
// Transaction-level reference model of the correlator
// ----------------------------------------------------------------

package corr_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------

  localparam int CHANNELS      = 8;
  localparam int PORTS         = 8;
  localparam int SUB_LAGS      = 4;
  localparam int BINS_PER_SLOT = 4;
  localparam int BEATS         = 1024;
  localparam int SLOT_BITS     = 24;
  localparam int MAX_LATENESS  = 3;
  localparam int DEPTH_MIN     = 16;
  localparam int DEPTH_MAX     = 32;

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam bit [5:0] ADDR_CTRL        = 6'h00;
  localparam bit [5:0] ADDR_STATUS      = 6'h01;
  localparam bit [5:0] ADDR_ENABLE      = 6'h02;
  localparam bit [5:0] ADDR_FRAME_LEN   = 6'h03;
  localparam bit [5:0] ADDR_SLOT_ADJUST = 6'h04;
  localparam bit [5:0] ADDR_DEPTH       = 6'h05;
  localparam bit [5:0] ADDR_FRAME_S0    = 6'h06;
  localparam bit [5:0] ADDR_FRAME_SLOTS = 6'h07;
  localparam bit [5:0] ADDR_TAG_DELTA   = 6'h08;
  localparam bit [5:0] ADDR_OFFSET      = 6'h10;
  localparam bit [5:0] ADDR_DROP        = 6'h18;

  localparam bit [31:0] CTRL_START      = 32'h0000_0001;
  localparam bit [31:0] CTRL_CAPTURE    = 32'h0000_0002;

  localparam bit [31:0] ENABLE_RESET    = 32'h0000_00FF;
  localparam bit [31:0] FRAME_LEN_RESET = 32'h0000_0400;

  localparam int PHASE_IDLE    = 0;
  localparam int PHASE_COUNT   = 1;
  localparam int PHASE_FLUSH   = 2;
  localparam int PHASE_SETTLE  = 3;
  localparam int PHASE_READOUT = 4;
  localparam int PHASE_CLEAR   = 5;

  localparam int unsigned DROP_MAX  = 32'hFFFF;
  localparam longint      COUNT_MAX = 64'h0000_0000_FFFF_FFFF;

  // ----------------------------------------------------------------
  // Tags
  // ----------------------------------------------------------------

  typedef enum int {
    TAG_IGNORED,
    TAG_DROPPED,
    TAG_ACCEPTED
  } verdict_t;

  // One sampled tag: the edge index and the slot counter at that edge
  typedef struct {
    longint      sampled_at;
    int unsigned sigma;
    int unsigned lane;
    int unsigned slot;
    int unsigned bin;
  } tag_t;

  function automatic int unsigned tag_slot(bit [31:0] time_value);
    return int'(time_value[31:8]);
  endfunction

  function automatic int unsigned tag_bin(bit [31:0] time_value);
    return int'(time_value[7:6]);
  endfunction

  // Slot numbers wrap at 2^24; masking keeps every result non-negative
  function automatic int unsigned slot_number(longint value);
    return int'(value & ((longint'(1) << SLOT_BITS) - 1));
  endfunction

  function automatic int unsigned slot_add(int unsigned slot, longint step);
    return slot_number(longint'(slot) + step);
  endfunction

  function automatic int lateness(int unsigned sigma, int unsigned slot);
    int unsigned difference;
    difference = slot_number(longint'(sigma) - longint'(slot));
    return (difference >= (1 << (SLOT_BITS - 1))) ? int'(difference) - (1 << SLOT_BITS) : int'(difference);
  endfunction

  // ----------------------------------------------------------------
  // Register rules
  // ----------------------------------------------------------------

  function automatic int unsigned clamp_offset(bit [31:0] written, int unsigned depth);
    int unsigned field;
    field = int'(written[4:0]);
    return (field > depth - 1) ? depth - 1 : field;
  endfunction

  function automatic int unsigned stored_frame_len(bit [31:0] written);
    return (written[23:0] == 0) ? 1 : int'(written[23:0]);
  endfunction

  // ----------------------------------------------------------------
  // Register file as software sees it
  // ----------------------------------------------------------------

  class register_model;
    int unsigned depth;
    bit [7:0]    enable;
    int unsigned frame_len;
    int unsigned offset [PORTS];

    function new(int unsigned depth_value);
      depth = depth_value;
      restore_defaults();
    endfunction

    function void restore_defaults();
      enable    = ENABLE_RESET[7:0];
      frame_len = stored_frame_len(FRAME_LEN_RESET);
      for (int g = 0; g < PORTS; g++)
        offset[g] = clamp_offset(32'(g), depth);
    endfunction

    function void write(bit [5:0] address, bit [31:0] data);
      if (address == ADDR_ENABLE)
        enable = data[7:0];
      else if (address == ADDR_FRAME_LEN)
        frame_len = stored_frame_len(data);
      else if (address >= ADDR_OFFSET && address < ADDR_OFFSET + PORTS)
        offset[address - ADDR_OFFSET] = clamp_offset(data, depth);
    endfunction

    // Expected read value of a configuration register
    function bit [31:0] read_value(bit [5:0] address);
      if (address == ADDR_ENABLE)
        return 32'(enable);
      if (address == ADDR_FRAME_LEN)
        return 32'(frame_len);
      if (address >= ADDR_OFFSET && address < ADDR_OFFSET + PORTS)
        return 32'(offset[address - ADDR_OFFSET]);
      return 32'h0;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // One frame: judgement, hits, drops and cube
  // ----------------------------------------------------------------

  class frame_model;
    int unsigned s0;
    int unsigned length;
    bit [7:0]    enable;
    int unsigned offset [PORTS];

    // Edge at which the start acted (sigma = S0 - 1); tags after it count here
    longint      start_edge;
    bit          has_window;

    // Bit c of bin_hits[k] is the hit of channel c in frame bin k
    bit [CHANNELS-1:0] bin_hits [];
    int unsigned       drops    [CHANNELS];
    longint            cube     [CHANNELS][CHANNELS][PORTS][SUB_LAGS];
    int unsigned       accepted_tags;

    function new(int unsigned first_slot, register_model registers, longint start);
      s0         = first_slot;
      start_edge = start;
      has_window = 1'b1;
      length = registers.frame_len;
      enable = registers.enable;
      for (int g = 0; g < PORTS; g++)
        offset[g] = registers.offset[g];
      bin_hits = new[BINS_PER_SLOT * length];
      foreach (bin_hits[k])
        bin_hits[k] = '0;
      foreach (drops[c])
        drops[c] = 0;
      accepted_tags = 0;
    endfunction

    // Drop counting after a compute-domain reset: every channel enabled, no frame
    function void after_compute_reset();
      enable     = 8'hFF;
      has_window = 1'b0;
    endfunction

    // Tags at sigma from S0 to S0 + N + 2 can still reach one of the frame's slots
    function bit open_at(longint edge_index);
      return has_window && edge_index > start_edge && edge_index <= start_edge + longint'(length) + MAX_LATENESS;
    endfunction

    function bit counts_at(longint edge_index);
      return edge_index > start_edge;
    endfunction

    function bit slot_in_frame(int unsigned slot);
      return slot_number(longint'(slot) - longint'(s0)) < length;
    endfunction

    // Judge one tag sampled while this frame is the current one
    function verdict_t judge(tag_t tag, bit frame_open);
      int late;
      if (!enable[tag.lane])
        return TAG_IGNORED;
      late = lateness(tag.sigma, tag.slot);
      if (late < 0 || late > MAX_LATENESS)
        return TAG_DROPPED;
      if (!frame_open || !slot_in_frame(tag.slot))
        return TAG_DROPPED;
      return TAG_ACCEPTED;
    endfunction

    function verdict_t add_tag(tag_t tag, bit frame_open);
      verdict_t verdict;
      int unsigned k;
      verdict = judge(tag, frame_open);
      if (verdict == TAG_ACCEPTED) begin
        k = BINS_PER_SLOT * slot_number(longint'(tag.slot) - longint'(s0)) + tag.bin;
        bin_hits[k][tag.lane] = 1'b1;
        accepted_tags++;
      end else if (verdict == TAG_DROPPED && drops[tag.lane] < DROP_MAX) begin
        drops[tag.lane]++;
      end
      return verdict;
    endfunction

    function int unsigned hits_of(int channel);
      int unsigned total = 0;
      foreach (bin_hits[k])
        total += int'(bin_hits[k][channel]);
      return total;
    endfunction

    // C(r,p,g,s) = sum over k of hit_r(k) * hit_p(k - L), L = 4*o_g + s
    function void correlate();
      int lag;
      bit [CHANNELS-1:0] reference;
      bit [CHANNELS-1:0] partner;
      foreach (cube[r, p, g, s])
        cube[r][p][g][s] = 0;
      for (int g = 0; g < PORTS; g++) begin
        for (int s = 0; s < SUB_LAGS; s++) begin
          lag = BINS_PER_SLOT * int'(offset[g]) + s;
          for (int k = lag; k < BINS_PER_SLOT * int'(length); k++) begin
            reference = bin_hits[k];
            partner   = bin_hits[k - lag];
            if (reference != 0 && partner != 0) begin
              for (int r = 0; r < CHANNELS; r++)
                if (reference[r])
                  for (int p = 0; p < CHANNELS; p++)
                    cube[r][p][g][s] += longint'(partner[p]);
            end
          end
        end
      end
    endfunction

    function bit [31:0] counter(int r, int p, int g, int s);
      return (cube[r][p][g][s] > COUNT_MAX) ? 32'hFFFF_FFFF : 32'(cube[r][p][g][s]);
    endfunction

    // Stream order: r = n div 128, group i = (n div 2) mod 64, g = i div 8, p = i mod 8, h = n mod 2
    function bit [63:0] beat_data(int n);
      int r;
      int i;
      int g;
      int p;
      int h;
      r = n / 128;
      i = (n / 2) % 64;
      g = i / 8;
      p = i % 8;
      h = n % 2;
      return {counter(r, p, g, 2 * h + 1), counter(r, p, g, 2 * h)};
    endfunction

    function bit beat_last(int n);
      return n == BEATS - 1;
    endfunction
  endclass

endpackage
