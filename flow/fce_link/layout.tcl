# views beyond the kit's
set level_lefs {}
set level_libs {}

# outline, fixed at RTL freeze
# The first routed pass measured 16,046 um2 of cells, taps and macros, which at 53% needs a core of about 30,300 um2.
# Widths are multiples of 0.432 um and heights of 2.16 um, so the partition's sites, rows and tracks stay on the
# top's grid wherever it is placed on that grid.
set die_width 156.384
set die_height 200.88
set core_margin_x 1.08
set core_margin_y 2.16
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# macros
# Columns of 256x64 macros stand flush with the west and east core edges, with their pins facing inward. The delay
# lines sit at the south end, next to the MAC lanes and the port registers, then the fading blocks that the
# interpolators read, and the shaper history at the north end. The four 128x64 macros form a block at the north edge
# inside the shaper logic.
set column_pitch 43.2
set west_x $core_margin_x
set east_x [expr {$die_width - $core_margin_x - 16.72}]
set column_y $core_margin_y
set shaper_top [expr {$die_height - $core_margin_y}]
set centre_x [expr {$die_width / 2}]
set macro_places [list \
  fakeram_256x64 *u_lane0.u_delay0.* $west_x $column_y MY \
  fakeram_256x64 *u_lane0.u_delay1.* $west_x [expr {$column_y + $column_pitch}] MY \
  fakeram_256x64 *u_fade0.* $west_x [expr {$column_y + 2 * $column_pitch}] MY \
  fakeram_256x64 *u_history0.* $west_x [expr {$column_y + 3 * $column_pitch}] MY \
  fakeram_256x64 *u_lane1.u_delay0.* $east_x $column_y R0 \
  fakeram_256x64 *u_lane1.u_delay1.* $east_x [expr {$column_y + $column_pitch}] R0 \
  fakeram_256x64 *u_fade1.* $east_x [expr {$column_y + 2 * $column_pitch}] R0 \
  fakeram_256x64 *u_history1.* $east_x [expr {$column_y + 3 * $column_pitch}] R0 \
  fakeram7_128x64 *u_pingpong0.* [expr {$centre_x - 16.72}] [expr {$shaper_top - 21.6}] R0 \
  fakeram7_128x64 *u_pingpong1.* $centre_x [expr {$shaper_top - 21.6}] MY \
  fakeram7_128x64 *u_spectrum.* [expr {$centre_x - 16.72}] [expr {$shaper_top - 45.36}] R0 \
  fakeram7_128x64 *u_coeff.* $centre_x [expr {$shaper_top - 45.36}] MY \
]

# keep-outs: wide enough at the sides for the pins' wiring and hold buffers
set macro_halo_x 2.16
set macro_halo_y 1.08

# blockages: none beyond the keep-outs
set placement_blockages {}
set routing_blockages {}

# pins: every signal on the south edge, the clock at its middle on an M3 track, the lanes' ports nearest to it
# Each row: layer, start point, step, gap between groups, groups of ports.
set pin_pitch 0.432
set pin_group_gap 2.16
set clock_pin clk_core
set clock_x [expr {0.009 + round(($centre_x - 0.009) / 0.036) * 0.036}]
set pin_rows [list \
  M3 $clock_x 0 0 0 0 [list $clock_pin] \
  M3 [expr {$clock_x - $pin_pitch - $pin_group_gap}] 0 -$pin_pitch 0 $pin_group_gap \
    {{tx_data[*] tx_valid tx_slot} {cfg_wr_addr[*] cfg_wr_valid} {cfg_wr_data[*]}} \
  M3 [expr {$clock_x + $pin_pitch + $pin_group_gap}] 0 $pin_pitch 0 $pin_group_gap \
    {{rst_core_n} {link_data[*] link_valid} {stat_frame_cycles[*] stat_ready stat_enabled} {scan_en scan_in[*] scan_out[*]}} \
]

# taps
set tap_pitch 25

# power grid: straps on M5 are the supply pins
# The strap offset keeps every pair of straps clear of the macro edges, where no via to their M4 pins would fit.
set supply_pin_layers M5
set grid_straps {M5 0.12 0.072 5.4 2.7}
set grid_connections {M2 M5 {}}
set grid_macro_cells {fakeram_256x64 fakeram7_128x64}
set grid_macro_connections {M4 M5}

# scan: eight chains, every flop of the partition but the spares on one of them
set scan_exclude {}
set scan_domains {clk_core {0 1 2 3 4 5 6 7}}

# spare cells: every placeable point within 25 um of a cluster centre and 3% of the cell area, with AND2 cells and
# clk_core flops weighted for the delay-line hold change
set spare_reach 25
set spare_margin 0.1
set spare_step 2.5
set spare_share 0.03
# routed cell area over the area at the spares stage: 1.11 in r28, with a margin
set spare_growth 1.12
set spare_flavour L
set spare_mix {NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 1 AOI21x1 1 OAI21x1 1 AO22x1 1 XOR2x1 1 INVx1 2 BUFx2 1 SDFHx1 2}
set spare_clock clk_core
set spare_regions {}

# placement
set place_density 0.6

# slew and capacitance: repaired at placement, after the tree and on global routes with a margin, because the
# extracted wires read up to 17% over the estimate on the partition's longest nets
set repair_slew_margin 20
set repair_cap_margin 20

# placement repair: SLVT within the specification's 28% of cells, with a margin for later repairs
set slvt_share 0.26
set slvt_margin 40

# targets held by scripts/check_floorplan.tcl
set utilization_target 53
set utilization_tolerance 1
set max_routing_layer M5
set pin_sides [list \
  * [list 0 0 $die_width 0] \
  $clock_pin [list [expr {$centre_x - 0.5}] 0 [expr {$centre_x + 0.5}] 0] \
]
