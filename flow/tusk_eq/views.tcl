source [file dirname [file dirname [file normalize [info script]]]]/lib/flow.tcl

set final $::env(FLOW_FINAL)
set views $::env(FLOW_VIEWS)
set view $::env(FLOW_VIEW)
file mkdir $views
set ::clock_tree_built [expr {![info exists ::env(FLOW_IDEAL_CLOCKS)]}]

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc area_of {areas args} {
  return [expr {[dict exists $areas {*}$args] ? [dict get $areas {*}$args] : 0.0}]
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# metal and cut area per layer (dbu2) of the regular wiring in one DEF net statement, split into words
proc wire_areas {words} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set areas {}
  set kinds {ROUTED FIXED COVER NOSHIELD}
  set start [lsearch -exact $words +]
  while {$start >= 0 && [lindex $words $start+1] ni $kinds} {
    set start [lsearch -exact -start $start+1 $words +]
  }
  if {$start < 0} {
    return $areas
  }
  if {"NONDEFAULTRULE" in $words} {
    error "views: net [lindex $words 1] has a non-default rule, whose wire widths are not read"
  }
  set layer ""
  set point {}
  set virtual 0
  for {set index $start} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word eq "+" && [lindex $words $index+1] in $kinds} {
      incr index
      set word NEW
    }
    if {$word eq "NEW"} {
      set layer [$tech findLayer [lindex $words [incr index]]]
      set point {}
    } elseif {$word eq "("} {
      set close [lsearch -exact -start $index $words ")"]
      lassign [lrange $words $index+1 $close-1] x y extension
      set index $close
      if {$x eq "*"} {
        set x [lindex $point 0]
      }
      if {$y eq "*"} {
        set y [lindex $point 1]
      }
      if {[llength $point] && !$virtual} {
        lassign $point last_x last_y last_extension
        if {$x != $last_x && $y != $last_y} {
          error "views: net [lindex $words 1] has a diagonal wire"
        }
        set width [$layer getWidth]
        set length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        foreach end [list $last_extension $extension] {
          set length [expr {$length + ($end eq "" ? $width / 2 : $end)}]
        }
        dict incr areas [$layer getName] [expr {$length * $width}]
      }
      set point [list $x $y $extension]
      set virtual 0
    } elseif {$word eq "RECT"} {
      lassign [lrange $words $index+2 $index+5] low_x low_y high_x high_y
      dict incr areas [$layer getName] [expr {($high_x - $low_x) * ($high_y - $low_y)}]
      incr index 6
    } elseif {$word eq "VIRTUAL"} {
      set virtual 1
    } elseif {$word eq "MASK"} {
      incr index
    } elseif {$word eq ";"} {
      break
    } else {
      set via [$tech findVia $word]
      if {$via eq "NULL"} {
        set via [$block findVia $word]
      }
      if {$via eq "NULL"} {
        error "views: net [lindex $words 1] has an unknown word $word in its wiring"
      }
      foreach box [$via getBoxes] {
        dict incr areas [[$box getTechLayer] getName] [expr {[$box getDX] * [$box getDY]}]
      }
      set bottom [$via getBottomLayer]
      set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
    }
  }
  return $areas
}

