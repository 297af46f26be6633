// ============================================================================
// power_idle_tb.sv  Switching activity with clocks running and no pixels
// ============================================================================

`timescale 1ns/1ps

module power_idle_tb #(
  parameter int STATUS_READS  = 200,
  parameter int WINDOW_CLOCKS = 3000
);

  localparam realtime VID_PERIOD    = 1.683;
  localparam realtime RING_PERIOD   = 5.0;
  localparam int      RESET_CLOCKS  = 16;
  localparam int      RESPONSE_WAIT = 12;

  localparam logic [11:0] ADDRESS_STATUS = 12'h001;
  localparam logic [11:0] ADDRESS_CTRL   = 12'h004;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic scan_mode = 1'b0;
  logic scan_en   = 1'b0;

  `include "ovl_dut.svh"

  // ==========================================================================
  // Options and clocks
  // ==========================================================================
  int    select_lo = 0;
  real   hi_period = 0.943;
  string dump_file;
  int    errors = 0;

  // The hi period is the grade's, 0.943 or 0.841 ns.
  initial begin
    void'($value$plusargs("clk_sel=%d", select_lo));
    void'($value$plusargs("period_ns=%f", hi_period));
    if (!$value$plusargs("power_vcd=%s", dump_file))
      dump_file = "";
    clk_sel = select_lo[0];
  end

  // Half periods in whole picoseconds that add up to the period exactly
  function automatic realtime first_half(input realtime period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  initial begin
    #0.001;
    forever begin
      #(first_half(hi_period)) clk_hi = 1'b1;
      #(hi_period - first_half(hi_period)) clk_hi = 1'b0;
    end
  end

  initial begin
    #0.002;
    forever begin
      #(first_half(VID_PERIOD)) clk_vid = 1'b1;
      #(VID_PERIOD - first_half(VID_PERIOD)) clk_vid = 1'b0;
    end
  end

  initial begin
    #0.003;
    forever begin
      #(first_half(RING_PERIOD)) clk_ring = 1'b1;
      #(RING_PERIOD - first_half(RING_PERIOD)) clk_ring = 1'b0;
    end
  end

  wire pixel_clock = clk_sel ? clk_vid : clk_hi;

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Ring reads
  // ==========================================================================
  // A read header claims the data word behind it, and both come back on the
  // ring output with the register's value in place of the data. Words sent
  // while the node is still in reset are lost, so a read may go unanswered.
  logic [32:0] ring_words [$];

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1)
      ring_words.push_back({ring_out_sop, ring_out_data});
  end

  task automatic ring_read(input logic [11:0] address, output logic [31:0] value, output bit answered);
    int waited;
    ring_words.delete();
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_sop   = 1'b1;
    ring_in_data  = {4'd0, 1'b0, 1'b0, 1'b1, 13'd0, address};
    @(negedge clk_ring);
    ring_in_sop   = 1'b0;
    ring_in_data  = 32'd0;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    waited = 0;
    while (ring_words.size() < 2 && waited < RESPONSE_WAIT) begin
      @(negedge clk_ring);
      waited++;
    end
    answered = ring_words.size() >= 2 && ring_words[0][32] === 1'b1 && ring_words[0][27:26] === 2'b11;
    value = answered ? ring_words[1][31:0] : 'x;
  endtask

  // ==========================================================================
  // Reset, first copy and the idle window
  // ==========================================================================
  // The reset-exit copy runs by itself once the pixel reset ends and loads
  // the reset settings, in which the planes, the cursor and the output are
  // disabled. The window opens after it has completed, so the active copies
  // hold still throughout.
  logic [31:0] status;
  logic [31:0] control;
  bit          answered;
  int          reads;
  int          clocks;
  realtime     window_from;

  initial begin
    rst_pix_n  = 1'b0;
    rst_ring_n = 1'b0;
    repeat (RESET_CLOCKS) @(negedge clk_ring);
    rst_pix_n  = 1'b1;
    rst_ring_n = 1'b1;

    reads = 0;
    do begin
      ring_read(ADDRESS_STATUS, status, answered);
      reads++;
    end while (!(answered && status[2:0] === 3'b100) && reads < STATUS_READS);
    if (!answered || status[2:0] !== 3'b100)
      fail($sformatf("STATUS %h after %0d reads, first copy not completed", status, reads));
    ring_read(ADDRESS_CTRL, control, answered);
    if (!answered || control !== 32'd0)
      fail($sformatf("CTRL %h, planes or cursor enabled", control));

    @(posedge pixel_clock);
    #0.1;
    window_from = $realtime - 0.1;
    $display("WINDOW from %0.3f ns, after %0d STATUS reads", window_from, reads);
    if (dump_file != "") begin
      $dumpfile(dump_file);
      $dumpvars(1, dut);
    end
    for (clocks = 0; clocks < WINDOW_CLOCKS; clocks++) begin
      @(posedge pixel_clock);
      #0.1;
      if (out_valid !== 1'b0 || out_rgb !== '0)
        fail($sformatf("output while idle: valid %b rgb %h", out_valid, out_rgb));
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring output while idle: valid %b", ring_out_valid));
    end
    $display("WINDOW to %0.3f ns", $realtime - 0.1);
    $display("WINDOW %0d pixel clocks, %0.3f ns", WINDOW_CLOCKS, $realtime - 0.1 - window_from);
    if (dump_file != "")
      $dumpflush;
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("%0d errors", errors);
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
