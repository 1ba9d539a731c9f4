r11: despina_fce on the partition's early views
===============================================

While the partition of run r10 was being routed, the top was placed and given its clock tree on
views written from the partition's clock tree stage (``make fce_link-abstract ABSTRACT_SOURCE=cts``).
Those views carry placement parasitics, so the figures below judge the top's floorplan, placement
and tree, not its final timing. Each change that followed is in the top's own files, and the top's
second pass (r12) was built with all of them on the routed partition's views.

The frozen RTL had two changes for this pass, each from a report of r08: the last transmit fan-out
stage and a register stage of the write bus in each of the five partition columns (r08 read
-1,330 ps into ``u_link7/cfg_wr_valid`` and -427 ps on the fan-out into ``u_link6`` and ``u_link7``
on global routes), and top scan segments cut open next to their partition's first scan input (r08
read -863 ps into ``u_link6/scan_in[4]``). The top then synthesized to 20,069 cells (18,512 in r08).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - placement repair, SS
     - +13.3 ps (r08: -1,232 ps into ``scan_out[1]`` before the scan outputs left func timing)
   * - after the clock tree and its repair
     - setup +2.6 ps, hold +2.0 ps, 952 hold buffers
   * - clock insertion at SS, top registers
     - 884 to 1,024 ps, mean 933 ps (spare flops up to 1,103 ps)
   * - partition clock pins at SS
     - 479 to 608 ps, so partition flip-flops at about 794 to 923 ps
   * - global route, 20 and then 20 more congestion iterations (20 minutes)
     - overflow 91, setup -685 ps and hold -505 ps before repair

The tree builder balanced the register tree against the partitions' insertion (258 to 373 ps in
the views) with nine delay buffers at its root, 220 ps in all, so the top's registers sit near
930 ps. Top registers now spread over 140 ps, against about 540 ps in r08.

Global routing was stopped in its repair. Three short probes on the same placement, each with three
congestion iterations, found the cause of the timing loss:

.. list-table::
   :header-rows: 1

   * - probe
     - overflow
     - setup, hold on global routes
   * - clock wires on M3 to M7 (as r08)
     - 1,169
     - -157 ps, -125 ps
   * - clock wires on M6 and M7
     - 1,102
     - -63 ps, -92 ps
   * - M6 and M7, placement density 0.45, receive pins at 1.152 um
     - 1,206
     - -76 ps, -49 ps

The tree is estimated on M7's resistance (12.5 ohm/um), and global routing had put parts of its long
branches on M3 to M5 (19 to 36 ohm/um). The top's clock wires now stay on M6 and M7.

Overflow sat at the foot of the notch's corner, over the north edge of B4 between x = 540 and
600 um, on M6 (about 75% of it) and M2 to M4. There the nets between the corner region and the
strip under the notch (receive outputs of ports 2 and 3, returns of links 6 and 7, the column
stages of B4 and B5) turn across the half-height spine, where M6 is the only horizontal layer over
the partition. A third of it was on gcells of zero capacity under the M6 straps. The lower placement
density and wider receive pin pitch spread the summers in the corner region (their cells had filled
bins of 10 um to 58%) but left the overflow as it was. With the clock on M6 and M7 the full global
route ended with 260 overflows, 239 of them on M6, and its repair stalled in the router's maze
search after every inserted buffer.

M6 and M7 then kept all their tracks in global routing (they had 10% held back), which took the
short probe from 1,206 to 441 overflows:

.. list-table::
   :header-rows: 1

   * - global route of the top (clock on M6 and M7)
     - held back on M6, M7
     - overflow
     - runtime
     - setup, hold before repair
     - after repair
   * - full, 20 + 20 congestion iterations
     - 10%
     - 260
     - 19 minutes, repair stopped after 10 more
     - -186 ps, -141 ps
     - not reached
   * - full
     - none
     - 0
     - 3 minutes, 21 with repair
     - -87 ps, -42 ps
     - -58 ps (TNS -92 ps), +14 ps, 209 hold buffers

That global route is the one that the top's second pass (r12) routes.
