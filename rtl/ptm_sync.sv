// ============================================================================
// ptm_sync.sv  Two-flop synchronizer
// ============================================================================

module ptm_sync (
  input  logic clk,
  input  logic data,
  output logic synced
);

  // No reset here, because every source is a reset flop or a reset pin.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= data;
    second_stage <= first_stage;
  end

  assign synced = second_stage;

endmodule
