# Change 2: a sticky saturation flag for each receive port, cleared by the snapshot and by a core reset, copied into
# the status hold register at the snapshot, and read into bit 23 + r of status word 0.
# The spare flops have QN only. Each flag flop takes the complement of the flag's next value, so its QN is the flag.
set snapshot [register u_status.snapshot]
set core_reset [register core_rst_n]
set events [lmap port {0 1 2 3} {register u_summer$port.saturation_event}]
set words [lmap port {0 1 2 3} {register "cfg_out_data\[[expr {23 + $port}]\]"}]

# The flags stand with the hold flags beside the status hold register, where the snapshot and the clear are, so the
# clear on the snapshot's path stays short, and only each port's event comes from its summer. The clear is an AND2 of
# the inverted snapshot and the reset, since it drives all four flags up to 100 um apart, where a NOR2x1 came to
# 280 ps of slew on the placement's estimate.
set keep [spare AND2x2 saturation_keep "keep = NOT snapshot AND core_rst_n" [list $snapshot]]
connect $keep A [list $snapshot inverted]
connect $keep B [list $core_reset true]

# An event whose flag's gate lies more than 120 um away along the wire's course passes an AND2 with both inputs on
# it, half way along, since on 140 um of M3 an event reached its gate with over 360 ps of slew. Each flag's next
# value is one AOI21.
set flags {}
foreach port {0 1 2 3} event $events {
  set flag_next [spare AOI21x1 saturation_flag${port}_next_n "NOT ((flag$port AND keep) OR event$port)" \
    [list $snapshot]]
  set flag [spare SDFHx1 saturation_flag$port "flag$port on QN" [list $flag_next] clk_core]
  lassign [centre $event] event_x event_y
  lassign [centre $flag_next] flag_x flag_y
  if {abs($event_x - $flag_x) + abs($event_y - $flag_y) > 120 * $dbu} {
    set repeated [spare AND2x2 saturation_event$port "event$port, repeated" [list $event $flag_next]]
    connect $repeated A [list $event true]
    connect $repeated B [list $event true]
    connect $flag_next B $repeated
  } else {
    connect $flag_next B [list $event true]
  }
  connect $flag_next A1 $flag
  connect $flag_next A2 $keep
  connect $flag D $flag_next
  lappend flags $flag
}

# hold flags, and their way into word 0
# The hold register has no reset, so the equivalence checks can pair its flops only by name, from matching start
# states. Each hold flop therefore keeps the register's own polarity, the inverse of the hold value on its QN, and
# takes the register's name; an inverter gives the hold value to the flop's mux and to the word gate. The name keeps
# its brackets escaped, as the database holds every bus register's name, or the SPEF reader finds none of its pins.
# A packet bit's next value can run to its flop through a chain of buffers from the status logic. Each word gate goes
# into that chain at the buffer nearest to it, so the chain's buffers still drive the long wire, and each hold flop
# stands between its flag and the chain's first buffer, with its mux, inverter and word gate beside it.
set word_gates {}
foreach port {0 1 2 3} word $words flag $flags {
  set pins [list [$word findITerm D]]
  while {1} {
    set net [[lindex $pins end] getNet]
    set source [driver $net]
    if {[repeater $source] ni {buffer hold} || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
  set hold [spare SDFHx1 saturation_hold${port}_n "hold$port inverted on QN" [list $flag [[lindex $pins end] getInst]] \
    clk_core]
  set hold_mux [spare AO22x1 saturation_hold${port}_mux "snapshot ? flag$port : hold$port" [list $hold]]
  set hold_value [spare INVx1 saturation_hold$port "hold$port" [list $hold]]
  set load [spare AO22x1 saturation_word$port "answer ? hold$port : [$word getName] D" [list $hold_value]]
  lassign [centre $load] x y
  set pin [lindex [lsort -real -index 1 [lmap iterm $pins {
    lassign [centre [$iterm getInst]] px py
    list $iterm [expr {hypot($px - $x, $py - $y)}]
  }]] 0 0]
  set data [$pin getNet]
  connect $hold_mux A1 [list $snapshot true]
  connect $hold_mux A2 $flag
  connect $hold_mux B1 [list $snapshot inverted]
  connect $hold_mux B2 $hold_value
  connect $hold D $hold_mux
  connect $hold_value A $hold
  connect $load A2 $hold_value
  connect $load B2 $data
  attach $pin [[output_iterm $load] getNet]
  lappend word_gates $load
  set index [lsearch -exact -index 0 $gates [$hold getName]]
  lset gates $index 4 "[lindex $gates $index 4], spare [$hold getName]"
  $hold rename "u_status.hold_saturation\\\[$port\\\]\$_DFFE_PP_"
  lset gates $index 0 [$hold getName]
}

# answer strobe
# Each word gate is a mux on the strobe. The A0 logic holds the bit at zero in the answer's cycle only in the reachable
# states of the status machine, and the equivalence check compares next states over all of them. Both polarities of
# the strobe come from a repeater and an inverter of their own among the word gates.
set answer [named_net u_status.answer]
set anchors [concat [list [driver $answer]] $word_gates]
set answer_repeated [spare AND2x2 saturation_answer "answer, repeated" $anchors]
set answer_inverted [spare NAND2x1 saturation_answer_n "NOT answer" $anchors]
connect $answer_repeated A $answer
connect $answer_repeated B $answer
connect $answer_inverted A $answer_repeated
connect $answer_inverted B $answer_repeated
foreach load $word_gates {
  connect $load A1 $answer_repeated
  connect $load B1 $answer_inverted
}

if {[llength $gates] > 30} {
  error "eco: the change takes [llength $gates] spare cells, more than 30"
}
