// ============================================================================
// loach_ptm_tb.sv  Self-checking top-level testbench of Loach-PTM
// ============================================================================

`timescale 1ns/1ps

module loach_ptm_tb;

  import ptm_reference_pkg::*;
  import ptm_model_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns;
  real  core_period_ns;
  real  high_ns;
  real  low_ns;
  logic clk_core;
  logic clk_reg;

  // A run may slow clk_core for a while, so the period is read every cycle
  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ns = period_ns;
    clk_core = 1'b0;
    forever begin
      high_ns = $floor(core_period_ns * 500.0) / 1000.0;
      low_ns  = core_period_ns - high_ns;
      #(low_ns);
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  // Odd offset keeps the register clock clear of core edges
  initial begin
    clk_reg = 1'b0;
    #3.337;
    forever begin
      clk_reg = 1'b1;
      #5.0;
      clk_reg = 1'b0;
      #5.0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_core_n;
  logic        rst_reg_n;
  logic        fe_ch0_valid;
  logic [15:0] fe_ch0_i0;
  logic [15:0] fe_ch0_q0;
  logic [15:0] fe_ch0_i1;
  logic [15:0] fe_ch0_q1;
  logic        fe_ch1_valid;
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
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [16:0] scan_in;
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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name;
  bit          trace;
  ptm_checker  scoreboard;
  int          bench_errors;
  real         watchdog_ns;

  function automatic void bench_error(string text);
    bench_errors++;
    if (bench_errors <= 40) $display("ERROR %s at %0.1f ns: %s", test_name, $realtime, text);
  endfunction

  // ==========================================================================
  // Sample stimulus
  // ==========================================================================

  typedef struct {
    bit          valid;
    logic [15:0] i0;
    logic [15:0] q0;
    logic [15:0] i1;
    logic [15:0] q1;
  } stimulus_t;

  int          valid_percent [2];
  bit          burst_mode    [2];
  int          burst_left    [2];
  int          gap_left      [2];
  bit          full_range    [2];
  int          segments      [2][$];
  stimulus_t   script        [2][$];
  int          strobe_percent;
  int unsigned strobe_at     [$];

  // Amplitude a is 0.75 x 1.64676 x input magnitude
  localparam real AMPLITUDE_GAIN = 0.75 * 1.6467602581;
  localparam real TURN           = 6.283185307179586;

  function automatic logic [15:0] saturate16(real value);
    if (value > 32767.0) return 16'sd32767;
    if (value < -32768.0) return 16'h8000;
    return 16'($rtoi(value < 0.0 ? value - 0.5 : value + 0.5));
  endfunction

  function automatic void corner_sample(output logic [15:0] i_value, output logic [15:0] q_value);
    case ($urandom_range(5))
      0: begin i_value = 16'h8000; q_value = 16'h8000; end
      1: begin i_value = 16'h8000; q_value = 16'h7FFF; end
      2: begin i_value = 16'h7FFF; q_value = 16'h8000; end
      3: begin i_value = 16'h7FFF; q_value = 16'h7FFF; end
      4: begin i_value = 16'h8000; q_value = 16'h0000; end
      default: begin i_value = 16'h0000; q_value = 16'h8000; end
    endcase
  endfunction

  // Realistic traffic: near-Gaussian I and Q with a few full-scale corners
  function automatic void wide_sample(output logic [15:0] i_value, output logic [15:0] q_value);
    real sum_i;
    real sum_q;
    if ($urandom_range(99) == 0) begin
      corner_sample(i_value, q_value);
      return;
    end
    sum_i = 0.0;
    sum_q = 0.0;
    for (int k = 0; k < 4; k++) begin
      sum_i += real'($urandom_range(12000)) - 6000.0;
      sum_q += real'($urandom_range(12000)) - 6000.0;
    end
    i_value = saturate16(sum_i);
    q_value = saturate16(sum_q);
  endfunction

  // A sample whose amplitude falls in one of the chain's written segments
  function automatic void segment_sample(int c, output logic [15:0] i_value, output logic [15:0] q_value);
    int  segment;
    real amplitude;
    real magnitude;
    real angle;
    real ratio;
    segment = segments[c][$urandom_range(segments[c].size() - 1)];
    for (int attempt = 0; attempt < 64; attempt++) begin
      amplitude = real'(segment * 1024 + 24 + $urandom_range(975));
      magnitude = amplitude / AMPLITUDE_GAIN;
      angle     = TURN * real'($urandom_range(65535)) / 65536.0;
      // Above full scale on one axis only angles near a diagonal fit
      if (magnitude > 32767.0) begin
        ratio = 32767.0 / magnitude;
        angle = $acos(ratio) + ($asin(ratio) - $acos(ratio)) * real'($urandom_range(1000)) / 1000.0;
        angle = angle + TURN / 4.0 * real'($urandom_range(3));
      end
      i_value   = saturate16(magnitude * $cos(angle));
      q_value   = saturate16(magnitude * $sin(angle));
      if (segment_of(i_value, q_value) == segment) return;
    end
    bench_error($sformatf("no sample found for segment %0d", segment));
  endfunction

  function automatic void make_sample(int c, output logic [15:0] i_value, output logic [15:0] q_value);
    if (full_range[c]) wide_sample(i_value, q_value);
    else segment_sample(c, i_value, q_value);
  endfunction

  function automatic bit next_valid(int c);
    if (!burst_mode[c]) return $urandom_range(99) < valid_percent[c];
    if (burst_left[c] > 0) begin
      burst_left[c]--;
      return 1'b1;
    end
    if (gap_left[c] > 0) begin
      gap_left[c]--;
      return 1'b0;
    end
    burst_left[c] = $urandom_range(15);
    gap_left[c]   = ($urandom_range(9) < 3) ? 0 : $urandom_range(1, 5);
    return 1'b0;
  endfunction

  // ==========================================================================
  // Core edges: sample, step the model, compare, drive
  // ==========================================================================

  edge_t       next_in;
  edge_t       edge_in;
  real         edge_time;
  int unsigned edge_count;
  logic [3:0]  core_sync;
  bit          reset_edge;
  bit          judging;
  int          judge_wait;

  // Measurement of the workload
  bit          measuring;
  int unsigned burst_index;
  bit          amp_seen      [2];
  bit          phase_seen    [2];
  int          amp_latency   [2];
  int          phase_latency [2];
  logic [23:0] phase_held    [2];
  int          sample_count  [2];
  real         first_launch  [2];
  real         last_launch   [2];

  function automatic outputs_t pins();
    outputs_t out;
    out.therm[0][0] = dac_ch0_therm0;
    out.therm[0][1] = dac_ch0_therm1;
    out.therm[1][0] = dac_ch1_therm0;
    out.therm[1][1] = dac_ch1_therm1;
    out.bin[0][0]   = dac_ch0_bin0;
    out.bin[0][1]   = dac_ch0_bin1;
    out.bin[1][0]   = dac_ch1_bin0;
    out.bin[1][1]   = dac_ch1_bin1;
    out.word[0][0]  = pm_ch0_phase0;
    out.word[0][1]  = pm_ch0_phase1;
    out.word[1][0]  = pm_ch1_phase0;
    out.word[1][1]  = pm_ch1_phase1;
    return out;
  endfunction

  // Reset synchronizer: two flops cleared by the pin, then two plain flops
  // that drive every synchronous reset. scan_mode holds the reset inactive.
  always @(negedge rst_core_n) core_sync[1:0] = 2'b00;

  always @(posedge clk_core) begin
    edge_time      = $realtime;
    edge_in        = next_in;
    edge_in.index  = edge_count;
    edge_count++;
    reset_edge     = !core_sync[3] && !scan_mode;
    core_sync      = {core_sync[2:1], core_sync[0] & rst_core_n, rst_core_n};
  end

  function automatic void drive_next();
    stimulus_t   pair [2];
    logic [15:0] amplitude;
    logic [15:0] phase;

    for (int c = 0; c < 2; c++) begin
      if (script[c].size() != 0) pair[c] = script[c].pop_front();
      else begin
        pair[c].valid = next_valid(c);
        make_sample(c, pair[c].i0, pair[c].q0);
        make_sample(c, pair[c].i1, pair[c].q1);
      end
    end

    next_in       = '0;
    next_in.index = edge_count;
    next_in.frame = $urandom_range(99) < strobe_percent;
    for (int k = strobe_at.size() - 1; k >= 0; k--) begin
      if (strobe_at[k] == edge_count) next_in.frame = 1'b1;
      if (strobe_at[k] <= edge_count) strobe_at.delete(k);
    end

    for (int c = 0; c < 2; c++) begin
      next_in.valid[c] = pair[c].valid;
      cordic(pair[c].i0, pair[c].q0, amplitude, phase);
      next_in.amplitude[c][0] = amplitude;
      next_in.phase[c][0]     = phase;
      cordic(pair[c].i1, pair[c].q1, amplitude, phase);
      next_in.amplitude[c][1] = amplitude;
      next_in.phase[c][1]     = phase;
    end

    fe_ch0_valid = pair[0].valid;
    fe_ch0_i0    = pair[0].i0;
    fe_ch0_q0    = pair[0].q0;
    fe_ch0_i1    = pair[0].i1;
    fe_ch0_q1    = pair[0].q1;
    fe_ch1_valid = pair[1].valid;
    fe_ch1_i0    = pair[1].i0;
    fe_ch1_q0    = pair[1].q0;
    fe_ch1_i1    = pair[1].i1;
    fe_ch1_q1    = pair[1].q1;
    fe_frame     = next_in.frame;
  endfunction

  function automatic void measure(outputs_t out);
    logic [23:0] phase_now;
    for (int c = 0; c < 2; c++) begin
      phase_now = {out.word[c][1], out.word[c][0]};
      if (!amp_seen[c] && (out.therm[c][0] != '0 || out.bin[c][0] != '0 ||
                           out.therm[c][1] != '0 || out.bin[c][1] != '0)) begin
        amp_seen[c]    = 1'b1;
        amp_latency[c] = int'(edge_in.index - burst_index);
      end
      if (!phase_seen[c] && phase_now != phase_held[c]) begin
        phase_seen[c]    = 1'b1;
        phase_latency[c] = int'(edge_in.index - burst_index);
      end
      if (scoreboard.state().launched[c] != 0) begin
        if (sample_count[c] == 0) first_launch[c] = edge_time;
        last_launch[c]  = edge_time;
        sample_count[c] += 2;
      end
    end
  endfunction

  always @(negedge clk_core) begin
    outputs_t out;
    if (scoreboard != null) begin
      // A bridge reset masks the request level at once, and a request that
      // the core had synchronized is performed within a few cycles
      scoreboard.core_edge(edge_in, edge_time, reset_edge, 10.0 + 4.0 * core_period_ns);
      if (reset_edge && judge_wait > 0) judge_wait--;
      if (judge_wait == 0) judging = 1'b1;
      if (judging) begin
        out = pins();
        scoreboard.compare(out, edge_in.index);
        if (measuring) measure(out);
      end
      if (scoreboard.errors + bench_errors > 40) finish_run();
    end
    drive_next();
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit             access_open;
  bit             steady_handshake;
  bit             long_hold;
  bit             bridge_reset_seen;
  logic [3:0]     bridge_sync;
  bit             bridge_reset_edge;
  real            core_reset_change;
  bit             core_reset_level;
  real            core_fall_time;
  real            core_rise_time;
  int             core_edges_after_fall;
  int             core_edges_after_rise;
  real            finish_limit_time;
  real            held_effect_time;
  int             reg_edges_after_limit;
  int             reg_edges_after_effect;
  reset_outcome_t access_outcome;
  real            last_access_ns;
  real            access_end;
  int             access_count;

  // Handshake rules seen from the pins. The bridge's synchronous reset
  // follows rst_reg_n by two clk_reg edges, so reg_ack is judged by it.
  // The two plain flops start unknown, so reg_ack is free at the first two
  // edges after power-up.
  int power_up_edges;

  always @(negedge rst_reg_n) bridge_sync[1:0] = 2'b00;

  always @(posedge clk_reg) begin
    bridge_reset_edge = !bridge_sync[3] && !scan_mode;
    bridge_sync       = {bridge_sync[2:1], bridge_sync[0] & rst_reg_n, rst_reg_n};
    if (power_up_edges < 3) power_up_edges++;
    #0.5;
    if (bridge_reset_edge && power_up_edges > 2 && reg_ack !== 1'b0)
      bench_error("reg_ack high after a clk_reg edge in bridge reset");
    if (rst_reg_n && !bridge_reset_edge && !access_open && reg_ack !== 1'b0)
      bench_error("reg_ack high with no access open");
  end

  // Edge events, because Verilator runs a level-sensitive block on any change
  always @(negedge rst_reg_n) bridge_reset_seen = 1'b1;

  always @(posedge rst_core_n or negedge rst_core_n) begin
    core_reset_change = $realtime;
    core_reset_level  = !rst_core_n;
  end

  // Core reset edges seen from the pins. The core finishes no access after
  // the second clk_core edge that follows the fall of rst_core_n, and an
  // access held through the reset takes effect at the sixth edge after the
  // rise. reg_ack follows the core's acknowledge by three clk_reg edges.
  always @(negedge rst_core_n) begin
    core_fall_time        = $realtime;
    core_edges_after_fall = 0;
    reg_edges_after_limit = 0;
  end

  always @(posedge rst_core_n) begin
    core_rise_time         = $realtime;
    core_edges_after_rise  = 0;
    reg_edges_after_effect = 0;
  end

  always @(posedge clk_core) begin
    if (core_edges_after_fall < 2) begin
      core_edges_after_fall++;
      if (core_edges_after_fall == 2) finish_limit_time = $realtime;
    end
    if (core_edges_after_rise < 6) begin
      core_edges_after_rise++;
      if (core_edges_after_rise == 6) held_effect_time = $realtime;
    end
  end

  // A clk_reg edge at the same time as the core edge is not counted
  always @(posedge clk_reg) begin
    if (core_edges_after_fall == 2 && $realtime > finish_limit_time) reg_edges_after_limit++;
    if (core_edges_after_rise == 6 && $realtime > held_effect_time) reg_edges_after_effect++;
  end

  function automatic bit [31:0] bridge_value(logic [11:0] address, real start, output bit known);
    known = 1'b1;
    if (address == 12'h000) return ID_VALUE;
    if (address == 12'h001) begin
      known = core_reset_change < start - 30.0;
      return {31'b0, core_reset_level};
    end
    return '0;
  endfunction

  // Four-phase access; returns 0 when a bridge reset cut it short
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done);
    access_t request;
    real     start;
    real     ack_time;
    int      waited;
    int      hold;
    bit      known;
    logic [31:0] expected;

    done  = 1'b0;
    rdata = '0;
    // Half the time the next request follows reg_ack's fall in the same cycle
    if (access_end == $realtime && (steady_handshake || $urandom_range(1))) #0.5;
    else begin
      @(posedge clk_reg);
      #1.0;
    end
    if (reg_ack !== 1'b0) bench_error("reg_ack still high when a request was due");
    request.write     = write;
    request.address   = address;
    request.data      = write ? data : 32'h0;
    reg_we            = write;
    reg_addr          = address;
    reg_wdata         = write ? data : $urandom();
    reg_req           = 1'b1;
    access_open       = 1'b1;
    bridge_reset_seen = 1'b0;
    start             = $realtime;
    // The request level leaves the bridge at a clk_reg edge, so nothing lands before the next one
    scoreboard.begin_access(request, start + 8.95);

    waited = 0;
    while (1) begin
      @(posedge clk_reg);
      #0.5;
      waited++;
      if (bridge_reset_seen) begin
        scoreboard.abandon_access($realtime);
        reg_req     = 1'b0;
        access_open = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) break;
      if (waited > 400) begin
        bench_error($sformatf("no reg_ack for %s %03h", write ? "write" : "read", address));
        reg_req     = 1'b0;
        access_open = 1'b0;
        scoreboard.active = 1'b0;
        return;
      end
    end

    ack_time = $realtime - 0.5;
    rdata    = reg_rdata;
    last_access_ns = ack_time - start;

    // An access in flight at the fall of rst_core_n was done before the
    // reset if reg_ack rose within three clk_reg edges of the last edge at
    // which the core can finish it. Otherwise the core performed it after
    // the release, and reg_ack cannot rise before the third clk_reg edge
    // after the access took effect.
    access_outcome = NO_CORE_RESET;
    if (core_fall_time > start) begin
      if (core_edges_after_fall < 2 || reg_edges_after_limit <= 3)
        access_outcome = PERFORMED_BEFORE_RESET;
      else begin
        access_outcome = PERFORMED_AFTER_RESET;
        if (core_rise_time < core_fall_time || core_edges_after_rise < 6 || reg_edges_after_effect < 3)
          bench_error($sformatf("reg_ack for %03h rose %0d clk_reg edges after the sixth clk_core edge after rst_core_n rose, expected at least 3",
                                address, core_edges_after_rise < 6 ? -1 : reg_edges_after_effect));
      end
    end
    access_count++;
    if (trace)
      $display("%0.1f ns: %s %03h %08h -> %08h", start, write ? "write" : "read ", address,
               request.data, rdata);
    if (write && rdata !== 32'h0) bench_error($sformatf("reg_rdata %08h after a write, expected zero", rdata));
    if (is_bridge(address) && !write) begin
      expected = bridge_value(address, start, known);
      if (known && rdata !== expected)
        bench_error($sformatf("bridge read %03h returned %08h, expected %08h", address, rdata, expected));
    end
    scoreboard.end_access(rdata, ack_time, access_outcome);

    // Hold the request a little longer now and then
    hold = ($urandom_range(3) == 0 && !steady_handshake) ? 1 : 0;
    if (long_hold) hold = 8;
    for (int k = 0; k < hold; k++) begin
      @(posedge clk_reg);
      #0.5;
      if (reg_ack !== 1'b1) bench_error("reg_ack fell while reg_req was still high");
      if (reg_rdata !== rdata) bench_error("reg_rdata changed while reg_ack was high");
    end
    reg_req = 1'b0;
    @(posedge clk_reg);
    #0.5;
    access_open = 1'b0;
    if (reg_ack !== 1'b0) bench_error("reg_ack did not fall at the clk_reg edge after reg_req fell");
    access_end = $realtime;
    done = 1'b1;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    reg_access(1'b1, address, data, unused, done);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, 32'h0, data, done);
  endtask

  function automatic logic [11:0] chain_address(int c, int offset);
    return 12'(12'h010 + 16 * c + offset);
  endfunction

  function automatic logic [11:0] table_address(int c, int lane, int entry, int half);
    return 12'(((c + 1) << 10) | (lane << 9) | (entry << 1) | half);
  endfunction

  localparam int CTRL   = 0;
  localparam int COMMIT = 1;
  localparam int SELECT = 2;
  localparam int DELAY  = 3;
  localparam int STATUS = 4;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
    #0.2;
  endtask

  task automatic wait_settled(int c);
    int guard = 0;
    while (!scoreboard.settled(c) && guard < 200) begin
      wait_core(1);
      guard++;
    end
  endtask

  function automatic bit shadow_bank(int c);
    if (!scoreboard.settled(c)) bench_error($sformatf("chain %0d bank not settled before a table write", c));
    return !scoreboard.state().bank[c];
  endfunction

  // Table contents by style
  localparam int STYLE_REALISTIC = 0;
  localparam int STYLE_MARKED    = 1;
  localparam int STYLE_EXTREME   = 2;

  function automatic logic [31:0] low_half(int style, int c, int bank, int select, int segment);
    int gain_value;
    int gain_slope;
    case (style)
      STYLE_REALISTIC: begin
        gain_value = 13271 + 12 * segment + 40 * c;
        gain_slope = 12;
      end
      STYLE_EXTREME: begin
        case (segment)
          3:       begin gain_value = 100;   gain_slope = -32768; end
          20:      begin gain_value = 65000; gain_slope = 32767;  end
          0:       begin gain_value = 40000; gain_slope = -5000;  end
          default: begin gain_value = 13271 + 7 * segment; gain_slope = -900; end
        endcase
      end
      default: begin
        gain_value = 13271 + 600 * bank + 300 * select + 100 * c;
        gain_slope = 24 - 8 * select;
      end
    endcase
    return {16'(gain_slope), 16'(gain_value)};
  endfunction

  function automatic logic [31:0] high_half(int style, int c, int bank, int select, int segment);
    int phase_value;
    int phase_slope;
    case (style)
      STYLE_REALISTIC: begin
        phase_value = 45 * segment + 300 * c;
        phase_slope = 45;
      end
      STYLE_EXTREME: begin
        case (segment)
          0:       begin phase_value = 16'hFFF0; phase_slope = 0;      end
          3:       begin phase_value = 16'h7FF0; phase_slope = 32767;  end
          20:      begin phase_value = 16'hFFF8; phase_slope = -32768; end
          39:      begin phase_value = 16'hFFFA; phase_slope = 0;      end
          default: begin phase_value = 16'h8000 + 100 * segment; phase_slope = 32767; end
        endcase
      end
      default: begin
        phase_value = 2048 * (4 * bank + select) + 96 * segment + 500 * c;
        phase_slope = 40 - 10 * select;
      end
    endcase
    return {16'(phase_slope), 16'(phase_value)};
  endfunction

  // Writes the shadow tables of a chain, a low half before every high half
  task automatic fill_shadow(int c, int selects[$], int chosen[$], int style);
    int bank;
    int entry;
    bank = shadow_bank(c);
    foreach (selects[s])
      foreach (chosen[g]) begin
        entry = {selects[s][1:0], chosen[g][5:0]};
        write_register(table_address(c, $urandom_range(1), entry, 0),
                       low_half(style, c, bank, selects[s], chosen[g]));
        write_register(table_address(c, $urandom_range(1), entry, 1),
                       high_half(style, c, bank, selects[s], chosen[g]));
      end
  endtask

  // Both banks of a stopped chain in bank A; bank B is active afterwards
  task automatic fill_both_banks(int c, int selects[$], int chosen[$], int style);
    fill_shadow(c, selects, chosen, style);
    write_register(chain_address(c, COMMIT), 32'h3);
    fill_shadow(c, selects, chosen, style);
  endtask

  task automatic read_status(int c, output logic [31:0] value);
    read_register(chain_address(c, STATUS), value);
  endtask

  task automatic wait_commit_done(int c);
    logic [31:0] status;
    for (int k = 0; k < 40; k++) begin
      read_status(c, status);
      if (!status[1]) return;
    end
    bench_error($sformatf("chain %0d commit still pending after 40 status reads", c));
  endtask

  task automatic wait_stopped(int c);
    logic [31:0] status;
    for (int k = 0; k < 20; k++) begin
      read_status(c, status);
      if (!status[3]) return;
    end
    bench_error($sformatf("chain %0d still runs after 20 status reads", c));
  endtask

  task automatic set_enable(int c, bit on);
    write_register(chain_address(c, CTRL), {31'b0, on});
  endtask

  // COMMIT word that asks for the other bank, or for the same one
  function automatic logic [31:0] commit_word(int c, bit change_bank);
    if (!scoreboard.settled(c)) bench_error($sformatf("chain %0d bank not settled before a commit", c));
    return {30'b0, scoreboard.state().bank[c] ^ change_bank, 1'b1};
  endfunction

  // Staged select and delay applied by a commit on a stopped chain
  task automatic configure_stopped(int c, int select, int delay, bit change_bank);
    write_register(chain_address(c, SELECT), select);
    write_register(chain_address(c, DELAY), delay);
    write_register(chain_address(c, COMMIT), commit_word(c, change_bank));
  endtask

  // Commit on a running chain through a strobe a few cycles after the write
  task automatic commit_running(int c, int select, int delay, bit change_bank);
    write_register(chain_address(c, SELECT), select);
    write_register(chain_address(c, DELAY), delay);
    write_register(chain_address(c, COMMIT), commit_word(c, change_bank));
    strobe_at.push_back(edge_count + 2 + $urandom_range(6));
    wait_core(14);
    wait_commit_done(c);
  endtask

  task automatic idle_traffic();
    for (int c = 0; c < 2; c++) begin
      valid_percent[c] = 0;
      burst_mode[c]    = 1'b0;
    end
    strobe_percent = 0;
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  task automatic power_up();
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    #0.1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (20) @(posedge clk_core);
    repeat (5) @(posedge clk_reg);
    #2.0;
    rst_reg_n = 1'b1;
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    wait_core(8);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int          all_segments [$];
    int          selects [$];
    stimulus_t   first;
    int          sustained;
    real         msps [2];
    real         window_ns;
    bit          ok;

    for (int g = 0; g < 56; g++) all_segments.push_back(g);
    selects.push_back(0);
    idle_traffic();
    full_range[0] = 1'b1;
    full_range[1] = 1'b1;

    for (int c = 0; c < 2; c++) begin
      fill_shadow(c, selects, all_segments, STYLE_REALISTIC);
      write_register(chain_address(c, COMMIT), 32'h3);
      set_enable(c, 1'b1);
    end
    wait_core(40);

    // Burst start, with a first pair that moves both outputs
    first.valid = 1'b1;
    first.i0    = 16'sd20000;
    first.q0    = 16'sd12000;
    first.i1    = -16'sd15000;
    first.q1    = 16'sd9000;
    @(posedge clk_core);
    #0.2;
    script[0].push_back(first);
    script[1].push_back(first);
    burst_index = edge_count;
    for (int c = 0; c < 2; c++) begin
      phase_held[c]   = (c == 0) ? {pm_ch0_phase1, pm_ch0_phase0} : {pm_ch1_phase1, pm_ch1_phase0};
      amp_seen[c]     = 1'b0;
      phase_seen[c]   = 1'b0;
      sample_count[c] = 0;
      valid_percent[c] = 100;
    end
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    measuring = 1'b1;

    sustained = 3000;
    repeat (sustained) @(posedge clk_core);
    #0.2;
    valid_percent[0] = 0;
    valid_percent[1] = 0;
    wait_core(40);
    measuring = 1'b0;
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    ok = 1'b1;
    for (int c = 0; c < 2; c++) begin
      window_ns = last_launch[c] - first_launch[c] + period_ns;
      msps[c]   = sample_count[c] > 0 ? real'(sample_count[c]) / window_ns * 1000.0 : 0.0;
      $display("FIGURE ch%0d_msps %0.1f", c, msps[c]);
      $display("FIGURE ch%0d_amp_latency %0d", c, amp_seen[c] ? amp_latency[c] : -1);
      $display("FIGURE ch%0d_phase_latency %0d", c, phase_seen[c] ? phase_latency[c] : -1);
      if (sample_count[c] != 2 * sustained)
        bench_error($sformatf("chain %0d sent %0d samples of %0d", c, sample_count[c], 2 * sustained));
      if (msps[c] < 2125.0) bench_error($sformatf("chain %0d gives %0.1f MS/s, below 2125", c, msps[c]));
      if (!amp_seen[c] || !phase_seen[c]) bench_error($sformatf("chain %0d burst never reached the pins", c));
      else begin
        if (amp_latency[c] > 24 || phase_latency[c] > 24)
          bench_error($sformatf("chain %0d latency %0d/%0d above 24", c, amp_latency[c], phase_latency[c]));
        if (amp_latency[c] != phase_latency[c])
          bench_error($sformatf("chain %0d amplitude latency %0d differs from phase latency %0d",
                                c, amp_latency[c], phase_latency[c]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // commit
  // --------------------------------------------------------------------------

  task automatic run_commit();
    int          selects [$];
    int          chosen [$];
    logic [31:0] value;
    int          at_strobe;
    int          later;
    int          start_index;
    int          strobe_index;
    int          applied_before;
    int          applied;
    int          gap;
    bit          done;

    selects = '{0, 1, 2, 3};
    chosen  = '{12, 40};
    segments[0] = chosen;
    segments[1] = chosen;
    idle_traffic();
    for (int c = 0; c < 2; c++) fill_both_banks(c, selects, chosen, STYLE_MARKED);

    for (int c = 0; c < 2; c++) begin
      set_enable(c, 1'b1);
      valid_percent[c] = 100;
    end
    wait_core(30);

    // Bank change, then select only and delay only: the bank must stay
    commit_running(0, 0, 0, 1'b1);
    commit_running(0, 2, 0, 1'b0);
    commit_running(0, 2, 40, 1'b0);
    commit_running(0, 1, 40, 1'b0);
    wait_core(40);

    // COMMIT read back while pending, then the strobe applies it
    write_register(chain_address(0, COMMIT), 32'h3);
    read_register(chain_address(0, COMMIT), value);
    if (value !== 32'h3) bench_error($sformatf("COMMIT read %08h while pending with BANK = 1, expected 3", value));
    read_status(0, value);
    if (value[1] !== 1'b1) bench_error("STATUS does not show the pending commit");
    strobe_at.push_back(edge_count + 3);
    wait_core(20);
    wait_commit_done(0);
    read_register(chain_address(0, COMMIT), value);
    if (value !== 32'h0) bench_error($sformatf("COMMIT read %08h after the strobe, expected 0", value));

    // COMMIT write swept across the strobe
    at_strobe = 0;
    later     = 0;
    for (int offset = 0; offset < 28; offset++) begin
      // Every commit changes the select, so the pins show where it applied
      write_register(chain_address(0, SELECT), (scoreboard.state().active_select[0] + 1 + $urandom_range(2)) % 4);
      write_register(chain_address(0, DELAY), $urandom_range(128));
      wait_core($urandom_range(3));
      applied_before = scoreboard.state().applied_count[0];
      fork
        begin
          @(posedge clk_reg);
          #1.2;
          strobe_index = edge_count + offset;
          strobe_at.push_back(strobe_index);
        end
        write_register(chain_address(0, COMMIT), {30'b0, 1'($urandom_range(1)), 1'b1});
      join
      wait_core(30);
      strobe_at.push_back(edge_count + 1);
      wait_core(14);
      wait_commit_done(0);
      if (scoreboard.count() == 1 && scoreboard.state().applied_count[0] == applied_before + 1) begin
        if (scoreboard.state().applied_index[0] == strobe_index) at_strobe++;
        else later++;
      end
    end
    $display("commit sweep: %0d applied by the swept strobe, %0d by a later one", at_strobe, later);
    if (at_strobe == 0 || later == 0) bench_error("the sweep did not cross the strobe on both sides");

    // Two strobes 1 to 10 cycles apart: the second changes nothing
    for (gap = 1; gap <= 10; gap++) begin
      write_register(chain_address(0, SELECT), $urandom_range(3));
      write_register(chain_address(0, COMMIT), 32'h3);
      start_index = edge_count + 2;
      strobe_at.push_back(start_index);
      strobe_at.push_back(start_index + gap);
      wait_core(40);
      read_status(0, value);
      if (value[1]) bench_error("commit still pending after two strobes");
    end

    // Strobes with nothing pending, and strobes on the other chain
    strobe_percent = 10;
    wait_core(100);
    strobe_percent = 0;

    // Commit on a stopped chain applies at the write
    set_enable(1, 1'b0);
    wait_stopped(1);
    write_register(chain_address(1, SELECT), 3);
    write_register(chain_address(1, DELAY), 200);
    write_register(chain_address(1, COMMIT), 32'h3);
    read_status(1, value);
    if (value[1] || value[5:4] != 2'd3 || value[15:8] != 8'd128)
      bench_error($sformatf("stopped chain 1 STATUS %08h after commit", value));
    set_enable(1, 1'b1);
    wait_core(60);

    // Commit pending when the chain stops applies at the stop
    for (int c = 0; c < 2; c++) begin
      write_register(chain_address(c, SELECT), 1 - c);
      write_register(chain_address(c, COMMIT), 32'h3);
      set_enable(c, 1'b0);
      wait_stopped(c);
      read_status(c, value);
      if (value[1]) bench_error($sformatf("chain %0d commit still pending after the chain stopped", c));
      set_enable(c, 1'b1);
      wait_core(60);
    end
    idle_traffic();
    wait_core(40);

    stop_with_commit_pending();
  endtask

  // A commit pending when the chain is disabled, before any strobe. The
  // drained pairs keep the old bank, select and delay, and the commit applies
  // at the first edge at which the chain no longer runs. Two accesses land
  // about 60 ns apart, more than the drain at full rate, so clk_core is slowed
  // until a write of ENABLE = 1 can land within the drain. The period is then
  // set from the last spacing seen so that the write lands one edge before
  // the stop, at it or one edge after it.
  task automatic stop_with_commit_pending();
    ptm_model    state;
    bit          old_bank;
    logic [1:0]  old_select;
    logic [7:0]  old_delay;
    int          stop_edge;
    int          offset;
    int          offsets [int];
    real         spacing_ns;
    int          target;
    string       seen;

    set_enable(0, 1'b0);
    wait_stopped(0);
    configure_stopped(0, 0, 40, 1'b0);
    core_period_ns = 3.7;
    valid_percent[0] = 100;
    set_enable(0, 1'b1);
    wait_core(30);

    spacing_ns = 60.0;
    for (int t = -1; t <= 1; t++) offsets[t] = 0;
    for (int k = 0; k < 12; k++) begin
      state      = scoreboard.state();
      old_bank   = state.bank[0];
      old_select = state.active_select[0];
      old_delay  = state.carried_delay[0];
      write_register(chain_address(0, SELECT), 1 - old_select);
      write_register(chain_address(0, DELAY), old_delay == 8'd40 ? 100 : 40);
      write_register(chain_address(0, COMMIT), commit_word(0, 1'b1));
      target = 1;
      for (int t = 0; t >= -1; t--) if (offsets[t] <= offsets[target]) target = t;
      core_period_ns   = spacing_ns / real'(DRAIN_CYCLES + 1 + target);
      steady_handshake = 1'b1;
      set_enable(0, 1'b0);
      set_enable(0, 1'b1);
      steady_handshake = 1'b0;
      wait_core(40);

      if (scoreboard.count() != 1) bench_error($sformatf("stop sweep %0d left %0d hypotheses", k, scoreboard.count()));
      state     = scoreboard.state();
      stop_edge = state.disable_index[0] + DRAIN_CYCLES + 1;
      offset    = state.enable_index[0] - stop_edge;
      offsets[offset]++;
      spacing_ns = (real'(state.enable_index[0] - state.disable_index[0]) - 0.5) * core_period_ns;

      if (int'(state.last_kept[0].index) != state.disable_index[0])
        bench_error($sformatf("stop sweep %0d: the pair of the disabling edge was not sent", k));
      if (state.last_kept[0].bank != old_bank || state.last_kept[0].select != old_select ||
          state.last_kept[0].delay != old_delay)
        bench_error($sformatf("stop sweep %0d: a drained pair did not keep the old settings", k));

      if (offset >= 0) begin
        if (state.pending[0] || state.applied_index[0] != stop_edge || state.bank[0] == old_bank)
          bench_error($sformatf("stop sweep %0d: commit not applied at the stop edge %0d", k, stop_edge));
      end else begin
        if (!state.pending[0]) bench_error($sformatf("stop sweep %0d: commit applied while the chain ran", k));
        strobe_at.push_back(edge_count + 2);
        wait_core(12);
        wait_commit_done(0);
      end
    end

    seen = "";
    foreach (offsets[o]) seen = {seen, $sformatf(" %0d:%0d", o, offsets[o])};
    $display("stop sweep: ENABLE = 1 landed at these edges from the stop (edge:count):%s", seen);
    if (offsets[-1] == 0 || offsets[0] == 0 || offsets[1] == 0)
      bench_error("the stop sweep did not land ENABLE = 1 one edge before, at and after the stop");

    set_enable(0, 1'b0);
    wait_stopped(0);
    core_period_ns = period_ns;
    idle_traffic();
    wait_core(20);
  endtask

  // --------------------------------------------------------------------------
  // align
  // --------------------------------------------------------------------------

  task automatic run_align();
    int selects [$];
    int chosen [$];
    int delays [$];

    selects = '{0};
    chosen  = '{5, 25, 45, 54};
    segments[0] = chosen;
    segments[1] = chosen;
    idle_traffic();
    for (int c = 0; c < 2; c++) fill_both_banks(c, selects, chosen, STYLE_MARKED);

    for (int c = 0; c < 2; c++) begin
      set_enable(c, 1'b1);
      burst_mode[c] = 1'b1;
    end

    delays = '{0, 1, 16, 127, 128, 8, 33, 100, 64, 15, 112, 0};
    foreach (delays[k]) begin
      // Chain 0 changes delay through the strobe, chain 1 while stopped
      commit_running(0, 0, delays[k], 1'b0);
      set_enable(1, 1'b0);
      wait_core(20);
      wait_stopped(1);
      configure_stopped(1, 0, delays[delays.size() - 1 - k], 1'b0);
      set_enable(1, 1'b1);
      wait_core(250);
    end

    // Single pairs with one-cycle gaps and an isolated tail
    burst_mode[0] = 1'b0;
    burst_mode[1] = 1'b0;
    valid_percent[0] = 50;
    valid_percent[1] = 90;
    commit_running(0, 0, 128, 1'b0);
    wait_core(300);
    commit_running(0, 0, 1, 1'b0);
    wait_core(300);
    idle_traffic();
    wait_core(40);
  endtask

  // --------------------------------------------------------------------------
  // drain
  // --------------------------------------------------------------------------

  task automatic run_drain();
    int          selects [$];
    int          chosen [$];
    int          delays [$];
    logic [31:0] value;

    selects = '{0, 1};
    chosen  = '{10, 35, 50};
    segments[0] = chosen;
    segments[1] = chosen;
    idle_traffic();
    for (int c = 0; c < 2; c++) fill_both_banks(c, selects, chosen, STYLE_MARKED);

    // Chain 1 runs throughout; chain 0 keeps valid high even while stopped
    set_enable(1, 1'b1);
    valid_percent[1] = 100;
    valid_percent[0] = 100;

    delays = '{0, 128, 37, 16, 127};
    foreach (delays[k]) begin
      configure_stopped(0, k % 2, delays[k], 1'b0);
      set_enable(0, 1'b1);
      wait_core(40 + $urandom_range(20));
      if (k == 2) begin
        write_register(chain_address(0, SELECT), 1);
        write_register(chain_address(0, COMMIT), 32'h3);
      end
      set_enable(0, 1'b0);
      wait_core(30);
      wait_stopped(0);
      read_status(0, value);
      if (value[3] || value[1]) bench_error($sformatf("chain 0 STATUS %08h after the drain", value));
      if (dac_ch0_therm0 != '0 || dac_ch0_therm1 != '0 || dac_ch0_bin0 != '0 || dac_ch0_bin1 != '0)
        bench_error("chain 0 amplitude lines not zero after the drain");
      wait_core(20);
    end

    // Restart cleanly with gaps, and stop chain 1 as well
    valid_percent[0] = 70;
    set_enable(0, 1'b1);
    wait_core(200);
    set_enable(1, 1'b0);
    wait_core(100);
    set_enable(0, 1'b0);
    wait_core(60);
    idle_traffic();
    wait_core(20);

    frozen_strobes();
  endtask

  // Strobes captured in the last cycles of a drain stay in the lanes while the
  // chain is stopped, and after the restart they apply a commit written then.
  // Scan mode opens the lane gates, so there the strobes move on and are gone.
  // clk_core is slowed below clk_reg so that the COMMIT lands within the eight
  // edges that the last strobe needs to reach the table address rank.
  task automatic frozen_strobes();
    ptm_model state;

    core_period_ns = 40.0;
    for (int c = 0; c < 2; c++)
      for (int flush = 0; flush < 2; flush++) begin
        valid_percent[c] = 100;
        set_enable(c, 1'b1);
        wait_core(30);
        strobe_percent = 100;
        set_enable(c, 1'b0);
        wait_core(DRAIN_CYCLES + 2);
        strobe_percent = 0;
        wait_stopped(c);
        if (flush) begin
          scan_mode    = 1'b1;
          scan_capture = 1'b1;
          wait_core(12);
          scan_mode    = 1'b0;
          scan_capture = 1'b0;
        end
        write_register(chain_address(c, SELECT), 1 - scoreboard.state().active_select[c]);

        steady_handshake = 1'b1;
        set_enable(c, 1'b1);
        write_register(chain_address(c, COMMIT), commit_word(c, 1'b1));
        steady_handshake = 1'b0;
        wait_core(24);

        state = scoreboard.state();
        if (flush) begin
          if (!state.pending[c]) bench_error($sformatf("a strobe survived scan mode in stopped chain %0d", c));
          strobe_at.push_back(edge_count + 2);
          wait_core(12);
          wait_commit_done(c);
        end else if (state.pending[c] || state.applied_index[c] > state.disable_index[c] + DRAIN_CYCLES)
          bench_error($sformatf("no strobe from the drain of chain %0d applied the commit written after the restart", c));
        set_enable(c, 1'b0);
        wait_stopped(c);
        valid_percent[c] = 0;
      end
    core_period_ns = period_ns;
    idle_traffic();
    wait_core(20);
  endtask

  // --------------------------------------------------------------------------
  // core_reset
  // --------------------------------------------------------------------------

  // rst_core_n falls a given time after reg_req rises, just after a clk_core
  // edge so that the bench's copy of the synchronizer has no race. The
  // access starts on an idle bridge, so that the time fixes the outcome.
  task automatic core_reset_pulse(real fall_after, int low_cycles);
    wait (reg_req === 1'b1);
    #(fall_after);
    @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b0;
    repeat (low_cycles) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
  endtask

  task automatic write_in_flight(logic [11:0] address, logic [31:0] data, real fall_after, int low_cycles);
    logic [31:0] unused;
    bit          done;
    repeat (3) @(posedge clk_reg);
    fork
      reg_access(1'b1, address, data, unused, done);
      core_reset_pulse(fall_after, low_cycles);
    join
  endtask

  task automatic read_in_flight(logic [11:0] address, real fall_after, int low_cycles, output logic [31:0] data);
    bit done;
    repeat (3) @(posedge clk_reg);
    fork
      reg_access(1'b0, address, 32'h0, data, done);
      core_reset_pulse(fall_after, low_cycles);
    join
  endtask

  // A register write, a read and a high half, each in flight at a core reset
  // whose pin falls a given time after reg_req rises. The outcome follows
  // from when reg_ack rose, and both outcomes must occur.
  task automatic resets_in_flight(real fall_after [$], int low_cycles);
    logic [31:0]    value;
    logic [31:0]    expected;
    int             outcomes [3];
    reset_outcome_t outcome;
    int             entry;

    outcomes = '{0, 0, 0};
    foreach (fall_after[k]) begin
      write_in_flight(chain_address(1, DELAY), 32'(70 + k), fall_after[k], low_cycles);
      outcome = access_outcome;
      outcomes[int'(outcome)]++;
      read_register(chain_address(1, DELAY), value);
      expected = (outcome == PERFORMED_BEFORE_RESET) ? 32'd0 : 32'(70 + k);
      if (value !== expected)
        bench_error($sformatf("DELAY %0d after a write in flight at a %0d-cycle core reset, %s, expected %0d",
                              value, low_cycles, outcome.name(), expected));

      write_register(chain_address(1, DELAY), 55);
      read_in_flight(chain_address(1, DELAY), fall_after[k], low_cycles, value);
      outcome = access_outcome;
      outcomes[int'(outcome)]++;
      expected = (outcome == PERFORMED_BEFORE_RESET) ? 32'd55 : 32'd0;
      if (value !== expected)
        bench_error($sformatf("read of DELAY in flight at a %0d-cycle core reset returned %0d, %s, expected %0d",
                              low_cycles, value, outcome.name(), expected));

      // A high half performed before the reset stays in the SRAM, and one
      // performed after it is refused with the sticky error
      entry = 200 + k;
      write_register(table_address(0, 1, entry, 0), 32'h5A5A_0F00 + k);
      write_in_flight(table_address(0, 0, entry, 1), 32'hC3C3_9600 + k, fall_after[k], low_cycles);
      outcome = access_outcome;
      outcomes[int'(outcome)]++;
      read_status(0, value);
      if (outcome != PERFORMED_AFTER_RESET) begin
        if (outcome == PERFORMED_BEFORE_RESET && value[2] !== 1'b0)
          bench_error($sformatf("high half performed before a %0d-cycle core reset left STATUS %08h",
                                low_cycles, value));
        for (int lane = 0; lane < 2; lane++)
          for (int half = 0; half < 2; half++) begin
            read_register(table_address(0, lane, entry, half), value);
            expected = half ? 32'hC3C3_9600 + k : 32'h5A5A_0F00 + k;
            if (value !== expected)
              bench_error($sformatf("entry %0d lane %0d half %0d reads %08h after a high half performed before the core reset",
                                    entry, lane, half, value));
          end
      end else begin
        if (value[2] !== 1'b1)
          bench_error($sformatf("high half held through a %0d-cycle core reset left STATUS %08h",
                                low_cycles, value));
      end
      write_register(chain_address(0, STATUS), 32'h4);
      write_register(table_address(0, 1, entry, 0), 32'h5A5A_0F00 + k);
      write_register(table_address(0, 0, entry, 1), 32'hC3C3_9600 + k);
      for (int lane = 0; lane < 2; lane++)
        for (int half = 0; half < 2; half++)
          read_register(table_address(0, lane, entry, half), value);
    end
    if (outcomes[PERFORMED_BEFORE_RESET] == 0 || outcomes[PERFORMED_AFTER_RESET] == 0
        || outcomes[NO_CORE_RESET] != 0)
      bench_error($sformatf("accesses at core reset: %0d performed before, %0d after, %0d not in flight",
                            outcomes[PERFORMED_BEFORE_RESET], outcomes[PERFORMED_AFTER_RESET],
                            outcomes[NO_CORE_RESET]));
  endtask

  task automatic run_core_reset();
    int          selects [$];
    int          chosen [$];
    logic [31:0] value;
    logic [31:0] unused;
    real         release_time;
    real         ack_seen;
    bit          done;

    selects = '{0};
    chosen  = '{10, 35};
    segments[0] = chosen;
    segments[1] = chosen;
    idle_traffic();
    for (int c = 0; c < 2; c++) fill_both_banks(c, selects, chosen, STYLE_MARKED);
    for (int c = 0; c < 2; c++) begin
      set_enable(c, 1'b1);
      valid_percent[c] = 100;
    end
    write_register(chain_address(0, DELAY), 48);
    write_register(chain_address(0, COMMIT), 32'h3);
    strobe_at.push_back(edge_count + 4);
    wait_core(100);

    // Reset in mid-traffic; the bridge answers and a core access waits
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    wait_core(12);
    read_register(12'h000, value);
    read_register(12'h001, value);
    if (value !== 32'h1) bench_error($sformatf("CORE_STATUS %08h during core reset", value));
    fork
      begin
        write_register(chain_address(0, SELECT), 2);
        ack_seen = $realtime;
      end
      begin
        #150.0;
        @(posedge clk_core);
        #0.2;
        rst_core_n   = 1'b1;
        release_time = $realtime;
      end
    join
    if (ack_seen < release_time) bench_error("core access was acknowledged during core reset");

    // Cleared registers, tables kept
    read_status(0, value);
    if (value !== 32'h0) bench_error($sformatf("STATUS %08h after core reset, expected zero", value));
    read_register(chain_address(0, CTRL), value);
    read_register(chain_address(0, SELECT), value);
    if (value !== 32'h2) bench_error("SELECT write held during reset was not performed");
    read_register(chain_address(1, DELAY), value);
    read_register(12'h001, value);
    for (int c = 0; c < 2; c++)
      for (int lane = 0; lane < 2; lane++)
        foreach (chosen[g]) begin
          read_register(table_address(c, lane, chosen[g], 0), value);
          read_register(table_address(c, lane, chosen[g], 1), value);
        end

    // A low half staged before a core reset does not serve a high half after
    // it: refused with the sticky error, no SRAM write, tables kept
    if (scoreboard.state().bank[0] !== 1'b0) bench_error("chain 0 not in bank A before the staging check");
    write_register(table_address(0, 0, 201, 0), 32'h1111_2222);
    write_register(table_address(0, 1, 201, 1), 32'h3333_4444);
    write_register(table_address(0, 1, 201, 0), 32'h5A5A_0F0F);
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    wait_core(10);
    rst_core_n = 1'b1;
    wait_core(8);
    write_register(table_address(0, 0, 201, 1), 32'hC3C3_9696);
    read_status(0, value);
    if (value[2] !== 1'b1) bench_error($sformatf("high half after a core reset left STATUS %08h, sticky error expected", value));
    for (int lane = 0; lane < 2; lane++)
      for (int half = 0; half < 2; half++) begin
        read_register(table_address(0, lane, 201, half), value);
        if (value !== (half ? 32'h3333_4444 : 32'h1111_2222))
          bench_error($sformatf("entry 201 lane %0d half %0d reads %08h after a refused high half", lane, half, value));
      end
    foreach (chosen[g]) read_register(table_address(0, 1, chosen[g], 1), value);
    write_register(chain_address(0, STATUS), 32'h4);

    // Accesses in flight at long resets, the pin falling at several times
    // after reg_req rises
    resets_in_flight('{5.0, 16.0, 24.0, 34.0}, 120);

    // Back to traffic on bank A, which the reset made active
    write_register(chain_address(0, SELECT), 0);
    for (int c = 0; c < 2; c++) set_enable(c, 1'b1);
    wait_core(150);

    // Valid samples and a request in the first cycles after release
    fork
      reg_access(1'b0, chain_address(0, STATUS), 32'h0, unused, done);
      begin
        @(posedge clk_core);
        #0.2;
        rst_core_n = 1'b0;
        repeat (10) @(posedge clk_core);
        #0.2;
        rst_core_n = 1'b1;
      end
    join
    set_enable(0, 1'b1);
    wait_core(80);
    idle_traffic();
    wait_core(40);
  endtask

  // --------------------------------------------------------------------------
  // core_reset_short
  // --------------------------------------------------------------------------

  // The pin rises just after a clk_core edge at time t once it has been low
  // for eight edges and a clk_reg edge lies between the fifth and sixth
  // clk_core edges after the rise, so that an access held through the reset
  // shows at reg_ack whether it took effect at the sixth edge or earlier.
  function automatic bit release_aligned(real edge_at, real last_reg_edge);
    real fifth;
    real sixth;
    real next_reg;
    fifth    = edge_at + 5.0 * core_period_ns;
    sixth    = edge_at + 6.0 * core_period_ns;
    next_reg = last_reg_edge + 10.0 * $ceil((fifth - last_reg_edge) / 10.0);
    if (next_reg <= fifth) next_reg += 10.0;
    return next_reg > fifth + 0.05 && next_reg < sixth - 0.05;
  endfunction

  // A read of CTRL with ENABLE set, in flight at a core reset whose pin falls
  // just after clk_core edge N, counted from the clk_reg edge that takes the
  // request. The core finishes the read at edge 4 and its registers reset at
  // edge N + 3, so from N = 2 on the read is done before the reset and
  // returns the word from before it, with reg_ack at the third clk_reg edge
  // after the taking edge. Up to N = 1 it is performed after the release and
  // returns zero, with reg_ack at the third clk_reg edge after the sixth
  // clk_core edge after the rise.
  task automatic short_reset_read(int fall_edge);
    logic [31:0] value;
    bit          done;
    real         taken_at;
    real         effect_at;
    real         last_reg_edge;
    real         ack_rise;
    int          ack_rises;
    bit          ack_high;
    int          low_edges;
    int          reg_edges;
    bit          done_early;

    set_enable(0, 1'b1);
    repeat (3) @(posedge clk_reg);
    ack_rises = 0;
    ack_rise  = 0.0;
    ack_high  = 1'b0;
    fork
      reg_access(1'b0, chain_address(0, CTRL), 32'h0, value, done);
      begin
        wait (reg_req === 1'b1);
        @(posedge clk_reg);
        taken_at      = $realtime;
        last_reg_edge = $realtime;
        repeat (fall_edge) @(posedge clk_core);
        #0.3;
        rst_core_n = 1'b0;
        low_edges  = 0;
        while (1) begin
          @(posedge clk_core);
          low_edges++;
          if (low_edges >= 8 && release_aligned($realtime, last_reg_edge)) break;
        end
        effect_at = $realtime + 6.0 * core_period_ns;
        #0.2;
        rst_core_n = 1'b1;
      end
      begin
        wait (reg_req === 1'b1);
        while (reg_req === 1'b1) begin
          @(reg_ack or reg_req);
          if (reg_ack === 1'b1 && !ack_high) begin
            if (ack_rises == 0) ack_rise = $realtime;
            ack_rises++;
          end
          ack_high = reg_ack === 1'b1;
        end
      end
    join
    wait_core(4);

    done_early = fall_edge >= 2;
    if (access_outcome != (done_early ? PERFORMED_BEFORE_RESET : PERFORMED_AFTER_RESET))
      bench_error($sformatf("read of CTRL with the core reset after edge %0d: outcome %s", fall_edge, access_outcome.name()));
    if (value !== (done_early ? 32'h1 : 32'h0))
      bench_error($sformatf("read of CTRL with the core reset after edge %0d returned %08h, expected the word %s the reset",
                            fall_edge, value, done_early ? "before" : "after"));
    if (ack_rises != 1)
      bench_error($sformatf("reg_ack rose %0d times for one read at a short core reset", ack_rises));

    // clk_reg edges from the reference edge to the rise of reg_ack
    if (done_early) reg_edges = int'($floor((ack_rise - taken_at) / 10.0 + 0.5));
    else reg_edges = int'($ceil((ack_rise - effect_at) / 10.0 - 0.01));
    if (reg_edges != 3)
      bench_error($sformatf("reg_ack rose at clk_reg edge %0d after %s, expected 3 (core reset after edge %0d)",
                            reg_edges, done_early ? "the edge that took the request" : "the sixth clk_core edge after the rise",
                            fall_edge));
    if (trace)
      $display("short reset after edge %0d: %0d low edges, read %08h, reg_ack %0d edges", fall_edge, low_edges, value, reg_edges);
  endtask

  // A high half lands at edge 4 after the taking edge and writes the SRAM at
  // edge 5. A reset at edge 6 (N = 3) comes after it is done. A reset at edge
  // 5 (N = 2) cuts it short after the SRAM write, so the entry is written and
  // the repeat after the release is refused with the sticky error. A reset at
  // edge 4 (N = 1) leaves the entry alone, and the repeat is refused.
  task automatic short_reset_high_half(int fall_edge);
    logic [31:0] value;
    logic [31:0] unused;
    bit          done;
    int          entry;
    bit          written;

    entry   = 230 + fall_edge;
    written = fall_edge >= 2;
    write_register(table_address(0, 0, entry, 0), 32'h1357_0000 + fall_edge);
    write_register(table_address(0, 1, entry, 1), 32'h2468_0000 + fall_edge);
    write_register(table_address(0, 1, entry, 0), 32'h5A5A_0000 + fall_edge);
    repeat (3) @(posedge clk_reg);
    fork
      reg_access(1'b1, table_address(0, 0, entry, 1), 32'hC3C3_0000 + fall_edge, unused, done);
      begin
        wait (reg_req === 1'b1);
        @(posedge clk_reg);
        repeat (fall_edge) @(posedge clk_core);
        #0.3;
        rst_core_n = 1'b0;
        repeat (8) @(posedge clk_core);
        #0.2;
        rst_core_n = 1'b1;
      end
    join
    if (access_outcome != (fall_edge >= 3 ? PERFORMED_BEFORE_RESET : PERFORMED_AFTER_RESET))
      bench_error($sformatf("high half with the core reset after edge %0d: outcome %s", fall_edge, access_outcome.name()));

    // The model does not fix the landing edge this closely, so it leaves
    // the entry unknown after a reset at the SRAM edge or just before it
    if (written) table_word[0][1][entry] = {32'hC3C3_0000 + fall_edge, 32'h5A5A_0000 + fall_edge};
    else table_word[0][1][entry] = {32'h2468_0000 + fall_edge, 32'h1357_0000 + fall_edge};
    table_known[0][1][entry] = 1'b1;
    read_status(0, value);
    if (value[2] !== (fall_edge <= 2))
      bench_error($sformatf("high half with the core reset after edge %0d left STATUS %08h", fall_edge, value));
    for (int lane = 0; lane < 2; lane++) begin
      read_register(table_address(0, lane, entry, 1), value);
      if (value !== (written ? 32'hC3C3_0000 + fall_edge : 32'h2468_0000 + fall_edge))
        bench_error($sformatf("entry %0d lane %0d high half reads %08h after a core reset after edge %0d",
                              entry, lane, value, fall_edge));
    end
    write_register(chain_address(0, STATUS), 32'h4);
  endtask

  // The same accesses at resets of the shortest length allowed, then a read
  // and a high half swept across the edges at which the core finishes them
  task automatic run_core_reset_short();
    idle_traffic();
    resets_in_flight('{5.0, 10.0, 16.0, 24.0}, 8);
    for (int fall_edge = 1; fall_edge <= 3; fall_edge++) short_reset_read(fall_edge);
    for (int fall_edge = 1; fall_edge <= 3; fall_edge++) short_reset_high_half(fall_edge);
    wait_core(20);
  endtask

  // --------------------------------------------------------------------------
  // reg_reset
  // --------------------------------------------------------------------------

  task automatic run_reg_reset();
    int          selects [$];
    int          chosen [$];
    logic [31:0] value;
    access_t     request;

    selects = '{0, 2};
    chosen  = '{10, 35};
    segments[0] = chosen;
    segments[1] = chosen;
    idle_traffic();
    for (int c = 0; c < 2; c++) fill_both_banks(c, selects, chosen, STYLE_MARKED);
    for (int c = 0; c < 2; c++) begin
      set_enable(c, 1'b1);
      valid_percent[c] = 90;
    end
    wait_core(40);

    for (int round = 0; round < 3; round++) begin
      // Reset the bridge with an access in flight, before and after it leaves
      fork
        write_register(chain_address(1, SELECT), 2 + round % 2);
        begin
          @(posedge clk_reg);
          #(5.0 + 8.0 * round);
          rst_reg_n = 1'b0;
        end
      join

      // Requests during reset are ignored
      repeat (2) @(posedge clk_reg);
      #1.0;
      reg_we    = 1'b1;
      reg_addr  = chain_address(0, DELAY);
      reg_wdata = 99;
      reg_req   = 1'b1;
      repeat (3) @(posedge clk_reg);
      #1.0;
      reg_req = 1'b0;
      repeat (2) @(posedge clk_reg);
      #1.0;

      // A request waiting at the release is taken in the first cycle
      rst_reg_n = 1'b1;
      write_register(chain_address(0, DELAY), 50 + round);
      read_register(chain_address(0, DELAY), value);
      if (value !== 32'(50 + round)) bench_error($sformatf("DELAY %0d after bridge reset", value));
      read_register(chain_address(1, SELECT), value);
      $display("bridge reset %0d: access in flight %s", round, value == 32'(2 + round % 2) ? "performed" : "lost");
      commit_running(1, 0, 0, round == 1);
      wait_core(50);
    end

    // A read in the first cycle after an idle bridge reset
    @(posedge clk_reg);
    #1.0;
    rst_reg_n = 1'b0;
    repeat (5) @(posedge clk_reg);
    #3.0;
    rst_reg_n = 1'b1;
    read_register(12'h000, value);
    commit_running(0, 2, 20, 1'b1);
    wait_core(60);

    bridge_reset_timing();

    // Requests held through a bridge reset on a stopped chain in bank A
    set_enable(0, 1'b0);
    wait_stopped(0);
    configure_stopped(0, 0, 0, 1'b0);
    write_register(chain_address(0, COMMIT), 32'h1);
    read_status(0, value);
    if (value[0] !== 1'b0) bench_error($sformatf("chain 0 STATUS %08h, bank A expected", value));

    // A high half proves the timing: performed before the reset and again
    // after it, its repeat is refused and sets the sticky error
    write_register(table_address(0, 0, 222, 0), 32'h0123_4567);
    request.write   = 1'b1;
    request.address = table_address(0, 1, 222, 1);
    request.data    = 32'h89AB_CDEF;
    held_across_bridge_reset(request);
    read_status(0, value);
    if (value[2] !== 1'b1)
      bench_error($sformatf("high half held through the bridge reset was not performed twice, STATUS %08h", value));
    write_register(chain_address(0, STATUS), 32'h4);

    // COMMIT with BANK = 1, performed twice in the same way, leaves bank B active
    request.address = chain_address(0, COMMIT);
    request.data    = 32'h3;
    held_across_bridge_reset(request);
    read_status(0, value);
    if (value[0] !== 1'b1 || value[2] !== 1'b0)
      bench_error($sformatf("chain 0 STATUS %08h after COMMIT with BANK = 1 held through the bridge reset", value));
    read_register(chain_address(0, COMMIT), value);
    set_enable(0, 1'b1);
    wait_core(80);
    idle_traffic();
    wait_core(40);
  endtask

  // The clocked bridge reset acts from the third clk_reg edge after rst_reg_n
  // falls and ends with the fourth edge after it rises. A read of ID held
  // across the reset shows both edges: it is acknowledged at the first edge
  // with the pin already low, dropped at the third, and acknowledged again at
  // the fifth edge after the release.
  task automatic bridge_reset_timing();
    repeat (4) @(posedge clk_reg);
    #1.0;
    reg_we      = 1'b0;
    reg_addr    = 12'h000;
    reg_req     = 1'b1;
    access_open = 1'b1;
    #1.0;
    rst_reg_n = 1'b0;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      @(posedge clk_reg);
      #0.5;
      if (reg_ack !== (edge_number < 3))
        bench_error($sformatf("reg_ack %b at clk_reg edge %0d after rst_reg_n fell", reg_ack, edge_number));
    end
    repeat (2) @(posedge clk_reg);
    #1.0;
    rst_reg_n = 1'b1;
    for (int edge_number = 1; edge_number <= 5; edge_number++) begin
      @(posedge clk_reg);
      #0.5;
      if (reg_ack !== (edge_number == 5))
        bench_error($sformatf("reg_ack %b at clk_reg edge %0d after rst_reg_n rose", reg_ack, edge_number));
    end
    if (reg_rdata !== ID_VALUE) bench_error($sformatf("ID read across the bridge reset returned %08h", reg_rdata));
    reg_req = 1'b0;
    @(posedge clk_reg);
    #0.5;
    access_open = 1'b0;
    if (reg_ack !== 1'b0) bench_error("reg_ack did not fall at the clk_reg edge after reg_req fell");
    access_end = $realtime;
  endtask

  // The master raises a request on an idle bridge and holds it through a
  // bridge reset that falls once the core has performed the access and
  // before reg_ack can rise. The bridge takes it again after the reset.
  task automatic held_across_bridge_reset(access_t request);
    real ack_time;
    int  waited;

    repeat (4) @(posedge clk_reg);
    #1.0;
    reg_we            = request.write;
    reg_addr          = request.address;
    reg_wdata         = request.data;
    reg_req           = 1'b1;
    access_open       = 1'b1;
    scoreboard.begin_access(request, $realtime + 8.95);

    // The bridge takes the request at the next edge, and the core performs it
    // within about four core cycles. reg_ack would rise three edges later.
    @(posedge clk_reg);
    #7.5;
    rst_reg_n = 1'b0;
    scoreboard.abandon_access($realtime);
    repeat (6) begin
      @(posedge clk_reg);
      #0.5;
      if (reg_ack !== 1'b0) bench_error("reg_ack rose for a request held through the bridge reset");
    end
    #1.0;
    rst_reg_n = 1'b1;
    scoreboard.begin_access(request, $realtime);

    waited = 0;
    while (reg_ack !== 1'b1 && waited < 400) begin
      @(posedge clk_reg);
      #0.5;
      waited++;
    end
    if (reg_ack !== 1'b1) bench_error("request held through the bridge reset was not taken again");
    ack_time = $realtime - 0.5;
    if (reg_rdata !== 32'h0) bench_error($sformatf("reg_rdata %08h after a write, expected zero", reg_rdata));
    scoreboard.end_access(reg_rdata, ack_time, NO_CORE_RESET);
    access_count++;
    reg_req = 1'b0;
    @(posedge clk_reg);
    #0.5;
    access_open = 1'b0;
    if (reg_ack !== 1'b0) bench_error("reg_ack did not fall at the clk_reg edge after reg_req fell");
    access_end = $realtime;
  endtask

  // --------------------------------------------------------------------------
  // registers
  // --------------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] pending_word;
    logic [63:0] words [$];
    int          entries [$];
    int          delays [$];
    logic [11:0] unmapped [$];

    idle_traffic();
    segments[0] = '{0};
    segments[1] = '{0};

    // Reset values and the bridge
    read_register(12'h000, value);
    read_register(12'h001, value);
    for (int a = 2; a < 16; a++) read_register(12'(a), value);
    write_register(12'h000, 32'h1234_5678);
    write_register(12'h001, 32'hFFFF_FFFF);
    read_register(12'h000, value);
    read_register(12'h001, value);
    for (int c = 0; c < 2; c++)
      for (int offset = 0; offset < 16; offset++) begin
        read_register(chain_address(c, offset), value);
        if (value !== 32'h0) bench_error($sformatf("chain %0d offset %0d resets to %08h", c, offset, value));
      end

    // Unmapped space reads zero and ignores writes
    unmapped = '{12'h030, 12'h0FF, 12'h100, 12'h3FF, 12'hC00, 12'hFFF, 12'h01F, 12'h02A};
    foreach (unmapped[k]) begin
      write_register(unmapped[k], 32'hFFFF_FFFF);
      read_register(unmapped[k], value);
      if (value !== 32'h0) bench_error($sformatf("unmapped %03h reads %08h", unmapped[k], value));
    end

    // Read and write of every field
    for (int c = 0; c < 2; c++) begin
      write_register(chain_address(c, SELECT), 32'hFFFF_FFFF);
      read_register(chain_address(c, SELECT), value);
      if (value !== 32'h3) bench_error($sformatf("SELECT reads %08h after writing all ones", value));
      write_register(chain_address(c, SELECT), 32'hFFFF_FFFE);
      read_register(chain_address(c, SELECT), value);
      delays = '{0, 1, 127, 128, 129, 200, 255, 32'h105, 32'hFFFF_FF40, 64};
      foreach (delays[k]) begin
        write_register(chain_address(c, DELAY), delays[k]);
        read_register(chain_address(c, DELAY), value);
      end
      write_register(chain_address(c, CTRL), 32'hFFFF_FFFF);
      read_register(chain_address(c, CTRL), value);
      if (value !== 32'h1) bench_error($sformatf("CTRL reads %08h after writing all ones", value));
      read_status(c, value);
      write_register(chain_address(c, CTRL), 32'hFFFF_FFFE);
      read_register(chain_address(c, CTRL), value);
      wait_stopped(c);
      write_register(chain_address(c, STATUS), 32'hFFFF_FFFF);
      read_status(c, value);
      write_register(chain_address(c, COMMIT), 32'h2);
      read_register(chain_address(c, COMMIT), value);
      read_status(c, value);
      write_register(chain_address(c, COMMIT), 32'h3);
      read_status(c, value);
      if (value[0] !== 1'b1 || value[5:4] !== 2'd2 || value[15:8] !== 8'd64)
        bench_error($sformatf("chain %0d STATUS %08h after a stopped commit", c, value));
    end

    // Table entries in both banks: every address bit alone, then bits cleared
    entries = '{0, 1, 2, 4, 8, 16, 32, 64, 128};
    for (int c = 0; c < 2; c++)
      for (int round = 0; round < 2; round++) begin
        words.delete();
        foreach (entries[k]) words.push_back({$urandom(), $urandom()} | 64'hF0F0_F0F0_F0F0_F0F0);
        foreach (entries[k]) begin
          write_register(table_address(c, k % 2, entries[k], 0), words[k][31:0]);
          write_register(table_address(c, (k + 1) % 2, entries[k], 1), words[k][63:32]);
        end
        foreach (entries[k]) begin
          read_register(table_address(c, 0, entries[k], 1), value);
          read_register(table_address(c, 1, entries[k], 1), value);
          read_register(table_address(c, k % 2, entries[k], 0), value);
        end
        if (round == 0) begin
          for (int k = 0; k < 3; k++) begin
            write_register(table_address(c, 0, entries[k], 0), ~words[k][31:0] & 32'h0F0F_0A05);
            write_register(table_address(c, 1, entries[k], 1), ~words[k][63:32] & 32'h0F0F_5030);
            for (int lane = 0; lane < 2; lane++)
              for (int half = 0; half < 2; half++) begin
                read_register(table_address(c, lane, entries[k], half), value);
                if ((value & (half ? words[k][63:32] : words[k][31:0])) != 0)
                  bench_error($sformatf("table %0d entry %0d half %0d kept cleared bits: %08h",
                                        c, entries[k], half, value));
              end
          end
        end
        write_register(chain_address(c, COMMIT), commit_word(c, 1'b1));
      end

    // Staging: a high half uses the last low half staged, whatever its entry.
    // The master holds reg_req for eight cycles after reg_ack, which must not
    // start the access again: a repeated high half would set the sticky error.
    for (int c = 0; c < 2; c++) begin
      long_hold = 1'b1;
      write_register(table_address(c, 0, 17, 0), 32'hA5A5_1234 ^ c);
      write_register(table_address(c, 0, 90, 1), 32'h0BAD_CAFE);
      read_register(12'h000, value);
      long_hold = 1'b0;
      read_register(table_address(c, 1, 90, 0), value);
      if (value !== (32'hA5A5_1234 ^ c)) bench_error($sformatf("staged low half read %08h", value));
      read_register(table_address(c, 0, 90, 1), value);
      write_register(table_address(c, 0, 91, 0), 32'h2468_ACE0);
      write_register(table_address(c, 1, 91, 1), 32'h1122_3344);

      // A second high half after one low half is refused and writes nothing
      read_status(c, value);
      if (value[2] !== 1'b0) bench_error($sformatf("chain %0d sticky error set before the staging check", c));
      write_register(table_address(c, 1, 90, 1), 32'h7777_0000);
      read_status(c, value);
      if (value[2] !== 1'b1) bench_error($sformatf("chain %0d second high half left no sticky error", c));
      for (int lane = 0; lane < 2; lane++) begin
        read_register(table_address(c, lane, 90, 1), value);
        if (value !== 32'h0BAD_CAFE) bench_error($sformatf("entry 90 high half reads %08h after a refused write", value));
        read_register(table_address(c, lane, 91, 0), value);
        if (value !== 32'h2468_ACE0) bench_error($sformatf("entry 91 low half reads %08h after a refused write", value));
      end
      write_register(chain_address(c, STATUS), 32'h4);
      write_register(table_address(c, 0, 17, 0), 32'hA5A5_1234 ^ c);
    end

    // Refused accesses while a commit is pending on a running chain, one at a time
    for (int c = 0; c < 2; c++) begin
      set_enable(c, 1'b1);
      write_register(chain_address(c, SELECT), 1);
      write_register(chain_address(c, DELAY), 20);
      pending_word = commit_word(c, 1'b0);
      write_register(chain_address(c, COMMIT), pending_word);
      read_register(chain_address(c, COMMIT), value);
      if (value !== pending_word) bench_error($sformatf("COMMIT reads %08h while pending", value));

      for (int kind = 0; kind < 6; kind++) begin
        case (kind)
          0: write_register(chain_address(c, SELECT), 3);
          1: write_register(chain_address(c, DELAY), 99);
          2: write_register(table_address(c, 0, 90, 0), 32'hDEAD_BEEF);
          3: write_register(table_address(c, 0, 91, 1), 32'hFEED_F00D);
          4: begin
            read_register(table_address(c, 1, 90, 0), value);
            if (value !== 32'h0) bench_error($sformatf("refused table read returned %08h", value));
          end
          default: write_register(chain_address(c, COMMIT), pending_word ^ 32'h2);
        endcase
        read_status(c, value);
        if (value[2] !== 1'b1) bench_error($sformatf("chain %0d refused access %0d left no sticky error", c, kind));
        if (kind == 0) begin
          write_register(chain_address(c, STATUS), 32'h0000_0003);
          read_status(c, value);
        end
        write_register(chain_address(c, STATUS), 32'h0000_0004);
        read_status(c, value);
        if (value[2] !== 1'b0) bench_error("sticky error did not clear on write one");
      end

      // Accepted while pending, without error
      write_register(chain_address(c, COMMIT), 32'h2);
      write_register(chain_address(c, CTRL), 32'h1);
      read_register(chain_address(c, COMMIT), value);
      if (value !== pending_word) bench_error($sformatf("COMMIT reads %08h after a refused request", value));
      read_register(chain_address(c, SELECT), value);
      if (value !== 32'h1) bench_error($sformatf("SELECT %08h changed while pending", value));
      read_register(chain_address(c, DELAY), value);
      read_status(1 - c, value);
      if (value[2]) bench_error("sticky error set by refusals on the other chain");
      read_status(c, value);
      if (value[2]) bench_error("accepted access set the sticky error");
      strobe_at.push_back(edge_count + 2);
      wait_core(20);
      wait_commit_done(c);
      read_status(c, value);

      // The refused low half did not reach the staging register
      read_register(table_address(c, 0, 90, 0), value);
      read_register(table_address(c, 1, 90, 1), value);
      write_register(table_address(c, 0, 92, 1), 32'h1357_9BDF);
      read_register(table_address(c, 1, 92, 0), value);
      if (value !== (32'hA5A5_1234 ^ c)) bench_error($sformatf("staging %08h after a refused low write", value));
      read_register(table_address(c, 0, 91, 1), value);
      set_enable(c, 1'b0);
      wait_stopped(c);
    end
    write_register(chain_address(1, 5), 32'hFFFF_FFFF);
    read_register(chain_address(1, 5), value);
    read_status(1, value);
  endtask

  // --------------------------------------------------------------------------
  // gaps
  // --------------------------------------------------------------------------

  task automatic run_gaps();
    int          selects [$];
    int          chosen [$];
    logic [31:0] value;
    int          c;

    selects = '{0, 1, 2, 3};
    chosen  = '{8, 30, 48};
    segments[0] = chosen;
    segments[1] = chosen;
    idle_traffic();
    for (int k = 0; k < 2; k++) fill_both_banks(k, selects, chosen, STYLE_MARKED);
    for (int k = 0; k < 2; k++) begin
      set_enable(k, 1'b1);
      valid_percent[k] = 60 + 30 * k;
    end
    strobe_percent = 4;

    for (int step = 0; step < 60; step++) begin
      c = $urandom_range(1);
      case ($urandom_range(5))
        0, 1, 2: begin
          write_register(chain_address(c, SELECT), $urandom_range(3));
          write_register(chain_address(c, DELAY), $urandom_range(140));
          write_register(chain_address(c, COMMIT), {30'b0, 1'($urandom_range(1)), 1'b1});
          if ($urandom_range(1)) begin
            write_register(chain_address(c, SELECT), $urandom_range(3));
            read_register(chain_address(c, SELECT), value);
          end
          wait_commit_done(c);
          read_status(c, value);
          if (value[2]) write_register(chain_address(c, STATUS), 32'h4);
        end
        3: begin
          valid_percent[c] = $urandom_range(100);
          burst_mode[c]    = $urandom_range(1);
        end
        4: strobe_percent = $urandom_range(1, 12);
        default: wait_core($urandom_range(100));
      endcase
      wait_core($urandom_range(30));
    end
    idle_traffic();
    wait_core(40);
  endtask

  // --------------------------------------------------------------------------
  // saturation
  // --------------------------------------------------------------------------

  task automatic run_saturation();
    int        selects [$];
    int        chosen [$];
    stimulus_t pair;

    selects = '{1};
    chosen  = '{0, 3, 20, 39, 50, 54, 55};
    idle_traffic();
    for (int c = 0; c < 2; c++) begin
      fill_shadow(c, selects, chosen, STYLE_EXTREME);
      configure_stopped(c, 1, 0, 1'b1);
      set_enable(c, 1'b1);
    end
    wait_core(30);

    // Random samples over the extreme segments, corners and zeros
    // Segment 55 is reached only by the corners
    segments[0] = '{3, 20, 39, 50, 54};
    segments[1] = '{3, 20, 39, 50, 54};
    for (int k = 0; k < 1500; k++) begin
      for (int c = 0; c < 2; c++) begin
        pair.valid = $urandom_range(9) != 0;
        case ($urandom_range(7))
          0: begin
            corner_sample(pair.i0, pair.q0);
            corner_sample(pair.i1, pair.q1);
          end
          1: begin
            pair.i0 = 16'h0;
            pair.q0 = 16'h0;
            pair.i1 = 16'h0;
            pair.q1 = 16'h0;
          end
          2: begin
            pair.i0 = 16'(32767 - $urandom_range(300));
            pair.q0 = 16'($urandom_range(40) - 20);
            segment_sample(c, pair.i1, pair.q1);
          end
          default: begin
            segment_sample(c, pair.i0, pair.q0);
            segment_sample(c, pair.i1, pair.q1);
          end
        endcase
        script[c].push_back(pair);
      end
      if (k % 500 == 499) begin
        // Shift the history as well, so saturated samples are interpolated
        commit_running(k % 2, 1, 24 * (k / 500 + 1), 1'b0);
        wait_core(10);
      end
    end
    while (script[0].size() != 0) wait_core(10);
    idle_traffic();
    wait_core(40);

    $display("saturation events: gain low %0d, gain high %0d, amplitude clamp %0d, code low %0d, code high %0d, phase wrap %0d",
             count_gain_low, count_gain_high, count_amplitude_clamp, count_code_low, count_code_high,
             count_phase_wrap);
    if (count_gain_low == 0 || count_gain_high == 0 || count_amplitude_clamp == 0 ||
        count_code_low == 0 || count_code_high == 0 || count_phase_wrap == 0)
      bench_error("a saturation corner was not reached");
  endtask

  // --------------------------------------------------------------------------
  // scan_mode
  // --------------------------------------------------------------------------

  // scan_mode with scan_en low leaves every flop in capture, holds every SRAM
  // chip enable low and holds both synchronized resets inactive
  task automatic run_scan_mode();
    int          selects [$];
    int          chosen [$];
    int          entry;
    logic [31:0] value;

    selects = '{0, 1};
    chosen  = '{10, 35};
    segments[0] = chosen;
    segments[1] = chosen;
    idle_traffic();
    for (int c = 0; c < 2; c++) begin
      fill_both_banks(c, selects, chosen, STYLE_MARKED);
      configure_stopped(c, c, 24 * c, 1'b0);
    end

    // Table writes to either shadow bank reach no SRAM
    scan_mode = 1'b1;
    scan_capture = 1'b1;
    for (int round = 0; round < 2; round++)
      for (int c = 0; c < 2; c++) begin
        foreach (selects[s])
          foreach (chosen[g]) begin
            entry = {selects[s][1:0], chosen[g][5:0]};
            write_register(table_address(c, g % 2, entry, 0), 32'hDEAD_0000 | entry);
            write_register(table_address(c, 1 - g % 2, entry, 1), 32'hBEEF_0000 | entry);
          end
        write_register(chain_address(c, COMMIT), commit_word(c, 1'b1));
      end

    // Reset pins change nothing, and the register port works with either low
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    wait_core(12);
    read_register(chain_address(1, DELAY), value);
    if (value !== 32'd24) bench_error($sformatf("chain 1 DELAY %0d read in scan mode with rst_core_n low", value));
    rst_core_n = 1'b1;
    wait_core(8);
    @(posedge clk_reg);
    #1.0;
    rst_reg_n = 1'b0;
    write_register(chain_address(0, DELAY), 77);
    read_register(chain_address(1, SELECT), value);
    read_register(12'h000, value);
    rst_reg_n = 1'b1;
    repeat (6) @(posedge clk_reg);
    scan_mode = 1'b0;
    scan_capture = 1'b0;

    // Registers and tables as before scan mode
    for (int c = 0; c < 2; c++) begin
      read_status(c, value);
      if (value[5:4] !== 2'(c) || value[15:8] !== 8'(24 * c))
        bench_error($sformatf("chain %0d STATUS %08h after resets in scan mode", c, value));
      read_register(chain_address(c, DELAY), value);
      for (int round = 0; round < 2; round++) begin
        foreach (selects[s])
          foreach (chosen[g])
            for (int half = 0; half < 2; half++)
              read_register(table_address(c, (g + half) % 2, {selects[s][1:0], chosen[g][5:0]}, half), value);
        write_register(chain_address(c, COMMIT), commit_word(c, 1'b1));
      end
      set_enable(c, 1'b1);
      valid_percent[c] = 100;
    end
    wait_core(120);
    idle_traffic();
    wait_core(40);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic finish_run();
    int errors;
    errors = scoreboard.errors + bench_errors;
    if (table_misses != 0) begin
      $display("ERROR %s: %0d valid samples used table entries the bench never wrote", test_name, table_misses);
      errors++;
    end
    $display("run %s: %0d core edges, %0d register accesses, last access %0.1f ns, at most %0d hypotheses",
             test_name, edge_count, access_count, last_access_ns, scoreboard.widest);
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    edge_count        = 0;
    core_sync         = '0;
    bridge_sync       = '0;
    reset_edge        = 1'b1;
    bridge_reset_edge = 1'b1;
    power_up_edges    = 0;
    judging           = 1'b0;
    judge_wait        = 4;
    measuring         = 1'b0;
    bench_errors      = 0;
    access_open       = 1'b0;
    steady_handshake  = 1'b0;
    long_hold         = 1'b0;
    access_count      = 0;
    last_access_ns    = 0.0;
    access_end        = -1.0;
    bridge_reset_seen = 1'b0;
    core_reset_change = 0.0;
    core_reset_level  = 1'b0;
    core_fall_time    = -1.0;
    core_rise_time    = -1.0;
    access_outcome    = NO_CORE_RESET;
    core_edges_after_fall  = 2;
    core_edges_after_rise  = 6;
    finish_limit_time      = -1.0;
    held_effect_time       = -1.0;
    reg_edges_after_limit  = 0;
    reg_edges_after_effect = 0;
    strobe_percent    = 0;
    next_in           = '0;
    edge_in           = '0;
    edge_time         = 0.0;
    for (int c = 0; c < 2; c++) begin
      valid_percent[c] = 0;
      burst_mode[c]    = 1'b0;
      burst_left[c]    = 0;
      gap_left[c]      = 0;
      full_range[c]    = 1'b0;
      amp_seen[c]      = 1'b0;
      phase_seen[c]    = 1'b0;
      amp_latency[c]   = 0;
      phase_latency[c] = 0;
      phase_held[c]    = '0;
      sample_count[c]  = 0;
      first_launch[c]  = 0.0;
      last_launch[c]   = 0.0;
      segments[c]      = '{0};
    end
    count_gain_low        = 0;
    count_gain_high       = 0;
    count_amplitude_clamp = 0;
    count_code_low        = 0;
    count_code_high       = 0;
    count_phase_wrap      = 0;
    forget_tables();

    rst_core_n   = 1'b1;
    rst_reg_n    = 1'b1;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;
    scan_in      = '0;
    reg_req      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    fe_ch0_valid = 1'b0;
    fe_ch0_i0    = '0;
    fe_ch0_q0    = '0;
    fe_ch0_i1    = '0;
    fe_ch0_q1    = '0;
    fe_ch1_valid = 1'b0;
    fe_ch1_i0    = '0;
    fe_ch1_q0    = '0;
    fe_ch1_i1    = '0;
    fe_ch1_q1    = '0;
    fe_frame     = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    watchdog_ns = 200000.0;
    scoreboard = new(test_name);

    power_up();
    case (test_name)
      "workload":         run_workload();
      "commit":           run_commit();
      "align":            run_align();
      "drain":            run_drain();
      "core_reset":       run_core_reset();
      "core_reset_short": run_core_reset_short();
      "reg_reset":        run_reg_reset();
      "registers":        run_registers();
      "gaps":             run_gaps();
      "saturation":       run_saturation();
      "scan_mode":        run_scan_mode();
      default:            bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #1.0;
    #(watchdog_ns);
    $display("ERROR %s: watchdog expired at %0.1f ns", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
