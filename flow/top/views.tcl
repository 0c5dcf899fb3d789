# Block views for chip integration: the LEF abstract, and the Liberty model of one corner and mode
# a session

set corner [string toupper $::env(VIEW_CORNER)]
set mode func
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set mode $::env(VIEW_MODE)
}
set corners [list $corner]
source flow/top/setup.tcl
read_db $build_dir/final.odb
set view_dir $build_dir/views
file mkdir $view_dir

if {$mode eq "func"} {
  set view mpic_top_[string tolower $corner]
  set sdc $func_sdc
} elseif {$mode eq "shift"} {
  set view mpic_top_shift_[string tolower $corner]
  set sdc $shift_sdc
} else {
  error "VIEW_MODE $mode: func or shift"
}

# The model is written from the mode's constraints without their driving cells: a driving cell
# on the clock port would count into every arc of the model. The copy still sources the budget
# helper that the constraints name, which the flow's machines have.
set source [open $sdc]
set view_sdc_file $view_dir/$view.views.sdc
set view_sdc [open $view_sdc_file w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc

# The database keeps the flow's sign-off aim, whose factors would go into every arc. The model is
# written by the libraries' tables alone, as flat timing and the chip's timer read them: with the
# aim, run T07's model missed flat timing by up to 470 ps (an APB setup arc).
aim_at_tables

# The parasitics come first, so that the port budgets' reference register is chosen on them.
source $rc_file
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $view_sdc_file
set_propagated_clock [all_clocks]
report_clock_latency -digits 1
write_timing_model -library_name $view -cell_name mpic_top $view_dir/$view.lib

if {$mode eq "func" && $corner eq "SS"} {
  write_abstract_lef $view_dir/mpic_top.lef
}

# What the shift view leaves out, in the library's comment
if {$mode eq "shift"} {
  set notes "Scan shift mode, with scan_en held at 1 by case analysis. scan_en has no arcs here\
    and every arc holds only while scan_en is 1. The functional view holds scan_en at 0 and has no\
    scan_en arcs either, so neither view times scan_en switching between shift and capture. The\
    functional ports keep their arcs, because the scan flops check D whatever scan_en is."
  set stream [open $view_dir/$view.lib]
  set text [read $stream]
  close $stream
  if {[regsub {comment : "";} $text "comment : \"$notes\";" text] != 1} {
    error "$view_dir/$view.lib: no empty library comment for the notes"
  }
  set stream [open $view_dir/$view.lib w]
  puts -nonewline $stream $text
  close $stream
}
