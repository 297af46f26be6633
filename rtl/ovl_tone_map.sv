// ============================================================================
// ovl_tone_map.sv  Piecewise-linear gain on the channel maximum
// ============================================================================

module ovl_tone_map #(
  parameter int KNEES = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  input  logic [9:0]             in_alpha,
  input  logic [2:0][15:0]       in_linear,
  input  logic [KNEES-1:0][15:0] knee_position,
  input  logic [KNEES-1:0][15:0] knee_gain,
  input  logic [KNEES-1:0][15:0] knee_slope,
  output logic                   out_valid,
  output logic [9:0]             out_alpha,
  output logic [2:0][15:0]       out_rgb
);

  logic [14:8]           valid;
  logic [9:0]            alpha        [8:14];
  logic [2:0][15:0]      linear       [8:12];

  logic [15:0]           maximum;
  logic [15:0]           maximum_8;
  logic [15:0]           maximum_9;

  logic [KNEES-1:0]      above;
  logic [KNEES-1:0]      higher;
  logic [KNEES-1:0]      select_9;

  logic [15:0]           selected_position;
  logic [15:0]           selected_gain;
  logic [15:0]           selected_slope;
  logic [15:0]           base_gain_10;
  logic [15:0]           base_gain_11;
  logic signed [15:0]    slope_10;
  logic [15:0]           delta_10;

  logic signed [23:0]    gain_high_11;
  logic signed [23:0]    gain_low_11;
  logic signed [21:0]    gain_level;
  logic [2:0][15:0]      gain_12;

  logic [2:0][23:0]      channel_high_13;
  logic [2:0][23:0]      channel_low_13;
  logic [2:0][19:0]      channel_level_14;

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid     <= '0;
      out_valid <= 1'b0;
    end else begin
      valid     <= {valid[13:8], in_valid};
      out_valid <= valid[14];
    end
  end

  // Alpha and linear pipelines
  always_ff @(posedge clk) begin
    alpha[8]  <= in_alpha;
    linear[8] <= in_linear;
    for (int s = 9; s <= 14; s++) begin
      alpha[s] <= alpha[s-1];
    end
    for (int s = 9; s <= 12; s++) begin
      linear[s] <= linear[s-1];
    end
    out_alpha <= alpha[14];
  end

  // Stage 8 channel maximum
  always_comb begin
    if (in_linear[0] >= in_linear[1] && in_linear[0] >= in_linear[2])
      maximum = in_linear[0];
    else if (in_linear[1] >= in_linear[2])
      maximum = in_linear[1];
    else
      maximum = in_linear[2];
  end

  always_ff @(posedge clk) begin
    maximum_8 <= maximum;
  end

  // Stage 9 knee compares
  // Knee 0 sits at position 0 and always qualifies. The last qualifying knee
  // wins whatever the order of the positions.
  always_comb begin
    above[0] = 1'b1;
    for (int k = 1; k < KNEES; k++) begin
      above[k] = knee_position[k] <= maximum_8;
    end
    higher[KNEES-1] = 1'b0;
    for (int k = KNEES-2; k >= 0; k--) begin
      higher[k] = higher[k+1] | above[k+1];
    end
  end

  always_ff @(posedge clk) begin
    maximum_9 <= maximum_8;
    select_9  <= above & ~higher;
  end

  // Stage 10 knee select
  always_comb begin
    selected_position = '0;
    selected_gain     = knee_gain[0] & {16{select_9[0]}};
    selected_slope    = knee_slope[0] & {16{select_9[0]}};
    for (int k = 1; k < KNEES; k++) begin
      selected_position = selected_position | (knee_position[k] & {16{select_9[k]}});
      selected_gain     = selected_gain | (knee_gain[k] & {16{select_9[k]}});
      selected_slope    = selected_slope | (knee_slope[k] & {16{select_9[k]}});
    end
  end

  always_ff @(posedge clk) begin
    base_gain_10 <= selected_gain;
    slope_10     <= $signed(selected_slope);
    delta_10     <= maximum_9 - selected_position;
  end

  // Stage 11 gain partial products
  always_ff @(posedge clk) begin
    base_gain_11 <= base_gain_10;
    gain_high_11 <= slope_10 * $signed({1'b0, delta_10[15:8]});
    gain_low_11  <= slope_10 * $signed({1'b0, delta_10[7:0]});
  end

  // Stage 12 gain sum and saturation
  always_comb begin
    gain_level = 22'(((34'(gain_high_11) <<< 8) + 34'(gain_low_11) + $signed({6'b0, base_gain_11, 12'h800})) >>> 12);
  end

  // Each channel's multiplier takes a gain copy of its own, because one
  // register bit drove 48 partial products across the three channels.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (gain_level < 22'sd0)
        gain_12[c] <= 16'h0000;
      else if (gain_level > 22'sd65535)
        gain_12[c] <= 16'hFFFF;
      else
        gain_12[c] <= gain_level[15:0];
    end
  end

  // Stage 13 channel partial products
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      channel_high_13[c] <= linear[12][c] * gain_12[c][15:8];
      channel_low_13[c]  <= linear[12][c] * gain_12[c][7:0];
    end
  end

  // Stage 14 channel sum
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      channel_level_14[c] <= 20'(({channel_high_13[c], 8'h00} + 32'(channel_low_13[c]) + 32'd2048) >> 12);
    end
  end

  // Stage 15 channel saturation
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (channel_level_14[c][19:16] != 4'd0)
        out_rgb[c] <= 16'hFFFF;
      else
        out_rgb[c] <= channel_level_14[c][15:0];
    end
  end

endmodule
