// ============================================================================
// ptm_lane.sv  One sample lane, CORDIC and predistorter
// ============================================================================

module ptm_lane
  import ptm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        frame_next,
  input  logic [1:0]  select_next,
  input  logic        bank_next,
  input  logic [7:0]  delay_next,
  output logic [7:0]  table_address,
  input  logic [63:0] table_data_a,
  input  logic [63:0] table_data_b,
  output logic        out_valid,
  output logic [7:0]  out_delay,
  output logic [15:0] out_amplitude,
  output logic [11:0] out_word
);

  // ==========================================================================
  // Input rank
  // ==========================================================================

  logic        valid_input;
  logic        frame_input;
  logic [15:0] sample_i;
  logic [15:0] sample_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_input <= 1'b0;
      frame_input <= 1'b0;
    end else begin
      valid_input <= in_valid;
      frame_input <= in_frame;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
  end

  // ==========================================================================
  // CORDIC
  // ==========================================================================

  logic                           cordic_valid;
  logic signed [CORDIC_WIDTH-1:0] cordic_x;
  logic        [15:0]             cordic_phase;

  ptm_cordic cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid_input),
    .in_frame  (frame_input),
    .in_i      (sample_i),
    .in_q      (sample_q),
    .out_valid (cordic_valid),
    .out_frame (frame_next),
    .out_x     (cordic_x),
    .out_phase (cordic_phase)
  );

  // ==========================================================================
  // Predistorter
  // ==========================================================================

  ptm_predistort predistort (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (cordic_valid),
    .in_x          (cordic_x),
    .in_phase      (cordic_phase),
    .select_next   (select_next),
    .bank_next     (bank_next),
    .delay_next    (delay_next),
    .table_address (table_address),
    .table_data_a  (table_data_a),
    .table_data_b  (table_data_b),
    .out_valid     (out_valid),
    .out_delay     (out_delay),
    .out_amplitude (out_amplitude),
    .out_word      (out_word)
  );

endmodule
