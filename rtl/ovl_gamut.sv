// ============================================================================
// ovl_gamut.sv  Plane gamut matrix
// ============================================================================

module ovl_gamut (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [9:0]       in_alpha,
  input  logic [2:0][15:0] in_rgb,
  input  logic [8:0][15:0] coef,
  output logic             out_valid,
  output logic [9:0]       out_alpha,
  output logic [2:0][15:0] out_rgb
);

  logic               valid_16;
  logic               valid_17;
  logic [9:0]         alpha_16;
  logic [9:0]         alpha_17;
  logic signed [23:0] product_high_16 [3][3];
  logic signed [23:0] product_low_16  [3][3];
  logic signed [19:0] level_17        [3];

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_16  <= 1'b0;
      valid_17  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_16  <= in_valid;
      valid_17  <= valid_16;
      out_valid <= valid_17;
    end
  end

  // Alpha pipeline
  always_ff @(posedge clk) begin
    alpha_16  <= in_alpha;
    alpha_17  <= alpha_16;
    out_alpha <= alpha_17;
  end

  // Stage 16 partial products
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        product_high_16[i][j] <= $signed(coef[3*i+j]) * $signed({1'b0, in_rgb[j][15:8]});
        product_low_16[i][j]  <= $signed(coef[3*i+j]) * $signed({1'b0, in_rgb[j][7:0]});
      end
    end
  end

  // Stage 17 product sum and rounding
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      level_17[i] <= 20'(((34'(product_high_16[i][0]) <<< 8) + 34'(product_low_16[i][0])
                        + (34'(product_high_16[i][1]) <<< 8) + 34'(product_low_16[i][1])
                        + (34'(product_high_16[i][2]) <<< 8) + 34'(product_low_16[i][2])
                        + 34'sd8192) >>> 14);
    end
  end

  // Stage 18 saturation
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (level_17[i] < 20'sd0)
        out_rgb[i] <= 16'h0000;
      else if (level_17[i] > 20'sd65535)
        out_rgb[i] <= 16'hFFFF;
      else
        out_rgb[i] <= level_17[i][15:0];
    end
  end

endmodule
