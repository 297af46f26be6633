// ============================================================================
// ovl_blend.sv  Ordered alpha blend of two planes
// ============================================================================

module ovl_blend (
  input  logic             clk,
  input  logic             plane0_valid,
  input  logic [9:0]       plane0_alpha,
  input  logic [2:0][15:0] plane0_rgb,
  input  logic             plane1_valid,
  input  logic [9:0]       plane1_alpha,
  input  logic [2:0][15:0] plane1_rgb,
  input  logic             plane_order,
  input  logic [2:0][15:0] background,
  output logic [2:0][15:0] out_rgb
);

  logic               bottom_valid;
  logic [9:0]         bottom_alpha;
  logic [2:0][15:0]   bottom_rgb;
  logic               top_valid;
  logic [9:0]         top_alpha;
  logic [2:0][15:0]   top_rgb;

  logic [10:0]        bottom_weight;
  logic [2:0][15:0]   bottom_source;
  logic [10:0]        top_weight;
  logic [2:0][15:0]   top_source;
  logic signed [16:0] bottom_difference [3];
  logic signed [27:0] bottom_sum        [3];
  logic signed [27:0] top_sum           [3];

  logic signed [20:0] bottom_high_19    [3];
  logic [18:0]        bottom_low_19     [3];
  logic [10:0]        top_weight_19;
  logic [10:0]        top_weight_20;
  logic [2:0][15:0]   top_source_19;
  logic signed [16:0] top_difference_20 [3];
  logic [2:0][15:0]   bottom_result_20;
  logic [2:0][15:0]   bottom_result_21;
  logic signed [20:0] top_high_21       [3];
  logic [18:0]        top_low_21        [3];

  // Plane order
  always_comb begin
    if (plane_order) begin
      bottom_valid = plane1_valid;
      bottom_alpha = plane1_alpha;
      bottom_rgb   = plane1_rgb;
      top_valid    = plane0_valid;
      top_alpha    = plane0_alpha;
      top_rgb      = plane0_rgb;
    end else begin
      bottom_valid = plane0_valid;
      bottom_alpha = plane0_alpha;
      bottom_rgb   = plane0_rgb;
      top_valid    = plane1_valid;
      top_alpha    = plane1_alpha;
      top_rgb      = plane1_rgb;
    end
  end

  // Weights and sources
  // A transparent plane also has its colour forced to zero. The data registers
  // of a gated plane can hold unknown values in simulation, and a zero weight
  // alone would still carry them into the sum.
  always_comb begin
    bottom_weight = bottom_valid ? {1'b0, bottom_alpha} + {10'd0, bottom_alpha[9]} : 11'd0;
    bottom_source = bottom_valid ? bottom_rgb : '0;
    top_weight    = top_valid ? {1'b0, top_alpha} + {10'd0, top_alpha[9]} : 11'd0;
    top_source    = top_valid ? top_rgb : '0;
  end

  // Stage 19 bottom partial products
  // Each blend is taken as dst + w * (src - dst) / 1024, which equals the
  // weighted sum exactly because 1024 * dst carries no fraction bits.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      bottom_difference[c] = $signed({1'b0, bottom_source[c]}) - $signed({1'b0, background[c]});
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      bottom_high_19[c] <= $signed({1'b0, bottom_weight}) * $signed(bottom_difference[c][16:8]);
      bottom_low_19[c]  <= bottom_weight * bottom_difference[c][7:0];
    end
    top_weight_19 <= top_weight;
    top_source_19 <= top_source;
  end

  // Stage 20 bottom over background, and the top plane's difference
  // The difference to the bottom result is taken from the same operands
  // rather than from the result, so that stage 21 holds only the multiply.
  // With X the bottom sum below, ts - floor(X / 1024) equals
  // floor((1024 ts + 1023 - X) / 1024), and X lies in 0 to 1024 * 65535 + 512.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      bottom_sum[c] = (28'(bottom_high_19[c]) <<< 8) + $signed({9'd0, bottom_low_19[c]})
                    + $signed({2'b00, background[c], 10'd512});
      top_sum[c]    = $signed({2'b00, top_source_19[c], 10'd1023}) - (28'(bottom_high_19[c]) <<< 8)
                    - $signed({9'd0, bottom_low_19[c]}) - $signed({2'b00, background[c], 10'd512});
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      bottom_result_20[c]  <= 16'(bottom_sum[c] >>> 10);
      top_difference_20[c] <= 17'(top_sum[c] >>> 10);
    end
    top_weight_20 <= top_weight_19;
  end

  // Stage 21 top partial products
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      top_high_21[c] <= $signed({1'b0, top_weight_20}) * $signed(top_difference_20[c][16:8]);
      top_low_21[c]  <= top_weight_20 * top_difference_20[c][7:0];
    end
    bottom_result_21 <= bottom_result_20;
  end

  // Stage 22 top over result
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      out_rgb[c] <= 16'(((28'(top_high_21[c]) <<< 8) + $signed({9'd0, top_low_21[c]})
                      + $signed({2'b00, bottom_result_21[c], 10'd512})) >>> 10);
    end
  end

endmodule
