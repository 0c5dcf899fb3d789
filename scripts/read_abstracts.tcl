# Read the handed-over abstracts on the kit's technology and find their supply pins

source flow/common/platform.tcl
read_lef $tech_lef

set faults 0
foreach lef $::env(READ_LEFS) {
  read_lef $lef
  set library [lindex [[ord::get_db] getLibs] end]
  foreach master [$library getMasters] {
    set supplies {}
    foreach {net type} {VDD POWER VSS GROUND} {
      set mterm [$master findMTerm $net]
      if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
        puts "read_abstracts: FAIL, [$master getName] has no $type pin $net"
        incr faults
        continue
      }
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
      lappend supplies "$net $type ([join [lmap {layer count} $layers {format {%d on %s} $count $layer}] {, }])"
    }
    puts "read_abstracts: [$master getName] [llength [$master getMTerms]] pins, [join $supplies {; }]"
  }
}

if {$faults} {
  exit 1
}
