// -----------------------------------------------------------------------------
// qmgr.sv : free list and priority queues of one output bank
// -----------------------------------------------------------------------------

module qmgr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  phase,

  input  logic        a_req,
  input  logic        a_high,
  output logic        a_grant,
  output logic [6:0]  a_cell,
  input  logic        b_req,
  input  logic        b_high,
  output logic        b_grant,
  output logic [6:0]  b_cell,

  input  logic        a_fin,
  input  logic        a_fin_ok,
  input  logic [6:0]  a_fin_cell,
  input  logic        a_fin_high,
  input  logic [11:0] a_fin_stamp,
  input  logic        b_fin,
  input  logic        b_fin_ok,
  input  logic [6:0]  b_fin_cell,
  input  logic        b_fin_high,
  input  logic [11:0] b_fin_stamp,

  input  logic        deq_valid,
  input  logic        deq_high,

  output logic        hi_valid,
  output logic [11:0] hi_stamp,
  output logic [6:0]  hi_cell,
  output logic        lo_valid,
  output logic [11:0] lo_stamp,
  output logic [6:0]  lo_cell,
  output logic        lo_keep,

  output logic        acc_hi,
  output logic        acc_lo,
  output logic        ev_pushout
);

  localparam int LO = 0;
  localparam int HI = 1;

  typedef enum logic [1:0] {
    RD_NONE,
    RD_TAIL,
    RD_HEAD,
    RD_POP
  } read_kind_t;

  typedef struct packed {
    logic [6:0]  next;
    logic [6:0]  prev;
    logic [11:0] stamp;
    logic        prio;
    logic        queued;
  } desc_t;

  // ---------------------------------------------------------------------------
  // Phase strobes
  // ---------------------------------------------------------------------------
  // at_e[n] is true in the cycle whose closing edge is bank phase n.
  logic [7:0] at_e;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      at_e[n] = (phase == 3'(n + 7));
    end
  end

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  // Packed, so that synthesis keeps the reset in front of the counter flops
  // rather than mapping the pair as a memory and merging the reset into its
  // logic, which a four-state gate-level run cannot resolve (design
  // specification, RTL freeze: the failing four-state run of the netlists)
  logic [1:0][7:0] count;
  logic [6:0]  head_cell  [2];
  logic [6:0]  head_next  [2];
  logic [11:0] head_stamp [2];
  logic [6:0]  tail_cell  [2];
  logic [6:0]  tail_prev  [2];
  logic [11:0] tail_stamp [2];

  logic        ready_v    [2];
  logic [6:0]  ready_cell [2];
  logic [7:0]  fresh;
  logic [7:0]  stack_len;
  logic [6:0]  stack_top;
  logic        top_known;
  logic [7:0]  free_count;

  logic        freed_v    [3];
  logic [6:0]  freed_cell [3];

  logic        a_pend;
  logic        b_pend;

  logic        push_rd1;
  logic        push_rd2;
  logic        tail_from_rd;

  logic        step_v;
  logic        step_we;
  logic        step_pop;
  logic [6:0]  step_cell;
  desc_t       step_word;

  read_kind_t  rd_kind;
  logic        rd_sram;

  // ---------------------------------------------------------------------------
  // Descriptor SRAMs
  // ---------------------------------------------------------------------------
  logic        mem_v;
  logic        mem_we;
  logic [6:0]  mem_cell;
  desc_t       mem_word;
  read_kind_t  mem_kind;
  logic [27:0] mem_rdata [2];
  desc_t       rd_word;

  always_comb begin
    mem_v    = 1'b0;
    mem_we   = 1'b0;
    mem_cell = step_cell;
    mem_word = step_word;
    mem_kind = RD_NONE;
    case (phase)
      3'd0: begin
        mem_v    = push_rd1;
        mem_cell = tail_cell[LO];
        mem_kind = RD_TAIL;
      end
      3'd1: begin
        mem_v    = deq_valid && count[deq_high] >= 8'd3;
        mem_cell = head_next[deq_high];
        mem_kind = RD_HEAD;
      end
      3'd2: begin
        mem_v    = push_rd2;
        mem_cell = tail_cell[LO];
        mem_kind = RD_TAIL;
      end
      default: begin
        mem_v    = step_v;
        mem_we   = step_we;
        mem_kind = step_pop ? RD_POP : RD_NONE;
      end
    endcase
  end

  for (genvar m = 0; m < 2; m++) begin : g_desc
    sram_64x28 u_desc_sram (
      .clk   (clk),
      .ce    (mem_v && mem_cell[6] == 1'(m)),
      .we    (mem_we),
      .addr  (mem_cell[5:0]),
      .wdata (mem_word),
      .rdata (mem_rdata[m])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_kind <= RD_NONE;
      rd_sram <= 1'b0;
    end else begin
      rd_kind <= (mem_v && !mem_we) ? mem_kind : RD_NONE;
      rd_sram <= mem_cell[6];
    end
  end

  assign rd_word = rd_sram ? mem_rdata[1] : mem_rdata[0];

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------
  // Plane 0 allocates at BP 0 and plane 1 at BP 1, each from ready register 0.
  // A high cell that finds no free cell takes the low tail.
  logic a_push;
  logic b_push;
  logic alloc_req;
  logic alloc_high;
  logic alloc_push;

  assign alloc_req  = at_e[0] ? a_req  : (at_e[1] && b_req);
  assign alloc_high = at_e[0] ? a_high : b_high;
  assign alloc_push = alloc_req && alloc_high && !ready_v[0] && count[LO] != 8'd0;

  assign a_push  = at_e[0] && alloc_push;
  assign b_push  = at_e[1] && alloc_push;
  assign a_grant = a_req && (ready_v[0] || (a_high && count[LO] != 8'd0));
  assign b_grant = b_req && (ready_v[0] || (b_high && count[LO] != 8'd0));
  assign a_cell  = ready_v[0] ? ready_cell[0] : tail_cell[LO];
  assign b_cell  = a_cell;

  assign lo_keep = count[LO] != 8'd0 && !(b_push && count[LO] == 8'd1);

  // ---------------------------------------------------------------------------
  // Free-list step
  // ---------------------------------------------------------------------------
  // One step at BP 3, BP 4 and BP 7. Freed cells go first, then the counter,
  // then the stack; a full ready pair sends freed cells to the stack.
  logic       step_now;
  logic       room;
  logic       freed_any;
  logic [1:0] freed_sel;
  logic       take_freed;
  logic       take_fresh;
  logic       take_pop;
  logic       give_push;
  logic [6:0] fill_cell;

  assign step_now  = at_e[3] || at_e[4] || at_e[7];
  assign room      = !ready_v[1];
  assign freed_any = freed_v[0] || freed_v[1] || freed_v[2];

  always_comb begin
    if (freed_v[0]) begin
      freed_sel = 2'd0;
    end else if (freed_v[1]) begin
      freed_sel = 2'd1;
    end else begin
      freed_sel = 2'd2;
    end
  end

  assign take_freed = step_now && room && freed_any;
  assign take_fresh = step_now && room && !freed_any && !fresh[7];
  assign take_pop   = step_now && room && !freed_any && fresh[7] && stack_len != 8'd0 && top_known;
  assign give_push  = step_now && !room && freed_any;

  always_comb begin
    if (take_freed) begin
      fill_cell = freed_cell[freed_sel];
    end else if (take_fresh) begin
      fill_cell = fresh[6:0];
    end else begin
      fill_cell = stack_top;
    end
  end

  // ---------------------------------------------------------------------------
  // Enqueue
  // ---------------------------------------------------------------------------
  // Plane 0's cell of the previous cell time at BP 5, plane 1's at BP 6.
  logic        enq_v;
  logic        enq_q;
  logic [6:0]  enq_cell;
  logic [11:0] enq_stamp;
  logic        enq_link;

  always_comb begin
    if (at_e[5]) begin
      enq_v     = a_pend && a_fin_ok;
      enq_q     = a_fin_high;
      enq_cell  = a_fin_cell;
      enq_stamp = a_fin_stamp;
    end else begin
      enq_v     = at_e[6] && b_pend && b_fin_ok;
      enq_q     = b_fin_high;
      enq_cell  = b_fin_cell;
      enq_stamp = b_fin_stamp;
    end
  end

  assign enq_link = enq_v && count[enq_q] != 8'd0;

  // ---------------------------------------------------------------------------
  // Dequeue and freeing
  // ---------------------------------------------------------------------------
  logic deq_now;
  logic a_broken;
  logic b_broken;

  assign deq_now  = at_e[2] && deq_valid;
  assign a_broken = a_pend && !a_fin_ok;
  assign b_broken = b_pend && !b_fin_ok;

  // ---------------------------------------------------------------------------
  // Queue registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 2; q++) begin
        count[q]      <= '0;
        head_cell[q]  <= '0;
        head_next[q]  <= '0;
        head_stamp[q] <= '0;
        tail_cell[q]  <= '0;
        tail_prev[q]  <= '0;
        tail_stamp[q] <= '0;
      end
      push_rd1     <= 1'b0;
      push_rd2     <= 1'b0;
      tail_from_rd <= 1'b0;
      ev_pushout   <= 1'b0;
    end else begin
      ev_pushout <= a_push || b_push;

      // push-out by plane 0
      push_rd1 <= a_push && count[LO] >= 8'd2;
      if (a_push) begin
        count[LO]     <= count[LO] - 8'd1;
        tail_cell[LO] <= tail_prev[LO];
      end

      // push-out by plane 1
      if (at_e[1]) begin
        push_rd2     <= b_push && count[LO] >= 8'd2;
        tail_from_rd <= b_push && push_rd1;
      end else if (at_e[3]) begin
        push_rd2     <= 1'b0;
        tail_from_rd <= 1'b0;
      end
      if (b_push) begin
        count[LO] <= count[LO] - 8'd1;
        if (!push_rd1) begin
          tail_cell[LO] <= tail_prev[LO];
        end
      end

      // dequeue
      if (deq_now) begin
        count[deq_high] <= count[deq_high] - 8'd1;
        if (count[deq_high] >= 8'd2) begin
          head_cell[deq_high] <= head_next[deq_high];
        end
      end

      // read data
      if (rd_kind == RD_TAIL) begin
        if (at_e[2] && tail_from_rd) begin
          tail_cell[LO] <= rd_word.prev;
        end else begin
          tail_prev[LO]  <= rd_word.prev;
          tail_stamp[LO] <= rd_word.stamp;
        end
      end
      if (rd_kind == RD_HEAD) begin
        head_next[deq_high]  <= rd_word.next;
        head_stamp[deq_high] <= rd_word.stamp;
      end

      // enqueue
      if (enq_v) begin
        count[enq_q]      <= count[enq_q] + 8'd1;
        tail_cell[enq_q]  <= enq_cell;
        tail_stamp[enq_q] <= enq_stamp;
        if (count[enq_q] == 8'd0) begin
          head_cell[enq_q] <= enq_cell;
          tail_prev[enq_q] <= enq_cell;
        end else begin
          tail_prev[enq_q] <= tail_cell[enq_q];
        end
        if (count[enq_q] == 8'd1) begin
          head_next[enq_q]  <= enq_cell;
          head_stamp[enq_q] <= tail_stamp[enq_q];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Free-list registers
  // ---------------------------------------------------------------------------
  logic [1:0] freed_add;
  logic [1:0] alloc_take;

  assign freed_add  = 2'(deq_now) + 2'(at_e[2] && a_broken) + 2'(at_e[2] && b_broken);
  assign alloc_take = 2'(alloc_req && ready_v[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        ready_v[r]    <= 1'b0;
        ready_cell[r] <= '0;
      end
      for (int f = 0; f < 3; f++) begin
        freed_v[f]    <= 1'b0;
        freed_cell[f] <= '0;
      end
      fresh      <= '0;
      stack_len  <= '0;
      stack_top  <= '0;
      top_known  <= 1'b1;
      free_count <= 8'd128;
      a_pend     <= 1'b0;
      b_pend     <= 1'b0;
    end else begin
      // frees come only at BP 2 and allocations only at BP 0 and BP 1
      if (at_e[2]) begin
        free_count <= free_count + 8'(freed_add);
      end else begin
        free_count <= free_count - 8'(alloc_take);
      end

      // allocation
      if (alloc_req && ready_v[0]) begin
        ready_v[0]    <= ready_v[1];
        ready_cell[0] <= ready_cell[1];
        ready_v[1]    <= 1'b0;
      end

      // arrivals of the previous cell time
      if (a_fin) begin
        a_pend <= 1'b1;
      end else if (at_e[5]) begin
        a_pend <= 1'b0;
      end
      if (b_fin) begin
        b_pend <= 1'b1;
      end else if (at_e[6]) begin
        b_pend <= 1'b0;
      end

      // freed cells
      if (at_e[2]) begin
        freed_v[0]    <= deq_now;
        freed_cell[0] <= head_cell[deq_high];
        freed_v[1]    <= a_broken;
        freed_cell[1] <= a_fin_cell;
        freed_v[2]    <= b_broken;
        freed_cell[2] <= b_fin_cell;
      end else if (take_freed || give_push) begin
        freed_v[freed_sel] <= 1'b0;
      end

      // ready fill
      if (take_freed || take_fresh || take_pop) begin
        if (ready_v[0]) begin
          ready_v[1]    <= 1'b1;
          ready_cell[1] <= fill_cell;
        end else begin
          ready_v[0]    <= 1'b1;
          ready_cell[0] <= fill_cell;
        end
      end
      if (take_fresh) begin
        fresh <= fresh + 8'd1;
      end

      // stack
      if (take_pop) begin
        stack_len <= stack_len - 8'd1;
        top_known <= 1'b0;
      end
      if (give_push) begin
        stack_len <= stack_len + 8'd1;
        stack_top <= freed_cell[freed_sel];
      end
      if (rd_kind == RD_POP) begin
        stack_top <= rd_word.next;
        top_known <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Step and enqueue write register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_v    <= 1'b0;
      step_we   <= 1'b0;
      step_pop  <= 1'b0;
      step_cell <= '0;
      step_word <= '0;
    end else begin
      step_v   <= take_pop || give_push || enq_link;
      step_we  <= give_push || enq_link;
      step_pop <= take_pop;
      if (take_pop) begin
        step_cell <= stack_top;
      end else if (give_push) begin
        step_cell        <= freed_cell[freed_sel];
        step_word.next   <= stack_top;
        step_word.prev   <= '0;
        step_word.stamp  <= '0;
        step_word.prio   <= 1'b0;
        step_word.queued <= 1'b0;
      end else if (enq_link) begin
        step_cell        <= tail_cell[enq_q];
        step_word.next   <= enq_cell;
        step_word.prev   <= tail_prev[enq_q];
        step_word.stamp  <= tail_stamp[enq_q];
        step_word.prio   <= enq_q;
        step_word.queued <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Heads and accept flags
  // ---------------------------------------------------------------------------
  assign hi_valid = count[HI] != 8'd0;
  assign hi_stamp = (count[HI] == 8'd1) ? tail_stamp[HI] : head_stamp[HI];
  assign hi_cell  = head_cell[HI];
  assign lo_valid = count[LO] != 8'd0;
  assign lo_stamp = (count[LO] == 8'd1) ? tail_stamp[LO] : head_stamp[LO];
  assign lo_cell  = head_cell[LO];

  // Margin M = 4 covers the four allocations that can follow a flag's sample.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_lo <= 1'b0;
      acc_hi <= 1'b0;
    end else begin
      acc_lo <= free_count >= 8'd4;
      acc_hi <= (9'(free_count) + 9'(count[LO])) >= 9'd4;
    end
  end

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
    if (rst_n && reset_seen) begin
      if (at_e[0] || at_e[1]) begin
        assert (!$past(reset_seen, 4) || ready_v[0] == (free_count != 8'd0))
          else $error("qmgr: ready registers disagree with the free count");
      end
      if (rd_kind == RD_TAIL || rd_kind == RD_HEAD) begin
        assert (!$past(reset_seen, 4) || rd_word.queued)
          else $error("qmgr: queue read returned a cell that is not queued");
      end
      if (rd_kind == RD_POP) begin
        assert (!$past(reset_seen, 4) || !rd_word.queued)
          else $error("qmgr: free-stack read returned a queued cell");
      end
      assert (!$past(reset_seen, 4) || (9'(free_count) + 9'(count[LO]) + 9'(count[HI])) <= 9'd128)
        else $error("qmgr: more than 128 cells counted");
    end
  end

endmodule
