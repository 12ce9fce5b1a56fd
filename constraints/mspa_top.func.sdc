# =============================================================================
# mspa_top.func.sdc -- Cavansite-MSPA top level, functional mode
# =============================================================================

source /opt/signoff/sdc.tcl

set lanes {0 1 2 3}

# =============================================================================
# Clocks
# =============================================================================

create_clock -name core_clk -period 8.51 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

foreach lane $lanes {
    set clock lane_clk$lane
    create_clock -name $clock -period 20.0 -waveform {0.0 10.0} [get_ports $clock]
    set_clock_uncertainty -setup 0.5  [get_clocks $clock]
    set_clock_uncertainty -hold  0.05 [get_clocks $clock]

    # The lane clock has 45 to 55% duty, so its falling edge lies 1 ns either
    # side of the modelled 10 ns. Paths between opposite edges get that 1 ns on
    # top of the lane uncertainty, which covers both extremes for the Q to FIFO
    # half-cycle path and for data referred to the opposite edge.
    set_clock_uncertainty -setup 1.5  -rise_from [get_clocks $clock] -fall_to [get_clocks $clock]
    set_clock_uncertainty -setup 1.5  -fall_from [get_clocks $clock] -rise_to [get_clocks $clock]
    set_clock_uncertainty -hold  1.05 -rise_from [get_clocks $clock] -fall_to [get_clocks $clock]
    set_clock_uncertainty -hold  1.05 -fall_from [get_clocks $clock] -rise_to [get_clocks $clock]
}

create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.0  [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks reg_clk]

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

# Sign-off holds test_mode and scan_en low, so every clock mux passes its own
# lane or register clock. The flow reads this file with both left free, so that
# its hold repair also covers the shift paths on the muxed trees. The timing
# views hold both low as well, so that they carry neither the shift arcs on
# core_clk nor the longer shift tree. The shift views are written from
# mspa_top.shift.sdc.
set functional_only [expr {[info exists ::SIGNOFF_MODE] || [info exists ::mspa_timing_views]}]
if {$functional_only} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# =============================================================================
# Drive and load
# =============================================================================

# The block's timing views are written with the clock ports undriven,
# because write_timing_model counts a clock driver into every arc.
if {[info exists ::mspa_timing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# =============================================================================
# Lanes
# =============================================================================

# Pin timing against the forwarded clock. Each nibble is launched from the
# edge opposite to the one that captures it.
foreach lane $lanes {
    set clock lane_clk$lane
    set data  [get_ports lane_data$lane*]
    set_input_delay -clock $clock -clock_fall -max 6.5 $data
    set_input_delay -clock $clock -clock_fall -min 3.5 $data
    set_input_delay -clock $clock -max 6.5 -add_delay $data
    set_input_delay -clock $clock -min 3.5 -add_delay $data
}

# =============================================================================
# Beams and epoch on core_clk
# =============================================================================

# The port budgets count from the mean arrival of each clock at the
# registers that it clocks in the functional mode. With test_mode and
# scan_en free, as the flow reads this file, core_clk also reaches the lane
# registers through the test clock muxes, and in run MS12 the flow took a
# lane FIFO register (u_lane_fifo2.entry[0][0]) as the reference where
# sign-off took a crossbar port register. Its repair then saw the beam
# outputs about 0.1 ns better than sign-off did. Both controls are
# therefore held low while the references are picked, and freed again after.
if {!$functional_only} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
set core_arrival [at_mean_arrival core_clk]
set reg_arrival  [at_mean_arrival reg_clk]
if {!$functional_only} {
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
}

set beam_outputs [get_ports {beam*_i* beam*_q* beam*_valid}]
set_output_delay {*}$core_arrival -max 3.8 $beam_outputs
set_output_delay {*}$core_arrival -min 0.0 $beam_outputs

set_input_delay {*}$core_arrival -max 4.3 [get_ports beam*_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports beam*_ready]

set_input_delay {*}$core_arrival -max 3.4 [get_ports epoch]
set_input_delay {*}$core_arrival -min 0.0 [get_ports epoch]

# =============================================================================
# Register port on reg_clk
# =============================================================================

set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_arrival -max 20.0 $reg_inputs
set_input_delay {*}$reg_arrival -min 0.0  $reg_inputs

set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_arrival -max 18.0 $reg_outputs
set_output_delay {*}$reg_arrival -min 0.0  $reg_outputs

# =============================================================================
# Scan ports
# =============================================================================

set_input_delay  {*}$core_arrival -max 4.0 [get_ports scan_in*]
set_input_delay  {*}$core_arrival -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 4.0 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports scan_out*]

# =============================================================================
# Clock-domain crossings
# =============================================================================

# Lane FIFO pointers, the ready, lane reset and overflow levels, and the FIFO
# words, which are read only after the write pointer has passed its
# synchronizer. Every path between a lane clock and core_clk is bounded by the
# core period, the shorter of the two, and its hold check is cut. The bound
# also covers each scan data pin (SCD) where a scan chain passes between a
# lane's flops and core_clk's: with scan_en held low in this mode such a path
# carries no data, and mspa_top.shift.sdc times it on core_clk alone.
foreach lane $lanes {
    set clock [get_clocks lane_clk$lane]
    set_max_delay 8.51 -ignore_clock_latency -from $clock -to [get_clocks core_clk]
    set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to $clock
    set_false_path -hold -from $clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $clock
}

# Register port request, busy and acknowledge levels, and the address, data
# and read data that the four-phase handshake holds stable. Bounded by the
# core period, with the hold check cut. As at the lanes, the bound also
# covers each scan data pin where a scan chain passes between the register
# port's flops and core_clk's, which carries no data while scan_en is low.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The flow leaves test_mode free, so the lane capture and register front-end
# flops are also clocked by core_clk through their muxes. A port reaches them
# on core_clk only in shift, which mspa_top.shift.sdc times, so these port
# paths are cut in the flow. Sign-off and the timing views hold test_mode low
# and do not read the cut.
if {!$functional_only} {
    set_false_path -from [get_ports {lane_data* reg_req reg_we reg_addr* reg_wdata*}] -to [get_clocks core_clk]
    set_false_path -from [get_clocks core_clk] -to [get_ports {reg_ack reg_rdata*}]
}

# =============================================================================
# Reset pins
# =============================================================================

# The reset pins are asynchronous and reach only the clear pins of the reset
# synchronizers. Release is bounded by the core period, the shortest of the
# clocks that they meet, and removal is cut. Both end at those clear pins:
# the antenna diode on each reset net is a load with no timing check, and a
# path delay from the port alone would make it an endpoint of the bound.
set reset_pins [get_ports {core_rst_n lane_rst_n reg_rst_n}]
set reset_clears [all_registers -async_pins]
set_max_delay 8.51 -ignore_clock_latency -from $reset_pins -to $reset_clears
set_false_path -hold -from $reset_pins -to $reset_clears
