// ============================================================================
// gated_reset_tb.sv  Reset values behind the clock gates
// ============================================================================

`timescale 1ns/100fs

module gated_reset_tb;

  localparam realtime HI_HALF       = 0.4715;
  localparam realtime VID_HALF      = 0.8415;
  localparam realtime RING_HALF     = 2.5;
  localparam realtime POWER_UP_HOLD = 40.0;
  localparam int      RESET_CLOCKS  = 12;

  // Test raster
  localparam int WIDTH          = 64;
  localparam int LINES          = 4;
  localparam int LONG_LINES     = 16;
  localparam int LINE_BLANKING  = 16;
  localparam int FRAME_BLANKING = 200;

  // Copy in the middle of a frame
  localparam int RING_RESET_AT   = 2 * WIDTH;
  localparam int RING_RELEASE    = WIDTH;
  localparam int MID_FRAME_DEPTH = 40;
  localparam int COPY_LIMIT      = WIDTH * LONG_LINES - RING_RELEASE - 2 * MID_FRAME_DEPTH;
  localparam int HELD_CLOCKS     = 64;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic scan_mode = 1'b0;
  logic scan_en   = 1'b0;

  `include "ovl_dut.svh"

  wire clk_pix = dut.u_clock_mux.clk_pix;

  `include "ovl_stimulus.svh"

  localparam logic [11:0] ADDRESS_CURSOR_POSITION = 12'h007;
  localparam logic [31:0] CTRL_PLANE1_ENABLE      = 32'h04;
  localparam logic [31:0] CTRL_CURSOR_ENABLE      = 32'h08;
  localparam logic [31:0] CTRL_UNITS              = CTRL_PLANE0_ENABLE | CTRL_PLANE1_ENABLE
                                                    | CTRL_CURSOR_ENABLE;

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
  // Registers behind the clock gates
  // ==========================================================================
  // Every register with a reset that the plane 0, plane 1 or cursor gate
  // clocks. Bit i of a unit's vector is entry i of its name table.
  localparam int UNITS       = 3;
  localparam int PLANE_BITS  = 18;
  localparam int CURSOR_BITS = 7;

  localparam logic [PLANE_BITS-1:0]  PLANE_RESET  = '0;
  localparam logic [CURSOR_BITS-1:0] CURSOR_RESET = '0;

  localparam string UNIT_NAMES [UNITS] = '{"plane 0", "plane 1", "cursor"};

  localparam string PLANE_NAMES [PLANE_BITS] = '{
    "u_csc.valid_1", "u_csc.valid_2", "u_csc.valid_3", "u_csc.out_valid",
    "u_eotf.read_enable", "u_eotf.valid_6", "u_eotf.out_valid",
    "u_tone_map.valid[8]", "u_tone_map.valid[9]", "u_tone_map.valid[10]", "u_tone_map.valid[11]",
    "u_tone_map.valid[12]", "u_tone_map.valid[13]", "u_tone_map.valid[14]", "u_tone_map.out_valid",
    "u_gamut.valid_16", "u_gamut.valid_17", "u_gamut.out_valid"
  };

  localparam string CURSOR_NAMES [CURSOR_BITS] = '{
    "valid_25", "read_request_26", "cover_26", "read_27", "cover_27", "cover_28", "cover_29"
  };

  function automatic logic [31:0] plane0_registers();
    return {dut.u_plane0.u_gamut.out_valid, dut.u_plane0.u_gamut.valid_17, dut.u_plane0.u_gamut.valid_16,
            dut.u_plane0.u_tone_map.out_valid, dut.u_plane0.u_tone_map.valid,
            dut.u_plane0.u_eotf.out_valid, dut.u_plane0.u_eotf.valid_6, dut.u_plane0.u_eotf.read_enable,
            dut.u_plane0.u_csc.out_valid, dut.u_plane0.u_csc.valid_3, dut.u_plane0.u_csc.valid_2,
            dut.u_plane0.u_csc.valid_1};
  endfunction

  function automatic logic [31:0] plane1_registers();
    return {dut.u_plane1.u_gamut.out_valid, dut.u_plane1.u_gamut.valid_17, dut.u_plane1.u_gamut.valid_16,
            dut.u_plane1.u_tone_map.out_valid, dut.u_plane1.u_tone_map.valid,
            dut.u_plane1.u_eotf.out_valid, dut.u_plane1.u_eotf.valid_6, dut.u_plane1.u_eotf.read_enable,
            dut.u_plane1.u_csc.out_valid, dut.u_plane1.u_csc.valid_3, dut.u_plane1.u_csc.valid_2,
            dut.u_plane1.u_csc.valid_1};
  endfunction

  function automatic logic [31:0] cursor_registers();
    return {dut.u_cursor.cover_29, dut.u_cursor.cover_28, dut.u_cursor.cover_27, dut.u_cursor.read_27,
            dut.u_cursor.cover_26, dut.u_cursor.read_request_26, dut.u_cursor.valid_25};
  endfunction

  function automatic logic [31:0] unit_registers(input int unit);
    case (unit)
      0:       return plane0_registers();
      1:       return plane1_registers();
      default: return cursor_registers();
    endcase
  endfunction

  function automatic int unit_bits(input int unit);
    return (unit == 2) ? CURSOR_BITS : PLANE_BITS;
  endfunction

  function automatic logic [31:0] unit_reset_value(input int unit);
    return (unit == 2) ? 32'(CURSOR_RESET) : 32'(PLANE_RESET);
  endfunction

  function automatic string register_name(input int unit, input int index);
    return (unit == 2) ? CURSOR_NAMES[index] : PLANE_NAMES[index];
  endfunction

  // Registers away from their reset value, unknown ones included
  function automatic int away_from_reset(input int unit);
    logic [31:0] value;
    logic [31:0] reset_value;
    int          count;
    value = unit_registers(unit);
    reset_value = unit_reset_value(unit);
    count = 0;
    for (int index = 0; index < unit_bits(unit); index++) begin
      if (value[index] !== reset_value[index]) begin
        count++;
      end
    end
    return count;
  endfunction

  // The active copies of the CTRL enables, which feed the gate enables
  function automatic bit units_enabled();
    return dut.u_settings.plane_enable === 2'b11 && dut.u_settings.cursor_enable === 1'b1;
  endfunction

  function automatic bit units_disabled();
    return dut.u_settings.plane_enable === 2'b00 && dut.u_settings.cursor_enable === 1'b0;
  endfunction

  // ==========================================================================
  // Flags seen at 1 in traffic
  // ==========================================================================
  // A register that never leaves its reset value in traffic could not show a
  // missed reset.
  bit          watch_traffic = 1'b0;
  logic [31:0] seen_set [UNITS] = '{default: '0};

  always @(negedge clk_pix) begin
    logic [31:0] value;
    if (watch_traffic) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        value = unit_registers(unit);
        for (int index = 0; index < unit_bits(unit); index++) begin
          if (value[index] === 1'b1) begin
            seen_set[unit][index] = 1'b1;
          end
        end
      end
    end
  end

  function automatic void check_traffic();
    for (int unit = 0; unit < UNITS; unit++) begin
      for (int index = 0; index < unit_bits(unit); index++) begin
        if (seen_set[unit][index] !== 1'b1) begin
          fail($sformatf("%s %s never 1 in traffic", UNIT_NAMES[unit], register_name(unit, index)));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Check at the end of a pixel reset
  // ==========================================================================
  int unsigned resets_checked = 0;
  int unsigned registers_checked = 0;

  // The registers are compared in the cycle in which the synchronized pixel
  // reset has just ended, after its last clock edge and before any edge
  // without it.
  task automatic pixel_reset_end(input string label);
    int          away [UNITS];
    logic [31:0] value;
    logic [31:0] reset_value;
    int          mismatches;

    wait (dut.pixel_reset === 1'b1);
    @(negedge clk_pix);
    for (int unit = 0; unit < UNITS; unit++) begin
      away[unit] = away_from_reset(unit);
    end

    wait (dut.pixel_reset === 1'b0);
    @(negedge clk_pix);
    mismatches = 0;
    for (int unit = 0; unit < UNITS; unit++) begin
      value = unit_registers(unit);
      reset_value = unit_reset_value(unit);
      for (int index = 0; index < unit_bits(unit); index++) begin
        registers_checked++;
        if (value[index] !== reset_value[index]) begin
          mismatches++;
          fail($sformatf("%s: %s %s is %b at the end of the pixel reset, reset value %b", label,
                         UNIT_NAMES[unit], register_name(unit, index), value[index], reset_value[index]));
        end
      end
    end
    resets_checked++;
    $display("[%0t] %s: reset ends at pixel cycle %0d, registers away from reset at its start %0d %0d %0d, at its end %0d",
             $realtime, label, pixel_cycle, away[0], away[1], away[2], mismatches);
  endtask

  // ==========================================================================
  // Stimulus steps
  // ==========================================================================
  int unsigned count;

  task automatic next_frame_count(output int unsigned value);
    frame_count(value);
    value++;
  endtask

  task automatic pixel_reset_pulse();
    rst_pix_n = 1'b0;
    repeat (RESET_CLOCKS) begin
      @(negedge clk_pix);
    end
    rst_pix_n = 1'b1;
  endtask

  task automatic enable_units();
    ring_poll(ADDRESS_STATUS, 32'h7, 32'h4, 200);
    ring_write(ADDRESS_CURSOR_POSITION, 32'h0000_0000);
    ring_write(ADDRESS_CTRL, CTRL_UNITS);
    next_frame_count(count);
    stream_frame(WIDTH, LINES, LINE_BLANKING, 0, 1'b0, FRAME_BLANKING);
    wait_frame_count(count);
    if (!units_enabled()) begin
      fail("the planes and the cursor were not enabled by the frame-start copy");
    end
  endtask

  // A ring reset returns CTRL to 0 on the ring side. The frame start that
  // comes during it is copied once the crossing has left reset, so the copy
  // that disables every unit lands in the middle of the next frame, with
  // valid positions in every gated stage. With at_copy set, the pixel reset
  // is requested in the cycle after that copy and reaches the gated registers
  // two clocks later. Otherwise the gates first stand still for HELD_CLOCKS.
  task automatic disable_in_frame(input bit at_copy, input string label);
    longint load_cycle;
    bit     loaded;

    enable_units();
    loaded = 1'b0;
    fork
      begin
        stream_frame(WIDTH, LINES, 0, 0, 1'b0, FRAME_BLANKING);
        stream_frame(WIDTH, LONG_LINES, 0, 0, 1'b0, FRAME_BLANKING);
      end
      pixel_reset_end(label);
      begin
        repeat (RING_RESET_AT) begin
          @(negedge clk_pix);
        end
        rst_ring_n = 1'b0;

        wait (in_valid === 1'b1 && in_sof === 1'b1);
        repeat (RING_RELEASE) begin
          @(negedge clk_pix);
        end
        rst_ring_n = 1'b1;

        for (int cycle = 0; cycle < COPY_LIMIT && !loaded; cycle++) begin
          @(negedge clk_pix);
          if (!units_enabled()) begin
            loaded = 1'b1;
            load_cycle = longint'(pixel_cycle);
          end
        end

        if (!loaded) begin
          fail($sformatf("%s: no copy disabled the units within %0d clocks after the ring reset", label,
                         COPY_LIMIT));
          pixel_reset_pulse();
        end else begin
          if (!units_disabled()) begin
            fail($sformatf("%s: plane enables %b and cursor enable %b after the copy", label,
                           dut.u_settings.plane_enable, dut.u_settings.cursor_enable));
          end
          for (longint capture = load_cycle - MID_FRAME_DEPTH; capture <= load_cycle; capture++) begin
            if (history[capture % HISTORY].valid !== 1'b1) begin
              fail($sformatf("%s: the copy at pixel cycle %0d did not follow %0d valid positions", label,
                             load_cycle, MID_FRAME_DEPTH));
              break;
            end
          end
          if (!at_copy) begin
            repeat (HELD_CLOCKS) begin
              @(negedge clk_pix);
            end
          end
          $display("[%0t] %s: units disabled by the copy at pixel cycle %0d, rst_pix_n falls at cycle %0d",
                   $realtime, label, load_cycle, pixel_cycle);
          pixel_reset_pulse();
        end
      end
    join
  endtask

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
  initial begin
    $timeformat(-9, 3, " ns", 10);
    #0.5;
    if (!$isunknown(plane0_registers()) || !$isunknown(plane1_registers())
        || !$isunknown(cursor_registers())) begin
      fail("the run did not start from an unknown state");
    end

    // Power-up reset, every unit disabled by the reset settings
    // The gate enables are unknown until the settings have been reset, and the
    // simulator takes the unknown gated clock as a rising edge, so this step
    // alone cannot show a gate enable without its reset term.
    fork
      pixel_reset_end("power-up reset");
      begin
        #(POWER_UP_HOLD - 0.5);
        rst_ring_n = 1'b1;
        rst_pix_n = 1'b1;
      end
    join

    // Traffic with both planes and the cursor shown
    repeat (6) begin
      @(negedge clk_ring);
    end
    enable_units();
    watch_traffic = 1'b1;
    stream_frame(WIDTH, LINES, LINE_BLANKING, 0, 1'b0, FRAME_BLANKING);
    watch_traffic = 1'b0;
    check_traffic();

    // Units disabled at a frame start, pixel reset in the next frame
    ring_write(ADDRESS_CTRL, 32'h0000_0000);
    next_frame_count(count);
    stream_frame(WIDTH, LINES, LINE_BLANKING, 0, 1'b0, FRAME_BLANKING);
    wait_frame_count(count);
    if (!units_disabled()) begin
      fail("the planes and the cursor were not disabled by the frame-start copy");
    end
    fork
      stream_frame(WIDTH, LINES, LINE_BLANKING, 0, 1'b0, FRAME_BLANKING);
      pixel_reset_end("reset of units disabled at a frame start");
      begin
        repeat (WIDTH + LINE_BLANKING) begin
          @(negedge clk_pix);
        end
        pixel_reset_pulse();
      end
    join

    // Units disabled in the middle of a frame
    // An enable with its reset term inverted still passes the first reset
    // edge of an enabled unit, and it keeps a disabled unit clocked until its
    // valid bits have drained. Only a reset that begins just after the
    // disabling copy leaves valid bits behind such a gate.
    disable_in_frame(1'b0, "reset of units stopped in a frame");
    disable_in_frame(1'b1, "reset at the copy that stops the units");

    $display("%0d pixel resets, %0d register values checked", resets_checked, registers_checked);
    finish_test();
  end

endmodule
