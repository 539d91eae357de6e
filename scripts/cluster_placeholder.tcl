# usage: tclsh cluster_placeholder.tcl OUT_DIR
# a stand-in abstract of rsi_partition for the top, until the partition flow writes its own

set output_dir [lindex $argv 0]
file mkdir $output_dir

set width 166.08
set height 111.24

# name width direction edge clock
set ports {
  {clk 1 input north {}}
  {rst_n 1 input north clk}
  {ring_clk 1 input north {}}
  {ring_rst_n 1 input north ring_clk}
  {rf_valid 1 input north clk}
  {rf_data 128 input north clk}
  {rf_picture 4 input north clk}
  {rf_line 12 input north clk}
  {rf_group 8 input north clk}
  {rf_watermark 12 input north clk}
  {rf_credit 1 output north clk}
  {bist_start 1 input north clk}
  {bist_done 1 output north clk}
  {bist_fail 8 output north clk}
  {scan_in 4 input north clk}
  {scan_out 4 output north clk}
  {scan_en 1 input north clk}
  {test_mode 1 input north clk}
  {part_id 3 input north clk}
  {srch_req_valid 1 input south clk}
  {srch_req_ready 1 output south clk}
  {srch_req_cmd 2 input south clk}
  {srch_req_x 7 input south clk}
  {srch_req_y 7 input south clk}
  {srch_req_picture 4 input south clk}
  {srch_req_group 8 input south clk}
  {srch_req_line 12 input south clk}
  {srch_seg_valid 1 output south clk}
  {srch_seg_data 448 output south clk}
  {srch_seg_row 7 output south clk}
  {srch_seg_clamped 1 output south clk}
  {srch_seg_empty 1 output south clk}
  {ring_in_data 16 input west ring_clk}
  {ring_in_valid 1 input west ring_clk}
  {ring_in_ready 1 output west ring_clk}
  {ring_out_data 16 output east ring_clk}
  {ring_out_valid 1 output east ring_clk}
  {ring_out_ready 1 input east ring_clk}
}

