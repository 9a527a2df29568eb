// ----------------------------------------------------------------
// corr_tb_pkg.sv
// Testbench class: drivers, monitors, register host and runs
// ----------------------------------------------------------------

package corr_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import corr_model_pkg::*;

  // ----------------------------------------------------------------
  // Reset latency in clock edges
  // ----------------------------------------------------------------

  // rst_n is sampled on cfg_clk first. Clk edges after either edge of rst_n
  // are counted from cfg_clk edge SAMPLED_EDGE after it.
  localparam int SAMPLED_EDGE       = 2;
  localparam int PORT_CLOSE_EDGE    = 3;
  localparam int COMPUTE_RESET_EDGE = 4;
  localparam int COMPUTE_RUN_EDGE   = 4;
  localparam int COMPUTE_OPEN_EDGE  = 5;
  localparam int PORT_OPEN_EDGE     = 3;
  localparam int ACK_AFTER_TAKEN    = 3;
  localparam int CLEAR_EDGES        = 128;
  localparam int CLEAR_LAST_EDGE    = COMPUTE_RUN_EDGE + CLEAR_EDGES - 1;
  localparam int FIRST_START_EDGE   = CLEAR_LAST_EDGE + 1;

  // Every procedure lives in a class because Verilator inlines module tasks
  // at each call site, which makes this bench too large to compile.
  class corr_bench;

    virtual corr_drive_if drive;
    virtual corr_sense_if sense;

    function new(virtual corr_drive_if drive_port, virtual corr_sense_if sense_port,
                 string name, int seed_value, real period, real phase);
      drive      = drive_port;
      sense      = sense_port;
      test_name  = name;
      seed       = seed_value;
      clk_period = period;
      cfg_phase  = phase;
    endfunction

    // ----------------------------------------------------------------
    // Run settings
    // ----------------------------------------------------------------

    string test_name    = "workload";
    int    seed         = 1;
    real   clk_period   = 0.943;
    real   clk_high     = 0.471;
    real   cfg_period   = 10.0;
    real   cfg_phase    = 3.0;
    real   reset_min_ns = 40.0;

    // ----------------------------------------------------------------
    // Check accounting
    // ----------------------------------------------------------------

    int    error_count  = 0;
    int    check_count  = 0;
    string first_error  = "";
    string group_name   = "start";
    int    group_errors = 0;
    int    group_checks = 0;

    function void fail(string message);
      error_count++;
      group_errors++;
      if (first_error == "")
        first_error = {group_name, ": ", message};
      if (error_count <= 60)
        $display("[%0.3f ns] MISMATCH %s: %s", $realtime, group_name, message);
    endfunction

    function void check(bit condition, string message);
      check_count++;
      group_checks++;
      if (!condition)
        fail(message);
    endfunction

    function void begin_group(string name);
      group_name   = name;
      group_errors = 0;
      group_checks = 0;
    endfunction

    function void end_group();
      $display("CHECK %-40s %s (%0d checks)", group_name, (group_errors == 0) ? "pass" : "FAIL", group_checks);
    endfunction

    task finish_run();
      $display("run %s seed %0d: %0d checks, %0d mismatches, %0d edges, %0.1f ns",
               test_name, seed, check_count, error_count, edge_count, $realtime);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d mismatches, first: %s", error_count, first_error);
      $finish;
    endtask

    function string register_name(bit [5:0] address);
      case (address)
        ADDR_CTRL:        return "CTRL";
        ADDR_STATUS:      return "STATUS";
        ADDR_ENABLE:      return "ENABLE";
        ADDR_FRAME_LEN:   return "FRAME_LEN";
        ADDR_SLOT_ADJUST: return "SLOT_ADJUST";
        ADDR_DEPTH:       return "DEPTH";
        ADDR_FRAME_S0:    return "FRAME_S0";
        ADDR_FRAME_SLOTS: return "FRAME_SLOTS";
        ADDR_TAG_DELTA:   return "TAG_DELTA";
        default: begin
          if (address >= ADDR_OFFSET && address < ADDR_OFFSET + PORTS)
            return $sformatf("OFFSET_%0d", address - ADDR_OFFSET);
          if (address >= ADDR_DROP && address < ADDR_DROP + CHANNELS)
            return $sformatf("DROP_%0d", address - ADDR_DROP);
          return $sformatf("address 0x%02h", address);
        end
      endcase
    endfunction

    // ----------------------------------------------------------------
    // Time base
    // ----------------------------------------------------------------

    // The testbench's TDC slot at edge n is n + bench_time_base; sigma(n) is n + sigma_base
    longint edge_count      = 0;
    longint bench_time_base = 0;
    longint sigma_base      = 0;
    bit     sigma_known     = 1'b0;

    function int unsigned bench_slot(longint edge_index);
      return slot_number(edge_index + bench_time_base);
    endfunction

    function int unsigned sigma_at(longint edge_index);
      return slot_number(edge_index + sigma_base);
    endfunction

    function longint random_time_base();
      return longint'($urandom) & 64'hFF_FFFF;
    endfunction

    // ----------------------------------------------------------------
    // Reset tracking
    // ----------------------------------------------------------------

    int  rst_low_edges        = 0;
    int  rst_high_edges       = 0;
    int  cfg_rst_low_edges    = 0;
    int  cfg_rst_high_edges   = 0;
    bit  outputs_judged       = 1'b0;
    bit  cfg_outputs_judged   = 1'b0;
    real rst_fall_time        = 0.0;
    real rst_rise_time        = 0.0;
    real compute_settled_time = 0.0;
    real config_settled_time  = 0.0;

    // rst_n as the compute domain takes it, from cfg_clk edge SAMPLED_EDGE
    // after each change. rst_low_edges and rst_high_edges count clk edges
    // from there, compute_port_edges counts cfg_clk edges from the rise.
    // At power-up rst_n falls at time 0, and until it is first taken the
    // domain keeps its start state, so neither count runs before that.
    bit  sampled_rst_n        = 1'b0;
    bit  sampled_previous     = 1'b0;
    bit  sampled_known        = 1'b0;
    bit  known_previous       = 1'b0;
    real sampled_change_time  = 0.0;
    real compute_reset_time   = 0.0;

    // Reset edges as the block counts them
    real    release_window        = 0.005;
    real    last_clk_edge_time    = 0.0;
    real    last_cfg_edge_time    = 0.0;
    real    cfg_rst_rise_time     = 0.0;
    bit     compute_release_exact = 1'b1;
    bit     config_release_exact  = 1'b1;
    longint compute_first_edge    = 0;
    int     compute_port_edges    = 0;
    bit     compute_port_exact    = 1'b1;
    real    compute_open_time     = 0.0;
    bit     compute_open_exact    = 1'b1;
    real    register_open_time    = 0.0;
    bit     register_open_exact   = 1'b1;
    int     first_access_checks   = 0;
    int     ack_edge_checks       = 0;

    // Time of clk edge CLEAR_LAST_EDGE after the last rst_n release, 0 until then
    real    clear_last_edge_time  = 0.0;
    int     clear_reads_inside    = 0;
    int     clear_reads_after     = 0;

    // A release inside the window of an edge may be seen at either edge
    function bit clear_of_edge(real edge_time, real period);
      real since;
      since = $realtime - edge_time;
      return since >= release_window && period - since >= release_window;
    endfunction

    task watch_resets();
      forever begin
        @(drive.rst_n);
        if (drive.rst_n) begin
          rst_rise_time         = $realtime;
          compute_port_exact    = clear_of_edge(last_cfg_edge_time, cfg_period);
          compute_release_exact = compute_port_exact;
        end else begin
          rst_fall_time = $realtime;
        end
      end
    endtask

    task watch_config_reset();
      forever begin
        @(posedge drive.cfg_rst_n);
        cfg_rst_rise_time    = $realtime;
        config_release_exact = clear_of_edge(last_cfg_edge_time, cfg_period);
      end
    endtask

    // A change clear of cfg_clk edges, whose cfg_clk edge SAMPLED_EDGE is
    // clear of clk edges, is counted by the testbench as by the block
    function bit change_clear(real change_time);
      real since;
      real sampled_time;

      since = change_time - last_cfg_edge_time;
      since = since - (cfg_period / 2.0) * $floor(since / (cfg_period / 2.0));
      if (since < 0.2 || since > cfg_period / 2.0 - 0.2)
        return 1'b0;

      sampled_time = last_cfg_edge_time
                   + cfg_period * ($floor((change_time - last_cfg_edge_time) / cfg_period) + real'(SAMPLED_EDGE));
      since = sampled_time - last_clk_edge_time;
      since = since - clk_period * $floor(since / clk_period);
      return since >= release_window && clk_period - since >= release_window;
    endfunction

    // Change a reset just after a clk falling edge, at a point at which both
    // the change and the one length_ns later are clear
    task reset_change_point(real length_ns);
      forever begin
        @(negedge drive.clk);
        #0.05;
        if (change_clear($realtime) && change_clear($realtime + length_ns))
          break;
      end
    endtask

    task pulse_reset(bit compute_side, bit register_side, real length_ns);
      reset_change_point(length_ns);
      if (compute_side)
        drive.rst_n = 1'b0;
      if (register_side)
        drive.cfg_rst_n = 1'b0;
      #(length_ns);
      if (compute_side)
        drive.rst_n = 1'b1;
      if (register_side)
        drive.cfg_rst_n = 1'b1;
    endtask

    // ----------------------------------------------------------------
    // Register model
    // ----------------------------------------------------------------

    register_model registers;
    int unsigned   depth = DEPTH_MIN;

    // ----------------------------------------------------------------
    // Tag driver
    // ----------------------------------------------------------------

    typedef struct {
      tag_t tag;
      bit   sigma_known;
    } logged_tag_t;

    typedef enum int {
      TRAFFIC_QUIET,
      TRAFFIC_RANDOM,
      TRAFFIC_DENSE,
      TRAFFIC_WORKLOAD,
      TRAFFIC_BOUNDARY
    } traffic_t;

    logged_tag_t tag_log [$];
    traffic_t    traffic           = TRAFFIC_QUIET;
    int          valid_percent     = 40;
    int          duplicate_percent = 10;
    int          lane_lateness [8] = '{default: 0};
    bit [31:0]   recent_time   [8] = '{default: 0};
    bit          script_pending    = 1'b0;
    bit [7:0]    script_valid      = '0;
    int          script_late   [8] = '{default: 0};
    int          script_bin    [8] = '{default: 0};
    longint      script_edge       = 0;

    function int random_between(int low, int high);
      return low + int'($urandom_range(0, high - low));
    endfunction

    function bit [31:0] tag_word(int unsigned slot, int bin);
      bit [23:0] slot_field;
      bit [5:0]  fraction;
      slot_field = slot[23:0];
      fraction   = 6'($urandom);
      return {slot_field, 2'(bin), fraction};
    endfunction

    // Mostly inside the window, with early, late and far-off tags mixed in
    function int random_lateness();
      int pick;
      pick = random_between(0, 99);
      if (pick < 72)
        return random_between(0, 3);
      if (pick < 80)
        return random_between(-2, -1);
      if (pick < 90)
        return random_between(4, 6);
      if (pick < 95)
        return random_between(7, 3000);
      return random_between(-3000, -3);
    endfunction

    function void drive_tags();
      longint      next_edge;
      int unsigned now;
      bit [7:0]    valid;
      bit [31:0]   word [8];
      bit [255:0]  times;
      logged_tag_t entry;

      next_edge = edge_count + 1;
      now       = bench_slot(next_edge);
      valid     = '0;
      for (int lane = 0; lane < 8; lane++)
        word[lane] = $urandom;

      if (script_pending) begin
        valid = script_valid;
        for (int lane = 0; lane < 8; lane++)
          if (valid[lane])
            word[lane] = tag_word(slot_add(now, -script_late[lane]), script_bin[lane]);
        script_edge    = next_edge;
        script_pending = 1'b0;
      end else begin
        case (traffic)
          TRAFFIC_RANDOM: begin
            for (int lane = 0; lane < 8; lane++) begin
              if (random_between(0, 99) < valid_percent) begin
                valid[lane] = 1'b1;
                if (random_between(0, 99) < duplicate_percent && recent_time[lane] != 0)
                  word[lane] = {recent_time[lane][31:6], 6'($urandom)};
                else
                  word[lane] = tag_word(slot_add(now, -random_lateness()), random_between(0, 3));
              end
            end
          end

          // Every slot gets a tag at the greatest lateness, one just closed and one early
          TRAFFIC_DENSE: begin
            for (int lane = 0; lane < 8; lane++) begin
              int late;
              if (lane == int'(next_edge % 8))
                late = MAX_LATENESS;
              else if (lane == int'((next_edge + 1) % 8))
                late = MAX_LATENESS + 1;
              else if (lane == int'((next_edge + 2) % 8))
                late = -1;
              else
                late = random_between(-1, MAX_LATENESS + 1);
              valid[lane] = 1'b1;
              word[lane]  = tag_word(slot_add(now, -late), random_between(0, 3));
            end
          end

          TRAFFIC_WORKLOAD: begin
            for (int lane = 0; lane < 8; lane++) begin
              valid[lane] = 1'b1;
              word[lane]  = tag_word(slot_add(now, -lane_lateness[lane]), 0);
            end
          end

          // Lanes 0 to 3 hit one fixed bin of every slot: bins 3, 0, 2 and 1
          TRAFFIC_BOUNDARY: begin
            for (int lane = 0; lane < 8; lane++) begin
              int bin;
              case (lane)
                0:       bin = 3;
                1:       bin = 0;
                2:       bin = 2;
                3:       bin = 1;
                default: bin = random_between(0, 3);
              endcase
              valid[lane] = 1'b1;
              word[lane]  = tag_word(slot_add(now, -(lane % 4)), bin);
            end
          end

          default: ;
        endcase
      end

      for (int lane = 0; lane < 8; lane++)
        times[32 * lane +: 32] = word[lane];
      drive.tag_valid = valid;
      drive.tag_time  = times;
      for (int lane = 0; lane < 8; lane++) begin
        if (valid[lane]) begin
          recent_time[lane]    = word[lane];
          entry.tag.sampled_at = next_edge;
          entry.tag.sigma      = sigma_known ? sigma_at(next_edge) : 0;
          entry.tag.lane       = lane;
          entry.tag.slot       = tag_slot(word[lane]);
          entry.tag.bin        = tag_bin(word[lane]);
          entry.sigma_known    = sigma_known;
          tag_log.push_back(entry);
        end
      end
    endfunction

    task run_script(bit [7:0] lanes);
      script_valid   = lanes;
      script_pending = 1'b1;
      while (script_pending)
        @(negedge drive.clk);
      @(posedge drive.clk);
    endtask

    // ----------------------------------------------------------------
    // Readout sink
    // ----------------------------------------------------------------

    typedef enum int {
      READY_HIGH,
      READY_LOW,
      READY_RANDOM,
      READY_BURSTY,
      READY_TOGGLE
    } ready_mode_t;

    ready_mode_t ready_mode    = READY_HIGH;
    int          ready_percent = 50;
    int          ready_hold    = 0;

    function void drive_ready();
      case (ready_mode)
        READY_HIGH:   drive.dma_ready = 1'b1;
        READY_LOW:    drive.dma_ready = 1'b0;
        READY_RANDOM: drive.dma_ready = random_between(0, 99) < ready_percent;
        READY_TOGGLE: drive.dma_ready = ~drive.dma_ready;
        READY_BURSTY: begin
          if (ready_hold > 0) begin
            ready_hold--;
          end else begin
            drive.dma_ready = ~drive.dma_ready;
            ready_hold      = drive.dma_ready ? random_between(2, 30) : random_between(40, 250);
          end
        end
        default: drive.dma_ready = 1'b1;
      endcase
    endfunction

    task drive_inputs();
      forever begin
        @(negedge drive.clk);
        drive_tags();
        drive_ready();
      end
    endtask

    // ----------------------------------------------------------------
    // Readout monitor
    // ----------------------------------------------------------------

    typedef struct {
      bit [63:0] data;
      bit        last;
      longint    sampled_at;
    } beat_t;

    beat_t     beats [$];
    longint    readout_first_edges [$];
    bit [63:0] received [BEATS];
    int        readouts_done     = 0;
    int        readouts_checked  = 0;
    int        readouts_expected = 0;
    int        frames_completed  = 0;
    bit        start_held_bench  = 1'b0;
    bit        readout_open      = 1'b0;
    bit        previous_valid    = 1'b0;
    bit        previous_ready    = 1'b0;
    bit [63:0] previous_data     = '0;
    bit        previous_last     = 1'b0;
    longint    last_beat_edge    = 0;
    longint    valid_edges       = 0;

    function void monitor_dma();
      beat_t beat;
      if (!outputs_judged)
        return;

      // The compute domain is in reset from clk edge COMPUTE_RESET_EDGE
      if (rst_low_edges > COMPUTE_RESET_EDGE) begin
        if (sense.dma_valid !== 1'b0)
          fail($sformatf("dma_valid is %b at clk edge %0d after rst_n fell", sense.dma_valid, rst_low_edges));
        previous_valid = 1'b0;
        return;
      end

      if (previous_valid && !previous_ready) begin
        if (sense.dma_valid !== 1'b1)
          fail("dma_valid fell before its beat was taken");
        else if (sense.dma_data !== previous_data || sense.dma_last !== previous_last)
          fail($sformatf("dma_data or dma_last changed while stalled (0x%016h/%b to 0x%016h/%b)",
                         previous_data, previous_last, sense.dma_data, sense.dma_last));
      end

      if (sense.dma_valid === 1'b1) begin
        valid_edges++;
        if (!readout_open) begin
          if (readouts_expected == 0)
            fail("dma_valid rose with no frame started");
          readout_open = 1'b1;
          readout_first_edges.push_back(edge_count);
        end
        if (drive.dma_ready) begin
          beat.data       = sense.dma_data;
          beat.last       = sense.dma_last;
          beat.sampled_at = edge_count;
          beats.push_back(beat);
          last_beat_edge = edge_count;
          if (sense.dma_last === 1'b1) begin
            readout_open = 1'b0;
            readouts_done++;
            frames_completed++;
            if (readouts_expected > 0)
              readouts_expected--;
          end
        end
      end else if (sense.dma_valid !== 1'b0) begin
        fail("dma_valid is unknown");
      end

      previous_valid = sense.dma_valid === 1'b1;
      previous_ready = drive.dma_ready;
      previous_data  = sense.dma_data;
      previous_last  = sense.dma_last;
    endfunction

    // Bookkeeping at the edge where the compute domain enters reset
    function void on_compute_reset();
      beats.delete();
      readout_first_edges.delete();
      readout_open      = 1'b0;
      readouts_done     = 0;
      readouts_checked  = 0;
      readouts_expected = 0;
      frames_completed  = 0;
      start_held_bench  = 1'b0;
      sigma_known       = 1'b0;
    endfunction

    task watch_clk();
      bit compute_rst_n;
      bit compute_known;
      forever begin
        @(posedge drive.clk);
        edge_count++;
        last_clk_edge_time = $realtime;

        // A clk edge at the instant of the sampled change does not see it
        compute_rst_n = ($realtime > sampled_change_time) ? sampled_rst_n : sampled_previous;
        compute_known = ($realtime > sampled_change_time) ? sampled_known : known_previous;
        if (!compute_known) begin
          rst_low_edges  = 0;
          rst_high_edges = 0;
        end else if (compute_rst_n) begin
          rst_low_edges = 0;
          if (rst_high_edges < 1000000)
            rst_high_edges++;
          if (rst_high_edges == 1) begin
            compute_first_edge    = edge_count;
            compute_release_exact = compute_release_exact && clear_of_edge(sampled_change_time, clk_period);
          end
          if (rst_high_edges == COMPUTE_RUN_EDGE)
            compute_settled_time = $realtime;
          if (rst_high_edges == CLEAR_LAST_EDGE)
            clear_last_edge_time = $realtime;
        end else begin
          rst_low_edges++;
          rst_high_edges       = 0;
          clear_last_edge_time = 0.0;
        end

        if (rst_low_edges > COMPUTE_RESET_EDGE)
          outputs_judged = 1'b1;
        monitor_dma();
        if (rst_low_edges == COMPUTE_RESET_EDGE) begin
          compute_reset_time = $realtime;
          on_compute_reset();
        end
      end
    endtask

    // ----------------------------------------------------------------
    // Register port monitor
    // ----------------------------------------------------------------

    bit previous_ack      = 1'b0;
    int rst_low_cfg_edges = 0;

    function void monitor_ack();
      if (!cfg_outputs_judged)
        return;

      // From the third cfg_clk edge after cfg_rst_n falls the port is in reset
      if (cfg_rst_low_edges >= 4) begin
        if (sense.reg_ack !== 1'b0)
          fail("reg_ack is high while the register port is in reset");
        previous_ack = 1'b0;
        return;
      end

      if (sense.reg_ack === 1'b1 && !previous_ack)
        if (drive.reg_req !== 1'b1 && !(cfg_rst_low_edges inside {[1:3]}))
          fail("reg_ack rose with no request waiting");
      previous_ack = sense.reg_ack === 1'b1;
    endfunction

    function void on_config_reset();
      if (registers != null)
        registers.restore_defaults();
      if (start_held_bench) begin
        start_held_bench = 1'b0;
        if (readouts_expected > 0)
          readouts_expected--;
      end
    endfunction

    task watch_cfg_clk();
      forever begin
        @(posedge drive.cfg_clk);
        last_cfg_edge_time = $realtime;
        if (drive.rst_n) begin
          rst_low_cfg_edges = 0;
          if (compute_port_edges < 1000000)
            compute_port_edges++;
        end else begin
          rst_low_cfg_edges++;
          compute_port_edges = 0;
        end
        if (rst_low_cfg_edges == SAMPLED_EDGE || compute_port_edges == SAMPLED_EDGE) begin
          sampled_previous    = sampled_rst_n;
          known_previous      = sampled_known;
          sampled_rst_n       = drive.rst_n;
          sampled_known       = 1'b1;
          sampled_change_time = $realtime;
        end
        if (compute_port_edges == COMPUTE_OPEN_EDGE) begin
          compute_open_time  = $realtime;
          compute_open_exact = compute_port_exact;
        end

        if (drive.cfg_rst_n) begin
          cfg_rst_low_edges = 0;
          if (cfg_rst_high_edges < 1000000)
            cfg_rst_high_edges++;
          if (cfg_rst_high_edges == PORT_OPEN_EDGE) begin
            config_settled_time = $realtime;
            register_open_time  = $realtime;
            register_open_exact = config_release_exact;
          end
        end else begin
          cfg_rst_low_edges++;
          cfg_rst_high_edges = 0;
        end

        if (cfg_rst_low_edges >= 4)
          cfg_outputs_judged = 1'b1;
        monitor_ack();
        if (cfg_rst_low_edges == 3)
          on_config_reset();
      end
    endtask

    // ----------------------------------------------------------------
    // Register host
    // ----------------------------------------------------------------

    bit  host_busy         = 1'b0;
    real request_rise_time = 0.0;
    real ack_rise_time     = 0.0;
    real ack_cycles_max    = 0.0;
    int  ack_count         = 0;

    // From the clk edge at which the compute domain is in reset until the
    // register port has opened again, no acknowledge may rise
    task watch_ack();
      forever begin
        @(posedge sense.reg_ack);
        ack_rise_time = $realtime;
        ack_count++;
        if (cfg_outputs_judged && compute_reset_time > 0.0 && $realtime > compute_reset_time
            && (compute_open_time < compute_reset_time || $realtime < compute_open_time + 0.001))
          fail("reg_ack rose while the compute domain is in reset");
      end
    endtask

    function bit resets_settled();
      return drive.rst_n && rst_high_edges >= COMPUTE_RUN_EDGE && drive.cfg_rst_n && cfg_rst_high_edges >= PORT_OPEN_EDGE;
    endfunction

    function bit access_open();
      return drive.rst_n && compute_port_edges >= COMPUTE_OPEN_EDGE && drive.cfg_rst_n && cfg_rst_high_edges >= PORT_OPEN_EDGE;
    endfunction

    // Cfg_clk edges still to come before the register port may take a request
    function int edges_to_open();
      int compute_left;
      int register_left;
      compute_left  = COMPUTE_OPEN_EDGE - compute_port_edges;
      register_left = PORT_OPEN_EDGE - cfg_rst_high_edges;
      return (compute_left > register_left) ? compute_left : register_left;
    endfunction

    // reg_ack rises at edge ACK_AFTER_TAKEN after the cfg_clk edge that took
    // the request. That is the first edge after the request, or the open edge
    // for a request raised before the port opened.
    function void check_ack_edge(bit write, bit [5:0] address, real request_time, real first_edge_time,
                                 output real take_time);
      real   open_time;
      bit    exact;
      real   expected;
      real   slack;
      string taken_at;

      open_time = compute_open_time;
      exact     = compute_open_exact;
      if (register_open_time > open_time + 0.001) begin
        open_time = register_open_time;
        exact     = register_open_exact;
      end else if (register_open_time > open_time - 0.001) begin
        exact = exact && register_open_exact;
      end

      take_time = first_edge_time;
      slack     = 0.0;
      taken_at  = "the first edge after the request";
      if (open_time > ack_rise_time) begin
        take_time = 0.0;
        return;
      end
      if (open_time > request_time) begin
        first_access_checks++;
        take_time = open_time;
        slack     = exact ? 0.0 : cfg_period;
        taken_at  = "the open edge";
      end else begin
        ack_edge_checks++;
      end

      expected = take_time + real'(ACK_AFTER_TAKEN) * cfg_period;
      check(ack_rise_time > expected - slack - 0.001 && ack_rise_time < expected + slack + cfg_period / 2.0,
            $sformatf("%s %s acknowledged at cfg_clk edge %0d after %s, expected %0d",
                      write ? "write to" : "read of", register_name(address),
                      int'($floor((ack_rise_time - take_time) / cfg_period + 0.01)), taken_at, ACK_AFTER_TAKEN));
    endfunction

    // PHASE is CLEAR for a read performed before the sequencer leaves CLEAR,
    // that is, one whose acknowledge precedes clk edge CLEAR_LAST_EDGE + 1.
    // A read taken after edge CLEAR_LAST_EDGE is performed outside CLEAR.
    function void judge_clear_phase(bit [31:0] status, real take_time);
      bit  steady;
      real next_edge_time;

      steady = drive.rst_n && compute_release_exact && take_time > 0.0
            && rst_rise_time < take_time && rst_fall_time < rst_rise_time;
      if (!steady)
        return;

      next_edge_time = clear_last_edge_time + clk_period;
      if (clear_last_edge_time == 0.0 || ack_rise_time < next_edge_time - release_window) begin
        clear_reads_inside++;
        check(status_phase(status) == PHASE_CLEAR,
              $sformatf("STATUS 0x%08h acknowledged before clk edge %0d after rst_n rose, expected PHASE CLEAR",
                        status, FIRST_START_EDGE));
      end else if (take_time > clear_last_edge_time + release_window) begin
        clear_reads_after++;
        check(status_phase(status) != PHASE_CLEAR,
              $sformatf("STATUS 0x%08h taken after clk edge %0d after rst_n rose still reads PHASE CLEAR",
                        status, CLEAR_LAST_EDGE));
      end
    endfunction

    function real latest(real first, real second, real third);
      real result;
      result = first;
      if (second > result)
        result = second;
      if (third > result)
        result = third;
      return result;
    endfunction

    // Four-phase access; a host in reset drops its request
    task reg_access(input bit write, input bit [5:0] address, input bit [31:0] data,
                    output bit [31:0] read_data, output bit done);
      real request_time;
      real reference_time;
      real first_edge_time;
      real take_time;
      real cycles;
      bit  disturbed;
      bit  requested_in_reset;
      int  waited;

      done      = 1'b0;
      read_data = '0;
      while (host_busy)
        @(negedge drive.cfg_clk);
      host_busy = 1'b1;

      @(negedge drive.cfg_clk);
      if (!drive.cfg_rst_n) begin
        host_busy = 1'b0;
        return;
      end
      drive.reg_we       = write;
      drive.reg_addr     = address;
      drive.reg_wdata    = data;
      drive.reg_req      = 1'b1;
      request_time       = $realtime;
      request_rise_time  = request_time;
      first_edge_time    = 0.0;
      requested_in_reset = rst_low_edges >= COMPUTE_RESET_EDGE;
      disturbed          = !resets_settled() || !access_open();

      forever begin
        @(posedge drive.cfg_clk);
        if (first_edge_time == 0.0)
          first_edge_time = $realtime;
        if (!drive.cfg_rst_n) begin
          @(negedge drive.cfg_clk);
          drive.reg_req = 1'b0;
          host_busy     = 1'b0;
          return;
        end
        if (sense.reg_ack === 1'b1)
          break;
        if (!resets_settled()) begin
          disturbed = 1'b1;
          continue;
        end
        // Hang limit only; the acknowledge edge itself is judged below
        reference_time = latest(request_time, compute_settled_time, config_settled_time);
        if ($realtime - reference_time > real'(COMPUTE_OPEN_EDGE + PORT_OPEN_EDGE + ACK_AFTER_TAKEN + 2) * cfg_period) begin
          fail($sformatf("%s %s not acknowledged %0d cfg_clk cycles after both resets ended",
                         write ? "write to" : "read of", register_name(address),
                         COMPUTE_OPEN_EDGE + PORT_OPEN_EDGE + ACK_AFTER_TAKEN + 2));
          @(negedge drive.cfg_clk);
          drive.reg_req = 1'b0;
          host_busy     = 1'b0;
          return;
        end
      end

      read_data      = sense.reg_rdata;
      done           = 1'b1;
      check_ack_edge(write, address, request_time, first_edge_time, take_time);
      if (!write && address == ADDR_STATUS)
        judge_clear_phase(read_data, take_time);
      reference_time = latest(request_time, compute_settled_time, config_settled_time);
      cycles         = (ack_rise_time - reference_time) / cfg_period;
      if (!disturbed && cycles > ack_cycles_max)
        ack_cycles_max = cycles;
      if (requested_in_reset)
        check(drive.rst_n && ack_rise_time > rst_rise_time,
              $sformatf("access to %s made during rst_n acknowledged before rst_n rose", register_name(address)));

      @(negedge drive.cfg_clk);
      drive.reg_req = 1'b0;
      waited        = 0;
      forever begin
        @(posedge drive.cfg_clk);
        if (!drive.cfg_rst_n || sense.reg_ack !== 1'b1)
          break;
        if (resets_settled())
          waited++;
        if (waited > 100) begin
          fail($sformatf("reg_ack stayed high 100 cycles after the request of %s fell", register_name(address)));
          break;
        end
      end
      host_busy = 1'b0;
    endtask

    task reg_write(bit [5:0] address, bit [31:0] data);
      bit [31:0] unused;
      bit        done;
      reg_access(1'b1, address, data, unused, done);
      if (done && registers != null)
        registers.write(address, data);
    endtask

    task reg_read(bit [5:0] address, output bit [31:0] data);
      bit done;
      reg_access(1'b0, address, 32'h0, data, done);
    endtask

    task expect_read(bit [5:0] address, bit [31:0] expected);
      bit [31:0] data;
      reg_read(address, data);
      check(data == expected, $sformatf("%s reads 0x%08h, expected 0x%08h", register_name(address), data, expected));
    endtask

    task expect_config_registers();
      expect_read(ADDR_ENABLE, registers.read_value(ADDR_ENABLE));
      expect_read(ADDR_FRAME_LEN, registers.read_value(ADDR_FRAME_LEN));
      for (int g = 0; g < PORTS; g++)
        expect_read(ADDR_OFFSET + 6'(g), registers.read_value(ADDR_OFFSET + 6'(g)));
    endtask

    // ----------------------------------------------------------------
    // Status helpers
    // ----------------------------------------------------------------

    function int status_phase(bit [31:0] status);
      return int'(status[2:0]);
    endfunction

    task wait_edges(int count);
      repeat (count) @(posedge drive.clk);
    endtask

    task quiesce();
      traffic = TRAFFIC_QUIET;
      wait_edges(16);
    endtask

    task read_status(output bit [31:0] status);
      reg_read(ADDR_STATUS, status);
      check(status[15:5] == 0 && status[2:0] <= 3'(PHASE_CLEAR), $sformatf("STATUS reads 0x%08h", status));
    endtask

    task wait_idle(output bit [31:0] status);
      for (int poll = 0; poll < 40; poll++) begin
        read_status(status);
        if (status_phase(status) == PHASE_IDLE)
          return;
      end
      fail($sformatf("sequencer not idle after 40 STATUS reads, STATUS 0x%08h", status));
    endtask

    // ----------------------------------------------------------------
    // Power-up
    // ----------------------------------------------------------------

    task power_up(bit full_map);
      bit [31:0] value;
      bit [31:0] status;

      begin_group("power-up and reset values");
      drive.rst_n     = 1'b0;
      drive.cfg_rst_n = 1'b0;
      #(50.0 + real'(random_between(0, 20000)) / 1000.0);
      reset_change_point(0.0);
      if (random_between(0, 1) == 1) begin
        drive.rst_n = 1'b1;
        #(real'(random_between(0, 30000)) / 1000.0);
        reset_change_point(0.0);
        drive.cfg_rst_n = 1'b1;
      end else begin
        drive.cfg_rst_n = 1'b1;
        #(real'(random_between(0, 30000)) / 1000.0);
        reset_change_point(0.0);
        drive.rst_n = 1'b1;
      end
      while (!resets_settled())
        @(posedge drive.clk);

      reg_read(ADDR_DEPTH, value);
      depth = value[5:0];
      check(value[31:6] == 0 && depth >= DEPTH_MIN && depth <= DEPTH_MAX,
            $sformatf("DEPTH reads 0x%08h", value));
      if (depth < DEPTH_MIN || depth > DEPTH_MAX)
        depth = DEPTH_MIN;
      registers = new(depth);

      wait_idle(status);
      check(status == 0, $sformatf("STATUS after power-up reads 0x%08h", status));
      expect_config_registers();
      expect_read(ADDR_FRAME_S0, 0);
      expect_read(ADDR_FRAME_SLOTS, 0);
      expect_read(ADDR_TAG_DELTA, 0);
      expect_read(ADDR_CTRL, 0);
      expect_read(ADDR_SLOT_ADJUST, 0);
      for (int c = 0; c < CHANNELS; c++)
        expect_read(ADDR_DROP + 6'(c), 0);
      if (full_map)
        for (int address = 9; address < 64; address++)
          if (address < ADDR_OFFSET || address >= ADDR_DROP + CHANNELS)
            expect_read(6'(address), 0);
      $display("depth %0d, cfg_clk phase %0.3f ns", depth, cfg_phase);
      end_group();
    endtask

    // ----------------------------------------------------------------
    // Time base
    // ----------------------------------------------------------------

    // Arms the capture, sends tags on the given lanes in one cycle and checks
    // that the lowest lane was captured against the known slot counter.
    task capture_check(bit [7:0] lanes);
      int          lowest;
      int unsigned slot;
      bit [31:0]   status;
      int          choices [7] = '{0, 1, 2, 3, -1, 4, 9};

      reg_write(ADDR_CTRL, CTRL_CAPTURE);
      read_status(status);
      check(status[4] == 1'b1, $sformatf("CAPTURE_ARMED not set after CAPTURE, STATUS 0x%08h", status));
      reg_read(ADDR_TAG_DELTA, status);
      check(status[31] == 1'b0, "TAG_DELTA VALID not cleared by CAPTURE");

      lowest = -1;
      for (int lane = 0; lane < 8; lane++) begin
        script_late[lane] = choices[random_between(0, 6)];
        script_bin[lane]  = random_between(0, 3);
        if (lanes[lane] && lowest < 0)
          lowest = lane;
      end
      run_script(lanes);
      wait_edges(8);
      slot = slot_add(bench_slot(script_edge), -script_late[lowest]);
      expect_read(ADDR_TAG_DELTA, {1'b1, 7'b0, 24'(slot - sigma_at(script_edge))});
      read_status(status);
      check(status[4] == 1'b0, $sformatf("CAPTURE_ARMED still set after a tag, STATUS 0x%08h", status));
    endtask

    task align_time_base(longint new_base);
      bit [31:0] delta;
      bit [31:0] status;
      int        lane;

      quiesce();
      bench_time_base = new_base;
      sigma_known     = 1'b0;

      reg_write(ADDR_CTRL, CTRL_CAPTURE);
      read_status(status);
      check(status[4] == 1'b1, $sformatf("CAPTURE_ARMED not set, STATUS 0x%08h", status));
      lane              = random_between(0, 7);
      script_late[lane] = 0;
      script_bin[lane]  = random_between(0, 3);
      run_script(8'(1 << lane));
      wait_edges(8);
      reg_read(ADDR_TAG_DELTA, delta);
      check(delta[31] == 1'b1 && delta[30:24] == 0, $sformatf("TAG_DELTA after capture reads 0x%08h", delta));

      reg_write(ADDR_SLOT_ADJUST, {8'h0, delta[23:0]});
      sigma_base  = bench_time_base;
      sigma_known = 1'b1;
      capture_check(8'(1 << random_between(0, 7)) | 8'(1 << random_between(0, 7)) | 8'($urandom));
    endtask

    // ----------------------------------------------------------------
    // Frames
    // ----------------------------------------------------------------

    int unsigned expected_drop [CHANNELS];

    task configure(bit [7:0] enable, int unsigned length, int unsigned offsets [PORTS], bit readback);
      reg_write(ADDR_ENABLE, 32'(enable));
      reg_write(ADDR_FRAME_LEN, length);
      for (int g = 0; g < PORTS; g++)
        reg_write(ADDR_OFFSET + 6'(g), offsets[g]);
      if (readback)
        expect_config_registers();
    endtask

    function void prune_log(longint before_edge);
      while (tag_log.size() > 0 && tag_log[0].tag.sampled_at <= before_edge)
        void'(tag_log.pop_front());
    endfunction

    // The start acts inside its own access when the sequencer is idle
    task start_frame(output frame_model frame, input bit [31:0] command);
      longint    request_edge;
      longint    ack_edge;
      longint    start_edge;
      bit [31:0] first;

      if (!sigma_known)
        fail("testbench time base not aligned at a start");
      prune_log(edge_count);
      readouts_expected++;
      request_edge = edge_count;
      reg_write(ADDR_CTRL, command);
      ack_edge = edge_count;
      reg_read(ADDR_FRAME_S0, first);
      check(first[31:24] == 0, $sformatf("FRAME_S0 reads 0x%08h", first));
      start_edge = request_edge + slot_number(longint'(first[23:0]) - 1 - sigma_at(request_edge));
      check(start_edge > request_edge && start_edge <= ack_edge,
            $sformatf("FRAME_S0 0x%06h puts the start %0d edges after the request, outside its access (%0d edges)",
                      first[23:0], start_edge - request_edge, ack_edge - request_edge));
      frame = new(first[23:0], registers, start_edge);
    endtask

    function void correlate_frame(frame_model frame);
      int unknown;
      unknown = 0;
      foreach (tag_log[i]) begin
        if (frame.open_at(tag_log[i].tag.sampled_at)) begin
          if (!tag_log[i].sigma_known)
            unknown++;
          void'(frame.add_tag(tag_log[i].tag, 1'b1));
        end
      end
      if (unknown > 0)
        fail($sformatf("testbench: %0d tags of the frame were driven with an unknown time base", unknown));
      frame.correlate();
    endfunction

    task wait_readout(int timeout_edges, output bit ok);
      int waited;
      waited = 0;
      while (readouts_done <= readouts_checked && waited < timeout_edges) begin
        @(posedge drive.clk);
        waited++;
      end
      ok = readouts_done > readouts_checked;
    endtask

    task compare_readout(frame_model frame, int timeout_edges);
      bit        ok;
      beat_t     beat;
      longint    first_edge;
      longint    latency;
      int        count;
      int        bad;
      int        nonzero;
      bit [63:0] expected;

      wait_readout(timeout_edges, ok);
      if (!ok) begin
        fail($sformatf("no complete readout within %0d edges (%0d beats seen, dma_valid high for %0d edges)",
                       timeout_edges, beats.size(), valid_edges));
        return;
      end
      correlate_frame(frame);

      first_edge = readout_first_edges.pop_front();
      latency    = first_edge - 1 - frame.start_edge;
      check(latency >= longint'(frame.length) + 4 && latency <= longint'(frame.length) + 104,
            $sformatf("first beat %0d edges after the start, N = %0d", latency, frame.length));

      count = 0;
      bad   = 0;
      while (count < BEATS && beats.size() > 0) begin
        beat            = beats.pop_front();
        received[count] = beat.data;
        expected        = frame.beat_data(count);
        check_count++;
        if (beat.data !== expected) begin
          bad++;
          if (bad <= 6)
            fail($sformatf("beat %0d (r %0d, p %0d, g %0d, sub-lags %0d/%0d) at edge %0d is 0x%016h, expected 0x%016h",
                           count, count / 128, (count / 2) % 8, ((count / 2) % 64) / 8, 2 * (count % 2),
                           2 * (count % 2) + 1, beat.sampled_at, beat.data, expected));
        end
        if (beat.last !== frame.beat_last(count))
          fail($sformatf("dma_last is %b on beat %0d", beat.last, count));
        count++;
        if (beat.last)
          break;
      end
      check(count == BEATS, $sformatf("readout has %0d beats", count));
      if (bad > 6)
        fail($sformatf("%0d beats differ in all", bad));
      readouts_checked++;
      nonzero = 0;
      for (int n = 0; n < count; n++)
        nonzero += int'(received[n][31:0] != 0) + int'(received[n][63:32] != 0);
      $display("frame S0 0x%06h, N %0d: %0d tags accepted, %0d of 2048 counters non-zero, first beat %0d edges after the start",
               frame.s0, frame.length, frame.accepted_tags, nonzero, latency);
    endtask

    task check_after_frame(frame_model frame);
      bit [31:0] status;
      wait_idle(status);
      check(status[31:16] == 16'(frames_completed) && status[4:3] == 2'b00,
            $sformatf("STATUS reads 0x%08h after %0d readouts", status, frames_completed));
      expect_read(ADDR_FRAME_SLOTS, frame.length);
      expect_read(ADDR_FRAME_S0, frame.s0);
    endtask

    function void count_expected_drops(frame_model frame);
      verdict_t verdict;
      foreach (expected_drop[c])
        expected_drop[c] = 0;
      foreach (tag_log[i]) begin
        if (frame.counts_at(tag_log[i].tag.sampled_at)) begin
          verdict = frame.judge(tag_log[i].tag, frame.open_at(tag_log[i].tag.sampled_at));
          if (verdict == TAG_DROPPED && expected_drop[tag_log[i].tag.lane] < DROP_MAX)
            expected_drop[tag_log[i].tag.lane]++;
        end
      end
    endfunction

    task check_drops(frame_model frame);
      traffic_t saved;
      saved = traffic;
      quiesce();
      count_expected_drops(frame);
      for (int c = 0; c < CHANNELS; c++)
        expect_read(ADDR_DROP + 6'(c), expected_drop[c]);
      traffic = saved;
    endtask

    task run_frame(string name, int timeout_edges, bit drops);
      frame_model frame;
      begin_group(name);
      start_frame(frame, CTRL_START);
      compare_readout(frame, timeout_edges);
      check_after_frame(frame);
      if (drops)
        check_drops(frame);
      end_group();
    endtask

    function int readout_timeout(int unsigned length);
      return int'(length) + 12000;
    endfunction

    // Received counter C(r, p, g, s) of the last readout
    function bit [31:0] received_counter(int r, int p, int g, int s);
      bit [63:0] word;
      word = received[128 * r + 2 * (8 * g + p) + s / 2];
      return (s % 2 == 1) ? word[63:32] : word[31:0];
    endfunction

    function void random_offsets(output int unsigned offsets [PORTS]);
      for (int g = 0; g < PORTS; g++) begin
        case (random_between(0, 3))
          0:       offsets[g] = 0;
          1:       offsets[g] = depth - 1;
          default: offsets[g] = random_between(0, 31);
        endcase
      end
    endfunction

    // ----------------------------------------------------------------
    // Model self-check
    // ----------------------------------------------------------------

    // Worked case: N = 2, offsets g; channel 0 hits bins 0 and 5, channel 1 hits bin 3.
    // C(0,0,0,0) = 2, C(0,0,1,1) = 1 (lag 5), C(0,1,0,2) = 1 (5 - 3), C(1,0,0,3) = 1 (3 - 0),
    // C(0,1,0,0) = 0. Beat 0 = {C(0,0,0,1), C(0,0,0,0)} = {0, 2}, beat 3 = {0, 1},
    // beat 129 = {1, 0}, beat 16 = {1, 0}.
    task model_self_check();
      register_model settings;
      frame_model    frame;
      tag_t          tag;
      verdict_t      verdict;

      begin_group("reference model worked cases");
      settings = new(24);
      settings.write(ADDR_FRAME_LEN, 2);
      frame = new(24'hFFFFFF, settings, 0);

      tag.sampled_at = 1;
      tag.lane = 0;
      tag.sigma = 24'hFFFFFF;
      tag.slot  = 24'hFFFFFF;
      tag.bin   = 0;
      void'(frame.add_tag(tag, 1'b1));
      tag.sigma = 2;
      tag.slot  = 0;
      tag.bin   = 1;
      void'(frame.add_tag(tag, 1'b1));
      verdict = frame.add_tag(tag, 1'b1);
      check(verdict == TAG_ACCEPTED && frame.drops[0] == 0, "duplicate tag not accepted silently");
      tag.lane  = 1;
      tag.sigma = 24'h000002;
      tag.slot  = 24'hFFFFFF;
      tag.bin   = 3;
      verdict = frame.add_tag(tag, 1'b1);
      check(verdict == TAG_ACCEPTED, "tag at lateness 3 across the slot wrap not accepted");
      tag.sigma = 24'h000003;
      check(frame.judge(tag, 1'b1) == TAG_DROPPED, "tag at lateness 4 not dropped");
      tag.sigma = 24'hFFFFFE;
      check(frame.judge(tag, 1'b1) == TAG_DROPPED, "tag at lateness -1 not dropped");
      tag.sigma = 24'h000003;
      tag.slot  = 24'h000001;
      check(frame.judge(tag, 1'b1) == TAG_DROPPED, "tag after the frame not dropped");
      frame.enable = 8'hFD;
      check(frame.judge(tag, 1'b1) == TAG_IGNORED, "tag on a disabled channel not ignored");
      frame.enable = 8'hFF;

      frame.correlate();
      check(frame.counter(0, 0, 0, 0) == 2, "C(0,0,0,0) is not 2");
      check(frame.counter(0, 0, 1, 1) == 1, "C(0,0,1,1) is not 1");
      check(frame.counter(0, 1, 0, 2) == 1, "C(0,1,0,2) is not 1");
      check(frame.counter(1, 0, 0, 3) == 1, "C(1,0,0,3) is not 1");
      check(frame.counter(0, 1, 0, 0) == 0, "C(0,1,0,0) is not 0");
      check(frame.beat_data(0) == {32'd0, 32'd2}, "beat 0 differs");
      check(frame.beat_data(3) == {32'd0, 32'd1}, "beat 3 differs");
      check(frame.beat_data(129) == {32'd1, 32'd0}, "beat 129 differs");
      check(frame.beat_data(16) == {32'd1, 32'd0}, "beat 16 differs");
      check(frame.beat_last(1023) && !frame.beat_last(1022), "last flag misplaced");

      check(clamp_offset(31, 24) == 23 && clamp_offset(24, 24) == 23 && clamp_offset(23, 24) == 23 &&
            clamp_offset(5, 24) == 5 && clamp_offset(17, 16) == 15, "offset clamping");
      check(stored_frame_len(0) == 1 && stored_frame_len(32'h0012_3456) == 32'h12_3456, "frame length rules");
      check(lateness(2, 24'hFFFFFF) == 3 && lateness(24'hFFFFFF, 2) == -3, "lateness across the wrap");
      check(slot_add(24'hF5BC00, 10) == 24'hF5BC0A && slot_add(0, -1) == 24'hFFFFFF, "slot numbers with bit 23 set");
      end_group();
    endtask

    // ----------------------------------------------------------------
    // Run: workload
    // ----------------------------------------------------------------

    task report_throughput(frame_model frame);
      int          port;
      real         worst;
      real         ratio;
      longint      first_edge;
      longint      last_edge;
      int unsigned last_slot;

      port = -1;
      for (int g = PORTS - 1; g >= 0; g--)
        if (frame.offset[g] == 0)
          port = g;
      if (port < 0) begin
        fail("no read port at offset 0 for the throughput figure");
        return;
      end

      worst     = 1.0e9;
      last_slot = slot_add(frame.s0, longint'(frame.length) - 1);
      for (int c = 0; c < CHANNELS; c++) begin
        if (!frame.enable[c])
          continue;
        first_edge = -1;
        last_edge  = -1;
        foreach (tag_log[i]) begin
          if (tag_log[i].tag.lane == c && tag_log[i].tag.bin == 0) begin
            if (tag_log[i].tag.slot == frame.s0 && first_edge < 0)
              first_edge = tag_log[i].tag.sampled_at;
            if (tag_log[i].tag.slot == last_slot)
              last_edge = tag_log[i].tag.sampled_at;
          end
        end
        if (first_edge < 0 || last_edge < first_edge) begin
          fail($sformatf("channel %0d has no tags on the frame's first or last slot", c));
          continue;
        end
        ratio = real'(received_counter(c, c, port, 0)) / real'(last_edge - first_edge + 1);
        if (ratio < worst)
          worst = ratio;
      end
      $display("FIGURE slots_per_cycle %0.4f", worst);
    endtask

    task test_workload();
      frame_model  frame;
      int unsigned offsets [PORTS];

      power_up(1'b0);
      begin_group("time base alignment");
      align_time_base(random_time_base());
      end_group();

      begin_group("workload configuration");
      offsets = '{0, 1, 2, 3, 5, 8, 12, depth - 1};
      configure(8'hFF, 3000, offsets, 1'b1);
      end_group();

      for (int lane = 0; lane < 8; lane++)
        lane_lateness[lane] = random_between(0, 3);
      ready_mode = READY_HIGH;
      traffic    = TRAFFIC_WORKLOAD;
      wait_edges(40);

      begin_group("workload frame");
      start_frame(frame, CTRL_START);
      compare_readout(frame, readout_timeout(frame.length));
      report_throughput(frame);
      check_after_frame(frame);
      check_drops(frame);
      end_group();
    endtask

    // ----------------------------------------------------------------
    // Run: random traffic
    // ----------------------------------------------------------------

    task register_rules();
      int unsigned address;
      bit [31:0]   data;
      begin_group("read-only and unlisted registers");
      for (int trial = 0; trial < 4; trial++) begin
        case (random_between(0, 3))
          0:       address = ADDR_DEPTH;
          1:       address = ADDR_FRAME_SLOTS;
          2:       address = ADDR_DROP + random_between(0, 7);
          default: address = random_between(ADDR_DROP + CHANNELS, 63);
        endcase
        reg_read(6'(address), data);
        reg_write(6'(address), $urandom);
        expect_read(6'(address), data);
      end
      data = $urandom;
      reg_write(ADDR_ENABLE, data);
      expect_read(ADDR_ENABLE, {24'h0, data[7:0]});
      reg_write(ADDR_FRAME_LEN, {8'hA5, 24'h0});
      expect_read(ADDR_FRAME_LEN, 1);
      end_group();
    endtask

    task test_random();
      int unsigned offsets [PORTS];
      bit [7:0]    enable;
      int unsigned length;
      longint      base;

      power_up(1'b0);
      register_rules();

      // Odd seeds put the slot-number wrap inside the first frames
      base = (seed % 2 == 1) ? slot_number(-edge_count - 4000) : random_time_base();
      begin_group("time base alignment");
      align_time_base(base);
      end_group();

      for (int number = 0; number < 3; number++) begin
        enable = 8'($urandom) | 8'(1 << random_between(0, 7));
        case (random_between(0, 2))
          0:       length = random_between(1, 8);
          1:       length = random_between(9, 200);
          default: length = random_between(200, 700);
        endcase
        random_offsets(offsets);
        offsets[random_between(0, 7)] = 0;
        offsets[random_between(0, 7)] = depth - 1;
        offsets[0] = offsets[7];
        begin_group($sformatf("random frame %0d configuration", number));
        configure(enable, length, offsets, 1'b1);
        end_group();

        valid_percent     = random_between(20, 95);
        duplicate_percent = random_between(5, 30);
        ready_mode        = READY_RANDOM;
        ready_percent     = random_between(20, 90);
        traffic           = TRAFFIC_RANDOM;
        wait_edges(random_between(0, 60));
        run_frame($sformatf("random frame %0d (N %0d, enables 0x%02h)", number, length, enable),
                  readout_timeout(length) + 8000, 1'b1);
      end
    endtask

    // ----------------------------------------------------------------
    // Run: offsets at and beyond the depth
    // ----------------------------------------------------------------

    function int unsigned offset_value(int unsigned value);
      return (value > 31) ? 31 : value;
    endfunction

    task check_equal_ports(int first_port, int second_port);
      int differ;
      differ = 0;
      for (int r = 0; r < CHANNELS; r++)
        for (int p = 0; p < CHANNELS; p++)
          for (int s = 0; s < SUB_LAGS; s++)
            if (received_counter(r, p, first_port, s) != received_counter(r, p, second_port, s))
              differ++;
      check(differ == 0, $sformatf("ports %0d and %0d share an offset but %0d counters differ",
                                   first_port, second_port, differ));
    endtask

    task test_offsets();
      int unsigned offsets [PORTS];
      frame_model  frame;

      power_up(1'b0);
      begin_group("time base alignment");
      align_time_base(random_time_base());
      end_group();

      ready_mode = READY_HIGH;
      traffic    = TRAFFIC_DENSE;

      begin_group("offsets D-1, D, D+1 and 31 read back clamped");
      offsets = '{depth - 1, offset_value(depth), offset_value(depth + 1), 31, 0, depth - 2, 0, 1};
      configure(8'hFF, 4 * depth + 11, offsets, 1'b1);
      end_group();
      begin_group("frame at clamped offsets");
      start_frame(frame, CTRL_START);
      compare_readout(frame, readout_timeout(frame.length));
      check_equal_ports(0, 3);
      check_equal_ports(4, 6);
      check_after_frame(frame);
      check_drops(frame);
      end_group();

      begin_group("offsets 31 to 28 and D-1 to D-3");
      offsets = '{31, 30, 29, 28, depth - 1, depth - 2, depth - 3, offset_value(depth)};
      configure(8'hFF, 97, offsets, 1'b1);
      end_group();
      run_frame("frame at the deepest lags", readout_timeout(97), 1'b1);
    endtask

    // ----------------------------------------------------------------
    // Run: frame edges
    // ----------------------------------------------------------------

    int readouts_before_pair = 0;

    task back_to_back();
      int unsigned offsets [PORTS];
      frame_model  first;
      frame_model  second;
      bit [31:0]   status;
      bit [31:0]   start_slot;
      longint      start_edge;

      begin_group("back-to-back frames with a held start");
      random_offsets(offsets);
      configure(8'hFF, 130, offsets, 1'b0);
      start_frame(first, CTRL_START);

      random_offsets(offsets);
      offsets[2] = 0;
      configure(8'hB7, 66, offsets, 1'b0);
      readouts_expected++;
      start_held_bench = 1'b1;
      reg_write(ADDR_CTRL, CTRL_START);
      read_status(status);
      check(status[3] == 1'b1 && status_phase(status) != PHASE_IDLE,
            $sformatf("STATUS 0x%08h after a start while busy", status));
      reg_write(ADDR_CTRL, CTRL_START);
      read_status(status);
      check(status[3] == 1'b1, $sformatf("START_HELD lost after a second start, STATUS 0x%08h", status));

      compare_readout(first, readout_timeout(first.length));
      for (int poll = 0; poll < 40; poll++) begin
        read_status(status);
        if (status[3] == 1'b0)
          break;
      end
      check(status[3] == 1'b0, "held start never acted");
      start_held_bench = 1'b0;
      reg_read(ADDR_FRAME_S0, start_slot);
      start_edge = last_beat_edge + slot_number(longint'(start_slot[23:0]) - 1 - sigma_at(last_beat_edge));
      check(start_edge >= last_beat_edge && start_edge <= edge_count,
            $sformatf("held start acted %0d edges after the last beat", start_edge - last_beat_edge));
      second = new(start_slot[23:0], registers, start_edge);
      compare_readout(second, readout_timeout(second.length));
      check_after_frame(second);
      check(frames_completed == 2 + readouts_before_pair, "merged start gave a third frame");
      check_drops(second);
      end_group();
    endtask

    task test_edges();
      int unsigned offsets [PORTS];
      int unsigned lengths [7] = '{1, 2, 63, 64, 65, 130, 191};
      frame_model  frame;

      power_up(1'b0);
      begin_group("time base alignment");
      align_time_base(random_time_base());
      end_group();

      ready_mode = READY_HIGH;
      traffic    = TRAFFIC_DENSE;
      foreach (lengths[i]) begin
        random_offsets(offsets);
        offsets[random_between(0, 7)] = 0;
        configure((i % 2 == 0) ? 8'hFF : 8'($urandom) | 8'h01, lengths[i], offsets, 1'b0);
        run_frame($sformatf("dense frame of %0d slots", lengths[i]), readout_timeout(lengths[i]), 1'b1);
      end

      readouts_before_pair = frames_completed;
      back_to_back();

      begin_group("lag 1 and lag 3 across slot boundaries");
      traffic = TRAFFIC_BOUNDARY;
      offsets = '{0, 1, 0, 2, depth - 1, 3, 4, 5};
      configure(8'hFF, 200, offsets, 1'b0);
      wait_edges(8);
      start_frame(frame, CTRL_START);
      compare_readout(frame, readout_timeout(frame.length));
      check(received_counter(1, 0, 0, 1) == frame.length - 1,
            $sformatf("C(1,0,lag 1) is %0d, expected %0d", received_counter(1, 0, 0, 1), frame.length - 1));
      check(received_counter(2, 0, 0, 3) == frame.length - 1,
            $sformatf("C(2,0,lag 3) is %0d, expected %0d", received_counter(2, 0, 0, 3), frame.length - 1));
      check_after_frame(frame);
      end_group();
    endtask

    // ----------------------------------------------------------------
    // Run: configuration timing
    // ----------------------------------------------------------------

    task test_config();
      int unsigned offsets [PORTS];
      frame_model  frame;
      bit [31:0]   status;
      int          lane;

      power_up(1'b1);

      begin_group("register write rules");
      reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
      read_status(status);
      check(status == 0, $sformatf("CTRL write without START or CAPTURE changed STATUS to 0x%08h", status));
      reg_write(ADDR_ENABLE, 32'hFFFF_FF5A);
      expect_read(ADDR_ENABLE, 32'h5A);
      reg_write(ADDR_FRAME_LEN, 0);
      expect_read(ADDR_FRAME_LEN, 1);
      reg_write(ADDR_FRAME_LEN, 32'hFF12_3456);
      expect_read(ADDR_FRAME_LEN, 32'h12_3456);
      for (int address = ADDR_STATUS; address < 64; address++) begin
        if (address == ADDR_ENABLE || address == ADDR_FRAME_LEN || address == ADDR_SLOT_ADJUST ||
            (address >= ADDR_OFFSET && address < ADDR_OFFSET + PORTS))
          continue;
        if (address > ADDR_DROP + CHANNELS && random_between(0, 3) != 0)
          continue;
        reg_write(6'(address), $urandom);
      end
      read_status(status);
      check(status == 0, $sformatf("STATUS 0x%08h after writes to read-only registers", status));
      expect_read(ADDR_DEPTH, depth);
      expect_read(ADDR_FRAME_S0, 0);
      expect_read(ADDR_FRAME_SLOTS, 0);
      expect_read(ADDR_TAG_DELTA, 0);
      expect_read(ADDR_DROP + 6'(random_between(0, 7)), 0);
      end_group();

      begin_group("time base alignment");
      align_time_base(random_time_base());
      end_group();

      ready_mode = READY_HIGH;
      traffic    = TRAFFIC_DENSE;

      begin_group("frame length 0 stores 1");
      offsets = '{0, 1, 2, 3, 4, 5, 6, 7};
      configure(8'hFF, 0, offsets, 1'b0);
      end_group();
      run_frame("one-slot frame", readout_timeout(1), 1'b1);

      // Offset 0 moved to 2 and channel 5 enabled just before the start
      begin_group("write immediately followed by start");
      offsets = '{0, 1, 0, 3, depth - 1, 5, 6, 7};
      configure(8'hDF, 300, offsets, 1'b0);
      wait_edges(50);
      reg_write(ADDR_OFFSET, 2);
      reg_write(ADDR_ENABLE, 8'hFF);
      reg_write(ADDR_OFFSET + 6'd4, 0);
      start_frame(frame, CTRL_START);
      compare_readout(frame, readout_timeout(frame.length));
      check_after_frame(frame);
      check_drops(frame);
      end_group();

      begin_group("write during a frame acts on the next");
      offsets = '{1, 0, 2, 3, 9, depth - 1, 0, 4};
      configure(8'hF3, 700, offsets, 1'b0);
      start_frame(frame, CTRL_START);
      reg_write(ADDR_ENABLE, 8'h3C);
      reg_write(ADDR_FRAME_LEN, 5);
      reg_write(ADDR_OFFSET, 0);
      reg_write(ADDR_OFFSET + 6'd5, 1);
      read_status(status);
      check(status_phase(status) == PHASE_COUNT, $sformatf("writes not made in COUNT, STATUS 0x%08h", status));
      compare_readout(frame, readout_timeout(frame.length));
      check_after_frame(frame);
      check_drops(frame);
      end_group();
      run_frame("next frame uses the written values", readout_timeout(5), 1'b1);

      begin_group("start and capture in one write");
      configure(8'h7F, 240, offsets, 1'b0);
      quiesce();
      start_frame(frame, CTRL_START | CTRL_CAPTURE);
      read_status(status);
      check(status[4] == 1'b1 && status_phase(status) != PHASE_IDLE,
            $sformatf("STATUS 0x%08h after START and CAPTURE", status));
      lane              = random_between(0, 7);
      script_late[lane] = random_between(0, 3);
      script_bin[lane]  = random_between(0, 3);
      run_script(8'(1 << lane));
      traffic = TRAFFIC_DENSE;
      expect_read(ADDR_TAG_DELTA, {1'b1, 7'b0, 24'(-script_late[lane])});
      read_status(status);
      check(status[4] == 1'b0, $sformatf("CAPTURE_ARMED still set, STATUS 0x%08h", status));
      compare_readout(frame, readout_timeout(frame.length));
      check_after_frame(frame);
      check_drops(frame);
      end_group();
    endtask

    // ----------------------------------------------------------------
    // Run: time base and frame start reporting
    // ----------------------------------------------------------------

    task test_timebase();
      int unsigned offsets [PORTS];
      frame_model  frame;
      int unsigned adjust;
      longint      base;

      power_up(1'b0);
      begin_group("time base alignment");
      align_time_base(random_time_base());
      end_group();

      begin_group("capture on several lanes");
      for (int trial = 0; trial < 4; trial++)
        capture_check(8'($urandom) | 8'(1 << random_between(0, 7)));
      reg_write(ADDR_ENABLE, 8'hF0);
      capture_check(8'h83);
      capture_check(8'hFF);
      end_group();

      begin_group("SLOT_ADJUST in IDLE");
      adjust = $urandom & 32'hFF_FFFF;
      reg_write(ADDR_SLOT_ADJUST, {8'hC3, 24'(adjust)});
      sigma_base = sigma_base + longint'(adjust);
      capture_check(8'h10);
      end_group();

      // Align so that the slot number wraps inside the next frame
      begin_group("alignment with the slot wrap ahead");
      offsets = '{0, 1, 2, depth - 1, 4, 0, 6, 3};
      configure(8'hFF, 1200, offsets, 1'b0);
      base = slot_number(-edge_count - 1000);
      align_time_base(base);
      end_group();

      begin_group("SLOT_ADJUST during a frame");
      ready_mode        = READY_HIGH;
      traffic           = TRAFFIC_RANDOM;
      valid_percent     = 60;
      duplicate_percent = 10;
      start_frame(frame, CTRL_START);
      check(frame.slot_in_frame(24'hFFFFFF) && frame.slot_in_frame(0),
            $sformatf("frame from 0x%06h does not cross the slot wrap", frame.s0));
      reg_write(ADDR_SLOT_ADJUST, 24'h00_1234);
      compare_readout(frame, readout_timeout(frame.length));
      check_after_frame(frame);
      check_drops(frame);
      quiesce();
      capture_check(8'h06);
      end_group();

      // Between frames every tag on an enabled channel is dropped
      begin_group("drop counters hold at 0xFFFF");
      traffic = TRAFFIC_DENSE;
      wait_edges(65600);
      quiesce();
      count_expected_drops(frame);
      for (int c = 0; c < CHANNELS; c++) begin
        check(expected_drop[c] == DROP_MAX, "testbench did not reach the drop limit");
        expect_read(ADDR_DROP + 6'(c), expected_drop[c]);
      end
      reg_write(ADDR_FRAME_LEN, 8);
      end_group();
      traffic = TRAFFIC_RANDOM;
      run_frame("drop counters cleared by the next start", readout_timeout(8), 1'b1);
    endtask

    // ----------------------------------------------------------------
    // Run: readout backpressure
    // ----------------------------------------------------------------

    task test_backpressure();
      int unsigned offsets [PORTS];
      frame_model  frame;

      power_up(1'b0);
      begin_group("time base alignment");
      align_time_base(random_time_base());
      end_group();
      traffic       = TRAFFIC_RANDOM;
      valid_percent = 70;

      begin_group("dma_ready low before the readout, then random");
      random_offsets(offsets);
      configure(8'hFF, 80, offsets, 1'b0);
      ready_mode = READY_LOW;
      start_frame(frame, CTRL_START);
      while (!readout_open)
        @(posedge drive.clk);
      wait_edges(1500);
      check(beats.size() == 0, $sformatf("%0d beats taken with dma_ready low", beats.size()));
      ready_mode    = READY_RANDOM;
      ready_percent = 50;
      compare_readout(frame, 20000);
      check_after_frame(frame);
      check_drops(frame);
      end_group();

      begin_group("dma_ready in long bursts");
      random_offsets(offsets);
      configure(8'h5F, 40, offsets, 1'b0);
      ready_mode = READY_BURSTY;
      start_frame(frame, CTRL_START);
      wait_edges(2500);
      ready_mode    = READY_RANDOM;
      ready_percent = 80;
      compare_readout(frame, 20000);
      check_after_frame(frame);
      end_group();

      begin_group("dma_ready dropped mid-stream, then toggling");
      random_offsets(offsets);
      configure(8'hFF, 20, offsets, 1'b0);
      ready_mode = READY_HIGH;
      start_frame(frame, CTRL_START);
      while (beats.size() < 300)
        @(posedge drive.clk);
      ready_mode = READY_LOW;
      wait_edges(1200);
      ready_mode = READY_TOGGLE;
      compare_readout(frame, 20000);
      ready_mode = READY_HIGH;
      check_after_frame(frame);
      check_drops(frame);
      end_group();
    endtask

    // ----------------------------------------------------------------
    // Run: resets in traffic, readout and frames
    // ----------------------------------------------------------------

    // CLEAR runs from edge COMPUTE_RUN_EDGE to edge CLEAR_LAST_EDGE after rst_n
    // rises. STATUS is read once inside it where the time left allows, and
    // once after it, when the sequencer must be idle.
    task check_clear_ended();
      bit [31:0] status;
      int        read_edges;

      read_edges = int'($ceil(4.0 * cfg_period / clk_period)) + 2;
      if (drive.rst_n && rst_high_edges + read_edges < CLEAR_LAST_EDGE)
        read_status(status);
      while (!drive.rst_n || rst_high_edges < CLEAR_LAST_EDGE)
        @(posedge drive.clk);
      read_status(status);
      check(status_phase(status) == PHASE_IDLE,
            $sformatf("STATUS 0x%08h after clk edge %0d after rst_n rose", status, CLEAR_LAST_EDGE));
    endtask

    task expect_cleared_status();
      bit [31:0] status;
      check_clear_ended();
      wait_idle(status);
      check(status == 0, $sformatf("STATUS 0x%08h after rst_n", status));
      expect_read(ADDR_FRAME_S0, 0);
      expect_read(ADDR_FRAME_SLOTS, 0);
      expect_read(ADDR_TAG_DELTA, 0);
    endtask

    // Tags after a compute-domain reset are dropped on every channel
    task drops_after_reset();
      frame_model tracker;
      prune_log(edge_count);
      tracker = new(0, registers, edge_count);
      tracker.after_compute_reset();
      traffic       = TRAFFIC_RANDOM;
      valid_percent = 50;
      wait_edges(150);
      quiesce();
      count_expected_drops(tracker);
      for (int c = 0; c < CHANNELS; c++)
        expect_read(ADDR_DROP + 6'(c), expected_drop[c]);
    endtask

    task test_resets();
      int unsigned offsets [PORTS];
      int unsigned kept_offsets [PORTS];
      frame_model  frame;
      bit [31:0]   value;
      bit [31:0]   status;
      bit [31:0]   delta;
      bit          done;
      int          threshold;

      power_up(1'b0);
      begin_group("time base alignment");
      align_time_base(random_time_base());
      end_group();
      ready_mode = READY_HIGH;

      // rst_n alone during COUNT with tags on every lane
      begin_group("rst_n alone in mid-traffic");
      kept_offsets = '{0, 3, depth - 1, 1, 0, 7, 2, 11};
      configure(8'hB5, 600, kept_offsets, 1'b0);
      traffic = TRAFFIC_DENSE;
      start_frame(frame, CTRL_START);
      wait_edges(300);
      fork
        pulse_reset(1'b1, 1'b0, reset_min_ns + real'(random_between(0, 15000)) / 1000.0);
        begin
          @(posedge drive.rst_n);
          traffic = TRAFFIC_QUIET;
        end
      join
      expect_read(ADDR_ENABLE, 32'hB5);
      expect_config_registers();
      expect_cleared_status();
      for (int c = 0; c < CHANNELS; c++)
        expect_read(ADDR_DROP + 6'(c), 0);
      drops_after_reset();
      end_group();

      begin_group("frame after rst_n uses the kept registers");
      align_time_base(random_time_base());
      traffic = TRAFFIC_DENSE;
      start_frame(frame, CTRL_START);
      check(frame.length == 600 && frame.enable == 8'hB5, "registers lost across rst_n");
      compare_readout(frame, readout_timeout(frame.length));
      check_after_frame(frame);
      check_drops(frame);
      end_group();

      // rst_n while beats stream out with dma_ready high
      // A read issued inside the reset must wait for it and return the cleared value
      begin_group("rst_n alone in mid-readout");
      configure(8'hFF, 40, kept_offsets, 1'b0);
      start_frame(frame, CTRL_START);
      threshold = 300 + random_between(0, 400);
      while (beats.size() < threshold)
        @(posedge drive.clk);
      fork
        pulse_reset(1'b1, 1'b0, reset_min_ns + 20.0);
        begin
          #(2.0 * cfg_period);
          reg_access(1'b0, ADDR_FRAME_S0, 0, value, done);
          check(done && value == 0, $sformatf("FRAME_S0 read during rst_n gives 0x%08h", value));
        end
      join
      traffic = TRAFFIC_QUIET;
      wait_edges(300);
      check(readouts_done == 0 && beats.size() == 0, "beats or dma_last seen after rst_n acted");
      expect_cleared_status();
      end_group();

      // cfg_rst_n alone during COUNT, with a held start waiting
      begin_group("cfg_rst_n alone in mid-frame");
      align_time_base(random_time_base());
      offsets = '{5, 0, 1, depth - 1, 2, 0, 9, 3};
      configure(8'h7E, 700, offsets, 1'b0);
      traffic = TRAFFIC_DENSE;
      start_frame(frame, CTRL_START);
      readouts_expected++;
      start_held_bench = 1'b1;
      reg_write(ADDR_CTRL, CTRL_START);
      read_status(status);
      check(status[3] == 1'b1 && status_phase(status) == PHASE_COUNT,
            $sformatf("STATUS 0x%08h with a start held in COUNT", status));
      reg_read(ADDR_TAG_DELTA, delta);
      pulse_reset(1'b0, 1'b1, reset_min_ns);
      expect_read(ADDR_ENABLE, ENABLE_RESET);
      expect_config_registers();
      read_status(status);
      check(status[3] == 1'b0 && status_phase(status) != PHASE_IDLE,
            $sformatf("STATUS 0x%08h after cfg_rst_n in a frame", status));
      expect_read(ADDR_FRAME_S0, frame.s0);
      compare_readout(frame, readout_timeout(frame.length));
      check_after_frame(frame);
      expect_read(ADDR_TAG_DELTA, delta);
      check_drops(frame);
      quiesce();
      capture_check(8'h24);
      end_group();

      begin_group("frame after cfg_rst_n uses the defaults");
      traffic = TRAFFIC_DENSE;
      start_frame(frame, CTRL_START);
      check(frame.length == 1024 && frame.enable == 8'hFF, "defaults not in force");
      compare_readout(frame, readout_timeout(frame.length));
      check_after_frame(frame);
      check_drops(frame);
      end_group();

      begin_group("cfg_rst_n disarms the capture");
      quiesce();
      reg_write(ADDR_CTRL, CTRL_CAPTURE);
      pulse_reset(1'b0, 1'b1, reset_min_ns);
      script_late[1] = 0;
      run_script(8'h02);
      wait_edges(8);
      read_status(status);
      check(status[4] == 1'b0, $sformatf("capture still armed after cfg_rst_n, STATUS 0x%08h", status));
      reg_read(ADDR_TAG_DELTA, value);
      check(value[31] == 1'b0, $sformatf("tag captured after cfg_rst_n, TAG_DELTA 0x%08h", value));
      end_group();

      begin_group("both resets in mid-frame");
      offsets = '{3, 3, 3, 3, 3, 3, 3, 3};
      configure(8'h0F, 500, offsets, 1'b0);
      traffic = TRAFFIC_DENSE;
      start_frame(frame, CTRL_START);
      wait_edges(200);
      pulse_reset(1'b1, 1'b1, reset_min_ns);
      traffic = TRAFFIC_QUIET;
      reg_access(1'b0, ADDR_FRAME_LEN, 0, value, done);
      check(done && value == FRAME_LEN_RESET, $sformatf("first read after both resets gives 0x%08h", value));
      expect_config_registers();
      expect_cleared_status();
      end_group();

      begin_group("alignment after both resets");
      align_time_base(random_time_base());
      reg_write(ADDR_FRAME_LEN, 77);
      end_group();
      traffic = TRAFFIC_DENSE;
      run_frame("frame after both resets", readout_timeout(77), 1'b1);
    endtask

    // ----------------------------------------------------------------
    // Run: minimum-length resets in each cycle of a register transfer
    // ----------------------------------------------------------------

    typedef enum int {
      SWEEP_ENABLE,
      SWEEP_DELTA,
      SWEEP_CAPTURE,
      SWEEP_START
    } sweep_access_t;

    function string sweep_access_name(sweep_access_t access);
      case (access)
        SWEEP_ENABLE:  return "write to ENABLE";
        SWEEP_DELTA:   return "read of TAG_DELTA";
        SWEEP_CAPTURE: return "CAPTURE";
        default:       return "START";
      endcase
    endfunction

    task sweep_once(int kind, int cycle, sweep_access_t access);
      bit        compute_side;
      bit        register_side;
      bit        performed_after;
      bit        armed;
      bit        ok;
      bit [31:0] old_enable;
      bit [31:0] new_enable;
      bit [31:0] old_delta;
      bit [31:0] value;
      bit [31:0] status;
      bit        done;
      real       offset_ns;
      int        frames_before;
      string     reset_name;
      string     what;

      compute_side  = kind != 1;
      register_side = kind != 0;
      if (!compute_side)
        reset_name = "cfg_rst_n";
      else if (register_side)
        reset_name = "both resets";
      else
        reset_name = "rst_n";
      what = $sformatf("%s interrupted by %s in cycle %0d", sweep_access_name(access), reset_name, cycle);

      old_enable = 32'(8'($urandom) & 8'h7F);
      new_enable = 32'(8'($urandom) | 8'h80);
      reg_write(ADDR_ENABLE, old_enable);
      reg_write(ADDR_CTRL, CTRL_CAPTURE);
      script_late[6] = random_between(0, 3);
      run_script(8'h40);
      wait_edges(4);
      reg_read(ADDR_TAG_DELTA, old_delta);
      check(old_delta[31] == 1'b1, "capture before the reset did not complete");
      frames_before = frames_completed;
      if (access == SWEEP_START)
        readouts_expected++;

      offset_ns = real'(random_between(300, 9700)) / 1000.0;
      fork
        begin
          case (access)
            SWEEP_ENABLE:  reg_access(1'b1, ADDR_ENABLE, new_enable, value, done);
            SWEEP_DELTA:   reg_access(1'b0, ADDR_TAG_DELTA, 0, value, done);
            SWEEP_CAPTURE: reg_access(1'b1, ADDR_CTRL, CTRL_CAPTURE, value, done);
            default:       reg_access(1'b1, ADDR_CTRL, CTRL_START, value, done);
          endcase
        end
        begin
          @(posedge drive.reg_req);
          repeat (cycle) @(posedge drive.cfg_clk);
          #(offset_ns);
          pulse_reset(compute_side, register_side, reset_min_ns);
        end
      join

      // rst_n alone performs the access again unless it was acknowledged
      // before the compute domain entered reset
      performed_after = kind == 0 && !(done && ack_rise_time < compute_reset_time);
      armed           = access == SWEEP_CAPTURE && performed_after;

      // Outcome of the interrupted access
      if (kind == 0) begin
        check(done, $sformatf("%s was not acknowledged", what));
        if (done && access == SWEEP_ENABLE)
          registers.write(ADDR_ENABLE, new_enable);
      end
      if (done && access == SWEEP_DELTA)
        check(value == (performed_after ? 32'h0 : old_delta),
              $sformatf("%s gives 0x%08h, expected 0x%08h", what, value, performed_after ? 32'h0 : old_delta));

      // First access after the reset ends, then the state it left
      expect_read(ADDR_ENABLE, register_side ? ENABLE_RESET :
                               ((access == SWEEP_ENABLE && done) ? new_enable : old_enable));
      if (access == SWEEP_START && performed_after) begin
        readouts_expected++;
        wait_readout(readout_timeout(registers.frame_len), ok);
        check(ok, $sformatf("%s gave no frame after the reset", what));
        beats.delete();
        readout_first_edges.delete();
        readouts_checked = readouts_done;
      end else if (compute_side) begin
        check_clear_ended();
      end
      wait_idle(status);
      if (compute_side)
        check(status == {16'(frames_completed), 11'h0, armed, 4'h0},
              $sformatf("STATUS 0x%08h after %s", status, what));
      else
        check(status[31:16] == 16'(frames_before) && status[3:0] == 0,
              $sformatf("STATUS 0x%08h after %s", status, what));
      expect_read(ADDR_TAG_DELTA, compute_side ? 32'h0 : old_delta);

      if (access == SWEEP_CAPTURE) begin
        script_late[2] = random_between(0, 3);
        run_script(8'h04);
        wait_edges(8);
        reg_read(ADDR_TAG_DELTA, value);
        check(value[31] == armed, $sformatf("TAG_DELTA 0x%08h after a tag following %s", value, what));
      end
      expect_read(ADDR_FRAME_LEN, registers.read_value(ADDR_FRAME_LEN));
      check(readouts_expected == 0 && !readout_open, "a frame started that was not asked for");
    endtask

    // The start is the last access before the reset, at either toggle parity,
    // so a handshake end left unreset would perform it again.
    task replay_after_start(bit compute_side, bit flip_parity);
      bit [31:0] value;
      bit [31:0] status;
      bit        ok;
      int        frames_before;

      if (flip_parity)
        reg_read(ADDR_DEPTH, value);
      readouts_expected++;
      reg_write(ADDR_CTRL, CTRL_START);
      wait_readout(readout_timeout(16), ok);
      check(ok, "frame before the reset did not complete");
      beats.delete();
      readout_first_edges.delete();
      readouts_checked = readouts_done;
      wait_edges(50);

      frames_before = frames_completed;
      pulse_reset(compute_side, !compute_side, reset_min_ns);
      wait_edges(1400);
      read_status(status);
      check(status_phase(status) == PHASE_IDLE &&
            status[31:16] == (compute_side ? 16'h0 : 16'(frames_before)),
            $sformatf("STATUS 0x%08h after %s following a start", status, compute_side ? "rst_n" : "cfg_rst_n"));
      check(readouts_expected == 0 && !readout_open, "a frame started after the reset that was not asked for");
    endtask

    task test_reset_sweep();
      int unsigned offsets [PORTS];
      string       kinds [3] = '{"rst_n", "cfg_rst_n", "both resets"};
      int          cycles;

      power_up(1'b0);
      begin_group("time base alignment");
      align_time_base(random_time_base());
      end_group();

      // One frame first, so that every command handshake has toggled
      random_offsets(offsets);
      configure(8'hFF, 16, offsets, 1'b0);
      ready_mode = READY_HIGH;
      traffic    = TRAFFIC_RANDOM;
      run_frame("frame before the reset sweep", readout_timeout(16), 1'b0);
      traffic = TRAFFIC_QUIET;

      begin_group("no replay of a start after either reset");
      for (int kind = 0; kind < 2; kind++)
        for (int parity = 0; parity < 2; parity++) begin
          reg_write(ADDR_FRAME_LEN, 16);
          replay_after_start(kind == 0, parity == 1);
        end
      end_group();
      reg_write(ADDR_FRAME_LEN, 321);

      // Request, acknowledge, request low and acknowledge low, plus a margin
      cycles = int'($ceil(ack_cycles_max)) + 5;
      if (cycles > 14)
        cycles = 14;
      for (int kind = 0; kind < 3; kind++) begin
        begin_group($sformatf("%s at 40 ns in each of %0d transfer cycles", kinds[kind], cycles));
        for (int cycle = 0; cycle < cycles; cycle++) begin
          for (int access = SWEEP_ENABLE; access <= SWEEP_START; access++) begin
            // cfg_rst_n alone leaves a command's outcome free
            if (kind == 1 && access >= SWEEP_CAPTURE)
              continue;
            sweep_once(kind, cycle, sweep_access_t'(access));
            reg_write(ADDR_FRAME_LEN, 321);
          end
        end
        end_group();
      end

      begin_group("alignment after the sweep");
      align_time_base(random_time_base());
      random_offsets(offsets);
      configure(8'hFF, 24, offsets, 1'b0);
      end_group();
      traffic = TRAFFIC_DENSE;
      run_frame("frame after the reset sweep", readout_timeout(24), 1'b1);
    endtask

    // ----------------------------------------------------------------
    // Run: first edges after each release
    // ----------------------------------------------------------------

    function int signed_slot(longint value);
      int unsigned wrapped;
      wrapped = slot_number(value);
      if (wrapped >= (1 << (SLOT_BITS - 1)))
        return int'(wrapped) - (1 << SLOT_BITS);
      return int'(wrapped);
    endfunction

    task after_clk_edge();
      @(posedge drive.clk);
      #0.1;
    endtask

    task after_cfg_edge();
      @(posedge drive.cfg_clk);
      #0.1;
    endtask

    // The request goes up at the cfg_clk falling edge after the point at
    // which the given number of edges is left before the open edge.
    task request_before_open(int edges_left, int open_edge, bit [5:0] address, bit [31:0] expected);
      int  checks_before;
      int  open_number;
      real release_time;
      real open_time;

      do
        after_cfg_edge();
      while (edges_to_open() > edges_left);
      release_time = (rst_rise_time > cfg_rst_rise_time) ? rst_rise_time : cfg_rst_rise_time;
      check(edges_to_open() == edges_left,
            $sformatf("request point passed, %0d cfg_clk edges to the open edge", edges_to_open()));
      check(compute_port_exact && config_release_exact, "release inside the window of a cfg_clk edge");

      checks_before = first_access_checks;
      expect_read(address, expected);
      check(first_access_checks == checks_before + 1,
            $sformatf("read of %s raised %0d edges before the open edge was not timed", register_name(address), edges_left));

      open_time   = (register_open_time > compute_open_time) ? register_open_time : compute_open_time;
      open_number = int'($ceil((open_time - release_time) / cfg_period));
      check(open_number == open_edge,
            $sformatf("port opened at cfg_clk edge %0d after the release, expected %0d", open_number, open_edge));
      $display("release at %0.3f ns: open at cfg_clk edge %0d, request %0d edges ahead, ack %0d edges after the open edge",
               release_time, open_number, edges_left, int'($floor((ack_rise_time - open_time) / cfg_period + 0.01)));
    endtask

    // Release shortly before a cfg_clk edge, which then counts as edge 1
    task pulse_reset_before_cfg_edge(bit register_side);
      real ahead;

      reset_change_point(0.0);
      drive.rst_n = 1'b0;
      if (register_side)
        drive.cfg_rst_n = 1'b0;
      #(reset_min_ns);

      forever begin
        @(negedge drive.clk);
        #0.05;
        ahead = last_cfg_edge_time + cfg_period - $realtime;
        if (ahead > 0.3 && ahead < 1.5)
          break;
      end
      drive.rst_n = 1'b1;
      if (register_side)
        drive.cfg_rst_n = 1'b1;
    endtask

    // A tag one edge early is ignored and one at the first edge is counted
    task check_first_tags(bit register_side);
      int        early_lane;
      int        first_lane;
      int        judged;
      longint    edge_number;
      bit [31:0] status;

      early_lane = random_between(0, 7);
      first_lane = (early_lane + random_between(1, 7)) % 8;
      script_late[early_lane] = random_between(0, 3);
      script_late[first_lane] = random_between(0, 3);
      script_bin[early_lane]  = random_between(0, 3);
      script_bin[first_lane]  = random_between(0, 3);
      quiesce();

      pulse_reset(1'b1, register_side, reset_min_ns);
      do
        after_clk_edge();
      while (rst_high_edges < COMPUTE_RUN_EDGE - 2);
      check(compute_release_exact, "rst_n release inside the window of a clock edge");

      run_script(8'(1 << early_lane));
      edge_number = script_edge - compute_first_edge + 1;
      check(edge_number == COMPUTE_RUN_EDGE - 1, $sformatf("early tag placed at edge %0d", edge_number));
      run_script(8'(1 << first_lane));
      edge_number = script_edge - compute_first_edge + 1;
      check(edge_number == COMPUTE_RUN_EDGE, $sformatf("first tag placed at edge %0d", edge_number));
      wait_edges(8);

      // The first read after the release is performed inside CLEAR
      judged = clear_reads_inside;
      read_status(status);
      check(clear_reads_inside == judged + 1, "STATUS read after the release was not judged against CLEAR");
      expect_read(ADDR_DROP + 6'(early_lane), 0);
      expect_read(ADDR_DROP + 6'(first_lane), 1);
    endtask

    // A start performed during CLEAR acts at the first edge after it. A
    // captured tag ties the slot counter to the bench's edge count.
    task check_first_start(bit register_side);
      int unsigned length;
      int unsigned captured_slot;
      bit [31:0]   s0;
      bit [31:0]   delta;
      bit          ok;
      int          lane;
      int          checks_before;
      longint      tag_number;
      longint      start_number;
      longint      latency;

      length = register_side ? FRAME_LEN_RESET : 16;
      if (!register_side)
        reg_write(ADDR_FRAME_LEN, length);
      quiesce();

      checks_before = first_access_checks;
      fork
        pulse_reset(1'b1, register_side, reset_min_ns);
        begin
          if (register_side) begin
            @(posedge drive.cfg_rst_n);
          end else begin
            @(negedge drive.rst_n);
            #(3.0 * cfg_period);
          end
          reg_write(ADDR_CTRL, CTRL_START | CTRL_CAPTURE);
        end
      join
      check(first_access_checks == checks_before + 1, "start written before the port opened was not timed");
      check(compute_release_exact, "rst_n release inside the window of a clk edge");
      readouts_expected++;

      lane              = random_between(0, 7);
      script_late[lane] = random_between(0, 3);
      script_bin[lane]  = random_between(0, 3);
      do
        after_clk_edge();
      while (rst_high_edges < FIRST_START_EDGE + 20);
      run_script(8'(1 << lane));
      tag_number    = script_edge - compute_first_edge + 1;
      captured_slot = tag_log[$].tag.slot;

      wait_readout(readout_timeout(length), ok);
      check(ok && readout_first_edges.size() > 0, "no readout of the frame started after the release");
      reg_read(ADDR_FRAME_S0, s0);
      reg_read(ADDR_TAG_DELTA, delta);
      check(delta[31] == 1'b1, $sformatf("TAG_DELTA 0x%08h, the capture did not take the tag", delta));

      start_number = tag_number + signed_slot(longint'(s0[23:0]) - 1 - longint'(captured_slot) + longint'(delta[23:0]));
      check(start_number == FIRST_START_EDGE,
            $sformatf("start waiting through the reset acted at edge %0d after rst_n rose, expected %0d",
                      start_number, FIRST_START_EDGE));
      if (readout_first_edges.size() > 0) begin
        latency = readout_first_edges[0] - 1 - (compute_first_edge + start_number - 1);
        check(latency >= longint'(length) + 4,
              $sformatf("first beat %0d edges after the start, N = %0d", latency, length));
        $display("start at edge %0d after the release, first beat %0d edges after it, N %0d",
                 start_number, latency, length);
      end

      beats.delete();
      readout_first_edges.delete();
      readouts_checked = readouts_done;
    endtask

    task test_release();
      power_up(1'b0);
      ready_mode = READY_HIGH;
      traffic    = TRAFFIC_QUIET;

      begin_group("first access after cfg_rst_n");
      for (int edges_left = 1; edges_left <= 2; edges_left++) begin
        reg_write(ADDR_ENABLE, 32'h5A);
        pulse_reset(1'b0, 1'b1, reset_min_ns);
        request_before_open(edges_left, PORT_OPEN_EDGE, ADDR_ENABLE, ENABLE_RESET);
      end
      end_group();

      begin_group("first access after rst_n");
      for (int edges_left = 1; edges_left <= 2; edges_left++) begin
        reg_write(ADDR_ENABLE, 32'h3C);
        pulse_reset(1'b1, 1'b0, reset_min_ns);
        request_before_open(edges_left, COMPUTE_OPEN_EDGE, ADDR_ENABLE, 32'h3C);
        reg_write(ADDR_ENABLE, 32'h3D);
        pulse_reset_before_cfg_edge(1'b0);
        request_before_open(edges_left, COMPUTE_OPEN_EDGE, ADDR_ENABLE, 32'h3D);
      end
      end_group();

      begin_group("first access after both resets");
      for (int edges_left = 1; edges_left <= 2; edges_left++) begin
        reg_write(ADDR_ENABLE, 32'hC3);
        pulse_reset(1'b1, 1'b1, reset_min_ns);
        request_before_open(edges_left, COMPUTE_OPEN_EDGE, ADDR_ENABLE, ENABLE_RESET);
        reg_write(ADDR_ENABLE, 32'hC4);
        pulse_reset_before_cfg_edge(1'b1);
        request_before_open(edges_left, COMPUTE_OPEN_EDGE, ADDR_ENABLE, ENABLE_RESET);
      end
      end_group();

      begin_group("first tags after rst_n");
      check_first_tags(1'b0);
      end_group();

      begin_group("first tags after both resets");
      check_first_tags(1'b1);
      end_group();

      begin_group("first start after rst_n");
      check_first_start(1'b0);
      end_group();

      begin_group("first start after both resets");
      check_first_start(1'b1);
      end_group();
    endtask

    // ----------------------------------------------------------------
    // Run: rst_n at every offset within an access
    // ----------------------------------------------------------------

    localparam int OFFSET_STEPS = 61;

    int interrupted_accesses      = 0;
    int acknowledged_before_reset = 0;

    // The request goes up half a cfg_clk cycle before the edge that takes it
    // with the port open, and rst_n falls offset_ns after that edge. The
    // access is acknowledged before the compute domain enters reset exactly
    // when its acknowledge edge comes before cfg_clk edge PORT_CLOSE_EDGE
    // after the fall.
    task interrupt_access(bit write, bit [5:0] address, bit [31:0] data, real offset_ns, real length_ns,
                          output bit [31:0] value, output bit acked_before);
      real   take_time;
      real   ack_edge_time;
      real   fall_time;
      bit    expected_before;
      bit    done;
      int    acks_before;
      string what;

      what = $sformatf("%s %s with rst_n falling %0.1f ns from the edge that takes it",
                       write ? "write to" : "read of", register_name(address), offset_ns);
      @(posedge drive.cfg_clk);
      acks_before = ack_count;
      fork
        begin
          repeat (2) @(negedge drive.cfg_clk);
          reg_access(write, address, data, value, done);
        end
        begin
          @(negedge drive.cfg_clk);
          take_time = $realtime + 2.5 * cfg_period;
          #(2.5 * cfg_period + offset_ns);
          fall_time   = $realtime;
          drive.rst_n = 1'b0;
          #(length_ns);
          drive.rst_n = 1'b1;
        end
      join
      interrupted_accesses++;
      check(request_rise_time > take_time - cfg_period / 2.0 - 0.001 && request_rise_time < take_time,
            $sformatf("testbench: request of the %s raised at %0.3f ns", what, request_rise_time));

      ack_edge_time   = take_time + real'(ACK_AFTER_TAKEN) * cfg_period;
      expected_before = fall_time > ack_edge_time ||
                        $ceil((ack_edge_time - fall_time) / cfg_period) < real'(PORT_CLOSE_EDGE);
      acked_before    = done && ack_rise_time < compute_reset_time;
      if (acked_before)
        acknowledged_before_reset++;
      check(done, $sformatf("%s was not acknowledged", what));
      if (expected_before)
        check(acked_before, $sformatf("%s was acknowledged after the compute domain entered reset", what));
      else
        check(!acked_before, $sformatf("%s was acknowledged before the compute domain entered reset", what));

      // A repeated acknowledge would come within ACK_AFTER_TAKEN edges of the open edge
      while (!access_open())
        @(posedge drive.cfg_clk);
      repeat (ACK_AFTER_TAKEN + 1)
        @(posedge drive.cfg_clk);
      check(ack_count == acks_before + 1,
            $sformatf("%s was acknowledged %0d times", what, ack_count - acks_before));
    endtask

    // Slot counter less the clk edge number from the last release, from one captured tag
    task measure_restart(output int unsigned restart, output bit captured);
      bit [31:0]   delta;
      int          lane;
      int unsigned slot;
      longint      tag_number;

      reg_write(ADDR_CTRL, CTRL_CAPTURE);
      lane              = random_between(0, 7);
      script_late[lane] = random_between(0, 3);
      script_bin[lane]  = random_between(0, 3);
      run_script(8'(1 << lane));
      tag_number = script_edge - compute_first_edge + 1;
      slot       = tag_log[$].tag.slot;
      wait_edges(8);
      reg_read(ADDR_TAG_DELTA, delta);
      captured = delta[31];
      restart  = slot_number(longint'(slot) - longint'(delta[23:0]) - tag_number);
    endtask

    // A start performed after the reset acts at clk edge FIRST_START_EDGE. A
    // tag captured after the frame's slots ties the slot counter to it.
    task interrupt_start(real offset_ns, real length_ns);
      frame_model  frame;
      bit [31:0]   value;
      bit [31:0]   status;
      bit [31:0]   s0;
      bit [31:0]   delta;
      bit          acked_before;
      int          lane;
      int          slack;
      int unsigned captured_slot;
      longint      tag_number;
      longint      start_number;

      prune_log(edge_count);
      readouts_expected++;
      interrupt_access(1'b1, ADDR_CTRL, CTRL_START, offset_ns, length_ns, value, acked_before);
      if (acked_before) begin
        check_clear_ended();
        read_status(status);
        check(status == 0, $sformatf("STATUS 0x%08h after a start acknowledged before rst_n acted", status));
        return;
      end

      readouts_expected++;
      reg_write(ADDR_CTRL, CTRL_CAPTURE);
      lane              = random_between(0, 7);
      script_late[lane] = random_between(0, 3);
      script_bin[lane]  = random_between(0, 3);
      while (rst_high_edges <= FIRST_START_EDGE + int'(registers.frame_len) + MAX_LATENESS)
        @(posedge drive.clk);
      run_script(8'(1 << lane));
      tag_number    = script_edge - compute_first_edge + 1;
      captured_slot = tag_log[$].tag.slot;
      wait_edges(8);
      reg_read(ADDR_FRAME_S0, s0);
      reg_read(ADDR_TAG_DELTA, delta);
      check(delta[31] == 1'b1, $sformatf("TAG_DELTA 0x%08h, the capture after the start took no tag", delta));

      start_number = tag_number + signed_slot(longint'(s0[23:0]) - 1 - longint'(captured_slot) + longint'(delta[23:0]));
      slack        = compute_release_exact ? 0 : 1;
      check(start_number >= FIRST_START_EDGE - slack && start_number <= FIRST_START_EDGE + slack,
            $sformatf("start with rst_n falling %0.1f ns from the edge that takes it acted at edge %0d after rst_n rose, expected %0d",
                      offset_ns, start_number, FIRST_START_EDGE));
      frame = new(s0[23:0], registers, compute_first_edge + start_number - 1);
      compare_readout(frame, readout_timeout(frame.length));
      check_after_frame(frame);
    endtask

    task interrupt_capture(real offset_ns, real length_ns);
      bit [31:0] value;
      bit [31:0] status;
      bit [31:0] delta;
      bit        acked_before;
      int        lane;

      interrupt_access(1'b1, ADDR_CTRL, CTRL_CAPTURE, offset_ns, length_ns, value, acked_before);
      read_status(status);
      check(status[31:16] == 0 && status[3] == 1'b0 && status[4] == !acked_before,
            $sformatf("STATUS 0x%08h after a capture with rst_n falling %0.1f ns from the edge that takes it",
                      status, offset_ns));

      lane              = random_between(0, 7);
      script_late[lane] = random_between(-2, 5);
      script_bin[lane]  = random_between(0, 3);
      run_script(8'(1 << lane));
      wait_edges(8);
      reg_read(ADDR_TAG_DELTA, delta);
      if (acked_before)
        check(delta == 0, $sformatf("TAG_DELTA 0x%08h after a capture armed before rst_n acted", delta));
      else
        check(delta[31] == 1'b1 && delta[30:24] == 0,
              $sformatf("TAG_DELTA 0x%08h, the capture performed after rst_n took no tag", delta));
    endtask

    // The slot counter restarts from the reference value unless the
    // adjustment is performed after the reset
    task interrupt_adjust(real offset_ns, real length_ns, int unsigned reference);
      bit [31:0]   value;
      bit          acked_before;
      bit          captured;
      int unsigned adjust;
      int unsigned restart;
      int          moved;
      int          slack;

      adjust = random_between(16, (1 << SLOT_BITS) - 17);
      interrupt_access(1'b1, ADDR_SLOT_ADJUST, adjust, offset_ns, length_ns, value, acked_before);
      measure_restart(restart, captured);
      moved = signed_slot(longint'(restart) - longint'(reference));
      slack = compute_release_exact ? 0 : 1;
      check(captured, "capture after the reset took no tag");
      if (acked_before)
        check(moved >= -slack && moved <= slack,
              $sformatf("SLOT_ADJUST of 0x%06h acknowledged before rst_n acted moved the slot counter by %0d",
                        adjust, moved));
      else
        check(signed_slot(longint'(moved) - longint'(adjust)) >= -slack && signed_slot(longint'(moved) - longint'(adjust)) <= slack,
              $sformatf("SLOT_ADJUST of 0x%06h with rst_n falling %0.1f ns from the edge that takes it moved the slot counter by 0x%06h",
                        adjust, offset_ns, slot_number(moved)));
    endtask

    // The register is given a value that rst_n changes before each read
    task interrupt_read(bit [5:0] address, real offset_ns, real length_ns);
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] value;
      bit        acked_before;
      int        lane;

      new_value = 0;
      case (address)
        ADDR_STATUS: begin
          while (rst_high_edges <= CLEAR_LAST_EDGE)
            @(posedge drive.clk);
          reg_write(ADDR_CTRL, CTRL_CAPTURE);
          new_value = PHASE_CLEAR;
        end
        ADDR_FRAME_S0: begin
          while (rst_high_edges <= CLEAR_LAST_EDGE)
            @(posedge drive.clk);
          readouts_expected++;
          reg_write(ADDR_CTRL, CTRL_START);
        end
        ADDR_TAG_DELTA: begin
          lane              = random_between(0, 7);
          script_late[lane] = random_between(-2, 5);
          script_bin[lane]  = random_between(0, 3);
          reg_write(ADDR_CTRL, CTRL_CAPTURE);
          run_script(8'(1 << lane));
          wait_edges(8);
        end
        default: begin
          lane = address - ADDR_DROP;
          repeat (random_between(1, 3)) begin
            script_late[lane] = random_between(-5, 8);
            script_bin[lane]  = random_between(0, 3);
            run_script(8'(1 << lane));
          end
          wait_edges(4);
        end
      endcase
      reg_read(address, old_value);
      check(old_value != new_value, $sformatf("testbench: %s reads 0x%08h before rst_n", register_name(address), old_value));

      interrupt_access(1'b0, address, 0, offset_ns, length_ns, value, acked_before);
      check(value == (acked_before ? old_value : new_value),
            $sformatf("read of %s with rst_n falling %0.1f ns from the edge that takes it gives 0x%08h, expected 0x%08h",
                      register_name(address), offset_ns, value, acked_before ? old_value : new_value));
    endtask

    task test_reset_access();
      string       names [7] = '{"a start", "a capture", "a slot adjustment", "a read of STATUS",
                                 "a read of DROP_c", "a read of FRAME_S0", "a read of TAG_DELTA"};
      int unsigned reference;
      bit          captured;
      real         phase;
      real         offset_ns;
      real         length_ns;

      power_up(1'b0);
      ready_mode = READY_HIGH;
      traffic    = TRAFFIC_QUIET;

      begin_group("slot counter after rst_n");
      pulse_reset(1'b1, 1'b0, reset_min_ns);
      measure_restart(reference, captured);
      check(compute_release_exact, "rst_n release inside the window of a clock edge");
      check(captured, "capture after rst_n took no tag");
      end_group();
      reg_write(ADDR_FRAME_LEN, 8);

      // Offsets 1 ns apart and clear of cfg_clk edges, from a fall that closes
      // the port before the request is taken to one after the acknowledge
      phase = real'(random_between(200, 800)) / 1000.0;
      for (int access = 0; access < 7; access++) begin
        begin_group($sformatf("rst_n at each of %0d offsets in %s", OFFSET_STEPS, names[access]));
        for (int step = 0; step < OFFSET_STEPS; step++) begin
          offset_ns = -25.0 + phase + real'(step);
          length_ns = (step % 4 == 3) ? reset_min_ns + 10.0 * real'(random_between(1, 12)) : reset_min_ns;
          case (access)
            0:       interrupt_start(offset_ns, length_ns);
            1:       interrupt_capture(offset_ns, length_ns);
            2:       interrupt_adjust(offset_ns, length_ns, reference);
            3:       interrupt_read(ADDR_STATUS, offset_ns, length_ns);
            4:       interrupt_read(ADDR_DROP + 6'(random_between(0, 7)), offset_ns, length_ns);
            5:       interrupt_read(ADDR_FRAME_S0, offset_ns, length_ns);
            default: interrupt_read(ADDR_TAG_DELTA, offset_ns, length_ns);
          endcase
        end
        end_group();
      end
      $display("%0d accesses interrupted by rst_n, %0d of them acknowledged before the compute domain entered reset",
               interrupted_accesses, acknowledged_before_reset);
    endtask

    // ----------------------------------------------------------------
    // Run selection
    // ----------------------------------------------------------------

    task run();
      fork
        watch_clk();
        watch_cfg_clk();
        watch_ack();
        watch_resets();
        watch_config_reset();
        drive_inputs();
      join_none

      model_self_check();
      case (test_name)
        "workload":     test_workload();
        "random":       test_random();
        "offsets":      test_offsets();
        "edges":        test_edges();
        "config":       test_config();
        "timebase":     test_timebase();
        "backpressure": test_backpressure();
        "resets":       test_resets();
        "reset_sweep":  test_reset_sweep();
        "release":      test_release();
        "reset_access": test_reset_access();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      $display("register ack latency at most %0.1f cfg_clk cycles", ack_cycles_max);
      $display("%0d accesses timed from a release", first_access_checks);
      $display("%0d accesses timed from the first edge after the request", ack_edge_checks);
      $display("%0d STATUS reads judged inside CLEAR, %0d after it", clear_reads_inside, clear_reads_after);
      finish_run();
    endtask

  endclass

endpackage
