// -----------------------------------------------------------------------------
// rst_dist.sv : reset registers and cross-domain reset status
// -----------------------------------------------------------------------------

module rst_dist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  output logic [7:0] bank_rst_n,
  output logic [7:0] port_rst_n,
  output logic       pin_rst_n,
  output logic       core_rst_n,
  output logic       clk_in_reset,
  output logic       apb_rst_n,
  output logic       apb_sees_clk_reset
);

  // ---------------------------------------------------------------------------
  // clk domain
  // ---------------------------------------------------------------------------
  logic       rst_pin_q;
  logic [2:0] release_count;
  logic       clk_sees_apb_reset;

  always_ff @(posedge clk) begin
    rst_pin_q <= rst_n;
  end

  // The pin register's view, for the outputs that a neighbour samples from
  // edge R: they are held from the edge after L, one edge ahead of the ports.
  assign pin_rst_n = rst_pin_q;

  // Second stage, one copy per consumer group
  always_ff @(posedge clk) begin
    bank_rst_n <= {8{rst_pin_q}};
    port_rst_n <= {8{rst_pin_q}};
    core_rst_n <= rst_pin_q;
  end

  // Reset status, held until the first cell time starts (edge R + 8), and
  // beyond it until the pclk side's synchronized copy of the status has come
  // back to clk. The clk side therefore never serves an access before the pclk
  // side has seen the reset and ended every access that it holds, whatever the
  // ratio of the clocks.
  always_ff @(posedge clk) begin
    if (!rst_pin_q) begin
      release_count <= 3'd0;
      clk_in_reset  <= 1'b1;
    end else if (clk_in_reset) begin
      if (release_count != 3'd7) begin
        release_count <= release_count + 3'd1;
      end else if (clk_sees_apb_reset) begin
        release_count <= 3'd0;
        clk_in_reset  <= 1'b0;
      end
    end
  end

  sync_2ff u_sync_apb_reset (
    .clk (clk),
    .d   (apb_sees_clk_reset),
    .q   (clk_sees_apb_reset)
  );

  // ---------------------------------------------------------------------------
  // pclk domain
  // ---------------------------------------------------------------------------
  // One stage only, so that the setup phase at Q + 1 is served
  always_ff @(posedge pclk) begin
    apb_rst_n <= presetn;
  end

  sync_2ff u_sync_clk_reset (
    .clk (pclk),
    .d   (clk_in_reset),
    .q   (apb_sees_clk_reset)
  );

endmodule
