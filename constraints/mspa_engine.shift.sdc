# =============================================================================
# mspa_engine.shift.sdc -- beam engine, scan shift mode
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clock
# =============================================================================

create_clock -name core_clk -period 40.0 [get_ports core_clk]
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

# Every scan flop takes its scan input, and every clock gate is held open by
# its test enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Drive and load
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# =============================================================================
# Ports on core_clk
# =============================================================================

set core_arrival [at_mean_arrival core_clk]

set data_inputs [get_ports {rst_n xbar_slot_* xbar_rsp_* buf_* epoch* cfg_req cfg_we cfg_addr* cfg_wdata* beam_space* scan_in*}]
set_input_delay {*}$core_arrival -max 16.0 $data_inputs
set_input_delay {*}$core_arrival -min 0.0  $data_inputs

set data_outputs [all_outputs]
set_output_delay {*}$core_arrival -max 16.0 $data_outputs
set_output_delay {*}$core_arrival -min 0.0  $data_outputs
