set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/lib/kit.tcl
source $flow_root/$::env(FLOW_DESIGN)/setup.tcl

set build $::env(FLOW_BUILD)
file mkdir $build/reports
set_thread_count $thread_count

proc flow_read_liberty {} {
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    read_liberty -corner $corner [kit_cell_lib $corner]
    foreach master $::macro_masters {
      read_liberty -corner $corner [kit_macro_lib $master $corner]
    }
  }
}

proc flow_read_lef {} {
  read_lef $::kit_tech_lef
  read_lef $::kit_cell_lef
  foreach master $::macro_masters {
    read_lef [kit_macro_lef $master]
  }
}

proc flow_open {stage} {
  flow_read_liberty
  read_db $::build/$stage.odb
  flow_set_layers
}

proc flow_save {stage} {
  write_db $::build/$stage.odb
}

# the kit's per-layer and per-wire RC, correlated with extraction; the technology LEF's defaults read about
# 1.7 ns more optimistic on this block's placed paths
proc flow_set_layers {} {
  set_routing_layers -signal [join $::signal_layers -]
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# an sdc query that matches nothing stops the flow instead of constraining nothing
proc flow_read_sdc {file} {
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::flow_lax_$query] eq ""} {
      rename ::$query ::flow_lax_$query
      proc ::$query {args} [string map [list QUERY $query] {
        set found [::flow_lax_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
          error "sdc: QUERY $args matches nothing"
        }
        return $found
      }]
    }
  }
  read_sdc $file
}

proc flow_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc flow_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc flow_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# every endpoint constrained and every input clocked, apart from the inputs named as unclocked and the spare
# cells, whose clocks and inputs are tied
proc flow_check_constraints {unclocked} {
  set file $::build/reports/check_setup.txt
  check_setup -verbose > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set warnings {}
  foreach line $lines {
    if {[regexp {^Warning: (.*)} $line -> warning]} {
      lappend warnings [list $warning]
    } elseif {[regexp {^\s+(\S+)} $line -> name] && [llength $warnings]} {
      lset warnings end [concat [lindex $warnings end] [list $name]]
    }
  }
  set misses {}
  set spares 0
  foreach entry $warnings {
    set names [lassign $entry warning]
    set kept {}
    foreach name $names {
      if {[string match $::spare_prefix* $name]} {
        incr spares
        continue
      }
      set allowed 0
      if {[string match "*missing set_input_delay*" $warning]} {
        foreach pattern $unclocked {
          if {[string match $pattern $name]} {
            set allowed 1
          }
        }
      }
      if {!$allowed} {
        lappend kept $name
      }
    }
    if {[llength $kept] || ![llength $names]} {
      lappend misses "$warning [join $kept]"
    }
  }
  if {$spares} {
    puts "constraints: $spares pins of spare cells left out"
  }
  if {[llength $misses]} {
    error "constraints: [join $misses {; }] (see $file)"
  }
}

# supplies of cells and macros, again after every step that adds cells
proc flow_connect_supplies {} {
  foreach {net patterns} $::supply_pins {
    set kind [expr {$net eq "VSS" ? "-ground" : "-power"}]
    foreach pattern $patterns {
      add_global_connection -net $net -pin_pattern $pattern $kind
    }
  }
  global_connect
}

# every supply pin of every instance on its supply net, and both grids whole
proc flow_check_supplies {} {
  set misses 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        incr misses
      }
    }
  }
  if {$misses} {
    error "supply: $misses supply pins unconnected"
  }
  foreach net [dict keys $::supply_pins] {
    check_power_grid -net $net -floorplanning
  }
}

proc flow_placed_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + [flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / ([flow_microns [$core dx]] * [flow_microns [$core dy]])}]
}

# setup paths from each loop register group back into itself, at every corner
proc flow_report_loops {file} {
  set groups {}
  foreach inst [flow_instances $::loop_register_pattern] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    set group [string range $name 0 [string first .$::loop_register_name $name]-1]
    dict lappend groups $group $name
  }
  close [open $file w]
  foreach corner $::timing_corners {
    foreach group [lsort [dict keys $groups]] {
      set starts {}
      set ends {}
      foreach name [dict get $groups $group] {
        lappend starts [get_pins $name/$::loop_clock_pin]
        lappend ends [get_pins $name/$::loop_data_pin]
      }
      set channel [open $file a]
      puts $channel "loop [string map {\\ {}} $group] corner $corner"
      close $channel
      report_checks -path_delay max -scenes $corner -from $starts -to $ends -format summary -digits 3 >> $file
    }
  }
}

