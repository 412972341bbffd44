// ============================================================================
// ptm_cordic_rank.sv  Vectoring CORDIC iterations of one rank
// ============================================================================

module ptm_cordic_rank
  import ptm_pkg::*;
#(
  parameter int FIRST = 0,
  parameter int COUNT = 2
) (
  input  logic signed [CORDIC_WIDTH-1:0] in_x,
  input  logic signed [CORDIC_WIDTH-1:0] in_y,
  input  logic        [ANGLE_WIDTH-1:0]  in_z,
  output logic signed [CORDIC_WIDTH-1:0] out_x,
  output logic signed [CORDIC_WIDTH-1:0] out_y,
  output logic        [ANGLE_WIDTH-1:0]  out_z
);

  localparam int LAST = FIRST + COUNT - 1;

  logic signed [CORDIC_WIDTH-1:0] x [COUNT + 1];
  logic signed [CORDIC_WIDTH-1:0] y [COUNT + 1];
  logic        [COUNT-1:0]        negative;

  assign x[0] = in_x;
  assign y[0] = in_y;

  // ==========================================================================
  // Vector
  // ==========================================================================

  // x and y subtract by adding the inverted term with a carry in, so each
  // keeps a single adder whatever the sign of y.
  for (genvar step = 0; step < COUNT; step++) begin : iteration
    localparam int SHIFT = FIRST + step;

    logic signed [CORDIC_WIDTH-1:0] x_shifted;
    logic signed [CORDIC_WIDTH-1:0] y_shifted;
    logic        [CORDIC_WIDTH-1:0] x_term;
    logic        [CORDIC_WIDTH-1:0] y_term;

    assign negative[step] = y[step][CORDIC_WIDTH-1];
    assign x_shifted      = x[step] >>> SHIFT;
    assign y_shifted      = y[step] >>> SHIFT;

    assign x_term = y_shifted ^ {CORDIC_WIDTH{negative[step]}};
    assign y_term = x_shifted ^ {CORDIC_WIDTH{!negative[step]}};

    assign x[step + 1] = x[step] + x_term + CORDIC_WIDTH'(negative[step]);
    assign y[step + 1] = y[step] + y_term + CORDIC_WIDTH'(!negative[step]);
  end

  assign out_x = x[COUNT];
  assign out_y = y[COUNT];

  // ==========================================================================
  // Angle
  // ==========================================================================

  logic [ANGLE_WIDTH-1:0] z_leading;
  logic [ANGLE_WIDTH-1:0] z_plus;
  logic [ANGLE_WIDTH-1:0] z_minus;

  if (COUNT == 2) begin : leading
    assign z_leading = negative[0] ? in_z - cordic_angle(FIRST) : in_z + cordic_angle(FIRST);
  end else begin : single
    assign z_leading = in_z;
  end

  // The sign of the last iteration arrives late, so it only selects a sum
  assign z_plus  = z_leading + cordic_angle(LAST);
  assign z_minus = z_leading - cordic_angle(LAST);
  assign out_z   = negative[COUNT-1] ? z_minus : z_plus;

endmodule
