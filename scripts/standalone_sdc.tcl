# Hand-off SDC of one level, mode and corner: the project's constraints with the port budgets
# resolved on the routed layout

foreach name {SDC_LEVEL SDC_BUILD SDC_MODE SDC_CORNER SDC_OUT_DIR} {
  if {![info exists ::env($name)]} {
    error "standalone_sdc: $name is not set; one session writes one level, mode and corner"
  }
}
set level $::env(SDC_LEVEL)
set build $::env(SDC_BUILD)
set mode $::env(SDC_MODE)
set corner [string toupper $::env(SDC_CORNER)]
set out_dir $::env(SDC_OUT_DIR)
set spef [expr {[info exists ::env(SDC_SPEF)] ? $::env(SDC_SPEF) : "$build/final.spef"}]
set constraints constraints/$level.$mode.sdc
if {[info exists ::env(SDC_CONSTRAINTS)]} {
  set constraints $::env(SDC_CONSTRAINTS)
}
foreach file [list $build/final.odb $spef $constraints] {
  if {![file readable $file]} {
    error "standalone_sdc: can't read $file"
  }
}

set corners [list $corner]
switch $level {
  mpic_tile {
    set ::env(TILE_BUILD) $build
    source flow/tile/setup.tcl
  }
  mpic_top {
    set ::env(TOP_BUILD) $build
    if {[info exists ::env(SDC_TILE_VIEWS)]} {
      set ::env(TOP_TILE_VIEWS) $::env(SDC_TILE_VIEWS)
    }
    source flow/top/setup.tcl
  }
  default {
    error "standalone_sdc: SDC_LEVEL is mpic_tile or mpic_top, not $level"
  }
}

# The project's constraints on the routed layout and its parasitics, by the libraries' tables alone
# as the sign-off reads them (the database keeps the flow's sign-off aim)
read_db $build/final.odb
source $rc_file
read_spef $spef
aim_at_tables
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Reference register of each clock's port budgets at this corner, with its clock arrivals for the
# header. Timers differ in how they take the arrival for an output (OpenSTA: late for setup, early
# for hold, no pessimism removal; the router: the reverse, with it), so no single number stands for
# a budget and the file names the register itself.
set references {}
proc budget_reference {clock} {
  global references
  if {[dict exists $references $clock]} {
    return [dict get $references $clock]
  }
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "at_mean_arrival $clock gave no reference register: '$words'"
  }
  set pin [get_full_name [lindex $words 3]]
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at $pin:\n$text"
  }
  set token "\[get_pins {$pin}\]"
  dict set ::objects $token 1
  dict set references $clock [dict create pin $pin token $token early $early late $late \
    mean [mean_clock_arrival $clock]]
  return [dict get $references $clock]
}

# The constraints run again in a recorder, a safe interpreter. Each SDC command is written with its
# arguments resolved, an object query stands for itself, and a budget names its reference register.
# A command that the recorder doesn't know stops it.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_propagated_clock set_timing_derate set_case_analysis set_disable_timing
  set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance
  set_max_fanout set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path
}
set queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}
set recorder [interp create -safe]
set written {}
set objects {}

proc sdc_word {text} {
  if {[dict exists $::objects $text]} {
    return $text
  }
  if {[regexp {\[(get|all)_} $text]} {
    error "an object query inside a list can't be written: $text"
  }
  if {[regexp {^[-A-Za-z0-9_.*/:]+$} $text]} {
    return $text
  }
  if {[string is list $text] && [llength $text] > 0
      && ![llength [lsearch -all -not -regexp $text {^[-A-Za-z0-9_.*/:\[\]]+$}]]} {
    return "{[join $text]}"
  }
  return "{$text}"
}

proc sdc_query {command args} {
  set quiet [expr {[string match get_* $command] ? "-quiet" : ""}]
  if {![llength [$command {*}$quiet {*}$args]]} {
    error "$command $args matches nothing"
  }
  set text "\[[join [concat $command [lmap arg $args { sdc_word $arg }]]]\]"
  dict set ::objects $text 1
  return $text
}

proc sdc_record {command args} {
  lappend ::written [join [concat $command [lmap arg $args { sdc_word $arg }]]]
}

foreach command $sdc_commands {
  $recorder alias $command sdc_record $command
}
foreach command $queries {
  $recorder alias $command sdc_query $command
}
proc budget_words {clock} {
  return [list -clock $clock -reference_pin [dict get [budget_reference $clock] token]]
}
$recorder alias at_mean_arrival budget_words
proc skip_helper {file} {
  if {[file tail $file] ne "sdc.tcl"} {
    error "source $file: only the budget helper may be sourced"
  }
}
$recorder alias source skip_helper

# Comments and blank lines pass as they stand; each command gives what it recorded.
set source [open $constraints]
set lines [split [read $source] \n]
close $source
set body {}
set command ""
set number 0
foreach line $lines {
  incr number
  if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend body $line
    continue
  }
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set written {}
  if {[catch { $recorder eval $command } message]} {
    error "$constraints:$number: can't resolve '[string trim $command]': $message"
  }
  lappend body {*}$written
  set command ""
}
if {$command ne ""} {
  error "$constraints: incomplete command at the end"
}
while {[llength $body] && [lindex $body end] eq ""} {
  set body [lrange $body 0 end-1]
}
interp delete $recorder

# Header and file
set name $level.$mode.[string tolower $corner].sdc
set header [list \
  "# Generated by scripts/standalone_sdc.tcl from $constraints, for the routed $level at the $corner" \
  "# corner with extracted parasitics. Do not edit: change the constraints and generate it again." \
  "#" \
  "# The constraints count each port budget from the clock arrival at the register nearest the" \
  "# registers' mean arrival, which the layout decides at each corner. Here that register is named" \
  "# as the budget's -reference_pin. Its clock arrivals at this corner (ps):" \
  "#"]
dict for {clock found} $references {
  lappend header [format "#   %-9s %s: early %.2f, late %.2f, mean of the registers %.2f" $clock \
    [dict get $found pin] [dict get $found early] [dict get $found late] [dict get $found mean]]
}
lappend header "" "set_units -time ps -capacitance fF" ""
file mkdir $out_dir
set out [open $out_dir/$name w]
puts $out [join [concat $header $body] \n]
close $out

# The written file must read back without a fault.
read_sdc $out_dir/$name
puts "standalone_sdc: $out_dir/$name, [llength [dict keys $references]] clocks resolved"
