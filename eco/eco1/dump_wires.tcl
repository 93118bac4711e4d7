# Every routed shape of the signal nets of a database, one line each (net, layer, box in dbu), for the
# ECO's count of changed layers. Via boxes are listed on their own layers, cuts included.
source [file join $::env(SF_ROOT) flow scripts common.tcl]
source [file join $::env(SF_ROOT) flow scripts trunk_procs.tcl]
read_db $::env(SF_DUMP_ODB)
set out [open $::env(SF_DUMP_FILE) w]
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  incr nets
  set name [$net getName]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      foreach box [$via getBoxes] {
        puts $out "$name [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
      }
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      puts $out "$name [$layer getName] $x1 $y1 $x2 $y2"
    }
  }
  foreach patch [wire_patches $wire] {
    lassign $patch layer x1 y1 x2 y2
    puts $out "$name [$layer getName] $x1 $y1 $x2 $y2"
  }
}
close $out
puts "Routed signal nets dumped: $nets"
