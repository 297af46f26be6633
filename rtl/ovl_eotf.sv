// ============================================================================
// ovl_eotf.sv  Plane transfer curve lookup
// ============================================================================

module ovl_eotf (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [9:0]         in_alpha,
  input  logic [2:0][9:0]    in_code,
  input  logic               bank,
  output logic               read_enable,
  output logic [2:0][7:0]    read_address,
  input  logic [2:0][127:0]  read_data,
  output logic               out_valid,
  output logic [9:0]         out_alpha,
  output logic [2:0][15:0]   out_linear
);

  logic            valid_6;
  logic [9:0]      alpha_5;
  logic [9:0]      alpha_6;
  logic [2:0][2:0] entry_5;
  logic [2:0][2:0] entry_6;

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      valid_6     <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      read_enable <= in_valid;
      valid_6     <= read_enable;
      out_valid   <= valid_6;
    end
  end

  // Stage 5 address register
  always_ff @(posedge clk) begin
    alpha_5 <= in_alpha;
    for (int c = 0; c < 3; c++) begin
      read_address[c] <= {bank, in_code[c][9:3]};
      entry_5[c]      <= in_code[c][2:0];
    end
  end

  // Stage 6 macro read
  always_ff @(posedge clk) begin
    alpha_6 <= alpha_5;
    entry_6 <= entry_5;
  end

  // Stage 7 entry select
  always_ff @(posedge clk) begin
    out_alpha <= alpha_6;
    for (int c = 0; c < 3; c++) begin
      out_linear[c] <= read_data[c][16*entry_6[c] +: 16];
    end
  end

endmodule
