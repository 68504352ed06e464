// -----------------------------------------------------------------------------
// transit.sv : transit input, flop buffer and NACK
// -----------------------------------------------------------------------------

module transit #(
  parameter int DEPTH  = 3,
  parameter int SLOT_W = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        phase,
  input  logic              live,

  input  logic [63:0]       tin_data,
  input  logic              tin_valid,
  input  logic              tin_soc,
  output logic              nack_out,

  output logic              th_valid,
  output logic [11:0]       th_stamp,
  output logic [SLOT_W-1:0] th_slot,
  output logic              tl_valid,
  output logic [11:0]       tl_stamp,
  output logic [SLOT_W-1:0] tl_slot,

  input  logic              take_valid,
  input  logic [SLOT_W-1:0] take_slot,

  input  logic [SLOT_W-1:0] read_slot,
  input  logic [2:0]        read_beat,
  output logic [63:0]       read_data,
  output logic              read_valid,

  output logic              ev_tin,
  output logic              ev_tin_err
);

  import xbar_pkg::*;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  logic [63:0] in_data;
  logic        in_valid;
  logic        in_soc;

  always_ff @(posedge clk) begin
    in_data <= tin_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_soc   <= 1'b0;
    end else begin
      in_valid <= tin_valid;
      in_soc   <= tin_soc;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------
  // The input register holds beat 0 of an aligned cell at bank phase 5 (tile
  // phase 4) and beat 7 at bank phase 4.
  logic [2:0] beat;
  logic       at_head;
  logic       at_last;
  logic       start;
  logic       misaligned;
  logic       hdr_ok;

  assign beat       = phase - 3'd5;
  assign at_head    = phase == 3'd5;
  assign at_last    = phase == 3'd4;
  assign start      = live && at_head && in_valid && in_soc;
  assign misaligned = live && !at_head && in_valid && in_soc;
  assign hdr_ok     = header_crc(in_data[47:0]) == in_data[63:48];

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------
  // A slot is busy from its header until chosen, and held once its last beat
  // is in.
  logic [63:0]       data  [DEPTH][8];
  logic [7:0]        bv    [DEPTH];
  logic [DEPTH-1:0]  busy;
  logic [DEPTH-1:0]  held;
  logic [DEPTH-1:0]  older [DEPTH];
  logic              rx_on;
  logic [SLOT_W-1:0] rx_slot;
  logic              rx_broken;
  logic              rx_hdr;
  logic              new_on;
  logic              new_ok;

  logic              free_any;
  logic [SLOT_W-1:0] free_slot;

  always_comb begin
    free_any  = 1'b0;
    free_slot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        free_any  = 1'b1;
        free_slot = SLOT_W'(i);
      end
    end
  end

  // Beat 0 is stored at BP 6 before its CRC result is known. The slot becomes
  // busy at BP 7 when the CRC was good; new_cell carries it into the head
  // selection of that cycle.
  logic             store;
  logic             good;
  logic             last_ok;
  logic [DEPTH-1:0] new_cell;

  assign store   = start && free_any;
  assign good    = rx_on && in_valid && !in_soc && !rx_broken;
  assign last_ok = rx_on && rx_hdr && at_last && good;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      new_cell[i] = new_on && new_ok && rx_slot == SLOT_W'(i);
    end
  end

  // data beats
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int b = 0; b < 8; b++) begin
        if (b == 0) begin
          if (store && free_slot == SLOT_W'(i)) begin
            data[i][b] <= in_data;
          end
        end else begin
          if (rx_on && !at_head && rx_slot == SLOT_W'(i) && beat == 3'(b)) begin
            data[i][b] <= in_data;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        bv[i]    <= '0;
        older[i] <= '0;
      end
      busy      <= '0;
      held      <= '0;
      rx_on     <= 1'b0;
      rx_slot   <= '0;
      rx_broken <= 1'b0;
      rx_hdr    <= 1'b0;
      new_on    <= 1'b0;
      new_ok    <= 1'b0;
    end else begin
      // choice by the arbiter, applied at BP 2
      if (phase == 3'd1 && take_valid) begin
        busy[take_slot] <= 1'b0;
        held[take_slot] <= 1'b0;
      end

      // beats 1 to 7
      if (rx_on && !at_head) begin
        bv[rx_slot][beat] <= good;
        if (!good) begin
          rx_broken <= 1'b1;
        end
      end

      // end of cell
      if (rx_on && at_last) begin
        rx_on <= 1'b0;
        if (rx_hdr && busy[rx_slot]) begin
          if (good) begin
            held[rx_slot] <= 1'b1;
          end else begin
            busy[rx_slot] <= 1'b0;
          end
        end
      end

      // header
      new_on <= store;
      new_ok <= hdr_ok;
      if (at_head) begin
        rx_on     <= store;
        rx_slot   <= free_slot;
        rx_broken <= 1'b0;
        rx_hdr    <= 1'b0;
      end
      if (store) begin
        bv[free_slot][0] <= 1'b1;
      end
      if (new_on) begin
        rx_hdr <= new_ok;
      end
      if (new_on && new_ok) begin
        busy[rx_slot]  <= 1'b1;
        held[rx_slot]  <= 1'b0;
        older[rx_slot] <= '0;
        for (int j = 0; j < DEPTH; j++) begin
          if (SLOT_W'(j) != rx_slot) begin
            older[j][rx_slot] <= busy[j];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest transit heads
  // ---------------------------------------------------------------------------
  // older[j][i] is set when slot j was stored before slot i. The cell in
  // progress is withdrawn from the heads from the cycle in which a broken beat
  // sits in the input register, so the decision at BP 1 never takes a cell
  // that broke at beat 1 to 3. It is the newest cell, so no other slot moves up.
  logic [DEPTH-1:0] is_high;
  logic [DEPTH-1:0] offered;
  logic [DEPTH-1:0] oldest_high;
  logic [DEPTH-1:0] oldest_low;
  logic             broken_now;

  assign broken_now = rx_on && !at_head && !good;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      is_high[i] = data[i][0][HDR_PRIO];
      offered[i] = (busy[i] || new_cell[i]) && !(broken_now && rx_slot == SLOT_W'(i));
    end
    for (int i = 0; i < DEPTH; i++) begin
      oldest_high[i] = offered[i] && is_high[i];
      oldest_low[i]  = offered[i] && !is_high[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && busy[j] && (older[j][i] || new_cell[i])) begin
          if (is_high[j]) begin
            oldest_high[i] = 1'b0;
          end else begin
            oldest_low[i] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    th_valid = 1'b0;
    th_slot  = '0;
    tl_valid = 1'b0;
    tl_slot  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (oldest_high[i]) begin
        th_valid = 1'b1;
        th_slot  = SLOT_W'(i);
      end
      if (oldest_low[i]) begin
        tl_valid = 1'b1;
        tl_slot  = SLOT_W'(i);
      end
    end
  end

  assign th_stamp = data[th_slot][0][HDR_STAMP_LSB +: STAMP_W];
  assign tl_stamp = data[tl_slot][0][HDR_STAMP_LSB +: STAMP_W];

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------
  assign read_data  = data[read_slot][read_beat];
  assign read_valid = bv[read_slot][read_beat];

  // ---------------------------------------------------------------------------
  // NACK
  // ---------------------------------------------------------------------------
  // Raised while at most one slot is free of held cells. Forwarded cells are
  // chosen before their last beat and never count.
  logic [SLOT_W:0] held_count;

  always_comb begin
    held_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      held_count = held_count + (SLOT_W + 1)'(held[i] && busy[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_out <= 1'b1;
    end else begin
      nack_out <= !live || held_count >= (SLOT_W + 1)'(DEPTH - 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  // A misaligned start and the end of the cell it breaks can fall in one cycle,
  // so errors are counted and sent one pulse per cycle.
  logic [1:0] err_new;
  logic [2:0] err_sum;
  logic [2:0] err_wait;

  assign err_new = 2'(misaligned)
                 + 2'(start && !store)
                 + 2'(new_on && !new_ok)
                 + 2'(rx_on && rx_hdr && at_last && !good);
  assign err_sum = err_wait + 3'(err_new);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_wait   <= '0;
      ev_tin_err <= 1'b0;
      ev_tin     <= 1'b0;
    end else begin
      ev_tin     <= last_ok;
      ev_tin_err <= err_sum != 3'd0;
      err_wait   <= (err_sum != 3'd0) ? err_sum - 3'd1 : 3'd0;
    end
  end

endmodule
