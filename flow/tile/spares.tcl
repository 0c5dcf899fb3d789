# Tile spares: sixteen groups of spare cells over the routed core, ahead of fill

set corners {SS FF}
source flow/tile/setup.tcl
source flow/common/spares.tcl
load_stage 6_route
read_scenes $modes $corners
reread_constraints $modes
set_routing_layers -signal M2-M5 -clock M4-M5
aim_at_signoff

# Timing before
# Extraction drops the router's patches, which the detailed route below
# finishes again, as in the routing stage.
extract_for_timing $rcx_rules
set slacks_before [functional_slacks]
set held [held_places]

# Planned places
# A grid of two columns by eight rows over the core, numbered from the
# south-west row by row, each group at the centre of its grid cell. The grid
# cell's corners lie 8.64 + 8.10 um from there, which leaves about 3 um of the
# specification's 20 um for the spread of a group.
set block [ord::get_db_block]
set core [$block getCoreArea]
set columns 2
set grid_rows 8
set column_width [expr {[$core dx] / $columns}]
set grid_row_height [expr {[$core dy] / $grid_rows}]
set plan {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $column_width}]
    set y0 [expr {[$core yMin] + $row * $grid_row_height}]
    lappend plan [format g%02d [expr {$row * $columns + $column}]] \
      [expr {$x0 + $column_width / 2.0}] [expr {$y0 + $grid_row_height / 2.0}] \
      [list $x0 $y0 [expr {$x0 + $column_width}] [expr {$y0 + $grid_row_height}]]
  }
}

# Spares, ties and supplies
set free_rows [spare_free_rows {}]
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
set route_args {-bottom_routing_layer M2 -top_routing_layer M5}
detailed_route {*}$route_args -output_drc $build_dir/spares_drc.rpt -verbose 1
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
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net is not joined to its pins"
  }
}

write_spare_places $build_dir/spares.csv $places
save_stage 6_2_spares

# Timing after, and the summary
extract_for_timing $rcx_rules
set slacks_after [functional_slacks]
lassign [spare_distance [logic_cell_centres [$core yMin]] [spare_members] [dict keys [spare_members]]] \
  distance far_cell far_group

puts "spares: [llength $places] cells in [expr {[llength $plan] / 4}] groups, listed in $build_dir/spares.csv"
puts "spares: tie nets routed in $route_time s, $violations router violations, no other cell moved"
puts [format "spares: largest distance of a logic cell to a whole group %.2f um (%s to %s)" \
  $distance $far_cell $far_group]
puts "spares: worst slack (ps) of the functional scenes before and after insertion"
puts [slack_table $slacks_before $slacks_after]
