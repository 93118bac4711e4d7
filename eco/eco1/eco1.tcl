# Metal-only ECO 1 on the frozen routed block: STATUS bit 3 (output high) and bit 4 (output full)
# The patch follows the patched RTL's read multiplexer term for word 0x008, which ORs the two flags
# into read value bits 3 and 4 where the frozen design reads 0:
#   status4 = read_value[4] | select & count[9]
#   status3 = read_value[3] | select & (count[9] | count[8] & count[7])
# Each OR of a product is an AOI21 and an inverter, and output high is a third AOI21 and inverter.
# Every cell is a spare of the frozen pool. No cell is added, removed, moved or resized, and only
# the nets that the patch touches are routed again, on Metal2 and Metal3, with every other net held.
source [file join $::env(SF_ROOT) flow scripts common.tcl]
source [file join $::env(SF_ROOT) flow scripts clock_tree.tcl]
source [file join $::env(SF_ROOT) flow scripts trunk_procs.tcl]
load_stage $::env(SF_ECO_START)
source $build_dir/eco1_map.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { fail "net $name not found" }
  return $net
}

# Nets whose wires change: every net on a pin that the patch connects or disconnects
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

# A spare is freed from its tie net and joined to the patch by pin name
set used_spares {}
proc take_spare {name connections output_net} {
  global used_spares
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { fail "spare cell $name not found" }
  if {![$inst isDoNotTouch]} { fail "spare cell $name is not dont_touch, so it may be in use" }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} { continue }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      $iterm connect $output_net
    } elseif {[dict exists $connections [$mterm getName]]} {
      $iterm connect [dict get $connections [$mterm getName]]
    } else {
      fail "no net given for pin [$mterm getName] of $name"
    }
    touch [$iterm getNet]
  }
  lappend used_spares $inst
}

# An inverter, or a NAND2 with both inputs on one net
proc take_inverter {name input output} {
  if {[string match "*_nand2_*" $name]} {
    take_spare $name [dict create A $input B $input] $output
  } else {
    take_spare $name [dict create A $input] $output
  }
}

# Patch
set select [find_net $eco_select_net]
foreach bit {7 8 9} { set count($bit) [find_net $eco_count_net($bit)] }
foreach bit {3 4} {
  set old($bit) [find_net $eco_old_net($bit)]
  set register($bit) [$block findInst $eco_read_register($bit)]
  if {$register($bit) eq "NULL"} { fail "register $eco_read_register($bit) not found" }
  if {[[$register($bit) findITerm D] getNet] ne $old($bit)} { fail "$eco_old_net($bit) no longer drives the D pin of $eco_read_register($bit)" }
}
foreach name {eco1_status4_n eco1_status4 eco1_high_n eco1_high eco1_status3_n eco1_status3} {
  set new($name) [odb::dbNet_create $block $name]
}
lassign $eco_aoi_cells aoi_full aoi_high aoi_status
lassign $eco_inverter_cells inverter_full inverter_high inverter_status

# Output full into bit 4
take_spare $aoi_full [dict create A1 $select A2 $count(9) B1 $old(4)] $new(eco1_status4_n)
take_inverter $inverter_full $new(eco1_status4_n) $new(eco1_status4)
# Output high, then into bit 3
take_spare $aoi_high [dict create A1 $count(8) A2 $count(7) B1 $count(9)] $new(eco1_high_n)
take_inverter $inverter_high $new(eco1_high_n) $new(eco1_high)
take_spare $aoi_status [dict create A1 $select A2 $new(eco1_high) B1 $old(3)] $new(eco1_status3_n)
take_inverter $inverter_status $new(eco1_status3_n) $new(eco1_status3)
# Read data registers take the patched values
foreach bit {3 4} {
  set d [$register($bit) findITerm D]
  touch [$d getNet]
  $d disconnect
  $d connect $new(eco1_status$bit)
  touch $new(eco1_status$bit)
}
foreach inst $used_spares { $inst setDoNotTouch 1 }
foreach name [dict keys $touched] {
  set net [find_net $name]
  if {[string match "spare_*" $name]} { $net setDoNotTouch 1 }
}
global_connect
if {[supply_unconnected_count] > 0} { fail "[supply_unconnected_count] supply pins unconnected" }

# Spares used, with their distance from the read data registers
set out [open $report_dir/eco1_spares.rpt w]
lassign $eco_anchor_um anchor_x anchor_y
foreach inst $used_spares {
  lassign [$inst getLocation] x y
  set function [dict get {a21oi_1 AOI21 inv_1 inverter nand2_1 "inverter (NAND2, inputs joined)"} \
    [regsub {^spare_\d+_} [$inst getName] ""]]
  puts $out [format "spare %s %s %.1f" [$inst getName] [string map {" " _} $function] \
    [expr {abs($x / double($dbu) - $anchor_x) + abs($y / double($dbu) - $anchor_y)}]]
}
close $out

