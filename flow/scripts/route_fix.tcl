# Nets that the route repair left shorted to a block obstruction, routed again in a session of their own
# In release 2.0's first build the router dropped net7780 from a Metal5 track 1 um south of an SRAM to
# Metal4, and the via's Metal4 enclosure reached 0.095 um into the SRAM's Metal4 halo. Routed again it
# took the same track, in the route repair since the router keeps the design of its first call in a
# session, and here with a guard round the marker alone it dropped 4 um further east. So the block
# obstruction at each such marker is widened by route_guard_margin um on its layer while the net is
# routed again, which keeps the via off the tracks next to it, and the widening is removed before the
# database is written.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] trunk_procs.tcl]
set route_guard_margin 0.5
load_stage $build_dir/13_route_repair.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$clock_max_routing_layer
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Markers that the route repair left
set text ""
set marker_file $report_dir/13_route_repair_drc.rpt
if {[file exists $marker_file]} {
  set drc [open $marker_file]
  set text [read $drc]
  close $drc
}
set markers [regexp -all -line {^\s*violation type:} $text]
set shorts [regexp -all -inline \
  {violation type: Short\s+srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text]
set guard_boxes {}
set nets [dict create]
foreach {match srcs x1 y1 x2 y2 layer_name} $shorts {
  if {![string match "*obstruction*" $srcs] || ![regexp {net:(\S+)} $srcs -> name]} { continue }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} { fail "unknown layer $layer_name in a marker" }
  set mx1 [ord::microns_to_dbu $x1]
  set my1 [ord::microns_to_dbu $y1]
  set mx2 [ord::microns_to_dbu $x2]
  set my2 [ord::microns_to_dbu $y2]
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} { continue }
    if {[$box xMax] < $mx1 || [$box xMin] > $mx2 || [$box yMax] < $my1 || [$box yMin] > $my2} { continue }
    set margin [ord::microns_to_dbu $route_guard_margin]
    lappend guard_boxes [list $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    incr found
  }
  if {$found == 0} { fail "no block obstruction on $layer_name at the marker of net $name" }
  dict set nets $name 1
}
puts "Route repair markers: $markers, shorts with a block obstruction on [dict size $nets] nets"

set drc_count 0
set rerouted {}
if {[dict size $nets] > 0} {
  set held [hold_nets [trunk_nets]]
  set guards {}
  foreach entry $guard_boxes {
    lassign $entry guard_layer x1 y1 x2 y2
    lappend guards [odb::dbObstruction_create $block $guard_layer $x1 $y1 $x2 $y2]
  }
  set reserved_boxes [lift_reserved_tracks]
  global_route -start_incremental
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { fail "net $name of a marker not found or not routed" }
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $name
  }
  global_route -end_incremental
  restore_reserved_tracks $reserved_boxes
  set report $report_dir/13_route_fix_drc.rpt
  file delete -force $report
  detailed_route -output_drc $report -droute_end_iter $route_more_iterations -verbose 1
  if {[file exists $report]} {
    set drc [open $report]
    set drc_count [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  }
  foreach guard $guards { odb::dbObstruction_destroy $guard }
  release_nets
  puts "Nets routed again: [llength $rerouted] $rerouted, temporary obstructions [llength $guards], markers $drc_count"
}
if {[supply_unconnected_count] > 0} { fail "[supply_unconnected_count] supply pins unconnected" }
write_stage 13_route_fix
set out [open $report_dir/13_route_fix.rpt w]
puts $out "route_repair_markers $markers"
puts $out "nets_rerouted [llength $rerouted]"
puts $out "drc_violations $drc_count"
close $out
