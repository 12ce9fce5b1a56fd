# =============================================================================
# mspa_top.shift.sdc -- Cavansite-MSPA top level, scan shift mode
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clock
# =============================================================================

# Only core_clk runs. The lane and register clock muxes select it, so the lane
# and register trees carry core_clk and their own clock pins are idle.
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

# test_mode switches every clock mux to core_clk and scan_en puts every scan
# flop on its scan input and holds every clock gate open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Drive and load
# =============================================================================

# The shift timing views are written with the clock port undriven, because
# write_timing_model counts a clock driver into every arc.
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

set data_inputs [get_ports {lane_data* beam*_ready epoch reg_req reg_we reg_addr* reg_wdata* scan_in*}]
set_input_delay {*}$core_arrival -max 16.0 $data_inputs
set_input_delay {*}$core_arrival -min 0.0  $data_inputs

set data_outputs [all_outputs]
set_output_delay {*}$core_arrival -max 16.0 $data_outputs
set_output_delay {*}$core_arrival -min 0.0  $data_outputs

# =============================================================================
# Reset pins
# =============================================================================

# The reset pins are asynchronous and reach only the clear pins of the reset
# synchronizers. Release keeps the bound of the functional mode, and removal
# is cut, both ending at those clear pins as in the functional mode.
set reset_pins [get_ports {core_rst_n lane_rst_n reg_rst_n}]
set reset_clears [all_registers -async_pins]
set_max_delay 8.51 -ignore_clock_latency -from $reset_pins -to $reset_clears
set_false_path -hold -from $reset_pins -to $reset_clears
