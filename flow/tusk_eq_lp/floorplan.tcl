# the level's floorplan: release 1.1's floorplan script (flow/tusk_eq/floorplan.tcl) with every pin placed on its
# rectangle of release 1.1's committed abstract, so that the level's abstract drops into release 1.1's slot
set compact_script [file dirname [file dirname [file normalize [info script]]]]/tusk_eq_compact/floorplan.tcl
set channel [open $compact_script]
set text [read $channel]
close $channel
set procs_end [string first "# north pins keep their x" $text]
if {$procs_end < 0} {
  error "floorplan: $compact_script has no reference_pins section where this script expects it"
}
eval [string range $text 0 $procs_end-1]

proc place_pins {args} {
  set block [ord::get_db_block]
  lassign [reference_pins $::pin_order_lef] reference_width reference_height edges
  set die [$block getDieArea]
  set width [flow_microns [$die dx]]
  set height [flow_microns [$die dy]]
  if {abs($width - $reference_width) > 0.0005 || abs($height - $reference_height) > 0.0005} {
    error "pins: the die is $width x $height um, $::pin_order_lef is $reference_width x $reference_height um"
  }
  set placed 0
  foreach {edge pins} $edges {
    foreach pin $pins {
      lassign $pin name position layer pin_width pin_height
      if {[$block findBTerm $name] eq "NULL"} {
        error "pins: $name of $::pin_order_lef is not a port"
      }
      switch $edge {
        north {set location [list $position [expr {$height - $pin_height / 2.0}]]}
        south {set location [list $position [expr {$pin_height / 2.0}]]}
        west {set location [list [expr {$pin_width / 2.0}] $position]}
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $pin_width $pin_height] -placed_status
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
  puts "pins: $placed pins on their rectangles of $::pin_order_lef"
}

source [file dirname [file dirname [file normalize [info script]]]]/tusk_eq/floorplan.tcl
