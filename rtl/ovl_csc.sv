// ============================================================================
// ovl_csc.sv  Plane colour space converter
// ============================================================================

module ovl_csc (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [39:0]      in_data,
  input  logic [8:0][15:0] coef,
  input  logic [2:0][10:0] pre_offset,
  input  logic [2:0][10:0] post_offset,
  output logic             out_valid,
  output logic [9:0]       out_alpha,
  output logic [2:0][9:0]  out_code
);

  logic               valid_1;
  logic               valid_2;
  logic               valid_3;
  logic [9:0]         alpha_1;
  logic [9:0]         alpha_2;
  logic [9:0]         alpha_3;
  logic signed [11:0] difference_1   [3];
  logic signed [21:0] product_high_2 [3][3];
  logic signed [21:0] product_low_2  [3][3];
  logic signed [29:0] accumulator_3  [3];
  logic signed [17:0] level          [3];

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1   <= in_valid;
      valid_2   <= valid_1;
      valid_3   <= valid_2;
      out_valid <= valid_3;
    end
  end

  // Alpha pipeline
  always_ff @(posedge clk) begin
    alpha_1   <= in_data[39:30];
    alpha_2   <= alpha_1;
    alpha_3   <= alpha_2;
    out_alpha <= alpha_3;
  end

  // Stage 1 offset subtract
  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      difference_1[j] <= $signed({2'b00, in_data[10*j +: 10]}) - $signed({pre_offset[j][10], pre_offset[j]});
    end
  end

  // Stage 2 partial products
  // Each difference is split into a signed upper and an unsigned lower half.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        product_high_2[i][j] <= $signed(coef[3*i+j]) * $signed(difference_1[j][11:6]);
        product_low_2[i][j]  <= $signed(coef[3*i+j]) * $signed({1'b0, difference_1[j][5:0]});
      end
    end
  end

  // Stage 3 product sum
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      accumulator_3[i] <= (30'(product_high_2[i][0]) <<< 6) + 30'(product_low_2[i][0])
                        + (30'(product_high_2[i][1]) <<< 6) + 30'(product_low_2[i][1])
                        + (30'(product_high_2[i][2]) <<< 6) + 30'(product_low_2[i][2]);
    end
  end

  // Stage 4 round, offset and clamp
  // The post-offset joins the rounding constant above the twelve fraction bits.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level[i] = 18'((accumulator_3[i] + 30'($signed({post_offset[i], 12'h800}))) >>> 12);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (level[i] < 18'sd0)
        out_code[i] <= 10'd0;
      else if (level[i] > 18'sd1023)
        out_code[i] <= 10'd1023;
      else
        out_code[i] <= level[i][9:0];
    end
  end

endmodule
