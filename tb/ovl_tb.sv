// ============================================================================
// ovl_tb.sv  Self-checking top-level testbench of the overlay blender
// ============================================================================

`timescale 1ns/1ps

module ovl_tb;

  // ==========================================================================
  // Program encodings, as written by the case generator
  // ==========================================================================
  localparam int RING_WRITE          = 1;
  localparam int RING_READ           = 2;
  localparam int RING_POLL           = 3;
  localparam int RING_POLL_FRAME     = 4;
  localparam int RING_SIGNAL         = 5;
  localparam int RING_WAIT_PIXEL     = 6;
  localparam int RING_FOREIGN        = 7;
  localparam int RING_RESET          = 8;
  localparam int RING_IDLE           = 9;
  localparam int RING_RACE           = 10;
  localparam int RING_CLEAR_REFUSALS = 11;
  localparam int RING_CHECK_REFUSALS = 12;
  localparam int RING_REFUSED        = 13;
  localparam int RING_UNTIL_REFUSED  = 14;
  localparam int RING_END            = 15;

  localparam int PIXEL_CYCLE           = 0;
  localparam int PIXEL_WAIT_RING       = 1;
  localparam int PIXEL_SIGNAL          = 2;
  localparam int PIXEL_END             = 3;
  localparam int PIXEL_REQUIRE_REFUSAL = 4;

  localparam int EXPECT_PIXEL = 0;
  localparam int EXPECT_CUT   = 1;
  localparam int EXPECT_END   = 2;

  localparam int RESET_READ_STATUS  = 1;
  localparam int RESET_CLEAR_STATUS = 2;

  localparam int MODE_EXACT    = 0;
  localparam int MODE_ANY      = 1;
  localparam int MODE_SETTLING = 2;
  localparam int MODE_RACE     = 3;

  localparam int LATENCY       = 32;
  localparam int PIXEL_DEPTH   = 1 << 16;
  localparam int RING_DEPTH    = 1 << 15;
  localparam int EXPECT_DEPTH  = 1 << 16;
  localparam int MAX_RETRIES   = 20000;
  localparam int MAX_ERRORS    = 10;

  localparam int WORD_IDLE          = 0;
  localparam int WORD_OWN_HEADER    = 1;
  localparam int WORD_OWN_DATA      = 2;
  localparam int WORD_READ_DATA     = 3;
  localparam int WORD_OTHER_HEADER  = 4;
  localparam int WORD_OTHER_DATA    = 5;
  localparam int WORD_DROPPED       = 6;

  localparam logic [31:0] ID_VALUE = 32'h4F56_4C02;

  localparam logic [11:0] STATUS_ADDRESS       = 12'h001;
  localparam logic [31:0] STATUS_WRITE_REFUSED = 32'h0000_0008;

  // ==========================================================================
  // Run options
  // ==========================================================================
  string case_name;
  string case_dir;
  string second_case;
  string test_name;
  string figure_name;
  real   hi_ns;
  real   vid_ns;
  real   ring_ns;
  real   scan_ns;
  real   watchdog_us;
  int    select_lo;
  int    scan_run;
  int    hi_still;
  int    vid_still;
  int    trace_ring;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic        clk_hi = 1'b0;
  logic        clk_vid = 1'b0;
  logic        clk_ring = 1'b0;
  logic        clk_scan = 1'b0;
  logic        clk_sel = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic        in_valid = 1'b0;
  logic        in_sof = 1'b0;
  logic        in_eol = 1'b0;
  logic        in_eof = 1'b0;
  logic        in_p0_valid = 1'b0;
  logic        in_p1_valid = 1'b0;
  logic [39:0] in_p0_data = '0;
  logic [39:0] in_p1_data = '0;
  logic        cur_wr_valid = 1'b0;
  logic [7:0]  cur_wr_addr = '0;
  logic [63:0] cur_wr_data = '0;
  wire         out_valid;
  wire         out_sof;
  wire         out_eol;
  wire         out_eof;
  wire  [29:0] out_rgb;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sop = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire         ring_out_sop;
  wire  [31:0] ring_out_data;

  ovl dut (
    .clk_hi         (clk_hi),
    .clk_vid        (clk_vid),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .clk_sel        (clk_sel),
    .rst_pix_n      (rst_pix_n),
    .rst_ring_n     (rst_ring_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_sof         (in_sof),
    .in_eol         (in_eol),
    .in_eof         (in_eof),
    .in_p0_valid    (in_p0_valid),
    .in_p1_valid    (in_p1_valid),
    .in_p0_data     (in_p0_data),
    .in_p1_data     (in_p1_data),
    .cur_wr_valid   (cur_wr_valid),
    .cur_wr_addr    (cur_wr_addr),
    .cur_wr_data    (cur_wr_data),
    .out_valid      (out_valid),
    .out_sof        (out_sof),
    .out_eol        (out_eol),
    .out_eof        (out_eof),
    .out_rgb        (out_rgb),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Programs
  // ==========================================================================
  logic [255:0] pixel_program [PIXEL_DEPTH];
  logic [127:0] ring_program  [RING_DEPTH];
  logic [127:0] expect_list   [EXPECT_DEPTH];

  // ==========================================================================
  // State shared by the pixel side and the ring master
  // ==========================================================================
  int unsigned ring_marker = 0;
  int unsigned pixel_marker = 0;
  bit          video_active = 1'b0;
  int unsigned refusals_total = 0;
  int unsigned refusals_active = 0;
  int          race_result = -1;
  bit          ring_done = 1'b0;
  bit          pixel_done = 1'b0;
  int unsigned errors = 0;
  int unsigned ring_writes = 0;
  int unsigned ring_reads = 0;
  int unsigned ring_refused = 0;
  int          ring_pc = 0;
  int          pixel_pc = 0;
  int unsigned checked = 0;
  int unsigned refused_count = 0;
  bit          ring_restart = 1'b0;
  int unsigned watched_writes = 0;
  int unsigned watched_refusals = 0;

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("case %s: %0d errors", case_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ==========================================================================
  // Options and clocks
  // ==========================================================================
  // Half periods are whole picoseconds that add up to the period exactly, so
  // the measured rate is the clock's own
  function automatic real first_half(input real period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("no +case given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = case_name;
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("second_case=%s", second_case))
      second_case = "";
    if (!$value$plusargs("figure=%s", figure_name))
      figure_name = "";
    if (!$value$plusargs("period_ns=%f", hi_ns))
      hi_ns = 0.943;
    if (!$value$plusargs("vid_ns=%f", vid_ns))
      vid_ns = 1.683;
    if (!$value$plusargs("ring_ns=%f", ring_ns))
      ring_ns = 5.0;
    if (!$value$plusargs("scan_ns=%f", scan_ns))
      scan_ns = 10.0;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 2000.0;
    if (!$value$plusargs("clk_sel=%d", select_lo))
      select_lo = 0;
    if (!$value$plusargs("scan=%d", scan_run))
      scan_run = 0;
    hi_still = $test$plusargs("hi_still") ? 1 : 0;
    vid_still = $test$plusargs("vid_still") ? 1 : 0;
    trace_ring = $test$plusargs("trace_ring") ? 1 : 0;
    clk_sel = select_lo[0];
    scan_mode = scan_run[0];
    load_case();
  end

  task automatic load_case();
    $readmemh({case_dir, "/", case_name, "/pixel.hex"}, pixel_program);
    $readmemh({case_dir, "/", case_name, "/ring.hex"}, ring_program);
    $readmemh({case_dir, "/", case_name, "/expect.hex"}, expect_list);
    $display("case %s: test %s, clk_hi %0.3f ns, clk_vid %0.3f ns, clk_ring %0.3f ns, clk_scan %0.3f ns, %s",
             case_name, test_name, hi_ns, vid_ns, ring_ns, scan_ns,
             scan_run != 0 ? "scan_mode" : select_lo != 0 ? "clk_sel 1 (lo)" : "clk_sel 0 (hi)");
  endtask

  initial begin
    #0.001;
    if (hi_still == 0) begin
      forever begin
        #(first_half(hi_ns)) clk_hi = 1'b1;
        #(hi_ns - first_half(hi_ns)) clk_hi = 1'b0;
      end
    end
  end

  initial begin
    #0.002;
    if (vid_still == 0) begin
      forever begin
        #(first_half(vid_ns)) clk_vid = 1'b1;
        #(vid_ns - first_half(vid_ns)) clk_vid = 1'b0;
      end
    end
  end

  initial begin
    #0.003;
    forever begin
      #(first_half(ring_ns)) clk_ring = 1'b1;
      #(ring_ns - first_half(ring_ns)) clk_ring = 1'b0;
    end
  end

  // clk_scan toggles only in the scan-mode run and is held at 0 otherwise
  initial begin
    #0.004;
    if (scan_run != 0) begin
      forever begin
        #(first_half(scan_ns)) clk_scan = 1'b1;
        #(scan_ns - first_half(scan_ns)) clk_scan = 1'b0;
      end
    end
  end

  wire pixel_clock = (scan_run != 0) ? clk_scan : (select_lo != 0) ? clk_vid : clk_hi;
  wire ring_clock  = (scan_run != 0) ? clk_scan : clk_ring;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: pixel program at %0d, ring program at %0d, %0d outputs checked",
                   pixel_pc, ring_pc, checked));
    finish_run();
  end

  // ==========================================================================
  // Pixel side: stimulus, output check, latency and burst figures
  // ==========================================================================
  longint unsigned pixel_cycle = 0;
  int              repeat_left = 0;
  bit              previous_rst = 1'b1;
  longint          skip_at = -1;
  longint unsigned reset_drive = 0;
  bit              comparing = 1'b0;
  int              expect_pc = 0;
  longint unsigned drive_queue [$];
  int              settle_state = 0;
  int unsigned     settle_count [3] = '{0, 0, 0};
  longint unsigned wait_start = 0;
  int unsigned     latency_seen = 0;
  int unsigned     burst_length = 0;
  realtime         burst_first = 0;
  int unsigned     best_burst = 0;
  realtime         best_first = 0;
  realtime         best_last = 0;
  int unsigned     pixel_waits = 0;

  task automatic drive_idle();
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_eol = 1'b0;
    in_eof = 1'b0;
    in_p0_valid = 1'b0;
    in_p1_valid = 1'b0;
    in_p0_data = '0;
    in_p1_data = '0;
    cur_wr_valid = 1'b0;
    cur_wr_addr = '0;
    cur_wr_data = '0;
    video_active = 1'b0;
  endtask

  // Markers and data on cycles without in_valid or cur_wr_valid are ignored
  task automatic drive_junk();
    drive_idle();
    in_sof = 1'($urandom);
    in_eol = 1'($urandom);
    in_eof = 1'($urandom);
    in_p0_valid = 1'($urandom);
    in_p1_valid = 1'($urandom);
    in_p0_data = {8'($urandom), 32'($urandom)};
    in_p1_data = {8'($urandom), 32'($urandom)};
    cur_wr_addr = 8'($urandom);
    cur_wr_data = {32'($urandom), 32'($urandom)};
  endtask

  task automatic apply_cycle(input logic [255:0] entry);
    in_p0_data = entry[39:0];
    in_p1_data = entry[79:40];
    cur_wr_data = entry[143:80];
    cur_wr_addr = entry[151:144];
    cur_wr_valid = entry[152];
    in_p0_valid = entry[153];
    in_p1_valid = entry[154];
    in_valid = entry[155];
    in_sof = entry[156];
    in_eol = entry[157];
    in_eof = entry[158];
    rst_pix_n = entry[159];
    video_active = entry[161];
    // In traffic the output register clears two clocks after the pin falls,
    // so the third sample is clean. At power-on the clock mux and the reset
    // synchronizer may start unknown, so outputs are judged from the release.
    if (entry[159] == 1'b0 && previous_rst == 1'b1) begin
      reset_drive = pixel_cycle;
      if (comparing)
        skip_at = longint'(pixel_cycle) + 3;
    end
    if (entry[159] == 1'b1 && previous_rst == 1'b0 && !comparing)
      skip_at = longint'(pixel_cycle) + 1;
    previous_rst = entry[159];
    if (entry[155] == 1'b1 && entry[160] == 1'b0)
      drive_queue.push_back(pixel_cycle);
  endtask

  task automatic pixel_step();
    logic [255:0] entry;
    forever begin
      entry = pixel_program[pixel_pc];
      case (int'(entry[255:248]))
        PIXEL_CYCLE: begin
          if (repeat_left == 0)
            repeat_left = int'(entry[191:176]);
          apply_cycle(entry);
          repeat_left--;
          if (repeat_left == 0)
            pixel_pc++;
          return;
        end
        PIXEL_WAIT_RING: begin
          if (ring_marker >= entry[31:0]) begin
            pixel_pc++;
            wait_start = 0;
          end else begin
            if (entry[240]) begin
              fail($sformatf("ring program not at mark %0d in time (ring program at %0d)",
                             entry[31:0], ring_pc));
              finish_run();
            end
            if (wait_start == 0)
              wait_start = pixel_cycle;
            else if (pixel_cycle - wait_start > 400000) begin
              fail($sformatf("pixel side waited too long for ring mark %0d", entry[31:0]));
              finish_run();
            end
            pixel_waits++;
            drive_junk();
            return;
          end
        end
        PIXEL_SIGNAL: begin
          pixel_marker = entry[31:0];
          pixel_pc++;
        end
        PIXEL_REQUIRE_REFUSAL: begin
          if (refusals_active < entry[31:0])
            fail($sformatf("curve writes were not refused in active video as the case needs (%0d)",
                           refusals_active));
          pixel_pc++;
        end
        default: begin
          pixel_done = 1'b1;
          drive_idle();
          return;
        end
      endcase
    end
  endtask

  function automatic string where(input logic [127:0] entry);
    return $sformatf("frame %0d position %0d", entry[103:88], entry[87:72]);
  endfunction

  task automatic skip_to_cut();
    logic [127:0] entry;
    while (int'(expect_list[expect_pc][127:124]) == EXPECT_PIXEL)
      expect_pc++;
    entry = expect_list[expect_pc];
    if (int'(entry[127:124]) != EXPECT_CUT)
      fail("expected outputs have no cut where the pixel reset acted");
    else
      expect_pc++;
    while (drive_queue.size() > 0 && drive_queue[0] < reset_drive)
      void'(drive_queue.pop_front());
    comparing = 1'b1;
  endtask

  task automatic check_output();
    logic [127:0] entry;
    logic [29:0]  first;
    logic [29:0]  second;
    int           mode;
    longint unsigned driven;
    if (out_valid === 1'b1) begin
      if (burst_length == 0)
        burst_first = $realtime;
      burst_length++;
      if (burst_length > best_burst) begin
        best_burst = burst_length;
        best_first = burst_first;
        best_last = $realtime;
      end
    end else begin
      burst_length = 0;
    end
    if (!comparing)
      return;
    if (out_valid !== 1'b1) begin
      if (out_valid !== 1'b0)
        fail($sformatf("out_valid is %b", out_valid));
      else if (out_rgb !== '0 || out_sof !== 1'b0 || out_eol !== 1'b0 || out_eof !== 1'b0)
        fail($sformatf("idle output not zero: rgb %h markers %b%b%b", out_rgb, out_sof, out_eol, out_eof));
      return;
    end
    entry = expect_list[expect_pc];
    if (int'(entry[127:124]) != EXPECT_PIXEL) begin
      fail($sformatf("output with no expected pixel left: rgb %h", out_rgb));
      return;
    end
    expect_pc++;
    checked++;
    first = entry[29:0];
    second = entry[61:32];
    mode = int'(entry[71:68]);
    if (drive_queue.size() == 0) begin
      fail($sformatf("%s: output with no pixel driven", where(entry)));
    end else begin
      driven = drive_queue.pop_front();
      if (pixel_cycle - driven - 1 != LATENCY)
        fail($sformatf("%s: latency %0d clocks", where(entry), pixel_cycle - driven - 1));
      latency_seen = int'(pixel_cycle - driven - 1);
    end
    if ({out_eof, out_eol, out_sof} !== entry[66:64])
      fail($sformatf("%s: markers sof %b eol %b eof %b, expected %b %b %b", where(entry),
                     out_sof, out_eol, out_eof, entry[64], entry[65], entry[66]));
    if (entry[64])
      settle_state = 0;
    case (mode)
      MODE_EXACT:
        if (out_rgb !== first)
          fail($sformatf("%s: rgb %h, expected %h", where(entry), out_rgb, first));
      MODE_ANY: begin
        // The pixel met the post-reset copy in flight, so any value will do,
        // an unknown one in four-state simulation included
      end
      MODE_SETTLING: begin
        // Forced zero until the copy, then pixels that met the old settings
        // at the blend, then the new result; never back
        if (out_rgb === first)
          settle_state = 2;
        else if (out_rgb === second && settle_state <= 1)
          settle_state = 1;
        else if (!(out_rgb === '0 && settle_state == 0))
          fail($sformatf("%s: rgb %h while the first copy settles, expected 0, %h or %h (state %0d)",
                         where(entry), out_rgb, second, first, settle_state));
        settle_count[settle_state]++;
      end
      MODE_RACE:
        if (race_result < 0)
          fail($sformatf("%s: no race outcome known", where(entry)));
        else if (out_rgb !== (race_result == 0 ? first : second))
          fail($sformatf("%s: rgb %h, expected %h for the copied value of the race",
                         where(entry), out_rgb, race_result == 0 ? first : second));
      default:
        fail("bad expected mode");
    endcase
  endtask

  initial begin
    drive_idle();
    rst_pix_n = 1'b0;
    forever begin
      forever begin
        @(negedge pixel_clock);
        pixel_cycle++;
        if (skip_at >= 0 && longint'(pixel_cycle) == skip_at) begin
          skip_to_cut();
          skip_at = -1;
        end
        check_output();
        pixel_step();
        if (pixel_done && ring_done)
          break;
      end
      repeat (LATENCY + 8) begin
        @(negedge pixel_clock);
        pixel_cycle++;
        check_output();
      end
      if (int'(expect_list[expect_pc][127:124]) != EXPECT_END)
        fail($sformatf("outputs missing: stopped at expected entry %0d (%s)", expect_pc,
                       where(expect_list[expect_pc])));
      report();
      if (second_case == "")
        break;
      start_second_case();
    end
    finish_run();
  end

  // The second case of a run starts from its own power-on resets, with both
  // programs and every count from their beginning
  task automatic start_second_case();
    case_name = second_case;
    second_case = "";
    load_case();
    pixel_pc = 0;
    repeat_left = 0;
    previous_rst = 1'b1;
    skip_at = -1;
    reset_drive = 0;
    comparing = 1'b0;
    expect_pc = 0;
    drive_queue.delete();
    settle_state = 0;
    settle_count = '{0, 0, 0};
    wait_start = 0;
    latency_seen = 0;
    pixel_waits = 0;
    checked = 0;
    video_active = 1'b0;
    pixel_done = 1'b0;
    pixel_marker = 0;
    ring_marker = 0;
    refusals_total = 0;
    refusals_active = 0;
    race_result = -1;
    ring_writes = 0;
    ring_reads = 0;
    ring_refused = 0;
    watched_writes = 0;
    watched_refusals = 0;
    ring_done = 1'b0;
    ring_restart = 1'b1;
  endtask

  function automatic void report();
    real rate;
    string mode_name;
    mode_name = scan_run != 0 ? "scan" : select_lo != 0 ? "lo" : "hi";
    $display("case %s: %0d outputs checked, %0d ring writes (%0d refused, %0d in active video), %0d reads, %0d idle cycles waiting for the ring",
             case_name, checked, ring_writes, ring_refused, refusals_active, ring_reads, pixel_waits);
    if (settle_count[0] + settle_count[1] + settle_count[2] != 0)
      $display("after the pixel reset: %0d outputs forced to zero, %0d partly copied, %0d with the copy",
               settle_count[0], settle_count[1], settle_count[2]);
    if (watched_writes != 0)
      $display("case %s: %0d writes watched through STATUS, %0d of their attempts refused",
               case_name, watched_writes, watched_refusals);
    $display("FIGURE %s_latency_clocks %0d", mode_name, latency_seen);
    if (figure_name != "") begin
      if (best_burst < 2) begin
        fail("no output burst to measure");
      end else begin
        rate = real'(best_burst - 1) / (best_last - best_first) * 1000.0;
        $display("burst of %0d pixels from %0.3f ns to %0.3f ns", best_burst, best_first, best_last);
        $display("FIGURE %s %0.1f", figure_name, rate);
      end
    end
  endfunction

  // ==========================================================================
  // Ring master
  // ==========================================================================
  // The master keeps one write to this node outstanding at most, repeats a
  // refused write before anything else, and checks every returned word.
  longint unsigned ring_cycle = 0;
  logic [31:0]     sent_data  [8];
  logic            sent_valid [8];
  logic            sent_sop   [8];
  int              sent_kind  [8];
  bit              ring_checking = 1'b0;
  longint unsigned drop_from = 0;
  longint unsigned drop_to = 0;
  logic            response_ack;
  logic [31:0]     response_data;
  bit              response_seen;

  function automatic logic [31:0] header(input logic [3:0] hop, input bit read, input logic [11:0] address);
    return {hop, 1'b0, 1'b0, read, 13'h0000, address};
  endfunction

  task automatic ring_sample();
    int          slot;
    logic [31:0] sent;
    logic [31:0] expected;
    slot = int'((ring_cycle - 2) % 8);
    if (trace_ring != 0)
      $display("[%0t] ring %0d in %b %b %h out %b %b %h rst %b", $realtime, ring_cycle, ring_in_valid, ring_in_sop,
               ring_in_data, ring_out_valid, ring_out_sop, ring_out_data, rst_ring_n);
    if (!ring_checking)
      return;
    if (ring_cycle - 2 >= drop_from && ring_cycle - 2 <= drop_to) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring word forwarded while the node is in reset: valid %b", ring_out_valid));
      return;
    end
    if (!sent_valid[slot]) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring word out of nothing: valid %b sop %b data %h", ring_out_valid, ring_out_sop,
                       ring_out_data));
      return;
    end
    if (ring_out_valid !== 1'b1 || ring_out_sop !== sent_sop[slot]) begin
      fail($sformatf("ring word lost or late: valid %b sop %b, sent sop %b data %h", ring_out_valid,
                     ring_out_sop, sent_sop[slot], sent_data[slot]));
      return;
    end
    sent = sent_data[slot];
    case (sent_kind[slot])
      WORD_OWN_HEADER: begin
        expected = sent | 32'h0400_0000;
        if ({ring_out_data[31:28], ring_out_data[26:0]} !== {expected[31:28], expected[26:0]})
          fail($sformatf("claimed header %h returned as %h", sent, ring_out_data));
        if (sent[25] && ring_out_data[27] !== 1'b1)
          fail($sformatf("read header %h returned without acknowledge", sent));
        response_ack = ring_out_data[27];
        response_seen = 1'b1;
      end
      WORD_READ_DATA: begin
        response_data = ring_out_data;
        if ($isunknown(ring_out_data))
          fail($sformatf("read data unknown: %h", ring_out_data));
      end
      WORD_OTHER_HEADER: begin
        expected = sent[26] ? sent : {sent[31:28] - 4'd1, sent[27:0]};
        if (ring_out_data !== expected)
          fail($sformatf("forwarded header %h returned as %h, expected %h", sent, ring_out_data, expected));
      end
      default:
        if (ring_out_data !== sent)
          fail($sformatf("data word %h returned as %h", sent, ring_out_data));
    endcase
  endtask

  task automatic ring_step(input logic valid, input logic sop, input logic [31:0] data, input int kind);
    int slot;
    slot = int'(ring_cycle % 8);
    // Idle cycles carry stray start marks and data, which the node must ignore
    ring_in_valid = valid;
    ring_in_sop = valid ? sop : 1'($urandom);
    ring_in_data = valid ? data : $urandom;
    sent_valid[slot] = valid;
    sent_sop[slot] = sop;
    sent_data[slot] = data;
    sent_kind[slot] = kind;
    @(negedge ring_clock);
    ring_cycle++;
    ring_sample();
  endtask

  task automatic ring_idle(input int count);
    repeat (count)
      ring_step(1'b0, 1'b0, '0, WORD_IDLE);
  endtask

  // One write attempt; returns whether the node acknowledged it
  task automatic write_once(input logic [11:0] address, input logic [31:0] data, input int gap,
                            output bit acknowledged);
    response_seen = 1'b0;
    ring_step(1'b1, 1'b1, header(4'd0, 1'b0, address), WORD_OWN_HEADER);
    ring_idle(gap);
    ring_step(1'b1, 1'b0, data, WORD_OWN_DATA);
    if (!response_seen) begin
      fail($sformatf("no response to the write of %h to %h", data, address));
      acknowledged = 1'b1;
      return;
    end
    ring_writes++;
    acknowledged = response_ack;
    if (!acknowledged) begin
      ring_refused++;
      refusals_total++;
      if (video_active)
        refusals_active++;
      refused_count++;
    end else if (address == STATUS_ADDRESS && data[3]) begin
      refused_count = 0;
    end
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] data, input int gap);
    bit acknowledged;
    int tries;
    tries = 0;
    do begin
      write_once(address, data, gap, acknowledged);
      tries++;
      if (tries > MAX_RETRIES) begin
        fail($sformatf("write of %h to %h refused %0d times", data, address, tries));
        finish_run();
      end
    end while (!acknowledged);
  endtask

  task automatic ring_read(input logic [11:0] address, output logic [31:0] value);
    response_seen = 1'b0;
    ring_step(1'b1, 1'b1, header(4'd0, 1'b1, address), WORD_OWN_HEADER);
    ring_step(1'b1, 1'b0, $urandom, WORD_READ_DATA);
    ring_step(1'b0, 1'b0, '0, WORD_IDLE);
    ring_reads++;
    if (!response_seen)
      fail($sformatf("no response to the read of %h", address));
    value = response_data;

    // STATUS bit 3 against the refusals seen since it was last cleared
    if (response_seen && address == STATUS_ADDRESS && value[3] !== (refused_count != 0))
      fail($sformatf("STATUS %h: bit 3 reads %b after %0d refused writes since it was last cleared",
                     value, value[3], refused_count));
  endtask

  // Reads STATUS after every attempt, so that bit 3 is held against each
  // refused and each taken attempt, and clears the bit once the write is taken
  task automatic watched_write(input logic [11:0] address, input logic [31:0] data, input int gap);
    bit          acknowledged;
    logic [31:0] value;
    int          tries;
    tries = 0;
    do begin
      write_once(address, data, gap, acknowledged);
      ring_read(STATUS_ADDRESS, value);
      if (!acknowledged)
        $display("[%0t] write of %h to %h refused, then STATUS %h", $realtime, data, address, value);
      tries++;
      if (tries > MAX_RETRIES) begin
        fail($sformatf("write of %h to %h refused %0d times", data, address, tries));
        finish_run();
      end
    end while (!acknowledged);
    watched_writes++;
    watched_refusals += tries - 1;
    if (refused_count != 0) begin
      write_once(STATUS_ADDRESS, STATUS_WRITE_REFUSED, 0, acknowledged);
      if (!acknowledged)
        fail("clearing write to STATUS refused");
    end
  endtask

  task automatic ring_reset(input int pulse, input bit cut, input logic [11:0] address,
                            input logic [31:0] data, input int first_access);
    longint unsigned asserted;
    logic [31:0] value;
    bit          acknowledged;
    asserted = ring_cycle;
    drop_from = asserted + 1;
    drop_to = asserted + longint'(pulse) + 1;
    // The pin is low for exactly the pulse, and the cut packet's data word
    // meets the synchronized reset
    for (int step = 0; step < pulse + 2; step++) begin
      rst_ring_n = (step < pulse) ? 1'b0 : 1'b1;
      if (cut && step == 0)
        ring_step(1'b1, 1'b1, header(4'd0, 1'b0, address), WORD_OWN_HEADER);
      else if (cut && step == 1)
        ring_step(1'b1, 1'b0, data, WORD_DROPPED);
      else
        ring_idle(1);
    end
    ring_checking = 1'b1;
    refused_count = 0;
    case (first_access)
      RESET_READ_STATUS:
        ring_read(STATUS_ADDRESS, value);
      RESET_CLEAR_STATUS: begin
        write_once(STATUS_ADDRESS, STATUS_WRITE_REFUSED, 0, acknowledged);
        if (!acknowledged)
          fail("clearing write to STATUS refused in the first cycle after the ring reset");
        ring_read(STATUS_ADDRESS, value);
      end
      default: begin
        ring_read(12'h000, value);
        if (value !== ID_VALUE)
          fail($sformatf("ID read in the first cycle after the ring reset returned %h", value));
      end
    endcase
  endtask

  task automatic ring_execute(input logic [127:0] entry, output bit finished);
    int          op;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] extra;
    int          count;
    int          flags;
    logic [31:0] value;
    bit          acknowledged;
    op = int'(entry[127:120]);
    flags = int'(entry[119:112]);
    count = int'(entry[111:96]);
    extra = entry[95:64];
    data = entry[63:32];
    address = entry[31:0];
    finished = 1'b0;
    case (op)
      RING_WRITE:
        if (flags[7]) begin
          write_once(address[11:0], data, flags[6:0], acknowledged);
          if (!acknowledged)
            fail($sformatf("write of %h to %h refused where no rule refuses it", data, address[11:0]));
        end else if (count[0]) begin
          watched_write(address[11:0], data, flags[6:0]);
        end else begin
          ring_write(address[11:0], data, flags);
        end
      RING_READ: begin
        ring_read(address[11:0], value);
        if ((value & extra) !== (data & extra) && !(flags[0] && value === '0))
          fail($sformatf("read of %h returned %h, expected %h (mask %h)", address[11:0], value, data, extra));
      end
      RING_POLL: begin
        int reads;
        reads = 0;
        do begin
          ring_read(address[11:0], value);
          reads++;
          if (address[11:0] == 12'h003 && value > 32'd4)
            fail($sformatf("curve FIFO free count %0d above its depth", value));
          if (reads > count) begin
            fail($sformatf("register %h never reached %h under mask %h (last %h)", address[11:0], data,
                           extra, value));
            finish_run();
          end
        end while ((value & extra) !== (data & extra));
      end
      RING_POLL_FRAME: begin
        int reads;
        reads = 0;
        do begin
          ring_read(12'h002, value);
          reads++;
          if (value !== data && value !== data - 32'd1)
            fail($sformatf("FRAME_COUNT read %0d while waiting for %0d", value, data));
          if (reads > count) begin
            fail($sformatf("FRAME_COUNT stuck at %0d, waiting for %0d", value, data));
            finish_run();
          end
        end while (value !== data);
      end
      RING_SIGNAL:
        ring_marker = data;
      RING_WAIT_PIXEL: begin
        int cycles;
        cycles = 0;
        while (pixel_marker < data) begin
          ring_idle(1);
          cycles++;
          if (cycles > 400000) begin
            fail($sformatf("ring side waited too long for pixel mark %0d", data));
            finish_run();
          end
        end
      end
      RING_FOREIGN: begin
        ring_step(1'b1, 1'b1, address, WORD_OTHER_HEADER);
        ring_idle(flags);
        ring_step(1'b1, 1'b0, data, WORD_OTHER_DATA);
      end
      RING_RESET:
        ring_reset(count, flags[0], address[11:0], data, int'(flags[2:1]));
      RING_IDLE:
        ring_idle(count);
      RING_RACE: begin
        // Alternate two values until the freeze refuses one; the value the
        // node acknowledged last before that is the one the copy took
        logic [31:0] last;
        logic [31:0] next;
        int          attempts;
        bit          probe_acknowledged;
        last = extra;
        next = data;
        attempts = 0;
        ring_idle(flags);
        forever begin
          write_once(address[11:0], next, 0, acknowledged);
          attempts++;
          if (!acknowledged)
            break;
          last = next;
          next = (next == data) ? extra : data;

          // Unmapped and read-only addresses are acknowledged in the freeze too
          if (address[28]) begin
            write_once(address[27:16], $urandom, 0, probe_acknowledged);
            if (!probe_acknowledged)
              fail($sformatf("write to unmapped or read-only address %h refused", address[27:16]));
          end
          if (attempts > count) begin
            fail("no write refused while the frame-start copy ran");
            finish_run();
          end
        end
        race_result = (last == data) ? 0 : 1;
        $display("[%0t] frame-start freeze refused write %0d to %h; the copy took %h", $realtime, attempts,
                 address[11:0], last);
        ring_write(address[11:0], next, 0);
      end
      RING_REFUSED: begin
        write_once(address[11:0], data, flags[6:0], acknowledged);
        if (acknowledged)
          fail($sformatf("write of %h to %h acknowledged where the case needs it refused", data, address[11:0]));
      end
      RING_UNTIL_REFUSED: begin
        // The same write until one is refused, each taken one followed by a
        // clearing write to STATUS if asked; STATUS is read at once after the
        // refusal and the write is then repeated until it is taken
        int attempts;
        bit status_acknowledged;
        attempts = 0;
        forever begin
          write_once(address[11:0], data, 0, acknowledged);
          attempts++;
          if (!acknowledged)
            break;
          if (flags[0]) begin
            write_once(STATUS_ADDRESS, STATUS_WRITE_REFUSED, 0, status_acknowledged);
            if (!status_acknowledged)
              fail("clearing write to STATUS refused");
          end
          if (attempts > count) begin
            fail($sformatf("no write to %h refused in %0d attempts", address[11:0], attempts));
            finish_run();
          end
        end
        $display("[%0t] write %0d to %h refused", $realtime, attempts, address[11:0]);
        ring_read(STATUS_ADDRESS, value);
        ring_write(address[11:0], data, 0);
      end
      RING_CLEAR_REFUSALS: begin
        refusals_total = 0;
        refusals_active = 0;
      end
      RING_CHECK_REFUSALS: begin
        if (flags[0] && refusals_total < data)
          fail($sformatf("%0d writes refused, the case needs at least %0d", refusals_total, data));
        if (!flags[0] && refusals_active < data)
          fail($sformatf("%0d writes refused in active video, the case needs at least %0d",
                         refusals_active, data));
        if (refusals_total > extra)
          fail($sformatf("%0d writes refused, at most %0d allowed", refusals_total, extra));
      end
      default:
        finished = 1'b1;
    endcase
  endtask

  initial begin
    bit finished;
    for (int slot = 0; slot < 8; slot++) begin
      sent_valid[slot] = 1'b0;
      sent_sop[slot] = 1'b0;
      sent_data[slot] = '0;
      sent_kind[slot] = WORD_IDLE;
    end
    rst_ring_n = 1'b0;
    @(negedge ring_clock);
    ring_cycle++;
    forever begin
      forever begin
        ring_execute(ring_program[ring_pc], finished);
        if (finished)
          break;
        ring_pc++;
      end
      ring_done = 1'b1;
      while (!ring_restart)
        ring_idle(1);

      // Second case of the run
      ring_restart = 1'b0;
      ring_pc = 0;
      ring_checking = 1'b0;
      refused_count = 0;
      for (int slot = 0; slot < 8; slot++)
        sent_valid[slot] = 1'b0;
    end
  end

endmodule
