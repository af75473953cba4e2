source [file dirname [file dirname [file normalize [info script]]]]/lib/flow.tcl

flow_open 5_1_scan
if {![info exists ::env(FLOW_HOME)]} {
  error "clock: FLOW_HOME is not set, so the kit's wire parasitics cannot be read"
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
flow_read_sdc $sdc_func
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [flow_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {[flow_dbu $x] - [$master getWidth] / 2}] [expr {[flow_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# band centre line between the macro rows
set core [$block getCoreArea]
set core_x0 [flow_microns [$core xMin]]
set core_x1 [flow_microns [$core xMax]]
set core_middle [flow_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set band_y0 [flow_microns [$core yMin]]
set band_y1 [flow_microns [$core yMax]]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[flow_microns [$box yMin]] < $core_middle} {
    set band_y0 [expr {max($band_y0, [flow_microns [$box yMax]])}]
  } else {
    set band_y1 [expr {min($band_y1, [flow_microns [$box yMin]])}]
  }
}
set trunk_y [expr {($band_y0 + $band_y1) / 2}]
puts [format "clock: band %.2f to %.2f um, trunk at y %.2f um" $band_y0 $band_y1 $trunk_y]

# macro clock pins leave the tree builder's view and join their read-data registers' leaf afterwards
set macro_clock_pin A_CLK
foreach inst $macros {
  [$inst findITerm $macro_clock_pin] disconnect
}

# clock gates
set gate_clock_pin CLK
set gate_output_pin GCLK
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell && ![string match $spare_prefix* [$inst getName]]} {
    lappend gates $inst
  }
}
puts "clock: [llength $gates] clock gates"

# a gate inside another gate's domain (each divider's inside its engine's) is left out of its parent's
# tree and later driven from the parent's output, so its registers do not arrive a whole tree late
set nested {}
set gated_nets {}
foreach gate $gates {
  set driver [[[$gate findITerm $gate_clock_pin] getNet] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $clock_gate_cell} {
    dict set nested $gate [$driver getInst]
  }
  lappend gated_nets [[$gate findITerm $gate_output_pin] getNet]
}
dict for {gate parent} $nested {
  [$gate findITerm $gate_clock_pin] disconnect
}

# top gates at the centre of their registers, which picks their tap
foreach gate $gates {
  if {[dict exists $nested $gate]} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [loads [[$gate findITerm $gate_output_pin] getNet]] {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  place_at $gate [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# the trunk runs from the port at the west edge to the band's centre and is then halved along the centre
# line down to one tap in each section, so every tap sits at the same depth and wire length from the port
set tap_count 8
set trunk_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_8
set repeater_distance 800.0
set section_width [expr {($core_x1 - $core_x0) / $tap_count}]

proc clock_buffer {name master x} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  place_at $inst $x $::trunk_y
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return [list $inst $output]
}

proc drive {net name master x} {
  lassign [clock_buffer $name $master $x] inst output
  [$inst findITerm A] connect $net
  return $output
}

proc wire_run {net x_from x_to name} {
  set count [expr {int(ceil(abs($x_to - $x_from) / $::repeater_distance)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x_from + ($x_to - $x_from) * $index / ($count + 1)}]
    set net [drive $net ${name}_repeater_$index $::trunk_buffer $x]
  }
  return $net
}

set tap_nets {}
proc distribute {net x sections name} {
  if {[llength $sections] == 1} {
    set section [lindex $sections 0]
    dict set ::tap_nets $section [drive $net clock_tap_$section $::tap_buffer $x]
    return
  }
  set output [drive $net $name $::trunk_buffer $x]
  set half [expr {[llength $sections] / 2}]
  foreach part [list [lrange $sections 0 $half-1] [lrange $sections $half end]] side {west east} {
    set centres [lmap section $part {expr {$::core_x0 + ($section + 0.5) * $::section_width}}]
    set child_x [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
    set child [wire_run $output $x $child_x ${name}_$side]
    distribute $child $child_x $part ${name}_$side
  }
}

set clock_net [$block findNet clk_core]
set clock_loads [loads $clock_net]
set sections {}
for {set section 0} {$section < $tap_count} {incr section} {
  lappend sections $section
}
set trunk_x [expr {($core_x0 + $core_x1) / 2}]
set root [drive $clock_net clock_root $trunk_buffer [expr {$core_x0 + 5.0}]]
distribute [wire_run $root [expr {$core_x0 + 5.0}] $trunk_x clock_root] $trunk_x $sections clock_trunk

# each tap drives the gates of its section directly and one local buffer, whose tree covers the section's
# free-running registers, so those registers can be delayed to match the gated trees without moving the gates.
# A section with only a few such registers hands them to the nearest fuller section, to save a long pad chain.
set min_local_registers 8
set section_registers {}
foreach iterm $clock_loads {
  set inst [$iterm getInst]
  lassign [centre $inst] x y
  set section [expr {min($tap_count - 1, max(0, int(floor(($x - $core_x0) / $section_width))))}]
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    move_load $iterm [dict get $tap_nets $section]
  } else {
    dict lappend section_registers $section $iterm
  }
}
set full_sections {}
dict for {section iterms} $section_registers {
  if {[llength $iterms] >= $min_local_registers} {
    lappend full_sections $section
  }
}
set local_nets {}
dict for {section iterms} $section_registers {
  set owner $section
  set nearest {}
  foreach candidate $full_sections {
    set distance [expr {abs($candidate - $section)}]
    if {$section ni $full_sections && ($nearest eq "" || $distance < $nearest)} {
      set nearest $distance
      set owner $candidate
    }
  }
  if {![dict exists $local_nets $owner]} {
    set tap_x [expr {$core_x0 + ($owner + 0.5) * $section_width}]
    dict set local_nets $owner [drive [dict get $tap_nets $owner] clock_local_$owner $tap_buffer $tap_x]
  }
  foreach iterm $iterms {
    move_load $iterm [dict get $local_nets $owner]
  }
}
# taps and trunk branches left without a load go
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clock_t* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {[llength [loads $output]]} continue
    dict for {section net} $tap_nets {
      if {$net eq $output} {
        dict unset tap_nets $section
      }
    }
    puts "clock: [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set removed 1
  }
}
dict for {section net} $tap_nets {
  set registers [expr {[dict exists $local_nets $section] ? [llength [loads [dict get $local_nets $section]]] : 0}]
  puts [format "clock: tap %d at x %.0f um, %d gates, %d registers" $section \
    [expr {$core_x0 + ($section + 0.5) * $section_width}] [expr {[llength [loads $net]] - ($registers > 0)}] $registers]
}
detailed_placement

# local trees, gated trees and the fabric clock's own tree
set tree_nets [concat [dict values $local_nets] $gated_nets [list [$block findNet clk_fabric]]]
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -dont_use_dummy_load -apply_ndr none

# the tree builder's top buffers can drive 16 branches, against the kit's fanout limit of 8: such a net
# gets one more level, a buffer for each group of up to 8 loads in x order, so every load of that net is
# delayed alike
set split_buffer sg13g2_buf_8
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks [loads $net]
  if {[llength $sinks] <= 8} continue
  set sorted [lsort -real -index 0 [lmap iterm $sinks {
    list [flow_microns [lindex [$iterm getAvgXY] 1]] $iterm
  }]]
  set groups [expr {([llength $sorted] + 7) / 8}]
  if {$groups > 8} {
    error "clock: [$net getName] has [llength $sorted] loads, too many for one more level"
  }
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $split_buffer] clock_split_$split_count]
    set branch [odb::dbNet_create $block clock_split_${split_count}_net]
    $branch setSigType CLOCK
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set iterm [lindex $member 1]
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $branch
    }
    place_at $inst [flow_microns [expr {$sum_x / [llength $members]}]] [flow_microns [expr {$sum_y / [llength $members]}]]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $branch
    incr split_count
  }
  puts "clock: [$net getName] split into $groups groups of its [llength $sorted] loads"
}
detailed_placement

