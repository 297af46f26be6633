// ============================================================================
// fakeram7_64x256.v  Simulation model of the cursor buffer SRAM
// ============================================================================

module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input      [5:0]   addr_in;
  input              we_in;
  input      [255:0] wd_in;
  input              clk;
  input              ce_in;

  reg [255:0] memory [0:63];
  integer     word;

  // Access
  // A write replaces the whole word and returns the old word as read data.
  // An unknown enable, write or address spoils every word it could reach.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^{we_in, addr_in} === 1'bx) begin
        rd_out <= {256{1'bx}};
        if (we_in !== 1'b0) begin
          for (word = 0; word < 64; word = word + 1) begin
            memory[word] <= {256{1'bx}};
          end
        end
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
