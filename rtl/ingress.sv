// West port registers of the header and payload receive channels.
module ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         sweep_done,

  // Header port
  input  logic         rx_hdr_valid,
  output logic         rx_hdr_ready,
  input  logic [15:0]  rx_hdr_conn,
  input  logic [31:0]  rx_hdr_ttt,
  input  logic [31:0]  rx_hdr_itt,
  input  logic [31:0]  rx_hdr_datasn,
  input  logic [31:0]  rx_hdr_offset,
  input  logic [23:0]  rx_hdr_length,
  input  logic         rx_hdr_final,

  // Payload port
  input  logic         rx_data_valid,
  output logic         rx_data_ready,
  input  logic [255:0] rx_data,
  // The header length gives every PDU's beat count, so the last-beat flag is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         rx_data_last,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         rx_active,

  // S0 header
  output logic         header_valid,
  output logic [15:0]  header_conn,
  output logic [31:0]  header_ttt,
  output logic [31:0]  header_itt,
  output logic [31:0]  header_datasn,
  output logic [31:0]  header_offset,
  output logic [23:0]  header_length,
  output logic         header_final,
  output logic [7:0]   header_set,
  input  logic         header_take,
  input  logic         header_hold,

  // Payload to staging
  output logic         payload_valid,
  output logic [255:0] payload_data,
  input  logic         staging_room
);

  logic       header_accept;
  logic       header_clock;
  logic [7:0] set_next;
  logic       payload_accept;
  logic       payload_clock;

  // HEADER PORT REGISTER
  assign header_accept = rx_hdr_valid & rx_hdr_ready;

  assign set_next = rx_hdr_conn[15:8] ^ rx_hdr_conn[7:0]
                  ^ rx_hdr_itt[31:24] ^ rx_hdr_itt[23:16] ^ rx_hdr_itt[15:8] ^ rx_hdr_itt[7:0];

  clock_gate header_gate (
    .clock       (clk),
    .enable      (header_accept | !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (header_clock)
  );

  always_ff @(posedge header_clock) begin
    header_conn   <= rx_hdr_conn;
    header_ttt    <= rx_hdr_ttt;
    header_itt    <= rx_hdr_itt;
    header_datasn <= rx_hdr_datasn;
    header_offset <= rx_hdr_offset;
    header_length <= rx_hdr_length;
    header_final  <= rx_hdr_final;
    header_set    <= set_next;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      header_valid <= 1'b0;
    else
      header_valid <= header_accept | (header_valid & !header_take);
  end

  // PAYLOAD PORT REGISTER
  assign payload_accept = rx_data_valid & rx_data_ready;

  clock_gate payload_gate (
    .clock       (clk),
    .enable      (payload_accept | !core_rst_n),
    .test_enable (scan_en),
    .gated_clock (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    payload_data <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      payload_valid <= 1'b0;
    else
      payload_valid <= payload_accept;
  end

  // READY AND ACTIVE
  // sweep_done is cleared by rst_n itself, so these flops stay low from the first edge
  // that samples rst_n low until the sweep has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_hdr_ready  <= 1'b0;
      rx_data_ready <= 1'b0;
      rx_active     <= 1'b0;
    end
    else begin
      rx_hdr_ready  <= sweep_done & !header_accept & !header_hold & !(header_valid & !header_take);
      rx_data_ready <= sweep_done & staging_room;
      rx_active     <= sweep_done;
    end
  end

endmodule
