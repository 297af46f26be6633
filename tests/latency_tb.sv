// ============================================================================
// latency_tb.sv  Pipeline latency measured in one clock mode
// ============================================================================

`timescale 1ns/100fs

module latency_tb;

  localparam int      LATENCY_LIMIT = 36;
  localparam realtime HI_HALF       = 0.4715;
  localparam realtime VID_HALF      = 0.8415;
  localparam realtime RING_HALF     = 2.5;

  // Test raster
  localparam int WIDTH          = 64;
  localparam int LINES          = 6;
  localparam int LINE_BLANKING  = 16;
  localparam int FRAME_BLANKING = 200;
  localparam int GAP_RATE       = 8;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic scan_mode = 1'b0;
  logic scan_en   = 1'b0;

  `include "ovl_dut.svh"

  // The mux output itself, ahead of any tree
  wire clk_pix = dut.u_clock_mux.clk_pix;

  `include "ovl_stimulus.svh"

  // ==========================================================================
  // Options and clocks
  // ==========================================================================
  int select_lo = 0;

  initial begin
    void'($value$plusargs("clk_sel=%d", select_lo));
    clk_sel = select_lo[0];
  end

  initial begin
    forever begin
      #(HI_HALF) clk_hi = ~clk_hi;
    end
  end

  initial begin
    #0.2;
    forever begin
      #(VID_HALF) clk_vid = ~clk_vid;
    end
  end

  initial begin
    #0.35;
    forever begin
      #(RING_HALF) clk_ring = ~clk_ring;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #100000;
    fail("watchdog: the run did not finish");
    finish_test();
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // The latency is not assumed. It is taken from the first frame's in_sof and
  // out_sof, and every later clock of the east port, markers and colours, must
  // then repeat the west port exactly that many clocks later.
  int unsigned count;
  string       mode;

  initial begin
    $timeformat(-9, 3, " ns", 10);
    #0.001;
    mode = clk_sel ? "lo" : "hi";
    $display("latency: mode %s", mode);

    // Power-up
    #30;
    rst_ring_n = 1'b1;
    #3.1;
    rst_pix_n = 1'b1;
    repeat (6) begin
      @(negedge clk_ring);
    end
    checking = 1'b1;

    // Curves into the hidden bank 1
    ring_poll(ADDRESS_STATUS, 32'h5, 32'h4, 200);
    program_knees();
    for (int channel = 0; channel < 3; channel++) begin
      load_eotf(1, 0, channel, 0, EOTF_WORDS);
      load_oetf(channel, 0, 1);
      load_oetf(channel, OETF_FIRST_WORD, OETF_WORDS);
    end
    ring_write(ADDRESS_CTRL, CTRL_OUT_ENABLE | CTRL_PLANE0_ENABLE | CTRL_P0_EOTF_BANK | CTRL_OETF_BANK);
    ring_poll(ADDRESS_CURVE_FIFO_FREE, 32'hF, 32'd4, 400);

    // Dark frame, then two frames with the curves
    frame_count(count);
    stream_frame(WIDTH, LINES, LINE_BLANKING, GAP_RATE, 1'b1, FRAME_BLANKING);
    wait_frame_count(count + 1);
    output_dark = 1'b0;
    active_bank = 1;
    stream_frame(WIDTH, LINES, LINE_BLANKING, GAP_RATE, 1'b1, FRAME_BLANKING);
    stream_frame(WIDTH, LINES, LINE_BLANKING, GAP_RATE, 1'b1, FRAME_BLANKING);

    // Summary
    $display("%0d positions checked for markers, %0d colours, %0d frames", pixels_checked, colours_checked,
             sof_latency.size());
    if (latency < 0) begin
      fail("no out_sof seen");
    end else if (latency > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d clocks, the limit is %0d", latency, LATENCY_LIMIT));
    end
    if (sof_latency.size() != 3 || colours_checked < 2 * WIDTH * LINES) begin
      fail("frames or colours missing at the east port");
    end
    $display("FIGURE %s_latency_clocks %0d", mode, latency);
    finish_test();
  end

endmodule
