# Top metal-only ECO: a spare group's inverter pair put into one net of the routed, filled top

set corners {SS FF}
source flow/top/setup.tcl
source flow/top/report.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "metal_eco: $name is not set"
  }
  return $default
}

set group [setting METAL_ECO_GROUP s16]
set driver_pin [setting METAL_ECO_DRIVER ""]
set start [setting METAL_ECO_START $build_dir/final.odb]
set start_spef [setting METAL_ECO_START_SPEF [file rootname $start].spef]
set result [setting METAL_ECO_RESULT $build_dir/metal_eco]
foreach file [list $start $start_spef] {
  if {![file exists $file]} {
    error "metal_eco: $file is missing"
  }
}

# Start database, timed as the finish step times it
read_db $start
set ::clock_tree_built 1
read_top_scenes
set_propagated_clock [all_clocks]
foretell_extraction $rcx_rules
set_routing_layers -signal M2-M7 -clock M4-M7
aim_at_signoff_by_tables
read_spef $start_spef
reread_constraints $modes

set block [ord::get_db_block]
set scenes {}
foreach {mode sdc} $modes {
  foreach corner $corners {
    lappend scenes [string tolower ${mode}_$corner]
  }
}

# Worst setup and hold path through the pins in each scene: slack and data arrival, in ps
proc path_timing {pins} {
  set timing {}
  foreach scene $::scenes {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -through $pins -path_delay $delay -scenes $scene]
      if {[llength $paths] == 0} {
        dict set timing $scene $check {}
        continue
      }
      set path [lindex $paths 0]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      dict set timing $scene $check [list [get_property $path slack] $arrival]
    }
  }
  return $timing
}

# The group's inverters must still be spares: output open, input on the group's tie net
set inverters {}
foreach kind {inv0 inv1} {
  set inst [$block findInst spare_${group}_$kind]
  if {$inst eq "NULL"} {
    error "metal_eco: no cell spare_${group}_$kind"
  }
  set input [[$inst findITerm A] getNet]
  if {[[$inst findITerm Y] getNet] ne "NULL" || $input eq "NULL"
      || ![string match spare_${group}_* [$input getName]]} {
    error "metal_eco: spare_${group}_$kind is not an unused spare"
  }
  lappend inverters $inst
}
lassign $inverters inv0 inv1
set tie_net [[$inv0 findITerm A] getNet]

# Loads behind the pair: those named, or every load of the net but scan inputs, which keep the
# chain's order as it is
set driver [get_pins -quiet $driver_pin]
if {[llength $driver] != 1} {
  error "metal_eco: no pin $driver_pin"
}
set net [get_nets -of_objects $driver]
if {[info exists ::env(METAL_ECO_LOADS)] && $::env(METAL_ECO_LOADS) ne ""} {
  set loads [get_pins $::env(METAL_ECO_LOADS)]
  foreach pin $loads {
    if {[get_nets -of_objects $pin] ne $net} {
      error "metal_eco: [get_full_name $pin] is no load of [get_full_name $net]"
    }
  }
} else {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {![regexp {/(SI|scan_in\w*)$} [get_full_name $pin]]} {
      lappend loads $pin
    }
  }
}
if {[llength $loads] == 0} {
  error "metal_eco: no load of [get_full_name $net] to put behind the pair"
}
set db_net [sta::sta_to_db_net $net]
set net_name [$db_net getName]
set load_names [lmap pin $loads {get_full_name $pin}]
puts "metal_eco: spare_${group}_inv0 and inv1 between $driver_pin and [join $load_names {, }]"

set timing_before [path_timing $loads]

# Every cell's master, place and orientation, to show that none changed
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [cell_places]

# Reconnection
global_route -start_incremental
set middle_net [odb::dbNet_create $block spare_${group}_inv0_out]
set output_net [odb::dbNet_create $block spare_${group}_inv1_out]
foreach pin $loads {
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect $output_net
}
foreach {inst pin net} [list $inv0 A $db_net $inv0 Y $middle_net $inv1 A $middle_net $inv1 Y $output_net] {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Routing of the changed nets alone, on the block's layers
set changed [list $net_name [$tie_net getName] [$middle_net getName] [$output_net getName]]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file ${result}_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc ${result}_drc.rpt -verbose 1
set violations [router_violations ${result}_drc.rpt]

set moved {}
dict for {name place} [cell_places] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend moved $name
  }
}
if {[llength $moved] || [dict size $places_before] != [llength [$block getInsts]]} {
  error "metal_eco: cells changed: [lrange $moved 0 9]"
}

# Results, written ahead of the extraction, which drops the router's patches
write_db $result.odb
write_def $result.def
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
write_verilog -remove_cells [lsort -unique $physical_cells] $result.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $result.spef
read_spef $result.spef
reread_constraints $modes
set timing_after [path_timing $loads]

# Report
set lines {}
lappend lines "mpic_top metal-only ECO, extracted wires"
lappend lines ""
lappend lines "pair        spare_${group}_inv0, spare_${group}_inv1"
lappend lines "driver      $driver_pin"
lappend lines "loads       [join $load_names {, }]"
lappend lines "tie net     [$tie_net getName]"
lappend lines "nets routed [join $changed {, }]"
lappend lines [format "%-28s %6d" "router violations" $violations]
lappend lines ""
lappend lines "Worst paths through the loads (ps)"
lappend lines [format "%-10s %-6s %10s %10s %10s %10s" scene check "slack" "" "arrival" ""]
lappend lines [format "%-10s %-6s %10s %10s %10s %10s" "" "" before after before after]
foreach scene $scenes {
  foreach check {setup hold} {
    set before [dict get $timing_before $scene $check]
    set after [dict get $timing_after $scene $check]
    if {$before eq {} || $after eq {}} {
      lappend lines [format "%-10s %-6s %s" $scene $check "no path"]
      continue
    }
    lappend lines [format "%-10s %-6s %10.1f %10.1f %10.1f %10.1f" $scene $check \
      [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
  }
}
set out [open $result.rpt w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
if {$violations > 0} {
  error "metal_eco: $violations router violations left"
}
