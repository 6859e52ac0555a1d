// Four-state run from an unknown start: no control output may be unknown once reset has acted.
`timescale 1ns/1ps

module xcheck_tb;

  `include "dut.svh"
  `include "xcheck_setup.svh"

  int unknown = 0;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  // Outputs are checked from the first edge that samples rst_n low, since the ports must be quiet
  // from that edge on.
  initial begin
    rst_n = 1'b0;
    for (int cycle = 0; cycle < RESET_CYCLES + CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4);
      if (cycle == RESET_CYCLES - 1) begin
        rst_n = 1'b1;
      end
      check_controls(cycle, unknown);
    end

    if (unknown == 0) begin
      $display("XCHECK PASS %0d control outputs known for %0d cycles from the first reset edge", CONTROL_COUNT,
               RESET_CYCLES + CYCLES);
    end
    else begin
      $display("XCHECK FAIL %0d unknown control output samples", unknown);
    end
    $finish;
  end

endmodule