# abstract
if {$view eq "abstract"} {
  read_db $final/$design.odb
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  # gate and diffusion area of every cell and macro pin, from the kit's LEF
  set pin_areas {}
  foreach lef [concat [list $kit_cell_lef] [lmap master $macro_masters {kit_macro_lef $master}]] {
    set macro ""
    set pin ""
    foreach line [split [read_text $lef] "\n"] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
        dict set pin_areas $macro $pin $kind [expr {[area_of $pin_areas $macro $pin $kind] + $area}]
      }
    }
  }

  # block wire of each port net
  # the routed database is read back as DEF, because odb's wire iterators in Tcl skip the rectangles that the
  # router patches in for minimum area. Segments, patches, via pads and pin shapes are summed one by one, so
  # metal where they overlap at a joint counts twice, which overstates the area slightly and errs on the safe side.
  set def $build/views_abstract.def
  write_def $def
  set wires {}
  set section ""
  set statement ""
  set channel [open $def]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(END )?NETS\M} $line -> end]} {
      set section [expr {$end eq "" ? "nets" : ""}]
      continue
    }
    if {$section ne "nets"} continue
    append statement " " $line
    if {![string match "*;" [string trimright $line]]} continue
    if {[string first "( PIN " $statement] >= 0} {
      set words [regexp -all -inline {\S+} $statement]
      set areas [wire_areas $words]
      foreach index [lsearch -all -exact $words PIN] {
        dict set wires [string map {\\ {}} [lindex $words $index+1]] $areas
      }
    }
    set statement ""
  }
  close $channel

  # a port's gate area limits the metal that a top-level net may join to it; the report gives that wire length
  # at minimum width without the port's diode
  set ratio_layer [$tech findLayer [lindex $signal_layers 0]]
  set area_ratio [[$ratio_layer getDefaultAntennaRule] getCAR]
  set wire_width [flow_microns [$ratio_layer getWidth]]

  set antenna {}
  set dbu [$block getDbUnitsPerMicron]
  set report [open $build/reports/views_antennas.txt w]
  puts $report [format "%-18s %-6s %10s %10s %10s %10s %12s %s" \
    pin dir gate_um2 diff_um2 metal_um2 cut_um2 bare_wire_um cells]
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    set gate 0.0
    set diff 0.0
    set cells {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [list [$master getName] [[$iterm getMTerm] getName]]
        set gate [expr {$gate + [area_of $pin_areas {*}$pin GATE]}]
        set diff [expr {$diff + [area_of $pin_areas {*}$pin DIFF]}]
        lappend cells [$master getName]
      }
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]

    # partial areas
    set areas {}
    if {[dict exists $wires [$bterm getName]] && [dict size [dict get $wires [$bterm getName]]]} {
      set areas [dict get $wires [$bterm getName]]
      foreach net_bterm [$net getBTerms] {
        foreach bpin [$net_bterm getBPins] {
          foreach box [$bpin getBoxes] {
            dict incr areas [[$box getTechLayer] getName] [expr {[$box getDX] * [$box getDY]}]
          }
        }
      }
    }
    set lines {}
    set cut_lines {}
    set metal 0.0
    set cut 0.0
    foreach wire_layer [$tech getLayers] {
      set name [$wire_layer getName]
      if {![dict exists $areas $name]} continue
      set area [expr {double([dict get $areas $name]) / $dbu / $dbu}]
      if {[$wire_layer getType] eq "CUT"} {
        set cut [expr {$cut + $area}]
        lappend cut_lines [format "    ANTENNAPARTIALCUTAREA %.4f LAYER %s ;" $area $name]
      } else {
        set metal [expr {$metal + $area}]
        lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $name]
      }
    }
    lappend lines {*}$cut_lines
    if {$diff > 0} {
      lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
    }
    if {$gate > 0} {
      lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
    }
    dict set antenna [$bterm getName] [join $lines "\n"]
    set wire [expr {$gate > 0 ? round($area_ratio * $gate / $wire_width) : "-"}]
    puts $report [format "%-18s %-6s %10.4f %10.4f %10.4f %10.4f %12s %s" \
      [$bterm getName] [string range [$bterm getIoType] 0 2] $gate $diff $metal $cut $wire [lsort -unique $cells]]
  }
  close $report

  # the antenna lines go under each pin's USE line, because the abstract writer has none
  set raw $build/views_abstract.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set text "# generated by make views (flow/tusk_eq/views.tcl) from the final database, do not edit\n"
  set pin ""
  foreach line [split [string trimright [read_text $raw] "\n"] "\n"] {
    append text $line "\n"
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*USE\s} $line] && [dict exists $antenna $pin] && [dict get $antenna $pin] ne ""} {
      append text [dict get $antenna $pin] "\n"
    }
  }
  write_text $views/$design.lef $text
  puts "views: wrote $views/$design.lef"
  exit
}

# hand-off constraints, resolved on the final netlist with both corners loaded
if {[regexp {^sdc_(\w+)$} $view -> mode]} {
  flow_read_liberty
  read_db $final/$design.odb
  foreach corner $timing_corners {
    read_spef -corner $corner $views/${design}_$corner.spef
  }
  flow_read_sdc [set sdc_$mode]
  set raw $build/views_${mode}_written.sdc
  write_sdc -digits 4 $raw

  # the writer's banner carries the date, so it is replaced to keep the file the same for the same database
  set text "# generated by make views (flow/tusk_eq/views.tcl) from [set sdc_$mode] on the final database, do not edit\n"
  append text "# port delays count from the clock arrival at the named register pin, the one nearest the mean at both corners\n"
  set banner 1
  foreach line [split [string trimright [read_text $raw] "\n"] "\n"] {
    if {$banner && [string match "#*" $line]} continue
    set banner 0
    if {[regexp {^\s*source\s} $line]} {
      error "views: the written constraints source another file: $line"
    }
    append text $line "\n"
  }
  write_text $views/${design}_$mode.sdc $text
  puts "views: wrote $views/${design}_$mode.sdc"
  exit
}

