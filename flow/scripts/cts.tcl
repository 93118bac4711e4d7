# Clock trees, then setup and hold repair with the trees built
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] repair_procs.tcl]
source [file join [file dirname [info script]] clock_pins.tcl]
load_stage $build_dir/7_dpl.odb
read_constraints func
apply_dont_use
apply_padding
set_layer_parasitics
set_wire_rc -clock -layers [list $clock_min_routing_layer $clock_max_routing_layer]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$clock_max_routing_layer
set block [ord::get_db_block]

# Bands of the macro column
# The channel SRAMs block Metal1 to Metal4, so a clock trunk, which keeps to Metal4 and Metal5, cannot
# run upright across one. The core beside the column is therefore cut into bands, one for each space
# between its SRAMs, and the rest of the core into a north and a south band, whose trees are then a level
# shallower than one tree over both. Gate copies and clock trees stay within a band.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] - [$core xMin] <= ($column_west_offset + 1.0) * $dbu} {
    lappend column [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMax]]
  }
}
if {[llength $column] == 0} { fail "no macro column found" }
set column [lsort -integer -index 0 $column]
set column_east [tcl::mathfunc::max {*}[lmap entry $column {lindex $entry 2}]]
set band_gaps {}
set low [$core yMin]
foreach entry $column {
  lappend band_gaps [list $low [lindex $entry 0]]
  set low [lindex $entry 1]
}
lappend band_gaps [list $low [$core yMax]]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
proc band_of {x y} {
  global band_gaps column_east core_middle
  if {$x > $column_east} { return [expr {$y < $core_middle ? "east_south" : "east_north"}] }
  set best 0
  set best_distance ""
  for {set index 0} {$index < [llength $band_gaps]} {incr index} {
    lassign [lindex $band_gaps $index] y1 y2
    if {$y >= $y1 && $y <= $y2} { return $index }
    set distance [expr {min(abs($y - $y1), abs($y - $y2))}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

# Clock gates
# A gate with a buffer tree below it is clocked that tree's delay before its registers, and its enable
# loses the same time (0.5 ns on the worst gating checks of the first routed block). Each gate therefore
# gets a copy for every group of at most cts_gate_group_size registers within cts_gate_group_diameter um
# (width plus height), placed at the group's centre. The original keeps the first group. A gate whose
# registers lie in two bands gets a copy in each.
# A group whose centre falls on a macro or a placement blockage is split as well. Its gate or buffer
# would be legalized to one side of the obstacle, away from the registers on the other. In sign-off run
# 19 clock_gate_copy_368 and its leaf buffer, placed on an output FIFO SRAM, were legalized to opposite
# sides of it, 242 um apart, and the gate drove that wire with a 0.60 ns slew.
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc on_obstacle {x y} {
  global obstacles
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}
proc span_groups {sinks size {diameter 0}} {
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $sinks]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $sinks]))}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $size && ($diameter == 0 || $dx + $dy <= $diameter)
      && ![on_obstacle $centre_x $centre_y])} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [span_groups [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
    [span_groups [lrange $sorted $half end] $size $diameter]]
}
# The tree builder finds each sink of a net by its location, so of two gates on one spot it reconnects
# only one and leaves the other's clock input open. In release 1.3 clock_gate_copy_391 and
# clock_gate_copy_427 had their groups' centres on the same spot. A gate whose spot is taken moves east
# by one site until it is free.
proc place_at_centre {inst sinks} {
  global gate_spots site_width gates_moved
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks]))}]
  if {[dict exists $gate_spots "$x $y"]} { incr gates_moved }
  while {[dict exists $gate_spots "$x $y"]} { incr x $site_width }
  dict set gate_spots "$x $y" 1
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gates {}
set gate_spots [dict create]
set gates_moved 0
foreach inst [$block getInsts] {
  if {[is_clock_gate [[$inst getMaster] getName]]} {
    lappend gates $inst
    dict set gate_spots [$inst getLocation] 1
  }
}
set gate_copies 0
set split_gates 0
foreach gate $gates {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set by_band [dict create]
  foreach sink $sinks { dict lappend by_band [band_of [lindex $sink 1] [lindex $sink 2]] $sink }
  set groups {}
  set diameter [expr {$cts_gate_group_diameter * $dbu}]
  dict for {band members} $by_band { lappend groups {*}[span_groups $members $cts_gate_group_size $diameter] }
  if {[llength $groups] < 2} { continue }
  incr split_gates
  place_at_centre $gate [lindex $groups 0]
  foreach group [lrange $groups 1 end] {
    incr gate_copies
    set copy [odb::dbInst_create $block [$gate getMaster] clock_gate_copy_$gate_copies]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block clock_gate_copy_${gate_copies}_clock]
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $copy $group
  }
}
global_connect
if {[supply_unconnected_count] > 0} { fail "[supply_unconnected_count] supply pins unconnected after the gate copies" }
puts "Clock gates split: $split_gates, copies added: $gate_copies, moved off a taken spot: $gates_moved"

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks them apart from their capture
# registers. Each SRAM clock pin therefore leaves the tree and joins a leaf net of its capture registers.
set sram_clocks {}
foreach master $sram_masters {
  foreach inst [macro_instances $master] {
    set captures [sram_capture_registers $inst]
    if {[llength $captures] == 0} { fail "no capture registers found for [$inst getName]" }
    foreach iterm [$inst getITerms] {
      if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
      lappend sram_clocks [list $iterm $captures]
      $iterm disconnect
    }
  }
}
if {[llength $sram_clocks] != 11} { fail "expected 11 SRAM clock pins, found [llength $sram_clocks]" }

