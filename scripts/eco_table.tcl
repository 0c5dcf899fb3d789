# Table of a metal-only change, one row per pin that it connects

set eco_table_header "instance,master,pin,net,function"

# Rows {line instance master pin net function} with the names unescaped. A
# malformed table is an error.
proc read_eco_table {path} {
  if {![file readable $path]} {
    error "no table $path"
  }
  set rows {}
  set pins {}
  set header_seen 0
  set number 0
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trimright $line "\r"]
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    if {!$header_seen} {
      if {[string trim $line] ne $::eco_table_header} {
        close $stream
        error "$path line $number: header '$line', not '$::eco_table_header'"
      }
      set header_seen 1
      continue
    }
    # the function is free text and may hold commas
    set fields [split $line ,]
    lassign [lmap field [lrange $fields 0 3] {string trim $field}] instance master pin net
    set function [string trim [join [lrange $fields 4 end] ,]]
    if {[llength $fields] < 4 || $instance eq "" || $master eq "" || $pin eq "" || $net eq ""} {
      close $stream
      error "$path line $number unparsed: $line"
    }
    set instance [string map {\\ {}} $instance]
    set net [string map {\\ {}} $net]
    if {[dict exists $pins $instance/$pin]} {
      close $stream
      error "$path line $number repeats $instance/$pin of line [dict get $pins $instance/$pin]"
    }
    dict set pins $instance/$pin $number
    lappend rows [list $number $instance $master $pin $net $function]
  }
  close $stream
  if {!$header_seen} {
    error "$path has no header '$::eco_table_header'"
  }
  return $rows
}

# The spares that the table uses, as a dict of names
proc eco_used_spares {rows} {
  set used {}
  foreach row $rows {
    set instance [lindex $row 1]
    if {[string match spare_* $instance]} {
      dict set used $instance 1
    }
  }
  return $used
}
