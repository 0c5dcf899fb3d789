# Top placement: timing-driven global placement, repair, legal placement

source flow/top/setup.tcl
load_stage 2_pdn
read_constraints $func_sdc

# The top routes on M1 to M7; M8 and M9 belong to the chip's grid
set_routing_layers -signal M2-M7 -clock M4-M7

# Placement, repairs and reports time paths as sign-off will read them, by the libraries' tables.
# Repairs keep every port buffer, since sign-off wants one at each port that switches.
aim_at_signoff_by_tables
set_opt_config -keep_port_buffers 1

# global placement
# The band and the strip are thin, so a low target density leaves room around the hubs.
pad_port_buffers
global_placement -timing_driven -density 0.5
save_stage 3_1_global

# Scan chains
# Chains 16 to 18 take the clk_core flops and chain 19 the pclk flops, each
# stitched by location in columns along the strip. No chain may end on the
# first stage of a synchronizer, whose only load must be its second stage.
set chain_plan {clk_core {16 3} pclk {19 1}}
set chains [scan_stitch_by_clock $chain_plan $port_buffer_cell 2.0 {\.u_\w+_sync\.stage1}]
write_scan_chains $build_dir/scan_chains.txt $chains

# Electrical and setup repair
# The func mode holds scan_en at 0, and under that case analysis the timer propagates no slew
# along its net, so repair built the enable's tree blind and the routed tree broke its limits (run
# G06). Repair sees the enable switching, as it does in shift.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]

# The scan_en tree is then held as built. Setup repair times no path through a net under case
# analysis, and its buffer removal and rebuffering had rebuilt the tree with no regard to its
# loads: one buffer stood 300 um from the sixteen flops that it drove, and 627 scan-enable pins
# read up to 3 ns of slew in the sign-off run (limit 320 ps). Held, the tree reached the tile
# pins (21 fF each) up to 27% over the limit once routed, so electrical repair keeps 20% of each
# slew limit in hand.
set enable_nets [buffer_tree_nets scan_en]
foreach net $enable_nets {
  $net setDoNotTouch 1
}
puts "place: [llength $enable_nets] nets of the scan_en tree held"
repair_timing -setup
save_stage 3_2_repair

# Legal placement. Repair buffers that landed over a tile move to the nearest row here, so
# timing is repaired once more on the legal placement. The band's bottom row lies under the
# pins and its top row under the tiles' pins, so the port buffers go to the nine between.
spread_port_buffers 0.27 2.43
join_regions
detailed_placement
estimate_parasitics -placement
repair_timing -setup
join_regions
detailed_placement
check_placement
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net is not joined to its pins"
  }
}
with_output_to_variable setup_problems [list check_setup -unconstrained_endpoints -no_clock \
  -multiple_clock -loops -generated_clocks]
if {$setup_problems ne ""} {
  error "check_setup: $setup_problems"
}
save_stage 3_place

# Timing at the slow corner, on placement wires
estimate_parasitics -placement
report_wns
report_tns
write_stage_report $build_dir/place.rpt "mpic_top after placement, SS corner, placement wires, read by the tables" 20
report_late_paths $build_dir/place_failing.tsv

# The stage report counts the tiles as cells. The top's own cells fill only the rows of the band
# and the strip, so their count and fill go on separate lines.
set top_cells 0
set top_area 0.0
set port_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  incr top_cells
  set top_area [expr {$top_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {^(input|output)\d+$} [$inst getName]]} {
    incr port_buffers
  }
}
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set out [open $build_dir/place.rpt a]
puts $out ""
puts $out [format "%-28s %10d" "top cells (no tiles, taps)" $top_cells]
puts $out [format "%-28s %10d" "port buffers" $port_buffers]
puts $out [format "%-28s %10.1f" "top cell area (um2)" $top_area]
puts $out [format "%-28s %10.1f" "row area (um2)" $row_area]
puts $out [format "%-28s %10.1f" "row utilization (%)" [expr {100.0 * $top_area / $row_area}]]
close $out

# The same wires with no aim at all, as OpenROAD would time them
aim_at_tables
estimate_parasitics -placement
append_slack $build_dir/place.rpt "plain"