# Clock bands
# The channel SRAMs block Metal1 to Metal4, so a trunk net with loads on both sides of one reaches them
# only round the macro column. In sign-off run 3 one such net had 2.7 mm of wire over a 0.7 mm span and
# clocked its leaves 0.4 ns late. The sinks of clk beside the column are therefore split into bands, one
# for each space between its SRAMs, and each band gets a tree of its own below a band buffer. Spine
# buffers down the column's east edge feed the band buffers, and the tree builder then moves each band
# buffer to the root of its tree, inside the band.
proc add_clock_buffer {name x y} {
  global block cts_root_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}
set clock_net [[$block findBTerm clk] getNet]
set band_sinks [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set box [[$iterm getInst] getBBox]
  dict lappend band_sinks [band_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm
}
set band_x [expr {$column_east + $clock_band_offset * $dbu}]
set band_buffers {}
set east_buffers {}
foreach band [lsort [dict keys $band_sinks]] {
  set sinks [dict get $band_sinks $band]
  if {[string match "east_*" $band]} {
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set buffer [add_clock_buffer clock_band_$band [mean $xs] [mean $ys]]
    lappend east_buffers $buffer
  } else {
    lassign [lindex $band_gaps $band] y1 y2
    set buffer [add_clock_buffer clock_band_$band $band_x [expr {($y1 + $y2) / 2}]]
    lappend band_buffers $buffer
  }
  set net [[$buffer findITerm X] getNet]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  puts "Clock band $band: [llength $sinks] sinks on [$net getName]"
}
# Root and spines
# A column band whose buffer stands within clock_root_reach um of the root's row hangs on the root. The
# other bands go to spines of up to clock_spine_group neighbours, counted outward from the root on each
# side. In sign-off run 17 the middle band hung on the southern spine, so its clock ran 0.25 mm south and
# back on Metal5 beside the chip's tracks, and its registers were the latest of the block in the chip's
# context (2.937 ns).
set clock_root_reach 100.0
set root [add_clock_buffer clock_root $band_x [expr {([$core yMin] + [$core yMax]) / 2}]]
set root_net [[$root findITerm X] getNet]
set root_y [lindex [$root getLocation] 1]
set south_bands {}
set north_bands {}
set root_bands 0
foreach inst $band_buffers {
  set y [lindex [$inst getLocation] 1]
  if {abs($y - $root_y) <= $clock_root_reach * $dbu} {
    [$inst findITerm A] connect $root_net
    incr root_bands
  } elseif {$y < $root_y} {
    lappend south_bands $inst
  } else {
    lappend north_bands $inst
  }
}
set spines 0
foreach side [list [lreverse $south_bands] $north_bands] {
  for {set first 0} {$first < [llength $side]} {incr first $clock_spine_group} {
    set group [lrange $side $first [expr {$first + $clock_spine_group - 1}]]
    set ys [lmap inst $group {lindex [$inst getLocation] 1}]
    set spine [add_clock_buffer clock_spine_$spines $band_x [mean $ys]]
    incr spines
    [$spine findITerm A] connect $root_net
    foreach inst $group { [$inst findITerm A] connect [[$spine findITerm X] getNet] }
  }
}
puts "Column bands on the root: $root_bands, spines: $spines"
foreach inst $east_buffers { [$inst findITerm A] connect $root_net }
# Feed buffers from the port to the root, no further apart than clock_feed_distance
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
lassign [$root getLocation] root_x root_y
set feed_length [expr {(abs($root_x - $port_x) + abs($root_y - $port_y)) / double($dbu)}]
set feeds [expr {int(ceil($feed_length / $clock_feed_distance))}]
set sink [$root findITerm A]
for {set index 1} {$index < $feeds} {incr index} {
  set share [expr {double($index) / $feeds}]
  set feed [add_clock_buffer clock_feed_$index [expr {$root_x + ($port_x - $root_x) * $share}] \
    [expr {$root_y + ($port_y - $root_y) * $share}]]
  $sink connect [[$feed findITerm X] getNet]
  set sink [$feed findITerm A]
}
$sink connect $clock_net
global_connect
puts "Clock bands: [dict size $band_sinks], feed buffers [expr {$feeds - 1}]"

# Trees
# One tree for each band and for s_axi_aclk. No non-default rule on the trees: with one, repair_timing
# after the tree can stop with ODB-0445. The gate outputs are left out: given them, the builder put
# two levels of sg13g2_buf_16 below each gate copy for its eight registers or fewer, 2,751 buffers and
# 7.4 mW in release 1.1. Each gate copy instead drives one buffer at its registers' centre, below.
set tree_roots [lmap name [lsort [dict keys $band_sinks]] {string cat clock_band_ $name _clock}]
lappend tree_roots [[[$block findBTerm s_axi_aclk] getNet] getName]
set gate_ports [dict create]
foreach inst [$block getInsts] {
  if {![is_clock_gate [[$inst getMaster] getName]]} { continue }
  set port [expr {[[[$inst findITerm CLK] getNet] getName] eq [[[$block findBTerm s_axi_aclk] getNet] getName] ? "s_axi_aclk" : "clk"}]
  dict set gate_ports [$inst getName] $port
}
set tree_sinks {}
foreach name $tree_roots {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} { lappend tree_sinks $iterm }
  }
}
clock_tree_synthesis -clk_nets $tree_roots -buf_list $cts_buffers -root_buf $cts_tree_buffer -tree_buf $cts_tree_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_buffer $cts_sink_buffer \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_macro_cluster_size -macro_clustering_max_diameter $cts_macro_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -apply_ndr none

