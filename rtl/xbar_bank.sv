// -----------------------------------------------------------------------------
// xbar_bank.sv : output bank partition top
// -----------------------------------------------------------------------------

module xbar_bank #(
  parameter int TRANSIT_DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] wr0_data,
  input  logic        wr0_valid,
  input  logic        wr0_soc,
  input  logic [63:0] wr1_data,
  input  logic        wr1_valid,
  input  logic        wr1_soc,
  input  logic        wr_tick,
  output logic        acc_hi,
  output logic        acc_lo,

  input  logic [63:0] tin_data,
  input  logic        tin_valid,
  input  logic        tin_soc,
  output logic        nack_out,

  output logic [63:0] cout_data,
  output logic        cout_valid,
  output logic        cout_soc,
  input  logic        nack_in,

  input  logic [1:0]  cfg_pos,
  input  logic [2:0]  cfg_gstep,

  output logic        ev_tx,
  output logic        ev_tin,
  output logic        ev_tin_err,
  output logic        ev_pushout,
  output logic        ev_broken,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int SLOT_W = $clog2(TRANSIT_DEPTH);

  // ---------------------------------------------------------------------------
  // Pin registers: reset, tick, configuration
  // ---------------------------------------------------------------------------
  logic       bank_rst_n;
  logic       tick_q;
  logic [1:0] pos_q;
  logic [2:0] gstep_q;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      tick_q  <= 1'b0;
      pos_q   <= '0;
      gstep_q <= '0;
    end else begin
      tick_q  <= wr_tick;
      pos_q   <= cfg_pos;
      gstep_q <= cfg_gstep;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank phase
  // ---------------------------------------------------------------------------
  // Reset value 3 is bank phase at edge R + 2, the last edge that sees the
  // bank's reset register low. wr_tick reloads the count in every cell time.
  logic [2:0] phase;
  logic       live;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      phase <= 3'd3;
      live  <= 1'b0;
    end else begin
      if (tick_q) begin
        phase <= 3'd0;
      end else begin
        phase <= phase + 3'd1;
      end
      if (phase == 3'd0) begin
        live <= 1'b1;
      end
    end
  end

  // Simulation starts this flag at zero, so that the checks below wait for the
  // first reset and are not judged on the random state before it. A random
  // start can also hold this reset low for up to three edges before the top's
  // own reset arrives, so each check starts four edges after the flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_rst_n && reset_seen && tick_q) begin
      assert (!$past(reset_seen, 4) || phase == 3'd7)
        else $error("xbar_bank: wr_tick out of phase");
    end
  end

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------
  logic        a_req;
  logic        a_high;
  logic        a_grant;
  logic [6:0]  a_cell;
  logic        b_req;
  logic        b_high;
  logic        b_grant;
  logic [6:0]  b_cell;
  logic        a_fin;
  logic        a_fin_ok;
  logic [6:0]  a_fin_cell;
  logic        a_fin_high;
  logic [11:0] a_fin_stamp;
  logic        b_fin;
  logic        b_fin_ok;
  logic [6:0]  b_fin_cell;
  logic        b_fin_high;
  logic [11:0] b_fin_stamp;

  logic        p0_we;
  logic [6:0]  p0_cell;
  logic [2:0]  p0_beat;
  logic [63:0] p0_data;
  logic        p1_we;
  logic [6:0]  p1_cell;
  logic [2:0]  p1_beat;
  logic [63:0] p1_data;
  logic        rd_en;
  logic [6:0]  rd_cell;
  logic [2:0]  rd_beat;
  logic [63:0] cell_rdata [4];

  logic        hi_valid;
  logic [11:0] hi_stamp;
  logic [6:0]  hi_cell;
  logic        lo_valid;
  logic [11:0] lo_stamp;
  logic [6:0]  lo_cell;
  logic        lo_keep;

  logic              th_valid;
  logic [11:0]       th_stamp;
  logic [SLOT_W-1:0] th_slot;
  logic              tl_valid;
  logic [11:0]       tl_stamp;
  logic [SLOT_W-1:0] tl_slot;

  logic              deq_valid;
  logic              deq_high;
  logic              take_valid;
  logic [SLOT_W-1:0] take_slot;
  logic [SLOT_W-1:0] tread_slot;
  logic [2:0]        tread_beat;
  logic [63:0]       tread_data;
  logic              tread_valid;

  bank_wr u_wr (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .phase       (phase),
    .tick_q      (tick_q),
    .gstep_q     (gstep_q),
    .wr0_data    (wr0_data),
    .wr0_valid   (wr0_valid),
    .wr0_soc     (wr0_soc),
    .wr1_data    (wr1_data),
    .wr1_valid   (wr1_valid),
    .wr1_soc     (wr1_soc),
    .a_req       (a_req),
    .a_high      (a_high),
    .a_grant     (a_grant),
    .a_cell      (a_cell),
    .b_req       (b_req),
    .b_high      (b_high),
    .b_grant     (b_grant),
    .b_cell      (b_cell),
    .a_fin       (a_fin),
    .a_fin_ok    (a_fin_ok),
    .a_fin_cell  (a_fin_cell),
    .a_fin_high  (a_fin_high),
    .a_fin_stamp (a_fin_stamp),
    .b_fin       (b_fin),
    .b_fin_ok    (b_fin_ok),
    .b_fin_cell  (b_fin_cell),
    .b_fin_high  (b_fin_high),
    .b_fin_stamp (b_fin_stamp),
    .p0_we       (p0_we),
    .p0_cell     (p0_cell),
    .p0_beat     (p0_beat),
    .p0_data     (p0_data),
    .p1_we       (p1_we),
    .p1_cell     (p1_cell),
    .p1_beat     (p1_beat),
    .p1_data     (p1_data),
    .ev_broken   (ev_broken)
  );

  qmgr u_qmgr (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .phase       (phase),
    .a_req       (a_req),
    .a_high      (a_high),
    .a_grant     (a_grant),
    .a_cell      (a_cell),
    .b_req       (b_req),
    .b_high      (b_high),
    .b_grant     (b_grant),
    .b_cell      (b_cell),
    .a_fin       (a_fin),
    .a_fin_ok    (a_fin_ok),
    .a_fin_cell  (a_fin_cell),
    .a_fin_high  (a_fin_high),
    .a_fin_stamp (a_fin_stamp),
    .b_fin       (b_fin),
    .b_fin_ok    (b_fin_ok),
    .b_fin_cell  (b_fin_cell),
    .b_fin_high  (b_fin_high),
    .b_fin_stamp (b_fin_stamp),
    .deq_valid   (deq_valid),
    .deq_high    (deq_high),
    .hi_valid    (hi_valid),
    .hi_stamp    (hi_stamp),
    .hi_cell     (hi_cell),
    .lo_valid    (lo_valid),
    .lo_stamp    (lo_stamp),
    .lo_cell     (lo_cell),
    .lo_keep     (lo_keep),
    .acc_hi      (acc_hi),
    .acc_lo      (acc_lo),
    .ev_pushout  (ev_pushout)
  );

  cellbuf u_cellbuf (
    .clk       (clk),
    .rst_n     (bank_rst_n),
    .p0_we     (p0_we),
    .p0_cell   (p0_cell),
    .p0_beat   (p0_beat),
    .p0_data   (p0_data),
    .p1_we     (p1_we),
    .p1_cell   (p1_cell),
    .p1_beat   (p1_beat),
    .p1_data   (p1_data),
    .rd_en     (rd_en),
    .rd_cell   (rd_cell),
    .rd_beat   (rd_beat),
    .rd_data   (cell_rdata)
  );

  transit #(
    .DEPTH  (TRANSIT_DEPTH),
    .SLOT_W (SLOT_W)
  ) u_transit (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .phase       (phase),
    .live        (live),
    .tin_data    (tin_data),
    .tin_valid   (tin_valid),
    .tin_soc     (tin_soc),
    .nack_out    (nack_out),
    .th_valid    (th_valid),
    .th_stamp    (th_stamp),
    .th_slot     (th_slot),
    .tl_valid    (tl_valid),
    .tl_stamp    (tl_stamp),
    .tl_slot     (tl_slot),
    .take_valid  (take_valid),
    .take_slot   (take_slot),
    .read_slot   (tread_slot),
    .read_beat   (tread_beat),
    .read_data   (tread_data),
    .read_valid  (tread_valid),
    .ev_tin      (ev_tin),
    .ev_tin_err  (ev_tin_err)
  );

  out_arb #(
    .SLOT_W (SLOT_W)
  ) u_arb (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .phase       (phase),
    .live        (live),
    .pos_q       (pos_q),
    .nack_in     (nack_in),
    .hi_valid    (hi_valid),
    .hi_stamp    (hi_stamp),
    .hi_cell     (hi_cell),
    .lo_valid    (lo_valid),
    .lo_stamp    (lo_stamp),
    .lo_cell     (lo_cell),
    .lo_keep     (lo_keep),
    .th_valid    (th_valid),
    .th_stamp    (th_stamp),
    .th_slot     (th_slot),
    .tl_valid    (tl_valid),
    .tl_stamp    (tl_stamp),
    .tl_slot     (tl_slot),
    .deq_valid   (deq_valid),
    .deq_high    (deq_high),
    .take_valid  (take_valid),
    .take_slot   (take_slot),
    .rd_en       (rd_en),
    .rd_cell     (rd_cell),
    .rd_beat     (rd_beat),
    .cell_rdata  (cell_rdata),
    .tread_slot  (tread_slot),
    .tread_beat  (tread_beat),
    .tread_data  (tread_data),
    .tread_valid (tread_valid),
    .cout_data   (cout_data),
    .cout_valid  (cout_valid),
    .cout_soc    (cout_soc),
    .ev_tx       (ev_tx)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched by the flow, so the RTL ties the outputs low.
  assign scan_out = 2'b00;

endmodule
