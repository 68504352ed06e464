# -----------------------------------------------------------------------------
# xbar_bank_func.sdc : functional mode constraints of the output bank
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 Liberty
set period 963.8
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# The flow reads this file with ::scan_free set to 1, so that scan_en and
# test_mode stay free and shift paths get hold repair in the same run.
if {![info exists ::scan_free] || !$::scan_free} {
  # Functional mode: scan shift is off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test mode is off.
  set_case_analysis 0 [get_ports test_mode]
}

if {[info exists ::scan_free] && $::scan_free} {
  # Flow only: scan_en and test_mode are static in functional mode and switch only
  # in shift at 10 ns, which the shift constraints time, so their setup at the
  # functional period is not checked. Hold stays checked so shift paths get repair.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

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
# Each budget is the top's own budget plus the wire from the die edge or the
# spine register to this pin. No clock offset is added: the top drives the
# partition's clock pin early by the partition's insertion delay, so top and
# partition registers share one mean arrival. rst_n is a synchronous input and
# is timed like data.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inner edge: write buses, tick, configuration, reset, accept flags, events
set inner_inputs  [get_ports {wr0_* wr1_* wr_tick cfg_* rst_n}]
set inner_outputs [get_ports {acc_* ev_*}]
set_input_delay  {*}$outside -max 550 $inner_inputs
set_input_delay  {*}$outside -min 0   $inner_inputs
set_output_delay {*}$outside -max 550 $inner_outputs
set_output_delay {*}$outside -min 0   $inner_outputs

# Outer edge: column links
set_input_delay  {*}$outside -max 530 [get_ports tin_*]
set_input_delay  {*}$outside -min 0   [get_ports tin_*]
set_output_delay {*}$outside -max 530 [get_ports cout_*]
set_output_delay {*}$outside -min 0   [get_ports cout_*]
set_input_delay  {*}$outside -max 580 [get_ports nack_in]
set_input_delay  {*}$outside -min 0   [get_ports nack_in]
set_output_delay {*}$outside -max 580 [get_ports nack_out]
set_output_delay {*}$outside -min 0   [get_ports nack_out]

# Scan: 40% of the clock period
set scan_budget [expr {0.40 * $period}]
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]
