# Tile timing view of one corner and mode for the top. Each corner runs in a
# session of its own, because with several loaded every model takes the slow
# clock-to-output.

set corners [string toupper $::env(VIEW_CORNER)]
set mode func
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set mode $::env(VIEW_MODE)
}
source flow/tile/setup.tcl

# The final database by default. The top's synthesis and placement read a slow
# view of the routed tile from before its spare stage (VIEW_STAGE=6_route).
set stage final
set views_dir $build_dir/views
if {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne ""} {
  set stage $::env(VIEW_STAGE)
  set views_dir $build_dir/views_$stage
}
read_db $build_dir/$stage.odb

file mkdir $views_dir
set corner [string tolower $corners]
set ::clock_tree_built 1
set ::timing_views 1

if {$mode eq "func"} {
  set view ${design}_$corner
  read_constraints $func_sdc
  aim_at_tables

  # The model keeps the scan arcs, because the top's shift mode times the
  # chains through the tile; the top's own case analysis holds scan_en there.
  unset_case_analysis [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set view ${design}_shift_$corner

  # Shift constraints without their driving cells, which would count into
  # every arc of the model (the clock port's among them). The case analysis
  # stays: the model holds scan_en at 1.
  set source [open $shift_sdc]
  set view_sdc_file $views_dir/$view.views.sdc
  set view_sdc [open $view_sdc_file w]
  foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
      puts $view_sdc $line
    }
  }
  close $source
  close $view_sdc
  read_constraints $view_sdc_file
  aim_at_tables
} else {
  error "VIEW_MODE $mode: func or shift"
}

extract_for_timing $rcx_rules
write_timing_model -library_name $view -cell_name $design $views_dir/$view.lib

# What the shift view leaves out, in the library's comment
if {$mode eq "shift"} {
  set notes "Scan shift mode, with scan_en held at 1 by case analysis. scan_en has no arcs here\
    and every arc holds only while scan_en is 1, so each scan_out has its clock-to-output arc\
    alone. The setup and hold of scan_en are in the functional view. The functional ports keep\
    their arcs, because the scan flops check D whatever scan_en is."
  set stream [open $views_dir/$view.lib]
  set text [read $stream]
  close $stream
  if {[regsub {comment : "";} $text "comment : \"$notes\";" text] != 1} {
    error "$views_dir/$view.lib: no empty library comment for the notes"
  }
  set stream [open $views_dir/$view.lib w]
  puts -nonewline $stream $text
  close $stream
}
