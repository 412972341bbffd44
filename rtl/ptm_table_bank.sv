// ============================================================================
// ptm_table_bank.sv  Active and shadow table SRAMs of one lane
// ============================================================================

module ptm_table_bank (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        bank,
  input  logic        running,
  input  logic [7:0]  lane_address,
  input  logic        shadow_enable,
  input  logic        shadow_write,
  input  logic [7:0]  shadow_address,
  input  logic [63:0] shadow_write_data,
  output logic [63:0] data_a,
  output logic [63:0] data_b,
  output logic [63:0] shadow_read_data
);

  // ==========================================================================
  // Port selection by bank
  // ==========================================================================

  // Bank 0 makes SRAM A active. The register port reaches only the shadow.
  logic       enable_a;
  logic       enable_b;
  logic       write_a;
  logic       write_b;
  logic [7:0] address_a;
  logic [7:0] address_b;

  assign enable_a  = !scan_mode && (bank ? shadow_enable : running);
  assign enable_b  = !scan_mode && (bank ? running : shadow_enable);
  assign write_a   = bank && shadow_write;
  assign write_b   = !bank && shadow_write;
  assign address_a = bank ? shadow_address : lane_address;
  assign address_b = bank ? lane_address : shadow_address;

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  ptm_sram sram_a (
    .clk          (clk),
    .chip_enable  (enable_a),
    .write_enable (write_a),
    .address      (address_a),
    .write_data   (shadow_write_data),
    .read_data    (data_a)
  );

  ptm_sram sram_b (
    .clk          (clk),
    .chip_enable  (enable_b),
    .write_enable (write_b),
    .address      (address_b),
    .write_data   (shadow_write_data),
    .read_data    (data_b)
  );

  assign shadow_read_data = bank ? data_a : data_b;

endmodule
