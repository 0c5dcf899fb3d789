# Tile finish: fill cells in every row, supplies joined, final database, netlist and abstract

source flow/tile/setup.tcl
load_stage 6_2_spares

# Fill cells carry the rails and wells across every gap, so each n-well
# reaches a tap
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_placement
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net is not joined to its pins"
  }
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $build_dir/final.v

# Abstract for the top. Every layer that the tile uses is blocked over the
# whole tile, so the top reaches the tile only at its pins and straps.
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
