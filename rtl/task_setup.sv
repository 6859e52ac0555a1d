// Setup channel decode, configuration, memory sweep and header-slot operations.
module task_setup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         setup_valid,
  output logic         setup_ready,
  // Reserved bits 255:252 and ImmediateData (bit 227) are not needed, as the immediate length is zero without it.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] setup_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         sweep_active,
  output logic [7:0]   sweep_row,
  output logic         sweep_done,

  input  logic         header_valid,
  input  logic         header_take,

  output logic         operation_valid,
  output logic         operation_first,
  output logic [1:0]   operation_kind,
  output logic [9:0]   operation_task,
  output logic [15:0]  operation_tag,
  output logic [15:0]  operation_conn,
  output logic [31:0]  operation_itt,
  output logic [7:0]   operation_set,
  output logic         operation_insert,
  input  logic         operation_take,
  input  logic         setup_retire,

  output logic [31:0]  new_task_itt,
  output logic [31:0]  new_task_edtl,
  output logic [51:0]  new_task_base,
  output logic [23:0]  new_task_burst,
  output logic [5:0]   new_task_outstanding,
  output logic [23:0]  new_task_offset,
  output logic [23:0]  new_task_first_left,
  output logic [23:0]  new_task_burst_left,
  output logic         recovery_enable,

  output logic         snack_valid,
  output logic [9:0]   snack_task,
  output logic [15:0]  snack_tag,
  output logic [15:0]  snack_r2tsn,
  input  logic         snack_ready,

  input  logic         grant_valid,
  input  logic [9:0]   grant_task,
  output logic         grant_ready
);

  localparam logic [1:0] KIND_NEW_TASK = 2'd1;
  localparam logic [1:0] KIND_ABORT    = 2'd2;
  localparam logic [1:0] KIND_GRANT    = 2'd3;

  // PORT REGISTER
  logic         packet_valid;
  logic [226:0] packet;
  logic [23:0]  packet_immediate;
  logic         packet_load;
  logic         packet_release;
  logic         packet_valid_next;
  logic         packet_clock;

  assign packet_load = setup_valid & setup_ready;

  clock_gate packet_gate (
    .clock       (clk),
    .enable      (packet_load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clock (packet_clock)
  );

  always_ff @(posedge packet_clock) begin
    packet           <= setup_data[226:0];
    packet_immediate <= setup_data[251:228];
  end

  assign packet_valid_next = packet_load | (packet_valid & ~packet_release);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= packet_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_ready <= 1'b0;
    end else begin
      setup_ready <= sweep_done & ~packet_valid_next;
    end
  end

  // PACKET FIELDS
  logic [1:0]  packet_kind;
  logic [1:0]  packet_op;
  logic [9:0]  packet_task;
  logic [15:0] packet_tag;
  logic [15:0] packet_conn;
  logic [31:0] packet_itt;
  logic [31:0] packet_edtl;
  logic [51:0] packet_base;
  logic [23:0] packet_first_burst;
  logic [23:0] packet_burst;
  logic [15:0] packet_outstanding;
  logic        packet_initial_r2t;
  logic [15:0] packet_r2tsn;
  logic [7:0]  packet_register;
  logic        packet_recovery;

  assign packet_kind        = packet[1:0];
  assign packet_op          = packet[3:2];
  assign packet_task        = packet[13:4];
  assign packet_tag         = packet[29:14];
  assign packet_conn        = packet[45:30];
  assign packet_itt         = packet[77:46];
  assign packet_edtl        = packet[109:78];
  assign packet_base        = packet[161:110];
  assign packet_first_burst = packet[185:162];
  assign packet_burst       = packet[209:186];
  assign packet_outstanding = packet[225:210];
  assign packet_initial_r2t = packet[226];
  assign packet_r2tsn       = packet[93:78];
  assign packet_register    = packet[85:78];
  assign packet_recovery    = packet[86];

  // DECODE
  logic is_new_task;
  logic is_snack;
  logic is_abort;
  logic is_register;
  logic is_dropped;

  assign is_new_task = packet_valid & (packet_kind == 2'd0);
  assign is_snack    = packet_valid & (packet_kind == 2'd1);
  assign is_abort    = packet_valid & (packet_kind == 2'd2) & (packet_op == 2'd0);
  assign is_register = packet_valid & (packet_kind == 2'd2) & (packet_op == 2'd1);
  assign is_dropped  = packet_valid & ((packet_kind == 2'd3) | ((packet_kind == 2'd2) & packet_op[1]));

  // NEW TASK PARAMETERS
  logic [23:0] first_limit;
  logic [31:0] solicited_bytes;
  logic        unsolicited_start;

  assign first_limit     = (packet_edtl < {8'd0, packet_first_burst}) ? packet_edtl[23:0] : packet_first_burst;
  assign solicited_bytes = packet_edtl - {8'd0, packet_immediate};

  assign unsolicited_start = ~packet_initial_r2t & (first_limit > packet_immediate);

  assign new_task_itt        = packet_itt;
  assign new_task_edtl       = packet_edtl;
  assign new_task_base       = packet_base;
  assign new_task_burst      = packet_burst;
  assign new_task_offset     = packet_immediate;
  assign new_task_first_left = first_limit - packet_immediate;
  assign new_task_burst_left = (solicited_bytes < {8'd0, packet_burst}) ? solicited_bytes[23:0] : packet_burst;

  assign new_task_outstanding = (packet_outstanding == 16'd0) ? 6'd1
                              : (packet_outstanding > 16'd63) ? 6'd63
                              : packet_outstanding[5:0];

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      recovery_enable <= 1'b1;
    end else if (is_register && packet_register == 8'h00) begin
      recovery_enable <= packet_recovery;
    end
  end

  // SNACK
  assign snack_valid = is_snack;
  assign snack_task  = packet_task;
  assign snack_tag   = packet_tag;
  assign snack_r2tsn = packet_r2tsn;

  // GRANT REGISTER
  logic       grant_pending;
  logic [9:0] grant_slot;

  assign grant_ready = ~grant_pending;

  // OPERATION SELECT
  // A new task stays in the port register until its operation leaves S6, because S5 reads its parameters there.
  logic in_flight;
  logic setup_offered;
  logic grant_offered;
  logic behind_header;
  logic packet_fresh;
  logic behind;
  logic grant_turn;

  assign setup_offered = (is_new_task & ~in_flight) | is_abort;
  assign grant_offered = grant_pending & ~setup_offered;

  assign operation_valid  = setup_offered | grant_offered;
  // Every header in S0 during a packet's first cycle was taken at the same edge or earlier, so it goes first.
  assign behind = behind_header | (packet_fresh & header_valid);

  assign operation_first  = setup_offered ? ~behind : grant_turn;
  assign operation_kind   = setup_offered ? (is_abort ? KIND_ABORT : KIND_NEW_TASK) : KIND_GRANT;
  assign operation_task   = setup_offered ? packet_task : grant_slot;
  assign operation_tag    = packet_tag;
  assign operation_conn   = packet_conn;
  assign operation_itt    = packet_itt;
  assign operation_set    = packet_conn[15:8] ^ packet_conn[7:0] ^ packet_itt[31:24] ^ packet_itt[23:16] ^ packet_itt[15:8] ^ packet_itt[7:0];
  assign operation_insert = setup_offered & is_new_task & unsolicited_start;

  assign packet_release = is_register
                        | is_dropped
                        | (is_abort & operation_take)
                        | (is_snack & snack_ready)
                        | (is_new_task & setup_retire);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_flight     <= 1'b0;
      behind_header <= 1'b0;
      packet_fresh  <= 1'b0;
      grant_turn    <= 1'b0;
      grant_pending <= 1'b0;
    end else begin
      if (setup_retire) begin
        in_flight <= 1'b0;
      end else if (is_new_task && operation_take) begin
        in_flight <= 1'b1;
      end

      packet_fresh  <= packet_load;
      behind_header <= behind & ~header_take;

      if (grant_offered && operation_take) begin
        grant_turn <= 1'b0;
      end else if (grant_offered && header_take) begin
        grant_turn <= 1'b1;
      end

      if (grant_valid && grant_ready) begin
        grant_pending <= 1'b1;
      end else if (grant_offered && operation_take) begin
        grant_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid && grant_ready) begin
      grant_slot <= grant_task;
    end
  end

  // SWEEP
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_active <= 1'b1;
      sweep_row    <= 8'd0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'hFF) begin
        sweep_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      sweep_done <= 1'b0;
    end else if (sweep_active && sweep_row == 8'hFF) begin
      sweep_done <= 1'b1;
    end
  end

endmodule
