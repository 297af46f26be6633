// ============================================================================
// ovl_sram_256x128.sv  Curve SRAM wrapper
// ============================================================================

module ovl_sram_256x128 (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data
);

  logic       enable;
  logic [7:0] address;

  // Port sharing
  assign enable  = read_enable | write_enable;
  assign address = write_enable ? write_address : read_address;

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
