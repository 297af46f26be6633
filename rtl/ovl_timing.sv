// ============================================================================
// ovl_timing.sv  West input register, marker pipeline and raster position
// ============================================================================

module ovl_timing (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic             in_sof,
  input  logic             in_eol,
  input  logic             in_eof,
  input  logic             in_p0_valid,
  input  logic             in_p1_valid,
  input  logic [39:0]      in_p0_data,
  input  logic [39:0]      in_p1_data,
  input  logic [1:0]       plane_enable,
  output logic [1:0]       plane_valid,
  output logic [1:0][39:0] plane_data,
  output logic             curve_valid,
  output logic             position_valid,
  output logic [12:0]      position_column,
  output logic [12:0]      position_line,
  output logic             final_valid,
  output logic             out_valid,
  output logic             out_sof,
  output logic             out_eol,
  output logic             out_eof,
  output logic             frame_start
);

  localparam int LATENCY        = 32;
  localparam int CURVE_STAGE    = 22;
  localparam int POSITION_STAGE = 24;

  // Marker bits
  localparam int VALID = 0;
  localparam int SOF   = 1;
  localparam int EOL   = 2;
  localparam int EOF   = 3;

  logic [LATENCY:0][3:0] marker;
  logic [1:0]            port_plane_valid;
  logic [3:0]            position_marker;
  logic [12:0]           next_column;
  logic [12:0]           next_line;
  logic [12:0]           current_column;
  logic [12:0]           current_line;

  // ==========================================================================
  // West input register and marker pipeline
  // ==========================================================================

  // Markers are qualified by in_valid on entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      marker           <= '0;
      port_plane_valid <= '0;
    end else begin
      marker[0][VALID]  <= in_valid;
      marker[0][SOF]    <= in_valid & in_sof;
      marker[0][EOL]    <= in_valid & in_eol;
      marker[0][EOF]    <= in_valid & in_eof;
      marker[LATENCY:1] <= marker[LATENCY-1:0];
      port_plane_valid  <= {in_p1_valid, in_p0_valid};
    end
  end

  always_ff @(posedge clk) begin
    plane_data[0] <= in_p0_data;
    plane_data[1] <= in_p1_data;
  end

  // Plane valid, stage 0
  assign plane_valid = port_plane_valid & plane_enable & {2{marker[0][VALID]}};

  // Stage taps
  assign curve_valid    = marker[CURVE_STAGE][VALID];
  assign position_valid = marker[POSITION_STAGE][VALID];
  assign final_valid    = marker[LATENCY-1][VALID];

  // East output register, stage 32
  assign out_valid = marker[LATENCY][VALID];
  assign out_sof   = marker[LATENCY][SOF];
  assign out_eol   = marker[LATENCY][EOL];
  assign out_eof   = marker[LATENCY][EOF];

  // ==========================================================================
  // Raster position, stage 24
  // ==========================================================================

  assign position_marker = marker[POSITION_STAGE-1];
  assign current_column  = position_marker[SOF] ? 13'd0 : next_column;
  assign current_line    = position_marker[SOF] ? 13'd0 : next_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      position_column <= '0;
      position_line   <= '0;
      next_column     <= '0;
      next_line       <= '0;
    end else if (position_marker[VALID]) begin
      position_column <= current_column;
      position_line   <= current_line;
      if (position_marker[EOL]) begin
        next_column <= 13'd0;
        next_line   <= current_line + 13'd1;
      end else begin
        next_column <= current_column + 13'd1;
        next_line   <= current_line;
      end
    end
  end

  // ==========================================================================
  // Frame start
  // ==========================================================================

  // Frame start is the cycle after the end-of-frame pixel leaves the east
  // output register.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= out_valid & out_eof;
    end
  end

endmodule