proc bits {name size} {
  if {$size == 1} {
    return [list $name]
  }
  set names {}
  for {set i 0} {$i < $size} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# pins per edge
foreach edge {north south west east} {
  set edge_pins($edge) {}
}
foreach port $ports {
  lassign $port name size direction edge clock
  foreach bit [bits $name $size] {
    lappend edge_pins($edge) [list $bit $direction]
  }
}

# stretch of each edge that its pins spread over, as shares of its length,
# as the partition's pin plan has them
set stretch(north) {0.03 0.97}
set stretch(south) {0.02 0.98}
set stretch(west) {0.75 0.95}
set stretch(east) {0.75 0.95}

set lef [open $output_dir/rsi_partition.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "MACRO rsi_partition"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN rsi_partition 0 0 ;"
puts $lef "  SIZE $width BY $height ;"
puts $lef "  SYMMETRY X Y ;"

foreach edge {north south west east} {
  set count [llength $edge_pins($edge)]
  if {$edge eq "north" || $edge eq "south"} {
    set span $width
  } else {
    set span $height
  }
  lassign $stretch($edge) low high
  set step [expr {($high - $low) * $span / $count}]
  set index 0
  foreach pin $edge_pins($edge) {
    lassign $pin bit direction
    set position [expr {round(($low * $span + ($index + 0.5) * $step) / 0.048) * 0.048 + 0.012}]
    switch $edge {
      north {
        set layer M5
        set rect [format "%.3f %.3f %.3f %.3f" [expr {$position - 0.012}] [expr {$height - 0.240}] [expr {$position + 0.012}] $height]
      }
      south {
        set layer M5
        set rect [format "%.3f %.3f %.3f %.3f" [expr {$position - 0.012}] 0.000 [expr {$position + 0.012}] 0.240]
      }
      west {
        set layer M4
        set rect [format "%.3f %.3f %.3f %.3f" 0.000 [expr {$position - 0.012}] 0.240 [expr {$position + 0.012}]]
      }
      east {
        set layer M4
        set rect [format "%.3f %.3f %.3f %.3f" [expr {$width - 0.240}] [expr {$position - 0.012}] $width [expr {$position + 0.012}]]
      }
    }
    puts $lef "  PIN $bit"
    puts $lef "    DIRECTION [string toupper $direction] ;"
    puts $lef "    USE SIGNAL ;"
    puts $lef "    PORT"
    puts $lef "      LAYER $layer ;"
    puts $lef "        RECT $rect ;"
    puts $lef "    END"
    puts $lef "  END $bit"
    incr index
  }
}

# supply stripes on M6, alternating across the height
set stripe_width 0.288
set stripe_pitch 5.400
set stripe_rects(VDD) {}
set stripe_rects(VSS) {}
set stripe_lows {}
for {set y 1.000} {$y + $stripe_width < $height - 1.0} {set y [expr {$y + $stripe_pitch / 2.0}]} {
  set net [expr {[llength $stripe_lows] % 2 ? "VSS" : "VDD"}]
  lappend stripe_rects($net) [format "0.000 %.3f %.3f %.3f" $y $width [expr {$y + $stripe_width}]]
  lappend stripe_lows $y
}
foreach net {VDD VSS} {
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M6 ;"
  foreach rect $stripe_rects($net) {
    puts $lef "        RECT $rect ;"
  }
  puts $lef "    END"
  puts $lef "  END $net"
}

# obstructions: M1 to M5 whole, M6 between the stripes
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
  puts $lef "    LAYER $layer ;"
  puts $lef [format "      RECT 0.300 0.300 %.3f %.3f ;" [expr {$width - 0.300}] [expr {$height - 0.300}]]
}
puts $lef "    LAYER M6 ;"
set below 0.300
foreach low $stripe_lows {
  puts $lef [format "      RECT 0.300 %.3f %.3f %.3f ;" $below [expr {$width - 0.300}] [expr {$low - 0.040}]]
  set below [expr {$low + $stripe_width + 0.040}]
}
puts $lef [format "      RECT 0.300 %.3f %.3f %.3f ;" $below [expr {$width - 0.300}] [expr {$height - 0.300}]]
puts $lef "  END"
puts $lef "END rsi_partition"
puts $lef "END LIBRARY"
close $lef

# timing view at the slow corner, in ps and fF
set setup 60.0
set hold 10.0
set clock_to_output 120.0
set output_transition 20.0
set input_capacitance 0.6

set lib [open $output_dir/rsi_partition.lib w]
puts $lib "library (rsi_partition) \{"
puts $lib "  delay_model : table_lookup ;"
puts $lib "  time_unit : \"1ps\" ;"
puts $lib "  voltage_unit : \"1V\" ;"
puts $lib "  current_unit : \"1mA\" ;"
puts $lib "  leakage_power_unit : \"1uW\" ;"
puts $lib "  capacitive_load_unit (1, ff) ;"
puts $lib "  pulling_resistance_unit : \"1kohm\" ;"
puts $lib "  nom_process : 1.0 ;"
puts $lib "  nom_temperature : 100.0 ;"
puts $lib "  nom_voltage : 0.63 ;"
puts $lib "  operating_conditions (slow) \{"
puts $lib "    process : 1.0 ;"
puts $lib "    temperature : 100.0 ;"
puts $lib "    voltage : 0.63 ;"
puts $lib "  \}"
puts $lib "  default_operating_conditions : slow ;"
puts $lib "  input_threshold_pct_rise : 50 ;"
puts $lib "  input_threshold_pct_fall : 50 ;"
puts $lib "  output_threshold_pct_rise : 50 ;"
puts $lib "  output_threshold_pct_fall : 50 ;"
puts $lib "  slew_lower_threshold_pct_rise : 10 ;"
puts $lib "  slew_lower_threshold_pct_fall : 10 ;"
puts $lib "  slew_upper_threshold_pct_rise : 90 ;"
puts $lib "  slew_upper_threshold_pct_fall : 90 ;"
puts $lib "  default_max_transition : 320 ;"

set bus_widths {}
foreach port $ports {
  lassign $port name size
  if {$size > 1 && [lsearch $bus_widths $size] < 0} {
    lappend bus_widths $size
  }
}
foreach size [lsort -integer $bus_widths] {
  puts $lib "  type (bus_$size) \{"
  puts $lib "    base_type : array ;"
  puts $lib "    data_type : bit ;"
  puts $lib "    bit_width : $size ;"
  set msb [expr {$size - 1}]
  puts $lib "    bit_from : $msb ;"
  puts $lib "    bit_to : 0 ;"
  puts $lib "    downto : true ;"
  puts $lib "  \}"
}

puts $lib "  cell (rsi_partition) \{"
puts $lib [format "    area : %.3f ;" [expr {$width * $height}]]
puts $lib "    is_macro_cell : true ;"
puts $lib "    dont_use : true ;"
puts $lib "    pg_pin (VDD) \{"
puts $lib "      pg_type : primary_power ;"
puts $lib "      voltage_name : VDD ;"
puts $lib "    \}"
puts $lib "    pg_pin (VSS) \{"
puts $lib "      pg_type : primary_ground ;"
puts $lib "      voltage_name : VSS ;"
puts $lib "    \}"
foreach port $ports {
  lassign $port name size direction edge clock
  if {$size > 1} {
    puts $lib "    bus ($name) \{"
    puts $lib "      bus_type : bus_$size ;"
  } else {
    puts $lib "    pin ($name) \{"
  }
  puts $lib "      direction : $direction ;"
  if {$clock eq ""} {
    puts $lib "      clock : true ;"
    puts $lib "      capacitance : 2.0 ;"
  } elseif {$direction eq "input"} {
    puts $lib "      capacitance : $input_capacitance ;"
    foreach {kind value} [list setup_rising $setup hold_rising $hold] {
      puts $lib "      timing () \{"
      puts $lib "        related_pin : \"$clock\" ;"
      puts $lib "        timing_type : $kind ;"
      puts $lib "        rise_constraint (scalar) \{ values (\"$value\") ; \}"
      puts $lib "        fall_constraint (scalar) \{ values (\"$value\") ; \}"
      puts $lib "      \}"
    }
  } else {
    puts $lib "      timing () \{"
    puts $lib "        related_pin : \"$clock\" ;"
    puts $lib "        timing_type : rising_edge ;"
    puts $lib "        cell_rise (scalar) \{ values (\"$clock_to_output\") ; \}"
    puts $lib "        cell_fall (scalar) \{ values (\"$clock_to_output\") ; \}"
    puts $lib "        rise_transition (scalar) \{ values (\"$output_transition\") ; \}"
    puts $lib "        fall_transition (scalar) \{ values (\"$output_transition\") ; \}"
    puts $lib "      \}"
  }
  puts $lib "    \}"
}
puts $lib "  \}"
puts $lib "\}"
close $lib
