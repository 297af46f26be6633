// ============================================================================
// ovl_reset_sync.sv  Reset level synchronizer with scan bypass
// ============================================================================

module ovl_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic reset_n_synced;
  logic scan_mode_n;
  logic reset_n_selected;

  // Level synchronizer
  ovl_sync u_sync (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_n_synced)
  );

  // Scan bypass. The mux is built from named cells, because a synthesized
  // mux kept a redundant term through which the raw pin reached the logic in
  // functional mode.
  INVx1_ASAP7_75t_SL u_scan_mode_invert (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_SL u_bypass (
    .A1 (reset_n),
    .A2 (scan_mode),
    .B1 (reset_n_synced),
    .B2 (scan_mode_n),
    .Y  (reset_n_selected)
  );

  assign reset = !reset_n_selected;

endmodule
