// ============================================================================
// reset_x_tb.sv  Four-state power-up reset from an unknown state
// ============================================================================

`timescale 1ns/100fs

module reset_x_tb;

  localparam realtime HI_HALF         = 0.4715;
  localparam realtime VID_HALF        = 0.8415;
  localparam realtime RING_HALF       = 2.5;
  localparam realtime RESET_HOLD      = 40.0;
  localparam int      MIN_EDGES       = 500;
  localparam int      MIN_GATED_EDGES = 4;

  // First frame
  localparam int WIDTH          = 64;
  localparam int LINES          = 4;
  localparam int LINE_BLANKING  = 16;
  localparam int FRAME_BLANKING = 200;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  // Only the ports are driven. Every register and memory starts unknown.
  logic scan_mode = 1'b0;
  logic scan_en   = 1'b0;

  `include "ovl_dut.svh"

  wire clk_pix = dut.u_clock_mux.clk_pix;

  `include "ovl_stimulus.svh"

  // ==========================================================================
  // Options and clocks
  // ==========================================================================
  int select_lo = 0;
  bit hi_still = 1'b0;
  bit vid_still = 1'b0;

  initial begin
    void'($value$plusargs("clk_sel=%d", select_lo));
    hi_still = $test$plusargs("hi_still");
    vid_still = $test$plusargs("vid_still");
    clk_sel = select_lo[0];
  end

  initial begin
    #0.01;
    if (!hi_still) begin
      forever begin
        #(HI_HALF) clk_hi = ~clk_hi;
      end
    end
  end

  initial begin
    #0.2;
    if (!vid_still) begin
      forever begin
        #(VID_HALF) clk_vid = ~clk_vid;
      end
    end
  end

  initial begin
    #0.35;
    forever begin
      #(RING_HALF) clk_ring = ~clk_ring;
    end
  end

  // ==========================================================================
  // Unknown controls after the reset
  // ==========================================================================
  // Valid bits of the gated plane and cursor pipelines, and the enables of
  // all ten SRAMs
  function automatic logic [31:0] plane0_valid_bits();
    return {dut.u_plane0.u_csc.valid_1, dut.u_plane0.u_csc.valid_2, dut.u_plane0.u_csc.valid_3,
            dut.u_plane0.u_csc.out_valid, dut.u_plane0.u_eotf.read_enable, dut.u_plane0.u_eotf.valid_6,
            dut.u_plane0.u_eotf.out_valid, dut.u_plane0.u_tone_map.valid, dut.u_plane0.u_tone_map.out_valid,
            dut.u_plane0.u_gamut.valid_16, dut.u_plane0.u_gamut.valid_17, dut.u_plane0.u_gamut.out_valid};
  endfunction

  function automatic logic [31:0] plane1_valid_bits();
    return {dut.u_plane1.u_csc.valid_1, dut.u_plane1.u_csc.valid_2, dut.u_plane1.u_csc.valid_3,
            dut.u_plane1.u_csc.out_valid, dut.u_plane1.u_eotf.read_enable, dut.u_plane1.u_eotf.valid_6,
            dut.u_plane1.u_eotf.out_valid, dut.u_plane1.u_tone_map.valid, dut.u_plane1.u_tone_map.out_valid,
            dut.u_plane1.u_gamut.valid_16, dut.u_plane1.u_gamut.valid_17, dut.u_plane1.u_gamut.out_valid};
  endfunction

  function automatic logic [15:0] cursor_valid_bits();
    return {dut.u_cursor.write_valid, dut.u_cursor.staging_valid, dut.u_cursor.queue_valid,
            dut.u_cursor.valid_25, dut.u_cursor.buffer_read_enable, dut.u_cursor.cover_26,
            dut.u_cursor.read_27, dut.u_cursor.cover_27, dut.u_cursor.cover_28, dut.u_cursor.cover_29};
  endfunction

  function automatic logic [19:0] sram_enables();
    return {dut.u_p0_eotf_r.u_macro.ce_in, dut.u_p0_eotf_r.u_macro.we_in,
            dut.u_p0_eotf_g.u_macro.ce_in, dut.u_p0_eotf_g.u_macro.we_in,
            dut.u_p0_eotf_b.u_macro.ce_in, dut.u_p0_eotf_b.u_macro.we_in,
            dut.u_p1_eotf_r.u_macro.ce_in, dut.u_p1_eotf_r.u_macro.we_in,
            dut.u_p1_eotf_g.u_macro.ce_in, dut.u_p1_eotf_g.u_macro.we_in,
            dut.u_p1_eotf_b.u_macro.ce_in, dut.u_p1_eotf_b.u_macro.we_in,
            dut.u_oetf_r.u_macro.ce_in, dut.u_oetf_r.u_macro.we_in,
            dut.u_oetf_g.u_macro.ce_in, dut.u_oetf_g.u_macro.we_in,
            dut.u_oetf_b.u_macro.ce_in, dut.u_oetf_b.u_macro.we_in,
            dut.u_cursor_buffer.u_macro.ce_in, dut.u_cursor_buffer.u_macro.we_in};
  endfunction

  bit          watching = 1'b0;
  bit          first_frame = 1'b0;
  int unsigned pixel_samples = 0;
  int unsigned ring_samples = 0;
  int unsigned unknown_reports = 0;
  int unsigned clk_pix_rises = 0;
  int unsigned dark_samples = 0;

  function automatic void unknown(input string what, input logic [31:0] value);
    if (unknown_reports < 20) begin
      fail($sformatf("%s unknown after the reset: %b", what, value));
    end
    unknown_reports++;
  endfunction

  always @(clk_pix) begin
    if (watching) begin
      if ($isunknown(clk_pix)) begin
        unknown("clk_pix", clk_pix);
      end else if (clk_pix == 1'b1) begin
        clk_pix_rises++;
      end
    end
  end

  // Gated registers must see clean clock edges while their reset holds them,
  // whatever their enables. The unit gates come first, then the copy gates,
  // the cursor buffer's own gate, the cursor write gate and the gate of the
  // curve SRAMs' write data register. That register's gate takes the pixel
  // half's link reset, which the ring reset asserts, and every other gate
  // the pixel reset.
  localparam int GATES = 9;

  localparam string GATE_NAMES [GATES] = '{
    "plane 0", "plane 1", "cursor", "plane 0 copy", "plane 1 copy", "output copy", "cursor buffer",
    "cursor write", "curve write data"
  };

  function automatic logic [GATES-1:0] gated_clocks();
    return {dut.u_curve_write.clk_write_data, dut.u_cursor.clk_write, dut.clk_cursor_buffer,
            dut.u_settings.clk_output_copy, dut.u_settings.clk_plane_copy, dut.clk_cursor, dut.clk_plane};
  endfunction

  function automatic logic [GATES-1:0] gate_resets();
    return {dut.u_curve_write.pixel_link_reset, {(GATES - 1){dut.pixel_reset}}};
  endfunction

  int unsigned       gated_rises [GATES] = '{default: 0};
  logic [GATES-1:0]  gated_previous = 'x;

  always @(dut.clk_plane[0] or dut.clk_plane[1] or dut.clk_cursor or dut.u_settings.clk_plane_copy[0]
           or dut.u_settings.clk_plane_copy[1] or dut.u_settings.clk_output_copy or dut.clk_cursor_buffer
           or dut.u_cursor.clk_write or dut.u_curve_write.clk_write_data) begin
    logic [GATES-1:0] gated_now;
    logic [GATES-1:0] resets;
    gated_now = gated_clocks();
    resets = gate_resets();
    for (int gate = 0; gate < GATES; gate++) begin
      if (gated_previous[gate] === 1'b0 && gated_now[gate] === 1'b1 && resets[gate] === 1'b1) begin
        gated_rises[gate]++;
      end
    end
    gated_previous = gated_now;
  end

  always @(negedge clk_pix) begin
    if (watching) begin
      pixel_samples++;
      if ($isunknown({out_valid, out_sof, out_eol, out_eof})) begin
        unknown("out_valid, out_sof, out_eol, out_eof", {out_valid, out_sof, out_eol, out_eof});
      end
      if ($isunknown(plane0_valid_bits())) begin
        unknown("plane 0 valid bits", plane0_valid_bits());
      end
      if ($isunknown(plane1_valid_bits())) begin
        unknown("plane 1 valid bits", plane1_valid_bits());
      end
      if ($isunknown(cursor_valid_bits())) begin
        unknown("cursor valid bits", cursor_valid_bits());
      end
      if ($isunknown(sram_enables())) begin
        unknown("SRAM read and write enables", sram_enables());
      end
      if ($isunknown(gated_clocks())) begin
        unknown("gated clocks", gated_clocks());
      end
      if (first_frame) begin
        dark_samples++;
        if (out_rgb !== '0) begin
          fail($sformatf("out_rgb %h in the first frame after the reset, expected 0", out_rgb));
        end
      end
    end
  end

  always @(negedge clk_ring) begin
    if (watching) begin
      ring_samples++;
      if ($isunknown({ring_out_valid, ring_out_sop})) begin
        unknown("ring_out_valid, ring_out_sop", {ring_out_valid, ring_out_sop});
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #50000;
    fail($sformatf("watchdog: %0d clk_pix edges after the reset, pixel reset %b", clk_pix_rises,
                   dut.pixel_reset));
    finish_test();
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] value;
    $timeformat(-9, 3, " ns", 10);
    #0.5;
    if (!$isunknown(out_valid) || !$isunknown(dut.u_settings.first_copy_done)) begin
      fail("the run did not start from an unknown state");
    end
    $display("reset_x: clk_sel %0d, clk_hi %s, clk_vid %s", clk_sel, hi_still ? "held" : "running",
             vid_still ? "held" : "running");

    // Both resets from power-up
    #(RESET_HOLD - 0.5);
    watching = 1'b1;
    rst_ring_n = 1'b1;
    rst_pix_n = 1'b1;
    checking = 1'b1;

    for (int gate = 0; gate < GATES; gate++) begin
      if (gated_rises[gate] < MIN_GATED_EDGES) begin
        fail($sformatf("%s clock rose %0d times in the reset, expected %0d or more", GATE_NAMES[gate],
                       gated_rises[gate], MIN_GATED_EDGES));
      end
    end

    // The pixel reset must release on the selected clock alone.
    repeat (8) begin
      @(negedge clk_pix);
    end
    if (dut.pixel_reset !== 1'b0) begin
      fail($sformatf("pixel reset %b eight clk_pix edges after rst_pix_n rose", dut.pixel_reset));
    end

    // First frame at once, dark throughout
    first_frame = 1'b1;
    fork
      stream_frame(WIDTH, LINES, LINE_BLANKING, 0, 1'b1, 40);
      begin
        repeat (4) begin
          @(negedge clk_ring);
        end
        if (dut.ring_reset !== 1'b0) begin
          fail($sformatf("ring reset %b four clk_ring edges after rst_ring_n rose", dut.ring_reset));
        end
      end
    join
    first_frame = 1'b0;

    // The ring node answers, and the first copy has completed.
    ring_read(ADDRESS_ID, value);
    if (value !== 32'h4F56_4C02) begin
      fail($sformatf("ID read %h", value));
    end
    ring_poll(ADDRESS_STATUS, 32'h7, 32'h4, 200);
    idle_cycles(FRAME_BLANKING);

    if (clk_pix_rises < MIN_EDGES) begin
      fail($sformatf("clk_pix rose %0d times after the reset, expected %0d or more", clk_pix_rises, MIN_EDGES));
    end
    if (sof_latency.size() != 1) begin
      fail("the first frame did not leave the east port");
    end
    $display("gated clock edges in the reset: plane 0 %0d, plane 1 %0d, cursor %0d, plane 0 copy %0d, plane 1 copy %0d, output copy %0d, cursor buffer %0d, cursor write %0d, curve write data %0d",
             gated_rises[0], gated_rises[1], gated_rises[2], gated_rises[3], gated_rises[4], gated_rises[5],
             gated_rises[6], gated_rises[7], gated_rises[8]);
    $display("%0d clk_pix edges, %0d pixel samples, %0d ring samples, %0d dark samples of the first frame",
             clk_pix_rises, pixel_samples, ring_samples, dark_samples);
    finish_test();
  end

endmodule
