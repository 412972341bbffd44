// ============================================================================
// ptm_reset_sync.sv  Reset synchronizer, asynchronous assertion
// ============================================================================

module ptm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic synced_rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Held inactive in scan mode, because these two flops stay off the chains
  assign synced_rst_n = second_stage | scan_mode;

endmodule
