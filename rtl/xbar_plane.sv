// -----------------------------------------------------------------------------
// xbar_plane.sv : eight registered 8:1 beat multiplexers
// -----------------------------------------------------------------------------

module xbar_plane (
  input  logic         clk,
  input  logic         rst_n,

  // One-hot input select, output j in slice j
  input  logic [63:0]  select,

  input  logic [511:0] in_data,
  input  logic [7:0]   in_valid,
  input  logic [7:0]   in_soc,

  output logic [511:0] out_data,
  output logic [7:0]   out_valid,
  output logic [7:0]   out_soc
);

  // ---------------------------------------------------------------------------
  // AND-OR multiplexers
  // ---------------------------------------------------------------------------
  // An output without a grant selects nothing and carries zeros
  logic [63:0] mux_data  [8];
  logic [7:0]  mux_valid;
  logic [7:0]  mux_soc;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      mux_data[j]  = 64'd0;
      mux_valid[j] = 1'b0;
      mux_soc[j]   = 1'b0;
      for (int i = 0; i < 8; i++) begin
        mux_data[j]  = mux_data[j] | (in_data[64*i +: 64] & {64{select[8*j+i]}});
        mux_valid[j] = mux_valid[j] | (in_valid[i] & select[8*j+i]);
        mux_soc[j]   = mux_soc[j] | (in_soc[i] & select[8*j+i]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      out_data[64*j +: 64] <= mux_data[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 8'd0;
      out_soc   <= 8'd0;
    end else begin
      out_valid <= mux_valid;
      out_soc   <= mux_soc;
    end
  end

endmodule
