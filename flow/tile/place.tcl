# Tile placement: timing-driven global placement, repair, scan chains, legal placement

source flow/tile/setup.tcl
load_stage 3_pdn
read_constraints $func_sdc
if {$tile_power_price > 0 || $tile_spend_slack} {
  price_power $tile_power_price $tile_spend_slack $tile_power_activity
}

# The tile routes on M1 to M5; M6 and above belong to the top
set_routing_layers -signal M2-M5 -clock M4-M5

# Placement, repairs and reports time paths as sign-off will read them
aim_at_signoff

# South band
# The pins fix where each symbol's logic sits: its input register, slicer,
# correction and output register stay next to its eight input and ten output
# pins, with the local copies of the broadcast registers and the last delay
# stage, which feeds the correction. Left free, the placer let the delay line
# take the band and pushed the slicers 40 to 55 um north, which cost the
# input to residual paths their margin. The rest of the delay line, the sum
# tree and the broadcast input registers stand north of the band.
set last_stage 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_delay\.g_stage\[(\d+)\]} [plain_name $inst] -> stage] && $stage > $last_stage} {
    set last_stage $stage
  }
}
set band_registers [format {^(input_sample|input_valid|g_symbol\[\d+\]\.u_slicer\.|u_bcast\.g_group\[\d+\]\.|u_correct\.|u_delay\.g_stage\[%d\]\.)} $last_stage]
south_region south_band [registers_and_cones $band_registers] 0.58

global_placement -timing_driven -virtual_cts -density $tile_place_density
save_stage 4_1_global

# Port buffers and electrical repair. Every port gets a buffer, also those
# that the sign-off aim would leave bare, because sign-off wants one at each
# port that switches. scan_en is held by case analysis, so its net is
# buffered only when asked for.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
repair_design -case_ports
repair_timing -setup -setup_margin $tile_place_setup_margin
save_stage 4_2_repair

# Scan chains by location, four to a tile, each output held low by scan_en
# while scan is off, as the RTL ties it
set chains [scan_stitch 4 $port_buffer_cell scan_en $scan_gate_cell]
write_scan_chains $build_dir/scan_chains.txt $chains
save_stage 4_3_scan

adopt_into_regions
detailed_placement
improve_placement
save_stage 4_place

# The stage fails on an illegal place, an unconstrained endpoint or a supply
# that is not joined
check_placement
with_output_to_variable setup_problems [list check_setup -unconstrained_endpoints -no_clock \
  -multiple_clock -loops -generated_clocks]
if {$setup_problems ne ""} {
  error "check_setup: $setup_problems"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net is not joined to its pins"
  }
}

# Timing at the slow corner, on placement wires
estimate_parasitics -placement
report_wns
report_tns
write_stage_report $build_dir/place.rpt "mpic_tile after placement, SS corner, placement wires, sign-off aim" 20
report_late_paths $build_dir/place_failing.tsv

# The same wires without the sign-off aim, as OpenROAD would time them
aim_at_tables
estimate_parasitics -placement
append_slack $build_dir/place.rpt "plain"

write_verilog -remove_cells [list $tap_cell] $build_dir/place.v
