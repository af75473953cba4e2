# the level's clock stage: release 1.1's clock script (flow/tusk_eq/clock.tcl) with three changes. The register-bank
# gates from the level's synthesis are leaf loads of the local trees, not trunk taps: each is cloned where its
# flops spread wider than a leaf, placed at its flops and followed by one level of buffers, and none is padded.
# The spare flip-flops of each cluster are clocked through a spare clock gate whose enable is tied low.
set base_script [file dirname [file dirname [file normalize [info script]]]]/tusk_eq/clock.tcl
set channel [open $base_script]
set base_text [read $channel]
close $channel

proc idle_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq $::clock_gate_cell && ![string match $::spare_prefix* [$inst getName]] &&
    ![string match $::bank_gate_prefix* [$inst getName]]}]
}

set edits {
  {[[$inst getMaster] getName] eq $clock_gate_cell && ![string match $spare_prefix* [$inst getName]]}
  {[idle_gate $inst]}
  {{[[$inst getMaster] getName] eq $clock_gate_cell}}
  {{[idle_gate $inst]}}
  {[[$load getMaster] getName] ne $clock_gate_cell}
  {![idle_gate $load]}
  {if {[[$inst getMaster] getName] ne $clock_gate_cell} continue}
  {if {![idle_gate $inst]} continue}
  {repair_design -slew_margin 20 -cap_margin 20}
  {unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports $scan_enable_port]}
}
foreach {old new} $edits {
  if {[string first $old $base_text] < 0} {
    error "clock: '$old' is not in $base_script"
  }
  set base_text [string map [list $old $new] $base_text]
}
set trees_start [string first "# local trees, gated trees and the fabric clock's own tree" $base_text]
set spares_start [string first "# spare cells on their reserved sites" $base_text]
set spares_end [string first "flow_save 6_cts" $base_text]
if {$trees_start < 0 || $spares_start < $trees_start || $spares_end < $spares_start} {
  error "clock: the tree and spare sections of $base_script are not where this script expects it"
}
eval [string range $base_text 0 $trees_start-1]

# register-bank gates
# Each gate is cloned for every leaf's worth of its flops, up to eight within a leaf's reach, and placed at them.
# A clone with more than four flops, or spread wider than a small leaf, drives them through one buffer, because
# the gate's weak output would break the clock slew limit on its own. The clones' test enables join the scan
# enable nets, which the case analysis hides from repair, so the repair after the tree is run without it.
set bank_leaf_flops 8
set bank_leaf_reach 60.0
set bank_direct_flops 4
set bank_direct_reach 30.0
set bank_buffer sg13g2_buf_2

proc spread {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
    [tcl::mathfunc::min {*}$ys]}]
}

# leaves of a gate's flops: from the westmost flop left, its nearest flops within the reach
proc leaves_of {members limit reach} {
  set left [lsort -real -index 1 $members]
  set leaves {}
  while {[llength $left]} {
    lassign [lindex $left 0] seed seed_x seed_y
    set ranked {}
    set index 0
    foreach member $left {
      lassign $member iterm x y
      lappend ranked [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $index]
      incr index
    }
    set chosen {}
    foreach pair [lsort -real -index 0 $ranked] {
      if {[llength $chosen] >= $limit || [lindex $pair 0] > $reach} break
      lappend chosen [lindex $pair 1]
    }
    lappend leaves [lmap index $chosen {lindex $left $index}]
    foreach index [lsort -integer -decreasing $chosen] {
      set left [lreplace $left $index $index]
    }
  }
  return $leaves
}

proc centroid {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

set bank_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell && [string match $bank_gate_prefix* [$inst getName]]} {
    lappend bank_gates $inst
  }
}
set db [ord::get_db]
set gate_master [$db findMaster $clock_gate_cell]
set clones 0
set bank_buffers 0
set bank_flops 0
foreach gate $bank_gates {
  set output [[$gate findITerm $gate_output_pin] getNet]
  set members {}
  foreach iterm [loads $output] {
    lassign [centre [$iterm getInst]] x y
    lappend members [list $iterm $x $y]
  }
  incr bank_flops [llength $members]
  set index 0
  foreach cluster [leaves_of $members $bank_leaf_flops $bank_leaf_reach] {
    if {$index == 0} {
      set copy $gate
      set net $output
    } else {
      set copy [odb::dbInst_create $block $gate_master [$gate getName]_clone_$index]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gate getName]_clone_${index}_clock]
      [$copy findITerm $gate_output_pin] connect $net
      incr clones
    }
    $net setSigType CLOCK
    place_at $copy {*}[centroid $cluster]
    if {[llength $cluster] > $bank_direct_flops || [spread $cluster] > $bank_direct_reach} {
      set buffer [odb::dbInst_create $block [$db findMaster $bank_buffer] [$copy getName]_buffer]
      set leaf [odb::dbNet_create $block [$copy getName]_leaf]
      $leaf setSigType CLOCK
      foreach member $cluster {
        move_load [lindex $member 0] $leaf
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      place_at $buffer {*}[centroid $cluster]
      incr bank_buffers
    } else {
      foreach member $cluster {
        move_load [lindex $member 0] $net
      }
    }
    incr index
  }
}
puts "clock: [llength $bank_gates] register-bank gates with $bank_flops flops, $clones clones, $bank_buffers buffers"
detailed_placement

