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
  // Counter index: reg * 8 + port, reg as in the address map
  logic [1:0] in_event   [40];
  logic       bank_event [40];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 40; n++) begin
        in_event[n]   <= 2'd0;
        bank_event[n] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        in_event[i]        <= {1'b0, ev_in_stored[i]};
        in_event[8 + i]    <= {1'b0, ev_in_crc[i]};
        in_event[16 + i]   <= {1'b0, ev_in_misaligned[i]} + {1'b0, ev_in_broken[i]};
        in_event[24 + i]   <= {1'b0, ev_in_overflow[i]};
        in_event[32 + i]   <= {1'b0, ev_in_ignored[i]};
        bank_event[i]      <= ev_tx[i];
        bank_event[8 + i]  <= ev_tin[i];
        bank_event[16 + i] <= ev_tin_err[i];
        bank_event[24 + i] <= ev_pushout[i];
        bank_event[32 + i] <= ev_bank_broken[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // A write loads the written value plus the events of the same cycle. The
  // three sums are shared by all counters.
  logic [15:0] in_count   [40];
  logic [15:0] bank_count [40];
  logic [5:0]  hold_index;
  logic        count_write;
  logic [15:0] written [3];

  assign hold_index  = {hold_reg, hold_port};
  assign count_write = access && hold_write && !hold_cfg;
  assign written[0]  = hold_wdata;
  assign written[1]  = hold_wdata + 16'd1;
  assign written[2]  = hold_wdata + 16'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 40; n++) begin
        in_count[n] <= 16'd0;
      end
    end else begin
      for (int n = 0; n < 40; n++) begin
        if (count_write && !hold_bank && hold_index == 6'(n)) begin
          in_count[n] <= (in_event[n] == 2'd2) ? written[2] : (in_event[n][0] ? written[1] : written[0]);
        end else if (in_event[n] != 2'd0) begin
          in_count[n] <= in_count[n] + {14'd0, in_event[n]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 40; n++) begin
        bank_count[n] <= 16'd0;
      end
    end else begin
      for (int n = 0; n < 40; n++) begin
        if (count_write && hold_bank && hold_index == 6'(n)) begin
          bank_count[n] <= bank_event[n] ? written[1] : written[0];
        end else if (bank_event[n]) begin
          bank_count[n] <= bank_count[n] + 16'd1;
        end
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
  // No reset, so that the value cannot move while the pclk domain samples it
  always_ff @(posedge clk) begin
    if (access && !hold_write) begin
      if (hold_cfg) begin
        read_hold <= {21'd0, cfg_gstep, 2'd0, cfg_position, 2'd0, cfg_column};
      end else if (hold_bank) begin
        read_hold <= {16'd0, bank_count[hold_index]};
      end else begin
        read_hold <= {16'd0, in_count[hold_index]};
      end
    end
  end

endmodule
