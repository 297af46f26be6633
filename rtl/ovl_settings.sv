// ============================================================================
// ovl_settings.sv  Active settings and frame-start copy handshake
// ============================================================================

module ovl_settings #(
  parameter int KNEES = 16
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        link_reset,
  input  logic                        scan_en,
  input  logic [7:0]                  ring_side_control,
  input  logic [2:0][15:0]            ring_side_background,
  input  logic [12:0]                 ring_side_cursor_x,
  input  logic [12:0]                 ring_side_cursor_y,
  input  logic [1:0][8:0][15:0]       ring_side_csc_coef,
  input  logic [1:0][2:0][10:0]       ring_side_csc_pre_offset,
  input  logic [1:0][2:0][10:0]       ring_side_csc_post_offset,
  input  logic [1:0][8:0][15:0]       ring_side_gamut_coef,
  input  logic [1:0][KNEES-1:0][15:0] ring_side_knee_position,
  input  logic [1:0][KNEES-1:0][15:0] ring_side_knee_gain,
  input  logic [1:0][KNEES-1:0][15:0] ring_side_knee_slope,
  input  logic                        frame_start,
  output logic                        copy_request,
  input  logic                        copy_acknowledge,
  input  logic [2:0]                  copy_pointer,
  input  logic [2:0]                  curve_read_pointer,
  input  logic                        curve_write_pending,
  output logic                        drain_enable,
  output logic                        first_copy_done,
  output logic                        output_enable,
  output logic [1:0]                  plane_enable,
  output logic                        cursor_enable,
  output logic                        plane_order,
  output logic [1:0]                  eotf_bank,
  output logic                        oetf_bank,
  output logic [1:0]                  plane_clock_enable,
  output logic                        cursor_clock_enable,
  output logic [1:0]                  plane_reset,
  output logic                        cursor_reset,
  output logic [2:0][15:0]            background,
  output logic [12:0]                 cursor_x,
  output logic [12:0]                 cursor_y,
  output logic [1:0][8:0][15:0]       csc_coef,
  output logic [1:0][2:0][10:0]       csc_pre_offset,
  output logic [1:0][2:0][10:0]       csc_post_offset,
  output logic [1:0][8:0][15:0]       gamut_coef,
  output logic [1:0][KNEES-1:0][15:0] knee_position,
  output logic [1:0][KNEES-1:0][15:0] knee_gain,
  output logic [1:0][KNEES-1:0][15:0] knee_slope
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    DRAIN,
    LOAD,
    RELEASE
  } copy_state_t;

  copy_state_t                 state;
  logic                        acknowledge_synced;
  logic                        copy_pending;
  logic [2:0]                  drain_target;
  logic                        drain_complete;
  logic                        load;
  logic                        copy_clock_enable;
  logic                        clk_output_copy;
  logic [1:0]                  clk_plane_copy;
  logic [7:0]                  control;
  logic [1:0][KNEES-1:1][15:0] knee_position_store;
  logic [1:0]                  plane_clear;
  logic                        cursor_clear;

  // ==========================================================================
  // Frame-start copy handshake
  // ==========================================================================

  ovl_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (copy_acknowledge),
    .data_out (acknowledge_synced)
  );

  // A copy is owed after every frame start and after every pixel reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_pending <= 1'b1;
    end else if (frame_start) begin
      copy_pending <= 1'b1;
    end else if (load) begin
      copy_pending <= 1'b0;
    end
  end

  // The handshake belongs to the curve FIFO's reset, so a pixel reset only
  // pauses it. The first copy after a pixel reset loads without draining, and
  // queued words then go to the bank that the loaded selects hide.
  assign drain_complete = curve_read_pointer == drain_target && !curve_write_pending;

  always_ff @(posedge clk) begin
    if (link_reset) begin
      state        <= IDLE;
      copy_request <= 1'b0;
    end else if (!rst) begin
      case (state)
        IDLE: begin
          if (copy_pending) begin
            state        <= REQUEST;
            copy_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge_synced) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_complete || !first_copy_done) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state        <= RELEASE;
          copy_request <= 1'b0;
        end
        RELEASE: begin
          if (!acknowledge_synced) begin
            state <= IDLE;
          end
        end
        default: begin
          state        <= IDLE;
          copy_request <= 1'b0;
        end
      endcase
    end
  end

  // The recorded write pointer is stable while the ring side acknowledges.
  always_ff @(posedge clk) begin
    if (state == REQUEST && acknowledge_synced) begin
      drain_target <= copy_pointer;
    end
  end

  // A ring reset drops the acknowledge before the ring-side copies change, so
  // a copy whose acknowledge has fallen no longer loads.
  assign load         = state == LOAD && acknowledge_synced && !rst;
  assign drain_enable = first_copy_done && !rst && state != LOAD;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_copy_done <= 1'b0;
    end else if (load) begin
      first_copy_done <= 1'b1;
    end
  end

  // ==========================================================================
  // Active copies
  // ==========================================================================

  // Each group of copies loads on every edge of its own gated clock, which
  // runs only in the load cycle and during a reset.
  assign copy_clock_enable = load | rst;

  ovl_clock_gate u_output_copy_clock_gate (
    .clk         (clk),
    .enable      (copy_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_output_copy)
  );

  ovl_clock_gate u_plane0_copy_clock_gate (
    .clk         (clk),
    .enable      (copy_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_plane_copy[0])
  );

  ovl_clock_gate u_plane1_copy_clock_gate (
    .clk         (clk),
    .enable      (copy_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_plane_copy[1])
  );

  // Output and cursor settings
  always_ff @(posedge clk_output_copy) begin
    if (rst) begin
      control    <= '0;
      background <= '0;
      cursor_x   <= '0;
      cursor_y   <= '0;
    end else begin
      control    <= ring_side_control;
      background <= ring_side_background;
      cursor_x   <= ring_side_cursor_x;
      cursor_y   <= ring_side_cursor_y;
    end
  end

  // Plane settings
  for (genvar p = 0; p < 2; p++) begin : g_plane_copy
    always_ff @(posedge clk_plane_copy[p]) begin
      if (rst) begin
        for (int i = 0; i < 3; i++) begin
          for (int j = 0; j < 3; j++) begin
            csc_coef[p][3*i+j]   <= (i == j) ? 16'h1000 : 16'h0000;
            gamut_coef[p][3*i+j] <= (i == j) ? 16'h4000 : 16'h0000;
          end
        end
        csc_pre_offset[p]  <= '0;
        csc_post_offset[p] <= '0;
        knee_slope[p]      <= '0;
        for (int k = 1; k < KNEES; k++) begin
          knee_position_store[p][k] <= 16'hFFFF;
        end
        for (int k = 0; k < KNEES; k++) begin
          knee_gain[p][k] <= 16'h1000;
        end
      end else begin
        csc_coef[p]            <= ring_side_csc_coef[p];
        csc_pre_offset[p]      <= ring_side_csc_pre_offset[p];
        csc_post_offset[p]     <= ring_side_csc_post_offset[p];
        gamut_coef[p]          <= ring_side_gamut_coef[p];
        knee_gain[p]           <= ring_side_knee_gain[p];
        knee_slope[p]          <= ring_side_knee_slope[p];
        knee_position_store[p] <= ring_side_knee_position[p][KNEES-1:1];
      end
    end
  end

  // The first knee sits at 0 and has no register.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      knee_position[p] = {knee_position_store[p], 16'h0000};
    end
  end

  // Control fields
  assign plane_enable  = control[2:1];
  assign cursor_enable = control[3];
  assign plane_order   = control[4];
  assign eotf_bank     = control[6:5];
  assign oetf_bank     = control[7];
  assign output_enable = control[0] & first_copy_done;

  // Units that a copy finds disabled
  // A copy that clears a unit's enable in mid-line stops the unit's clock
  // with valid bits inside. Every later copy opens the gate of a disabled
  // unit for its load clock and clears them, so that a unit enabled again
  // never shows positions from before.
  assign plane_clear  = {2{load}} & ~plane_enable;
  assign cursor_clear = load & ~cursor_enable;
  assign plane_reset  = plane_clear | {2{rst}};
  assign cursor_reset = cursor_clear | rst;

  // Gated units see clock edges during reset.
  assign plane_clock_enable  = plane_clear | plane_enable | {2{rst}};
  assign cursor_clock_enable = cursor_clear | cursor_enable | rst;

endmodule
