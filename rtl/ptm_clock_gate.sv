// ============================================================================
// ptm_clock_gate.sv  Integrated clock gate of the kit
// ============================================================================

module ptm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_mode,
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_enable;

  assign gate_enable = enable | scan_mode;

  ICGx1_ASAP7_75t_L gate (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
