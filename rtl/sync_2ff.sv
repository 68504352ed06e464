// -----------------------------------------------------------------------------
// sync_2ff.sv : two-flop synchronizer for one clock-domain crossing bit
// -----------------------------------------------------------------------------

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The flops have no reset so that the output follows the source during a
  // reset of the receiving domain. Every user waits for a settled value.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
