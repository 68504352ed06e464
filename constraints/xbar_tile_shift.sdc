# -----------------------------------------------------------------------------
# xbar_tile_shift.sdc : scan shift constraints of the tile top level
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 Liberty
set period 10000

# The tester drives clk and pclk in phase from one source, so a chain may pass
# from one domain into the other and the two clocks are timed as synchronous.
create_clock -name clk  -period $period [get_ports clk]
create_clock -name pclk -period $period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode: scan flops take SI.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test mode is on.
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they take 10% at every corner. The
# partitions' SRAMs are listed too, for flat timing across both levels.
set srams [get_lib_cells {*/fakeregfile* */fakeram*}]
# Typical-only SRAM views: 10% early.
set_timing_derate -early 0.90 -cell_delay $srams
# Typical-only SRAM views: 10% late.
set_timing_derate -late  1.10 -cell_delay $srams

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every port: 40% of the 10 ns shift period, APB ports against pclk
source /opt/signoff/sdc.tcl
set budget      [expr {0.40 * $period}]
set outside     [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set apb_inputs  [get_ports {presetn psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set clk_inputs  [get_ports {rst_n row_data* row_valid* row_soc* tin_* nack_in* scan_en test_mode scan_in*}]
set clk_outputs [get_ports {row_credit* cout_* nack_out* scan_out*}]

set_input_delay  {*}$outside     -max $budget $clk_inputs
set_input_delay  {*}$outside     -min 0       $clk_inputs
set_output_delay {*}$outside     -max $budget $clk_outputs
set_output_delay {*}$outside     -min 0       $clk_outputs
set_input_delay  {*}$apb_outside -max $budget $apb_inputs
set_input_delay  {*}$apb_outside -min 0       $apb_inputs
set_output_delay {*}$apb_outside -max $budget $apb_outputs
set_output_delay {*}$apb_outside -min 0       $apb_outputs
