// ============================================================================
// switching_tb.sv  HI-LO-HI clock switching with streaming pixels
// ============================================================================

`timescale 1ns/100fs

module switching_tb;

  localparam int      LATENCY        = 32;
  localparam realtime VID_HALF       = 0.8415;
  localparam realtime RING_HALF      = 2.5;
  localparam realtime RESET_DELAY    = 0.060;
  localparam int      CYCLE_LIMIT    = 50000;

  // Select changes before a switch has completed, and pixel resets during one
  localparam realtime SELECT_DELAY   = 0.050;
  localparam realtime SWITCH_SETTLE  = 40.0;
  localparam realtime SHORTEST_BACK  = 0.1;
  localparam realtime LONGEST_BACK   = 6.0;
  localparam int      HI_REVERSALS   = 40;
  localparam int      LO_REVERSALS   = 40;
  localparam realtime SWITCH_RESET   = 0.100;
  localparam realtime LATEST_RESET   = 4.5;
  localparam realtime RESET_STEP     = 0.4;
  localparam realtime RESET_LENGTH   = 10.0;
  localparam int      BASE_FRAMES    = 13;

  // Test raster
  localparam int WIDTH          = 64;
  localparam int LINES          = 6;
  localparam int LINE_BLANKING  = 16;
  localparam int FRAME_BLANKING = 200;
  localparam int LONG_WIDTH     = 1024;
  localparam int GAP_RATE       = 16;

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
  // Grade
  // ==========================================================================
  // Each run names the hi period of its grade and the shortest phase allowed
  // at the mux output, so that no run is judged by another grade's bound.
  realtime hi_half = 0.0;
  realtime shortest_phase = 0.0;

  initial begin
    real period_ns;
    real phase_ps;
    if (!$value$plusargs("period_ns=%f", period_ns) || !$value$plusargs("shortest_phase_ps=%f", phase_ps)
        || period_ns <= 0.0 || phase_ps <= 0.0) begin
      fail("switching: +period_ns and +shortest_phase_ps must both be given");
      finish_test();
    end
    hi_half = period_ns / 2.0;
    shortest_phase = phase_ps / 1000.0;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both sources run throughout, each with exact half periods.
  initial begin
    wait (hi_half > 0.0);
    forever begin
      #(hi_half) clk_hi = ~clk_hi;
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
  // Pulse widths at the mux output
  // ==========================================================================
  bit      watching = 1'b0;
  bit      edge_seen = 1'b0;
  realtime last_edge = 0.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime longest_low = 0.0;
  int      edges = 0;
  int      short_phases = 0;

  always @(clk_pix) begin
    realtime phase;
    if (watching) begin
      if ($isunknown(clk_pix)) begin
        fail($sformatf("clk_pix unknown at %0t", $realtime));
      end else begin
        if (edge_seen) begin
          phase = $realtime - last_edge;
          if (clk_pix == 1'b0 && phase < shortest_high) begin
            shortest_high = phase;
          end
          if (clk_pix == 1'b1 && phase < shortest_low) begin
            shortest_low = phase;
          end
          if (clk_pix == 1'b1 && phase > longest_low) begin
            longest_low = phase;
          end
          if (phase < shortest_phase - 0.0001) begin
            short_phases++;
            fail($sformatf("clk_pix %s phase of %0.1f ps ending at %0.1f ps", clk_pix ? "low" : "high",
                           phase * 1000.0, $realtime * 1000.0));
          end
        end
        edges++;
        edge_seen = 1'b1;
        last_edge = $realtime;
      end
    end
  end

  // ==========================================================================
  // Enables at the final cell of the mux
  // ==========================================================================
  // hi_gate and lo_gate enable clk_hi and clk_vid at u_pix_root, the AND-OR
  // cell that gives clk_pix. One must be off before the other is on.
  wire hi_gate = dut.u_clock_mux.hi_gate;
  wire lo_gate = dut.u_clock_mux.lo_gate;
  int  both_on = 0;

  always @(hi_gate or lo_gate) begin
    if (watching && hi_gate === 1'b1 && lo_gate === 1'b1) begin
      both_on++;
      fail($sformatf("hi_gate and lo_gate both on at %0.1f ps", $realtime * 1000.0));
    end
  end

  // ==========================================================================
  // Curve SRAM writes
  // ==========================================================================
  int unsigned curve_writes = 0;
  int unsigned reset_writes = 0;

  always @(posedge clk_pix) begin
    if (dut.curve_write_enable !== '0) begin
      curve_writes++;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #200000;
    fail("watchdog: the run did not finish");
    finish_test();
  end

  // ==========================================================================
  // Steps
  // ==========================================================================
  function automatic string mode_name();
    return clk_sel ? "lo" : "hi";
  endfunction

  task automatic checked_frame(input int frame_blanking);
    $display("[%0t] frame in %s, colours checked", $realtime, mode_name());
    stream_frame(WIDTH, LINES, LINE_BLANKING, GAP_RATE, 1'b1, frame_blanking);
  endtask

  // The select changes at a random time in the middle of a frame.
  task automatic switching_frame(input logic select);
    fork
      stream_frame(WIDTH, LINES, LINE_BLANKING, GAP_RATE, 1'b0, FRAME_BLANKING);
      begin
        repeat ($urandom_range(WIDTH * 2, WIDTH * 4)) begin
          @(negedge clk_pix);
        end
        #($urandom_range(1, 1500) * 0.001);
        $display("[%0t] clk_sel %b -> %b in the middle of a frame, pixel cycle %0d", $realtime, clk_sel,
                 select, pixel_cycle);
        clk_sel = select;
      end
    join
  endtask

  task automatic wait_drained();
    ring_poll(ADDRESS_CURVE_FIFO_FREE, 32'hF, 32'd4, 400);
  endtask

  task automatic check_drained(input int unsigned words);
    if (curve_writes != reset_writes + words) begin
      fail($sformatf("%0d curve words written after the pixel reset, expected %0d",
                     curve_writes - reset_writes, words));
    end
  endtask

  task automatic next_frame_count(output int unsigned count);
    frame_count(count);
    count++;
  endtask

  // A pixel reset 60 ps after a rising edge of the selected source, while
  // two acknowledged curve words wait in the FIFO behind the streaming line.
  task automatic reset_frame(input int channel, input int first_word);
    longint      asserted;
    longint      released;
    logic [31:0] free;
    int unsigned writes_before;
    $display("[%0t] long line in %s with a pixel reset behind queued curve words", $realtime, mode_name());
    fork
      stream_frame(LONG_WIDTH, 1, 0, 0, 1'b0, FRAME_BLANKING);
      begin
        repeat (16) begin
          @(negedge clk_pix);
        end
        writes_before = curve_writes;
        load_eotf(1 - active_bank, 1, channel, first_word, 2);
        ring_read(ADDRESS_CURVE_FIFO_FREE, free);
        if (free[3:0] > 4'd3) begin
          fail($sformatf("%0d FIFO entries free before the pixel reset", free[3:0]));
        end
        if (clk_sel) begin
          @(posedge clk_vid);
        end else begin
          @(posedge clk_hi);
        end
        #(RESET_DELAY);
        rst_pix_n = 1'b0;
        asserted = longint'(pixel_cycle);
        if (curve_writes != writes_before) begin
          fail("a curve word reached its SRAM before the pixel reset, so none was queued");
        end
        ignore_from = asserted - LATENCY - 1;
        ignore_to = asserted + 1000000;
        quiet_from = asserted + 4;
        quiet_to = asserted + 1000000;
        $display("[%0t] rst_pix_n falls %0.0f ps after the rising edge, pixel cycle %0d", $realtime,
                 RESET_DELAY * 1000.0, asserted);
        repeat (12) begin
          @(negedge clk_pix);
        end
        #0.2;
        rst_pix_n = 1'b1;
        released = longint'(pixel_cycle);
        reset_writes = curve_writes;
        ignore_to = released + 3;
        quiet_to = released + 3;
        $display("[%0t] rst_pix_n rises, pixel cycle %0d", $realtime, released);
      end
    join
  endtask

  // The source is judged by the clk_pix period once a switch has settled.
  task automatic check_source();
    realtime rise;
    realtime period;
    realtime wanted;
    #(SWITCH_SETTLE);
    @(posedge clk_pix);
    rise = $realtime;
    @(posedge clk_pix);
    period = $realtime - rise;
    wanted = clk_sel ? 2.0 * VID_HALF : 2.0 * hi_half;
    if (period < wanted - 0.001 || period > wanted + 0.001) begin
      fail($sformatf("clk_pix period of %0.1f ps with clk_sel %b", period * 1000.0, clk_sel));
    end
  endtask

  // A checked frame after the reversals or resets
  int unsigned added_frames = 0;

  task automatic resumed_frame();
    checked_frame(FRAME_BLANKING);
    added_frames++;
  endtask

  // A switch in the blanking, with nothing streaming
  task automatic quiet_switch(input logic select);
    $display("[%0t] clk_sel %b -> %b in the blanking", $realtime, clk_sel, select);
    clk_sel = select;
    check_source();
    idle_cycles(8);
  endtask

  // clk_sel changes a time after a rising edge of one source and changes back
  // before the switch can have completed.
  int unsigned reversals = 0;

  task automatic reversal(input bit vid_edge, input realtime offset, input realtime back);
    logic select;
    select = !clk_sel;
    if (vid_edge) begin
      @(posedge clk_vid);
    end else begin
      @(posedge clk_hi);
    end
    #(offset);
    $display("[%0t] clk_sel %b -> %b %0.1f ps after a rising edge of %s, back %0.1f ps later", $realtime,
             clk_sel, select, offset * 1000.0, vid_edge ? "clk_vid" : "clk_hi", back * 1000.0);
    clk_sel = select;
    #(back);
    clk_sel = !select;
    reversals++;
    check_source();
  endtask

  // Frames stream without a colour check while the select is reversed
  // count times. The first three reversals are 50 ps after a rising edge of
  // the selected source and last 2.0, 2.5 and 3.0 ns. The others start at a
  // random phase of either source and last 100 ps to 6 ns.
  task automatic reversal_stream(input int count);
    bit      finished;
    realtime period;
    bit      vid_edge;
    finished = 1'b0;
    fork
      begin
        while (!finished) begin
          stream_frame(LONG_WIDTH, 2, 0, GAP_RATE, 1'b0, FRAME_BLANKING);
          added_frames++;
        end
      end
      begin
        repeat (4) begin
          @(negedge clk_pix);
        end
        for (int index = 0; index < count; index++) begin
          if (index < 3) begin
            reversal(clk_sel, SELECT_DELAY, 2.0 + 0.5 * index);
          end else begin
            vid_edge = 1'($urandom);
            period = vid_edge ? 2.0 * VID_HALF : 2.0 * hi_half;
            reversal(vid_edge, period * $urandom_range(0, 999) / 1000.0,
                     SHORTEST_BACK + (LONGEST_BACK - SHORTEST_BACK) * $urandom_range(0, 1000) / 1000.0);
          end
        end
        finished = 1'b1;
      end
    join
  endtask

  // clk_sel changes 50 ps after a rising edge of the selected source, and
  // rst_pix_n falls during the switch, a time after the change or, when that
  // is below 0, 100 ps after the next rising edge of the old source. It stays
  // low 10 ns, and clk_sel stays put until the reset-exit copy has completed.
  int unsigned switch_resets = 0;

  task automatic reset_in_switch(input realtime fall);
    logic   select;
    longint asserted;
    longint released;
    select = !clk_sel;
    if (select) begin
      @(posedge clk_hi);
    end else begin
      @(posedge clk_vid);
    end
    #(SELECT_DELAY);
    clk_sel = select;
    if (fall < 0.0) begin
      if (select) begin
        @(posedge clk_hi);
      end else begin
        @(posedge clk_vid);
      end
      #(SWITCH_RESET);
    end else begin
      #(fall);
    end
    rst_pix_n = 1'b0;
    asserted = longint'(pixel_cycle);
    ignore_from = asserted - LATENCY - 1;
    ignore_to = asserted + 1000000;
    quiet_from = asserted + 4;
    quiet_to = asserted + 1000000;
    $display("[%0t] clk_sel %b -> %b, rst_pix_n falls %s", $realtime, !select, select,
             (fall < 0.0) ? "100 ps after the next rising edge of the old source"
                          : $sformatf("%0.1f ps after the change", fall * 1000.0));
    #(RESET_LENGTH);
    rst_pix_n = 1'b1;
    released = longint'(pixel_cycle);
    ignore_to = released + 3;
    quiet_to = released + 3;
    switch_resets++;
    ring_poll(ADDRESS_STATUS, 32'h7, 32'h4, 200);
    check_source();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int unsigned count;

  initial begin
    $timeformat(-9, 3, " ns", 10);
    $display("switching: clk_hi %0.1f ps, clk_vid %0.1f ps, shortest phase allowed %0.1f ps",
             2000.0 * hi_half, 2000.0 * VID_HALF, 1000.0 * shortest_phase);

    // Power-up in HI
    #30;
    watching = 1'b1;
    rst_ring_n = 1'b1;
    #3.1;
    rst_pix_n = 1'b1;
    repeat (6) begin
      @(negedge clk_ring);
    end
    latency = LATENCY;
    checking = 1'b1;

    // First copy after the reset, then curves into the hidden bank 1
    ring_poll(ADDRESS_STATUS, 32'h5, 32'h4, 200);
    program_knees();
    for (int channel = 0; channel < 3; channel++) begin
      load_eotf(1, 0, channel, 0, EOTF_WORDS);
      load_oetf(channel, 0, 1);
      load_oetf(channel, OETF_FIRST_WORD, OETF_WORDS);
    end
    ring_write(ADDRESS_CTRL, CTRL_OUT_ENABLE | CTRL_PLANE0_ENABLE | CTRL_P0_EOTF_BANK | CTRL_OETF_BANK);
    wait_drained();

    // Dark frame, whose end makes bank 1 active
    next_frame_count(count);
    $display("[%0t] frame in hi, output dark before the settings are active", $realtime);
    stream_frame(WIDTH, LINES, LINE_BLANKING, GAP_RATE, 1'b1, FRAME_BLANKING);
    wait_frame_count(count);
    output_dark = 1'b0;
    active_bank = 1;

    // The same curves into bank 0, now hidden
    for (int channel = 0; channel < 3; channel++) begin
      load_eotf(0, 0, channel, 0, EOTF_WORDS);
    end
    wait_drained();

    // HI, switch to LO, LO, switch to HI, HI
    checked_frame(FRAME_BLANKING);
    switching_frame(1'b1);
    checked_frame(FRAME_BLANKING);
    switching_frame(1'b0);
    checked_frame(FRAME_BLANKING);

    // Pixel reset in HI; the queued words must reach bank 0 alone
    frame_count(count);
    reset_frame(0, 0);
    wait_frame_count(count + 2);
    wait_drained();
    check_drained(2);
    ring_poll(ADDRESS_STATUS, 32'h7, 32'h4, 200);
    ring_write(ADDRESS_CTRL, CTRL_OUT_ENABLE | CTRL_PLANE0_ENABLE | CTRL_OETF_BANK);
    next_frame_count(count);
    checked_frame(FRAME_BLANKING);
    wait_frame_count(count);
    active_bank = 0;
    checked_frame(FRAME_BLANKING);

    // Back to LO in the blanking, then a pixel reset in LO into bank 1
    $display("[%0t] clk_sel 0 -> 1 in the blanking", $realtime);
    #0.77;
    clk_sel = 1'b1;
    idle_cycles(40);
    checked_frame(FRAME_BLANKING);
    frame_count(count);
    reset_frame(1, 2);
    wait_frame_count(count + 2);
    wait_drained();
    check_drained(2);
    ring_poll(ADDRESS_STATUS, 32'h7, 32'h4, 200);
    ring_write(ADDRESS_CTRL, CTRL_OUT_ENABLE | CTRL_PLANE0_ENABLE | CTRL_P0_EOTF_BANK | CTRL_OETF_BANK);
    next_frame_count(count);
    checked_frame(FRAME_BLANKING);
    wait_frame_count(count);
    active_bank = 1;
    checked_frame(FRAME_BLANKING);

    // clk_sel reversed before the switch has completed, from hi and from lo,
    // while frames stream
    quiet_switch(1'b0);
    reversal_stream(HI_REVERSALS);
    resumed_frame();
    quiet_switch(1'b1);
    reversal_stream(LO_REVERSALS);
    resumed_frame();

    // Pixel resets during a switch, from lo to hi and from hi to lo in turn
    reset_in_switch(-1.0);
    reset_in_switch(-1.0);
    for (realtime fall = SWITCH_RESET; fall < LATEST_RESET + 0.001; fall += RESET_STEP) begin
      reset_in_switch(fall);
      reset_in_switch(fall);
    end
    resumed_frame();
    resumed_frame();
    idle_cycles(LATENCY + 8);

    // Summary
    $display("%0d pixels checked for latency and markers, %0d colours, %0d frames with in_sof to out_sof of %0d clocks",
             pixels_checked, colours_checked, sof_latency.size(), LATENCY);
    $display("clk_pix: %0d edges, shortest high %0.1f ps, shortest low %0.1f ps", edges,
             shortest_high * 1000.0, shortest_low * 1000.0);
    $display("%0d select reversals, %0d pixel resets during a switch, %0d times both sources enabled",
             reversals, switch_resets, both_on);
    $display("FIGURE switching_cycles %0d", pixel_cycle);
    $display("FIGURE clk_pix_shortest_high_ps %0.1f", shortest_high * 1000.0);
    $display("FIGURE clk_pix_shortest_low_ps %0.1f", shortest_low * 1000.0);
    $display("FIGURE clk_pix_longest_low_ps %0.1f", longest_low * 1000.0);
    if (pixel_cycle >= CYCLE_LIMIT) begin
      fail($sformatf("%0d clk_pix cycles, the raster must stay under %0d", pixel_cycle, CYCLE_LIMIT));
    end
    if (sof_latency.size() != BASE_FRAMES + added_frames) begin
      fail($sformatf("%0d frames left the east port, expected %0d", sof_latency.size(),
                     BASE_FRAMES + added_frames));
    end
    finish_test();
  end

endmodule
