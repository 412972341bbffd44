// ============================================================================
// ptm_shaper.sv  Second-order noise shaper for two samples
// ============================================================================

module ptm_shaper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid0,
  input  logic        in_valid1,
  input  logic [15:0] in_amplitude0,
  input  logic [15:0] in_amplitude1,
  output logic [9:0]  out_code0,
  output logic [9:0]  out_code1
);

  logic [5:0] residue_last;
  logic [5:0] residue_before;

  // ==========================================================================
  // Residue loop
  // ==========================================================================

  // v = x + 2 e(n - 1) - e(n - 2) is split at bit 6. Only the low part is in
  // the loop, the high part and the clamp follow from its carry.
  logic signed [8:0] partial0;
  logic signed [8:0] partial1;
  logic signed [8:0] low0;
  logic signed [8:0] low1;
  logic        [5:0] residue0;
  logic        [5:0] residue1;

  assign partial0 = {3'b000, in_amplitude0[5:0]} - {3'b000, residue_before};
  assign low0     = partial0 + {2'b00, residue_last, 1'b0};
  assign residue0 = in_valid0 ? low0[5:0] : 6'd0;

  assign partial1 = {3'b000, in_amplitude1[5:0]} - {3'b000, residue_last};
  assign low1     = partial1 + {2'b00, residue0, 1'b0};
  assign residue1 = in_valid1 ? low1[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue_last   <= '0;
      residue_before <= '0;
    end else begin
      residue_last   <= residue1;
      residue_before <= residue0;
    end
  end

  // ==========================================================================
  // Code and clamp
  // ==========================================================================

  logic signed [11:0] upper0;
  logic signed [11:0] upper1;

  assign upper0 = signed'(12'(in_amplitude0[15:6])) + 12'(low0 >>> 6);
  assign upper1 = signed'(12'(in_amplitude1[15:6])) + 12'(low1 >>> 6);

  always_ff @(posedge clk) begin
    if (!in_valid0 || upper0[11]) begin
      out_code0 <= '0;
    end else if (upper0[10]) begin
      out_code0 <= '1;
    end else begin
      out_code0 <= upper0[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!in_valid1 || upper1[11]) begin
      out_code1 <= '0;
    end else if (upper1[10]) begin
      out_code1 <= '1;
    end else begin
      out_code1 <= upper1[9:0];
    end
  end

endmodule
