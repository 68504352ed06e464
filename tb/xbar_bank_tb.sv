// -----------------------------------------------------------------------------
// xbar_bank_tb.sv : partition pin checks of broken cells and reset
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module xbar_bank_tb;

  // ===========================================================================
  // Clock and design ports
  // ===========================================================================
  logic        clk = 1'b0;
  real         period_ns;

  logic        rst_n;
  logic [63:0] wr0_data;
  logic        wr0_valid;
  logic        wr0_soc;
  logic [63:0] wr1_data;
  logic        wr1_valid;
  logic        wr1_soc;
  logic        wr_tick;
  logic        acc_hi;
  logic        acc_lo;
  logic [63:0] tin_data;
  logic        tin_valid;
  logic        tin_soc;
  logic        nack_out;
  logic [63:0] cout_data;
  logic        cout_valid;
  logic        cout_soc;
  logic        nack_in;
  logic [1:0]  cfg_pos;
  logic [2:0]  cfg_gstep;
  logic        ev_tx;
  logic        ev_tin;
  logic        ev_tin_err;
  logic        ev_pushout;
  logic        ev_broken;
  logic        scan_en;
  logic        test_mode;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  initial begin
    string text;
    period_ns = 0.9638;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  xbar_bank dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr0_data   (wr0_data),
    .wr0_valid  (wr0_valid),
    .wr0_soc    (wr0_soc),
    .wr1_data   (wr1_data),
    .wr1_valid  (wr1_valid),
    .wr1_soc    (wr1_soc),
    .wr_tick    (wr_tick),
    .acc_hi     (acc_hi),
    .acc_lo     (acc_lo),
    .tin_data   (tin_data),
    .tin_valid  (tin_valid),
    .tin_soc    (tin_soc),
    .nack_out   (nack_out),
    .cout_data  (cout_data),
    .cout_valid (cout_valid),
    .cout_soc   (cout_soc),
    .nack_in    (nack_in),
    .cfg_pos    (cfg_pos),
    .cfg_gstep  (cfg_gstep),
    .ev_tx      (ev_tx),
    .ev_tin     (ev_tin),
    .ev_tin_err (ev_tin_err),
    .ev_pushout (ev_pushout),
    .ev_broken  (ev_broken),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Schedule
  // ===========================================================================
  // Edges are numbered from 1. The pin reset is sampled low at edges
  // fall_edge[i] to rise_edge[i] - 1, so rise_edge[i] is tile edge R + 2 and
  // the write bus starts at R + 14.
  string test_name;
  int    last_edge;
  int    fall_edge [$];
  int    rise_edge [$];
  int    bus_edge;

  // Write bus slots: slot -> beat left invalid, 8 for a complete cell
  int    plane0_cells [int];
  int    plane1_cells [int];

  function automatic logic [63:0] beat_data(int plane, int slot, int beat);
    if (beat == 0) begin
      return {31'd0, 1'b0, 8'(plane), 8'(slot), 16'h00A1};
    end
    return {16'hCE11, 8'(plane), 8'(slot), 8'(beat), 24'h5A5A5A};
  endfunction

  function automatic logic pin_reset(int edge_number);
    for (int i = 0; i < fall_edge.size(); i++) begin
      if (edge_number >= fall_edge[i] && edge_number < rise_edge[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ===========================================================================
  // Expected outputs
  // ===========================================================================
  // Both flags are low from the edge after the pin samples rst_n low up to
  // R + 2, and high from R + 3 while the bank is empty. The edge that first
  // samples rst_n low still loads them from the counts, so it is not judged.
  function automatic int acc_expected(int edge_number);
    int value;
    value = -1;
    for (int i = 0; i < fall_edge.size(); i++) begin
      if (edge_number > fall_edge[i] && edge_number <= rise_edge[i]) begin
        value = 0;
      end else if (edge_number > rise_edge[i] &&
                   (i + 1 == fall_edge.size() || edge_number < fall_edge[i + 1])) begin
        value = 1;
      end
    end
    return value;
  endfunction

  // ev_broken at BP 7 for plane 0 and BP 0 for plane 1, and a complete local
  // cell on cout from BP 4 of the third cell time after its slot.
  int          broken_edges [int];
  logic [63:0] cout_expected [int];
  int          cout_first [int];
  int          tx_expected;

  function automatic void expect_plane(int plane, int cells [int]);
    foreach (cells[slot]) begin
      if (cells[slot] < 8) begin
        broken_edges[bus_edge + 8 * slot + 8 + plane] = 1;
      end else begin
        tx_expected++;
        cout_first[bus_edge + 8 * slot + 21] = 1;
        for (int beat = 0; beat < 8; beat++) begin
          cout_expected[bus_edge + 8 * slot + 21 + beat] = beat_data(plane, slot, beat);
        end
      end
    end
  endfunction

  function automatic void expect_cells();
    tx_expected = 0;
    expect_plane(0, plane0_cells);
    expect_plane(1, plane1_cells);
  endfunction

  // ===========================================================================
  // Checks and stimulus
  // ===========================================================================
  // Outputs are read at the falling edge after the rising edge that loaded
  // them, and the inputs for the next rising edge are set there too.
  int edge_count = 0;
  int miss_count = 0;
  int tx_count   = 0;
  int acc_checks = 0;

  task automatic miss(string text);
    miss_count++;
    if (miss_count <= 20) begin
      $display("BENCH FAIL edge %0d: %s", edge_count, text);
    end
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge clk) begin
    int value;
    int next;
    int slot;
    int beat;
    logic expect_valid;

    // accept flags
    value = acc_expected(edge_count);
    if (test_name == "reset" && value >= 0) begin
      acc_checks++;
      if (acc_lo !== 1'(value) || acc_hi !== 1'(value)) begin
        miss($sformatf("acc_lo %b acc_hi %b, expected %0d", acc_lo, acc_hi, value));
      end
    end

    // broken cells and cell output
    if (test_name == "broken" && edge_count > rise_edge[0]) begin
      if (ev_broken !== 1'(broken_edges.exists(edge_count))) begin
        miss($sformatf("ev_broken %b", ev_broken));
      end
      expect_valid = cout_expected.exists(edge_count);
      if (cout_valid !== expect_valid) begin
        miss($sformatf("cout_valid %b, expected %b", cout_valid, expect_valid));
      end else if (expect_valid) begin
        if (cout_soc !== 1'(cout_first.exists(edge_count))) begin
          miss($sformatf("cout_soc %b", cout_soc));
        end
        // header keeps route and prio, the rest is the bank's stamp and CRC
        if (cout_soc === 1'b1 && cout_data[32:0] !== cout_expected[edge_count][32:0]) begin
          miss($sformatf("cout header %h, expected bits 32:0 of %h", cout_data, cout_expected[edge_count]));
        end else if (cout_soc !== 1'b1 && cout_data !== cout_expected[edge_count]) begin
          miss($sformatf("cout beat %h, expected %h", cout_data, cout_expected[edge_count]));
        end
      end else if (cout_soc !== 1'b0) begin
        miss("cout_soc outside a cell");
      end
      if (ev_tx === 1'b1) begin
        tx_count++;
      end
    end

    // inputs for the next edge
    next      = edge_count + 1;
    rst_n     = !pin_reset(next);
    wr_tick   = 1'b0;
    wr0_valid = 1'b0;
    wr0_soc   = 1'b0;
    wr0_data  = '0;
    wr1_valid = 1'b0;
    wr1_soc   = 1'b0;
    wr1_data  = '0;
    if (test_name == "broken" && next >= bus_edge) begin
      slot    = (next - bus_edge) / 8;
      beat    = (next - bus_edge) % 8;
      wr_tick = beat == 0;
      if (plane0_cells.exists(slot)) begin
        wr0_valid = beat != plane0_cells[slot];
        wr0_soc   = beat == 0;
        wr0_data  = beat_data(0, slot, beat);
      end
    end
    if (test_name == "broken" && next >= bus_edge + 1) begin
      slot = (next - bus_edge - 1) / 8;
      beat = (next - bus_edge - 1) % 8;
      if (plane1_cells.exists(slot)) begin
        wr1_valid = beat != plane1_cells[slot];
        wr1_soc   = beat == 0;
        wr1_data  = beat_data(1, slot, beat);
      end
    end
  end

  // ===========================================================================
  // Tests
  // ===========================================================================
  // broken: plane 0 cells with one invalid beat (3, then 6) and valid beats
  // after it, a plane 1 cell with beat 5 invalid, then one complete cell on
  // each plane. A cell is queued only if all eight beats arrived valid, so
  // only the complete cells reach cout, and each broken cell pulses ev_broken.
  // reset: flags low through the reset after power-up and a second reset
  // taken while running.
  initial begin
    rst_n      = 1'b0;
    wr_tick    = 1'b0;
    wr0_data   = '0;
    wr0_valid  = 1'b0;
    wr0_soc    = 1'b0;
    wr1_data   = '0;
    wr1_valid  = 1'b0;
    wr1_soc    = 1'b0;
    tin_data   = '0;
    tin_valid  = 1'b0;
    tin_soc    = 1'b0;
    nack_in    = 1'b0;
    cfg_pos    = 2'd0;
    cfg_gstep  = 3'd0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = 2'b00;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "broken";
    end
    fall_edge.push_back(1);
    rise_edge.push_back(13);
    bus_edge = rise_edge[0] - 2 + 14;
    case (test_name)
      "broken": begin
        plane0_cells[0] = 3;
        plane1_cells[1] = 5;
        plane0_cells[2] = 6;
        plane0_cells[3] = 8;
        plane1_cells[4] = 8;
        expect_cells();
        last_edge = bus_edge + 8 * 5 + 21 + 8;
      end
      "reset": begin
        fall_edge.push_back(40);
        rise_edge.push_back(52);
        last_edge = 70;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    // watchdog
    fork
      begin
        #(period_ns * real'(last_edge + 1000));
        $display("BENCH FAIL watchdog at edge %0d", edge_count);
        $finish;
      end
    join_none

    wait (edge_count == last_edge);
    @(negedge clk);
    #(period_ns / 4.0);

    if (test_name == "broken" && tx_count != tx_expected) begin
      miss($sformatf("%0d cells sent, expected %0d", tx_count, tx_expected));
    end
    if (test_name == "reset" && acc_checks != last_edge - fall_edge.size()) begin
      miss($sformatf("%0d flag checks made", acc_checks));
    end
    $display("test %s: %0d edges, %0d cells sent, %0d flag checks, %0d misses", test_name, edge_count,
             tx_count, acc_checks, miss_count);
    if (miss_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d misses)", miss_count);
    end
    $finish;
  end

endmodule
