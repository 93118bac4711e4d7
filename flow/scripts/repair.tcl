# Electrical and setup repair at the slow and fast corners
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
load_stage $build_dir/5_gpl.odb
read_constraints func
apply_dont_use
apply_padding
set_layer_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Tie cells
# Synthesis leaves one tie cell of each kind, for the reset pins of registers without a reset and the
# SRAM test inputs. Those two nets of over 1,000 pins each crossed the whole core at global route.
foreach tie_port {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation $tie_separation [get_lib_pins */$tie_port]
}
estimate_parasitics -placement
set tie_cells 0
set tie_fanout 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} { continue }
  incr tie_cells
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set tie_fanout [expr {max($tie_fanout, [llength [[$iterm getNet] getITerms]] - 1)}]
  }
}
set out [open $report_dir/6_repair_ties.rpt w]
puts $out "tie_cells $tie_cells"
puts $out "tie_fanout_max $tie_fanout"
close $out
puts "Tie cells $tie_cells, largest fanout $tie_fanout"

# Port buffers
# Every switching port gets a buffer, as sign-off expects, so that high-fanout inputs such as scan_en
# are repaired as internal nets.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# SRAM inputs shared between macros
# Synthesis merges the channels' equal write-enable registers and read-enable inverters, so that one
# cell drives a pin of every channel SRAM. In sign-off run 3 repair left an inv_2 on the read enables of
# channels 0 and 1, at 1.008 ns against the pins' limit of 0.595. Each SRAM therefore gets a buffer of
# its own on every such net, beside its pins, and repair_design buffers the rest of the net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_input_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set shared [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} { continue }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} { continue }
    set other 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock] && [$load getInst] ne $inst} { set other 1 }
    }
    if {$other} { dict lappend shared [$net getName] $iterm }
  }
  set macro_box [$inst getBBox]
  set macro_y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  dict for {name iterms} $shared {
    set xs [lmap iterm $iterms {expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}}]
    set pin_y [[[lindex $iterms 0] getBBox] yMin]
    set y [expr {$pin_y > $macro_y ? [$macro_box yMax] + 2 * $dbu : [$macro_box yMin] - 6 * $dbu}]
    set pins [lmap iterm $iterms {sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell $sram_input_buffer -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {round([mean $xs])}]] [ord::dbu_to_microns $y]] \
      -buffer_name sram_input_$sram_input_buffers -net_name sram_input_$sram_input_buffers
    incr sram_input_buffers
  }
}
puts "SRAM input buffers: $sram_input_buffers"

# Fanout, slew and capacitance
# repair_design makes every fanout buffer the weakest buffer it may use and sizes it only against the slew
# limit, which left chains of sg13g2_buf_1 on high-fanout nets. The small buffers are barred for this step.
set_dont_use $repair_design_dont_use
set_max_transition $repair_max_transition [current_design]
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use $repair_design_dont_use
apply_dont_use
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_check_types -max_fanout -violators > $report_dir/6_repair_fanout.rpt
set fanout_violations [sta::max_fanout_violation_count]
if {$fanout_violations > 0} { fail "$fanout_violations fanout violations left after repair_design" }

# Setup; hold is repaired after the clock tree
# Paths that miss by whole periods need RTL changes, and an unbounded repair runs for hours on them,
# so the effort stays bounded until the worst path is within repair_full_effort_wns, and full after.
set wns [sta::worst_slack -max]
for {set round 0} {$round < $repair_bounded_rounds && $wns < -$repair_full_effort_wns} {incr round} {
  puts "Worst slack [format %.3f $wns] ns: bounded setup repair"
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes $repair_bounded_passes -skip_last_gasp
  estimate_parasitics -placement
  set wns [sta::worst_slack -max]
}
if {$wns >= -$repair_full_effort_wns} {
  puts "Worst slack [format %.3f $wns] ns: full setup repair"
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  estimate_parasitics -placement
}
report_worst_slack -max -digits 3
report_tns -digits 3

report_stage_area $report_dir/6_repair_area.rpt
write_stage 6_repair

# Both grades
report_grades 6_repair