# the tree builder moves every gate to the root of its own tree, so each nested gate gets a buffer beside
# its parent to carry the parent's output across to it
set branch_buffer sg13g2_buf_8
set branch 0
dict for {gate parent} $nested {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] clock_branch_$branch]
  lassign [centre $parent] x y
  place_at $inst $x $y
  set net [odb::dbNet_create $block clock_branch_${branch}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect [[$parent findITerm $gate_output_pin] getNet]
  [$inst findITerm X] connect $net
  [$gate findITerm $gate_clock_pin] connect $net
  incr branch
}

# each macro clock gets a twin of the buffer of the leaf that clocks most of its read-data register, on
# the same parent net, because the macro's clock pin on a shared leaf slows that leaf's edges too much
set max_fanout 8
set twins {}
proc driver_of {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}
foreach inst $macros {
  set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]-1]
  set leaves {}
  foreach candidate [$block getInsts] {
    if {[string first $wrapper.read_data [$candidate getName]] != 0 || ![[$candidate getMaster] isSequential]} continue
    dict incr leaves [[$candidate findITerm CLK] getNet]
  }
  if {![dict size $leaves]} {
    error "clock: no read-data register found for [$inst getName]"
  }
  # the leaf with most of the register, or the next one whose parent has room for one more buffer
  set pin [$inst findITerm $macro_clock_pin]
  set parent ""
  foreach {leaf count} [lsort -stride 2 -index 1 -integer -decreasing $leaves] {
    set buffer [driver_of $leaf]
    set candidate [[$buffer findITerm A] getNet]
    if {[llength [loads $candidate]] < $max_fanout} {
      set parent $candidate
      break
    }
  }
  # else the buffer hangs one level lower, from a read-data leaf itself, which clocks the macro one buffer later
  if {$parent eq ""} {
    foreach {leaf count} [lsort -stride 2 -index 1 -integer -decreasing $leaves] {
      if {[llength [loads $leaf]] < $max_fanout} {
        set parent $leaf
        set buffer [driver_of $leaf]
        break
      }
    }
  }
  if {$parent eq ""} {
    error "clock: no read-data leaf or its parent has room for a clock buffer for [$inst getName]"
  }
  set twin [odb::dbInst_create $block [$buffer getMaster] clock_macro_[llength $twins]]
  lappend twins $twin
  set box [$pin getBBox]
  place_at $twin [flow_microns [$box xCenter]] [flow_microns [$box yCenter]]
  set net [odb::dbNet_create $block [$twin getName]_net]
  $net setSigType CLOCK
  [$twin findITerm A] connect $parent
  [$twin findITerm X] connect $net
  $pin connect $net
  puts "clock: [$inst getName] gets [$twin getName] beside [$buffer getName]"
}

