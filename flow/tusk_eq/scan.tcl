source [file dirname [file dirname [file normalize [info script]]]]/lib/flow.tcl

flow_open 5_detail_place
flow_read_sdc $sdc_func
set block [ord::get_db_block]

proc flop_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [flow_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the clock port behind a flop, through the clock gates
set gate_clock_pin CLK
proc clock_port {iterm} {
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach driver [$net getITerms] {
    if {[$driver getIoType] ne "OUTPUT"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
      return [clock_port [$inst findITerm $::gate_clock_pin]]
    }
  }
  error "scan: no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# scan flops by clock
set clock_pin CLK
set data_pin D
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match $scan_cell_pattern [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm $clock_pin]]
  if {![dict exists $scan_chains_by_clock $clock]} {
    error "scan: [$inst getName] is clocked by $clock, which has no chain"
  }
  dict lappend flops_by_clock $clock $inst
}

# a synchronizer's first stage is stitched straight into its own second stage, so it never ends a
# chain and its output reaches no other flop
proc second_stage {inst} {
  set found {}
  foreach iterm [[[$inst findITerm $::scan_output_pin] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq $::data_pin && [string match $::scan_cell_pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "scan: [$inst getName] feeds [llength $found] flops instead of its second stage"
  }
  return [lindex $found 0]
}

proc units_of {flops} {
  set paired {}
  set units {}
  foreach inst $flops {
    if {[string match $::scan_chain_ends_forbidden [flop_name $inst]]} {
      set second [second_stage $inst]
      dict set paired $second 1
      lassign [centre $inst] x0 y0
      lassign [centre $second] x1 y1
      lappend units [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [list $inst $second]]
    }
  }
  foreach inst $flops {
    if {[dict exists $paired $inst] || [string match $::scan_chain_ends_forbidden [flop_name $inst]]} continue
    lappend units [concat [centre $inst] [list [list $inst]]]
  }
  return $units
}

# a flop whose asynchronous reset is a real net, not a tie cell
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return 0
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[string match $::tie_pattern [[[$other getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# columns of the given width, walked east or west, up and down in turn
set column_width 20.0
proc serpentine {units direction} {
  set columns {}
  foreach unit $units {
    dict lappend columns [expr {int(floor([lindex $unit 0] / $::column_width))}] $unit
  }
  set order [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set order [lreverse $order]
  }
  set walk {}
  set upward 1
  foreach column $order {
    set sorted [lsort -real -index 1 [dict get $columns $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    set walk [concat $walk $sorted]
    set upward [expr {!$upward}]
  }
  return $walk
}

proc port_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [flow_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# each chain takes one horizontal stripe of its clock's flops and runs east along the half nearer its
# scan_in pin and back west along the other half, so both ends lie at the west edge beside the scan pins.
# No chain changes clock, and the gated branches of clk_core share one balanced tree whose scan data
# paths get hold repair with the rest, so no chain needs a lockup latch.
set chains {}
set first 0
dict for {clock count} $scan_chains_by_clock {
  set units [lsort -real -index 1 [units_of [dict get $flops_by_clock $clock]]]
  set total [flop_count $units]
  set base [expr {$total / $count}]
  set extra [expr {$total % $count}]

  set ranked {}
  for {set index $first} {$index < $first + $count} {incr index} {
    lappend ranked [list $index [expr {([port_y scan_in\[$index\]] + [port_y scan_out\[$index\]]) / 2}]]
  }
  set ranked [lsort -real -index 1 $ranked]

  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set target [expr {$base + ($stripe < $extra ? 1 : 0)}]
    set taken {}
    set size 0
    set index 0
    while {$size < $target} {
      if {$index >= [llength $units]} {
        error "scan: stripe $stripe of $clock cannot reach $target flops"
      }
      set unit [lindex $units $index]
      set length [llength [lindex $unit 2]]
      if {$size + $length <= $target} {
        lappend taken $unit
        incr size $length
        set units [lreplace $units $index $index]
      } else {
        incr index
      }
    }
    set chain [lindex $ranked $stripe 0]

    # a stripe without a flop that has a real reset trades its topmost single flop for the nearest such flop
    # of the stripes still to come
    set resets 0
    foreach unit $taken {
      incr resets [has_reset [lindex [lindex $unit 2] end]]
    }
    if {!$resets} {
      set given -1
      for {set index 0} {$index < [llength $taken]} {incr index} {
        set unit [lindex $taken $index]
        if {[llength [lindex $unit 2]] == 1 && ($given < 0 || [lindex $unit 1] > [lindex $taken $given 1])} {
          set given $index
        }
      }
      for {set index 0} {$index < [llength $units]} {incr index} {
        set unit [lindex $units $index]
        if {[llength [lindex $unit 2]] == 1 && [has_reset [lindex $unit 2 0]]} break
      }
      if {$given >= 0 && $index < [llength $units]} {
        set received [lindex $units $index]
        set units [lsort -real -index 1 [lreplace $units $index $index [lindex $taken $given]]]
        set taken [lreplace $taken $given $given $received]
        puts "scan: stripe $stripe of $clock takes [flop_name [lindex $received 2 0]] for a reset flop to end on"
      }
    }

    # the last stripe has none to come, so the one below it hands on its topmost single flop with a reset
    # when the rest holds none, and takes the lowest single flop of the rest
    if {$stripe == $count - 2} {
      set ahead 0
      foreach unit $units {
        incr ahead [has_reset [lindex [lindex $unit 2] end]]
      }
      set given -1
      set resets 0
      for {set index 0} {$index < [llength $taken]} {incr index} {
        set unit [lindex $taken $index]
        if {![has_reset [lindex [lindex $unit 2] end]]} continue
        incr resets
        if {[llength [lindex $unit 2]] == 1 && ($given < 0 || [lindex $unit 1] > [lindex $taken $given 1])} {
          set given $index
        }
      }
      set received -1
      for {set index 0} {$index < [llength $units]} {incr index} {
        if {[llength [lindex [lindex $units $index] 2]] == 1} {
          set received $index
          break
        }
      }
      if {!$ahead && $resets > 1 && $given >= 0 && $received >= 0} {
        set handed [lindex $taken $given]
        set unit [lindex $units $received]
        set units [lsort -real -index 1 [lreplace $units $received $received $handed]]
        set taken [lreplace $taken $given $given $unit]
        puts "scan: stripe $stripe of $clock hands [flop_name [lindex $handed 2 0]] on for the last stripe to end on"
      }
    }

    set taken [lsort -real -index 1 $taken]
    set half [expr {[llength $taken] / 2}]
    set lower [lrange $taken 0 $half-1]
    set upper [lrange $taken $half end]
    if {[port_y scan_in\[$chain\]] > [lindex $taken $half 1]} {
      set walk [concat [serpentine $upper east] [serpentine $lower west]]
    } else {
      set walk [concat [serpentine $lower east] [serpentine $upper west]]
    }
    # the chain ends on its westernmost flop with a reset, so that scan_out is known after reset in the
    # functional mode and the last wire to the west-edge pin stays short
    set end -1
    for {set index 0} {$index < [llength $walk]} {incr index} {
      set unit [lindex $walk $index]
      if {![has_reset [lindex [lindex $unit 2] end]]} continue
      if {$end < 0 || [lindex $unit 0] < [lindex $walk $end 0]} {
        set end $index
      }
    }
    if {$end < 0} {
      error "scan: chain $chain has no flop with a reset to end on"
    }
    set walk [concat [lreplace $walk $end $end] [list [lindex $walk $end]]]

    set flops {}
    foreach unit $walk {
      set flops [concat $flops [lindex $unit 2]]
    }
    if {[string match $scan_chain_ends_forbidden [flop_name [lindex $flops end]]]} {
      error "scan: chain $chain ends on [flop_name [lindex $flops end]]"
    }
    dict set chains $chain $flops
  }
  incr first $count
}

# port buffers
set port_buffer sg13g2_buf_1
set port_offset 5.0
set buffer_master [[ord::get_db] findMaster $port_buffer]
proc port_buffer {name port} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  set y [flow_dbu [port_y $port]]
  $inst setLocation [expr {[[[ord::get_db_block] getCoreArea] xMin] + [flow_dbu $::port_offset]}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# stitch
set connected 0
dict for {chain flops} $chains {
  set input_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set buffer [port_buffer scan_in_buffer_$chain scan_in\[$chain\]]
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm X] connect $previous

  foreach inst $flops {
    set data [$inst findITerm $scan_data_pin]
    $data disconnect
    $data connect $previous
    set previous [[$inst findITerm $scan_output_pin] getNet]
    incr connected
  }

  # the rtl ties scan_out low until the chains exist
  set output_net [[$block findBTerm scan_out\[$chain\]] getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    if {![string match $tie_pattern [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [port_buffer scan_out_buffer_$chain scan_out\[$chain\]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $output_net
}

set flop_total 0
dict for {clock flops} $flops_by_clock {
  incr flop_total [llength $flops]
}
if {$connected != $flop_total} {
  error "scan: $connected of $flop_total scan flops stitched"
}

# chain list for the shift simulation
set report [open $build/reports/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set index 0
  foreach inst [dict get $chains $chain] {
    puts $report "$chain $index [flop_name $inst]"
    incr index
  }
}
close $report

foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  set length 0.0
  lassign [centre [lindex $flops 0]] x0 y0
  foreach inst [lrange $flops 1 end] {
    lassign [centre $inst] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    set x0 $x1
    set y0 $y1
  }
  set clock [clock_port [[lindex $flops 0] findITerm $clock_pin]]
  puts [format "scan: chain %d on %s, %d flops, %.0f um between flops, first %s, last %s" \
    $chain $clock [llength $flops] $length [flop_name [lindex $flops 0]] [flop_name [lindex $flops end]]]
}

# the scan enable is held by case analysis in both modes, so repair_design would leave its fanout alone
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
detailed_placement
flow_connect_supplies
check_placement -verbose

flow_save 5_1_scan
