// ============================================================================
// cursor_copy_tb.sv  Cursor words queued across a copy that disables it
// ============================================================================

`timescale 1ns/100fs

module cursor_copy_tb;

  localparam realtime HI_HALF       = 0.4715;
  localparam realtime VID_HALF      = 0.8415;
  localparam realtime RING_HALF     = 2.5;
  localparam realtime POWER_UP_HOLD = 40.0;

  // Test raster
  localparam int WIDTH          = 80;
  localparam int LINES          = 8;
  localparam int LINE_BLANKING  = 16;
  localparam int FRAME_CLOCKS   = LINES * WIDTH + (LINES - 1) * LINE_BLANKING;

  // Cursor placement and contents
  localparam int CURSOR_X        = 5;
  localparam int CURSOR_Y        = -3;
  localparam int CURSOR_SIZE     = 64;
  localparam int WORDS           = 64;
  localparam int TEXELS_IN_FRAME = CURSOR_SIZE * LINES;

  // Beats start after the slot rule of L + 2 clocks from the last in_eol,
  // with a few clocks to spare.
  localparam int SLOT_FREE       = 34;
  localparam int BEAT_MARGIN     = 6;

  // Every frame starts within PHASE_MATCH of the first frame's phase against
  // clk_ring, in units of the time precision, so that each frame-start copy
  // crosses the two clock domains in the same clocks.
  localparam longint RING_UNITS  = 50000;
  localparam longint PHASE_MATCH = 150;
  localparam int     PHASE_LIMIT = 2000;

  localparam int ATTEMPTS        = 6;
  localparam int LOAD_LIMIT      = 2000;
  localparam int SHOWN_ERRORS    = 4;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic scan_mode = 1'b0;
  logic scan_en   = 1'b0;

  `include "ovl_dut.svh"

  wire clk_pix = dut.u_clock_mux.clk_pix;

  `include "ovl_stimulus.svh"

  localparam logic [11:0] ADDRESS_CURSOR_POSITION = 12'h007;
  localparam logic [31:0] CTRL_CURSOR_ENABLE      = 32'h08;
  localparam logic [31:0] CTRL_SHOWN              = CTRL_OUT_ENABLE | CTRL_OETF_BANK | CTRL_CURSOR_ENABLE;
  localparam logic [31:0] CTRL_HIDDEN             = CTRL_OUT_ENABLE | CTRL_OETF_BANK;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    #0.01;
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
  // Cursor buffer model
  // ==========================================================================
  logic [255:0] cursor_word [WORDS];
  longint       word_done_cycle [WORDS];

  // One beat in each clock from first_cycle on, slot by slot. The clock in
  // which beat 3 is presented is kept for each word.
  task automatic write_cursor(input longint first_cycle);
    logic [255:0] data;
    do begin
      @(negedge clk_pix);
    end while (longint'(pixel_cycle) < first_cycle);
    for (int word = 0; word < WORDS; word++) begin
      for (int part = 0; part < 8; part++) begin
        data[32*part +: 32] = $urandom;
      end
      for (int beat = 0; beat < 4; beat++) begin
        if (word != 0 || beat != 0) begin
          @(negedge clk_pix);
        end
        cur_wr_valid = 1'b1;
        cur_wr_addr  = {6'(word), 2'(beat)};
        cur_wr_data  = data[64*beat +: 64];
      end
      cursor_word[word] = data;
      word_done_cycle[word] = longint'(pixel_cycle);
    end
    @(negedge clk_pix);
    cur_wr_valid = 1'b0;
    cur_wr_addr  = '0;
    cur_wr_data  = '0;
  endtask

  // ==========================================================================
  // Expected output
  // ==========================================================================
  typedef enum int {
    VIEW_DARK,
    VIEW_CODES,
    VIEW_CURSOR
  } view_t;

  // The planes are disabled over a black background, so every position
  // carries the output code of the value 0 before the cursor blend.
  function automatic logic [29:0] expected_output(input int x, input int y, input view_t view,
                                                  output bit covered);
    int          column;
    int          row;
    logic [31:0] texel;
    int          weight;
    int          colour;
    int          code [3];
    logic [9:0]  result [3];

    covered = 1'b0;
    if (view == VIEW_DARK) begin
      return '0;
    end
    for (int channel = 0; channel < 3; channel++) begin
      code[channel] = int'(oetf_code(channel, 0));
      result[channel] = 10'(code[channel]);
    end

    column = x - CURSOR_X;
    row = y - CURSOR_Y;
    if (view == VIEW_CURSOR && column >= 0 && column < CURSOR_SIZE && row >= 0 && row < CURSOR_SIZE) begin
      covered = 1'b1;
      texel = cursor_word[8 * (row % 8) + column / 8][32 * (column % 8) +: 32];
      weight = int'(texel[31:24]) + int'(texel[31]);
      for (int channel = 0; channel < 3; channel++) begin
        colour = int'(texel[23 - 8 * channel -: 8]);
        colour = 4 * colour + (colour >> 6);
        result[channel] = 10'((weight * colour + (256 - weight) * code[channel] + 128) >> 8);
      end
    end
    return {result[2], result[1], result[0]};
  endfunction

  // ==========================================================================
  // Output check
  // ==========================================================================
  // The raster position is counted over valid positions at the east port.
  view_t       next_view = VIEW_DARK;
  view_t       frame_view = VIEW_DARK;
  int          out_x = 0;
  int          out_y = 0;
  bit          after_eol = 1'b0;
  int          frame_positions = 0;
  int          frame_texels = 0;
  int          frame_mismatches = 0;
  int unsigned frames_checked = 0;
  int unsigned texels_checked = 0;

  always @(negedge clk_pix) begin
    logic [29:0] expected;
    bit          covered;
    if (checking && out_valid === 1'b1) begin
      if (out_sof === 1'b1) begin
        out_x = 0;
        out_y = 0;
        frame_view = next_view;
        frame_positions = 0;
        frame_texels = 0;
        frame_mismatches = 0;
      end else if (after_eol) begin
        out_x = 0;
        out_y++;
      end else begin
        out_x++;
      end
      after_eol = out_eol === 1'b1;

      expected = expected_output(out_x, out_y, frame_view, covered);
      frame_positions++;
      if (covered) begin
        frame_texels++;
      end
      if (out_rgb !== expected) begin
        frame_mismatches++;
        if (frame_mismatches <= SHOWN_ERRORS) begin
          $display("[%0t] %s frame, position (%0d, %0d): rgb %h, expected %h", $realtime, frame_view.name(),
                   out_x, out_y, out_rgb, expected);
        end
      end

      if (out_eof === 1'b1) begin
        frames_checked++;
        texels_checked += frame_texels;
        if (frame_mismatches > 0) begin
          fail($sformatf("%s frame: %0d of %0d positions mismatch", frame_view.name(), frame_mismatches,
                         frame_positions));
        end
        if (frame_positions != WIDTH * LINES) begin
          fail($sformatf("%s frame: %0d positions, expected %0d", frame_view.name(), frame_positions,
                         WIDTH * LINES));
        end
        if (frame_view == VIEW_CURSOR && frame_texels != TEXELS_IN_FRAME) begin
          fail($sformatf("cursor frame: %0d texels covered, expected %0d", frame_texels, TEXELS_IN_FRAME));
        end
      end
    end
  end

  // ==========================================================================
  // Frame-start copy of the cursor enable
  // ==========================================================================
  // The load is the clock edge after which the active cursor enable holds
  // its new value. Words queued in the cycle that follows are written at the
  // next edge, the first one that the cursor read path no longer sees.
  logic   enable_before = 1'bx;
  bit     load_seen = 1'b0;
  longint load_cycle = 0;
  logic   load_value;
  logic   [1:0] queue_at_load;

  always @(negedge clk_pix) begin
    logic enable_now;
    enable_now = dut.u_settings.cursor_enable;
    if (enable_now !== enable_before && !$isunknown({enable_now, enable_before})) begin
      load_seen = 1'b1;
      load_cycle = longint'(pixel_cycle);
      load_value = enable_now;
      queue_at_load = dut.u_cursor.queue_valid;
    end
    enable_before = enable_now;
  end

  task automatic wait_load(input logic value, input string label);
    for (int cycle = 0; cycle < LOAD_LIMIT && !load_seen; cycle++) begin
      @(negedge clk_pix);
    end
    if (!load_seen) begin
      fail($sformatf("%s: no copy changed the cursor enable within %0d clocks", label, LOAD_LIMIT));
    end else if (load_value !== value) begin
      fail($sformatf("%s: the copy set the cursor enable to %b", label, load_value));
    end
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================
  longint reference_time = -1;
  longint frame_first_cycle;
  longint eof_cycle;
  int unsigned count;

  function automatic longint time_units();
    return longint'($realtime * 10000.0);
  endfunction

  // Returns in the clock before the frame's first position. Each clock of
  // the wait is driven here, so that the frame task never starts in a clock
  // that the idle driver has not yet served.
  task automatic align_frame();
    longint phase;
    pixel_busy = 1'b1;
    if (reference_time < 0) begin
      idle_cycles(1);
      reference_time = time_units();
    end else begin
      for (int cycle = 0; cycle <= PHASE_LIMIT; cycle++) begin
        idle_cycles(1);
        phase = (time_units() - reference_time) % RING_UNITS;
        if (phase <= PHASE_MATCH || RING_UNITS - phase <= PHASE_MATCH) begin
          break;
        end
        if (cycle == PHASE_LIMIT) begin
          fail("no clock within the phase of the first frame");
        end
      end
    end
    frame_first_cycle = longint'(pixel_cycle) + 1;
    eof_cycle = frame_first_cycle + FRAME_CLOCKS - 1;
  endtask

  task automatic set_control(input logic [31:0] control, input view_t view);
    ring_write(ADDRESS_CTRL, control);
    frame_count(count);
    next_view = view;
    load_seen = 1'b0;
    align_frame();
  endtask

  task automatic frame();
    stream_frame(WIDTH, LINES, LINE_BLANKING, 0, 1'b0, 0);
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #200000;
    fail("watchdog: the run did not finish");
    finish_test();
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int     load_offset;
  longint predicted_load;
  longint first_beat;
  int     queued_word;
  bit     window_hit = 1'b0;
  int     attempt_count = 0;

  initial begin
    $timeformat(-9, 3, " ns", 10);

    // Power-up reset
    #(POWER_UP_HOLD);
    rst_ring_n = 1'b1;
    rst_pix_n = 1'b1;
    repeat (6) begin
      @(negedge clk_ring);
    end
    ring_poll(ADDRESS_STATUS, 32'h7, 32'h4, 200);

    // Output curve for black in bank 1, cursor position
    for (int channel = 0; channel < 3; channel++) begin
      load_oetf(channel, 0, 1);
    end
    ring_write(ADDRESS_CURSOR_POSITION, {3'd0, 13'(CURSOR_Y), 3'd0, 13'(CURSOR_X)});

    // First contents, written while the cursor is off
    write_cursor(longint'(pixel_cycle) + 2);

    // Dark frame, then the copy that shows the cursor
    checking = 1'b1;
    set_control(CTRL_SHOWN, VIEW_DARK);
    frame();
    wait_load(1'b1, "first copy");
    load_offset = int'(load_cycle - frame_first_cycle);
    wait_frame_count(count + 1);
    $display("[%0t] cursor shown by the copy at pixel cycle %0d, %0d clocks after the frame's first position",
             $realtime, load_cycle, load_offset);

    // New contents across the copy that turns the cursor off
    // Beat 3 of a word is taken at the next edge and queued from the edge
    // after it, so the word whose beat 3 comes two clocks before the
    // predicted load is queued in the cycle after the load.
    while (!window_hit && attempt_count < ATTEMPTS) begin
      attempt_count++;

      set_control(CTRL_HIDDEN, VIEW_CURSOR);
      predicted_load = frame_first_cycle + load_offset;
      first_beat = eof_cycle + SLOT_FREE + BEAT_MARGIN;
      if (predicted_load - 5 < first_beat) begin
        fail($sformatf("attempt %0d: the copy is predicted at pixel cycle %0d, before the first word", attempt_count,
                       predicted_load));
        break;
      end
      first_beat += (predicted_load - 5 - first_beat) % 4;
      fork
        frame();
        write_cursor(first_beat);
        begin
          wait (longint'(pixel_cycle) >= eof_cycle);
          wait_load(1'b0, "copy that turns the cursor off");
        end
      join
      wait_frame_count(count + 1);

      queued_word = -1;
      for (int word = 0; word < WORDS; word++) begin
        if (word_done_cycle[word] == load_cycle - 2) begin
          queued_word = word;
        end
      end
      window_hit = queue_at_load !== 2'b00 && !$isunknown(queue_at_load);
      $display("[%0t] attempt %0d: cursor turned off by the copy at pixel cycle %0d (predicted %0d), queue valid %b, words from cycle %0d to %0d",
               $realtime, attempt_count, load_cycle, predicted_load, queue_at_load, first_beat,
               word_done_cycle[WORDS - 1]);
      if (window_hit) begin
        $display("[%0t] word %0d (slot %0d, word %0d) was queued at the load", $realtime, queued_word,
                 queued_word / 8, queued_word % 8);
      end

      // Cursor hidden for a frame, then shown again
      set_control(CTRL_SHOWN, VIEW_CODES);
      frame();
      wait_load(1'b1, "copy that shows the cursor again");
      load_offset = int'(load_cycle - frame_first_cycle);
      wait_frame_count(count + 1);
    end

    if (!window_hit) begin
      fail($sformatf("no copy that turned the cursor off found a cursor word queued, in %0d attempts", attempt_count));
    end

    // Lines read back through the pixel path
    set_control(CTRL_SHOWN, VIEW_CURSOR);
    frame();
    wait (longint'(pixel_cycle) >= eof_cycle + 64);

    // Lines read back from the macro model
    for (int word = 0; word < WORDS; word++) begin
      if (dut.u_cursor_buffer.u_macro.memory[word] !== cursor_word[word]) begin
        fail($sformatf("cursor SRAM word %0d (slot %0d, word %0d) holds %h, written %h%s", word, word / 8, word % 8,
                       dut.u_cursor_buffer.u_macro.memory[word], cursor_word[word],
                       (word == queued_word) ? ", queued at the load" : ""));
      end
    end

    $display("%0d attempts, %0d frames checked, %0d cursor texels checked, %0d SRAM words compared",
             attempt_count, frames_checked, texels_checked, WORDS);
    finish_test();
  end

endmodule
