# core and ring clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The banks have a typical view only, so they take twice the derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drivers: the top's repeaters and port buffers
if {![info exists drive_ports] || $drive_ports} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# loads: the top's first buffer and the wire to it
set_load 10 [get_ports {rf_credit bist_done bist_fail scan_out}]
set_load 3 [get_ports {srch_req_ready srch_seg_valid srch_seg_data srch_seg_row srch_seg_clamped srch_seg_empty}]
set_load 4 [get_ports {ring_in_ready ring_out_data ring_out_valid}]

# Ports have no limit of their own in Liberty, so outputs keep the cells' 320 ps.
set_max_transition 320 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# north: refill beats from the repeaters and the credit back to them
set refill [get_ports {rf_valid rf_data rf_picture rf_line rf_group rf_watermark}]
set_input_delay {*}$core -max 400 $refill
set_input_delay {*}$core -min 0 $refill
set_output_delay {*}$core -max 400 [get_ports rf_credit]
set_output_delay {*}$core -min 0 [get_ports rf_credit]

# north: bist, from and to the sequencer at the centre of the top
set_input_delay {*}$core -max 600 [get_ports bist_start]
set_input_delay {*}$core -min 0 [get_ports bist_start]
set results [get_ports {bist_done bist_fail}]
set_output_delay {*}$core -max 550 $results
set_output_delay {*}$core -min 0 $results

# south: engine requests and segments through the top's port buffers
set requests [get_ports {srch_req_valid srch_req_cmd srch_req_x srch_req_y srch_req_picture srch_req_group srch_req_line}]
set_input_delay {*}$core -max 470 $requests
set_input_delay {*}$core -min 0 $requests
set segments [get_ports {srch_seg_valid srch_seg_data srch_seg_row srch_seg_clamped srch_seg_empty}]
set_output_delay {*}$core -max 470 $segments
set_output_delay {*}$core -min 0 $segments
set_output_delay {*}$core -max 500 [get_ports srch_req_ready]
set_output_delay {*}$core -min 0 [get_ports srch_req_ready]

# ring: in on the west edge, out on the east edge
set ring_inputs [get_ports {ring_in_data ring_in_valid ring_out_ready part_id}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_in_ready ring_out_data ring_out_valid}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# resets, synchronous here: each comes from a register of the top's reset pipeline
set_input_delay {*}$core -max 250 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# scan chains, shifted at 100 MHz
set_input_delay {*}$core -max 4000 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 4000 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# crossings between clk and ring_clk
# The configuration request reaches clk through a synchronizer, and the held value is loaded only after it. One core period bounds both.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so no hold relation exists between their edges.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge, the loaded flag and the Gray-coded error count reach ring_clk through synchronizers. One core period keeps the Gray bits within one count of each other.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so no hold relation exists between their edges.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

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
