// -----------------------------------------------------------------------------
// bank_wr.sv : write bus input, stamp and header rewrite
// -----------------------------------------------------------------------------

module bank_wr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  phase,
  input  logic        tick_q,
  input  logic [2:0]  gstep_q,

  input  logic [63:0] wr0_data,
  input  logic        wr0_valid,
  input  logic        wr0_soc,
  input  logic [63:0] wr1_data,
  input  logic        wr1_valid,
  input  logic        wr1_soc,

  output logic        a_req,
  output logic        a_high,
  input  logic        a_grant,
  input  logic [6:0]  a_cell,
  output logic        b_req,
  output logic        b_high,
  input  logic        b_grant,
  input  logic [6:0]  b_cell,

  output logic        a_fin,
  output logic        a_fin_ok,
  output logic [6:0]  a_fin_cell,
  output logic        a_fin_high,
  output logic [11:0] a_fin_stamp,
  output logic        b_fin,
  output logic        b_fin_ok,
  output logic [6:0]  b_fin_cell,
  output logic        b_fin_high,
  output logic [11:0] b_fin_stamp,

  output logic        p0_we,
  output logic [6:0]  p0_cell,
  output logic [2:0]  p0_beat,
  output logic [63:0] p0_data,
  output logic        p1_we,
  output logic [6:0]  p1_cell,
  output logic [2:0]  p1_beat,
  output logic [63:0] p1_data,

  output logic        ev_broken
);

  import xbar_pkg::*;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  logic [63:0] in0_data;
  logic        in0_valid;
  logic        in0_soc;
  logic [63:0] in1_data;
  logic        in1_valid;
  logic        in1_soc;

  always_ff @(posedge clk) begin
    in0_data <= wr0_data;
    in1_data <= wr1_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in0_valid <= 1'b0;
      in0_soc   <= 1'b0;
      in1_valid <= 1'b0;
      in1_soc   <= 1'b0;
    end else begin
      in0_valid <= wr0_valid;
      in0_soc   <= wr0_soc;
      in1_valid <= wr1_valid;
      in1_soc   <= wr1_soc;
    end
  end

  // ---------------------------------------------------------------------------
  // Cell-time counter and stamp
  // ---------------------------------------------------------------------------
  // The counter steps one edge after the tick so that both planes of a cell
  // time see the same value. The stamp register is loaded once per cell time.
  logic        tick_d;
  logic [15:0] cell_time;
  logic [11:0] stamp_q;
  logic [2:0]  gstep_eff;

  assign gstep_eff = (gstep_q > 3'd4) ? 3'd4 : gstep_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_d    <= 1'b0;
      cell_time <= '0;
      stamp_q   <= '0;
    end else begin
      tick_d <= tick_q;
      if (tick_d) begin
        cell_time <= cell_time + 16'd1;
      end
      if (phase == 3'd1) begin
        stamp_q <= 12'(cell_time >> gstep_eff);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Header rewrite
  // ---------------------------------------------------------------------------
  logic [47:0] hdr_fields;
  logic [63:0] hdr_new;
  logic [47:0] hdr_fields_b;
  logic [63:0] hdr_new_b;

  assign hdr_fields   = {3'b000, stamp_q, in0_data[HDR_PRIO:0]};
  assign hdr_new      = {header_crc(hdr_fields), hdr_fields};
  assign hdr_fields_b = {3'b000, stamp_q, in1_data[HDR_PRIO:0]};
  assign hdr_new_b    = {header_crc(hdr_fields_b), hdr_fields_b};

  // ---------------------------------------------------------------------------
  // Plane 0
  // ---------------------------------------------------------------------------
  // Beat b of plane 0 is in the input register at bank phase b - 1 and is
  // written at bank phase b.
  logic        a_on;
  logic        a_ok;
  logic [6:0]  a_cell_q;
  logic        a_high_q;
  logic [11:0] a_stamp_q;
  logic [2:0]  a_beat;
  logic        a_good;

  assign a_req  = tick_q && in0_valid && in0_soc;
  assign a_high = in0_data[HDR_PRIO];
  assign a_beat = phase + 3'd1;
  assign a_good = in0_valid && !in0_soc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_on      <= 1'b0;
      a_ok      <= 1'b0;
      a_cell_q  <= '0;
      a_high_q  <= 1'b0;
      a_stamp_q <= '0;
    end else begin
      if (tick_q) begin
        a_on      <= a_req && a_grant;
        a_ok      <= a_req && a_grant;
        a_cell_q  <= a_cell;
        a_high_q  <= a_high;
        a_stamp_q <= stamp_q;
      end else if (a_on && !a_good) begin
        a_ok <= 1'b0;
      end
      if (a_on && phase == 3'd6) begin
        a_on <= 1'b0;
      end
    end
  end

  assign p0_we   = tick_q ? (a_req && a_grant) : (a_on && a_ok && a_good);
  assign p0_cell = tick_q ? a_cell : a_cell_q;
  assign p0_beat = a_beat;
  assign p0_data = tick_q ? hdr_new : in0_data;

  // ---------------------------------------------------------------------------
  // Plane 1
  // ---------------------------------------------------------------------------
  // Beat b of plane 1 is in the input register at bank phase b and is written
  // at bank phase b + 1.
  logic        b_on;
  logic        b_ok;
  logic [6:0]  b_cell_q;
  logic        b_high_q;
  logic [11:0] b_stamp_q;
  logic [2:0]  b_beat;
  logic        b_good;

  assign b_req  = tick_d && in1_valid && in1_soc;
  assign b_high = in1_data[HDR_PRIO];
  assign b_beat = phase;
  assign b_good = in1_valid && !in1_soc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_on      <= 1'b0;
      b_ok      <= 1'b0;
      b_cell_q  <= '0;
      b_high_q  <= 1'b0;
      b_stamp_q <= '0;
    end else begin
      if (tick_d) begin
        b_on      <= b_req && b_grant;
        b_ok      <= b_req && b_grant;
        b_cell_q  <= b_cell;
        b_high_q  <= b_high;
        b_stamp_q <= stamp_q;
      end else if (b_on && !b_good) begin
        b_ok <= 1'b0;
      end
      if (b_on && phase == 3'd7) begin
        b_on <= 1'b0;
      end
    end
  end

  assign p1_we   = tick_d ? (b_req && b_grant) : (b_on && b_ok && b_good);
  assign p1_cell = tick_d ? b_cell : b_cell_q;
  assign p1_beat = b_beat;
  assign p1_data = tick_d ? hdr_new_b : in1_data;

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------
  // Plane 0's last beat is checked at bank phase 6 and plane 1's at phase 7.
  logic a_last;
  logic b_last;

  assign a_last = a_on && phase == 3'd6;
  assign b_last = b_on && phase == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_fin       <= 1'b0;
      a_fin_ok    <= 1'b0;
      a_fin_cell  <= '0;
      a_fin_high  <= 1'b0;
      a_fin_stamp <= '0;
      b_fin       <= 1'b0;
      b_fin_ok    <= 1'b0;
      b_fin_cell  <= '0;
      b_fin_high  <= 1'b0;
      b_fin_stamp <= '0;
      ev_broken   <= 1'b0;
    end else begin
      a_fin     <= a_last;
      b_fin     <= b_last;
      ev_broken <= (a_last && !(a_ok && a_good)) || (b_last && !(b_ok && b_good));
      if (a_last) begin
        a_fin_ok    <= a_ok && a_good;
        a_fin_cell  <= a_cell_q;
        a_fin_high  <= a_high_q;
        a_fin_stamp <= a_stamp_q;
      end
      if (b_last) begin
        b_fin_ok    <= b_ok && b_good;
        b_fin_cell  <= b_cell_q;
        b_fin_high  <= b_high_q;
        b_fin_stamp <= b_stamp_q;
      end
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
      assert (!$past(reset_seen, 4) || !(a_req && !a_grant))
        else $error("bank_wr: plane 0 cell arrived with no cell to store it");
      assert (!$past(reset_seen, 4) || !(b_req && !b_grant))
        else $error("bank_wr: plane 1 cell arrived with no cell to store it");
    end
  end

endmodule
