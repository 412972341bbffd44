// ============================================================================
// ptm_encoder.sv  Segmented amplitude encoder and output flops
// ============================================================================

module ptm_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  in_code,
  output logic [30:0] therm,
  output logic [4:0]  bin
);

  logic [30:0] segments;

  for (genvar line = 0; line < 31; line++) begin : segment
    assign segments[line] = in_code[9:5] > 5'(line);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      therm <= '0;
      bin   <= '0;
    end else begin
      therm <= segments;
      bin   <= in_code[4:0];
    end
  end

endmodule