# timing model of one mode at one corner, in a session with only that corner, because with several loaded
# the fast view takes the slow clock-to-output
if {![regexp {^(func|shift)_(\w+)$} $view -> mode corner]} {
  error "views: unknown view $view"
}
set timing_corners [list $corner]
flow_read_liberty
read_db $final/$design.odb

# constraints without driving cells, because write_timing_model would count the port driver into every arc
set text ""
foreach line [split [read_text [set sdc_$mode]] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    append text $line "\n"
  }
}
set view_sdc $build/[file rootname [file tail [set sdc_$mode]]]_$corner.sdc
write_text $view_sdc $text
flow_read_sdc $view_sdc

# parasitics, extracted by the functional view of the corner
set spef $views/${design}_$corner.spef
if {$mode eq "func"} {
  flow_extract_spef $corner $spef
}
read_spef -corner $corner $spef

# timing model, which the writer makes without derates
set raw $build/views_${mode}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_${mode}_$corner -cell_name $design $raw

# routed timing of this mode and corner
set report $build/reports/[expr {$mode eq "func" ? "views_$corner" : "views_${mode}_$corner"}]_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report

# port paths, which the timing model carries
# rst_core_n is bounded by a maximum delay that ignores clock latency, which no model arc can carry, so it
# stays out of these figures
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "rst_core_n"} {
    lappend data_inputs $port
  }
}
set channel [open $report a]
foreach {label side from_to} [list \
  "port setup slack in" max [list -from $data_inputs] "port setup slack out" max [list -to [all_outputs]] \
  "port hold slack in" min [list -from $data_inputs] "port hold slack out" min [list -to [all_outputs]]] {
  set paths [find_timing_paths -path_delay $side {*}$from_to -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    puts $channel [format "%s %.3f" $label [get_property [lindex $paths 0] slack]]
  } else {
    puts $channel "$label none"
  }
}
close $channel
report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 3 >> $report

# the warning that the two clocks share no period would land in the loop report, whose reader takes every line
if {$mode eq "func"} {
  suppress_message STA 1010
  flow_report_loops $build/reports/views_${corner}_loops.txt
}

# on-chip variation in the check arcs
# the writer drops the derates, and a top that derates cell delays leaves check arcs alone, so each input's
# setup and hold arcs take the margin that the derates cost inside the block. The port's own arrival is
# taken out, because its reference register's derate belongs to the top.
proc port_margins {ports} {
  set margins {}
  foreach port $ports {
    set pin [sta::find_pin [get_full_name $port]]
    set values {}
    foreach property {slack_max slack_min arrival_max_rise arrival_min_rise} {
      lappend values [get_property $pin $property]
    }
    dict set margins [get_full_name $port] $values
  }
  return $margins
}
set derated [port_margins $data_inputs]
unset_timing_derate
set nominal [port_margins $data_inputs]
set margins {}
dict for {port values} $derated {
  lassign $values setup hold late early
  lassign [dict get $nominal $port] nominal_setup nominal_hold nominal_late nominal_early
  if {abs($setup) > 1e20 || abs($hold) > 1e20} continue
  dict set margins $port setup [expr {($nominal_setup - $setup) - ($late - $nominal_late)}]
  dict set margins $port hold [expr {($nominal_hold - $hold) + ($early - $nominal_early)}]
}

set text "/* generated by make views (flow/tusk_eq/views.tcl) from the final database, do not edit */\n"
set pin ""
set kind ""
foreach line [split [string trimright [read_text $raw] "\n"] "\n"] {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> pin] || [string match "*timing() \{" $line]} {
    set kind ""
  } elseif {[regexp {timing_type : (setup|hold)_} $line -> found]} {
    set kind $found
  } elseif {$kind ne "" && [dict exists $margins $pin] && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
    set margin [dict get $margins $pin $kind]
    set line $head[join [lmap number [split $numbers ,] {format %.5f [expr {$number + $margin}]}] ,]$tail
  }
  append text $line "\n"
}
set channel [open $build/reports/views_${mode}_${corner}_margins.txt w]
dict for {port values} $margins {
  puts $channel [format "%-18s setup %7.4f hold %7.4f" $port [dict get $values setup] [dict get $values hold]]
}
close $channel
set library $views/${design}_${mode}_$corner.lib
write_text $library $text
puts "views: wrote $library"
