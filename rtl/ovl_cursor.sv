// ============================================================================
// ovl_cursor.sv  Cursor line buffer, position match and blend
// ============================================================================

module ovl_cursor (
  input  logic             clk,
  input  logic             read_clk,
  input  logic             rst,
  input  logic             read_reset,
  input  logic             scan_en,
  input  logic             cur_wr_valid,
  input  logic [7:0]       cur_wr_addr,
  input  logic [63:0]      cur_wr_data,
  input  logic             position_valid,
  input  logic [12:0]      position_column,
  input  logic [12:0]      position_line,
  input  logic             cursor_enable,
  input  logic [12:0]      cursor_x,
  input  logic [12:0]      cursor_y,
  input  logic [2:0][9:0]  code,
  input  logic             final_valid,
  input  logic             output_enable,
  output logic             buffer_read_enable,
  output logic [5:0]       buffer_read_address,
  input  logic [255:0]     buffer_read_data,
  output logic             buffer_write_enable,
  output logic [5:0]       buffer_write_address,
  output logic [255:0]     buffer_write_data,
  output logic [29:0]      out_rgb
);

  // Write port
  logic                write_valid;
  logic [7:0]          write_address;
  logic [63:0]         write_data;
  logic [1:0]          beat;
  logic [5:0]          word_address;
  logic                beat_in_order;
  logic                word_complete;
  logic [5:0]          staging_address;
  logic [2:0]          staging_valid;
  logic [2:0][63:0]    staging_data;

  // Write queue
  logic                write_clock_enable;
  logic                clk_write;
  logic [1:0]          queue_valid;
  logic [1:0]          kept_valid;
  logic [1:0][5:0]     queue_address;
  logic [1:0][255:0]   queue_data;
  logic                queue_pop;

  // Read path
  logic [14:0]         column_offset_25;
  logic [14:0]         line_offset;
  logic                line_covered_25;
  logic [2:0]          slot_25;
  logic                first_column_25;
  logic                valid_25;
  logic                covered;
  logic                cover_26;
  logic                read_request_26;
  logic [2:0]          select_26;
  logic                read_27;
  logic                cover_27;
  logic [2:0]          select_27;
  logic [255:0]        word_28;
  logic                cover_28;
  logic [2:0]          select_28;
  logic [31:0]         texel_29;
  logic                cover_29;

  // Blend
  logic                visible;
  logic [7:0]          alpha;
  logic [8:0]          weight;
  logic [8:0]          complement;
  logic [2:0][7:0]     colour;
  logic [2:0][17:0]    cursor_product_30;
  logic [2:0][13:0]    code_high_30;
  logic [2:0][13:0]    code_low_30;
  logic [2:0][17:0]    sum;
  logic [2:0][9:0]     blend_31;

  // ==========================================================================
  // Write staging
  // ==========================================================================

  // Port register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cur_wr_valid;
    end
    write_address <= cur_wr_addr;
    write_data    <= cur_wr_data;
  end

  assign beat          = write_address[1:0];
  assign word_address  = write_address[7:2];
  assign beat_in_order = staging_address == word_address && staging_valid == 3'((4'd1 << beat) - 4'd1);
  assign word_complete = write_valid && beat == 2'd3 && beat_in_order;

  // The staging and queue registers share one gate below the clock root,
  // which runs while a beat arrives or a word waits. The port registers above
  // stay on the ungated clock.
  assign write_clock_enable = write_valid | (|queue_valid) | rst;

  ovl_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  // Beat tracking
  // Beat 0 always starts a word. Any other beat must follow its predecessor
  // on the same address, or the word is dropped.
  always_ff @(posedge clk_write) begin
    if (rst) begin
      staging_valid <= '0;
    end else if (write_valid) begin
      if (beat == 2'd0) begin
        staging_valid <= 3'b001;
      end else if (beat != 2'd3 && beat_in_order) begin
        staging_valid <= {staging_valid[1:0], 1'b1};
      end else begin
        staging_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk_write) begin
    if (write_valid && beat == 2'd0) begin
      staging_address <= word_address;
    end
    for (int b = 0; b < 3; b++) begin
      if (write_valid && beat == 2'(b)) begin
        staging_data[b] <= write_data;
      end
    end
  end

  // ==========================================================================
  // Write queue
  // ==========================================================================

  // Entry 0 is the head. A word is written in any cycle without a read.
  assign queue_pop  = queue_valid[0] && !buffer_read_enable;
  assign kept_valid = queue_pop ? {1'b0, queue_valid[1]} : queue_valid;

  always_ff @(posedge clk_write) begin
    if (rst) begin
      queue_valid <= '0;
    end else if (word_complete) begin
      queue_valid <= kept_valid[0] ? 2'b11 : 2'b01;
    end else begin
      queue_valid <= kept_valid;
    end
  end

  always_ff @(posedge clk_write) begin
    if (word_complete && !kept_valid[0]) begin
      queue_address[0] <= word_address;
      queue_data[0]    <= {write_data, staging_data[2], staging_data[1], staging_data[0]};
    end else if (queue_pop) begin
      queue_address[0] <= queue_address[1];
      queue_data[0]    <= queue_data[1];
    end
    if (word_complete && kept_valid[0]) begin
      queue_address[1] <= word_address;
      queue_data[1]    <= {write_data, staging_data[2], staging_data[1], staging_data[0]};
    end
  end

  assign buffer_write_enable  = queue_pop;
  assign buffer_write_address = queue_address[0];
  assign buffer_write_data    = queue_data[0];

  // ==========================================================================
  // Read path, gated clock
  // ==========================================================================

  // Stage 25 offsets
  // Only the slot, the line modulo 8, selects the word within the buffer.
  assign line_offset = {2'b00, position_line} - {{2{cursor_y[12]}}, cursor_y};

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      valid_25 <= 1'b0;
    end else begin
      valid_25 <= position_valid & cursor_enable;
    end
    column_offset_25 <= {2'b00, position_column} - {{2{cursor_x[12]}}, cursor_x};
    line_covered_25  <= line_offset < 15'd64;
    slot_25          <= line_offset[2:0];
    first_column_25  <= position_column == 13'd0;
  end

  // Stage 26 match and read request
  // A word is read at the first covered position of a line and at each
  // position that starts a new word of eight texels.
  assign covered = valid_25 && line_covered_25 && column_offset_25[14:6] == '0;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_request_26 <= 1'b0;
      cover_26        <= 1'b0;
    end else begin
      read_request_26 <= covered && (column_offset_25[2:0] == 3'd0 || first_column_25);
      cover_26        <= covered;
    end
    buffer_read_address <= {slot_25, column_offset_25[5:3]};
    select_26           <= column_offset_25[2:0];
  end

  // A copy that disables the cursor in mid-line stops this clock with a read
  // request held. The request is masked by the active enable, so that the
  // write queue never waits on a stopped read path.
  assign buffer_read_enable = read_request_26 && cursor_enable;

  // Stage 27 macro read
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_27  <= 1'b0;
      cover_27 <= 1'b0;
    end else begin
      read_27  <= read_request_26;
      cover_27 <= cover_26;
    end
    select_27 <= select_26;
  end

  // Stage 28 word register
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      cover_28 <= 1'b0;
    end else begin
      cover_28 <= cover_27;
    end
    if (read_27) begin
      word_28 <= buffer_read_data;
    end
    select_28 <= select_27;
  end

  // Stage 29 texel select
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      cover_29 <= 1'b0;
    end else begin
      cover_29 <= cover_28;
    end
    texel_29 <= word_28[32*select_28 +: 32];
  end

  // ==========================================================================
  // Cursor blend, stages 30 and 31
  // ==========================================================================

  // The gated cover flag is held while the cursor is disabled, so the active
  // enable is applied again here. Uncovered positions also force the colour to
  // zero, because the texel register holds unknown data before the first read.
  assign visible    = cover_29 && cursor_enable;
  assign alpha      = texel_29[31:24];
  assign weight     = visible ? {1'b0, alpha} + {8'd0, alpha[7]} : 9'd0;
  assign complement = 9'd256 - weight;
  assign colour[0]  = visible ? texel_29[23:16] : 8'd0;
  assign colour[1]  = visible ? texel_29[15:8] : 8'd0;
  assign colour[2]  = visible ? texel_29[7:0] : 8'd0;

  // Stage 30 products
  // The encoded colour arrives from the output curve across the block, so its
  // product is split at bit 5 and the halves are added in stage 31.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      cursor_product_30[c] <= weight * {colour[c], colour[c][7:6]};
      code_high_30[c]      <= complement * code[c][9:5];
      code_low_30[c]       <= complement * code[c][4:0];
    end
  end

  // Stage 31 sum and shift
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      sum[c] = cursor_product_30[c] + 18'({code_high_30[c], 5'd0}) + 18'(code_low_30[c]) + 18'd128;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      blend_31[c] <= sum[c][17:8];
    end
  end

  // East output register, stage 32
  always_ff @(posedge clk) begin
    if (rst) begin
      out_rgb <= '0;
    end else if (final_valid && output_enable) begin
      out_rgb <= {blend_31[2], blend_31[1], blend_31[0]};
    end else begin
      out_rgb <= '0;
    end
  end

endmodule
