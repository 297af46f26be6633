// ============================================================================
// ovl_plane.sv  Plane conversion from input pixel to linear RGB
// ============================================================================

module ovl_plane #(
  parameter int KNEES = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   enable,
  input  logic                   in_valid,
  input  logic [39:0]            in_data,
  input  logic [8:0][15:0]       csc_coef,
  input  logic [2:0][10:0]       csc_pre_offset,
  input  logic [2:0][10:0]       csc_post_offset,
  input  logic [8:0][15:0]       gamut_coef,
  input  logic [KNEES-1:0][15:0] knee_position,
  input  logic [KNEES-1:0][15:0] knee_gain,
  input  logic [KNEES-1:0][15:0] knee_slope,
  input  logic                   eotf_bank,
  output logic                   eotf_read_enable,
  output logic [2:0][7:0]        eotf_read_address,
  input  logic [2:0][127:0]      eotf_read_data,
  output logic                   out_valid,
  output logic [9:0]             out_alpha,
  output logic [2:0][15:0]       out_rgb
);

  logic             csc_valid;
  logic [9:0]       csc_alpha;
  logic [2:0][9:0]  csc_code;
  logic             eotf_valid;
  logic [9:0]       eotf_alpha;
  logic [2:0][15:0] eotf_linear;
  logic             tone_valid;
  logic [9:0]       tone_alpha;
  logic [2:0][15:0] tone_rgb;
  logic             gamut_valid;
  logic             eotf_request;

  // Stages 1 to 4
  ovl_csc u_csc (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .coef        (csc_coef),
    .pre_offset  (csc_pre_offset),
    .post_offset (csc_post_offset),
    .out_valid   (csc_valid),
    .out_alpha   (csc_alpha),
    .out_code    (csc_code)
  );

  // Stages 5 to 7
  ovl_eotf u_eotf (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (csc_valid),
    .in_alpha     (csc_alpha),
    .in_code      (csc_code),
    .bank         (eotf_bank),
    .read_enable  (eotf_request),
    .read_address (eotf_read_address),
    .read_data    (eotf_read_data),
    .out_valid    (eotf_valid),
    .out_alpha    (eotf_alpha),
    .out_linear   (eotf_linear)
  );

  // Stages 8 to 15
  ovl_tone_map #(
    .KNEES (KNEES)
  ) u_tone_map (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (eotf_valid),
    .in_alpha      (eotf_alpha),
    .in_linear     (eotf_linear),
    .knee_position (knee_position),
    .knee_gain     (knee_gain),
    .knee_slope    (knee_slope),
    .out_valid     (tone_valid),
    .out_alpha     (tone_alpha),
    .out_rgb       (tone_rgb)
  );

  // Stages 16 to 18
  ovl_gamut u_gamut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (tone_valid),
    .in_alpha  (tone_alpha),
    .in_rgb    (tone_rgb),
    .coef      (gamut_coef),
    .out_valid (gamut_valid),
    .out_alpha (out_alpha),
    .out_rgb   (out_rgb)
  );

  // Outputs to ungated units
  // This datapath runs on a clock gated by the plane's active enable. A copy
  // that clears the enable in mid-line stops it with valid positions inside,
  // so the held valid bit and SRAM read are masked by the enable before the
  // blender and the curve SRAMs see them.
  assign out_valid        = gamut_valid & enable;
  assign eotf_read_enable = eotf_request & enable;

endmodule
