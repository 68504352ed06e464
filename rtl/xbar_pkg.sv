// -----------------------------------------------------------------------------
// xbar_pkg.sv : shared cell format constants and header CRC
// -----------------------------------------------------------------------------

package xbar_pkg;

  // ---------------------------------------------------------------------------
  // Cell format
  // ---------------------------------------------------------------------------
  localparam int BEATS        = 8;
  localparam int DATA_W       = 64;
  localparam int PORTS        = 8;
  localparam int STAMP_W      = 12;
  localparam int CELL_TIME_W  = 16;

  localparam int HDR_ROUTE_LSB = 0;
  localparam int HDR_PRIO      = 32;
  localparam int HDR_STAMP_LSB = 33;
  localparam int HDR_CRC_LSB   = 48;

  // ---------------------------------------------------------------------------
  // Header CRC-16, polynomial 0x1021, initial 0xFFFF, bit 47 first
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] header_crc(input logic [47:0] fields);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) begin
      feedback = crc[15] ^ fields[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

endpackage
