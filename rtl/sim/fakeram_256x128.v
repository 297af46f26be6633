// ============================================================================
// fakeram_256x128.v  Simulation model of the 256x128 curve SRAM
// ============================================================================

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] memory [0:255];
  integer     word;

  // Access
  // A write replaces the whole word, and the read data of that cycle is the
  // old word. Unknown controls corrupt what they could have reached.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^{we_in, addr_in} === 1'bx) begin
        rd_out <= {128{1'bx}};
        if (we_in !== 1'b0) begin
          for (word = 0; word < 256; word = word + 1) begin
            memory[word] <= {128{1'bx}};
          end
        end
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
