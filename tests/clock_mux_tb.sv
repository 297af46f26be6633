// ============================================================================
// clock_mux_tb.sv  Glitch-free mux alone under random select and resets
// ============================================================================

`timescale 1ns/1fs

module clock_mux_tb;

  localparam realtime VID_HALF     = 0.8415;
  localparam int      ACTIONS      = 4000;
  localparam realtime SETTLED      = 40.0;
  localparam int      MAX_ERRORS   = 20;

  logic clk_hi    = 1'b0;
  logic clk_vid   = 1'b0;
  logic clk_sel   = 1'b0;
  logic rst_pix_n = 1'b0;
  wire  clk_pix;
  wire  clk_ring_root;

  ovl_clock_mux dut (
    .clk_hi        (clk_hi),
    .clk_vid       (clk_vid),
    .clk_scan      (1'b0),
    .clk_ring      (1'b0),
    .clk_sel       (clk_sel),
    .rst_pix_n     (rst_pix_n),
    .scan_mode     (1'b0),
    .clk_pix       (clk_pix),
    .clk_ring_root (clk_ring_root)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR: %s", message);
    if (errors >= MAX_ERRORS) begin
      $display("TEST FAIL");
      $finish;
    end
  endfunction

  // ==========================================================================
  // Grade and clocks
  // ==========================================================================
  realtime hi_half = 0.0;
  realtime shortest_phase = 0.0;

  initial begin
    real period_ns;
    real phase_ps;
    if (!$value$plusargs("period_ns=%f", period_ns) || !$value$plusargs("shortest_phase_ps=%f", phase_ps)
        || period_ns <= 0.0 || phase_ps <= 0.0) begin
      $display("ERROR: +period_ns and +shortest_phase_ps must both be given");
      $display("TEST FAIL");
      $finish;
    end
    hi_half = period_ns / 2.0;
    shortest_phase = phase_ps / 1000.0;
  end

  initial begin
    wait (hi_half > 0.0);
    forever begin
      #(hi_half) clk_hi = ~clk_hi;
    end
  end

  // The lo source starts at a random phase of the hi source.
  initial begin
    #(($urandom % 1000) / 1000.0);
    forever begin
      #(VID_HALF) clk_vid = ~clk_vid;
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================
  bit      watching = 1'b0;
  realtime last_edge = 0.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  int      edges = 0;
  int      overlaps = 0;

  always @(clk_pix) begin
    realtime phase;
    if (watching) begin
      if ($isunknown(clk_pix)) begin
        fail($sformatf("clk_pix unknown at %0.3f ns", $realtime));
      end else begin
        phase = $realtime - last_edge;
        if (clk_pix == 1'b0 && phase < shortest_high)
          shortest_high = phase;
        if (clk_pix == 1'b1 && phase < shortest_low)
          shortest_low = phase;
        if (phase < shortest_phase - 0.0001)
          fail($sformatf("clk_pix %s phase of %0.1f ps ending at %0.3f ns", clk_pix ? "low" : "high",
                         phase * 1000.0, $realtime));
      end
      edges++;
      last_edge = $realtime;
    end
  end

  always @(dut.hi_gate or dut.lo_gate) begin
    if (watching && dut.hi_gate === 1'b1 && dut.lo_gate === 1'b1) begin
      overlaps++;
      fail($sformatf("hi_gate and lo_gate both on at %0.3f ns", $realtime));
    end
  end

  // Time from the last clk_sel change to the first rising edge of clk_pix
  // that the newly selected source drives, outside pixel resets
  realtime select_change  = 0.0;
  bit      switch_pending = 1'b0;
  bit      switch_reset   = 1'b0;
  realtime longest_switch = 0.0;

  always @(clk_sel) begin
    select_change  = $realtime;
    switch_pending = 1'b1;
    switch_reset   = 1'b0;
  end

  always @(negedge rst_pix_n) begin
    switch_reset = 1'b1;
  end

  always @(posedge clk_pix) begin
    if (switch_pending && (clk_sel ? dut.lo_gate : dut.hi_gate) === 1'b1) begin
      if (!switch_reset && $realtime - select_change > longest_switch)
        longest_switch = $realtime - select_change;
      switch_pending = 1'b0;
    end
  end

  // ==========================================================================
  // Random actions
  // ==========================================================================
  // clk_sel never changes while rst_pix_n is low. Each action is a single
  // change, a change reversed 0.1 to 6 ns later, or a change followed 0.1 to
  // 5 ns later by a pixel reset of 0.3 to 20 ns, after which clk_sel may
  // change again at once.
  initial begin
    realtime gap;
    int      singles = 0;
    int      reversals = 0;
    int      resets = 0;
    #40.0;
    rst_pix_n = 1'b1;
    #20.0;
    @(clk_pix);
    last_edge = $realtime;
    #0.001;
    watching = 1'b1;
    for (int action = 0; action < ACTIONS; action++) begin
      gap = ($urandom % 60000) / 1000.0 + 0.1;
      #(gap);
      if (gap > SETTLED && (clk_sel ? dut.lo_gate : dut.hi_gate) !== 1'b1)
        fail($sformatf("clk_sel names %s but that side does not drive clk_pix at %0.3f ns",
                       clk_sel ? "clk_vid" : "clk_hi", $realtime));
      case ($urandom % 4)
        0, 1: begin
          clk_sel = ~clk_sel;
          singles++;
        end
        2: begin
          clk_sel = ~clk_sel;
          #(($urandom % 6000) / 1000.0 + 0.1);
          clk_sel = ~clk_sel;
          reversals++;
        end
        default: begin
          clk_sel = ~clk_sel;
          #(($urandom % 5000) / 1000.0 + 0.1);
          rst_pix_n = 1'b0;
          #(($urandom % 20000) / 1000.0 + 0.3);
          rst_pix_n = 1'b1;
          if ($urandom % 2) begin
            #(($urandom % 4000) / 1000.0);
            clk_sel = ~clk_sel;
          end
          resets++;
        end
      endcase
    end
    #(SETTLED);
    if ((clk_sel ? dut.lo_gate : dut.hi_gate) !== 1'b1)
      fail("the named side does not drive clk_pix at the end");
    $display("%0d single changes, %0d reversals, %0d pixel resets after a change", singles, reversals, resets);
    $display("clk_pix: %0d edges, shortest high %0.1f ps, shortest low %0.1f ps, %0d times both sides on",
             edges, shortest_high * 1000.0, shortest_low * 1000.0, overlaps);
    $display("FIGURE clk_sel_to_new_source_ps %0.1f", longest_switch * 1000.0);
    $display("FIGURE clk_pix_shortest_high_ps %0.1f", shortest_high * 1000.0);
    $display("FIGURE clk_pix_shortest_low_ps %0.1f", shortest_low * 1000.0);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
