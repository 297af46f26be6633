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
  localparam logic [31:0] CTRL_PLANE_ORDER        = 32'h10;
  localparam logic [31:0] CTRL_UNITS              = CTRL_PLANE0_ENABLE | CTRL_PLANE1_ENABLE
                                                    | CTRL_CURSOR_ENABLE;
  localparam logic [11:0] ADDRESS_BACKGROUND_RG   = 12'h005;
  localparam logic [11:0] ADDRESS_BACKGROUND_B    = 12'h006;
  localparam logic [11:0] ADDRESS_CURVE_ADDRESS   = 12'h008;
  localparam logic [11:0] ADDRESS_CURVE_DATA      = 12'h009;
  localparam logic [11:0] ADDRESS_PLANE           = 12'h100;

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
  // Every register with a reset that the plane 0, plane 1, cursor or cursor
  // write gate clocks. Bit i of a unit's vector is entry i of its name table.
  localparam int UNITS       = 4;
  localparam int PLANE_BITS  = 18;
  localparam int CURSOR_BITS = 7;
  localparam int WRITE_BITS  = 5;

  localparam logic [PLANE_BITS-1:0]  PLANE_RESET  = '0;
  localparam logic [CURSOR_BITS-1:0] CURSOR_RESET = '0;
  localparam logic [WRITE_BITS-1:0]  WRITE_RESET  = '0;

  // queue_valid[1] is set only when reads in four clocks in a row hold a word
  // at the head of the queue. No line of 64 positions or more gives that, so
  // it is checked at the reset ends alone.
  localparam logic [WRITE_BITS-1:0] WRITE_TRAFFIC = 5'b01111;

  localparam string UNIT_NAMES [UNITS] = '{"plane 0", "plane 1", "cursor", "cursor write"};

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

  localparam string WRITE_NAMES [WRITE_BITS] = '{
    "staging_valid[0]", "staging_valid[1]", "staging_valid[2]", "queue_valid[0]", "queue_valid[1]"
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

  function automatic logic [31:0] write_registers();
    return {dut.u_cursor.queue_valid, dut.u_cursor.staging_valid};
  endfunction

  function automatic logic [31:0] unit_registers(input int unit);
    case (unit)
      0:       return plane0_registers();
      1:       return plane1_registers();
      2:       return cursor_registers();
      default: return write_registers();
    endcase
  endfunction

  function automatic int unit_bits(input int unit);
    case (unit)
      0, 1:    return PLANE_BITS;
      2:       return CURSOR_BITS;
      default: return WRITE_BITS;
    endcase
  endfunction

  function automatic logic [31:0] unit_reset_value(input int unit);
    case (unit)
      0, 1:    return 32'(PLANE_RESET);
      2:       return 32'(CURSOR_RESET);
      default: return 32'(WRITE_RESET);
    endcase
  endfunction

  function automatic logic [31:0] unit_traffic_mask(input int unit);
    return (unit == 3) ? 32'(WRITE_TRAFFIC) : '1;
  endfunction

  function automatic string register_name(input int unit, input int index);
    case (unit)
      0, 1:    return PLANE_NAMES[index];
      2:       return CURSOR_NAMES[index];
      default: return WRITE_NAMES[index];
    endcase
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
  // Settings behind the copy and ring gates
  // ==========================================================================
  // Every setting register, numbered as the global settings followed by each
  // plane's, has a ring-side copy behind a ring gate and an active copy behind
  // a copy gate. The ring side adds the curve address registers and their
  // quarter counts. Values are taken 16 bits wide.
  localparam int KNEES           = 8;
  localparam int GLOBAL_SETTINGS = 6;
  localparam int PLANE_SETTINGS  = 24 + 3 * KNEES - 1;
  localparam int SETTINGS        = GLOBAL_SETTINGS + 2 * PLANE_SETTINGS;
  localparam int RING_REGISTERS  = SETTINGS + 6;

  localparam string GLOBAL_NAMES [GLOBAL_SETTINGS] = '{
    "control", "background[0]", "background[1]", "background[2]", "cursor_x", "cursor_y"
  };

  // Position of a plane setting: kind, then index within the kind
  function automatic void plane_setting(input int offset, output string kind, output int index);
    if (offset < 9) begin
      kind = "csc_coef";
      index = offset;
    end else if (offset < 12) begin
      kind = "csc_pre_offset";
      index = offset - 9;
    end else if (offset < 15) begin
      kind = "csc_post_offset";
      index = offset - 12;
    end else if (offset < 24) begin
      kind = "gamut_coef";
      index = offset - 15;
    end else if (offset < 24 + KNEES) begin
      kind = "knee_gain";
      index = offset - 24;
    end else if (offset < 24 + 2 * KNEES - 1) begin
      kind = "knee_position";
      index = offset - 24 - KNEES + 1;
    end else begin
      kind = "knee_slope";
      index = offset - 24 - 2 * KNEES + 1;
    end
  endfunction

  function automatic string setting_name(input int register);
    string kind;
    int    index;
    if (register < GLOBAL_SETTINGS) begin
      return GLOBAL_NAMES[register];
    end
    if (register >= SETTINGS + 3) begin
      return $sformatf("quarter[%0d]", register - SETTINGS - 3);
    end
    if (register >= SETTINGS) begin
      return $sformatf("curve_address[%0d]", register - SETTINGS);
    end
    plane_setting((register - GLOBAL_SETTINGS) % PLANE_SETTINGS, kind, index);
    return $sformatf("plane %0d %s[%0d]", (register - GLOBAL_SETTINGS) / PLANE_SETTINGS, kind, index);
  endfunction

  function automatic logic [15:0] setting_reset(input int register);
    string kind;
    int    index;
    if (register < GLOBAL_SETTINGS || register >= SETTINGS) begin
      return 16'h0000;
    end
    plane_setting((register - GLOBAL_SETTINGS) % PLANE_SETTINGS, kind, index);
    case (kind)
      "csc_coef":      return (index / 3 == index % 3) ? 16'h1000 : 16'h0000;
      "gamut_coef":    return (index / 3 == index % 3) ? 16'h4000 : 16'h0000;
      "knee_gain":     return 16'h1000;
      "knee_position": return 16'hFFFF;
      default:         return 16'h0000;
    endcase
  endfunction

  // The ring-side value, or the active one
  function automatic logic [15:0] setting_value(input bit ring_side, input int register);
    string kind;
    int    plane;
    int    index;
    if (register >= SETTINGS + 3) begin
      return 16'(dut.u_curve_write.quarter[register - SETTINGS - 3]);
    end
    if (register >= SETTINGS) begin
      return 16'(dut.u_curve_write.curve_address[register - SETTINGS]);
    end
    if (register < GLOBAL_SETTINGS) begin
      case (register)
        0:       return ring_side ? 16'(dut.u_ring_node.ring_side_control) : 16'(dut.u_settings.control);
        1, 2, 3: return ring_side ? dut.u_ring_node.ring_side_background[register - 1]
                                  : dut.u_settings.background[register - 1];
        4:       return ring_side ? 16'(dut.u_ring_node.ring_side_cursor_x) : 16'(dut.u_settings.cursor_x);
        default: return ring_side ? 16'(dut.u_ring_node.ring_side_cursor_y) : 16'(dut.u_settings.cursor_y);
      endcase
    end
    plane = (register - GLOBAL_SETTINGS) / PLANE_SETTINGS;
    plane_setting((register - GLOBAL_SETTINGS) % PLANE_SETTINGS, kind, index);
    case (kind)
      "csc_coef":        return ring_side ? dut.u_ring_node.ring_side_csc_coef[plane][index]
                                          : dut.u_settings.csc_coef[plane][index];
      "csc_pre_offset":  return ring_side ? 16'(dut.u_ring_node.ring_side_csc_pre_offset[plane][index])
                                          : 16'(dut.u_settings.csc_pre_offset[plane][index]);
      "csc_post_offset": return ring_side ? 16'(dut.u_ring_node.ring_side_csc_post_offset[plane][index])
                                          : 16'(dut.u_settings.csc_post_offset[plane][index]);
      "gamut_coef":      return ring_side ? dut.u_ring_node.ring_side_gamut_coef[plane][index]
                                          : dut.u_settings.gamut_coef[plane][index];
      "knee_gain":       return ring_side ? dut.u_ring_node.ring_side_knee_gain[plane][index]
                                          : dut.u_settings.knee_gain[plane][index];
      "knee_position":   return ring_side ? dut.u_ring_node.knee_position_store[plane][index]
                                          : dut.u_settings.knee_position_store[plane][index];
      default:           return ring_side ? dut.u_ring_node.ring_side_knee_slope[plane][index]
                                          : dut.u_settings.knee_slope[plane][index];
    endcase
  endfunction

  function automatic int setting_registers(input bit ring_side);
    return ring_side ? RING_REGISTERS : SETTINGS;
  endfunction

  // A register counts as seen away from its reset value only with a known
  // value, so the unknown start proves nothing.
  bit seen_away [2][RING_REGISTERS] = '{default: '0};

  function automatic int settings_away(input bit ring_side);
    logic [15:0] value;
    int          count;
    count = 0;
    for (int register = 0; register < setting_registers(ring_side); register++) begin
      value = setting_value(ring_side, register);
      if (value !== setting_reset(register)) begin
        count++;
        if (!$isunknown(value)) begin
          seen_away[ring_side][register] = 1'b1;
        end
      end
    end
    return count;
  endfunction

  function automatic int check_settings(input bit ring_side, input string label);
    logic [15:0] value;
    int          mismatches;
    mismatches = 0;
    for (int register = 0; register < setting_registers(ring_side); register++) begin
      value = setting_value(ring_side, register);
      if (value !== setting_reset(register)) begin
        mismatches++;
        fail($sformatf("%s: %s %s is %h at the end of the %s reset, reset value %h", label,
                       ring_side ? "ring-side" : "active", setting_name(register), value,
                       ring_side ? "ring" : "pixel", setting_reset(register)));
      end
    end
    return mismatches;
  endfunction

  function automatic void check_settings_seen();
    for (int side = 0; side < 2; side++) begin
      for (int register = 0; register < setting_registers(side); register++) begin
        if (!seen_away[side][register]) begin
          fail($sformatf("%s %s never away from its reset value at the start of a %s reset",
                         side ? "ring-side" : "active", setting_name(register), side ? "ring" : "pixel"));
        end
      end
    end
  endfunction

  // A value away from reset in every setting and curve address register. The
  // data write moves the set's quarter count off 0 without a push.
  task automatic program_settings();
    logic [11:0] base;
    ring_write(ADDRESS_BACKGROUND_RG, 32'h0123_0456);
    ring_write(ADDRESS_BACKGROUND_B, 32'h0000_0789);
    ring_write(ADDRESS_CURSOR_POSITION, 32'h0003_0005);
    for (int plane = 0; plane < 2; plane++) begin
      base = ADDRESS_PLANE * 12'(plane + 1);
      for (int index = 0; index < 9; index++) begin
        ring_write(base + 12'(index), 32'h5A00 + 32'(16 * plane + index));
        ring_write(base + 12'h010 + 12'(index), 32'h3C00 + 32'(16 * plane + index));
      end
      for (int index = 0; index < 3; index++) begin
        ring_write(base + 12'h009 + 12'(index), 32'h2A0 + 32'(16 * plane + index));
        ring_write(base + 12'h00C + 12'(index), 32'h150 + 32'(16 * plane + index));
      end
      for (int knee = 0; knee < KNEES; knee++) begin
        ring_write(base + 12'h020 + 12'(2 * knee), {16'h2000 + 16'(knee), 16'h0100 * 16'(knee + 1)});
        ring_write(base + 12'h021 + 12'(2 * knee), 32'h0040 + 32'(16 * plane + knee));
      end
    end
    for (int set = 0; set < 3; set++) begin
      ring_write(ADDRESS_CURVE_ADDRESS + 12'(2 * set), 32'h005 + 32'(set));
      ring_write(ADDRESS_CURVE_DATA + 12'(2 * set), 32'h1234_5678);
    end
  endtask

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
    logic [31:0] mask;
    for (int unit = 0; unit < UNITS; unit++) begin
      mask = unit_traffic_mask(unit);
      for (int index = 0; index < unit_bits(unit); index++) begin
        if (mask[index] && seen_set[unit][index] !== 1'b1) begin
          fail($sformatf("%s %s never 1 in traffic", UNIT_NAMES[unit], register_name(unit, index)));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Check at the end of a pixel reset
  // ==========================================================================
  int unsigned resets_checked = 0;
  int unsigned ring_resets_checked = 0;
  int unsigned registers_checked = 0;

  // The registers are compared in the cycle in which the synchronized pixel
  // reset has just ended, after its last clock edge and before any edge
  // without it. The active copies are compared with them.
  task automatic pixel_reset_end(input string label);
    int          away [UNITS];
    int          settings_away_at_start;
    logic [31:0] value;
    logic [31:0] reset_value;
    int          mismatches;

    wait (dut.pixel_reset === 1'b1);
    @(negedge clk_pix);
    for (int unit = 0; unit < UNITS; unit++) begin
      away[unit] = away_from_reset(unit);
    end
    settings_away_at_start = settings_away(1'b0);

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
    mismatches += check_settings(1'b0, label);
    registers_checked += SETTINGS;
    resets_checked++;
    $display("[%0t] %s: reset ends at pixel cycle %0d, registers away from reset at its start %0d %0d %0d %0d, active copies %0d, at its end %0d",
             $realtime, label, pixel_cycle, away[0], away[1], away[2], away[3], settings_away_at_start,
             mismatches);
  endtask

  // The ring-side copies and the curve address registers are compared in the
  // ring clock in which the synchronized ring reset has just ended.
  task automatic ring_reset_end(input string label);
    int away;
    int mismatches;

    wait (dut.ring_reset === 1'b1);
    @(negedge dut.clk_ring_root);
    away = settings_away(1'b1);

    wait (dut.ring_reset === 1'b0);
    @(negedge dut.clk_ring_root);
    mismatches = check_settings(1'b1, label);
    registers_checked += RING_REGISTERS;
    ring_resets_checked++;
    $display("[%0t] %s: ring reset ends, registers away from reset at its start %0d, at its end %0d",
             $realtime, label, away, mismatches);
  endtask

  // ==========================================================================
  // Clock edges in the resets
  // ==========================================================================
  // The curve staging registers and the write data register of the curve
  // SRAMs have no reset, so the reset terms of their gates show only as clock
  // edges. After the power-up reset, these gated clocks and the cursor write
  // clock must rise at every edge of their root clock while the reset of
  // their registers is asserted.
  localparam int EDGE_GATES = 11;

  localparam string EDGE_GATE_NAMES [EDGE_GATES] = '{
    "cursor write", "curve write data",
    "staging[0][0]", "staging[0][1]", "staging[0][2]", "staging[1][0]", "staging[1][1]", "staging[1][2]",
    "staging[2][0]", "staging[2][1]", "staging[2][2]"
  };

  function automatic logic [EDGE_GATES-1:0] edge_gate_clocks();
    return {dut.u_curve_write.g_set[2].g_quarter[2].clk_staging, dut.u_curve_write.g_set[2].g_quarter[1].clk_staging,
            dut.u_curve_write.g_set[2].g_quarter[0].clk_staging, dut.u_curve_write.g_set[1].g_quarter[2].clk_staging,
            dut.u_curve_write.g_set[1].g_quarter[1].clk_staging, dut.u_curve_write.g_set[1].g_quarter[0].clk_staging,
            dut.u_curve_write.g_set[0].g_quarter[2].clk_staging, dut.u_curve_write.g_set[0].g_quarter[1].clk_staging,
            dut.u_curve_write.g_set[0].g_quarter[0].clk_staging, dut.u_curve_write.clk_write_data,
            dut.u_cursor.clk_write};
  endfunction

  function automatic logic [EDGE_GATES-1:0] edge_gate_roots();
    return {{9{dut.clk_ring_root}}, clk_pix, clk_pix};
  endfunction

  function automatic logic [EDGE_GATES-1:0] edge_gate_resets();
    return {{9{dut.ring_reset}}, dut.u_curve_write.pixel_link_reset, dut.pixel_reset};
  endfunction

  bit                    count_edges = 1'b0;
  bit                    edge_window [EDGE_GATES] = '{default: 1'b0};
  int unsigned           root_rises [EDGE_GATES] = '{default: 0};
  int unsigned           gated_rises [EDGE_GATES] = '{default: 0};
  int unsigned           edge_resets [EDGE_GATES] = '{default: 0};
  logic [EDGE_GATES-1:0] clocks_previous = 'x;
  logic [EDGE_GATES-1:0] roots_previous = 'x;
  logic [EDGE_GATES-1:0] resets_previous = 'x;

  always @(clk_pix or dut.clk_ring_root or dut.u_cursor.clk_write or dut.u_curve_write.clk_write_data
           or dut.u_curve_write.g_set[0].g_quarter[0].clk_staging or dut.u_curve_write.g_set[0].g_quarter[1].clk_staging
           or dut.u_curve_write.g_set[0].g_quarter[2].clk_staging or dut.u_curve_write.g_set[1].g_quarter[0].clk_staging
           or dut.u_curve_write.g_set[1].g_quarter[1].clk_staging or dut.u_curve_write.g_set[1].g_quarter[2].clk_staging
           or dut.u_curve_write.g_set[2].g_quarter[0].clk_staging or dut.u_curve_write.g_set[2].g_quarter[1].clk_staging
           or dut.u_curve_write.g_set[2].g_quarter[2].clk_staging or dut.pixel_reset
           or dut.u_curve_write.pixel_link_reset or dut.ring_reset) begin
    logic [EDGE_GATES-1:0] clocks_now;
    logic [EDGE_GATES-1:0] roots_now;
    logic [EDGE_GATES-1:0] resets_now;
    clocks_now = edge_gate_clocks();
    roots_now = edge_gate_roots();
    resets_now = edge_gate_resets();
    for (int gate = 0; gate < EDGE_GATES; gate++) begin

      // Window open
      if (resets_previous[gate] !== 1'b1 && resets_now[gate] === 1'b1) begin
        edge_window[gate] = count_edges;
        root_rises[gate] = 0;
        gated_rises[gate] = 0;
      end

      // Edges in the window
      if (edge_window[gate] && resets_now[gate] === 1'b1) begin
        if (roots_previous[gate] === 1'b0 && roots_now[gate] === 1'b1) begin
          root_rises[gate]++;
        end
        if (clocks_previous[gate] === 1'b0 && clocks_now[gate] === 1'b1) begin
          gated_rises[gate]++;
        end
      end

      // Window closed
      if (edge_window[gate] && resets_previous[gate] === 1'b1 && resets_now[gate] !== 1'b1) begin
        edge_window[gate] = 1'b0;
        edge_resets[gate]++;
        if (root_rises[gate] < 2 || gated_rises[gate] != root_rises[gate]) begin
          fail($sformatf("%s clock rose %0d times in a reset, at %0d edges of its root clock",
                         EDGE_GATE_NAMES[gate], gated_rises[gate], root_rises[gate]));
        end else if (gate < 2) begin
          $display("[%0t] %s clock rose at all %0d edges of clk_pix in a reset", $realtime,
                   EDGE_GATE_NAMES[gate], root_rises[gate]);
        end
      end
    end
    clocks_previous = clocks_now;
    roots_previous = roots_now;
    resets_previous = resets_now;
  end

  function automatic void check_edge_resets();
    int unsigned staging_least;
    staging_least = edge_resets[2];
    for (int gate = 0; gate < EDGE_GATES; gate++) begin
      if (edge_resets[gate] == 0) begin
        fail($sformatf("%s clock not checked in any reset after the power-up reset", EDGE_GATE_NAMES[gate]));
      end
      if (gate >= 2 && edge_resets[gate] < staging_least) begin
        staging_least = edge_resets[gate];
      end
    end
    $display("clock edges checked in resets after the power-up reset: cursor write %0d, curve write data %0d, every staging gate %0d or more",
             edge_resets[0], edge_resets[1], staging_least);
  endfunction

  // ==========================================================================
  // Stimulus steps
  // ==========================================================================
  int unsigned count;

  task automatic next_frame_count(output int unsigned value);
    frame_count(value);
    value++;
  endtask

  // Beats 0 to last_beat of a word of slot 7, which the four-line raster never
  // shows, one beat a clock
  task automatic write_cursor_beats(input int last_beat);
    for (int beat = 0; beat <= last_beat; beat++) begin
      @(negedge clk_pix);
      cur_wr_valid = 1'b1;
      cur_wr_addr  = {3'd7, 3'd0, 2'(beat)};
      cur_wr_data  = {32'($urandom), 32'($urandom)};
    end
    @(negedge clk_pix);
    cur_wr_valid = 1'b0;
    cur_wr_addr  = '0;
    cur_wr_data  = '0;
  endtask

  // An incomplete word leaves staging_valid away from reset with the cursor
  // write gate closed, which only the gate's reset term can open.
  task automatic stage_partial_word(input int last_beat, input string label);
    logic [2:0] expected;
    write_cursor_beats(last_beat);
    @(negedge clk_pix);
    expected = 3'((4'd1 << (last_beat + 1)) - 4'd1);
    if (dut.u_cursor.staging_valid !== expected || dut.u_cursor.write_clock_enable !== 1'b0) begin
      fail($sformatf("%s: staging_valid %b and cursor write gate enable %b after beats 0 to %0d", label,
                     dut.u_cursor.staging_valid, dut.u_cursor.write_clock_enable, last_beat));
    end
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
  // Every ring-side register is away from its reset value when the ring
  // reset begins, and beats 0 to last_beat of a cursor word are staged.
  task automatic disable_in_frame(input bit at_copy, input int last_beat, input string label);
    longint load_cycle;
    bit     loaded;

    enable_units();
    program_settings();
    stage_partial_word(last_beat, label);
    loaded = 1'b0;
    fork
      begin
        stream_frame(WIDTH, LINES, 0, 0, 1'b0, FRAME_BLANKING);
        stream_frame(WIDTH, LONG_LINES, 0, 0, 1'b0, FRAME_BLANKING);
      end
      pixel_reset_end(label);
      ring_reset_end(label);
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
        || !$isunknown(cursor_registers()) || !$isunknown(write_registers())) begin
      fail("the run did not start from an unknown state");
    end

    // Power-up reset, every unit disabled by the reset settings
    // The gate enables are unknown until the settings have been reset, and the
    // simulator takes the unknown gated clock as a rising edge, so this step
    // alone cannot show a gate enable without its reset term.
    fork
      pixel_reset_end("power-up reset");
      ring_reset_end("power-up reset");
      begin
        #(POWER_UP_HOLD - 0.5);
        rst_ring_n = 1'b1;
        rst_pix_n = 1'b1;
      end
    join
    count_edges = 1'b1;

    // Traffic with both planes and the cursor shown, and one cursor word
    repeat (6) begin
      @(negedge clk_ring);
    end
    enable_units();
    watch_traffic = 1'b1;
    fork
      stream_frame(WIDTH, LINES, LINE_BLANKING, 0, 1'b0, FRAME_BLANKING);
      begin
        repeat (WIDTH) begin
          @(negedge clk_pix);
        end
        write_cursor_beats(3);
      end
    join
    watch_traffic = 1'b0;
    check_traffic();

    // Units disabled at a frame start, pixel reset in the next frame
    // Every active copy is away from its reset value when the reset begins,
    // and three beats of a cursor word are staged.
    program_settings();
    ring_write(ADDRESS_CTRL, CTRL_PLANE_ORDER);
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
        stage_partial_word(2, "reset of units disabled at a frame start");
        pixel_reset_pulse();
      end
    join

    // Units disabled in the middle of a frame
    // An enable with its reset term inverted still passes the first reset
    // edge of an enabled unit, and it keeps a disabled unit clocked until its
    // valid bits have drained. Only a reset that begins just after the
    // disabling copy leaves valid bits behind such a gate.
    disable_in_frame(1'b0, 0, "reset of units stopped in a frame");
    disable_in_frame(1'b1, 1, "reset at the copy that stops the units");

    check_settings_seen();
    check_edge_resets();
    $display("%0d pixel resets, %0d ring resets, %0d register values checked", resets_checked,
             ring_resets_checked, registers_checked);
    finish_test();
  end

endmodule
