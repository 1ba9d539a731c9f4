# Change 2: a sticky saturation flag for each receive port, cleared by the snapshot and by a core reset, copied into
# the status hold register at the snapshot, and read into bit 23 + r of status word 0.
# Each flag flop and hold flop keeps its value on QN, so its D input takes the complement of the next value.
set snapshot [register u_status.snapshot]
set core_reset [register core_rst_n]
set answer [named_net u_status.answer]
set events [lmap port {0 1 2 3} {register u_summer$port.saturation_event}]
set words [lmap port {0 1 2 3} {register "cfg_out_data\[[expr {23 + $port}]\]"}]

# The flags stand with the hold flags beside the status hold register, where the snapshot and the clear are, and
# only each port's event comes from its summer. Beside the summers, the clear's long net from a NOR2 made the
# snapshot's path to the flags 43 ps late.
set keep [spare NOR2x1 saturation_keep "keep = NOT (snapshot OR NOT core_rst_n)" [list $snapshot]]
connect $keep A [list $snapshot true]
connect $keep B [list $core_reset inverted]

# The events run 150 to 190 um to the flags, and on the routes that the B0 stage found in the window, mostly on M3,
# an event reached its flag's gate with 363 to 471 ps of slew from its INVx4 driver. Each event therefore passes an
# AND2 with both inputs on the event, half way along, and each flag's next value is one AOI21.
set flags {}
foreach port {0 1 2 3} event $events {
  set flag_next [spare AOI21x1 saturation_flag${port}_next_n "NOT ((flag$port AND keep) OR event$port)" \
    [list $snapshot]]
  set flag [spare SDFHx1 saturation_flag$port "flag$port on QN" [list $flag_next] clk_core]
  set repeated [spare AND2x2 saturation_event$port "event$port, repeated" [list $event $flag_next]]
  connect $repeated A [list $event true]
  connect $repeated B [list $event true]
  connect $flag_next A1 $flag
  connect $flag_next A2 $keep
  connect $flag_next B $repeated
  connect $flag D $flag_next
  lappend flags $flag
}

# hold flags, and their way into word 0
# The answer strobe's net is driven by an INVx1 beside its 11 loads. The four word gates, up to 48 um away, took its
# slew to 340 ps, and an AND2 between them still to 330 ps. They therefore read the strobe from an inverter of their
# own beside that INVx1, on its input, which makes the change 30 cells.
set answer_driver [driver $answer]
if {![string match INV* [[$answer_driver getMaster] getName]]} {
  error "eco: the answer strobe is driven by [[$answer_driver getMaster] getName], not an inverter"
}
set answer_repeated [spare INVx1 saturation_answer "answer, from the inverse at its driver's input" \
  [list $answer_driver]]
connect $answer_repeated A [[$answer_driver findITerm A] getNet]

# The hold register has no reset, so the equivalence checks can pair its flops only by name, from matching start
# states. Each hold flop therefore keeps the register's own polarity, the inverse of the hold value on its QN, and
# takes the register's name; an inverter gives the hold value to the flop's mux and to the packet bit. Each word
# gate stands beside its word flop and the flop's own data driver, because an AO22x1 placed toward the answer strobe
# drove the flop's D input with 363.9 ps of slew.
foreach port {0 1 2 3} word $words flag $flags {
  set hold_mux [spare AO22x1 saturation_hold${port}_mux "snapshot ? flag$port : hold$port" [list $snapshot $flag]]
  set hold [spare SDFHx1 saturation_hold${port}_n "hold$port inverted on QN" [list $hold_mux $word] clk_core]
  set hold_value [spare INVx1 saturation_hold$port "hold$port" [list $hold]]
  set data [[$word findITerm D] getNet]
  set load [spare AO22x1 saturation_word$port "[$word getName] D OR (answer AND hold$port)" \
    [list $word [driver $data]]]
  connect $hold_mux A1 [list $snapshot true]
  connect $hold_mux A2 $flag
  connect $hold_mux B1 [list $snapshot inverted]
  connect $hold_mux B2 $hold_value
  connect $hold D $hold_mux
  connect $hold_value A $hold
  connect $load A1 $answer_repeated
  connect $load A2 $hold_value
  connect $load B1 $data
  connect $load B2 $data
  attach [$word findITerm D] [[output_iterm $load] getNet]
  set spare_name [$hold getName]
  $hold rename "u_status.hold_saturation\[$port\]\$_DFFE_PP_"
  lset gates [lsearch -exact -index 0 $gates $spare_name] 0 [$hold getName]
}
