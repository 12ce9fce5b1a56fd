# =============================================================================
# mspa_engine.func.sdc -- beam engine, functional mode
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clock
# =============================================================================

create_clock -name core_clk -period 8.51 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# =============================================================================
# Test controls
# =============================================================================

# Sign-off holds test_mode and scan_en low in this mode. The flow reads this
# file with both left free, so that its hold repair also covers shift paths.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# =============================================================================
# Drive and load
# =============================================================================

# The engine's timing views are written with the clock port undriven,
# because write_timing_model counts a clock driver into every arc.
if {[info exists ::mspa_timing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# =============================================================================
# Ports on core_clk
# =============================================================================

set core_arrival [at_mean_arrival core_clk]

# crossbar, buffer state, epoch and configuration
set west_inputs [get_ports {rst_n xbar_slot_* xbar_rsp_* buf_* epoch* cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$core_arrival -max 4.0 $west_inputs
set_input_delay {*}$core_arrival -min 0.0 $west_inputs

set west_outputs [get_ports {xbar_req_* cfg_ack cfg_rdata*}]
set_output_delay {*}$core_arrival -max 4.0 $west_outputs
set_output_delay {*}$core_arrival -min 0.0 $west_outputs

# beam output
set_input_delay {*}$core_arrival -max 4.0 [get_ports beam_space*]
set_input_delay {*}$core_arrival -min 0.0 [get_ports beam_space*]

set beam_outputs [get_ports {beam_i* beam_q* beam_valid}]
set_output_delay {*}$core_arrival -max 4.0 $beam_outputs
set_output_delay {*}$core_arrival -min 0.0 $beam_outputs

# scan
set_input_delay  {*}$core_arrival -max 4.0 [get_ports scan_in*]
set_input_delay  {*}$core_arrival -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 4.0 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports scan_out*]
