// ----------------------------------------------------------------
// corr_reg_file.sv
// Register access end, configuration and status in clk
// ----------------------------------------------------------------

module corr_reg_file
  import corr_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    compute_reset_n,
  input  logic                                    register_reset_n,

  input  logic                                    request_toggle,
  input  logic                                    request_write,
  input  logic [5:0]                              request_address,
  input  logic [23:0]                             request_data,
  output logic                                    acknowledge_toggle,
  output logic [31:0]                             read_data,

  output logic [CHANNELS-1:0]                     enable,
  output logic [23:0]                             frame_length,
  output logic [READ_PORTS-1:0][OFFSET_WIDTH-1:0] offset,

  output logic                                    start_request,
  output logic                                    capture_arm,
  output logic                                    adjust_valid,
  output logic [23:0]                             adjust_value,

  input  logic [2:0]                              phase,
  input  logic                                    start_held,
  input  logic                                    capture_armed,
  input  logic [15:0]                             frames,
  input  logic [23:0]                             frame_s0,
  input  logic [23:0]                             frame_slots,
  input  logic                                    tag_delta_valid,
  input  logic [23:0]                             tag_delta,
  input  logic [CHANNELS-1:0][15:0]               drop_count
);

  localparam int ADDRESS_WIDTH = 6;
  localparam int DATA_WIDTH    = 32;
  localparam int SLOT_WIDTH    = 24;

  // Register map
  localparam logic [ADDRESS_WIDTH-1:0] ADDRESS_CTRL        = 6'h00;
  localparam logic [ADDRESS_WIDTH-1:0] ADDRESS_STATUS      = 6'h01;
  localparam logic [ADDRESS_WIDTH-1:0] ADDRESS_ENABLE      = 6'h02;
  localparam logic [ADDRESS_WIDTH-1:0] ADDRESS_FRAME_LEN   = 6'h03;
  localparam logic [ADDRESS_WIDTH-1:0] ADDRESS_SLOT_ADJUST = 6'h04;
  localparam logic [ADDRESS_WIDTH-1:0] ADDRESS_DEPTH       = 6'h05;
  localparam logic [ADDRESS_WIDTH-1:0] ADDRESS_FRAME_S0    = 6'h06;
  localparam logic [ADDRESS_WIDTH-1:0] ADDRESS_FRAME_SLOTS = 6'h07;
  localparam logic [ADDRESS_WIDTH-1:0] ADDRESS_TAG_DELTA   = 6'h08;
  localparam logic [2:0]               BLOCK_OFFSET        = 3'b010;
  localparam logic [2:0]               BLOCK_DROP          = 3'b011;

  // Reset values
  localparam logic [CHANNELS-1:0]     ENABLE_RESET    = '1;
  localparam logic [SLOT_WIDTH-1:0]   FRAME_LEN_RESET = 24'h000400;
  localparam logic [OFFSET_WIDTH-1:0] OFFSET_LIMIT    = OFFSET_WIDTH'(HISTORY_DEPTH - 1);

  // ----------------------------------------------------------------
  // Access handshake
  // ----------------------------------------------------------------

  // Either reset clears this end, and the register port clears its own
  // end on the same resets seen from cfg_clk.
  logic handshake_reset_n;
  logic request_sync;

  assign handshake_reset_n = compute_reset_n && register_reset_n;

  corr_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  logic                     access_valid;
  logic                     access_write;
  logic [ADDRESS_WIDTH-1:0] access_address;
  logic [SLOT_WIDTH-1:0]    access_data;
  logic                     request_new;

  assign request_new = request_sync != acknowledge_toggle && !access_valid;

  // The request bus has been held since the toggle left cfg_clk, so it
  // is taken in with the synchronised toggle and performed an edge later.
  always_ff @(posedge clk) begin
    if (request_new) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      access_valid       <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (access_valid) begin
      access_valid       <= 1'b0;
      acknowledge_toggle <= !acknowledge_toggle;
    end else if (request_new) begin
      access_valid       <= 1'b1;
    end
  end

  logic perform_write;
  logic perform_read;

  assign perform_write = access_valid && access_write;
  assign perform_read  = access_valid && !access_write;

  // ----------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!register_reset_n) begin
      enable <= ENABLE_RESET;
    end else if (perform_write && access_address == ADDRESS_ENABLE) begin
      enable <= access_data[CHANNELS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!register_reset_n) begin
      frame_length <= FRAME_LEN_RESET;
    end else if (perform_write && access_address == ADDRESS_FRAME_LEN) begin
      if (access_data == '0) begin
        frame_length <= SLOT_WIDTH'(1);
      end else begin
        frame_length <= access_data;
      end
    end
  end

  for (genvar g = 0; g < READ_PORTS; g++) begin : g_offset
    logic offset_write;

    assign offset_write = perform_write
                       && access_address[5:3] == BLOCK_OFFSET
                       && access_address[2:0] == 3'(g);

    always_ff @(posedge clk) begin
      if (!register_reset_n) begin
        offset[g] <= OFFSET_WIDTH'(g);
      end else if (offset_write) begin
        if (access_data[OFFSET_WIDTH-1:0] > OFFSET_LIMIT) begin
          offset[g] <= OFFSET_LIMIT;
        end else begin
          offset[g] <= access_data[OFFSET_WIDTH-1:0];
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Commands
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      start_request <= 1'b0;
      capture_arm   <= 1'b0;
      adjust_valid  <= 1'b0;
    end else begin
      start_request <= perform_write && access_address == ADDRESS_CTRL && access_data[0];
      capture_arm   <= perform_write && access_address == ADDRESS_CTRL && access_data[1];
      adjust_valid  <= perform_write && access_address == ADDRESS_SLOT_ADJUST;
    end
  end

  // The access data holds until the next request, many cycles later.
  assign adjust_value = access_data;

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------

  logic [DATA_WIDTH-1:0] read_next;

  always_comb begin
    read_next = '0;
    case (access_address)
      ADDRESS_STATUS:      read_next = {frames, 11'b0, capture_armed, start_held, phase};
      ADDRESS_ENABLE:      read_next = DATA_WIDTH'(enable);
      ADDRESS_FRAME_LEN:   read_next = DATA_WIDTH'(frame_length);
      ADDRESS_DEPTH:       read_next = DATA_WIDTH'(HISTORY_DEPTH);
      ADDRESS_FRAME_S0:    read_next = DATA_WIDTH'(frame_s0);
      ADDRESS_FRAME_SLOTS: read_next = DATA_WIDTH'(frame_slots);
      ADDRESS_TAG_DELTA:   read_next = {tag_delta_valid, 7'b0, tag_delta};
      default:             read_next = '0;
    endcase

    if (access_address[5:3] == BLOCK_OFFSET) begin
      read_next = DATA_WIDTH'(offset[access_address[2:0]]);
    end

    if (access_address[5:3] == BLOCK_DROP) begin
      read_next = DATA_WIDTH'(drop_count[access_address[2:0]]);
    end
  end

  // Read data holds until the next read, and it has no reset, so that a
  // read acknowledged across a reset still returns its value.
  always_ff @(posedge clk) begin
    if (perform_read) begin
      read_data <= read_next;
    end
  end

endmodule
