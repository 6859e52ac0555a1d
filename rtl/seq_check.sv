// Sequence check with context forwarding (stage S5) and the single context writer (stage S6).
module seq_check (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         check_valid,
  input  logic [9:0]   check_task,
  input  logic [119:0] check_item,
  input  logic [255:0] check_context,
  input  logic [9:0]   check_next_task,
  output logic         check_advance,
  output logic [255:0] write_context,

  input  logic [31:0]  new_task_itt,
  input  logic [31:0]  new_task_edtl,
  input  logic [51:0]  new_task_base,
  input  logic [23:0]  new_task_burst,
  input  logic [5:0]   new_task_outstanding,
  input  logic [23:0]  new_task_offset,
  input  logic [23:0]  new_task_first_left,
  input  logic [23:0]  new_task_burst_left,
  input  logic         recovery_enable,
  output logic         setup_retire,

  output logic         hash_valid,
  output logic         hash_insert,
  output logic [7:0]   hash_set,
  output logic [1:0]   hash_way,
  output logic         hash_commit,

  output logic         command_valid,
  output logic [1:0]   command_kind,
  output logic [9:0]   command_task,
  output logic [63:0]  command_address,
  output logic [23:0]  command_length,
  output logic         command_last,
  input  logic         command_ready,

  output logic         schedule_valid,
  output logic [1:0]   schedule_kind,
  output logic [9:0]   schedule_task,
  output logic [15:0]  schedule_tag,
  output logic [31:0]  schedule_itt,
  output logic [31:0]  schedule_edtl,
  output logic [23:0]  schedule_burst,
  output logic [5:0]   schedule_outstanding,
  output logic [31:0]  schedule_offset,
  output logic [15:0]  schedule_r2tsn,
  input  logic         schedule_ready,

  output logic         gap_valid,
  output logic [9:0]   gap_task,
  output logic [15:0]  gap_tag,
  output logic [15:0]  gap_r2tsn,
  output logic [31:0]  gap_offset,
  input  logic         gap_ready
);

  localparam logic [1:0] KIND_DATA     = 2'd0;
  localparam logic [1:0] KIND_NEW_TASK = 2'd1;
  localparam logic [1:0] KIND_ABORT    = 2'd2;
  localparam logic [1:0] KIND_GRANT    = 2'd3;

  localparam logic [1:0] COMMAND_WRITE   = 2'd0;
  localparam logic [1:0] COMMAND_DISCARD = 2'd1;
  localparam logic [1:0] COMMAND_ABORT   = 2'd2;

  localparam logic [1:0] SCHEDULE_ASK      = 2'd0;
  localparam logic [1:0] SCHEDULE_COMPLETE = 2'd1;
  localparam logic [1:0] SCHEDULE_FREE     = 2'd2;

  // HEADER ITEM
  logic [1:0]  item_kind;
  logic        item_found;
  logic        item_hashed;
  logic [15:0] item_tag;
  logic [7:0]  item_set;
  logic [31:0] item_datasn;
  logic [31:0] item_offset;
  logic [23:0] item_length;
  logic        item_final;
  logic        item_insert;
  logic [1:0]  item_way;

  assign item_kind   = check_item[1:0];
  assign item_found  = check_item[2];
  assign item_hashed = check_item[3];
  assign item_tag    = check_item[19:4];
  assign item_set    = check_item[27:20];
  assign item_datasn = check_item[59:28];
  assign item_offset = check_item[91:60];
  assign item_length = check_item[115:92];
  assign item_final  = check_item[116];
  assign item_insert = check_item[117];
  assign item_way    = check_item[119:118];

  // S6 AND S7 REGISTERS
  logic         s6_valid;
  logic         s6_forward;
  logic [9:0]   s6_task;
  logic [255:0] s6_context;
  logic         s6_command;
  logic [1:0]   s6_command_kind;
  logic [63:0]  s6_address;
  logic [23:0]  s6_length;
  logic         s6_last;
  logic         s6_schedule;
  logic [1:0]   s6_schedule_kind;
  logic [15:0]  s6_r2tsn;
  logic         s6_gap;
  logic         s6_hash;
  logic         s6_hash_insert;
  logic [7:0]   s6_hash_set;
  logic [1:0]   s6_hash_way;
  logic         s6_retire;
  logic         s6_fire;

  logic         s7_valid;
  logic [9:0]   s7_task;
  logic [255:0] s7_context;

  // S5 FORWARDING
  // Only items that write the context are forwarded, the newer S6 register first. The selects are decided at
  // the edge that loads the S4 register, from the S6 and S7 registers as they stand after that edge. An item
  // holds in S5 only while S6 holds, and then neither S6 nor S7 changes, so its selects stay right.
  logic       forward;
  logic       next_same_as_check;
  logic       next_same_as_s6;
  logic       next_same_as_s7;
  logic       select_s6_next;
  logic       select_s7_next;
  logic [2:0] source_select;

  assign forward            = item_found & (item_kind != KIND_GRANT);
  assign next_same_as_check = check_next_task == check_task;
  assign next_same_as_s6    = check_next_task == s6_task;
  assign next_same_as_s7    = check_next_task == s7_task;

  assign select_s6_next = check_advance
                        ? (forward & next_same_as_check)
                        : (s6_valid & s6_forward & ~s6_fire & next_same_as_s6);

  assign select_s7_next = ~select_s6_next
                        & (s6_fire ? (s6_forward & next_same_as_s6) : (s7_valid & next_same_as_s7));

  // One-hot select, bit 0 for the S6 register, bit 1 for S7 and bit 2 for the S4 read data
  always_ff @(posedge clk) begin
    if (!check_valid || check_advance) begin
      source_select <= {~select_s6_next & ~select_s7_next, select_s7_next, select_s6_next};
    end
  end

  // CANDIDATE CHECKS
  // The compares and the remaining-length arithmetic run on all three candidate contexts at once and the selects
  // pick their results, so the forwarding mux comes after them rather than before.
  logic [255:0] candidate [3];
  logic [2:0]   candidate_tag_equal;
  logic [2:0]   candidate_offset_equal;
  logic [2:0]   candidate_offset_below;
  logic [2:0]   candidate_datasn_equal;
  logic [2:0]   candidate_datasn_below;
  logic [2:0]   candidate_length_ends;
  logic [2:0]   candidate_length_fits;
  logic [2:0]   candidate_task_done;
  logic [23:0]  candidate_burst_next [3];

  assign candidate[0] = s6_context;
  assign candidate[1] = s7_context;
  assign candidate[2] = check_context;

  for (genvar source = 0; source < 3; source++) begin : g_candidate
    logic [15:0] field_tag;
    logic [31:0] field_edtl;
    logic [23:0] field_burst;
    logic [31:0] field_expected;
    logic [16:0] field_datasn;
    logic [23:0] field_left;
    logic [31:0] remaining;

    assign field_tag      = candidate[source][20:5];
    assign field_edtl     = candidate[source][52:21];
    assign field_burst    = candidate[source][128:105];
    assign field_expected = candidate[source][166:135];
    assign field_datasn   = {candidate[source][255], candidate[source][182:167]};
    assign field_left     = candidate[source][206:183];

    assign remaining = field_edtl - field_expected - {8'd0, item_length};

    assign candidate_tag_equal[source]    = field_tag == item_tag;
    assign candidate_offset_equal[source] = item_offset == field_expected;
    assign candidate_offset_below[source] = item_offset < field_expected;
    assign candidate_datasn_equal[source] = {1'b0, item_datasn[15:0]} == field_datasn;
    assign candidate_datasn_below[source] = {1'b0, item_datasn[15:0]} < field_datasn;
    assign candidate_length_ends[source]  = item_length == field_left;
    assign candidate_length_fits[source]  = item_length <= field_left;
    assign candidate_task_done[source]    = remaining == 32'd0;
    assign candidate_burst_next[source]   = (remaining < {8'd0, field_burst}) ? remaining[23:0] : field_burst;
  end

  // FORWARDING MUX
  logic [255:0] current;
  logic [23:0]  burst_next;

  always_comb begin
    current    = 256'd0;
    burst_next = 24'd0;
    for (int source = 0; source < 3; source++) begin
      current    = current | ({256{source_select[source]}} & candidate[source]);
      burst_next = burst_next | ({24{source_select[source]}} & candidate_burst_next[source]);
    end
  end

  // CONTEXT FIELDS
  // The expected DataSN has 17 bits, with bit 16 in context bit 255, because it reaches 65,536 after a
  // sequence of 65,536 PDUs and must then find every DataSN below it.
  logic        live;
  logic        unsolicited;
  logic        recovering;
  logic [1:0]  way;
  logic [31:0] edtl;
  logic [51:0] base;
  logic [23:0] burst;
  logic [31:0] expected;
  logic [16:0] datasn_expected;
  logic [23:0] left;
  logic [15:0] r2tsn;

  assign live            = current[0];
  assign unsolicited     = current[1];
  assign recovering      = current[2];
  assign way             = current[4:3];
  assign edtl            = current[52:21];
  assign base            = current[104:53];
  assign burst           = current[128:105];
  assign expected        = current[166:135];
  assign datasn_expected = {current[255], current[182:167]};
  assign left            = current[206:183];
  assign r2tsn           = current[254:239];

  // PDU CHECK
  logic tag_equal;
  logic offset_equal;
  logic offset_below;
  logic datasn_equal;
  logic datasn_below;
  logic length_ends;
  logic length_fits;
  logic eligible;
  logic duplicate;
  logic in_order;
  logic accepted;
  logic gapped;

  assign tag_equal    = |(source_select & candidate_tag_equal);
  assign offset_equal = |(source_select & candidate_offset_equal);
  assign offset_below = |(source_select & candidate_offset_below);
  assign datasn_equal = |(source_select & candidate_datasn_equal);
  assign datasn_below = |(source_select & candidate_datasn_below);
  assign length_ends  = |(source_select & candidate_length_ends);
  assign length_fits  = |(source_select & candidate_length_fits);

  // A task in recovery lets through only the first PDU of the recovery sequence.
  assign eligible = (item_kind == KIND_DATA)
                  & item_found
                  & live
                  & (item_hashed ? unsolicited : (~unsolicited & tag_equal))
                  & (item_datasn[31:16] == 16'd0)
                  & (item_length != 24'd0)
                  & (~recovering | (offset_equal & (item_datasn[15:0] == 16'd0)));

  assign duplicate = offset_below | (offset_equal & datasn_below);
  assign in_order  = offset_equal & datasn_equal & length_fits & (item_final == length_ends);
  assign accepted  = eligible & in_order;
  assign gapped    = eligible & ~duplicate & ~in_order & recovery_enable;

  // NEXT OFFSET
  logic [31:0] expected_next;
  logic [31:0] remaining_now;
  logic [23:0] burst_now;
  logic        task_done;
  logic [51:0] address_page;

  assign expected_next = expected + {8'd0, item_length};
  assign remaining_now = edtl - expected;
  assign burst_now     = (remaining_now < {8'd0, burst}) ? remaining_now[23:0] : burst;
  assign task_done     = |(source_select & candidate_task_done);
  assign address_page  = base + {32'd0, item_offset[31:12]};

  // NEW CONTEXT
  logic [255:0] data_context;
  logic [255:0] setup_context;
  logic [255:0] next_context;
  logic         sequence_end;

  assign sequence_end = accepted & item_final;

  always_comb begin
    data_context = current;
    if (accepted) begin
      data_context[2]       = 1'b0;
      data_context[166:135] = expected_next;
      {data_context[255], data_context[182:167]} = datasn_expected + 17'd1;
      data_context[206:183] = left - item_length;
      if (item_final) begin
        {data_context[255], data_context[182:167]} = 17'd0;
        data_context[206:183] = burst_next;
        if (item_hashed) begin
          data_context[1] = 1'b0;
        end else begin
          data_context[254:239] = r2tsn + 16'd1;
        end
      end
      if (task_done) begin
        data_context[0] = 1'b0;
      end
    end else if (gapped) begin
      {data_context[255], data_context[182:167]} = 17'd0;
      if (item_hashed) begin
        data_context[1]       = 1'b0;
        data_context[206:183] = burst_now;
      end else begin
        data_context[2] = 1'b1;
      end
    end
  end

  assign setup_context = {1'b0,
                          16'd0,
                          new_task_itt,
                          item_insert ? new_task_first_left : new_task_burst_left,
                          16'd0,
                          8'd0, new_task_offset,
                          new_task_outstanding,
                          new_task_burst,
                          new_task_base,
                          new_task_edtl,
                          item_tag,
                          item_way,
                          1'b0,
                          item_insert,
                          1'b1};

  always_comb begin
    case (item_kind)
      KIND_NEW_TASK: next_context = setup_context;
      KIND_ABORT:    next_context = 256'd0;
      default:       next_context = data_context;
    endcase
  end

  // EVENTS
  logic       command_next;
  logic [1:0] command_kind_next;
  logic       schedule_next;
  logic [1:0] schedule_kind_next;
  logic [15:0] r2tsn_next;
  logic       hash_next;
  logic       hash_insert_next;
  logic [1:0] hash_way_next;

  always_comb begin
    command_next       = 1'b0;
    command_kind_next  = COMMAND_DISCARD;
    schedule_next      = 1'b0;
    schedule_kind_next = SCHEDULE_ASK;
    r2tsn_next         = next_context[254:239];
    hash_next          = 1'b0;
    hash_insert_next   = 1'b0;
    hash_way_next      = way;
    case (item_kind)
      KIND_DATA: begin
        command_next      = item_length != 24'd0;
        command_kind_next = accepted ? COMMAND_WRITE : COMMAND_DISCARD;
        if (item_hashed) begin
          hash_next     = sequence_end | gapped;
          schedule_next = (sequence_end & ~task_done) | gapped;
        end else begin
          schedule_next      = sequence_end;
          schedule_kind_next = SCHEDULE_COMPLETE;
          r2tsn_next         = r2tsn;
        end
      end
      KIND_NEW_TASK: begin
        schedule_next    = ~item_insert;
        hash_next        = item_insert;
        hash_insert_next = 1'b1;
        hash_way_next    = item_way;
      end
      KIND_ABORT: begin
        command_next       = 1'b1;
        command_kind_next  = COMMAND_ABORT;
        schedule_next      = 1'b1;
        schedule_kind_next = SCHEDULE_FREE;
        hash_next          = live & unsolicited;
      end
      // A grant to a task that is not live or is unsolicited sends a free, which ends the reservation.
      default: begin
        schedule_next      = 1'b1;
        schedule_kind_next = (live & ~unsolicited) ? SCHEDULE_ASK : SCHEDULE_FREE;
      end
    endcase
  end

  // S6 REGISTER
  assign s6_fire = s6_valid
                 & (~s6_command | command_ready)
                 & (~s6_schedule | schedule_ready)
                 & (~s6_gap | gap_ready);

  assign check_advance = check_valid & (~s6_valid | s6_fire);

  logic s6_clock;

  clock_gate s6_gate (
    .clock       (clk),
    .enable      (check_advance | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clock (s6_clock)
  );

  // The S6 context register is the write data of every context macro, so it is zero during the sweep.
  always_ff @(posedge s6_clock) begin
    if (!core_rst_n) begin
      s6_context <= 256'd0;
    end else begin
      s6_context <= next_context;
    end
  end

  always_ff @(posedge s6_clock) begin
    s6_task          <= check_task;
    s6_forward       <= forward;
    s6_command_kind  <= command_kind_next;
    s6_address       <= {address_page, item_offset[11:0]};
    s6_length        <= item_length;
    s6_last          <= accepted & task_done;
    s6_schedule_kind <= schedule_kind_next;
    s6_r2tsn         <= r2tsn_next;
    s6_hash_insert   <= hash_insert_next;
    s6_hash_set      <= item_set;
    s6_hash_way      <= hash_way_next;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s6_valid    <= 1'b0;
      s6_command  <= 1'b0;
      s6_schedule <= 1'b0;
      s6_gap      <= 1'b0;
      s6_hash     <= 1'b0;
      s6_retire   <= 1'b0;
    end else if (check_advance) begin
      s6_valid    <= 1'b1;
      s6_command  <= command_next;
      s6_schedule <= schedule_next;
      s6_gap      <= gapped & ~item_hashed;
      s6_hash     <= hash_next;
      s6_retire   <= item_kind == KIND_NEW_TASK;
    end else if (s6_fire) begin
      s6_valid <= 1'b0;
    end
  end

  // S7 BYPASS REGISTER
  logic s7_clock;

  clock_gate s7_gate (
    .clock       (clk),
    .enable      (s6_fire | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clock (s7_clock)
  );

  always_ff @(posedge s7_clock) begin
    s7_task    <= s6_task;
    s7_context <= s6_context;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s7_valid <= 1'b0;
    end else if (s6_fire) begin
      s7_valid <= s6_forward;
    end
  end

  // OUTPUTS
  assign write_context = s6_context;
  assign setup_retire  = s6_fire & s6_retire;

  assign hash_valid  = s6_valid & s6_hash;
  assign hash_insert = s6_hash_insert;
  assign hash_set    = s6_hash_set;
  assign hash_way    = s6_hash_way;
  assign hash_commit = s6_fire & s6_hash;

  assign command_valid   = s6_fire & s6_command;
  assign command_kind    = s6_command_kind;
  assign command_task    = s6_task;
  assign command_address = s6_address;
  assign command_length  = s6_length;
  assign command_last    = s6_last;

  assign schedule_valid       = s6_fire & s6_schedule;
  assign schedule_kind        = s6_schedule_kind;
  assign schedule_task        = s6_task;
  assign schedule_tag         = s6_context[20:5];
  assign schedule_itt         = s6_context[238:207];
  assign schedule_edtl        = s6_context[52:21];
  assign schedule_burst       = s6_context[128:105];
  assign schedule_outstanding = s6_context[134:129];
  assign schedule_offset      = s6_context[166:135];
  assign schedule_r2tsn       = s6_r2tsn;

  assign gap_valid  = s6_fire & s6_gap;
  assign gap_task   = s6_task;
  assign gap_tag    = s6_context[20:5];
  assign gap_r2tsn  = s6_context[254:239];
  assign gap_offset = s6_context[166:135];

endmodule
