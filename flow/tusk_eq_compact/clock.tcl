# the derivative's clock stage: release 1.1's clock script (flow/tusk_eq/clock.tcl) up to its spare cells, then
# the derivative's spares, then the rest of release 1.1's script (save and reports). The one change: the
# spare flip-flops are scan flops, and those of the west-zone clusters beside the AHB-Lite slave take their
# clock from clk_fabric leaves, the others from clk_core leaves, so a later metal-only change of the slave can
# add a full-scan fabric register (specification, section Release 1.3 compact derivative, spare cells).
set base_script [file dirname [file dirname [file normalize [info script]]]]/tusk_eq/clock.tcl
set channel [open $base_script]
set base_text [read $channel]
close $channel
set spares_start [string first "# spare cells on their reserved sites" $base_text]
set spares_end [string first "flow_save 6_cts" $base_text]
if {$spares_start < 0 || $spares_end < $spares_start} {
  error "clock: the spare section of $base_script is not where this script expects it"
}
eval [string range $base_text 0 $spares_start-1]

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

# the clock port at the root of a clock net, through buffers and clock gates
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
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {A CLK}} {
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

# leaves: clock nets whose loads are all registers, by the clock port at their root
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
  if {$sinks > 0 && $driver ne "NULL"} {
    set root [clock_root $net]
    if {$root ni {clk_core clk_fabric}} continue
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $sinks $x $y $root]
  }
}
set spare_flops 0
foreach {kind master count} $spare_cluster {
  if {[[$db findMaster $master] isSequential]} {
    incr spare_flops $count
  }
}
set fanout_limit 8
set fabric_x1 [expr {[$core xMin] + [flow_dbu $spare_fabric_zone_width]}]

set spares 0
set flops_by_clock {clk_core 0 clk_fabric 0}
foreach cluster $plan {
  lassign [lindex $cluster 1] x0 y0 x1 y1
  set clock [expr {($x0 + $x1) / 2 < $fabric_x1 ? "clk_fabric" : "clk_core"}]
  set nearest -1
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    lassign [lindex $leaves $index] net sinks x y root
    if {$root ne $clock || $sinks + $spare_flops > $fanout_limit} continue
    set distance [expr {abs($x - ($x0 + $x1) / 2) + abs($y - ($y0 + $y1) / 2)}]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  if {$nearest < 0} {
    error "clock: no $clock leaf left for the flip-flops of [lindex $cluster 0]"
  }
  lassign [lindex $leaves $nearest] leaf sinks
  lset leaves $nearest 1 [expr {$sinks + $spare_flops}]
  puts [format "clock: %s flip-flops on %s leaf %s, %.0f um away" [lindex $cluster 0] $clock [$leaf getName] \
    [flow_microns $nearest_distance]]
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
          dict incr flops_by_clock $clock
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
puts "clock: $spares spare cells in [llength $plan] clusters, spare flip-flops by clock: $flops_by_clock"
check_placement -verbose

eval [string range $base_text $spares_end end]
