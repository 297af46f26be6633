// ============================================================================
// ovl_sram_64x256.sv  Cursor buffer SRAM wrapper
// ============================================================================

module ovl_sram_64x256 (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data
);

  logic       enable;
  logic [5:0] address;

  // Port sharing
  assign enable  = read_enable | write_enable;
  assign address = write_enable ? write_address : read_address;

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
