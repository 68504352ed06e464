// -----------------------------------------------------------------------------
// apb_regs.sv : APB slave, configuration and event counters
// -----------------------------------------------------------------------------

module apb_regs (
  // clk domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_in_reset,

  // APB, pclk domain
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_sees_clk_reset,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Configuration
  output logic [1:0]  cfg_column,
  output logic [1:0]  cfg_position,
  output logic [2:0]  cfg_gstep,

  // Input port events, port i in bit i
  input  logic [7:0]  ev_in_stored,
  input  logic [7:0]  ev_in_crc,
  input  logic [7:0]  ev_in_misaligned,
  input  logic [7:0]  ev_in_broken,
  input  logic [7:0]  ev_in_overflow,
  input  logic [7:0]  ev_in_ignored,

  // Bank events, bank i in bit i
  input  logic [7:0]  ev_tx,
  input  logic [7:0]  ev_tin,
  input  logic [7:0]  ev_tin_err,
  input  logic [7:0]  ev_pushout,
  input  logic [7:0]  ev_bank_broken
);

  localparam logic [31:0] ID_VALUE = 32'h5842_0001;

  // ===========================================================================
  // pclk domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic is_id;
  logic is_cfg;
  logic is_counter;

  assign is_id      = (paddr[11:2] == 10'd0);
  assign is_cfg     = (paddr[11:2] == 10'd1);
  assign is_counter = ((paddr[11:8] == 4'h1) || (paddr[11:8] == 4'h2)) && (paddr[4:2] <= 3'd4);

  // ---------------------------------------------------------------------------
  // Access held for the clk domain
  // ---------------------------------------------------------------------------
  // These registers change only at a setup phase, which never falls while a
  // request is raised, so the clk domain reads them without a synchronizer.
  logic        hold_write;
  logic        hold_cfg;
  logic        hold_bank;
  logic [2:0]  hold_port;
  logic [2:0]  hold_reg;
  logic [15:0] hold_wdata;

  logic        pending;
  logic        request;
  logic        ack_seen;
  logic        acknowledge;
  logic [31:0] read_hold;

  sync_2ff u_sync_ack (
    .clk (pclk),
    .d   (acknowledge),
    .q   (ack_seen)
  );

  always_ff @(posedge pclk) begin
    if (psel && !penable && (is_cfg || is_counter)) begin
      hold_write <= pwrite;
      hold_cfg   <= is_cfg;
      hold_bank  <= paddr[9];
      hold_port  <= paddr[7:5];
      hold_reg   <= paddr[4:2];
      hold_wdata <= pwdata[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------
  // pready is registered at the setup phase for ID, unmapped addresses and
  // accesses during the main reset, which gives no wait state. Accesses to the
  // clk domain wait for the four-phase handshake.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (pready) begin
        pready  <= 1'b0;
        pslverr <= 1'b0;
        prdata  <= 32'd0;
      end

      if (psel && !penable) begin
        if (is_id) begin
          pready  <= 1'b1;
          pslverr <= pwrite;
          prdata  <= pwrite ? 32'd0 : ID_VALUE;
        end else if (!is_cfg && !is_counter) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= 32'd0;
        end else if (apb_sees_clk_reset) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= 32'd0;
        end else begin
          pending <= 1'b1;
        end
      end else if (pending) begin
        if (apb_sees_clk_reset) begin
          pending <= 1'b0;
          request <= 1'b0;
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= 32'd0;
        end else if (request && ack_seen) begin
          pending <= 1'b0;
          request <= 1'b0;
          pready  <= 1'b1;
          pslverr <= 1'b0;
          prdata  <= hold_write ? 32'd0 : read_hold;
        end else if (!request && !ack_seen) begin
          request <= 1'b1;
        end
      end
    end
  end

  // ===========================================================================
  // clk domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  // After a main reset the request is taken only once it has been seen low, so
  // that a request left over from before the reset is never served.
  logic request_seen;
  logic armed;
  logic access;

  sync_2ff u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign access = armed && !acknowledge && request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || clk_in_reset) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!armed) begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (acknowledge && !request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------------------
  // Counter n is reg r of port or bank i, with n = 40 * bank + 8 * r + i and
  // bank and r as in the address map. IN_FRAME adds two when its events meet.
  localparam int COUNTERS = 80;

  logic [COUNTERS-1:0] event_any;
  logic [7:0]          frame_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_any <= '0;
      frame_two <= '0;
    end else begin
      event_any <= {ev_bank_broken, ev_pushout, ev_tin_err, ev_tin, ev_tx, ev_in_ignored, ev_in_overflow,
                    ev_in_misaligned | ev_in_broken, ev_in_crc, ev_in_stored};
      frame_two <= ev_in_misaligned & ev_in_broken;
    end
  end

  // ---------------------------------------------------------------------------
  // Index decode
  // ---------------------------------------------------------------------------
  // Group g = 5 * bank + r holds the eight counters of one register name.
  logic [9:0]          group_hit;
  logic [7:0]          port_hit;
  logic [COUNTERS-1:0] counter_write;
  logic                count_write;

  assign count_write = access && hold_write && !hold_cfg;

  always_comb begin
    for (int g = 0; g < 10; g++) begin
      group_hit[g] = (hold_bank == (g >= 5)) && (hold_reg == 3'(g % 5));
    end
    for (int i = 0; i < 8; i++) begin
      port_hit[i] = (hold_port == 3'(i));
    end
    for (int n = 0; n < COUNTERS; n++) begin
      counter_write[n] = count_write && group_hit[n / 8] && port_hit[n % 8];
    end
  end

  // ---------------------------------------------------------------------------
  // Written value
  // ---------------------------------------------------------------------------
  // Only the addressed counter is written, so the written value plus its
  // events is formed once, from the events of that counter.
  logic [9:0]  group_any;
  logic        target_any;
  logic        target_two;
  logic [15:0] written;

  always_comb begin
    for (int g = 0; g < 10; g++) begin
      group_any[g] = |(event_any[8 * g +: 8] & port_hit);
    end
    target_any = |(group_any & group_hit);
    target_two = group_hit[2] && |(frame_two & port_hit);
  end

  assign written = hold_wdata + {14'd0, target_two, target_any && !target_two};

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // The reset enters the data selects and the enable rather than a branch of
  // its own. A reset branch costs a gate on every bit after the data
  // multiplexer and keeps synthesis from gating the clock of a counter.
  logic [COUNTERS-1:0][15:0] count;

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic        two;
    logic [15:0] carry;
    logic        take_written;
    logic        take_increment;

    if (n / 8 == 2) begin : g_frame
      assign two = frame_two[n % 8];
    end else begin : g_single
      assign two = 1'b0;
    end

    // Carry into bit k, which starts at bit 1 when adding two
    assign carry[0] = !two;
    assign carry[1] = two || count[n][0];

    for (genvar k = 2; k < 16; k++) begin : g_carry
      assign carry[k] = carry[k - 1] && count[n][k - 1];
    end

    assign take_written   = rst_n && counter_write[n];
    assign take_increment = rst_n && !counter_write[n];

    always_ff @(posedge clk) begin
      if (!rst_n || counter_write[n] || event_any[n]) begin
        count[n] <= (written & {16{take_written}}) | ((count[n] ^ carry) & {16{take_increment}});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_column   <= 2'd0;
      cfg_position <= 2'd0;
      cfg_gstep    <= 3'd0;
    end else if (access && hold_write && hold_cfg) begin
      cfg_column   <= hold_wdata[1:0];
      cfg_position <= hold_wdata[5:4];
      cfg_gstep    <= (hold_wdata[10:8] > 3'd4) ? 3'd4 : hold_wdata[10:8];
    end
  end

  // ---------------------------------------------------------------------------
  // Read data, held for the pclk domain until the request falls
  // ---------------------------------------------------------------------------
  logic [9:0][15:0] group_read;
  logic [15:0]      count_read;

  // Port or bank within each group, then the group
  always_comb begin
    count_read = 16'd0;
    for (int g = 0; g < 10; g++) begin
      group_read[g] = 16'd0;
      for (int i = 0; i < 8; i++) begin
        group_read[g] = group_read[g] | (count[8 * g + i] & {16{port_hit[i]}});
      end
      count_read = count_read | (group_read[g] & {16{group_hit[g]}});
    end
  end

  // No reset, so that the value cannot move while the pclk domain samples it
  always_ff @(posedge clk) begin
    if (access && !hold_write) begin
      if (hold_cfg) begin
        read_hold <= {21'd0, cfg_gstep, 2'd0, cfg_position, 2'd0, cfg_column};
      end else begin
        read_hold <= {16'd0, count_read};
      end
    end
  end

endmodule
