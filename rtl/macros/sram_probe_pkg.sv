// -----------------------------------------------------------------------------
// sram_probe_pkg.sv : write-latency probe of the cell SRAM models
// -----------------------------------------------------------------------------

package sram_probe_pkg;
  longint unsigned beat0_time [8];   // $time (ps) of the latest beat-0 write into cell SRAM 0 of bank i
  int unsigned     beat0_count[8];   // number of beat-0 writes into bank i
  logic [63:0]     beat0_data [8];   // data written with it
endpackage