# Sinks that the builder left unconnected
# Each input on a tree's root net before the builder, and each clock gate's clock input, must be on a
# net of the tree after it.
set open_sinks {}
foreach iterm $tree_sinks {
  if {[$iterm getNet] eq "NULL"} { lappend open_sinks [iterm_name $iterm] }
}
dict for {name port} $gate_ports {
  set iterm [[$block findInst $name] findITerm CLK]
  if {[$iterm getNet] eq "NULL" && [lsearch -exact $open_sinks [iterm_name $iterm]] < 0} {
    lappend open_sinks [iterm_name $iterm]
  }
}
if {[llength $open_sinks] > 0} {
  fail "[llength $open_sinks] clock sinks left unconnected by the tree builder: [lrange $open_sinks 0 9]"
}
puts "Clock sinks on the trees after the builder: [llength $tree_sinks], gate clock inputs: [dict size $gate_ports]"

# Flatter east trees
# The builder gives each east band a binary tree of nine stages, and every stage's Metal5 runs beside a
# reserved track, which in the chip's context added 0.45 ns to the latest registers. The builder's buffers
# of the levels in clock_flatten_levels are taken out of those trees and their loads hung on the buffer
# above, which leaves each remaining buffer driving up to four.
set flattened 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_([0-9]+)_.*clock_band_(east_north|east_south)_clock$} [$inst getName] -> level band]} { continue }
  if {[lsearch -exact $clock_flatten_levels $level] < 0} { continue }
  if {[lsearch -exact $clock_flatten_bands $band] < 0} { continue }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[lindex [output_iterms $inst] 0] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL"} { fail "clock buffer [$inst getName] is not connected" }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} { continue }
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr flattened
}
if {$flattened == 0 && [llength $clock_flatten_levels] > 0} { fail "no builder buffer of levels $clock_flatten_levels found in the east trees" }
puts "Builder buffers taken out of the east trees: $flattened"

