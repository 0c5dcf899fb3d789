# Top routing: global route on M2 to M7, timing repair on the global routes, detailed route

set corners {SS FF}
source flow/top/setup.tcl
source flow/top/report.tcl
open_stage 4_cts

# The port budgets' reference register is chosen on estimated wires, and again on each better
# estimate below: chosen without wires, it sat 60 ps from the mean.
estimate_parasitics -placement
reread_constraints $modes

# South stubs
# Each south port and its tile pin share an x and a layer, with the port's
# buffer in the band between them. An M3 stub keeps to M2 and M3, and an M5
# stub to M4 and M5, so that the vertical run stays on the pin's own layer and
# only the way into the buffer's pins leaves it. Given M2 to M5, the router ran
# nearly every M5 stub on M3 beside the pin. With the buffers fixed on their
# ports' x and the nets held to the pin's layer alone, the packed band did not
# route clean.
dict for {layer nets} [south_stub_nets] {
  set lower [dict get {M3 M2 M5 M4} $layer]
  keep_nets_on_layer $lower-$layer [get_nets $nets]
  puts "route: [llength $nets] south stub nets on $lower and $layer"
}

# Global route
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
reread_constraints $modes
puts [scene_slacks]

# Repair on the global routes, then legalize and route the changed nets again. There is no
# electrical repair here: under the router's default aim it buffered nets over the tiles against
# crosstalk, which no limit asks for, and took over 4,000 buffers.
repair_setup_and_hold $top_groute_setup_margin $top_groute_hold_margin
if {$top_power_recovery > 0} {
  recover_top_power $top_power_recovery $top_groute_setup_margin $top_groute_hold_margin
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
set grt_slacks [scene_slacks]
puts $grt_slacks
save_stage 5_1_grt

# Detailed route, then setup and hold on the extracted wires, with the changed nets routed again
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
set fast_buffers {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
set_dont_use $fast_buffers
repair_after_routing $top_route_setup_margin $top_route_hold_margin [list -output_drc $build_dir/route_drc.rpt -verbose 1]
unset_dont_use $fast_buffers
set_dont_use $dont_use_cells
save_stage 5_route

# Timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
reread_constraints $modes
set route_slacks [scene_slacks]
puts $route_slacks

# Global routing stops on any overflow, since it is not allowed congestion, and the
# router's report lists each violation that it leaves.
set violations [router_violations $build_dir/route_drc.rpt]
set out [open $build_dir/route.rpt w]
puts $out "mpic_top after detailed routing"
puts $out ""
puts $out "Slack on the global routes, after repair"
puts $out $grt_slacks
puts $out ""
puts $out "Slack on the extracted routes"
puts $out $route_slacks
puts $out ""
puts $out [format "%-28s %10s" "global route overflow" 0]
puts $out [format "%-28s %10s" "router violations" $violations]
puts $out [south_stub_report [stage_file 5_route def]]
close $out
