// ============================================================================
// ovl_oetf.sv  Output curve lookup with logarithmic index
// ============================================================================

module ovl_oetf (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [2:0][15:0]   in_rgb,
  input  logic               bank,
  output logic               read_enable,
  output logic [2:0][7:0]    read_address,
  input  logic [2:0][127:0]  read_data,
  output logic [2:0][9:0]    out_code
);

  logic               valid_23;
  logic [2:0][3:0]    position;
  logic [2:0][15:0]   value_23;
  logic [2:0][3:0]    position_23;
  logic [2:0]         zero_23;

  logic [2:0][14:0]   normalized;
  logic [2:0][8:0]    index;
  logic [2:0][1:0]    entry_24;
  logic [2:0][9:0]    fraction_24;
  logic [2:0][1:0]    entry_25;
  logic [2:0][9:0]    fraction_25;

  logic [2:0][15:0]   base_26;
  logic signed [15:0] slope_26       [3];
  logic [2:0][9:0]    fraction_26;
  logic [2:0][15:0]   base_27;
  logic signed [20:0] product_high_27 [3];
  logic signed [20:0] product_low_27  [3];
  logic signed [17:0] level_28       [3];

  logic [2:0][15:0]   saturated;
  logic [2:0][10:0]   rounded;

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_23    <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      valid_23    <= in_valid;
      read_enable <= valid_23;
    end
  end

  // Stage 23 leading one
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      position[c] = 4'd0;
      for (int b = 1; b < 16; b++) begin
        if (in_rgb[c][b])
          position[c] = 4'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      value_23[c]    <= in_rgb[c];
      position_23[c] <= position[c];
      zero_23[c]     <= in_rgb[c] == 16'd0;
    end
  end

  // Stage 24 address register
  // The leading one is shifted to bit 15 and dropped. Bits 14 to 10 then hold
  // the segment and bits 9 to 0 the interpolation fraction. Zero has entry 1.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      normalized[c] = 15'(value_23[c] << (4'd15 - position_23[c]));
      if (zero_23[c])
        index[c] = 9'd1;
      else
        index[c] = {position_23[c], normalized[c][14:10]};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      read_address[c] <= {bank, index[c][8:2]};
      entry_24[c]     <= index[c][1:0];
      fraction_24[c]  <= normalized[c][9:0];
    end
  end

  // Stage 25 macro read
  always_ff @(posedge clk) begin
    entry_25    <= entry_24;
    fraction_25 <= fraction_24;
  end

  // Stage 26 entry select
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      base_26[c]  <= read_data[c][32*entry_25[c] +: 16];
      slope_26[c] <= $signed(read_data[c][32*entry_25[c] + 16 +: 16]);
    end
    fraction_26 <= fraction_25;
  end

  // Stage 27 slope partial products
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      product_high_27[c] <= slope_26[c] * $signed({1'b0, fraction_26[c][9:5]});
      product_low_27[c]  <= slope_26[c] * $signed({1'b0, fraction_26[c][4:0]});
    end
    base_27 <= base_26;
  end

  // Stage 28 interpolation sum
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      level_28[c] <= 18'(((28'(product_high_27[c]) <<< 5) + 28'(product_low_27[c])
                        + $signed({2'b00, base_27[c], 10'd512})) >>> 10);
    end
  end

  // Stage 29 saturation and rounding
  // The level saturates to 16 bits before rounding, and the rounded code
  // saturates again, so full white never wraps to black.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      if (level_28[c] < 18'sd0)
        saturated[c] = 16'h0000;
      else if (level_28[c] > 18'sd65535)
        saturated[c] = 16'hFFFF;
      else
        saturated[c] = level_28[c][15:0];
      rounded[c] = {1'b0, saturated[c][15:6]} + {10'd0, saturated[c][5]};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (rounded[c][10])
        out_code[c] <= 10'd1023;
      else
        out_code[c] <= rounded[c][9:0];
    end
  end

endmodule