# Buffers below each gate
# Each group of at most cts_cluster_size registers of a gate copy gets one buffer at its centre,
# sg13g2_buf_8 for more than cts_gate_buffer_split registers, else sg13g2_buf_4. The gate is an
# sg13g2_slgcp_1, the library's one clock gate with a test enable and the weakest of drives, so it
# drives only these buffers.
set gate_buffers 0
set gate_drivers 0
dict for {name port} $gate_ports {
  set net [[[$block findInst $name] findITerm GCLK] getNet]
  if {$net eq "NULL"} { continue }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] == 0} { continue }
  foreach group [span_groups $sinks $cts_cluster_size] {
    set loads [lmap sink $group {get_pins [iterm_name [lindex $sink 0]]}]
    set centre_x [ord::dbu_to_microns [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]]
    set centre_y [ord::dbu_to_microns [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]]
    set cell [expr {[llength $loads] > $cts_gate_buffer_split ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    incr gate_buffers
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $centre_x $centre_y] \
      -buffer_name clock_gate_leaf_$gate_buffers -net_name clock_gate_leaf_$gate_buffers
    [[lindex $group 0 0] getNet] setSigType CLOCK
  }
  $net setSigType CLOCK
  # Long gate outputs
  # The gate is weak: in a trial on the global routes, one sg13g2_slgcp_1 took 0.47 ns to drive two
  # leaf buffers over 322 um. A gate whose output spans more than cts_gate_drive_reach um drives one
  # sg13g2_buf_8 beside it, which drives the leaf buffers.
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > $cts_gate_drive_reach * $dbu} {
    lassign [[$block findInst $name] getLocation] x y
    incr gate_drivers
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_gate_drive_$gate_drivers -net_name clock_gate_drive_$gate_drivers
    set gate_net [[[$block findInst $name] findITerm GCLK] getNet]
    $gate_net setSigType CLOCK
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isInputSignal]} { [[lindex [output_iterms [$iterm getInst]] 0] getNet] setSigType CLOCK }
    }
  }
}
puts "Gate buffers: $gate_buffers, gate drive buffers: $gate_drivers"

# Each SRAM clock pin joins the free-running leaf net that clocks most of its capture registers.
foreach entry $sram_clocks {
  lassign $entry iterm captures
  set candidates [dict create]
  foreach register $captures {
    set net [[$register findITerm CLK] getNet]
    if {$net eq "NULL"} { continue }
    dict incr candidates [$net getName]
  }
  set best ""
  set best_loads 0
  set best_captures 0
  dict for {name count} $candidates {
    set net [$block findNet $name]
    set loads [llength [$net getITerms]]
    incr loads -1
    if {$loads >= $cts_cluster_size || ![net_is_ungated $net]} { continue }
    if {$best eq "" || $count > $best_captures || ($count == $best_captures && $loads < $best_loads)} {
      set best $name
      set best_loads $loads
      set best_captures $count
    }
  }
  if {$best eq ""} { fail "no free-running leaf net with room for [iterm_name $iterm]" }
  $iterm connect [$block findNet $best]
  puts "[iterm_name $iterm] joins $best ($best_loads loads, $best_captures capture registers)"
}
estimate_parasitics -placement

