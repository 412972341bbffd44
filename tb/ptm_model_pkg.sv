// ============================================================================
// ptm_model_pkg.sv  Cycle model of both chains and its checker
// ============================================================================

package ptm_model_pkg;

  import ptm_reference_pkg::*;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic        frame;
    logic        bank;
    logic [1:0]  select;
    logic [7:0]  delay;
    logic [15:0] amplitude0;
    logic [15:0] amplitude1;
    logic [15:0] phase0;
    logic [15:0] phase1;
    logic [15:0] corrected0;
    logic [15:0] corrected1;
    logic [15:0] turn0;
    logic [15:0] turn1;
    logic [31:0] index;
  } pair_t;

  typedef struct packed {
    logic [31:0]           index;
    logic                  frame;
    logic [1:0]            valid;
    logic [1:0][1:0][15:0] amplitude;
    logic [1:0][1:0][15:0] phase;
  } edge_t;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } access_t;

  // Outcome of an access in flight at a core reset, from the reg_ack timing
  typedef enum int {
    NO_CORE_RESET,
    PERFORMED_BEFORE_RESET,
    PERFORMED_AFTER_RESET
  } reset_outcome_t;

  typedef struct packed {
    logic [1:0][1:0][30:0] therm;
    logic [1:0][1:0][4:0]  bin;
    logic [1:0][1:0][11:0] word;
  } outputs_t;

  // --------------------------------------------------------------------------
  // Table contents written by the bench
  // --------------------------------------------------------------------------

  // Indexed by chain, physical bank (0 is A) and entry; both lanes hold the same
  logic [63:0] table_word  [2][2][256];
  bit          table_known [2][2][256];

  int table_misses;

  // Set by the bench while scan_mode is high and scan_en low: every clock
  // gate is open and every SRAM chip enable is held low
  bit scan_capture;

  function automatic void forget_tables();
    for (int c = 0; c < 2; c++)
      for (int b = 0; b < 2; b++)
        for (int e = 0; e < 256; e++) begin
          table_word[c][b][e]  = '0;
          table_known[c][b][e] = 1'b0;
        end
    table_misses = 0;
    scan_capture = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  function automatic bit is_bridge(logic [11:0] address);
    return address < 12'h010;
  endfunction

  function automatic bit is_table(logic [11:0] address);
    return address[11:10] == 2'd1 || address[11:10] == 2'd2;
  endfunction

  function automatic bit is_chain_register(logic [11:0] address);
    return address >= 12'h010 && address <= 12'h02F;
  endfunction

  // Accesses whose landing edge can change state are modelled per edge
  function automatic bit forks(access_t access);
    if (is_table(access.address)) return 1'b1;
    if (!access.write) return 1'b0;
    return is_chain_register(access.address) && access.address[3:0] <= 4'd4;
  endfunction

  // ==========================================================================
  // Model of the core, one hypothesis
  // ==========================================================================

  class ptm_model;

    // Chain registers
    bit        enable        [2];
    bit        pending       [2];
    bit        pending_bank  [2];
    bit        bank          [2];
    bit        error         [2];
    bit [1:0]  staged_select [2];
    bit [1:0]  active_select [2];
    bit [7:0]  staged_delay  [2];
    bit [7:0]  carried_delay [2];
    int        drain         [2];
    bit        stopping      [2];
    bit [31:0] staging       [2];
    bit        staged        [2];

    // Pipeline, alignment history, shaper and output flops
    pair_t     pipe          [2][LATENCY];
    int        history       [2][10];
    bit        history_valid [2][10];
    int        residue_1     [2];
    int        residue_2     [2];
    bit [9:0]  code          [2][2];
    bit [11:0] word          [2][2];

    // Outcome of the access in flight
    bit        landed;
    bit        early;
    real       land_time;
    int        finish_edges;
    bit [31:0] read_value;
    bit        read_unknown;
    bit        table_write;
    int        table_chain;
    bit        table_bank;
    int        table_entry;
    bit [63:0] table_value;
    bit [31:0] read_set      [$];
    real       read_set_time [$];

    // Observations, not part of the state
    int        launched      [2];
    int        applied_index [2];
    int        applied_count [2];
    int        disable_index [2];
    int        enable_index  [2];
    pair_t     last_kept     [2];

    function new();
      staging[0] = '0;
      staging[1] = '0;
      clear();
    endfunction

    // ------------------------------------------------------------------------
    // Reset and copy
    // ------------------------------------------------------------------------

    function void clear();
      clear_registers();
      forget_access();
    endfunction

    // The outcome of the access in flight outlives a core reset
    function void clear_registers();
      for (int c = 0; c < 2; c++) begin
        enable[c]        = 1'b0;
        pending[c]       = 1'b0;
        pending_bank[c]  = 1'b0;
        bank[c]          = 1'b0;
        error[c]         = 1'b0;
        staged_select[c] = '0;
        active_select[c] = '0;
        staged_delay[c]  = '0;
        carried_delay[c] = '0;
        drain[c]         = 0;
        stopping[c]      = 1'b0;
        staged[c]        = 1'b0;
        residue_1[c]     = 0;
        residue_2[c]     = 0;
        launched[c]      = 0;
        applied_index[c] = -1;
        applied_count[c] = 0;
        disable_index[c] = -1;
        enable_index[c]  = -1;
        last_kept[c]     = '0;
        for (int r = 0; r < LATENCY; r++) pipe[c][r] = '0;
        for (int j = 0; j < 10; j++) begin
          history[c][j]       = 0;
          history_valid[c][j] = 1'b0;
        end
        for (int s = 0; s < 2; s++) begin
          code[c][s] = '0;
          word[c][s] = '0;
        end
      end
    endfunction

    function void forget_access();
      landed       = 1'b0;
      early        = 1'b0;
      land_time    = 0.0;
      finish_edges = 0;
      read_value   = '0;
      read_unknown = 1'b0;
      table_write  = 1'b0;
      table_chain  = 0;
      table_bank   = 1'b0;
      table_entry  = 0;
      table_value  = '0;
      read_set.delete();
      read_set_time.delete();
    endfunction

    function ptm_model copy();
      ptm_model twin = new();
      for (int c = 0; c < 2; c++) begin
        twin.enable[c]        = enable[c];
        twin.pending[c]       = pending[c];
        twin.pending_bank[c]  = pending_bank[c];
        twin.bank[c]          = bank[c];
        twin.error[c]         = error[c];
        twin.staged_select[c] = staged_select[c];
        twin.active_select[c] = active_select[c];
        twin.staged_delay[c]  = staged_delay[c];
        twin.carried_delay[c] = carried_delay[c];
        twin.drain[c]         = drain[c];
        twin.stopping[c]      = stopping[c];
        twin.staging[c]       = staging[c];
        twin.staged[c]        = staged[c];
        twin.residue_1[c]     = residue_1[c];
        twin.residue_2[c]     = residue_2[c];
        twin.launched[c]      = launched[c];
        twin.applied_index[c] = applied_index[c];
        twin.applied_count[c] = applied_count[c];
        twin.disable_index[c] = disable_index[c];
        twin.enable_index[c]  = enable_index[c];
        twin.last_kept[c]     = last_kept[c];
        for (int r = 0; r < LATENCY; r++) twin.pipe[c][r] = pipe[c][r];
        for (int j = 0; j < 10; j++) begin
          twin.history[c][j]       = history[c][j];
          twin.history_valid[c][j] = history_valid[c][j];
        end
        for (int s = 0; s < 2; s++) begin
          twin.code[c][s] = code[c][s];
          twin.word[c][s] = word[c][s];
        end
      end
      twin.landed       = landed;
      twin.early        = early;
      twin.land_time    = land_time;
      twin.finish_edges = finish_edges;
      twin.read_value   = read_value;
      twin.read_unknown = read_unknown;
      twin.table_write  = table_write;
      twin.table_chain  = table_chain;
      twin.table_bank   = table_bank;
      twin.table_entry  = table_entry;
      twin.table_value  = table_value;
      foreach (read_set[i]) begin
        twin.read_set.push_back(read_set[i]);
        twin.read_set_time.push_back(read_set_time[i]);
      end
      return twin;
    endfunction

    // Cheap fields first, so that differing hypotheses part early
    function bit equals(ptm_model other);
      if (landed != other.landed || early != other.early) return 1'b0;
      if (finish_edges != other.finish_edges) return 1'b0;
      if (read_value != other.read_value || read_unknown != other.read_unknown) return 1'b0;
      if (table_write != other.table_write) return 1'b0;
      if (table_write && (table_chain != other.table_chain || table_bank != other.table_bank ||
                          table_entry != other.table_entry || table_value != other.table_value))
        return 1'b0;
      if (read_set.size() != 0 || other.read_set.size() != 0) return 1'b0;
      for (int c = 0; c < 2; c++) begin
        if (enable[c] != other.enable[c] || pending[c] != other.pending[c] ||
            pending_bank[c] != other.pending_bank[c] || bank[c] != other.bank[c] ||
            error[c] != other.error[c] || drain[c] != other.drain[c] ||
            stopping[c] != other.stopping[c] ||
            staged_select[c] != other.staged_select[c] ||
            active_select[c] != other.active_select[c] ||
            staged_delay[c] != other.staged_delay[c] ||
            carried_delay[c] != other.carried_delay[c] ||
            staging[c] != other.staging[c] || staged[c] != other.staged[c] ||
            residue_1[c] != other.residue_1[c] || residue_2[c] != other.residue_2[c])
          return 1'b0;
        for (int s = 0; s < 2; s++)
          if (code[c][s] != other.code[c][s] || word[c][s] != other.word[c][s]) return 1'b0;
        for (int r = 0; r < LATENCY; r++)
          if (pipe[c][r] != other.pipe[c][r]) return 1'b0;
        for (int j = 0; j < 10; j++)
          if (history[c][j] != other.history[c][j] ||
              history_valid[c][j] != other.history_valid[c][j])
            return 1'b0;
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Register reads, from the state before the edge
    // ------------------------------------------------------------------------

    function bit runs(int c);
      return enable[c] || drain[c] != 0;
    endfunction

    function bit [31:0] read_register(logic [11:0] address, output bit unknown);
      int          c;
      int          entry;
      logic [63:0] value;
      unknown = 1'b0;

      if (is_table(address)) begin
        c     = int'(address[11:10]) - 1;
        entry = int'(address[8:1]);
        if (pending[c]) return '0;
        if (!table_known[c][!bank[c]][entry]) begin
          unknown = 1'b1;
          return '0;
        end
        value = table_word[c][!bank[c]][entry];
        return address[0] ? value[63:32] : value[31:0];
      end

      if (!is_chain_register(address)) return '0;

      c = int'(address[5:4]) - 1;
      case (address[3:0])
        4'h0:    return {31'b0, enable[c]};
        4'h1:    return {30'b0, pending_bank[c], pending[c]};
        4'h2:    return {30'b0, staged_select[c]};
        4'h3:    return {24'b0, staged_delay[c]};
        4'h4:    return {16'b0, carried_delay[c], 2'b0, active_select[c],
                         runs(c), error[c], pending[c], bank[c]};
        default: return '0;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // One clk_core edge
    // ------------------------------------------------------------------------

    function void apply_commit(int c, bit wanted_bank, int index);
      bank[c]          = wanted_bank;
      active_select[c] = staged_select[c];
      carried_delay[c] = staged_delay[c];
      pending[c]       = 1'b0;
      pending_bank[c]  = 1'b0;
      applied_index[c] = index;
      applied_count[c]++;
    endfunction

    function void look_up(int c, ref pair_t pair);
      int entry;
      entry = {pair.select, pair.amplitude0[15:10]};
      if (!table_known[c][pair.bank][entry]) table_misses++;
      correct(pair.amplitude0, pair.phase0, table_word[c][pair.bank][entry],
              pair.corrected0, pair.turn0);
      entry = {pair.select, pair.amplitude1[15:10]};
      if (!table_known[c][pair.bank][entry]) table_misses++;
      correct(pair.amplitude1, pair.phase1, table_word[c][pair.bank][entry],
              pair.corrected1, pair.turn1);
    endfunction

    function void launch(int c, pair_t pair);
      int sample0;
      int sample1;
      int shift;
      int fraction;
      int position;
      int newer;
      int older;
      bit aligned_valid;
      int aligned;
      int result;
      int residue;

      sample0 = pair.valid ? int'(pair.corrected0) : 0;
      sample1 = pair.valid ? int'(pair.corrected1) : 0;

      for (int j = 9; j >= 2; j--) begin
        history[c][j]       = history[c][j-2];
        history_valid[c][j] = history_valid[c][j-2];
      end
      history[c][1]       = sample0;
      history[c][0]       = sample1;
      history_valid[c][1] = pair.valid;
      history_valid[c][0] = pair.valid;

      shift    = int'(pair.delay) >> 4;
      fraction = int'(pair.delay) & 15;
      if (shift > 8) shift = 8;

      // Sample 0 is older, so it sits one place further back
      for (int s = 0; s < 2; s++) begin
        position      = (s == 0 ? 1 : 0) + shift;
        newer         = history[c][position];
        aligned_valid = history_valid[c][position];
        older         = 0;
        if (fraction != 0 && position < 9) begin
          older         = history[c][position+1];
          aligned_valid = aligned_valid | history_valid[c][position+1];
        end
        aligned = align(newer, older, fraction);
        shape(aligned, aligned_valid, residue_1[c], residue_2[c], result, residue);
        residue_2[c] = residue_1[c];
        residue_1[c] = residue;
        code[c][s]   = 10'(result);
      end

      if (pair.valid) begin
        word[c][0] = phase_word(pair.turn0);
        word[c][1] = phase_word(pair.turn1);
        launched[c]++;
        // The last pair captured up to the write of ENABLE = 0
        if (disable_index[c] >= 0 && int'(pair.index) <= disable_index[c]) last_kept[c] = pair;
      end
    endfunction

    function void advance(int c, edge_t in, bit enable_before);
      launch(c, pipe[c][LATENCY-1]);
      for (int r = LATENCY - 1; r >= 1; r--) pipe[c][r] = pipe[c][r-1];

      // Table address rank: the strobe pair is the first with the new settings
      if (pipe[c][ADDRESS_RANK].frame && pending[c])
        apply_commit(c, pending_bank[c], int'(pipe[c][ADDRESS_RANK].index));
      pipe[c][ADDRESS_RANK].delay = carried_delay[c];
      if (pipe[c][ADDRESS_RANK].valid) begin
        pipe[c][ADDRESS_RANK].bank   = bank[c];
        pipe[c][ADDRESS_RANK].select = active_select[c];
        look_up(c, pipe[c][ADDRESS_RANK]);
      end

      // Idle records keep no index, so that equivalent hypotheses merge
      pipe[c][0]       = '0;
      pipe[c][0].frame = in.frame;
      pipe[c][0].valid = in.valid[c] & enable_before;
      if (pipe[c][0].valid || in.frame) pipe[c][0].index = in.index;
      if (pipe[c][0].valid) begin
        pipe[c][0].amplitude0 = in.amplitude[c][0];
        pipe[c][0].amplitude1 = in.amplitude[c][1];
        pipe[c][0].phase0     = in.phase[c][0];
        pipe[c][0].phase1     = in.phase[c][1];
      end

      if (!enable_before && drain[c] > 0) drain[c]--;
    endfunction

    function void perform(access_t access, int index, bit run_before[2], bit pending_before[2],
                          bit bank_before[2], bit enable_before[2]);
      int   c;
      int   entry;
      logic [7:0] delay;

      if (is_table(access.address)) begin
        c     = int'(access.address[11:10]) - 1;
        entry = int'(access.address[8:1]);
        if (pending_before[c]) begin
          error[c] = 1'b1;
          return;
        end
        if (!access.write) begin
          finish_edges = 2;
          return;
        end
        if (!access.address[0]) begin
          staging[c] = access.data;
          staged[c]  = 1'b1;
          return;
        end
        // A high half with no low half staged since the last one or a core reset
        if (!staged[c]) begin
          error[c] = 1'b1;
          return;
        end
        staged[c]    = 1'b0;
        finish_edges = 1;
        if (scan_capture) return;
        table_write = 1'b1;
        table_chain = c;
        table_bank  = !bank_before[c];
        table_entry = entry;
        table_value = {access.data, staging[c]};
        return;
      end

      if (!access.write || !is_chain_register(access.address)) return;

      c = int'(access.address[5:4]) - 1;
      case (access.address[3:0])
        4'h0: begin
          enable[c] = access.data[0];
          if (enable_before[c] && !access.data[0]) begin
            drain[c]         = DRAIN_CYCLES;
            disable_index[c] = index;
          end
          if (access.data[0]) begin
            drain[c] = 0;
            if (!enable_before[c]) enable_index[c] = index;
          end
        end
        4'h1: begin
          if (access.data[0]) begin
            if (pending_before[c]) error[c] = 1'b1;
            else if (!run_before[c]) apply_commit(c, access.data[1], index);
            else begin
              pending[c]      = 1'b1;
              pending_bank[c] = access.data[1];
            end
          end
        end
        4'h2: begin
          if (pending_before[c]) error[c] = 1'b1;
          else staged_select[c] = access.data[1:0];
        end
        4'h3: begin
          if (pending_before[c]) error[c] = 1'b1;
          else begin
            delay = access.data[7:0];
            staged_delay[c] = (delay > 8'd128) ? 8'd128 : delay;
          end
        end
        4'h4: begin
          if (access.data[2]) error[c] = 1'b0;
        end
        default: ;
      endcase
    endfunction

    function void step(edge_t in, bit reset_edge, bit land, access_t access, real now);
      bit run_before     [2];
      bit pending_before [2];
      bit bank_before    [2];
      bit enable_before  [2];
      bit unknown;

      if (reset_edge) begin
        clear();
        return;
      end

      for (int c = 0; c < 2; c++) begin
        run_before[c]     = runs(c);
        pending_before[c] = pending[c];
        bank_before[c]    = bank[c];
        enable_before[c]  = enable[c];
        launched[c]       = 0;
      end

      // A table access is done one or two edges after it lands
      if (landed && finish_edges > 0) finish_edges--;

      if (land) begin
        landed    = 1'b1;
        land_time = now;
        if (!access.write) begin
          read_value   = read_register(access.address, unknown);
          read_unknown = unknown;
        end
      end

      // A commit pending when the chain stops applies at the first edge it does not run
      for (int c = 0; c < 2; c++)
        if (!run_before[c] && stopping[c] && pending[c]) apply_commit(c, pending_bank[c], int'(in.index));

      // Open gates clock a stopped chain too
      for (int c = 0; c < 2; c++)
        if (run_before[c] || scan_capture) advance(c, in, enable_before[c]);

      if (land) perform(access, int'(in.index), run_before, pending_before, bank_before, enable_before);

      for (int c = 0; c < 2; c++) stopping[c] = run_before[c] && !runs(c);
    endfunction

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    function outputs_t predict();
      outputs_t out;
      for (int c = 0; c < 2; c++)
        for (int s = 0; s < 2; s++) begin
          out.therm[c][s] = thermometer(code[c][s]);
          out.bin[c][s]   = code[c][s][4:0];
          out.word[c][s]  = word[c][s];
        end
      return out;
    endfunction

  endclass

  // ==========================================================================
  // Checker: the set of hypotheses that agree with the pins so far
  // ==========================================================================

  // The register port fixes no exact edge for an access, so each edge in its
  // window starts a hypothesis. The pins and the read data prune them.
  class ptm_checker;

    // The acknowledge crosses two clk_reg flops, so the core performs an
    // access at least one clk_reg period before reg_ack rises.
    localparam real ACK_MARGIN_NS = 9.5;

    ptm_model  hypotheses [$];

    bit        active;
    access_t   access;
    bit        access_forks;
    real       lower_time;
    real       reset_time;
    bit        abandoned;
    real       abandon_time;
    bit        release_edge;

    int        errors;
    int        messages;
    int        widest;
    string     test_name;

    function new(string name);
      ptm_model first = new();
      test_name = name;
      hypotheses.push_back(first);
      active   = 1'b0;
      release_edge = 1'b0;
      errors   = 0;
      messages = 0;
      widest   = 1;
    endfunction

    function void fail(string text);
      errors++;
      if (messages < 40) $display("ERROR %s: %s", test_name, text);
      messages++;
    endfunction

    function ptm_model state();
      return hypotheses[0];
    endfunction

    function int count();
      return hypotheses.size();
    endfunction

    // True when every hypothesis agrees on a chain's control state
    function bit settled(int c);
      foreach (hypotheses[i])
        if (hypotheses[i].bank[c] != hypotheses[0].bank[c] ||
            hypotheses[i].pending[c] != hypotheses[0].pending[c] ||
            hypotheses[i].enable[c] != hypotheses[0].enable[c] ||
            hypotheses[i].runs(c) != hypotheses[0].runs(c))
          return 1'b0;
      return 1'b1;
    endfunction

    function void merge();
      ptm_model kept [$];
      bit       same;
      foreach (hypotheses[i]) begin
        same = 1'b0;
        foreach (kept[j])
          if (!same && kept[j].equals(hypotheses[i])) same = 1'b1;
        if (!same) kept.push_back(hypotheses[i]);
      end
      hypotheses = kept;
      if (hypotheses.size() > widest) widest = hypotheses.size();
    endfunction

    // ------------------------------------------------------------------------
    // Register accesses
    // ------------------------------------------------------------------------

    function void begin_access(access_t request, real earliest);
      if (active) fail("bench started an access while another was open");
      access       = request;
      active       = !is_bridge(request.address);
      access_forks = forks(request);
      lower_time   = earliest;
      reset_time   = 0.0;
      abandoned    = 1'b0;
      foreach (hypotheses[i]) hypotheses[i].forget_access();
    endfunction

    function void settle_table_write(ptm_model group [$]);
      bit written;
      bit differ;
      ptm_model first;
      written = 1'b0;
      differ  = 1'b0;
      first   = group[0];
      foreach (group[i]) begin
        if (group[i].table_write) written = 1'b1;
        if (group[i].table_write != first.table_write ||
            group[i].table_bank != first.table_bank ||
            group[i].table_entry != first.table_entry ||
            group[i].table_value != first.table_value)
          differ = 1'b1;
      end
      if (!written) return;
      if (differ) begin
        // The outcome is not known, so the entry must be written again before use
        for (int b = 0; b < 2; b++) begin
          foreach (group[i])
            if (group[i].table_write)
              table_known[group[i].table_chain][b][group[i].table_entry] = 1'b0;
        end
        return;
      end
      table_word[first.table_chain][first.table_bank][first.table_entry]  = first.table_value;
      table_known[first.table_chain][first.table_bank][first.table_entry] = 1'b1;
    endfunction

    // A landing fits the outcome that reg_ack gave for a core reset, and
    // precedes reg_ack by the margin
    function bit fits(reset_outcome_t outcome, bit performed_early, real land_time, real ack_time);
      if (land_time >= ack_time - ACK_MARGIN_NS) return 1'b0;
      if (outcome == PERFORMED_BEFORE_RESET) return performed_early;
      if (outcome == PERFORMED_AFTER_RESET) return !performed_early;
      return 1'b1;
    endfunction

    function void end_access(bit [31:0] rdata, real ack_time, reset_outcome_t outcome);
      ptm_model kept [$];
      bit       match;
      bit       early_read;
      string    seen;
      string    when;
      bit       values [bit [31:0]];

      if (!active) return;
      active = 1'b0;

      foreach (hypotheses[i]) begin
        match = 1'b0;
        if (access_forks) begin
          if (hypotheses[i].landed &&
              fits(outcome, hypotheses[i].early, hypotheses[i].land_time, ack_time)) begin
            if (access.write) match = 1'b1;
            else begin
              if (hypotheses[i].read_unknown)
                fail($sformatf("bench read table address %03h before writing it", access.address));
              match = hypotheses[i].read_value == rdata;
            end
          end
        end else if (!access.write) begin
          foreach (hypotheses[i].read_set[k]) begin
            early_read = hypotheses[i].read_set_time[k] < reset_time;
            if (fits(outcome, early_read, hypotheses[i].read_set_time[k], ack_time) &&
                hypotheses[i].read_set[k] == rdata)
              match = 1'b1;
          end
        end else begin
          match = 1'b1;
        end
        if (match) kept.push_back(hypotheses[i]);
      end

      if (kept.size() == 0) begin
        foreach (hypotheses[i]) begin
          if (access_forks && hypotheses[i].landed && !access.write &&
              fits(outcome, hypotheses[i].early, hypotheses[i].land_time, ack_time))
            values[hypotheses[i].read_value] = 1'b1;
          foreach (hypotheses[i].read_set[k])
            if (fits(outcome, hypotheses[i].read_set_time[k] < reset_time,
                     hypotheses[i].read_set_time[k], ack_time))
              values[hypotheses[i].read_set[k]] = 1'b1;
        end
        seen = "";
        foreach (values[v]) seen = {seen, $sformatf(" %08h", v)};
        case (outcome)
          PERFORMED_BEFORE_RESET: when = " before the core reset";
          PERFORMED_AFTER_RESET:  when = " after the core reset";
          default:                when = "";
        endcase
        if (access.write)
          fail($sformatf("write %03h <= %08h: no edge%s in its window could take it (%0d hypotheses)",
                         access.address, access.data, when, hypotheses.size()));
        else
          fail($sformatf("read %03h returned %08h, expected one of%s:%s",
                         access.address, rdata, when, seen == "" ? " (nothing in window)" : seen));
        foreach (hypotheses[i]) if (!hypotheses[i].landed || !access_forks) kept.push_back(hypotheses[i]);
        if (kept.size() == 0) kept = hypotheses;
      end

      hypotheses = kept;
      if (access_forks && access.write) settle_table_write(hypotheses);
      foreach (hypotheses[i]) hypotheses[i].forget_access();
      merge();
    endfunction

    // The bridge was reset with this access in flight: performed or lost
    function void abandon_access(real now);
      if (!active) return;
      abandoned    = 1'b1;
      abandon_time = now;
    endfunction

    function void close_abandoned();
      if (access_forks && access.write) begin
        foreach (hypotheses[i])
          if (hypotheses[i].table_write)
            for (int b = 0; b < 2; b++)
              table_known[hypotheses[i].table_chain][b][hypotheses[i].table_entry] = 1'b0;
      end
      active = 1'b0;
      foreach (hypotheses[i]) hypotheses[i].forget_access();
      merge();
    endfunction

    // ------------------------------------------------------------------------
    // One clk_core edge
    // ------------------------------------------------------------------------

    function void core_edge(edge_t in, real now, bit reset_edge, real abandon_window);
      ptm_model next [$];
      ptm_model twin;
      ptm_model waiting;
      bit       window;
      bit       unknown;
      bit [31:0] value;

      if (reset_edge) begin
        // A table write that may have landed before the reset leaves its
        // entry unknown, until reg_ack shows that it was performed then only
        foreach (hypotheses[i])
          if (hypotheses[i].landed && hypotheses[i].table_write)
            table_known[hypotheses[i].table_chain][hypotheses[i].table_bank][hypotheses[i].table_entry] = 1'b0;

        // Registers clear. A done access keeps its outcome. One not yet
        // done, or cut short on its way to the SRAM, is performed after the
        // release, and waits with every read value seen. A high half cut
        // short at its SRAM edge has written the entry, so the entry stays
        // unknown.
        waiting = null;
        foreach (hypotheses[i]) begin
          if (hypotheses[i].landed && hypotheses[i].finish_edges != 0) begin
            hypotheses[i].landed       = 1'b0;
            hypotheses[i].table_write  = 1'b0;
            hypotheses[i].read_value   = '0;
            hypotheses[i].read_unknown = 1'b0;
            hypotheses[i].finish_edges = 0;
          end
          if (hypotheses[i].landed) begin
            hypotheses[i].clear_registers();
            hypotheses[i].early = 1'b1;
            next.push_back(hypotheses[i]);
          end else if (waiting == null) begin
            waiting = hypotheses[i];
          end else begin
            foreach (hypotheses[i].read_set[k]) begin
              waiting.read_set.push_back(hypotheses[i].read_set[k]);
              waiting.read_set_time.push_back(hypotheses[i].read_set_time[k]);
            end
          end
        end
        waiting.clear_registers();
        next.push_back(waiting);
        hypotheses = next;
        merge();
        if (active) begin
          lower_time = now;
          reset_time = now;
        end
        release_edge = 1'b1;
        return;
      end

      // A request held through the reset is captured at the first edge out
      // of reset and lands at the second
      if (release_edge) begin
        release_edge = 1'b0;
        if (active && lower_time < now) lower_time = now;
      end

      if (active && abandoned && now > abandon_time + abandon_window) close_abandoned();

      window = active && now > lower_time;
      foreach (hypotheses[i]) begin
        if (window && access_forks && !hypotheses[i].landed) begin
          twin = hypotheses[i].copy();
          twin.step(in, 1'b0, 1'b1, access, now);
          next.push_back(twin);
        end else if (window && !access_forks && !access.write) begin
          value = hypotheses[i].read_register(access.address, unknown);
          hypotheses[i].read_set.push_back(value);
          hypotheses[i].read_set_time.push_back(now);
        end
        hypotheses[i].step(in, 1'b0, 1'b0, access, now);
        next.push_back(hypotheses[i]);
      end
      hypotheses = next;
      if (hypotheses.size() > 1) merge();
    endfunction

    // ------------------------------------------------------------------------
    // Output comparison
    // ------------------------------------------------------------------------

    function void compare(outputs_t actual, int unsigned edge_index);
      ptm_model  kept [$];
      outputs_t  expected;
      string     text;

      foreach (hypotheses[i]) begin
        expected = hypotheses[i].predict();
        if (expected == actual) kept.push_back(hypotheses[i]);
      end
      if (kept.size() != 0) begin
        hypotheses = kept;
        return;
      end

      expected = hypotheses[0].predict();
      text = $sformatf("edge %0d: outputs differ from all %0d hypotheses;", edge_index, hypotheses.size());
      for (int c = 0; c < 2; c++)
        for (int s = 0; s < 2; s++) begin
          if (expected.therm[c][s] != actual.therm[c][s] || expected.bin[c][s] != actual.bin[c][s])
            text = {text, $sformatf(" ch%0d amp%0d expected code %0d (therm %08h bin %02h) got therm %08h bin %02h;",
                                    c, s, hypotheses[0].code[c][s], expected.therm[c][s], expected.bin[c][s],
                                    actual.therm[c][s], actual.bin[c][s])};
          if (expected.word[c][s] != actual.word[c][s])
            text = {text, $sformatf(" ch%0d phase%0d expected %03h got %03h;",
                                    c, s, expected.word[c][s], actual.word[c][s])};
        end
      fail(text);
    endfunction

  endclass

endpackage
