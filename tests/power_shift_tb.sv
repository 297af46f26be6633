// ============================================================================
// power_shift_tb.sv  Switching activity of a random scan shift
// ============================================================================

`timescale 1ns/1ps

module power_shift_tb;

  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime VID_PERIOD  = 1.683;
  localparam realtime RING_PERIOD = 5.0;
  localparam realtime MARGIN      = 1.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic scan_mode = 1'b1;
  logic scan_en   = 1'b1;

  `include "ovl_dut.svh"

  `include "scan_chains.svh"

  // Every chain is filled with random bits first, so that each flop shifts
  // random data through the whole window.
  localparam int PRELOAD_SHIFTS = LONGEST_CHAIN;
  localparam int WINDOW_SHIFTS  = LONGEST_CHAIN;
  localparam int SHIFTS         = PRELOAD_SHIFTS + WINDOW_SHIFTS;

  // ==========================================================================
  // Options and failures
  // ==========================================================================
  real         hi_period = 0.0;
  string       dump_file;
  int unsigned errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0t] ERROR %s", $realtime, message);
    end
  endfunction

  // The hi period is the grade's, 0.943 or 0.841 ns, as in the constraints
  // that the power report reads.
  initial begin
    void'($value$plusargs("period_ns=%f", hi_period));
    if (!$value$plusargs("power_vcd=%s", dump_file)) begin
      dump_file = "";
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_scan clocks both trees. The functional clocks run at the periods of
  // the constraints, which give their port nets the clocks' activity.
  function automatic realtime first_half(input realtime period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  initial begin
    forever begin
      #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;
    end
  end

  initial begin
    #0.001;
    wait (hi_period > 0.0);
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

  // ==========================================================================
  // Functional inputs
  // ==========================================================================
  // scan_mode takes both reset pins to the flops, so the resets stay
  // released. The data, valid and marker inputs take new random values with
  // each scan bit, as the registers of the neighbouring blocks would while
  // they shift.
  task automatic scramble_inputs();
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
  endtask

  // ==========================================================================
  // SRAM contents
  // ==========================================================================
  // The SRAM models start unknown and the preload shift writes only some of
  // their words, so every word and read register gets random data before the
  // window, as after power-up.
  function automatic logic [127:0] curve_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic fill_srams();
    for (int word = 0; word < 256; word++) begin
      dut.\u_p0_eotf_r.u_macro .memory[word] = curve_word();
      dut.\u_p0_eotf_g.u_macro .memory[word] = curve_word();
      dut.\u_p0_eotf_b.u_macro .memory[word] = curve_word();
      dut.\u_p1_eotf_r.u_macro .memory[word] = curve_word();
      dut.\u_p1_eotf_g.u_macro .memory[word] = curve_word();
      dut.\u_p1_eotf_b.u_macro .memory[word] = curve_word();
      dut.\u_oetf_r.u_macro .memory[word]    = curve_word();
      dut.\u_oetf_g.u_macro .memory[word]    = curve_word();
      dut.\u_oetf_b.u_macro .memory[word]    = curve_word();
    end
    for (int word = 0; word < 64; word++) begin
      dut.\u_cursor_buffer.u_macro .memory[word] = {curve_word(), curve_word()};
    end
    dut.\u_p0_eotf_r.u_macro .rd_out    = curve_word();
    dut.\u_p0_eotf_g.u_macro .rd_out    = curve_word();
    dut.\u_p0_eotf_b.u_macro .rd_out    = curve_word();
    dut.\u_p1_eotf_r.u_macro .rd_out    = curve_word();
    dut.\u_p1_eotf_g.u_macro .rd_out    = curve_word();
    dut.\u_p1_eotf_b.u_macro .rd_out    = curve_word();
    dut.\u_oetf_r.u_macro .rd_out       = curve_word();
    dut.\u_oetf_g.u_macro .rd_out       = curve_word();
    dut.\u_oetf_b.u_macro .rd_out       = curve_word();
    dut.\u_cursor_buffer.u_macro .rd_out = {curve_word(), curve_word()};
  endtask

  function automatic bit srams_known();
    return !$isunknown({dut.\u_p0_eotf_r.u_macro .rd_out, dut.\u_p0_eotf_g.u_macro .rd_out,
                        dut.\u_p0_eotf_b.u_macro .rd_out, dut.\u_p1_eotf_r.u_macro .rd_out,
                        dut.\u_p1_eotf_g.u_macro .rd_out, dut.\u_p1_eotf_b.u_macro .rd_out,
                        dut.\u_oetf_r.u_macro .rd_out, dut.\u_oetf_g.u_macro .rd_out,
                        dut.\u_oetf_b.u_macro .rd_out, dut.\u_cursor_buffer.u_macro .rd_out});
  endfunction

  // ==========================================================================
  // Shift and window
  // ==========================================================================
  // The window opens 1 ns before the falling edge of clk_scan that applies
  // the first bit after the preload and spans WINDOW_SHIFTS periods, so it
  // holds that many rising edges and that many input changes. The scan
  // outputs and every chain flop are read and checked before each falling
  // edge, and each flop bit that differs from the last read is one toggle.
  logic        bits [CHAINS][SHIFTS];
  logic        last [FLOPS];
  logic        state [FLOPS];
  longint      toggles = 0;
  int unsigned compared = 0;
  realtime     window_from;
  logic        expected;

  initial begin
    $timeformat(-9, 3, " ns", 10);
    rst_pix_n  = 1'b1;
    rst_ring_n = 1'b1;
    clk_sel    = 1'b0;
    #0;
    if (hi_period != 0.943 && hi_period != 0.841) begin
      $display("+period_ns must be given as 0.943 or 0.841, not %0.3f", hi_period);
      $display("TEST FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        bits[chain][shift] = 1'($urandom);
      end
    end
    $display("power_shift: %0d chains, %0d flops, longest chain %0d, %0d preload and %0d window shifts",
             CHAINS, FLOPS, LONGEST_CHAIN, PRELOAD_SHIFTS, WINDOW_SHIFTS);

    // scan_out after each rising edge repeats scan_in from chain length edges
    // before.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = bits[chain][0];
    end
    scramble_inputs();
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(posedge clk_scan);
      #(SCAN_PERIOD / 2 - MARGIN);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= CHAIN_LENGTH[chain]) begin
          expected = bits[chain][shift - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            fail($sformatf("chain %0d, shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain],
                           expected));
          end
        end
      end

      if (shift == PRELOAD_SHIFTS) begin
        fill_srams();
        read_flops(last);
        window_from = $realtime;
        $display("WINDOW from %0.3f ns, after %0d preload shifts", window_from, PRELOAD_SHIFTS);
        if (dump_file != "") begin
          $dumpfile(dump_file);
          $dumpvars(1, dut);
        end
      end
      if (shift > PRELOAD_SHIFTS) begin
        read_flops(state);
        for (int flop = 0; flop < FLOPS; flop++) begin
          expected = bits[FLOP_CHAIN[flop]][shift - 1 - FLOP_POSITION[flop]] ^ FLOP_INVERTED[flop];
          if (state[flop] !== expected) begin
            fail($sformatf("shift %0d: chain %0d position %0d holds %b, expected %b", shift, FLOP_CHAIN[flop],
                           FLOP_POSITION[flop], state[flop], expected));
          end
          toggles += (state[flop] !== last[flop]);
        end
        last = state;
      end
      if (shift == SHIFTS) begin
        break;
      end

      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = bits[chain][shift];
      end
      scramble_inputs();
    end

    // The window closes where the flops were last read, 1 ns before the
    // falling edge after the last rising edge.
    $display("WINDOW to %0.3f ns", $realtime);
    $display("WINDOW %0d shift clocks, %0.3f ns", WINDOW_SHIFTS, $realtime - window_from);
    $display("WINDOW %0d flops, %0d toggles, %0.2f %% of the flops a clock", FLOPS, toggles,
             100.0 * toggles / (longint'(FLOPS) * WINDOW_SHIFTS));
    if (dump_file != "") begin
      $dumpflush;
    end

    if (!srams_known()) begin
      fail("an SRAM read register is unknown at the end of the window");
    end
    $display("%0d scan_out bits compared, %0d flops read in each of %0d clocks", compared, FLOPS, WINDOW_SHIFTS);

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("%0d errors", errors);
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
