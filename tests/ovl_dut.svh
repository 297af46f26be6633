// ============================================================================
// ovl_dut.svh  Port signals and instance of ovl
// ============================================================================

// Included inside a bench module that declares scan_mode and scan_en first,
// since their start values differ between the benches.

// Clocks and resets
logic        clk_hi        = 1'b0;
logic        clk_vid       = 1'b0;
logic        clk_ring      = 1'b0;
logic        clk_scan      = 1'b0;
logic        clk_sel       = 1'b0;
logic        rst_pix_n     = 1'b0;
logic        rst_ring_n    = 1'b0;

// Scan chains
logic [15:0] scan_in       = '0;
wire  [15:0] scan_out;

// West port
logic        in_valid      = 1'b0;
logic        in_sof        = 1'b0;
logic        in_eol        = 1'b0;
logic        in_eof        = 1'b0;
logic        in_p0_valid   = 1'b0;
logic        in_p1_valid   = 1'b0;
logic [39:0] in_p0_data    = '0;
logic [39:0] in_p1_data    = '0;
logic        cur_wr_valid  = 1'b0;
logic [7:0]  cur_wr_addr   = '0;
logic [63:0] cur_wr_data   = '0;

// East port
wire         out_valid;
wire         out_sof;
wire         out_eol;
wire         out_eof;
wire  [29:0] out_rgb;

// Ring port
logic        ring_in_valid = 1'b0;
logic        ring_in_sop   = 1'b0;
logic [31:0] ring_in_data  = '0;
wire         ring_out_valid;
wire         ring_out_sop;
wire  [31:0] ring_out_data;

ovl dut (
  .clk_hi         (clk_hi),
  .clk_vid        (clk_vid),
  .clk_ring       (clk_ring),
  .clk_scan       (clk_scan),
  .clk_sel        (clk_sel),
  .rst_pix_n      (rst_pix_n),
  .rst_ring_n     (rst_ring_n),
  .scan_mode      (scan_mode),
  .scan_en        (scan_en),
  .scan_in        (scan_in),
  .scan_out       (scan_out),
  .in_valid       (in_valid),
  .in_sof         (in_sof),
  .in_eol         (in_eol),
  .in_eof         (in_eof),
  .in_p0_valid    (in_p0_valid),
  .in_p1_valid    (in_p1_valid),
  .in_p0_data     (in_p0_data),
  .in_p1_data     (in_p1_data),
  .cur_wr_valid   (cur_wr_valid),
  .cur_wr_addr    (cur_wr_addr),
  .cur_wr_data    (cur_wr_data),
  .out_valid      (out_valid),
  .out_sof        (out_sof),
  .out_eol        (out_eol),
  .out_eof        (out_eof),
  .out_rgb        (out_rgb),
  .ring_in_valid  (ring_in_valid),
  .ring_in_sop    (ring_in_sop),
  .ring_in_data   (ring_in_data),
  .ring_out_valid (ring_out_valid),
  .ring_out_sop   (ring_out_sop),
  .ring_out_data  (ring_out_data)
);
