// ============================================================================
// loach_ptm.sv  Loach-PTM two-chain polar transmit modulator
// ============================================================================

module loach_ptm (
  input  logic        fe_ch0_valid,
  input  logic        fe_ch1_valid,
  input  logic [15:0] fe_ch0_i0,
  input  logic [15:0] fe_ch0_q0,
  input  logic [15:0] fe_ch0_i1,
  input  logic [15:0] fe_ch0_q1,
  input  logic [15:0] fe_ch1_i0,
  input  logic [15:0] fe_ch1_q0,
  input  logic [15:0] fe_ch1_i1,
  input  logic [15:0] fe_ch1_q1,
  input  logic        fe_frame,
  output logic [30:0] dac_ch0_therm0,
  output logic [30:0] dac_ch0_therm1,
  output logic [4:0]  dac_ch0_bin0,
  output logic [4:0]  dac_ch0_bin1,
  output logic [30:0] dac_ch1_therm0,
  output logic [30:0] dac_ch1_therm1,
  output logic [4:0]  dac_ch1_bin0,
  output logic [4:0]  dac_ch1_bin1,
  output logic [11:0] pm_ch0_phase0,
  output logic [11:0] pm_ch0_phase1,
  output logic [11:0] pm_ch1_phase0,
  output logic [11:0] pm_ch1_phase1,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk_core,
  input  logic        clk_reg,
  // The raw core reset also feeds the bridge's status synchronizer
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_core_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        rst_reg_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0] scan_out
);

  // Scan chains are stitched into the netlist after synthesis
  assign scan_out = 17'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic bridge_rst_n;
  logic bridge_early_rst_n;
  logic port_rst_n;
  logic port_early_rst_n;

  // The core's registers and clock gates take the clocked form of the core
  // reset only; its early form masks nothing.
  ptm_reset_sync core_reset_sync (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_mode    (scan_mode),
    .early_rst_n  (),
    .synced_rst_n (core_rst_n)
  );

  ptm_reset_sync bridge_reset_sync (
    .clk          (clk_reg),
    .rst_n        (rst_reg_n),
    .scan_mode    (scan_mode),
    .early_rst_n  (bridge_early_rst_n),
    .synced_rst_n (bridge_rst_n)
  );

  // The register port reset on clk_core resets the core's acknowledge level
  // together with the bridge, so that a core reset leaves the handshake alone.
  ptm_reset_sync port_reset_sync (
    .clk          (clk_core),
    .rst_n        (rst_reg_n),
    .scan_mode    (scan_mode),
    .early_rst_n  (port_early_rst_n),
    .synced_rst_n (port_rst_n)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        core_request;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_write_data;
  logic        core_acknowledge;
  logic        bridge_acknowledge;
  logic [31:0] core_read_data;

  ptm_reg_bridge bridge (
    .clk              (clk_reg),
    .rst_n            (bridge_rst_n),
    .early_rst_n      (bridge_early_rst_n),
    .rst_core_n       (rst_core_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_request     (core_request),
    .held_write       (held_write),
    .held_address     (held_address),
    .held_write_data  (held_write_data),
    .core_acknowledge (bridge_acknowledge),
    .core_read_data   (core_read_data)
  );

  // The acknowledge level is masked by both forms of the port reset on
  // clk_core. At power-up the bridge can leave reset before clk_core has run,
  // while the acknowledge and the clocked reset are still unknown, so the
  // asynchronously asserted form must hold it low. It lifts two edges before
  // the clocked form, which then holds it until the acknowledge is cleared.
  assign bridge_acknowledge = core_acknowledge && port_early_rst_n && port_rst_n;

  logic [1:0]  control_write;
  logic [1:0]  commit_write;
  logic [1:0]  select_write;
  logic [1:0]  delay_write;
  logic [1:0]  status_write;
  logic [1:0]  error_set;
  logic [7:0]  register_write_data;
  logic [1:0]  enable;
  logic [1:0]  running;
  logic [1:0]  gate_enable;
  logic [1:0]  commit_pending;
  logic [1:0]  pending_bank;
  logic [1:0]  bank;
  logic [1:0]  sticky_error;
  logic [1:0]  staged_select [2];
  logic [1:0]  active_select [2];
  logic [7:0]  staged_delay [2];
  logic [7:0]  carried_delay [2];
  logic [3:0]  shadow_enable;
  logic        shadow_write;
  logic [7:0]  shadow_address;
  logic [63:0] shadow_write_data [2];
  logic [63:0] shadow_read_data [4];

  ptm_core_regs core_regs (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .port_rst_n          (port_rst_n),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .request             (core_request),
    .request_write       (held_write),
    .request_address     (held_address),
    .request_write_data  (held_write_data),
    .acknowledge         (core_acknowledge),
    .read_data           (core_read_data),
    .control_write       (control_write),
    .commit_write        (commit_write),
    .select_write        (select_write),
    .delay_write         (delay_write),
    .status_write        (status_write),
    .error_set           (error_set),
    .register_write_data (register_write_data),
    .enable              (enable),
    .running             (running),
    .commit_pending      (commit_pending),
    .pending_bank        (pending_bank),
    .bank                (bank),
    .sticky_error        (sticky_error),
    .staged_select       (staged_select),
    .active_select       (active_select),
    .staged_delay        (staged_delay),
    .carried_delay       (carried_delay),
    .shadow_enable       (shadow_enable),
    .shadow_write        (shadow_write),
    .shadow_address      (shadow_address),
    .shadow_write_data   (shadow_write_data),
    .shadow_read_data    (shadow_read_data)
  );

  // ==========================================================================
  // Sample pins by lane
  // ==========================================================================

  // Lane 2C carries sample 0 of chain C, lane 2C + 1 sample 1
  logic [1:0]  fe_valid;
  logic [15:0] lane_i [4];
  logic [15:0] lane_q [4];

  assign fe_valid  = {fe_ch1_valid, fe_ch0_valid};
  assign lane_i[0] = fe_ch0_i0;
  assign lane_q[0] = fe_ch0_q0;
  assign lane_i[1] = fe_ch0_i1;
  assign lane_q[1] = fe_ch0_q1;
  assign lane_i[2] = fe_ch1_i0;
  assign lane_q[2] = fe_ch1_q0;
  assign lane_i[3] = fe_ch1_i1;
  assign lane_q[3] = fe_ch1_q1;

  // ==========================================================================
  // Chains
  // ==========================================================================

  logic [30:0] therm [2][2];
  logic [4:0]  bin   [2][2];
  logic [11:0] phase [2][2];

  for (genvar chain = 0; chain < 2; chain++) begin : chain_slice

    logic [1:0]  select_next;
    logic        bank_next;
    logic [7:0]  delay_next;
    logic [1:0]  lane_clk;
    logic        back_clk;
    logic [15:0] lane_amplitude [2];
    logic [11:0] lane_word [2];

    // Lane 1 repeats the valid, delay and strobe of lane 0, so the back end
    // and the commit decision take them from lane 0.
    // verilator lint_off UNUSEDSIGNAL
    logic [1:0]  lane_valid;
    logic [7:0]  lane_delay [2];
    logic [1:0]  lane_frame_next;
    // verilator lint_on UNUSEDSIGNAL

    ptm_chain_ctrl chain_ctrl (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .control_write  (control_write[chain]),
      .commit_write   (commit_write[chain]),
      .select_write   (select_write[chain]),
      .delay_write    (delay_write[chain]),
      .status_write   (status_write[chain]),
      .error_set      (error_set[chain]),
      .write_data     (register_write_data),
      .frame_next     (lane_frame_next[0]),
      .select_next    (select_next),
      .bank_next      (bank_next),
      .delay_next     (delay_next),
      .enable         (enable[chain]),
      .running        (running[chain]),
      .gate_enable    (gate_enable[chain]),
      .commit_pending (commit_pending[chain]),
      .pending_bank   (pending_bank[chain]),
      .bank           (bank[chain]),
      .sticky_error   (sticky_error[chain]),
      .staged_select  (staged_select[chain]),
      .active_select  (active_select[chain]),
      .staged_delay   (staged_delay[chain]),
      .carried_delay  (carried_delay[chain])
    );

    // Lanes

    for (genvar sample = 0; sample < 2; sample++) begin : lane_slice

      localparam int LANE = 2 * chain + sample;

      logic [7:0]  table_address;
      logic [63:0] table_data_a;
      logic [63:0] table_data_b;

      ptm_clock_gate lane_gate (
        .clk       (clk_core),
        .enable    (gate_enable[chain]),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .gated_clk (lane_clk[sample])
      );

      ptm_lane lane (
        .clk           (lane_clk[sample]),
        .rst_n         (core_rst_n),
        .in_valid      (fe_valid[chain] && enable[chain]),
        .in_frame      (fe_frame),
        .in_i          (lane_i[LANE]),
        .in_q          (lane_q[LANE]),
        .frame_next    (lane_frame_next[sample]),
        .select_next   (select_next),
        .bank_next     (bank_next),
        .delay_next    (delay_next),
        .table_address (table_address),
        .table_data_a  (table_data_a),
        .table_data_b  (table_data_b),
        .out_valid     (lane_valid[sample]),
        .out_delay     (lane_delay[sample]),
        .out_amplitude (lane_amplitude[sample]),
        .out_word      (lane_word[sample])
      );

      ptm_table_bank table_bank (
        .clk               (clk_core),
        .scan_mode         (scan_mode),
        .bank              (bank[chain]),
        .running           (running[chain]),
        .lane_address      (table_address),
        .shadow_enable     (shadow_enable[LANE]),
        .shadow_write      (shadow_write),
        .shadow_address    (shadow_address),
        .shadow_write_data (shadow_write_data[chain]),
        .data_a            (table_data_a),
        .data_b            (table_data_b),
        .shadow_read_data  (shadow_read_data[LANE])
      );

    end

    // Back end

    ptm_clock_gate back_gate (
      .clk       (clk_core),
      .enable    (gate_enable[chain]),
      .scan_mode (scan_mode),
      .scan_en   (scan_en),
      .gated_clk (back_clk)
    );

    ptm_chain_back chain_back (
      .clk           (back_clk),
      .rst_n         (core_rst_n),
      .in_valid      (lane_valid[0]),
      .in_delay      (lane_delay[0]),
      .in_amplitude0 (lane_amplitude[0]),
      .in_amplitude1 (lane_amplitude[1]),
      .in_word0      (lane_word[0]),
      .in_word1      (lane_word[1]),
      .therm0        (therm[chain][0]),
      .therm1        (therm[chain][1]),
      .bin0          (bin[chain][0]),
      .bin1          (bin[chain][1]),
      .phase0        (phase[chain][0]),
      .phase1        (phase[chain][1])
    );

  end

  // ==========================================================================
  // Output pins
  // ==========================================================================

  assign dac_ch0_therm0 = therm[0][0];
  assign dac_ch0_therm1 = therm[0][1];
  assign dac_ch0_bin0   = bin[0][0];
  assign dac_ch0_bin1   = bin[0][1];
  assign dac_ch1_therm0 = therm[1][0];
  assign dac_ch1_therm1 = therm[1][1];
  assign dac_ch1_bin0   = bin[1][0];
  assign dac_ch1_bin1   = bin[1][1];
  assign pm_ch0_phase0  = phase[0][0];
  assign pm_ch0_phase1  = phase[0][1];
  assign pm_ch1_phase0  = phase[1][0];
  assign pm_ch1_phase1  = phase[1][1];

endmodule
