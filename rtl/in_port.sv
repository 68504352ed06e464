// -----------------------------------------------------------------------------
// in_port.sv : row input port with header check and cell FIFO
// -----------------------------------------------------------------------------

module in_port
  import xbar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,

  // Row port pins
  input  logic [63:0] row_data,
  input  logic        row_valid,
  input  logic        row_soc,
  output logic        row_credit,

  input  logic [1:0]  cfg_column,

  // Allocator
  output logic [7:0]  req_mask,
  output logic        req_prio,
  input  logic [7:0]  served,

  // Head read stream to the crossbar
  output logic [63:0] rd_data,
  output logic        rd_valid,
  output logic        rd_soc,

  // Counter events
  output logic        ev_stored,
  output logic        ev_crc,
  output logic        ev_misaligned,
  output logic        ev_broken,
  output logic        ev_overflow,
  output logic        ev_ignored
);

  // ---------------------------------------------------------------------------
  // Header CRC taps
  // ---------------------------------------------------------------------------
  function automatic logic [15:0][47:0] crc_tap_table();
    logic [15:0][47:0] taps;
    logic [15:0]       column;
    for (int i = 0; i < 48; i++) begin
      column = header_crc(48'(1) << i) ^ header_crc(48'd0);
      for (int k = 0; k < 16; k++) begin
        taps[k][i] = column[k];
      end
    end
    return taps;
  endfunction

  localparam logic [15:0]       CRC_ZERO = header_crc(48'd0);
  localparam logic [15:0][47:0] CRC_TAPS = crc_tap_table();

  // ---------------------------------------------------------------------------
  // Cell-time phase
  // ---------------------------------------------------------------------------
  // The counter holds the phase of the latest edge. It leaves reset at R + 1
  // with phase 1, and started rises at R + 8, the first edge of cell time 0.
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

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic [63:0] in_data;
  logic        in_valid;
  logic        in_soc;

  always_ff @(posedge clk) begin
    in_data <= row_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_soc   <= 1'b0;
    end else begin
      in_valid <= row_valid;
      in_soc   <= row_soc;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing and header check
  // ---------------------------------------------------------------------------
  logic [2:0]  wr_ptr;
  logic [2:0]  rd_ptr;
  logic [3:0]  count;
  logic        cur_store;
  logic [2:0]  cur_slot;

  logic        at_header;
  logic        start;
  logic        header_start;
  logic        crc_ok;
  logic [7:0]  local_route;
  logic        routed;
  logic        full;
  logic        drop_crc;
  logic        drop_ignored;
  logic        drop_overflow;
  logic        store;
  logic        misaligned;
  logic        break_cell;
  logic        beat_write;

  assign at_header    = (phase == 3'd0);
  assign start        = started && in_valid && in_soc;
  assign header_start = start && at_header;
  assign misaligned   = start && !at_header;
  assign local_route  = in_data[8*cfg_column +: 8];
  assign routed       = (local_route != 8'd0);
  assign full         = count[3];

  assign drop_crc      = header_start && !crc_ok;
  assign drop_ignored  = header_start && crc_ok && !routed;
  assign drop_overflow = header_start && crc_ok && routed && full;
  assign store         = header_start && crc_ok && routed && !full;

  // The CRC is affine in the header fields, so each syndrome bit is a flat
  // XOR tree over fixed taps. The serial form of header_crc maps to a long
  // XOR chain that does not fit the cycle.
  logic [15:0] syndrome;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      syndrome[k] = (^(in_data[47:0] & CRC_TAPS[k])) ^ CRC_ZERO[k] ^ in_data[HDR_CRC_LSB + k];
    end
  end

  assign crc_ok = (syndrome == 16'd0);

  // A valid low, or a start of cell, at beats 1 to 7 breaks a stored cell
  assign break_cell = cur_store && !at_header && (!in_valid || in_soc);
  assign beat_write = cur_store && !at_header && in_valid && !in_soc;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------
  // The free slot at the write pointer takes every header that finds room,
  // before the check is known, to keep the CRC off these enables. A dropped
  // header leaves the slot free and unread. good_beats is the number of
  // leading beats that arrived valid (1 to 8).
  logic       claim;
  logic [7:0] slot_route [8];
  logic       slot_prio  [8];
  logic [3:0] good_beats [8];

  assign claim = header_start && !full;

  always_ff @(posedge clk) begin
    if (claim) begin
      slot_route[wr_ptr] <= local_route;
      slot_prio[wr_ptr]  <= in_data[HDR_PRIO];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        good_beats[s] <= 4'd0;
      end
    end else if (claim) begin
      good_beats[wr_ptr] <= 4'd8;
    end else if (break_cell) begin
      good_beats[cur_slot] <= {1'b0, phase};
    end
  end

  // Cell being written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_store <= 1'b0;
    end else if (at_header) begin
      cur_store <= store;
    end else if (break_cell || phase == 3'd7) begin
      cur_store <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (at_header) begin
      cur_slot <= wr_ptr;
    end
  end

  // ---------------------------------------------------------------------------
  // Input buffer write
  // ---------------------------------------------------------------------------
  logic       buf_write_en;
  logic [5:0] buf_write_addr;

  assign buf_write_en   = claim || beat_write;
  assign buf_write_addr = {(at_header ? wr_ptr : cur_slot), phase};

  // ---------------------------------------------------------------------------
  // FIFO and head
  // ---------------------------------------------------------------------------
  // Cells enter at phase 1 and the head leaves at phase 4, after both planes
  // have granted, so the two never meet on the count.
  logic       head_done;
  logic [7:0] head_left;
  logic [2:0] next_ptr;
  logic       free_pending;

  assign head_left = req_mask & ~served;
  assign head_done = (phase == 3'd3) && (req_mask != 8'd0) && (head_left == 8'd0);
  assign next_ptr  = rd_ptr + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr   <= 3'd0;
      rd_ptr   <= 3'd0;
      count    <= 4'd0;
      req_mask <= 8'd0;
      req_prio <= 1'b0;
    end else if (at_header) begin
      if (store) begin
        wr_ptr <= wr_ptr + 3'd1;
        count  <= count + 4'd1;
      end
      if (count == 4'd0) begin
        req_mask <= store ? local_route : 8'd0;
        req_prio <= in_data[HDR_PRIO];
      end
    end else if (head_done) begin
      rd_ptr <= next_ptr;
      count  <= count - 4'd1;
      if (count == 4'd1) begin
        req_mask <= 8'd0;
      end else begin
        req_mask <= slot_route[next_ptr];
      end
      req_prio <= slot_prio[next_ptr];
    end else if (phase == 3'd3) begin
      req_mask <= head_left;
    end
  end

  // ---------------------------------------------------------------------------
  // Head read
  // ---------------------------------------------------------------------------
  // Beat b of the head is sampled by the buffer at phase 2 + b, in every cell
  // time in which a head exists, granted or not.
  logic [2:0]  read_slot;
  logic [2:0]  read_beat;
  logic        read_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot   <= 3'd0;
      read_beat   <= 3'd0;
      read_active <= 1'b0;
      rd_valid    <= 1'b0;
      rd_soc      <= 1'b0;
    end else begin
      read_beat <= phase;
      if (at_header) begin
        read_slot   <= rd_ptr;
        read_active <= (count != 4'd0) || store;
      end
      rd_valid <= read_active && ({1'b0, read_beat} < good_beats[read_slot]);
      rd_soc   <= read_active && (read_beat == 3'd0);
    end
  end

  sram_64x64 u_buffer (
    .clk        (clk),
    .read_en    (read_active),
    .read_addr  ({read_slot, read_beat}),
    .read_data  (rd_data),
    .write_en   (buf_write_en),
    .write_addr (buf_write_addr),
    .write_data (in_data)
  );

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------
  // A freed slot falls due at phase 1, after the last beat has been read. A
  // dropped or ignored start falls due one edge after its check.
  logic       drop_due;
  logic       free_due;
  logic [3:0] credit_queue;
  logic [4:0] credit_total;

  assign free_due     = free_pending && (phase == 3'd1);
  assign credit_total = {1'b0, credit_queue} + {4'd0, drop_due} + {4'd0, free_due};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pending <= 1'b0;
    end else if (head_done) begin
      free_pending <= 1'b1;
    end else if (free_due) begin
      free_pending <= 1'b0;
    end
  end

  // The queue never holds more than the row station's eight credits, so the
  // saturation only matters for a station that ignores its credit count.
  // row_credit also follows the pin register's view of rst_n, one edge ahead
  // of the port's own reset, so that the value on the pin at edge R is 0 after
  // a reset of two edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_due     <= 1'b0;
      credit_queue <= 4'd0;
      row_credit   <= 1'b0;
    end else begin
      drop_due   <= drop_crc || drop_ignored || drop_overflow || misaligned;
      row_credit <= pin_rst_n && (credit_total != 5'd0);
      if (credit_total == 5'd0) begin
        credit_queue <= 4'd0;
      end else if (credit_total > 5'd16) begin
        credit_queue <= 4'd15;
      end else begin
        credit_queue <= 4'(credit_total - 5'd1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_stored     <= 1'b0;
      ev_crc        <= 1'b0;
      ev_misaligned <= 1'b0;
      ev_broken     <= 1'b0;
      ev_overflow   <= 1'b0;
      ev_ignored    <= 1'b0;
    end else begin
      ev_stored     <= store;
      ev_crc        <= drop_crc;
      ev_misaligned <= misaligned;
      ev_broken     <= break_cell;
      ev_overflow   <= drop_overflow;
      ev_ignored    <= drop_ignored;
    end
  end

endmodule
