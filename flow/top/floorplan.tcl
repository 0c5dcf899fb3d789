# Top floorplan: sixteen tiles in one row over the I/O band, the north strip, pins, port buffers and scan flops

source flow/top/setup.tcl

read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]

# outline
# Tile width, channels and end margins are whole multiples of 0.432 um, the common step of the M3
# and M5 tracks and the site, so every tile pin lands on the top's own tracks.
set tile_master [[ord::get_db] findMaster mpic_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set channel 6.048
set end_margin 4.752
set band_rows 11
set strip_rows 44
set lanes 4
set tiles_per_lane 4
set tiles [expr {$lanes * $tiles_per_lane}]

set step 0.432
foreach {name value unit} [list tile_width $tile_width $step channel $channel $step end_margin $end_margin $step \
                              tile_height $tile_height [expr {2 * $row_height}]] {
  if {abs($value / $unit - round($value / $unit)) > 1e-6} {
    error "floorplan: $name $value um is not a multiple of $unit um"
  }
}

# A tile whose M1 or M2 obstructions reach its south or north edge gets one empty row on that side,
# so that no rail or cell of the top runs into them.
set edge_rows 0
foreach obstruction [$tile_master getObstructions] {
  if {[[$obstruction getTechLayer] getName] ni {M1 M2}} continue
  if {[microns [$obstruction yMin]] < 0.03 || [microns [$obstruction yMax]] > $tile_height - 0.03} {
    set edge_rows 1
  }
}

set band_height [expr {$band_rows * $row_height}]
set strip_height [expr {$strip_rows * $row_height}]
set tile_pitch [expr {$tile_width + $channel}]
set die_width [expr {2 * $end_margin + $tiles * $tile_width + ($tiles - 1) * $channel}]
set die_height [expr {$band_height + $tile_height + $strip_height + 2 * $edge_rows * $row_height}]
set tile_bottom [expr {$band_height + $edge_rows * $row_height}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, tiles [format %.3f $tile_width] x [format %.3f $tile_height] um, $edge_rows empty rows at each tile edge"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site $site
source $tracks_file

# rows only in the I/O band and the north strip
set row_site [[lindex [$block getRows] 0] getSite]
set site_count [expr {[dbu $die_width] / [$row_site getWidth]}]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set rows [expr {round($die_height / $row_height)}]
for {set index 0} {$index < $rows} {incr index} {
  set y [expr {$index * $row_height}]
  if {$y >= $band_height - 1e-6 && $y < $die_height - $strip_height - 1e-6} continue
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_$index $row_site 0 [dbu $y] $orient HORIZONTAL $site_count [$row_site getWidth]
}
puts "floorplan: [llength [$block getRows]] rows"

# tiles in one R0 row, lane 0 tile 0 at the west, lane-major
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mpic_tile"} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^g_lane\[(\d+)\]\.g_tile\[(\d+)\]\.u_tile$} $name -> lane tile]} {
    error "floorplan: unexpected tile instance $name"
  }
  set index [expr {$lane * $tiles_per_lane + $tile}]
  $inst setOrient R0
  $inst setLocation [dbu [expr {$end_margin + $index * $tile_pitch}]] [dbu $tile_bottom]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != $tiles} {
  error "floorplan: $placed tiles found, $tiles expected"
}

# Channels and ends beside the tiles hold no rows. The blockages keep them empty even for a
# placer that ignores rows.
for {set gap 0} {$gap <= $tiles} {incr gap} {
  if {$gap == 0} {
    set x0 0.0
    set x1 $end_margin
  } else {
    set x0 [expr {$end_margin + $gap * $tile_pitch - $channel}]
    set x1 [expr {$gap == $tiles ? $die_width : $x0 + $channel}]
  }
  create_blockage -region [list $x0 $band_height $x1 [expr {$die_height - $strip_height}]]
}

# taps
# No halo: the band rows end exactly under the tiles and must keep their full width.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0 -halo_width_y 0

# pins
# South pins stand exactly under the tile pins that they serve, on the same layer, so the top joins
# them by straight stubs through the band. The generator of pin_order.csv holds the order.
set pin_length 0.2
set tech [ord::get_db_tech]
set pin_file [open $build_dir/pin_order.csv]
gets $pin_file
set south_pins 0
set north_pins 0
while {[gets $pin_file line] >= 0} {
  lassign [split $line ,] port edge layer x tile tile_pin
  set width [microns [[$tech findLayer $layer] getWidth]]
  if {$edge eq "S"} {
    set y [expr {$pin_length / 2}]
    incr south_pins
  } else {
    set y [expr {$die_height - $pin_length / 2}]
    incr north_pins
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $pin_length]
  if {$tile ne ""} {
    lappend tile_pin_of($tile) $port $tile_pin
  }
}
close $pin_file
puts "floorplan: $south_pins south pins, $north_pins north pins"

