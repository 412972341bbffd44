// ============================================================================
// ptm_core_regs.sv  Core side of the register port
// ============================================================================

module ptm_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic [1:0]  control_write,
  output logic [1:0]  commit_write,
  output logic [1:0]  select_write,
  output logic [1:0]  delay_write,
  output logic [1:0]  status_write,
  output logic [1:0]  error_set,
  output logic [7:0]  register_write_data,
  input  logic [1:0]  enable,
  input  logic [1:0]  running,
  input  logic [1:0]  commit_pending,
  input  logic [1:0]  pending_bank,
  input  logic [1:0]  bank,
  input  logic [1:0]  sticky_error,
  input  logic [1:0]  staged_select [2],
  input  logic [1:0]  active_select [2],
  input  logic [7:0]  staged_delay [2],
  input  logic [7:0]  carried_delay [2],
  output logic [3:0]  shadow_enable,
  output logic        shadow_write,
  output logic [7:0]  shadow_address,
  output logic [63:0] shadow_write_data [2],
  input  logic [63:0] shadow_read_data [4]
);

  // ==========================================================================
  // Address map
  // ==========================================================================

  // Chain C owns address[5:4] = C + 1 of the register page and
  // address[11:10] = C + 1 for its table window.
  localparam logic [5:0] REGISTER_PAGE = 6'h00;

  localparam logic [3:0] CONTROL_OFFSET = 4'h0;
  localparam logic [3:0] COMMIT_OFFSET  = 4'h1;
  localparam logic [3:0] SELECT_OFFSET  = 4'h2;
  localparam logic [3:0] DELAY_OFFSET   = 4'h3;
  localparam logic [3:0] STATUS_OFFSET  = 4'h4;

  // ==========================================================================
  // Request capture
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    TABLE,
    READ
  } state_t;

  state_t      state;
  logic        request_synced;
  logic        capture;
  logic        captured_write;
  logic [11:0] captured_address;
  logic [31:0] captured_write_data;

  ptm_sync request_sync (
    .clk    (clk),
    .data   (request),
    .synced (request_synced)
  );

  // The bridge holds these words while its request is high, so they are
  // taken only once the synchronized request is seen.
  assign capture = (state == IDLE) && request_synced && !acknowledge;

  always_ff @(posedge clk) begin
    if (capture) begin
      captured_write      <= request_write;
      captured_address    <= request_address;
      captured_write_data <= request_write_data;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [3:0] offset;
  logic       decoding;
  logic [1:0] register_hit;
  logic [1:0] table_hit;
  logic [1:0] staging_write;
  logic [1:0] table_write;
  logic [1:0] table_read;
  logic [1:0] guarded_access;
  logic [1:0] unstaged_write;
  logic [1:0] staged_valid;

  assign offset   = captured_address[3:0];
  assign decoding = (state == DECODE);

  always_comb begin
    for (int chain = 0; chain < 2; chain++) begin
      register_hit[chain]  = decoding && (captured_address[11:6] == REGISTER_PAGE) && (captured_address[5:4] == 2'(chain + 1));
      table_hit[chain]     = decoding && (captured_address[11:10] == 2'(chain + 1));

      control_write[chain] = register_hit[chain] && captured_write && (offset == CONTROL_OFFSET);
      commit_write[chain]  = register_hit[chain] && captured_write && (offset == COMMIT_OFFSET) && !commit_pending[chain];
      select_write[chain]  = register_hit[chain] && captured_write && (offset == SELECT_OFFSET) && !commit_pending[chain];
      delay_write[chain]   = register_hit[chain] && captured_write && (offset == DELAY_OFFSET) && !commit_pending[chain];
      status_write[chain]  = register_hit[chain] && captured_write && (offset == STATUS_OFFSET);

      staging_write[chain] = table_hit[chain] && captured_write && !captured_address[0] && !commit_pending[chain];
      table_write[chain]   = table_hit[chain] && captured_write && captured_address[0] && !commit_pending[chain] && staged_valid[chain];
      table_read[chain]    = table_hit[chain] && !captured_write && !commit_pending[chain];

      // Refused while a commit is pending
      guarded_access[chain] = table_hit[chain]
                           || (register_hit[chain] && captured_write && (offset == SELECT_OFFSET))
                           || (register_hit[chain] && captured_write && (offset == DELAY_OFFSET))
                           || (register_hit[chain] && captured_write && (offset == COMMIT_OFFSET) && captured_write_data[0]);
      unstaged_write[chain] = table_hit[chain] && captured_write && captured_address[0] && !staged_valid[chain];
      error_set[chain]      = (guarded_access[chain] && commit_pending[chain]) || unstaged_write[chain];
    end
  end

  // A high-half write needs a low half staged since the last entry write or
  // core reset. A write held through a core reset would otherwise land in the
  // other bank, because reset makes bank A active.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 2'b00;
    end else begin
      for (int chain = 0; chain < 2; chain++) begin
        if (staging_write[chain]) begin
          staged_valid[chain] <= 1'b1;
        end else if (table_write[chain]) begin
          staged_valid[chain] <= 1'b0;
        end
      end
    end
  end

  assign register_write_data = captured_write_data[7:0];

  // ==========================================================================
  // Register read
  // ==========================================================================

  logic        register_chain;
  logic [31:0] register_value;

  assign register_chain = captured_address[5];

  always_comb begin
    register_value = 32'd0;
    if (|register_hit) begin
      case (offset)
        CONTROL_OFFSET: begin
          register_value[0] = enable[register_chain];
        end
        COMMIT_OFFSET: begin
          register_value[0] = commit_pending[register_chain];
          register_value[1] = pending_bank[register_chain];
        end
        SELECT_OFFSET: begin
          register_value[1:0] = staged_select[register_chain];
        end
        DELAY_OFFSET: begin
          register_value[7:0] = staged_delay[register_chain];
        end
        STATUS_OFFSET: begin
          register_value[0]    = bank[register_chain];
          register_value[1]    = commit_pending[register_chain];
          register_value[2]    = sticky_error[register_chain];
          register_value[3]    = running[register_chain];
          register_value[5:4]  = active_select[register_chain];
          register_value[15:8] = carried_delay[register_chain];
        end
        default: begin
          register_value = 32'd0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Table staging
  // ==========================================================================

  // A low-half write only stages its word. The gate opens for that edge alone.
  for (genvar index = 0; index < 2; index++) begin : staging_chain

    logic        staging_clk;
    logic [31:0] staging;

    ptm_clock_gate staging_gate (
      .clk       (clk),
      .enable    (staging_write[index]),
      .scan_mode (scan_mode),
      .scan_en   (scan_en),
      .gated_clk (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      staging <= captured_write_data;
    end

    assign shadow_write_data[index] = {captured_write_data, staging};

  end

  // ==========================================================================
  // Shadow SRAM access
  // ==========================================================================

  // A high-half write goes to both lanes of the chain, a read to one lane
  logic [1:0]  table_lane;
  logic [3:0]  lane_request;
  logic [63:0] read_entry;

  assign table_lane = {captured_address[11], captured_address[9]};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_request[lane] = table_write[lane / 2] || (table_read[lane / 2] && (table_lane[0] == lane[0]));
    end
  end

  assign shadow_address = captured_address[8:1];
  assign read_entry     = shadow_read_data[table_lane];

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // Register accesses end in DECODE. Table accesses hold the SRAM enable for
  // TABLE, and reads take the word from the macro output in READ.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      shadow_enable <= 4'd0;
      shadow_write  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          shadow_enable <= lane_request;
          shadow_write  <= |table_write;
          state         <= state_t'((|lane_request) ? TABLE : IDLE);
        end
        TABLE: begin
          shadow_enable <= 4'd0;
          shadow_write  <= 1'b0;
          state         <= state_t'(shadow_write ? IDLE : READ);
        end
        READ: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // An access is done at the edge that returns the sequence to IDLE, and
  // one that a core reset cuts short is not done.
  logic access_done;

  assign access_done = rst_n && (((state == DECODE) && !(|lane_request))
                              || ((state == TABLE) && shadow_write)
                              || (state == READ));

  // The acknowledge level belongs to the handshake with the bridge, so it is
  // reset with the bridge and kept through a core reset. An access done
  // before a core reset stays acknowledged with its word in read_data, and
  // is not performed again while the bridge holds its request.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      acknowledge <= 1'b0;
    end else if (access_done) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // Not reset, so that a read acknowledged just before a core reset still
  // returns its own word.
  always_ff @(posedge clk) begin
    if (decoding && !(|lane_request)) begin
      read_data <= register_value;
    end else if (state == READ) begin
      read_data <= captured_address[0] ? read_entry[63:32] : read_entry[31:0];
    end
  end

endmodule
