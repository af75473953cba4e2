# the derivative's floorplan: release 1.1's floorplan script (flow/tusk_eq/floorplan.tcl) on the derivative's
# settings, with one change: the pins are placed edge by edge in release 1.1's order instead of by place_pins
source [file dirname [file dirname [file normalize [info script]]]]/lib/flow.tcl

# pins of release 1.1's abstract by edge, each edge in order of position
proc reference_pins {lef} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {![regexp {SIZE ([\d.]+) BY ([\d.]+)} $text -> width height]} {
    error "pins: no SIZE in $lef"
  }
  set edges {}
  set name ""
  set shape ""
  foreach line [split $text "\n"] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set shape ""
      set layer ""
      set use ""
    } elseif {$name ne "" && [regexp {^\s+USE (\S+) ;} $line -> use]} {
    } elseif {$name ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {$name ne "" && $shape eq "" && $layer ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      set shape [list $x0 $y0 $x1 $y1]
    } elseif {$name ne "" && [regexp {^  END (\S+)$} $line -> ended] && $ended eq $name} {
      set pin $name
      set name ""
      if {$use in {POWER GROUND}} continue
      if {$shape eq ""} {
        error "pins: no port shape for $pin in $lef"
      }
      lassign $shape x0 y0 x1 y1
      if {$x0 <= 0.0} {
        set edge west
        set position [expr {($y0 + $y1) / 2.0}]
      } elseif {$y1 >= $height} {
        set edge north
        set position [expr {($x0 + $x1) / 2.0}]
      } elseif {$y0 <= 0.0} {
        set edge south
        set position [expr {($x0 + $x1) / 2.0}]
      } else {
        error "pins: $pin of $lef is on the east edge"
      }
      dict lappend edges $edge [list $pin $position $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
  }
  foreach edge [dict keys $edges] {
    dict set edges $edge [lsort -real -index 1 [dict get $edges $edge]]
  }
  return [list $width $height $edges]
}

# north pins keep their x (the capture window is as far from the west edge), south pins keep their distance
# from the east edge (the tap window is tied to the tap memory at the east end), and the west pins follow one
# another at five Metal3 tracks with clk_core at mid-height
proc place_pins {args} {
  set block [ord::get_db_block]
  lassign [reference_pins $::pin_order_lef] reference_width reference_height edges
  set die [$block getDieArea]
  set width [flow_microns [$die dx]]
  set height [flow_microns [$die dy]]
  lassign $::track_pitch x_pitch y_pitch
  set west_pitch [expr {5 * $y_pitch}]
  set shift [expr {$width - $reference_width}]
  set placed 0
  foreach {edge pins} $edges {
    if {$edge eq "west"} {
      set middle [expr {floor($height / 2.0 / $y_pitch) * $y_pitch}]
      set names [lmap pin $pins {lindex $pin 0}]
      set centre [lsearch -exact $names [lindex $::pins_mid_west 0]]
      if {$centre < 0} {
        error "pins: [lindex $::pins_mid_west 0] is not on the west edge of $::pin_order_lef"
      }
    }
    set index 0
    foreach pin $pins {
      lassign $pin name position layer pin_width pin_height
      if {[$block findBTerm $name] eq "NULL"} {
        error "pins: $name of $::pin_order_lef is not a port"
      }
      switch $edge {
        north {set location [list $position [expr {$height - $pin_height / 2.0}]]}
        south {set location [list [expr {$position + $shift}] [expr {$pin_height / 2.0}]]}
        west {set location [list [expr {$pin_width / 2.0}] [expr {$middle + ($index - $centre) * $west_pitch}]]}
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $pin_width $pin_height] -placed_status
      incr index
      incr placed
    }
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {$placed != $ports} {
    error "pins: $placed pins placed from $::pin_order_lef, the netlist has $ports"
  }
  puts "pins: $placed pins in release 1.1's order from $::pin_order_lef"
}

source [file dirname [file dirname [file normalize [info script]]]]/tusk_eq/floorplan.tcl
