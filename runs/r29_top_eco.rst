r29: the top's ECO stage on the final extraction, routed in windows
===================================================================

The top's ECO stage was written again as a stage of its own (``flow/despina_fce/eco.tcl``) and run
on r28's final database. It reads the flow's extraction, which is the one that sign-off reads: on
r28's final stage both gave setup -42.13 ps at SS and hold -4.81 ps at SS on the same path, and
hold at FF -12.54 ps against sign-off's -12.72 ps. Its margins therefore only cover the wires that
it routes again (setup 3 ps, hold 4 ps, slew 300 ps against the 320 ps limit). The partition's
stage is unchanged.

Repairs
-------

Each repair is aimed at one miss of r28's sign-off, and each keeps to cells and pins whose wires
the stage can route again in a small window:

.. list-table::
   :header-rows: 1

   * - miss (r28 sign-off)
     - repair in this stage
     - flow figure after the repair, before routing
   * - setup -42.1 ps, 16 endpoints in ``u_summer3``
     - 16 threshold swaps on the worst paths (-42.13 to -29.32 ps), then ``repair_timing`` with
       sizing only: 26 cells, 2 sized up and 24 threshold swaps
     - +3.73 ps after the sizing
   * - hold -12.7 ps at FF on transmit inputs, -4.8 ps at SS on two strip registers
     - a delay cell at each endpoint under +4 ps, the smallest that meets it without costing setup:
       7 HB2xp67 on ``tx0_data`` inputs, 4 HB1xp67 at ``return_data`` and one at a scan input
     - every endpoint at +4.0 ps or more (the cells gave +4.4 to +16.0 ps)
   * - slew, 23 pins on 7 nets up to 474.6 ps
     - each driver over 318 ps takes the smallest larger cell of its kind that meets 300 ps
       (two SDFHx1 to SDFHx2, INVx2 to INVx3, four BUFx3 to BUFx5 to BUFx16f); ``net4573``, which
       no BUFx24 brings under 362 ps, keeps its driver and its six loads take a BUFx4_ASAP7_75t_L
       midway
     - none over 318 ps but the split net, which is timed on estimates until extracted
   * - port skew, 75.9 ps at SS on 2 of 215 port registers
     - the two (``column_wr_data[248]`` and ``u_return6.stage_data[23]``, chain ends at the strip's
       west end) move to the corner's leaf 47, whose registers sit at the mean
     - extracted after routing
   * - clock slew 83.7 ps at TT on 2 pins of ``clk_cfg``'s leaf 24
     - ``u_status.acknowledge_sync`` and ``u_status.first_word[20]``, 118 um from their leaf's
       driver, move to leaf 21, 6 um away, whose registers sit within 20 ps of theirs
     - extracted after routing
   * - 9 router spacings at the notch
     - their 5 nets are routed again
     -

Tool behaviour met on the way
-----------------------------

Each of these stopped a first version of the stage, and the stage now works around it:

- ``repair_timing -setup`` stopped with signal 11 in ``grt::GlobalRouter::addDirtyNet`` from a
  size-up move unless the global router's incremental mode had been started. In that mode every cell
  whose master changes, a threshold swap too, loses the wires of all its nets, and ending the mode
  routes them again globally. The stage starts the mode and never ends it, and the nets whose cells
  only changed flavour (119 in this run) take their wires back from the routed DEF that the pass
  started from.
- ``repair_timing -hold`` and ``insert_buffer`` legalized all 24,546 cells of the top at once
  (``Diamond Move Success: 24546``), which took the wires of 215 nets that the stage had not
  changed. Delay cells and the split buffer are therefore made in the database, and only the added
  and resized cells are legalized, each a site clear of its locked neighbours.
- ``get_fanin`` stopped with signal 11 in ``sta::Sta::findFaninPins`` on this netlist, so the port
  registers are found by walking the database from each port through at most four cells.
- In a routing window, a cell or partition standing out of the window, and supply straps reaching
  past it, stopped the global router with signal 11 (``findInstancesObstructions``,
  ``applyNetObstruction``). The routing step of ``flow/eco_route.tcl`` now leaves such cells out
  and keeps their obstructions and pins, the supply wiring and the held nets' wiring as blockages and
  special wiring cut to the window. A group whose net reaches a partition's pin takes the whole
  partition into its window. Revision B0 of the partition, which routes through the same step, was
  built again with it and gave SIGNOFF PASS with r28's figures (setup +8.1 ps, hold +7.7 ps).

Routing in windows
------------------

After the repairs, 230 nets had to be routed again, 111 once the flavour-only cells' nets had their
wires back. They fell into two groups. The 32 nets at the west edge (the transmit inputs' delay
cells) routed in a window of 154 x 36 um with no violation. The other 79, around the corner region
and the strip, took a window of 442 x 261 um, because two status nets of the changes
(``link_enabled[6]`` and ``frame_cycles[127]``) reach the pins of ``u_link6`` and ``u_link7``:

::

   eco: group 0, 79 nets, window 441.5 x 261.0 um at (387.9, 2.2)
   eco: group 1, 32 nets, window 154.3 x 36.2 um at (-14.0, 188.6)
   [INFO DRT-0199]   Number of violations = 942.     (first iteration, group 0)
   [INFO DRT-0199]   Number of violations = 51.      (30th)
   eco: check: 133 violations at the changed nets in 35 windows of 20 um
   eco: pass 1, round 1: 51 route violations, 80 held nets beside them

The check of the spliced wiring found 133 spacings beside held wiring that the router's own check
had passed (63 corner spacings, 25 end-of-line keep-outs, 20 shorts, 18 metal spacings, 7 others;
79 on M3, 29 on M2, 22 on M4). The second round routed those 80 held nets as well and grew from 220
violations at its 16th iteration to 1,641 at its 26th, and was stopped after 2 hours and 20 minutes
of the stage. No ECO database was written, so r28's final stage remains the top's best.

The changed nets lie where the top is most crowded: the corner region and the strip, whose cells
stand between the return stages' wiring, the summers and the notch. The resized drivers (BUFx16f
for a BUFx3) and the delay cells land under held wires, and the router can only reach their pins by
moving wiring that the window holds. Two of the 9 router violations of r28 came back in the window
(``net4412`` against the notch's M3 guard strip, 13 nm at the end of an M3 wire below the topmost
M4 track), as they had in the route of the whole top.

What follows
------------

Setup nearly closes without new wiring: the threshold swaps and the resizer's own swaps took it
from -42.13 to +3.73 ps with two cells sized up. A trial on the same extraction with flavour swaps
alone (the resizer held to ``-sequence vt_swap``) stopped at -18.86 ps after 79 swaps, so the two
size-ups in ``u_summer3`` (an AO21x1 driving 20.4 fF to ``result[1]``) and their nets' wiring are
needed. The other misses need
cells and wires in the crowded corner and strip, which neither a route of the whole top (r24, r27,
r28) nor a route in windows (this run) could finish. They belong in the stages that cause them, as
the closure plan has it: the clock tree balanced on global-route parasitics, the chain ends and the
status registers on leaves near the mean, hold margin at the transmit inputs, and slew repaired at
global route with the strip's long nets buffered there. The next build of the top starts from its
clock tree stage with those changes.

What was not run: the top's ECO database, and so its sign-off, revision B0 of the top and the
layer XOR. The partition's B0 was built and signed off again (SIGNOFF PASS). CI passed in 642 s
(10.7 minutes) from a clean clone of commit babf33e with an empty HOME, 17 checks.