eval [string range $base_text $trees_start $spares_start-1]

# spare cells on their reserved sites, every input on a tie cell of its own except the spare gate's test enable,
# which is on a scan enable net, and the clocks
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

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
        break
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# leaves with room for one more load, by the clock port at their root
set fanout_limit 8
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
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
  if {$sinks > 0 && $sinks < $fanout_limit && $driver ne "NULL"} {
    set root [clock_root $net]
    if {$root ni {clk_core clk_fabric}} continue
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $sinks $x $y $root]
  }
}

# scan enable nets with room, from the scan flops' test enables
set enables {}
foreach inst [$block getInsts] {
  if {![string match $scan_cell_pattern [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} continue
  set net [[$inst findITerm $scan_enable_pin] getNet]
  if {$net eq "NULL" || [dict exists $enables [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set count [llength [loads $net]]
  if {$count < $fanout_limit} {
    lassign [$driver getAvgXY] found x y
    dict set enables [$net getName] [list $net $count $x $y]
  }
}

proc nearest {candidates x y} {
  set best ""
  dict for {key candidate} $candidates {
    lassign $candidate net count cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set fabric_x1 [expr {[$core xMin] + [flow_dbu $spare_fabric_zone_width]}]
set spares 0
set flops_by_clock {clk_core 0 clk_fabric 0}
foreach cluster $plan {
  lassign [lindex $cluster 1] x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  set clock [expr {$centre_x < $fabric_x1 ? "clk_fabric" : "clk_core"}]
  set candidates {}
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    lassign [lindex $leaves $index] net sinks x y root
    if {$root eq $clock && $sinks < $fanout_limit} {
      dict set candidates $index [list $net $sinks $x $y]
    }
  }
  lassign [nearest $candidates $centre_x $centre_y] chosen distance
  if {$chosen eq ""} {
    error "clock: no $clock leaf left for the spare gate of [lindex $cluster 0]"
  }
  lassign [lindex $leaves $chosen] leaf sinks
  lset leaves $chosen 1 [expr {$sinks + 1}]
  lassign [nearest $enables $centre_x $centre_y] enable_key
  if {$enable_key eq ""} {
    error "clock: no scan enable net left for the spare gate of [lindex $cluster 0]"
  }
  lassign [dict get $enables $enable_key] enable_net enable_count ex ey
  dict set enables $enable_key [list $enable_net [expr {$enable_count + 1}] $ex $ey]
  if {$enable_count + 1 >= $fanout_limit} {
    dict unset enables $enable_key
  }
  puts [format "clock: %s spare gate on %s leaf %s, %.0f um away, test enable on %s" [lindex $cluster 0] $clock \
    [$leaf getName] [flow_microns $distance] [$enable_net getName]]

  set gated [odb::dbNet_create $block [lindex $cluster 0]_gated_clock]
  $gated setSigType CLOCK
  set inputs {}
  foreach cell [lindex $cluster 2] {
    lassign $cell name master x y orient kind
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$kind ne "tie"} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$master eq $clock_gate_cell && $pin eq $gate_clock_pin} {
          $iterm connect $leaf
        } elseif {$master eq $clock_gate_cell && $pin eq $gate_output_pin} {
          $iterm connect $gated
        } elseif {$master eq $clock_gate_cell && $pin eq $scan_enable_pin} {
          $iterm connect $enable_net
        } elseif {$pin eq $spare_clock_pin} {
          $iterm connect $gated
          dict incr flops_by_clock $clock
        } elseif {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
          lappend inputs $iterm
        }
      }
      incr spares
      continue
    }
    # the gate's second tie is left free for the change that uses the gate
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm [lindex $tie_low 1]] connect $net
    if {[llength $inputs]} {
      [lindex $inputs 0] connect $net
      set inputs [lrange $inputs 1 end]
    }
    $net setDoNotTouch 1
  }
}
flow_connect_supplies
foreach cluster $plan {
  foreach cell [lindex $cluster 2] {
    [$block findInst [lindex $cell 0]] setDoNotTouch 1
  }
}
puts "clock: $spares spare cells in [llength $plan] clusters, spare flip-flops by clock: $flops_by_clock"
check_placement -verbose

eval [string range $base_text $spares_end end]
