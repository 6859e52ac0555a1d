// R2T scheduler: queue of bursts with oldest-first issue, reissue marks and grants to waiting tasks.
module r2t_scheduler #(
  parameter int R2T_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // Requests from S6
  input  logic         schedule_valid,
  input  logic [1:0]   schedule_kind,
  input  logic [9:0]   schedule_task,
  input  logic [15:0]  schedule_tag,
  input  logic [31:0]  schedule_itt,
  input  logic [31:0]  schedule_edtl,
  input  logic [23:0]  schedule_burst,
  input  logic [5:0]   schedule_outstanding,
  input  logic [31:0]  schedule_offset,
  input  logic [15:0]  schedule_r2tsn,
  output logic         schedule_ready,

  // Grants to task_setup
  output logic         grant_valid,
  output logic [9:0]   grant_task,
  input  logic         grant_ready,

  // Events from recovery
  input  logic         reissue_valid,
  input  logic         reissue_kind,
  input  logic [9:0]   reissue_task,
  input  logic [15:0]  reissue_tag,
  input  logic [15:0]  reissue_r2tsn,
  input  logic [31:0]  reissue_offset,
  output logic         reissue_ready,

  // Abort completion
  output logic         free_request,

  // R2T port
  output logic         r2t_valid,
  input  logic         r2t_ready,
  output logic [31:0]  r2t_itt,
  output logic [31:0]  r2t_ttt,
  output logic [31:0]  r2t_sn,
  output logic [31:0]  r2t_offset,
  output logic [23:0]  r2t_length,
  output logic         r2t_recovery
);

  localparam int         PAIRS = R2T_DEPTH * (R2T_DEPTH - 1) / 2;
  localparam logic [5:0] DEPTH = 6'(R2T_DEPTH);

  localparam logic [2:0] KIND_ASK      = 3'd0;
  localparam logic [2:0] KIND_COMPLETE = 3'd1;
  localparam logic [2:0] KIND_FREE     = 3'd2;
  localparam logic [2:0] KIND_GAP      = 3'd3;
  localparam logic [2:0] KIND_MARK     = 3'd4;

  localparam logic [2:0] STEP_IDLE  = 3'd0;
  localparam logic [2:0] STEP_FIRST = 3'd1;
  localparam logic [2:0] STEP_WAIT  = 3'd2;
  localparam logic [2:0] STEP_MARK  = 3'd3;
  localparam logic [2:0] STEP_DONE  = 3'd4;

  localparam logic [1:0] GRANT_GROUP  = 2'd0;
  localparam logic [1:0] GRANT_ROW    = 2'd1;
  localparam logic [1:0] GRANT_COMMIT = 2'd2;
  localparam logic [1:0] GRANT_OFFER  = 2'd3;

  // Bit of the age matrix that holds "entry i is older than entry j", for i < j
  function automatic int pair(int i, int j);
    return i * R2T_DEPTH - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // Number of set bits, summed as a balanced tree
  function automatic logic [5:0] count_ones(logic [R2T_DEPTH-1:0] bits);
    logic [5:0] sum [64];
    for (int i = 0; i < 64; i++) begin
      sum[i] = (i < R2T_DEPTH) ? 6'(bits[i]) : 6'd0;
    end
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 0; i + span < 64; i = i + 2 * span) begin
        sum[i] = sum[i] + sum[i + span];
      end
    end
    return sum[0];
  endfunction

  // Lowest set bit as a one-hot vector, from a prefix OR of the bits below each position
  function automatic logic [R2T_DEPTH-1:0] lowest_one(logic [R2T_DEPTH-1:0] bits);
    logic [R2T_DEPTH-1:0] below;
    below = bits << 1;
    for (int span = 1; span < R2T_DEPTH; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  // Index of the lowest set bit of 32, encoded from the one-hot lowest bit
  function automatic logic [4:0] first_index(logic [31:0] bits);
    logic [31:0] below;
    logic [31:0] lowest;
    below = bits << 1;
    for (int span = 1; span < 32; span = span * 2) begin
      below = below | (below << span);
    end
    lowest = bits & ~below;
    first_index = 5'd0;
    for (int b = 0; b < 32; b++) begin
      first_index = first_index | ({5{lowest[b]}} & 5'(b));
    end
  endfunction

  // ENTRIES
  logic [R2T_DEPTH-1:0] entry_valid;
  logic [R2T_DEPTH-1:0] entry_pending;                  // waiting to be presented on r2t_
  logic [R2T_DEPTH-1:0] entry_recovery;
  logic [R2T_DEPTH-1:0] entry_newest;                   // newest entry of its task
  logic [9:0]           entry_task   [R2T_DEPTH];
  logic [15:0]          entry_tag    [R2T_DEPTH];
  logic [31:0]          entry_itt    [R2T_DEPTH];
  logic [31:0]          entry_offset [R2T_DEPTH];
  logic [23:0]          entry_length [R2T_DEPTH];
  logic [15:0]          entry_r2tsn  [R2T_DEPTH];
  logic [PAIRS-1:0]     age;

  // REQUEST STAGE
  logic        request_valid;
  logic        request_from_s6;
  logic [2:0]  request_kind;
  logic [9:0]  request_task;
  logic [15:0] request_tag;
  logic [15:0] request_r2tsn;
  logic [31:0] request_offset;
  logic [31:0] request_itt;
  logic [31:0] request_edtl;
  logic [23:0] request_burst;
  logic [5:0]  request_outstanding;
  logic        request_clock;
  logic        request_advance;
  logic        hazard_search;
  logic        hazard_decide;
  logic        s6_take;
  logic        s6_used;
  logic        s6_keep;
  logic        step_load;

  // SEARCH STAGE
  logic                 search_valid;
  logic                 search_from_s6;
  logic [2:0]           search_kind;
  logic [9:0]           search_task;
  logic [15:0]          search_tag;
  logic [15:0]          search_r2tsn;
  logic [31:0]          search_offset;
  logic [31:0]          search_itt;
  logic [31:0]          search_edtl;
  logic [23:0]          search_burst;
  logic [5:0]           search_outstanding;
  logic [R2T_DEPTH-1:0] search_match;
  logic [R2T_DEPTH-1:0] search_exact;
  logic                 search_has;
  logic                 search_found;
  logic                 search_tag_ok;
  logic [31:0]          search_entry_offset;
  logic [23:0]          search_entry_length;
  logic [15:0]          search_newest_r2tsn;
  logic                 search_clock;

  logic [R2T_DEPTH-1:0] match;
  logic [R2T_DEPTH-1:0] exact;
  logic [R2T_DEPTH-1:0] tag_equal;
  logic [R2T_DEPTH-1:0] newest_match;
  logic [R2T_DEPTH-1:0] field_select;
  logic [5:0]           match_count;
  logic [31:0]          selected_offset;
  logic [23:0]          selected_length;
  logic [15:0]          newest_r2tsn;

  // DECIDE STAGE
  logic                 decide_valid;
  logic                 decide_from_s6;
  logic [2:0]           decide_kind;
  logic [9:0]           decide_task;
  logic [15:0]          decide_tag;
  logic [31:0]          decide_itt;
  logic [R2T_DEPTH-1:0] decide_match;
  logic [R2T_DEPTH-1:0] decide_exact;
  logic [5:0]           decide_count;
  logic                 decide_found;
  logic [31:0]          decide_offset;
  logic [15:0]          decide_r2tsn;
  logic [23:0]          decide_length;
  logic                 decide_empty;
  logic                 decide_more;
  logic                 decide_count_ok;
  logic                 decide_count_more;
  logic                 decide_mark_any;
  logic [15:0]          decide_mark_last;
  logic                 decide_clock;

  logic [31:0]          burst_end;
  logic [31:0]          start;
  logic [15:0]          next_r2tsn;
  logic [31:0]          subtract_offset;
  logic [23:0]          subtract_length;
  logic [33:0]          edtl_term;
  logic [33:0]          offset_term;
  logic [33:0]          length_term;
  logic [33:0]          burst_term;
  logic [33:0]          left_sum;
  logic [33:0]          left_carry;
  logic [33:0]          over_sum;
  logic [33:0]          over_carry;
  // Only the low bits of the first sum and the sign of the other two are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]          remaining;
  logic [33:0]          empty_sum;
  logic [33:0]          fits_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 empty;
  logic                 fits;
  logic [23:0]          burst_length;
  logic [23:0]          recovery_length;
  logic [16:0]          mark_after;
  logic [16:0]          mark_oldest;

  // WRITE
  logic                 is_ask;
  logic                 is_complete;
  logic                 is_free;
  logic                 is_gap;
  logic                 is_mark;
  logic                 wants;
  logic                 available;
  logic                 make;
  logic                 released_last;
  logic [R2T_DEPTH-1:0] lowest_free;
  logic [R2T_DEPTH-1:0] allocate;
  logic [R2T_DEPTH-1:0] rewrite;
  logic [R2T_DEPTH-1:0] release_entry;
  logic [R2T_DEPTH-1:0] modify;
  logic [R2T_DEPTH-1:0] mark;
  logic [R2T_DEPTH-1:0] youngest;
  logic [R2T_DEPTH-1:0] touch;
  logic                 newest_moves;
  logic [5:0]           free_count;
  logic [5:0]           released;

  // GRANT RESERVATIONS
  logic [3:0]           reserve_valid;
  logic [9:0]           reserve_task [4];
  logic [3:0]           reserve_hit;
  logic [3:0]           reserve_slot;
  logic [2:0]           reserved;
  logic                 reserve_resolve;
  logic                 grant_enable;

  // WAITING VECTOR
  logic [1023:0]        waiting;
  logic [31:0]          waiting_group;
  logic                 waiting_write;
  logic [9:0]           waiting_index;
  logic                 waiting_value;
  logic [31:0]          waiting_set;
  logic [31:0]          waiting_keep;
  logic                 decide_waiting_write;
  logic                 decide_waiting_value;

  // GRANT SEARCH
  logic [1:0]           grant_state;
  logic [9:0]           grant_pointer;
  logic [4:0]           grant_group;
  logic [31:0]          grant_group_select;
  logic                 grant_same_group;
  logic [4:0]           grant_bit;
  logic                 grant_seen_write;
  logic [9:0]           grant_seen_task;
  logic                 grant_hit;
  logic [9:0]           grant_candidate;
  logic                 grant_commit;
  logic [31:0]          group_upper;
  logic [4:0]           group_choice;
  logic [31:0]          row;
  logic [31:0]          row_upper;
  logic [4:0]           row_choice;
  logic                 row_found;

  // RECOVERY STEPS
  logic [2:0]           step_state;
  logic [2:0]           step_state_next;
  logic [15:0]          step_r2tsn;
  logic [15:0]          step_r2tsn_next;
  logic [15:0]          step_last;
  logic [15:0]          step_last_next;
  logic                 step_present;
  logic [2:0]           step_kind;
  logic [15:0]          step_sn;
  logic                 step_advance;
  logic                 gap_result;

  // ISSUE
  logic [R2T_DEPTH-1:0] issue_select;
  logic                 issue_any;
  logic                 issue_load;
  logic                 issue_block;
  logic                 issue_go;
  logic [R2T_DEPTH-1:0] issue_take;
  logic [31:0]          issue_itt;
  logic [15:0]          issue_tag;
  logic [9:0]           issue_task;
  logic [15:0]          issue_r2tsn;
  logic [31:0]          issue_offset;
  logic [23:0]          issue_length;
  logic                 issue_recovery;
  logic [15:0]          output_tag;
  logic [9:0]           output_task;
  logic [15:0]          output_r2tsn;
  logic                 output_clock;

  // REQUEST STAGE
  // S6 owns the request register from its transfer until the request moves on, and schedule_ready
  // is high only while it does not. A recovery step fills the register in any other cycle and is
  // presented again if S6 overwrites it.
  assign s6_take = schedule_valid & schedule_ready;
  assign s6_used = s6_take & (schedule_kind != 2'd3);
  assign s6_keep = request_valid & request_from_s6 & !request_advance;
  assign step_load = step_present & !s6_used & !s6_keep;

  // A request waits while an earlier one of the same task has not yet written its entries.
  // Recovery steps of one event do not change what the next step looks at, so they follow each other.
  assign hazard_search = search_valid & (search_task == request_task) & (request_from_s6 | search_from_s6);
  assign hazard_decide = decide_valid & (decide_task == request_task) & (request_from_s6 | decide_from_s6);
  assign request_advance = request_valid & !hazard_search & !hazard_decide;

  // Placement holds an abort until no free is in the request or search stage, because a free in the
  // decide stage already blocks the issue of its task's entries.
  assign free_request = request_valid & request_from_s6 & (request_kind == KIND_FREE);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_valid   <= 1'b0;
      request_from_s6 <= 1'b0;
      schedule_ready  <= 1'b0;
    end
    else begin
      request_valid   <= s6_used | s6_keep | step_load;
      request_from_s6 <= s6_used | s6_keep;
      schedule_ready  <= !(s6_used | s6_keep);
    end
  end

  clock_gate request_gate (
    .clock       (clk),
    .enable      (s6_used | step_load | !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_kind        <= s6_used ? {1'b0, schedule_kind} : step_kind;
    request_task        <= s6_used ? schedule_task : reissue_task;
    request_tag         <= s6_used ? schedule_tag : reissue_tag;
    request_r2tsn       <= s6_used ? schedule_r2tsn : step_sn;
    request_offset      <= s6_used ? schedule_offset : reissue_offset;
    request_itt         <= schedule_itt;
    request_edtl        <= schedule_edtl;
    request_burst       <= schedule_burst;
    request_outstanding <= schedule_outstanding;
  end

  // SEARCH
  for (genvar e = 0; e < R2T_DEPTH; e++) begin : compare
    assign match[e] = entry_valid[e] & (entry_task[e] == request_task);
    assign tag_equal[e] = entry_tag[e] == request_tag;
    assign exact[e] = match[e] & tag_equal[e] & (entry_r2tsn[e] == request_r2tsn);
  end

  assign newest_match = match & entry_newest;
  assign field_select = (request_kind == KIND_GAP) ? exact : newest_match;

  always_comb begin
    selected_offset = 32'd0;
    selected_length = 24'd0;
    newest_r2tsn    = 16'd0;
    for (int e = 0; e < R2T_DEPTH; e++) begin
      selected_offset = selected_offset | ({32{field_select[e]}} & entry_offset[e]);
      selected_length = selected_length | ({24{field_select[e]}} & entry_length[e]);
      newest_r2tsn    = newest_r2tsn | ({16{newest_match[e]}} & entry_r2tsn[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      search_valid <= 1'b0;
    end
    else begin
      search_valid <= request_advance;
    end
  end

  clock_gate search_gate (
    .clock       (clk),
    .enable      (request_advance | !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (search_clock)
  );

  always_ff @(posedge search_clock) begin
    search_from_s6      <= request_from_s6;
    search_kind         <= request_kind;
    search_task         <= request_task;
    search_tag          <= request_tag;
    search_r2tsn        <= request_r2tsn;
    search_offset       <= request_offset;
    search_itt          <= request_itt;
    search_edtl         <= request_edtl;
    search_burst        <= request_burst;
    search_outstanding  <= request_outstanding;
    search_match        <= match;
    search_exact        <= exact;
    search_has          <= |match;
    search_found        <= |exact;
    search_tag_ok       <= |(newest_match & tag_equal);
    search_entry_offset <= selected_offset;
    search_entry_length <= selected_length;
    search_newest_r2tsn <= newest_r2tsn;
  end

  // NEXT BURST
  // A task that holds entries continues at its newest entry's end with the next R2TSN. A task that
  // holds none starts where the request says. A gap's entry keeps its end and starts at the gap.
  // The tests on the bytes left take the sign of one sum each, so none waits for the difference.
  assign burst_end = search_entry_offset + {8'd0, search_entry_length};
  assign start = search_has ? burst_end : search_offset;
  assign next_r2tsn = search_has ? search_newest_r2tsn + 16'd1 : search_r2tsn;
  assign subtract_offset = search_has ? search_entry_offset : search_offset;
  assign subtract_length = search_has ? search_entry_length : 24'd0;

  // Bytes left after the start, EDTL - offset - length, as a carry-save pair, so that each result below
  // takes a single adder. Bit 0 of each carry vector holds one of the +1s of the two's complements,
  // and x - ~y, which equals x + y + 1, supplies the other where it is needed.
  assign edtl_term   = {2'd0, search_edtl};
  assign offset_term = ~{2'd0, subtract_offset};
  assign length_term = ~{10'd0, subtract_length};
  assign burst_term  = ~{10'd0, search_burst};
  assign left_sum    = edtl_term ^ offset_term ^ length_term;
  assign left_carry  = {(edtl_term[32:0] & offset_term[32:0]) | (edtl_term[32:0] & length_term[32:0])
                        | (offset_term[32:0] & length_term[32:0]), 1'b1};
  assign over_sum    = left_sum ^ left_carry ^ burst_term;
  assign over_carry  = {(left_sum[32:0] & left_carry[32:0]) | (left_sum[32:0] & burst_term[32:0])
                        | (left_carry[32:0] & burst_term[32:0]), 1'b1};

  // remaining = bytes left, empty_sum = bytes left - 1, fits_sum = bytes left - MaxBurstLength - 1
  assign remaining = left_sum - ~left_carry;
  assign empty_sum = left_sum + left_carry;
  assign fits_sum  = over_sum + over_carry;
  assign empty = empty_sum[33];
  assign fits = fits_sum[33];
  assign burst_length = fits ? remaining[23:0] : search_burst;
  assign recovery_length = burst_end[23:0] - search_offset[23:0];
  assign match_count = count_ones(search_match);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      decide_valid <= 1'b0;
    end
    else begin
      decide_valid <= search_valid;
    end
  end

  clock_gate decide_gate (
    .clock       (clk),
    .enable      (search_valid | !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (decide_clock)
  );

  always_ff @(posedge decide_clock) begin
    decide_from_s6    <= search_from_s6;
    decide_kind       <= search_kind;
    decide_task       <= search_task;
    decide_tag        <= search_tag;
    decide_itt        <= search_itt;
    decide_match      <= search_match;
    decide_exact      <= search_exact;
    decide_count      <= match_count;
    decide_found      <= search_found;
    decide_offset     <= (search_kind == KIND_GAP) ? search_offset : start;
    decide_r2tsn      <= (search_kind == KIND_GAP) ? search_r2tsn : next_r2tsn;
    decide_length     <= (search_kind == KIND_GAP) ? recovery_length : burst_length;
    decide_empty      <= empty;
    decide_more       <= !fits;
    decide_count_ok   <= match_count < search_outstanding;
    decide_count_more <= {1'b0, match_count} + 7'd1 < {1'b0, search_outstanding};
    decide_mark_any   <= search_has & search_tag_ok & (search_r2tsn < search_newest_r2tsn);
    decide_mark_last  <= search_newest_r2tsn;
  end

  // WRITE
  assign is_ask      = decide_valid & (decide_kind == KIND_ASK);
  assign is_complete = decide_valid & (decide_kind == KIND_COMPLETE);
  assign is_free     = decide_valid & (decide_kind == KIND_FREE);
  assign is_gap      = decide_valid & (decide_kind == KIND_GAP);
  assign is_mark     = decide_valid & (decide_kind == KIND_MARK);

  // Free entries beyond those reserved by grants in flight go to any task, the reserved ones only to
  // the granted tasks.
  assign wants = !decide_empty & decide_count_ok;
  assign available = (free_count > {3'd0, reserved}) | ((|reserve_hit) & (free_count != 6'd0));
  assign make = is_ask & wants & available;

  assign lowest_free = lowest_one(~entry_valid);

  assign allocate = lowest_free & {R2T_DEPTH{make}};
  assign rewrite = decide_exact & {R2T_DEPTH{is_complete & !decide_empty}};
  assign release_entry = (decide_exact & {R2T_DEPTH{is_complete & decide_empty}})
                       | (decide_match & {R2T_DEPTH{is_free}});
  assign modify = decide_exact & {R2T_DEPTH{is_gap}};

  // A mark only reaches an entry that has been issued. One still waiting for its first issue keeps it.
  assign mark = decide_exact & ~entry_pending & {R2T_DEPTH{is_gap | is_mark}};
  assign youngest = allocate | rewrite;
  assign touch = (decide_exact & {R2T_DEPTH{is_complete | is_gap | is_mark}}) | (decide_match & {R2T_DEPTH{is_free}});
  assign newest_moves = make | (is_complete & decide_found & !decide_empty);

  assign released_last = is_complete & decide_found & decide_empty;
  assign released = is_free ? decide_count : {5'd0, released_last};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      free_count <= DEPTH;
    end
    else begin
      free_count <= free_count - {5'd0, make} + released;
    end
  end

  // ENTRY FLAGS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_valid   <= '0;
      entry_pending <= '0;
    end
    else begin
      entry_valid   <= allocate | (entry_valid & ~release_entry);
      entry_pending <= allocate | rewrite | mark | (entry_pending & ~issue_take & ~release_entry);
    end
  end

  always_ff @(posedge clk) begin
    entry_recovery <= mark | (entry_recovery & ~allocate & ~rewrite);
    entry_newest   <= allocate | rewrite | (entry_newest & ~(decide_match & {R2T_DEPTH{newest_moves}}));
  end

  // ENTRY FIELDS
  for (genvar e = 0; e < R2T_DEPTH; e++) begin : entry
    logic        static_clock;
    logic        dynamic_clock;
    logic [9:0]  task_slot;
    logic [15:0] tag;
    logic [31:0] itt;
    logic [31:0] offset;
    logic [23:0] length;
    logic [15:0] r2tsn;

    clock_gate static_gate (
      .clock       (clk),
      .enable      (allocate[e] | !core_rst_n),
      .test_enable (scan_en),
      .gated_clock (static_clock)
    );

    always_ff @(posedge static_clock) begin
      task_slot <= decide_task;
      tag       <= decide_tag;
      itt       <= decide_itt;
    end

    clock_gate dynamic_gate (
      .clock       (clk),
      .enable      (allocate[e] | rewrite[e] | modify[e] | !core_rst_n),
      .test_enable (scan_en),
      .gated_clock (dynamic_clock)
    );

    always_ff @(posedge dynamic_clock) begin
      offset <= decide_offset;
      length <= decide_length;
      r2tsn  <= decide_r2tsn;
    end

    assign entry_task[e]   = task_slot;
    assign entry_tag[e]    = tag;
    assign entry_itt[e]    = itt;
    assign entry_offset[e] = offset;
    assign entry_length[e] = length;
    assign entry_r2tsn[e]  = r2tsn;
  end

  // AGE MATRIX
  // An entry becomes the youngest when it is made or rewritten. A reissue mark keeps its age, so a task's
  // reissues go out in R2TSN order. Every valid entry has been ordered against every other, so the matrix
  // needs no reset.
  for (genvar i = 0; i < R2T_DEPTH; i++) begin : age_row
    for (genvar j = i + 1; j < R2T_DEPTH; j++) begin : age_column
      always_ff @(posedge clk) begin
        if (youngest[i]) begin
          age[pair(i, j)] <= 1'b0;
        end
        else if (youngest[j]) begin
          age[pair(i, j)] <= 1'b1;
        end
      end
    end
  end

  // ISSUE
  always_comb begin
    for (int i = 0; i < R2T_DEPTH; i++) begin
      issue_select[i] = entry_pending[i];
      for (int j = 0; j < R2T_DEPTH; j++) begin
        if (j > i) begin
          issue_select[i] = issue_select[i] & (!entry_pending[j] | age[pair(i, j)]);
        end
        else if (j < i) begin
          issue_select[i] = issue_select[i] & (!entry_pending[j] | !age[pair(j, i)]);
        end
      end
    end
  end

  always_comb begin
    issue_itt      = 32'd0;
    issue_tag      = 16'd0;
    issue_task     = 10'd0;
    issue_r2tsn    = 16'd0;
    issue_offset   = 32'd0;
    issue_length   = 24'd0;
    issue_recovery = 1'b0;
    for (int e = 0; e < R2T_DEPTH; e++) begin
      issue_itt      = issue_itt | ({32{issue_select[e]}} & entry_itt[e]);
      issue_tag      = issue_tag | ({16{issue_select[e]}} & entry_tag[e]);
      issue_task     = issue_task | ({10{issue_select[e]}} & entry_task[e]);
      issue_r2tsn    = issue_r2tsn | ({16{issue_select[e]}} & entry_r2tsn[e]);
      issue_offset   = issue_offset | ({32{issue_select[e]}} & entry_offset[e]);
      issue_length   = issue_length | ({24{issue_select[e]}} & entry_length[e]);
      issue_recovery = issue_recovery | (issue_select[e] & entry_recovery[e]);
    end
  end

  // Nothing is issued in a cycle in which a waiting entry is written, so a rewrite, a range change or a
  // release is never overtaken by a copy of the old contents. Blocking on any written waiting entry
  // rather than on the oldest keeps the block off the select path, at the cost of a rare idle cycle.
  assign issue_any = |entry_pending;
  assign issue_load = !r2t_valid | r2t_ready;
  assign issue_block = |(entry_pending & touch);
  assign issue_go = issue_load & issue_any & !issue_block;
  assign issue_take = issue_select & {R2T_DEPTH{issue_go}};

  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      r2t_valid <= 1'b0;
    end
    else if (issue_load) begin
      r2t_valid <= issue_any & !issue_block;
    end
  end

  clock_gate output_gate (
    .clock       (clk),
    .enable      (issue_go | !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    r2t_itt      <= issue_itt;
    output_tag   <= issue_tag;
    output_task  <= issue_task;
    output_r2tsn <= issue_r2tsn;
    r2t_offset   <= issue_offset;
    r2t_length   <= issue_length;
    r2t_recovery <= issue_recovery;
  end

  assign r2t_ttt = {6'd0, output_tag, output_task};
  assign r2t_sn  = {16'd0, output_r2tsn};

  // RECOVERY STEPS
  // The event stays on the reissue inputs until reissue_ready, which is raised when its last step has
  // gone into the search stage. A gap first changes its own entry's range; the marks of the later
  // entries follow one step per R2TSN, in R2TSN order.
  // A task's entries hold consecutive R2TSNs up to its newest, so a gap marks from the one after the
  // gap's R2TSN, or from the task's oldest entry when that is later, to the newest. The oldest is never
  // above the newest, so there is something to mark when the gap's R2TSN is below the newest.
  assign mark_after = {1'b0, decide_r2tsn} + 17'd1;
  assign mark_oldest = {1'b0, decide_mark_last} - {11'd0, decide_count} + 17'd1;
  assign step_advance = request_advance & !request_from_s6;
  assign gap_result = decide_valid & !decide_from_s6 & (decide_kind == KIND_GAP);

  always_comb begin
    step_state_next = step_state;
    step_r2tsn_next = step_r2tsn;
    step_last_next  = step_last;
    case (step_state)
      STEP_IDLE: begin
        if (reissue_valid) begin
          step_state_next = STEP_FIRST;
        end
      end
      STEP_FIRST: begin
        if (step_advance) begin
          step_state_next = reissue_kind ? STEP_DONE : STEP_WAIT;
        end
      end
      STEP_WAIT: begin
        if (gap_result) begin
          step_state_next = decide_mark_any ? STEP_MARK : STEP_DONE;
          step_r2tsn_next = (mark_after > mark_oldest) ? mark_after[15:0] : mark_oldest[15:0];
          step_last_next  = decide_mark_last;
        end
      end
      STEP_MARK: begin
        if (step_advance) begin
          if (step_r2tsn == step_last) begin
            step_state_next = STEP_DONE;
          end
          else begin
            step_r2tsn_next = step_r2tsn + 16'd1;
          end
        end
      end
      default: begin
        step_state_next = STEP_IDLE;
      end
    endcase
  end

  assign step_present = (step_state_next == STEP_FIRST) | (step_state_next == STEP_MARK);
  assign step_kind = (step_state_next == STEP_FIRST) ? (reissue_kind ? KIND_MARK : KIND_GAP) : KIND_MARK;
  assign step_sn = (step_state_next == STEP_FIRST) ? reissue_r2tsn : step_r2tsn_next;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      step_state    <= STEP_IDLE;
      reissue_ready <= 1'b0;
    end
    else begin
      step_state    <= step_state_next;
      reissue_ready <= step_state_next == STEP_DONE;
    end
  end

  always_ff @(posedge clk) begin
    step_r2tsn <= step_r2tsn_next;
    step_last  <= step_last_next;
  end

  // GRANT RESERVATIONS
  // A grant reserves a free entry until its task asks or is freed. S5 turns every grant into an ask,
  // or into a free when the task is not live or is in its unsolicited phase, so every reservation ends.
  for (genvar s = 0; s < 4; s++) begin : reservation
    assign reserve_hit[s] = reserve_valid[s] & (reserve_task[s] == decide_task);
  end

  assign reserved = {2'd0, reserve_valid[0]} + {2'd0, reserve_valid[1]} + {2'd0, reserve_valid[2]} + {2'd0, reserve_valid[3]};
  assign reserve_resolve = is_ask | is_free;
  assign reserve_slot[0] = !reserve_valid[0];
  assign reserve_slot[1] = !reserve_valid[1] & reserve_valid[0];
  assign reserve_slot[2] = !reserve_valid[2] & (&reserve_valid[1:0]);
  assign reserve_slot[3] = !reserve_valid[3] & (&reserve_valid[2:0]);
  assign grant_enable = (free_count > {3'd0, reserved}) & !(&reserve_valid);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reserve_valid <= 4'd0;
    end
    else begin
      reserve_valid <= (reserve_valid & ~(reserve_hit & {4{reserve_resolve}}))
                     | (reserve_slot & {4{grant_commit}});
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (grant_commit && reserve_slot[s]) begin
        reserve_task[s] <= grant_candidate;
      end
    end
  end

  // WAITING VECTOR
  // One write a cycle. The request in the write stage has it first, and a grant commits only in a
  // cycle without an S6 request there. A sequence end clears the mark when the task wants no more,
  // also when it finds no entry, so a task that completes without R2Ts keeps no mark.
  always_comb begin
    decide_waiting_write = is_free | is_ask | (is_complete & (decide_empty | (decide_found & !decide_more)));
    decide_waiting_value = is_ask & wants & (!available | (decide_more & decide_count_more));
  end

  assign waiting_write = decide_waiting_write | grant_commit;
  assign waiting_index = decide_waiting_write ? decide_task : grant_candidate;
  assign waiting_value = decide_waiting_write & decide_waiting_value;

  // The bit select is shared by the 32 groups, and only the group being written is clocked.
  for (genvar b = 0; b < 32; b++) begin : waiting_select
    assign waiting_set[b]  = core_rst_n & waiting_value & (waiting_index[4:0] == 5'(b));
    assign waiting_keep[b] = core_rst_n & (waiting_index[4:0] != 5'(b));
  end

  for (genvar g = 0; g < 32; g++) begin : waiting_bank
    logic        group_clock;
    logic [31:0] bits;

    clock_gate group_gate (
      .clock       (clk),
      .enable      ((waiting_write & (waiting_index[9:5] == 5'(g))) | !core_rst_n),
      .test_enable (scan_en),
      .gated_clock (group_clock)
    );

    always_ff @(posedge group_clock) begin
      bits <= waiting_set | (waiting_keep & bits);
    end

    assign waiting[32*g +: 32] = bits;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        waiting_group[g] <= 1'b0;
      end
      else begin
        waiting_group[g] <= |bits;
      end
    end
  end

  // GRANT SEARCH
  // Round robin by slot number from the pointer, in three steps: the group of 32 slots from the
  // registered group flags, the slot within the group, and the commit, which checks that the slot
  // was not written meanwhile. A group that turns out empty moves the pointer past it.
  assign group_upper = waiting_group & ({32{1'b1}} << grant_pointer[9:5]);
  assign group_choice = (|group_upper) ? first_index(group_upper) : first_index(waiting_group);

  always_comb begin
    row = 32'd0;
    for (int g = 0; g < 32; g++) begin
      row = row | ({32{grant_group_select[g]}} & waiting[32*g +: 32]);
    end
  end

  assign row_upper = grant_same_group ? row & ({32{1'b1}} << grant_pointer[4:0]) : row;
  assign row_found = |row_upper;
  assign row_choice = first_index(row_upper);
  assign grant_candidate = {grant_group, grant_bit};
  assign grant_hit = grant_seen_write & (grant_seen_task == grant_candidate);
  assign grant_commit = (grant_state == GRANT_COMMIT) & !grant_hit & grant_enable
                      & !(decide_valid & decide_from_s6);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grant_state   <= GRANT_GROUP;
      grant_pointer <= 10'd0;
      grant_valid   <= 1'b0;
    end
    else begin
      case (grant_state)
        GRANT_GROUP: begin
          if (grant_enable && (|waiting_group)) begin
            grant_state <= GRANT_ROW;
          end
        end
        GRANT_ROW: begin
          if (row_found) begin
            grant_state <= GRANT_COMMIT;
          end
          else begin
            grant_state   <= GRANT_GROUP;
            grant_pointer <= {grant_group + 5'd1, 5'd0};
          end
        end
        GRANT_COMMIT: begin
          if (grant_commit) begin
            grant_state   <= GRANT_OFFER;
            grant_pointer <= grant_candidate + 10'd1;
            grant_valid   <= 1'b1;
          end
          else begin
            grant_state <= GRANT_GROUP;
          end
        end
        default: begin
          if (grant_ready) begin
            grant_state <= GRANT_GROUP;
            grant_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // The write stage's waiting write in the row cycle is kept for the commit's check.
  always_ff @(posedge clk) begin
    if (grant_state == GRANT_GROUP) begin
      grant_group        <= group_choice;
      grant_group_select <= 32'd1 << group_choice;
      grant_same_group   <= group_choice == grant_pointer[9:5];
    end
    if (grant_state == GRANT_ROW) begin
      grant_bit        <= row_choice;
      grant_seen_write <= decide_waiting_write;
      grant_seen_task  <= decide_task;
    end
    if (grant_commit) begin
      grant_task <= grant_candidate;
    end
  end

endmodule
