r33: the top rebuilt with spares for 25% growth, and a quieter ECO stage
========================================================================

The top was built again from its floorplan with the spares stage allowing for 25% growth of the
cell area (r32 had allowed 18% and ended at 2.96%). The partition's stages were up to date, so the
top read the views of r32's partition (commit 8430288). Each stage ran on 8 threads. The hand-off's
``shift`` constraints and the top's ECO stage were changed beside the build.

Spares
------

.. list-table::
   :header-rows: 1

   * - stage
     - spare area
     - share
   * - spares stage
     - 108.6 um2 in 96 copies and 81 clusters, against 2,800.8 um2 of cells
     - 3.73% at the stage, 3.01% at a growth of 1.25
   * - final stage (routed)
     - 108.6 um2 in 903 cells
     - 3.13% of 3,466 um2 (r32: 2.96% of 3,483 um2)

``scripts/check_layout.tcl`` on the final stage passes every target it measures: spares 3.13%,
reach 22.3 um, spare flops within 23.0 um (``clk_core``) and 22.6 um (``clk_cfg``), SLVT 16.04%,
channels 11.664 um, highest layer M7, nothing in the notch.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - floorplan to detail placement
     - 12
     - place 9.7 minutes
   * - clock tree
     - 7.0
     - setup +0.59 ps, hold +21.76 ps; port groups rx0 5.6 ps, rx2 25.4 ps and rx3 32.7 ps from the
       mean, rx1 left on the builder's leaves
   * - global route and its repairs
     - 9.3
     - -139.3 ps and -0.43 ps before the repairs (156 slew buffers, 87 resized cells, 9 hold
       buffers, 16 more buffers in the second round), -25.72 ps and -0.15 ps after; r32 took 56.4
       minutes to -58.86 ps
   * - detailed route
     - 87.3
     - 1 violation after 30 iterations, ``rx3_data[16]`` against a VDD via stack as in r28 to r32
   * - final
     - 1.5
     - setup -49.50 ps (TNS -484 ps), hold -26.58 ps

The worst hold path at the final stage runs from ``u_summer2.result[23]``, on the strip's first
region, to the scan input of ``u_summer2.result[14]`` in the corner region. The strip's clock
arrives 179 ps before the corner's at SS:

.. code-block:: text

   785.45 ^ u_summer2.result[23]$_SDFF_PN0_/CLK (SDFHx4_ASAP7_75t_R)
   964.73 ^ u_summer2.result[14]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   -26.58   slack (VIOLATED)

The setup misses are the summers' paths from the corner into the strip, as in r28 to r32.

ECO stage
---------

In r32 the ECO stage's clock balance left the receive ports' registers 29 to 37 ps off the mean,
within the 40.7 ps window, and its repair pass then moved 60 of them to other leaves, because the
move's threshold was 70% of the window. With the 8 hold delay cells at ``u_return6``'s first stage,
whose nets end on a partition pin and so bring the whole partition into the routing window, this
gave the window of 51 nets that did not converge. The stage was changed in four ways (commit
c6cfc4e):

- each port's own leaf buffer (``clkport_*``) is a candidate of the balance, which moves the
  group's 33 registers without a new wire, and a port register past 70% of the window counts at
  half weight in the balance's score;
- a port register moves to another leaf only when it is past the window;
- the balance tries its moves in the order of their last gain, one full sweep first, so that a
  step tries 2 to 7 moves instead of about 60 (2.6 minutes a step before);
- a hold endpoint first takes an earlier leaf within 30 um, where that meets its hold and keeps the
  setup of its own path and the timing of the paths that it launches, before a delay cell is added.

On r32's final database the changed stage moved no port register. Its first version (without the
earlier leaves) added 16 delay cells at ``u_return6`` and left 82 nets to route; the router of its
largest window (71 nets, 178.5 x 225.1 um, with ``u_link6`` inside) stopped while reading the
design:

.. code-block:: text

   Signal 11 received
    2# drt::io::Parser::updateNetRouting(drt::frNet*, odb::dbNet*)
    3# drt::io::Parser::addNet(odb::dbNet*)

The second version moved six endpoints to earlier leaves, added ten delay cells and left 62 nets,
and was stopped before it routed.

On this run's final database the balance took 26 steps (score from -163.2 ps, with a port register
76.0 ps off the mean, to -31.9 ps), the flavour swaps on the worst paths took setup to +4.70 ps,
and two hold flavour swaps left hold at -7.11 ps. The repairs then moved five clock pins to earlier
leaves for hold, added three delay cells, resized one slew driver, moved nine ``u_ingress`` clock
pins over 63 ps of slew to nearer leaves and moved ``rx3_data[16]`` by 0.036 um: 32 nets in three
windows.

.. list-table::
   :header-rows: 1

   * - window
     - nets
     - round 1
     - round 2
   * - 1: 338.8 x 284.5 um over the strip, ``u_link6`` and ``u_link7``
     - 24
     - 1 violation after 30 iterations (50 minutes); the check of the spliced wiring found 39
       violations at the changed nets (end-of-line keep-out on M2, ``clknet_leaf_7_clk_core_column_415``
       among them) and 19 held nets beside them
     - with those 19 nets free: 259, 90, 78, 67, 67 and then 53 violations in iterations 6 to 9
       (39 of them end-of-line keep-out on M6), about 5 minutes an iteration, when the stage was
       stopped after 2 hours 20 minutes
   * - 2: 95.7 x 35.1 um at the west edge
     - 2
     - clean
     -
   * - 3: 156.4 x 39.7 um on the spine
     - 6
     - clean
     -

The stage was stopped so that the session could land; it wrote no database. Not run on r33: the
top's sign-off, flat timing, scan flush, hand-off and layout checks of an ECO database, its B0 stage
and the layer XOR. The signed-off top is still r31's (commit 1ce8f9a).

Hand-off constraints
--------------------

The hand-off now reads each mode's constraints with the case analysis held back until the port
budgets' reference register is chosen, so that in ``shift`` the registers behind the clock gates
stay in the mean (commit 551db47). On r32's partition the ``shift`` files at SS, TT and FF now name
``g_lane1.u_lane1.sample_current[4]``, ``link_data[20]`` and ``u_interp.g_tap[2].low[22]``, the
registers that sign-off names, and keep ``set_case_analysis 1 [get_ports {scan_en}]``.

Other checks
------------

CI (``.ci/run`` in a clean clone with an empty HOME) passed 17 steps in 1,161 s on commit c6cfc4e,
beside the top's ECO stage.

The scan flush of the final stage's netlist, with the r32 partition's netlists, passes on all 17
chains (16 of 4,007 or 4,008 flops on ``clk_core`` and one of 466 on ``clk_cfg``), in 864 s. Its
first run stopped when Verilator's compiler read a generated header of the partition as unterminated
(``Vfce_link___024root.h:5: error: unterminated #ifndef``, ``SCAN FLUSH FAIL``); the header was
whole when read afterwards, and the second run in a new build folder passed.
