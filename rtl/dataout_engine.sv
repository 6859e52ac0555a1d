// iSCSI target Data-Out sequencing engine, top level.
module dataout_engine #(
  parameter int R2T_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // SCAN
  input  logic         scan_en,
  // Scan inputs reach the flops only once the flow stitches the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // HEADER INGRESS
  input  logic         rx_hdr_valid,
  output logic         rx_hdr_ready,
  input  logic [15:0]  rx_hdr_conn,
  input  logic [31:0]  rx_hdr_ttt,
  input  logic [31:0]  rx_hdr_itt,
  input  logic [31:0]  rx_hdr_datasn,
  input  logic [31:0]  rx_hdr_offset,
  input  logic [23:0]  rx_hdr_length,
  input  logic         rx_hdr_final,

  // PAYLOAD INGRESS
  input  logic         rx_data_valid,
  output logic         rx_data_ready,
  input  logic [255:0] rx_data,
  input  logic         rx_data_last,
  output logic         rx_active,

  // TASK SETUP
  input  logic         setup_valid,
  output logic         setup_ready,
  input  logic [255:0] setup_data,
  output logic         setup_abort_done,
  output logic [9:0]   setup_abort_task,

  // R2T OUT
  output logic         r2t_valid,
  input  logic         r2t_ready,
  output logic [31:0]  r2t_itt,
  output logic [31:0]  r2t_ttt,
  output logic [31:0]  r2t_sn,
  output logic [31:0]  r2t_offset,
  output logic [23:0]  r2t_length,
  output logic         r2t_recovery,

  // PLACEMENT OUT
  output logic         place_valid,
  output logic [63:0]  place_addr,
  output logic [255:0] place_data,
  output logic [31:0]  place_byte_en,
  output logic [9:0]   place_task,
  output logic         place_last,
  output logic         place_active,
  input  logic         place_credit
);

  // RESET
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // SWEEP
  logic         sweep_active;
  logic [7:0]   sweep_row;
  logic         sweep_done;

  // S0 HEADER
  logic         header_valid;
  logic [15:0]  header_conn;
  logic [31:0]  header_ttt;
  logic [31:0]  header_itt;
  logic [31:0]  header_datasn;
  logic [31:0]  header_offset;
  logic [23:0]  header_length;
  logic         header_final;
  logic [7:0]   header_set;
  logic         header_take;
  logic         header_hold;

  // PAYLOAD
  logic         payload_valid;
  logic [255:0] payload_data;
  logic         staging_room;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_take;

  // OPERATIONS
  logic         operation_valid;
  logic         operation_first;
  logic [1:0]   operation_kind;
  logic [9:0]   operation_task;
  logic [15:0]  operation_tag;
  logic [15:0]  operation_conn;
  logic [31:0]  operation_itt;
  logic [7:0]   operation_set;
  logic         operation_insert;
  logic         operation_take;
  logic         setup_retire;

  // NEW TASK PARAMETERS
  logic [31:0]  new_task_itt;
  logic [31:0]  new_task_edtl;
  logic [51:0]  new_task_base;
  logic [23:0]  new_task_burst;
  logic [5:0]   new_task_outstanding;
  logic [23:0]  new_task_offset;
  logic [23:0]  new_task_first_left;
  logic [23:0]  new_task_burst_left;
  logic         recovery_enable;

  // S2 TO S3
  logic         lookup_valid;
  logic [9:0]   lookup_task;
  logic [119:0] lookup_item;
  logic         lookup_read;
  logic         lookup_write;
  logic         lookup_resolved;
  logic         lookup_advance;

  // S4 TO S5
  logic         check_valid;
  logic [9:0]   check_task;
  logic [119:0] check_item;
  logic [255:0] check_context;
  logic [9:0]   check_next_task;
  logic         check_advance;
  logic [255:0] write_context;

  // HASH WRITE
  logic         hash_valid;
  logic         hash_insert;
  logic [7:0]   hash_set;
  logic [1:0]   hash_way;
  logic         hash_commit;

  // PLACEMENT COMMAND
  logic         command_valid;
  logic [1:0]   command_kind;
  logic [9:0]   command_task;
  logic [63:0]  command_address;
  logic [23:0]  command_length;
  logic         command_last;
  logic         command_ready;

  // SCHEDULER REQUEST
  logic         schedule_valid;
  logic [1:0]   schedule_kind;
  logic [9:0]   schedule_task;
  logic [15:0]  schedule_tag;
  logic [31:0]  schedule_itt;
  logic [31:0]  schedule_edtl;
  logic [23:0]  schedule_burst;
  logic [5:0]   schedule_outstanding;
  logic [31:0]  schedule_offset;
  logic [15:0]  schedule_r2tsn;
  logic         schedule_ready;

  // GRANT
  logic         grant_valid;
  logic [9:0]   grant_task;
  logic         grant_ready;

  // RECOVERY EVENTS
  logic         gap_valid;
  logic [9:0]   gap_task;
  logic [15:0]  gap_tag;
  logic [15:0]  gap_r2tsn;
  logic [31:0]  gap_offset;
  logic         gap_ready;
  logic         snack_valid;
  logic [9:0]   snack_task;
  logic [15:0]  snack_tag;
  logic [15:0]  snack_r2tsn;
  logic         snack_ready;

  // REISSUE
  logic         reissue_valid;
  logic         reissue_kind;
  logic [9:0]   reissue_task;
  logic [15:0]  reissue_tag;
  logic [15:0]  reissue_r2tsn;
  logic [31:0]  reissue_offset;
  logic         reissue_ready;

  // ABORT COMPLETION
  logic         free_request;

  // UNITS
  ingress ingress (
    .clk               (clk),
    .rst_n             (rst_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .sweep_done        (sweep_done),
    .rx_hdr_valid      (rx_hdr_valid),
    .rx_hdr_ready      (rx_hdr_ready),
    .rx_hdr_conn       (rx_hdr_conn),
    .rx_hdr_ttt        (rx_hdr_ttt),
    .rx_hdr_itt        (rx_hdr_itt),
    .rx_hdr_datasn     (rx_hdr_datasn),
    .rx_hdr_offset     (rx_hdr_offset),
    .rx_hdr_length     (rx_hdr_length),
    .rx_hdr_final      (rx_hdr_final),
    .rx_data_valid     (rx_data_valid),
    .rx_data_ready     (rx_data_ready),
    .rx_data           (rx_data),
    .rx_data_last      (rx_data_last),
    .rx_active         (rx_active),
    .header_valid      (header_valid),
    .header_conn       (header_conn),
    .header_ttt        (header_ttt),
    .header_itt        (header_itt),
    .header_datasn     (header_datasn),
    .header_offset     (header_offset),
    .header_length     (header_length),
    .header_final      (header_final),
    .header_set        (header_set),
    .header_take       (header_take),
    .header_hold       (header_hold),
    .payload_valid     (payload_valid),
    .payload_data      (payload_data),
    .staging_room      (staging_room)
  );

  staging staging (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .payload_valid     (payload_valid),
    .payload_data      (payload_data),
    .staging_room      (staging_room),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_take         (beat_take)
  );

  placement placement (
    .clk               (clk),
    .rst_n             (rst_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .sweep_done        (sweep_done),
    .command_valid     (command_valid),
    .command_kind      (command_kind),
    .command_task      (command_task),
    .command_address   (command_address),
    .command_length    (command_length),
    .command_last      (command_last),
    .command_ready     (command_ready),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_take         (beat_take),
    .place_valid       (place_valid),
    .place_addr        (place_addr),
    .place_data        (place_data),
    .place_byte_en     (place_byte_en),
    .place_task        (place_task),
    .place_last        (place_last),
    .place_active      (place_active),
    .place_credit      (place_credit),
    .free_request      (free_request),
    .setup_abort_done  (setup_abort_done),
    .setup_abort_task  (setup_abort_task)
  );

  task_setup task_setup (
    .clk                  (clk),
    .rst_n                (rst_n),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .setup_valid          (setup_valid),
    .setup_ready          (setup_ready),
    .setup_data           (setup_data),
    .sweep_active         (sweep_active),
    .sweep_row            (sweep_row),
    .sweep_done           (sweep_done),
    .header_valid         (header_valid),
    .header_take          (header_take),
    .operation_valid      (operation_valid),
    .operation_first      (operation_first),
    .operation_kind       (operation_kind),
    .operation_task       (operation_task),
    .operation_tag        (operation_tag),
    .operation_conn       (operation_conn),
    .operation_itt        (operation_itt),
    .operation_set        (operation_set),
    .operation_insert     (operation_insert),
    .operation_take       (operation_take),
    .setup_retire         (setup_retire),
    .new_task_itt         (new_task_itt),
    .new_task_edtl        (new_task_edtl),
    .new_task_base        (new_task_base),
    .new_task_burst       (new_task_burst),
    .new_task_outstanding (new_task_outstanding),
    .new_task_offset      (new_task_offset),
    .new_task_first_left  (new_task_first_left),
    .new_task_burst_left  (new_task_burst_left),
    .recovery_enable      (recovery_enable),
    .snack_valid          (snack_valid),
    .snack_task           (snack_task),
    .snack_tag            (snack_tag),
    .snack_r2tsn          (snack_r2tsn),
    .snack_ready          (snack_ready),
    .grant_valid          (grant_valid),
    .grant_task           (grant_task),
    .grant_ready          (grant_ready)
  );

  task_lookup task_lookup (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .sweep_active     (sweep_active),
    .sweep_row        (sweep_row),
    .header_valid     (header_valid),
    .header_conn      (header_conn),
    .header_ttt       (header_ttt),
    .header_itt       (header_itt),
    .header_datasn    (header_datasn),
    .header_offset    (header_offset),
    .header_length    (header_length),
    .header_final     (header_final),
    .header_set       (header_set),
    .header_take      (header_take),
    .header_hold      (header_hold),
    .operation_valid  (operation_valid),
    .operation_first  (operation_first),
    .operation_kind   (operation_kind),
    .operation_task   (operation_task),
    .operation_tag    (operation_tag),
    .operation_conn   (operation_conn),
    .operation_itt    (operation_itt),
    .operation_set    (operation_set),
    .operation_insert (operation_insert),
    .operation_take   (operation_take),
    .lookup_valid     (lookup_valid),
    .lookup_task      (lookup_task),
    .lookup_item      (lookup_item),
    .lookup_read      (lookup_read),
    .lookup_write     (lookup_write),
    .lookup_resolved  (lookup_resolved),
    .lookup_advance   (lookup_advance),
    .hash_valid       (hash_valid),
    .hash_insert      (hash_insert),
    .hash_set         (hash_set),
    .hash_way         (hash_way),
    .hash_commit      (hash_commit)
  );

  context_store context_store (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .sweep_active    (sweep_active),
    .sweep_row       (sweep_row),
    .lookup_valid    (lookup_valid),
    .lookup_task     (lookup_task),
    .lookup_item     (lookup_item),
    .lookup_read     (lookup_read),
    .lookup_write    (lookup_write),
    .lookup_resolved (lookup_resolved),
    .lookup_advance  (lookup_advance),
    .check_valid     (check_valid),
    .check_task      (check_task),
    .check_item      (check_item),
    .check_context   (check_context),
    .check_next_task (check_next_task),
    .check_advance   (check_advance),
    .write_context   (write_context)
  );

  seq_check seq_check (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .check_valid          (check_valid),
    .check_task           (check_task),
    .check_item           (check_item),
    .check_context        (check_context),
    .check_next_task      (check_next_task),
    .check_advance        (check_advance),
    .write_context        (write_context),
    .new_task_itt         (new_task_itt),
    .new_task_edtl        (new_task_edtl),
    .new_task_base        (new_task_base),
    .new_task_burst       (new_task_burst),
    .new_task_outstanding (new_task_outstanding),
    .new_task_offset      (new_task_offset),
    .new_task_first_left  (new_task_first_left),
    .new_task_burst_left  (new_task_burst_left),
    .recovery_enable      (recovery_enable),
    .setup_retire         (setup_retire),
    .hash_valid           (hash_valid),
    .hash_insert          (hash_insert),
    .hash_set             (hash_set),
    .hash_way             (hash_way),
    .hash_commit          (hash_commit),
    .command_valid        (command_valid),
    .command_kind         (command_kind),
    .command_task         (command_task),
    .command_address      (command_address),
    .command_length       (command_length),
    .command_last         (command_last),
    .command_ready        (command_ready),
    .schedule_valid       (schedule_valid),
    .schedule_kind        (schedule_kind),
    .schedule_task        (schedule_task),
    .schedule_tag         (schedule_tag),
    .schedule_itt         (schedule_itt),
    .schedule_edtl        (schedule_edtl),
    .schedule_burst       (schedule_burst),
    .schedule_outstanding (schedule_outstanding),
    .schedule_offset      (schedule_offset),
    .schedule_r2tsn       (schedule_r2tsn),
    .schedule_ready       (schedule_ready),
    .gap_valid            (gap_valid),
    .gap_task             (gap_task),
    .gap_tag              (gap_tag),
    .gap_r2tsn            (gap_r2tsn),
    .gap_offset           (gap_offset),
    .gap_ready            (gap_ready)
  );

  r2t_scheduler #(
    .R2T_DEPTH (R2T_DEPTH)
  ) r2t_scheduler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .schedule_valid       (schedule_valid),
    .schedule_kind        (schedule_kind),
    .schedule_task        (schedule_task),
    .schedule_tag         (schedule_tag),
    .schedule_itt         (schedule_itt),
    .schedule_edtl        (schedule_edtl),
    .schedule_burst       (schedule_burst),
    .schedule_outstanding (schedule_outstanding),
    .schedule_offset      (schedule_offset),
    .schedule_r2tsn       (schedule_r2tsn),
    .schedule_ready       (schedule_ready),
    .grant_valid          (grant_valid),
    .grant_task           (grant_task),
    .grant_ready          (grant_ready),
    .reissue_valid        (reissue_valid),
    .reissue_kind         (reissue_kind),
    .reissue_task         (reissue_task),
    .reissue_tag          (reissue_tag),
    .reissue_r2tsn        (reissue_r2tsn),
    .reissue_offset       (reissue_offset),
    .reissue_ready        (reissue_ready),
    .free_request         (free_request),
    .r2t_valid            (r2t_valid),
    .r2t_ready            (r2t_ready),
    .r2t_itt              (r2t_itt),
    .r2t_ttt              (r2t_ttt),
    .r2t_sn               (r2t_sn),
    .r2t_offset           (r2t_offset),
    .r2t_length           (r2t_length),
    .r2t_recovery         (r2t_recovery)
  );

  recovery recovery (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .gap_valid      (gap_valid),
    .gap_task       (gap_task),
    .gap_tag        (gap_tag),
    .gap_r2tsn      (gap_r2tsn),
    .gap_offset     (gap_offset),
    .gap_ready      (gap_ready),
    .snack_valid    (snack_valid),
    .snack_task     (snack_task),
    .snack_tag      (snack_tag),
    .snack_r2tsn    (snack_r2tsn),
    .snack_ready    (snack_ready),
    .reissue_valid  (reissue_valid),
    .reissue_kind   (reissue_kind),
    .reissue_task   (reissue_task),
    .reissue_tag    (reissue_tag),
    .reissue_r2tsn  (reissue_r2tsn),
    .reissue_offset (reissue_offset),
    .reissue_ready  (reissue_ready)
  );

endmodule
