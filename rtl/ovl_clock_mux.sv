// ============================================================================
// ovl_clock_mux.sv  Glitch-free pixel clock mux and ring clock root
// ============================================================================

module ovl_clock_mux (
  input  logic clk_hi,
  input  logic clk_vid,
  input  logic clk_scan,
  input  logic clk_ring,
  input  logic clk_sel,
  input  logic rst_pix_n,
  input  logic scan_mode,
  output logic clk_pix,
  output logic clk_ring_root
);

  logic clk_hi_n;
  logic clk_vid_n;
  logic hi_clear_n;
  logic lo_clear_n;
  logic hi_request_n;
  logic lo_request_n;
  logic hi_request;
  logic lo_request;
  logic hi_enable_n;
  logic lo_enable_n;
  logic hi_gate;
  logic lo_gate;
  logic scan_mode_n;

  // ==========================================================================
  // Select logic
  // ==========================================================================

  // Only the deselected side is cleared by the raw reset. The selected side
  // keeps running through a pixel reset, and a stopped deselected clock can
  // never hold its enable high.
  assign hi_clear_n   = rst_pix_n | !clk_sel;
  assign lo_clear_n   = rst_pix_n | clk_sel;

  // Cross-coupled requests
  assign hi_request_n = clk_sel | !lo_enable_n;
  assign lo_request_n = !clk_sel | !hi_enable_n;

  // ==========================================================================
  // Falling-edge enable flops
  // ==========================================================================

  // Inverted flop clocks
  INVx2_ASAP7_75t_SL u_hi_invert (
    .A (clk_hi),
    .Y (clk_hi_n)
  );

  INVx2_ASAP7_75t_SL u_vid_invert (
    .A (clk_vid),
    .Y (clk_vid_n)
  );

  // The first flop of each side stores the inverted request and is cleared
  // through its set pin, so both flops start with the enable off.
  DFFASRHQNx1_ASAP7_75t_SL u_hi_sync (
    .CLK    (clk_hi_n),
    .D      (hi_request_n),
    .RESETN (1'b1),
    .SETN   (hi_clear_n),
    .QN     (hi_request)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_hi_enable (
    .CLK    (clk_hi_n),
    .D      (hi_request),
    .RESETN (hi_clear_n),
    .SETN   (1'b1),
    .QN     (hi_enable_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_lo_sync (
    .CLK    (clk_vid_n),
    .D      (lo_request_n),
    .RESETN (1'b1),
    .SETN   (lo_clear_n),
    .QN     (lo_request)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_lo_enable (
    .CLK    (clk_vid_n),
    .D      (lo_request),
    .RESETN (lo_clear_n),
    .SETN   (1'b1),
    .QN     (lo_enable_n)
  );

  // ==========================================================================
  // Pixel clock root
  // ==========================================================================

  // Scan gates
  NOR2x1_ASAP7_75t_SL u_hi_gate (
    .A (hi_enable_n),
    .B (scan_mode),
    .Y (hi_gate)
  );

  NOR2x1_ASAP7_75t_SL u_lo_gate (
    .A (lo_enable_n),
    .B (scan_mode),
    .Y (lo_gate)
  );

  // clk_pix is defined on the output pin of this cell
  AO222x2_ASAP7_75t_SL u_pix_root (
    .A1 (clk_hi),
    .A2 (hi_gate),
    .B1 (clk_vid),
    .B2 (lo_gate),
    .C1 (clk_scan),
    .C2 (scan_mode),
    .Y  (clk_pix)
  );

  // ==========================================================================
  // Ring clock root
  // ==========================================================================

  INVx1_ASAP7_75t_SL u_scan_mode_invert (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_SL u_ring_root (
    .A1 (clk_ring),
    .A2 (scan_mode_n),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_ring_root)
  );

endmodule
