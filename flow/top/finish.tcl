# Top finish: fillers, final database and netlist, extraction and the final timing at both corners

set corners {SS FF}
source flow/top/setup.tcl
source flow/top/report.tcl
open_stage 5_3_spares

# Fillers in every gap of the rows, of the flavour that each gap's neighbours need; decaps would
# crowd the routed wires. Then the rows under the tiles, which take no cell.
filler_placement $filler_cells
add_tile_rows
global_connect
check_placement
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net is not joined to its pins"
  }
}

# A netlist may not name a cell and a net alike.
set block [ord::get_db_block]
set clashes {}
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    lappend clashes [$inst getName]
  }
}
if {[llength $clashes]} {
  error "finish: [llength $clashes] cells share their name with a net, first [lindex $clashes 0]"
}

# The database and the DEF are written ahead of the extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_cells [list $tap_cell]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $filler_cells {
      if {[string match $pattern [$master getName]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $build_dir/final.v
write_sdc -map_hpins $build_dir/final.sdc

# Extracted wires; ASAP7 has one set of rules for every corner.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# The port budgets' reference register is chosen again on the extracted wires.
reread_constraints $modes

write_tree_report $build_dir/final.rpt "mpic_top after filling, extracted wires, read by the tables" clk_core 20
set out [open $build_dir/final.rpt a]
puts $out ""
puts $out [tree_balance clk_core]
puts $out ""
puts $out [tree_balance pclk]
puts $out ""
puts $out [south_stub_report $build_dir/final.def]
puts $out ""
puts $out [format "%-28s %10d" "slew limit violations" [sta::max_slew_violation_count]]
puts $out [format "%-28s %10d" "load limit violations" [sta::max_capacitance_violation_count]]
puts $out [format "%-28s %10d" "fanout limit violations" [sta::max_fanout_violation_count]]
aim_at_tables
puts $out ""
puts $out "By the libraries' tables alone"
puts $out [scene_slacks]
close $out
report_late_paths $build_dir/final_failing.tsv