# extracted parasitics of one corner into a SPEF file; the kit's reference rules are nominal only, so the
# max and min RC corners scale their capacitance by 1.12 and 0.88, as sign-off does
proc flow_extract_spef {corner spef} {
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set scale [dict get {slow 1.12 fast 0.88 typical 1.0} $corner]
  extract_parasitics -ext_model_file $rules
  write_spef $spef.nominal
  set channel [open $spef.nominal]
  set text [read $channel]
  close $channel
  set unit [string first "*C_UNIT 1 PF" $text]
  if {$unit < 0} {
    error "flow: no capacitance unit line in the extracted parasitics"
  }
  set channel [open $spef w]
  puts -nonewline $channel [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
  close $channel
  file delete $spef.nominal
}

# spare clusters: a grid of boxes at the spare pitch over the core, clear of the macros by their halo and the
# keep-out; each box packs its spares row by row, every spare followed by one tie cell for each of its inputs
# but a flip-flop's clock.
# Returns a list of {cluster box cells}, box {x0 y0 x1 y1} in dbu, cells {name master x y orient kind}.
proc flow_spare_plan {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  # contents of one cluster, in packing order
  set tie [$db findMaster [lindex $::tie_low 0]]
  set items {}
  foreach {kind name count} $::spare_cluster {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne $::spare_clock_pin} {
        incr inputs
      }
    }
    for {set index 1} {$index <= $count} {incr index} {
      lappend items [list $kind$index $master $kind]
      for {set input 0} {$input < $inputs} {incr input} {
        lappend items [list tie $tie tie]
      }
    }
  }

  # narrowest box of spare_rows rows that holds them
  set total 0
  foreach item $items {
    incr total [[lindex $item 1] getWidth]
  }
  set width [expr {int(ceil(double($total) / $::spare_rows / $site_width)) * $site_width}]
  while 1 {
    set row 0
    set used 0
    foreach item $items {
      set item_width [[lindex $item 1] getWidth]
      if {$used + $item_width > $width} {
        incr row
        set used 0
      }
      incr used $item_width
    }
    if {$row < $::spare_rows} break
    incr width $site_width
  }
  set height [expr {$::spare_rows * $row_height}]

  # keep-out around every macro
  set keepout [flow_dbu [expr {$::macro_halo + $::spare_keepout}]]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }

  set columns [expr {max(1, round([flow_microns [$core dx]] / $::spare_pitch))}]
  set lines [expr {max(1, round([flow_microns [$core dy]] / $::spare_pitch))}]
  set plan {}
  set cluster 0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set centre_x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      set centre_y [expr {[$core yMin] + ($line + 0.5) * [$core dy] / $lines}]
      set x0 [expr {[$core xMin] + round(($centre_x - $width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
      set y0 [expr {[$core yMin] + round(($centre_y - $height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
      set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
      set clear 1
      foreach other $blocked {
        if {[lindex $box 0] < [lindex $other 2] && [lindex $box 2] > [lindex $other 0] &&
            [lindex $box 1] < [lindex $other 3] && [lindex $box 3] > [lindex $other 1]} {
          set clear 0
        }
      }
      if {!$clear} continue

      set name [format "%sc%02d" $::spare_prefix $cluster]
      set cells {}
      set row 0
      set used 0
      set ties 0
      foreach item $items {
        lassign $item label master kind
        set item_width [$master getWidth]
        if {$used + $item_width > $width} {
          incr row
          set used 0
        }
        set y [expr {$y0 + $row * $row_height}]
        set orient R0
        foreach db_row [$block getRows] {
          if {[[$db_row getBBox] yMin] == $y} {
            set orient [$db_row getOrient]
          }
        }
        if {$kind eq "tie"} {
          set label tie[incr ties]
        }
        lappend cells [list ${name}_$label [$master getName] [expr {$x0 + $used}] $y $orient $kind]
        incr used $item_width
      }
      lappend plan [list $name $box $cells]
      incr cluster
    }
  }
  return $plan
}