# Registers on trunk nets
# The tree builder can leave a register on a net that also feeds tree buffers. In sign-off run 3 one such
# register, 270 um from its buffer, saw 214 ps of clock slew against 150. Each moves to the nearest leaf
# net below the same clock gate, or below no gate, that has room, or else gets a leaf buffer of its own.
proc tree_key {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return port }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return none }
    set inst [$driver getInst]
    if {![is_clock_repeater [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return none }
  }
  return none
}
set leaf_nets {}
set trunk_registers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_clock_repeater [[[$driver getInst] getMaster] getName]]} { continue }
  set repeaters 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[is_clock_repeater $master_name]} {
      if {[output_iterms [$iterm getInst]] ne "" && [[lindex [output_iterms [$iterm getInst]] 0] getNet] ne "NULL"} { incr repeaters }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate $master_name] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} { continue }
  if {$repeaters > 0} {
    lappend trunk_registers {*}$registers
  } else {
    lappend leaf_nets $net
  }
}
set moved_registers 0
set unplaced_registers {}
set leaf_keys [dict create]
foreach net $leaf_nets { dict set leaf_keys [$net getName] [tree_key $net] }
foreach iterm $trunk_registers {
  set key [tree_key [$iterm getNet]]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach net $leaf_nets {
    if {[dict get $leaf_keys [$net getName]] ne $key} { continue }
    if {[llength [$net getITerms]] - 1 >= $cts_cluster_size} { continue }
    lassign [[[net_driver $net] getInst] getLocation] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $clock_leaf_reach} {
    lappend unplaced_registers $iterm
    continue
  }
  $iterm disconnect
  $iterm connect $best
  incr moved_registers
}
# Without a leaf net in reach, a register gets a leaf buffer of its own.
estimate_parasitics -placement
foreach iterm $unplaced_registers {
  lassign [[$iterm getInst] getLocation] x y
  insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins [get_pins [iterm_name $iterm]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_leaf_$moved_registers -net_name clock_leaf_$moved_registers
  [$iterm getNet] setSigType CLOCK
}
puts "Registers moved from trunk to leaf nets: $moved_registers, given leaf buffers: [llength $unplaced_registers]"

set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
# Mean arrival at the register and SRAM clock pins below a net
proc leaf_mean {net} {
  set arrivals {}
  foreach sink [clock_sinks_below $net] {
    if {[lindex $sink 1] ne "gate"} { lappend arrivals [sink_arrival [lindex $sink 0]] }
  }
  return [mean $arrivals]
}
proc band_mean {band} {
  global block
  return [leaf_mean [$block findNet clock_band_${band}_clock]]
}
# Buffers in front of one input pin of a tree
proc delay_pin {inst_name pin_name prefix count {cell ""}} {
  global block clock_balance_buffer
  if {$cell eq ""} { set cell $clock_balance_buffer }
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $inst_name/$pin_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_$index
    [[$inst findITerm $pin_name] getNet] setSigType CLOCK
  }
}

# Free against gated registers
# The tree builder splits each band into a tree of its clock gates and one of its free registers, and
# balances the two only for a clock that it names. Given band nets, it names none (CTS-0179), so the free
# registers of a band came 0.5 ns before the gated ones. Buffers go in at the root of the free tree.
set branch_delays 0
foreach band [dict keys $band_sinks] {
  set regs_net [$block findNet clock_band_${band}_clock_regs]
  if {$regs_net eq "NULL" || [net_driver $regs_net] eq "NULL"} { continue }
  set regs_root [[net_driver $regs_net] getInst]
  for {set round 0} {$round < 3} {incr round} {
    set band_net [$block findNet clock_band_${band}_clock]
    set free [dict create]
    foreach sink [clock_sinks_below $regs_net] { dict set free [iterm_name [lindex $sink 0]] 1 }
    set free_arrivals {}
    set gated_arrivals {}
    foreach sink [clock_sinks_below $band_net] {
      lassign $sink iterm kind
      if {$kind eq "gate"} { continue }
      if {[dict exists $free [iterm_name $iterm]]} {
        lappend free_arrivals [sink_arrival $iterm]
      } else {
        lappend gated_arrivals [sink_arrival $iterm]
      }
    }
    if {[llength $free_arrivals] == 0 || [llength $gated_arrivals] == 0} { break }
    set difference [expr {[mean $gated_arrivals] - [mean $free_arrivals]}]
    puts [format "Band %s: gated registers %.3f ns, free registers %.3f ns" $band [mean $gated_arrivals] [mean $free_arrivals]]
    set count [expr {int(floor($difference / $clock_band_step + 0.3))}]
    if {$count < 1} { break }
    delay_pin [$regs_root getName] A clock_free_${band}_${round} $count
    incr branch_delays $count
    estimate_parasitics -placement
  }
}
puts "Free register tree delay buffers: $branch_delays"

# Equal band delay
# The band trees differ in depth, so buffers go in ahead of the earlier bands' buffers, in rounds that
# measure the delay of each buffer.
set band_means [dict create]
foreach band [dict keys $band_sinks] { dict set band_means $band [band_mean $band] }
set band_delays [dict create]
for {set round 0} {$round < 4} {incr round} {
  set late [tcl::mathfunc::max {*}[dict values $band_means]]
  puts "Band means: [dict map {band value} $band_means {format %.3f $value}]"
  set added 0
  dict for {band value} $band_means {
    set count [expr {int(floor(($late - $value) / $clock_band_step))}]
    if {$count < 1} { continue }
    delay_pin clock_band_$band A clock_band_${band}_delay_$round $count
    dict incr band_delays $band $count
    incr added $count
  }
  if {$added == 0} { break }
  estimate_parasitics -placement
  set previous $band_means
  foreach band [dict keys $band_sinks] { dict set band_means $band [band_mean $band] }
  set later 0
  dict for {band value} $band_means {
    if {$value > [dict get $previous $band] + 0.01} { incr later }
  }
  if {$later == 0} { fail "band delay buffers added no delay" }
}
puts "Band delay buffers: $band_delays"
puts "Band means: [dict map {band value} $band_means {format %.3f $value}]"

