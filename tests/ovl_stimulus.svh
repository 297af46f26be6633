// ============================================================================
// ovl_stimulus.svh  Ring master, curve loads and stream checker
// ============================================================================

// Included inside a bench module that declares the ports of ovl and clk_pix.

// ============================================================================
// Register map
// ============================================================================
localparam logic [11:0] ADDRESS_ID              = 12'h000;
localparam logic [11:0] ADDRESS_STATUS          = 12'h001;
localparam logic [11:0] ADDRESS_FRAME_COUNT     = 12'h002;
localparam logic [11:0] ADDRESS_CURVE_FIFO_FREE = 12'h003;
localparam logic [11:0] ADDRESS_CTRL            = 12'h004;
localparam logic [11:0] ADDRESS_CURVE_ADDR_P0   = 12'h008;
localparam logic [11:0] ADDRESS_CURVE_DATA_P0   = 12'h009;
localparam logic [11:0] ADDRESS_CURVE_ADDR_OUT  = 12'h00C;
localparam logic [11:0] ADDRESS_CURVE_DATA_OUT  = 12'h00D;
localparam logic [11:0] ADDRESS_PLANE0_KNEE     = 12'h120;

localparam logic [31:0] CTRL_OUT_ENABLE    = 32'h01;
localparam logic [31:0] CTRL_PLANE0_ENABLE = 32'h02;
localparam logic [31:0] CTRL_P0_EOTF_BANK  = 32'h20;
localparam logic [31:0] CTRL_OETF_BANK     = 32'h80;

localparam int MAX_KNEES      = 16;
localparam int MAX_REFUSALS   = 4000;
localparam int RESPONSE_WAIT  = 12;
localparam int HISTORY        = 256;

// Plane 0 codes stay below 64, so the transfer curves need words 0 to 7.
// Their linear values lie in 0x1000 to 0x1FFF, which uses output curve
// indices 384 to 415 (words 96 to 103); black uses index 1 (word 0).
localparam int CODE_RANGE       = 64;
localparam int EOTF_WORDS       = 8;
localparam int OETF_FIRST_WORD  = 96;
localparam int OETF_WORDS       = 8;

// ============================================================================
// Failures
// ============================================================================
int unsigned errors = 0;

function automatic void fail(input string message);
  errors++;
  $error("%s", message);
endfunction

task automatic finish_test();
  if (errors == 0) begin
    $display("TEST PASS");
  end else begin
    $display("%0d errors", errors);
    $display("TEST FAIL");
  end
  $finish;
endtask

// ============================================================================
// Ring master
// ============================================================================
// One write at most is outstanding, and a refused write is repeated before
// anything else.
logic [32:0] ring_words [$];