# Routing of the touched nets alone
# As in the trunk repair stage, every other routed net is held as obstructions, the trunk nets among
# them, and the touched nets are routed globally and in detail on Metal2 and Metal3. With the other
# nets free, the incremental global route kept every layer and the detailed router moved six
# neighbouring nets. The other nets' guides are saved and read back after.
set trunks [trunk_nets]
foreach net $trunks {
  if {[dict exists $touched [$net getName]]} { fail "the patch touches trunk net [$net getName]" }
}
# Nets whose Metal1 or Metal2 wires cross a pin that the patch connects are routed again with it,
# since held they closed the read data registers' D pins (four shorts on Metal2 in a trial). Wires on
# higher layers do not block pin access, and routing their nets again would change those layers too.
set pin_boxes {}
set margin [ord::microns_to_dbu 1.0]
foreach inst [concat $used_spares [list $register(3) $register(4)]] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} { continue }
    set box [$iterm getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set neighbours {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  if {[lsearch -exact $trunks $net] >= 0} { continue }
  set crossing 0
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] ne "wire"} { continue }
    lassign $shape kind layer x1 y1 x2 y2
    if {[$layer getName] ni {Metal1 Metal2}} { continue }
    foreach box $pin_boxes {
      lassign $box bx1 by1 bx2 by2
      if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { set crossing 1; break }
    }
    if {$crossing} { break }
  }
  if {$crossing} {
    lappend neighbours [$net getName]
    dict set touched [$net getName] 1
  }
}
puts "Nets over the patch's pins, routed again with it: [llength $neighbours] $neighbours"
write_guides $build_dir/eco1_route.guide
foreach name [dict keys $touched] {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
  clear_access_points [list $net]
}
set others {}
set unrouted {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $net
  } else {
    lappend others $net
  }
}
set held [hold_nets $others]
# Layers of the patch's routes
set eco_min_layer Metal2
set eco_max_layer Metal3
foreach net $unrouted {
  clear_access_points [list $net]
  $net setSpecial
  $net clearGuides
}
set_routing_layers -signal $eco_min_layer-$eco_max_layer -clock $eco_min_layer-$eco_max_layer
set reserved_boxes [lift_reserved_tracks]
global_route -allow_congestion
restore_reserved_tracks $reserved_boxes
set report $report_dir/eco1_route_drc.rpt
file delete -force $report
utl::teeStringBegin
detailed_route -output_drc $report -droute_end_iter $route_end_iteration -verbose 1
set text [utl::teeStringEnd]
set logged [regexp -all -inline {Number of violations = (\d+)} $text]
if {[llength $logged] == 0} { fail "no violation count in the router's output" }
set drc_count [lindex $logged end]
if {[file exists $report]} {
  set drc [open $report]
  set drc_count [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}

# Other nets back, with their guides and the frozen layer range
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$clock_max_routing_layer
release_nets
foreach net $unrouted {
  clear_access_points [list $net]
  $net clearSpecial
}
foreach net [$block getNets] { $net clearGuides }
read_guides $build_dir/eco1_route.guide
set trunk_misses [trunk_layer_misses $trunks $trunk_pin_access]
check_antennas -report_file $report_dir/eco1_route_antennas.rpt
set antenna_nets [ant::antenna_violation_count]
write_stage eco1_route

# Timing from a fresh extraction at each corner, with the new paths' worst slack
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
write_corner_spefs $build_dir/eco1_route
read_corner_spefs $build_dir/eco1_route
define_path_groups

set out [open $report_dir/eco1_route.rpt w]
foreach view_corner {slow fast} {
  puts $out [format "setup_wns_${view_corner}_ns %.3f" [sta::worst_slack -corner $view_corner -max]]
  puts $out [format "hold_wns_${view_corner}_ns %.3f" [sta::worst_slack -corner $view_corner -min]]
  foreach bit {3 4} {
    set pin [get_pins [$register($bit) getName]/D]
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -to $pin -corner $view_corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} { fail "no $kind path to [get_full_name $pin] at $view_corner" }
      set path [lindex $paths 0]
      puts $out [format "status${bit}_${kind}_slack_${view_corner}_ns %.3f" [get_property $path slack]]
    }
  }
}
puts $out "spares_used [llength $used_spares]"
puts $out "nets_rerouted [dict size $touched]"
puts $out "neighbour_nets_rerouted [llength $neighbours]"
puts $out "nets [lsort [dict keys $touched]]"
puts $out "nets_held $held"
puts $out "drc_violations $drc_count"
puts $out "antenna_violating_nets $antenna_nets"
puts $out "trunk_nets_off_clock_layers $trunk_misses"
close $out
foreach bit {3 4} {
  report_checks -to [get_pins [$register($bit) getName]/D] -corner slow -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report_dir/eco1_route_paths.rpt
  report_checks -to [get_pins [$register($bit) getName]/D] -corner fast -path_delay min -format full_clock_expanded \
    -digits 3 >> $report_dir/eco1_route_paths.rpt
}
if {$drc_count > 0} { fail "$drc_count routing violations after the ECO route, see $report" }
if {$antenna_nets > 0} { fail "$antenna_nets nets break the antenna rules after the ECO route" }