# Equal insertion delay
# The crossing between clk and s_axi_aclk relies on both trees having the same insertion delay, so a
# chain of buffers goes in at the root of the faster tree, in rounds that measure the delay of each buffer.
proc clock_mean {port} {
  set arrivals {}
  foreach sink [clock_sinks $port] {
    lappend arrivals [sink_arrival [lindex $sink 0]]
  }
  return [mean $arrivals]
}
proc add_root_buffers {port count first} {
  global block clock_balance_buffer
  for {set index $first} {$index < $first + $count} {incr index} {
    set net [[$block findBTerm $port] getNet]
    lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
    insert_buffer -buffer_cell $clock_balance_buffer -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_balance_${port}_$index -net_name clock_balance_${port}_$index
  }
  foreach net [$block getNets] {
    if {[string match "clock_balance_${port}_*" [$net getName]]} { $net setSigType CLOCK }
  }
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
# s_axi_aclk is balanced to clk's mean plus clock_axi_offset ns. The chip's Metal5 wires counted twice
# added 0.36 to 0.49 ns to the clk registers of sign-off run 17 and 0.06 to 0.09 ns to the short
# s_axi_aclk tree, so at equal means s_axi_aclk fell below clk's spread in the chip's context (skew
# 0.890 ns). Its registers should sit about 0.17 ns above clk's mean on the routed block, and routing
# made clk's registers 0.13 ns later than s_axi_aclk's against this stage's estimate in run 17.
set clock_axi_offset 0.30
proc balance_mean {port} {
  global clock_axi_offset
  return [expr {[clock_mean $port] + ($port eq "clk" ? $clock_axi_offset : 0.0)}]
}
set means [dict create clk [balance_mean clk] s_axi_aclk [balance_mean s_axi_aclk]]
puts [format "Mean insertion delay before balancing: clk %.3f ns, s_axi_aclk %.3f ns" \
  [dict get $means clk] [dict get $means s_axi_aclk]]
set early [expr {[dict get $means clk] < [dict get $means s_axi_aclk] ? "clk" : "s_axi_aclk"}]
set late [expr {$early eq "clk" ? "s_axi_aclk" : "clk"}]
set late_mean [dict get $means $late]
set early_mean [dict get $means $early]
set balance_buffers 0
set step 0.15
for {set round 0} {$round < 8} {incr round} {
  set difference [expr {$late_mean - $early_mean}]
  if {$difference < 0.5 * $step} { break }
  set count [expr {max(1, int(floor($difference / $step)))}]
  add_root_buffers $early $count $balance_buffers
  incr balance_buffers $count
  set next_mean [balance_mean $early]
  if {$next_mean <= $early_mean} { fail "balance buffers on $early added no delay" }
  set step [expr {($next_mean - $early_mean) / $count}]
  set early_mean $next_mean
}
puts [format "Mean insertion delay after %d balance buffers, clk with the offset: %s %.3f ns, %s %.3f ns" \
  $balance_buffers $late $late_mean $early $early_mean]

# Early gate leaves
# A gate copy that the builder clocks early takes its registers early with it, since each of its leaf
# buffers sits one stage below it. A leaf net whose registers come more than clock_leaf_trim ns before
# the mean of all register pins of clk gets delay buffers at its leaf buffer's input.
set register_arrivals {}
foreach sink [clock_sinks clk] {
  if {[lindex $sink 1] eq "register"} { lappend register_arrivals [sink_arrival [lindex $sink 0]] }
}
set register_mean [mean $register_arrivals]
set leaf_delays 0
set trimmed_leaves 0
foreach inst [$block getInsts] {
  if {![string match "clock_gate_leaf_*" [$inst getName]]} { continue }
  set arrivals [lmap iterm [[[lindex [output_iterms $inst] 0] getNet] getITerms] {
    if {![$iterm isInputSignal]} { continue }
    sink_arrival $iterm
  }]
  if {[llength $arrivals] == 0} { continue }
  set early [expr {$register_mean - [mean $arrivals]}]
  if {$early <= $clock_leaf_trim} { continue }
  set count [expr {int(floor(($early - $clock_leaf_trim) / $clock_band_step)) + 1}]
  delay_pin [$inst getName] A clock_trim_$trimmed_leaves $count
  incr trimmed_leaves
  incr leaf_delays $count
}
estimate_parasitics -placement
puts [format "Early gate leaves: %d given %d delay buffers, register mean %.3f ns" $trimmed_leaves $leaf_delays $register_mean]

# Tree cells
# The trees are legalized on their own. Their buffers and gates then stay in place while repair and
# hold cells are legalized, so that cells pushed out of a full pin channel never move a clock buffer.
detailed_placement
set tree_cells [concat [clock_tree_cells clk] [clock_tree_cells s_axi_aclk]]

# Gate outputs after legalization
# A gate output that the legalizer stretched past twice cts_gate_drive_reach has no drive buffer and
# would clock its registers late, so the stage stops on it.
set stretched {}
foreach inst [$block getInsts] {
  if {![is_clock_gate [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { continue }
  set box [$net getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
  if {$span > 2 * $cts_gate_drive_reach} { lappend stretched "[$inst getName] [format %.1f $span] um" }
}
if {[llength $stretched] > 0} { fail "gate outputs stretched by legalization: [join $stretched {, }]" }
puts "Gate outputs within [expr {2 * $cts_gate_drive_reach}] um after legalization"
foreach inst $tree_cells { $inst setPlacementStatus FIRM }
puts "[llength $tree_cells] clock tree cells held in place"
estimate_parasitics -placement

# Constraints again with the trees built, so that port budgets count from them
read_constraints func
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Setup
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

remove_rebuffer_chains

# Late clock gates
# A gate's clock input sits at a leaf of its band's tree, while the registers that launch its enable sit
# one gate and one or two buffers further down, so each gating check starts about 0.45 ns short of a
# register path. With an enable that spreads over many gate copies, such checks were the worst setup
# paths of release 1.3 at sign-off (clock_gate_copy_537/GATE, +0.084 ns). A gate whose gating check is
# below clock_gate_late_slack gets delay buffers in front of its clock input, and its registers come
# later with it. The delay stays within the setup slack of the paths that leave those registers, the hold
# slack of its enable, and clock_gate_late_skew over the register and SRAM clock pins of both clocks.
set clock_arrivals {}
foreach port {clk s_axi_aclk} {
  foreach sink [clock_sinks $port] {
    if {[lindex $sink 1] ne "gate"} { lappend clock_arrivals [sink_arrival [lindex $sink 0]] }
  }
}
set earliest_clock [tcl::mathfunc::min {*}$clock_arrivals]
set latest_clock [tcl::mathfunc::max {*}$clock_arrivals]
set late_gates {}
foreach inst [$block getInsts] {
  if {![is_clock_gate [[$inst getMaster] getName]]} { continue }
  set enable [sta::find_pin [$inst getName]/GATE]
  set slack [get_property $enable slack_max]
  if {$slack eq "" || $slack >= $clock_gate_late_slack} { continue }
  set register_latest 0.0
  set launch_slack 1e9
  foreach sink [clock_sinks_below [[$inst findITerm GCLK] getNet]] {
    set register_latest [expr {max($register_latest, [sink_arrival [lindex $sink 0]])}]
    foreach output [output_iterms [[lindex $sink 0] getInst]] {
      set output_slack [get_property [sta::find_pin [iterm_name $output]] slack_max]
      if {$output_slack ne "" && $output_slack < $launch_slack} { set launch_slack $output_slack }
    }
  }
  set enable_hold [get_property $enable slack_min]
  if {$enable_hold eq ""} { continue }
  set room [expr {min($launch_slack - $clock_gate_late_slack, $enable_hold - $hold_margin,
    $earliest_clock + $clock_gate_late_skew - $register_latest)}]
  set count [expr {min($clock_gate_late_buffers, int(ceil(($clock_gate_late_slack - $slack) / $clock_gate_late_step)),
    int(floor($room / $clock_gate_late_step)))}]
  if {$count < 1} { continue }
  lappend late_gates [list $inst $count $slack]
}
set late_cells {}
foreach entry $late_gates {
  lassign $entry inst count slack
  delay_pin [$inst getName] CLK clock_late_[llength $late_cells] $count $clock_gate_late_buffer
  set buffer [[net_driver [[$inst findITerm CLK] getNet]] getInst]
  for {set index 0} {$index < $count} {incr index} {
    lappend late_cells $buffer
    set buffer [[net_driver [[$buffer findITerm A] getNet]] getInst]
  }
}
lappend tree_cells {*}$late_cells
estimate_parasitics -placement
set late_slacks [lmap entry $late_gates { get_property [sta::find_pin [[lindex $entry 0] getName]/GATE] slack_max }]
puts [format "Late clock gates: %d given %d delay buffers, register and SRAM pins %.3f to %.3f ns before" \
  [llength $late_gates] [tcl::mathop::+ 0 {*}[lmap entry $late_gates {lindex $entry 1}]] $earliest_clock $latest_clock]
if {[llength $late_gates] > 0} {
  puts [format "Late clock gates: gating check slack %.3f ns before, %.3f ns after" \
    [tcl::mathfunc::min {*}[lmap entry $late_gates {lindex $entry 2}]] [tcl::mathfunc::min {*}$late_slacks]]
}

repair_hold

# Placement
# Setup and hold are repaired once more on the legal placement and the few new cells legalized again.
legalize
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_slew_and_load
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
estimate_parasitics -placement
remove_rebuffer_chains
repair_hold
if {[legalize]} { puts "Cells moved far in the second legalization too" }
set hold_masters [dict create]
foreach inst [$block getInsts] {
  if {[string match "hold*" [$inst getName]]} { dict incr hold_masters [[$inst getMaster] getName] }
}
set hold_buffers [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
puts "Hold buffers by cell: $hold_masters"
foreach inst $tree_cells { $inst setPlacementStatus PLACED }
optimize_mirroring

# Clock pins clear of Metal4
# The trunk nets keep to Metal4 and Metal5 and reach their pins by via stacks. A pin under a Metal4
# supply strap has no such stack, and in a trial on sign-off run 4's global route 262 trunk nets ended
# in shorts against the straps. Tree cells move clear once the placement is final. Keeping only part of
# each pin clear left 84 trunk nets at such shorts in sign-off run 5. The trunk stage clears them again
# after the global route stage's legalization.
lassign [clear_clock_pins $tree_cells $clock_pin_clearance $clock_pin_reach] clock_pin_moves clock_pin_overlaps
if {$clock_pin_overlaps > 0} {
  foreach inst $tree_cells { $inst setPlacementStatus FIRM }
  legalize
  foreach inst $tree_cells { $inst setPlacementStatus PLACED }
}
lassign [clear_clock_pins $tree_cells $clock_pin_clearance 0] unused unused blocked_clock_cells
puts "Tree cells moved clear of Metal4: $clock_pin_moves ($clock_pin_overlaps onto other cells),\
  still blocked: [llength $blocked_clock_cells] [lrange $blocked_clock_cells 0 9]"
utl::teeStringBegin
set status [catch {check_placement -verbose} message]
set text [utl::teeStringEnd]
if {$status} { fail "check_placement: $message" }
write_stage 8_cts

# Timing at both corners, mode func
estimate_parasitics -placement
define_path_groups
set out [open $report_dir/8_cts_timing.rpt w]
foreach corner {slow fast} {
  puts $out [format "setup_wns_${corner}_ns %.3f" [sta::worst_slack -corner $corner -max]]
  puts $out [format "setup_tns_${corner}_ns %.3f" [sta::total_negative_slack -corner $corner -max]]
  puts $out [format "hold_wns_${corner}_ns %.3f" [sta::worst_slack -corner $corner -min]]
  puts $out [format "hold_tns_${corner}_ns %.3f" [sta::total_negative_slack -corner $corner -min]]
}
puts $out "hold_buffers $hold_buffers"
dict for {master count} $hold_masters { puts $out "hold_cells_$master $count" }
puts $out "gate_buffers $gate_buffers"
puts $out "gate_copies $gate_copies"
puts $out "gate_copies_moved $gates_moved"
puts $out "gate_drive_buffers $gate_drivers"
puts $out "leaf_trim_buffers $leaf_delays"
puts $out "late_gate_buffers [llength $late_cells]"
puts $out "balance_buffers $balance_buffers"
puts $out "clock_pin_moves $clock_pin_moves"
puts $out "clock_pins_blocked [llength $blocked_clock_cells]"
close $out
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/8_cts_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 1 -endpoint_path_count 1 -format end \
  -digits 3 > $report_dir/8_cts_groups.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 3 > $report_dir/8_cts_hold.rpt
report_stage_area $report_dir/8_cts_area.rpt

# Both grades
report_grades 8_cts
