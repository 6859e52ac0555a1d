// Self-checking top-level testbench of the Data-Out sequencing engine.
module dataout_engine_tb;
  import dataout_reference::*;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;
  real  period_ns;

  // DUT PORTS
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         rx_hdr_valid;
  logic         rx_hdr_ready;
  logic [15:0]  rx_hdr_conn;
  logic [31:0]  rx_hdr_ttt;
  logic [31:0]  rx_hdr_itt;
  logic [31:0]  rx_hdr_datasn;
  logic [31:0]  rx_hdr_offset;
  logic [23:0]  rx_hdr_length;
  logic         rx_hdr_final;
  logic         rx_data_valid;
  logic         rx_data_ready;
  logic [255:0] rx_data;
  logic         rx_data_last;
  logic         rx_active;
  logic         setup_valid;
  logic         setup_ready;
  logic [255:0] setup_data;
  logic         setup_abort_done;
  logic [9:0]   setup_abort_task;
  logic         r2t_valid;
  logic         r2t_ready;
  logic [31:0]  r2t_itt;
  logic [31:0]  r2t_ttt;
  logic [31:0]  r2t_sn;
  logic [31:0]  r2t_offset;
  logic [23:0]  r2t_length;
  logic         r2t_recovery;
  logic         place_valid;
  logic [63:0]  place_addr;
  logic [255:0] place_data;
  logic [31:0]  place_byte_en;
  logic [9:0]   place_task;
  logic         place_last;
  logic         place_active;
  logic         place_credit;

  dataout_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .rx_hdr_valid     (rx_hdr_valid),
    .rx_hdr_ready     (rx_hdr_ready),
    .rx_hdr_conn      (rx_hdr_conn),
    .rx_hdr_ttt       (rx_hdr_ttt),
    .rx_hdr_itt       (rx_hdr_itt),
    .rx_hdr_datasn    (rx_hdr_datasn),
    .rx_hdr_offset    (rx_hdr_offset),
    .rx_hdr_length    (rx_hdr_length),
    .rx_hdr_final     (rx_hdr_final),
    .rx_data_valid    (rx_data_valid),
    .rx_data_ready    (rx_data_ready),
    .rx_data          (rx_data),
    .rx_data_last     (rx_data_last),
    .rx_active        (rx_active),
    .setup_valid      (setup_valid),
    .setup_ready      (setup_ready),
    .setup_data       (setup_data),
    .setup_abort_done (setup_abort_done),
    .setup_abort_task (setup_abort_task),
    .r2t_valid        (r2t_valid),
    .r2t_ready        (r2t_ready),
    .r2t_itt          (r2t_itt),
    .r2t_ttt          (r2t_ttt),
    .r2t_sn           (r2t_sn),
    .r2t_offset       (r2t_offset),
    .r2t_length       (r2t_length),
    .r2t_recovery     (r2t_recovery),
    .place_valid      (place_valid),
    .place_addr       (place_addr),
    .place_data       (place_data),
    .place_byte_en    (place_byte_en),
    .place_task       (place_task),
    .place_last       (place_last),
    .place_active     (place_active),
    .place_credit     (place_credit)
  );

  // BENCH TYPES
  typedef enum int {ITEM_TASK, ITEM_SNACK, ITEM_ABORT, ITEM_REGISTER, ITEM_OTHER} item_kind_e;

  typedef enum int {
    ACT_NONE,
    ACT_LOSE,
    ACT_DUPLICATE,
    ACT_BAD_DATASN,
    ACT_BAD_FINAL,
    ACT_LONG,
    ACT_EMPTY,
    ACT_DATASN_HIGH
  } action_e;

  typedef struct {
    header_t h;
    int      slot;
    bit      timed;
  } header_item_t;

  typedef struct {
    bit [255:0] data;
    bit         last;
    bit         first;
    bit         timed;
    int         pdu;
  } beat_t;

  typedef struct {
    bit [255:0] packet;
    int         slot;
    item_kind_e kind;
    int         set;
  } setup_item_t;

  typedef struct {
    int     sn;
    longint offset;
    longint length;
    longint sent;
    longint datasn;
    bit     unsolicited;
  } send_t;

  typedef struct {
    int     slot;
    int     sn;
    longint offset;
    longint length;
    bit     recovery;
    longint cycle;
  } r2t_entry_t;

  typedef struct {
    longint  offset;
    action_e action;
  } injection_t;

  typedef struct {
    int        slot;
    bit [15:0] conn;
    bit [31:0] itt;
    bit        itt_given;
    bit [15:0] tag;
    bit [51:0] base;
    longint    edtl;
    longint    first_burst;
    longint    max_burst;
    int        max_outstanding;
    bit        initial_r2t;
    longint    immediate_length;
    int        pdu_size;
    bit        hold;
    bit        respond;
  } options_t;

  // BENCH STATE
  dataout_model model;
  prng          rng;
  string        test_name;
  int           seed;
  bit           trace;
  longint       cycle;
  longint       max_cycles;
  longint       last_progress;
  bit           failed;
  bit           outputs_valid;
  int           reset_cycles_left;
  bit           rst_sampled_low;
  bit           scramble;
  int           scramble_recovery_off;
  int           scramble_writes;
  int           scramble_r2ts;
  longint       reset_release;
  int           resets;

  // Channels
  header_item_t header_queue[$];
  beat_t        payload_queue[$];
  setup_item_t  setup_queue[$];
  bit           header_presented;
  bit           payload_presented;
  bit           setup_presented;
  bit           header_block;
  bit           payload_block;
  bit           setup_block;
  bit           offer_at_active;
  int           header_bubble_pct;
  int           payload_bubble_pct;
  int           setup_bubble_pct;
  int           lookahead;

  // R2T receiver
  int           r2t_ready_pct;
  bit           r2t_block;
  bit           r2t_seen;
  bit [152:0]   r2t_held;
  r2t_entry_t   r2t_log[$];

  // Buffer manager
  int           credit_initial;
  int           credit_delay_min;
  int           credit_delay_max;
  int           credit_start_delay;
  bit           credit_hold;
  int           credits_out;
  int           credit_initial_left;
  longint       credit_start;
  longint       credit_due[$];
  bit           place_active_seen;
  bit           rx_active_seen;
  int           sweep_rx_active;
  int           sweep_place_active;
  bit           credit_in_sweep;
  bit           credit_at_active;

  // Initiator
  bit           task_open[1024];
  bit           task_hold[1024];
  bit           task_respond[1024];
  bit [15:0]    task_tag[1024];
  bit [15:0]    task_conn[1024];
  bit [31:0]    task_itt[1024];
  int           task_stamp[1024];
  int           task_pdu_size[1024];
  int           queued_headers[1024];
  longint       task_activity[1024];
  bit           task_listed[1024];
  int           headers_taken[1024];
  int           received_sn[1024];
  send_t        sends[1024][$];
  r2t_entry_t   deferred[1024][$];
  injection_t   injections[1024][$];
  int           ready_slots[$];
  int           open_slots[$];
  int           loss_pct;
  int           duplicate_pct;
  int           bad_datasn_pct;
  int           bad_final_pct;
  bit           timing_armed;
  int           pdu_count;

  // Command processor
  bit           slot_reserved[1024];
  int           reserved_count;
  bit [15:0]    slot_tag[1024];
  options_t     slot_options[1024];
  longint       setup_taken[1024];
  longint       first_header_taken[1024];
  bit [31:0]    itt_counter;
  bit           snack_timer;
  int           snack_timeout;
  bit           snack_queued[1024];
  int           snacks_sent;

  // Hash removals not yet known to have left the pipeline
  typedef struct {
    int     set;
    longint write_mark;
    longint beat_mark;
    longint clear_since;
  } removal_watch_t;
  removal_watch_t removal_watch[$];
  longint       beats_owed;
  bit           removal_gate;

  // Measurements
  longint       header_count;
  longint       last_header_edge;
  longint       beat_count;
  longint       write_count;
  longint       r2t_count;
  longint       setup_count;
  longint       abort_done_count;
  longint       tasks_completed;
  longint       timed_header[int];
  longint       timed_beat[int];
  int           latency_checks;
  int           latency_max;
  int           latency_first;
  int           hdr_ready_low_cycles;
  int           data_ready_low_cycles;
  int           setup_ready_low_cycles;

  // REPORTING
  function automatic void fail(string message);
    if (!failed)
      $display("[cycle %0d] BENCH FAIL %s: %s", cycle, test_name, message);
    failed = 1;
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // INITIAL STATE
  function automatic void initialize();
    cycle = 0;
    max_cycles = 400000;
    last_progress = 0;
    failed = 0;
    outputs_valid = 0;
    reset_cycles_left = 0;
    rst_sampled_low = 0;
    scramble = 0;
    scramble_recovery_off = 0;
    scramble_writes = 0;
    scramble_r2ts = 0;
    reset_release = 0;
    resets = 0;
    header_queue.delete();
    payload_queue.delete();
    setup_queue.delete();
    header_presented = 0;
    payload_presented = 0;
    setup_presented = 0;
    header_block = 0;
    payload_block = 0;
    setup_block = 0;
    offer_at_active = 0;
    header_bubble_pct = 0;
    payload_bubble_pct = 0;
    setup_bubble_pct = 0;
    lookahead = 8;
    r2t_ready_pct = 100;
    r2t_block = 0;
    r2t_seen = 0;
    r2t_held = '0;
    r2t_log.delete();
    credit_initial = 64;
    credit_delay_min = 2;
    credit_delay_max = 2;
    credit_start_delay = 0;
    credit_hold = 0;
    credits_out = 0;
    credit_initial_left = 0;
    credit_start = 0;
    credit_due.delete();
    place_active_seen = 0;
    rx_active_seen = 0;
    sweep_rx_active = -1;
    sweep_place_active = -1;
    credit_in_sweep = 0;
    credit_at_active = 0;
    for (int i = 0; i < 1024; i++) begin
      task_open[i] = 0;
      task_hold[i] = 0;
      task_respond[i] = 1;
      task_tag[i] = 0;
      task_conn[i] = 0;
      task_itt[i] = 0;
      task_stamp[i] = 0;
      task_pdu_size[i] = 512;
      queued_headers[i] = 0;
      task_activity[i] = 0;
      task_listed[i] = 0;
      headers_taken[i] = 0;
      received_sn[i] = -1;
      sends[i].delete();
      deferred[i].delete();
      injections[i].delete();
      slot_reserved[i] = 0;
      slot_tag[i] = 0;
      setup_taken[i] = -1;
      first_header_taken[i] = -1;
      snack_queued[i] = 0;
    end
    ready_slots.delete();
    open_slots.delete();
    loss_pct = 0;
    duplicate_pct = 0;
    bad_datasn_pct = 0;
    bad_final_pct = 0;
    timing_armed = 0;
    pdu_count = 0;
    reserved_count = 0;
    itt_counter = 0;
    snack_timer = 1;
    snack_timeout = 64;
    snacks_sent = 0;
    header_count = 0;
    last_header_edge = 0;
    beat_count = 0;
    write_count = 0;
    r2t_count = 0;
    setup_count = 0;
    abort_done_count = 0;
    tasks_completed = 0;
    timed_header.delete();
    timed_beat.delete();
    removal_watch.delete();
    beats_owed = 0;
    removal_gate = 1;
    latency_checks = 0;
    latency_max = 0;
    latency_first = -1;
    hdr_ready_low_cycles = 0;
    data_ready_low_cycles = 0;
    setup_ready_low_cycles = 0;
  endfunction

  initial begin
    clk = 0;
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    rx_hdr_valid = 0;
    rx_hdr_conn = '0;
    rx_hdr_ttt = '0;
    rx_hdr_itt = '0;
    rx_hdr_datasn = '0;
    rx_hdr_offset = '0;
    rx_hdr_length = '0;
    rx_hdr_final = 0;
    rx_data_valid = 0;
    rx_data = '0;
    rx_data_last = 0;
    setup_valid = 0;
    setup_data = '0;
    r2t_ready = 0;
    place_credit = 0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // SLOT BOOKKEEPING
  function automatic void reserve(int slot);
    if (!slot_reserved[slot])
      reserved_count++;
    slot_reserved[slot] = 1;
  endfunction

  function automatic void release_slot(int slot);
    if (slot_reserved[slot])
      reserved_count--;
    slot_reserved[slot] = 0;
    task_open[slot] = 0;
    task_listed[slot] = 0;
    sends[slot].delete();
    deferred[slot].delete();
    injections[slot].delete();
  endfunction

  function automatic void bench_reset();
    model.reset();
    header_queue.delete();
    payload_queue.delete();
    setup_queue.delete();
    header_presented = 0;
    payload_presented = 0;
    setup_presented = 0;
    for (int i = 0; i < 1024; i++) begin
      release_slot(i);
      task_hold[i] = 0;
      task_respond[i] = 1;
      queued_headers[i] = 0;
      headers_taken[i] = 0;
      snack_queued[i] = 0;
    end
    ready_slots.delete();
    open_slots.delete();
    timed_header.delete();
    timed_beat.delete();
    credit_due.delete();
    credits_out = 0;
    credit_initial_left = 0;
    r2t_seen = 0;
    removal_watch.delete();
    beats_owed = beat_count;
    resets++;
  endfunction

  // INITIATOR
  function automatic void push_pdu(int slot, bit [31:0] ttt, bit [15:0] conn, bit [31:0] itt, longint datasn,
                                   longint offset, longint length, bit final_flag, int stamp, bit timed);
    header_item_t item;
    beat_t beat;
    longint beats;
    longint position;
    bit [7:0] value;
    pdu_count++;
    item.h.conn = conn;
    item.h.ttt = ttt;
    item.h.itt = itt;
    item.h.datasn = 32'(datasn);
    item.h.offset = 32'(offset);
    item.h.length = 24'(length);
    item.h.final_flag = final_flag;
    item.h.instance_id = stamp;
    item.h.pdu = pdu_count;
    item.slot = slot;
    item.timed = timed;
    header_queue.push_back(item);
    if (slot >= 0)
      queued_headers[slot]++;
    beats = (length + 31) / 32;
    for (longint j = 0; j < beats; j++) begin
      for (int i = 0; i < 32; i++) begin
        position = 32 * j + i;
        value = pattern_byte(stamp, offset + position);
        beat.data[8*i +: 8] = (position < length) ? value : ~value;
      end
      beat.last = (j == beats - 1);
      beat.first = (j == 0);
      beat.timed = timed;
      beat.pdu = pdu_count;
      payload_queue.push_back(beat);
    end
  endfunction

  function automatic void list_ready(int slot);
    if (!task_listed[slot]) begin
      task_listed[slot] = 1;
      ready_slots.push_back(slot);
    end
  endfunction

  function automatic void add_send(int slot, int sn, longint offset, longint length, bit unsolicited);
    send_t s;
    int position;
    s.sn = sn;
    s.offset = offset;
    s.length = length;
    s.sent = 0;
    s.datasn = 0;
    s.unsolicited = unsolicited;
    position = sends[slot].size();
    for (int i = 0; i < sends[slot].size(); i++) begin
      if (sends[slot][i].sn == sn && !unsolicited && !sends[slot][i].unsolicited) begin
        sends[slot][i] = s;
        list_ready(slot);
        return;
      end
      if (sends[slot][i].sn > sn && position == sends[slot].size())
        position = i;
    end
    sends[slot].insert(position, s);
    list_ready(slot);
  endfunction

  function automatic action_e choose_action(int slot, longint offset, bit unsolicited, bit final_flag);
    action_e action;
    foreach (injections[slot][i]) begin
      if (injections[slot][i].offset == offset) begin
        action = injections[slot][i].action;
        injections[slot].delete(i);
        return action;
      end
    end
    if (loss_pct > 0 && rng.chance(loss_pct) && !(unsolicited && final_flag))
      return ACT_LOSE;
    if (duplicate_pct > 0 && rng.chance(duplicate_pct))
      return ACT_DUPLICATE;
    if (bad_datasn_pct > 0 && rng.chance(bad_datasn_pct))
      return ACT_BAD_DATASN;
    if (bad_final_pct > 0 && rng.chance(bad_final_pct))
      return ACT_BAD_FINAL;
    return ACT_NONE;
  endfunction

  function automatic void emit_one(int slot);
    send_t s;
    longint length;
    longint offset;
    longint datasn;
    bit final_flag;
    bit [31:0] ttt;
    int stamp;
    int corrupt;
    action_e action;
    s = sends[slot][0];
    length = min2(longint'(task_pdu_size[slot]), s.length - s.sent);
    offset = s.offset + s.sent;
    datasn = s.datasn;
    final_flag = (s.sent + length == s.length);
    ttt = s.unsolicited ? UNSOLICITED_TTT : {6'b0, task_tag[slot], 10'(slot)};
    sends[slot][0].sent = s.sent + length;
    sends[slot][0].datasn = s.datasn + 1;
    if (final_flag)
      void'(sends[slot].pop_front());
    stamp = task_stamp[slot];
    corrupt = stamp + 32'h4000_0000;
    action = choose_action(slot, offset, s.unsolicited, final_flag);
    case (action)
      ACT_LOSE: begin
      end
      ACT_DUPLICATE: begin
        push_pdu(slot, ttt, task_conn[slot], task_itt[slot], datasn, offset, length, final_flag, stamp, 0);
        push_pdu(slot, ttt, task_conn[slot], task_itt[slot], datasn, offset, length, final_flag, stamp, 0);
      end
      ACT_BAD_DATASN:
        push_pdu(slot, ttt, task_conn[slot], task_itt[slot], datasn + 1, offset, length, final_flag, corrupt, 0);
      ACT_BAD_FINAL:
        push_pdu(slot, ttt, task_conn[slot], task_itt[slot], datasn, offset, length, !final_flag, corrupt, 0);
      ACT_LONG:
        push_pdu(slot, ttt, task_conn[slot], task_itt[slot], datasn, offset, length + 32, final_flag, corrupt, 0);
      ACT_EMPTY: begin
        push_pdu(slot, ttt, task_conn[slot], task_itt[slot], datasn, offset, 0, 0, corrupt, 0);
        push_pdu(slot, ttt, task_conn[slot], task_itt[slot], datasn, offset, length, final_flag, stamp, 0);
      end
      ACT_DATASN_HIGH: begin
        push_pdu(slot, ttt, task_conn[slot], task_itt[slot], datasn + 65536, offset, length, final_flag, corrupt, 0);
        push_pdu(slot, ttt, task_conn[slot], task_itt[slot], 32'hFFFF_FFFF, offset, length, final_flag, corrupt, 0);
        push_pdu(slot, ttt, task_conn[slot], task_itt[slot], datasn, offset, length, final_flag, stamp, timing_armed);
      end
      default:
        push_pdu(slot, ttt, task_conn[slot], task_itt[slot], datasn, offset, length, final_flag, stamp, timing_armed);
    endcase
  endfunction

  function automatic void emit();
    int tries;
    int slot;
    tries = ready_slots.size();
    while (header_queue.size() < lookahead && tries > 0) begin
      slot = ready_slots.pop_front();
      tries--;
      if (!task_open[slot] || sends[slot].size() == 0) begin
        task_listed[slot] = 0;
        continue;
      end
      if (task_hold[slot]) begin
        ready_slots.push_back(slot);
        continue;
      end
      emit_one(slot);
      if (sends[slot].size() > 0)
        ready_slots.push_back(slot);
      else
        task_listed[slot] = 0;
      tries = ready_slots.size();
    end
  endfunction

  function automatic void initiator_register(int slot);
    options_t o;
    longint unsolicited_end;
    o = slot_options[slot];
    task_open[slot] = 1;
    task_tag[slot] = o.tag;
    task_conn[slot] = o.conn;
    task_itt[slot] = o.itt;
    task_stamp[slot] = model.tasks[slot].instance_id;
    task_pdu_size[slot] = o.pdu_size;
    task_activity[slot] = cycle;
    received_sn[slot] = -1;
    sends[slot].delete();
    deferred[slot].delete();
    unsolicited_end = min2(o.first_burst, o.edtl);
    if (!o.initial_r2t && unsolicited_end > o.immediate_length)
      add_send(slot, -1, o.immediate_length, unsolicited_end - o.immediate_length, 1);
    open_slots.push_back(slot);
  endfunction

  function automatic void initiator_r2t(r2t_entry_t entry);
    int slot;
    slot = entry.slot;
    if (!task_open[slot] || model.tasks[slot].state != SLOT_LIVE)
      return;
    task_activity[slot] = cycle;
    if (entry.sn > received_sn[slot])
      received_sn[slot] = entry.sn;
    if (!task_respond[slot]) begin
      deferred[slot].push_back(entry);
      return;
    end
    add_send(slot, entry.sn, entry.offset, entry.length, 0);
  endfunction

  function automatic void respond(int slot);
    task_respond[slot] = 1;
    while (deferred[slot].size() > 0)
      initiator_r2t(deferred[slot].pop_front());
  endfunction

  // COMMAND PROCESSOR
  function automatic options_t default_options();
    options_t o;
    o.slot = -1;
    o.conn = 16'h0001;
    o.itt = 0;
    o.itt_given = 0;
    o.tag = 0;
    o.base = 0;
    o.edtl = 4096;
    o.first_burst = 65536;
    o.max_burst = 4096;
    o.max_outstanding = 2;
    o.initial_r2t = 1;
    o.immediate_length = 0;
    o.pdu_size = 512;
    o.hold = 0;
    o.respond = 1;
    return o;
  endfunction

  function automatic int free_slot();
    int slot;
    for (int tries = 0; tries < 64; tries++) begin
      slot = rng.below(1024);
      if (!slot_reserved[slot] && model.tasks[slot].state == SLOT_FREE)
        return slot;
    end
    for (int i = 0; i < 1024; i++)
      if (!slot_reserved[i] && model.tasks[i].state == SLOT_FREE)
        return i;
    fail("no free task slot");
    return 0;
  endfunction

  function automatic bit [31:0] next_itt();
    itt_counter = itt_counter + 32'h0001_0003;
    if (itt_counter == 32'hFFFF_FFFF)
      itt_counter = 1;
    return itt_counter;
  endfunction

  function automatic bit [31:0] itt_for_set(bit [15:0] conn, int set);
    bit [31:0] itt;
    itt = next_itt();
    itt[7:0] = 8'(set) ^ conn[15:8] ^ conn[7:0] ^ itt[31:24] ^ itt[23:16] ^ itt[15:8];
    return itt;
  endfunction

  function automatic bit [51:0] random_base();
    return {1'b0, 19'(rng.next()), rng.next()};
  endfunction

  function automatic int start_task(options_t o);
    task_setup_t t;
    setup_item_t item;
    int slot;
    slot = (o.slot >= 0) ? o.slot : free_slot();
    if (slot_reserved[slot] || model.tasks[slot].state != SLOT_FREE)
      fail($sformatf("bench: task slot %0d is not free", slot));
    slot_tag[slot] = slot_tag[slot] + 16'd1;
    o.slot = slot;
    o.tag = slot_tag[slot];
    if (o.itt == 0 && !o.itt_given)
      o.itt = next_itt();
    if (o.base == 0)
      o.base = random_base();
    t.slot = slot;
    t.tag = o.tag;
    t.conn = o.conn;
    t.itt = o.itt;
    t.edtl = o.edtl;
    t.base = o.base;
    t.first_burst = o.first_burst;
    t.max_burst = o.max_burst;
    t.max_outstanding = o.max_outstanding;
    t.initial_r2t = o.initial_r2t;
    t.immediate_data = (o.immediate_length != 0);
    t.immediate_length = o.immediate_length;
    slot_options[slot] = o;
    task_hold[slot] = o.hold;
    task_respond[slot] = o.respond;
    setup_taken[slot] = -1;
    first_header_taken[slot] = -1;
    headers_taken[slot] = 0;
    reserve(slot);
    item.packet = task_packet(t);
    item.slot = slot;
    item.kind = ITEM_TASK;
    item.set = hash_set(o.conn, o.itt);
    setup_queue.push_back(item);
    return slot;
  endfunction

  function automatic void abort_task(int slot);
    setup_item_t item;
    options_t o;
    o = slot_options[slot];
    item.packet = abort_packet(slot, o.tag, o.conn, o.itt);
    item.slot = slot;
    item.kind = ITEM_ABORT;
    item.set = hash_set(o.conn, o.itt);
    reserve(slot);
    setup_queue.push_back(item);
  endfunction

  function automatic void send_snack(int slot, int sn, bit [15:0] tag);
    setup_item_t item;
    item.packet = snack_packet(slot, tag, sn);
    item.slot = slot;
    item.kind = ITEM_SNACK;
    item.set = -1;
    setup_queue.push_back(item);
    snacks_sent++;
  endfunction

  function automatic void send_raw(bit [255:0] packet, item_kind_e kind);
    setup_item_t item;
    item.packet = packet;
    item.slot = -1;
    item.kind = kind;
    item.set = -1;
    setup_queue.push_back(item);
  endfunction

  function automatic void write_register(bit [7:0] address, bit [31:0] value);
    send_raw(register_packet(address, value), ITEM_REGISTER);
  endfunction

  // A stuck sequence is one whose data has all been sent while the model still
  // expects more: its tail was lost, so the task timer asks for the R2T again.
  function automatic void task_timer();
    int count;
    int slot;
    task_record t;
    count = open_slots.size();
    for (int i = 0; i < count; i++) begin
      slot = open_slots.pop_front();
      if (!task_open[slot])
        continue;
      open_slots.push_back(slot);
      t = model.tasks[slot];
      if (!snack_timer || t.state != SLOT_LIVE || !t.soliciting || snack_queued[slot])
        continue;
      if (sends[slot].size() > 0 || queued_headers[slot] > 0 || deferred[slot].size() > 0 || task_hold[slot])
        continue;
      if (cycle - task_activity[slot] < snack_timeout)
        continue;
      if (!t.bursts.exists(t.current_sn) || t.bursts[t.current_sn].completed || model.owes(slot)
          || t.current_sn > received_sn[slot])
        continue;
      snack_queued[slot] = 1;
      task_activity[slot] = cycle;
      send_snack(slot, t.current_sn, t.tag);
    end
  endfunction

  // OBSERVE ONE EDGE
  function automatic void observe_place();
    string err;
    write_t matched;
    int slot;
    int latency;
    if (place_valid) begin
      last_progress = cycle;
      write_count++;
      credit_available: assert (credits_out > 0)
        else fail($sformatf("place_valid for task %0d without credit", place_task));
      credits_out--;
      latency = rng.range(credit_delay_min, credit_delay_max);
      if (credit_due.size() > 0 && credit_due[$] > cycle + latency)
        credit_due.push_back(credit_due[$]);
      else
        credit_due.push_back(cycle + latency);
      slot = int'(place_task);
      if (trace)
        note($sformatf("write task %0d addr %h byte_en %h last %0d", slot, place_addr, place_byte_en, place_last));
      err = model.place(slot, place_addr, place_byte_en, place_data, place_last, matched);
      if (err != "")
        fail(err);
      if (matched.first && timed_header.exists(matched.pdu)) begin
        // The write sampled at this edge was presented in the cycle before it.
        if (timed_beat.exists(matched.pdu) && timed_beat[matched.pdu] == timed_header[matched.pdu]) begin
          latency = int'(cycle - 1 - timed_header[matched.pdu]);
          latency_checks++;
          if (latency > latency_max)
            latency_max = latency;
          if (latency_first < 0)
            latency_first = latency;
          header_latency: assert (latency <= 9)
            else fail($sformatf("header of task %0d offset %0d taken at edge %0d, its first write presented in cycle %0d after it (limit 9)",
                                slot, longint'(place_addr - matched.buffer), timed_header[matched.pdu], latency));
        end
        timed_header.delete(matched.pdu);
        timed_beat.delete(matched.pdu);
      end
      if (place_last && model.tasks[slot].state == SLOT_FREE) begin
        tasks_completed++;
        release_slot(slot);
      end
    end
    if (place_credit && place_active)
      credits_out++;
  endfunction

  function automatic void observe_abort_done();
    string err;
    int slot;
    if (setup_abort_done) begin
      last_progress = cycle;
      slot = int'(setup_abort_task);
      if (trace)
        note($sformatf("abort done task %0d", slot));
      err = model.abort_done(slot);
      if (err != "")
        fail(err);
      abort_done_count++;
      if (model.tasks[slot].state == SLOT_FREE)
        release_slot(slot);
    end
  endfunction

  // An R2T counts as presented from the first edge that samples it, and is
  // handed to the initiator when it is taken.
  function automatic void observe_r2t();
    string err;
    r2t_entry_t entry;
    int slot;
    if (r2t_valid && !r2t_seen) begin
      r2t_seen = 1;
      if (trace)
        note($sformatf("R2T task %0d sn %0d offset %0d length %0d recovery %0d", r2t_ttt[9:0], r2t_sn, r2t_offset,
                       r2t_length, r2t_recovery));
      err = model.r2t(r2t_itt, r2t_ttt, r2t_sn, r2t_offset, r2t_length, r2t_recovery, cycle, slot);
      if (err != "")
        fail(err);
      r2t_held = {r2t_itt, r2t_ttt, r2t_sn, r2t_offset, r2t_length, r2t_recovery};
    end
    if (r2t_valid && r2t_seen)
      r2t_steady: assert ({r2t_itt, r2t_ttt, r2t_sn, r2t_offset, r2t_length, r2t_recovery} == r2t_held)
        else fail("an R2T changed on r2t_ before it was taken");
    if (r2t_valid && r2t_ready) begin
      last_progress = cycle;
      r2t_seen = 0;
      entry.slot = int'(r2t_ttt[9:0]);
      entry.sn = int'(r2t_sn);
      entry.offset = longint'(r2t_offset);
      entry.length = longint'(r2t_length);
      entry.recovery = r2t_recovery;
      entry.cycle = cycle;
      r2t_log.push_back(entry);
      r2t_count++;
      initiator_r2t(entry);
    end
  endfunction

  function automatic void observe_setup();
    string err;
    setup_item_t item;
    if (!setup_ready)
      setup_ready_low_cycles++;
    if (setup_valid && setup_ready) begin
      last_progress = cycle;
      item = setup_queue.pop_front();
      setup_presented = 0;
      setup_count++;
      err = model.setup(item.packet, cycle);
      if (err != "")
        fail(err);
      watch_removals();
      if (trace)
        note($sformatf("setup %s task %0d set %0d", item.kind.name(), item.slot, item.set));
      if (item.kind == ITEM_TASK) begin
        setup_taken[item.slot] = cycle;
        initiator_register(item.slot);
      end
      if (item.kind == ITEM_ABORT) begin
        task_open[item.slot] = 0;
        sends[item.slot].delete();
        deferred[item.slot].delete();
      end
      if (item.kind == ITEM_SNACK)
        snack_queued[item.slot] = 0;
    end
  endfunction

  function automatic void watch_removals();
    removal_watch_t watch;
    while (model.removals.size() > 0) begin
      removal_t removal;
      removal = model.removals.pop_front();
      watch.set = removal.set;
      watch.write_mark = removal.write_mark;
      watch.beat_mark = beats_owed;
      watch.clear_since = -1;
      removal_watch.push_back(watch);
    end
  endfunction

  // A removal has left the pipeline once every write and beat ahead of it has
  // gone and the pipeline has had time to drain.
  function automatic void settle_removals();
    for (int i = removal_watch.size() - 1; i >= 0; i--) begin
      if (removal_watch[i].clear_since < 0 && model.writes_consumed >= removal_watch[i].write_mark
          && beat_count >= removal_watch[i].beat_mark)
        removal_watch[i].clear_since = cycle;
      if (removal_watch[i].clear_since >= 0 && cycle - removal_watch[i].clear_since >= 64)
        removal_watch.delete(i);
    end
  endfunction

  function automatic int removals_in(int set);
    int count;
    count = 0;
    foreach (removal_watch[i])
      if (removal_watch[i].set == set)
        count++;
    return count;
  endfunction

  function automatic void observe_header();
    header_item_t item;
    verdict_e verdict;
    if (!rx_hdr_ready)
      hdr_ready_low_cycles++;
    if (rx_hdr_valid && rx_hdr_ready) begin
      last_progress = cycle;
      item = header_queue.pop_front();
      header_presented = 0;
      verdict = model.header(item.h, cycle);
      if (trace)
        note($sformatf("header task %0d ttt %h conn %h itt %h offset %0d length %0d datasn %0d final %0d: %s",
                       item.slot, item.h.ttt, item.h.conn, item.h.itt, item.h.offset, item.h.length, item.h.datasn,
                       item.h.final_flag, verdict.name()));
      beats_owed += (longint'(item.h.length) + 31) / 32;
      watch_removals();
      if (item.slot >= 0) begin
        queued_headers[item.slot]--;
        task_activity[item.slot] = cycle;
        headers_taken[item.slot]++;
        if (first_header_taken[item.slot] < 0)
          first_header_taken[item.slot] = cycle;
      end
      if (item.timed && verdict == ACCEPTED)
        timed_header[item.h.pdu] = cycle;
      header_count++;
      last_header_edge = cycle;
    end
  endfunction

  function automatic void observe_payload();
    beat_t beat;
    if (!rx_data_ready)
      data_ready_low_cycles++;
    if (rx_data_valid && rx_data_ready) begin
      last_progress = cycle;
      beat = payload_queue.pop_front();
      payload_presented = 0;
      if (beat.first && beat.timed)
        timed_beat[beat.pdu] = cycle;
      beat_count++;
    end
  endfunction

  function automatic void observe_active();
    if (rst_n && rst_sampled_low)
      reset_release = cycle;
    rst_sampled_low = !rst_n;
    if (place_active && !place_active_seen) begin
      place_active_seen = 1;
      sweep_place_active = int'(cycle - reset_release);
      sweep_place: assert (sweep_place_active >= 257 && sweep_place_active <= 261)
        else fail($sformatf("place_active first sampled high %0d edges after the first edge sampling rst_n high (rise 256 to 260 edges after it)",
                            sweep_place_active));
      credit_initial_left = credit_initial;
      credit_start = cycle + credit_start_delay;
    end
    if (!place_active && place_active_seen) begin
      place_active_seen = 0;
      credits_out = 0;
      credit_due.delete();
      credit_initial_left = 0;
    end
    if (rx_active && !rx_active_seen) begin
      rx_active_seen = 1;
      sweep_rx_active = int'(cycle - reset_release);
      sweep_length: assert (sweep_rx_active >= 257 && sweep_rx_active <= 261 && sweep_rx_active == sweep_place_active)
        else fail($sformatf("rx_active first sampled high %0d edges after the first edge sampling rst_n high, place_active %0d (both rise 256 to 260 edges after it, at one edge)",
                            sweep_rx_active, sweep_place_active));
    end
    if (!rx_active && rx_active_seen)
      rx_active_seen = 0;
  endfunction

  function automatic void observe();
    if (!outputs_valid) begin
      if (scramble && rst_n && setup_valid && setup_ready && setup_data[3:0] == 4'b0110 && setup_data[85:78] == 8'h00
          && !setup_data[86])
        scramble_recovery_off++;
      if (scramble && place_valid === 1'b1)
        scramble_writes++;
      if (scramble && r2t_valid === 1'b1 && r2t_ready)
        scramble_r2ts++;
      if (!rst_n) begin
        outputs_valid = 1;
        rst_sampled_low = 1;
        bench_reset();
      end
      return;
    end
    // The pulse must follow every write ahead of the abort, so it is checked
    // before this edge's write. A header taken at the edge of a new task or
    // abort is ordered first; a register write applies to that header.
    observe_abort_done();
    observe_place();
    observe_r2t();
    if (setup_valid && setup_ready && setup_queue.size() > 0 && setup_queue[0].kind == ITEM_REGISTER) begin
      observe_setup();
      observe_header();
    end
    else begin
      observe_header();
      observe_setup();
    end
    observe_payload();
    observe_active();
    if (!rst_n)
      bench_reset();
  endfunction

  // DRIVE THE NEXT CYCLE
  // A way freed by a removal still in the pipeline may look taken to a new task
  // of that set, and the order is free. New tasks of a set therefore wait for
  // such removals when the set could look full, and never meet an unsolicited
  // header of the set at one edge.
  function automatic bit same_set(header_item_t h, setup_item_t s);
    return s.kind == ITEM_TASK && h.h.ttt == UNSOLICITED_TTT && hash_set(h.h.conn, h.h.itt) == s.set;
  endfunction

  function automatic bit setup_waits(setup_item_t s);
    int pending;
    if (s.kind != ITEM_TASK || !removal_gate)
      return 0;
    pending = removals_in(s.set);
    return pending > 0 && model.set_occupancy(s.set) + pending >= 4;
  endfunction

  // Inputs that keep no protocol: small slot, tag, connection and ITT ranges, so that some packets set up
  // tasks and some headers find them, and now and then a register write that clears recovery_enable.
  function automatic void drive_scramble();
    bit [255:0] packet;
    rx_hdr_valid = rng.chance(50);
    rx_hdr_conn = 16'(rng.below(4));
    rx_hdr_ttt = rng.chance(30) ? UNSOLICITED_TTT : {6'b0, 16'(rng.below(2)), 10'(rng.below(4))};
    rx_hdr_itt = 32'(rng.below(4));
    rx_hdr_datasn = 32'(rng.chance(50) ? 0 : rng.below(4));
    rx_hdr_offset = 32'(rng.chance(50) ? 0 : 512 * rng.below(4));
    rx_hdr_length = 24'(rng.chance(50) ? 512 : rng.range(0, 1024));
    rx_hdr_final = rng.chance(50);
    rx_data_valid = rng.chance(70);
    for (int i = 0; i < 8; i++)
      rx_data[32*i +: 32] = rng.next();
    rx_data_last = rng.chance(20);
    for (int i = 0; i < 8; i++)
      packet[32*i +: 32] = rng.next();
    packet[1:0] = 2'(rng.below(4));
    packet[13:4] = 10'(rng.below(4));
    packet[29:14] = 16'(rng.below(2));
    packet[45:30] = 16'(rng.below(4));
    packet[77:46] = 32'(rng.below(4));
    if (packet[1:0] == 2'd0) begin
      packet[109:78] = 32'(512 * rng.range(1, 8));
      packet[185:162] = 24'(512 * rng.range(1, 4));
      packet[209:186] = 24'(512 * rng.range(1, 4));
      packet[225:210] = 16'(rng.range(0, 4));
      packet[251:228] = 24'(rng.chance(80) ? 0 : rng.below(512));
    end
    if (rng.chance(5))
      packet = register_packet(8'h00, 32'h0);
    setup_valid = rng.chance(30);
    setup_data = packet;
    r2t_ready = rng.chance(50);
    place_credit = rng.chance(50);
  endfunction

  // Inputs change at the falling edge, so they are stable at every rising edge.
  function automatic void drive();
    bit give;
    if (reset_cycles_left > 0) begin
      rst_n = 0;
      reset_cycles_left--;
    end
    else begin
      rst_n = 1;
    end

    if (scramble) begin
      drive_scramble();
      return;
    end

    // Channels held through the sweep are offered in the cycle in which rx_active is first high, that is,
    // from the edge at which it rises.
    if (offer_at_active && rx_active === 1'b1 && !rx_active_seen) begin
      header_block = 0;
      payload_block = 0;
      setup_block = 0;
      offer_at_active = 0;
    end

    if (outputs_valid) begin
      settle_removals();
      emit();
      if (snack_timer && cycle[2:0] == 0)
        task_timer();
    end

    if (!header_presented && header_queue.size() > 0 && !header_block
        && !(header_bubble_pct > 0 && rng.chance(header_bubble_pct))
        && !(setup_presented && same_set(header_queue[0], setup_queue[0])))
      header_presented = 1;
    rx_hdr_valid = header_presented;
    if (header_presented) begin
      rx_hdr_conn = header_queue[0].h.conn;
      rx_hdr_ttt = header_queue[0].h.ttt;
      rx_hdr_itt = header_queue[0].h.itt;
      rx_hdr_datasn = header_queue[0].h.datasn;
      rx_hdr_offset = header_queue[0].h.offset;
      rx_hdr_length = header_queue[0].h.length;
      rx_hdr_final = header_queue[0].h.final_flag;
    end

    if (!setup_presented && setup_queue.size() > 0 && !setup_block
        && !(setup_bubble_pct > 0 && rng.chance(setup_bubble_pct))
        && !(header_presented && same_set(header_queue[0], setup_queue[0]))
        && !setup_waits(setup_queue[0]))
      setup_presented = 1;
    setup_valid = setup_presented;
    if (setup_presented)
      setup_data = setup_queue[0].packet;

    if (!payload_presented && payload_queue.size() > 0 && !payload_block
        && !(payload_bubble_pct > 0 && rng.chance(payload_bubble_pct)))
      payload_presented = 1;
    rx_data_valid = payload_presented;
    if (payload_presented) begin
      rx_data = payload_queue[0].data;
      rx_data_last = payload_queue[0].last;
    end

    r2t_ready = !r2t_block && (r2t_ready_pct >= 100 || rng.chance(r2t_ready_pct));

    // A credit in every cycle of reset and the sweep must be ignored, and one in the cycle in which
    // place_active is first high must be counted.
    give = 0;
    if (credit_at_active && place_active === 1'b1 && !place_active_seen) begin
      give = 1;
      credit_at_active = 0;
      credit_in_sweep = 0;
    end
    else if (credit_in_sweep && place_active !== 1'b1) begin
      give = 1;
    end
    else if (place_active_seen && !credit_hold && credits_out + 1 <= 255) begin
      if (credit_initial_left > 0 && cycle >= credit_start) begin
        give = 1;
        credit_initial_left--;
      end
      else if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        give = 1;
        void'(credit_due.pop_front());
      end
    end
    place_credit = give;
  endfunction

  function automatic bit work_pending();
    return setup_queue.size() > 0 || header_queue.size() > 0 || payload_queue.size() > 0
           || model.expected.size() > 0 || model.aborts.size() > 0 || reserved_count > 0;
  endfunction

  event edge_done;

  always @(posedge clk) begin
    cycle++;
    observe();
    if (cycle > max_cycles)
      fail({$sformatf("watchdog: run exceeded %0d cycles: ", max_cycles), pending_summary()});
    if (work_pending() && cycle - last_progress > 20000)
      fail({"watchdog: no transfer on any port for 20000 cycles: ", pending_summary()});
    -> edge_done;
  end

  // A clock that starts high falls at time 0, ahead of the first rising edge. Inputs are driven
  // only from the first falling edge after time 0, so that a one-cycle reset is still sampled.
  always @(negedge clk)
    if (model != null && $realtime > 0)
      drive();

  // The test thread runs after the bench has observed each rising edge.
  task automatic step();
    @(edge_done);
  endtask

  // ASSERTIONS
  ready_low_in_reset: assert property (@(posedge clk)
      !rst_n |=> !rx_hdr_ready && !rx_data_ready && !setup_ready && !rx_active && !place_active
                 && !place_valid && !place_last && !r2t_valid && !setup_abort_done)
    else fail("a ready, valid or active output is high after an edge that sampled rst_n low");

  ready_low_in_sweep: assert property (@(posedge clk) disable iff (!outputs_valid)
      !rx_active |-> !rx_hdr_ready && !rx_data_ready && !setup_ready)
    else fail("a ready output is high while rx_active is low");

  place_low_when_inactive: assert property (@(posedge clk) disable iff (!outputs_valid)
      !place_active |-> !place_valid && !r2t_valid)
    else fail("place_valid or r2t_valid high while place_active is low");

  last_only_with_valid: assert property (@(posedge clk) disable iff (!outputs_valid)
      !place_valid |-> !place_last)
    else fail("place_last high while place_valid is low");

  control_known: assert property (@(posedge clk) disable iff (!outputs_valid)
      !$isunknown({rx_hdr_ready, rx_data_ready, rx_active, setup_ready, setup_abort_done, r2t_valid,
                   place_valid, place_last, place_active}))
    else fail("a control output is unknown after reset");

  r2t_known: assert property (@(posedge clk) disable iff (!outputs_valid)
      r2t_valid |-> !$isunknown({r2t_itt, r2t_ttt, r2t_sn, r2t_offset, r2t_length, r2t_recovery}))
    else fail("an R2T field is unknown while r2t_valid is high");

  place_known: assert property (@(posedge clk) disable iff (!outputs_valid)
      place_valid |-> !$isunknown({place_addr, place_byte_en, place_task, place_last}))
    else fail("a placement field is unknown while place_valid is high");

  abort_known: assert property (@(posedge clk) disable iff (!outputs_valid)
      setup_abort_done |-> !$isunknown(setup_abort_task))
    else fail("setup_abort_task is unknown with setup_abort_done");

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) step();
  endtask

  function automatic string pending_summary();
    string text;
    text = $sformatf("setup %0d, headers %0d, beats %0d, expected writes %0d, aborts %0d, open tasks %0d",
                     setup_queue.size(), header_queue.size(), payload_queue.size(), model.expected.size(),
                     model.aborts.size(), reserved_count);
    if (model.expected.size() > 0)
      text = {text, $sformatf("; next write task %0d addr %h", model.expected[0].slot, model.expected[0].addr)};
    for (int i = 0; i < 1024; i++) begin
      if (slot_reserved[i] && model.tasks[i].state == SLOT_LIVE) begin
        text = {text, $sformatf("; task %0d at offset %0d of %0d, recovering %0d, unsolicited %0d, R2Ts %0d, R2TSN %0d",
                                i, model.tasks[i].expected_offset, model.tasks[i].edtl, model.tasks[i].recovering,
                                model.tasks[i].unsolicited, model.tasks[i].next_sn, model.tasks[i].current_sn)};
        if (model.owes(i))
          text = {text, ", ", model.owed_check(i)};
        break;
      end
    end
    return text;
  endfunction

  task automatic wait_idle(int limit = 200000);
    longint start;
    start = cycle;
    while (work_pending()) begin
      step();
      if (cycle - start > limit)
        fail({"work never drained: ", pending_summary()});
    end
  endtask

  task automatic wait_setups(int limit = 2000);
    longint start;
    start = cycle;
    while (setup_queue.size() > 0) begin
      step();
      if (cycle - start > limit)
        fail($sformatf("setup channel blocked for %0d cycles", limit));
    end
  endtask

  function automatic int r2ts_of(int slot);
    int count;
    count = 0;
    foreach (r2t_log[i])
      if (r2t_log[i].slot == slot)
        count++;
    return count;
  endfunction

  task automatic wait_r2ts(int slot, int count, int limit = 5000);
    longint start;
    start = cycle;
    while (r2ts_of(slot) < count) begin
      step();
      if (cycle - start > limit)
        fail($sformatf("task %0d got %0d R2Ts in %0d cycles, expected %0d", slot, r2ts_of(slot), limit, count));
    end
  endtask

  task automatic wait_closed(int slot, int limit = 200000);
    longint start;
    start = cycle;
    while (slot_reserved[slot]) begin
      step();
      if (cycle - start > limit)
        fail({$sformatf("task %0d never completed: ", slot), pending_summary()});
    end
  endtask

  task automatic wait_quiet_r2t(int quiet);
    longint last;
    last = r2t_count;
    for (int i = 0; i < quiet; i++) begin
      step();
      if (r2t_count != last) begin
        last = r2t_count;
        i = 0;
      end
    end
  endtask

  task automatic bring_up(int length);
    reset_cycles_left = length - 1;
    while (!(rx_active_seen && place_active_seen))
      step();
    step();
  endtask

  // Returns at the last edge that samples rst_n low, after the bench has reset
  // its own state, so transfers queued now are offered in the first cycle after
  // the reset.
  task automatic pulse_reset(int length);
    reset_cycles_left = length;
    repeat (length)
      step();
    if (rst_n)
      fail("bench: pulse_reset did not end on a reset edge");
  endtask

  task automatic finish_run();
    longint writes;
    longint r2ts;
    string err;
    wait_idle();
    writes = write_count;
    r2ts = r2t_count;
    wait_cycles(64);
    if (write_count != writes || r2t_count != r2ts)
      fail("writes or R2Ts after all work had completed");
    err = model.final_check();
    if (err != "")
      fail(err);
    note($sformatf("headers %0d, beats %0d, writes %0d, R2Ts %0d (%0d reissued), setups %0d, aborts done %0d, tasks completed %0d",
                   header_count, beat_count, write_count, r2t_count, model.r2t_reissued, setup_count,
                   abort_done_count, tasks_completed));
    note($sformatf("verdicts: accepted %0d, duplicate %0d, gap %0d, recovering %0d, lookup %0d, not live %0d, tag %0d, phase %0d, range %0d, empty %0d",
                   count_of(ACCEPTED), count_of(DROP_DUPLICATE), count_of(DROP_GAP), count_of(DROP_RECOVERING),
                   count_of(DROP_LOOKUP), count_of(DROP_NOT_LIVE), count_of(DROP_TAG), count_of(DROP_PHASE),
                   count_of(DROP_RANGE), count_of(DROP_EMPTY)));
    note($sformatf("latency checks %0d, first %0d, worst %0d; SNACKs %0d; resets %0d; ready low cycles: header %0d, data %0d, setup %0d",
                   latency_checks, latency_first, latency_max, snacks_sent, resets, hdr_ready_low_cycles,
                   data_ready_low_cycles, setup_ready_low_cycles));
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  function automatic int count_of(verdict_e verdict);
    return model.verdicts.exists(verdict) ? model.verdicts[verdict] : 0;
  endfunction

  function automatic void expect_verdicts(verdict_e verdict, int at_least, string what);
    if (count_of(verdict) < at_least)
      fail($sformatf("%s: %0d headers judged %s, expected at least %0d", what, count_of(verdict), verdict.name(),
                     at_least));
  endfunction

  function automatic void expect_r2t(int slot, int index, int sn, longint offset, longint length, bit recovery);
    int seen;
    seen = 0;
    foreach (r2t_log[i]) begin
      if (r2t_log[i].slot != slot)
        continue;
      if (seen == index) begin
        if (r2t_log[i].sn != sn || r2t_log[i].offset != offset || r2t_log[i].length != length
            || r2t_log[i].recovery != recovery)
          fail($sformatf("task %0d R2T %0d: R2TSN %0d offset %0d length %0d recovery %0d, expected %0d %0d %0d %0d",
                         slot, index, r2t_log[i].sn, r2t_log[i].offset, r2t_log[i].length, r2t_log[i].recovery,
                         sn, offset, length, recovery));
        return;
      end
      seen++;
    end
    fail($sformatf("task %0d has no R2T %0d (expected R2TSN %0d offset %0d)", slot, index, sn, offset));
  endfunction

  function automatic int recovery_r2ts_of(int slot);
    int count;
    count = 0;
    foreach (r2t_log[i])
      if (r2t_log[i].slot == slot && r2t_log[i].recovery)
        count++;
    return count;
  endfunction

  // A PDU of a held task, sent by hand in a directed case.
  function automatic void send_pdu(int slot, bit unsolicited, longint datasn, longint offset, longint length,
                                   bit final_flag);
    push_pdu(slot, unsolicited ? UNSOLICITED_TTT : {6'b0, task_tag[slot], 10'(slot)}, task_conn[slot], task_itt[slot],
             datasn, offset, length, final_flag, task_stamp[slot], 0);
  endfunction

  function automatic int find_r2t(int slot, int from, int sn, bit recovery);
    for (int i = from; i < r2t_log.size(); i++)
      if (r2t_log[i].slot == slot && r2t_log[i].sn == sn && r2t_log[i].recovery == recovery)
        return i;
    return -1;
  endfunction

  task automatic wait_r2t(int slot, int from, int sn, bit recovery, int limit = 2000);
    longint start;
    start = cycle;
    while (find_r2t(slot, from, sn, recovery) < 0) begin
      step();
      if (cycle - start > limit)
        fail($sformatf("task %0d: no R2T with R2TSN %0d and r2t_recovery %0d within %0d cycles", slot, sn, recovery,
                       limit));
    end
  endtask

  // Waits until an R2T of the task sits on r2t_ while r2t_ready is held low.
  task automatic wait_on_port(int slot, int limit = 2000);
    longint start;
    start = cycle;
    while (!(r2t_valid && !r2t_ready && int'(r2t_ttt[9:0]) == slot)) begin
      step();
      if (cycle - start > limit)
        fail($sformatf("no R2T of task %0d reached r2t_ within %0d cycles", slot, limit));
    end
  endtask

  task automatic wait_taken(int slot, int count);
    while (headers_taken[slot] < count)
      step();
  endtask

  task automatic wait_log(int count, int limit = 2000);
    longint start;
    start = cycle;
    while (r2t_log.size() < count) begin
      step();
      if (cycle - start > limit)
        fail($sformatf("%0d R2Ts taken within %0d cycles, expected %0d", r2t_log.size(), limit, count));
    end
  endtask

  // The R2Ts taken from log position from on are the R2Ts of these tasks, in this order.
  function automatic void expect_order(string what, int from, int slots[$], int sn, bit recovery);
    foreach (slots[i]) begin
      if (r2t_log[from + i].slot != slots[i] || r2t_log[from + i].sn != sn || r2t_log[from + i].recovery != recovery)
        fail($sformatf("%s: R2T %0d is task %0d R2TSN %0d r2t_recovery %0d, expected task %0d R2TSN %0d r2t_recovery %0d",
                       what, i, r2t_log[from + i].slot, r2t_log[from + i].sn, r2t_log[from + i].recovery, slots[i], sn,
                       recovery));
    end
  endfunction

  // Entry order of an age pass over entries 0 to count - 1. The zigzag paths through an even number of
  // points hold every pair of points once as neighbours. Passes 0 to half - 1 follow them and the other
  // passes follow them reversed, so every entry is rewritten directly after every other in some pass. With
  // an odd count the extra point is skipped, and every pair of real entries still meets as neighbours.
  function automatic void zigzag(int pass, int count, ref int path[$]);
    int points;
    int half;
    int first;
    int distance;
    int entry;
    points = count + count % 2;
    half = points / 2;
    first = pass % half;
    path.delete();
    for (int position = 0; position < points; position++) begin
      distance = (pass < half) ? position : points - 1 - position;
      entry = (distance % 2 == 1) ? first + (distance + 1) / 2 : first - distance / 2;
      entry = (entry + points) % points;
      if (entry < count)
        path.push_back(entry);
    end
  endfunction

  // Sets up tasks that never answer, one at a time, until one finds every entry held. That one is
  // aborted, so the others hold every entry, in setup order when the scheduler started empty.
  task automatic fill_entries(int first_slot, longint edtl, ref int holders[$]);
    options_t o;
    int slot;
    int from;
    longint start;
    holders.delete();
    forever begin
      o = default_options();
      o.slot = first_slot + holders.size();
      o.edtl = edtl;
      o.max_burst = 512;
      o.max_outstanding = 1;
      o.pdu_size = 512;
      o.respond = 0;
      from = r2t_log.size();
      slot = start_task(o);
      wait_setups();
      start = cycle;
      while (find_r2t(slot, from, 0, 0) < 0 && cycle - start < 300)
        step();
      if (find_r2t(slot, from, 0, 0) < 0) begin
        abort_task(slot);
        wait_closed(slot, 2000);
        return;
      end
      holders.push_back(slot);
      if (holders.size() > 64)
        fail("more than 64 tasks hold R2T entries at once");
    end
  endtask

  // Round robin by slot number: the first waiting task above the last grant, else the lowest.
  function automatic int next_grant(int waiting[$], int last);
    int lowest;
    int above;
    lowest = 1024;
    above = 1024;
    foreach (waiting[i]) begin
      if (waiting[i] < lowest)
        lowest = waiting[i];
      if (waiting[i] > last && waiting[i] < above)
        above = waiting[i];
    end
    return (above < 1024) ? above : lowest;
  endfunction

  function automatic void inject(int slot, longint offset, action_e action);
    injection_t entry;
    entry.offset = offset;
    entry.action = action;
    injections[slot].push_back(entry);
  endfunction

  // TEST: WORKLOAD
  // Counts writes and headers taken from header first_mark to header last_mark, and the fewest of each in any
  // 1,000 consecutive cycles of that window.
  task automatic measure_window(longint first_mark, longint last_mark, output longint start_cycle,
                                output longint cycles, output longint writes, output longint headers,
                                output longint worst_writes, output longint worst_headers);
    longint start_writes;
    longint start_headers;
    longint write_marks[$];
    longint header_marks[$];
    while (header_count < first_mark)
      step();
    start_cycle = cycle;
    start_writes = write_count;
    start_headers = header_count;
    worst_writes = 1000;
    worst_headers = 1000;
    write_marks.push_back(write_count);
    header_marks.push_back(header_count);
    while (header_count < last_mark) begin
      step();
      write_marks.push_back(write_count);
      header_marks.push_back(header_count);
      if (write_marks.size() > 1000) begin
        worst_writes = min2(worst_writes, write_count - write_marks.pop_front());
        worst_headers = min2(worst_headers, header_count - header_marks.pop_front());
      end
    end
    cycles = cycle - start_cycle;
    writes = write_count - start_writes;
    headers = header_count - start_headers;
  endtask

  // Every two-beat PDU since the given counts was accepted and placed as the model predicted.
  task automatic check_placed(longint first_write, longint first_header, longint first_r2t, longint first_task,
                              longint pdus, longint r2ts, longint tasks, string what);
    string err;
    wait_idle();
    err = model.final_check();
    if (err != "")
      fail({what, ": ", err});
    if (write_count - first_write != 2 * pdus || header_count - first_header != pdus || count_of(ACCEPTED) != pdus
        || r2t_count - first_r2t != r2ts || model.r2t_reissued != 0 || tasks_completed - first_task != tasks)
      fail($sformatf("%s: %0d writes, %0d headers (%0d accepted), %0d R2Ts (%0d reissued), %0d tasks completed; expected %0d, %0d, %0d, %0d R2Ts and %0d tasks",
                     what, write_count - first_write, header_count - first_header, count_of(ACCEPTED),
                     r2t_count - first_r2t, model.r2t_reissued, tasks_completed - first_task, 2 * pdus, pdus, pdus, r2ts,
                     tasks));
  endtask

  task automatic test_workload();
    options_t o;
    longint pdus;
    longint first_write;
    longint first_header;
    longint first_r2t;
    longint first_task;
    longint start_cycle;
    longint cycles;
    longint writes;
    longint headers;
    longint worst_writes;
    longint worst_headers;

    // Sign-off workload, with no grant
    credit_initial = 64;
    credit_delay_min = 3;
    credit_delay_max = 3;
    lookahead = 8;
    bring_up(4);
    for (int i = 0; i < 16; i++) begin
      o = default_options();
      o.conn = 16'(1 + i % 4);
      o.edtl = 65536;
      o.max_burst = 2048;
      o.max_outstanding = 2;
      o.pdu_size = 64;
      void'(start_task(o));
    end
    pdus = 16 * 65536 / 64;
    measure_window(pdus / 10, pdus * 9 / 10, start_cycle, cycles, writes, headers, worst_writes, worst_headers);
    note($sformatf("steady window of %0d cycles: %0d writes, %0d headers; worst 1000 cycles %0d writes, %0d headers",
                   cycles, writes, headers, worst_writes, worst_headers));
    $display("FIGURE payload_beats_per_kcycle %0d", writes * 1000 / cycles);
    $display("FIGURE headers_per_kcycle %0d", headers * 1000 / cycles);
    $display("FIGURE steady_start_ns %0d", longint'(real'(start_cycle) * period_ns));
    $display("FIGURE steady_end_ns %0d", longint'(real'(cycle) * period_ns));
    $display("FIGURE power_start_ns %0d", longint'(real'(start_cycle + cycles / 2 - 2000) * period_ns));
    $display("FIGURE power_end_ns %0d", longint'(real'(start_cycle + cycles / 2 + 2000) * period_ns));
    check_placed(0, 0, 0, 0, pdus, 16 * 32, 16, "sign-off workload");

    // Grant workload, more tasks than entries
    credit_initial = 255;
    credit_delay_min = 10;
    credit_delay_max = 10;
    pulse_reset(1);
    while (!(rx_active_seen && place_active_seen))
      step();
    first_write = write_count;
    first_header = header_count;
    first_r2t = r2t_count;
    first_task = tasks_completed;
    for (int i = 0; i < 200; i++) begin
      o = default_options();
      o.slot = 1 + i;
      o.conn = 16'(1 + i % 4);
      o.edtl = 8192;
      o.max_burst = 2048;
      o.max_outstanding = 2;
      o.pdu_size = 64;
      void'(start_task(o));
    end
    pdus = 200 * 8192 / 64;
    wait_setups(4000);
    measure_window(first_header + pdus / 10, first_header + pdus * 9 / 10, start_cycle, cycles, writes, headers,
                   worst_writes, worst_headers);
    note($sformatf("grant window of %0d cycles from cycle %0d: %0d writes, %0d headers; worst 1000 cycles %0d writes, %0d headers",
                   cycles, start_cycle, writes, headers, worst_writes, worst_headers));
    $display("FIGURE grant_worst_payload_beats_per_kcycle %0d", worst_writes);
    $display("FIGURE grant_worst_headers_per_kcycle %0d", worst_headers);
    $display("FIGURE grant_payload_beats_per_kcycle %0d", writes * 1000 / cycles);
    $display("FIGURE grant_headers_per_kcycle %0d", headers * 1000 / cycles);
    check_placed(first_write, first_header, first_r2t, first_task, pdus, 200 * 4, 200, "grant workload");
    finish_run();
  endtask

  // TEST: SAME TASK
  task automatic test_same_task();
    options_t o;
    int slot;
    int checks;
    int accepted;
    longint mark;
    longint edges[4];
    credit_initial = 128;
    credit_delay_min = 2;
    credit_delay_max = 2;
    bring_up(4);

    // Model case: header taken while the item ahead is held after a same-bank hold.
    // Tasks 1 and 5 share context bank 1; headers at edges 0, 3, 5 and from 7.
    o = default_options();
    o.edtl = 2048;
    o.max_burst = 2048;
    o.max_outstanding = 1;
    o.pdu_size = 512;
    o.hold = 1;
    o.slot = 1;
    void'(start_task(o));
    o.slot = 5;
    void'(start_task(o));
    wait_r2ts(1, 1);
    wait_r2ts(5, 1);
    header_block = 1;
    send_pdu(1, 0, 0, 0, 512, 0);
    send_pdu(5, 0, 0, 0, 512, 0);
    send_pdu(5, 0, 1, 512, 512, 0);
    send_pdu(5, 0, 2, 1024, 512, 0);
    accepted = count_of(ACCEPTED);
    while (payload_queue.size() > 0)
      step();
    mark = header_count;
    header_block = 0;
    for (int i = 0; i < 4; i++) begin
      while (header_count == mark + i)
        step();
      edges[i] = cycle;
      if (i < 3) begin
        header_block = 1;
        repeat ((i == 0) ? 2 : 1)
          step();
        header_block = 0;
      end
    end
    note($sformatf("spacing case: headers taken at edges 0, %0d, %0d, %0d", edges[1] - edges[0], edges[2] - edges[0],
                   edges[3] - edges[0]));
    if (count_of(ACCEPTED) != accepted + 4)
      fail($sformatf("spacing case: %0d of 4 headers accepted", count_of(ACCEPTED) - accepted));
    task_hold[1] = 0;
    task_hold[5] = 0;
    wait_idle();

    // TTT path, two-beat PDUs two cycles apart
    o = default_options();
    o.edtl = 16384;
    o.max_burst = 16384;
    o.max_outstanding = 1;
    o.pdu_size = 64;
    o.hold = 1;
    slot = start_task(o);
    wait_r2ts(slot, 1);
    wait_cycles(32);
    timing_armed = 1;
    task_hold[slot] = 0;
    wait_closed(slot);
    timing_armed = 0;
    if (latency_checks == 0)
      fail("no PDU had its payload with its header; TTT path latency unchecked");
    note($sformatf("TTT path latency: first %0d, worst %0d over %0d PDUs", latency_first, latency_max, latency_checks));
    checks = latency_checks;

    // one-beat PDUs across many sequences
    o = default_options();
    o.edtl = 8192;
    o.max_burst = 1024;
    o.max_outstanding = 4;
    o.pdu_size = 32;
    slot = start_task(o);
    wait_closed(slot);

    // unaligned start, three writes a PDU
    o = default_options();
    o.immediate_length = 100;
    o.edtl = 4196;
    o.max_burst = 2048;
    o.max_outstanding = 2;
    o.pdu_size = 64;
    slot = start_task(o);
    wait_closed(slot);

    // odd PDU lengths
    o = default_options();
    o.immediate_length = 7;
    o.edtl = 3007;
    o.max_burst = 1000;
    o.max_outstanding = 3;
    o.pdu_size = 50;
    slot = start_task(o);
    wait_closed(slot);

    // second uncontended header after idle
    o = default_options();
    o.edtl = 1024;
    o.max_burst = 1024;
    o.pdu_size = 1024;
    o.hold = 1;
    slot = start_task(o);
    wait_r2ts(slot, 1);
    wait_cycles(32);
    timing_armed = 1;
    task_hold[slot] = 0;
    wait_closed(slot);
    timing_armed = 0;
    if (latency_checks != checks + 1)
      fail("the single 1 KiB PDU was not timed");
    finish_run();
  endtask

  // TEST: LONG PDUS
  task automatic test_long_pdus();
    options_t o;
    int slots[4];
    longint mark;
    credit_initial = 128;
    credit_delay_min = 2;
    credit_delay_max = 4;
    lookahead = 64;
    bring_up(4);

    // headers well ahead of payload
    for (int i = 0; i < 2; i++) begin
      o = default_options();
      o.edtl = 65536;
      o.max_burst = 32768;
      o.max_outstanding = 2;
      o.pdu_size = 8192;
      o.hold = 1;
      slots[i] = start_task(o);
    end
    wait_r2ts(slots[0], 2);
    wait_r2ts(slots[1], 2);
    payload_block = 1;
    mark = header_count;
    task_hold[slots[0]] = 0;
    task_hold[slots[1]] = 0;
    wait_cycles(600);
    note($sformatf("%0d headers taken while their payload was held back", header_count - mark));
    if (header_count - mark < 4)
      fail($sformatf("only %0d headers taken ahead of their payload", header_count - mark));
    if (write_count != 0)
      fail("writes placed before any payload arrived");
    payload_block = 0;
    wait_idle();

    // payload ahead of headers
    for (int i = 2; i < 4; i++) begin
      o = default_options();
      o.edtl = 32768;
      o.max_burst = 32768;
      o.max_outstanding = 1;
      o.pdu_size = 8192;
      o.hold = 1;
      slots[i] = start_task(o);
    end
    wait_r2ts(slots[2], 1);
    wait_r2ts(slots[3], 1);
    header_block = 1;
    mark = beat_count;
    task_hold[slots[2]] = 0;
    task_hold[slots[3]] = 0;
    wait_cycles(400);
    note($sformatf("%0d beats taken while their headers were held back", beat_count - mark));
    if (beat_count - mark < 64)
      fail($sformatf("only %0d beats staged ahead of their headers", beat_count - mark));
    header_block = 0;
    wait_idle();

    // back to back from one task
    o = default_options();
    o.edtl = 131072;
    o.max_burst = 65536;
    o.max_outstanding = 2;
    o.pdu_size = 8192;
    o.hold = 1;
    slots[0] = start_task(o);
    wait_r2ts(slots[0], 2);
    mark = cycle;
    task_hold[slots[0]] = 0;
    wait_closed(slots[0]);
    note($sformatf("128 KiB in 8 KiB PDUs placed in %0d cycles", cycle - mark));
    finish_run();
  endtask

  // TEST: ABORT
  task automatic test_abort();
    options_t o;
    int slot;
    int set;
    int held[4];
    int victims[$];
    int others[$];
    bit [15:0] old_conn;
    bit [31:0] old_itt;
    longint pending;
    longint dones;
    longint mark;
    int count;
    credit_hold = 1;
    bring_up(4);

    // Model case: abort sent while the task's final write waits in the command FIFO.
    // No credit has been given yet, so all 16 writes wait.
    o = default_options();
    o.slot = 9;
    o.conn = 16'h0002;
    o.itt = 32'h0000_0200;
    o.edtl = 512;
    o.base = 52'h200;
    o.first_burst = 512;
    o.max_burst = 512;
    o.max_outstanding = 1;
    o.pdu_size = 512;
    void'(start_task(o));
    wait_taken(9, 1);
    if (model.tasks[9].state != SLOT_DONE)
      fail("bench: task 9 did not reach EDTL");
    wait_cycles(20);
    abort_task(9);
    wait_setups();
    wait_cycles(20);
    if (write_count != 0)
      fail("writes placed without credit");
    credit_hold = 0;
    wait_closed(9, 2000);
    mark = r2t_log.size();
    void'(start_task(o));
    wait_closed(9);
    if (find_r2t(9, int'(mark), 0, 0) < 0 || find_r2t(9, int'(mark), 0, 1) >= 0)
      fail("task 9 set up again after its abort did not get a plain R2TSN 0");

    // abort with writes queued behind missing credit
    credit_hold = 1;
    o = default_options();
    o.edtl = 16384;
    o.max_burst = 8192;
    o.max_outstanding = 2;
    o.pdu_size = 512;
    slot = start_task(o);
    while (headers_taken[slot] < 6)
      step();
    abort_task(slot);
    wait_setups();
    pending = model.expected.size();
    if (pending == 0)
      fail("no writes were queued when the abort was taken");
    dones = abort_done_count;
    wait_cycles(300);
    if (abort_done_count != dones)
      fail("setup_abort_done while writes of the task waited for credit");
    credit_hold = 0;
    wait_closed(slot, 5000);
    note($sformatf("abort completed after %0d queued writes", pending));

    // the slot is reused with a new tag and buffer
    o = default_options();
    o.slot = slot;
    o.edtl = 8192;
    slot = start_task(o);
    wait_closed(slot);

    // abort during the unsolicited phase frees the hash way
    set = 77;
    o = default_options();
    o.conn = 16'h0033;
    o.itt = itt_for_set(o.conn, set);
    o.initial_r2t = 0;
    o.first_burst = 4096;
    o.edtl = 8192;
    o.hold = 1;
    slot = start_task(o);
    wait_setups();
    old_conn = o.conn;
    old_itt = o.itt;
    for (int i = 0; i < 3; i++) begin
      o = default_options();
      o.conn = 16'h0033;
      o.itt = itt_for_set(o.conn, set);
      o.initial_r2t = 0;
      o.first_burst = 4096;
      o.edtl = 8192;
      o.hold = 1;
      held[i] = start_task(o);
    end
    wait_setups();
    abort_task(slot);
    wait_closed(slot, 2000);
    push_pdu(-1, UNSOLICITED_TTT, old_conn, old_itt, 0, 0, 512, 0, 12345, 0);
    o = default_options();
    o.conn = 16'h0033;
    o.itt = itt_for_set(o.conn, set);
    o.initial_r2t = 0;
    o.first_burst = 4096;
    o.edtl = 8192;
    held[3] = start_task(o);
    wait_setups();
    if (!model.tasks[held[3]].unsolicited)
      fail("bench: the aborted task's hash way was not free in the model");
    for (int i = 0; i < 3; i++)
      task_hold[held[i]] = 0;
    wait_idle();

    // abort of a slot whose task has completed still pulses
    o = default_options();
    o.edtl = 2048;
    slot = start_task(o);
    wait_closed(slot);
    abort_task(slot);
    wait_idle(2000);

    // aborts racing traffic
    credit_delay_min = 1;
    credit_delay_max = 12;
    for (int i = 0; i < 12; i++) begin
      o = default_options();
      o.conn = 16'(i % 3);
      o.edtl = 4096 * (1 + i % 4);
      o.max_burst = 2048;
      o.max_outstanding = 2;
      o.pdu_size = 256 + 32 * (i % 5);
      slot = start_task(o);
      if (i % 3 == 1)
        victims.push_back(slot);
      else
        others.push_back(slot);
    end
    foreach (victims[i]) begin
      wait_cycles(40 + 30 * i);
      if (slot_reserved[victims[i]] && model.tasks[victims[i]].state == SLOT_LIVE)
        abort_task(victims[i]);
    end
    wait_idle();
    if (abort_done_count < 4)
      fail($sformatf("only %0d aborts completed", abort_done_count));

    // Model case: abort right behind the PDU that ends the task's unsolicited sequence.
    credit_delay_max = 2;
    o = default_options();
    o.slot = 2;
    o.conn = 16'h0000;
    o.itt = 32'h0000_00AB;
    o.initial_r2t = 0;
    o.first_burst = 512;
    o.edtl = 2048;
    o.max_burst = 2048;
    o.pdu_size = 512;
    o.hold = 1;
    void'(start_task(o));
    o.slot = 6;
    o.itt = 32'h0000_AB00;
    o.first_burst = 1024;
    void'(start_task(o));
    wait_setups();
    if (!model.tasks[2].unsolicited || !model.tasks[6].unsolicited)
      fail("bench: tasks 2 and 6 are not in their unsolicited phase");
    task_hold[2] = 0;
    wait_taken(2, 1);
    abort_task(2);
    task_hold[6] = 0;
    wait_closed(2, 5000);
    o = default_options();
    o.slot = 2;
    o.conn = 16'h0000;
    o.itt = 32'h00AB_0000;
    o.initial_r2t = 0;
    o.first_burst = 512;
    o.edtl = 1024;
    o.pdu_size = 512;
    void'(start_task(o));
    wait_setups();
    if (!model.tasks[2].unsolicited)
      fail("bench: task 2 set up again found no free way");
    wait_idle();

    // Model case: stale recovery event, and each use of a slot takes the next tag.
    o = default_options();
    o.slot = 7;
    o.conn = 16'h0003;
    o.itt = 32'h0000_0300;
    o.edtl = 1536;
    o.max_burst = 512;
    o.max_outstanding = 2;
    o.base = 52'h300;
    o.pdu_size = 512;
    void'(start_task(o));
    inject(7, 0, ACT_LOSE);
    while (!model.tasks[7].recovering)
      step();
    abort_task(7);
    wait_closed(7, 5000);
    void'(start_task(o));
    wait_setups();
    abort_task(7);
    wait_closed(7, 5000);
    mark = r2t_log.size();
    void'(start_task(o));
    wait_closed(7);
    if (find_r2t(7, int'(mark), 0, 0) < 0 || find_r2t(7, int'(mark), 1, 0) < 0)
      fail("the third use of task 7 did not get R2TSN 0 and 1");
    for (int i = int'(mark); i < r2t_log.size(); i++)
      if (r2t_log[i].slot == 7 && r2t_log[i].recovery)
        fail("an event of an earlier use of task 7 reissued an R2T of its third use");

    // Model case: unsolicited Data-Out of an aborted task, then a new task with its connection and ITT.
    o = default_options();
    o.slot = 3;
    o.conn = 16'h0001;
    o.itt = 32'h0000_0020;
    o.edtl = 2048;
    o.base = 52'h400;
    o.first_burst = 1024;
    o.max_burst = 1024;
    o.initial_r2t = 0;
    o.hold = 1;
    void'(start_task(o));
    wait_setups();
    abort_task(3);
    wait_closed(3, 5000);
    count = count_of(DROP_LOOKUP);
    push_pdu(-1, UNSOLICITED_TTT, 16'h0001, 32'h0000_0020, 0, 0, 512, 0, 32'h5A5A_0000, 0);
    while (header_queue.size() > 0)
      step();
    if (count_of(DROP_LOOKUP) != count + 1)
      fail("bench: the stale unsolicited PDU was not judged a lookup miss");
    o.slot = 4;
    o.base = 52'h500;
    o.hold = 0;
    void'(start_task(o));
    wait_closed(4);
    expect_r2t(4, 0, 0, 1024, 1024, 0);

    // Abort behind a gap or a SNACK of its task, at a sweep of spacings. The recovery step marks the task's
    // entries while the abort's free waits behind it in the scheduler. Its R2Ts may go out before
    // setup_abort_done, and the model fails any R2T of the task first sampled at or after that edge.
    snack_timer = 0;
    for (int snack = 0; snack < 2; snack++) begin
      for (int spacing = 1; spacing <= 14; spacing++) begin
        o = default_options();
        o.slot = 5;
        o.edtl = 4096;
        o.max_burst = 512;
        o.max_outstanding = 4;
        o.respond = 0;
        mark = r2t_log.size();
        void'(start_task(o));
        wait_r2t(5, int'(mark), 3, 0);
        if (snack == 0) begin
          send_pdu(5, 0, 0, 100, 100, 0);
          wait_taken(5, 1);
        end
        else begin
          send_snack(5, 1, task_tag[5]);
          wait_setups();
        end
        wait_cycles(spacing - 1);
        abort_task(5);
        wait_closed(5, 2000);
        wait_cycles(40);
      end
    end
    snack_timer = 1;
    finish_run();
  endtask

  // TEST: UNSOLICITED
  task automatic test_unsolicited();
    longint mark;
    options_t o;
    int slot;
    int pair[2];
    int held[4];
    int full;
    int distance;
    int best;
    int checks;
    bit [31:0] shared_itt;
    int count;
    bring_up(4);

    // Connection 0 and ITT 0 miss in a set with no entry, and after the entry of that connection and ITT
    // is removed, while task 0 is in its unsolicited phase and expects exactly the PDU's offset and DataSN.
    o = default_options();
    o.slot = 0;
    o.conn = 16'h0003;
    o.initial_r2t = 0;
    o.first_burst = 2048;
    o.edtl = 4096;
    o.max_burst = 2048;
    o.pdu_size = 512;
    o.hold = 1;
    void'(start_task(o));
    wait_setups();
    count = count_of(DROP_LOOKUP);
    push_pdu(-1, UNSOLICITED_TTT, 16'h0000, 32'h0000_0000, 0, 0, 512, 0, 32'h5A5A_0001, 0);
    while (header_queue.size() > 0)
      step();
    o = default_options();
    o.conn = 16'h0000;
    o.itt = 32'h0000_0000;
    o.itt_given = 1;
    o.initial_r2t = 0;
    o.first_burst = 512;
    o.edtl = 1024;
    o.max_burst = 512;
    o.pdu_size = 512;
    slot = start_task(o);
    wait_closed(slot);
    push_pdu(-1, UNSOLICITED_TTT, 16'h0000, 32'h0000_0000, 0, 0, 512, 0, 32'h5A5A_0002, 0);
    push_pdu(-1, UNSOLICITED_TTT, 16'h0000, 32'h0000_0000, 0, 0, 512, 1, 32'h5A5A_0003, 0);
    while (header_queue.size() > 0)
      step();
    if (count_of(DROP_LOOKUP) != count + 3)
      fail("bench: the PDUs of connection 0 and ITT 0 were not judged lookup misses");
    task_hold[0] = 0;
    wait_closed(0);

    // unsolicited Data-Out right behind its setup
    best = 1000;
    for (int phase = 0; phase < 4; phase++) begin
      wait_cycles(phase + 3);
      o = default_options();
      o.conn = 16'(phase + 2);
      o.initial_r2t = 0;
      o.first_burst = 2048;
      o.edtl = 4096;
      o.max_burst = 2048;
      o.pdu_size = 512;
      slot = start_task(o);
      wait_closed(slot);
      distance = int'(first_header_taken[slot] - setup_taken[slot]);
      if (distance < best)
        best = distance;
    end
    note($sformatf("first unsolicited header taken %0d cycles after its setup at best", best));
    if (best < 1)
      fail("bench: unsolicited header taken in its setup's cycle");

    // hash-path latency
    o = default_options();
    o.conn = 16'h0021;
    o.initial_r2t = 0;
    o.first_burst = 8192;
    o.edtl = 8192;
    o.pdu_size = 64;
    o.hold = 1;
    slot = start_task(o);
    wait_setups();
    wait_cycles(40);
    checks = latency_checks;
    timing_armed = 1;
    task_hold[slot] = 0;
    wait_closed(slot);
    timing_armed = 0;
    if (latency_checks == checks)
      fail("no unsolicited PDU had its payload with its header; hash path latency unchecked");
    note($sformatf("%0d of 128 unsolicited PDUs timed", latency_checks - checks));
    if (r2ts_of(slot) != 0)
      fail("R2T for a task whose whole transfer was unsolicited");
    note($sformatf("hash path latency: worst %0d", latency_max));

    // equal ITTs on two connections in one set
    shared_itt = 32'h0000_0010;
    for (int i = 0; i < 2; i++) begin
      o = default_options();
      o.conn = (i == 0) ? 16'h0001 : 16'h0100;
      o.itt = shared_itt;
      o.initial_r2t = 0;
      o.first_burst = 4096;
      o.edtl = 8192;
      o.max_burst = 2048;
      o.pdu_size = 512;
      o.hold = 1;
      pair[i] = start_task(o);
    end
    if (hash_set(16'h0001, shared_itt) != hash_set(16'h0100, shared_itt))
      fail("bench: the two connections do not share a hash set");
    wait_setups();
    if (!model.tasks[pair[0]].unsolicited || !model.tasks[pair[1]].unsolicited)
      fail("bench: the tasks with equal ITTs are not both in their unsolicited phase");
    task_hold[pair[0]] = 0;
    task_hold[pair[1]] = 0;
    wait_idle();

    // two setups in one set, back to back
    for (int i = 0; i < 2; i++) begin
      o = default_options();
      o.conn = 16'h0005;
      o.itt = itt_for_set(o.conn, 200);
      o.initial_r2t = 0;
      o.first_burst = 2048;
      o.edtl = 2048;
      o.pdu_size = 256;
      o.hold = 1;
      pair[i] = start_task(o);
    end
    wait_setups();
    note($sformatf("setups in one set taken %0d cycles apart", setup_taken[pair[1]] - setup_taken[pair[0]]));
    if (!model.tasks[pair[0]].unsolicited || !model.tasks[pair[1]].unsolicited)
      fail("bench: the two tasks of one set are not both in their unsolicited phase");
    task_hold[pair[0]] = 0;
    task_hold[pair[1]] = 0;
    wait_idle();

    // a full set solicits the fifth task's unsolicited range
    for (int i = 0; i < 4; i++) begin
      o = default_options();
      o.conn = 16'h0007;
      o.itt = itt_for_set(o.conn, 9);
      o.initial_r2t = 0;
      o.first_burst = 2048;
      o.edtl = 4096;
      o.max_burst = 2048;
      o.hold = 1;
      held[i] = start_task(o);
    end
    o = default_options();
    o.conn = 16'h0008;
    o.itt = itt_for_set(o.conn, 9);
    o.initial_r2t = 0;
    o.first_burst = 2048;
    o.edtl = 6144;
    o.max_burst = 2048;
    o.max_outstanding = 2;
    full = start_task(o);
    wait_closed(full);
    if (model.tasks[held[0]].unsolicited == 0)
      fail("bench: held task left its unsolicited phase");
    expect_r2t(full, 0, 0, 0, 2048, 0);
    expect_verdicts(DROP_LOOKUP, 4, "unsolicited PDUs of the task that found its set full");
    for (int i = 0; i < 4; i++)
      task_hold[held[i]] = 0;
    wait_idle();

    // gap in the unsolicited phase with MaxOutstandingR2T 1
    o = default_options();
    o.conn = 16'h0009;
    o.initial_r2t = 0;
    o.first_burst = 4096;
    o.edtl = 16384;
    o.max_burst = 4096;
    o.max_outstanding = 1;
    o.pdu_size = 512;
    slot = start_task(o);
    inject(slot, 1024, ACT_LOSE);
    wait_closed(slot);
    expect_r2t(slot, 0, 0, 1024, 4096, 0);
    expect_r2t(slot, 1, 1, 5120, 4096, 0);
    expect_r2t(slot, 3, 3, 13312, 3072, 0);

    // immediate data, unaligned unsolicited range
    o = default_options();
    o.conn = 16'h000A;
    o.initial_r2t = 0;
    o.immediate_length = 1000;
    o.first_burst = 4096;
    o.edtl = 6000;
    o.max_burst = 4096;
    o.pdu_size = 1000;
    slot = start_task(o);
    wait_closed(slot);
    expect_r2t(slot, 0, 0, 4096, 1904, 0);

    // FirstBurstLength covered by immediate data
    o = default_options();
    o.conn = 16'h000B;
    o.initial_r2t = 0;
    o.immediate_length = 4096;
    o.first_burst = 4096;
    o.edtl = 8192;
    o.max_burst = 4096;
    slot = start_task(o);
    wait_closed(slot);
    expect_r2t(slot, 0, 0, 4096, 4096, 0);

    // wrong channel for the phase
    o = default_options();
    o.conn = 16'h000C;
    o.initial_r2t = 0;
    o.first_burst = 4096;
    o.edtl = 4096;
    o.hold = 1;
    slot = start_task(o);
    wait_setups();
    wait_cycles(2);
    push_pdu(slot, {6'b0, slot_options[slot].tag, 10'(slot)}, o.conn, slot_options[slot].itt, 0, 0, 512, 0, 777, 0);
    o = default_options();
    o.conn = 16'h000C;
    o.edtl = 4096;
    full = start_task(o);
    wait_setups();
    wait_cycles(2);
    push_pdu(full, UNSOLICITED_TTT, o.conn, slot_options[full].itt, 0, 0, 512, 0, 778, 0);
    wait_cycles(20);
    task_hold[slot] = 0;
    wait_idle();
    expect_verdicts(DROP_PHASE, 1, "solicited PDU during the unsolicited phase");

    // Model case: new task set up right behind the PDU that ends another task's unsolicited
    // sequence in a full set. It may find the set full (order free); at ten edges it may not.
    for (int i = 0; i < 4; i++) begin
      o = default_options();
      o.slot = 1 + i;
      o.conn = 16'h0000;
      o.itt = 32'h0000_00AB << (8 * i);
      o.initial_r2t = 0;
      o.first_burst = 1024;
      o.edtl = 4096;
      o.max_burst = 4096;
      o.pdu_size = 512;
      o.hold = 1;
      void'(start_task(o));
    end
    wait_setups();
    send_pdu(1, 1, 0, 0, 512, 0);
    wait_taken(1, 1);
    removal_gate = 0;
    send_pdu(1, 1, 1, 512, 512, 1);
    wait_taken(1, 2);
    o = default_options();
    o.slot = 8;
    o.conn = 16'h00AB;
    o.itt = 32'h0;
    o.itt_given = 1;
    o.initial_r2t = 0;
    o.first_burst = 1024;
    o.edtl = 2048;
    o.max_burst = 1024;
    o.pdu_size = 512;
    o.hold = 1;
    void'(start_task(o));
    wait_setups();
    note($sformatf("setup of task 8 taken %0d edges after the header that frees a way", setup_taken[8] - last_header_edge));
    model.tasks[8].phase_free = 1;
    wait_cycles(100);
    model.tasks[8].phase_free = 0;
    note($sformatf("task 8 %s", model.tasks[8].unsolicited ? "took the freed way" : "found the set full"));
    task_hold[8] = 0;
    wait_closed(8);
    expect_r2t(8, 0, 0, model.tasks[8].unsolicited ? 1024 : 0, 1024, 0);

    if (model.set_occupancy(8'hAB) < 4) begin
      o = default_options();
      o.slot = 12;
      o.conn = 16'h0100;
      o.itt = 32'h0000_00AA;
      o.initial_r2t = 0;
      o.first_burst = 1024;
      o.edtl = 2048;
      o.hold = 1;
      void'(start_task(o));
      wait_setups();
    end
    if (model.set_occupancy(8'hAB) != 4)
      fail("bench: set 0xAB is not full before the second setup");
    send_pdu(2, 1, 0, 0, 512, 0);
    send_pdu(2, 1, 1, 512, 512, 1);
    wait_taken(2, 2);
    mark = cycle;
    wait_cycles(9);
    o = default_options();
    o.slot = 13;
    o.conn = 16'h0200;
    o.itt = 32'h0000_00A9;
    o.initial_r2t = 0;
    o.first_burst = 1024;
    o.edtl = 2048;
    o.max_burst = 1024;
    o.pdu_size = 512;
    void'(start_task(o));
    wait_setups();
    if (setup_taken[13] - mark < 10)
      fail("bench: the second setup came sooner than ten edges after the header");
    wait_closed(13);
    expect_r2t(13, 0, 0, 1024, 1024, 0);
    removal_gate = 1;
    for (int i = 1; i <= 4; i++)
      task_hold[i] = 0;
    if (slot_reserved[12])
      task_hold[12] = 0;
    wait_idle();

    // an unsolicited sequence of exactly 65,536 PDUs ends with F on DataSN 65,535
    // The first R2T's sequence then starts at DataSN 0 on the context from the bank.
    o = default_options();
    o.conn = 16'h0041;
    o.initial_r2t = 0;
    o.first_burst = 2097152;
    o.edtl = 2097152 + 64;
    o.max_burst = 4096;
    o.pdu_size = 32;
    slot = start_task(o);
    wait_setups();
    if (!model.tasks[slot].unsolicited)
      fail("bench: the task of 65,536 unsolicited PDUs found its hash set full");
    wait_taken(slot, 65538);
    wait_cycles(64);
    if (model.expected.size() != 0)
      fail($sformatf("the first R2T's sequence after unsolicited data that ended on DataSN 65,535 lost %0d of its writes",
                     model.expected.size()));
    wait_closed(slot);
    expect_r2t(slot, 0, 0, 2097152, 64, 0);
    finish_run();
  endtask

  // TEST: BURSTS
  task automatic test_bursts();
    options_t o;
    int slot;
    int other;
    int held[4];
    int count;
    bring_up(4);
    credit_initial = 128;
    credit_delay_min = 2;
    credit_delay_max = 3;
    lookahead = 16;

    // the task of the review, behind a full hash set
    for (int i = 0; i < 4; i++) begin
      o = default_options();
      o.conn = 16'h0011;
      o.itt = itt_for_set(o.conn, 31);
      o.initial_r2t = 0;
      o.first_burst = 2048;
      o.edtl = 2048;
      o.hold = 1;
      held[i] = start_task(o);
    end
    o = default_options();
    o.conn = 16'h0012;
    o.itt = itt_for_set(o.conn, 31);
    o.initial_r2t = 0;
    o.immediate_length = 8192;
    o.first_burst = 65536;
    o.max_burst = 262144;
    o.edtl = 1048576;
    o.max_outstanding = 2;
    o.pdu_size = 8192;
    slot = start_task(o);
    wait_closed(slot, 300000);
    expect_r2t(slot, 0, 0, 8192, 262144, 0);
    expect_r2t(slot, 1, 1, 270336, 262144, 0);
    expect_r2t(slot, 2, 2, 532480, 262144, 0);
    expect_r2t(slot, 3, 3, 794624, 253952, 0);
    if (r2ts_of(slot) != 4)
      fail($sformatf("the review's task got %0d R2Ts, expected 4", r2ts_of(slot)));
    for (int i = 0; i < 4; i++)
      task_hold[held[i]] = 0;
    wait_idle();

    // DataSN up to 65,535 in one sequence, out-of-range DataSNs dropped. The burst holds one PDU more than
    // 65,536, so after DataSN 65,535 the expected DataSN is 65,536 and the PDU that would carry it is dropped.
    o = default_options();
    o.edtl = 2097152 + 64;
    o.max_burst = 2097152 + 32;
    o.max_outstanding = 1;
    o.pdu_size = 32;
    slot = start_task(o);
    inject(slot, 4096, ACT_DATASN_HIGH);
    inject(slot, 2097152 - 32, ACT_DATASN_HIGH);
    wait_r2ts(slot, 1);

    // Every PDU at the expected offset is now a duplicate, whichever context S5 takes. Near the end of the
    // sequence credit comes one at a time, so S6 holds on a full command FIFO and the first pair takes the S6
    // register. Another slot's header moves the task out of the S7 register, so the next pair reads the bank,
    // and the last pair takes the S7 register.
    while (sends[slot][0].length - sends[slot][0].sent > 200 * 32)
      step();
    lookahead = 2;
    credit_hold = 1;
    while (sends[slot].size() > 0) begin
      wait_cycles(8);
      credit_hold = 0;
      step();
      credit_hold = 1;
    end
    task_hold[slot] = 1;
    count = count_of(DROP_DUPLICATE);
    send_pdu(slot, 0, 65535, 2097152, 32, 1);
    send_pdu(slot, 0, 0, 2097152, 32, 1);
    repeat (24) begin
      wait_cycles(8);
      credit_hold = 0;
      step();
      credit_hold = 1;
    end
    credit_hold = 0;
    lookahead = 16;
    while (queued_headers[slot] > 0)
      step();
    wait_cycles(100);
    other = free_slot();
    push_pdu(-1, {6'b0, 16'h0001, 10'(other)}, o.conn, 0, 0, 0, 32, 1, 0, 0);
    send_pdu(slot, 0, 0, 2097152, 32, 1);
    push_pdu(-1, {6'b0, 16'h0001, 10'(other)}, o.conn, 0, 0, 0, 32, 1, 0, 0);
    send_pdu(slot, 0, 65535, 2097152, 32, 1);
    while (queued_headers[slot] > 0)
      step();
    wait_cycles(100);
    send_pdu(slot, 0, 65535, 2097152, 32, 1);
    send_pdu(slot, 0, 0, 2097152, 32, 1);
    while (queued_headers[slot] > 0)
      step();
    wait_cycles(100);
    expect_verdicts(DROP_RANGE, 5, "DataSN at or above 65,536");
    if (count_of(DROP_DUPLICATE) != count + 6)
      fail("bench: the PDUs after DataSN 65,535 were not all judged duplicates");
    if (r2ts_of(slot) != 1)
      fail("a PDU at the expected offset after 65,536 PDUs of one sequence started recovery");

    // only a gap ends the sequence, through its recovery R2T
    send_pdu(slot, 0, 1, 2097152 + 16, 16, 1);
    task_hold[slot] = 0;
    wait_closed(slot, 300000);
    expect_r2t(slot, 1, 0, 2097152, 32, 1);
    expect_r2t(slot, 2, 1, 2097152 + 32, 32, 0);

    // a sequence of exactly 65,536 PDUs ends with F on DataSN 65,535
    // The next sequence's R2T is already out, so its DataSN 0 follows two cycles later on the forwarded context.
    o = default_options();
    o.edtl = 2097152 + 64;
    o.max_burst = 2097152;
    o.max_outstanding = 2;
    o.pdu_size = 32;
    slot = start_task(o);
    wait_taken(slot, 65538);
    wait_cycles(64);
    if (model.expected.size() != 0)
      fail($sformatf("the sequence after one that ended on DataSN 65,535 lost %0d of its writes", model.expected.size()));
    wait_closed(slot);
    expect_r2t(slot, 1, 1, 2097152, 64, 0);

    // R2TSN to 1,023 with the smallest bursts
    o = default_options();
    o.edtl = 1024 * 512;
    o.max_burst = 512;
    o.max_outstanding = 4;
    o.pdu_size = 512;
    slot = start_task(o);
    wait_closed(slot, 100000);
    expect_r2t(slot, 1023, 1023, 1023 * 512, 512, 0);

    // EDTL near 2^32 with the largest bursts, MaxOutstandingR2T saturated at 63
    o = default_options();
    o.edtl = 64'hFFFF_FFFF;
    o.max_burst = 24'hFF_FFFF;
    o.max_outstanding = 100;
    o.immediate_length = 24'hFF_FFF0;
    o.pdu_size = 8192;
    o.respond = 0;
    slot = start_task(o);
    wait_r2ts(slot, 1);
    wait_quiet_r2t(200);
    count = r2ts_of(slot);
    note($sformatf("task with EDTL 0xFFFFFFFF holds %0d R2Ts", count));
    expect_r2t(slot, 0, 0, 24'hFF_FFF0, 24'hFF_FFFF, 0);
    if (count < 2)
      fail("a task with MaxOutstandingR2T 100 got a single R2T");
    abort_task(slot);
    wait_idle();

    // MaxOutstandingR2T 0 is taken as 1
    o = default_options();
    o.edtl = 8192;
    o.max_burst = 1024;
    o.max_outstanding = 0;
    o.respond = 0;
    slot = start_task(o);
    wait_r2ts(slot, 1);
    wait_quiet_r2t(100);
    if (r2ts_of(slot) != 1)
      fail($sformatf("MaxOutstandingR2T 0 gave %0d outstanding R2Ts", r2ts_of(slot)));
    respond(slot);
    wait_closed(slot);

    // 64-bit address carry and a burst length that is no multiple of the PDU
    o = default_options();
    o.base = 52'h0_0007_FFFF_FFFF;
    o.immediate_length = 3000;
    o.edtl = 16384;
    o.max_burst = 1000;
    o.max_outstanding = 4;
    o.pdu_size = 512;
    slot = start_task(o);
    wait_closed(slot);
    o = default_options();
    o.base = 52'hF_FFFF_FFFF_FF00;
    o.edtl = 8192;
    o.max_burst = 8192;
    slot = start_task(o);
    wait_closed(slot);
    finish_run();
  endtask

  // TEST: ENTRIES FULL
  task automatic test_entries_full();
    options_t o;
    int slots[$];
    int holders[$];
    int granted[$];
    int order[$];
    bit seen[int];
    bit aborted_slot[int];
    int newcomer;
    int depth;
    int descents;
    int aborted;
    int waiting[$];
    int groups[8] = '{0, 3, 7, 8, 15, 16, 24, 31};
    int last_grant;
    int granted_slot;
    int found;
    int pair_holder;
    int late_waiter;
    int late_asker;
    longint mark;
    longint abort_edge;
    bring_up(4);

    // every entry taken by tasks of one connection that never answer
    for (int i = 0; i < 50; i++) begin
      o = default_options();
      o.slot = 100 + i;
      o.conn = 16'h0040;
      o.edtl = 4096;
      o.max_burst = 4096;
      o.max_outstanding = 1;
      o.respond = 0;
      slots.push_back(start_task(o));
    end
    wait_setups();
    wait_quiet_r2t(200);
    depth = int'(r2t_count);
    note($sformatf("%0d R2T entries taken by 50 tasks", depth));
    if (depth < 16 || depth > 48)
      fail($sformatf("%0d R2Ts outstanding, the scheduler holds 16 to 48 entries", depth));
    foreach (r2t_log[i])
      holders.push_back(r2t_log[i].slot);

    // a new task of another connection is not held up
    o = default_options();
    o.slot = 60;
    o.conn = 16'h0041;
    o.edtl = 12288;
    o.max_burst = 4096;
    o.max_outstanding = 3;
    o.respond = 0;
    newcomer = start_task(o);
    wait_setups(64);
    wait_cycles(50);
    if (r2ts_of(newcomer) != 0)
      fail("the new task got an R2T while every entry was held");

    // aborts behind it reach the engine, freed entries go to waiting tasks
    mark = r2t_count;
    aborted = 0;
    foreach (holders[i]) begin
      if (aborted < 20 && !aborted_slot.exists(holders[i])) begin
        aborted_slot[holders[i]] = 1;
        abort_task(holders[i]);
        aborted++;
      end
    end
    wait_setups(400);
    wait_quiet_r2t(200);
    for (int i = int'(mark); i < r2t_log.size(); i++)
      granted.push_back(r2t_log[i].slot);
    note($sformatf("%0d R2Ts after %0d aborts: %p", granted.size(), aborted, granted));
    if (granted.size() < ((aborted < 51 - depth) ? aborted : 51 - depth))
      fail($sformatf("%0d grants after %0d aborts with %0d tasks waiting", granted.size(), aborted, 51 - depth));

    // The newcomer asks again after each grant, so only first grants are ordered.
    foreach (granted[i]) begin
      if (!seen.exists(granted[i])) begin
        seen[granted[i]] = 1;
        order.push_back(granted[i]);
      end
    end
    descents = 0;
    for (int i = 1; i < order.size(); i++)
      if (order[i] < order[i - 1])
        descents++;
    if (descents > 1)
      fail($sformatf("first grants are not round robin by slot: %p", order));

    foreach (slots[i])
      if (task_open[slots[i]])
        respond(slots[i]);
    respond(newcomer);
    wait_idle();
    if (r2ts_of(newcomer) != 3)
      fail($sformatf("the task with MaxOutstandingR2T 3 got %0d R2Ts, expected 3", r2ts_of(newcomer)));

    // Round robin over the whole slot range. Every entry is held by a task that never answers, so each
    // abort of one frees one entry for the first waiting task above the last grant. Tasks wait in both
    // halves of eight groups of 32 slots, and a task that starts waiting behind the last grant in its
    // group must wait for the wrap.
    fill_entries(400, 512, holders);
    waiting.delete();
    foreach (groups[i]) begin
      for (int half = 0; half < 2; half++) begin
        o = default_options();
        o.slot = 32 * groups[i] + ((half == 0) ? 6 : 21);
        o.edtl = 512;
        o.max_burst = 512;
        o.max_outstanding = 1;
        o.respond = 0;
        waiting.push_back(start_task(o));
      end
    end
    mark = r2t_log.size();
    wait_setups();
    wait_cycles(50);
    if (r2t_log.size() != mark)
      fail("a task got an R2T while every entry was held");
    last_grant = -1;
    aborted = 0;
    while (waiting.size() > 0 && aborted < holders.size()) begin
      mark = r2t_log.size();
      abort_task(holders[aborted]);
      aborted++;
      wait_log(int'(mark) + 1);
      granted_slot = r2t_log[mark].slot;
      if (last_grant >= 0 && granted_slot != next_grant(waiting, last_grant))
        fail($sformatf("after a grant to task %0d the next went to task %0d, expected task %0d (round robin by slot)",
                       last_grant, granted_slot, next_grant(waiting, last_grant)));
      found = 0;
      foreach (waiting[i])
        if (waiting[i] == granted_slot)
          found = i + 1;
      if (found == 0)
        fail($sformatf("a freed entry went to task %0d, which was not waiting", granted_slot));
      waiting.delete(found - 1);
      last_grant = granted_slot;
      if (granted_slot % 32 == 21) begin
        o = default_options();
        o.slot = granted_slot - 12;
        o.edtl = 512;
        o.max_burst = 512;
        o.max_outstanding = 1;
        o.respond = 0;
        waiting.push_back(start_task(o));
        wait_setups();
        wait_cycles(50);
      end
    end
    for (int i = 0; i < 1024; i++)
      if (task_open[i])
        respond(i);
    wait_idle();

    // A task that starts waiting while a grant search runs. An abort frees two entries with one task
    // waiting, and a new task that wants two entries is set up at a sweep of distances behind it, from a
    // group between the last grant and the waiting task. Both entries must be used within 36 edges of the
    // abort's transfer, whichever task the grant goes to. That allows two grant rounds, about 29 edges
    // here, and fails a grant spent on a slot that is not waiting.
    fill_entries(600, 512, holders);
    for (int k = 0; k < 2; k++) begin
      abort_task(holders[0]);
      wait_closed(holders.pop_front());
    end
    for (int distance = 0; distance < 8; distance++) begin
      o = default_options();
      o.slot = 700;
      o.edtl = 1024;
      o.max_burst = 512;
      o.max_outstanding = 2;
      o.respond = 0;
      pair_holder = start_task(o);
      wait_setups();
      wait_r2ts(pair_holder, 2);
      o.slot = 32 * (2 * distance + 2) + 9;
      o.edtl = 512;
      o.max_outstanding = 1;
      late_waiter = start_task(o);
      wait_setups();
      wait_cycles(40);
      mark = r2t_log.size();
      abort_task(pair_holder);
      wait_setups();
      abort_edge = cycle;
      wait_cycles(distance);
      o.slot = 32 * (2 * distance + 1) + 5;
      o.edtl = 4096;
      o.max_outstanding = 2;
      late_asker = start_task(o);
      wait_setups();
      wait_cycles(1000);
      if (r2t_log.size() - mark != 2)
        fail($sformatf("two entries freed with task %0d waiting, task %0d set up %0d cycles behind: %0d R2Ts, expected 2",
                       late_waiter, late_asker, distance, r2t_log.size() - mark));
      if (r2t_log[mark + 1].cycle - abort_edge > 36)
        fail($sformatf("two entries freed with task %0d waiting, task %0d set up %0d cycles behind: second R2T taken %0d edges after the abort, limit 36",
                       late_waiter, late_asker, distance, r2t_log[mark + 1].cycle - abort_edge));
      abort_task(late_waiter);
      abort_task(late_asker);
      wait_closed(pair_holder);
      wait_closed(late_waiter);
      wait_closed(late_asker);
    end
    foreach (holders[k])
      respond(holders[k]);
    wait_idle();

    // Grants that find nothing. Task 100 holds every entry. Task 5 is marked waiting and then completes on
    // Data-Out PDUs sent before any R2T of it, and task 9 waits. The end of one of task 100's sequences
    // frees an entry, which must go to task 9. Then the same with slot 10, whose completed task is followed
    // by a new task of the slot in its unsolicited phase, and task 12 waiting.
    o = default_options();
    o.slot = 100;
    o.edtl = 512 * depth;
    o.max_burst = 512;
    o.max_outstanding = 63;
    o.respond = 0;
    mark = r2t_log.size();
    void'(start_task(o));
    wait_r2t(100, int'(mark), depth - 1, 0);
    for (int round = 0; round < 2; round++) begin
      o = default_options();
      o.slot = 5 + 5 * round;
      o.edtl = 1024;
      o.max_burst = 1024;
      o.max_outstanding = 2;
      o.respond = 0;
      o.hold = 1;
      late_waiter = start_task(o);
      wait_setups();
      wait_cycles(50);
      for (int k = 0; k < 4; k++)
        send_pdu(late_waiter, 0, k, 256 * k, 256, k == 3);
      wait_closed(late_waiter, 2000);
      if (round == 1) begin
        o.initial_r2t = 0;
        o.first_burst = 1024;
        o.edtl = 2048;
        void'(start_task(o));
        wait_setups();
        if (!model.tasks[10].unsolicited)
          fail("bench: task 10 set up again is not in its unsolicited phase");
      end
      o = default_options();
      o.slot = 9 + 3 * round;
      o.edtl = 1024;
      o.max_burst = 512;
      o.max_outstanding = 1;
      o.respond = 0;
      late_asker = start_task(o);
      wait_setups();
      wait_cycles(50);
      mark = r2t_log.size();
      send_pdu(100, 0, 0, 512 * round, 512, 1);
      wait_r2t(late_asker, int'(mark), 0, 0, 600);
    end
    abort_task(100);
    abort_task(9);
    abort_task(10);
    abort_task(12);
    wait_idle();

    // every entry is still usable
    o = default_options();
    o.slot = 200;
    o.edtl = 512 * (depth + 8);
    o.max_burst = 512;
    o.max_outstanding = 63;
    o.respond = 0;
    mark = r2t_log.size();
    void'(start_task(o));
    wait_setups();
    wait_quiet_r2t(200);
    if (r2t_log.size() - mark != depth)
      fail($sformatf("a task that wants %0d bursts got %0d R2Ts, expected all %0d entries", depth + 8,
                     r2t_log.size() - mark, depth));
    abort_task(200);
    wait_idle();
    finish_run();
  endtask

  // TEST: RESET
  // Queues a new task, a header of a slot that is not live with its payload, and a credit in every cycle
  // until the sweep ends. They are offered in the first cycle after reset, or held and offered in the first
  // cycle after the sweep. Either way the setup, the header and the first beat must be taken at the first
  // edge at which the readies are high, since nothing is left to hold them back. The credit offered in the
  // cycle in which place_active rises must be counted, and with no initial credits it is the only one.
  task automatic offer_after_reset(bit at_sweep_end, int credits, output int slot);
    options_t o;
    longint setups;
    longint headers;
    longint beats;
    string after;
    after = at_sweep_end ? "the sweep" : "reset";
    credit_hold = 0;
    r2t_block = 0;
    credit_initial = credits;
    credit_start_delay = 0;
    credit_in_sweep = 1;
    credit_at_active = 1;
    o = default_options();
    o.conn = 16'h0077;
    o.initial_r2t = 0;
    o.first_burst = 1024;
    o.edtl = 2048;
    o.max_burst = 1024;
    o.pdu_size = 256;
    slot = start_task(o);
    push_pdu(-1, {6'b0, 16'h1234, 10'd999}, 16'h0077, 32'h5555, 0, 0, 64, 1, 999, 0);
    if (at_sweep_end) begin
      header_block = 1;
      payload_block = 1;
      setup_block = 1;
      offer_at_active = 1;
    end
    setups = setup_count;
    headers = header_count;
    beats = beat_count;
    step();
    while (!rx_active_seen)
      step();
    if (setup_count != setups + 1 || header_count != headers + 1 || beat_count != beats + 1)
      fail($sformatf("offered in the first cycle after %s: setup, header and first beat taken %0d, %0d and %0d times at the first edge after the sweep, expected once each",
                     after, setup_count - setups, header_count - headers, beat_count - beats));
    else
      note($sformatf("offered in the first cycle after %s, all taken %0d edges after the first edge sampling rst_n high; %0d initial credits",
                     after, sweep_rx_active, credits));
  endtask

  // Random traffic for a given number of cycles, then a one-cycle reset.
  task automatic reset_in_traffic(int length);
    options_t o;
    longint stop;
    loss_pct = 2;
    duplicate_pct = 2;
    header_bubble_pct = rng.range(0, 30);
    payload_bubble_pct = rng.range(0, 30);
    r2t_ready_pct = rng.range(50, 100);
    stop = cycle + length;
    while (cycle < stop) begin
      if (reserved_count < 12 && setup_queue.size() < 3) begin
        o = default_options();
        o.conn = 16'(rng.below(6));
        o.edtl = rng.range(1, 16) * 512 + (rng.chance(30) ? rng.below(512) : 0);
        o.first_burst = rng.range(512, 8192);
        o.max_burst = rng.range(512, 4096);
        o.max_outstanding = rng.range(1, 4);
        o.initial_r2t = rng.chance(50);
        o.pdu_size = rng.chance(50) ? 32 * rng.range(1, 32) : rng.range(1, 1024);
        void'(start_task(o));
      end
      if (rng.chance(2))
        credit_hold = !credit_hold && rng.chance(30);
      if (rng.chance(1))
        r2t_block = !r2t_block && rng.chance(30);
      step();
    end
    note($sformatf("reset %0d cycles into random traffic: %0d tasks open, %0d writes expected, %0d credits out",
                   length, reserved_count, model.expected.size(), credits_out));
    pulse_reset(1);
    loss_pct = 0;
    duplicate_pct = 0;
    header_bubble_pct = 0;
    payload_bubble_pct = 0;
    r2t_ready_pct = 100;
  endtask

  task automatic test_reset();
    options_t o;
    int slot;
    longint mark;
    bring_up(1);
    credit_delay_min = 1;
    credit_delay_max = 6;

    // one-cycle reset at every pipeline position behind a header
    for (int offset = 0; offset < 12; offset++) begin
      credit_initial = 40;
      credit_start_delay = 0;
      for (int i = 0; i < 3; i++) begin
        o = default_options();
        o.conn = 16'(i);
        o.edtl = 8192;
        o.max_burst = 2048;
        o.max_outstanding = 2;
        o.pdu_size = 256 + 128 * i;
        o.initial_r2t = (i != 2);
        o.first_burst = 2048;
        void'(start_task(o));
      end
      mark = header_count;
      while (header_count < mark + 10 + offset)
        step();
      mark = header_count;
      while (header_count == mark)
        step();
      wait_cycles(offset);
      note($sformatf("reset %0d cycles after a header was taken, %0d writes expected, %0d credits out",
                     offset, model.expected.size(), credits_out));
      pulse_reset(1);

      // offered in the first cycle after reset, taken when the sweep ends
      credit_start_delay = 40;
      o = default_options();
      o.conn = 16'h0077;
      o.initial_r2t = 0;
      o.first_burst = 1024;
      o.edtl = 2048;
      o.max_burst = 1024;
      o.pdu_size = 256;
      slot = start_task(o);
      push_pdu(-1, {6'b0, 16'h1234, 10'd999}, 16'h0077, 32'h5555, 0, 0, 64, 1, 999, 0);
      wait_closed(slot, 5000);
      if (setup_taken[slot] - reset_release < 256)
        fail("setup taken before the sweep ended");
      wait_idle();
      note($sformatf("sweep: rx_active after %0d cycles, place_active after %0d", sweep_rx_active,
                     sweep_place_active));
    end

    // one-cycle resets at random points of random traffic
    for (int round = 0; round < 6; round++) begin
      reset_in_traffic(rng.range(20, 1200));
      offer_after_reset(round % 2, (round % 4 < 2) ? 0 : rng.range(8, 64), slot);
      wait_closed(slot, 5000);
      wait_idle();
    end

    // An arbitrary state: inputs that keep no protocol, then a one-cycle reset. The model knows nothing of
    // that state, so nothing is checked until reset.
    outputs_valid = 0;
    scramble = 1;
    wait_cycles(1500);
    pulse_reset(1);
    scramble = 0;
    if (scramble_recovery_off == 0)
      fail("bench: no register write clearing recovery_enable was taken before the reset");
    note($sformatf("reset after 1500 cycles of inputs that keep no protocol: %0d register writes clearing recovery_enable, %0d writes and %0d R2Ts made",
                   scramble_recovery_off, scramble_writes, scramble_r2ts));
    offer_after_reset(1, 0, slot);
    wait_closed(slot, 5000);
    wait_idle();

    // recovery_enable is 1 again, so a lost PDU gets a recovery R2T with no task timer
    snack_timer = 0;
    credit_delay_max = 2;
    o = default_options();
    o.edtl = 8192;
    o.max_burst = 4096;
    o.max_outstanding = 1;
    o.pdu_size = 512;
    slot = start_task(o);
    inject(slot, 2048, ACT_LOSE);
    mark = cycle;
    while (recovery_r2ts_of(slot) == 0) begin
      step();
      if (cycle - mark > 5000)
        fail("no recovery R2T for a lost PDU after reset: recovery_enable did not return to 1");
    end
    wait_closed(slot, 5000);
    snack_timer = 1;
    credit_delay_max = 6;

    // reset during the sweep, then a longer reset
    credit_initial = 40;
    credit_start_delay = 0;
    pulse_reset(1);
    wait_cycles(100);
    pulse_reset(3);
    while (!(rx_active_seen && place_active_seen))
      step();
    o = default_options();
    o.edtl = 4096;
    slot = start_task(o);
    wait_idle();
    finish_run();
  endtask

  // TEST: RECOVERY
  task automatic test_recovery();
    options_t o;
    options_t other;
    int slot;
    int count;
    int mark;
    int later;
    int recovery_before;
    longint gap_edge;
    int spacing;
    int reached;
    action_e gap_actions[3] = '{ACT_BAD_DATASN, ACT_BAD_FINAL, ACT_LONG};
    longint gap_offsets[3] = '{1024, 1536, 3584};
    bring_up(4);
    credit_initial = 64;
    snack_timeout = 48;

    // lost PDU with later R2Ts outstanding
    o = default_options();
    o.edtl = 16384;
    o.max_burst = 4096;
    o.max_outstanding = 4;
    o.pdu_size = 512;
    o.hold = 1;
    slot = start_task(o);
    wait_r2ts(slot, 4);
    inject(slot, 1536, ACT_LOSE);
    task_hold[slot] = 0;
    wait_closed(slot);
    expect_verdicts(DROP_GAP, 1, "lost PDU");
    if (recovery_r2ts_of(slot) < 4)
      fail($sformatf("gap with three later R2Ts outstanding gave %0d recovery R2Ts", recovery_r2ts_of(slot)));
    expect_r2t(slot, 4, 0, 1536, 2560, 1);

    // gaps by DataSN, F bit and length, one task each
    foreach (gap_actions[i]) begin
      count = count_of(DROP_GAP);
      o = default_options();
      o.edtl = 8192;
      o.max_burst = 4096;
      o.max_outstanding = 1;
      o.pdu_size = 512;
      slot = start_task(o);
      inject(slot, gap_offsets[i], gap_actions[i]);
      wait_closed(slot);
      if (count_of(DROP_GAP) == count)
        fail($sformatf("%s at offset %0d was not judged a gap", gap_actions[i].name(), gap_offsets[i]));
      expect_r2t(slot, 1, 0, gap_offsets[i], 4096 - gap_offsets[i], 1);
    end

    // duplicate and zero-length headers change nothing
    o = default_options();
    o.edtl = 4096;
    o.max_burst = 4096;
    o.max_outstanding = 1;
    o.pdu_size = 512;
    slot = start_task(o);
    inject(slot, 2048, ACT_DUPLICATE);
    inject(slot, 2560, ACT_EMPTY);
    wait_closed(slot);
    expect_verdicts(DROP_DUPLICATE, 1, "repeated PDU");
    expect_verdicts(DROP_EMPTY, 1, "zero-length header");
    if (recovery_r2ts_of(slot) != 0)
      fail("a duplicate or zero-length header started recovery");

    // SNACK for an outstanding R2T
    o = default_options();
    o.edtl = 8192;
    o.max_burst = 4096;
    o.max_outstanding = 1;
    o.respond = 0;
    slot = start_task(o);
    wait_r2ts(slot, 1);
    send_snack(slot, 0, slot_options[slot].tag);
    wait_r2ts(slot, 2);
    expect_r2t(slot, 1, 0, 0, 4096, 1);
    respond(slot);
    wait_closed(slot);

    // SNACK for a completed R2T, with a wrong tag and for an unknown R2TSN
    o = default_options();
    o.edtl = 8192;
    o.max_burst = 2048;
    o.max_outstanding = 1;
    o.pdu_size = 1024;
    slot = start_task(o);
    while (model.tasks[slot].current_sn < 2)
      step();
    task_hold[slot] = 1;
    while (model.expected.size() > 0)
      step();
    count = r2ts_of(slot);
    send_snack(slot, 0, slot_options[slot].tag);
    send_snack(slot, 2, slot_options[slot].tag + 16'd1);
    send_snack(slot, 9, slot_options[slot].tag);
    wait_setups();
    wait_cycles(100);
    foreach (r2t_log[i])
      if (r2t_log[i].slot == slot && r2t_log[i].recovery)
        fail("a dropped SNACK reissued an R2T");
    task_hold[slot] = 0;
    wait_closed(slot);

    // SNACK for a recovering R2T, and a gap during recovery
    o = default_options();
    o.edtl = 8192;
    o.max_burst = 4096;
    o.max_outstanding = 2;
    o.pdu_size = 512;
    o.hold = 1;
    slot = start_task(o);
    wait_r2ts(slot, 2);
    inject(slot, 1024, ACT_LOSE);
    inject(slot, 1024, ACT_LOSE);
    task_hold[slot] = 0;
    while (recovery_r2ts_of(slot) < 1)
      step();
    task_respond[slot] = 0;
    wait_cycles(50);
    send_snack(slot, 0, slot_options[slot].tag);
    wait_setups();
    count = recovery_r2ts_of(slot);
    wait_quiet_r2t(100);
    respond(slot);
    wait_closed(slot);
    expect_verdicts(DROP_RECOVERING, 4, "PDUs during recovery");

    // during recovery a PDU at the expected offset with a nonzero DataSN is dropped with no event
    o = default_options();
    o.edtl = 8192;
    o.max_burst = 4096;
    o.max_outstanding = 1;
    o.pdu_size = 512;
    slot = start_task(o);
    inject(slot, 1024, ACT_BAD_DATASN);
    while (recovery_r2ts_of(slot) < 1)
      step();
    task_hold[slot] = 1;
    push_pdu(slot, {6'b0, slot_options[slot].tag, 10'(slot)}, o.conn, slot_options[slot].itt, 2, 1024, 512, 0,
             task_stamp[slot], 0);
    wait_cycles(100);
    if (recovery_r2ts_of(slot) != 1)
      fail("a PDU at the expected offset with DataSN 2 during recovery started another recovery");
    task_hold[slot] = 0;
    wait_closed(slot);

    // recovery disabled: gap drops, the task timer's SNACK recovers
    write_register(8'h00, 32'h0);
    wait_setups();
    o = default_options();
    o.edtl = 8192;
    o.max_burst = 4096;
    o.max_outstanding = 1;
    o.pdu_size = 512;
    slot = start_task(o);
    inject(slot, 2048, ACT_LOSE);
    wait_closed(slot);
    if (recovery_r2ts_of(slot) < 1)
      fail("with recovery_enable 0 the stuck task was not recovered by its SNACK");
    // an unsolicited gap with recovery disabled keeps the phase until an abort
    o = default_options();
    o.conn = 16'h0031;
    o.initial_r2t = 0;
    o.first_burst = 4096;
    o.edtl = 8192;
    o.pdu_size = 512;
    slot = start_task(o);
    inject(slot, 1024, ACT_LOSE);
    while (sends[slot].size() > 0 || queued_headers[slot] > 0)
      step();
    wait_cycles(200);
    if (r2ts_of(slot) != 0 || !model.tasks[slot].unsolicited)
      fail("an unsolicited gap with recovery_enable 0 ended the unsolicited phase");
    abort_task(slot);
    wait_idle();

    write_register(8'h00, 32'h1);
    write_register(8'h04, 32'h0);
    send_raw(256'h3, ITEM_OTHER);
    send_raw(256'hA, ITEM_OTHER);
    wait_setups();

    // back on: a gap gives a recovery R2T again
    o = default_options();
    o.edtl = 4096;
    o.max_burst = 4096;
    o.max_outstanding = 1;
    slot = start_task(o);
    inject(slot, 1024, ACT_LOSE);
    wait_closed(slot);
    expect_r2t(slot, 1, 0, 1024, 3072, 1);

    // mismatched tags and reserved TTT bits
    o = default_options();
    o.edtl = 4096;
    o.max_burst = 4096;
    o.hold = 1;
    slot = start_task(o);
    wait_r2ts(slot, 1);
    push_pdu(slot, {6'b0, slot_options[slot].tag + 16'd1, 10'(slot)}, o.conn, 0, 0, 0, 512, 0, 4321, 0);
    push_pdu(slot, {6'b100000, slot_options[slot].tag, 10'(slot)}, o.conn, 0, 0, 0, 512, 0, 4322, 0);
    task_hold[slot] = 0;
    wait_closed(slot);
    expect_verdicts(DROP_TAG, 1, "PDU with a stale tag");

    // Model case: gap event that finds its sequence already completed by a SNACK resend.
    // The later R2T must still be reissued, with no task timer to help.
    snack_timer = 0;
    o = default_options();
    o.slot = 5;
    o.conn = 16'h0001;
    o.itt = 32'h0000_0100;
    o.edtl = 1536;
    o.base = 52'h100;
    o.max_burst = 512;
    o.max_outstanding = 2;
    o.pdu_size = 512;
    o.hold = 1;
    void'(start_task(o));
    mark = r2t_log.size();
    wait_r2t(5, mark, 0, 0);
    wait_r2t(5, mark, 1, 0);
    send_snack(5, 1, task_tag[5]);
    wait_setups();
    send_pdu(5, 0, 0, 0, 512, 1);
    wait_r2t(5, mark, 2, 0);
    wait_r2t(5, mark, 1, 1);
    later = r2t_log.size();
    send_pdu(5, 0, 0, 1024, 512, 1);
    send_pdu(5, 0, 0, 512, 512, 1);
    wait_r2t(5, later, 2, 1);
    send_pdu(5, 0, 0, 1024, 512, 1);
    wait_closed(5, 2000);
    snack_timer = 1;

    // Model case: a SNACK reissue of R2TSN 2 waits behind the recovery R2T of R2TSN 1,
    // because a mark keeps the entry's age. Task 10's R2T holds r2t_ so both wait together.
    o.hold = 1;
    void'(start_task(o));
    mark = r2t_log.size();
    wait_r2t(5, mark, 0, 0);
    wait_r2t(5, mark, 1, 0);
    send_pdu(5, 0, 0, 0, 512, 1);
    wait_r2t(5, mark, 2, 0);
    r2t_block = 1;
    other = default_options();
    other.slot = 10;
    other.edtl = 2048;
    other.respond = 0;
    void'(start_task(other));
    wait_on_port(10);
    send_snack(5, 2, task_tag[5]);
    wait_setups();
    send_pdu(5, 0, 0, 1024, 512, 1);
    while (!model.tasks[5].recovering)
      step();
    wait_cycles(200);
    later = r2t_log.size();
    r2t_block = 0;
    wait_r2t(5, later, 1, 1);
    wait_r2t(5, later, 2, 1);
    if (find_r2t(5, later, 2, 1) < find_r2t(5, later, 1, 1))
      fail("the reissue of R2TSN 2 went out before the recovery R2T of R2TSN 1");
    task_hold[5] = 0;
    respond(10);
    wait_closed(5);
    wait_closed(10);

    // Model case: a SNACK for an R2T not yet presented adds no presentation.
    // Task 11's R2T holds r2t_, so task 5's entries wait unpresented.
    r2t_block = 1;
    other.slot = 11;
    void'(start_task(other));
    wait_on_port(11);
    o = default_options();
    o.slot = 5;
    o.conn = 16'h0001;
    o.itt = 32'h0000_0100;
    o.edtl = 1024;
    o.base = 52'h100;
    o.first_burst = 512;
    o.max_burst = 512;
    o.max_outstanding = 2;
    o.pdu_size = 512;
    recovery_before = recovery_r2ts_of(5);
    void'(start_task(o));
    send_snack(5, 0, slot_tag[5]);
    wait_setups();
    wait_cycles(50);
    mark = r2t_log.size();
    r2t_block = 0;
    respond(11);
    wait_closed(5);
    wait_closed(11);
    if (find_r2t(5, mark, 0, 0) < 0 || find_r2t(5, mark, 1, 0) < 0 || recovery_r2ts_of(5) != recovery_before)
      fail("the SNACK for an R2T not yet presented changed the R2Ts of task 5");

    // gap with 8 R2Ts outstanding, resend offered 0 to 10 cycles after the gap header is taken
    // When the resend's sequence end reaches the scheduler ahead of the gap event, R2TSN 8 is made and
    // presented before the event, which then reissues it with R2TSNs 1 to 7. The gap is in the middle of
    // R2TSN 0, so a recovery R2T, when the event comes first, differs from the original.
    snack_timer = 0;
    reached = 0;
    for (int delay = 0; delay <= 10; delay++) begin
      o = default_options();
      o.slot = 12;
      o.edtl = 16 * 1024;
      o.max_burst = 1024;
      o.max_outstanding = 8;
      o.pdu_size = 512;
      o.hold = 1;
      void'(start_task(o));
      mark = r2t_log.size();
      wait_r2t(12, mark, 7, 0);
      void'(sends[12].pop_front());
      count = headers_taken[12];
      send_pdu(12, 0, 0, 0, 512, 0);
      send_pdu(12, 0, 2, 512, 512, 1);
      wait_taken(12, count + 2);
      gap_edge = cycle;
      header_block = 1;
      send_pdu(12, 0, 0, 512, 512, 1);
      repeat (delay)
        step();
      header_block = 0;
      wait_taken(12, count + 3);
      spacing = int'(cycle - gap_edge);
      wait_quiet_r2t(100);
      for (int sn = 1; sn <= 7; sn++)
        if (find_r2t(12, mark, sn, 1) < 0)
          fail($sformatf("resend %0d edges behind the gap header: R2TSN %0d was not reissued", spacing, sn));
      if (find_r2t(12, mark, 8, 1) >= 0) begin
        reached++;
        note($sformatf("resend %0d edges behind the gap header: R2TSN 8 reissued", spacing));
      end
      else if (find_r2t(12, mark, 0, 1) >= 0) begin
        note($sformatf("resend %0d edges behind the gap header: recovery R2T of R2TSN 0", spacing));
      end
      else begin
        note($sformatf("resend %0d edges behind the gap header: no recovery R2T, R2TSN 8 not reissued", spacing));
      end
      task_hold[12] = 0;
      wait_closed(12);
    end
    snack_timer = 1;
    if (reached == 0)
      fail("no resend spacing had R2TSN 8 presented ahead of the gap event, so the sweep missed its case");
    finish_run();
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure();
    options_t o;
    int slots[$];
    int holders[$];
    int order[$];
    int path[$];
    int passes;
    int blocker;
    longint mark;
    int low;
    bring_up(4);
    credit_initial = 32;
    credit_delay_min = 1;
    credit_delay_max = 8;
    lookahead = 16;

    // R2T back-pressure
    r2t_ready_pct = 25;
    for (int i = 0; i < 12; i++) begin
      o = default_options();
      o.conn = 16'(i % 4);
      o.edtl = 4096 + 1024 * i;
      o.max_burst = 1024;
      o.max_outstanding = 1 + i % 4;
      o.pdu_size = 256;
      slots.push_back(start_task(o));
    end
    r2t_block = 1;
    wait_cycles(300);
    r2t_block = 0;
    wait_idle();
    r2t_ready_pct = 100;

    // no credit: the command FIFO fills and headers stop
    credit_hold = 1;
    for (int i = 0; i < 8; i++) begin
      o = default_options();
      o.conn = 16'(i % 4);
      o.edtl = 16384;
      o.max_burst = 4096;
      o.max_outstanding = 2;
      o.pdu_size = 64;
      void'(start_task(o));
    end
    wait_cycles(1500);
    mark = header_count;
    wait_cycles(300);
    note($sformatf("%0d headers and %0d writes pending without credit", header_count, model.expected.size()));
    if (header_count != mark)
      fail("headers still taken after 1500 cycles without placement credit");
    if (model.expected.size() < 32)
      fail($sformatf("only %0d writes queued before headers stopped", model.expected.size()));
    credit_hold = 0;
    wait_idle();

    // SNACK storm against held R2Ts
    slots.delete();
    for (int i = 0; i < 8; i++) begin
      o = default_options();
      o.conn = 16'h0020;
      o.edtl = 8192;
      o.max_burst = 2048;
      o.max_outstanding = 4;
      o.respond = 0;
      slots.push_back(start_task(o));
    end
    wait_setups();
    wait_quiet_r2t(100);
    r2t_block = 1;
    mark = setup_ready_low_cycles;
    for (int k = 0; k < 40; k++)
      foreach (slots[i])
        if (r2ts_of(slots[i]) > 0)
          send_snack(slots[i], k % 2, slot_options[slots[i]].tag);
    wait_cycles(400);
    note($sformatf("%0d SNACKs queued, setup_ready low for %0d cycles with r2t_ready low",
                   setup_queue.size(), setup_ready_low_cycles - mark));
    r2t_block = 0;
    wait_setups(5000);
    wait_quiet_r2t(100);
    foreach (slots[i])
      respond(slots[i]);
    wait_idle();

    // payload held back and headers held back, with random bubbles
    header_bubble_pct = 30;
    payload_bubble_pct = 30;
    setup_bubble_pct = 50;
    r2t_ready_pct = 60;
    for (int i = 0; i < 10; i++) begin
      o = default_options();
      o.conn = 16'(i % 4);
      o.edtl = 6000 + 500 * i;
      o.immediate_length = 17 * i;
      o.max_burst = 1536;
      o.max_outstanding = 2;
      o.pdu_size = 300 + 40 * i;
      o.initial_r2t = i % 2;
      o.first_burst = 2000;
      void'(start_task(o));
    end
    wait_cycles(200);
    payload_block = 1;
    wait_cycles(400);
    payload_block = 0;
    wait_cycles(200);
    header_block = 1;
    low = data_ready_low_cycles;
    wait_cycles(400);
    header_block = 0;
    note($sformatf("rx_data_ready low %0d cycles while headers were held", data_ready_low_cycles - low));
    wait_idle();

    // Model case: an entry rewritten after its sequence ends goes out after the task's older entry.
    header_bubble_pct = 0;
    payload_bubble_pct = 0;
    setup_bubble_pct = 0;
    r2t_ready_pct = 100;
    o = default_options();
    o.slot = 5;
    o.edtl = 1536;
    o.base = 52'h100;
    o.max_burst = 512;
    o.max_outstanding = 2;
    o.pdu_size = 512;
    o.hold = 1;
    void'(start_task(o));
    mark = r2t_log.size();
    wait_r2t(5, int'(mark), 0, 0);
    r2t_block = 1;
    send_pdu(5, 0, 0, 0, 512, 1);
    while (model.tasks[5].current_sn < 1)
      step();
    wait_cycles(30);
    r2t_block = 0;
    wait_r2t(5, int'(mark), 1, 0);
    wait_r2t(5, int'(mark), 2, 0);
    if (find_r2t(5, int'(mark), 2, 0) < find_r2t(5, int'(mark), 1, 0))
      fail("R2TSN 2 went out before R2TSN 1");
    task_hold[5] = 0;
    wait_closed(5);

    // Oldest first between every two entries. Tasks that hold one entry each and never answer fill the
    // empty scheduler, so they hold the entries in setup order. While r2t_ready is low, each pass ends one
    // sequence of every task in the order of its zigzag path, and the rewritten R2Ts must follow in that
    // order. A reissue of the pass's last task holds r2t_ meanwhile.
    snack_timer = 0;
    credit_delay_max = 2;
    fill_entries(200, 512 * 64, holders);
    passes = holders.size() + holders.size() % 2;
    for (int pass = 0; pass < passes; pass++) begin
      zigzag(pass, holders.size(), path);
      order.delete();
      foreach (path[k])
        order.push_back(holders[path[k]]);
      blocker = order[$];
      r2t_block = 1;
      send_snack(blocker, pass, task_tag[blocker]);
      wait_on_port(blocker);
      mark = r2t_log.size();
      foreach (order[k])
        send_pdu(order[k], 0, 0, 512 * pass, 512, 1);
      while (header_queue.size() > 0 || model.expected.size() > 0)
        step();
      wait_cycles(20);
      r2t_block = 0;
      wait_log(int'(mark) + order.size() + 1);
      if (r2t_log[mark].slot != blocker || !r2t_log[mark].recovery)
        fail($sformatf("age pass %0d: the reissue held on r2t_ was not taken first", pass));
      expect_order($sformatf("age pass %0d, entries rewritten in order", pass), int'(mark) + 1, order, pass + 1, 0);
      foreach (holders[k])
        deferred[holders[k]].delete();
    end

    // A mark keeps the entry's age, so reissues marked youngest first still go out oldest first.
    blocker = order.pop_back();
    r2t_block = 1;
    send_snack(blocker, passes, task_tag[blocker]);
    wait_on_port(blocker);
    mark = r2t_log.size();
    for (int k = order.size() - 1; k >= 0; k--)
      send_snack(order[k], passes, task_tag[order[k]]);
    wait_setups();
    wait_cycles(400);
    r2t_block = 0;
    wait_log(int'(mark) + order.size() + 1);
    expect_order("reissues marked youngest first", int'(mark) + 1, order, passes, 1);
    foreach (holders[k])
      abort_task(holders[k]);
    wait_idle();
    snack_timer = 1;
    finish_run();
  endtask

  // TEST: RANDOM
  task automatic test_random();
    options_t o;
    int started;
    int target;
    int live;
    longint next_reset;
    bring_up(rng.range(1, 4));
    credit_initial = rng.range(8, 96);
    credit_delay_min = 1;
    credit_delay_max = rng.range(2, 20);
    lookahead = rng.range(2, 24);
    header_bubble_pct = rng.range(0, 30);
    payload_bubble_pct = rng.range(0, 30);
    setup_bubble_pct = rng.range(0, 50);
    r2t_ready_pct = rng.range(50, 100);
    loss_pct = 2;
    duplicate_pct = 2;
    bad_datasn_pct = 1;
    bad_final_pct = 1;
    target = 160;
    started = 0;
    next_reset = (seed % 2 == 0) ? rng.range(3000, 8000) : -1;
    while (started < target) begin
      live = reserved_count;
      if (live < 24 && setup_queue.size() < 4) begin
        o = default_options();
        o.conn = 16'(rng.below(6));
        o.itt = rng.chance(20) ? itt_for_set(o.conn, rng.below(4)) : 0;
        o.edtl = rng.range(1, 24) * 512 + (rng.chance(30) ? rng.below(512) : 0);
        o.immediate_length = rng.chance(30) ? rng.below(int'(min2(o.edtl - 1, 3000))) : 0;
        o.first_burst = rng.range(512, 8192);
        o.max_burst = rng.range(512, 6144);
        o.max_outstanding = rng.chance(10) ? rng.range(0, 100) : rng.range(1, 4);
        o.initial_r2t = rng.chance(50);
        o.pdu_size = rng.chance(50) ? 32 * rng.range(1, 64) : rng.range(1, 2048);
        void'(start_task(o));
        started++;
      end
      if (rng.below(1000) == 0 && open_slots.size() > 0) begin
        int victim;
        victim = open_slots[rng.below(open_slots.size())];
        if (task_open[victim] && model.tasks[victim].state == SLOT_LIVE)
          abort_task(victim);
      end
      if (rng.below(400) == 0 && open_slots.size() > 0) begin
        int chosen;
        chosen = open_slots[rng.below(open_slots.size())];
        if (task_open[chosen] && model.tasks[chosen].state == SLOT_LIVE && model.tasks[chosen].next_sn > 0)
          send_snack(chosen, rng.range(((model.tasks[chosen].next_sn > 2) ? model.tasks[chosen].next_sn - 2 : 0),
                                       model.tasks[chosen].next_sn - 1), model.tasks[chosen].tag);
      end
      if (rng.chance(2))
        credit_hold = !credit_hold && rng.chance(30);
      if (rng.chance(1))
        r2t_block = !r2t_block && rng.chance(30);
      if (next_reset > 0 && cycle >= next_reset) begin
        next_reset = -1;
        note("random reset");
        pulse_reset(1);
      end
      step();
    end
    credit_hold = 0;
    r2t_block = 0;
    wait_idle();
    finish_run();
  endtask

  // MAIN
  initial begin
    initialize();
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng = new(64'(seed) * 64'h0000_0100_0000_01B3 + 64'(test_name.len()));
    model = new();
    itt_counter = rng.next();
    for (int i = 0; i < 1024; i++)
      slot_tag[i] = 16'(rng.next());
    note($sformatf("test %s seed %0d period %0.3f ns", test_name, seed, period_ns));
    case (test_name)
      "workload": test_workload();
      "same_task": test_same_task();
      "long_pdus": test_long_pdus();
      "abort": test_abort();
      "unsolicited": test_unsolicited();
      "bursts": test_bursts();
      "entries_full": test_entries_full();
      "reset": test_reset();
      "recovery": test_recovery();
      "backpressure": test_backpressure();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
  end

endmodule
