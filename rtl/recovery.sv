// Recovery event queue of gap events and SNACKs, drained into reissue requests to the scheduler.
module recovery (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // Gap events from S6
  input  logic         gap_valid,
  input  logic [9:0]   gap_task,
  input  logic [15:0]  gap_tag,
  input  logic [15:0]  gap_r2tsn,
  input  logic [31:0]  gap_offset,
  output logic         gap_ready,

  // SNACKs from task_setup
  input  logic         snack_valid,
  input  logic [9:0]   snack_task,
  input  logic [15:0]  snack_tag,
  input  logic [15:0]  snack_r2tsn,
  output logic         snack_ready,

  // Events to the scheduler
  output logic         reissue_valid,
  output logic         reissue_kind,
  output logic [9:0]   reissue_task,
  output logic [15:0]  reissue_tag,
  output logic [15:0]  reissue_r2tsn,
  output logic [31:0]  reissue_offset,
  input  logic         reissue_ready
);

  // An event takes one row of both macros: kind, task, tag, R2TSN and offset in bits 74:0.
  localparam int         EVENT = 75;
  localparam logic [7:0] ROWS  = 8'd128;

  typedef struct packed {
    logic        kind;                       // 1 for a SNACK
    logic [9:0]  slot;
    logic [15:0] tag;
    logic [15:0] r2tsn;
    logic [31:0] offset;
  } event_t;

  event_t       gap_event;
  event_t       snack_event;
  event_t       held_snack;
  event_t       write_event;
  event_t       read_event;
  event_t       ready_event;

  logic         gap_push;
  logic         snack_push;
  logic         snack_take;
  logic         held_valid;
  logic         held_valid_next;
  logic         held_clock;
  logic         write_clock;
  logic         write_enable;
  logic [6:0]   write_pointer;
  logic [7:0]   queued;                      // events written or being written, not yet read
  logic [7:0]   queued_next;
  logic [7:0]   stored;                      // events in the macros, not yet read
  logic         read_issue;
  logic         read_enable;
  logic [6:0]   read_pointer;
  logic         returned;
  logic         event_clock;
  logic [63:0]  read_low;
  // The high macro holds bits 74:64 of the event, the rest of its row is written as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  read_high;
  /* verilator lint_on UNUSEDSIGNAL */

  // INPUT
  // A gap event goes straight to the write registers. A SNACK waits in its own register and is
  // written in a cycle without a gap event, so when both arrive together the gap event is queued first.
  assign gap_event   = {1'b0, gap_task, gap_tag, gap_r2tsn, gap_offset};
  assign snack_event = {1'b1, snack_task, snack_tag, snack_r2tsn, 32'd0};

  assign gap_push = gap_valid & gap_ready;
  assign snack_push = held_valid & !gap_push & (queued < ROWS);
  assign snack_take = snack_valid & snack_ready;
  assign held_valid_next = snack_take | (held_valid & !snack_push);

  clock_gate held_gate (
    .clock       (clk),
    .enable      (snack_take | !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_snack <= snack_event;
  end

  // WRITE
  clock_gate write_gate (
    .clock       (clk),
    .enable      (gap_push | snack_push | !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_event <= gap_push ? gap_event : held_snack;
  end

  // READ
  // One read is in flight at a time, and only a row whose write has already taken place is read,
  // because a read at the edge of the row's write returns the old contents.
  assign read_issue = (stored != 8'd0) & !read_enable & !returned & (!reissue_valid | reissue_ready);
  assign queued_next = queued + {7'd0, gap_push | snack_push} - {7'd0, read_issue};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held_valid    <= 1'b0;
      snack_ready   <= 1'b0;
      gap_ready     <= 1'b0;
      write_enable  <= 1'b0;
      write_pointer <= 7'd0;
      queued        <= 8'd0;
      stored        <= 8'd0;
      read_enable   <= 1'b0;
      read_pointer  <= 7'd0;
      returned      <= 1'b0;
      reissue_valid <= 1'b0;
    end
    else begin
      held_valid    <= held_valid_next;
      snack_ready   <= !held_valid_next;
      gap_ready     <= queued_next < ROWS;
      write_enable  <= gap_push | snack_push;
      write_pointer <= write_pointer + {6'd0, write_enable};
      queued        <= queued_next;
      stored        <= stored + {7'd0, write_enable} - {7'd0, read_issue};
      read_enable   <= read_issue;
      read_pointer  <= read_pointer + {6'd0, read_enable};
      returned      <= read_enable;
      reissue_valid <= returned | (reissue_valid & !reissue_ready);
    end
  end

  // EVENT QUEUE
  sram_128x64_1r1w queue_low (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_low),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    (write_event[63:0])
  );

  sram_128x64_1r1w queue_high (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_high),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    ({53'd0, write_event[EVENT-1:64]})
  );

  assign read_event = {read_high[EVENT-65:0], read_low};

  // EVENT REGISTER
  clock_gate event_gate (
    .clock       (clk),
    .enable      (returned | !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (event_clock)
  );

  always_ff @(posedge event_clock) begin
    ready_event <= read_event;
  end

  assign reissue_kind   = ready_event.kind;
  assign reissue_task   = ready_event.slot;
  assign reissue_tag    = ready_event.tag;
  assign reissue_r2tsn  = ready_event.r2tsn;
  assign reissue_offset = ready_event.offset;

endmodule
