# Tile floorplan: outline, rows, tracks, edge pins, taps and scan flops

source flow/tile/setup.tcl

read_verilog $build_dir/synth.v
link_design $design
read_constraints $func_sdc

# Outline
# The width is a whole number of 0.432 um steps, the step that the M3 and M5
# tracks and the site share, so every tile origin lands on all three. The build's
# settings give the count that brings the block nearest 4.5 : 1 with the tile
# area measured at RTL freeze (81 steps, 34.992 um, for the product); the
# derivation is in the specification's floorplan section.
set step 0.432
set width_steps $tile_width_steps
set die_width [expr {$width_steps * $step}]
set side_margin 0.216
set utilization 0.58

# Rows stop 1.08 um short of the south and north edges. The M5 straps run
# only over the rows, so they stay clear of the pins in these bands.
set pin_band 1.08

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set synth_area 0.0
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [master_area $master]}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}
set cell_area [expr {$synth_area + $scan_area}]
set core_width [expr {$die_width - 2 * $side_margin}]
set row_pair [expr {2 * $row_height}]
set core_height [expr {ceil($cell_area / $utilization / $core_width / $row_pair - 1e-9) * $row_pair}]
# A grade that takes the frozen outline gives its die height; the core then holds
# whatever area its synthesis gave, and its utilization is reported below.
if {$tile_die_height ne ""} {
  set core_height [expr {$tile_die_height - 2 * $pin_band}]
  if {abs($core_height / $row_pair - round($core_height / $row_pair)) > 1e-6} {
    error "floorplan: a die height of $tile_die_height um leaves no whole number of row pairs"
  }
  puts "floorplan: die height $tile_die_height um given by the grade's settings, not sized from the area"
}
set die_height [format %.3f [expr {$core_height + 2 * $pin_band}]]

puts "floorplan: synthesized cell area       [format %9.2f $synth_area] um2"
puts "floorplan: scan twins add              [format %9.2f $scan_area] um2"
puts "floorplan: cell area to place          [format %9.2f $cell_area] um2"
puts "floorplan: core at [format %.0f [expr {100 * $utilization}]]% utilization [format %9.2f [expr {$cell_area / $utilization}]] um2"
puts "floorplan: core width [format %.3f $die_width] - 2 x $side_margin = [format %.3f $core_width] um"
puts "floorplan: core height [format %.2f [expr {$cell_area / $utilization / $core_width}]] um, rounded up to [format %.2f $core_height] um ([expr {round($core_height / $row_pair)}] row pairs)"
puts "floorplan: die [format %.3f $die_width] x $die_height um with $pin_band um pin bands, utilization [format %.1f [expr {100 * $cell_area / ($core_width * $core_height)}]]%"

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $pin_band [expr {$die_width - $side_margin}] [expr {$die_height - $pin_band}]] \
  -site $site
source $tracks_file

# Pin slots
# Each 0.432 um step holds four M3 slots (every third M3 track) and three M5
# slots (every third M5 track), which alternate along the edge. Positions
# count from the tile origin and stay on both track grids.
proc edge_slots {first_step last_step} {
  global step m3_offset m3_pitch m5_offset m5_pitch
  set slots {}
  for {set s $first_step} {$s <= $last_step} {incr s} {
    set base [expr {$s * $step}]
    for {set j 0} {$j < 4} {incr j} {
      lappend slots [list [format %.3f [expr {$base + $m3_offset + 3 * $j * $m3_pitch}]] M3]
    }
    for {set j 0} {$j < 3} {incr j} {
      lappend slots [list [format %.3f [expr {$base + $m5_offset + (1 + 3 * $j) * $m5_pitch}]] M5]
    }
  }
  return [lsort -real -index 0 $slots]
}

