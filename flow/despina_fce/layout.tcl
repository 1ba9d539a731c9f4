# views of the hardened partition
set partition_dir $::env(BUILD)/fce_link
set level_lefs [list $partition_dir/fce_link.lef]
set level_libs [list $partition_dir/fce_link_slow.lib]

# outline
# Five partitions and four 11.664 um channels fill the width, two rows and a 10.8 um spine the height. Widths are
# multiples of 0.432 um and heights of 2.16 um, so every partition lands on the top's sites, rows and tracks.
set partition_width 156.384
set partition_height 200.88
set channel 11.664
set spine 10.8
set core_margin_x 0.864
set core_margin_y 2.16
set die_width [expr {2 * $core_margin_x + 5 * $partition_width + 4 * $channel}]
set die_height [expr {2 * $core_margin_y + 2 * $partition_height + $spine}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# notch: the northeast third of the width and half of the height, for the transceiver quad
set notch_x [expr {$die_width - $die_width / 3}]
set notch_y [expr {$die_height / 2}]
set notch [list $notch_x $notch_y $die_width $die_height]

# partitions
# B1 to B5 stand along the south edge, mirrored so that their pin edges face the spine, and T1 to T3 above the
# spine on the west. Stream 0 feeds T1, T2, B1 and B2, stream 1 feeds T3, B3, B4 and B5. Stream 1 takes the slots
# nearest the notch: the links of rx0 and rx1 (4 and 5) sit at T3 and B3 beside the corner region, those of rx2
# and rx3 (6 and 7) at B4 and B5 under the notch. Of stream 0, the links of rx2 and rx3 (2 and 3) take the inner
# slots T2 and B2, which shortens the longest return path, to the east end of the notch.
set pitch [expr {$partition_width + $channel}]
set bottom_y $core_margin_y
set top_y [expr {$core_margin_y + $partition_height + $spine}]
proc slot_x {index} {
  global core_margin_x pitch
  return [expr {$core_margin_x + $index * $pitch}]
}
set macro_places [list \
  fce_link u_link0 [slot_x 0] $top_y R0 \
  fce_link u_link2 [slot_x 1] $top_y R0 \
  fce_link u_link4 [slot_x 2] $top_y R0 \
  fce_link u_link1 [slot_x 0] $bottom_y MX \
  fce_link u_link3 [slot_x 1] $bottom_y MX \
  fce_link u_link5 [slot_x 2] $bottom_y MX \
  fce_link u_link6 [slot_x 3] $bottom_y MX \
  fce_link u_link7 [slot_x 4] $bottom_y MX \
]

# keep-outs: a narrow ring, since partition pins sit at their core's edge and channels are tight
set macro_halo_x 0.54
set macro_halo_y 0.54

# blockages: the notch takes no cell, wire or strap
set placement_blockages [list $notch]
set routing_blockages [list $notch]

# pins
# Each row: layer, start point, step, gap between groups, groups of ports. Transmit and the core clock enter at the
# west end of the spine, the receive ports leave from the notch's inner edges, and configuration, scan and the cfg
# clock use the south end of the configuration channel between B3 and B4. Pins stay off M5 to M7, which carry straps.
set spine_y [expr {$core_margin_y + $partition_height}]
set west_start [expr {0.012 + ceil(($spine_y + 0.5 - 0.012) / 0.048) * 0.048}]
set notch_west_start [expr {0.012 + ceil(($notch_y + 8 - 0.012) / 0.048) * 0.048}]
set notch_south_start [expr {0.009 + round(([slot_x 4] - $channel / 2 - 19 - 0.009) / 0.036) * 0.036}]
set config_start [expr {0.009 + ceil(([slot_x 3] - $channel + 0.05 - 0.009) / 0.036) * 0.036}]
set pin_rows [list \
  M4 0 $west_start 0 0.144 0.144 {{tx0_data[*] tx0_valid} {tx_slot rst_core_n clk_core} {tx1_data[*] tx1_valid}} \
  M4 [expr {$notch_x - 0.108}] $notch_west_start 0 1.152 2.304 {{rx0_data[*] rx0_valid} {rx1_data[*] rx1_valid}} \
  M3 $notch_south_start [expr {$notch_y - 0.108}] 1.152 0 2.304 {{rx2_data[*] rx2_valid} {rx3_data[*] rx3_valid}} \
  M3 $config_start 0 0.108 0 0 \
    {{clk_cfg rst_cfg_n} {cfg_in_data[*] cfg_in_valid cfg_in_ready} {cfg_out_data[*] cfg_out_valid cfg_out_ready} {scan_en scan_in[*] scan_out[*]}} \
]

# taps
set tap_pitch 25

# power grid: M6 and M7 straps over everything but the notch, joined to the partitions' M5 supply pins
# The top's IR analysis draws each partition's current from the middle of its M5 pins, where 2.4 um of M5 to the
# nearest M6 strap dropped 20 mV. So a VSS and VDD pair of M6 straps crosses both rows' middles, which lie 49
# pitches apart. M7 pairs at the pins' pitch stand over the pin pairs of the middle column, within 1.3 um of the
# other columns' pins, and at 0.288 um they take the kit's bar vias to M6. The partition's first VSS and VDD pins
# have their middle 3.876 um from its west edge.
set supply_pin_layers M7
set supply_pin_pair_x 3.876
set grid_row_middle [expr {$bottom_y + $partition_height / 2}]
set grid_m6_offset [expr {fmod($grid_row_middle - $core_margin_y, 4.32) - (0.288 + 0.096) / 2}]
set grid_m7_offset [expr {fmod([slot_x 2] + $supply_pin_pair_x - $core_margin_x, 5.4) - (0.288 + 0.16) / 2}]
set grid_straps [list M5 0.12 0.072 5.4 2.7 M6 0.288 0.096 4.32 $grid_m6_offset M7 0.288 0.16 5.4 $grid_m7_offset]
set grid_connections {M2 M5 {} M5 M6 {} M6 M7 {0.34 0.08}}
set grid_macro_cells {fce_link}
set grid_macro_connections {M5 M6}

# scan: sixteen clk_core chains, each through a segment of the top and four partition chains, and one clk_cfg chain
set scan_exclude {}
set scan_domains {clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} clk_cfg {16}}

