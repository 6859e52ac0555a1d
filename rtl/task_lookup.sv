// Header slot choice, TTT decode and ITT hash lookup (stages S1 and S2).
module task_lookup (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         sweep_active,
  input  logic [7:0]   sweep_row,

  input  logic         header_valid,
  input  logic [15:0]  header_conn,
  input  logic [31:0]  header_ttt,
  input  logic [31:0]  header_itt,
  input  logic [31:0]  header_datasn,
  input  logic [31:0]  header_offset,
  input  logic [23:0]  header_length,
  input  logic         header_final,
  input  logic [7:0]   header_set,
  output logic         header_take,
  output logic         header_hold,

  input  logic         operation_valid,
  input  logic         operation_first,
  input  logic [1:0]   operation_kind,
  input  logic [9:0]   operation_task,
  input  logic [15:0]  operation_tag,
  input  logic [15:0]  operation_conn,
  input  logic [31:0]  operation_itt,
  input  logic [7:0]   operation_set,
  input  logic         operation_insert,
  output logic         operation_take,

  output logic         lookup_valid,
  output logic [9:0]   lookup_task,
  output logic [119:0] lookup_item,
  output logic         lookup_read,
  output logic         lookup_write,
  output logic         lookup_resolved,
  input  logic         lookup_advance,

  input  logic         hash_valid,
  input  logic         hash_insert,
  input  logic [7:0]   hash_set,
  input  logic [1:0]   hash_way,
  input  logic         hash_commit
);

  localparam logic [1:0] KIND_DATA     = 2'd0;
  localparam logic [1:0] KIND_NEW_TASK = 2'd1;
  localparam logic [1:0] KIND_GRANT    = 2'd3;

  // S1 REGISTER
  logic         s1_valid;
  logic [1:0]   s1_kind;
  logic [31:0]  s1_ttt;
  logic [15:0]  s1_conn;
  logic [31:0]  s1_itt;
  logic [7:0]   s1_set;
  logic [31:0]  s1_datasn;
  logic [31:0]  s1_offset;
  logic [23:0]  s1_length;
  logic         s1_final;
  logic         s1_insert;
  logic         s1_read;
  logic         s1_move;
  logic         read_done;

  // S2 REGISTER
  logic         s2_valid;
  logic [1:0]   s2_kind;
  logic [9:0]   s2_task;
  logic [15:0]  s2_tag;
  logic         s2_form;
  logic         s2_hashed;
  logic [15:0]  s2_conn;
  logic [31:0]  s2_itt;
  logic [7:0]   s2_set;
  logic [31:0]  s2_datasn;
  logic [31:0]  s2_offset;
  logic [23:0]  s2_length;
  logic         s2_final;
  logic         s2_insert;
  logic         s2_resolved;
  logic         s2_hit;
  logic         s2_free;
  logic [1:0]   s2_way;

  // SLOT CHOICE
  // An item enters only an empty S1 and not while S2 holds, so two items are at least two stages apart.
  logic slot_open;
  logic admit;

  assign slot_open      = ~s1_valid & (~s2_valid | lookup_advance);
  assign operation_take = slot_open & operation_valid & (operation_first | ~header_valid);
  assign header_take    = slot_open & header_valid & ~operation_take;
  assign header_hold    = ~slot_open | (operation_valid & operation_first);
  assign admit          = operation_take | header_take;

  // S1
  logic s1_clock;

  clock_gate s1_gate (
    .clock       (clk),
    .enable      (admit | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clock (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_datasn <= header_datasn;
    s1_offset <= header_offset;
    s1_length <= header_length;
    s1_final  <= header_final;
    if (operation_take) begin
      s1_kind   <= operation_kind;
      s1_ttt    <= {6'd0, operation_tag, operation_task};
      s1_conn   <= operation_conn;
      s1_itt    <= operation_itt;
      s1_set    <= operation_set;
      s1_insert <= operation_insert;
    end else begin
      s1_kind   <= KIND_DATA;
      s1_ttt    <= header_ttt;
      s1_conn   <= header_conn;
      s1_itt    <= header_itt;
      s1_set    <= header_set;
      s1_insert <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
    end else if (admit) begin
      s1_valid <= 1'b1;
    end else if (s1_move) begin
      s1_valid <= 1'b0;
    end
  end

  logic s1_hashed;

  assign s1_hashed = (s1_kind == KIND_DATA) & (s1_ttt == 32'hFFFF_FFFF);
  assign s1_read   = s1_hashed | s1_insert;
  assign s1_move   = s1_valid & (~s1_read | read_done) & (~s2_valid | lookup_advance);

  // HASH INPUT FLOPS
  // A committed hash write takes the flops before any read, and an S1 item whose read was displaced reads again.
  logic         next_read;
  logic [7:0]   next_set;
  logic [7:0]   hash_address;
  logic [3:0]   hash_enable;
  logic [3:0]   hash_write;
  logic [63:0]  hash_data;
  logic         flop_insert;
  logic         flop_remove;
  logic [1:0]   flop_way;

  logic         pending_valid;
  logic [7:0]   pending_set;
  logic [15:0]  pending_conn;
  logic [31:0]  pending_itt;
  logic [9:0]   pending_task;

  assign next_read = admit ? (operation_take ? operation_insert : (header_ttt == 32'hFFFF_FFFF)) : (s1_valid & ~s1_move & s1_read);
  assign next_set  = admit ? (operation_take ? operation_set : header_set) : s1_set;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hash_enable <= 4'd0;
      hash_write  <= 4'd0;
      flop_insert <= 1'b0;
      flop_remove <= 1'b0;
      read_done   <= 1'b0;
    end else if (sweep_active) begin
      hash_enable <= 4'hF;
      hash_write  <= 4'hF;
      flop_insert <= 1'b0;
      flop_remove <= 1'b0;
      read_done   <= 1'b0;
    end else if (hash_commit) begin
      hash_enable <= 4'd1 << hash_way;
      hash_write  <= 4'd1 << hash_way;
      flop_insert <= hash_insert;
      flop_remove <= ~hash_insert;
      read_done   <= 1'b0;
    end else begin
      hash_enable <= {4{next_read}};
      hash_write  <= 4'd0;
      flop_insert <= 1'b0;
      flop_remove <= 1'b0;
      read_done   <= next_read;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      hash_address <= sweep_row;
      hash_data    <= 64'd0;
    end else if (hash_commit) begin
      hash_address <= hash_set;
      hash_data    <= hash_insert ? {5'd0, 1'b1, pending_conn, pending_itt, pending_task} : 64'd0;
      flop_way     <= hash_way;
    end else begin
      hash_address <= next_set;
    end
  end

  // HASH WAYS
  logic [63:0] way_data [4];

  for (genvar way = 0; way < 4; way++) begin : g_way
    sram_256x64 ram (
      .clk          (clk),
      .chip_enable  (hash_enable[way]),
      .write_enable (hash_write[way]),
      .address      (hash_address),
      .write_data   (hash_data),
      .read_data    (way_data[way])
    );
  end

  // S2 WAY COMPARE
  logic [3:0]  way_valid;
  logic [3:0]  way_removed;
  logic [3:0]  way_match;
  logic        pending_match;
  logic        compare_hit;
  logic [9:0]  compare_task;
  logic        compare_free;
  logic [1:0]  compare_way;

  for (genvar way = 0; way < 4; way++) begin : g_compare
    assign way_valid[way]   = way_data[way][58];
    assign way_removed[way] = (flop_remove & (flop_way == 2'(way)) & (hash_address == s2_set))
                            | (hash_valid & ~hash_insert & (hash_way == 2'(way)) & (hash_set == s2_set));
    assign way_match[way]   = way_valid[way] & ~way_removed[way]
                            & (way_data[way][57:42] == s2_conn) & (way_data[way][41:10] == s2_itt);
  end

  assign pending_match = pending_valid & (pending_set == s2_set) & (pending_conn == s2_conn) & (pending_itt == s2_itt);
  assign compare_hit   = pending_match | (|way_match);

  assign compare_task = pending_match ? pending_task
                      : ({10{way_match[0]}} & way_data[0][9:0])
                      | ({10{way_match[1]}} & way_data[1][9:0])
                      | ({10{way_match[2]}} & way_data[2][9:0])
                      | ({10{way_match[3]}} & way_data[3][9:0]);

  assign compare_free = ~&way_valid;
  assign compare_way  = ~way_valid[0] ? 2'd0
                      : ~way_valid[1] ? 2'd1
                      : ~way_valid[2] ? 2'd2
                      : 2'd3;

  // S2 RESULT
  logic       use_compare;
  logic       found;
  logic       inserting;
  logic [1:0] insert_way;

  assign use_compare = s2_valid & ~s2_resolved;

  assign lookup_task = (use_compare & s2_hashed) ? compare_task : s2_task;
  assign found       = s2_hashed ? (use_compare ? compare_hit : s2_hit) : s2_form;
  assign inserting   = s2_insert & (use_compare ? compare_free : s2_free);
  assign insert_way  = use_compare ? compare_way : s2_way;

  assign lookup_valid    = s2_valid;
  assign lookup_read     = found & (s2_kind != KIND_NEW_TASK);
  assign lookup_write    = found & (s2_kind != KIND_GRANT);
  assign lookup_resolved = ~(use_compare & s2_hashed);

  assign lookup_item = {insert_way, inserting, s2_final, s2_length, s2_offset, s2_datasn, s2_set, s2_tag, s2_hashed, found, s2_kind};

  // S2 REGISTER LOAD
  logic s2_clock;

  clock_gate s2_gate (
    .clock       (clk),
    .enable      (s1_move | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clock (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_kind   <= s1_kind;
    s2_tag    <= s1_ttt[25:10];
    s2_form   <= (s1_ttt[31:26] == 6'd0);
    s2_hashed <= s1_hashed;
    s2_conn   <= s1_conn;
    s2_itt    <= s1_itt;
    s2_set    <= s1_set;
    s2_datasn <= s1_datasn;
    s2_offset <= s1_offset;
    s2_length <= s1_length;
    s2_final  <= s1_final;
    s2_insert <= s1_insert;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s2_valid    <= 1'b0;
      s2_resolved <= 1'b0;
    end else if (s1_move) begin
      s2_valid    <= 1'b1;
      s2_resolved <= 1'b0;
    end else if (lookup_advance) begin
      s2_valid    <= 1'b0;
      s2_resolved <= 1'b0;
    end else if (s2_valid) begin
      s2_resolved <= 1'b1;
    end
  end

  // An item held in S2 keeps its compare result, because the hash read data lasts one cycle.
  always_ff @(posedge clk) begin
    if (s1_move) begin
      s2_task <= s1_ttt[9:0];
    end else if (use_compare) begin
      s2_task <= lookup_task;
      s2_hit  <= compare_hit;
      s2_free <= compare_free;
      s2_way  <= compare_way;
    end
  end

  // PENDING INSERT
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
    end else if (lookup_advance && inserting) begin
      pending_valid <= 1'b1;
    end else if (flop_insert) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_advance && inserting) begin
      pending_set  <= s2_set;
      pending_conn <= s2_conn;
      pending_itt  <= s2_itt;
      pending_task <= s2_task;
    end
  end

endmodule
