# Top ECO on the routed database: the last slew faults, on the scan_en tree and off it
#
# The tree that placement's electrical repair builds is held from then on (see place.tcl). Once
# routed, the tiles' scan_en pins (21 fF each, a slew limit of 272 ps in the tile's view) and
# some scan-enable pins of the hubs that share a net with them read over their limits (run T06:
# 53 pins, a tile pin 28% over). Here each tile's scan_en pin gets a buffer of its own beside the
# pin, which takes the tile's load off the shared net, and electrical repair then runs on the
# tree with the enable switching. The changed nets are routed again.

set corners {SS FF}
source flow/top/setup.tcl
source flow/top/report.tcl
open_stage 5_route

set block [ord::get_db_block]
set tree_nets [buffer_tree_nets scan_en]
foreach net $tree_nets {
  $net setDoNotTouch 0
}

# Both modes hold scan_en by case analysis, and under it the tree's slews are not propagated
# from the port: the flow saw no fault at the tree's root, while sign-off (run G06) read 358 pins
# over, the worst 0.5 ns at the first buffer after the port's. The ECO times the enable as the
# switching input that it is in test.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# Nets of the tree with a load pin over its slew limit
proc slew_faults {} {
  global tree_nets
  set names {}
  foreach net $tree_nets {
    dict set names [$net getName] 1
  }
  with_output_to_variable report {report_check_types -max_slew -violators}
  set faults {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if {$net ne "" && [dict exists $names [get_full_name $net]]} {
        dict set faults [get_full_name $net] 1
      }
    }
  }
  return [dict keys $faults]
}

# Every net with a load pin over its slew limit, in or out of the tree
proc slew_fault_nets {} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  set faults {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if {$net ne ""} {
        dict set faults [get_full_name $net] 1
      }
    }
  }
  return [dict keys $faults]
}

extract_for_timing $rcx_rules
reread_constraints $modes
free_scan_enable
puts "eco: [llength [slew_faults]] scan_en tree nets over a slew limit before the ECO"

# Nets outside the tree that are over a slew limit join the repair. Timing repair can hang inverter
# pairs off the tree, which the tree's walk through buffers does not reach: an INVx1 on such a
# branch drove eight inverters at 357 ps against 320 ps in the 1.125 GHz block (run Y06).
set outside_faults [slew_fault_nets]
puts "eco: [llength $outside_faults] nets over a slew limit before the ECO, the tree's included"

global_route -start_incremental

# A buffer at each tile's scan_en pin
set changed {}
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mpic_tile"} continue
  set name [string map {\\ {}} [$inst getName]]
  set net [[$inst findITerm scan_en] getNet]
  lappend changed [$net getName]
  set buffer_name [string map {[ _ ] _ . _} $name]_scan_en_buffer
  insert_buffer -load_pins [get_pins $name/scan_en] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  incr added
}
puts "eco: $added tile scan_en buffers"

# Electrical repair of the whole tree, now that its slews count
set tree_nets [buffer_tree_nets scan_en]
# Only the tree's nets are open to the repair: run free over the routed block, it buffered 2,669
# other nets and lost 219 ps of setup.
set repair_names {}
foreach net $tree_nets {
  dict set repair_names [$net getName] 1
}
foreach name $outside_faults {
  dict set repair_names $name 1
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $repair_names [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}
# With 10% of each limit in hand here, the sign-off command still read nine enable pins up to
# 1.6% over their limit (run T08), so the repair keeps 20%.
estimate_parasitics -global_routing
repair_design -slew_margin 20
foreach net $held {
  $net setDoNotTouch 0
}
set tree_nets [buffer_tree_nets scan_en]
foreach net $tree_nets {
  lappend changed [$net getName]
}
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]]} {
    lappend changed [$net getName]
  }
}
lappend changed {*}$outside_faults

detailed_placement
check_placement
foreach net_name [lsort -unique $changed] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1

set tree_nets [buffer_tree_nets scan_en]
foreach net $tree_nets {
  $net setDoNotTouch 1
}
save_stage 5_2_eco

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_2_eco.spef
read_spef $build_dir/5_2_eco.spef
reread_constraints $modes
set timing_slacks [scene_slacks]
free_scan_enable
set faults [slew_faults]
set all_faults [slew_fault_nets]
set violations [router_violations $build_dir/eco_drc.rpt]
set out [open $build_dir/eco.rpt w]
puts $out "mpic_top after the scan_en ECO, extracted wires"
puts $out ""
puts $out $timing_slacks
puts $out ""
puts $out [format "%-36s %6d" "tile scan_en buffers" $added]
puts $out [format "%-36s %6d" "tree nets over a slew limit" [llength $faults]]
puts $out [format "%-36s %6d" "nets over a slew limit" [llength $all_faults]]
puts $out [format "%-36s %6d" "router violations" $violations]
close $out
puts $timing_slacks
puts "eco: [llength $faults] scan_en tree nets and [llength $all_faults] nets in all over a slew limit after the ECO, $violations router violations"
