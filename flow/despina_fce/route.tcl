# clock tree
# clk_core's trunk, its taps at the partition columns and the register roots below them are built by
# clock_trunk.tcl, and the tree builder works only below the register roots. clock_balance.tcl sets the taps'
# trims and the roots' delay chains after the tree and again on the global routes, ahead of the port registers'
# feeds.
# The tree is built on M7's resistance, 12.5 ohm/um, but global routing put parts of its long branches on M3 to M5
# (19 to 36 ohm/um). Setup of +2.6 ps and hold of +2.0 ps after the tree read -157 and -125 ps on those routes, and
# -63 and -92 ps with the clock held to M6 and M7, whose resistance the estimate matches.
# The trunk runs along the spine on M6 and the branches rise on M7, and M6 extracts at 38% more capacitance per um
# than M7 (r24). Built on M7's figure alone, the tree put the strips' registers 95 ps after the corner's on the
# global routes, so the tree is built and balanced on each direction's own layer (clock_wires.tcl).
set clock_estimate_layer M7
set clock_estimate_layers {M6 M7}
set clock_layers M6-M7
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_tree_options {}
set clock_tree_before {flow/despina_fce/clock_wires.tcl flow/despina_fce/clock_trunk.tcl}
set clock_tree_after {flow/despina_fce/clock_spares.tcl flow/despina_fce/clock_leaves.tcl flow/despina_fce/clock_balance.tcl
  flow/despina_fce/clock_ports.tcl flow/despina_fce/clock_sinks.tcl}

# hold: repaired at the fast corner with a margin for the change from estimated to extracted wires, and for the
# few ps that a partition's hold reads worse in flat timing than alone
set hold_margin 22

# routing
# M6 is the only horizontal layer over the partitions, and nets between the corner region and the strip under the
# notch cross B4 on it. With 10% of M6 and M7 held back, three congestion iterations left 1,206 overflows there, at
# most 3 on a gcell of about 23 tracks, and with none held back 441; the clock's own wires are on these layers too.
set layer_adjustments {M2 0.3 M3 0.2 M4 0.15 M5 0.1 M6 0 M7 0}
set antenna_iterations 5
set fill_masters {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# repair after global routing and in the ECO
# The trunk's trims and chains keep their tree-stage lengths on the global routes, and the repair works on the
# routed clock as it is. Set again on the routes, the port registers' feeds came 79 and 62 ps off the mean once
# their new wires were routed (r20). The chains set again ahead of the repair, inside the incremental routing,
# stopped it with EST-0104 (inconsistent parasitics), even with their nets routed and estimated first, and set
# after the repair they left setup at -146 ps (r22).
set route_repair 1
set route_repair_before {flow/despina_fce/clock_reference.tcl flow/despina_fce/route_margins.tcl}

# Slew: 31 pins of r24 passed the limit on the extraction, up to 472 ps, behind small drivers on long nets of the
# spine and the strip, where the estimate at global route had passed them (r26). A second round repairs the nets
# that the first routed again, and each round sizes up the drivers that repair_design leaves over its target.
set route_repair_after {flow/despina_fce/route_slew.tcl}
set route_repair_rounds 2

# On the global routes the hold margin covers only the step to extracted wires. At 22 ps the repair took every
# top-level scan path, each buffer routed again incrementally, and had not ended after 25 minutes (r20) or an hour
# (r18).
set route_hold_margin 10

# The router had 4 violations left from its 21st iteration and 3, all M3 spacing, from its 32nd to its 39th, at about
# two minutes an iteration after its first two, which took 74 minutes (r23). It stops at its 30th, and the ECO stage
# routes the nets that it names again.
set route_iterations 30

# constraints on parasitics
# The port budgets count from the register nearest the registers' mean clock arrival, which the constraints choose
# when they are read, and the choice can't be made again once made. Read before any parasitics they chose a spare flop
# that the global routes put 40 ps after the mean, and read on placement estimates a register that the routes put
# late, so that the repair on the routes chased port misses that were not there and left setup at -219 ps (r22).
# The global-route stage therefore reads them without the tree's reference first, and again on the routes'
# parasitics ahead of its repair (clock_reference.tcl). The ECO stage reads them on the final extraction.
proc load_stage {name} {
  global level level_dir stage_corners clock_estimate_layers
  read_db $level_dir/$name.odb
  source $::env(PLATFORM_DIR)/setRC.tcl

  # M6 as the extraction reads it on the spine's long wires, with 17% more resistance and 38% more capacitance per
  # um than the platform's figure (r24). At that figure the repair after global routing passed nets that the
  # extraction put up to 470 ps over the slew limit.
  set_layer_rc -layer M6 -resistance 1.39E-02 -capacitance 2.43E-01
  if {[file exists $level_dir/$name.spef]} {
    foreach corner $stage_corners {
      read_spef -corner [dict get {SS slow TT typical FF fast} $corner] $level_dir/$name.spef
    }
  } else {
    set_wire_rc -clock -layers $clock_estimate_layers
    estimate_parasitics -placement
  }
  if {$::env(STAGE) eq "groute"} {
    uplevel #0 {source flow/despina_fce/notch_tracks.tcl}
    set ::clock_tree_built 0
    read_sdc constraints/$level.func.sdc
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
  } else {
    read_sdc constraints/$level.func.sdc
  }
}
