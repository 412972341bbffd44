// ============================================================================
// ptm_predistort.sv  Table read, interpolation and correction of one lane
// ============================================================================

module ptm_predistort
  import ptm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           in_valid,
  input  logic signed [CORDIC_WIDTH-1:0] in_x,
  input  logic        [15:0]             in_phase,
  input  logic        [1:0]              select_next,
  input  logic                           bank_next,
  input  logic        [7:0]              delay_next,
  output logic        [7:0]              table_address,
  input  logic        [63:0]             table_data_a,
  input  logic        [63:0]             table_data_b,
  output logic                           out_valid,
  output logic        [7:0]              out_delay,
  output logic        [15:0]             out_amplitude,
  output logic        [11:0]             out_word
);

  // ==========================================================================
  // Table address
  // ==========================================================================

  logic [15:0] amplitude;

  logic        valid_address;
  logic [15:0] amplitude_address;
  logic [15:0] phase_address;
  logic        bank_address;
  logic [7:0]  delay_address;

  // a = (3 x x) >> 4, with x never negative and below 2^19
  assign amplitude = 16'((21'(in_x) + (21'(in_x) << 1)) >> 4);

  always_ff @(posedge clk) begin
    table_address     <= {select_next, amplitude[15:10]};
    amplitude_address <= amplitude;
    phase_address     <= in_phase;
    bank_address      <= bank_next;
    delay_address     <= delay_next;
  end

  // ==========================================================================
  // SRAM
  // ==========================================================================

  logic        valid_memory;
  logic [15:0] amplitude_memory;
  logic [15:0] phase_memory;
  logic        bank_memory;
  logic [7:0]  delay_memory;

  always_ff @(posedge clk) begin
    amplitude_memory <= amplitude_address;
    phase_memory     <= phase_address;
    bank_memory      <= bank_address;
    delay_memory     <= delay_address;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic        valid_read;
  logic [63:0] entry_read;
  logic [15:0] amplitude_read;
  logic [15:0] phase_read;
  logic [7:0]  delay_read;

  always_ff @(posedge clk) begin
    entry_read     <= bank_memory ? table_data_b : table_data_a;
    amplitude_read <= amplitude_memory;
    phase_read     <= phase_memory;
    delay_read     <= delay_memory;
  end

  // ==========================================================================
  // Interpolation products
  // ==========================================================================

  logic signed [25:0] fraction;
  logic signed [25:0] gain_slope;
  logic signed [25:0] phase_slope;

  logic        valid_product;
  logic [15:0] gain_step;
  logic [15:0] phase_step;
  logic [15:0] gain_base;
  logic [15:0] phase_base;
  logic [15:0] amplitude_product;
  logic [15:0] phase_product;
  logic [7:0]  delay_product;

  assign fraction    = 26'(amplitude_read[9:0]);
  assign gain_slope  = 26'(signed'(entry_read[31:16]));
  assign phase_slope = 26'(signed'(entry_read[63:48]));

  // Products are below 2^25 in magnitude, so bits 25:10 hold the shifted value
  always_ff @(posedge clk) begin
    gain_step         <= 16'((gain_slope * fraction) >>> 10);
    phase_step        <= 16'((phase_slope * fraction) >>> 10);
    gain_base         <= entry_read[15:0];
    phase_base        <= entry_read[47:32];
    amplitude_product <= amplitude_read;
    phase_product     <= phase_read;
    delay_product     <= delay_read;
  end

  // ==========================================================================
  // Interpolated gain and offset
  // ==========================================================================

  logic signed [17:0] gain_sum;

  logic        valid_gain;
  logic [15:0] gain;
  logic [15:0] offset;
  logic [15:0] amplitude_gain;
  logic [15:0] phase_gain;
  logic [7:0]  delay_gain;

  assign gain_sum = signed'({2'b00, gain_base}) + 18'(signed'(gain_step));

  always_ff @(posedge clk) begin
    if (gain_sum[17]) begin
      gain <= '0;
    end else if (gain_sum[16]) begin
      gain <= '1;
    end else begin
      gain <= gain_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    offset         <= phase_base + phase_step;
    amplitude_gain <= amplitude_product;
    phase_gain     <= phase_product;
    delay_gain     <= delay_product;
  end

  // ==========================================================================
  // Partial products and corrected phase
  // ==========================================================================

  logic        valid_partial;
  logic [15:0] partial_low;
  logic [23:0] partial_high;
  logic [15:0] phase_corrected;
  logic [7:0]  delay_partial;

  // Nothing is added to the low byte of a x G[7:0], so it never carries and
  // only bits 23:8 of that partial product are kept.
  always_ff @(posedge clk) begin
    partial_low     <= 16'((24'(amplitude_gain) * 24'(gain[7:0])) >> 8);
    partial_high    <= 24'(amplitude_gain) * 24'(gain[15:8]);
    phase_corrected <= phase_gain + offset;
    delay_partial   <= delay_gain;
  end

  // ==========================================================================
  // Corrected amplitude and phase word
  // ==========================================================================

  logic [17:0] scaled_product;

  // (a x G) >> 14
  assign scaled_product = 18'((partial_high + 24'(partial_low)) >> 6);

  always_ff @(posedge clk) begin
    if (scaled_product[17:16] != 2'b00) begin
      out_amplitude <= '1;
    end else begin
      out_amplitude <= scaled_product[15:0];
    end
  end

  always_ff @(posedge clk) begin
    out_word  <= 12'((phase_corrected + 16'd8) >> 4);
    out_delay <= delay_partial;
  end

  // ==========================================================================
  // Valid
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_address <= 1'b0;
      valid_memory  <= 1'b0;
      valid_read    <= 1'b0;
      valid_product <= 1'b0;
      valid_gain    <= 1'b0;
      valid_partial <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      valid_address <= in_valid;
      valid_memory  <= valid_address;
      valid_read    <= valid_memory;
      valid_product <= valid_read;
      valid_gain    <= valid_product;
      valid_partial <= valid_gain;
      out_valid     <= valid_partial;
    end
  end

endmodule
