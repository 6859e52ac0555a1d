// Placement command FIFO, byte rotator, credit counter and east port registers.
module placement (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         sweep_done,

  // Commands from S6
  input  logic         command_valid,
  input  logic [1:0]   command_kind,
  input  logic [9:0]   command_task,
  input  logic [63:0]  command_address,
  input  logic [23:0]  command_length,
  input  logic         command_last,
  output logic         command_ready,

  // Staged beats
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         beat_take,

  // Placement port
  output logic         place_valid,
  output logic [63:0]  place_addr,
  output logic [255:0] place_data,
  output logic [31:0]  place_byte_en,
  output logic [9:0]   place_task,
  output logic         place_last,
  output logic         place_active,
  input  logic         place_credit,

  // Abort completion
  input  logic         free_request,
  output logic         setup_abort_done,
  output logic [9:0]   setup_abort_task
);

  localparam logic [1:0] KIND_WRITE   = 2'd0;
  localparam logic [1:0] KIND_ABORT   = 2'd2;
  localparam logic [5:0] FIFO_LIMIT   = 6'd30;   // two entries free
  localparam logic [7:0] CREDIT_MAX   = 8'd255;

  typedef struct packed {
    logic [1:0]  kind;
    logic [9:0]  slot;
    logic [63:5] window;                     // aligned address of the first write
    logic [4:0]  shift;                      // byte lane of the first payload byte
    logic [23:0] length;
    logic        single;                     // one write or one discarded beat
    logic        last;
  } command_t;

  command_t     incoming;
  logic [4:0]   incoming_shift;
  logic [6:0]   incoming_end;
  logic         incoming_single;
  command_t     entry [32];
  command_t     source;
  logic [31:0]  entry_clock;
  logic [4:0]   write_index;
  logic [31:0]  read_select;                 // one-hot head of the FIFO
  command_t     oldest;
  logic [5:0]   count;
  logic [5:0]   count_next;
  logic         push;
  logic         pop;
  logic         bypass;

  logic         head_valid;
  logic [1:0]   head_kind;
  logic [9:0]   head_slot;
  logic [63:5]  head_window;                 // aligned address of the next write
  logic [4:0]   head_shift;
  logic [23:0]  head_rest;                   // payload bytes not yet taken, modulo 32 after the last beat
  logic [4:0]   head_end;                    // lane after the last payload byte, 0 for a full write
  logic         head_first;
  logic         head_beat;                   // the next step takes a beat
  logic         head_final;                  // the next step is the command's last
  logic         head_last;
  logic         head_free;
  logic [7:0]   rest_after;                  // low bits of rest plus shift

  logic         write_kind;
  logic         abort_kind;
  logic         discard_kind;
  logic         empty;
  logic         issue;
  logic         discard_step;
  logic         step;
  logic         done;
  logic         free_pending;
  logic         abort_done;

  logic [7:0]   credit;
  logic         credit_pulse;
  logic         credit_ok;

  logic [255:0] rotated;
  logic [255:0] carry;
  logic [255:0] merged;
  logic [31:0]  lower;
  logic [31:0]  upper;
  logic [31:0]  from_carry;
  logic [31:0]  shift_mask;                  // lanes at or above the shift
  logic [31:0]  end_mask;                    // lanes below the end
  logic         carry_clock;
  logic         output_clock;
  logic [63:5]  place_window;

  // COMMAND DECODE
  assign incoming_shift = (command_kind == KIND_WRITE) ? command_address[4:0] : 5'd0;

  assign incoming_end = {1'b0, command_length[5:0]} + {2'd0, incoming_shift};
  assign incoming_single = (command_length[23:6] == 18'd0) & (incoming_end <= 7'd32);
  assign incoming = {command_kind, command_task, command_address[63:5], incoming_shift, command_length, incoming_single,
                     command_last};

  // COMMAND FIFO
  // The head register is loaded straight from S6 when the FIFO is empty, so a command reaches
  // the head in the cycle after S6.
  assign head_free = !head_valid | done;
  assign pop = head_free & (count != 6'd0);
  assign bypass = head_free & (count == 6'd0) & command_valid;
  assign push = command_valid & !bypass;
  assign count_next = count + {5'd0, push} - {5'd0, pop};

  // The entry at the write index takes the incoming command on every edge, pushed or not, so that its gate
  // enable comes from the write index alone and not from S6's ready round trip. That entry is always free,
  // because command_ready holds the count at 31 or below.
  for (genvar i = 0; i < 32; i++) begin : fifo_entry
    clock_gate entry_gate (
      .clock       (clk),
      .enable      ((write_index == 5'(i)) | !core_rst_n),
      .test_enable (scan_en),
      .gated_clock (entry_clock[i])
    );

    command_t stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= incoming;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_index   <= 5'd0;
      read_select   <= 32'd1;
      count         <= 6'd0;
      command_ready <= 1'b0;
    end
    else begin
      write_index   <= write_index + {4'd0, push};
      read_select   <= pop ? {read_select[30:0], read_select[31]} : read_select;
      count         <= count_next;
      command_ready <= count_next <= FIFO_LIMIT;
    end
  end

  // The oldest entry is selected by AND-OR on a one-hot pointer, because that maps to far
  // fewer cells than a 32-to-1 multiplexer on a binary index.
  always_comb begin
    oldest = '0;
    for (int i = 0; i < 32; i++)
      oldest = oldest | (entry[i] & {$bits(command_t){read_select[i]}});
  end

  assign source = (count != 6'd0) ? oldest : incoming;

  // HEAD COMMAND
  assign write_kind = head_kind == KIND_WRITE;
  assign abort_kind = head_kind == KIND_ABORT;
  assign discard_kind = head_kind[0];
  assign credit_ok = credit != 8'd0;
  assign empty = head_first & !head_beat;

  assign issue = head_valid & write_kind & !empty & credit_ok & (beat_valid | !head_beat);
  assign discard_step = head_valid & discard_kind & head_beat & beat_valid;
  assign step = issue | discard_step;
  assign beat_take = step & head_beat;
  assign abort_done = head_valid & abort_kind & !free_pending;
  assign done = abort_done | (head_valid & !abort_kind & (empty | (step & head_final)));
  assign head_end = head_rest[4:0] + head_shift;
  assign rest_after = {1'b0, head_rest[6:0]} + {3'd0, head_shift};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid  <= 1'b0;
      head_kind   <= KIND_WRITE;
      head_slot   <= 10'd0;
      head_window <= '0;
      head_shift  <= 5'd0;
      head_rest   <= 24'd0;
      head_first  <= 1'b0;
      head_beat   <= 1'b0;
      head_final  <= 1'b0;
      head_last   <= 1'b0;
    end
    else if (head_free) begin
      head_valid  <= (count != 6'd0) | command_valid;
      head_kind   <= source.kind;
      head_slot   <= source.slot;
      head_window <= source.window;
      head_shift  <= source.shift;
      head_rest   <= source.length;
      head_first  <= 1'b1;
      head_beat   <= source.length != 24'd0;
      head_final  <= source.single;
      head_last   <= source.last;
    end
    else if (step) begin
      head_window <= head_window + 59'd1;
      head_rest   <= head_rest - 24'd32;
      head_first  <= 1'b0;
      head_beat   <= head_rest > 24'd32;
      head_final  <= (head_rest[23:7] == 17'd0) & (rest_after <= 8'd64);
    end
  end

  // FREE WAIT
  // An abort and its scheduler free leave S6 at one edge. The abort completes only when no free is in the
  // scheduler's request or search stage, so no R2T of the task appears after setup_abort_done.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      free_pending <= 1'b0;
    else
      free_pending <= (command_valid & (command_kind == KIND_ABORT)) | free_request;
  end

  // CREDIT
  // Pulses are masked at the port flop while place_active is low, and a pulse in the cycle
  // of a write is counted with it.
  always_ff @(posedge clk) begin
    credit_pulse <= place_credit & place_active;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      credit <= 8'd0;
    else if (credit_pulse & !issue & (credit != CREDIT_MAX))
      credit <= credit + 8'd1;
    else if (!credit_pulse & issue)
      credit <= credit - 8'd1;
  end

  // ROTATOR
  // Payload byte j goes to lane (j + shift) mod 32. Lanes below the shift come from the
  // previous beat, kept rotated in the carry register.
  always_comb begin
    rotated = beat_data;
    for (int s = 0; s < 5; s++) begin
      if (head_shift[s])
        rotated = (rotated << (8 << s)) | (rotated >> (256 - (8 << s)));
    end
  end

  assign shift_mask = {32{1'b1}} << head_shift;
  assign end_mask = ~({32{1'b1}} << head_end);
  assign lower = head_first ? shift_mask : {32{1'b1}};
  assign upper = (!head_final | (head_end == 5'd0)) ? {32{1'b1}} : end_mask;
  assign from_carry = !head_beat ? {32{1'b1}} : (head_first ? 32'd0 : ~shift_mask);

  for (genvar k = 0; k < 32; k++) begin : lane
    assign merged[8*k +: 8] = from_carry[k] ? carry[8*k +: 8] : rotated[8*k +: 8];
  end

  clock_gate carry_gate (
    .clock       (clk),
    .enable      ((issue & head_beat) | !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    carry <= rotated;
  end

  // PLACEMENT PORT REGISTERS
  clock_gate output_gate (
    .clock       (clk),
    .enable      (issue | !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    place_data <= merged;
  end

  always_ff @(posedge output_clock) begin
    if (!core_rst_n) begin
      place_window  <= '0;
      place_byte_en <= 32'd0;
      place_task    <= 10'd0;
    end
    else begin
      place_window  <= head_window;
      place_byte_en <= lower & upper;
      place_task    <= head_slot;
    end
  end

  assign place_addr = {place_window, 5'd0};

  // A reset of rst_n alone for one edge reaches the core logic one edge later, so the core
  // state is masked with core_rst_n here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid      <= 1'b0;
      place_last       <= 1'b0;
      place_active     <= 1'b0;
      setup_abort_done <= 1'b0;
    end
    else begin
      place_valid      <= core_rst_n & issue;
      place_last       <= core_rst_n & issue & head_final & head_last;
      place_active     <= sweep_done;
      setup_abort_done <= core_rst_n & abort_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      setup_abort_task <= 10'd0;
    else if (head_valid & abort_kind)
      setup_abort_task <= head_slot;
  end

endmodule
