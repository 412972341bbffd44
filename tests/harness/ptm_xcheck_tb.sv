// ============================================================================
// ptm_xcheck_tb.sv  Output dump of loach_ptm for the model cross-check
// ============================================================================

`timescale 1ps / 1ps

module ptm_xcheck_tb;

  localparam int MAX_CHANGES  = 1 << 20;
  localparam int MAX_ACCESSES = 1 << 14;

  // Every clk_core edge falls on a multiple of 10 ps and every clk_reg edge
  // 3 ps off that grid, so the two clocks never share a time step and the
  // dump does not depend on event order.
  localparam int CORE_HALF_PS = 470;
  localparam int REG_HALF_PS  = 5000;
  localparam int REG_START_PS = 5003;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_reg  = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n  = 1'b1;
  logic        fe_ch0_valid = 1'b0;
  logic        fe_ch1_valid = 1'b0;
  logic [15:0] fe_ch0_i0 = '0;
  logic [15:0] fe_ch0_q0 = '0;
  logic [15:0] fe_ch0_i1 = '0;
  logic [15:0] fe_ch0_q1 = '0;
  logic [15:0] fe_ch1_i0 = '0;
  logic [15:0] fe_ch1_q0 = '0;
  logic [15:0] fe_ch1_i1 = '0;
  logic [15:0] fe_ch1_q1 = '0;
  logic        fe_frame = 1'b0;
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
  logic [16:0] scan_out;

  loach_ptm dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .fe_ch0_valid   (fe_ch0_valid),
    .fe_ch0_i0      (fe_ch0_i0),
    .fe_ch0_q0      (fe_ch0_q0),
    .fe_ch0_i1      (fe_ch0_i1),
    .fe_ch0_q1      (fe_ch0_q1),
    .fe_ch1_valid   (fe_ch1_valid),
    .fe_ch1_i0      (fe_ch1_i0),
    .fe_ch1_q0      (fe_ch1_q0),
    .fe_ch1_i1      (fe_ch1_i1),
    .fe_ch1_q1      (fe_ch1_q1),
    .fe_frame       (fe_frame),
    .dac_ch0_therm0 (dac_ch0_therm0),
    .dac_ch0_therm1 (dac_ch0_therm1),
    .dac_ch0_bin0   (dac_ch0_bin0),
    .dac_ch0_bin1   (dac_ch0_bin1),
    .dac_ch1_therm0 (dac_ch1_therm0),
    .dac_ch1_therm1 (dac_ch1_therm1),
    .dac_ch1_bin0   (dac_ch1_bin0),
    .dac_ch1_bin1   (dac_ch1_bin1),
    .pm_ch0_phase0  (pm_ch0_phase0),
    .pm_ch0_phase1  (pm_ch0_phase1),
    .pm_ch1_phase0  (pm_ch1_phase0),
    .pm_ch1_phase1  (pm_ch1_phase1),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CORE_HALF_PS) clk_core = !clk_core;

  initial begin
    #(REG_START_PS);
    forever begin
      clk_reg = 1'b1;
      #(REG_HALF_PS);
      clk_reg = 1'b0;
      #(REG_HALF_PS);
    end
  end

  // ==========================================================================
  // Stimulus files
  // ==========================================================================

  logic [167:0] changes  [MAX_CHANGES];
  logic [79:0]  accesses [MAX_ACCESSES];
  int           change_count;
  int           access_count;
  int           cycle_count;
  string        change_file;
  string        access_file;
  int           change_index = 0;
  int           next_edge    = 0;

  task automatic apply_changes();
    logic [7:0] control;

    while (change_index < change_count
           && changes[change_index][167:136] == 32'(next_edge)) begin
      control      = changes[change_index][135:128];
      fe_ch0_valid = control[0];
      fe_ch1_valid = control[1];
      fe_frame     = control[2];
      rst_core_n   = !control[3];
      rst_reg_n    = !control[4];
      {fe_ch0_i0, fe_ch0_q0, fe_ch0_i1, fe_ch0_q1} = changes[change_index][127:64];
      {fe_ch1_i0, fe_ch1_q0, fe_ch1_i1, fe_ch1_q1} = changes[change_index][63:0];
      change_index++;
    end
  endtask

  // Resets start high so that their first fall is an event for the
  // asynchronous reset flops.
  initial begin
    if (!$value$plusargs("changes=%s", change_file)
        || !$value$plusargs("change_count=%d", change_count)
        || !$value$plusargs("accesses=%s", access_file)
        || !$value$plusargs("access_count=%d", access_count)
        || !$value$plusargs("cycles=%d", cycle_count)) begin
      $display("ERROR missing plusarg");
      $fatal(1);
    end
    if (change_count > MAX_CHANGES || access_count > MAX_ACCESSES) begin
      $display("ERROR stimulus larger than the harness arrays");
      $fatal(1);
    end
    $readmemh(change_file, changes, 0, change_count - 1);
    if (access_count > 0) begin
      $readmemh(access_file, accesses, 0, access_count - 1);
    end
    #100;
    apply_changes();
  end

  // ==========================================================================
  // Per-cycle dump
  // ==========================================================================

  // Inputs for edge N are driven at the falling edge before it, and the
  // outputs launched by edge N are printed at the falling edge after it.
  always @(posedge clk_core) begin
    next_edge <= next_edge + 1;
  end

  always @(negedge clk_core) begin
    $display("O %0d %08x %02x %03x %08x %02x %03x %08x %02x %03x %08x %02x %03x",
             next_edge - 1,
             dac_ch0_therm0, dac_ch0_bin0, pm_ch0_phase0,
             dac_ch0_therm1, dac_ch0_bin1, pm_ch0_phase1,
             dac_ch1_therm0, dac_ch1_bin0, pm_ch1_phase0,
             dac_ch1_therm1, dac_ch1_bin1, pm_ch1_phase1);
    if (next_edge >= cycle_count) begin
      $display("D %0d %0d", next_edge, access_index);
      $finish;
    end
    apply_changes();
  end

  // ==========================================================================
  // Register master
  // ==========================================================================

  typedef enum logic [1:0] {
    MASTER_IDLE,
    MASTER_WAIT_ACK,
    MASTER_WAIT_RELEASE
  } master_state_t;

  master_state_t master_state = MASTER_IDLE;
  int            access_index = 0;
  longint        raise_time;

  // The raise time in ps lets the checker place the access at a core edge.
  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      if (master_state != MASTER_IDLE) begin
        $display("ERROR access %0d in flight at the register reset", access_index);
        $fatal(1);
      end
    end else begin
      case (master_state)
        MASTER_IDLE: begin
          if (access_index < access_count && !reg_ack
              && next_edge >= int'(accesses[access_index][79:48])) begin
            reg_req      <= 1'b1;
            reg_we       <= accesses[access_index][44];
            reg_addr     <= accesses[access_index][43:32];
            reg_wdata    <= accesses[access_index][31:0];
            raise_time   = $time;
            master_state <= MASTER_WAIT_ACK;
          end
        end
        MASTER_WAIT_ACK: begin
          if (reg_ack) begin
            $display("A %0d %0d %0d %08x", access_index, raise_time, $time, reg_rdata);
            reg_req      <= 1'b0;
            master_state <= MASTER_WAIT_RELEASE;
          end
        end
        default: begin
          if (!reg_ack) begin
            access_index <= access_index + 1;
            master_state <= MASTER_IDLE;
          end
        end
      endcase
    end
  end

endmodule
