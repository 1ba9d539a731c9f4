r27: the top's ECO stage with slew and clock-slew repair
=======================================================

The ECO stage ran again on r24's final database, with two new steps for the misses of r26 and with
trials of the routing that B0 uses. Each step keeps to what the extraction can time: no buffer is
added for slew, since a new net has no parasitics until the next extraction.

Slew: each driver whose net passes 300 ps at SS takes the smallest larger cell of its function and
threshold flavour that meets it, in two rounds. 70 nets were over in the first round and 8 in the
second, which no cell of their kind can drive within the target:

::

   slew: _02042_ from SDFHx2_ASAP7_75t_L, 647 ps, to SDFHx4_ASAP7_75t_L, 545 ps
   slew: net3675 from BUFx3_ASAP7_75t_L, 446 ps, to BUFx24_ASAP7_75t_L, 338 ps
   slew: u_return6.stage_data\[0\] from INVx1_ASAP7_75t_R, 471 ps, to INVx2_ASAP7_75t_R, 271 ps
   slew over 300 ps, round 2: 8 nets

Clock slew: the leaf buffers whose registers pass 68 ps at SS (1.18 times the 60 ps limit at TT,
the ratio that r26 read on the same pins) take SLVT, or a larger SLVT cell:

::

   clock slew: clknet_leaf_21_clk_cfg from BUFx8_ASAP7_75t_L, 74.1 ps, to BUFx10_ASAP7_75t_SL, 63.6 ps
   clock slew: clknet_leaf_4_clk_core_column_79 from BUFx8_ASAP7_75t_L, 70.9 ps, to BUFx8_ASAP7_75t_SL, 65.9 ps

A first version of this step also took the trunk's own nets, whose slew does not count at a register,
and resized eight trunk buffers to BUFx24. It was stopped before routing, and the step now reads
only nets that reach register clock pins.

Trials that were dropped
------------------------

Delay chains by flavour. Swapping the column chains' stages from LVT to SLVT, which keeps every wire,
moved the columns' registers by 43 ps at SS but only 9 ps at FF against the 78 to 83 ps and 57 to
59 ps needed, so the stage still removes the last stages and routes those three clock nets again.

Held routing at the top. The routing of B0, in which only the changed nets are routed and every other
net is held as special wiring, was tried for the A0 ECO:

.. list-table::
   :header-rows: 1

   * - trial
     - nets routed
     - window
     - violations
   * - the 54 nets of r24's ECO report, on its database
     - 54
     - the whole die
     - 873 after the first iteration, 81 after the sixth, 9 minutes an iteration
   * - this stage's changes
     - 187
     - the whole die (the groups' boxes chain along the spine)
     - 2,811 after the first iteration
   * - the same with every net whose M1 to M3 wiring crosses an added or resized cell
     - 854
     - 780 x 290 um
     - 4,409 at 70% of the first iteration

None of these could end within the stage's time, so the A0 ECO keeps its detailed route of the whole
top, now stopped at the level's 30 iterations (r24's stood at 84 to 88 violations from its 28th
iteration to its 64th). B0 keeps the held routing, whose groups of changed nets now get windows of
their own; its partition routes as one group as before.

Outcome
-------

The stage with both new steps ran to its end: 76 cells were resized, and the detailed route of the
whole top fell from 1,941 violations after its first iteration to 675 after its fourth and stayed
there (shorts on M2, M4 and M6 along the spine, around the resized cells). The flow's extraction
then read setup +3.61 ps at SS, hold +14.67 ps at FF and one pin over the slew limit (321.7 ps).
With 675 violations the database cannot pass the rule check, so the ECO stage went back to r24's
(commit 4051746) and the resizing moves to the top's next build, where slew is repaired at global
route on estimates that match the extraction (M6 at the extraction's resistance and capacitance).

.. list-table::
   :header-rows: 1

   * - figure
     - r24's ECO (r26 sign-off)
     - r27's ECO (flow)
   * - pins over the slew limit, SS
     - 31
     - 1
   * - clock slew, TT
     - 62.6 ps
     - not read
   * - router violations
     - 84
     - 675

Revision B0 of the partition ran again through the held-net routing in its new file of its own
(3 rounds, 10 spare cells, 34 nets, 2 held nets moved) and gave SIGNOFF PASS, as in r25. The
top's B0 was tried on r24's ECO database: 29 spare cells, 62 nets, three rounds of held routing
(7, 4 and 3 spacings found by the check, none after the third round, no router violation), in
27.3 minutes. Its flow timing showed only the port paths, since the final step read the SDC before
the extraction; it was not signed off, because the machine was replaced before its GDS was written.
