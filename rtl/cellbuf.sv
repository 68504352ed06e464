// -----------------------------------------------------------------------------
// cellbuf.sv : four cell SRAMs and their port multiplexers
// -----------------------------------------------------------------------------

module cellbuf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        p0_we,
  input  logic [6:0]  p0_cell,
  input  logic [2:0]  p0_beat,
  input  logic [63:0] p0_data,
  input  logic        p1_we,
  input  logic [6:0]  p1_cell,
  input  logic [2:0]  p1_beat,
  input  logic [63:0] p1_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_cell,
  input  logic [2:0]  rd_beat,

  output logic [63:0] rd_data [4]
);

  // ---------------------------------------------------------------------------
  // Port selection
  // ---------------------------------------------------------------------------
  // Beat b goes to SRAM b mod 4. Plane 0 writes beat b at bank phase b, plane 1
  // at b + 1 and the read stream at b + 2, so the three never meet on one SRAM.
  logic        ce    [4];
  logic        we    [4];
  logic [7:0]  addr  [4];
  logic [63:0] wdata [4];
  logic        hit0  [4];
  logic        hit1  [4];
  logic        hitr  [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      hit0[s] = p0_we && p0_beat[1:0] == 2'(s);
      hit1[s] = p1_we && p1_beat[1:0] == 2'(s);
      hitr[s] = rd_en && rd_beat[1:0] == 2'(s);
      ce[s]   = hit0[s] || hit1[s] || hitr[s];
      we[s]   = hit0[s] || hit1[s];
      if (hit0[s]) begin
        addr[s] = {p0_cell, p0_beat[2]};
      end else if (hit1[s]) begin
        addr[s] = {p1_cell, p1_beat[2]};
      end else begin
        addr[s] = {rd_cell, rd_beat[2]};
      end
      wdata[s] = hit0[s] ? p0_data : p1_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Cell SRAMs
  // ---------------------------------------------------------------------------
  sram_256x64 u_cell_sram0 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (wdata[0]),
    .rdata (rd_data[0])
  );

  sram_256x64 u_cell_sram1 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (wdata[1]),
    .rdata (rd_data[1])
  );

  sram_256x64 u_cell_sram2 (
    .clk   (clk),
    .ce    (ce[2]),
    .we    (we[2]),
    .addr  (addr[2]),
    .wdata (wdata[2]),
    .rdata (rd_data[2])
  );

  sram_256x64 u_cell_sram3 (
    .clk   (clk),
    .ce    (ce[3]),
    .we    (we[3]),
    .addr  (addr[3]),
    .wdata (wdata[3]),
    .rdata (rd_data[3])
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Simulation starts this flag at zero, so that the checks below wait for the
  // first reset and are not judged on the random state before it. A random
  // start can also hold this reset low for up to three edges before the top's
  // own reset arrives, so each check starts four edges after the flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && reset_seen) begin
        assert (!$past(reset_seen, 4) || 32'(hit0[s]) + 32'(hit1[s]) + 32'(hitr[s]) <= 1)
          else $error("cellbuf: two streams on cell SRAM %0d", s);
      end
    end
  end

endmodule
