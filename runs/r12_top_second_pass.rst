r12: despina_fce routed, the second pass
========================================

The top was built on the RTL of commit b3a36c8 (column stages), with the flow of r11: scan segments
cut open beside their partition, clock wires on M6 and M7, M6 and M7 not held back in global
routing, placement density 0.45 and receive pins at 1.152 um. Its floorplan, placement, clock tree
and global route used the partition views of r10's clock tree stage, which were written while the
partition was still being routed (run r11). Stages and their times on 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 1.8
     - 20,069 cells (18,512 in r08), of them 630 in the five column stages
   * - spares
     - 0.5
     - 81 clusters, 3.07% of cell area, every sampled point within 23.1 um of a cluster centre
   * - global placement
     - 14.0
     - 165 output registers moved next to their pins
   * - placement repair
     - 0.6
     - WNS +1.7 ps, no violating endpoint
   * - clock tree and repair
     - 2.8
     - setup +3.1 ps, hold +7.2 ps
   * - global route and repair
     - 20.8
     - no overflow (3 minutes); setup -86.9 ps and hold -42.3 ps repaired to -58.3 ps (TNS -92 ps)
       and +14.1 ps, 209 hold buffers
   * - detailed route
     - 86.5
     - 6,987 violations after the initial route (24 minutes), 711 after the first iteration, 3 after
       the sixth, 1 after the 64th
   * - final
     - 1.9
     - setup -51.0 ps (TNS -959 ps), hold -12.0 ps on the flow's extraction; 0 antenna violations

The router's one violation is an M4 spacing between ``u_summer2.result[28]`` and the notch's
routing blockage at (553.5, 247.7), beside the receive pins on the notch's west edge. The blockage
is no drawn shape, so the DRC deck does not see it.

The initial route's violations were M2 end-of-line keep-outs (1,515), rechecks (1,223) and shorts
(577) in the channels, and 366 shorts on M6, and they fell as in the partition. In r08 the same
route had been stopped with 4,156 violations in its first iteration, at 63 overflows.

ECO stage
---------

The ECO stage (the version before the locked legalization of r10) added 117 tie cells to the spare
clusters, repaired setup from -51.0 ps to -4.2 ps on one endpoint (``u_ingress.edge1_data[24]``,
the transmit input budget) and put 185 hold buffers on 202 endpoints, 352 cells in all. Its route
went from 1,564 violations after the first pass to 94, 72 and 3, and then held at 1 through the
stubborn-tile iterations, the same spacing to the notch's blockage as above; it was at iteration 39
of 64 when this record was written and had not finished. The top of this pass therefore has no
ECO database, GDS or sign-off run yet. Its layout targets pass on the final stage's database
(``scripts/check_layout.tcl``): SLVT 15.49% of 23,644 cells, channels of 11.664 um, routing up to
M7 and nothing in the notch, spares 2.71% of cell area with every point within 22.4 um and every
register within 23.6 um (``clk_core``) and 23.1 um (``clk_cfg``) of a spare flop.

The partition's views were those of its clock tree stage throughout, so the top's tree, repair and
ECO are balanced to them. Views from placement parasitics can differ from the routed partition's by
tens of picoseconds of clock latency, and that difference is still to be measured on this design.
