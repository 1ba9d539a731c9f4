r10: fce_link on the outline of RTL freeze
==========================================

The partition was built again from synthesis on the frozen RTL, in the outline that RTL freeze
derived from r07 (156.384 x 200.88 um, 4.752 um narrower), with the rewritten spares stage, every
port buffered in the placement repair stage, and the ECO stage of r09 (a tie cell for each group of
eight spare inputs, hold repaired with 15 ps of margin). Stages and their times on 8 threads, on a
machine that ran the top's stages beside them:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 4.5
     - 57,858 cells, as in r07
   * - spares
     - 0.4
     - 28 clusters, 3.01% of cell area, every sampled point within 23.1 um of a cluster centre
   * - global placement
     - 12.5
     -
   * - placement repair
     - 1.1
     - WNS +0.26 ps, no violating endpoint; SLVT 5,249 of 61,523 cells
   * - clock tree and repair
     - 4.5
     - setup -20.8 ps (TNS -22 ps), hold +13.5 ps, 48 hold buffers
   * - global route and repair
     - 6.5
     - no overflow; setup -94.8 ps repaired to -19.5 ps (TNS -468 ps), hold +15.0 ps, 352 hold
       buffers
   * - detailed route
     - 82.0
     - 14,405 violations after the initial route, 0 after 23 iterations
   * - final
     - 2.6
     - setup -9.0 ps (TNS -86.7 ps), hold +4.7 ps on the flow's extraction; 0 antenna
       violations; 5 pins over the 320 ps slew limit (374 ps at worst)

ECO stage
---------

The ECO stage added 516 tie cells to the spare clusters, repaired 17 setup endpoints and put 322
hold buffers on 316 endpoints, 842 cells in all. Its detailed route of the changed nets went from
2,376 to 340 violations in two iterations and then stopped in the third, as in r09, this time on
two scan inputs that the repair had not touched:

::

   [ERROR DRT-1231] Pin u_interp.g_tap\[5\].window\[114\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_interp.g_tap\[4\].ramp_real\[14\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 130 DRT-1231

The stage's retry, written after r09, matched the pin in the error's message, but the message holds
only the number, so the stage failed without a retry. It now reads the pins from the router's own
lines (``utl::teeStringBegin``). On the second run the router stopped at the same point on the
second pin alone, after the first pin's net had been routed again. That pin's net was now the new
hold buffer's own, with no wire to remove, so the pin itself had lost its access points: the
stage had legalized with every cell free to move, and the hold buffer stood against the flop. The
run was stopped before its third try.

The stage now keeps every cell that the repair did not add or change locked through legalization,
gives the changed cells a site of padding on each side, and reroutes the nets of every pin that
the router names. Its first route iteration on the same changes then read 485 violations at 60%,
where the earlier runs had read about 1,400.

That rerun's route had reached 955 violations after its first pass and 542 at 80% of the next
iteration when this record was written, with no DRT-1231. It had not finished, so the partition of
this pass has no ECO database, GDS, views or sign-off run yet, and its final stage above is its
best measured state.
