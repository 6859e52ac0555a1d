// Task context banks with the read launch, bank select and S4 registers (stages S3 and S4).
module context_store (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         sweep_active,
  input  logic [7:0]   sweep_row,

  input  logic         lookup_valid,
  input  logic [9:0]   lookup_task,
  input  logic [119:0] lookup_item,
  input  logic         lookup_read,
  input  logic         lookup_write,
  input  logic         lookup_resolved,
  output logic         lookup_advance,

  output logic         check_valid,
  output logic [9:0]   check_task,
  output logic [119:0] check_item,
  output logic [255:0] check_context,
  output logic [9:0]   check_next_task,
  input  logic         check_advance,
  input  logic [255:0] write_context
);

  // S3 AND S4
  // Neither stage holds: once a read is launched its data is captured two edges later.
  logic         s3_valid;
  logic [9:0]   s3_task;
  logic [119:0] s3_item;
  logic         s3_read;
  logic         s3_write;
  logic         s4_valid;
  logic [9:0]   s4_task;
  logic [119:0] s4_item;
  logic         s4_write;
  logic [3:0]   s4_select;

  // S4 REGISTERS
  logic         front_valid;
  logic [9:0]   front_task;
  logic [119:0] front_item;
  logic [255:0] front_context;
  logic         front_write;
  logic         back_valid;
  logic [9:0]   back_task;
  logic [119:0] back_item;
  logic [255:0] back_context;
  logic         back_write;

  // READ LAUNCH
  // At most one item may be between S2 and S5, so a read can always be captured even when S5 stalls,
  // and the S6 and S7 bypass registers hold every write that the read misses.
  logic [2:0] occupancy;
  logic       write_now;
  logic       conflict;

  assign occupancy = {2'd0, s3_valid} + {2'd0, s4_valid} + {2'd0, front_valid} + {2'd0, back_valid};
  assign write_now = check_advance & front_write;

  // An unresolved hash item has no early bank, so it waits for any write.
  assign conflict = write_now & (lookup_resolved ? (lookup_read & (lookup_task[1:0] == front_task[1:0])) : 1'b1);

  assign lookup_advance = lookup_valid & (occupancy <= 3'd1) & ~conflict;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= lookup_advance;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_task  <= lookup_task;
    s3_item  <= lookup_item;
    s3_read  <= lookup_read;
    s3_write <= lookup_write;
    s4_task  <= s3_task;
    s4_item  <= s3_item;
    s4_write <= s3_write;
    for (int bank = 0; bank < 4; bank++) begin
      s4_select[bank] <= s3_valid & s3_read & (s3_task[1:0] == bank[1:0]);
    end
  end

  // BANK INPUT FLOPS
  logic [7:0]  bank_address [4];
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (sweep_active) begin
        bank_address[bank] <= sweep_row;
      end else if (write_now && front_task[1:0] == bank[1:0]) begin
        bank_address[bank] <= front_task[9:2];
      end else begin
        bank_address[bank] <= lookup_task[9:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bank_enable <= 4'd0;
      bank_write  <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_write[bank]  <= sweep_active | (write_now & (front_task[1:0] == bank[1:0]));
        bank_enable[bank] <= sweep_active
                           | (write_now & (front_task[1:0] == bank[1:0]))
                           | (lookup_advance & lookup_read & (lookup_task[1:0] == bank[1:0]));
      end
    end
  end

  // CONTEXT BANKS
  logic [255:0] bank_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_256x128 low (
      .clk          (clk),
      .chip_enable  (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   (write_context[127:0]),
      .read_data    (bank_data[bank][127:0])
    );

    sram_256x128 high (
      .clk          (clk),
      .chip_enable  (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   (write_context[255:128]),
      .read_data    (bank_data[bank][255:128])
    );
  end

  // CAPTURE
  logic front_load;
  logic front_from_back;
  logic back_load;

  assign front_load      = (~front_valid | check_advance) & (back_valid | s4_valid);
  assign front_from_back = back_valid;
  assign back_load       = s4_valid & front_valid & ~check_advance;

  // Bank select and the second S4 register form one AND-OR level in front of the S4 register.
  logic [255:0] front_next;
  logic [255:0] back_next;

  always_comb begin
    front_next = {256{front_from_back}} & back_context;
    back_next  = 256'd0;
    for (int bank = 0; bank < 4; bank++) begin
      front_next = front_next | ({256{s4_select[bank] & ~front_from_back}} & bank_data[bank]);
      back_next  = back_next | ({256{s4_select[bank]}} & bank_data[bank]);
    end
  end

  logic front_clock;
  logic back_clock;

  clock_gate front_gate (
    .clock       (clk),
    .enable      (front_load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clock (front_clock)
  );

  clock_gate back_gate (
    .clock       (clk),
    .enable      (back_load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clock (back_clock)
  );

  always_ff @(posedge front_clock) begin
    front_context <= front_next;
    if (front_from_back) begin
      front_task  <= back_task;
      front_item  <= back_item;
      front_write <= back_write;
    end else begin
      front_task  <= s4_task;
      front_item  <= s4_item;
      front_write <= s4_write;
    end
  end

  always_ff @(posedge back_clock) begin
    back_context <= back_next;
    back_task    <= s4_task;
    back_item    <= s4_item;
    back_write   <= s4_write;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      front_valid <= 1'b0;
      back_valid  <= 1'b0;
    end else begin
      if (front_load) begin
        front_valid <= 1'b1;
      end else if (check_advance) begin
        front_valid <= 1'b0;
      end

      if (back_load) begin
        back_valid <= 1'b1;
      end else if (front_load && front_from_back) begin
        back_valid <= 1'b0;
      end
    end
  end

  assign check_valid   = front_valid;
  assign check_task    = front_task;
  assign check_item    = front_item;
  assign check_context = front_context;

  assign check_next_task = front_from_back ? back_task : s4_task;

endmodule
