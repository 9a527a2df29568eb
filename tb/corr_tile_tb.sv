// ----------------------------------------------------------------
// corr_tile_tb.sv
// Tile testbench: broadcast stimulus against the tile model
// ----------------------------------------------------------------

`timescale 1ns/1ps

module corr_tile_tb;

  import corr_pkg::*;
  import corr_tile_model_pkg::*;

  localparam int ID_WIDTH       = $clog2(CHANNELS);
  localparam int ERROR_LIMIT    = 12;
  localparam int MIN_COMPARED   = 2000;
  localparam int MIN_NONZERO    = 500;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic                         clk              = 1'b0;
  logic                         rst_n            = 1'b0;
  logic [ID_WIDTH-1:0]          tile_id          = '0;
  logic                         bcast_valid      = 1'b0;
  logic [WORD_WIDTH-1:0]        bcast_word       = '0;
  logic [OFFSETS_WIDTH-1:0]     bcast_offset     = '0;
  logic                         bcast_dump_valid = 1'b0;
  logic [INDEX_WIDTH-1:0]       bcast_dump_index = '0;
  logic                         dump_valid;
  logic [INDEX_WIDTH-1:0]       dump_index;
  logic [DUMP_WIDTH-1:0]        dump_count;
  logic [TILE_CHAINS-1:0]       scan_out;

  corr_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .tile_id          (tile_id),
    .bcast_valid      (bcast_valid),
    .bcast_word       (bcast_word),
    .bcast_offset     (bcast_offset),
    .bcast_dump_valid (bcast_dump_valid),
    .bcast_dump_index (bcast_dump_index),
    .dump_valid       (dump_valid),
    .dump_index       (dump_index),
    .dump_count       (dump_count),
    .scan_en          (1'b0),
    .scan_in          ({TILE_CHAINS{1'b0}}),
    .scan_out         (scan_out)
  );

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  corr_tile_model model;
  string          test_name      = "garbage";
  int             seed           = 1;
  real            clk_period     = 0.943;
  real            clk_high       = 0.471;
  real            run_limit_ns   = 100000.0;
  bit             settings_ready = 1'b0;

  // Run state
  int             cycles         = 0;
  int             errors         = 0;
  int             compared       = 0;
  int             nonzero        = 0;
  int             largest        = 0;
  int             resets         = 0;
  int             quiet_resets   = 0;
  string          first_error    = "";
  int             dump_pointer   = 0;
  int             dump_mode      = 0;
  int             reference      = 0;
  bit             done           = 1'b0;

  // ----------------------------------------------------------------
  // Clock and watchdog
  // ----------------------------------------------------------------

  initial begin
    wait (settings_ready);
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    wait (settings_ready);
    #(run_limit_ns);
    if (!done) begin
      $display("watchdog: run %s stopped at %0.1f ns after %0d cycles", test_name, $realtime, cycles);
      $display("BENCH FAIL: watchdog expired");
      $finish;
    end
  end

  // ----------------------------------------------------------------
  // One cycle: drive, step the model, compare after the edge
  // ----------------------------------------------------------------

  task automatic tick(input bit reset_active, input bit valid, input bit [WORD_WIDTH-1:0] word,
                      input bit dump_request, input bit [INDEX_WIDTH-1:0] dump_request_index);
    string message;

    rst_n            = !reset_active;
    bcast_valid      = valid;
    bcast_word       = word;
    bcast_dump_valid = dump_request;
    bcast_dump_index = dump_request_index;
    model.edge_step(reset_active, reference, valid, word, bcast_offset, dump_request, dump_request_index);

    @(posedge clk);
    @(negedge clk);
    cycles++;

    message = "";
    if (model.judge_valid && dump_valid !== model.dump_valid)
      message = $sformatf("dump_valid %b, expected %b", dump_valid, model.dump_valid);
    else if (model.judge_valid && model.dump_valid && dump_index !== model.dump_index)
      message = $sformatf("dump_index %0d, expected %0d", dump_index, model.dump_index);
    else if (model.judge_valid && model.judge_count) begin
      compared++;
      if (model.dump_count != '0)
        nonzero++;
      for (int s = 0; s < SUB_LAGS; s++)
        if (int'(model.dump_count[COUNT_WIDTH*s +: COUNT_WIDTH]) > largest)
          largest = int'(model.dump_count[COUNT_WIDTH*s +: COUNT_WIDTH]);
      if (dump_count !== model.dump_count)
        message = $sformatf("group %0d dump_count %h, expected %h", model.dump_index, dump_count, model.dump_count);
    end

    if (message != "") begin
      errors++;
      if (errors == 1)
        first_error = $sformatf("cycle %0d: %s", cycles, message);
      if (errors <= ERROR_LIMIT)
        $display("error: cycle %0d, %0.3f ns, rst_n %b: %s", cycles, $realtime, rst_n, message);
    end
  endtask

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  function automatic bit [WORD_WIDTH-1:0] garbage_word();
    case ($urandom_range(0, 3))
      0:       return '1;
      1:       return $urandom();
      default: return $urandom() | $urandom();
    endcase
  endfunction

  // Chance of a set bin, in eighths
  function automatic bit [WORD_WIDTH-1:0] random_word(int density);
    bit [WORD_WIDTH-1:0] word;

    for (int bit_index = 0; bit_index < WORD_WIDTH; bit_index++)
      word[bit_index] = $urandom_range(0, 7) < density;
    return word;
  endfunction

  // Mode 0 dumps every cycle in index order, mode 1 skips some cycles and
  // mode 2 picks random groups. Skipped cycles still carry a random index.
  task automatic next_dump(output bit request, output bit [INDEX_WIDTH-1:0] index);
    if (dump_mode == 2 && $urandom_range(0, 3) != 0) begin
      request = 1'b1;
      index   = INDEX_WIDTH'($urandom());
    end
    else if (dump_mode == 1 && $urandom_range(0, 5) == 0) begin
      request = 1'b0;
      index   = INDEX_WIDTH'($urandom());
    end
    else begin
      request      = 1'b1;
      index        = INDEX_WIDTH'(dump_pointer);
      dump_pointer = (dump_pointer + 1) % GROUPS;
    end
  endtask

  task automatic traffic(int length, int valid_percent, int density);
    bit                   valid;
    bit                   request;
    bit [INDEX_WIDTH-1:0] index;

    repeat (length) begin
      valid = $urandom_range(0, 99) < valid_percent;
      next_dump(request, index);
      tick(1'b0, valid, valid ? random_word(density) : garbage_word(), request, index);
    end
  endtask

  task automatic idle(int length);
    traffic(length, 0, 0);
  endtask

  task automatic choose_offsets();
    int offset;

    for (int port = 0; port < READ_PORTS; port++) begin
      case ($urandom_range(0, 3))
        0:       offset = 0;
        1:       offset = HISTORY_DEPTH - 1;
        default: offset = $urandom_range(0, HISTORY_DEPTH - 1);
      endcase
      bcast_offset[OFFSET_WIDTH*port +: OFFSET_WIDTH] = OFFSET_WIDTH'(offset);
    end
  endtask

  task automatic frame(int length);
    int valid_percent;
    int density;

    case ($urandom_range(0, 2))
      0:       valid_percent = 100;
      1:       valid_percent = 85;
      default: valid_percent = 50;
    endcase
    density   = $urandom_range(1, 8);
    dump_mode = $urandom_range(0, 4) < 3 ? 0 : $urandom_range(1, 2);
    traffic(length, valid_percent, density);
  endtask

  // Offsets change only once the history holds zero words, and are held a
  // few cycles before the next valid word.
  task automatic gap();
    idle(FLUSH_EDGES + $urandom_range(0, 6));
    choose_offsets();
    idle($urandom_range(4, 9));
  endtask

  // Reset with garbage words and dump requests on the inputs
  task automatic reset_pulse(int length, bit change_id);
    bit [INDEX_WIDTH-1:0] index;

    resets++;
    for (int step = 0; step < length; step++) begin
      if (change_id && step == 0) begin
        tile_id   = ID_WIDTH'($urandom());
        reference = int'(tile_id);
      end
      index = INDEX_WIDTH'($urandom());
      tick(1'b1, $urandom_range(0, 1), garbage_word(), $urandom_range(0, 1), index);
    end
  endtask

  // Flush the history, then dump every group once. Dumps of the flush are
  // requested from the first cycle after reset when early_dump is set.
  task automatic clearing_pass(bit early_dump);
    bit                   request;
    bit [INDEX_WIDTH-1:0] index;

    dump_mode = 1;
    for (int step = 0; step < FLUSH_EDGES; step++) begin
      if (step < 2 && !early_dump) begin
        request = 1'b0;
        index   = INDEX_WIDTH'($urandom());
      end
      else
        next_dump(request, index);
      tick(1'b0, 1'b0, garbage_word(), request, index);
    end

    choose_offsets();
    for (int group = 0; group < GROUPS; group++)
      tick(1'b0, 1'b0, garbage_word(), 1'b1, INDEX_WIDTH'(group));

    // Last clearing dump applies two edges later
    idle(2);
    dump_pointer = 0;
    dump_mode    = 0;
    if (!model.all_trusted()) begin
      errors++;
      if (errors == 1)
        first_error = "bench: clearing pass left groups untrusted";
      $display("error: cycle %0d: clearing pass left groups untrusted", cycles);
    end
  endtask

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------

  task automatic run_garbage();
    reset_pulse(4, 1'b1);
    clearing_pass(1'b0);
    repeat (40) begin
      frame($urandom_range(60, 360));
      gap();
    end
  endtask

  task automatic run_resets();
    int choice;

    reset_pulse(4, 1'b1);
    clearing_pass(1'b1);
    repeat (30) begin
      choice = $urandom_range(0, 2);
      if (choice == 0) begin
        // Quiet reset: the history holds zero words, so counters keep their
        // values and traffic resumes in the first cycle after release.
        frame($urandom_range(40, 200));
        idle(FLUSH_EDGES + $urandom_range(0, 3));
        if (model.history_is_zero())
          quiet_resets++;
        reset_pulse($urandom_range(1, 4), 1'b0);
        frame($urandom_range(40, 200));
        gap();
      end
      else begin
        frame($urandom_range(40, 200));
        if (choice == 1)
          reset_pulse($urandom_range(3, 6), 1'b1);
        else
          reset_pulse($urandom_range(1, 2), 1'b0);
        clearing_pass($urandom_range(0, 1));
        frame($urandom_range(40, 200));
        gap();
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "garbage";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.943;
    void'($urandom(seed));

    clk_high       = real'(longint'(clk_period * 500.0)) / 1000.0;
    model          = new();
    tile_id        = ID_WIDTH'($urandom());
    reference      = int'(tile_id);
    choose_offsets();
    settings_ready = 1'b1;

    case (test_name)
      "garbage": run_garbage();
      "resets":  run_resets();
      default: begin
        errors++;
        first_error = $sformatf("unknown test %s", test_name);
      end
    endcase

    if (errors == 0 && compared < MIN_COMPARED) begin
      errors++;
      first_error = $sformatf("only %0d counts compared", compared);
    end
    if (errors == 0 && nonzero < MIN_NONZERO) begin
      errors++;
      first_error = $sformatf("only %0d nonzero counts compared", nonzero);
    end
    if (errors == 0 && test_name == "resets" && quiet_resets == 0) begin
      errors++;
      first_error = "no quiet reset was run";
    end

    done = 1'b1;
    $display("run %s seed %0d: %0d cycles, %0d resets (%0d quiet), %0d dumps compared, %0d nonzero, largest count %0d, %0d errors",
             test_name, seed, cycles, resets, quiet_resets, compared, nonzero, largest, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first at %s", errors, first_error);
    $finish;
  end

endmodule
