// ============================================================================
// ovl.sv  HDR overlay blender with hardware cursor
// ============================================================================

module ovl #(
  parameter int KNEES = 8
) (
  input  logic        clk_hi,
  input  logic        clk_vid,
  input  logic        clk_ring,
  input  logic        clk_scan,
  input  logic        clk_sel,
  input  logic        rst_pix_n,
  input  logic        rst_ring_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_eof,
  input  logic        in_p0_valid,
  input  logic        in_p1_valid,
  input  logic [39:0] in_p0_data,
  input  logic [39:0] in_p1_data,
  input  logic        cur_wr_valid,
  input  logic [7:0]  cur_wr_addr,
  input  logic [63:0] cur_wr_data,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_eof,
  output logic [29:0] out_rgb,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [31:0] ring_out_data
);

  // Clocks and resets
  logic                        clk_pix;
  logic                        clk_ring_root;
  logic [1:0]                  clk_plane;
  logic                        clk_cursor;
  logic                        clk_cursor_buffer;
  logic                        pixel_reset;
  logic                        ring_reset;
  logic                        ring_link_reset;
  logic                        pixel_link_reset;

  // Ring-side copies
  logic [7:0]                  ring_side_control;
  logic [2:0][15:0]            ring_side_background;
  logic [12:0]                 ring_side_cursor_x;
  logic [12:0]                 ring_side_cursor_y;
  logic [1:0][8:0][15:0]       ring_side_csc_coef;
  logic [1:0][2:0][10:0]       ring_side_csc_pre_offset;
  logic [1:0][2:0][10:0]       ring_side_csc_post_offset;
  logic [1:0][8:0][15:0]       ring_side_gamut_coef;
  logic [1:0][KNEES-1:0][15:0] ring_side_knee_position;
  logic [1:0][KNEES-1:0][15:0] ring_side_knee_gain;
  logic [1:0][KNEES-1:0][15:0] ring_side_knee_slope;

  // Active copies
  logic                        output_enable;
  logic [1:0]                  plane_enable;
  logic                        cursor_enable;
  logic                        plane_order;
  logic [1:0]                  eotf_bank;
  logic                        oetf_bank;
  logic [1:0]                  plane_clock_enable;
  logic                        cursor_clock_enable;
  logic [1:0]                  plane_reset;
  logic                        cursor_reset;
  logic [2:0][15:0]            background;
  logic [12:0]                 cursor_x;
  logic [12:0]                 cursor_y;
  logic [1:0][8:0][15:0]       csc_coef;
  logic [1:0][2:0][10:0]       csc_pre_offset;
  logic [1:0][2:0][10:0]       csc_post_offset;
  logic [1:0][8:0][15:0]       gamut_coef;
  logic [1:0][KNEES-1:0][15:0] knee_position;
  logic [1:0][KNEES-1:0][15:0] knee_gain;
  logic [1:0][KNEES-1:0][15:0] knee_slope;

  // Frame-start copy
  logic                        frame_start;
  logic                        copy_request;
  logic                        copy_acknowledge;
  logic [2:0]                  copy_pointer;
  logic                        first_copy_done;
  logic                        drain_enable;

  // Curve writes
  logic                        curve_address_write;
  logic                        curve_data_write;
  logic [1:0]                  curve_set;
  logic [31:0]                 curve_value;
  logic [2:0][8:0]             curve_address;
  logic [2:0]                  curve_word_last;
  logic [2:0]                  curve_free_count;
  logic [2:0]                  curve_write_pointer;
  logic [2:0]                  curve_read_pointer;
  logic                        curve_write_pending;
  logic [8:0]                  curve_write_enable;
  logic [7:0]                  curve_write_address;
  logic [127:0]                curve_write_data;

  // Pixel pipeline
  logic [1:0]                  plane_valid;
  logic [1:0][39:0]            plane_data;
  logic [1:0]                  eotf_read_enable;
  logic [1:0][2:0][7:0]        eotf_read_address;
  logic [1:0][2:0][127:0]      eotf_read_data;
  logic [1:0]                  linear_valid;
  logic [1:0][9:0]             linear_alpha;
  logic [1:0][2:0][15:0]       linear_rgb;
  logic [2:0][15:0]            blend_rgb;
  logic                        curve_valid;
  logic                        oetf_read_enable;
  logic [2:0][7:0]             oetf_read_address;
  logic [2:0][127:0]           oetf_read_data;
  logic [2:0][9:0]             code;

  // Cursor
  logic                        position_valid;
  logic [12:0]                 position_column;
  logic [12:0]                 position_line;
  logic                        final_valid;
  logic                        buffer_read_enable;
  logic [5:0]                  buffer_read_address;
  logic [255:0]                buffer_read_data;
  logic                        buffer_write_enable;
  logic [5:0]                  buffer_write_address;
  logic [255:0]                buffer_write_data;
  logic                        buffer_clock_enable;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  ovl_clock_mux u_clock_mux (
    .clk_hi        (clk_hi),
    .clk_vid       (clk_vid),
    .clk_scan      (clk_scan),
    .clk_ring      (clk_ring),
    .clk_sel       (clk_sel),
    .rst_pix_n     (rst_pix_n),
    .scan_mode     (scan_mode),
    .clk_pix       (clk_pix),
    .clk_ring_root (clk_ring_root)
  );

  ovl_reset_sync u_pixel_reset_sync (
    .clk       (clk_pix),
    .reset_n   (rst_pix_n),
    .scan_mode (scan_mode),
    .reset     (pixel_reset)
  );

  ovl_reset_sync u_ring_reset_sync (
    .clk       (clk_ring_root),
    .reset_n   (rst_ring_n),
    .scan_mode (scan_mode),
    .reset     (ring_reset)
  );

  ovl_clock_gate u_plane0_clock_gate (
    .clk         (clk_pix),
    .enable      (plane_clock_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_plane[0])
  );

  ovl_clock_gate u_plane1_clock_gate (
    .clk         (clk_pix),
    .enable      (plane_clock_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_plane[1])
  );

  ovl_clock_gate u_cursor_clock_gate (
    .clk         (clk_pix),
    .enable      (cursor_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_cursor)
  );

  // ==========================================================================
  // Register ring and settings
  // ==========================================================================

  ovl_ring_node #(
    .KNEES (KNEES)
  ) u_ring_node (
    .clk                       (clk_ring_root),
    .rst                       (ring_reset),
    .link_reset                (ring_link_reset),
    .scan_en                   (scan_en),
    .ring_in_valid             (ring_in_valid),
    .ring_in_sop               (ring_in_sop),
    .ring_in_data              (ring_in_data),
    .ring_out_valid            (ring_out_valid),
    .ring_out_sop              (ring_out_sop),
    .ring_out_data             (ring_out_data),
    .ring_side_control         (ring_side_control),
    .ring_side_background      (ring_side_background),
    .ring_side_cursor_x        (ring_side_cursor_x),
    .ring_side_cursor_y        (ring_side_cursor_y),
    .ring_side_csc_coef        (ring_side_csc_coef),
    .ring_side_csc_pre_offset  (ring_side_csc_pre_offset),
    .ring_side_csc_post_offset (ring_side_csc_post_offset),
    .ring_side_gamut_coef      (ring_side_gamut_coef),
    .ring_side_knee_position   (ring_side_knee_position),
    .ring_side_knee_gain       (ring_side_knee_gain),
    .ring_side_knee_slope      (ring_side_knee_slope),
    .curve_address_write       (curve_address_write),
    .curve_data_write          (curve_data_write),
    .curve_set                 (curve_set),
    .curve_value               (curve_value),
    .curve_address             (curve_address),
    .curve_word_last           (curve_word_last),
    .curve_free_count          (curve_free_count),
    .curve_write_pointer       (curve_write_pointer),
    .copy_request              (copy_request),
    .copy_acknowledge          (copy_acknowledge),
    .copy_pointer              (copy_pointer),
    .pixel_reset               (pixel_reset),
    .first_copy_done           (first_copy_done)
  );

  ovl_curve_write u_curve_write (
    .ring_clk           (clk_ring_root),
    .ring_rst           (ring_reset),
    .pixel_clk          (clk_pix),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .address_write      (curve_address_write),
    .data_write         (curve_data_write),
    .write_set          (curve_set),
    .write_value        (curve_value),
    .curve_address      (curve_address),
    .word_last          (curve_word_last),
    .free_count         (curve_free_count),
    .write_pointer      (curve_write_pointer),
    .ring_link_reset    (ring_link_reset),
    .pixel_link_reset   (pixel_link_reset),
    .drain_enable       (drain_enable),
    .eotf_bank          (eotf_bank),
    .oetf_bank          (oetf_bank),
    .eotf_read_enable   (eotf_read_enable),
    .plane_enable       (plane_enable),
    .oetf_read_enable   (oetf_read_enable),
    .read_pointer       (curve_read_pointer),
    .write_pending      (curve_write_pending),
    .sram_write_enable  (curve_write_enable),
    .sram_write_address (curve_write_address),
    .sram_write_data    (curve_write_data)
  );

  ovl_settings #(
    .KNEES (KNEES)
  ) u_settings (
    .clk                       (clk_pix),
    .rst                       (pixel_reset),
    .link_reset                (pixel_link_reset),
    .scan_en                   (scan_en),
    .ring_side_control         (ring_side_control),
    .ring_side_background      (ring_side_background),
    .ring_side_cursor_x        (ring_side_cursor_x),
    .ring_side_cursor_y        (ring_side_cursor_y),
    .ring_side_csc_coef        (ring_side_csc_coef),
    .ring_side_csc_pre_offset  (ring_side_csc_pre_offset),
    .ring_side_csc_post_offset (ring_side_csc_post_offset),
    .ring_side_gamut_coef      (ring_side_gamut_coef),
    .ring_side_knee_position   (ring_side_knee_position),
    .ring_side_knee_gain       (ring_side_knee_gain),
    .ring_side_knee_slope      (ring_side_knee_slope),
    .frame_start               (frame_start),
    .copy_request              (copy_request),
    .copy_acknowledge          (copy_acknowledge),
    .copy_pointer              (copy_pointer),
    .curve_read_pointer        (curve_read_pointer),
    .curve_write_pending       (curve_write_pending),
    .drain_enable              (drain_enable),
    .first_copy_done           (first_copy_done),
    .output_enable             (output_enable),
    .plane_enable              (plane_enable),
    .cursor_enable             (cursor_enable),
    .plane_order               (plane_order),
    .eotf_bank                 (eotf_bank),
    .oetf_bank                 (oetf_bank),
    .plane_clock_enable        (plane_clock_enable),
    .cursor_clock_enable       (cursor_clock_enable),
    .plane_reset               (plane_reset),
    .cursor_reset              (cursor_reset),
    .background                (background),
    .cursor_x                  (cursor_x),
    .cursor_y                  (cursor_y),
    .csc_coef                  (csc_coef),
    .csc_pre_offset            (csc_pre_offset),
    .csc_post_offset           (csc_post_offset),
    .gamut_coef                (gamut_coef),
    .knee_position             (knee_position),
    .knee_gain                 (knee_gain),
    .knee_slope                (knee_slope)
  );

  // ==========================================================================
  // Pixel pipeline
  // ==========================================================================

  ovl_timing u_timing (
    .clk             (clk_pix),
    .rst             (pixel_reset),
    .in_valid        (in_valid),
    .in_sof          (in_sof),
    .in_eol          (in_eol),
    .in_eof          (in_eof),
    .in_p0_valid     (in_p0_valid),
    .in_p1_valid     (in_p1_valid),
    .in_p0_data      (in_p0_data),
    .in_p1_data      (in_p1_data),
    .plane_enable    (plane_enable),
    .plane_valid     (plane_valid),
    .plane_data      (plane_data),
    .curve_valid     (curve_valid),
    .position_valid  (position_valid),
    .position_column (position_column),
    .position_line   (position_line),
    .final_valid     (final_valid),
    .out_valid       (out_valid),
    .out_sof         (out_sof),
    .out_eol         (out_eol),
    .out_eof         (out_eof),
    .frame_start     (frame_start)
  );

  ovl_plane #(
    .KNEES (KNEES)
  ) u_plane0 (
    .clk               (clk_plane[0]),
    .rst               (plane_reset[0]),
    .enable            (plane_enable[0]),
    .in_valid          (plane_valid[0]),
    .in_data           (plane_data[0]),
    .csc_coef          (csc_coef[0]),
    .csc_pre_offset    (csc_pre_offset[0]),
    .csc_post_offset   (csc_post_offset[0]),
    .gamut_coef        (gamut_coef[0]),
    .knee_position     (knee_position[0]),
    .knee_gain         (knee_gain[0]),
    .knee_slope        (knee_slope[0]),
    .eotf_bank         (eotf_bank[0]),
    .eotf_read_enable  (eotf_read_enable[0]),
    .eotf_read_address (eotf_read_address[0]),
    .eotf_read_data    (eotf_read_data[0]),
    .out_valid         (linear_valid[0]),
    .out_alpha         (linear_alpha[0]),
    .out_rgb           (linear_rgb[0])
  );

  ovl_plane #(
    .KNEES (KNEES)
  ) u_plane1 (
    .clk               (clk_plane[1]),
    .rst               (plane_reset[1]),
    .enable            (plane_enable[1]),
    .in_valid          (plane_valid[1]),
    .in_data           (plane_data[1]),
    .csc_coef          (csc_coef[1]),
    .csc_pre_offset    (csc_pre_offset[1]),
    .csc_post_offset   (csc_post_offset[1]),
    .gamut_coef        (gamut_coef[1]),
    .knee_position     (knee_position[1]),
    .knee_gain         (knee_gain[1]),
    .knee_slope        (knee_slope[1]),
    .eotf_bank         (eotf_bank[1]),
    .eotf_read_enable  (eotf_read_enable[1]),
    .eotf_read_address (eotf_read_address[1]),
    .eotf_read_data    (eotf_read_data[1]),
    .out_valid         (linear_valid[1]),
    .out_alpha         (linear_alpha[1]),
    .out_rgb           (linear_rgb[1])
  );

  ovl_blend u_blend (
    .clk          (clk_pix),
    .plane0_valid (linear_valid[0]),
    .plane0_alpha (linear_alpha[0]),
    .plane0_rgb   (linear_rgb[0]),
    .plane1_valid (linear_valid[1]),
    .plane1_alpha (linear_alpha[1]),
    .plane1_rgb   (linear_rgb[1]),
    .plane_order  (plane_order),
    .background   (background),
    .out_rgb      (blend_rgb)
  );

  ovl_oetf u_oetf (
    .clk          (clk_pix),
    .rst          (pixel_reset),
    .in_valid     (curve_valid),
    .in_rgb       (blend_rgb),
    .bank         (oetf_bank),
    .read_enable  (oetf_read_enable),
    .read_address (oetf_read_address),
    .read_data    (oetf_read_data),
    .out_code     (code)
  );

  ovl_cursor u_cursor (
    .clk                  (clk_pix),
    .read_clk             (clk_cursor),
    .rst                  (pixel_reset),
    .read_reset           (cursor_reset),
    .scan_en              (scan_en),
    .cur_wr_valid         (cur_wr_valid),
    .cur_wr_addr          (cur_wr_addr),
    .cur_wr_data          (cur_wr_data),
    .position_valid       (position_valid),
    .position_column      (position_column),
    .position_line        (position_line),
    .cursor_enable        (cursor_enable),
    .cursor_x             (cursor_x),
    .cursor_y             (cursor_y),
    .code                 (code),
    .final_valid          (final_valid),
    .output_enable        (output_enable),
    .buffer_read_enable   (buffer_read_enable),
    .buffer_read_address  (buffer_read_address),
    .buffer_read_data     (buffer_read_data),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .out_rgb              (out_rgb)
  );

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  // Curve SRAM write enables follow the curve index, set times 3 plus channel.
  ovl_sram_256x128 u_p0_eotf_r (
    .clk           (clk_pix),
    .read_enable   (eotf_read_enable[0]),
    .read_address  (eotf_read_address[0][0]),
    .read_data     (eotf_read_data[0][0]),
    .write_enable  (curve_write_enable[0]),
    .write_address (curve_write_address),
    .write_data    (curve_write_data)
  );

  ovl_sram_256x128 u_p0_eotf_g (
    .clk           (clk_pix),
    .read_enable   (eotf_read_enable[0]),
    .read_address  (eotf_read_address[0][1]),
    .read_data     (eotf_read_data[0][1]),
    .write_enable  (curve_write_enable[1]),
    .write_address (curve_write_address),
    .write_data    (curve_write_data)
  );

  ovl_sram_256x128 u_p0_eotf_b (
    .clk           (clk_pix),
    .read_enable   (eotf_read_enable[0]),
    .read_address  (eotf_read_address[0][2]),
    .read_data     (eotf_read_data[0][2]),
    .write_enable  (curve_write_enable[2]),
    .write_address (curve_write_address),
    .write_data    (curve_write_data)
  );

  ovl_sram_256x128 u_p1_eotf_r (
    .clk           (clk_pix),
    .read_enable   (eotf_read_enable[1]),
    .read_address  (eotf_read_address[1][0]),
    .read_data     (eotf_read_data[1][0]),
    .write_enable  (curve_write_enable[3]),
    .write_address (curve_write_address),
    .write_data    (curve_write_data)
  );

  ovl_sram_256x128 u_p1_eotf_g (
    .clk           (clk_pix),
    .read_enable   (eotf_read_enable[1]),
    .read_address  (eotf_read_address[1][1]),
    .read_data     (eotf_read_data[1][1]),
    .write_enable  (curve_write_enable[4]),
    .write_address (curve_write_address),
    .write_data    (curve_write_data)
  );

  ovl_sram_256x128 u_p1_eotf_b (
    .clk           (clk_pix),
    .read_enable   (eotf_read_enable[1]),
    .read_address  (eotf_read_address[1][2]),
    .read_data     (eotf_read_data[1][2]),
    .write_enable  (curve_write_enable[5]),
    .write_address (curve_write_address),
    .write_data    (curve_write_data)
  );

  ovl_sram_256x128 u_oetf_r (
    .clk           (clk_pix),
    .read_enable   (oetf_read_enable),
    .read_address  (oetf_read_address[0]),
    .read_data     (oetf_read_data[0]),
    .write_enable  (curve_write_enable[6]),
    .write_address (curve_write_address),
    .write_data    (curve_write_data)
  );

  ovl_sram_256x128 u_oetf_g (
    .clk           (clk_pix),
    .read_enable   (oetf_read_enable),
    .read_address  (oetf_read_address[1]),
    .read_data     (oetf_read_data[1]),
    .write_enable  (curve_write_enable[7]),
    .write_address (curve_write_address),
    .write_data    (curve_write_data)
  );

  ovl_sram_256x128 u_oetf_b (
    .clk           (clk_pix),
    .read_enable   (oetf_read_enable),
    .read_address  (oetf_read_address[2]),
    .read_data     (oetf_read_data[2]),
    .write_enable  (curve_write_enable[8]),
    .write_address (curve_write_address),
    .write_data    (curve_write_data)
  );

  // The cursor buffer's own gate runs in every cycle with a read or a queue
  // pop. It takes clk_pix and never the cursor unit's clock, because a copy
  // that turns the cursor off must not stop a queued word.
  assign buffer_clock_enable = buffer_read_enable | buffer_write_enable | pixel_reset;

  ovl_clock_gate u_cursor_buffer_gate (
    .clk         (clk_pix),
    .enable      (buffer_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_cursor_buffer)
  );

  ovl_sram_64x256 u_cursor_buffer (
    .clk           (clk_cursor_buffer),
    .read_enable   (buffer_read_enable),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data),
    .write_enable  (buffer_write_enable),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data)
  );

endmodule
