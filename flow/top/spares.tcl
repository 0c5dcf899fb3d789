# Top spares: groups in the north strip and in the south band's free spans, ahead of fill

set corners {SS FF}
source flow/top/setup.tcl
source flow/common/spares.tcl
open_stage 5_2_eco

# Timing before
extract_for_timing $rcx_rules
reread_constraints $modes
set slacks_before [functional_slacks]
set held [held_places]

# Tiles, strip and band
set block [ord::get_db_block]
set die [$block getDieArea]
set tiles [lsort -integer -index 1 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [list $inst [[$inst getBBox] xMin]] : [continue]}
}]]
set tile_bottom [tcl::mathfunc::min {*}[lmap tile $tiles {[[lindex $tile 0] getBBox] yMin}]]
set tile_top [tcl::mathfunc::max {*}[lmap tile $tiles {[[lindex $tile 0] getBBox] yMax}]]
set row_ys [lmap row [$block getRows] {lindex [$row getOrigin] 1}]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_y0 [tcl::mathfunc::min {*}[lmap y $row_ys {expr {$y >= $tile_top ? $y : [continue]}}]]
set strip_y1 [expr {[tcl::mathfunc::max {*}$row_ys] + $site_height}]
set band_y1 [expr {[tcl::mathfunc::max {*}[lmap y $row_ys {expr {$y < $tile_bottom ? $y : [continue]}}]] + $site_height}]
set strip_y [expr {($strip_y0 + $strip_y1) / 2.0}]
set band_y [expr {$band_y1 / 2.0}]
set plan {}

# Strip groups over the tiles
# They stand evenly over the die's width rather than over the tiles' centres,
# which lie 22.2 um from the die's ends against 20.5 um from each other. Each
# place still falls over its own tile.
set count [llength $tiles]
for {set index 0} {$index < $count} {incr index} {
  set x [expr {($index + 0.5) * [$die dx] / $count}]
  set tile_box [[lindex $tiles $index 0] getBBox]
  if {$x < [$tile_box xMin] || $x > [$tile_box xMax]} {
    error "spares: the place of s[format %02d $index] is not over tile $index"
  }
  lappend plan [format s%02d $index] $x $strip_y [list [$tile_box xMin] $strip_y0 [$tile_box xMax] $strip_y1]
}

# Strip groups beside the register bank and the crossings
# The bank is found by its registers' names, the crossings by the
# synchronizer stages of u_cfg_cdc. Each group goes to their mean centre.
proc named_centre {pattern} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lassign [box_centre [$inst getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "spares: no placed cell matches $pattern"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  puts [format "spares: %d cells match %s, centre %.3f %.3f um" [llength $xs] $pattern \
    [microns [expr {round($x)}]] [microns [expr {round($y)}]]]
  return [list $x $y]
}
set strip [list [$die xMin] $strip_y0 [$die xMax] $strip_y1]
lappend plan s16 {*}[named_centre {^u_apb_regs\.}] $strip
lappend plan s17 {*}[named_centre {^u_cfg_cdc\.u_\w+_sync\.}] $strip

# Band groups in the spans between the south pin groups
# The band's port buffers and the south stubs stand under each tile's pins, so
# the spans west of the first pin, between the tiles' pin groups and east of
# the last pin are free. A tile's own gap between its two pin groups is
# narrower than a channel and holds no group.
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] < $tile_bottom} {
      lappend pins [list [$box xMin] [$box xMax]]
    }
  }
}
set channel [expr {[[[lindex $tiles 1 0] getBBox] xMin] - [[[lindex $tiles 0 0] getBBox] xMax]}]
set spans {}
set reach [$die xMin]
foreach pin [lsort -integer -index 0 $pins] {
  lassign $pin left right
  if {$left - $reach > $channel || ![llength $spans]} {
    lappend spans $reach $left
  }
  set reach [expr {max($reach, $right)}]
}
lappend spans $reach [$die xMax]
if {[llength $spans] != 2 * ($count + 1)} {
  error "spares: [expr {[llength $spans] / 2}] free spans in the band, [expr {$count + 1}] expected"
}
set index 0
foreach {left right} $spans {
  lappend plan [format b%02d $index] [expr {($left + $right) / 2.0}] $band_y [list $left 0 $right $band_y1]
  incr index
}

# The sites that keep the south port buffers apart stay free.
lassign $port_buffer_padding pad_left pad_right
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keepouts {}
foreach name [south_port_buffers] {
  set box [[$block findInst $name] getBBox]
  lappend keepouts [list [expr {[$box xMin] - $pad_left * $site_width}] [$box yMin] \
    [expr {[$box xMax] + $pad_right * $site_width}] [$box yMax]]
}

# Spares, ties and supplies
set free_rows [spare_free_rows $keepouts]
global_route -start_incremental
set places {}
foreach {group x y window} $plan {
  lappend places {*}[spare_place_group free_rows $group $x $y $window]
}
global_connect

# Only the tie nets are routed. The router may still shift nearby wires of other
# nets to make room at the spares' pins.
set route_start [clock seconds]
global_route -end_incremental -congestion_report_file $build_dir/spares_congestion.rpt
detailed_route -output_drc $build_dir/spares_drc.rpt -verbose 1
set route_time [expr {[clock seconds] - $route_start}]

# Checks
set violations [drc_violations $build_dir/spares_drc.rpt]
if {$violations} {
  error "spares: the router left $violations violations, see $build_dir/spares_drc.rpt"
}
set moved [moved_cells $held]
if {[llength $moved]} {
  error "spares: [llength $moved] cells other than spares moved or changed, first [lindex $moved 0]"
}

write_spare_places $build_dir/spares.csv $places
save_stage 5_3_spares

# Timing after, and the summary
extract_for_timing $rcx_rules
reread_constraints $modes
set slacks_after [functional_slacks]
set members [spare_members]
set strip_groups [lsearch -all -inline [dict keys $members] s*]
lassign [spare_distance [logic_cell_centres $tile_top] $members $strip_groups] distance far_cell far_group

puts "spares: [llength $places] cells in [expr {[llength $plan] / 4}] groups, listed in $build_dir/spares.csv"
puts "spares: tie nets routed in $route_time s, $violations router violations, no other cell moved"
puts [format "spares: largest distance of a strip logic cell to a whole strip group %.2f um (%s to %s)" \
  $distance $far_cell $far_group]
puts "spares: worst slack (ps) of the functional scenes before and after insertion"
puts [slack_table $slacks_before $slacks_after]
