// ============================================================================
// ovl_sync.sv  Two-flop synchronizer
// ============================================================================

module ovl_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] capture;

  // Only Gray-coded or single-bit signals may pass through a wide instance.
  always_ff @(posedge clk) begin
    capture  <= data_in;
    data_out <= capture;
  end

endmodule
