# core, ring and TAP clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
# The BIST done synchronizer's two tck registers are scanned, so in shift the tester pulses tck with the shift clock.
if {$core_period == 10000} {
  set tap_period $core_period
} else {
  set tap_period 40000
}
create_clock -name tck -period $tap_period [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation, also on the partitions, whose views have a corner each
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers: the neighbours' output buffers
if {![info exists drive_ports] || $drive_ports} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# loads: the neighbour's input buffer and the wire to it
set_load 3 [get_ports {srch_req_ready srch_seg_valid srch_seg_data srch_seg_row srch_seg_clamped srch_seg_empty}]
set_load 4 [get_ports row_ready]
set_load 10 [get_ports {ring_in_ready ring_out_data ring_out_valid tdo scan_out}]

# Ports have no limit of their own in Liberty, so outputs keep the cells' 320 ps.
set_max_transition 320 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set tap [at_mean_arrival tck]

# north: reconstructed-row links
set links [get_ports {row_valid row_data row_picture row_line row_group row_last}]
set_input_delay {*}$core -max 450 $links
set_input_delay {*}$core -min 0 $links
set_output_delay {*}$core -max 450 [get_ports row_ready]
set_output_delay {*}$core -min 0 [get_ports row_ready]

# south: engine requests and segments
set requests [get_ports {srch_req_valid srch_req_cmd srch_req_x srch_req_y srch_req_picture srch_req_group srch_req_line}]
set_input_delay {*}$core -max 400 $requests
set_input_delay {*}$core -min 0 $requests
set segments [get_ports {srch_req_ready srch_seg_valid srch_seg_data srch_seg_row srch_seg_clamped srch_seg_empty}]
set_output_delay {*}$core -max 400 $segments
set_output_delay {*}$core -min 0 $segments

# west: ring
set ring_inputs [get_ports {ring_in_data ring_in_valid ring_out_ready}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_in_ready ring_out_data ring_out_valid}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# west: TAP, tdo launched on the falling edge
set_input_delay {*}$tap -max [expr {0.4 * $tap_period}] [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max [expr {0.4 * $tap_period}] [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# west: scan chains, shifted at 100 MHz
set_input_delay {*}$core -max 4000 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 4000 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# asynchronous resets
# rst_n is asserted at any time and synchronized inside, but it also forces row_ready and srch_req_ready low and gates each link's row_valid. The synchronized reset acts two cycles after the pin at the soonest, so the readies and the gated valids must fall within two core periods.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_ports rst_n]
# rst_n has no clock, so it has no hold relation to any register edge.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is synchronized inside, forces ring_in_ready low and gates ring node 8's ring_in_valid. Like rst_n, it must act within two periods of its clock.
set_max_delay -ignore_clock_latency 20000 -from [get_ports ring_rst_n]
# ring_rst_n has no clock, so it has no hold relation to any register edge.
set_false_path -hold -from [get_ports ring_rst_n]
# trst_n clears the TAP asynchronously and is released while tms holds the controller in Test-Logic-Reset, so one tck period bounds it.
set_max_delay -ignore_clock_latency 40000 -from [get_ports trst_n]
# trst_n has no clock, so removal against tck has no meaning.
set_false_path -hold -from [get_ports trst_n]

# crossings between clk and ring_clk
# The configuration request reaches clk through a synchronizer, and the held map is loaded only after it. One core period bounds both.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so no hold relation exists between their edges.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge, the loaded flag and the status bits reach ring_clk through synchronizers. One core period bounds them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so no hold relation exists between their edges.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# crossings between clk and tck
# The BIST start level reaches clk through a synchronizer. One core period bounds it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
# The two clocks are asynchronous, so no hold relation exists between their edges.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The BIST done bit reaches tck through a synchronizer, and the fail bits are held from before done rises. One core period bounds both.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]
# The two clocks are asynchronous, so no hold relation exists between their edges.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# scan ports at speed
# Before the chains are stitched the scan ports reach no register, and these exceptions would match no path.
set entering [get_fanout -from [get_ports scan_in] -flat -endpoints_only -only_cells]
set starts [lmap pin [get_fanin -to [get_ports scan_out] -flat -startpoints_only] {get_full_name $pin}]
set leaving [lsearch -all -inline -not $starts scan_out*]
if {$core_period < 10000 && [llength $entering]} {
  # Scan data enters only while shifting at 100 MHz, so at speed it gets the ten cycles of a shift.
  set_multicycle_path -setup 10 -from [get_ports scan_in]
  # Hold stays on the launching edge of the ten-cycle window.
  set_multicycle_path -hold 9 -from [get_ports scan_in]
}
if {$core_period < 10000 && [llength $leaving]} {
  # Scan data is strobed only while shifting at 100 MHz, so at speed it gets the ten cycles of a shift.
  set_multicycle_path -setup 10 -to [get_ports scan_out]
  # Hold stays on the launching edge of the ten-cycle window.
  set_multicycle_path -hold 9 -to [get_ports scan_out]
}