# Every south pin must share x and layer with its tile pin.
set misplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mpic_tile"} continue
  set name [string map {\\ ""} [$inst getName]]
  foreach {port tile_pin} $tile_pin_of($name) {
    set bterm [$block findBTerm $port]
    set iterm [$inst findITerm $tile_pin]
    set port_box [[lindex [$bterm getBPins] 0] getBBox]
    set port_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set tile_box [$iterm getBBox]
    set pin_layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    if {[$port_box xCenter] != [$tile_box xCenter] || $port_layer ne $pin_layer} {
      if {[incr misplaced] <= 10} {
        puts "floorplan: $port at [microns [$port_box xCenter]] on $port_layer, tile pin $name/$tile_pin at [microns [$tile_box xCenter]] on $pin_layer"
      }
    }
  }
}
if {$misplaced} {
  error "floorplan: $misplaced south pins off their tile pins"
}

# scan flops
# Every flop becomes its scan twin in place; the chains are stitched after global placement.
scan_swap $scan_twins scan_en

# The constraints name registers, so they are read once the scan flops have replaced them.
read_constraints $func_sdc

# placement regions
# The register bank, the crossings and the reset synchronizers sit at the north centre, by their
# pins. Each hub stands in the strip over the middle of its four tiles' partial-sum and broadcast
# pins, in a region sized from its cells' area at the fill below: at twice the tile pitch (46% full)
# a lane's integrators had spread over 112 to 121 um of wire. Synthesis keeps the names of
# registers and clock gates only, so each region takes those by name and then the logic that feeds
# them alone.
set hub_fill 0.60

proc region_box {name x_centre width} {
  global block strip_height die_height die_width step
  set width [expr {ceil($width / $step) * $step}]
  set x0 [expr {max(0.0, round(($x_centre - $width / 2) / $step) * $step)}]
  set x1 [expr {min($die_width, $x0 + $width)}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu [expr {$die_height - $strip_height}]] [dbu $x1] [dbu $die_height]
  return [list $region $x0 $x1]
}

proc named_cells {patterns} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# Logic cells in the fan-in of the given cells, up to registers, clock gates, tiles and ports
proc fanin_logic {cells} {
  set seen {}
  foreach cell $cells {
    dict set seen [$cell getName] 1
  }
  set found {}
  set queue $cells
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} continue
        set driver [$source getInst]
        set master [$driver getMaster]
        if {[dict exists $seen [$driver getName]] || [$master isBlock] || [$master isSequential]} continue
        dict set seen [$driver getName] 1
        lappend found $driver
        lappend queue $driver
      }
    }
  }
  return $found
}

# Mean x of the partial-sum and broadcast pins of a lane's tiles
proc hub_pin_centre {lane} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first "g_lane\[$lane\].g_tile" $name] != 0} continue
    foreach iterm [$inst getITerms] {
      if {![regexp {^(ps_|bc_)} [[$iterm getMTerm] getName]]} continue
      set total [expr {$total + [microns [[$iterm getBBox] xCenter]]}]
      incr count
    }
  }
  if {!$count} {
    error "floorplan: no partial-sum or broadcast pins on the tiles of lane $lane"
  }
  return [expr {$total / $count}]
}

set region_specs {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend region_specs hub_l$lane [hub_pin_centre $lane] {} [list "^g_lane\\\[$lane\\\]\\.u_hub\\."]
}
lappend region_specs bank [expr {$die_width / 2}] [expr {1.5 * $tile_pitch}] \
  {{^u_apb_regs\.} {^u_cfg_cdc\.} {^u_reset_sync\.u_} {^u_reset_sync\.stretch}}

# Logic that feeds two regions stays free.
set claims {}
foreach {name x_centre width patterns} $region_specs {
  set seeds($name) [named_cells $patterns]
  set logic($name) [fanin_logic $seeds($name)]
  foreach cell $logic($name) {
    dict incr claims [$cell getName]
  }
}
foreach {name x_centre width patterns} $region_specs {
  set members {}
  set area 0.0
  foreach cell [concat $seeds($name) $logic($name)] {
    if {[dict exists $claims [$cell getName]] && [dict get $claims [$cell getName]] > 1} continue
    lappend members $cell
    set area [expr {$area + [microns [[$cell getMaster] getWidth]] * [microns [[$cell getMaster] getHeight]]}]
  }
  if {$width eq {}} {
    set width [expr {$area / ($hub_fill * $strip_height)}]
  }
  lassign [region_box $name $x_centre $width] region x0 x1
  set group [odb::dbGroup_create $region $name]
  foreach cell $members {
    $group addInst $cell
  }
  set fill [expr {100.0 * $area / (($x1 - $x0) * $strip_height)}]
  puts "floorplan: region $name [format %.3f $x0]-[format %.3f $x1] um, [llength $members] cells,\
    [format %.1f $area] um2, [format %.1f $fill]% full"
}

# port buffers
# Every switching port gets its own buffer. Clock ports get theirs with the clock trunk, and
# scan_en, which is held by case analysis, gets one by hand. Output buffers are RVT: the
# tiles' results reach the south pins through them, and the slower buffer holds the fast
# corner's hold at the pins without a hold buffer in the stub.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -buffer_cell $port_buffer_cell
buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -net [get_nets scan_en] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port_buffer \
  -net_name scan_en_buffered

# South stubs
# Each south port reaches its tile pin through its buffer alone, so the wire stays on the pin's
# track. Repairs leave both nets of the pair as they are.
set stub_nets [concat {*}[dict values [south_stub_nets]]]
set_dont_touch [get_nets $stub_nets]
puts "floorplan: [llength $stub_nets] south stub nets kept as they are"

save_stage 1_floorplan
report_design_area
