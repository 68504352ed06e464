// -----------------------------------------------------------------------------
// xbar_tile.sv : 8x8 buffered crossbar tile, top level
// -----------------------------------------------------------------------------

module xbar_tile (
  input  logic         clk,
  input  logic         rst_n,

  // Row ports
  input  logic [511:0] row_data,
  input  logic [7:0]   row_valid,
  input  logic [7:0]   row_soc,
  output logic [7:0]   row_credit,

  // Column links
  input  logic [511:0] tin_data,
  input  logic [7:0]   tin_valid,
  input  logic [7:0]   tin_soc,
  output logic [511:0] cout_data,
  output logic [7:0]   cout_valid,
  output logic [7:0]   cout_soc,
  input  logic [7:0]   nack_in,
  output logic [7:0]   nack_out,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic [7:0] bank_rst_n;
  logic [7:0] port_rst_n;
  logic       pin_rst_n;
  logic       core_rst_n;
  logic       clk_in_reset;
  logic       apb_rst_n;
  logic       apb_sees_clk_reset;

  rst_dist u_rst_dist (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .bank_rst_n         (bank_rst_n),
    .port_rst_n         (port_rst_n),
    .pin_rst_n          (pin_rst_n),
    .core_rst_n         (core_rst_n),
    .clk_in_reset       (clk_in_reset),
    .apb_rst_n          (apb_rst_n),
    .apb_sees_clk_reset (apb_sees_clk_reset)
  );

  // ---------------------------------------------------------------------------
  // Input ports
  // ---------------------------------------------------------------------------
  logic [1:0]   cfg_column;
  logic [1:0]   cfg_position;
  logic [2:0]   cfg_gstep;

  logic [63:0]  req_mask;
  logic [7:0]   req_prio;
  logic [63:0]  served;
  logic [511:0] rd_data;
  logic [7:0]   rd_valid;
  logic [7:0]   rd_soc;

  logic [7:0]   ev_in_stored;
  logic [7:0]   ev_in_crc;
  logic [7:0]   ev_in_misaligned;
  logic [7:0]   ev_in_broken;
  logic [7:0]   ev_in_overflow;
  logic [7:0]   ev_in_ignored;

  for (genvar i = 0; i < 8; i++) begin : g_port
    in_port u_port (
      .clk           (clk),
      .rst_n         (port_rst_n[i]),
      .pin_rst_n     (pin_rst_n),
      .row_data      (row_data[64*i +: 64]),
      .row_valid     (row_valid[i]),
      .row_soc       (row_soc[i]),
      .row_credit    (row_credit[i]),
      .cfg_column    (cfg_column),
      .req_mask      (req_mask[8*i +: 8]),
      .req_prio      (req_prio[i]),
      .served        (served[8*i +: 8]),
      .rd_data       (rd_data[64*i +: 64]),
      .rd_valid      (rd_valid[i]),
      .rd_soc        (rd_soc[i]),
      .ev_stored     (ev_in_stored[i]),
      .ev_crc        (ev_in_crc[i]),
      .ev_misaligned (ev_in_misaligned[i]),
      .ev_broken     (ev_in_broken[i]),
      .ev_overflow   (ev_in_overflow[i]),
      .ev_ignored    (ev_in_ignored[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Allocator and crossbar
  // ---------------------------------------------------------------------------
  logic [7:0]   acc_hi;
  logic [7:0]   acc_lo;
  logic [63:0]  grant0;
  logic [63:0]  grant1;

  logic [511:0] p0_data;
  logic [7:0]   p0_valid;
  logic [7:0]   p0_soc;
  logic [511:0] p1_data;
  logic [7:0]   p1_valid;
  logic [7:0]   p1_soc;
  logic         tick;

  alloc u_alloc (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .req_mask (req_mask),
    .req_prio (req_prio),
    .acc_hi   (acc_hi),
    .acc_lo   (acc_lo),
    .grant0   (grant0),
    .grant1   (grant1),
    .served   (served)
  );

  xbar u_xbar (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .grant0   (grant0),
    .grant1   (grant1),
    .in_data  (rd_data),
    .in_valid (rd_valid),
    .in_soc   (rd_soc),
    .p0_data  (p0_data),
    .p0_valid (p0_valid),
    .p0_soc   (p0_soc),
    .p1_data  (p1_data),
    .p1_valid (p1_valid),
    .p1_soc   (p1_soc),
    .tick     (tick)
  );

  // ---------------------------------------------------------------------------
  // Spine stages
  // ---------------------------------------------------------------------------
  logic [511:0] wr0_data;
  logic [7:0]   wr0_valid;
  logic [7:0]   wr0_soc;
  logic [511:0] wr1_data;
  logic [7:0]   wr1_valid;
  logic [7:0]   wr1_soc;
  logic [7:0]   wr_tick;
  logic [7:0]   bank_acc_hi;
  logic [7:0]   bank_acc_lo;

  for (genvar j = 0; j < 8; j++) begin : g_spine
    wbus u_wbus (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .p0_data     (p0_data[64*j +: 64]),
      .p0_valid    (p0_valid[j]),
      .p0_soc      (p0_soc[j]),
      .p1_data     (p1_data[64*j +: 64]),
      .p1_valid    (p1_valid[j]),
      .p1_soc      (p1_soc[j]),
      .tick        (tick),
      .wr0_data    (wr0_data[64*j +: 64]),
      .wr0_valid   (wr0_valid[j]),
      .wr0_soc     (wr0_soc[j]),
      .wr1_data    (wr1_data[64*j +: 64]),
      .wr1_valid   (wr1_valid[j]),
      .wr1_soc     (wr1_soc[j]),
      .wr_tick     (wr_tick[j]),
      .bank_acc_hi (bank_acc_hi[j]),
      .bank_acc_lo (bank_acc_lo[j]),
      .acc_hi      (acc_hi[j]),
      .acc_lo      (acc_lo[j])
    );
  end

  // ---------------------------------------------------------------------------
  // Registers and counters
  // ---------------------------------------------------------------------------
  logic [7:0] ev_tx;
  logic [7:0] ev_tin;
  logic [7:0] ev_tin_err;
  logic [7:0] ev_pushout;
  logic [7:0] ev_bank_broken;

  apb_regs u_apb_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .clk_in_reset       (clk_in_reset),
    .pclk               (pclk),
    .apb_rst_n          (apb_rst_n),
    .apb_sees_clk_reset (apb_sees_clk_reset),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .cfg_column         (cfg_column),
    .cfg_position       (cfg_position),
    .cfg_gstep          (cfg_gstep),
    .ev_in_stored       (ev_in_stored),
    .ev_in_crc          (ev_in_crc),
    .ev_in_misaligned   (ev_in_misaligned),
    .ev_in_broken       (ev_in_broken),
    .ev_in_overflow     (ev_in_overflow),
    .ev_in_ignored      (ev_in_ignored),
    .ev_tx              (ev_tx),
    .ev_tin             (ev_tin),
    .ev_tin_err         (ev_tin_err),
    .ev_pushout         (ev_pushout),
    .ev_bank_broken     (ev_bank_broken)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  // Column links go straight to the bank pins. Scan chain 2i+k of the top
  // continues into chain k of bank i.

  xbar_bank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_rst_n[0]),
    .wr0_data   (wr0_data[63:0]),
    .wr0_valid  (wr0_valid[0]),
    .wr0_soc    (wr0_soc[0]),
    .wr1_data   (wr1_data[63:0]),
    .wr1_valid  (wr1_valid[0]),
    .wr1_soc    (wr1_soc[0]),
    .wr_tick    (wr_tick[0]),
    .acc_hi     (bank_acc_hi[0]),
    .acc_lo     (bank_acc_lo[0]),
    .tin_data   (tin_data[63:0]),
    .tin_valid  (tin_valid[0]),
    .tin_soc    (tin_soc[0]),
    .nack_out   (nack_out[0]),
    .cout_data  (cout_data[63:0]),
    .cout_valid (cout_valid[0]),
    .cout_soc   (cout_soc[0]),
    .nack_in    (nack_in[0]),
    .cfg_pos    (cfg_position),
    .cfg_gstep  (cfg_gstep),
    .ev_tx      (ev_tx[0]),
    .ev_tin     (ev_tin[0]),
    .ev_tin_err (ev_tin_err[0]),
    .ev_pushout (ev_pushout[0]),
    .ev_broken  (ev_bank_broken[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  xbar_bank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_rst_n[1]),
    .wr0_data   (wr0_data[127:64]),
    .wr0_valid  (wr0_valid[1]),
    .wr0_soc    (wr0_soc[1]),
    .wr1_data   (wr1_data[127:64]),
    .wr1_valid  (wr1_valid[1]),
    .wr1_soc    (wr1_soc[1]),
    .wr_tick    (wr_tick[1]),
    .acc_hi     (bank_acc_hi[1]),
    .acc_lo     (bank_acc_lo[1]),
    .tin_data   (tin_data[127:64]),
    .tin_valid  (tin_valid[1]),
    .tin_soc    (tin_soc[1]),
    .nack_out   (nack_out[1]),
    .cout_data  (cout_data[127:64]),
    .cout_valid (cout_valid[1]),
    .cout_soc   (cout_soc[1]),
    .nack_in    (nack_in[1]),
    .cfg_pos    (cfg_position),
    .cfg_gstep  (cfg_gstep),
    .ev_tx      (ev_tx[1]),
    .ev_tin     (ev_tin[1]),
    .ev_tin_err (ev_tin_err[1]),
    .ev_pushout (ev_pushout[1]),
    .ev_broken  (ev_bank_broken[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  xbar_bank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_rst_n[2]),
    .wr0_data   (wr0_data[191:128]),
    .wr0_valid  (wr0_valid[2]),
    .wr0_soc    (wr0_soc[2]),
    .wr1_data   (wr1_data[191:128]),
    .wr1_valid  (wr1_valid[2]),
    .wr1_soc    (wr1_soc[2]),
    .wr_tick    (wr_tick[2]),
    .acc_hi     (bank_acc_hi[2]),
    .acc_lo     (bank_acc_lo[2]),
    .tin_data   (tin_data[191:128]),
    .tin_valid  (tin_valid[2]),
    .tin_soc    (tin_soc[2]),
    .nack_out   (nack_out[2]),
    .cout_data  (cout_data[191:128]),
    .cout_valid (cout_valid[2]),
    .cout_soc   (cout_soc[2]),
    .nack_in    (nack_in[2]),
    .cfg_pos    (cfg_position),
    .cfg_gstep  (cfg_gstep),
    .ev_tx      (ev_tx[2]),
    .ev_tin     (ev_tin[2]),
    .ev_tin_err (ev_tin_err[2]),
    .ev_pushout (ev_pushout[2]),
    .ev_broken  (ev_bank_broken[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  xbar_bank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_rst_n[3]),
    .wr0_data   (wr0_data[255:192]),
    .wr0_valid  (wr0_valid[3]),
    .wr0_soc    (wr0_soc[3]),
    .wr1_data   (wr1_data[255:192]),
    .wr1_valid  (wr1_valid[3]),
    .wr1_soc    (wr1_soc[3]),
    .wr_tick    (wr_tick[3]),
    .acc_hi     (bank_acc_hi[3]),
    .acc_lo     (bank_acc_lo[3]),
    .tin_data   (tin_data[255:192]),
    .tin_valid  (tin_valid[3]),
    .tin_soc    (tin_soc[3]),
    .nack_out   (nack_out[3]),
    .cout_data  (cout_data[255:192]),
    .cout_valid (cout_valid[3]),
    .cout_soc   (cout_soc[3]),
    .nack_in    (nack_in[3]),
    .cfg_pos    (cfg_position),
    .cfg_gstep  (cfg_gstep),
    .ev_tx      (ev_tx[3]),
    .ev_tin     (ev_tin[3]),
    .ev_tin_err (ev_tin_err[3]),
    .ev_pushout (ev_pushout[3]),
    .ev_broken  (ev_bank_broken[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  xbar_bank u_bank4 (
    .clk        (clk),
    .rst_n      (bank_rst_n[4]),
    .wr0_data   (wr0_data[319:256]),
    .wr0_valid  (wr0_valid[4]),
    .wr0_soc    (wr0_soc[4]),
    .wr1_data   (wr1_data[319:256]),
    .wr1_valid  (wr1_valid[4]),
    .wr1_soc    (wr1_soc[4]),
    .wr_tick    (wr_tick[4]),
    .acc_hi     (bank_acc_hi[4]),
    .acc_lo     (bank_acc_lo[4]),
    .tin_data   (tin_data[319:256]),
    .tin_valid  (tin_valid[4]),
    .tin_soc    (tin_soc[4]),
    .nack_out   (nack_out[4]),
    .cout_data  (cout_data[319:256]),
    .cout_valid (cout_valid[4]),
    .cout_soc   (cout_soc[4]),
    .nack_in    (nack_in[4]),
    .cfg_pos    (cfg_position),
    .cfg_gstep  (cfg_gstep),
    .ev_tx      (ev_tx[4]),
    .ev_tin     (ev_tin[4]),
    .ev_tin_err (ev_tin_err[4]),
    .ev_pushout (ev_pushout[4]),
    .ev_broken  (ev_bank_broken[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  xbar_bank u_bank5 (
    .clk        (clk),
    .rst_n      (bank_rst_n[5]),
    .wr0_data   (wr0_data[383:320]),
    .wr0_valid  (wr0_valid[5]),
    .wr0_soc    (wr0_soc[5]),
    .wr1_data   (wr1_data[383:320]),
    .wr1_valid  (wr1_valid[5]),
    .wr1_soc    (wr1_soc[5]),
    .wr_tick    (wr_tick[5]),
    .acc_hi     (bank_acc_hi[5]),
    .acc_lo     (bank_acc_lo[5]),
    .tin_data   (tin_data[383:320]),
    .tin_valid  (tin_valid[5]),
    .tin_soc    (tin_soc[5]),
    .nack_out   (nack_out[5]),
    .cout_data  (cout_data[383:320]),
    .cout_valid (cout_valid[5]),
    .cout_soc   (cout_soc[5]),
    .nack_in    (nack_in[5]),
    .cfg_pos    (cfg_position),
    .cfg_gstep  (cfg_gstep),
    .ev_tx      (ev_tx[5]),
    .ev_tin     (ev_tin[5]),
    .ev_tin_err (ev_tin_err[5]),
    .ev_pushout (ev_pushout[5]),
    .ev_broken  (ev_bank_broken[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  xbar_bank u_bank6 (
    .clk        (clk),
    .rst_n      (bank_rst_n[6]),
    .wr0_data   (wr0_data[447:384]),
    .wr0_valid  (wr0_valid[6]),
    .wr0_soc    (wr0_soc[6]),
    .wr1_data   (wr1_data[447:384]),
    .wr1_valid  (wr1_valid[6]),
    .wr1_soc    (wr1_soc[6]),
    .wr_tick    (wr_tick[6]),
    .acc_hi     (bank_acc_hi[6]),
    .acc_lo     (bank_acc_lo[6]),
    .tin_data   (tin_data[447:384]),
    .tin_valid  (tin_valid[6]),
    .tin_soc    (tin_soc[6]),
    .nack_out   (nack_out[6]),
    .cout_data  (cout_data[447:384]),
    .cout_valid (cout_valid[6]),
    .cout_soc   (cout_soc[6]),
    .nack_in    (nack_in[6]),
    .cfg_pos    (cfg_position),
    .cfg_gstep  (cfg_gstep),
    .ev_tx      (ev_tx[6]),
    .ev_tin     (ev_tin[6]),
    .ev_tin_err (ev_tin_err[6]),
    .ev_pushout (ev_pushout[6]),
    .ev_broken  (ev_bank_broken[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  xbar_bank u_bank7 (
    .clk        (clk),
    .rst_n      (bank_rst_n[7]),
    .wr0_data   (wr0_data[511:448]),
    .wr0_valid  (wr0_valid[7]),
    .wr0_soc    (wr0_soc[7]),
    .wr1_data   (wr1_data[511:448]),
    .wr1_valid  (wr1_valid[7]),
    .wr1_soc    (wr1_soc[7]),
    .wr_tick    (wr_tick[7]),
    .acc_hi     (bank_acc_hi[7]),
    .acc_lo     (bank_acc_lo[7]),
    .tin_data   (tin_data[511:448]),
    .tin_valid  (tin_valid[7]),
    .tin_soc    (tin_soc[7]),
    .nack_out   (nack_out[7]),
    .cout_data  (cout_data[511:448]),
    .cout_valid (cout_valid[7]),
    .cout_soc   (cout_soc[7]),
    .nack_in    (nack_in[7]),
    .cfg_pos    (cfg_position),
    .cfg_gstep  (cfg_gstep),
    .ev_tx      (ev_tx[7]),
    .ev_tin     (ev_tin[7]),
    .ev_tin_err (ev_tin_err[7]),
    .ev_pushout (ev_pushout[7]),
    .ev_broken  (ev_bank_broken[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

endmodule
