# second ECO round: release 1.3's (flow/tusk_eq_compact/eco_round.tcl) without pin swaps. A swap moves nets to
# other pins of a gate, and the round judges them on their old extracted wires until they are routed again; on
# this layout the swapped nets of the engine's multiplier operand selects came out 0.28 ns slower than the
# round's estimate, which left the kit's cells at -0.167 ns. With sizing alone the estimate holds within 0.02 ns.
set round_script [file dirname [file dirname [file normalize [info script]]]]/tusk_eq_compact/eco_round.tcl
set channel [open $round_script]
set round_text [read $channel]
close $channel
set repair_options {-skip_buffering -skip_buffer_removal}
if {[string first "eval \$text" $round_text] < 0} {
  error "eco: $round_script does not end with eval \$text"
}
set round_text [string map [list "eval \$text" \
  "set text \[string map \[list {$repair_options} {$repair_options -skip_pin_swap}\] \$text\]\neval \$text"] $round_text]
eval $round_text
