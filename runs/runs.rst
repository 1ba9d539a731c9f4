Runs
====

One row per run that decided something. Setup slack is at the slow corner (SS) with the ``func``
constraints, 5% on-chip variation and 24 ps of setup uncertainty. Up to r06 it is on placed cells
with estimated wire parasitics and an ideal clock, so hold is not judged there; from r07 on it is
the last stage reached, with the flow's own extraction after routing. Areas are cell areas without
fill, taps or macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - fce_link
     - 5b56097
     - synthesis, LANES 1 and 2
     -
     -
     -
     -
     -
     - 3,905 / 7,432
     - r01_lanes.rst
   * - r02
     - fce_link
     - 828bab3
     - detailed placement
     - -6.4
     - -31.9
     - not judged
     - not judged
     - not judged
     - 8,287
     - r02_fce_link_place.rst
   * - r03
     - despina_fce
     - 828bab3
     - detailed placement
     - -313.4
     - -3,646
     - not judged
     - not judged
     - not judged
     - 3,194
     - r03_top_place.rst
   * - r04
     - fce_link
     - f6eb9e5
     - detailed placement
     - -41.1
     - -348.2
     - not judged
     - not judged
     - not judged
     - 8,344
     - r04_fce_link_kept_flops.rst
   * - r05
     - despina_fce
     - f6eb9e5
     - detailed placement
     - +2.9
     - 0
     - not judged
     - not judged
     - not judged
     - 2,908
     - r05_top_summer_fix.rst
   * - r06
     - despina_fce
     - f6eb9e5
     - detailed placement
     - +1.1
     - 0
     - not judged
     - not judged
     - not judged
     - 2,893
     - r06_top_full_chain.rst
   * - r07
     - fce_link
     - 2de103a
     - GDS (final and ECO)
     - +2.4
     - 0
     - +6.4 ps
     - 0
     - 0
     - 8,890
     - r07_fce_link_first_pass.rst
   * - r09
     - fce_link
     - 2de103a
     - full sign-off of r07
     - +18.3 (sign-off)
     - 0
     - -5.1 ps (FF)
     - 0
     - 0
     - 8,890
     - r09_fce_link_signoff.rst
   * - r08
     - despina_fce
     - 90a5f86
     - detailed route, stopped in its first optimization iteration
     - -60.3 (after the tree)
     - -921
     - +4.0 ps (after the tree)
     - 63
     - 6,395 (router, initial route)
     - 2,872
     - r08_top_first_pass.rst
   * - r10
     - fce_link
     - ac0a6c1
     - final stage (ECO stage stopped twice on DRT-1231)
     - -9.0
     - -86.7
     - +4.7 ps
     - 0
     - 0
     - 8,936
     - r10_fce_link_second_pass.rst
   * - r11
     - despina_fce
     - ac0a6c1
     - global route, on the partition's early views
     - -58.3 (after repair)
     - -92
     - +14.1 ps
     - 0
     - not judged
     - 3,079 (placed)
     - r11_top_early_views.rst
   * - r12
     - despina_fce
     - ac0a6c1
     - final stage
     - -51.0
     - -959
     - -12.0 ps
     - 0
     - 1
     - 3,302
     - r12_top_second_pass.rst
   * - r13
     - fce_link
     - 38ac68c, eb17f82
     - ECO stage stopped on DRT-1231; sign-off of r10's final stage
     - +1.7 (sign-off)
     - 0
     - +4.7 ps (sign-off, FF)
     - 0
     - 0
     - 8,936
     - r13_fce_link_eco.rst
   * - r14
     - despina_fce
     - 1a35b31, b5818a2
     - ECO stage and GDS on the partition's final-stage views; sign-off
     - -27.2 (sign-off)
     - -99.5
     - -9.4 ps (sign-off, SS)
     - 0
     - 1
     - 3,302
     - r14_top_eco.rst
   * - r15
     - despina_fce
     - trial, not in the flow
     - clock tree and global route with an early receive branch
     - -0.3 (clock tree stage)
     - -0.3
     - +5.8 ps
     - 0
     - not routed
     -
     - r15_top_receive_branch.rst
   * - r16
     - despina_fce
     - 78062d3
     - power grid only: the grid rebuilt on r14's routed database, sign-off's IR check alone
     -
     -
     -
     -
     - not run
     -
     - r16_top_grid.rst
   * - r17
     - fce_link
     - c325bdc, 605d685
     - GDS from the ECO stage (no change needed); full sign-off
     - +10.5 (flow), see the record for sign-off
     - 0
     - +15.8 ps (flow, FF)
     - 0
     - 0
     - 9,233
     - r17_fce_link_closure.rst
   * - r18
     - despina_fce
     - 21965f1 to 759c2df
     - trial on r10's partition views: clock tree and global route, three versions of the port
       registers' clock
     - -135.8 (global route, before repair)
     -
     - -104.2 ps (global route, before repair)
     - 0
     - not routed
     -
     - r18_top_clock_trial.rst
   * - r19
     - fce_link
     - b501889
     - ECO stage (cut off with its machine in the ECO's detailed routing)
     - -2.98 (final), +4.79 (ECO repair)
     -
     - +9.29 ps (final)
     - 0
     - 0 (detailed route)
     -
     - r19_fce_link_sram_clock.rst
   * - r20
     - despina_fce
     - 7ee7f21
     - trial on r17's partition views: the designed clock trunk through global routing and repair
     - -123.6 (global route, before repair), +0.585 after
     -
     - -8.5 ps (global route, before repair)
     - 0
     - not routed
     -
     - r20_top_trunk.rst
   * - r21
     - fce_link
     - 15a56b7
     - GDS from the ECO stage (5 threshold swaps, no wire changed); full sign-off
     - +8.11 (flow, ECO)
     - 0
     - +9.29 ps (flow, ECO)
     - 0
     - 0
     - 9,147
     - r21_fce_link_rebuild.rst
   * - r22
     - despina_fce
     - 2d2422e to 16685c8
     - trials on r21's clock tree stage views: spare flops' clock, port reference on global routes
     - -0.9 (global route, after repair)
     -
     - +10.1 ps (global route)
     - 0
     - not routed
     -
     - r22_top_trials.rst
   * - r23
     - despina_fce
     - 16685c8
     - on r21's routed views: clock tree and global routing; detailed routing unfinished
     - -12.5 (global route, after repair)
     -
     - +10.7 ps (global route)
     - 0
     - not finished
     -
     - r23_top_routed_views.rst
   * - r24
     - despina_fce
     - 1bbbce1, facfb67
     - on r21's ECO views: clock tree to detailed routing (30 iterations), final, ECO with the column
       chains trimmed on the extraction
     - -100.4 (flow, final); +3.6 after the ECO's trims and swaps, before its routing
     - -3,368 (final)
     - -15.2 ps (flow, final)
     - 0
     - 4 (router)
     -
     - r24_top_routed.rst
   * - r25
     - fce_link B0
     - 039e6f8
     - metal-only ECO of change 1 on r21, sign-off twice
     - +8.11 (flow, ECO)
     - 0
     - +7.68 ps (flow, ECO)
     -
     - 0
     - 9,147
     - r25_fce_link_b0.rst
   * - r26
     - despina_fce
     - 1bbbce1, facfb67
     - sign-off of r24's ECO database without the DRC deck and the function checks; flat timing
     - +0.95 (sign-off, SS)
     - 0
     - +15.2 ps (sign-off, FF)
     - 0
     - 0 (sign-off's rule check); 84 (router)
     - 3,451
     - r26_top_signoff.rst
   * - r27
     - despina_fce
     - 92d23c9
     - ECO stage on r24's final database with slew resizes and clock leaves to SLVT (76 cells), route
       of the whole top; reverted
     - +3.61 (flow, ECO)
     -
     - +14.67 ps (flow, ECO)
     - 0
     - 675 (router)
     -
     - r27_top_eco.rst
   * - r28
     - fce_link, A0 and B0
     - 154c941
     - rebuilt from a clean checkout on a new machine, sign-off of both configurations
     - +8.11 (flow, ECO)
     - 0
     - +9.29 ps (flow, ECO)
     - 0
     - 0
     - 9,147
     - r28_rebuild.rst
   * - r28
     - despina_fce
     - 154c941, 5a6708c
     - rebuilt with kept reset registers, the tree on each direction's layer, two repair rounds at
       global route; ECO route stopped at 129 violations; sign-off of the final stage
     - -42.13 (sign-off, final)
     - -202 (flow, final)
     - -12.7 ps (sign-off, FF)
     - 0
     - 9 (router); DRC clean on 706 windows
     - 3,498
     - r28_rebuild.rst
   * - r29
     - fce_link B0
     - babf33e
     - B0 stage again with the held routing's windows cut to their edge; sign-off of B0
     - +8.11 (sign-off, B0)
     - 0
     - +7.7 ps (sign-off, B0)
     - 0
     - 0
     - 9,147
     - r29_top_eco.rst
   * - r29
     - despina_fce
     - babf33e
     - ECO stage of its own on r28's final extraction, routed in windows; stopped in its second
       routing round
     - +3.73 (flow, ECO repairs before routing)
     -
     - at least +4.0 ps (flow, ECO repairs before routing)
     - 0
     - 51 (router, round 1) and 133 (check); 1,641 in round 2
     -
     - r29_top_eco.rst
   * - r30
     - despina_fce
     - 3f48c69
     - rebuilt from the clock tree stage; ECO stage by threshold flavour on the final extraction
       (16 clock-chain buffers, 36 data cells) and one receive pin moved; SIGNOFF PASS
     - +4.23 (sign-off, ECO)
     - 0
     - +8.27 ps (sign-off, ECO)
     - 0
     - 0 (router, ECO); 1 after detailed routing
     - 3,522
     - r30_top_rebuild.rst
   * - r30
     - despina_fce
     - 1ce8f9a
     - ECO stage again with 12 ps more hold margin at the registers that the partitions feed;
       sign-off of slack, clocks, electrical and routing only, and flat timing
     - +4.23 (sign-off, ECO)
     - 0
     - +11.08 ps (sign-off, ECO)
     - 0
     - 0 (router, ECO)
     - 3,522
     - r30_top_rebuild.rst
   * - r31
     - despina_fce
     - 1ce8f9a
     - full sign-off of r30's ECO stage; SIGNOFF PASS, and flat timing passes every run
     - +4.23 (sign-off, ECO)
     - 0
     - +11.08 ps (sign-off, ECO)
     - 0
     - 0 (sign-off)
     - 3,522
     - r31_signoff_clean.rst
   * - r31
     - despina_fce B0
     - bacd72d
     - B0 stage on r31's signed-off A0: 30 spare cells, 83 nets routed in seven rounds
     - +3.88 (flow, B0 stage)
     - 0
     - +11.42 ps (flow, B0 stage)
     - 0
     - 0 (router and check)
     - 3,522
     - r31_signoff_clean.rst
   * - r31
     - fce_link, fce_link B0
     - 3cfa109
     - ``make signoff`` from a clean clone; both revisions SIGNOFF PASS against the release bars
       with r28's figures
     - +8.11 (sign-off, ECO)
     - 0
     - +9.29 ps, B0 +7.68 ps (sign-off)
     - 0
     - 0 (sign-off)
     - 9,147
     - r31_signoff_clean.rst
   * - r31
     - despina_fce
     - 3cfa109
     - ``make signoff`` from a clean clone: placed on the routed partition's views, another layout
       than r30's; its ECO stage stopped in a window route with DRT-0206
     - +4.35 (flow, ECO's first pass)
     -
     - -6.25 ps (flow, ECO's first pass)
     - 0
     - 10 (router, ECO round 1)
     -
     - r31_signoff_clean.rst
   * - r32
     - fce_link
     - 8430288
     - rebuilt from synthesis with spares sized on the routed area (3.06%); SIGNOFF PASS
     - +2.89 (sign-off, ECO)
     - 0
     - +7.82 ps (sign-off)
     - 0
     - 0 (sign-off)
     - 9,134
     - r32_rebuild.rst
   * - r32
     - fce_link B0
     - 8430288
     - B0 stage routed clean in four rounds; sign-off failed hold at FF (a gate ahead of the write
       enable's hold buffers)
     - +5.39 (flow, B0 stage)
     - 0
     - -13.25 ps (sign-off, FF)
     - 0
     - 0 (router and check)
     - 9,135
     - r32_rebuild.rst
   * - r32
     - despina_fce
     - 8430288
     - rebuilt from synthesis with the status read mend; final stage at 2.96% spares; ECO stage's
       first pass +3.35 ps and -4.34 ps, its window route of 51 nets stopped with 18 violations
     - -86.44 (flow, final)
     - -772
     - +2.39 ps (flow, final)
     - 0
     - 1 (router, 30 iterations)
     - 3,483
     - r32_rebuild.rst
   * - r32
     - fce_link B0
     - 81f682a
     - B0 stage again, each gate on the net that its loads read: four rounds, SIGNOFF PASS
     - +1.54 (sign-off, B0)
     - 0
     - +7.11 ps (sign-off)
     - 0
     - 0 (sign-off)
     - 9,135
     - r32_rebuild.rst
   * - r33
     - despina_fce
     - 551db47, ECO c6cfc4e
     - rebuilt from the floorplan with spares for 25% growth (3.13% at the final stage); ECO
       stage's first pass +4.70 ps and -7.11 ps with 32 changed nets, its largest window not
       converged when stopped
     - -49.50 (flow, final)
     - -484
     - -26.58 ps (flow, final)
     - 0
     - 1 (router, 30 iterations)
     - 3,466
     - r33_top_rebuild.rst
   * - r34
     - despina_fce
     - ECO ffaed0a, on r33's final stage
     - ECO stage four times: 9 to 11 changed nets in windows without a partition; the database
       of the second run held 3 corner spacings, and its sign-off run failed routing and port
       skew (one scan register 50.7 ps off the mean); no run left its windows free of spacings
     - +4.60 (flow, ECO)
     - 0
     - +0.45 ps (flow, ECO)
     - 0
     - 3 (sign-off routing check)
     - 3,466 (r33, final stage)
     - r34_top_eco.rst
   * - r35
     - both
     - 5b4c44f
     - both levels from an empty build folder, equal to r32 (partition, SIGNOFF PASS again) and
       r33 (top); the top's ECO stage keeps only a pass whose windows route clean, and writes its
       threshold swaps' database, whose sign-off run failed one spacing, hold and slew
     - +4.70 (sign-off, top ECO)
     - 0
     - -11.34 ps (sign-off, FF)
     - 0
     - 1 (sign-off routing check)
     - 3,466
     - r35_clean_build.rst
   * - r36
     - top
     - 1ba64ae, 9b70ff9
     - the top's ECO stage on r35's final database closes A0 by clock and data flavours and a pin
       moved with its wire, and every sign-off check passes (DRC in a run of its own); the B0 top,
       written again by rule, fails only the goals that count its four renamed spares, and its
       scan flush fails on them
     - +5.03 (sign-off, top ECO; B0 +5.04)
     - 0
     - +0.46 ps (sign-off, FF)
     - 0
     - 0
     - 3,466
     - r36_top_flavour_closure.rst
