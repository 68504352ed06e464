# -----------------------------------------------------------------------------
# xbar_tile_func.sdc : functional mode constraints of the tile top level
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# Times in ps and loads in fF, the units of the ASAP7 Liberty
set period      963.8
set apb_period  5000
create_clock -name clk  -period $period     [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# -----------------------------------------------------------------------------
# Crossings between clk and pclk
# -----------------------------------------------------------------------------
# clk and pclk are asynchronous. Every crossing ends in a two-flop synchronizer
# or in a register loaded after a synchronized handshake, so its delay is only
# bounded, to one clk period, and clock latency does not count.
set_max_delay $period -from [get_clocks clk] -to [get_clocks pclk] -ignore_clock_latency
# Same bound from pclk to clk, for the same reason.
set_max_delay $period -from [get_clocks pclk] -to [get_clocks clk] -ignore_clock_latency
# In shift mode the tester drives both clocks in phase from one source, and
# every crossing is timed for hold at the common edge. The flow keeps that
# check, so that its hold repair covers the crossings (run r11 missed it by
# 88.6 ps at SS from scan_in[15] into a pclk register, and by 3.8 ps at FF
# from pclk into clk registers, in shift).
if {!([info exists ::scan_free] && $::scan_free)} {
  # Asynchronous crossing: no hold relation exists between the two clocks.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
  # Asynchronous crossing: no hold relation exists between the two clocks.
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}
# A chain that starts on a pclk register takes scan_in into its SI, which only
# shift samples. scan_in's delay counts from clk's mean register arrival, which
# the clock-level bound does not ignore, so this path gets one clk period with
# both clock latencies counted, as a synchronous path would. The chains exist
# only after scan replacement.
if {[llength [get_pins -quiet */SI]]} {
  set_max_delay $period -from [get_ports scan_in*] -to [get_clocks pclk]
}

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

# The SRAMs have only a typical view, so they take 10% at every corner. The
# partitions' SRAMs are listed too, for flat timing across both levels.
set srams [get_lib_cells {*/fakeregfile* */fakeram*}]
# Typical-only SRAM views: 10% early.
set_timing_derate -early 0.90 -cell_delay $srams
# Typical-only SRAM views: 10% late.
set_timing_derate -late  1.10 -cell_delay $srams

# -----------------------------------------------------------------------------
# clk ports
# -----------------------------------------------------------------------------
# rst_n is a synchronous input and takes the row-station budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Row station
set row_inputs [get_ports {row_data* row_valid* row_soc* rst_n}]
set_input_delay  {*}$outside -max 340 $row_inputs
set_input_delay  {*}$outside -min 0   $row_inputs
set_output_delay {*}$outside -max 340 [get_ports row_credit*]
set_output_delay {*}$outside -min 0   [get_ports row_credit*]

# Column links
set_input_delay  {*}$outside -max 480 [get_ports tin_*]
set_input_delay  {*}$outside -min 0   [get_ports tin_*]
set_output_delay {*}$outside -max 480 [get_ports cout_*]
set_output_delay {*}$outside -min 0   [get_ports cout_*]
set_input_delay  {*}$outside -max 530 [get_ports nack_in*]
set_input_delay  {*}$outside -min 0   [get_ports nack_in*]
set_output_delay {*}$outside -max 530 [get_ports nack_out*]
set_output_delay {*}$outside -min 0   [get_ports nack_out*]

# Scan: 40% of the clock period
set scan_budget [expr {0.40 * $period}]
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]

# -----------------------------------------------------------------------------
# pclk ports
# -----------------------------------------------------------------------------
# APB: 45% of the pclk period. presetn is a synchronous input.
set apb_budget  [expr {0.45 * $apb_period}]
set apb_outside [at_mean_arrival pclk]
set apb_inputs  [get_ports {presetn psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay  {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$apb_outside -min 0           $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0           $apb_outputs
