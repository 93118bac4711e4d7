# Writes a copy of a stage database with one deliberate fault (BREAK_CASE) for the flow's negative tests
read_db $::env(BREAK_INPUT)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set victim [lindex $macros 0]

switch $::env(BREAK_CASE) {
  flip {
    # An MX macro turned to R0 in place
    foreach inst $macros {
      if {[$inst getOrient] eq "MX"} { set victim $inst; break }
    }
    $victim setPlacementStatus PLACED
    $victim setOrient R0
    $victim setPlacementStatus LOCKED
  }
  offgrid {
    $victim setPlacementStatus PLACED
    lassign [$victim getLocation] x y
    $victim setLocation [expr {$x + 1}] $y
    $victim setPlacementStatus LOCKED
  }
  overlap {
    set other [lindex $macros 1]
    $victim setPlacementStatus PLACED
    lassign [$other getLocation] x y
    $victim setLocation [expr {$x + 10000}] $y
    $victim setPlacementStatus LOCKED
  }
  supply {
    foreach iterm [$victim getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} { $iterm disconnect; break }
    }
  }
  default {
    error "unknown BREAK_CASE $::env(BREAK_CASE)"
  }
}
puts "broke [$victim getName] ($::env(BREAK_CASE))"
write_db $::env(BREAK_OUTPUT)
