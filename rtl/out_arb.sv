// -----------------------------------------------------------------------------
// out_arb.sv : output choice among four heads and cell out
// -----------------------------------------------------------------------------

module out_arb #(
  parameter int SLOT_W = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        phase,
  input  logic              live,
  input  logic [1:0]        pos_q,
  input  logic              nack_in,

  input  logic              hi_valid,
  input  logic [11:0]       hi_stamp,
  input  logic [6:0]        hi_cell,
  input  logic              lo_valid,
  input  logic [11:0]       lo_stamp,
  input  logic [6:0]        lo_cell,
  input  logic              lo_keep,
  input  logic              th_valid,
  input  logic [11:0]       th_stamp,
  input  logic [SLOT_W-1:0] th_slot,
  input  logic              tl_valid,
  input  logic [11:0]       tl_stamp,
  input  logic [SLOT_W-1:0] tl_slot,

  output logic              deq_valid,
  output logic              deq_high,
  output logic              take_valid,
  output logic [SLOT_W-1:0] take_slot,

  output logic              rd_en,
  output logic [6:0]        rd_cell,
  output logic [2:0]        rd_beat,
  input  logic [63:0]       cell_rdata [4],
  output logic [SLOT_W-1:0] tread_slot,
  output logic [2:0]        tread_beat,
  input  logic [63:0]       tread_data,
  input  logic              tread_valid,

  output logic [63:0]       cout_data,
  output logic              cout_valid,
  output logic              cout_soc,
  output logic              ev_tx
);

  typedef struct packed {
    logic              valid;
    logic              local_cell;
    logic              high;
    logic              tie;
    logic [SLOT_W-1:0] slot;
  } pick_t;

  // ---------------------------------------------------------------------------
  // Head comparison
  // ---------------------------------------------------------------------------
  // Stamp a is older than b when (b - a) mod 4096 lies in 1..2047.
  logic [1:0] tie_count;
  logic [1:0] pos_pick;

  function automatic pick_t choose(
    input logic              local_v,
    input logic [11:0]       local_s,
    input logic              transit_v,
    input logic [11:0]       transit_s,
    input logic [SLOT_W-1:0] transit_slot,
    input logic              high,
    input logic              tie_local
  );
    pick_t       p;
    logic [11:0] diff;
    logic        same;
    logic        local_older;
    diff        = transit_s - local_s;
    same        = transit_s == local_s;
    local_older = !same && !diff[11];
    p.valid      = local_v || transit_v;
    p.high       = high;
    p.slot       = transit_slot;
    p.tie        = local_v && transit_v && same;
    if (local_v && transit_v) begin
      p.local_cell = local_older || (same && tie_local);
    end else begin
      p.local_cell = local_v;
    end
    return p;
  endfunction

  // ---------------------------------------------------------------------------
  // Head registers
  // ---------------------------------------------------------------------------
  // The four heads are registered at BP 7 as they stand after BP 6, and the
  // comparison runs in the next cycle.
  logic              hh_v;
  logic [11:0]       hh_s;
  logic              lh_v;
  logic [11:0]       lh_s;
  logic              th_v;
  logic [11:0]       th_s;
  logic [SLOT_W-1:0] th_n;
  logic              tl_v;
  logic [11:0]       tl_s;
  logic [SLOT_W-1:0] tl_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hh_v     <= 1'b0;
      hh_s     <= '0;
      lh_v     <= 1'b0;
      lh_s     <= '0;
      th_v     <= 1'b0;
      th_s     <= '0;
      th_n     <= '0;
      tl_v     <= 1'b0;
      tl_s     <= '0;
      tl_n     <= '0;
      pos_pick <= '0;
    end else if (phase == 3'd6) begin
      hh_v     <= hi_valid;
      hh_s     <= hi_stamp;
      lh_v     <= lo_valid;
      lh_s     <= lo_stamp;
      th_v     <= th_valid;
      th_s     <= th_stamp;
      th_n     <= th_slot;
      tl_v     <= tl_valid;
      tl_s     <= tl_stamp;
      tl_n     <= tl_slot;
      pos_pick <= pos_q;
    end
  end

  pick_t high_pick;
  pick_t high_local;
  pick_t low_pick;
  pick_t low_pick_alone;
  pick_t low_local;

  assign high_pick      = choose(hh_v, hh_s, th_v, th_s, th_n, 1'b1, tie_count == 2'd0);
  assign high_local     = choose(hh_v, hh_s, 1'b0, th_s, th_n, 1'b1, tie_count == 2'd0);
  assign low_pick       = choose(lh_v, lh_s, tl_v, tl_s, tl_n, 1'b0, tie_count == 2'd0);
  assign low_pick_alone = choose(1'b0, lh_s, tl_v, tl_s, tl_n, 1'b0, tie_count == 2'd0);
  assign low_local      = choose(lh_v, lh_s, 1'b0, tl_s, tl_n, 1'b0, tie_count == 2'd0);

  // ---------------------------------------------------------------------------
  // Pick and decision
  // ---------------------------------------------------------------------------
  // Picks are registered per class at BP 0. The decision at BP 1 takes the low
  // pick without the local low head when a push-out at BP 0 or BP 1 emptied
  // the low queue. A transit head that the transit buffer no longer offers at
  // BP 1 is a cell in progress whose framing broke at beat 1 to 3, and the
  // class then falls back to its local head.
  pick_t       high_q;
  pick_t       high_local_q;
  pick_t       low_q;
  pick_t       low_alone_q;
  pick_t       low_local_q;
  pick_t       high_now;
  pick_t       low_now;
  pick_t       chosen;
  logic        nack_q;
  logic        send;
  logic        dec_v;
  logic        dec_local;
  logic        dec_high;
  logic [SLOT_W-1:0] dec_slot;
  logic [6:0]  dec_cell;

  always_comb begin
    high_now = high_q;
    if (high_q.valid && !high_q.local_cell && !th_valid) begin
      high_now = high_local_q;
    end

    if (lo_keep) begin
      low_now = low_q;
      if (low_q.valid && !low_q.local_cell && !tl_valid) begin
        low_now = low_local_q;
      end
    end else begin
      low_now = low_alone_q;
      if (low_alone_q.valid && !tl_valid) begin
        low_now = '0;
      end
    end

    chosen = high_now.valid ? high_now : low_now;
  end

  assign send = live && !nack_q && chosen.valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_q       <= 1'b1;
      high_q       <= '0;
      high_local_q <= '0;
      low_q        <= '0;
      low_alone_q  <= '0;
      low_local_q  <= '0;
      tie_count    <= '0;
      dec_v        <= 1'b0;
      dec_local    <= 1'b0;
      dec_high     <= 1'b0;
      dec_slot     <= '0;
      dec_cell     <= '0;
    end else begin
      nack_q <= nack_in;
      if (phase == 3'd7) begin
        high_q       <= high_pick;
        high_local_q <= high_local;
        low_q        <= low_pick;
        low_alone_q  <= low_pick_alone;
        low_local_q  <= low_local;
      end
      if (phase == 3'd0) begin
        dec_v     <= send;
        dec_local <= chosen.local_cell;
        dec_high  <= chosen.high;
        dec_slot  <= chosen.slot;
        dec_cell  <= chosen.high ? hi_cell : lo_cell;
        if (send && chosen.tie) begin
          tie_count <= (tie_count >= pos_pick) ? 2'd0 : tie_count + 2'd1;
        end
      end
    end
  end

  assign deq_valid  = dec_v && dec_local;
  assign deq_high   = dec_high;
  assign take_valid = dec_v && !dec_local;
  assign take_slot  = dec_slot;

  // ---------------------------------------------------------------------------
  // Cell out
  // ---------------------------------------------------------------------------
  // Beat b is read at BP b + 2, registered at b + 3 and on cout from b + 4.
  logic              s2_v;
  logic              s2_local;
  logic [SLOT_W-1:0] s2_slot;
  logic [2:0]        s2_beat;
  logic [63:0]       beat_q;
  logic              s3_v;
  logic              s3_valid;
  logic              s3_soc;
  logic [63:0]       s2_data;
  logic              s2_valid;

  assign rd_en   = dec_v && dec_local;
  assign rd_cell = dec_cell;
  assign rd_beat = phase - 3'd1;

  assign tread_slot = s2_slot;
  assign tread_beat = s2_beat;
  assign s2_data    = s2_local ? cell_rdata[s2_beat[1:0]] : tread_data;
  assign s2_valid   = s2_local || tread_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_v     <= 1'b0;
      s2_local <= 1'b0;
      s2_slot  <= '0;
      s2_beat  <= '0;
      s3_v     <= 1'b0;
      s3_valid <= 1'b0;
      s3_soc   <= 1'b0;
      beat_q   <= '0;
      ev_tx    <= 1'b0;
    end else begin
      s2_v     <= dec_v;
      s2_local <= dec_local;
      s2_slot  <= dec_slot;
      s2_beat  <= rd_beat;
      s3_v     <= s2_v;
      s3_valid <= s2_v && s2_valid;
      s3_soc   <= s2_v && s2_valid && s2_beat == 3'd0;
      if (s2_v) begin
        beat_q <= s2_data;
      end
      ev_tx <= phase == 3'd1 && dec_v;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cout_data  <= '0;
      cout_valid <= 1'b0;
      cout_soc   <= 1'b0;
    end else begin
      cout_valid <= s3_valid;
      cout_soc   <= s3_soc;
      if (s3_v) begin
        cout_data <= beat_q;
      end
    end
  end

endmodule
