// -----------------------------------------------------------------------------
// xbar.sv : two crossbar planes and the slot tick
// -----------------------------------------------------------------------------

module xbar (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  grant0,
  input  logic [63:0]  grant1,

  // Head read streams of the eight inputs
  input  logic [511:0] in_data,
  input  logic [7:0]   in_valid,
  input  logic [7:0]   in_soc,

  output logic [511:0] p0_data,
  output logic [7:0]   p0_valid,
  output logic [7:0]   p0_soc,
  output logic [511:0] p1_data,
  output logic [7:0]   p1_valid,
  output logic [7:0]   p1_soc,
  output logic         tick
);

  // ---------------------------------------------------------------------------
  // Cell-time phase
  // ---------------------------------------------------------------------------
  logic [2:0] phase;
  logic       started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase   <= 3'd1;
      started <= 1'b0;
    end else begin
      phase <= phase + 3'd1;
      if (phase == 3'd7) begin
        started <= 1'b1;
      end
    end
  end

  // Beat 0 of every plane 0 slot from cell time 0 on leaves at phase 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= started && (phase == 3'd2);
    end
  end

  // ---------------------------------------------------------------------------
  // Plane 1 read data, one cycle behind plane 0
  // ---------------------------------------------------------------------------
  logic [511:0] late_data;
  logic [7:0]   late_valid;
  logic [7:0]   late_soc;

  always_ff @(posedge clk) begin
    late_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 8'd0;
      late_soc   <= 8'd0;
    end else begin
      late_valid <= in_valid;
      late_soc   <= in_soc;
    end
  end

  // ---------------------------------------------------------------------------
  // Planes
  // ---------------------------------------------------------------------------
  xbar_plane u_plane0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .select    (grant0),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_soc    (in_soc),
    .out_data  (p0_data),
    .out_valid (p0_valid),
    .out_soc   (p0_soc)
  );

  xbar_plane u_plane1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .select    (grant1),
    .in_data   (late_data),
    .in_valid  (late_valid),
    .in_soc    (late_soc),
    .out_data  (p1_data),
    .out_valid (p1_valid),
    .out_soc   (p1_soc)
  );

endmodule
