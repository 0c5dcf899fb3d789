# laypnr's own commands behind the neutral steps of flow/common/stage.tcl

# Timing, repairs and reports read the layout as sign-off will
proc aim_at_signoff {} {
  set_signoff_aim
}

# Plain timing by the libraries' tables, for the timing views
proc aim_at_tables {} {
  set_signoff_aim -off
}

# By the libraries' tables on estimated or extracted wires with the derates, as the sign-off
# command reads the block: no crosstalk, stacking or share on top. The default aim read the top's
# worst path 130 ps later than the command did (run T07).
proc aim_at_signoff_by_tables {} {
  set_signoff_aim -placed
}

# Estimates of wires that foretell extraction with the kit's rules
proc foretell_extraction {rules} {
  set_extraction_rules_file $rules
}

# Routing layers of the given nets; the ways into their pins may leave them
proc keep_nets_on_layer {layers nets} {
  set_net_routing -layers $layers $nets
}

# The skew bound includes what legalizing and routing may add to the tree.
# At 20 ps the builder reserved 48 ps for that and left 41 ps between the
# registers; at 60 ps it left 34 ps, and hold repair needed a third fewer
# cells. With a slew aim of 50 ps the extracted clock pins reached 62 ps,
# over the 60 ps that sign-off allows at the typical corner.
proc clock_tree_limits {{max_skew 60}} {
  return [list -max_skew $max_skew -max_slew 40]
}

# Extraction handed straight to the timer
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Setup and hold on extracted wires in rounds, each routed again and
# undone if it loses
# (with recover 1, the first round also gives slack over the margin for area)
proc repair_after_routing {setup_margin hold_margin route_args {recover 0}} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::rcx_rules] -route_args $route_args \
    -design_args {-case_ports -slew_margin 10} {*}[expr {$recover ? {-recover} : {}}]
}

# Worst late path of each register that misses, split into logic, buffers
# and wire
proc report_late_paths {file} {
  report_failing_paths -format tsv -max_count 200 -file $file
}

# Power priced by placement and repair: set_opt_config -area_per_power (registers'
# clock pins priced by their clocks, and from 1 on registers lined up for their
# clock by placement) and -spend_slack; with activity random, the steps price the
# power of random inputs (set_power_test -vectorless) in place of the estimate
proc price_power {area_per_power spend_slack {activity {}}} {
  if {$activity eq "random"} {
    set_power_test -vectorless
  }
  set options {}
  if {$area_per_power > 0} {
    lappend options -area_per_power $area_per_power
  }
  if {$spend_slack} {
    lappend options -spend_slack 1
  }
  if {$options ne ""} {
    set_opt_config {*}$options
  }
}