proc bus_bits {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set pin_length 0.216
set pin_width {M3 0.018 M5 0.024}
set pin_table {}

proc put_pin {name layer x edge} {
  global pin_length pin_width die_height pin_table
  if {$edge eq "south"} {
    set y [expr {$pin_length / 2}]
  } else {
    set y [expr {$die_height - $pin_length / 2}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list [dict get $pin_width $layer] $pin_length]
  lappend pin_table [list $name $layer $x [format %.3f $y]]
}

# South edge, in the order of the FFE and MLSE beside it, most significant bit first
set south_pins {ffe_valid mlse_valid}
for {set i 0} {$i < 25} {incr i} {
  lappend south_pins {*}[bus_bits ffe_sample [expr {8 * $i + 7}] [expr {8 * $i}]]
  lappend south_pins {*}[bus_bits mlse_sample [expr {8 * $i + 7}] [expr {8 * $i}]]
  lappend south_pins {*}[bus_bits mlse_decision [expr {2 * $i + 1}] [expr {2 * $i}]]
}
# The pins fill two groups with a gap of five grid steps at the middle of the
# width, where the top's middle M7 pair takes its stacked vias down to the
# rails of the band between the stubs.
set south_steps [expr {int(ceil([llength $south_pins] / 7.0))}]
set south_gap_steps 5
set south_gap_first [expr {($width_steps - $south_gap_steps) / 2}]
set west_steps [expr {$south_steps / 2}]
set south_first [expr {$south_gap_first - $west_steps}]
set south_east_first [expr {$south_gap_first + $south_gap_steps}]
set south_slots [concat [edge_slots $south_first [expr {$south_gap_first - 1}]] \
  [edge_slots $south_east_first [expr {$south_east_first + $south_steps - $west_steps - 1}]]]
if {[llength $south_slots] < [llength $south_pins]} {
  error "floorplan: [llength $south_slots] south slots for [llength $south_pins] pins"
}
foreach name $south_pins slot [lrange $south_slots 0 [expr {[llength $south_pins] - 1}]] {
  put_pin $name [lindex $slot 1] [lindex $slot 0] south
}

# North edge: clock at the centre, broadcast inputs to the west, partial sums
# to the east, two scan chains at each end; every second slot, for room
set clock_x [format %.3f [expr {$m5_offset + round(($die_width / 2 - $m5_offset) / $m5_pitch) * $m5_pitch}]]
put_pin clk_core M5 $clock_x north

set west_pins {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
foreach {bus width} {bc_threshold 24 bc_level 32 bc_correction 36 bc_nominal 24} {
  lappend west_pins {*}[lreverse [bus_bits $bus [expr {$width - 1}] 0]]
}
lappend west_pins rst_n
set east_pins {scan_en ps_valid}
foreach {bus width} {ps_count 20 ps_sum 56} {
  lappend east_pins {*}[lreverse [bus_bits $bus [expr {$width - 1}] 0]]
}
lappend east_pins scan_in[2] scan_out[2] scan_in[3] scan_out[3]

set north_slots [edge_slots 0 [expr {$width_steps - 1}]]
set west_slots {}
set east_slots {}
foreach slot $north_slots {
  if {[lindex $slot 0] < $clock_x - 0.2} {
    lappend west_slots $slot
  } elseif {[lindex $slot 0] > $clock_x + 0.2} {
    lappend east_slots $slot
  }
}
set west_slots [lreverse [lrange [lmap {slot skip} [lreverse $west_slots] { set slot }] 0 [expr {[llength $west_pins] - 1}]]]
set east_slots [lrange [lmap {slot skip} $east_slots { set slot }] 0 [expr {[llength $east_pins] - 1}]]
foreach name $west_pins slot $west_slots {
  put_pin $name [lindex $slot 1] [lindex $slot 0] north
}
foreach name $east_pins slot $east_slots {
  put_pin $name [lindex $slot 1] [lindex $slot 0] north
}

set pins_file [open $build_dir/pins.csv w]
puts $pins_file "name,layer,x,y"
foreach pin $pin_table {
  puts $pins_file [join $pin ,]
}
close $pins_file
puts "floorplan: [llength $pin_table] pins, [llength $south_pins] on the south edge from x = [lindex $south_slots 0 0] to [lindex $south_slots [expr {[llength $south_pins] - 1}] 0] um"

# Taps, also at the ends of the rows
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

scan_swap $scan_twins scan_en

save_stage 2_floorplan
