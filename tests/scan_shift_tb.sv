// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of the stitched netlist
// ============================================================================

`timescale 1ns/100fs

module scan_shift_tb;

  localparam realtime SCAN_HALF    = 5.0;
  localparam realtime HI_HALF      = 0.4715;
  localparam realtime VID_HALF     = 0.8415;
  localparam realtime RING_HALF    = 2.5;
  localparam int      PATTERN      = 4 + 64;
  localparam int      MIN_CAPTURED = 100;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic scan_mode = 1'b1;
  logic scan_en   = 1'b1;

  `include "ovl_dut.svh"

  `include "scan_chains.svh"

  localparam int SHIFTS    = LONGEST_CHAIN + PATTERN + 32;
  localparam int CODE_BITS = $clog2(LONGEST_CHAIN);

  // ==========================================================================
  // Failures
  // ==========================================================================
  int unsigned errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("%s", message);
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The functional clocks keep running, and only clk_scan clocks the chains.
  initial begin
    forever begin
      #(SCAN_HALF) clk_scan = ~clk_scan;
    end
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
  // Functional inputs
  // ==========================================================================
  // Every functional input, resets and clk_sel included, changes at random
  // times during the shift. A flop that captured its D input would break the
  // pattern.
  bit scrambling = 1'b1;

  initial begin
    forever begin
      #($urandom_range(300, 2900) * 0.001);
      if (scrambling) begin
        clk_sel       = 1'($urandom);
        rst_pix_n     = 1'($urandom);
        rst_ring_n    = 1'($urandom);
        in_valid      = 1'($urandom);
        in_sof        = 1'($urandom);
        in_eol        = 1'($urandom);
        in_eof        = 1'($urandom);
        in_p0_valid   = 1'($urandom);
        in_p1_valid   = 1'($urandom);
        in_p0_data    = {8'($urandom), 32'($urandom)};
        in_p1_data    = {8'($urandom), 32'($urandom)};
        cur_wr_valid  = 1'($urandom);
        cur_wr_addr   = 8'($urandom);
        cur_wr_data   = {32'($urandom), 32'($urandom)};
        ring_in_valid = 1'($urandom);
        ring_in_sop   = 1'($urandom);
        ring_in_data  = $urandom;
      end
    end
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // Each chain takes 0011, a one walking through eight bytes, then random bits
  // of its own.
  logic pattern [CHAINS][SHIFTS];

  function automatic logic pattern_bit(input int shift);
    if (shift < 4) begin
      return (shift >= 2);
    end
    if (shift < PATTERN) begin
      return ((shift - 4) % 8 == (shift - 4) / 8);
    end
    return 1'($urandom);
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  logic        state [FLOPS];
  logic        captured [FLOPS];
  int unsigned compared = 0;
  int unsigned changed = 0;
  int unsigned code_compared = 0;

  initial begin
    logic expected;
    $timeformat(-9, 3, " ns", 10);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        pattern[chain][shift] = pattern_bit(shift);
      end
    end
    $display("scan_shift: %0d chains, %0d flops, longest chain %0d, %0d shifts", CHAINS, FLOPS, LONGEST_CHAIN,
             SHIFTS);

    // scan_out after each edge repeats scan_in from chain length edges before.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= CHAIN_LENGTH[chain]) begin
          expected = pattern[chain][shift - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            fail($sformatf("chain %0d, shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain],
                           expected));
          end
        end
        if (shift < SHIFTS) begin
          scan_in[chain] = pattern[chain][shift];
        end
      end
    end

    // Every flop holds its bit of the pattern, by chain order and polarity.
    read_flops(state);
    for (int flop = 0; flop < FLOPS; flop++) begin
      expected = pattern[FLOP_CHAIN[flop]][SHIFTS - 1 - FLOP_POSITION[flop]] ^ FLOP_INVERTED[flop];
      if (state[flop] !== expected) begin
        fail($sformatf("chain %0d position %0d holds %b, expected %b", FLOP_CHAIN[flop], FLOP_POSITION[flop],
                       state[flop], expected));
      end
    end

    // Position codes. Load k shifts in bit k of each flop's position, so any
    // two flops of a chain differ in at least one load, and a chain table
    // with two flops swapped fails even where the pattern above had equal
    // bits at both.
    for (int code_bit = 0; code_bit < CODE_BITS; code_bit++) begin
      for (int shift = 0; shift < LONGEST_CHAIN; shift++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = 1'((LONGEST_CHAIN - 1 - shift) >> code_bit);
        end
        @(negedge clk_scan);
      end
      read_flops(state);
      for (int flop = 0; flop < FLOPS; flop++) begin
        expected = 1'(FLOP_POSITION[flop] >> code_bit) ^ FLOP_INVERTED[flop];
        code_compared++;
        if (state[flop] !== expected) begin
          fail($sformatf("position code bit %0d: chain %0d position %0d holds %b, expected %b", code_bit,
                         FLOP_CHAIN[flop], FLOP_POSITION[flop], state[flop], expected));
        end
      end
    end

    // One capture with scan_en low shows that the functional inputs reach
    // the flops, so the shift above would have seen a capture.
    scan_en = 1'b0;
    @(negedge clk_scan);
    scan_en = 1'b1;
    read_flops(captured);
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (captured[flop] !== state[flop]) begin
        changed++;
      end
    end
    $display("%0d scan_out bits compared, %0d flops read, %0d position code bits compared, %0d changed by one capture",
             compared, FLOPS, code_compared, changed);
    if (changed < MIN_CAPTURED) begin
      fail($sformatf("only %0d flops changed in a capture cycle, so the shift check proves little", changed));
    end

    $display("FIGURE scan_chains_checked %0d", CHAINS);
    $display("FIGURE scan_longest_chain %0d", LONGEST_CHAIN);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("%0d errors", errors);
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
