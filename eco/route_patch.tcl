source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/flow.tcl

# a scratch session from the rewired DEF, since the router also moves the wires of neighbouring nets and
# clock trunks, whatever their wire type; every net but the patch's becomes special wiring, which it leaves alone
flow_read_lef
read_def $build/1_rewire.def
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

set patch_nets {}
set channel [open $build/patch_nets.txt]
foreach line [split [read $channel] "\n"] {
  if {$line ne "" && ![string match #* $line]} {
    dict set patch_nets $line 1
  }
}
close $channel

# the wire iterator leaves out the patches (RECT) of regular wiring, so they are read from the DEF
set channel [open $build/1_rewire.def]
set text [read $channel]
close $channel
set text [string range $text [string first "\nNETS " $text] end]
set patches {}
set count 0
set name ""
foreach line [split $text "\n"] {
  if {[regexp {^    - (\S+)} $line -> name]} {
    continue
  }
  if {[string first RECT $line] < 0} {
    continue
  }
  incr count
  if {![regexp {(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> \
    layer x y left bottom right top]} {
    puts "eco: cannot read the patch in: $line"
    exit 1
  }
  dict lappend patches $name [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
}
unset text

# held nets
set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[dict exists $patch_nets [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "eco: net [$net getName] outside the patch has no wiring"
      exit 1
    }
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        incr shapes
        continue
      }

      # a via's layers as rectangles, placed by its bounding box
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set outline [$via getBBox]
      set x [expr {[$shape xMin] - [$outline xMin]}]
      set y [expr {[$shape yMin] - [$outline yMin]}]
      foreach box [$via getBoxes] {
        odb::dbSBox_create $special [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
        incr shapes
      }
    }
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x0 y0 x1 y1
      odb::dbSBox_create $special [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 NONE
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, $shapes shapes, $count wire patches"

# route the patch's nets alone
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
global_route -verbose

# long patch nets jump to a higher layer near the spare's input; a diode is a base-layer cell
repair_antennas -jumper_only
detailed_route -output_drc $build/reports/eco_route_drc.rpt -droute_end_iter 20 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations router violations"
write_def $build/2_route_patch.def
if {$violations || [llength [$block getInsts]] != $cells} {
  puts "eco: the patch's routing left violations or changed the cells"
  exit 1
}