# the tree builder balances no tree against another, so each local and gated tree is delayed at its root
# by buffers until its registers' mean arrival at the slow corner meets that of the latest tree
set pad_buffer sg13g2_buf_4
set pad_step 0.13
set pad_tolerance 0.03
set_propagated_clock [all_clocks]

set roots {}
foreach net [concat [dict values $local_nets] $gated_nets] {
  dict set roots [$net getName] $net
}
proc root_of {net} {
  while {![dict exists $::roots [$net getName]]} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

set sink_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm $macro_clock_pin]
  } elseif {[$master isSequential] && [$master getName] ne $clock_gate_cell} {
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  set root [root_of [$iterm getNet]]
  if {$root ne ""} {
    dict lappend sink_pins $root [sta::find_pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
  }
}

proc tree_arrivals {} {
  estimate_parasitics -placement
  set means {}
  dict for {root pins} $::sink_pins {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set means $root [expr {$sum / [llength $pins]}]
  }
  return $means
}

set padded {}
set means [tree_arrivals]
set target [tcl::mathfunc::max {*}[dict values $means]]
for {set round 0} {$round < 3} {incr round} {
  set added 0
  dict for {root mean} $means {
    set count [expr {round(($target - $mean) / $pad_step)}]
    if {$target - $mean < $pad_tolerance || $count < 1} continue
    set net [dict get $roots $root]
    lassign [centre [driver_of $net]] x y
    for {set index 0} {$index < $count} {incr index} {
      set pins {}
      foreach iterm [loads $net] {
        set load [$iterm getInst]
        if {[[$load getMaster] getName] ne $clock_gate_cell && [string first clock_branch_ [$load getName]] != 0} {
          lappend pins [sta::find_pin [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]]
        }
      }
      insert_buffer -buffer_cell $pad_buffer -load_pins $pins -location [list $x $y] -buffer_name clock_pad -net_name clock_pad_net
      dict incr padded $root
      incr added
    }
  }
  set means [tree_arrivals]
  puts [format "clock: balance round %d, target %.3f ns, %d buffers added" $round $target $added]
  if {!$added} break
}
set report [open $build/reports/cts_trees.txt w]
puts $report "tree pads sinks mean_arrival_slow_ns"
dict for {root mean} $means {
  set pads [expr {[dict exists $padded $root] ? [dict get $padded $root] : 0}]
  puts [format "clock: %-56s %3d pads, %4d sinks, mean arrival %.3f ns" $root $pads [llength [dict get $sink_pins $root]] $mean]
  puts $report [format "%s %d %d %.3f" [string map {\\ {}} $root] $pads [llength [dict get $sink_pins $root]] $mean]
}
close $report
detailed_placement
flow_connect_supplies

# port budgets and propagated clocks follow the built tree, and the scan data pins are timed in this mode
# too, so hold repair covers the shift paths
set ::clock_tree_built 1
flow_read_sdc $sdc_func
estimate_parasitics -placement
report_checks -path_delay max -scenes $report_corner -group_path_count 5 -format end > $build/reports/cts_unrepaired.txt
report_worst_slack -max -digits 3 >> $build/reports/cts_unrepaired.txt
report_worst_slack -min -digits 3 >> $build/reports/cts_unrepaired.txt

# the resizer strings rebuffer cells one after another on some nets and then stops on them, so every chain
# of them is taken out and setup is repaired again
proc rebuffer_chains {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set loads [[[$inst findITerm X] getNet] getITerms]
    set follows [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]}]
    set leads [expr {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]}]
    if {$follows || $leads} {
      lappend found [string map {\\ {}} [$inst getName]]
    }
  }
  return $found
}

