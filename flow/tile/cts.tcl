# Tile clock tree, then setup and hold repair against the tree

set corners {SS FF}
source flow/tile/setup.tcl
load_stage 4_place
read_scenes $modes $corners
if {$tile_power_price > 0 || $tile_spend_slack} {
  price_power $tile_power_price $tile_spend_slack $tile_power_activity
}

set_routing_layers -signal M2-M5 -clock M4-M5
# The router takes the leaves' long vertical wires on M3, while the estimates count
# clock wires as M4 and M5; a build may have the tree priced on the layer it gets
if {$tile_clock_wire_layer ne ""} {
  set_wire_rc -clock -layer $tile_clock_wire_layer
}
aim_at_signoff

# Clock tree
# LVT buffers from the north clock pin, and the branches behind the 38 clock
# gates balanced against the free-running registers, within the skew and
# slew limits of the router's hook file
# (the build's settings may name RVT, and bound the leaves' clusters)
set clock_buffers {}
foreach cell $tile_clock_buffers {
  lappend clock_buffers [cell_flavour $cell $tile_clock_vt]
}
set cluster_args {}
if {$tile_clock_cluster_size ne ""} {
  lappend cluster_args -sink_clustering_size $tile_clock_cluster_size
}
if {$tile_clock_cluster_diameter ne ""} {
  lappend cluster_args -sink_clustering_max_diameter $tile_clock_cluster_diameter
}
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf [cell_flavour BUFx12f_ASAP7_75t_L $tile_clock_vt] \
  {*}$cluster_args {*}[clock_tree_limits $tile_clock_max_skew]
adopt_into_regions
detailed_placement

# The port budgets count from the mean clock arrival, so the constraints
# are read again once the tree stands.
reread_constraints $modes
estimate_parasitics -placement

# Each slicer's gate drives its eleven registers directly, and the builder
# hung some of these gates at the level of the delay stages' gates, which
# have whole subtrees below them: their registers came 30 ps early.
balance_gated_branches clk_core func_ss 8 [cell_flavour BUFx2_ASAP7_75t_L $tile_clock_vt]
adopt_into_regions
detailed_placement

# Scan chains again, by clock leaf
set chains [scan_restitch_by_leaf 4 $port_buffer_cell scan_en $scan_gate_cell]
write_scan_chains $build_dir/scan_chains.txt $chains
save_stage 5_1_tree

estimate_parasitics -placement
report_clock_skew -digits 1

# scan_en is held by case analysis in both modes, so its buffer tree is
# repaired only when asked for
repair_design -case_ports -slew_margin $tile_slew_margin {*}[wire_length_limit $tile_max_wire_length]

# Setup, then hold with RVT cells, then setup again for what the hold
# repair took. The hold margin is for flat timing at the top, which read
# hold inside a block 4 to 6 ps worse than the block alone.
repair_timing -setup -setup_margin $tile_cts_setup_margin
use_hold_cells
repair_timing -hold -hold_margin $tile_cts_hold_margin
use_all_cells
repair_timing -setup -setup_margin $tile_cts_setup_margin

# Power recovery, where the build asks for it: paths with slack over the stage's
# aims give it for power, and hold is repaired again for what that took
if {$tile_power_recovery > 0} {
  recover_power $tile_power_recovery [recovery_aim $tile_recovery_setup_margin $tile_cts_setup_margin] $tile_cts_hold_margin
}

adopt_into_regions
detailed_placement
check_placement
estimate_parasitics -placement
save_stage 5_cts

write_tree_report $build_dir/cts.rpt "mpic_tile after the clock tree and repair, placement wires, sign-off aim" clk_core 10
report_late_paths $build_dir/cts_failing.tsv
