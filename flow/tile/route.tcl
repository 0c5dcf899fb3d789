# Tile routing on M1 to M5: global route, repair on its wires, detailed route

set corners {SS FF}
source flow/tile/setup.tcl
load_stage 5_cts
read_scenes $modes $corners
reread_constraints $modes
if {$tile_power_price > 0 || $tile_spend_slack} {
  price_power $tile_power_price $tile_spend_slack $tile_power_activity
}

# M6 and above belong to the top
set_routing_layers -signal M2-M5 -clock M4-M5
aim_at_signoff

# Global route
# Every net that leaves the south band for the delay line, the sum tree or
# the broadcast registers crosses its top edge upright, some 1,300 nets over
# the tile's width. With a quarter of the tracks held back on M3 and M5 as on
# the horizontal layers, about 110 gcell edges there came out one track over,
# though the detailed router closed them in seconds; a tenth is held back on
# the upright layers. A gcell edge left without a free track stops the
# stage here, before detailed routing.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
global_route -congestion_report_file $build_dir/congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
write_tree_report $build_dir/groute.rpt "mpic_tile after global routing, global-route wires, sign-off aim" clk_core 10

# Repair on the global routes, with hold cells as after the tree
global_route -start_incremental
repair_design -case_ports -slew_margin $tile_slew_margin {*}[wire_length_limit $tile_max_wire_length]
repair_timing -setup -setup_margin $tile_groute_setup_margin
use_hold_cells
repair_timing -hold -hold_margin $tile_groute_hold_margin
use_all_cells
repair_timing -setup -setup_margin $tile_groute_setup_margin
if {$tile_power_recovery > 0} {
  recover_power $tile_power_recovery [recovery_aim $tile_recovery_setup_margin $tile_groute_setup_margin] $tile_groute_hold_margin
}
adopt_into_regions
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
save_stage 6_1_groute
append_slack $build_dir/groute.rpt "after repair"
write_tree_report $build_dir/groute_repaired.rpt "mpic_tile after repair on global routes, global-route wires, sign-off aim" clk_core 10

# Detailed routing only when setup is nearly met: a miss of more than 2% of
# the period is mended on the global routes first.
set setup_floor [expr {-0.02 * [get_property [get_clocks clk_core] period]}]
if {[worst_slack -max] < $setup_floor} {
  error "setup misses by [format %.1f [expr {-[worst_slack -max]}]] ps after global routing; detailed routing is not started"
}

set route_args {-bottom_routing_layer M2 -top_routing_layer M5}
detailed_route {*}$route_args -output_drc $build_dir/route_drc.rpt -verbose 1

# Repair on extracted wires, with hold cells as before. Hold at the fast
# corner lost up to 10 ps from global to detailed routes.
use_hold_cells
repair_after_routing $tile_route_setup_margin $tile_route_hold_margin $route_args $tile_route_recover
use_all_cells

# Extraction drops the router's patches, so the routes are finished again
# and the stage is saved before the last extraction
detailed_route {*}$route_args -output_drc $build_dir/route_drc.rpt -verbose 1
save_stage 6_route

# Timing on extracted wires
extract_for_timing $rcx_rules
write_tree_report $build_dir/route.rpt "mpic_tile after detailed routing, extracted wires, sign-off aim" clk_core 10
report_late_paths $build_dir/route_failing.tsv
