set ::SIGNOFF_MODE func
# =============================================================================
# gemfish_roi.sdc : clocks, port budgets and crossings by mode
# =============================================================================

# Sign-off reads this file once for each mode with SIGNOFF_MODE set to func or
# scan. The flow reads it with no mode: function periods, with scan_en and
# test_mode left free so that both function and shift paths are repaired.
set mode flow
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func scan}} {
    error "gemfish_roi.sdc: unknown mode $mode"
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
if {$mode eq "scan"} {
    set core_period 40.0
    set reg_period  40.0
} else {
    set core_period 7.14
    set reg_period  25.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.75 [get_clocks clk_reg]
set_clock_uncertainty -hold  0.75 [get_clocks clk_reg]

# -----------------------------------------------------------------------------
# Mode pins
# -----------------------------------------------------------------------------
# Function holds both test pins low. Shift holds both high, which also takes
# the resets from the pins past their synchronisers.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "scan"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg  [at_mean_arrival clk_reg]

# -----------------------------------------------------------------------------
# clk_core interfaces
# -----------------------------------------------------------------------------
if {$mode eq "scan"} {
    set hit_budget  16.0
    set res_budget  16.0
    set test_budget 16.0
} else {
    set hit_budget  2.9
    set res_budget  3.2
    set test_budget 3.2
}

# Hit stream
set hit_inputs [get_ports {hit_data[*] hit_valid}]
set_input_delay  {*}$core -max $hit_budget $hit_inputs
set_input_delay  {*}$core -min 0.0         $hit_inputs
set_output_delay {*}$core -max $hit_budget [get_ports hit_ready]
set_output_delay {*}$core -min 0.0         [get_ports hit_ready]

# Result stream
set res_outputs [get_ports {res_data[*] res_valid}]
set_input_delay  {*}$core -max $res_budget [get_ports res_ready]
set_input_delay  {*}$core -min 0.0         [get_ports res_ready]
set_output_delay {*}$core -max $res_budget $res_outputs
set_output_delay {*}$core -min 0.0         $res_outputs

# Scan chains 0 to 7 and the test pins
set core_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] \
                                 scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
                                 scan_en test_mode}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] \
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max $test_budget $core_test_inputs
set_input_delay  {*}$core -min 0.0          $core_test_inputs
set_output_delay {*}$core -max $test_budget $core_test_outputs
set_output_delay {*}$core -min 0.0          $core_test_outputs

# -----------------------------------------------------------------------------
# clk_reg interfaces
# -----------------------------------------------------------------------------
if {$mode eq "scan"} {
    set reg_budget  16.0
    set test_budget 16.0
} else {
    set reg_budget  12.5
    set test_budget 3.2
}

# Register port
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg -max $reg_budget $reg_inputs
set_input_delay  {*}$reg -min 0.0         $reg_inputs
set_output_delay {*}$reg -max $reg_budget $reg_outputs
set_output_delay {*}$reg -min 0.0         $reg_outputs

# Scan chain 8
set_input_delay  {*}$reg -max $test_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$reg -min 0.0          [get_ports {scan_in[8]}]
set_output_delay {*}$reg -max $test_budget [get_ports {scan_out[8]}]
set_output_delay {*}$reg -min 0.0          [get_ports {scan_out[8]}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# Both resets are asserted with no relation to either clock and released
# through a two-stage synchroniser, or straight from the pin in test mode.
# Their path to every reset pin is bounded to one core period from the pin,
# and has no hold check, since the pin has no clock to hold against.
set resets [get_ports {rst_core_n rst_reg_n}]
set_max_delay 7.14 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------
# clk_core and clk_reg are asynchronous, and every bit between them passes a
# two-stage synchroniser or is held stable by a four-phase handshake while
# it is read. Each crossing is bounded to one core period of wire and logic,
# so that a bus arrives within the handshake's settling time, and has no hold
# check, since the two edges have no fixed relation.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# -----------------------------------------------------------------------------
# Flow only
# -----------------------------------------------------------------------------
# scan_en and test_mode are constants in every sign-off mode, so no path from
# them is ever signed off. The flow leaves them free to time the shift paths
# through the scan flops, and drops the paths that start at the pins, which
# would otherwise hold their trees to every flop to a function-mode budget.
if {$mode eq "flow"} {
    set_false_path -from [get_ports {scan_en test_mode}]
}

# The slow library allows 2.5 ns transitions, so a single weak gate may drive
# a long wire for a third of the period. The flow holds every net to 1.0 ns,
# so that repair buffers such wires.
if {$mode eq "flow"} {
    set_max_transition 1.0 [current_design]
}
