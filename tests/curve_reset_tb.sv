// ============================================================================
// curve_reset_tb.sv  Ring reset of the curve FIFO with skewed synchronizers
// ============================================================================

`timescale 1ns/100fs

module curve_reset_tb;

  localparam realtime PIXEL_HALF   = 0.4715;
  localparam realtime RING_HALF    = 2.5;
  localparam int      RESET_CLOCKS = 3;
  localparam int      SETTLE_RING  = 40;
  localparam int      DRAIN_LIMIT  = 400;

  // Curve index of plane 0 red, the set times 3 plus the channel
  localparam int PLANE0_RED = 0;

  // Synchronizer delays
  localparam int DELAY_NONE    = 0;
  localparam int DELAY_LINK    = 1;
  localparam int DELAY_POINTER = 2;

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  logic              ring_clk = 1'b0;
  logic              ring_rst = 1'b1;
  logic              pixel_clk = 1'b0;
  logic              scan_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic              address_write = 1'b0;
  logic              data_write = 1'b0;
  logic [1:0]        write_set = '0;
  logic [31:0]       write_value = '0;
  logic [2:0][8:0]   curve_address;
  logic [2:0]        word_last;
  logic [2:0]        free_count;
  logic [2:0]        write_pointer;
  logic              ring_link_reset;
  logic              pixel_link_reset;
  logic              drain_enable = 1'b0;
  logic [1:0]        eotf_bank = '0;
  logic              oetf_bank = 1'b0;
  logic [1:0]        eotf_read_enable = '0;
  logic [1:0]        plane_enable = 2'b11;
  logic              oetf_read_enable = 1'b0;
  logic [2:0]        read_pointer;
  logic              write_pending;
  logic [8:0]        sram_write_enable;
  logic [7:0]        sram_write_address;
  logic [127:0]      sram_write_data;

  ovl_curve_write dut (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .pixel_clk          (pixel_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .address_write      (address_write),
    .data_write         (data_write),
    .write_set          (write_set),
    .write_value        (write_value),
    .curve_address      (curve_address),
    .word_last          (word_last),
    .free_count         (free_count),
    .write_pointer      (write_pointer),
    .ring_link_reset    (ring_link_reset),
    .pixel_link_reset   (pixel_link_reset),
    .drain_enable       (drain_enable),
    .eotf_bank          (eotf_bank),
    .oetf_bank          (oetf_bank),
    .eotf_read_enable   (eotf_read_enable),
    .plane_enable       (plane_enable),
    .oetf_read_enable   (oetf_read_enable),
    .read_pointer       (read_pointer),
    .write_pending      (write_pending),
    .sram_write_enable  (sram_write_enable),
    .sram_write_address (sram_write_address),
    .sram_write_data    (sram_write_data)
  );

  // ==========================================================================
  // Reach into the unit
  // ==========================================================================
  // This is the only place that names anything inside ovl_curve_write. Both
  // names are two-flop synchronizers of ovl_sync, the first on the link reset
  // that holds the pixel half, the second on the Gray write pointer.
  `define LINK_RESET_SYNC    dut.u_pixel_link_reset.u_sync
  `define WRITE_POINTER_SYNC dut.u_write_pointer_sync

  // A simulation without delays resolves every synchronizer in the same clock.
  // To give one of them a third flop, its first flop is forced to the value
  // that its input had two clk_pix edges earlier.
  logic       link_late_1;
  logic       link_late_2;
  logic [2:0] pointer_late_1;
  logic [2:0] pointer_late_2;

  always @(posedge pixel_clk) begin
    link_late_1    <= `LINK_RESET_SYNC.data_in;
    link_late_2    <= link_late_1;
    pointer_late_1 <= `WRITE_POINTER_SYNC.data_in;
    pointer_late_2 <= pointer_late_1;
  end

  task automatic delay_synchronizer(input int kind);
    case (kind)
      DELAY_LINK:    force `LINK_RESET_SYNC.capture = link_late_2;
      DELAY_POINTER: force `WRITE_POINTER_SYNC.capture = pointer_late_2;
      default: begin
      end
    endcase
  endtask

  task automatic restore_synchronizer(input int kind);
    case (kind)
      DELAY_LINK:    release `LINK_RESET_SYNC.capture;
      DELAY_POINTER: release `WRITE_POINTER_SYNC.capture;
      default: begin
      end
    endcase
  endtask

  `undef LINK_RESET_SYNC
  `undef WRITE_POINTER_SYNC

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    #0.13;
    forever begin
      #(PIXEL_HALF) pixel_clk = ~pixel_clk;
    end
  end

  initial begin
    #0.35;
    forever begin
      #(RING_HALF) ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Failures
  // ==========================================================================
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

  initial begin
    #100000;
    fail("watchdog: the run did not finish");
    finish_test();
  end

  // ==========================================================================
  // SRAM writes
  // ==========================================================================
  // Every write must be the next one expected, in the order of the pushes, at
  // the bank that the selects hide. The contents are kept so that a stray
  // write can be reported with the word it overwrote.
  typedef struct packed {
    logic [3:0]   index;
    logic [7:0]   address;
    logic [127:0] data;
  } write_t;

  write_t       expected_writes [$];
  logic [127:0] contents [9][256];
  logic [7:0]   word_source [9][256];
  bit           watching = 1'b0;
  int unsigned  sram_writes = 0;
  int unsigned  stray_writes = 0;

  function automatic string place(input int index, input logic [7:0] address);
    return $sformatf("set %0d channel %0d bank %0d word %0d", index / 3, index % 3, address[7], address[6:0]);
  endfunction

  always @(posedge pixel_clk) begin
    int     index;
    write_t expected;
    if (watching) begin
      if ($isunknown(sram_write_enable)) begin
        fail($sformatf("SRAM write enables unknown: %b", sram_write_enable));
      end else if (sram_write_enable !== '0) begin
        index = -1;
        for (int i = 0; i < 9; i++) begin
          if (sram_write_enable[i]) begin
            index = (index < 0) ? i : 99;
          end
        end
        sram_writes++;
        if (index > 8) begin
          fail($sformatf("SRAM write enables %b, more than one at once", sram_write_enable));
        end else if (expected_writes.size() == 0) begin
          stray_writes++;
          fail($sformatf("SRAM write after the FIFO was empty: %s written with %h, which held %h",
                         place(index, sram_write_address), sram_write_data,
                         contents[index][sram_write_address]));
          contents[index][sram_write_address] = sram_write_data;
        end else begin
          expected = expected_writes.pop_front();
          if (index != int'(expected.index) || sram_write_address !== expected.address
              || sram_write_data !== expected.data) begin
            fail($sformatf("SRAM write to %s with %h, expected %s with %h", place(index, sram_write_address),
                           sram_write_data, place(expected.index, expected.address), expected.data));
          end
          contents[index][sram_write_address] = sram_write_data;
        end
      end
    end
  end

  // ==========================================================================
  // Ring side
  // ==========================================================================
  // The ring node presents one write in a ring clock at most, and never two
  // in a row, because every write is a packet of two words.
  task automatic ring_idle(input int count);
    repeat (count) begin
      @(negedge ring_clk);
      address_write = 1'b0;
      data_write = 1'b0;
      write_value = $urandom;
    end
  endtask

  task automatic ring_strobe(input bit address, input int set, input logic [31:0] value);
    @(negedge ring_clk);
    address_write = address;
    data_write = !address;
    write_set = 2'(set);
    write_value = value;
    ring_idle(1);
  endtask

  // A word goes to the bank hidden by the selects when it is pushed, because
  // every push here is drained before the selects change.
  task automatic push_word(input int set, input int channel, input int word, input logic [127:0] data);
    write_t entry;
    int     waited;
    ring_strobe(1'b1, set, {23'd0, 2'(channel), 7'(word)});
    for (int quarter = 0; quarter < 4; quarter++) begin
      waited = 0;
      while (quarter == 3 && free_count == '0) begin
        ring_idle(1);
        waited++;
        if (waited > DRAIN_LIMIT) begin
          fail("curve FIFO never freed an entry");
          finish_test();
        end
      end
      ring_strobe(1'b0, set, data[32 * quarter +: 32]);
    end
    entry.index = 4'(3 * set + channel);
    entry.address = {(set == 2) ? !oetf_bank : !eotf_bank[set], 7'(word)};
    entry.data = data;
    expected_writes.push_back(entry);
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while (expected_writes.size() != 0 || write_pending !== 1'b0 || free_count !== 3'd4) begin
      ring_idle(1);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("curve FIFO not drained: %0d writes outstanding, free count %0d",
                       expected_writes.size(), free_count));
        finish_test();
      end
    end
    ring_idle(4);
  endtask

  // The ring reset is the synchronized one, high for whole ring clocks.
  bit link_seen = 1'b0;

  always @(posedge pixel_clk) begin
    if (pixel_link_reset === 1'b1) begin
      link_seen = 1'b1;
    end
  end

  task automatic ring_reset(input int clocks);
    @(negedge ring_clk);
    link_seen = 1'b0;
    ring_rst = 1'b1;
    address_write = 1'b0;
    data_write = 1'b0;
    repeat (clocks) begin
      @(negedge ring_clk);
    end
    ring_rst = 1'b0;
    repeat (SETTLE_RING) begin
      @(negedge ring_clk);
    end
    if (!link_seen) begin
      fail("the pixel half never entered its link reset");
    end
    if (ring_link_reset !== 1'b0 || pixel_link_reset !== 1'b0 || free_count !== 3'd4) begin
      fail($sformatf("link still in reset %0d ring clocks after the reset: ring %b pixel %b free %0d",
                     SETTLE_RING, ring_link_reset, pixel_link_reset, free_count));
    end
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================
  // Each trial fills and drains the FIFO up to a pointer state, then resets
  // the ring with the FIFO empty and no pixel read, with one synchronizer a
  // clock late. No SRAM write may follow.
  int unsigned trials = 0;
  int unsigned failed_trials = 0;
  int unsigned failed_states [3];

  function automatic string delay_name(input int kind);
    case (kind)
      DELAY_LINK:    return "link reset synchronizer one clk_pix late";
      DELAY_POINTER: return "write pointer synchronizer one clk_pix late";
      default:       return "no synchronizer late";
    endcase
  endfunction

  task automatic reset_empty(input int kind, input int state, input int clocks);
    int unsigned earlier;
    if (write_pointer !== 3'(state) || read_pointer !== 3'(state)) begin
      fail($sformatf("pointers at %0d and %0d before the reset, expected %0d", write_pointer, read_pointer,
                     state));
    end
    earlier = stray_writes;
    delay_synchronizer(kind);
    ring_idle(2);
    $display("[%0t] ring reset of %0d ring clock%s at pointer state %0d, %s", $realtime, clocks,
             (clocks == 1) ? "" : "s", state, delay_name(kind));
    ring_reset(clocks);
    restore_synchronizer(kind);
    trials++;
    if (stray_writes != earlier) begin
      failed_trials++;
      failed_states[kind]++;
      $display("[%0t] pointer state %0d, %s: %0d SRAM writes after the reset", $realtime, state,
               delay_name(kind), stray_writes - earlier);
    end
  endtask

  task automatic fill(input int words, input int first_word);
    for (int word = 0; word < words; word++) begin
      push_word(0, 0, first_word + word, {$urandom, $urandom, $urandom, $urandom});
    end
    wait_drained();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [127:0] bank1_word_2;
    $timeformat(-9, 3, " ns", 10);
    $display("curve_reset: clk_pix %0.1f ps, clk_ring %0.1f ps", 2000.0 * PIXEL_HALF, 2000.0 * RING_HALF);

    // Power-up ring reset with the drain enabled, as after the first copy
    ring_idle(2);
    drain_enable = 1'b1;
    ring_idle(6);
    ring_rst = 1'b0;
    ring_idle(SETTLE_RING);
    if (free_count !== 3'd4 || write_pointer !== 3'd0 || read_pointer !== 3'd0) begin
      fail($sformatf("after the power-up reset: free count %0d, pointers %0d and %0d", free_count,
                     write_pointer, read_pointer));
    end
    watching = 1'b1;

    // Six words for plane 0 red: words 0 to 2 into bank 1 while bank 0 is
    // active, a bank flip, then words 3 to 5 into bank 0
    for (int word = 0; word < 3; word++) begin
      push_word(0, 0, word, {4{32'h0B10_0000 | 32'(word)}});
    end
    wait_drained();
    bank1_word_2 = contents[PLANE0_RED][{1'b1, 7'd2}];
    @(negedge pixel_clk);
    eotf_bank[0] = 1'b1;
    ring_idle(2);
    for (int word = 3; word < 6; word++) begin
      push_word(0, 0, word, {4{32'h0B00_0000 | 32'(word)}});
    end
    wait_drained();
    $display("[%0t] six words of plane 0 red written, bank 1 word 2 %h, pointers at %0d", $realtime,
             bank1_word_2, write_pointer);
    reset_empty(DELAY_LINK, 6, RESET_CLOCKS);

    // Every pointer state with the FIFO empty, with each synchronizer late,
    // and ring resets of one and of three clocks in turn
    for (int kind = DELAY_LINK; kind <= DELAY_POINTER; kind++) begin
      for (int state = 0; state < 8; state++) begin
        fill(state, 16 * state);
        reset_empty(kind, state, (state % 2 == 0) ? RESET_CLOCKS : 1);
      end
    end

    // The FIFO still works after the resets
    fill(5, 100);
    ring_idle(8);

    // Summary
    $display("%0d SRAM writes, %0d after a ring reset with the FIFO empty", sram_writes, stray_writes);
    $display("%0d ring resets, %0d followed by a write: %0d with the link reset late, %0d with the write pointer late",
             trials, failed_trials, failed_states[DELAY_LINK], failed_states[DELAY_POINTER]);
    finish_test();
  end

endmodule
