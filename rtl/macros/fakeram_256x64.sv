// -----------------------------------------------------------------------------
// fakeram_256x64.sv : behavioural model of the 256x64 SRAM macro
// -----------------------------------------------------------------------------

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  // ---------------------------------------------------------------------------
  // Array
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write-latency probe
  // ---------------------------------------------------------------------------
  // Bank number and SRAM index come from this instance's own path, which holds
  // "bank<i>." and "u_cell_sram<k>." when it is a bank's cell SRAM. The bank
  // is found without its "u_" prefix, which a flattened gate-level netlist
  // doubles (u_u_bank3). The time is divided by a 1ps literal so that it is
  // in ps whatever the time unit in force.
  int bank_index;
  int sram_index;

  function automatic int digit_after(string path, string key, bit need_dot_before);
    int n;
    n = key.len();
    for (int i = 0; i + n + 1 < path.len(); i++) begin
      if (path.substr(i, i + n - 1) == key
          && path[i + n] >= "0" && path[i + n] <= "9"
          && path[i + n + 1] == ".") begin
        if (!need_dot_before || (i > 0 && path[i - 1] == ".")) begin
          return int'(path[i + n]) - int'("0");
        end
      end
    end
    return -1;
  endfunction

  initial begin
    string path;
    path       = $sformatf("%m");
    bank_index = digit_after(path, "bank", 1'b0);
    sram_index = digit_after(path, "u_cell_sram", 1'b0);
  end

  always @(posedge clk) begin
    if (bank_index >= 0 && bank_index < 8 && sram_index == 0
        && ce_in && we_in && addr_in[0] == 1'b0) begin
      sram_probe_pkg::beat0_time[bank_index]  <= longint'($realtime / 1ps);
      sram_probe_pkg::beat0_data[bank_index]  <= wd_in;
      sram_probe_pkg::beat0_count[bank_index] <= sram_probe_pkg::beat0_count[bank_index] + 1;
    end
  end

endmodule
