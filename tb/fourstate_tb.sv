// -----------------------------------------------------------------------------
// fourstate_tb.sv : unknown-value check of the tile after reset
// -----------------------------------------------------------------------------

`timescale 1ps / 100fs

module fourstate_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  parameter real CLK_PERIOD     = 963.8;
  parameter real PCLK_PERIOD    = 5000.0;
  parameter real PCLK_OFFSET    = 1700.0;
  parameter int  RESET_CYCLES   = 32;
  parameter int  PRESET_CYCLES  = 6;
  parameter int  RESET_SETTLE   = 8;
  parameter int  PRESET_SETTLE  = 4;
  parameter int  IDLE_CYCLES    = 64;
  parameter int  TRAFFIC_CYCLES = 128;
  parameter int  APB_TIMEOUT    = 64;

  // Edge R is the first clk edge that samples rst_n high
  localparam int RELEASE_EDGE = RESET_CYCLES + 1;
  localparam int TRAFFIC_EDGE = RELEASE_EDGE + IDLE_CYCLES;
  localparam int LAST_EDGE    = TRAFFIC_EDGE + TRAFFIC_CYCLES;

  // ---------------------------------------------------------------------------
  // Tile
  // ---------------------------------------------------------------------------
  logic         clk;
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
  logic         pclk;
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

  // ---------------------------------------------------------------------------
  // Clocks and edge counts
  // ---------------------------------------------------------------------------
  int clk_edge;
  int pclk_edge;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = !clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  end

  always @(posedge clk) clk_edge <= clk_edge + 1;
  always @(posedge pclk) pclk_edge <= pclk_edge + 1;

  // ---------------------------------------------------------------------------
  // Cell beats
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] header(input logic [7:0] outputs, input logic high);
    logic [47:0] fields;
    logic [15:0] crc;
    logic        feedback;
    fields = {15'd0, high, 24'd0, outputs};
    crc    = 16'hFFFF;
    for (int i = 47; i >= 0; i--) begin
      feedback = crc[15] ^ fields[i];
      crc      = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return {crc, fields};
  endfunction

  function automatic logic [63:0] payload(input int port, input int beat);
    return {8'hA5, 8'(port), 8'(beat), 40'h00_C0FF_EE00};
  endfunction

  // offset: coming edge minus the cell's first edge
  task automatic drive_row(input int port, input int offset, input logic [63:0] head);
    if (offset >= 0 && offset < 8) begin
      row_valid[port]          = 1'b1;
      row_soc[port]            = (offset == 0);
      row_data[64*port +: 64]  = (offset == 0) ? head : payload(port, offset);
    end
  endtask

  task automatic drive_transit(input int column, input int offset, input logic [63:0] head);
    if (offset >= 0 && offset < 8) begin
      tin_valid[column]         = 1'b1;
      tin_soc[column]           = (offset == 0);
      tin_data[64*column +: 64] = (offset == 0) ? head : payload(8 + column, offset);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main clock domain stimulus
  // ---------------------------------------------------------------------------
  // Inputs change at the falling edge. Row cells start at phase 0 and transit
  // cells at phase 4, both after the idle part of the window.
  int coming;

  initial begin
    rst_n     = 1'b0;
    row_data  = '0;
    row_valid = '0;
    row_soc   = '0;
    tin_data  = '0;
    tin_valid = '0;
    tin_soc   = '0;
    nack_in   = '0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
  end

  always @(negedge clk) begin
    coming    = clk_edge + 1 - TRAFFIC_EDGE;
    rst_n     = (clk_edge + 1 >= RELEASE_EDGE);
    row_data  = '0;
    row_valid = '0;
    row_soc   = '0;
    tin_data  = '0;
    tin_valid = '0;
    tin_soc   = '0;
    drive_row(0, coming,          header(8'h03, 1'b1));
    drive_row(3, coming,          header(8'h20, 1'b0));
    drive_row(0, coming - 8,      header(8'h01, 1'b0));
    drive_transit(2, coming - 4,  header(8'h04, 1'b1));
    drive_transit(0, coming - 12, header(8'h01, 1'b0));
  end

  // ---------------------------------------------------------------------------
  // APB stimulus
  // ---------------------------------------------------------------------------
  int apb_done;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    waited  = 0;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        $display("FOURSTATE FAIL: APB access to 0x%03h not completed in %0d pclk cycles", address, APB_TIMEOUT);
        $fatal(1);
      end
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
    apb_done++;
  endtask

  initial begin
    presetn = 1'b0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
    @(negedge pclk);
    while (pclk_edge < PRESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;

    wait (clk_edge >= TRAFFIC_EDGE);
    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b1, 12'h004, 32'h0000_0210);
    apb_access(1'b0, 12'h004, 32'd0);
    apb_access(1'b0, 12'h100, 32'd0);
    apb_access(1'b1, 12'hFFC, 32'd0);
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Control outputs are sampled at every falling edge of their clock from
  // RESET_SETTLE (PRESET_SETTLE) edges after the first edge that sees the
  // reset low. Data outputs are sampled only while their valid is high.
  int clk_checks;
  int pclk_checks;
  int starts_out [8];
  int credits    [8];
  int apb_ready;

  int finished;

  task automatic fail(input string name, input string value, input string place);
    $display("FOURSTATE FAIL: %s = %s at %0.1f ps, %s", name, value, $realtime, place);
    $fatal(1);
  endtask

  function automatic string clk_place(input int edge_index);
    if (edge_index < RELEASE_EDGE) begin
      return $sformatf("clk edge R-%0d, rst_n low", RELEASE_EDGE - edge_index);
    end
    return $sformatf("clk edge R+%0d", edge_index - RELEASE_EDGE);
  endfunction

  function automatic string pclk_place(input int edge_index);
    return $sformatf("pclk edge %0d, presetn %s", edge_index, (edge_index <= PRESET_CYCLES) ? "low" : "high");
  endfunction

  always @(negedge clk) begin
    if (clk_edge >= 1 + RESET_SETTLE && !finished) begin
      if ($isunknown(row_credit)) fail("row_credit", $sformatf("%b", row_credit), clk_place(clk_edge));
      if ($isunknown(cout_valid)) fail("cout_valid", $sformatf("%b", cout_valid), clk_place(clk_edge));
      if ($isunknown(cout_soc))   fail("cout_soc", $sformatf("%b", cout_soc), clk_place(clk_edge));
      if ($isunknown(nack_out))   fail("nack_out", $sformatf("%b", nack_out), clk_place(clk_edge));
      for (int i = 0; i < 8; i++) begin
        if (cout_valid[i] && $isunknown(cout_data[64*i +: 64])) begin
          fail($sformatf("cout_data[%0d]", i), $sformatf("%h", cout_data[64*i +: 64]), clk_place(clk_edge));
        end
        if (cout_soc[i]) starts_out[i]++;
        if (row_credit[i]) credits[i]++;
      end
      clk_checks++;
    end
  end

  always @(negedge pclk) begin
    if (pclk_edge >= PRESET_SETTLE && !finished) begin
      if ($isunknown(pready))  fail("pready", $sformatf("%b", pready), pclk_place(pclk_edge));
      if ($isunknown(pslverr)) fail("pslverr", $sformatf("%b", pslverr), pclk_place(pclk_edge));
      if (pready && $isunknown(prdata)) fail("prdata", $sformatf("%h", prdata), pclk_place(pclk_edge));
      if (pready) apb_ready++;
      pclk_checks++;
    end
  end

  // Every control output must start unknown, or the run proves nothing
  initial begin
    #(CLK_PERIOD / 4.0);
    if (!$isunknown(row_credit) || !$isunknown(cout_valid) || !$isunknown(cout_soc)
        || !$isunknown(nack_out) || !$isunknown(pready) || !$isunknown(pslverr)) begin
      $display("FOURSTATE FAIL: a control output is known before the first clock edge, so the run did not start from X");
      $fatal(1);
    end
  end

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------
  // The traffic must have reached the outputs, so that the window saw every
  // control output move and not only its idle value.
  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("fourstate.vcd");
      $dumpvars(0, fourstate_tb);
    end
    wait (clk_edge > LAST_EDGE && apb_done == 5);
    @(negedge clk);
    finished = 1;
    $display("fourstate: %0d clk checks (reset from edge %0d, R = edge %0d, last edge R+%0d), %0d pclk checks",
             clk_checks, 1 + RESET_SETTLE, RELEASE_EDGE, clk_edge - RELEASE_EDGE, pclk_checks);
    $display("fourstate: starts on cout 0 1 2 5: %0d %0d %0d %0d, credits on rows 0 3: %0d %0d, APB ready %0d",
             starts_out[0], starts_out[1], starts_out[2], starts_out[5], credits[0], credits[3], apb_ready);
    if (starts_out[0] == 0 || starts_out[1] == 0 || starts_out[2] == 0 || starts_out[5] == 0
        || credits[0] == 0 || credits[3] == 0 || apb_ready < 5) begin
      $display("FOURSTATE FAIL: traffic did not reach every output in the window");
      $fatal(1);
    end
    $display("FOURSTATE PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #((LAST_EDGE + 400) * CLK_PERIOD);
    $display("FOURSTATE FAIL: watchdog at %0.1f ps", $realtime);
    $fatal(1);
  end

endmodule
