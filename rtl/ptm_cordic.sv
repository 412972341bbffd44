// ============================================================================
// ptm_cordic.sv  Pipelined vectoring CORDIC of one lane
// ============================================================================

module ptm_cordic
  import ptm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           in_valid,
  input  logic                           in_frame,
  input  logic signed [15:0]             in_i,
  input  logic signed [15:0]             in_q,
  output logic                           out_valid,
  output logic                           out_frame,
  output logic signed [CORDIC_WIDTH-1:0] out_x,
  output logic        [15:0]             out_phase
);

  logic [CORDIC_RANKS:0] valid_rank;
  logic [CORDIC_RANKS:0] frame_rank;

  logic signed [CORDIC_WIDTH-1:0] x_rank [CORDIC_RANKS];
  logic signed [CORDIC_WIDTH-1:0] y_rank [CORDIC_RANKS];
  logic        [ANGLE_WIDTH-1:0]  z_rank [CORDIC_RANKS];

  logic signed [CORDIC_WIDTH-1:0] x_next [1:CORDIC_RANKS];
  logic signed [CORDIC_WIDTH-1:0] y_next [1:CORDIC_RANKS];
  logic        [ANGLE_WIDTH-1:0]  z_next [1:CORDIC_RANKS];

  // ==========================================================================
  // Valid and frame
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_rank <= '0;
      frame_rank <= '0;
    end else begin
      valid_rank <= {valid_rank[CORDIC_RANKS-1:0], in_valid};
      frame_rank <= {frame_rank[CORDIC_RANKS-1:0], in_frame};
    end
  end

  assign out_valid = valid_rank[CORDIC_RANKS];
  assign out_frame = frame_rank[CORDIC_RANKS];

  // ==========================================================================
  // Fold into the right half plane
  // ==========================================================================

  localparam logic [ANGLE_WIDTH-1:0] HALF_TURN = ANGLE_WIDTH'(1) << (ANGLE_WIDTH - 1);

  logic signed [CORDIC_WIDTH-1:0] scaled_i;
  logic signed [CORDIC_WIDTH-1:0] scaled_q;

  assign scaled_i = CORDIC_WIDTH'(in_i) <<< 2;
  assign scaled_q = CORDIC_WIDTH'(in_q) <<< 2;

  always_ff @(posedge clk) begin
    x_rank[0] <= in_i[15] ? -scaled_i : scaled_i;
    y_rank[0] <= in_i[15] ? -scaled_q : scaled_q;
    z_rank[0] <= in_i[15] ? HALF_TURN : '0;
  end

  // ==========================================================================
  // Iteration ranks
  // ==========================================================================

  for (genvar rank = 1; rank <= CORDIC_RANKS; rank++) begin : iteration
    localparam int FIRST = 2 * (rank - 1);
    localparam int COUNT = (CORDIC_ITERATIONS - FIRST > 1) ? 2 : 1;

    ptm_cordic_rank #(
      .FIRST (FIRST),
      .COUNT (COUNT)
    ) rotation (
      .in_x  (x_rank[rank - 1]),
      .in_y  (y_rank[rank - 1]),
      .in_z  (z_rank[rank - 1]),
      .out_x (x_next[rank]),
      .out_y (y_next[rank]),
      .out_z (z_next[rank])
    );

    if (rank < CORDIC_RANKS) begin : carry
      always_ff @(posedge clk) begin
        x_rank[rank] <= x_next[rank];
        y_rank[rank] <= y_next[rank];
        z_rank[rank] <= z_next[rank];
      end
    end
  end

  // Last rank keeps x and the phase p = z >> 2
  always_ff @(posedge clk) begin
    out_x     <= x_next[CORDIC_RANKS];
    out_phase <= z_next[CORDIC_RANKS][ANGLE_WIDTH-1:2];
  end

endmodule
