# Metal fill of the routed block as database fill shapes, checked on the written database
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set helper [file join [file dirname [info script]] fill_shapes.py]
set work_dir $build_dir/fill
file mkdir $work_dir
set rules [join [lmap {layer values} $fill_rules {concat $layer $values}] ","]

load_stage $build_dir/13_route_fix.odb
set block [ord::get_db_block]
if {[llength [$block getFills]] > 0} { fail "13_route_fix already holds [llength [$block getFills]] fill shapes" }

# Quiet nets
# Fill counted as grounded metal took the worst setup path of release 1.3 from +0.084 to -0.215 ns at
# slow, since every net beside it gained capacitance. The clock nets and the nets of paths with less
# than fill_quiet_slack ns of setup slack at slow keep fill fill_quiet_distance um away, on their own
# layer and on the layers above and below.
set ::clock_tree_built 1
read_constraints func
read_corner_spefs $build_dir/13_route_repair
set quiet_file $work_dir/quiet_nets.txt
set out [open $quiet_file w]
puts $out $fill_quiet_distance
set clock_count 0
set slow_count 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $out [$net getName]
    incr clock_count
    continue
  }
  if {[$net getSigType] ne "SIGNAL"} { continue }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set slack [get_property [sta::find_pin [iterm_name $iterm]] slack_max]
    if {$slack ne "" && $slack < $fill_quiet_slack} {
      puts $out [$net getName]
      incr slow_count
      break
    }
  }
}
close $out
puts "Quiet nets: $clock_count clock nets, $slow_count nets under $fill_quiet_slack ns of setup slack"

# Fill shapes from the helper, which reads the same database and its DEF for the router's patches
set def_file $work_dir/13_route_fix.def
write_def $def_file
set shapes_file $work_dir/fill_shapes.txt
file delete -force $shapes_file
if {[catch {exec openroad -no_init -threads $::env(SF_THREADS) -exit -python $helper generate \
              $build_dir/13_route_fix.odb $shapes_file $rules $def_file $quiet_file >@ stdout 2>@ stderr} message]} {
  fail "fill shape generation failed: $message"
}
if {![file exists $shapes_file]} { fail "no fill shapes written" }

# Insertion
set tech [ord::get_db_tech]
set layers [dict create]
foreach layer [dict keys $fill_rules] {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} { fail "no layer $layer in the technology" }
  dict set layers $layer $tech_layer
}
set in [open $shapes_file]
set inserted 0
while {[gets $in line] >= 0} {
  if {[llength $line] != 5 || ![dict exists $layers [lindex $line 0]]} { fail "unreadable fill shape line '$line'" }
  lassign $line layer x1 y1 x2 y2
  odb::dbFill_create $block 0 0 [dict get $layers $layer] $x1 $y1 $x2 $y2
  incr inserted
}
close $in
if {$inserted == 0} { fail "no fill shapes to insert" }
puts "Inserted $inserted fill shapes"
write_stage 15_fill

# Checks of the written database; a failing database is removed
set report $report_dir/15_fill.rpt
file delete -force $report
set status [catch {exec openroad -no_init -threads $::env(SF_THREADS) -exit -python $helper check \
                     $build_dir/15_fill.odb $report $rules $def_file $quiet_file >@ stdout 2>@ stderr} message]
if {$status || ![file exists $report]} {
  file delete -force $build_dir/15_fill.odb
  fail "fill check failed: $message"
}
set out [open $report a]
puts $out "quiet_clock_nets $clock_count"
puts $out "quiet_slow_nets $slow_count"
close $out
