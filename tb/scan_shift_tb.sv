// Shifts a random pattern through every scan chain of a netlist and checks it at scan_out.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_setup.svh"
  `include "dut.svh"

  localparam int CYCLES = LONGEST + PATTERN;

  bit pattern [CHAIN_COUNT][CYCLES];
  int seed = `SEED;
  int errors = 0;
  int checked = 0;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = $random(seed) & 1;
      end
    end

    // The bit taken in at edge k leaves a chain of n flops at edge k + n - 1.
    scan_en = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        chain_t shape;
        int index;
        shape = chain_of(chain);
        index = cycle - shape.length + 1;
        if (index >= 0) begin
          checked++;
          if (scan_out[chain] !== (pattern[chain][index] ^ shape.parity)) begin
            errors++;
            if (errors <= 10) begin
              $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][index] ^ shape.parity);
            end
          end
        end
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("SCAN PASS %0d chains, %0d bits checked at a %0.1f ns period", CHAIN_COUNT, checked, PERIOD_NS);
    end
    else begin
      $display("SCAN FAIL %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end

endmodule
