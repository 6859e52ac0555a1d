// Payload staging FIFO of 128 beats in two 64 x 256 SRAM banks.
module staging (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // Payload from ingress
  input  logic         payload_valid,
  input  logic [255:0] payload_data,
  output logic         staging_room,

  // Beats to placement, oldest first
  output logic         beat_valid,
  output logic [255:0] beat_data,
  input  logic         beat_take
);

  // Beat n of the stream goes to bank n[0], row n[6:1]. The banks write in one cycle and read
  // in the next, alternately, so each bank takes one beat and gives one beat every two cycles.
  // A beat is written in the first write cycle after it arrives, with or without the beat of
  // the other bank, so the last beat of a PDU never waits for the next PDU.

  localparam logic [7:0] ROOM_LIMIT = 8'd124;   // 128 beats less four in flight

  logic         write_cycle;                 // banks write in this cycle, read in the next
  logic [6:0]   write_position;
  logic         read_bank;                   // bank of the oldest beat not yet taken
  logic [7:0]   stored;                      // beats in the write registers and the banks
  logic [7:0]   stored_next;

  logic [1:0]   load;
  logic [1:0]   pending;                     // write register holds a beat
  logic [1:0]   pending_next;
  logic [5:0]   pending_row [2];
  logic [5:0]   pending_row_next [2];
  logic [255:0] pending_beat [2];
  logic [1:0]   pending_clock;

  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [5:0]   bank_address [2];
  logic [255:0] bank_data [2];
  logic [1:0]   writing;
  logic [1:0]   returned;                    // read data at the bank outputs

  logic [6:0]   unread [2];                  // beats in the bank not yet captured
  logic [6:0]   unread_next [2];
  logic [5:0]   read_row [2];
  logic [5:0]   read_row_next [2];

  logic [1:0]   held;                        // read register holds a beat
  logic [255:0] held_beat [2];
  logic [1:0]   held_clock;
  logic [1:0]   release_beat;
  logic [1:0]   capture;

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : bank

    // Write register
    assign load[b] = payload_valid & (write_position[0] == 1'(b));
    assign writing[b] = bank_enable[b] & bank_write[b];
    assign pending_next[b] = load[b] | (pending[b] & !writing[b]);
    assign pending_row_next[b] = load[b] ? write_position[6:1] : pending_row[b];

    clock_gate write_gate (
      .clock       (clk),
      .enable      (load[b] | !core_rst_n),
      .test_enable (scan_en),
      .gated_clock (pending_clock[b])
    );

    logic [255:0] write_register;

    always_ff @(posedge pending_clock[b]) begin
      write_register <= payload_data;
    end

    assign pending_beat[b] = write_register;

    // Read register
    // A bank is read whenever it holds a beat. The data is captured only when the read register
    // is free at that edge, and otherwise the same row is read again two cycles later.
    assign release_beat[b] = beat_take & (read_bank == 1'(b));
    assign capture[b] = returned[b] & (!held[b] | release_beat[b]);
    assign unread_next[b] = unread[b] + {6'd0, writing[b]} - {6'd0, capture[b]};
    assign read_row_next[b] = read_row[b] + {5'd0, capture[b]};

    clock_gate read_gate (
      .clock       (clk),
      .enable      (capture[b] | !core_rst_n),
      .test_enable (scan_en),
      .gated_clock (held_clock[b])
    );

    logic [255:0] read_register;

    always_ff @(posedge held_clock[b]) begin
      read_register <= bank_data[b];
    end

    assign held_beat[b] = read_register;

    // Bank control flops, loaded for the next cycle
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        pending[b]      <= 1'b0;
        pending_row[b]  <= 6'd0;
        unread[b]       <= 7'd0;
        read_row[b]     <= 6'd0;
        held[b]         <= 1'b0;
        returned[b]     <= 1'b0;
        bank_enable[b]  <= 1'b0;
        bank_write[b]   <= 1'b0;
        bank_address[b] <= 6'd0;
      end
      else begin
        pending[b]     <= pending_next[b];
        pending_row[b] <= pending_row_next[b];
        unread[b]      <= unread_next[b];
        read_row[b]    <= read_row_next[b];
        held[b]        <= capture[b] | (held[b] & !release_beat[b]);
        returned[b]    <= bank_enable[b] & !bank_write[b];

        if (write_cycle) begin
          bank_enable[b]  <= unread_next[b] != 7'd0;
          bank_write[b]   <= 1'b0;
          bank_address[b] <= read_row_next[b];
        end
        else begin
          bank_enable[b]  <= pending_next[b];
          bank_write[b]   <= 1'b1;
          bank_address[b] <= pending_row_next[b];
        end
      end
    end

    sram_64x256 ram (
      .clk          (clk),
      .chip_enable  (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (pending_beat[b]),
      .read_data    (bank_data[b])
    );

  end

  // STREAM POSITIONS AND ROOM
  assign stored_next = stored + {7'd0, payload_valid} - {7'd0, capture[0]} - {7'd0, capture[1]};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_cycle    <= 1'b0;
      write_position <= 7'd0;
      read_bank      <= 1'b0;
      stored         <= 8'd0;
      staging_room   <= 1'b0;
    end
    else begin
      write_cycle    <= !write_cycle;
      write_position <= write_position + {6'd0, payload_valid};
      read_bank      <= read_bank ^ beat_take;
      stored         <= stored_next;
      staging_room   <= stored_next <= ROOM_LIMIT;
    end
  end

  // OLDEST BEAT
  assign beat_valid = held[read_bank];
  assign beat_data = held_beat[read_bank];

endmodule
