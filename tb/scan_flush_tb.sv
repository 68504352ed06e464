// -----------------------------------------------------------------------------
// scan_flush_tb.sv : shift flush through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

  // CHAINS and LENGTH, the flops of each chain from scan_in to scan_out
  `include "scan_flush_config.svh"

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------
  // Alternating bits with two markers at positions of the chain's own. Every
  // flop inverts, so alternating bits alone would come out the same after any
  // number of flops. The markers fix the length, and differ between chains.
  function automatic int longest();
    int value;
    value = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > value) begin
        value = LENGTH[chain];
      end
    end
    return value;
  endfunction

  localparam int LONGEST = longest();
  localparam int BITS    = LONGEST + 64;
  localparam int CYCLES  = LONGEST + BITS;

  function automatic logic pattern(int chain, int position);
    logic value;
    value = position[0];
    if (position == 7 + 5 * chain || position == BITS - 9 - 5 * chain) begin
      value = !value;
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and design
  // ---------------------------------------------------------------------------
  // One 10 ns clock drives every clock port, so that clk and pclk are in phase.
  logic              clk = 1'b0;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #5 clk = !clk;

  `include "scan_flush_dut.svh"

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  // Bit t enters at rising edge t and leaves the last flop of a chain of L
  // flops after rising edge t + L - 1, inverted when L is odd.
  int checked    [CHAINS];
  int errors     [CHAINS];
  int first_miss [CHAINS];

  initial begin
    int failures;
    int position;
    logic expected;

    // Shift mode is entered before the first edge. The enables start low so
    // that the simulator keeps the functional logic rather than folding it.
    scan_en   = 1'b0;
    test_mode = 1'b0;
    #1;
    scan_en   = 1'b1;
    test_mode = 1'b1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain]    = 0;
      errors[chain]     = 0;
      first_miss[chain] = -1;
      scan_in[chain]    = pattern(chain, 0);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - LENGTH[chain] + 1;
        if (position >= 0 && position < BITS) begin
          expected = pattern(chain, position) ^ LENGTH[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_miss[chain] < 0) begin
              first_miss[chain] = cycle;
            end
          end
        end
        scan_in[chain] = pattern(chain, cycle + 1);
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] == BITS) begin
        $display("SCAN FLUSH PASS chain %0d: %0d flops, %0d bits, %0s", chain, LENGTH[chain], BITS,
                 LENGTH[chain][0] ? "inverted" : "true");
      end else begin
        failures++;
        $display("SCAN FLUSH FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d",
                 chain, LENGTH[chain], errors[chain], checked[chain], first_miss[chain]);
      end
    end
    if (failures != 0) begin
      $fatal(1, "%0d of %0d chains failed", failures, CHAINS);
    end
    $finish;
  end

endmodule
