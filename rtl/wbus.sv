// -----------------------------------------------------------------------------
// wbus.sv : spine stages of one bank's write and accept paths
// -----------------------------------------------------------------------------

module wbus (
  input  logic        clk,
  input  logic        rst_n,

  // From the crossbar
  input  logic [63:0] p0_data,
  input  logic        p0_valid,
  input  logic        p0_soc,
  input  logic [63:0] p1_data,
  input  logic        p1_valid,
  input  logic        p1_soc,
  input  logic        tick,

  // To the bank pins
  output logic [63:0] wr0_data,
  output logic        wr0_valid,
  output logic        wr0_soc,
  output logic [63:0] wr1_data,
  output logic        wr1_valid,
  output logic        wr1_soc,
  output logic        wr_tick,

  // Accept flags, bank pins to allocator
  input  logic        bank_acc_hi,
  input  logic        bank_acc_lo,
  output logic        acc_hi,
  output logic        acc_lo
);

  // ---------------------------------------------------------------------------
  // Write buses, spine stages 1 and 2
  // ---------------------------------------------------------------------------
  logic [63:0] mid0_data;
  logic        mid0_valid;
  logic        mid0_soc;
  logic [63:0] mid1_data;
  logic        mid1_valid;
  logic        mid1_soc;
  logic        mid_tick;

  always_ff @(posedge clk) begin
    mid0_data <= p0_data;
    mid1_data <= p1_data;
    wr0_data  <= mid0_data;
    wr1_data  <= mid1_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid0_valid <= 1'b0;
      mid0_soc   <= 1'b0;
      mid1_valid <= 1'b0;
      mid1_soc   <= 1'b0;
      mid_tick   <= 1'b0;
      wr0_valid  <= 1'b0;
      wr0_soc    <= 1'b0;
      wr1_valid  <= 1'b0;
      wr1_soc    <= 1'b0;
      wr_tick    <= 1'b0;
    end else begin
      mid0_valid <= p0_valid;
      mid0_soc   <= p0_soc;
      mid1_valid <= p1_valid;
      mid1_soc   <= p1_soc;
      mid_tick   <= tick;
      wr0_valid  <= mid0_valid;
      wr0_soc    <= mid0_soc;
      wr1_valid  <= mid1_valid;
      wr1_soc    <= mid1_soc;
      wr_tick    <= mid_tick;
    end
  end

  // ---------------------------------------------------------------------------
  // Accept flags, two return stages
  // ---------------------------------------------------------------------------
  logic mid_acc_hi;
  logic mid_acc_lo;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_acc_hi <= 1'b0;
      mid_acc_lo <= 1'b0;
      acc_hi     <= 1'b0;
      acc_lo     <= 1'b0;
    end else begin
      mid_acc_hi <= bank_acc_hi;
      mid_acc_lo <= bank_acc_lo;
      acc_hi     <= mid_acc_hi;
      acc_lo     <= mid_acc_lo;
    end
  end

endmodule
