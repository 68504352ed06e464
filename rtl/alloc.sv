// -----------------------------------------------------------------------------
// alloc.sv : two-plane output allocator with round robin
// -----------------------------------------------------------------------------

module alloc (
  input  logic        clk,
  input  logic        rst_n,

  // Head requests, input i in slice i
  input  logic [63:0] req_mask,
  input  logic [7:0]  req_prio,

  // Accept flags, output j in bit j
  input  logic [7:0]  acc_hi,
  input  logic [7:0]  acc_lo,

  // Grants, output j in slice j, one-hot over inputs
  output logic [63:0] grant0,
  output logic [63:0] grant1,

  // Outputs granted on either plane, input i in slice i
  output logic [63:0] served
);

  // ---------------------------------------------------------------------------
  // Cell-time phase
  // ---------------------------------------------------------------------------
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd1;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Round robin pick
  // ---------------------------------------------------------------------------
  // from_ptr marks the inputs at or after the pointer. The first candidate
  // among them wins, else the first candidate from input 0.
  function automatic logic [7:0] first_one(input logic [7:0] pool);
    logic [7:0] pick;
    logic       seen;
    seen = 1'b0;
    for (int k = 0; k < 8; k++) begin
      pick[k] = pool[k] && !seen;
      seen    = seen || pool[k];
    end
    return pick;
  endfunction

  function automatic logic [7:0] rr_pick(input logic [7:0] cand, input logic [7:0] from_ptr);
    logic [7:0] upper;
    upper = cand & from_ptr;
    return first_one((upper != 8'd0) ? upper : cand);
  endfunction

  // Pointer after a grant: the inputs above the winner, or all after input 7
  function automatic logic [7:0] next_from(input logic [7:0] pick);
    logic [7:0] above;
    logic       seen;
    seen = 1'b0;
    for (int k = 0; k < 8; k++) begin
      above[k] = seen;
      seen     = seen || pick[k];
    end
    return pick[7] ? 8'hFF : above;
  endfunction

  // ---------------------------------------------------------------------------
  // Candidates per output and plane
  // ---------------------------------------------------------------------------
  // Plane 1 offers only the outputs that the head did not win on plane 0
  logic [7:0] cand0 [8];
  logic [7:0] cand1 [8];
  logic [7:0] pick0 [8];
  logic [7:0] pick1 [8];
  logic [7:0] from_ptr0 [8];
  logic [7:0] from_ptr1 [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [7:0] high0;
      logic [7:0] low0;
      logic [7:0] high1;
      logic [7:0] low1;
      for (int i = 0; i < 8; i++) begin
        high0[i] = req_mask[8*i+j] && req_prio[i] && acc_hi[j];
        low0[i]  = req_mask[8*i+j] && !req_prio[i] && acc_lo[j];
        high1[i] = high0[i] && !grant0[8*j+i];
        low1[i]  = low0[i] && !grant0[8*j+i];
      end
      cand0[j] = (high0 != 8'd0) ? high0 : low0;
      cand1[j] = (high1 != 8'd0) ? high1 : low1;
      pick0[j] = rr_pick(cand0[j], from_ptr0[j]);
      pick1[j] = rr_pick(cand1[j], from_ptr1[j]);
    end
  end

  // ---------------------------------------------------------------------------
  // Grant registers
  // ---------------------------------------------------------------------------
  // Plane 0 is registered at phase 2 and plane 1 at phase 3. Each is held for
  // the eight beats of its slot. Each plane keeps its own pointer per output.
  // A shared pointer would follow a high input that wins plane 0 in every cell
  // time, and plane 1 would then serve the same low input each time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 8; j++) begin
        grant0[8*j +: 8] <= 8'd0;
        grant1[8*j +: 8] <= 8'd0;
        from_ptr0[j]     <= 8'hFF;
        from_ptr1[j]     <= 8'hFF;
      end
    end else if (phase == 3'd1) begin
      for (int j = 0; j < 8; j++) begin
        grant0[8*j +: 8] <= pick0[j];
        if (pick0[j] != 8'd0) begin
          from_ptr0[j] <= next_from(pick0[j]);
        end
      end
    end else if (phase == 3'd2) begin
      for (int j = 0; j < 8; j++) begin
        grant1[8*j +: 8] <= pick1[j];
        if (pick1[j] != 8'd0) begin
          from_ptr1[j] <= next_from(pick1[j]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Served outputs per input
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        served[8*i+j] = grant0[8*j+i] || grant1[8*j+i];
      end
    end
  end

endmodule
