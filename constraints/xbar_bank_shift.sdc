# -----------------------------------------------------------------------------
# xbar_bank_shift.sdc : scan shift constraints of the output bank
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 Liberty
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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

# The SRAMs have only a typical view, so they take 10% at every corner.
set srams [get_lib_cells */fakeram*]
# Typical-only SRAM views: 10% early.
set_timing_derate -early 0.90 -cell_delay $srams
# Typical-only SRAM views: 10% late.
set_timing_derate -late  1.10 -cell_delay $srams

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every port: 40% of the 10 ns shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set budget [expr {0.40 * $period}]
set_input_delay  {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0       [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0       [all_outputs]
