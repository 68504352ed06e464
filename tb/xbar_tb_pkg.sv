// -----------------------------------------------------------------------------
// xbar_tb_pkg.sv : stimulus items of the tile testbench
// -----------------------------------------------------------------------------

package xbar_tb_pkg;

  // One cell as a row station or the tile above sends it
  class tx_item;
    logic [63:0] beat [8];
    int          id;
    int          valid_drop;
    int          soc_at;
    logic [7:0]  soc_mask;
    longint      at_edge;
    longint      not_before;
    bit          forced;
    int          stamp_age;
    int          stamp_gstep;

    function new();
      valid_drop  = -1;
      soc_at      = -1;
    soc_mask    = '0;
      at_edge     = -1;
      not_before  = 0;
      forced       = 0;
      stamp_age   = -1;
      stamp_gstep = 0;
    endfunction
  endclass

  // Generator settings of one row port or transit link
  class traffic_gen;
    bit          enable;
    int          gap;
    int          high_pct;
    logic [7:0]  outputs;
    int          multicast_pct;
    int          crc_pct;
    int          misaligned_pct;
    int          remaining;
    int          stamp_age;
    longint      last_start;

    function new();
      enable         = 0;
      gap            = 1;
      high_pct       = 0;
      outputs        = 8'hFF;
      multicast_pct  = 0;
      crc_pct        = 0;
      misaligned_pct = 0;
      remaining      = -1;
      stamp_age      = 2;
      last_start     = -1000;
    endfunction
  endclass

endpackage