# spare cells: every placeable point within 25 um of a cluster centre, NOR2, AO22, AND2 and OR2 cells weighted for
# the sticky saturation flags
# The reach takes about 80 clusters at this level, so one copy of a lean mix in each comes to about 3.1% of the cell
# area at this stage and 2.7% once routed. A NOR2 with one input low stands in for an inverter, and only the configuration channel carries INV
# cells. Two neighbouring clusters there hold the flops and gates of the hold flags, on clk_core beside the status
# hold register, with clk_cfg flops beside them. The clk_cfg logic spreads from the channel into the spine, so the
# region takes in the spine within the reach of the channel.
set spare_reach 25
set spare_margin 0.1
set spare_step 2.5
set spare_share 0.03
# routed cell area over the area at the spares stage: about 1.16 in r31 and 1.21 in r32, with a margin
set spare_growth 1.25
set spare_flavour L
set spare_mix {NOR2x1 2 AND2x2 1 OR2x2 1 AO22x1 1 SDFHx1 1}
set spare_clock clk_core
set spare_regions [list \
  [list [expr {[slot_x 3] - $channel - $spare_reach}] 0 [expr {[slot_x 3] + $spare_reach}] [expr {$spine_y + $spine}]] \
  {clk_core clk_cfg} \
  {NAND2x1 1 NOR2x1 2 AND2x2 2 OR2x2 2 AOI21x1 1 OAI21x1 1 AO22x1 2 XOR2x1 1 INVx1 1 SDFHx1 4}]

# The saturation flags of B0 stand beside the status hold register, 150 to 190 um from the summers. An INVx1 drove
# that wire at 610 ps of slew in the trial ECO on r14.
set eco_long_nets {u_summer0.saturation_event u_summer1.saturation_event u_summer2.saturation_event u_summer3.saturation_event}

# placement
# The summers pack into the foot of the corner region, where the spine's traffic turns, and at a target density of
# 0.6 that corner overflowed in global routing. A lower target and receive pins at twice the pitch spread them.
set place_density 0.45

# slew and capacitance: repaired at placement, after the tree and on global routes with a margin, because the
# extracted wires read up to 17% over the estimate on the partition's longest nets
set repair_slew_margin 20
set repair_cap_margin 20

# placement repair: SLVT within the specification's 28% of cells, with a margin for later repairs
set slvt_share 0.26
set slvt_margin 40

# targets held by scripts/check_floorplan.tcl
set utilization_target {}
set utilization_tolerance {}
set max_routing_layer M7
set pin_sides [list \
  tx* [list 0 $spine_y 0 [expr {$spine_y + $spine}]] \
  *_core_n [list 0 $spine_y 0 [expr {$spine_y + $spine}]] \
  clk_core [list 0 $spine_y 0 [expr {$spine_y + $spine}]] \
  rx0_* [list $notch_x $notch_y $notch_x $die_height] \
  rx1_* [list $notch_x $notch_y $notch_x $die_height] \
  rx2_* [list $notch_x $notch_y $die_width $notch_y] \
  rx3_* [list $notch_x $notch_y $die_width $notch_y] \
  cfg_* [list 0 0 $die_width 0] \
  scan_* [list 0 0 $die_width 0] \
  *_cfg* [list 0 0 $die_width 0] \
]
