// ============================================================================
// ovl_curve_write.sv  Curve word assembly, crossing FIFO and bank writes
// ============================================================================

module ovl_curve_write (
  input  logic             ring_clk,
  input  logic             ring_rst,
  input  logic             pixel_clk,
  input  logic             scan_mode,
  input  logic             scan_en,
  input  logic             address_write,
  input  logic             data_write,
  input  logic [1:0]       write_set,
  input  logic [31:0]      write_value,
  output logic [2:0][8:0]  curve_address,
  output logic [2:0]       word_last,
  output logic [2:0]       free_count,
  output logic [2:0]       write_pointer,
  output logic             ring_link_reset,
  output logic             pixel_link_reset,
  input  logic             drain_enable,
  input  logic [1:0]       eotf_bank,
  input  logic             oetf_bank,
  input  logic [1:0]       eotf_read_enable,
  input  logic [1:0]       plane_enable,
  input  logic             oetf_read_enable,
  output logic [2:0]       read_pointer,
  output logic             write_pending,
  output logic [8:0]       sram_write_enable,
  output logic [7:0]       sram_write_address,
  output logic [127:0]     sram_write_data
);

  localparam int DEPTH = 4;

  // Entry fields
  localparam int ENTRY_WIDTH = 139;
  localparam int INDEX_LSB   = 135;
  localparam int WORD_LSB    = 128;

  // Link reset
  logic                    link_idle;
  logic                    link_acknowledge;
  logic [1:0]              pointer_cleared;

  // Word assembly
  logic [2:0][1:0]         quarter;
  logic [2:0][2:0][31:0]   staging;
  logic                    push;
  logic [1:0]              push_quarter;
  logic [1:0]              push_channel;
  logic [3:0]              push_index;
  logic [6:0]              push_word;
  logic [95:0]             push_staging;
  logic                    clk_address;
  logic                    clk_write_data;

  // FIFO
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] memory;
  logic [1:0]              write_gray_low;
  logic [1:0]              read_gray_low;
  logic [2:0]              write_gray;
  logic [2:0]              read_gray;
  logic [2:0]              write_next;
  logic [2:0]              read_next;
  logic [2:0]              read_gray_synced;
  logic [2:0]              write_gray_synced;
  logic [2:0]              read_pointer_synced;
  logic [2:0]              used;

  // Drain
  logic [ENTRY_WIDTH-1:0]  head;
  logic                    empty;
  logic                    pop;
  logic                    write_now;
  logic [3:0]              head_index;
  logic [1:0]              head_set;
  logic [8:0]              head_select;
  logic [1:0]              pending_set;
  logic [8:0]              pending_select;
  logic [6:0]              pending_word;
  logic [3:0]              set_busy;
  logic [3:0]              set_bank;

  // ==========================================================================
  // Link reset
  // ==========================================================================

  // The ring reset clears both FIFO halves in turn. The ring half puts the
  // pixel half into reset through its reset synchronizer, keeps its write
  // pointer until the pixel half has acknowledged, then clears it and
  // releases the pixel half two ring clocks later. It leaves reset only after
  // the pixel half has left it. A reset pulse of any length therefore clears
  // both halves, and the pointer changes only while the pixel half is in reset.
  always_ff @(posedge ring_clk) begin
    if (!link_acknowledge) begin
      pointer_cleared <= '0;
    end else begin
      pointer_cleared <= {pointer_cleared[0], 1'b1};
    end
  end

  // Two ring clocks, 10 ns, exceed the cleared pointer's path of one pixel
  // period and its synchronizer's three, 6.7 ns in lo, so the pointer settles
  // at 0 on the pixel side before that half leaves reset.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      link_idle <= 1'b0;
    end else if (pointer_cleared[1]) begin
      link_idle <= 1'b1;
    end
  end

  ovl_reset_sync u_pixel_link_reset (
    .clk       (pixel_clk),
    .reset_n   (link_idle),
    .scan_mode (scan_mode),
    .reset     (pixel_link_reset)
  );

  ovl_sync u_link_acknowledge (
    .clk      (ring_clk),
    .data_in  (pixel_link_reset),
    .data_out (link_acknowledge)
  );

  assign ring_link_reset = ring_rst | !link_idle | link_acknowledge;

  // ==========================================================================
  // Word assembly, ring clock
  // ==========================================================================

  // Selected set
  always_comb begin
    push_quarter = 2'd0;
    push_channel = 2'd0;
    push_word    = 7'd0;
    push_staging = '0;
    for (int s = 0; s < 3; s++) begin
      if (write_set == 2'(s)) begin
        push_quarter = quarter[s];
        push_channel = curve_address[s][8:7];
        push_word    = curve_address[s][6:0];
        push_staging = staging[s];
      end
    end
  end

  assign push       = data_write && push_quarter == 2'd3;

  // Words of channel 3 have no SRAM and are discarded at the drain.
  assign push_index = (push_channel == 2'd3) ? 4'hF : 4'(3 * write_set) + 4'(push_channel);

  // The address registers of the three sets share one gate, which runs at
  // every address write and every data write, since each data write steps the
  // quarter count and the fourth steps the address.
  ovl_clock_gate u_address_ring_gate (
    .clk         (ring_clk),
    .enable      (address_write | data_write | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_address)
  );

  always_ff @(posedge clk_address) begin
    if (ring_rst) begin
      curve_address <= '0;
      quarter       <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (write_set == 2'(s)) begin
          if (address_write) begin
            curve_address[s] <= write_value[8:0];
            quarter[s]       <= 2'd0;
          end else if (data_write) begin
            quarter[s] <= quarter[s] + 2'd1;
            if (push) begin
              curve_address[s][6:0] <= curve_address[s][6:0] + 7'd1;
            end
          end
        end
      end
    end
  end

  // Each staging register has its own gate, opened by the data write that
  // fills it.
  for (genvar s = 0; s < 3; s++) begin : g_set
    for (genvar q = 0; q < 3; q++) begin : g_quarter
      logic clk_staging;

      ovl_clock_gate u_staging_ring_gate (
        .clk         (ring_clk),
        .enable      ((data_write && write_set == 2'(s) && quarter[s] == 2'(q)) || ring_rst),
        .test_enable (scan_en),
        .gated_clk   (clk_staging)
      );

      always_ff @(posedge clk_staging) begin
        staging[s][q] <= write_value;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      word_last[s] = quarter[s] == 2'd3;
    end
  end

  // ==========================================================================
  // FIFO write half, ring clock
  // ==========================================================================

  // The top Gray bit equals the top binary bit, so only the lower two have
  // flops of their own.
  assign write_next = write_pointer + 3'd1;
  assign write_gray = {write_pointer[2], write_gray_low};

  // The pointer stands still in the link reset until the pixel half has
  // acknowledged it, and a push in the first clock of a ring reset is lost.
  always_ff @(posedge ring_clk) begin
    if (link_acknowledge) begin
      write_pointer  <= '0;
      write_gray_low <= '0;
    end else if (push && !ring_link_reset) begin
      write_pointer  <= write_next;
      write_gray_low <= write_next[2:1] ^ write_next[1:0];
    end
  end

  // Each entry has its own gate, opened by the push into it. The gate takes no
  // reset term, because an entry loaded during a ring reset could still be
  // drained by the pixel half before the reset reaches it.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic clk_entry;

    ovl_clock_gate u_entry_ring_gate (
      .clk         (ring_clk),
      .enable      (push && write_pointer[1:0] == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      memory[e] <= {push_index, push_word, write_value, push_staging};
    end
  end

  ovl_sync #(
    .WIDTH (3)
  ) u_read_pointer_sync (
    .clk      (ring_clk),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // Free entries
  assign read_pointer_synced = {read_gray_synced[2],
                                read_gray_synced[2] ^ read_gray_synced[1],
                                read_gray_synced[2] ^ read_gray_synced[1] ^ read_gray_synced[0]};
  assign used                = write_pointer - read_pointer_synced;
  assign free_count          = ring_link_reset ? 3'd0 : 3'(DEPTH) - used;

  // ==========================================================================
  // FIFO read half and drain, pixel clock
  // ==========================================================================

  ovl_sync #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clk      (pixel_clk),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign read_next  = read_pointer + 3'd1;
  assign read_gray  = {read_pointer[2], read_gray_low};
  assign empty      = read_gray == write_gray_synced;
  assign head       = memory[read_pointer[1:0]];
  assign head_index = head[INDEX_LSB +: 4];

  always_comb begin
    head_select = '0;
    head_set    = 2'd3;
    for (int i = 0; i < 9; i++) begin
      if (head_index == 4'(i)) begin
        head_select[i] = 1'b1;
        head_set       = 2'(i / 3);
      end
    end
  end

  // A word waits in the pending register until its SRAM has no read. The
  // bank is taken at the write, from the active selects of that cycle.
  assign set_busy  = {1'b0, oetf_read_enable, eotf_read_enable & plane_enable};
  assign set_bank  = {1'b0, oetf_bank, eotf_bank};
  assign write_now = write_pending && drain_enable && !set_busy[pending_set];
  assign pop       = drain_enable && !empty && (!write_pending || write_now);

  always_ff @(posedge pixel_clk) begin
    if (pixel_link_reset) begin
      read_pointer  <= '0;
      read_gray_low <= '0;
      write_pending <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer  <= read_next;
        read_gray_low <= read_next[2:1] ^ read_next[1:0];
      end
      write_pending <= pop || (write_pending && !write_now);
    end
  end

  // Shared write data register of the nine curve SRAMs
  // Its gate stands below the clock root and runs at every pop.
  ovl_clock_gate u_write_data_clock_gate (
    .clk         (pixel_clk),
    .enable      (pop | pixel_link_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_write_data)
  );

  always_ff @(posedge clk_write_data) begin
    if (pop) begin
      pending_set     <= head_set;
      pending_select  <= head_select;
      pending_word    <= head[WORD_LSB +: 7];
      sram_write_data <= head[127:0];
    end
  end

  assign sram_write_enable  = write_now ? pending_select : 9'd0;
  assign sram_write_address = {!set_bank[pending_set], pending_word};

endmodule
