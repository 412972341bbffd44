// ============================================================================
// ptm_chain_back.sv  Alignment, noise shaper and encoders of one chain
// ============================================================================

module ptm_chain_back (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_delay,
  input  logic [15:0] in_amplitude0,
  input  logic [15:0] in_amplitude1,
  input  logic [11:0] in_word0,
  input  logic [11:0] in_word1,
  output logic [30:0] therm0,
  output logic [30:0] therm1,
  output logic [4:0]  bin0,
  output logic [4:0]  bin1,
  output logic [11:0] phase0,
  output logic [11:0] phase1
);

  // ==========================================================================
  // Transport
  // ==========================================================================

  logic        valid_transport;
  logic [7:0]  delay_transport;
  logic [15:0] amplitude_transport0;
  logic [15:0] amplitude_transport1;
  logic [11:0] word_transport0;
  logic [11:0] word_transport1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_transport <= 1'b0;
    end else begin
      valid_transport <= in_valid;
    end
  end

  // An invalid pair enters the history as zero
  always_ff @(posedge clk) begin
    amplitude_transport0 <= in_valid ? in_amplitude0 : '0;
    amplitude_transport1 <= in_valid ? in_amplitude1 : '0;
    delay_transport      <= in_delay;
    word_transport0      <= in_word0;
    word_transport1      <= in_word1;
  end

  // ==========================================================================
  // Amplitude path
  // ==========================================================================

  logic        aligned_valid0;
  logic        aligned_valid1;
  logic [15:0] aligned0;
  logic [15:0] aligned1;
  logic [9:0]  code0;
  logic [9:0]  code1;

  ptm_align align (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (valid_transport),
    .in_delay       (delay_transport),
    .in_amplitude0  (amplitude_transport0),
    .in_amplitude1  (amplitude_transport1),
    .out_valid0     (aligned_valid0),
    .out_valid1     (aligned_valid1),
    .out_amplitude0 (aligned0),
    .out_amplitude1 (aligned1)
  );

  ptm_shaper shaper (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid0     (aligned_valid0),
    .in_valid1     (aligned_valid1),
    .in_amplitude0 (aligned0),
    .in_amplitude1 (aligned1),
    .out_code0     (code0),
    .out_code1     (code1)
  );

  ptm_encoder encoder0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_code (code0),
    .therm   (therm0),
    .bin     (bin0)
  );

  ptm_encoder encoder1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_code (code1),
    .therm   (therm1),
    .bin     (bin1)
  );

  // ==========================================================================
  // Phase path
  // ==========================================================================

  // Three plain ranks match the alignment and shaper ranks
  logic [2:0]  word_valid;
  logic [11:0] word0 [3];
  logic [11:0] word1 [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= {word_valid[1:0], valid_transport};
    end
  end

  always_ff @(posedge clk) begin
    word0[0] <= word_transport0;
    word1[0] <= word_transport1;
    for (int rank = 1; rank < 3; rank++) begin
      word0[rank] <= word0[rank - 1];
      word1[rank] <= word1[rank - 1];
    end
  end

  // Words hold while the pair is invalid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase0 <= '0;
      phase1 <= '0;
    end else if (word_valid[2]) begin
      phase0 <= word0[2];
      phase1 <= word1[2];
    end
  end

endmodule