always @(negedge clk_ring) begin
  if (ring_out_valid === 1'b1) begin
    ring_words.push_back({ring_out_sop, ring_out_data});
  end
end

task automatic ring_word(input logic valid, input logic sop, input logic [31:0] data);
  @(negedge clk_ring);
  ring_in_valid = valid;
  ring_in_sop   = sop;
  ring_in_data  = data;
endtask

task automatic ring_transfer(input bit read, input logic [11:0] address, input logic [31:0] data,
                             output bit acknowledged, output logic [31:0] value);
  int waited;
  ring_words.delete();
  ring_word(1'b1, 1'b1, {4'd0, 1'b0, 1'b0, read, 13'd0, address});
  ring_word(1'b1, 1'b0, data);
  ring_word(1'b0, 1'b0, 32'd0);
  waited = 0;
  while (ring_words.size() < 2 && waited < RESPONSE_WAIT) begin
    ring_word(1'b0, 1'b0, 32'd0);
    waited++;
  end
  if (ring_words.size() < 2) begin
    fail($sformatf("ring: no response to %s of %h", read ? "read" : "write", address));
    acknowledged = 1'b0;
    value = 'x;
    return;
  end
  if (ring_words[0][32] !== 1'b1 || ring_words[0][26] !== 1'b1) begin
    fail($sformatf("ring: header of %h returned as %h", address, ring_words[0][31:0]));
  end
  acknowledged = ring_words[0][27];
  value = ring_words[1][31:0];
endtask

task automatic ring_write(input logic [11:0] address, input logic [31:0] data);
  bit          acknowledged;
  logic [31:0] value;
  int          refusals;
  refusals = 0;
  forever begin
    ring_transfer(1'b0, address, data, acknowledged, value);
    if (acknowledged === 1'b1) begin
      break;
    end
    refusals++;
    if (refusals > MAX_REFUSALS) begin
      fail($sformatf("ring: write of %h to %h refused %0d times", data, address, refusals));
      break;
    end
  end
endtask

task automatic ring_read(input logic [11:0] address, output logic [31:0] value);
  bit acknowledged;
  ring_transfer(1'b1, address, 32'd0, acknowledged, value);
  if (acknowledged !== 1'b1) begin
    fail($sformatf("ring: read of %h not acknowledged", address));
  end
endtask

task automatic ring_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] wanted,
                         input int limit);
  logic [31:0] value;
  for (int attempt = 0; attempt < limit; attempt++) begin
    ring_read(address, value);
    if ((value & mask) === (wanted & mask)) begin
      return;
    end
  end
  fail($sformatf("ring: register %h never reached %h under mask %h (last %h)", address, wanted, mask, value));
endtask

task automatic frame_count(output int unsigned count);
  logic [31:0] value;
  ring_read(ADDRESS_FRAME_COUNT, value);
  count = value;
endtask

task automatic wait_frame_count(input int unsigned target);
  logic [31:0] value;
  for (int attempt = 0; attempt < 2000; attempt++) begin
    ring_read(ADDRESS_FRAME_COUNT, value);
    if (value >= target) begin
      return;
    end
  end
  fail($sformatf("ring: FRAME_COUNT stuck at %0d, waiting for %0d", value, target));
endtask

// ============================================================================
// Curve model
// ============================================================================
logic [15:0] eotf_entry [2][3][CODE_RANGE];
logic [31:0] oetf_entry [3][512];

// Transfer curve shapes, rising or falling within one octave
function automatic logic [15:0] eotf_shape(input int shape, input int channel, input int code);
  int position;
  position = (shape == 0) ? code : CODE_RANGE - 1 - code;
  return 16'(32'h1000 + 64 * position + 8 * channel);
endfunction

function automatic int leading_one(input int value);
  for (int bit_index = 15; bit_index >= 0; bit_index--) begin
    if (value[bit_index]) begin
      return bit_index;
    end
  end
  return -1;
endfunction

function automatic int oetf_index(input int value);
  int position;
  if (value == 0) begin
    return 1;
  end
  position = leading_one(value);
  return 32 * position + (((value << 5) >> position) & 31);
endfunction

function automatic logic [9:0] oetf_code(input int channel, input int value);
  int          position;
  int          fraction;
  int          index;
  logic [31:0] entry;
  int          slope;
  int          level;
  index = oetf_index(value);
  position = leading_one(value);
  fraction = (value != 0 && position > 5) ? (value & ((1 << (position - 5)) - 1)) << (15 - position) : 0;
  entry = oetf_entry[channel][index];
  slope = int'($signed(entry[31:16]));
  level = int'(entry[15:0]) + ((slope * fraction + 512) >>> 10);
  if (level < 0) begin
    level = 0;
  end
  if (level > 65535) begin
    level = 65535;
  end
  level = (level + 32) >> 6;
  return 10'((level > 1023) ? 1023 : level);
endfunction

// Plane 0 is opaque over a black background, and plane 1 is disabled. With
// identity matrices and a flat tone map, each channel's linear value reaches
// the output curve unchanged.
function automatic logic [29:0] expected_rgb(input logic [39:0] data, input bit plane_valid, input int bank);
  logic [9:0] code [3];
  int         linear;
  for (int channel = 0; channel < 3; channel++) begin
    linear = plane_valid ? int'(eotf_entry[bank][channel][data[10*channel +: 10]]) : 0;
    code[channel] = oetf_code(channel, linear);
  end
  return {code[2], code[1], code[0]};
endfunction

// ============================================================================
// Register programming
// ============================================================================
// Every knee at position 0 with gain 1.0 and no slope gives a flat tone map,
// whatever the number of knees.
task automatic program_knees();
  for (int knee = 1; knee < MAX_KNEES; knee++) begin
    ring_write(ADDRESS_PLANE0_KNEE + 12'(2 * knee), 32'h1000_0000);
    ring_write(ADDRESS_PLANE0_KNEE + 12'(2 * knee + 1), 32'h0000_0000);
  end
  ring_write(ADDRESS_PLANE0_KNEE + 12'd1, 32'h0000_0000);
endtask

task automatic load_eotf(input int bank, input int shape, input int channel, input int first_word,
                         input int words);
  ring_write(ADDRESS_CURVE_ADDR_P0, {23'd0, 2'(channel), 7'(first_word)});
  for (int word = first_word; word < first_word + words; word++) begin
    for (int code = 8 * word; code < 8 * word + 8; code++) begin
      eotf_entry[bank][channel][code] = eotf_shape(shape, channel, code);
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      ring_write(ADDRESS_CURVE_DATA_P0, {eotf_entry[bank][channel][8 * word + 2 * quarter + 1],
                                         eotf_entry[bank][channel][8 * word + 2 * quarter]});
    end
  end
endtask

task automatic load_oetf(input int channel, input int first_word, input int words);
  ring_write(ADDRESS_CURVE_ADDR_OUT, {23'd0, 2'(channel), 7'(first_word)});
  for (int word = first_word; word < first_word + words; word++) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      oetf_entry[channel][4 * word + quarter] = $urandom;
      ring_write(ADDRESS_CURVE_DATA_OUT, oetf_entry[channel][4 * word + quarter]);
    end
  end
endtask

// ============================================================================
// Pixel stream
// ============================================================================
// The pixel cycle counts rising edges of clk_pix. Inputs driven after edge n
// are taken by the west input register at edge n + 1 and must leave the east
// output register at edge n + 1 + latency.
typedef struct packed {
  logic        written;
  logic        valid;
  logic        sof;
  logic        eol;
  logic        eof;
  logic        check_rgb;
  logic [29:0] rgb;
} record_t;

record_t         history [HISTORY];
longint unsigned pixel_cycle = 0;
int              latency = -1;
longint          first_sof_cycle = -1;
// Positions in the pipeline when a pixel reset begins may or may not leave,
// so captures from ignore_from to ignore_to are only checked for unknown
// controls. The outputs sampled from quiet_from to quiet_to must be 0.
longint          ignore_from = 1;
longint          ignore_to = 0;
longint          quiet_from = 1;
longint          quiet_to = 0;
bit              checking = 1'b0;
int              active_bank = 1;
bit              output_dark = 1'b1;
int unsigned     pixels_checked = 0;
int unsigned     colours_checked = 0;
int              sof_latency [$];

longint          last_driven = -1;
bit              pixel_busy = 1'b0;

always @(posedge clk_pix) begin
  pixel_cycle++;
end

task automatic pixel_edge();
  @(negedge clk_pix);
  last_driven = longint'(pixel_cycle);
endtask

task automatic drive_idle();
  in_valid    = 1'b0;
  in_sof      = 1'($urandom);
  in_eol      = 1'($urandom);
  in_eof      = 1'($urandom);
  in_p0_valid = 1'($urandom);
  in_p1_valid = 1'($urandom);
  in_p0_data  = {8'($urandom), 32'($urandom)};
  in_p1_data  = {8'($urandom), 32'($urandom)};
endtask

function automatic void record_input(input bit check_rgb, input logic [29:0] rgb);
  record_t entry;
  longint  capture;
  capture = longint'(pixel_cycle) + 1;
  entry.written   = 1'b1;
  entry.valid     = in_valid;
  entry.sof       = in_valid & in_sof;
  entry.eol       = in_valid & in_eol;
  entry.eof       = in_valid & in_eof;
  entry.check_rgb = check_rgb;
  entry.rgb       = rgb;
  history[capture % HISTORY] = entry;
  if (in_valid && in_sof && first_sof_cycle < 0) begin
    first_sof_cycle = capture;
  end
endfunction

task automatic idle_cycles(input int count);
  repeat (count) begin
    pixel_edge();
    drive_idle();
    record_input(1'b1, '0);
  end
endtask

// Between frames the inputs carry random markers and data without in_valid.
// A frame task marks the cycles that it drives itself.
always @(negedge clk_pix) begin
  if (!pixel_busy && last_driven != longint'(pixel_cycle)) begin
    drive_idle();
    record_input(1'b1, '0);
    last_driven = longint'(pixel_cycle);
  end
end

// One frame of lines of width positions with horizontal blanking between
// lines. Plane 0 has a gap at about one position in gap_rate (never when 0);
// plane 1 is disabled, so its stream is random.
task automatic stream_frame(input int width, input int lines, input int blanking, input int gap_rate,
                            input bit check_rgb, input int frame_blanking);
  logic [29:0] rgb;
  pixel_busy = 1'b1;
  for (int line = 0; line < lines; line++) begin
    for (int column = 0; column < width; column++) begin
      pixel_edge();
      in_valid    = 1'b1;
      in_sof      = (line == 0 && column == 0);
      in_eol      = (column == width - 1);
      in_eof      = (line == lines - 1 && column == width - 1);
      in_p0_valid = (gap_rate == 0) ? 1'b1 : ($urandom_range(gap_rate - 1) != 0);
      in_p0_data  = {10'h3FF, 4'd0, 6'($urandom), 4'd0, 6'($urandom), 4'd0, 6'($urandom)};
      in_p1_valid = 1'($urandom);
      in_p1_data  = {8'($urandom), 32'($urandom)};
      rgb = output_dark ? '0 : expected_rgb(in_p0_data, in_p0_valid, active_bank);
      record_input(check_rgb, rgb);
    end
    if (blanking > 0 && line < lines - 1) begin
      idle_cycles(blanking);
    end
  end
  idle_cycles(frame_blanking);
  pixel_busy = 1'b0;
endtask

// ============================================================================
// Output check
// ============================================================================
always @(negedge clk_pix) begin
  record_t entry;
  longint  capture;
  if (checking) begin
    if (latency < 0) begin
      if (out_sof === 1'b1 && first_sof_cycle >= 0) begin
        latency = int'(longint'(pixel_cycle) - first_sof_cycle);
        $display("[%0t] first out_sof, %0d clocks after the in_sof", $realtime, latency);
        if (latency < 1 || latency >= HISTORY) begin
          fail($sformatf("latency %0d out of range", latency));
          latency = HISTORY - 1;
        end
      end else if (out_valid !== 1'b0 || out_sof !== 1'b0 || out_eol !== 1'b0 || out_eof !== 1'b0) begin
        fail($sformatf("output before the first frame: valid %b sof %b eol %b eof %b",
                       out_valid, out_sof, out_eol, out_eof));
      end
    end
    if (latency >= 0) begin
      capture = longint'(pixel_cycle) - latency;
      entry = history[capture % HISTORY];
      if (longint'(pixel_cycle) >= quiet_from && longint'(pixel_cycle) <= quiet_to) begin
        if (out_valid !== 1'b0 || out_sof !== 1'b0 || out_eol !== 1'b0 || out_eof !== 1'b0
            || out_rgb !== '0) begin
          fail($sformatf("output during the pixel reset: valid %b markers %b%b%b rgb %h",
                         out_valid, out_sof, out_eol, out_eof, out_rgb));
        end
      end else if (capture >= ignore_from && capture <= ignore_to) begin
        if ($isunknown({out_valid, out_sof, out_eol, out_eof})) begin
          fail("unknown output control around the pixel reset");
        end
      end else if (entry.written === 1'b1) begin
        if ({out_valid, out_sof, out_eol, out_eof} !== {entry.valid, entry.sof, entry.eol, entry.eof}) begin
          fail($sformatf("cycle %0d: valid %b sof %b eol %b eof %b, expected %b %b %b %b from cycle %0d",
                         pixel_cycle, out_valid, out_sof, out_eol, out_eof,
                         entry.valid, entry.sof, entry.eol, entry.eof, capture));
        end else if (entry.valid) begin
          pixels_checked++;
          if (entry.sof) begin
            sof_latency.push_back(latency);
          end
          if (entry.check_rgb) begin
            colours_checked++;
            if (out_rgb !== entry.rgb) begin
              fail($sformatf("cycle %0d: rgb %h, expected %h for the position taken at cycle %0d",
                             pixel_cycle, out_rgb, entry.rgb, capture));
            end
          end else if ($isunknown(out_rgb)) begin
            fail($sformatf("cycle %0d: unknown rgb %h", pixel_cycle, out_rgb));
          end
        end else if (out_rgb !== '0) begin
          fail($sformatf("cycle %0d: rgb %h without out_valid", pixel_cycle, out_rgb));
        end
      end
    end
  end
end
