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
  logic clk_sel_n;
  logic pixel_reset;
  logic reset_to_hi_n;
  logic reset_to_lo_n;
  logic hi_fresh_n;
  logic lo_fresh_n;
  logic hi_clear_n;
  logic lo_clear_n;

  // Lo side, on clk_vid
  logic select_capture_n;
  logic select_lo;
  logic request_next_n;
  logic request;
  logic grant_capture_n;
  logic grant_seen;
  logic hi_enable_capture;
  logic hi_enable_seen_n;
  logic lo_enable_next;
  logic lo_enable_ahead;
  logic lo_enable_n;
  logic lo_delay_0_n;
  logic lo_delay_1;
  logic lo_delay_2_n;
  logic lo_delay_3;
  logic lo_delay_4_n;
  logic lo_delay_5;
  logic lo_reset_held_n;

  // Hi side, on clk_hi
  logic grant_next_n;
  logic grant;
  logic request_capture_n;
  logic request_seen;
  logic lo_enable_capture;
  logic lo_enable_seen_n;
  logic hi_enable_next;
  logic hi_enable_ahead;
  logic hi_enable_n;
  logic hi_delay_0_n;
  logic hi_delay_1;
  logic hi_delay_2_n;
  logic hi_delay_3;
  logic hi_delay_4_n;
  logic hi_delay_5;
  logic hi_reset_held_n;

  // Clock root
  logic hi_gate;
  logic lo_gate;
  logic scan_mode_n;

  // ==========================================================================
  // Flop clocks and reset terms
  // ==========================================================================

  // Every mux flop takes the falling edge of its own source, except the
  // two enable flops ahead of the enables, which take its rising edge.
  INVx2_ASAP7_75t_SL u_hi_invert (
    .A (clk_hi),
    .Y (clk_hi_n)
  );

  INVx2_ASAP7_75t_SL u_vid_invert (
    .A (clk_vid),
    .Y (clk_vid_n)
  );

  INVx1_ASAP7_75t_SL u_select_invert (
    .A (clk_sel),
    .Y (clk_sel_n)
  );

  INVx1_ASAP7_75t_SL u_reset_invert (
    .A (rst_pix_n),
    .Y (pixel_reset)
  );

  // While rst_pix_n is low, the side that clk_sel names owns the clock. The
  // lo side's select and request are held at once, and the hi side also
  // sees the request when clk_sel names clk_vid, so the other side switches
  // itself off within two and a half periods of its clock. No enable is
  // forced at this point.
  OR2x2_ASAP7_75t_SL u_reset_to_hi (
    .A (rst_pix_n),
    .B (clk_sel),
    .Y (reset_to_hi_n)
  );

  OR2x2_ASAP7_75t_SL u_reset_to_lo (
    .A (rst_pix_n),
    .B (clk_sel_n),
    .Y (reset_to_lo_n)
  );

  // The named side's copy of the other enable reads on until four of its own
  // falling edges have passed, so that it switches on only from a sample
  // taken after the other side's last possible switch-on.
  OR3x1_ASAP7_75t_SL u_hi_fresh (
    .A (rst_pix_n),
    .B (clk_sel),
    .C (hi_delay_3),
    .Y (hi_fresh_n)
  );

  OR3x1_ASAP7_75t_SL u_lo_fresh (
    .A (rst_pix_n),
    .B (clk_sel_n),
    .C (lo_delay_3),
    .Y (lo_fresh_n)
  );

  // Seven falling edges of the named source after the reset began, the other
  // side's enable is cleared, and the hi side's grant is set when clk_sel
  // names clk_vid. A running source has switched its side off by then, so
  // these act only on a side whose clock is stopped.
  OR2x2_ASAP7_75t_SL u_hi_clear (
    .A (lo_reset_held_n),
    .B (clk_sel_n),
    .Y (hi_clear_n)
  );

  OR2x2_ASAP7_75t_SL u_lo_clear (
    .A (hi_reset_held_n),
    .B (clk_sel),
    .Y (lo_clear_n)
  );

  // ==========================================================================
  // Lo side
  // ==========================================================================

  // Select synchronizer
  DFFASRHQNx1_ASAP7_75t_SL u_select_capture (
    .CLK    (clk_vid_n),
    .D      (clk_sel),
    .SETN   (reset_to_lo_n),
    .RESETN (reset_to_hi_n),
    .QN     (select_capture_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_select_synced (
    .CLK    (clk_vid_n),
    .D      (select_capture_n),
    .SETN   (reset_to_hi_n),
    .RESETN (reset_to_lo_n),
    .QN     (select_lo)
  );

  // Only the lo side reads clk_sel. It asks the hi side for the clock, and
  // each step of the handshake waits until the other side's last step has
  // been seen. A request is held until the grant is seen, even if clk_sel
  // has changed back, and a new request waits until the grant is seen
  // withdrawn, so no old grant is ever taken for a new one.
  assign request_next_n = request ? !(!grant_seen | select_lo | !lo_enable_n) : !(select_lo & !grant_seen);

  DFFASRHQNx1_ASAP7_75t_SL u_request (
    .CLK    (clk_vid_n),
    .D      (request_next_n),
    .SETN   (reset_to_hi_n),
    .RESETN (reset_to_lo_n),
    .QN     (request)
  );

  // Grant synchronizer
  DFFASRHQNx1_ASAP7_75t_SL u_grant_capture (
    .CLK    (clk_vid_n),
    .D      (grant),
    .SETN   (1'b1),
    .RESETN (1'b1),
    .QN     (grant_capture_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_grant_synced (
    .CLK    (clk_vid_n),
    .D      (grant_capture_n),
    .SETN   (1'b1),
    .RESETN (1'b1),
    .QN     (grant_seen)
  );

  // Hi enable synchronizer
  DFFASRHQNx1_ASAP7_75t_SL u_hi_enable_capture (
    .CLK    (clk_vid_n),
    .D      (hi_enable_n),
    .SETN   (1'b1),
    .RESETN (lo_fresh_n),
    .QN     (hi_enable_capture)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_hi_enable_synced (
    .CLK    (clk_vid_n),
    .D      (hi_enable_capture),
    .SETN   (lo_fresh_n),
    .RESETN (1'b1),
    .QN     (hi_enable_seen_n)
  );

  // Lo enable. It stays on while the lo side owns the clock, and switches on
  // only with the hi enable seen off. The next value passes a rising-edge
  // flop first, so that a change made by the pixel reset at any time has a
  // whole period to settle before it reaches the enable.
  assign lo_enable_next = request & grant_seen & select_lo & (!lo_enable_n | hi_enable_seen_n);

  DFFASRHQNx1_ASAP7_75t_SL u_lo_enable_ahead (
    .CLK    (clk_vid),
    .D      (!lo_enable_next),
    .SETN   (lo_clear_n),
    .RESETN (1'b1),
    .QN     (lo_enable_ahead)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_lo_enable (
    .CLK    (clk_vid_n),
    .D      (lo_enable_ahead),
    .SETN   (1'b1),
    .RESETN (lo_clear_n),
    .QN     (lo_enable_n)
  );

  // Reset delay, cleared while rst_pix_n is high
  DFFASRHQNx1_ASAP7_75t_SL u_lo_delay_0 (
    .CLK    (clk_vid_n),
    .D      (1'b1),
    .SETN   (1'b1),
    .RESETN (pixel_reset),
    .QN     (lo_delay_0_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_lo_delay_1 (
    .CLK    (clk_vid_n),
    .D      (lo_delay_0_n),
    .SETN   (pixel_reset),
    .RESETN (1'b1),
    .QN     (lo_delay_1)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_lo_delay_2 (
    .CLK    (clk_vid_n),
    .D      (lo_delay_1),
    .SETN   (1'b1),
    .RESETN (pixel_reset),
    .QN     (lo_delay_2_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_lo_delay_3 (
    .CLK    (clk_vid_n),
    .D      (lo_delay_2_n),
    .SETN   (pixel_reset),
    .RESETN (1'b1),
    .QN     (lo_delay_3)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_lo_delay_4 (
    .CLK    (clk_vid_n),
    .D      (lo_delay_3),
    .SETN   (1'b1),
    .RESETN (pixel_reset),
    .QN     (lo_delay_4_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_lo_delay_5 (
    .CLK    (clk_vid_n),
    .D      (lo_delay_4_n),
    .SETN   (pixel_reset),
    .RESETN (1'b1),
    .QN     (lo_delay_5)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_lo_delay_6 (
    .CLK    (clk_vid_n),
    .D      (lo_delay_5),
    .SETN   (1'b1),
    .RESETN (pixel_reset),
    .QN     (lo_reset_held_n)
  );

  // ==========================================================================
  // Hi side
  // ==========================================================================

  // The hi side grants the clock once it sees the request with its own
  // enable off, and withdraws the grant when the request has gone.
  assign grant_next_n = !(request_seen & (grant | hi_enable_n));

  DFFASRHQNx1_ASAP7_75t_SL u_grant (
    .CLK    (clk_hi_n),
    .D      (grant_next_n),
    .SETN   (1'b1),
    .RESETN (hi_clear_n),
    .QN     (grant)
  );

  // Request synchronizer
  DFFASRHQNx1_ASAP7_75t_SL u_request_capture (
    .CLK    (clk_hi_n),
    .D      (request),
    .SETN   (reset_to_lo_n),
    .RESETN (1'b1),
    .QN     (request_capture_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_request_synced (
    .CLK    (clk_hi_n),
    .D      (request_capture_n),
    .SETN   (1'b1),
    .RESETN (reset_to_lo_n),
    .QN     (request_seen)
  );

  // Lo enable synchronizer
  DFFASRHQNx1_ASAP7_75t_SL u_lo_enable_capture (
    .CLK    (clk_hi_n),
    .D      (lo_enable_n),
    .SETN   (1'b1),
    .RESETN (hi_fresh_n),
    .QN     (lo_enable_capture)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_lo_enable_synced (
    .CLK    (clk_hi_n),
    .D      (lo_enable_capture),
    .SETN   (hi_fresh_n),
    .RESETN (1'b1),
    .QN     (lo_enable_seen_n)
  );

  // Hi enable. It stays on while the hi side owns the clock, and switches on
  // only with the lo enable seen off. The next value passes a rising-edge
  // flop first, so that a change made by the pixel reset at any time has a
  // whole period to settle before it reaches the enable.
  assign hi_enable_next = !grant & !request_seen & (!hi_enable_n | lo_enable_seen_n);

  DFFASRHQNx1_ASAP7_75t_SL u_hi_enable_ahead (
    .CLK    (clk_hi),
    .D      (!hi_enable_next),
    .SETN   (hi_clear_n),
    .RESETN (1'b1),
    .QN     (hi_enable_ahead)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_hi_enable (
    .CLK    (clk_hi_n),
    .D      (hi_enable_ahead),
    .SETN   (1'b1),
    .RESETN (hi_clear_n),
    .QN     (hi_enable_n)
  );

  // Reset delay, cleared while rst_pix_n is high
  DFFASRHQNx1_ASAP7_75t_SL u_hi_delay_0 (
    .CLK    (clk_hi_n),
    .D      (1'b1),
    .SETN   (1'b1),
    .RESETN (pixel_reset),
    .QN     (hi_delay_0_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_hi_delay_1 (
    .CLK    (clk_hi_n),
    .D      (hi_delay_0_n),
    .SETN   (pixel_reset),
    .RESETN (1'b1),
    .QN     (hi_delay_1)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_hi_delay_2 (
    .CLK    (clk_hi_n),
    .D      (hi_delay_1),
    .SETN   (1'b1),
    .RESETN (pixel_reset),
    .QN     (hi_delay_2_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_hi_delay_3 (
    .CLK    (clk_hi_n),
    .D      (hi_delay_2_n),
    .SETN   (pixel_reset),
    .RESETN (1'b1),
    .QN     (hi_delay_3)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_hi_delay_4 (
    .CLK    (clk_hi_n),
    .D      (hi_delay_3),
    .SETN   (1'b1),
    .RESETN (pixel_reset),
    .QN     (hi_delay_4_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_hi_delay_5 (
    .CLK    (clk_hi_n),
    .D      (hi_delay_4_n),
    .SETN   (pixel_reset),
    .RESETN (1'b1),
    .QN     (hi_delay_5)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_hi_delay_6 (
    .CLK    (clk_hi_n),
    .D      (hi_delay_5),
    .SETN   (1'b1),
    .RESETN (pixel_reset),
    .QN     (hi_reset_held_n)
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
