// ============================================================================
// ovl_ring_node.sv  Register ring node and ring-side settings
// ============================================================================

module ovl_ring_node #(
  parameter int KNEES = 16
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        link_reset,
  input  logic                        scan_en,
  input  logic                        ring_in_valid,
  input  logic                        ring_in_sop,
  input  logic [31:0]                 ring_in_data,
  output logic                        ring_out_valid,
  output logic                        ring_out_sop,
  output logic [31:0]                 ring_out_data,
  output logic [7:0]                  ring_side_control,
  output logic [2:0][15:0]            ring_side_background,
  output logic [12:0]                 ring_side_cursor_x,
  output logic [12:0]                 ring_side_cursor_y,
  output logic [1:0][8:0][15:0]       ring_side_csc_coef,
  output logic [1:0][2:0][10:0]       ring_side_csc_pre_offset,
  output logic [1:0][2:0][10:0]       ring_side_csc_post_offset,
  output logic [1:0][8:0][15:0]       ring_side_gamut_coef,
  output logic [1:0][KNEES-1:0][15:0] ring_side_knee_position,
  output logic [1:0][KNEES-1:0][15:0] ring_side_knee_gain,
  output logic [1:0][KNEES-1:0][15:0] ring_side_knee_slope,
  output logic                        curve_address_write,
  output logic                        curve_data_write,
  output logic [1:0]                  curve_set,
  output logic [31:0]                 curve_value,
  input  logic [2:0][8:0]             curve_address,
  input  logic [2:0]                  curve_word_last,
  input  logic [2:0]                  curve_free_count,
  input  logic [2:0]                  curve_write_pointer,
  input  logic                        copy_request,
  output logic                        copy_acknowledge,
  output logic [2:0]                  copy_pointer,
  input  logic                        pixel_reset,
  input  logic                        first_copy_done
);

  localparam logic [31:0] ID_VALUE = 32'h4F56_4C02;

  // Global word addresses
  localparam logic [3:0] ID              = 4'h0;
  localparam logic [3:0] STATUS          = 4'h1;
  localparam logic [3:0] FRAME_COUNT     = 4'h2;
  localparam logic [3:0] CURVE_FIFO_FREE = 4'h3;
  localparam logic [3:0] CTRL            = 4'h4;
  localparam logic [3:0] BG_RG           = 4'h5;
  localparam logic [3:0] BG_B            = 4'h6;
  localparam logic [3:0] CURSOR_POS      = 4'h7;

  // Plane word offsets
  localparam int CSC_COEF      = 'h00;
  localparam int CSC_PRE_OFF   = 'h09;
  localparam int CSC_POST_OFF  = 'h0C;
  localparam int GAMUT_COEF    = 'h10;
  localparam int KNEE          = 'h20;

  // Word pipeline
  logic                        word_valid;
  logic                        word_sop;
  logic [31:0]                 word_data;
  logic                        header;
  logic                        data_word;
  logic [3:0]                  header_hop;
  logic                        header_taken;
  logic                        header_read;
  logic [11:0]                 header_address;
  logic                        claim;
  logic                        accept;
  logic [31:0]                 header_out;

  // Packet state
  logic                        data_expected;
  logic                        read_claimed;
  logic                        write_claimed;
  logic [11:0]                 packet_address;
  logic                        register_write;
  logic [31:0]                 read_value;

  // Handshake and status
  logic                        request_synced;
  logic                        pixel_reset_synced;
  logic                        first_copy_synced;
  logic                        frozen;
  logic                        packet_open;
  logic                        freeze_now;
  logic [31:0]                 frame_count;
  logic                        write_refused;
  logic                        refusal;
  logic                        refusal_clear;

  // Ring-side knee positions above the first
  logic [1:0][KNEES-1:1][15:0] knee_position_store;

  // Write decodes, reset and gated clocks of the ring-side copies
  logic [1:0]                  settings_reset_delay;
  logic                        settings_reset;
  logic                        control_write;
  logic                        background_rg_write;
  logic                        background_b_write;
  logic                        cursor_position_write;
  logic [5:0]                  plane_offset;
  logic                        clk_control;
  logic                        clk_background_b;
  logic                        clk_cursor_position;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  function automatic logic is_global(input logic [11:0] address);
    return address < 12'h010;
  endfunction

  function automatic logic is_curve_address(input logic [11:0] address);
    return is_global(address) && address[3:0] inside {4'h8, 4'hA, 4'hC};
  endfunction

  function automatic logic is_curve_data(input logic [11:0] address);
    return is_global(address) && address[3:0] inside {4'h9, 4'hB, 4'hD};
  endfunction

  function automatic logic plane_hit(input logic [11:0] address, input int plane);
    return address >= 12'(256 * (plane + 1)) && address < 12'(256 * (plane + 1) + 64);
  endfunction

  // Mapped plane registers
  function automatic logic is_plane_register(input logic [11:0] address);
    logic [6:0] offset;
    offset = {1'b0, address[5:0]};
    if (!plane_hit(address, 0) && !plane_hit(address, 1)) begin
      return 1'b0;
    end
    return offset < 7'(CSC_POST_OFF + 3)
        || (offset >= 7'(GAMUT_COEF) && offset < 7'(GAMUT_COEF + 9))
        || (offset >= 7'(KNEE) && offset < 7'(KNEE + 2 * KNEES));
  endfunction

  // Settings are the registers that have an active copy.
  function automatic logic is_setting(input logic [11:0] address);
    return (is_global(address) && address[3:2] == 2'b01) || is_plane_register(address);
  endfunction

  // ==========================================================================
  // Word pipeline
  // ==========================================================================

  // Ring input register
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ring_in_valid;
    end
    word_sop  <= ring_in_sop;
    word_data <= ring_in_data;
  end

  // Header fields
  assign header         = word_valid && word_sop;
  assign data_word      = word_valid && !word_sop && data_expected;
  assign header_hop     = word_data[31:28];
  assign header_taken   = word_data[26];
  assign header_read    = word_data[25];
  assign header_address = word_data[11:0];
  assign claim          = header && !header_taken && header_hop == 4'd0;

  // Write refusals
  always_comb begin
    accept = 1'b1;
    if ((frozen || freeze_now) && (is_setting(header_address) || is_curve_address(header_address) || is_curve_data(header_address))) begin
      accept = 1'b0;
    end
    if (pixel_reset_synced && (is_curve_address(header_address) || is_curve_data(header_address))) begin
      accept = 1'b0;
    end
    for (int s = 0; s < 3; s++) begin
      if (is_curve_data(header_address) && header_address[2:1] == 2'(s) && curve_word_last[s] && curve_free_count == 3'd0) begin
        accept = 1'b0;
      end
    end
  end

  // Header update
  always_comb begin
    header_out = word_data;
    if (claim) begin
      header_out[26] = 1'b1;
      if (header_read || accept) begin
        header_out[27] = 1'b1;
      end
    end else if (!header_taken) begin
      header_out[31:28] = header_hop - 4'd1;
    end
  end

  // Ring output register
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= word_valid;
    end
    ring_out_sop <= word_sop;
    if (header) begin
      ring_out_data <= header_out;
    end else if (data_word && read_claimed) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= word_data;
    end
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  // The data word is the next valid word without a start mark.
  always_ff @(posedge clk) begin
    if (rst) begin
      data_expected <= 1'b0;
      read_claimed  <= 1'b0;
      write_claimed <= 1'b0;
    end else if (header) begin
      data_expected <= 1'b1;
      read_claimed  <= claim && header_read;
      write_claimed <= claim && !header_read && accept;
    end else if (word_valid && data_expected) begin
      data_expected <= 1'b0;
      read_claimed  <= 1'b0;
      write_claimed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      packet_address <= header_address;
    end
  end

  assign register_write = data_word && write_claimed;

  // Refused writes, cleared by writing 1 to STATUS bit 3
  assign refusal       = claim && !header_read && !accept;
  assign refusal_clear = register_write && is_global(packet_address) && packet_address[3:0] == STATUS && word_data[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_refused <= 1'b0;
    end else if (refusal) begin
      write_refused <= 1'b1;
    end else if (refusal_clear) begin
      write_refused <= 1'b0;
    end
  end

  // Curve register writes
  assign curve_address_write = register_write && is_curve_address(packet_address);
  assign curve_data_write    = register_write && is_curve_data(packet_address);
  assign curve_set           = packet_address[2:1];
  assign curve_value         = word_data;

  // ==========================================================================
  // Frame-start copy, ring side
  // ==========================================================================

  ovl_sync u_request_sync (
    .clk      (clk),
    .data_in  (copy_request),
    .data_out (request_synced)
  );

  // The ring side freezes only between packets, once the data word of an
  // accepted write has been stored and its curve word pushed. A header that
  // arrives in the freezing cycle is refused, so back-to-back packets can
  // never hold off a frame-start copy.
  assign packet_open = write_claimed;
  assign freeze_now  = !frozen && request_synced && !packet_open;

  always_ff @(posedge clk) begin
    if (link_reset) begin
      frozen <= 1'b0;
    end else if (freeze_now) begin
      frozen <= 1'b1;
    end else if (frozen && !request_synced) begin
      frozen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (freeze_now) begin
      copy_pointer <= curve_write_pointer;
    end
  end

  assign copy_acknowledge = frozen;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
    end else if (frozen && !request_synced && !link_reset) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // Status
  ovl_sync u_pixel_reset_sync (
    .clk      (clk),
    .data_in  (pixel_reset),
    .data_out (pixel_reset_synced)
  );

  ovl_sync u_first_copy_sync (
    .clk      (clk),
    .data_in  (first_copy_done),
    .data_out (first_copy_synced)
  );

  // ==========================================================================
  // Ring-side copies
  // ==========================================================================

  // The copies take the ring reset two ring clocks late. A frame-start copy
  // that the reset cuts short can still load them until the pixel side has
  // seen the acknowledge fall, which takes at most one pixel period of path
  // and three of its synchronizer, 6.7 ns in lo. A packet that follows the
  // reset reads or writes a copy only after its delayed reset has ended.
  always_ff @(posedge clk) begin
    settings_reset_delay <= {settings_reset_delay[0], rst};
  end

  assign settings_reset = settings_reset_delay[1];

  // Every register has its own gate, enabled by its write decode and the
  // reset, and loads on each gated edge. Registers narrower than 16 bits share
  // a gate with their neighbours and keep their own load conditions.
  assign control_write         = register_write && is_global(packet_address) && packet_address[3:0] == CTRL;
  assign background_rg_write   = register_write && is_global(packet_address) && packet_address[3:0] == BG_RG;
  assign background_b_write    = register_write && is_global(packet_address) && packet_address[3:0] == BG_B;
  assign cursor_position_write = register_write && is_global(packet_address) && packet_address[3:0] == CURSOR_POS;
  assign plane_offset          = packet_address[5:0];

  // Global settings
  ovl_clock_gate u_control_ring_gate (
    .clk         (clk),
    .enable      (control_write | background_rg_write | settings_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (settings_reset) begin
      ring_side_control       <= '0;
      ring_side_background[0] <= '0;
      ring_side_background[1] <= '0;
    end else begin
      if (control_write) begin
        ring_side_control <= word_data[7:0];
      end
      if (background_rg_write) begin
        ring_side_background[0] <= word_data[15:0];
        ring_side_background[1] <= word_data[31:16];
      end
    end
  end

  ovl_clock_gate u_background_ring_gate (
    .clk         (clk),
    .enable      (background_b_write | settings_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_background_b)
  );

  always_ff @(posedge clk_background_b) begin
    if (settings_reset) begin
      ring_side_background[2] <= '0;
    end else begin
      ring_side_background[2] <= word_data[15:0];
    end
  end

  ovl_clock_gate u_cursor_position_ring_gate (
    .clk         (clk),
    .enable      (cursor_position_write | settings_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_cursor_position)
  );

  always_ff @(posedge clk_cursor_position) begin
    if (settings_reset) begin
      ring_side_cursor_x <= '0;
      ring_side_cursor_y <= '0;
    end else begin
      ring_side_cursor_x <= word_data[12:0];
      ring_side_cursor_y <= word_data[28:16];
    end
  end

  // Plane settings
  for (genvar p = 0; p < 2; p++) begin : g_plane
    logic       plane_write;
    logic [2:0] pre_offset_write;
    logic [2:0] post_offset_write;
    logic       clk_pre_offset;
    logic       clk_post_offset;

    assign plane_write = register_write && plane_hit(packet_address, p);

    // Matrix coefficients
    for (genvar i = 0; i < 9; i++) begin : g_coef
      logic csc_coef_write;
      logic gamut_coef_write;
      logic clk_csc_coef;
      logic clk_gamut_coef;

      assign csc_coef_write   = plane_write && plane_offset == 6'(CSC_COEF + i);
      assign gamut_coef_write = plane_write && plane_offset == 6'(GAMUT_COEF + i);

      ovl_clock_gate u_csc_coef_ring_gate (
        .clk         (clk),
        .enable      (csc_coef_write | settings_reset),
        .test_enable (scan_en),
        .gated_clk   (clk_csc_coef)
      );

      always_ff @(posedge clk_csc_coef) begin
        if (settings_reset) begin
          ring_side_csc_coef[p][i] <= (i / 3 == i % 3) ? 16'h1000 : 16'h0000;
        end else begin
          ring_side_csc_coef[p][i] <= word_data[15:0];
        end
      end

      ovl_clock_gate u_gamut_coef_ring_gate (
        .clk         (clk),
        .enable      (gamut_coef_write | settings_reset),
        .test_enable (scan_en),
        .gated_clk   (clk_gamut_coef)
      );

      always_ff @(posedge clk_gamut_coef) begin
        if (settings_reset) begin
          ring_side_gamut_coef[p][i] <= (i / 3 == i % 3) ? 16'h4000 : 16'h0000;
        end else begin
          ring_side_gamut_coef[p][i] <= word_data[15:0];
        end
      end
    end

    // Offsets, three to a gate
    for (genvar j = 0; j < 3; j++) begin : g_offset_decode
      assign pre_offset_write[j]  = plane_write && plane_offset == 6'(CSC_PRE_OFF + j);
      assign post_offset_write[j] = plane_write && plane_offset == 6'(CSC_POST_OFF + j);
    end

    ovl_clock_gate u_pre_offset_ring_gate (
      .clk         (clk),
      .enable      ((|pre_offset_write) | settings_reset),
      .test_enable (scan_en),
      .gated_clk   (clk_pre_offset)
    );

    always_ff @(posedge clk_pre_offset) begin
      for (int j = 0; j < 3; j++) begin
        if (settings_reset) begin
          ring_side_csc_pre_offset[p][j] <= '0;
        end else if (pre_offset_write[j]) begin
          ring_side_csc_pre_offset[p][j] <= word_data[10:0];
        end
      end
    end

    ovl_clock_gate u_post_offset_ring_gate (
      .clk         (clk),
      .enable      ((|post_offset_write) | settings_reset),
      .test_enable (scan_en),
      .gated_clk   (clk_post_offset)
    );

    always_ff @(posedge clk_post_offset) begin
      for (int j = 0; j < 3; j++) begin
        if (settings_reset) begin
          ring_side_csc_post_offset[p][j] <= '0;
        end else if (post_offset_write[j]) begin
          ring_side_csc_post_offset[p][j] <= word_data[10:0];
        end
      end
    end

    // Knees, gain with position and slope
    for (genvar k = 0; k < KNEES; k++) begin : g_knee
      logic knee_write;
      logic slope_write;
      logic clk_knee;
      logic clk_slope;

      assign knee_write  = plane_write && plane_offset == 6'(KNEE + 2 * k);
      assign slope_write = plane_write && plane_offset == 6'(KNEE + 2 * k + 1);

      ovl_clock_gate u_knee_ring_gate (
        .clk         (clk),
        .enable      (knee_write | settings_reset),
        .test_enable (scan_en),
        .gated_clk   (clk_knee)
      );

      always_ff @(posedge clk_knee) begin
        if (settings_reset) begin
          ring_side_knee_gain[p][k] <= 16'h1000;
        end else begin
          ring_side_knee_gain[p][k] <= word_data[31:16];
        end
      end

      if (k > 0) begin : g_position
        always_ff @(posedge clk_knee) begin
          if (settings_reset) begin
            knee_position_store[p][k] <= 16'hFFFF;
          end else begin
            knee_position_store[p][k] <= word_data[15:0];
          end
        end
      end

      ovl_clock_gate u_slope_ring_gate (
        .clk         (clk),
        .enable      (slope_write | settings_reset),
        .test_enable (scan_en),
        .gated_clk   (clk_slope)
      );

      always_ff @(posedge clk_slope) begin
        if (settings_reset) begin
          ring_side_knee_slope[p][k] <= '0;
        end else begin
          ring_side_knee_slope[p][k] <= word_data[15:0];
        end
      end
    end
  end

  // The first knee sits at 0 and has no register.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ring_side_knee_position[p] = {knee_position_store[p], 16'h0000};
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  always_comb begin
    read_value = '0;
    if (is_global(packet_address)) begin
      case (packet_address[3:0])
        ID: begin
          read_value = ID_VALUE;
        end
        STATUS: begin
          read_value = {28'd0, write_refused, first_copy_synced, frozen, pixel_reset_synced};
        end
        FRAME_COUNT: begin
          read_value = frame_count;
        end
        CURVE_FIFO_FREE: begin
          read_value = {29'd0, curve_free_count};
        end
        CTRL: begin
          read_value = {24'd0, ring_side_control};
        end
        BG_RG: begin
          read_value = {ring_side_background[1], ring_side_background[0]};
        end
        BG_B: begin
          read_value = {16'd0, ring_side_background[2]};
        end
        CURSOR_POS: begin
          read_value = {3'd0, ring_side_cursor_y, 3'd0, ring_side_cursor_x};
        end
        4'h8: begin
          read_value = {23'd0, curve_address[0]};
        end
        4'hA: begin
          read_value = {23'd0, curve_address[1]};
        end
        4'hC: begin
          read_value = {23'd0, curve_address[2]};
        end
        default: begin
          read_value = '0;
        end
      endcase
    end
    for (int p = 0; p < 2; p++) begin
      if (plane_hit(packet_address, p)) begin
        for (int i = 0; i < 9; i++) begin
          if (packet_address[5:0] == 6'(CSC_COEF + i)) begin
            read_value = {16'd0, ring_side_csc_coef[p][i]};
          end
          if (packet_address[5:0] == 6'(GAMUT_COEF + i)) begin
            read_value = {16'd0, ring_side_gamut_coef[p][i]};
          end
        end
        for (int j = 0; j < 3; j++) begin
          if (packet_address[5:0] == 6'(CSC_PRE_OFF + j)) begin
            read_value = {21'd0, ring_side_csc_pre_offset[p][j]};
          end
          if (packet_address[5:0] == 6'(CSC_POST_OFF + j)) begin
            read_value = {21'd0, ring_side_csc_post_offset[p][j]};
          end
        end
        for (int k = 0; k < KNEES; k++) begin
          if (packet_address[5:0] == 6'(KNEE + 2 * k)) begin
            read_value = {ring_side_knee_gain[p][k], ring_side_knee_position[p][k]};
          end
          if (packet_address[5:0] == 6'(KNEE + 2 * k + 1)) begin
            read_value = {16'd0, ring_side_knee_slope[p][k]};
          end
        end
      end
    end
  end

endmodule
