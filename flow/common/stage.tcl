# Platform reading and stage databases for the router

proc read_platform {corners} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [platform_libs $corner] {
      read_liberty $lib
    }
  }
}

# Constraints and wire values of every stage. With the extraction rules
# read, estimates of wires foretell the extraction of the routed block.
proc read_constraints {sdc} {
  global rc_file rcx_rules
  read_sdc $sdc
  source $rc_file
  foretell_extraction $rcx_rules
}

# One scene for each mode and corner, named MODE_CORNER in lower case. The
# modes are a list of name and SDC file pairs; the corners' libraries must
# have been read by read_platform.
proc read_scenes {modes corners} {
  global rc_file rcx_rules
  foreach {mode sdc} $modes {
    read_sdc -mode $mode $sdc
  }
  foreach {mode sdc} $modes {
    foreach corner $corners {
      define_scene [string tolower ${mode}_$corner] -mode $mode -liberty [platform_libs $corner]
    }
  }
  source $rc_file
  foretell_extraction $rcx_rules
}

# The SDC files again, once the tree stands: port budgets then count from
# the registers' mean clock arrival
proc reread_constraints {modes} {
  set ::clock_tree_built 1
  foreach {mode sdc} $modes {
    read_sdc -mode $mode $sdc
  }
}

proc stage_file {name suffix} {
  return $::build_dir/$name.$suffix
}

proc save_stage {name} {
  write_db [stage_file $name odb]
  write_def [stage_file $name def]
  puts "stage $name saved"
}

proc load_stage {name} {
  read_db [stage_file $name odb]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Cells for hold repair: RVT buffers and delay cells alone. The delay cells
# are barred elsewhere to ease routing; they give a hold path more delay for
# its area than a buffer.
proc use_hold_cells {} {
  set_dont_use $::hold_barred_cells
  unset_dont_use $::hold_delay_cells
}

proc use_all_cells {} {
  unset_dont_use $::hold_barred_cells
  set_dont_use $::dont_use_cells
}

# Steps that the router's own commands do better. These are the plain
# OpenROAD versions; the router's hook file, which the Makefile names in
# ROUTER_HOOKS, replaces them.
proc aim_at_signoff {} {
}

proc aim_at_tables {} {
}

proc aim_at_signoff_by_tables {} {
}

proc foretell_extraction {rules} {
}

# Options of repair_design for a longest unbuffered wire in um (empty: none)
proc wire_length_limit {length} {
  if {$length eq ""} {
    return {}
  }
  return [list -max_wire_length $length]
}

proc clock_tree_limits {{max_skew 60}} {
  return {}
}

proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules
  set spef [file join $::build_dir extracted.spef]
  write_spef $spef
  read_spef $spef
}

# Setup and hold on extracted wires, with the changed nets routed again
proc repair_after_routing {setup_margin hold_margin route_args {recover 0}} {
  extract_for_timing $::rcx_rules
  global_route -start_incremental
  repair_design -case_ports -slew_margin 10
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$route_args
}

proc report_late_paths {file} {
  with_output_to_variable text [list report_checks -path_delay max -group_path_count 200 -slack_max 0]
  set out [open $file w]
  puts $out $text
  close $out
}

proc source_router_hooks {} {
  if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
    uplevel #0 [list source $::env(ROUTER_HOOKS)]
  }
}

# Power recovery after a stage's last setup repair: the given share of the paths
# with slack gives it for power, keeping the setup aim, and hold is repaired
# again to its aim with the hold cells
proc recover_power {percent setup_margin hold_margin} {
  repair_timing -recover_power $percent -setup_margin $setup_margin
  use_hold_cells
  repair_timing -hold -hold_margin $hold_margin
  use_all_cells
}

# Steps that price power beside area and period: the area that 1% of power is
# worth (percent; 0: none), slack beyond the aims given for area and power (1:
# yes), and the activity that power is priced with (empty: the default estimate;
# random: random inputs). Plain OpenROAD prices no power; the router's hook file
# gives its own.
proc price_power {area_per_power spend_slack {activity {}}} {
}

# Setup slack that power recovery keeps: the build's own figure, else the stage's aim
proc recovery_aim {setting stage_aim} {
  if {$setting eq ""} {
    return $stage_aim
  }
  return $setting
}
