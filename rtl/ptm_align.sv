// ============================================================================
// ptm_align.sv  Fractional delay of amplitude against phase
// ============================================================================

module ptm_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_delay,
  input  logic [15:0] in_amplitude0,
  input  logic [15:0] in_amplitude1,
  output logic        out_valid0,
  output logic        out_valid1,
  output logic [15:0] out_amplitude0,
  output logic [15:0] out_amplitude1
);

  // ==========================================================================
  // Sample history
  // ==========================================================================

  logic [15:0] history0 [1:4];
  logic [15:0] history1 [1:4];
  logic [4:1]  history_valid;

  always_ff @(posedge clk) begin
    history0[1] <= in_amplitude0;
    history1[1] <= in_amplitude1;
    for (int cycle = 2; cycle <= 4; cycle++) begin
      history0[cycle] <= history0[cycle - 1];
      history1[cycle] <= history1[cycle - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[3:1], in_valid};
    end
  end

  // Entry j is j samples older than sample 1 of the current cycle
  logic [15:0] sample       [10];
  logic        sample_valid [10];

  assign sample[0]       = in_amplitude1;
  assign sample[1]       = in_amplitude0;
  assign sample_valid[0] = in_valid;
  assign sample_valid[1] = in_valid;

  for (genvar cycle = 1; cycle <= 4; cycle++) begin : entry
    assign sample[2 * cycle]           = history1[cycle];
    assign sample[2 * cycle + 1]       = history0[cycle];
    assign sample_valid[2 * cycle]     = history_valid[cycle];
    assign sample_valid[2 * cycle + 1] = history_valid[cycle];
  end

  // ==========================================================================
  // Sample select
  // ==========================================================================

  // Sample 1 uses A = entry k and B = entry k + 1, sample 0 uses A = entry
  // k + 1 and B = entry k + 2. D = 128 is the only delay with bit 7 set and
  // has no fraction, so it takes entries 8 and 9 and never reads entry 10.
  logic [3:0]  shift;
  logic        delay_full;
  logic        fractional;
  logic [15:0] base0_next;
  logic [15:0] base1_next;
  logic        base0_valid;
  logic        base1_valid;
  logic        previous0_valid;

  assign shift      = 4'(in_delay[6:4]);
  assign delay_full = in_delay[7];
  assign fractional = in_delay[3:0] != 4'd0;

  assign base1_next      = delay_full ? sample[8] : sample[shift];
  assign base0_next      = delay_full ? sample[9] : sample[shift + 4'd1];
  assign base1_valid     = delay_full ? sample_valid[8] : sample_valid[shift];
  assign base0_valid     = delay_full ? sample_valid[9] : sample_valid[shift + 4'd1];
  assign previous0_valid = sample_valid[shift + 4'd2];

  logic [15:0] base0;
  logic [15:0] base1;
  logic [15:0] previous0;
  logic [3:0]  weight_previous;
  logic [4:0]  weight_base;
  logic        select_valid0;
  logic        select_valid1;

  always_ff @(posedge clk) begin
    base0           <= base0_next;
    base1           <= base1_next;
    previous0       <= sample[shift + 4'd2];
    weight_previous <= in_delay[3:0];
    weight_base     <= 5'd16 - 5'(in_delay[3:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid0 <= 1'b0;
      select_valid1 <= 1'b0;
    end else begin
      select_valid0 <= base0_valid || (fractional && previous0_valid);
      select_valid1 <= base1_valid || (fractional && base0_valid);
    end
  end

  // ==========================================================================
  // Interpolation
  // ==========================================================================

  // A + ((f x (B - A)) >> 4) is formed as ((16 - f) x A + f x B) >> 4, which
  // is equal and keeps the subtraction out of series with the products.
  // Sample 0 of the cycle is sample 1's previous sample B.
  always_ff @(posedge clk) begin
    out_amplitude0 <= 16'((20'(base0) * 20'(weight_base)
                         + 20'(previous0) * 20'(weight_previous)) >> 4);
    out_amplitude1 <= 16'((20'(base1) * 20'(weight_base)
                         + 20'(base0) * 20'(weight_previous)) >> 4);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid0 <= 1'b0;
      out_valid1 <= 1'b0;
    end else begin
      out_valid0 <= select_valid0;
      out_valid1 <= select_valid1;
    end
  end

endmodule
