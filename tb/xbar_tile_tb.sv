// -----------------------------------------------------------------------------
// xbar_tile_tb.sv : self-checking top-level testbench of the tile
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module xbar_tile_tb;

  import xbar_ref_pkg::*;
  import xbar_tb_pkg::*;

  // ===========================================================================
  // Clocks and design ports
  // ===========================================================================
  real          period_ns;
  string        test_name;
  int           seed;
  int           reset_edges;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic [511:0] row_data;
  logic [7:0]   row_valid;
  logic [7:0]   row_soc;
  logic [7:0]   row_credit;
  logic [511:0] tin_data;
  logic [7:0]   tin_valid;
  logic [7:0]   tin_soc;
  logic [511:0] cout_data;
  logic [7:0]   cout_valid;
  logic [7:0]   cout_soc;
  logic [7:0]   nack_in;
  logic [7:0]   nack_out;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  xbar_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .row_data   (row_data),
    .row_valid  (row_valid),
    .row_soc    (row_soc),
    .row_credit (row_credit),
    .tin_data   (tin_data),
    .tin_valid  (tin_valid),
    .tin_soc    (tin_soc),
    .cout_data  (cout_data),
    .cout_valid (cout_valid),
    .cout_soc   (cout_soc),
    .nack_in    (nack_in),
    .nack_out   (nack_out),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================
  xbar_ref      model;

  longint       edge_count;
  longint       pedge_count;
  longint       e_now;
  longint       l_edge;
  longint       r_edge;
  realtime      l_time;
  bit           rst_req;
  bit           rst_state;
  event         edge_done;

  // row stations
  tx_item       row_q[8][$];
  tx_item       row_cur[8];
  int           row_beat[8];
  int           credits[8];
  traffic_gen   row_gen[8];
  bit           credit_wait;
  longint       credit_lead;

  // tiles above and below
  tx_item       tin_q[8][$];
  tx_item       tin_cur[8];
  int           tin_beat[8];
  bit           nack_seen[8];
  traffic_gen   tin_gen[8];
  bit           nack_level[8];
  bit           nack_hist[8][16];

  // cout monitor
  logic [63:0]  cap_beat[8][8];
  int           cap_n[8];
  longint       cap_edge[8];
  ref_cell      cap_cell[8];
  int           tx_count[8];
  longint       first_tx[8];
  longint       last_write[8][2];
  bit           nack_out_seen_high[8];
  ref_cell      sent_log[8][$];
  longint       sent_edge_log[8][$];
  int           idle_in_window[8];
  bit           count_idle;

  // SRAM probe
  int unsigned  probe_last[8];
  int           probe_writes[8];

  // generator settings common to all ports
  logic [3:0]   gen_columns;
  int           next_id;
  int           stamp_gstep_up;

  // measurement windows and scheduled stop requests
  localparam int WINDOW_CELL_TIMES = 264;
  longint       win_lo;
  longint       win_hi;
  int           win_cells;
  longint       nack_from[8];
  longint       nack_until[8];
  logic [7:0]   tie_columns;
  bit           tie_log[8][$];
  int           tie_count[8];

  // ===========================================================================
  // Clocks
  // ===========================================================================
  initial begin
    string text;
    period_ns = 0.9638;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk is offset so that its edges drift against clk. A test shifts its
  // phase by setting pclk_stretch in the low phase, which lengthens the next
  // high phase once.
  realtime      pclk_stretch;

  initial begin
    pclk = 1'b0;
    pclk_stretch = 0.0;
    #(1.371);
    forever begin
      #(2.5);
      pclk = 1'b1;
      #(2.5 + pclk_stretch);
      pclk_stretch = 0.0;
      pclk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(posedge pclk) begin
    pedge_count <= pedge_count + 1;
  end

  // ===========================================================================
  // Reset width
  // ===========================================================================
  // A shorter rst_n pulse lets bank events of the edge before the banks take
  // the reset reach the counters after it, so such a pulse is a bench error.
  localparam int RESET_MIN_EDGES = 2;
  int           rst_low_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      rst_low_edges <= rst_low_edges + 1;
    end else begin
      assert (rst_low_edges == 0 || rst_low_edges >= RESET_MIN_EDGES)
        else fail($sformatf("rst_n low for %0d edge(s), shorter than the minimum of %0d", rst_low_edges,
                            RESET_MIN_EDGES));
      rst_low_edges <= 0;
    end
  end

  // ===========================================================================
  // Utility functions
  // ===========================================================================
  function automatic int phase_of(longint e);
    return model.phase(e);
  endfunction

  function automatic longint ct_of(longint e);
    return model.cell_time(e);
  endfunction

  function automatic bit released(longint e);
    return r_edge > l_edge && e >= r_edge;
  endfunction

  function automatic bit nack_at(int col, longint e);
    return nack_hist[col][int'(e % 16)];
  endfunction

  function automatic bit rand_pct(int pct);
    return int'($urandom_range(99, 0)) < pct;
  endfunction

  function automatic logic [63:0] rand64();
    return {$urandom(), $urandom()};
  endfunction

  // Row cell: stamp and reserved bits are junk that the storing bank replaces
  function automatic tx_item make_row_cell(logic [7:0] local_bits, bit prio, logic [3:0] columns = 4'b0000);
    tx_item      item;
    logic [31:0] route;
    item = new();
    item.id = next_id;
    next_id++;
    if (columns == 4'b0000) begin
      columns = gen_columns;
    end
    route = make_route(local_bits, columns, item.id);
    item.beat[0] = make_header(route, prio, 12'($urandom()), 3'($urandom()));
    for (int b = 1; b < 8; b++) begin
      item.beat[b] = payload_beat(item.id, b);
    end
    return item;
  endfunction

  // Transit cell: the header leaves as it arrives, reserved bits included
  function automatic tx_item make_tin_cell(bit prio, logic [11:0] stamp, int stamp_age = -1);
    tx_item      item;
    logic [31:0] route;
    item = new();
    item.id = next_id;
    next_id++;
    route = make_route(8'($urandom()), gen_columns, item.id);
    item.beat[0] = make_header(route, prio, stamp, 3'($urandom()));
    item.stamp_age = stamp_age;
    item.stamp_gstep = stamp_gstep_up;
    for (int b = 1; b < 8; b++) begin
      item.beat[b] = payload_beat(item.id, b);
    end
    return item;
  endfunction

  function automatic void corrupt_crc(tx_item item);
    item.beat[0][63:48] = ~item.beat[0][63:48];
  endfunction

  // ===========================================================================
  // Per-edge process: observe what edge e samples, then drive edge e
  // ===========================================================================
  // A random start value of clk can give a negedge at time 0, before the model exists
  always @(negedge clk) begin
    longint e;
    if (model != null) begin
      e = edge_count + 1;
      e_now = e;
      xbar_ref_pkg::now_edge = e;
      release_check(e);
      observe(e);
      drive(e);
      ->edge_done;
    end
  end

  // Edge R: the station leaves its reset with eight credits and counts every
  // pulse that it samples from this edge on
  function automatic void release_check(longint e);
    if (rst_req && !rst_state) begin
      r_edge = e;
      model.set_release(e);
      credit_wait = 1;
      for (int p = 0; p < 8; p++) begin
        credits[p] = 8;
      end
    end
  endfunction

  function automatic void observe(longint e);
    bit     resetting;
    bit     quiet;
    bit     active;
    int     ph;

    resetting = !(r_edge > l_edge);
    quiet = e >= l_edge + 8 && (resetting || e < r_edge + 8);
    active = !resetting && e >= r_edge + 8;
    ph = phase_of(e);
    if (!resetting && e == r_edge + 8) begin
      r8_pedge = pedge_count;
    end

    // row_credit low from L + 2 until cells are taken again. A pulse for a
    // cell sent before the reset would give the station a ninth credit.
    if (e >= l_edge + 2 && (resetting || e < r_edge + 8) && row_credit !== 8'h00) begin
      if (resetting) begin
        fail($sformatf("row_credit %b at edge L + %0d, during reset", row_credit, e - l_edge));
      end else begin
        fail($sformatf("row_credit %b at edge R + %0d after a reset of %0d edges", row_credit, e - r_edge,
                       r_edge - l_edge));
      end
    end

    // hold values inside reset
    if (quiet) begin
      if (cout_valid !== 8'h00 || cout_soc !== 8'h00) begin
        fail($sformatf("cout_valid %b cout_soc %b during reset", cout_valid, cout_soc));
      end
    end
    if (e >= l_edge + 8 && (resetting || e <= r_edge)) begin
      if (nack_out !== 8'hFF) begin
        fail($sformatf("nack_out %b during reset", nack_out));
      end
    end

    // beat 0 always carries valid, also in a cell that a reset cuts short
    if (e >= 8 && (cout_soc & ~cout_valid) !== 8'h00) begin
      fail($sformatf("cout_soc %b with cout_valid %b", cout_soc, cout_valid));
    end

    // credits, counted from R
    for (int p = 0; p < 8; p++) begin
      if (released(e) && row_credit[p] === 1'b1) begin
        credits[p]++;
        model.credit(p);
        if (credits[p] > 8) begin
          fail($sformatf("row port %0d holds %0d credits", p, credits[p]));
        end
        if (credit_wait) begin
          credit_wait = 0;
          credit_lead = e - r_edge < credit_lead ? e - r_edge : credit_lead;
        end
      end else if (active && row_credit[p] !== 1'b0) begin
        fail($sformatf("row_credit[%0d] is %b", p, row_credit[p]));
      end
    end

    // nack_out as the tile above samples it
    for (int c = 0; c < 8; c++) begin
      if (!released(e)) begin
        nack_seen[c] = 1'b1;
      end else if (ph == 7) begin
        nack_seen[c] = nack_out[c];
        if (nack_out[c] === 1'b1 && e >= r_edge + 8) begin
          nack_out_seen_high[c] = 1'b1;
        end
        if (e > r_edge + 8) begin
          int held;
          held = model.transit_held(c, e);
          if (nack_out[c] !== (held >= 2)) begin
            fail($sformatf("nack_out[%0d] is %b with %0d of 3 transit cells held", c, nack_out[c], held));
          end
        end
      end
    end

    // cout
    for (int c = 0; c < 8; c++) begin
      if (active) begin
        monitor_cout(c, e, ph);
      end else begin
        cap_n[c] = 0;
      end
    end

    // beat-0 writes into the banks
    for (int i = 0; i < 8; i++) begin
      int unsigned count;
      count = sram_probe_pkg::beat0_count[i];
      if (count != probe_last[i]) begin
        if (released(e - 1) && e - 1 >= r_edge + 8) begin
          if (count - probe_last[i] != 1) begin
            fail($sformatf("bank %0d: %0d beat-0 writes in one edge", i, count - probe_last[i]));
          end
          probe_writes[i]++;
          model.bank_write(i, e - 1, sram_probe_pkg::beat0_data[i]);
        end
        probe_last[i] = count;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // cout framing, slot rules and scoreboard
  // ---------------------------------------------------------------------------
  function automatic void monitor_cout(int c, longint e, int ph);
    logic [63:0] data;
    data = cout_data[64*c +: 64];
    if (cap_n[c] > 0) begin
      // a transit cell chosen before its break leaves with valid low from the missing beat
      if (cap_cell[c] != null && cap_cell[c].origin == ORIGIN_TIN && cap_cell[c].broken
          && cap_n[c] >= cap_cell[c].break_beat) begin
        if (cout_valid[c] !== 1'b0 || cout_soc[c] !== 1'b0) begin
          fail($sformatf("cout[%0d] beat %0d of transit cell %0d broken at beat %0d has valid %b soc %b", c, cap_n[c],
                         cap_cell[c].id, cap_cell[c].break_beat, cout_valid[c], cout_soc[c]));
        end
        data = 'x;
      end else if (cout_valid[c] !== 1'b1 || cout_soc[c] !== 1'b0) begin
        fail($sformatf("cout[%0d] beat %0d has valid %b soc %b", c, cap_n[c], cout_valid[c], cout_soc[c]));
        cap_n[c] = 0;
        return;
      end
      cap_beat[c][cap_n[c]] = data;
      cap_n[c]++;
      if (cap_n[c] == 8) begin
        finish_cell(c);
        cap_n[c] = 0;
      end
      return;
    end
    if (cout_valid[c] !== 1'b0 || cout_soc[c] !== 1'b0) begin
      if (ph == 4 && cout_valid[c] === 1'b1 && cout_soc[c] === 1'b1) begin
        if (nack_at(c, e - 5)) begin
          fail($sformatf("cout[%0d] started a cell with nack_in high at edge %0d", c, e - 5));
        end
        cap_beat[c][0] = data;
        cap_n[c] = 1;
        cap_edge[c] = e;
        if (e >= win_lo && e < win_hi) begin
          win_cells++;
        end
        cap_cell[c] = model.lookup_header(data);
        slot_check(c, e, cap_cell[c], data);
        model.transit_slot(c, e, cap_cell[c]);
      end else begin
        fail($sformatf("cout[%0d] valid %b soc %b at phase %0d outside a cell", c, cout_valid[c], cout_soc[c], ph));
      end
      return;
    end
    if (ph == 4) begin
      slot_check(c, e, null, '0);
      model.transit_slot(c, e, null);
    end
  endfunction

  // Output choice rules that the pins show
  function automatic void slot_check(int c, longint e, ref_cell sent, logic [63:0] header);
    ref_cell transit_high;
    ref_cell transit_low;
    ref_cell local_high;
    ref_cell local_low;
    ref_cell rival;
    bit      nack_ok;
    transit_send_t record;

    nack_ok = !nack_at(c, e - 5);
    transit_high = model.transit_head(c, 1, e);
    transit_low = model.transit_head(c, 0, e);
    model.queued_heads(c, e, local_high, local_low);

    if (sent == null && header === '0) begin
      if (!nack_ok) begin
        return;
      end
      if (count_idle) begin
        idle_in_window[c]++;
      end
      if (transit_high != null || transit_low != null) begin
        fail($sformatf("cout[%0d] idle while transit cell %0d waits", c,
                       transit_high != null ? transit_high.id : transit_low.id));
      end
      if (local_high != null) begin
        fail($sformatf("cout[%0d] idle while high cell %0d is queued", c, local_high.id));
      end
      model.idle_slots[c].push_back(e);
      if (model.idle_slots[c].size() > 4096) begin
        void'(model.idle_slots[c].pop_front());
      end
      return;
    end
    if (sent == null) begin
      return;
    end

    // ties between a local and a transit head of the top priority
    if (tie_columns[c]) begin
      ref_cell tie_local;
      ref_cell tie_transit;
      bit      top_high;
      top_high = local_high != null || transit_high != null;
      tie_local = top_high ? local_high : local_low;
      tie_transit = top_high ? transit_high : transit_low;
      if (tie_local != null && tie_transit != null && tie_local.write_stamp[c] == tie_transit.beat[0][44:33]) begin
        tie_log[c].push_back(sent.origin == ORIGIN_ROW);
      end
    end

    if (!header[32]) begin
      if (transit_high != null) begin
        fail($sformatf("cout[%0d] sent low cell %0d while high transit cell %0d waits", c, sent.id, transit_high.id));
      end
      if (local_high != null) begin
        fail($sformatf("cout[%0d] sent low cell %0d while high cell %0d is queued", c, sent.id, local_high.id));
      end
    end
    if (sent.origin == ORIGIN_ROW) begin
      rival = header[32] ? transit_high : transit_low;
      if (rival != null && local_wins(header[44:33], rival.beat[0][44:33]) == 0) begin
        fail($sformatf("cout[%0d] sent cell %0d (stamp %0d) before transit cell %0d (stamp %0d)", c, sent.id,
                       header[44:33], rival.id, rival.beat[0][44:33]));
      end
    end else begin
      rival = header[32] ? local_high : null;
      if (rival != null && local_wins(rival.write_stamp[c], header[44:33]) == 1) begin
        fail($sformatf("cout[%0d] sent transit cell %0d (stamp %0d) before older cell %0d (stamp %0d)", c, sent.id,
                       header[44:33], rival.id, rival.write_stamp[c]));
      end
      record.edge_sent = e;
      record.prio = header[32];
      record.stamp = header[44:33];
      model.transit_sent[c].push_back(record);
      if (model.transit_sent[c].size() > 4096) begin
        void'(model.transit_sent[c].pop_front());
      end
    end
  endfunction

  function automatic void finish_cell(int c);
    ref_cell     entry;
    logic [63:0] beats[8];
    longint      start;
    for (int b = 0; b < 8; b++) begin
      beats[b] = cap_beat[c][b];
    end
    start = cap_edge[c];
    tx_count[c]++;
    model.bump(A_BANK_TX + 12'(32 * c));
    if (first_tx[c] < 0) begin
      first_tx[c] = start;
    end
    entry = model.deliver(c, start, beats);
    if (entry == null) begin
      return;
    end
    sent_log[c].push_back(entry);
    sent_edge_log[c].push_back(start);
    if (sent_log[c].size() > 4096) begin
      void'(sent_log[c].pop_front());
      void'(sent_edge_log[c].pop_front());
    end
    if (entry.origin != ORIGIN_ROW || !entry.written[c]) begin
      return;
    end

    // bank queue order within one priority
    if (entry.write_edge[c] <= last_write[c][entry.prio]) begin
      fail($sformatf("cout[%0d] cell %0d written at edge %0d left after a cell written at edge %0d", c, entry.id,
                     entry.write_edge[c], last_write[c][entry.prio]));
    end
    last_write[c][entry.prio] = entry.write_edge[c];

    // a queued low cell must not have waited behind an idle slot or a younger transit cell
    if (!entry.prio) begin
      longint queued;
      queued = model.queued_edge(entry, c);
      foreach (model.idle_slots[c][i]) begin
        if (model.idle_slots[c][i] >= queued && model.idle_slots[c][i] < start) begin
          fail($sformatf("cout[%0d] idle at edge %0d while low cell %0d was queued", c, model.idle_slots[c][i], entry.id));
        end
      end
      foreach (model.transit_sent[c][i]) begin
        if (model.transit_sent[c][i].edge_sent >= queued && model.transit_sent[c][i].edge_sent < start
            && !model.transit_sent[c][i].prio && stamp_older(entry.write_stamp[c], model.transit_sent[c][i].stamp)) begin
          fail($sformatf("cout[%0d] sent a younger low transit cell at edge %0d while low cell %0d (stamp %0d) was queued",
                         c, model.transit_sent[c][i].edge_sent, entry.id, entry.write_stamp[c]));
        end
      end
    end
  endfunction

  // ===========================================================================
  // Drive edge e
  // ===========================================================================
  function automatic void drive(longint e);
    int ph;

    // reset
    if (!rst_req && rst_state) begin
      l_edge = e;
      l_time = $realtime;
      model.reset_all(64'h7FFF_FFFF_FFFF);
      for (int p = 0; p < 8; p++) begin
        row_cur[p] = null;
        tin_cur[p] = null;
        row_q[p].delete();
        tin_q[p].delete();
        row_gen[p].enable = 0;
        tin_gen[p].enable = 0;
        cap_n[p] = 0;
        last_write[p][0] = -1;
        last_write[p][1] = -1;
      end
    end
    rst_state = rst_req;
    rst_n = rst_req;
    ph = phase_of(e);

    // tile below
    for (int c = 0; c < 8; c++) begin
      bit level;
      level = nack_level[c] || (e >= nack_from[c] && e < nack_until[c]);
      nack_in[c] = level;
      nack_hist[c][int'(e % 16)] = level;
    end

    // row stations
    for (int p = 0; p < 8; p++) begin
      bit          valid;
      bit          soc;
      logic [63:0] data;
      generate_row(p, e, ph);
      drive_row(p, e, ph, valid, soc, data);
      row_valid[p] = valid;
      row_soc[p] = soc;
      row_data[64*p +: 64] = data;
      if (released(e) && e >= r_edge + 8) begin
        void'(model.row_edge(p, e, valid, soc, data));
      end
    end

    // tiles above
    for (int c = 0; c < 8; c++) begin
      bit          valid;
      bit          soc;
      logic [63:0] data;
      generate_tin(c, e, ph);
      drive_tin(c, e, ph, valid, soc, data);
      tin_valid[c] = valid;
      tin_soc[c] = soc;
      tin_data[64*c +: 64] = data;
      if (released(e) && e >= r_edge + 12) begin
        void'(model.tin_edge(c, e, valid, soc, data));
      end
    end
  endfunction

  function automatic void drive_row(int p, longint e, int ph, output bit valid, output bit soc, output logic [63:0] data);
    tx_item item;
    valid = 0;
    soc = 0;
    data = rand64();
    if (row_cur[p] == null && row_q[p].size() > 0) begin
      item = row_q[p][0];
      if (item.at_edge >= 0) begin
        if (e >= item.at_edge) begin
          row_cur[p] = item;
        end
      end else if (released(e) && e >= r_edge + 8 && ph == 0 && e >= item.not_before
                   && (credits[p] > 0 || item.forced)) begin
        row_cur[p] = item;
      end
      if (row_cur[p] != null) begin
        void'(row_q[p].pop_front());
        row_beat[p] = 0;
        if (released(e) && e >= r_edge + 8) begin
          credits[p]--;
        end
        row_gen[p].last_start = e;
      end
    end
    if (row_cur[p] == null) begin
      return;
    end
    item = row_cur[p];
    data = item.beat[row_beat[p]];
    valid = row_beat[p] != item.valid_drop;
    soc = row_beat[p] == 0 || row_beat[p] == item.soc_at || item.soc_mask[row_beat[p]];
    // a second start of cell inside the cell costs a credit of its own
    if (row_beat[p] != 0 && soc && valid && released(e) && e >= r_edge + 8) begin
      credits[p]--;
    end
    row_beat[p]++;
    if (row_beat[p] == 8) begin
      row_cur[p] = null;
    end
  endfunction

  function automatic void drive_tin(int c, longint e, int ph, output bit valid, output bit soc, output logic [63:0] data);
    tx_item item;
    valid = 0;
    soc = 0;
    data = rand64();
    if (tin_cur[c] == null && tin_q[c].size() > 0) begin
      item = tin_q[c][0];
      if (item.at_edge >= 0) begin
        if (e >= item.at_edge) begin
          tin_cur[c] = item;
        end
      end else if (released(e) && e >= r_edge + 12 && ph == 4 && e >= item.not_before
                   && (!nack_seen[c] || item.forced)) begin
        tin_cur[c] = item;
      end
      if (tin_cur[c] != null) begin
        void'(tin_q[c].pop_front());
        tin_beat[c] = 0;
        tin_gen[c].last_start = e;
        if (item.stamp_age >= 0) begin
          logic [11:0] stamp;
          stamp = stamp_of(ct_of(e) - item.stamp_age, item.stamp_gstep);
          item.beat[0] = make_header(item.beat[0][31:0], item.beat[0][32], stamp, item.beat[0][47:45]);
        end
      end
    end
    if (tin_cur[c] == null) begin
      return;
    end
    item = tin_cur[c];
    data = item.beat[tin_beat[c]];
    valid = tin_beat[c] != item.valid_drop;
    soc = tin_beat[c] == 0 || tin_beat[c] == item.soc_at || item.soc_mask[tin_beat[c]];
    tin_beat[c]++;
    if (tin_beat[c] == 8) begin
      tin_cur[c] = null;
    end
  endfunction

  // Sustained traffic: a new item as soon as the port's queue runs dry
  function automatic void generate_row(int p, longint e, int ph);
    traffic_gen gen;
    tx_item     item;
    logic [7:0] bits;
    int         pick;
    gen = row_gen[p];
    if (!gen.enable || row_q[p].size() > 0 || ph != 7 || gen.remaining == 0 || gen.outputs == 8'h00) begin
      return;
    end
    if (e + 1 - gen.last_start < 8 * gen.gap) begin
      return;
    end
    do begin
      pick = $urandom_range(7, 0);
    end while (!gen.outputs[pick]);
    bits = 8'h01 << pick;
    if (rand_pct(gen.multicast_pct)) begin
      bits = bits | (8'($urandom()) & gen.outputs);
    end
    item = make_row_cell(bits, rand_pct(gen.high_pct));
    // no draw at 0 %, so that the other tests keep their stimulus
    if (gen.crc_pct > 0 && rand_pct(gen.crc_pct)) begin
      corrupt_crc(item);
    end else if (gen.misaligned_pct > 0 && rand_pct(gen.misaligned_pct) && credits[p] > 2) begin
      // misaligned starts at beats 1 to 6, within the credits left after beat 0
      for (int k = 0; k < credits[p] - 2 && k < 5; k++) begin
        item.soc_mask[$urandom_range(6, 1)] = 1'b1;
      end
    end
    row_q[p].push_back(item);
    if (gen.remaining > 0) begin
      gen.remaining--;
    end
  endfunction

  function automatic void generate_tin(int c, longint e, int ph);
    traffic_gen gen;
    tx_item     item;
    gen = tin_gen[c];
    if (!gen.enable || tin_q[c].size() > 0 || ph != 3 || gen.remaining == 0) begin
      return;
    end
    if (e + 1 - gen.last_start < 8 * gen.gap) begin
      return;
    end
    item = make_tin_cell(rand_pct(gen.high_pct), 12'h000, gen.stamp_age);
    tin_q[c].push_back(item);
    if (gen.remaining > 0) begin
      gen.remaining--;
    end
  endfunction

  // ===========================================================================
  // Test thread utilities
  // ===========================================================================
  task automatic tick(int n = 1);
    repeat (n) @(edge_done);
  endtask

  // Return when the next edge to be driven has phase ph
  task automatic to_phase(int ph);
    do begin
      @(edge_done);
    end while (phase_of(e_now + 1) != ph);
  endtask

  task automatic wait_edge(longint e);
    while (e_now + 1 < e) begin
      @(edge_done);
    end
  endtask

  task automatic reset_tile(int low_edges);
    rst_req = 0;
    tick(low_edges);
    rst_req = 1;
    tick(1);
  endtask

  function automatic void stop_traffic();
    for (int p = 0; p < 8; p++) begin
      row_gen[p].enable = 0;
      tin_gen[p].enable = 0;
    end
  endfunction

  function automatic bit stations_idle();
    for (int p = 0; p < 8; p++) begin
      if (row_q[p].size() > 0 || row_cur[p] != null || tin_q[p].size() > 0 || tin_cur[p] != null) begin
        return 0;
      end
      if ((row_gen[p].enable && row_gen[p].remaining != 0) || (tin_gen[p].enable && tin_gen[p].remaining != 0)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int owed_cells();
    int n;
    n = 0;
    for (int o = 0; o < 8; o++) begin
      for (int p = 0; p < 8; p++) begin
        n += model.local_q[o][p].size();
      end
      n += model.transit_q[o][0].size() + model.transit_q[o][1].size();
    end
    return n;
  endfunction

  // Wait until the stations are empty and cout has nothing left to send
  task automatic drain(int limit_cells = 2000);
    int     quiet;
    longint start;
    int     owed_before;
    for (int c = 0; c < 8; c++) begin
      nack_level[c] = 0;
      row_gen[c].remaining = row_gen[c].remaining < 0 ? 0 : row_gen[c].remaining;
      tin_gen[c].remaining = tin_gen[c].remaining < 0 ? 0 : tin_gen[c].remaining;
    end
    start = e_now;
    quiet = 0;
    while (quiet < 24) begin
      owed_before = owed_cells();
      tick(8);
      if (stations_idle() && (owed_cells() == 0 || owed_cells() == owed_before) && cap_busy() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (e_now - start > 8 * limit_cells) begin
        fail("drain did not finish");
        break;
      end
    end
    tick(32);
  endtask

  function automatic int cap_busy();
    int n;
    n = 0;
    for (int c = 0; c < 8; c++) begin
      n += cap_n[c];
    end
    return n;
  endfunction

  // ===========================================================================
  // APB master
  // ===========================================================================
  int      apb_waits;
  bit      apb_hold_for_reset;
  longint  r8_pedge;
  realtime apb_setup_time;

  // time of the latest setup phase
  always @(posedge pclk) begin
    if (psel === 1'b1 && penable === 1'b0) begin
      apb_setup_time = $realtime;
    end
  end

  // An access is served once its setup phase comes four pclk edges after R + 8
  task automatic apb_wait_for_reset();
    while (!(r_edge > l_edge && e_now >= r_edge + 8)) begin
      @(edge_done);
    end
    while (pedge_count < r8_pedge + 5) begin
      @(posedge pclk);
    end
  endtask

  // status: 0 done, 1 abandoned by presetn, 2 no pready
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output int status);
    int waits;
    rdata = '0;
    err = 0;
    status = 0;
    if (apb_hold_for_reset) begin
      apb_wait_for_reset();
    end
    @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    @(negedge pclk);
    penable = 1;
    waits = 0;
    apb_waits = 0;
    forever begin
      #(2.4);
      if (!presetn) begin
        status = 1;
        break;
      end
      if (pready === 1'b1) begin
        rdata = prdata;
        err = pslverr;
        break;
      end
      waits++;
      apb_waits = waits;
      if (waits > 200) begin
        status = 2;
        fail($sformatf("APB access to %h got no pready", address));
        break;
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    psel = 0;
    penable = 0;
    pwrite = 0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit err;
    int status;
    apb_access(0, address, '0, data, err, status);
    if (status == 0 && err) begin
      fail($sformatf("APB read of %h answered pslverr", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    bit          err;
    int          status;
    logic [31:0] unused;
    apb_access(1, address, data, unused, err, status);
    if (status == 0 && err) begin
      fail($sformatf("APB write of %h to %h answered pslverr", data, address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what = "");
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("APB read %s at %h gave %h, expected %h", what, address, data, expected));
    end
    if (address[11:2] == A_ID[11:2] && apb_waits != 0) begin
      fail($sformatf("APB read %s took %0d wait states", what, apb_waits));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata, input string what);
    logic [31:0] data;
    bit          err;
    int          status;
    apb_access(write, address, wdata, data, err, status);
    if (status != 0) begin
      return;
    end
    if (!err) begin
      fail($sformatf("APB %s at %h completed without pslverr", what, address));
    end
    if (!write && data !== 32'h0) begin
      fail($sformatf("APB %s at %h read %h with pslverr, expected 0", what, address, data));
    end
  endtask

  task automatic write_cfg(int column, int position, int gstep);
    longint ct_lo;
    longint ct_hi;
    ct_lo = ct_of(e_now);
    apb_write(A_CFG, (32'(gstep) << 8) | (32'(position) << 4) | 32'(column));
    ct_hi = ct_of(e_now) + 1;
    model.cfg_write(column, gstep, ct_lo < 0 ? 0 : ct_lo, ct_hi);
  endtask

  // ===========================================================================
  // Counters
  // ===========================================================================
  task automatic read_pushouts(output int values[8]);
    logic [31:0] data;
    for (int o = 0; o < 8; o++) begin
      apb_read(A_BANK_PUSHOUT + 12'(32 * o), data);
      values[o] = int'(data);
    end
  endtask

  task automatic check_counter(logic [11:0] address, string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== 32'(model.expect_counter(address))) begin
      fail($sformatf("%s at %h reads %0d, expected %0d", name, address, data, model.expect_counter(address)));
    end
  endtask

  task automatic check_all_counters(logic [7:0] ports = 8'hFF);
    for (int i = 0; i < 8; i++) begin
      if (!ports[i]) begin
        continue;
      end
      check_counter(A_IN_CELLS + 12'(32 * i), $sformatf("IN_CELLS[%0d]", i));
      check_counter(A_IN_CRC + 12'(32 * i), $sformatf("IN_CRC[%0d]", i));
      check_counter(A_IN_FRAME + 12'(32 * i), $sformatf("IN_FRAME[%0d]", i));
      check_counter(A_IN_OVERFLOW + 12'(32 * i), $sformatf("IN_OVERFLOW[%0d]", i));
      check_counter(A_IN_IGNORED + 12'(32 * i), $sformatf("IN_IGNORED[%0d]", i));
      check_counter(A_BANK_TX + 12'(32 * i), $sformatf("BANK_TX[%0d]", i));
      check_counter(A_BANK_TIN + 12'(32 * i), $sformatf("BANK_TIN[%0d]", i));
      check_counter(A_BANK_TIN_ERR + 12'(32 * i), $sformatf("BANK_TIN_ERR[%0d]", i));
      check_counter(A_BANK_BROKEN + 12'(32 * i), $sformatf("BANK_BROKEN[%0d]", i));
    end
  endtask

  // Drain, account for push-outs and credits, compare counters
  task automatic settle_and_check(logic [7:0] ports = 8'hFF, int limit_cells = 2000);
    int pushouts[8];
    drain(limit_cells);
    read_pushouts(pushouts);
    model.settle(pushouts, 1);
    for (int p = 0; p < 8; p++) begin
      if (credits[p] != 8) begin
        fail($sformatf("row station %0d holds %0d credits after drain", p, credits[p]));
        credits[p] = 8;
      end
    end
    check_all_counters(ports);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  // ---------------------------------------------------------------------------
  // Common pieces
  // ---------------------------------------------------------------------------
  function automatic void start_row_traffic(int gap, int high_pct, int multicast_pct, logic [7:0] outputs,
                                            int count, logic [7:0] ports = 8'hFF);
    for (int p = 0; p < 8; p++) begin
      if (ports[p]) begin
        row_gen[p].enable = 1;
        row_gen[p].gap = gap;
        row_gen[p].high_pct = high_pct;
        row_gen[p].multicast_pct = multicast_pct;
        row_gen[p].outputs = outputs;
        row_gen[p].remaining = count;
      end
    end
  endfunction

  function automatic void start_tin_traffic(int gap, int high_pct, int stamp_age, int count, logic [7:0] columns = 8'hFF);
    for (int c = 0; c < 8; c++) begin
      if (columns[c]) begin
        tin_gen[c].enable = 1;
        tin_gen[c].gap = gap;
        tin_gen[c].high_pct = high_pct;
        tin_gen[c].stamp_age = stamp_age;
        tin_gen[c].remaining = count;
      end
    end
  endfunction

  function automatic tx_item queue_row(int p, logic [7:0] local_bits, bit prio, longint not_before = 0);
    tx_item item;
    item = make_row_cell(local_bits, prio);
    item.not_before = not_before;
    row_q[p].push_back(item);
    return item;
  endfunction

  function automatic ref_cell cell_of(tx_item item);
    if (!model.by_id.exists(item.id)) begin
      return null;
    end
    return model.by_id[item.id];
  endfunction

  function automatic int sent_index(int c, int id);
    foreach (sent_log[c][i]) begin
      if (sent_log[c][i].id == id) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Cells started on cout[c] at edges in [from, to)
  function automatic int sent_between(int c, longint from, longint to);
    int n;
    n = 0;
    foreach (sent_edge_log[c][i]) begin
      if (sent_edge_log[c][i] >= from && sent_edge_log[c][i] < to) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic int sum_idle();
    int n;
    n = 0;
    for (int c = 0; c < 8; c++) begin
      n += idle_in_window[c];
    end
    return n;
  endfunction

  // ---------------------------------------------------------------------------
  // workload: every input and transit link busy, throughput figure
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    int     window_cells;
    real    gbps;
    write_cfg(2, 1, 0);
    gen_columns = 4'b0100;
    tick(24);
    start_row_traffic(2, 20, 10, 8'hFF, -1);
    start_tin_traffic(1, 20, 3, -1);

    // window opens once every output has sent a cell
    wait (first_tx[0] >= 0 && first_tx[1] >= 0 && first_tx[2] >= 0 && first_tx[3] >= 0 &&
          first_tx[4] >= 0 && first_tx[5] >= 0 && first_tx[6] >= 0 && first_tx[7] >= 0);
    to_phase(4);
    win_lo = e_now + 1;
    win_hi = win_lo + 8 * WINDOW_CELL_TIMES;
    win_cells = 0;
    for (int c = 0; c < 8; c++) begin
      idle_in_window[c] = 0;
    end
    count_idle = 1;
    wait_edge(win_hi);
    count_idle = 0;
    window_cells = win_cells;
    stop_traffic();
    gbps = real'(window_cells) * 512.0 / (real'(8 * WINDOW_CELL_TIMES) * period_ns);
    $display("window %0d cell times from edge %0d: %0d cells, %0d idle slots", WINDOW_CELL_TIMES, win_lo,
             window_cells, sum_idle());
    for (int c = 0; c < 8; c++) begin
      if (nack_out_seen_high[c]) begin
        $display("column %0d raised nack_out", c);
      end
    end
    settle_and_check();
    $display("FIGURE tile_gbps %.1f", gbps);
    $display("FIGURE cycles %0d", e_now);
  endtask

  // ---------------------------------------------------------------------------
  // latency: one cell at a time into each bank, measured by the SRAM probe
  // ---------------------------------------------------------------------------
  task automatic test_latency();
    tx_item  plane0[8];
    tx_item  pair[8][2];
    int      latency[8];
    int      latest;
    int      earliest;
    ref_cell entry;
    longint  base;

    // plane 0: the first cell at R + 8, then one bank every four cell times
    base = r_edge + 8;
    for (int b = 0; b < 8; b++) begin
      plane0[b] = queue_row((3 * b + 1) % 8, 8'h01 << b, b % 2, base + 32 * b);
    end
    wait_edge(base + 32 * 8 + 40);

    latest = 0;
    earliest = 1000;
    for (int b = 0; b < 8; b++) begin
      entry = cell_of(plane0[b]);
      if (entry == null || !entry.written[b]) begin
        fail($sformatf("bank %0d: the SRAM probe saw no beat-0 write of the latency cell", b));
        latency[b] = -1;
        continue;
      end
      if (b == 0 && entry.arrive_edge != r_edge + 8) begin
        fail($sformatf("first cell sampled at edge R+%0d, expected R+8", entry.arrive_edge - r_edge));
      end
      latency[b] = int'(entry.write_edge[b] - entry.arrive_edge + 1);
      $display("bank %0d plane 0 latency %0d cycles (beat 0 at edge %0d, written at edge %0d, probe time %0d)", b,
               latency[b], entry.arrive_edge, entry.write_edge[b], sram_probe_pkg::beat0_time[b]);
      if (latency[b] != 8) begin
        fail($sformatf("bank %0d write latency %0d cycles, expected 8", b, latency[b]));
      end
      latest = latency[b] > latest ? latency[b] : latest;
      earliest = latency[b] < earliest ? latency[b] : earliest;
    end

    // both planes into one bank in one cell time
    base = e_now + 1;
    while (phase_of(base) != 0) begin
      base++;
    end
    base += 8;
    for (int b = 0; b < 8; b++) begin
      pair[b][0] = queue_row(b, 8'h01 << b, 0, base + 32 * b);
      pair[b][1] = queue_row((b + 4) % 8, 8'h01 << b, 1, base + 32 * b);
    end
    wait_edge(base + 32 * 8 + 40);
    for (int b = 0; b < 8; b++) begin
      int l0;
      int l1;
      ref_cell c0;
      ref_cell c1;
      c0 = cell_of(pair[b][0]);
      c1 = cell_of(pair[b][1]);
      if (c0 == null || c1 == null || !c0.written[b] || !c1.written[b]) begin
        fail($sformatf("bank %0d: the SRAM probe missed a cell of the plane pair", b));
        continue;
      end
      l0 = int'(c0.write_edge[b] - c0.arrive_edge + 1);
      l1 = int'(c1.write_edge[b] - c1.arrive_edge + 1);
      $display("bank %0d pair latencies %0d and %0d cycles", b, l0, l1);
      if (!((l0 == 8 && l1 == 9) || (l0 == 9 && l1 == 8))) begin
        fail($sformatf("bank %0d: two cells granted in one cell time written after %0d and %0d cycles, expected 8 and 9",
                       b, l0, l1));
      end
    end

    settle_and_check();
    $display("FIGURE write_latency_cycles %0d", latest);
    $display("FIGURE write_latency_spread %0d", latest - earliest);
  endtask

  // ---------------------------------------------------------------------------
  // multicast: local broadcast, mixed priority, per-input order at each output
  // ---------------------------------------------------------------------------
  task automatic test_multicast();
    write_cfg(1, 0, 0);
    gen_columns = 4'b0010;
    tick(24);

    // local broadcast from every input
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 6; k++) begin
        void'(queue_row(p, 8'hFF, rand_pct(50)));
      end
    end
    while (!stations_idle()) begin
      tick(8);
    end

    // random multicast with transit traffic and a busy tile below
    start_row_traffic(1, 40, 40, 8'hFF, 30);
    start_tin_traffic(2, 50, 1, 24, 8'b0010_1001);
    for (int k = 0; k < 80; k++) begin
      to_phase(2);
      for (int c = 0; c < 8; c++) begin
        nack_level[c] = rand_pct(25);
      end
    end
    for (int c = 0; c < 8; c++) begin
      nack_level[c] = 0;
    end
    settle_and_check();
  endtask

  // ---------------------------------------------------------------------------
  // backlog: three or more inputs backlogged to one output get one grant per
  // plane in every cell time
  // ---------------------------------------------------------------------------
  task automatic backlog_window(int out, logic [7:0] ports, bit prio, string label, logic [7:0] high_port = 8'h00);
    longint window_from;
    for (int p = 0; p < 8; p++) begin
      if (ports[p]) begin
        for (int k = 0; k < 40; k++) begin
          void'(queue_row(p, 8'h01 << out, prio));
        end
      end
      if (high_port[p]) begin
        for (int k = 0; k < 40; k++) begin
          void'(queue_row(p, 8'h01 << out, 1));
        end
      end
    end
    tick(8 * 6);
    to_phase(0);
    window_from = e_now + 1;
    for (int c = 0; c < 8; c++) begin
      idle_in_window[c] = 0;
    end
    count_idle = 1;
    tick(8 * 24);
    count_idle = 0;
    // the last write of the window shows at the next edge
    tick(2);
    if (idle_in_window[out] != 0) begin
      fail($sformatf("%s: cout[%0d] idled %0d slots", label, out, idle_in_window[out]));
    end

    // grants per input in the window: high first, round robin among equals
    begin
      int grants[8];
      int plane0[8];
      int total;
      int fewest;
      int most;
      for (int p = 0; p < 8; p++) begin
        grants[p] = 0;
        plane0[p] = 0;
      end
      foreach (model.by_id[id]) begin
        ref_cell entry;
        entry = model.by_id[id];
        if (entry.origin == ORIGIN_ROW && entry.written[out] && entry.write_edge[out] >= window_from
            && entry.write_edge[out] < window_from + 8 * 24) begin
          grants[entry.port]++;
          plane0[entry.port] += phase_of(entry.write_edge[out]) == 7;
        end
      end
      fewest = 1000;
      most = 0;
      for (int p = 0; p < 8; p++) begin
        if (ports[p]) begin
          fewest = grants[p] < fewest ? grants[p] : fewest;
          most = grants[p] > most ? grants[p] : most;
        end
        if (high_port[p] && grants[p] != 24) begin
          fail($sformatf("%s: high input %0d got %0d grants in 24 cell times, expected one per cell time", label, p,
                         grants[p]));
        end
      end
      $display("%s: grants per input %0d %0d %0d %0d %0d %0d %0d %0d, on plane 0 %0d %0d %0d %0d %0d %0d %0d %0d", label,
               grants[0], grants[1], grants[2], grants[3], grants[4], grants[5], grants[6], grants[7], plane0[0],
               plane0[1], plane0[2], plane0[3], plane0[4], plane0[5], plane0[6], plane0[7]);
      if (most - fewest > 2) begin
        fail($sformatf("%s: inputs of equal priority got between %0d and %0d grants", label, fewest, most));
      end
      total = 0;
      for (int p = 0; p < 8; p++) begin
        total += grants[p];
      end
      if (total != 48) begin
        fail($sformatf("%s: bank %0d took %0d cells in 24 cell times, expected one per plane per cell time", label, out,
                       total));
      end
    end
  endtask

  task automatic test_backlog();
    tick(16);
    backlog_window(6, 8'b0000_0111, 0, "three low inputs");
    settle_and_check();
    backlog_window(1, 8'b1111_1000, 1, "five high inputs");
    backlog_window(4, 8'b0000_0111, 0, "three low inputs beside them");
    settle_and_check();
    backlog_window(5, 8'b0111_0000, 0, "three low inputs and one high", 8'b0000_0100);
    settle_and_check();
  endtask

  // ---------------------------------------------------------------------------
  // pushout: fill a stopped bank with low cells on both planes, overflow a
  // blocked port, then push the low cells out with high cells; then every
  // bank at once, stopped, sending, and under random stops
  // ---------------------------------------------------------------------------
  function automatic void show_pushouts(string label, int pushouts[8]);
    string text;
    text = "";
    for (int o = 0; o < 8; o++) begin
      text = {text, $sformatf(" %0d", pushouts[o] - model.pushout_seen[o])};
    end
    $display("push-outs per bank %s:%s", label, text);
  endfunction

  // The low cells pushed out of a bank were the last ones queued
  function automatic void check_pushout_order(int out, longint from_edge, longint to_edge);
    longint kept_latest;
    longint lost_earliest;
    kept_latest = -1;
    lost_earliest = 64'h7FFF_FFFF_FFFF;
    foreach (model.by_id[id]) begin
      ref_cell entry;
      entry = model.by_id[id];
      if (entry.origin != ORIGIN_ROW || entry.prio || !entry.written[out] || entry.write_edge[out] < from_edge
          || entry.write_edge[out] >= to_edge) begin
        continue;
      end
      if (entry.delivered[out]) begin
        kept_latest = entry.write_edge[out] > kept_latest ? entry.write_edge[out] : kept_latest;
      end else begin
        lost_earliest = entry.write_edge[out] < lost_earliest ? entry.write_edge[out] : lost_earliest;
      end
    end
    if (kept_latest > lost_earliest) begin
      fail($sformatf("bank %0d pushed out a low cell written at edge %0d but kept one written at edge %0d", out,
                     lost_earliest, kept_latest));
    end
  endfunction

  task automatic test_pushout();
    localparam int OUT = 6;
    longint      start_edge;
    int          writes_before;
    int          occupancy;
    int          pushouts[8];
    longint      release_edge;
    int          last;
    tx_item      extra;

    nack_level[OUT] = 1;
    tick(16);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 64; k++) begin
        void'(queue_row(p, 8'h01 << OUT, 0));
      end
    end

    // both planes grant in every cell time while the bank fills
    tick(8 * 4);
    to_phase(0);
    writes_before = probe_writes[OUT];
    tick(8 * 24);
    if (probe_writes[OUT] - writes_before != 48) begin
      fail($sformatf("bank %0d took %0d cells in 24 cell times while filling, expected 48", OUT,
                     probe_writes[OUT] - writes_before));
    end
    last = -1;
    while (last != probe_writes[OUT]) begin
      last = probe_writes[OUT];
      tick(8 * 12);
    end
    occupancy = probe_writes[OUT] - tx_count[OUT];
    $display("bank %0d holds %0d low cells", OUT, occupancy);
    if (occupancy > 128) begin
      fail($sformatf("bank %0d took %0d cells, more than it holds", OUT, occupancy));
    end
    for (int p = 0; p < 4; p++) begin
      if (credits[p] != 0) begin
        fail($sformatf("row port %0d holds %0d credits with its buffer blocked", p, credits[p]));
      end
    end

    // overflow: two cells beyond the credits of a blocked port
    model.stuck[0] = 1;
    for (int k = 0; k < 2; k++) begin
      extra = make_row_cell(8'h01 << OUT, 0);
      extra.forced = 1;
      row_q[0].push_front(extra);
      tick(8 * 4);
      if (credits[0] != 0) begin
        fail($sformatf("overflow cell on port 0: station holds %0d credits, expected 0", credits[0]));
      end
    end
    model.stuck[0] = 0;

    // high cells push out the low cells queued last
    for (int p = 4; p < 7; p++) begin
      for (int k = 0; k < 50; k++) begin
        void'(queue_row(p, 8'h01 << OUT, 1));
      end
    end

    // a low transit cell broken at beat 3 while high cells push out low cells
    tick(8 * 40);
    extra = make_tin_cell(0, stamp_of(ct_of(e_now), 0));
    extra.valid_drop = 3;
    tin_q[OUT].push_back(extra);
    tin_q[OUT].push_back(make_tin_cell(0, stamp_of(ct_of(e_now) + 1, 0)));
    last = -1;
    while (last != probe_writes[OUT]) begin
      last = probe_writes[OUT];
      tick(8 * 12);
    end
    read_pushouts(pushouts);
    occupancy = probe_writes[OUT] - tx_count[OUT] - pushouts[OUT];
    $display("bank %0d holds %0d cells after %0d push-outs", OUT, occupancy, pushouts[OUT]);
    if (occupancy > 128) begin
      fail($sformatf("bank %0d took %0d cells, more than it holds", OUT, occupancy));
    end
    if (pushouts[OUT] == 0) begin
      fail($sformatf("bank %0d pushed out no low cell for the high cells", OUT));
    end

    release_edge = e_now + 1;
    nack_level[OUT] = 0;
    settle_and_check(8'hFF, 4000);

    check_pushout_order(OUT, 0, release_edge);

    // every bank at once: broadcast low cells fill the banks, broadcast high cells push them out
    for (int c = 0; c < 8; c++) begin
      nack_level[c] = 1;
    end
    start_edge = e_now + 1;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 40; k++) begin
        void'(queue_row(p, 8'hFF, 0));
      end
    end
    tick(8 * 80);
    for (int p = 4; p < 7; p++) begin
      for (int k = 0; k < 48; k++) begin
        void'(queue_row(p, 8'hFF, 1));
      end
    end
    tick(8 * 90);
    read_pushouts(pushouts);
    for (int o = 0; o < 8; o++) begin
      if (pushouts[o] <= model.pushout_seen[o]) begin
        fail($sformatf("bank %0d pushed out no low cell for the broadcast high cells", o));
      end
    end
    release_edge = e_now + 1;
    for (int c = 0; c < 8; c++) begin
      nack_level[c] = 0;
    end
    settle_and_check(8'hFF, 4000);
    for (int o = 0; o < 8; o++) begin
      check_pushout_order(o, start_edge, release_edge);
    end

    // every bank nearly full of high cells takes four low cells, then sends
    // while high cells arrive faster than they leave and push the low cells out
    for (int c = 0; c < 8; c++) begin
      nack_level[c] = 1;
    end
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 30; k++) begin
        void'(queue_row(p, 8'hFF, 1));
      end
    end
    tick(8 * 70);
    for (int k = 0; k < 4; k++) begin
      void'(queue_row(4, 8'hFF, 0));
    end
    tick(8 * 8);
    for (int p = 5; p < 8; p++) begin
      for (int k = 0; k < 24; k++) begin
        void'(queue_row(p, 8'hFF, 1));
      end
    end
    for (int c = 0; c < 8; c++) begin
      nack_level[c] = 0;
    end
    tick(8 * 3);
    for (int c = 0; c < 8; c++) begin
      extra = make_tin_cell(0, stamp_of(ct_of(e_now), 0));
      extra.valid_drop = 3;
      tin_q[c].push_back(extra);
      tin_q[c].push_back(make_tin_cell(0, stamp_of(ct_of(e_now) + 1, 0)));
    end
    tick(8 * 40);
    read_pushouts(pushouts);
    show_pushouts("with four low cells queued", pushouts);
    settle_and_check(8'hFF, 4000);

    // every bank sends while both planes bring high cells and push out a low cell in each cell time
    for (int c = 0; c < 8; c++) begin
      nack_level[c] = 1;
    end
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 50; k++) begin
        void'(queue_row(p, 8'hFF, 0));
      end
    end
    tick(8 * 60);
    for (int p = 2; p < 6; p++) begin
      for (int k = 0; k < 50; k++) begin
        void'(queue_row(p, 8'hFF, 1));
      end
    end
    for (int c = 0; c < 8; c++) begin
      nack_level[c] = 0;
    end
    tick(8 * 120);
    read_pushouts(pushouts);
    show_pushouts("while sending", pushouts);
    settle_and_check(8'hFF, 4000);

    // two outputs overloaded by every input and their transit links, under a random stop pattern
    start_row_traffic(1, 0, 20, 8'h11, -1);
    start_tin_traffic(1, 50, 3, -1, 8'h11);
    for (int k = 0; k < 200; k++) begin
      to_phase(2);
      nack_level[0] = rand_pct(60);
      nack_level[4] = rand_pct(40);
      if (k == 60) begin
        for (int p = 0; p < 8; p++) begin
          row_gen[p].high_pct = 60;
        end
      end
    end
    stop_traffic();
    nack_level[0] = 0;
    nack_level[4] = 0;
    read_pushouts(pushouts);
    $display("push-outs under random stops: %0d on cout[0], %0d on cout[4]", pushouts[0] - model.pushout_seen[0],
             pushouts[4] - model.pushout_seen[4]);
    settle_and_check(8'hFF, 4000);
  endtask

  // ---------------------------------------------------------------------------
  // transit: forwarding at once, nack_in with cells in flight, the third slot,
  // the backlogged link under local high cells, and both priorities under
  // random stops
  // ---------------------------------------------------------------------------
  task automatic test_transit();
    longint  base;
    int      late;
    tx_item  against_nack[8];
    ref_cell entry;
    tick(16);

    // continuous transit on every column, nothing local
    for (int c = 0; c < 8; c++) begin
      nack_out_seen_high[c] = 0;
    end
    start_tin_traffic(1, 30, 2, 64);
    while (!stations_idle() || owed_cells() > 0) begin
      tick(8);
    end
    late = 0;
    for (int c = 0; c < 8; c++) begin
      if (nack_out_seen_high[c]) begin
        fail($sformatf("nack_out[%0d] rose while the tile forwarded every transit cell", c));
      end
      foreach (sent_log[c][i]) begin
        if (sent_log[c][i].origin == ORIGIN_TIN && sent_edge_log[c][i] != sent_log[c][i].arrive_edge + 8) begin
          late++;
          if (late < 4) begin
            fail($sformatf("cout[%0d] sent transit cell %0d at edge %0d, header arrived at %0d", c, sent_log[c][i].id,
                           sent_edge_log[c][i], sent_log[c][i].arrive_edge));
          end
        end
      end
      if (tx_count[c] != 64) begin
        fail($sformatf("cout[%0d] sent %0d of 64 transit cells", c, tx_count[c]));
      end
    end

    // nack_in raised at a different phase on each column while cells are in flight
    for (int c = 0; c < 8; c++) begin
      nack_out_seen_high[c] = 0;
    end
    start_tin_traffic(1, 30, 2, 80);
    tick(8 * 8);
    to_phase(0);
    base = e_now + 1;
    for (int c = 0; c < 8; c++) begin
      nack_from[c] = base + 8 + c;
      nack_until[c] = nack_from[c] + 8 * (5 + c % 3);
    end
    tick(8 * 12);
    for (int c = 0; c < 8; c++) begin
      if (!nack_out_seen_high[c]) begin
        fail($sformatf("nack_out[%0d] never rose while nack_in[%0d] was held", c, c));
      end
    end
    while (!stations_idle() || owed_cells() > 0) begin
      tick(8);
    end

    // three cells wait behind nack_in and one of them leaves. The tile above
    // then sends a fourth against nack_out, which the freed slot must take
    // while the two other slots are still busy.
    for (int c = 0; c < 8; c++) begin
      nack_level[c] = 1;
      for (int k = 0; k < 3; k++) begin
        tin_q[c].push_back(make_tin_cell(0, 12'h000, 2));
      end
    end
    while (!stations_idle()) begin
      tick(1);
    end
    to_phase(7);
    for (int c = 0; c < 8; c++) begin
      nack_level[c] = 0;
    end
    tick(1);
    for (int c = 0; c < 8; c++) begin
      nack_level[c] = 1;
      against_nack[c] = make_tin_cell(c % 2, 12'h000, 2);
      against_nack[c].forced = 1;
      tin_q[c].push_back(against_nack[c]);
    end
    tick(8 * 4);
    for (int c = 0; c < 8; c++) begin
      nack_level[c] = 0;
    end
    for (int k = 0; k < 40 && (!stations_idle() || owed_cells() > 0); k++) begin
      tick(8);
    end
    for (int c = 0; c < 8; c++) begin
      entry = cell_of(against_nack[c]);
      if (entry == null || !entry.delivered[c]) begin
        fail($sformatf("cout[%0d] lost the transit cell sent against nack_out into the free slot", c));
      end
    end

    // upstream backlogged with low cells, one local high cell every fourth cell time
    start_tin_traffic(1, 0, 2, 100);
    tick(8 * 4);
    to_phase(0);
    base = e_now + 1;
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 16; k++) begin
        void'(queue_row(c, 8'h01 << c, 1, base + 8 * (4 * k + c % 4)));
      end
    end
    wait_edge(base + 8 * 4);
    for (int c = 0; c < 8; c++) begin
      idle_in_window[c] = 0;
    end
    count_idle = 1;
    tick(8 * 56);
    count_idle = 0;
    for (int c = 0; c < 8; c++) begin
      if (idle_in_window[c] != 0) begin
        fail($sformatf("cout[%0d] idled %0d slots with the link backlogged", c, idle_in_window[c]));
      end
    end
    settle_and_check();

    // upstream backlogged with low cells, local high cells in a random 60% of the cell times
    start_tin_traffic(1, 0, 2, 120);
    to_phase(0);
    base = e_now + 1 + 8;
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 120; k++) begin
        if (rand_pct(60)) begin
          void'(queue_row(p, 8'h01 << p, 1, base + 8 * k));
        end
      end
    end
    settle_and_check();

    // both priorities on the link and locally, with random stops from below
    start_tin_traffic(1, 50, 2, 150);
    start_row_traffic(1, 50, 0, 8'hFF, 150);
    for (int k = 0; k < 150; k++) begin
      to_phase(2);
      for (int c = 0; c < 8; c++) begin
        nack_level[c] = rand_pct(20);
      end
    end
    for (int c = 0; c < 8; c++) begin
      nack_level[c] = 0;
    end
    settle_and_check();
  endtask

  // ---------------------------------------------------------------------------
  // transit_prio: low then high transit cells under local high load, on one
  // output and then on all
  // ---------------------------------------------------------------------------
  task automatic test_transit_prio();
    localparam int OUT = 4;
    tx_item  passing[8][6];
    tx_item  low;
    tx_item  oldest;
    tx_item  high[3];
    ref_cell entry;
    int      index;
    tick(16);

    for (int p = 0; p < 3; p++) begin
      for (int k = 0; k < 40; k++) begin
        void'(queue_row(p, 8'h01 << OUT, 1));
      end
    end
    tick(8 * 10);

    // a low cell first, then high cells with an old and with fresh stamps
    low = make_tin_cell(0, 12'h000, 0);
    tin_q[OUT].push_back(low);
    oldest = make_tin_cell(1, 12'h000, 40);
    tin_q[OUT].push_back(oldest);
    for (int k = 0; k < 3; k++) begin
      high[k] = make_tin_cell(1, 12'h000, 1);
      tin_q[OUT].push_back(high[k]);
    end
    while (tin_q[OUT].size() > 0 || tin_cur[OUT] != null) begin
      tick(8);
    end
    tick(8 * 80);

    entry = cell_of(oldest);
    if (entry == null || !entry.delivered[OUT]) begin
      fail("the old high transit cell did not leave under local high load");
    end else if (entry.sent_edge[OUT] != entry.arrive_edge + 8) begin
      fail($sformatf("the old high transit cell waited from edge %0d to %0d", entry.arrive_edge, entry.sent_edge[OUT]));
    end
    for (int k = 0; k < 3; k++) begin
      entry = cell_of(high[k]);
      if (entry == null || !entry.delivered[OUT]) begin
        fail($sformatf("high transit cell %0d held back behind the low transit cell", high[k].id));
      end
    end
    entry = cell_of(low);
    if (entry != null && entry.delivered[OUT]) begin
      index = sent_index(OUT, low.id);
      for (int i = index + 1; i < sent_log[OUT].size(); i++) begin
        if (sent_log[OUT][i].prio) begin
          fail($sformatf("low transit cell left at edge %0d before high cell %0d", entry.sent_edge[OUT], sent_log[OUT][i].id));
          break;
        end
      end
    end
    settle_and_check();

    // every output: a low transit cell waits under local high load while old
    // high transit cells pass it, each at its first output choice
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 24; k++) begin
        void'(queue_row(p, 8'h01 << p, 1));
      end
    end
    tick(8 * 6);
    for (int c = 0; c < 8; c++) begin
      tin_q[c].push_back(make_tin_cell(0, 12'h000, 0));
      for (int k = 0; k < 6; k++) begin
        passing[c][k] = make_tin_cell(1, 12'h000, 40);
        tin_q[c].push_back(passing[c][k]);
      end
    end
    while (!stations_idle()) begin
      tick(8);
    end
    tick(8 * 4);
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 6; k++) begin
        entry = cell_of(passing[c][k]);
        if (entry == null || !entry.delivered[c]) begin
          fail($sformatf("old high transit cell %0d did not leave cout[%0d]", passing[c][k].id, c));
        end else if (entry.sent_edge[c] != entry.arrive_edge + 8) begin
          fail($sformatf("old high transit cell %0d waited on cout[%0d] from edge %0d to %0d", entry.id, c,
                         entry.arrive_edge, entry.sent_edge[c]));
        end
      end
    end
    settle_and_check();
  endtask

  // Every output holds one local cell behind nack_in. An older transit cell of
  // the same priority then wins the pick and breaks at beat 2 or 3 before the
  // decision, so the local cell must take that slot.
  task automatic fallback_round(bit prio, int even_beat);
    longint  base;
    tx_item  waiting[8];
    tx_item  broken[8];
    ref_cell entry;

    to_phase(0);
    base = e_now + 1 + 8 * 8 + 4;
    for (int c = 0; c < 8; c++) begin
      nack_from[c] = e_now + 1;
      nack_until[c] = base - 4;
      waiting[c] = queue_row(c, 8'h01 << c, prio);
      broken[c] = make_tin_cell(prio, 12'h000, 40);
      broken[c].valid_drop = c % 2 == 0 ? even_beat : 5 - even_beat;
      broken[c].at_edge = base;
      tin_q[c].push_back(broken[c]);
    end
    wait_edge(base + 8 * 3);

    for (int c = 0; c < 8; c++) begin
      entry = cell_of(waiting[c]);
      if (entry == null || !entry.written[c] || model.queued_edge(entry, c) > base + 8) begin
        fail($sformatf("bench: local cell %0d was not queued on output %0d before edge %0d", waiting[c].id, c, base + 8));
      end else if (!entry.delivered[c] || entry.sent_edge[c] != base + 8) begin
        fail($sformatf("cout[%0d] did not send local cell %0d at edge %0d in place of transit cell %0d broken at beat %0d",
                       c, entry.id, base + 8, broken[c].id, broken[c].valid_drop));
      end
      entry = cell_of(broken[c]);
      if (entry != null && entry.delivered[c]) begin
        fail($sformatf("cout[%0d] sent transit cell %0d broken at beat %0d", c, entry.id, broken[c].valid_drop));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // errors: header CRC, framing, no local bit, on row ports and transit links,
  // transit breaks before and after the output choice, local heads in place of
  // broken transit picks, broken cells on both planes
  // ---------------------------------------------------------------------------
  task automatic test_errors();
    localparam int SEND_OUT = 5;
    tx_item  item;
    tx_item  waited_nack;
    tx_item  waited_local[2];
    tx_item  broken_broadcast[$];
    longint  base;
    tx_item  good;
    tx_item  first_bad;
    ref_cell entry;
    ref_cell bad;
    tick(16);

    // ten CRC errors in a row, then a good cell, on port 3
    for (int k = 0; k < 10; k++) begin
      item = queue_row(3, 8'h02, k % 2);
      corrupt_crc(item);
      if (k == 0) begin
        first_bad = item;
      end
    end
    good = queue_row(3, 8'h02, 0);

    // no local bit, on port 4
    for (int k = 0; k < 5; k++) begin
      void'(queue_row(4, 8'h00, k % 2));
    end
    void'(queue_row(4, 8'h10, 1));

    // broken cells to two outputs, on port 2
    item = queue_row(2, 8'h22, 0);
    item.valid_drop = 1;
    void'(queue_row(2, 8'h22, 1));
    item = queue_row(2, 8'h22, 1);
    item.valid_drop = 5;
    item = queue_row(2, 8'h22, 0);
    item.valid_drop = 7;
    void'(queue_row(2, 8'h20, 0));
    item = queue_row(2, 8'h22, 0);
    item.soc_at = 3;
    void'(queue_row(2, 8'h02, 1));

    // transit link on column 6
    item = make_tin_cell(0, 12'h010);
    tin_q[6].push_back(item);
    item = make_tin_cell(1, 12'h011);
    corrupt_crc(item);
    tin_q[6].push_back(item);
    tin_q[6].push_back(make_tin_cell(1, 12'h012));
    item = make_tin_cell(0, 12'h013);
    item.valid_drop = 1;
    tin_q[6].push_back(item);
    tin_q[6].push_back(make_tin_cell(0, 12'h014));
    item = make_tin_cell(1, 12'h015);
    item.valid_drop = 5;
    tin_q[6].push_back(item);
    tin_q[6].push_back(make_tin_cell(1, 12'h016));
    item = make_tin_cell(0, 12'h017);
    item.soc_at = 2;
    tin_q[6].push_back(item);
    tin_q[6].push_back(make_tin_cell(0, 12'h018));
    item = make_tin_cell(1, 12'h020);
    item.valid_drop = 2;
    tin_q[6].push_back(item);
    item = make_tin_cell(1, 12'h021);
    item.valid_drop = 3;
    tin_q[6].push_back(item);
    tin_q[6].push_back(make_tin_cell(1, 12'h022));
    item = make_tin_cell(0, 12'h023);
    item.soc_at = 5;
    tin_q[6].push_back(item);
    tin_q[6].push_back(make_tin_cell(0, 12'h024));

    while (row_q[2].size() > 0 || row_q[3].size() > 0 || row_q[4].size() > 0 || tin_q[6].size() > 0) begin
      tick(8);
    end
    tick(8 * 4);

    // misaligned starts: alone on port 5 at phase 3, on the link at phase 1
    to_phase(2);
    item = make_row_cell(8'h08, 0);
    item.at_edge = e_now + 2;
    row_q[5].push_back(item);
    void'(queue_row(5, 8'h08, 0));
    to_phase(0);
    item = make_tin_cell(1, 12'h019);
    item.at_edge = e_now + 2;
    tin_q[6].push_back(item);
    tin_q[6].push_back(make_tin_cell(1, 12'h01A));
    while (row_q[5].size() > 0 || tin_q[6].size() > 0) begin
      tick(8);
    end
    tick(8 * 4);

    // transit cells that break at beat 4 and at their last beat while the output is idle
    item = make_tin_cell(0, 12'h01B);
    item.valid_drop = 7;
    tin_q[7].push_back(item);
    tin_q[7].push_back(make_tin_cell(0, 12'h01C));
    item = make_tin_cell(1, 12'h01D);
    item.valid_drop = 4;
    tin_q[7].push_back(item);
    tin_q[7].push_back(make_tin_cell(1, 12'h01E));
    while (tin_q[7].size() > 0) begin
      tick(8);
    end
    tick(8 * 4);

    // a cell held by nack_in at its first output choice is not chosen before its break at beat 5
    to_phase(4);
    base = e_now + 1 + 16;
    nack_from[0] = base - 8;
    nack_until[0] = base + 4;
    item = make_tin_cell(0, 12'h030);
    item.at_edge = base;
    tin_q[0].push_back(item);
    waited_nack = make_tin_cell(0, 12'h031);
    waited_nack.valid_drop = 5;
    waited_nack.at_edge = base + 8;
    tin_q[0].push_back(waited_nack);
    item = make_tin_cell(0, 12'h032);
    item.at_edge = base + 16;
    tin_q[0].push_back(item);

    // cells that wait behind local high cells break at beat 6 and 4 before their choice
    nack_level[2] = 1;
    for (int k = 0; k < 4; k++) begin
      void'(queue_row(0, 8'h04, 1));
    end
    tick(8 * 8);
    to_phase(0);
    nack_level[2] = 0;
    base = e_now + 1 + 4;
    waited_local[0] = make_tin_cell(0, 12'h033);
    waited_local[0].valid_drop = 6;
    waited_local[0].at_edge = base;
    tin_q[2].push_back(waited_local[0]);
    waited_local[1] = make_tin_cell(1, stamp_of(ct_of(base) + 200, 0));
    waited_local[1].valid_drop = 4;
    waited_local[1].at_edge = base + 8;
    tin_q[2].push_back(waited_local[1]);
    item = make_tin_cell(0, 12'h034);
    item.at_edge = base + 16;
    tin_q[2].push_back(item);
    while (tin_q[0].size() > 0 || tin_q[2].size() > 0 || row_q[0].size() > 0) begin
      tick(8);
    end
    tick(8 * 8);
    entry = cell_of(waited_nack);
    if (entry == null || entry.delivered[0]) begin
      fail("transit cell broken at beat 5 after waiting for nack_in was sent");
    end
    for (int k = 0; k < 2; k++) begin
      entry = cell_of(waited_local[k]);
      if (entry == null || entry.delivered[2]) begin
        fail($sformatf("transit cell broken at beat %0d behind local high cells was sent", waited_local[k].valid_drop));
      end
    end

    // broken broadcast cells against good ones, so that every bank gets a broken cell on each plane
    for (int k = 0; k < 4; k++) begin
      tx_item rival;
      to_phase(0);
      base = e_now + 1 + 8;
      item = make_row_cell(8'hFF, k % 2);
      item.at_edge = base;
      item.valid_drop = k < 2 ? 1 : 5;
      rival = make_row_cell(8'hFF, k % 2);
      rival.at_edge = base;
      row_q[k < 2 ? 6 : 7].push_back(item);
      row_q[k < 2 ? 7 : 6].push_back(rival);
      broken_broadcast.push_back(item);
      tick(8 * 6);
    end
    for (int o = 0; o < 8; o++) begin
      bit on_plane[2];
      on_plane[0] = 0;
      on_plane[1] = 0;
      foreach (broken_broadcast[i]) begin
        entry = cell_of(broken_broadcast[i]);
        if (entry != null && entry.written[o]) begin
          on_plane[phase_of(entry.write_edge[o]) == 7 ? 0 : 1] = 1;
        end
      end
      if (!on_plane[0] || !on_plane[1]) begin
        fail($sformatf("bank %0d did not get a broken cell on both planes (plane 0 %b, plane 1 %b)", o, on_plane[0],
                       on_plane[1]));
      end
    end

    // the port with ten CRC errors must not have stalled
    entry = cell_of(good);
    bad = cell_of(first_bad);
    if (entry == null || bad == null) begin
      fail("the good cell after ten CRC errors was not sent");
    end else if (entry.arrive_edge != bad.arrive_edge + 80) begin
      fail($sformatf("port 3 sent its good cell %0d edges after the first of ten CRC errors, expected 80",
                     entry.arrive_edge - bad.arrive_edge));
    end
    settle_and_check();

    // local heads in place of transit picks broken at beat 2 and 3
    for (int k = 0; k < 4; k++) begin
      fallback_round(k / 2, 2 + k % 2);
    end

    // a sending bank gets a broken cell on each plane in twelve cell times, so
    // it frees three cells in each of them, and then fills up with low cells
    nack_level[SEND_OUT] = 1;
    for (int k = 0; k < 32; k++) begin
      void'(queue_row(k % 2, 8'h01 << SEND_OUT, 0));
    end
    while (!stations_idle()) begin
      tick(8);
    end
    tick(8 * 4);
    to_phase(0);
    base = e_now + 1 + 8 * 3;
    nack_level[SEND_OUT] = 0;
    for (int k = 0; k < 12; k++) begin
      for (int p = 2; p < 4; p++) begin
        item = make_row_cell(8'h01 << SEND_OUT, k % 2);
        item.at_edge = base + 8 * k;
        item.valid_drop = 1;
        row_q[p].push_back(item);
      end
    end
    while (!stations_idle() || owed_cells() > 0) begin
      tick(8);
    end
    nack_level[SEND_OUT] = 1;
    for (int p = 4; p < 8; p++) begin
      for (int k = 0; k < 40; k++) begin
        void'(queue_row(p, 8'h01 << SEND_OUT, 0));
      end
    end
    tick(8 * 100);
    settle_and_check();
  endtask

  // ---------------------------------------------------------------------------
  // resets: presetn alone and rst_n alone in mid-traffic, first accesses after,
  // and a two-edge rst_n
  // ---------------------------------------------------------------------------
  // Row port p sent its first cell at R + 8 and transit column p at R + 12
  task automatic check_first_cells(longint release_at, tx_item first_row[8], tx_item first_tin[8]);
    ref_cell entry;
    wait_edge(release_at + 15);
    for (int p = 0; p < 8; p++) begin
      entry = cell_of(first_row[p]);
      if (entry == null || entry.arrive_edge != release_at + 8) begin
        fail($sformatf("row port %0d did not send its cell at R + 8", p));
      end
      entry = cell_of(first_tin[p]);
      if (entry == null || entry.arrive_edge != release_at + 12) begin
        fail($sformatf("transit column %0d did not start at R + 12", p));
      end
    end
  endtask

  // Every counter after a reset followed by the first cells alone: one stored
  // cell per row port, one transit cell per column, two cells out of each bank
  task automatic check_counters_after_first_cells();
    logic [11:0] base[10];
    int          expected[10];
    string       name[10];
    logic [31:0] data;

    base     = '{A_IN_CELLS, A_IN_CRC, A_IN_FRAME, A_IN_OVERFLOW, A_IN_IGNORED,
                 A_BANK_TX, A_BANK_TIN, A_BANK_TIN_ERR, A_BANK_PUSHOUT, A_BANK_BROKEN};
    expected = '{1, 0, 0, 0, 0, 2, 1, 0, 0, 0};
    name     = '{"IN_CELLS", "IN_CRC", "IN_FRAME", "IN_OVERFLOW", "IN_IGNORED",
                 "BANK_TX", "BANK_TIN", "BANK_TIN_ERR", "BANK_PUSHOUT", "BANK_BROKEN"};
    for (int r = 0; r < 10; r++) begin
      for (int i = 0; i < 8; i++) begin
        apb_read(base[r] + 12'(32 * i), data);
        if (data !== 32'(expected[r])) begin
          fail($sformatf("%s[%0d] reads %0d after rst_n and the first cells, expected %0d", name[r], i, data,
                         expected[r]));
        end
      end
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit          err;
    int          status;
    longint      release_at;
    tx_item      first_row[8];
    tx_item      first_tin[8];
    tx_item      item;

    write_cfg(1, 2, 3);
    gen_columns = 4'b0010;
    stamp_gstep_up = 3;
    tick(16);
    start_row_traffic(2, 30, 20, 8'hFF, -1);
    start_tin_traffic(1, 30, 2, -1);
    tick(8 * 24);

    // presetn alone, with a read in progress
    fork
      begin
        apb_access(0, A_BANK_TX, '0, data, err, status);
      end
      begin
        wait (penable === 1'b1);
        @(negedge pclk);
        presetn = 0;
        repeat (3) @(negedge pclk);
        presetn = 1;
      end
    join
    apb_expect(A_CFG, 32'h0000_0321, "CFG in the first access after presetn");
    tick(8 * 8);

    // rst_n alone in mid-traffic, at phase 3
    to_phase(3);
    rst_req = 0;
    tick(1);

    // cells offered while in reset are not taken
    item = make_row_cell(8'h01, 0);
    item.at_edge = e_now + 20;
    row_q[1].push_back(item);
    item = make_tin_cell(0, 12'h001);
    item.at_edge = e_now + 30;
    tin_q[2].push_back(item);

    // APB during rst_n: setup phases at least four pclk edges after L
    while ($realtime <= l_time + period_ns / 2.0) begin
      @(posedge pclk);
    end
    repeat (4) @(posedge pclk);
    apb_hold_for_reset = 0;
    apb_expect_error(0, A_IN_CELLS, '0, "read during rst_n");
    apb_expect(A_ID, ID_VALUE, "ID during rst_n");
    apb_expect_error(1, A_CFG, 32'h0000_0012, "write during rst_n");
    apb_expect_error(0, A_CFG, '0, "read of CFG during rst_n");
    apb_hold_for_reset = 1;
    while (e_now + 1 < l_edge + 140) begin
      tick(1);
    end

    // starts around R on the upper ports and links are refused as well
    for (int p = 4; p < 8; p++) begin
      item = make_row_cell(8'h01, 0, 4'b0001);
      item.at_edge = l_edge + 160 - 3;
      item.soc_mask = 8'hFF;
      row_q[p].push_back(item);
      item = make_tin_cell(1, 12'h000);
      item.at_edge = l_edge + 160 - 7;
      item.soc_mask = 8'hFF;
      tin_q[p].push_back(item);
    end
    while (e_now + 1 < l_edge + 160) begin
      tick(1);
    end

    // release with a row cell at R + 8 on every port and a transit cell at R + 12 on every column
    release_at = e_now + 1;
    for (int p = 0; p < 8; p++) begin
      first_row[p] = make_row_cell(8'h01 << ((p + 3) % 8), p % 2, 4'b0001);
      first_row[p].not_before = release_at + 8;
      // nack_out may stay high through R + 7, so this start ignores it
      first_tin[p] = make_tin_cell(p % 2, 12'h000, 0);
      first_tin[p].at_edge = release_at + 12;
      // a cell at R itself is sampled before R + 8 and must be refused
      if (p < 4) begin
        item = make_row_cell(8'h01, 0, 4'b0001);
        item.at_edge = release_at;
        row_q[p].push_back(item);
        item = make_tin_cell(1, 12'h000);
        item.at_edge = release_at + 4;
        tin_q[p].push_back(item);
      end else begin
        item = make_tin_cell(0, 12'h000);
        item.at_edge = release_at + 1;
        item.soc_mask = 8'h7F;
        tin_q[p].push_back(item);
      end
      row_q[p].push_back(first_row[p]);
      tin_q[p].push_back(first_tin[p]);
    end
    gen_columns = 4'b0001;
    stamp_gstep_up = 0;
    rst_req = 1;
    wait_edge(release_at + 8);
    while (nack_out !== 8'h00 && e_now < release_at + 40) begin
      tick(1);
    end
    $display("nack_out first all low at R + %0d", e_now - release_at);
    check_first_cells(release_at, first_row, first_tin);

    // first accesses after R + 8: defaults
    repeat (5) @(posedge pclk);
    apb_expect(A_CFG, 32'h0, "CFG after rst_n");
    tick(8 * 16);
    check_all_counters();

    // rst_n low for the minimum of two edges in mid-traffic, the first at
    // phase 0, so that the banks take it just before beat 0 of a cell is due on
    // cout. Starts on every beat of the links put transit errors into the same
    // edges. None of them may count after the reset, and the first cells are
    // taken at R + 8 and R + 12 as after a long reset. +reset_edges=1 makes
    // this pulse one edge long, which the reset width check must flag.
    start_row_traffic(2, 30, 20, 8'hFF, -1);
    start_tin_traffic(1, 30, 2, -1);
    tick(8 * 16);
    to_phase(0);
    rst_req = 0;
    tick(1);
    for (int c = 0; c < 8; c++) begin
      item = make_tin_cell(0, 12'h000);
      item.at_edge = e_now + 1;
      item.soc_mask = 8'hFF;
      tin_q[c].push_back(item);
    end
    tick(reset_edges - 1);
    release_at = e_now + 1;
    for (int p = 0; p < 8; p++) begin
      first_row[p] = make_row_cell(8'h01 << ((p + 3) % 8), p % 2, 4'b0001);
      first_row[p].not_before = release_at + 8;
      first_tin[p] = make_tin_cell(p % 2, 12'h000, 0);
      first_tin[p].at_edge = release_at + 12;
      // refused start at R
      if (p < 4) begin
        item = make_row_cell(8'h01, 0, 4'b0001);
        item.at_edge = release_at;
        row_q[p].push_back(item);
      end
      row_q[p].push_back(first_row[p]);
      tin_q[p].push_back(first_tin[p]);
    end
    rst_req = 1;
    check_first_cells(release_at, first_row, first_tin);
    drain();
    check_counters_after_first_cells();

    // traffic again, then rst_n while an APB read waits for the clk domain
    start_row_traffic(2, 30, 20, 8'hFF, -1);
    start_tin_traffic(1, 30, 2, -1);
    tick(8 * 16);
    apb_wait_for_reset();
    apb_hold_for_reset = 0;
    fork
      begin
        apb_access(0, A_IN_CELLS + 12'h020, '0, data, err, status);
      end
      begin
        // rst_n falls two clk edges after the setup phase is sampled
        wait (psel === 1'b1);
        @(posedge pclk);
        @(edge_done);
        rst_req = 0;
      end
    join
    if (status != 0) begin
      fail("APB read waiting for the clk domain did not complete after rst_n fell");
    end else if (!err || data !== 32'h0) begin
      fail($sformatf("APB read waiting when rst_n fell gave pslverr %b data %h, expected 1 and 0", err, data));
    end
    apb_hold_for_reset = 1;
    tick(40);
    rst_req = 1;
    wait_edge(e_now + 16);
    gen_columns = 4'b0001;
    stamp_gstep_up = 0;
    repeat (5) @(posedge pclk);
    start_row_traffic(2, 30, 20, 8'hFF, 40);
    start_tin_traffic(1, 30, 2, 40);
    tick(8 * 40);
    stop_traffic();
    settle_and_check();

    credit_resets();
  endtask

  // ---------------------------------------------------------------------------
  // Credits across short rst_n pulses: the row stations count every pulse from
  // R and spend all that they count
  // ---------------------------------------------------------------------------
  // Busy rows whose credits fall due every few cycles, from stored cells
  // leaving, cells dropped for CRC and misaligned starts
  function automatic void start_credit_traffic();
    start_row_traffic(1, 20, 20, 8'hFF, -1);
    for (int p = 0; p < 8; p++) begin
      row_gen[p].crc_pct = 25;
      row_gen[p].misaligned_pct = 50;
    end
  endfunction

  task automatic credit_resets();
    localparam int OUT = 3;
    logic [31:0] data;
    int          last;
    int          rounds;

    gen_columns = 4'b0001;
    stamp_gstep_up = 0;
    credit_lead = 64'h7FFF_FFFF_FFFF;

    // widths of 2 to 4 edges, L at every phase for each
    rounds = 24;
    for (int k = 0; k < rounds; k++) begin
      start_credit_traffic();
      tick(8 * (6 + k % 4));
      to_phase((3 * k) % 8);
      rst_req = 0;
      tick(2 + k % 3);
      rst_req = 1;
      start_credit_traffic();
      tick(8 * 3);
    end
    stop_traffic();
    settle_and_check();

    // a two-edge pulse, then every station fills bank OUT while cout[OUT] is
    // stopped, so that each port's buffer is blocked by a full bank and its
    // station spends its last credit
    start_credit_traffic();
    tick(8 * 8);
    to_phase(1);
    rst_req = 0;
    tick(2);
    rst_req = 1;
    nack_level[OUT] = 1;
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 28; k++) begin
        void'(queue_row(p, 8'h01 << OUT, 0));
      end
    end
    last = -1;
    while (last != probe_writes[OUT]) begin
      last = probe_writes[OUT];
      tick(8 * 12);
    end
    for (int p = 0; p < 8; p++) begin
      if (credits[p] != 0) begin
        fail($sformatf("row port %0d holds %0d credits with bank %0d full", p, credits[p], OUT));
      end
      apb_read(A_IN_OVERFLOW + 12'(32 * p), data);
      if (data !== 32'h0) begin
        fail($sformatf("IN_OVERFLOW[%0d] reads %0d after a two-edge rst_n, with the station obeying its credits", p,
                       data));
      end
    end
    nack_level[OUT] = 0;
    settle_and_check(8'hFF, 4000);
    $display("credits over %0d short rst_n pulses: first pulse after R at R + %0d at the earliest", rounds + 1,
             credit_lead);
    if (credit_lead < 11) begin
      fail($sformatf("row_credit pulse at R + %0d, before any cell taken at R + 8 could return one", credit_lead));
    end
  endtask

  // ---------------------------------------------------------------------------
  // apb: register map, counters, writes against events, column and gstep
  // changes in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic test_apb();
    logic [31:0] data;
    logic [11:0] address;
    longint      from;
    longint      to;
    int          low;
    int          high;
    tx_item      probe_cells[$];
    ref_cell     entry;
    logic [11:0] unmapped[$];

    // map
    apb_expect(A_ID, ID_VALUE, "ID");
    apb_expect(A_CFG, 32'h0, "CFG default");
    write_cfg(3, 2, 1);
    apb_expect(A_CFG, 32'h0000_0123, "CFG");
    apb_write(A_CFG, 32'hFFFF_FFFF);
    model.cfg_write(3, 7, ct_of(e_now), ct_of(e_now) + 1);
    apb_expect(A_CFG, 32'h0000_0433, "CFG with every bit written");
    apb_expect(A_CFG | 12'h003, 32'h0000_0433, "CFG with paddr[1:0] set");
    apb_expect(A_ID | 12'h002, ID_VALUE, "ID with paddr[1:0] set");
    write_cfg(0, 0, 0);
    apb_expect_error(1, A_ID, 32'h1234_5678, "write to ID");
    apb_expect(A_ID, ID_VALUE, "ID after a write");
    unmapped.push_back(12'h008);
    unmapped.push_back(12'h0FC);
    unmapped.push_back(12'h114);
    unmapped.push_back(12'h11C);
    unmapped.push_back(12'h134);
    unmapped.push_back(12'h214);
    unmapped.push_back(12'h2F8);
    unmapped.push_back(12'h300);
    unmapped.push_back(12'h400);
    unmapped.push_back(12'hFFC);
    foreach (unmapped[i]) begin
      apb_expect_error(0, unmapped[i], '0, "read of an unmapped address");
      apb_expect_error(1, unmapped[i], 32'hFFFF_FFFF, "write to an unmapped address");
    end

    // every counter takes its own value, bits 31:16 read zero
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 5; k++) begin
        address = 12'h100 + 12'(32 * i + 4 * k);
        apb_write(address, 32'hA5A5_0000 | 32'(i * 16 + k));
        model.set_counter(address, i * 16 + k);
        address = 12'h200 + 12'(32 * i + 4 * k);
        apb_write(address, 32'h5A5A_0000 | 32'(256 + i * 16 + k));
        model.set_counter(address, 256 + i * 16 + k);
      end
    end
    check_all_counters();
    for (int p = 0; p < 8; p++) begin
      model.pushout_seen[p] = 256 + p * 16 + 3;
    end
    for (int i = 0; i < 8; i++) begin
      apb_expect(A_BANK_PUSHOUT + 12'(32 * i), 32'(256 + i * 16 + 3), $sformatf("BANK_PUSHOUT[%0d]", i));
    end

    // wrap at 65535
    apb_write(A_BANK_TIN_ERR + 12'(32 * 7), 32'h0000_FFFF);
    model.set_counter(A_BANK_TIN_ERR + 12'(32 * 7), 16'hFFFF);
    begin
      tx_item bad;
      bad = make_tin_cell(0, 12'h000);
      corrupt_crc(bad);
      tin_q[7].push_back(bad);
    end
    apb_write(A_IN_IGNORED + 12'(32 * 5), 32'h0000_FFFF);
    model.set_counter(A_IN_IGNORED + 12'(32 * 5), 16'hFFFF);
    void'(queue_row(5, 8'h00, 0));
    tick(8 * 6);
    check_counter(A_BANK_TIN_ERR + 12'(32 * 7), "BANK_TIN_ERR[7] after wrap");
    check_counter(A_IN_IGNORED + 12'(32 * 5), "IN_IGNORED[5] after wrap");

    // counter writes while its events run, one transit cell per cell time
    start_tin_traffic(1, 30, 2, -1, 8'b0000_1000);
    tick(8 * 6);
    for (int k = 0; k < 6; k++) begin
      address = (k % 2 == 0) ? A_BANK_TX + 12'(32 * 3) : A_BANK_TIN + 12'(32 * 3);
      tick($urandom_range(12, 1));
      from = e_now;
      apb_write(address, 32'(1000 * (k + 1)));
      to = e_now;
      tick(8 * 3);
      stop_traffic();
      while (!stations_idle() || owed_cells() > 0) begin
        tick(8);
      end
      tick(24);
      apb_read(address, data);
      // events counted after the write: at least those after its completion, at most those after its start
      low = sent_between(3, to + 16, e_now + 1);
      high = sent_between(3, from - 16, e_now + 1);
      if (int'(data) - 1000 * (k + 1) < low || int'(data) - 1000 * (k + 1) > high) begin
        fail($sformatf("counter %h written %0d during traffic reads %0d, expected %0d more to %0d more", address,
                       1000 * (k + 1), data, low, high));
      end
      model.set_counter(address, data);
      start_tin_traffic(1, 30, 2, -1, 8'b0000_1000);
    end
    stop_traffic();
    while (!stations_idle() || owed_cells() > 0) begin
      tick(8);
    end
    tick(24);

    // column change in mid-traffic, with cells stored under the old column
    for (int c = 0; c < 4; c++) begin
      nack_level[c] = 1;
    end
    gen_columns = 4'b0001;
    start_row_traffic(2, 30, 20, 8'h0F, -1);
    tick(8 * 20);
    gen_columns = 4'b0011;
    tick(8 * 4);
    write_cfg(1, 0, 0);
    tick(8 * 4);
    gen_columns = 4'b0010;
    start_row_traffic(2, 30, 20, 8'hFF, -1);
    tick(8 * 10);
    for (int c = 0; c < 4; c++) begin
      nack_level[c] = 0;
    end
    tick(8 * 20);
    stop_traffic();
    while (!stations_idle()) begin
      tick(8);
    end

    // gstep written late: stamps follow the running cell-time counter
    write_cfg(1, 0, 3);
    tick(8 * 3);
    for (int k = 0; k < 6; k++) begin
      probe_cells.push_back(queue_row(k, 8'h01 << k, k % 2, e_now + 1 + 8 * 2 * k));
    end
    tick(8 * 16);
    write_cfg(1, 0, 7);
    tick(8 * 3);
    for (int k = 0; k < 6; k++) begin
      probe_cells.push_back(queue_row(k + 1, 8'h01 << (k + 2), k % 2, e_now + 1 + 8 * 3 * k));
    end
    tick(8 * 24);
    foreach (probe_cells[i]) begin
      entry = cell_of(probe_cells[i]);
      if (entry == null) begin
        fail($sformatf("gstep probe cell %0d not sent", probe_cells[i].id));
      end else begin
        for (int o = 0; o < 8; o++) begin
          if (entry.outputs[o] && !entry.written[o]) begin
            fail($sformatf("gstep probe cell %0d: no beat-0 write seen in bank %0d", entry.id, o));
          end
        end
      end
    end
    settle_and_check();

    // writes around short rst_n pulses
    reset_write_sweep(2, 64);
    reset_write_sweep(3, 32);
    reset_write_sweep(4, 32);
  endtask

  // ---------------------------------------------------------------------------
  // Writes around a short rst_n: one CFG or counter write per reset, with its
  // setup phase from before L to past four pclk edges after R + 8. One that
  // ends with pslverr has no effect, one that ends normally has, and from four
  // pclk edges after R + 8 every write ends normally. A write set up before L
  // may be served before the reset clears it, so it reads 0 either way.
  // ---------------------------------------------------------------------------
  task automatic reset_write_sweep(int low_edges, int trials);
    real     clk_period;
    realtime start;
    int      early_done;
    int      early_err;
    int      err_from;
    int      err_to;
    int      err_to_r8;
    int      done_from;
    int      done_from_r8;

    tick(1);
    start = $realtime;
    tick(1);
    clk_period = $realtime - start;
    early_done = 0;
    early_err = 0;
    err_from = 1000;
    err_to = -1000;
    err_to_r8 = -1000;
    done_from = 1000;
    done_from_r8 = 1000;

    for (int trial = 0; trial < trials; trial++) begin
      longint      planned_l;
      realtime     time_l;
      realtime     time_r8;
      realtime     time_setup;
      real         slack;
      real         after_l;
      int          setup_ps;
      int          edges_l;
      int          edges_r8;
      logic [11:0] address;
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] expected;
      bit          err;
      int          status;

      // Setup phase from 12 clk periods before L to 27 after R + 8, at an odd
      // picosecond so that no pclk edge meets a clk edge
      setup_ps = int'((-12.0 + real'(low_edges + 47) * (real'(trial) + 0.5) / real'(trials)) * clk_period * 1000.0);
      setup_ps = setup_ps | 1;
      address = trial % 2 == 0 ? A_CFG : A_IN_OVERFLOW + 12'(32 * (trial / 2 % 8));
      value = trial % 2 == 0 ? 32'h0000_0422 : 32'h0000_1F47;
      tick(1);
      planned_l = e_now + 19 + (setup_ps < 0 ? -setup_ps / int'(clk_period * 1000.0) + 1 : 0);
      time_l = $realtime + clk_period / 2.0 + real'(planned_l - e_now) * clk_period;
      time_r8 = time_l + real'(low_edges + 8) * clk_period;
      time_setup = time_l + real'(setup_ps) / 1000.0;

      // shift pclk so that a rising edge falls at time_setup
      @(negedge pclk);
      slack = time_setup - $realtime - 7.5;
      if (slack < 5.0) begin
        fail("bench: no time to shift pclk before the write");
      end
      pclk_stretch = slack - 5.0 * $floor(slack / 5.0) + 0.0004;
      @(negedge pclk);

      fork
        begin
          wait_edge(planned_l);
          rst_req = 0;
          wait_edge(planned_l + low_edges);
          rst_req = 1;
          tick(1);
        end
        begin
          while ($realtime < time_setup - 7.51) begin
            @(negedge pclk);
          end
          apb_hold_for_reset = 0;
          apb_access(1, address, value, data, err, status);
          apb_hold_for_reset = 1;
        end
      join
      if (l_edge != planned_l || r_edge != planned_l + low_edges) begin
        fail($sformatf("bench: rst_n low from edge %0d to %0d, planned from %0d", l_edge, r_edge, planned_l));
      end
      after_l = (apb_setup_time - time_l) / clk_period;
      edges_l = int'($ceil((apb_setup_time - time_l) / 5.0));
      edges_r8 = int'($ceil((apb_setup_time - time_r8) / 5.0));
      if (status != 0) begin
        fail($sformatf("write to %h around a %0d-edge rst_n did not complete", address, low_edges));
      end

      // read back after R + 48
      wait_edge(r_edge + 48);
      apb_read(address, data);
      expected = (after_l < 0.0 || err) ? 32'h0 : value;
      if (data !== expected) begin
        fail($sformatf("%0d-edge rst_n: write of %h to %h set up %.2f clk periods after L ended %s and reads %h",
                       low_edges, value, address, after_l, err ? "with pslverr" : "normally", data));
      end
      if (err && edges_r8 >= 4) begin
        fail($sformatf("%0d-edge rst_n: write to %h set up at pclk edge %0d after R + 8 ended with pslverr", low_edges,
                       address, edges_r8));
      end

      // setup phases of each outcome, in pclk edges
      if (after_l < 0.0) begin
        early_err += err;
        early_done += !err;
      end else if (err) begin
        err_from = edges_l < err_from ? edges_l : err_from;
        err_to = edges_l > err_to ? edges_l : err_to;
        err_to_r8 = edges_r8 > err_to_r8 ? edges_r8 : err_to_r8;
      end else begin
        done_from = edges_l < done_from ? edges_l : done_from;
        done_from_r8 = edges_r8 < done_from_r8 ? edges_r8 : done_from_r8;
      end
    end
    $display("%0d-edge rst_n: writes set up before L ended normally %0d and with pslverr %0d times", low_edges,
             early_done, early_err);
    $display("%0d-edge rst_n: pslverr at pclk edges L + %0d to L + %0d (R + 8 + %0d), normal from L + %0d (R + 8 + %0d)",
             low_edges, err_from, err_to, err_to_r8, done_from, done_from_r8);
  endtask

  // ---------------------------------------------------------------------------
  // stamps: tie counter at n = 1, 3 and 2 on every output, heads one stamp
  // step apart, stamp wrap and stamps 2048 apart with g = 0
  // ---------------------------------------------------------------------------
  task automatic tie_round(int position, int transit_cells, string label);
    longint  start;
    longint  window_edge;
    tx_item  locals[$];
    int      ties;
    int      local_ties;
    ref_cell entry;

    write_cfg(0, position, 4);
    stamp_gstep_up = 4;
    for (int c = 0; c < 8; c++) begin
      nack_level[c] = 1;
    end

    // broadcast cells from two inputs, all granted in one stamp step of 16 cell times
    start = ct_of(e_now) + 16;
    start = start - start % 16 + 16;
    wait_edge(r_edge + 8 + 8 * (start + 1));
    window_edge = e_now + 1;
    for (int k = 0; k < 6; k++) begin
      locals.push_back(queue_row(0, 8'hFF, 1, window_edge + 8 * k));
      locals.push_back(queue_row(1, 8'hFF, 1, window_edge + 8 * k));
    end
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < transit_cells; k++) begin
        tin_q[c].push_back(make_tin_cell(1, stamp_of(start, 4)));
      end
    end
    wait_edge(window_edge + 8 * 12);
    foreach (locals[i]) begin
      entry = cell_of(locals[i]);
      for (int c = 0; c < 8; c++) begin
        if (entry == null || !entry.written[c]) begin
          fail($sformatf("%s: local cell %0d not in bank %0d", label, locals[i].id, c));
        end else if (entry.write_stamp[c] != stamp_of(start, 4)) begin
          fail($sformatf("%s: local cell %0d stamped %0d in bank %0d, expected %0d", label, entry.id,
                         entry.write_stamp[c], c, stamp_of(start, 4)));
        end
      end
    end

    for (int c = 0; c < 8; c++) begin
      tie_log[c].delete();
      nack_level[c] = 0;
    end
    tie_columns = 8'hFF;
    while (!stations_idle() || owed_cells() > 0) begin
      tick(8);
    end
    tie_columns = 8'h00;
    tick(8 * 2);

    for (int c = 0; c < 8; c++) begin
      ties = 0;
      local_ties = 0;
      foreach (tie_log[c][i]) begin
        bit expect_local;
        expect_local = tie_count[c] == 0;
        if (tie_log[c][i] != expect_local) begin
          fail($sformatf("%s: cout[%0d] tie %0d chose the %s cell, the tie counter (%0d) wants the %s cell", label, c,
                         i, tie_log[c][i] ? string'("local") : string'("transit"), tie_count[c],
                         expect_local ? string'("local") : string'("transit")));
        end
        tie_count[c] = tie_count[c] >= position ? 0 : tie_count[c] + 1;
        ties++;
        local_ties += tie_log[c][i];
      end
      $display("%s: cout[%0d] %0d ties, %0d won by the local cell, tie counter left at %0d", label, c, ties,
               local_ties, tie_count[c]);
      if (ties < 6) begin
        fail($sformatf("%s: cout[%0d] only %0d ties seen", label, c, ties));
      end
    end
  endtask

  // Local and transit heads one stamp step apart on every output. The high
  // local cell is granted in cell time k = residue (mod 32) and the low one in
  // k + 1, so that the low five stamp bits run through 11101 to 00010.
  task automatic order_round(int residue, int high_diff, int low_diff);
    tx_item      high_local[8];
    tx_item      low_local[8];
    tx_item      high_transit[8];
    tx_item      low_transit[8];
    ref_cell     entry;
    longint      k;
    longint      e0;
    int          a;
    int          b;
    logic [11:0] stamp;

    for (int c = 0; c < 8; c++) begin
      nack_level[c] = 1;
    end
    k = ct_of(e_now) + 2;
    while (k % 32 != residue) begin
      k++;
    end
    e0 = r_edge + 8 + 8 * k;
    for (int p = 0; p < 8; p++) begin
      high_local[p] = queue_row(p, 8'h01 << p, 1, e0);
      low_local[(p + 4) % 8] = queue_row(p, 8'h01 << ((p + 4) % 8), 0, e0 + 8);
    end
    wait_edge(e0 + 8 * 5);
    for (int o = 0; o < 8; o++) begin
      entry = cell_of(high_local[o]);
      stamp = entry == null ? 12'h000 : entry.write_stamp[o];
      high_transit[o] = make_tin_cell(1, stamp + 12'(high_diff));
      entry = cell_of(low_local[o]);
      stamp = entry == null ? 12'h000 : entry.write_stamp[o];
      low_transit[o] = make_tin_cell(0, stamp + 12'(low_diff));
      tin_q[o].push_back(low_transit[o]);
      tin_q[o].push_back(high_transit[o]);
    end
    while (!stations_idle()) begin
      tick(8);
    end
    tick(8);
    for (int c = 0; c < 8; c++) begin
      nack_level[c] = 0;
    end
    tick(8 * 6);
    for (int o = 0; o < 8; o++) begin
      a = sent_index(o, high_local[o].id);
      b = sent_index(o, high_transit[o].id);
      if (a < 0 || b < 0 || (a < b) != (high_diff > 0)) begin
        fail($sformatf("cout[%0d]: high local and transit cells %0d stamp steps apart left in the wrong order", o,
                       high_diff));
      end
      a = sent_index(o, low_local[o].id);
      b = sent_index(o, low_transit[o].id);
      if (a < 0 || b < 0 || (a < b) != (low_diff > 0)) begin
        fail($sformatf("cout[%0d]: low local and transit cells %0d stamp steps apart left in the wrong order", o,
                       low_diff));
      end
    end
  endtask

  task automatic test_stamps();
    localparam int WRAP_OUT = 5;
    localparam int NEAR_OUT = 6;
    localparam int EXACT_OUT = 7;
    tx_item  exact_local;
    tx_item  exact_transit;
    ref_cell entry;
    tx_item  wrapped_local;
    tx_item  wrapped_transit;
    tx_item  near_local;
    tx_item  near_transit;
    longint  k0;
    int      a;
    int      b;
    tick(16);

    // n = 3 leaves the counter at 2 after 29 ties, then n = 2 lowers the count
    tie_round(0, 20, "position 1");
    tie_round(2, 19, "position 3");
    for (int c = 0; c < 8; c++) begin
      if (tie_count[c] != 2) begin
        fail($sformatf("position 3 left the tie counter of cout[%0d] at %0d, the position change below needs 2", c,
                       tie_count[c]));
      end
    end
    tie_round(1, 20, "position 2 after 3");

    // one step apart, around the low five stamp bits
    write_cfg(0, 0, 0);
    stamp_gstep_up = 0;
    order_round(29, 1, 1);
    order_round(30, 1, -1);
    order_round(31, -1, 1);
    order_round(0, 1, -1);
    order_round(1, -1, -1);

    // stamp wrap with g = 0: a low cell waits 2050 stamp steps
    nack_level[WRAP_OUT] = 1;
    nack_level[NEAR_OUT] = 1;
    nack_level[EXACT_OUT] = 1;
    to_phase(0);
    k0 = ct_of(e_now + 1);
    wrapped_local = queue_row(3, 8'h01 << WRAP_OUT, 0);
    near_local = queue_row(4, 8'h01 << NEAR_OUT, 0);
    exact_local = queue_row(5, 8'h01 << EXACT_OUT, 0);
    tick(8 * 4);
    wait_edge(r_edge + 8 + 8 * (k0 + 2052));
    wrapped_transit = make_tin_cell(0, stamp_of(k0 + 2049, 0));
    tin_q[WRAP_OUT].push_back(wrapped_transit);
    near_transit = make_tin_cell(0, stamp_of(k0 + 2047, 0));
    tin_q[NEAR_OUT].push_back(near_transit);

    // stamps exactly 2048 apart: the transit cell goes first
    entry = cell_of(exact_local);
    if (entry == null || !entry.written[EXACT_OUT]) begin
      fail("stamp 2048 apart: the local cell was not written");
      exact_transit = make_tin_cell(0, 12'h000);
    end else begin
      exact_transit = make_tin_cell(0, entry.write_stamp[EXACT_OUT] + 12'd2048);
    end
    tin_q[EXACT_OUT].push_back(exact_transit);
    tick(8 * 3);
    nack_level[WRAP_OUT] = 0;
    nack_level[NEAR_OUT] = 0;
    nack_level[EXACT_OUT] = 0;
    tick(8 * 4);
    a = sent_index(EXACT_OUT, exact_local.id);
    b = sent_index(EXACT_OUT, exact_transit.id);
    if (a < 0 || b < 0 || a < b) begin
      fail($sformatf("stamps exactly 2048 apart: the local cell left %s the transit cell",
                     a < 0 || b < 0 ? string'("not at all or with") : string'("before")));
    end
    a = sent_index(WRAP_OUT, wrapped_local.id);
    b = sent_index(WRAP_OUT, wrapped_transit.id);
    if (a < 0 || b < 0 || a < b) begin
      fail($sformatf("stamp wrap: the cell that waited 2049 steps left %s the fresh transit cell",
                     a < 0 || b < 0 ? string'("not at all or with") : string'("before")));
    end
    a = sent_index(NEAR_OUT, near_local.id);
    b = sent_index(NEAR_OUT, near_transit.id);
    if (a < 0 || b < 0 || a > b) begin
      fail("stamp 2047 steps older: the local cell did not leave first");
    end
    settle_and_check();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    int limit_us;
    model = new();
    edge_count = 0;
    pedge_count = 0;
    e_now = 0;
    l_edge = 1;
    r_edge = 0;
    rst_req = 0;
    rst_state = 1;
    next_id = 1;
    credit_wait = 0;
    credit_lead = 64'h7FFF_FFFF_FFFF;
    gen_columns = 4'b0001;
    stamp_gstep_up = 0;
    count_idle = 0;
    apb_hold_for_reset = 1;
    r8_pedge = 0;
    win_lo = 0;
    win_hi = 0;
    win_cells = 0;
    tie_columns = 8'h00;
    rst_n = 0;
    row_data = '0;
    row_valid = '0;
    row_soc = '0;
    tin_data = '0;
    tin_valid = '0;
    tin_soc = '0;
    nack_in = '0;
    presetn = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    for (int p = 0; p < 8; p++) begin
      row_gen[p] = new();
      tin_gen[p] = new();
      row_cur[p] = null;
      tin_cur[p] = null;
      credits[p] = 8;
      nack_level[p] = 0;
      nack_from[p] = 0;
      nack_until[p] = 0;
      cap_n[p] = 0;
      tx_count[p] = 0;
      first_tx[p] = -1;
      last_write[p][0] = -1;
      last_write[p][1] = -1;
      probe_last[p] = 0;
      probe_writes[p] = 0;
      nack_out_seen_high[p] = 0;
      idle_in_window[p] = 0;
      tie_count[p] = 0;
      for (int k = 0; k < 16; k++) begin
        nack_hist[p][k] = 0;
      end
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    reset_edges = RESET_MIN_EDGES;
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($urandom(seed));

    // watchdog
    limit_us = 60;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: %s did not finish in %0d us", test_name, limit_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // APB reset
    repeat (3) @(negedge pclk);
    presetn = 1;

    // clk reset: R is the first edge that samples rst_n high
    reset_tile(16);

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "multicast":    test_multicast();
      "backlog":      test_backlog();
      "pushout":      test_pushout();
      "transit":      test_transit();
      "transit_prio": test_transit_prio();
      "errors":       test_errors();
      "resets":       test_resets();
      "apb":          test_apb();
      "stamps":       test_stamps();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("edges %0d, cells out %0d %0d %0d %0d %0d %0d %0d %0d", e_now, tx_count[0], tx_count[1], tx_count[2],
             tx_count[3], tx_count[4], tx_count[5], tx_count[6], tx_count[7]);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", fail_count);
    end
    $finish;
  end

endmodule
