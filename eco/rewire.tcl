source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/flow.tcl

set base $::env(ECO_BASE)
set patch_file $::env(ECO_PATCH)
set max_fanout 8
read_db $base
set block [ord::get_db_block]

proc fail {message} {
  puts "eco: $message"
  exit 1
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_iterm {name} {
  set slash [string last / $name]
  set inst [$::block findInst [string range $name 0 $slash-1]]
  if {$inst eq "NULL"} {
    fail "no instance [string range $name 0 $slash-1]"
  }
  set iterm [$inst findITerm [string range $name $slash+1 end]]
  if {$iterm eq "NULL"} {
    fail "no pin $name"
  }
  return $iterm
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [$bterm getName]
    }
  }
  return [lsort $loads]
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [pin_name $iterm]
    }
  }
  return $drivers
}

# patch file
set channel [open $patch_file]
set base_nets {}
set spares {}
set moves {}
foreach line [split [read $channel] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    net {
      dict set base_nets [lindex $words 1] [list [lindex $words 2] [lsort [lrange $words 3 end]]]
    }
    spare {
      set pins {}
      foreach pin [lrange $words 3 end] {
        if {![regexp {^(\w+)=(\S+)$} $pin -> name net]} {
          fail "cannot read '$pin' in: $line"
        }
        dict set pins $name $net
      }
      dict set spares [lindex $words 1] [list [lindex $words 2] $pins]
    }
    move {
      if {[llength $words] != 4} {
        fail "cannot read: $line"
      }
      lappend moves [lrange $words 1 end]
    }
    default {
      fail "cannot read: $line"
    }
  }
}
close $channel

# base nets: driver and loads as the patch expects them
dict for {name expected} $base_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "base net $name does not exist"
  }
  lassign $expected driver loads
  if {[driver_of $net] ne [list $driver]} {
    fail "base net $name is driven by [driver_of $net], the patch expects $driver"
  }
  if {[loads_of $net] ne $loads} {
    fail "base net $name has loads [loads_of $net], the patch expects $loads"
  }
}

# patch nets: every net a spare or a move names is a base net above or a new net named eco_*
set functions {inv sg13g2_inv_* buf sg13g2_buf_* nand2 sg13g2_nand2_* nor2 sg13g2_nor2_* a21oi sg13g2_a21oi_*
  o21ai sg13g2_o21ai_* mux2 sg13g2_mux2_*}
set new_nets {}
set used_nets {}
dict for {name spare} $spares {
  lassign $spare function pins
  if {![string match spare_* $name]} {
    fail "$name is not a spare cell"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no spare $name"
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $functions $function]} {
    fail "$name: function $function is not a spare kind of this release (a flip-flop needs a review of its own)"
  }
  if {![string match [dict get $functions $function] $master]} {
    fail "$name is a $master, which does not serve as $function"
  }
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      fail "$name has no signal pin $pin"
    }
    set current [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$current ne "NULL"} {
        fail "$name/$pin is already on [$current getName]"
      }
      if {[dict exists $new_nets $net]} {
        fail "$net has two drivers in the patch"
      }
      dict set new_nets $net "$name/$pin"
    } else {
      # an input of a free spare is on its own tie net: one tie cell, this load alone
      if {$current eq "NULL"} {
        fail "$name/$pin floats in the base"
      }
      set tie [driver_of $current]
      if {![string match spare_*_tie*/L_* $tie] || [loads_of $current] ne [list "$name/$pin"]} {
        fail "$name/$pin is on [$current getName], not on a tie net of its own; the spare is in use"
      }
    }
    dict set used_nets $net 1
  }
}
foreach move $moves {
  lassign $move pin from to
  set iterm [find_iterm $pin]
  if {![$iterm isInputSignal]} {
    fail "$pin is not an input"
  }
  if {![dict exists $base_nets $from]} {
    fail "move of $pin: $from is not among the base nets"
  }
  if {[[$iterm getNet] getName] ne $from} {
    fail "$pin is on [[$iterm getNet] getName], the patch expects $from"
  }
  dict set used_nets $from 1
  dict set used_nets $to 1
}
dict for {net _} $used_nets {
  if {[dict exists $base_nets $net]} {
    continue
  }
  if {![string match eco_* $net] || [$block findNet $net] ne "NULL"} {
    fail "$net is neither a base net of the patch nor a new net eco_*"
  }
  if {![dict exists $new_nets $net]} {
    fail "new net $net has no driver in the patch"
  }
}
dict for {net _} $base_nets {
  if {![dict exists $used_nets $net]} {
    fail "base net $net is named but not used"
  }
}

# rewire; a rewired input leaves its tie cell in place, alone on its net
set patch_nets [dict keys $base_nets]
foreach net [dict keys $new_nets] {
  set created [odb::dbNet_create $block $net]
  $created setSigType SIGNAL
  lappend patch_nets $net
}
set cleared {}
dict for {name spare} $spares {
  lassign $spare function pins
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  lappend cleared $name
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      lappend patch_nets [$tie getName]
      lappend cleared [$tie getName]
      $tie setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect [$block findNet $net]
  }
}
foreach move $moves {
  lassign $move pin from to
  set iterm [find_iterm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $to]
}

# every patch net has one driver and at most the fanout limit; no input of a spare floats
foreach name [concat [dict keys $base_nets] [dict keys $new_nets]] {
  set net [$block findNet $name]
  if {[llength [driver_of $net]] != 1} {
    fail "$name has drivers [driver_of $net]"
  }
  set count [llength [loads_of $net]]
  if {$count == 0 || $count > $max_fanout} {
    fail "$name has $count loads after the patch (1 to $max_fanout allowed)"
  }
}
dict for {name spare} $spares {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      fail "[pin_name $iterm] floats after the patch"
    }
  }
}

# only the patch's nets lose their wiring
set destroyed 0
foreach name $patch_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}

# attributes that a DEF does not carry, restored after the patch's routing
set restore [open $build/restore.tcl w]
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status in {LOCKED FIRM}} {
    puts $restore [list status [$inst getName] $status]
  }
  if {[$inst isDoNotTouch]} {
    puts $restore [list inst_dont_touch [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $restore [list net_dont_touch [$net getName]]
  }
}
close $restore

set channel [open $build/patch_nets.txt w]
puts $channel "# nets of the release 1.2 patch, written by eco/rewire.tcl"
puts $channel [join [lsort $patch_nets] "\n"]
close $channel
set channel [open $build/dont_touch_cleared.txt w]
puts $channel [join [lsort -unique $cleared] "\n"]
close $channel

write_db $build/1_rewire.odb
write_def $build/1_rewire.def
puts "eco: [dict size $spares] spares used, [llength $moves] inputs moved, [llength $patch_nets] patch nets, $destroyed wires removed"