# clock gate enables
# the tree builder puts each clock gate at the root of its own tree, often far from the logic that drives its
# enable, and a small driver there gave the capture gate's enable a 1.4 ns edge after routing, so each such
# enable gets a buffer beside its driver
set gate_driver_distance 100.0
set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set iterm [$inst findITerm GATE]
  set net [$iterm getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [$driver getAvgXY] found driver_x driver_y
  if {[flow_microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]] <= $gate_driver_distance} continue
  set pin_name "[$inst getName]/GATE"
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $pin_name]] -load_pins [get_pins $pin_name] \
    -location [list [flow_microns $driver_x] [flow_microns $driver_y]] \
    -buffer_name gate_enable_$gate_buffers -net_name gate_enable_${gate_buffers}_net
  incr gate_buffers
}
puts "clock: $gate_buffers buffers at clock gate enables"

set setup_margin 0.1
set hold_margin 0.05
repair_design -slew_margin 20 -cap_margin 20
for {set pass 0} {$pass < 3} {incr pass} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  set chains [rebuffer_chains]
  puts "clock: setup repair pass $pass leaves [llength $chains] chained rebuffer cells"
  if {![llength $chains]} break
  remove_buffers {*}$chains
  estimate_parasitics -placement
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# spare cells on their reserved sites, every input but a flip-flop's clock on a tie cell of its own; the tie
# nets are dont_touch because nobody may buffer them, so they never come under the fanout limit
set db [ord::get_db]
set plan [flow_spare_plan]
set boxes {}
foreach cluster $plan {
  lappend boxes [lindex $cluster 1]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
    odb::dbBlockage_destroy $blockage
  }
}

# spare flip-flops take their clock from the nearest clk_core leaf that stays within the fanout limit with
# them, because sign-off counts a register with a tied clock as unclocked, and because a metal-only change
# cannot add a balanced clock branch
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match *clk_fabric* [$net getName]]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {![[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
      set sinks -1
      break
    }
    incr sinks
  }
  set driver [$net getFirstOutput]
  if {$sinks > 0 && $driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $sinks $x $y]
  }
}
set spare_flops 0
foreach {kind master count} $spare_cluster {
  if {[[$db findMaster $master] isSequential]} {
    incr spare_flops $count
  }
}
set fanout_limit 8

set spares 0
foreach cluster $plan {
  lassign [lindex $cluster 1] x0 y0 x1 y1
  set nearest -1
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    lassign [lindex $leaves $index] net sinks x y
    if {$sinks + $spare_flops > $fanout_limit} continue
    set distance [expr {abs($x - ($x0 + $x1) / 2) + abs($y - ($y0 + $y1) / 2)}]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  if {$nearest < 0} {
    error "clock: no clock leaf left for the flip-flops of [lindex $cluster 0]"
  }
  lassign [lindex $leaves $nearest] leaf sinks
  lset leaves $nearest 1 [expr {$sinks + $spare_flops}]
  foreach cell [lindex $cluster 2] {
    lassign $cell name master x y orient kind
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$kind ne "tie"} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $spare_clock_pin} {
          $iterm connect $leaf
        } elseif {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
          lappend inputs $iterm
        }
      }
      incr spares
      continue
    }
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm [lindex $tie_low 1]] connect $net
    [lindex $inputs 0] connect $net
    set inputs [lrange $inputs 1 end]
    $net setDoNotTouch 1
  }
}
flow_connect_supplies
foreach cluster $plan {
  foreach cell [lindex $cluster 2] {
    [$block findInst [lindex $cell 0]] setDoNotTouch 1
  }
}
puts "clock: $spares spare cells in [llength $plan] clusters"
check_placement -verbose

flow_save 6_cts

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} -format full_clock_expanded > $build/reports/cts_setup.txt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} -format full_clock_expanded > $build/reports/cts_hold.txt
set report [open $build/reports/cts_wns.txt w]
foreach {check side} {setup max hold min} {
  puts $report [format "%s wns %.3f tns %.3f" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
close $report
flow_report_loops $build/reports/cts_loops.txt
