# The clock trunk nets routed alone on the clock layers, then filler cells
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] trunk_procs.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]
source [file join [file dirname [info script]] clock_pins.tcl]
load_stage $build_dir/9_grt.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
apply_padding
set block [ord::get_db_block]

# Clock pins clear of Metal4
# The global route stage legalizes its repair and antenna cells, and in sign-off run 6 that moved 128
# tree cells and turned mirrored ones back to their rows' orientation, which put 20 clock pins beside
# the Metal4 straps again. They are cleared once more here, before any net is routed.
set tree_cells [concat [clock_tree_cells clk] [clock_tree_cells s_axi_aclk]]
lassign [clear_clock_pins $tree_cells $clock_pin_clearance $clock_pin_reach] clock_pin_moves clock_pin_overlaps
foreach inst $tree_cells { $inst setPlacementStatus FIRM }
legalize
foreach inst $tree_cells { $inst setPlacementStatus PLACED }
lassign [clear_clock_pins $tree_cells $clock_pin_clearance 0] unused unused blocked_clock_cells
puts "Tree cells moved clear of Metal4: $clock_pin_moves ($clock_pin_overlaps onto other cells),\
  still blocked: [llength $blocked_clock_cells] [lrange $blocked_clock_cells 0 9]"

# Clock trunks
# The detailed router has no layer range for single nets, and with the other nets beside them it took
# Metal2 or Metal3 for the hop from most trunk pins to Metal4 (1,727 of 2,344 trunk nets in sign-off
# run 4). The trunk nets are therefore routed first and alone, within the clock layers, in a stage of
# their own, since the router keeps the layer range of its first call in a session. The route stage
# then holds them while it routes the other nets.
set trunks [trunk_nets]
set failed [route_trunks $trunks $build_dir/10_trunks.guide $report_dir/10_trunks_drc.rpt $trunk_route_end_iteration]
set misses [trunk_layer_misses $trunks $trunk_pin_access]

# Filler cells
# Placed ahead of the signal route, so that the router sees the decap cells' Metal1.
filler_placement $filler_cells
global_connect
if {[supply_unconnected_count] > 0} { fail "[supply_unconnected_count] supply pins unconnected after fill" }
utl::teeStringBegin
set status [catch {check_placement -verbose} message]
set text [utl::teeStringEnd]
if {$status} { fail "check_placement: $message" }
puts "Trunk nets: [llength $trunks], left to the signal route: [llength $failed] $failed"
write_stage 10_trunks
set out [open $report_dir/10_trunks.rpt w]
puts $out "clock_pin_moves $clock_pin_moves"
puts $out "clock_pins_blocked [llength $blocked_clock_cells]"
puts $out "trunk_nets [llength $trunks]"
puts $out "trunk_nets_signal_route [llength $failed]"
puts $out "trunk_nets_off_clock_layers $misses"
puts $out "trunk_antenna_nets $::trunk_antenna_nets"
close $out
