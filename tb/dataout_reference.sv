// Transaction-level reference model of the Data-Out sequencing engine.
package dataout_reference;

  // SETUP PACKET
  localparam int KIND_TASK = 0;
  localparam int KIND_SNACK = 1;
  localparam int KIND_CONFIG = 2;
  localparam int OP_ABORT = 0;
  localparam int OP_REGISTER = 1;

  localparam bit [31:0] UNSOLICITED_TTT = 32'hFFFF_FFFF;

  // With the engine otherwise idle, the interface presents a recovery R2T within this many edges of its
  // gap header, so the scheduler has taken the gap event by then.
  localparam int RECOVERY_EDGES = 20;

  typedef struct {
    int        slot;
    bit [15:0] tag;
    bit [15:0] conn;
    bit [31:0] itt;
    longint    edtl;
    bit [51:0] base;
    longint    first_burst;
    longint    max_burst;
    int        max_outstanding;
    bit        initial_r2t;
    bit        immediate_data;
    longint    immediate_length;
  } task_setup_t;

  function automatic bit [255:0] task_packet(task_setup_t t);
    bit [255:0] packet;
    packet = '0;
    packet[1:0] = 2'(KIND_TASK);
    packet[13:4] = 10'(t.slot);
    packet[29:14] = t.tag;
    packet[45:30] = t.conn;
    packet[77:46] = t.itt;
    packet[109:78] = t.edtl[31:0];
    packet[161:110] = t.base;
    packet[185:162] = t.first_burst[23:0];
    packet[209:186] = t.max_burst[23:0];
    packet[225:210] = 16'(t.max_outstanding);
    packet[226] = t.initial_r2t;
    packet[227] = t.immediate_data;
    packet[251:228] = t.immediate_length[23:0];
    return packet;
  endfunction

  function automatic bit [255:0] snack_packet(int slot, bit [15:0] tag, int sn);
    bit [255:0] packet;
    packet = '0;
    packet[1:0] = 2'(KIND_SNACK);
    packet[13:4] = 10'(slot);
    packet[29:14] = tag;
    packet[93:78] = 16'(sn);
    return packet;
  endfunction

  function automatic bit [255:0] abort_packet(int slot, bit [15:0] tag, bit [15:0] conn, bit [31:0] itt);
    bit [255:0] packet;
    packet = '0;
    packet[1:0] = 2'(KIND_CONFIG);
    packet[3:2] = 2'(OP_ABORT);
    packet[13:4] = 10'(slot);
    packet[29:14] = tag;
    packet[45:30] = conn;
    packet[77:46] = itt;
    return packet;
  endfunction

  function automatic bit [255:0] register_packet(bit [7:0] address, bit [31:0] value);
    bit [255:0] packet;
    packet = '0;
    packet[1:0] = 2'(KIND_CONFIG);
    packet[3:2] = 2'(OP_REGISTER);
    packet[85:78] = address;
    packet[117:86] = value;
    return packet;
  endfunction

  // HASH SET
  function automatic int hash_set(bit [15:0] conn, bit [31:0] itt);
    return int'(conn[15:8] ^ conn[7:0] ^ itt[31:24] ^ itt[23:16] ^ itt[15:8] ^ itt[7:0]);
  endfunction

  // PAYLOAD PATTERN
  function automatic bit [31:0] mix32(bit [31:0] value);
    bit [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Byte of the initiator's data at a buffer offset, distinct for every task it sets up.
  function automatic bit [7:0] pattern_byte(int instance_id, longint offset);
    bit [31:0] word;
    word = mix32(mix32(32'(instance_id)) ^ 32'(offset >> 2));
    return word[8 * int'(offset[1:0]) +: 8];
  endfunction

  // RANDOM
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // MODEL RECORDS
  typedef enum int {SLOT_FREE, SLOT_LIVE, SLOT_DONE, SLOT_ABORTING} slot_state_e;

  typedef enum int {
    ACCEPTED,
    DROP_EMPTY,
    DROP_LOOKUP,
    DROP_NOT_LIVE,
    DROP_TAG,
    DROP_PHASE,
    DROP_RANGE,
    DROP_RECOVERING,
    DROP_DUPLICATE,
    DROP_GAP
  } verdict_e;

  typedef struct {
    bit [15:0] conn;
    bit [31:0] ttt;
    bit [31:0] itt;
    bit [31:0] datasn;
    bit [31:0] offset;
    bit [23:0] length;
    bit        final_flag;
    int        instance_id;
    int        pdu;
  } header_t;

  typedef struct {
    int        slot;
    bit [63:0] addr;
    bit [31:0] byte_en;
    int        instance_id;
    bit [63:0] buffer;
    bit        last;
    longint    serial;
    int        pdu;
    bit        first;
  } write_t;

  typedef struct {
    int     slot;
    longint write_mark;
  } abort_t;

  typedef struct {
    int     set;
    longint write_mark;
  } removal_t;

  class burst_record;
    longint orig_offset;
    longint orig_length;
    longint recovery_offset;
    longint recovery_length;
    longint held_offsets[$];
    longint held_lengths[$];
    bit     has_recovery;
    bit     completed;
    bit     owed_recovery;
    bit     owed_reissue;
    int     allowed;
    longint completion_write;

    function new(longint offset, longint length);
      orig_offset = offset;
      orig_length = length;
      recovery_offset = 0;
      recovery_length = 0;
      has_recovery = 0;
      completed = 0;
      owed_recovery = 0;
      owed_reissue = 0;
      allowed = 0;
      completion_write = 0;
    endfunction
  endclass

  class task_record;
    slot_state_e state;
    int          instance_id;
    bit [15:0]   tag;
    bit [15:0]   conn;
    bit [31:0]   itt;
    longint      edtl;
    bit [63:0]   buffer;
    longint      first_burst;
    longint      max_burst;
    int          outstanding_limit;
    longint      immediate_length;
    bit          unsolicited;
    bit          phase_free;
    bit          recovering;
    longint      gap_edge;
    int          gap_sn;
    int          hash_way;
    longint      expected_offset;
    longint      expected_datasn;
    longint      bytes_left;
    int          current_sn;
    bit          soliciting;
    longint      next_offset;
    int          next_sn;
    int          open_bursts;
    int          gaps;
    longint      bytes_placed;
    longint      pending_writes;
    longint      snacked[int];
    burst_record bursts[int];
    bit [31:0]   written[longint];

    function new();
      state = SLOT_FREE;
      instance_id = 0;
      tag = 0;
      conn = 0;
      itt = 0;
      edtl = 0;
      buffer = 0;
      first_burst = 0;
      max_burst = 0;
      outstanding_limit = 1;
      immediate_length = 0;
      unsolicited = 0;
      phase_free = 0;
      recovering = 0;
      gap_edge = -1;
      gap_sn = 0;
      hash_way = -1;
      expected_offset = 0;
      expected_datasn = 0;
      bytes_left = 0;
      current_sn = 0;
      soliciting = 0;
      next_offset = 0;
      next_sn = 0;
      open_bursts = 0;
      gaps = 0;
      bytes_placed = 0;
      pending_writes = 0;
    endfunction
  endclass

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  // ENGINE MODEL
  // Setup packets and headers are applied in handshake order, which is the
  // engine's pipeline order. Placement writes are predicted exactly; R2Ts are
  // checked against the rules, because their timing is the scheduler's.
  class dataout_model;
    task_record tasks[1024];
    bit         hash_valid[256][4];
    bit [15:0]  hash_conn[256][4];
    bit [31:0]  hash_itt[256][4];
    int         hash_task[256][4];
    bit         recovery_enable;
    write_t     expected[$];
    abort_t     aborts[$];
    removal_t   removals[$];
    longint     writes_enqueued;
    longint     writes_consumed;
    int         instances;
    int         verdicts[verdict_e];
    int         r2t_new;
    int         r2t_reissued;
    int         snacks;

    function new();
      instances = 0;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < 1024; i++) begin
        tasks[i] = new();
      end
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < 4; w++) begin
          hash_valid[s][w] = 0;
          hash_conn[s][w] = 0;
          hash_itt[s][w] = 0;
          hash_task[s][w] = 0;
        end
      end
      recovery_enable = 1;
      expected.delete();
      aborts.delete();
      removals.delete();
      writes_enqueued = 0;
      writes_consumed = 0;
      verdicts.delete();
      r2t_new = 0;
      r2t_reissued = 0;
      snacks = 0;
    endfunction

    // SETUP CHANNEL
    function string setup(bit [255:0] packet, longint cycle);
      int kind;
      int slot;
      kind = int'(packet[1:0]);
      slot = int'(packet[13:4]);
      if (kind == KIND_TASK)
        return new_task(packet);
      if (kind == KIND_SNACK) begin
        snack(slot, packet[29:14], int'(packet[93:78]), cycle);
        return "";
      end
      if (kind == KIND_CONFIG && packet[3:2] == 2'(OP_ABORT)) begin
        abort(slot, packet[45:30], packet[77:46]);
        return "";
      end
      if (kind == KIND_CONFIG && packet[3:2] == 2'(OP_REGISTER)) begin
        if (packet[85:78] == 8'h00)
          recovery_enable = packet[86];
        return "";
      end
      return "";
    endfunction

    function string new_task(bit [255:0] packet);
      task_record t;
      int slot;
      int set;
      int way;
      longint unsolicited_end;
      longint raw_outstanding;
      slot = int'(packet[13:4]);
      if (tasks[slot].state != SLOT_FREE)
        return $sformatf("bench precondition: new task on busy slot %0d", slot);
      t = new();
      instances++;
      t.instance_id = instances;
      t.state = SLOT_LIVE;
      t.tag = packet[29:14];
      t.conn = packet[45:30];
      t.itt = packet[77:46];
      t.edtl = longint'(packet[109:78]);
      t.buffer = {packet[161:110], 12'h000};
      t.first_burst = longint'(packet[185:162]);
      t.max_burst = longint'(packet[209:186]);
      raw_outstanding = longint'(packet[225:210]);
      t.outstanding_limit = (raw_outstanding == 0) ? 1 : int'(min2(raw_outstanding, 63));
      t.immediate_length = longint'(packet[251:228]);
      t.expected_offset = t.immediate_length;
      t.expected_datasn = 0;
      unsolicited_end = min2(t.first_burst, t.edtl);
      set = hash_set(t.conn, t.itt);
      way = -1;
      if (!packet[226] && unsolicited_end > t.immediate_length) begin
        for (int w = 3; w >= 0; w--)
          if (!hash_valid[set][w])
            way = w;
      end
      if (way >= 0) begin
        hash_valid[set][way] = 1;
        hash_conn[set][way] = t.conn;
        hash_itt[set][way] = t.itt;
        hash_task[set][way] = slot;
        t.hash_way = way;
        t.unsolicited = 1;
        t.bytes_left = unsolicited_end - t.immediate_length;
      end
      else begin
        start_soliciting(t);
      end
      tasks[slot] = t;
      return "";
    endfunction

    function void start_soliciting(task_record t);
      t.unsolicited = 0;
      t.soliciting = 1;
      t.expected_datasn = 0;
      t.current_sn = 0;
      t.next_offset = t.expected_offset;
      t.next_sn = 0;
      t.bytes_left = min2(t.max_burst, t.edtl - t.expected_offset);
    endfunction

    function void note_removal(int set);
      removal_t record;
      record.set = set;
      record.write_mark = writes_enqueued;
      removals.push_back(record);
    endfunction

    function void remove_hash(task_record t, int slot);
      int set;
      set = hash_set(t.conn, t.itt);
      if (t.hash_way >= 0 && hash_valid[set][t.hash_way] && hash_task[set][t.hash_way] == slot) begin
        hash_valid[set][t.hash_way] = 0;
        note_removal(set);
      end
      t.hash_way = -1;
    endfunction

    function int set_occupancy(int set);
      int count;
      count = 0;
      for (int w = 0; w < 4; w++)
        if (hash_valid[set][w])
          count++;
      return count;
    endfunction

    function bit completion_settled(burst_record b);
      return b.completed && writes_consumed >= b.completion_write;
    endfunction

    function void snack(int slot, bit [15:0] tag, int sn, longint cycle);
      task_record t;
      burst_record b;
      snacks++;
      t = tasks[slot];
      if (t.tag != tag)
        return;
      // Behind an abort the SNACK may still reissue the R2T, so it is allowed, not owed.
      if (t.state == SLOT_ABORTING && t.bursts.exists(sn)) begin
        t.bursts[sn].allowed++;
        return;
      end
      // The task's last sequence has ended but the engine may not have seen it yet.
      if (t.state == SLOT_DONE && t.bursts.exists(sn)) begin
        if (!completion_settled(t.bursts[sn]))
          t.bursts[sn].allowed++;
        return;
      end
      if (t.state != SLOT_LIVE)
        return;
      if (!t.bursts.exists(sn)) begin
        t.snacked[sn] = cycle;
        return;
      end
      b = t.bursts[sn];
      if (!b.completed) begin
        b.allowed++;
        b.owed_reissue = 1;
      end
      else if (!completion_settled(b)) begin
        b.allowed++;
      end
    endfunction

    function void abort(int slot, bit [15:0] conn, bit [31:0] itt);
      task_record t;
      abort_t record;
      int set;
      t = tasks[slot];
      set = hash_set(conn, itt);
      for (int w = 0; w < 4; w++) begin
        if (hash_valid[set][w] && hash_task[set][w] == slot) begin
          hash_valid[set][w] = 0;
          note_removal(set);
        end
      end
      t.hash_way = -1;
      t.unsolicited = 0;
      t.state = SLOT_ABORTING;
      record.slot = slot;
      record.write_mark = writes_enqueued;
      aborts.push_back(record);
    endfunction

    function bit slot_busy(int slot);
      return tasks[slot].state != SLOT_FREE;
    endfunction

    // HEADER CHANNEL
    function verdict_e header(header_t h, longint cycle);
      verdict_e verdict;
      verdict = judge(h, cycle);
      if (verdicts.exists(verdict))
        verdicts[verdict]++;
      else
        verdicts[verdict] = 1;
      return verdict;
    endfunction

    function int lookup(header_t h);
      int set;
      if (h.ttt != UNSOLICITED_TTT) begin
        if (h.ttt[31:26] != 0)
          return -1;
        return int'(h.ttt[9:0]);
      end
      set = hash_set(h.conn, h.itt);
      for (int w = 0; w < 4; w++)
        if (hash_valid[set][w] && hash_conn[set][w] == h.conn && hash_itt[set][w] == h.itt)
          return hash_task[set][w];
      return -1;
    endfunction

    function verdict_e judge(header_t h, longint cycle);
      task_record t;
      int slot;
      bit unsolicited;
      longint offset;
      longint length;
      longint datasn;
      if (h.length == 0)
        return DROP_EMPTY;
      slot = lookup(h);
      if (slot < 0)
        return DROP_LOOKUP;
      unsolicited = (h.ttt == UNSOLICITED_TTT);
      t = tasks[slot];
      if (t.state != SLOT_LIVE)
        return DROP_NOT_LIVE;
      if (!unsolicited && t.tag != h.ttt[25:10])
        return DROP_TAG;
      if (unsolicited != t.unsolicited)
        return DROP_PHASE;
      if (h.datasn >= 65536)
        return DROP_RANGE;
      offset = longint'(h.offset);
      length = longint'(h.length);
      datasn = longint'(h.datasn);
      if (t.recovering) begin
        if (offset == t.expected_offset && datasn == 0)
          t.recovering = 0;
        else
          return DROP_RECOVERING;
      end
      if (offset < t.expected_offset || (offset == t.expected_offset && datasn < t.expected_datasn))
        return DROP_DUPLICATE;
      if (offset == t.expected_offset && datasn == t.expected_datasn && length <= t.bytes_left
          && h.final_flag == (length == t.bytes_left)) begin
        accept(t, slot, h, unsolicited);
        return ACCEPTED;
      end
      gap(t, slot, unsolicited, cycle);
      return DROP_GAP;
    endfunction

    function void accept(task_record t, int slot, header_t h, bit unsolicited);
      bit [63:0] start;
      bit [63:0] stop;
      bit [63:0] chunk;
      bit [63:0] low;
      bit [63:0] high;
      write_t w;
      bit first;
      start = t.buffer + 64'(h.offset);
      stop = start + 64'(h.length);
      chunk = {start[63:5], 5'b0};
      first = 1;
      while (chunk < stop) begin
        low = (chunk > start) ? chunk : start;
        high = (chunk + 32 < stop) ? chunk + 32 : stop;
        w.slot = slot;
        w.addr = chunk;
        w.byte_en = '0;
        for (bit [63:0] a = low; a < high; a++)
          w.byte_en[a[4:0]] = 1'b1;
        w.instance_id = h.instance_id;
        w.buffer = t.buffer;
        w.last = 0;
        writes_enqueued++;
        w.serial = writes_enqueued;
        w.pdu = h.pdu;
        w.first = first;
        first = 0;
        expected.push_back(w);
        t.pending_writes++;
        chunk = chunk + 32;
      end
      t.expected_offset += longint'(h.length);
      t.expected_datasn++;
      t.bytes_left -= longint'(h.length);
      if (h.final_flag) begin
        if (unsolicited) begin
          remove_hash(t, slot);
          start_soliciting(t);
        end
        else begin
          if (t.bursts.exists(t.current_sn)) begin
            burst_record b;
            b = t.bursts[t.current_sn];
            b.completed = 1;
            b.completion_write = writes_enqueued;
            b.owed_recovery = 0;
            b.owed_reissue = 0;
            t.open_bursts--;
          end
          t.current_sn++;
          t.expected_datasn = 0;
          t.bytes_left = min2(t.max_burst, t.edtl - t.expected_offset);
        end
      end
      if (t.expected_offset >= t.edtl) begin
        expected[$].last = 1;
        t.state = SLOT_DONE;
      end
    endfunction

    function void gap(task_record t, int slot, bit unsolicited, longint cycle);
      if (!recovery_enable)
        return;
      t.gaps++;
      if (unsolicited) begin
        remove_hash(t, slot);
        start_soliciting(t);
        return;
      end
      t.recovering = 1;
      t.gap_edge = cycle;
      t.gap_sn = t.current_sn;
      t.expected_datasn = 0;
      foreach (t.bursts[sn]) begin
        burst_record b;
        b = t.bursts[sn];
        if (sn == t.current_sn) begin
          b.has_recovery = 1;
          b.recovery_offset = t.expected_offset;
          b.recovery_length = t.bytes_left;
          b.held_offsets.push_back(t.expected_offset);
          b.held_lengths.push_back(t.bytes_left);
          b.owed_recovery = 1;
          b.allowed++;
        end
        else if (sn > t.current_sn && !b.completed) begin
          b.owed_reissue = 1;
          b.allowed++;
        end
      end
    endfunction

    // R2T CHANNEL
    // Called once for each presentation, at the first edge that samples it.
    function string r2t(bit [31:0] itt, bit [31:0] ttt, bit [31:0] sn, bit [31:0] offset,
                        bit [23:0] length, bit recovery, longint cycle, output int slot);
      task_record t;
      burst_record b;
      longint want;
      bit held;
      slot = int'(ttt[9:0]);
      if (ttt[31:26] != 0)
        return $sformatf("R2T TTT %h has nonzero bits 31:26", ttt);
      t = tasks[slot];
      if (t.state == SLOT_FREE)
        return $sformatf("R2T for task %0d, which holds no task", slot);
      if (ttt[25:10] != t.tag)
        return $sformatf("R2T for task %0d carries tag %h, the task's tag is %h", slot, ttt[25:10], t.tag);
      if (itt != t.itt)
        return $sformatf("R2T for task %0d carries ITT %h, the task's ITT is %h", slot, itt, t.itt);
      // A setup right behind the removal of a way may have found the set full.
      if (t.unsolicited && t.phase_free && !recovery && sn == 0 && longint'(offset) == t.expected_offset) begin
        remove_hash(t, slot);
        start_soliciting(t);
      end
      t.phase_free = 0;
      if (!t.soliciting)
        return $sformatf("R2T for task %0d during its unsolicited phase", slot);
      if (sn > 32'hFFFF)
        return $sformatf("R2T for task %0d has R2TSN %0d above 16 bits", slot, sn);
      if (recovery && t.bursts.exists(int'(sn))) begin
        b = t.bursts[int'(sn)];
        if (b.allowed == 0)
          return $sformatf("reissued R2T task %0d R2TSN %0d offset %0d length %0d without a gap or SNACK that asks for it",
                           slot, sn, offset, length);
        held = (longint'(offset) == b.orig_offset && longint'(length) == b.orig_length);
        foreach (b.held_offsets[i])
          if (longint'(offset) == b.held_offsets[i] && longint'(length) == b.held_lengths[i])
            held = 1;
        if (b.has_recovery && longint'(offset) == b.recovery_offset && longint'(length) == b.recovery_length) begin
          b.owed_recovery = 0;
          // Only the gap event writes a range other than the original, so the scheduler has taken it.
          if (int'(sn) == t.gap_sn && (b.recovery_offset != b.orig_offset || b.recovery_length != b.orig_length))
            t.gap_edge = -1;
        end
        // A SNACK taken before a later gap event reaches the entry reissues an older range.
        else if (!held) begin
          if (b.has_recovery)
            return $sformatf("reissued R2T task %0d R2TSN %0d covers %0d+%0d, expected %0d+%0d (recovery) or %0d+%0d",
                             slot, sn, offset, length, b.recovery_offset, b.recovery_length, b.orig_offset, b.orig_length);
          return $sformatf("reissued R2T task %0d R2TSN %0d covers %0d+%0d, expected %0d+%0d",
                           slot, sn, offset, length, b.orig_offset, b.orig_length);
        end
        b.allowed--;
        b.owed_reissue = 0;
        r2t_reissued++;
        return "";
      end
      if (recovery)
        return $sformatf("R2T task %0d R2TSN %0d has r2t_recovery set on its first presentation", slot, sn);
      if (t.state != SLOT_LIVE && t.state != SLOT_ABORTING)
        return $sformatf("new R2T for task %0d, which has completed", slot);
      if (int'(sn) != t.next_sn)
        return $sformatf("new R2T for task %0d has R2TSN %0d, expected %0d", slot, sn, t.next_sn);
      if (longint'(offset) != t.next_offset)
        return $sformatf("new R2T for task %0d R2TSN %0d has offset %0d, expected %0d", slot, sn, offset, t.next_offset);
      if (t.next_offset >= t.edtl)
        return $sformatf("new R2T for task %0d at offset %0d, at or past EDTL %0d", slot, offset, t.edtl);
      want = min2(t.max_burst, t.edtl - t.next_offset);
      if (longint'(length) != want)
        return $sformatf("new R2T for task %0d R2TSN %0d has length %0d, expected min(MaxBurstLength, EDTL - offset) = %0d",
                         slot, sn, length, want);
      if (t.open_bursts >= t.outstanding_limit)
        return $sformatf("new R2T for task %0d R2TSN %0d exceeds MaxOutstandingR2T %0d", slot, sn, t.outstanding_limit);
      b = new(longint'(offset), longint'(length));
      // A gap event marks every entry of the task presented when the scheduler takes it. That includes one
      // made after the gap header, while the task recovers or when a resend has already ended the sequence,
      // until the gap's recovery R2T shows that the event has been taken. A SNACK taken just before the
      // entry appeared may also have found it.
      if (t.recovering || (t.gap_edge >= 0 && cycle - t.gap_edge <= RECOVERY_EDGES))
        b.allowed = 1;
      if (t.snacked.exists(int'(sn)) && cycle - t.snacked[int'(sn)] <= 16)
        b.allowed++;
      t.bursts[int'(sn)] = b;
      t.open_bursts++;
      t.next_offset += want;
      t.next_sn++;
      r2t_new++;
      return "";
    endfunction

    // PLACEMENT CHANNEL
    function string place(int slot, bit [63:0] addr, bit [31:0] byte_en, bit [255:0] data, bit last,
                          output write_t matched);
      write_t w;
      task_record t;
      longint chunk;
      longint offset;
      bit [7:0] want;
      matched = '{default: 0};
      if (expected.size() == 0)
        return $sformatf("unexpected write task %0d addr %h byte_en %h last %0d", slot, addr, byte_en, last);
      w = expected.pop_front();
      matched = w;
      writes_consumed = w.serial;
      if (slot != w.slot || addr != w.addr || byte_en != w.byte_en || last != w.last)
        return $sformatf("write task %0d addr %h byte_en %h last %0d, expected task %0d addr %h byte_en %h last %0d",
                         slot, addr, byte_en, last, w.slot, w.addr, w.byte_en, w.last);
      if (addr[4:0] != 0)
        return $sformatf("write address %h is not 32-byte aligned", addr);
      t = tasks[slot];
      if (t.state == SLOT_FREE || t.instance_id != w.instance_id)
        return $sformatf("write to task %0d, which holds no live task", slot);
      t.pending_writes--;
      chunk = longint'(addr >> 5);
      if (!t.written.exists(chunk))
        t.written[chunk] = '0;
      for (int i = 0; i < 32; i++) begin
        if (byte_en[i]) begin
          offset = longint'(addr + 64'(i) - t.buffer);
          if (offset < t.immediate_length || offset >= t.edtl)
            return $sformatf("task %0d byte at offset %0d outside %0d to EDTL %0d", slot, offset, t.immediate_length, t.edtl);
          if (t.written[chunk][i])
            return $sformatf("task %0d byte at offset %0d written twice", slot, offset);
          want = pattern_byte(t.instance_id, offset);
          if (data[8*i +: 8] != want)
            return $sformatf("task %0d byte at offset %0d is %h, the initiator sent %h", slot, offset, data[8*i +: 8], want);
          t.written[chunk][i] = 1'b1;
          t.bytes_placed++;
        end
      end
      if (last) begin
        if (t.bytes_placed != t.edtl - t.immediate_length)
          return $sformatf("place_last for task %0d after %0d bytes, expected %0d", slot, t.bytes_placed,
                           t.edtl - t.immediate_length);
        if (t.state == SLOT_DONE)
          t.state = SLOT_FREE;
      end
      return "";
    endfunction

    function string abort_done(int slot);
      abort_t record;
      if (aborts.size() == 0)
        return $sformatf("setup_abort_done for task %0d without an abort", slot);
      record = aborts.pop_front();
      if (record.slot != slot)
        return $sformatf("setup_abort_done for task %0d, expected task %0d (abort order)", slot, record.slot);
      if (writes_consumed < record.write_mark)
        return $sformatf("setup_abort_done for task %0d in a cycle not later than the last of %0d writes taken ahead of the abort (%0d still to come)",
                         slot, record.write_mark, record.write_mark - writes_consumed);
      foreach (aborts[i])
        if (aborts[i].slot == slot)
          return "";
      if (tasks[slot].state == SLOT_ABORTING || tasks[slot].state == SLOT_DONE)
        tasks[slot] = new();
      else if (tasks[slot].state == SLOT_LIVE)
        return $sformatf("setup_abort_done for task %0d while it is live", slot);
      return "";
    endfunction

    // END OF RUN
    function string final_check();
      if (expected.size() != 0)
        return $sformatf("%0d expected writes never appeared, first task %0d addr %h",
                         expected.size(), expected[0].slot, expected[0].addr);
      if (aborts.size() != 0)
        return $sformatf("%0d aborts without setup_abort_done, first task %0d", aborts.size(), aborts[0].slot);
      for (int i = 0; i < 1024; i++) begin
        if (tasks[i].state != SLOT_FREE)
          return $sformatf("task %0d still open: offset %0d of EDTL %0d, recovering %0d", i,
                           tasks[i].expected_offset, tasks[i].edtl, tasks[i].recovering);
      end
      return "";
    endfunction

    function string owed_check(int slot);
      task_record t;
      t = tasks[slot];
      foreach (t.bursts[sn]) begin
        if (t.bursts[sn].owed_recovery)
          return $sformatf("task %0d R2TSN %0d: recovery R2T for %0d+%0d never issued", slot, sn,
                           t.bursts[sn].recovery_offset, t.bursts[sn].recovery_length);
        if (t.bursts[sn].owed_reissue)
          return $sformatf("task %0d R2TSN %0d: reissue never issued", slot, sn);
      end
      return "";
    endfunction

    function bit owes(int slot);
      task_record t;
      t = tasks[slot];
      foreach (t.bursts[sn])
        if (t.bursts[sn].owed_recovery || t.bursts[sn].owed_reissue)
          return 1;
      return 0;
    endfunction
  endclass

endpackage
