r34: the top's ECO stage with fewer changed nets, and its window check read again
================================================================================

The top's ECO stage ran again on r33's final database (the partition of r32, commit 8430288), four
times, with the changes below between the runs. Each run took about 20 minutes to reach its routing
step, mostly in the clock balance, on 8 threads.

What the stage changed
----------------------

In r33 the stage routed 32 nets again, and its largest window (24 nets, 338.8 x 284.5 um) held
``u_link6`` and ``u_link7`` whole. Three causes were read from its log and netlist:

- A register whose scan input took a delay cell counted as a changed cell, so all its nets were
  routed again. The data net of ``u_return6.stage_data[1]``, from ``u_link6``'s pin, brought the
  partition into the window. A cell that keeps its master and place now routes again only the nets
  of the pins that changed.
- Endpoints at +1.1 to +3.7 ps, already met, were repaired up to the 4 ps margin by five clock pin
  moves, whose leaf nets made the largest window. An endpoint is now repaired only below 1 ps, and
  then to the margin, since a net that keeps its wires keeps its slack to 0.1 ps.
- The 12 ps margin at the registers that a partition output reaches is set on their clock pins and
  so also reached their scan inputs, whose paths start at a top register. The repairs now count it
  only on paths that start in a partition.

The first run of r34 still added a delay cell at ``u_return7.stage_data[8]`` (from ``u_link7``,
-5.15 ps with the margin) and resized net3107's driver for slew (BUFx2 to BUFx3, 337 ps). Its
window of 7 nets over ``u_link7`` (295.1 x 282.0 um) routed with 1 violation, the window check found
17 end-of-line and corner spacings, all at net3107's two nets, and the second round stood at 53
and then 44 violations (21 end-of-line keep-outs on M6) when the run was stopped. A trial of a
slower flavour on ``u_link7``'s clock trim instead of the delay cell gave 3.6 ps at the endpoint,
against 9.2 ps needed, and was dropped. The slew repair now tries a faster flavour of the same
cell first, which keeps every wire: net3107's BUFx2 from LVT to SLVT gave 315 ps, under the
318 ps limit.

Window check
------------

The second run routed 9 nets in three windows, none with a partition, in three rounds. The check
of the spliced wiring found 5, then 2 and 2 corner spacings, yet the stage reported "0 violations
left" and wrote its database, with setup +4.60 ps and hold +0.45 ps on its extraction. The check
kept its report through a loop variable that an inner loop overwrote, so the report that the
stage counts held only net names. With the loop variable renamed the count is right. The same
check serves both B0 stages.

A sign-off run on that database (``-D stage=r34a_eco``, not recorded) confirmed the three corners:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 2435 s
           fail rules/Corner_Spacing/M3: 3 in .../routing/violations.txt: clkport_tx1_leaf and
           stream1_data[7] at 375.543 210.841 um, net3349 and net7781 at 556.875 203.405 um, ...
   FAIL  clocks       15 of 16 items passed, 1655 s
           fail port_skew/func/SS/clk_core: 0.050731 ns (at most 0.04069),
           u_return7.stage_data[1]$_DFF_P_/CLK at 0.8519, mean 0.9026; 1 of 215 port registers over

Every other check that it reached passed: lock, size, structure, design, equiv, crossings, rtl,
bench, coverage, grid, electrical, parasitics, placement, slack, corners, macros, gatesim,
constrained, exceptions, sdc, power, lvs and ir. It was stopped during its rule check (DRC) and
before the levels check, so those two were not read.

The port register missed is the first register of scan chain 15, which ``scan_in[15]`` reaches
through six repeaters. The stage's search for port registers followed four, the depth that the
tree stage reads, so the balance never saw it. The ECO stage now follows twelve; the tree stage's
file is left as its build read it.

The stream1_data[7] corner stayed through all three rounds because a near net that crosses its
window's edge cannot stay a routed net there and was held as special wiring, from which the router
keeps no corner spacing. Such a net's M2 and M3 shapes are now grown by the 20 nm of that rule.
In the third run this cleared the corner in the second round, but the third round moved
``net4016``, a near net kept as a routed net, into 8 new violations with held nets, and the
stage's second pass, which routes the named nets again as changed nets, found 772 at its first
check. It was stopped. For the top the routing steps now keep every near net held and grown
(``ECO_HOLD_NEAR``), so the router moves no held net. The B0 stages keep the earlier rule.

The partition's B0 stage ran again with the corrected check and the grown crossing nets: four
rounds, 10 spare cells, 35 nets, setup +5.39 ps and hold +3.45 ps, and its DEF is the same file,
byte for byte, as r32's, whose sign-off run passed.

Fourth run
----------

With port registers found through twelve buffers (672 of ``clk_core`` and ``clk_cfg``, 437 before),
the clock balance took its 40 steps and ended with the worst port register 32.2 ps from the mean.
Threshold swaps then gave setup +3.96 ps and hold -11.34 ps. One earlier leaf
(``return_data[216]``, from -2.12 ps), two delay cells (``u_summer2.result[14]`` scan input, from
-11.34 to +11.12 ps, and ``return_data[204]``, from +0.95 to +13.24 ps), net3107's flavour swap, the
nine clock-slew moves of r33 and the pin move of ``rx3_data[16]`` left 11 nets in three windows
(121.0 x 98.0, 121.7 x 38.4 and 30.7 x 30.5 um), none with a partition.

.. list-table::
   :header-rows: 1

   * - round
     - router
     - check of the spliced wiring
     - held nets named
   * - 1
     - 0
     - 15 (end-of-line keep-outs on M4 at ``u_return6.stage_data[12]``, net7781; corner spacings)
     - 7
   * - 2
     - 0
     - 6 (M1 spacing at ``clknet_leaf_12_clk_core_corner``, M3 corner and M4 end-of-line at
       ``u_return6.stage_data[12]``)
     - 2
   * - 3
     - 1
     - 14, among them a short of ``u_return6.stage_data[12]`` with VDD on M4
     - 4

The grown shapes cover the corner rule on M2 and M3 only, and most of what the check found is the
end-of-line keep-out on M3 and M4, which the router does not keep from special wiring either. The
stage was stopped at the start of its second pass so that the session could land; it wrote no
database that passes the routing check.

Not run in r34: a full sign-off of a top ECO database, flat timing, scan flush, hand-off and
layout checks on one, the top's B0 stage and the layer XOR. CI (``.ci/run``, clean clone, empty
HOME) passed 17 steps in 1,266 s on commit ffaed0a, beside the fourth run.

.. list-table::
   :header-rows: 1

   * - figure
     - r33
     - r34
   * - changed nets
     - 32
     - 9 to 11
   * - largest window
     - 338.8 x 284.5 um, two partitions
     - 193.5 x 221.3 um with ``u_link7`` (second run); 121.0 x 98.0 um, none (fourth)
   * - setup, hold after the stage's repairs (flow)
     - +4.70 ps, -7.11 ps before delay cells
     - +4.60 ps, +0.45 ps on the routed second run
   * - spacings left at the changed nets
     - 53 (router, second round)
     - 3 (second run), 14 and 1 (fourth run, third round)
