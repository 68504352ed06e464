// -----------------------------------------------------------------------------
// xbar_ref_pkg.sv : cell-level reference model of the tile
// -----------------------------------------------------------------------------

package xbar_ref_pkg;

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam int TRANSIT_LAG = 8;

  localparam bit [11:0] A_ID           = 12'h000;
  localparam bit [11:0] A_CFG          = 12'h004;
  localparam bit [11:0] A_IN_CELLS     = 12'h100;
  localparam bit [11:0] A_IN_CRC       = 12'h104;
  localparam bit [11:0] A_IN_FRAME     = 12'h108;
  localparam bit [11:0] A_IN_OVERFLOW  = 12'h10C;
  localparam bit [11:0] A_IN_IGNORED   = 12'h110;
  localparam bit [11:0] A_BANK_TX      = 12'h200;
  localparam bit [11:0] A_BANK_TIN     = 12'h204;
  localparam bit [11:0] A_BANK_TIN_ERR = 12'h208;
  localparam bit [11:0] A_BANK_PUSHOUT = 12'h20C;
  localparam bit [11:0] A_BANK_BROKEN  = 12'h210;

  localparam bit [31:0] ID_VALUE = 32'h5842_0001;

  typedef enum int {
    ORIGIN_ROW,
    ORIGIN_TIN
  } origin_e;

  typedef enum int {
    OC_NONE,
    OC_STORED,
    OC_CRC,
    OC_IGNORED,
    OC_OVERFLOW,
    OC_TIN_STORED,
    OC_TIN_ERR
  } outcome_e;

  // ===========================================================================
  // Failure reporting
  // ===========================================================================
  int    fail_count  = 0;
  int    fail_print  = 60;
  longint now_edge   = 0;

  function automatic void fail(string msg);
    fail_count++;
    if (fail_count <= fail_print) begin
      $display("BENCH FAIL edge %0d: %s", now_edge, msg);
    end
  endfunction

  function automatic void note(string msg);
    $display("note edge %0d: %s", now_edge, msg);
  endfunction

  // ===========================================================================
  // Cell format
  // ===========================================================================
  function automatic logic [15:0] crc16(input logic [47:0] fields);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) begin
      if (crc[15] ^ fields[i]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  function automatic logic [63:0] make_header(input logic [31:0] route, input bit prio,
                                              input logic [11:0] stamp, input logic [2:0] reserved = 3'b000);
    logic [47:0] fields;
    fields = {reserved, stamp, prio, route};
    return {crc16(fields), fields};
  endfunction

  function automatic bit header_crc_ok(input logic [63:0] header);
    return crc16(header[47:0]) == header[63:48];
  endfunction

  function automatic logic [7:0] local_byte(input logic [31:0] route, input int column);
    return route[8*column +: 8];
  endfunction

  // Route with the local byte in the given columns and the cell id spread over the others
  function automatic logic [31:0] make_route(input logic [7:0] local_bits, input logic [3:0] columns, input int id);
    logic [31:0] route;
    int          shift;
    route = '0;
    shift = 0;
    for (int c = 0; c < 4; c++) begin
      if (columns[c]) begin
        route[8*c +: 8] = local_bits;
      end else begin
        route[8*c +: 8] = 8'(id >> shift);
        shift += 8;
      end
    end
    return route;
  endfunction

  // Payload beats carry the id and the beat number so that a mixed-up beat shows
  function automatic logic [63:0] payload_beat(input int id, input int beat);
    logic [31:0] mix;
    mix = 32'(id) * 32'h9E37_79B1 + 32'(beat) * 32'h85EB_CA6B;
    return {8'hC0 | 8'(beat), 24'(id), mix};
  endfunction

  function automatic int payload_id(input logic [63:0] beat1);
    return int'(beat1[55:32]);
  endfunction

  // Stamp a is older than stamp b
  function automatic bit stamp_older(input logic [11:0] a, input logic [11:0] b);
    logic [11:0] d;
    d = b - a;
    return d >= 12'd1 && d <= 12'd2047;
  endfunction

  // Output choice between a local head of stamp l and a transit head of stamp t
  // of one priority: 1 local, 0 transit, -1 tie counter
  function automatic int local_wins(input logic [11:0] l, input logic [11:0] t);
    if (l == t) begin
      return -1;
    end
    return stamp_older(l, t) ? 1 : 0;
  endfunction

  function automatic logic [11:0] stamp_of(input longint cell_time, input int gstep);
    logic [15:0] counter;
    counter = 16'(cell_time);
    return 12'(counter >> gstep);
  endfunction

  // ===========================================================================
  // One cell as the model follows it
  // ===========================================================================
  class ref_cell;
    int          id;
    origin_e     origin;
    int          port;
    logic [63:0] beat [8];
    bit          prio;
    logic [7:0]  outputs;
    outcome_e    outcome;
    bit          broken;
    int          break_beat;
    bit          chosen;
    longint      chosen_edge;
    longint      arrive_edge;
    longint      arrive_ct;
    longint      last_edge;
    // per output
    bit          written   [8];
    longint      write_edge[8];
    logic [11:0] write_stamp[8];
    longint      grant_ct  [8];
    bit          delivered [8];
    longint      sent_edge [8];
    bit          skipped   [8];

    function new(int id_value);
      id = id_value;
      outcome = OC_NONE;
      broken = 0;
      break_beat = -1;
      chosen = 0;
      last_edge = 64'h7FFF_FFFF_FFFF_FFFF;
      outputs = '0;
      for (int o = 0; o < 8; o++) begin
        written[o] = 0;
        delivered[o] = 0;
        skipped[o] = 0;
      end
    endfunction
  endclass

  typedef struct {
    bit          valid;
    int          beat;
    ref_cell     entry;
  } frame_state_t;

  typedef struct {
    longint      edge_sent;
    bit          prio;
    logic [11:0] stamp;
  } transit_send_t;

  typedef struct {
    longint      ct_lo;
    longint      ct_hi;
    int          value;
  } cfg_change_t;

  // ===========================================================================
  // Tile model
  // ===========================================================================
  class xbar_ref;

    // clock reference: edge R and the current edge
    longint      r_edge;
    bit          in_reset;

    // configuration as seen by the clk domain
    cfg_change_t column_hist[$];
    cfg_change_t gstep_hist[$];

    // cells
    ref_cell     by_id[int];
    ref_cell     by_route[logic [31:0]][$];
    ref_cell     local_q[8][8][$];
    ref_cell     transit_q[8][2][$];
    frame_state_t row_frame[8];
    frame_state_t tin_frame[8];

    // credits and counters
    int          owed[8];
    bit          stuck[8];
    int unsigned counter[bit [11:0]];
    int          missing_low[8];
    int          pushout_seen[8];

    // output history used by the age checks
    transit_send_t transit_sent[8][$];
    longint      idle_slots[8][$];

    int          next_id;

    function new();
      next_id = 32'h0100_0000;
      reset_all(0);
    endfunction

    // -------------------------------------------------------------------------
    // Time and reset
    // -------------------------------------------------------------------------
    function longint cell_time(longint e);
      longint d;
      d = e - r_edge - 8;
      if (d < 0) begin
        return -1;
      end
      return d / 8;
    endfunction

    function int phase(longint e);
      longint d;
      d = e - r_edge;
      return int'(((d % 8) + 8) % 8);
    endfunction

    // rst_n sampled low: cells in the tile are lost and state returns to defaults
    function void reset_all(longint release_edge);
      cfg_change_t zero;
      r_edge = release_edge;
      column_hist.delete();
      gstep_hist.delete();
      zero.ct_lo = 0;
      zero.ct_hi = 0;
      zero.value = 0;
      column_hist.push_back(zero);
      gstep_hist.push_back(zero);
      for (int o = 0; o < 8; o++) begin
        for (int p = 0; p < 8; p++) begin
          local_q[o][p].delete();
        end
        transit_q[o][0].delete();
        transit_q[o][1].delete();
        transit_sent[o].delete();
        idle_slots[o].delete();
        row_frame[o].valid = 0;
        tin_frame[o].valid = 0;
        owed[o] = 0;
        stuck[o] = 0;
        missing_low[o] = 0;
        pushout_seen[o] = 0;
      end
      by_route.delete();
      counter.delete();
    endfunction

    function void set_release(longint release_edge);
      r_edge = release_edge;
    endfunction

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------
    function void bump(bit [11:0] address);
      if (!counter.exists(address)) begin
        counter[address] = 0;
      end
      counter[address] = (counter[address] + 1) & 32'hFFFF;
    endfunction

    function int unsigned expect_counter(bit [11:0] address);
      if (!counter.exists(address)) begin
        return 0;
      end
      return counter[address];
    endfunction

    function void set_counter(bit [11:0] address, int unsigned value);
      counter[address] = value & 32'hFFFF;
    endfunction

    // -------------------------------------------------------------------------
    // Configuration with the window in which a write may land
    // -------------------------------------------------------------------------
    function void cfg_write(int new_column, int new_gstep, longint ct_lo, longint ct_hi);
      cfg_change_t change;
      int g;
      g = new_gstep > 4 ? 4 : new_gstep;
      change.ct_lo = ct_lo;
      change.ct_hi = ct_hi;
      change.value = new_column;
      column_hist.push_back(change);
      change.value = g;
      gstep_hist.push_back(change);
    endfunction

    // Values that the column (0) or gstep (1) may have in a cell time
    function void values_at(int which, longint ct, output int values[$]);
      cfg_change_t hist[$];
      values.delete();
      hist = which == 0 ? column_hist : gstep_hist;
      for (int i = hist.size() - 1; i >= 0; i--) begin
        if (hist[i].ct_lo <= ct) begin
          values.push_back(hist[i].value);
          if (hist[i].ct_hi < ct || i == 0) begin
            return;
          end
        end
      end
    endfunction

    function void stamp_choices(longint ct_from, longint ct_to, output logic [11:0] stamps[$]);
      int g_values[$];
      stamps.delete();
      for (longint k = ct_from; k <= ct_to; k++) begin
        values_at(1, k, g_values);
        foreach (g_values[i]) begin
          stamps.push_back(stamp_of(k, g_values[i]));
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Row port: one sampled edge
    // -------------------------------------------------------------------------
    function ref_cell row_edge(int port, longint e, bit valid, bit soc, logic [63:0] data);
      int      ph;
      ref_cell entry;
      ph = phase(e);
      entry = null;

      // start of cell
      if (valid && soc) begin
        owed[port]++;
        if (row_frame[port].valid && row_frame[port].beat != 0) begin
          row_break(port);
        end
        row_frame[port].valid = 0;
        if (ph != 0) begin
          bump(A_IN_FRAME + 12'(32 * port));
          return null;
        end
        entry = new(next_id);
        next_id++;
        entry.origin = ORIGIN_ROW;
        entry.port = port;
        entry.beat[0] = data;
        entry.prio = data[32];
        entry.arrive_edge = e;
        entry.arrive_ct = cell_time(e);
        header_check(entry);
        row_frame[port].valid = 1;
        row_frame[port].beat = 1;
        row_frame[port].entry = entry;
        return entry;
      end

      // beats 1 to 7
      if (row_frame[port].valid) begin
        entry = row_frame[port].entry;
        if (!valid) begin
          row_break(port);
          row_frame[port].valid = 0;
          return null;
        end
        entry.beat[row_frame[port].beat] = data;
        if (row_frame[port].beat == 1) begin
          register_payload(entry);
        end
        if (row_frame[port].beat == 7) begin
          entry.last_edge = e;
          row_frame[port].valid = 0;
        end else begin
          row_frame[port].beat++;
        end
      end
      return null;
    endfunction

    function void header_check(ref_cell entry);
      logic [7:0] mine;
      int         columns[$];
      longint     check_ct;
      int         port;
      port = entry.port;
      check_ct = entry.arrive_ct;
      by_route[entry.beat[0][31:0]].push_back(entry);
      if (!header_crc_ok(entry.beat[0])) begin
        entry.outcome = OC_CRC;
        bump(A_IN_CRC + 12'(32 * port));
        return;
      end
      values_at(0, check_ct, columns);
      mine = local_byte(entry.beat[0][31:0], columns[0]);
      foreach (columns[i]) begin
        if (local_byte(entry.beat[0][31:0], columns[i]) != mine) begin
          fail($sformatf("bench: cell %0d on port %0d checked while the column changes, routes differ", entry.id, port));
        end
      end
      if (mine == 8'h00) begin
        entry.outcome = OC_IGNORED;
        bump(A_IN_IGNORED + 12'(32 * port));
        return;
      end
      if (owed[port] > 8) begin
        if (!stuck[port]) begin
          fail($sformatf("bench: port %0d sent beyond its credits while its buffer may drain", port));
        end
        entry.outcome = OC_OVERFLOW;
        bump(A_IN_OVERFLOW + 12'(32 * port));
        return;
      end
      entry.outcome = OC_STORED;
      entry.outputs = mine;
      bump(A_IN_CELLS + 12'(32 * port));
      for (int o = 0; o < 8; o++) begin
        if (mine[o]) begin
          local_q[o][port].push_back(entry);
        end
      end
    endfunction

    // The payload id of a cell is known from beat 1 on
    function void register_payload(ref_cell entry);
      int pid;
      pid = payload_id(entry.beat[1]);
      entry.id = pid;
      if (by_id.exists(pid) && by_id[pid] != entry) begin
        fail($sformatf("bench: payload id %0d used twice", pid));
      end
      by_id[pid] = entry;
    endfunction

    function void row_break(int port);
      ref_cell entry;
      entry = row_frame[port].entry;
      if (entry == null || entry.outcome != OC_STORED || entry.broken) begin
        return;
      end
      entry.broken = 1;
      bump(A_IN_FRAME + 12'(32 * port));
      for (int o = 0; o < 8; o++) begin
        if (entry.outputs[o]) begin
          bump(A_BANK_BROKEN + 12'(32 * o));
          foreach (local_q[o][port][i]) begin
            if (local_q[o][port][i] == entry) begin
              local_q[o][port].delete(i);
              break;
            end
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Transit link: one sampled edge
    // -------------------------------------------------------------------------
    function ref_cell tin_edge(int col, longint e, bit valid, bit soc, logic [63:0] data);
      int      ph;
      ref_cell entry;
      ph = phase(e);
      entry = null;

      if (valid && soc) begin
        if (tin_frame[col].valid) begin
          tin_break(col, tin_frame[col].beat);
        end
        tin_frame[col].valid = 0;
        if (ph != 4) begin
          bump(A_BANK_TIN_ERR + 12'(32 * col));
          return null;
        end
        entry = new(next_id);
        next_id++;
        entry.origin = ORIGIN_TIN;
        entry.port = col;
        entry.beat[0] = data;
        entry.prio = data[32];
        entry.arrive_edge = e;
        entry.arrive_ct = cell_time(e);
        by_route[data[31:0]].push_back(entry);
        if (!header_crc_ok(data)) begin
          entry.outcome = OC_TIN_ERR;
          bump(A_BANK_TIN_ERR + 12'(32 * col));
        end else begin
          entry.outcome = OC_TIN_STORED;
          transit_q[col][entry.prio].push_back(entry);
        end
        tin_frame[col].valid = 1;
        tin_frame[col].beat = 1;
        tin_frame[col].entry = entry;
        return entry;
      end

      if (tin_frame[col].valid) begin
        entry = tin_frame[col].entry;
        if (!valid) begin
          tin_break(col, tin_frame[col].beat);
          tin_frame[col].valid = 0;
          return null;
        end
        entry.beat[tin_frame[col].beat] = data;
        if (tin_frame[col].beat == 1) begin
          register_payload(entry);
        end
        if (tin_frame[col].beat == 7) begin
          entry.last_edge = e;
          tin_frame[col].valid = 0;
          if (entry.outcome == OC_TIN_STORED) begin
            bump(A_BANK_TIN + 12'(32 * col));
          end
        end else begin
          tin_frame[col].beat++;
        end
      end
      return null;
    endfunction

    // A break at beat 1 to 3 comes before the cell's first output choice and
    // drops it. From beat 4 on the cell stays a candidate until that choice
    // shows on cout, see transit_slot.
    function void tin_break(int col, int beat);
      ref_cell entry;
      entry = tin_frame[col].entry;
      if (entry == null || entry.outcome != OC_TIN_STORED || entry.broken) begin
        return;
      end
      entry.broken = 1;
      entry.break_beat = beat;
      bump(A_BANK_TIN_ERR + 12'(32 * col));
      if (beat <= 3) begin
        drop_transit(col, entry);
      end
    endfunction

    function void drop_transit(int col, ref_cell entry);
      entry.outcome = OC_TIN_ERR;
      foreach (transit_q[col][entry.prio][i]) begin
        if (transit_q[col][entry.prio][i] == entry) begin
          transit_q[col][entry.prio].delete(i);
          break;
        end
      end
    endfunction

    // Slot at edge e (phase 4) of cout[col]: a broken transit cell whose first
    // output choice has passed without it is dropped
    function void transit_slot(int col, longint e, ref_cell sent);
      ref_cell gone[$];
      if (sent != null && sent.origin == ORIGIN_TIN && sent.outcome == OC_TIN_STORED && !sent.chosen) begin
        if (sent.broken && sent.arrive_edge + 8 != e) begin
          fail($sformatf("cout[%0d] sent transit cell %0d broken at beat %0d after its first output choice", col,
                         sent.id, sent.break_beat));
        end
        sent.chosen = 1;
        sent.chosen_edge = e;
      end
      for (int q = 0; q < 2; q++) begin
        foreach (transit_q[col][q][i]) begin
          ref_cell entry;
          entry = transit_q[col][q][i];
          if (entry.broken && !entry.chosen && entry.arrive_edge + 8 <= e) begin
            gone.push_back(entry);
          end
        end
      end
      foreach (gone[i]) begin
        drop_transit(col, gone[i]);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Credits
    // -------------------------------------------------------------------------
    function void credit(int port);
      owed[port]--;
      if (owed[port] < 0) begin
        fail($sformatf("row_credit[%0d] pulsed with no credit owed", port));
        owed[port] = 0;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Beat-0 write seen in a bank through the SRAM probe
    // -------------------------------------------------------------------------
    function void bank_write(int bank, longint e, logic [63:0] header);
      ref_cell  entry;
      int       ph;
      longint   ct;
      logic [11:0] choices[$];
      bit       ok;

      if (!by_route.exists(header[31:0])) begin
        note($sformatf("bank %0d wrote beat 0 of no known cell (header %h)", bank, header));
        return;
      end
      entry = null;
      foreach (by_route[header[31:0]][i]) begin
        ref_cell candidate;
        candidate = by_route[header[31:0]][i];
        if (candidate.origin == ORIGIN_ROW && candidate.outcome == OC_STORED && candidate.outputs[bank]
            && !candidate.written[bank]) begin
          entry = candidate;
          break;
        end
      end
      if (entry == null) begin
        fail($sformatf("bank %0d wrote a cell that is not owed to it or was written before (header %h)", bank, header));
        return;
      end
      entry.written[bank] = 1;
      entry.write_edge[bank] = e;
      entry.write_stamp[bank] = header[44:33];

      // header as rewritten by the bank
      if (header[32:0] != entry.beat[0][32:0]) begin
        fail($sformatf("bank %0d wrote cell %0d with route or prio changed: %h", bank, entry.id, header));
      end
      if (header[47:45] != 3'b000) begin
        fail($sformatf("bank %0d wrote cell %0d with reserved bits set: %h", bank, entry.id, header));
      end
      if (!header_crc_ok(header)) begin
        fail($sformatf("bank %0d wrote cell %0d with a bad CRC: %h", bank, entry.id, header));
      end

      // plane 0 writes at phase 7 of the grant cell time, plane 1 one edge later
      ph = phase(e);
      ct = cell_time(e);
      if (ph == 7) begin
        entry.grant_ct[bank] = ct;
      end else if (ph == 0) begin
        entry.grant_ct[bank] = ct - 1;
      end else begin
        fail($sformatf("bank %0d wrote beat 0 of cell %0d at phase %0d", bank, entry.id, ph));
        entry.grant_ct[bank] = ct;
      end
      if (entry.grant_ct[bank] < entry.arrive_ct) begin
        fail($sformatf("bank %0d wrote cell %0d before it was granted (arrival cell time %0d)", bank, entry.id, entry.arrive_ct));
      end
      stamp_choices(entry.grant_ct[bank], entry.grant_ct[bank], choices);
      ok = 0;
      foreach (choices[i]) begin
        if (choices[i] == header[44:33]) begin
          ok = 1;
        end
      end
      if (!ok) begin
        fail($sformatf("bank %0d stamped cell %0d with %0d, grant cell time %0d wants %0d",
                       bank, entry.id, header[44:33], entry.grant_ct[bank], choices[0]));
      end
    endfunction

    // -------------------------------------------------------------------------
    // A cell that left on cout
    // -------------------------------------------------------------------------
    function ref_cell deliver(int col, longint e, logic [63:0] beat[8]);
      int      pid;
      ref_cell entry;
      logic [11:0] choices[$];
      bit      ok;
      int      index;

      pid = payload_id(beat[1]);
      if (!by_id.exists(pid)) begin
        fail($sformatf("cout[%0d] sent an unknown cell (header %h beat1 %h)", col, beat[0], beat[1]));
        return null;
      end
      entry = by_id[pid];
      for (int b = 1; b < 8; b++) begin
        if (entry.broken && entry.origin == ORIGIN_TIN && b >= entry.break_beat) begin
          break;
        end
        if (beat[b] !== entry.beat[b]) begin
          fail($sformatf("cout[%0d] cell %0d beat %0d is %h, sent as %h", col, pid, b, beat[b], entry.beat[b]));
        end
      end

      if (entry.origin == ORIGIN_TIN) begin
        if (entry.port != col) begin
          fail($sformatf("cout[%0d] sent transit cell %0d of column %0d", col, pid, entry.port));
          return null;
        end
        if (entry.outcome != OC_TIN_STORED || (entry.broken && !entry.chosen)) begin
          fail($sformatf("cout[%0d] sent transit cell %0d that must be dropped (%s%s)", col, pid,
                         entry.outcome.name(), entry.broken ? ", broken" : ""));
          return null;
        end
        if (entry.delivered[col]) begin
          fail($sformatf("cout[%0d] sent transit cell %0d twice", col, pid));
          return null;
        end
        if (beat[0] !== entry.beat[0]) begin
          fail($sformatf("cout[%0d] transit cell %0d header %h, arrived as %h", col, pid, beat[0], entry.beat[0]));
        end
        if (transit_q[col][entry.prio].size() == 0 || transit_q[col][entry.prio][0] != entry) begin
          fail($sformatf("cout[%0d] transit cell %0d left out of arrival order within priority %0d", col, pid, entry.prio));
        end
        foreach (transit_q[col][entry.prio][i]) begin
          if (transit_q[col][entry.prio][i] == entry) begin
            transit_q[col][entry.prio].delete(i);
            break;
          end
        end
        entry.delivered[col] = 1;
        entry.sent_edge[col] = e;
        return entry;
      end

      // local cell
      if (entry.outcome != OC_STORED || !entry.outputs[col]) begin
        fail($sformatf("cout[%0d] sent cell %0d of port %0d that it does not own (%s, local byte %b)",
                       col, pid, entry.port, entry.outcome.name(), entry.outputs));
        return null;
      end
      if (entry.broken) begin
        fail($sformatf("cout[%0d] sent broken cell %0d of port %0d", col, pid, entry.port));
        return null;
      end
      if (entry.delivered[col]) begin
        fail($sformatf("cout[%0d] sent cell %0d of port %0d twice", col, pid, entry.port));
        return null;
      end
      if (entry.skipped[col]) begin
        fail($sformatf("cout[%0d] sent cell %0d of port %0d after a later cell of that port", col, pid, entry.port));
      end

      // header rewrite
      if (beat[0][32:0] !== entry.beat[0][32:0]) begin
        fail($sformatf("cout[%0d] cell %0d header route or prio %h, sent as %h", col, pid, beat[0], entry.beat[0]));
      end
      if (beat[0][47:45] !== 3'b000) begin
        fail($sformatf("cout[%0d] cell %0d reserved bits not zero: %h", col, pid, beat[0]));
      end
      if (!header_crc_ok(beat[0])) begin
        fail($sformatf("cout[%0d] cell %0d header CRC wrong: %h", col, pid, beat[0]));
      end
      if (entry.written[col]) begin
        if (beat[0][44:33] !== entry.write_stamp[col]) begin
          fail($sformatf("cout[%0d] cell %0d stamp %0d, written with %0d", col, pid, beat[0][44:33], entry.write_stamp[col]));
        end
      end else begin
        stamp_choices(entry.arrive_ct, cell_time(e), choices);
        ok = 0;
        foreach (choices[i]) begin
          if (choices[i] == beat[0][44:33]) begin
            ok = 1;
          end
        end
        if (!ok) begin
          fail($sformatf("cout[%0d] cell %0d stamp %0d outside cell times %0d..%0d", col, pid,
                         beat[0][44:33], entry.arrive_ct, cell_time(e)));
        end
      end

      // per-input order within one priority: older cells of the port and
      // priority still owed here are lost, a high cell may pass a low one
      index = -1;
      foreach (local_q[col][entry.port][i]) begin
        if (local_q[col][entry.port][i] == entry) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("cout[%0d] cell %0d of port %0d not owed", col, pid, entry.port));
      end else begin
        ref_cell kept[$];
        for (int i = 0; i < index; i++) begin
          ref_cell older;
          older = local_q[col][entry.port][i];
          if (older.prio != entry.prio) begin
            kept.push_back(older);
          end else begin
            older.skipped[col] = 1;
            if (older.prio) begin
              fail($sformatf("cout[%0d] high cell %0d of port %0d lost or passed by cell %0d", col, older.id, entry.port, pid));
            end else begin
              missing_low[col]++;
            end
          end
        end
        for (int i = index + 1; i < local_q[col][entry.port].size(); i++) begin
          kept.push_back(local_q[col][entry.port][i]);
        end
        local_q[col][entry.port] = kept;
      end
      entry.delivered[col] = 1;
      entry.sent_edge[col] = e;
      return entry;
    endfunction

    // -------------------------------------------------------------------------
    // Quiescent tile: what is still owed is lost or pushed out
    // -------------------------------------------------------------------------
    function void settle(int pushout_read[8], bit check_pushout);
      for (int o = 0; o < 8; o++) begin
        for (int p = 0; p < 8; p++) begin
          while (local_q[o][p].size() > 0) begin
            ref_cell entry;
            entry = local_q[o][p][0];
            local_q[o][p].pop_front();
            entry.skipped[o] = 1;
            if (entry.prio) begin
              fail($sformatf("cout[%0d] never sent high cell %0d of port %0d", o, entry.id, p));
            end else begin
              missing_low[o]++;
            end
          end
        end
        for (int q = 0; q < 2; q++) begin
          foreach (transit_q[o][q][i]) begin
            fail($sformatf("cout[%0d] never sent transit cell %0d (prio %0d)", o, transit_q[o][q][i].id, q));
          end
          transit_q[o][q].delete();
        end
        if (check_pushout) begin
          if (pushout_read[o] - pushout_seen[o] != missing_low[o]) begin
            fail($sformatf("output %0d lost %0d low cells but BANK_PUSHOUT grew by %0d", o, missing_low[o],
                           pushout_read[o] - pushout_seen[o]));
          end
          pushout_seen[o] = pushout_read[o];
          missing_low[o] = 0;
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (owed[p] != 0) begin
          fail($sformatf("row port %0d: %0d credits not returned", p, owed[p]));
          owed[p] = 0;
        end
      end
      for (int o = 0; o < 8; o++) begin
        set_counter(A_BANK_PUSHOUT + 12'(32 * o), pushout_seen[o]);
      end
    endfunction

    function ref_cell lookup_header(logic [63:0] header);
      if (!by_route.exists(header[31:0])) begin
        return null;
      end
      foreach (by_route[header[31:0]][i]) begin
        if (by_route[header[31:0]][i].prio == header[32]) begin
          return by_route[header[31:0]][i];
        end
      end
      return null;
    endfunction

    // Cells still owed to a bank, written long enough ago to be queued
    function void queued_heads(int col, longint e, output ref_cell high, output ref_cell low);
      high = null;
      low = null;
      for (int p = 0; p < 8; p++) begin
        foreach (local_q[col][p][i]) begin
          ref_cell entry;
          entry = local_q[col][p][i];
          if (entry.written[col] && queued_edge(entry, col) <= e) begin
            if (entry.prio) begin
              if (high == null || entry.write_edge[col] < high.write_edge[col]) begin
                high = entry;
              end
            end else begin
              if (low == null || entry.write_edge[col] < low.write_edge[col]) begin
                low = entry;
              end
            end
          end
        end
      end
    endfunction

    // A local cell granted in cell time k is a head from the slot of cell time k + 3 on
    function longint queued_edge(ref_cell entry, int col);
      return r_edge + 8 + 8 * (entry.grant_ct[col] + 3) + 4;
    endfunction

    // Transit cells held at the phase-7 edge e: last beat in, not chosen
    // for the cell time that started at e - 7
    function int transit_held(int col, longint e);
      int n;
      n = 0;
      for (int q = 0; q < 2; q++) begin
        foreach (transit_q[col][q][i]) begin
          ref_cell entry;
          entry = transit_q[col][q][i];
          if (!entry.broken && entry.outcome == OC_TIN_STORED && entry.last_edge <= e - 4
              && !(entry.chosen && entry.chosen_edge <= e - 3)) begin
            n++;
          end
        end
      end
      return n;
    endfunction

    function ref_cell transit_head(int col, int prio, longint e);
      if (transit_q[col][prio].size() == 0) begin
        return null;
      end
      if (transit_q[col][prio][0].arrive_edge > e - TRANSIT_LAG) begin
        return null;
      end
      return transit_q[col][prio][0];
    endfunction

  endclass

endpackage
