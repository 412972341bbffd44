// ============================================================================
// loach_ptm_reset_tb.sv  Four-state power-up and reset check
// ============================================================================

`timescale 1ps / 1ps

module loach_ptm_reset_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CORE_HIGH_PS    = 470;
  localparam int CORE_LOW_PS     = 471;
  localparam int REG_HALF_PS     = 5000;
  localparam int CORE_RESET_MIN  = 8;
  localparam int REG_RESET_MIN   = 4;
  localparam int CORE_SYNC_EDGES = 4;
  localparam int REG_SYNC_EDGES  = 4;
  localparam int CLOSED_CYCLES   = 48;
  localparam int ACCESS_LIMIT    = 64;
  localparam int TIME_LIMIT_PS   = 20_000_000;
  localparam int ERROR_LIMIT     = 200;
  localparam int GATES           = 8;
  localparam int CHAIN_GATES     = 6;

  localparam logic [11:0] ID_ADDRESS          = 12'h000;
  localparam logic [11:0] CORE_STATUS_ADDRESS = 12'h001;
  localparam logic [11:0] CH0_STATUS_ADDRESS  = 12'h014;
  localparam logic [11:0] CH1_CONTROL_ADDRESS = 12'h020;
  localparam logic [11:0] CH1_DELAY_ADDRESS   = 12'h023;
  localparam logic [31:0] IDENTIFIER          = 32'h4C50544D;

  // Reset order: together, core_first or reg_first
  string order = "together";

  // Front-end pins: known, x_reset (unknown while rst_core_n is low) or x
  string fe_mode = "known";

  // First rising edge of clk_reg. A value near the core's reset release
  // leaves the register bridge unreset while the core starts.
  int reg_start_ps = 5003;

  // First rising edge of clk_core. A late start lets the register port leave
  // reset before clk_core has cleared the core's acknowledge.
  int core_start_ps = 0;

  initial begin
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("fe=%s", fe_mode));
    void'($value$plusargs("reg_start_ps=%d", reg_start_ps));
    void'($value$plusargs("core_start_ps=%d", core_start_ps));
    if (order != "together" && order != "core_first" && order != "reg_first") begin
      $display("RESET XSIM FAIL: unknown order %s", order);
      $fatal(1);
    end
    if (fe_mode != "known" && fe_mode != "x_reset" && fe_mode != "x") begin
      $display("RESET XSIM FAIL: unknown fe mode %s", fe_mode);
      $fatal(1);
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_reg    = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        rst_reg_n  = 1'bx;
  logic        fe_ch0_valid;
  logic        fe_ch1_valid;
  logic [15:0] fe_ch0_i0;
  logic [15:0] fe_ch0_q0;
  logic [15:0] fe_ch0_i1;
  logic [15:0] fe_ch0_q1;
  logic [15:0] fe_ch1_i0;
  logic [15:0] fe_ch1_q0;
  logic [15:0] fe_ch1_i1;
  logic [15:0] fe_ch1_q1;
  logic        fe_frame;
  logic [30:0] dac_ch0_therm0;
  logic [30:0] dac_ch0_therm1;
  logic [4:0]  dac_ch0_bin0;
  logic [4:0]  dac_ch0_bin1;
  logic [30:0] dac_ch1_therm0;
  logic [30:0] dac_ch1_therm1;
  logic [4:0]  dac_ch1_bin0;
  logic [4:0]  dac_ch1_bin1;
  logic [11:0] pm_ch0_phase0;
  logic [11:0] pm_ch0_phase1;
  logic [11:0] pm_ch1_phase0;
  logic [11:0] pm_ch1_phase1;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [11:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [16:0] scan_in   = '0;
  logic [16:0] scan_out;

  loach_ptm dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int core_edges = 0;
  int reg_edges  = 0;

  initial begin
    #(core_start_ps);
    forever begin
      #(CORE_LOW_PS);
      clk_core = 1'b1;
      core_edges++;
      #(CORE_HIGH_PS);
      clk_core = 1'b0;
    end
  end

  // The resets fall 1 ps after time 0, so that the asynchronous assertion
  // of the reset synchronizers is an event the simulator cannot miss.
  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
  end

  initial begin
    #(reg_start_ps);
    forever begin
      clk_reg = 1'b1;
      reg_edges++;
      #(REG_HALF_PS);
      clk_reg = 1'b0;
      #(REG_HALF_PS);
    end
  end

  // ==========================================================================
  // Error log
  // ==========================================================================

  int    errors = 0;
  string first_error = "";

  function automatic void fail(input string what);
    errors++;
    if (first_error == "") begin
      first_error = what;
    end
    if (errors <= 20) begin
      $display("  error at %0d ps: %s", $time, what);
    end
    if (errors == ERROR_LIMIT) begin
      finish_run();
    end
  endfunction

  // ==========================================================================
  // Front-end pins
  // ==========================================================================

  // Busy traffic at the pins, which a disabled chain must ignore
  int frame_count = 0;

  always @(negedge clk_core or negedge rst_core_n) begin
    if (fe_mode == "x" || (fe_mode == "x_reset" && rst_core_n !== 1'b1)) begin
      {fe_ch0_valid, fe_ch1_valid, fe_frame} = 'x;
      {fe_ch0_i0, fe_ch0_q0, fe_ch0_i1, fe_ch0_q1} = 'x;
      {fe_ch1_i0, fe_ch1_q0, fe_ch1_i1, fe_ch1_q1} = 'x;
    end else begin
      fe_ch0_valid = $urandom;
      fe_ch1_valid = $urandom;
      fe_frame     = (frame_count % 8) == 0;
      {fe_ch0_i0, fe_ch0_q0, fe_ch0_i1, fe_ch0_q1} = {$urandom, $urandom};
      {fe_ch1_i0, fe_ch1_q0, fe_ch1_i1, fe_ch1_q1} = {$urandom, $urandom};
      frame_count++;
    end
  end

  // ==========================================================================
  // Output monitors
  // ==========================================================================

  // The chains are never enabled here, so the only right value of every
  // dac_ line and pm_ word is zero once the core has seen its reset.
  bit core_watch = 0;
  bit reg_watch  = 0;

  always @(posedge clk_core) begin
    if (core_edges == CORE_RESET_MIN) begin
      core_watch = 1;
    end
  end

  always @(posedge clk_reg) begin
    if (reg_edges == REG_RESET_MIN) begin
      reg_watch = 1;
    end
  end

  function automatic void expect_zero(input string name, input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = (width == 32) ? '1 : ((32'd1 << width) - 1);
    if ((value & mask) !== 32'd0) begin
      fail($sformatf("%s is %b, expected 0", name, value & mask));
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_watch) begin
      expect_zero("dac_ch0_therm0", 32'(dac_ch0_therm0), 31);
      expect_zero("dac_ch0_therm1", 32'(dac_ch0_therm1), 31);
      expect_zero("dac_ch0_bin0",   32'(dac_ch0_bin0),   5);
      expect_zero("dac_ch0_bin1",   32'(dac_ch0_bin1),   5);
      expect_zero("dac_ch1_therm0", 32'(dac_ch1_therm0), 31);
      expect_zero("dac_ch1_therm1", 32'(dac_ch1_therm1), 31);
      expect_zero("dac_ch1_bin0",   32'(dac_ch1_bin0),   5);
      expect_zero("dac_ch1_bin1",   32'(dac_ch1_bin1),   5);
      expect_zero("pm_ch0_phase0",  32'(pm_ch0_phase0),  12);
      expect_zero("pm_ch0_phase1",  32'(pm_ch0_phase1),  12);
      expect_zero("pm_ch1_phase0",  32'(pm_ch1_phase0),  12);
      expect_zero("pm_ch1_phase1",  32'(pm_ch1_phase1),  12);
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out is %b", scan_out));
      end
    end
  end

  // reg_rdata is defined only while reg_ack is high
  always @(negedge clk_reg) begin
    if (reg_watch) begin
      if ($isunknown(reg_ack)) begin
        fail($sformatf("reg_ack is %b", reg_ack));
      end else if (reg_ack && $isunknown(reg_rdata)) begin
        fail($sformatf("reg_rdata is %h while reg_ack is high", reg_rdata));
      end
    end
  end

  // Icarus takes an unknown if-condition as false, so an unknown decision to
  // take a request across the clock crossing goes unseen at the RTL outputs.
  // Both decisions are therefore checked inside the RTL. A netlist carries
  // the X to the outputs instead.
`ifndef NETLIST
  always @(negedge clk_core) begin
    if (dut.core_rst_n === 1'b1 && $isunknown(dut.core_regs.capture)) begin
      fail("the core has left reset with an unknown request capture");
    end
  end

  always @(negedge clk_reg) begin
    if (dut.bridge_rst_n === 1'b1 && $isunknown(dut.bridge.accept)) begin
      fail("the bridge has left reset with an unknown request accept");
    end
  end
`endif

  // ==========================================================================
  // Clock gate probes
  // ==========================================================================

  // Gates 0 to 5 are the lane and back-end gates of the chains, 6 and 7 the
  // table write staging gates.
  wire   [GATES-1:0] gate_clock;
  string             gate_name [GATES];

`ifdef NETLIST
  assign gate_clock[0] = dut.\chain_slice[0].lane_slice[0].lane_gate.gate .GCLK;
  assign gate_clock[1] = dut.\chain_slice[0].lane_slice[1].lane_gate.gate .GCLK;
  assign gate_clock[2] = dut.\chain_slice[0].back_gate.gate .GCLK;
  assign gate_clock[3] = dut.\chain_slice[1].lane_slice[0].lane_gate.gate .GCLK;
  assign gate_clock[4] = dut.\chain_slice[1].lane_slice[1].lane_gate.gate .GCLK;
  assign gate_clock[5] = dut.\chain_slice[1].back_gate.gate .GCLK;
  assign gate_clock[6] = dut.\core_regs.staging_chain[0].staging_gate.gate .GCLK;
  assign gate_clock[7] = dut.\core_regs.staging_chain[1].staging_gate.gate .GCLK;
`else
  assign gate_clock[0] = dut.chain_slice[0].lane_slice[0].lane_gate.gate.GCLK;
  assign gate_clock[1] = dut.chain_slice[0].lane_slice[1].lane_gate.gate.GCLK;
  assign gate_clock[2] = dut.chain_slice[0].back_gate.gate.GCLK;
  assign gate_clock[3] = dut.chain_slice[1].lane_slice[0].lane_gate.gate.GCLK;
  assign gate_clock[4] = dut.chain_slice[1].lane_slice[1].lane_gate.gate.GCLK;
  assign gate_clock[5] = dut.chain_slice[1].back_gate.gate.GCLK;
  assign gate_clock[6] = dut.core_regs.staging_chain[0].staging_gate.gate.GCLK;
  assign gate_clock[7] = dut.core_regs.staging_chain[1].staging_gate.gate.GCLK;
`endif

  initial begin
    gate_name[0] = "chain 0 lane 0 gate";
    gate_name[1] = "chain 0 lane 1 gate";
    gate_name[2] = "chain 0 back-end gate";
    gate_name[3] = "chain 1 lane 0 gate";
    gate_name[4] = "chain 1 lane 1 gate";
    gate_name[5] = "chain 1 back-end gate";
    gate_name[6] = "chain 0 staging gate";
    gate_name[7] = "chain 1 staging gate";
  end

  // Clean rises and unknown values of each gated clock
  int gate_rises   [GATES];
  int gate_unknown [GATES];

  for (genvar gate = 0; gate < GATES; gate++) begin : gate_watch

    logic last = 1'b0;

    initial begin
      gate_rises[gate]   = 0;
      gate_unknown[gate] = 0;
    end

    always @(gate_clock[gate]) begin
      if (gate_clock[gate] === 1'b1 && last === 1'b0) begin
        gate_rises[gate]++;
      end
      if ($isunknown(gate_clock[gate])) begin
        gate_unknown[gate]++;
      end
      last = gate_clock[gate];
    end

  end

  // ==========================================================================
  // Gate checks
  // ==========================================================================

  int open_rises [GATES];

  task automatic mark_gates();
    for (int gate = 0; gate < GATES; gate++) begin
      open_rises[gate] = gate_rises[gate];
    end
  endtask

  // While the synchronized core reset is asserted every chain gate must pass
  // the clock, so that the gated flops see the reset.
  task automatic check_gates_open(input string when, input int minimum);
    int rises;
    for (int gate = 0; gate < CHAIN_GATES; gate++) begin
      rises = gate_rises[gate] - open_rises[gate];
      if (rises < minimum) begin
        fail($sformatf("%s passed %0d clock edges %s, expected at least %0d",
                       gate_name[gate], rises, when, minimum));
      end
    end
  endtask

  task automatic check_gates_closed(input string when);
    int rises_before [GATES];
    int unknown_before [GATES];
    bit open_seen [GATES];
    @(negedge clk_core);
    for (int gate = 0; gate < GATES; gate++) begin
      rises_before[gate]   = gate_rises[gate];
      unknown_before[gate] = gate_unknown[gate];
      open_seen[gate]      = 0;
    end
    repeat (CLOSED_CYCLES) begin
      @(posedge clk_core);
      #(CORE_HIGH_PS / 2);
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_clock[gate] !== 1'b0 && !open_seen[gate]) begin
          fail($sformatf("%s is %b %s, expected closed", gate_name[gate], gate_clock[gate], when));
          open_seen[gate] = 1;
        end
      end
    end
    for (int gate = 0; gate < GATES; gate++) begin
      if (!open_seen[gate] && (gate_rises[gate] != rises_before[gate] || gate_unknown[gate] != unknown_before[gate])) begin
        fail($sformatf("%s pulsed %s, expected closed", gate_name[gate], when));
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic hold_core_reset(input int cycles);
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
  endtask

  // Assert rst_core_n, hold it, release it and wait for the synchronizer
  task automatic core_reset(input int cycles, input string when);
    @(negedge clk_core);
    mark_gates();
    rst_core_n = 1'b0;
    hold_core_reset(cycles);
    rst_core_n = 1'b1;
    repeat (CORE_SYNC_EDGES) @(posedge clk_core);
    check_gates_open($sformatf("during the core reset %s", when), CORE_RESET_MIN);
    $display("  %0d ps: rst_core_n released %s, chain 0 lane 0 gate passed %0d edges",
             $time, when, gate_rises[0] - open_rises[0]);
  endtask

  task automatic reg_reset(input int cycles, input string when);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (cycles) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (REG_SYNC_EDGES) @(posedge clk_reg);
    $display("  %0d ps: rst_reg_n released %s", $time, when);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic register_read(input logic [11:0] address, input logic [31:0] expected);
    int waited;
    @(negedge clk_reg);
    reg_addr = address;
    reg_we   = 1'b0;
    reg_req  = 1'b1;
    waited   = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("read of 0x%03h not acknowledged after %0d clk_reg cycles", address, waited));
    end else if (reg_rdata !== expected) begin
      fail($sformatf("read of 0x%03h returned %h, expected %h", address, reg_rdata, expected));
    end
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack !== 1'b0 && waited < 4) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack of the read of 0x%03h did not fall", address));
    end
  endtask

  task automatic read_reset_values();
    register_read(ID_ADDRESS, IDENTIFIER);
    register_read(CORE_STATUS_ADDRESS, 32'd0);
    register_read(CH0_STATUS_ADDRESS, 32'd0);
    register_read(CH1_CONTROL_ADDRESS, 32'd0);
    register_read(CH1_DELAY_ADDRESS, 32'd0);
  endtask

  // ==========================================================================
  // Power-up sequences
  // ==========================================================================

  // Both resets are low from time 0 and each is held for its minimum
  task automatic power_up_together();
    fork
      begin
        hold_core_reset(CORE_RESET_MIN);
        rst_core_n = 1'b1;
        repeat (CORE_SYNC_EDGES) @(posedge clk_core);
        check_gates_open("during the power-up reset", CORE_RESET_MIN);
        $display("  %0d ps: rst_core_n released at power-up, chain 0 lane 0 gate passed %0d edges",
                 $time, gate_rises[0] - open_rises[0]);
        check_gates_closed("after the power-up reset");
      end
      begin
        repeat (REG_RESET_MIN) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        repeat (REG_SYNC_EDGES) @(posedge clk_reg);
      end
    join
    read_reset_values();
  endtask

  // The core leaves reset while the register port stays in reset
  task automatic power_up_core_first();
    hold_core_reset(CORE_RESET_MIN);
    rst_core_n = 1'b1;
    repeat (CORE_SYNC_EDGES) @(posedge clk_core);
    check_gates_open("during the power-up reset", CORE_RESET_MIN);
    check_gates_closed("with rst_reg_n still low");
    check_gates_closed("with rst_reg_n still low");
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b while rst_reg_n is low", reg_ack));
    end
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (REG_SYNC_EDGES) @(posedge clk_reg);
    check_gates_closed("after rst_reg_n");
    read_reset_values();
  endtask

  // The register port leaves reset while the core stays in reset. The
  // bridge registers answer, and a core read waits for the core.
  task automatic power_up_reg_first();
    repeat (REG_RESET_MIN) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (REG_SYNC_EDGES) @(posedge clk_reg);
    register_read(ID_ADDRESS, IDENTIFIER);
    register_read(CORE_STATUS_ADDRESS, 32'd1);
    fork
      register_read(CH0_STATUS_ADDRESS, 32'd0);
      begin
        repeat (8) @(posedge clk_reg);
        if (reg_ack !== 1'b0) begin
          fail($sformatf("reg_ack is %b for a core read while rst_core_n is low", reg_ack));
        end
        check_gates_open("while rst_core_n is held low", 8 * CORE_RESET_MIN);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (CORE_SYNC_EDGES) @(posedge clk_core);
        check_gates_closed("after rst_core_n");
      end
    join
    read_reset_values();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #1;
    $display("reset xsim: order %s, fe %s, first clk_reg edge at %0d ps, clk_core from %0d ps",
             order, fe_mode, reg_start_ps, core_start_ps);
    mark_gates();

    if (order == "core_first") begin
      power_up_core_first();
    end else if (order == "reg_first") begin
      power_up_reg_first();
    end else begin
      power_up_together();
    end
    $display("  %0d ps: power-up done", $time);

    // Each reset alone, the core reset with a read in flight
    fork
      core_reset(CORE_RESET_MIN, "alone");
      register_read(CH0_STATUS_ADDRESS, 32'd0);
    join
    check_gates_closed("after the core reset alone");
    read_reset_values();

    fork
      reg_reset(REG_RESET_MIN, "alone");
      check_gates_closed("during the register reset alone");
    join
    read_reset_values();

    repeat (32) @(posedge clk_core);
    finish_run();
  end

  initial begin
    #(TIME_LIMIT_PS);
    fail("time limit reached");
    finish_run();
  end

  function automatic void finish_run();
    if (errors == 0) begin
      $display("RESET XSIM PASS");
      $finish;
    end
    $display("RESET XSIM FAIL: %s (%0d errors)", first_error, errors);
    $fatal(1);
  endfunction

endmodule
