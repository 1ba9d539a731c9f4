r28: both levels rebuilt from a clean checkout, the top with kept reset registers
===============================================================================

Every result was built again from the committed files on a new machine with an empty build folder,
each stage on 8 threads. The partition's RTL and flow are those of r21. The top takes a reset
register for each partition (flat timing of r26), global-route estimates with M6 at the resistance
and capacitance of the extraction, a clock tree estimated with each direction's own layer, clock
leaves checked for slew after the tree, and a second repair round at global route.

Partition
---------

The partition repeated r21 figure for figure, so the flow repeats at 8 threads on this machine as
it did on the last, and it ran 2.6 times faster.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result (r21's were the same)
   * - synthesis
     - 1.9
     -
   * - floorplan to spares
     - 0.5
     -
   * - global placement
     - 5.0
     -
   * - placement repair
     - 0.4
     - setup +22.14 ps; SLVT 5,722 of 62,082 cells
   * - clock tree and repair
     - 2.2
     -
   * - global route and repair
     - 4.3
     - setup -49.29 ps and hold -12.13 ps before the repair, -8.56 ps and +2.24 ps after it
   * - detailed route
     - 32.8 (22.7 GB)
     - 0 violations
   * - final
     - 1.2
     - setup -2.98 ps, hold +9.29 ps
   * - ECO
     - 2.3
     - 5 threshold swaps, setup +8.11 ps, hold +9.29 ps
   * - GDS and views
     - 1.8
     -
   * - revision B0 (held-net routing)
     - 19.5
     - 10 spare cells, 34 nets, 2 held nets moved, as in r25

``signoff run signoff/fce_link.toml`` gave SIGNOFF PASS in 27 minutes with 6 workers (29 checks,
record within 2% of runs/signoff.csv), and ``signoff run signoff/fce_link_b0.toml`` gave SIGNOFF
PASS with 5 workers beside it (30 checks, its frozen table, goals and record among them):

::

   SIGNOFF PASS fce_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fce_link_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The seven proofs of the partition's surviving mutants (``make mutant-proofs``) all gave PROVED, and
their six bad inputs (``make mutant-proofs-case``) all failed, on this machine.

Top
---

Synthesis kept the eight ``g_link_reset[*].link_rst_q`` registers. Placement repair read setup
+32.6 ps (r22: +9.7 ps, where the merged reset register was among the worst paths).

Two trials ran the top's clock tree and global route on the partition's clock-tree-stage views
while the partition was routed:

.. list-table::
   :header-rows: 1

   * - trial
     - global route, after the constraints' reference
     - what it showed
   * - M6 at the extraction's figures, tree on M7's
     - setup -141.9 ps, hold -17.7 ps
     - the strips' registers 95 ps after the corner's; ``clktrunk_east_3`` (BUFx24 at the east arm's
       node) 155 ps; leaves swapped inside the incremental routing stopped the repair with EST-0104
   * - tree estimated with M6 along the spine and M7 across
     - setup -95.9 ps, hold -2.3 ps; after the repair -22.8 ps and +7.4 ps
     - the balance after the tree within 19 ps of the partitions' flops at both corners; 31 hold
       buffers after the tree where r24 took 2,098

CI
--

``.ci/run`` from a clean clone of commit 154c941, with an empty HOME, passed every step in 918 s
(15.3 minutes), while the top's detailed route ran beside it on 8 threads. Its longest steps were
the top's lock, design, bench, coverage and mutants (916 s) and the partition's flow through global
placement (714 s, 12.5 to 17.2 minutes on the previous machine).

The build itself ran on the partition's routed views:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - placement, from floorplan to detail
     - 7.4
     - setup +32.6 ps
   * - clock tree and repair
     - 3.6
     - clock leaves ``clknet_leaf_23_clk_cfg`` (73.3 ps at SS) and ``clknet_leaf_24_clk_cfg`` (86.6 ps)
       to BUFx10 and BUFx24 SLVT (61.2 and 63.1 ps); setup +7.6 ps, hold +10.5 ps, 31 hold buffers
   * - global route and two repair rounds
     - 47.4
     - see below
   * - detailed route
     - 56.6 (13.0 GB)
     - 9 violations after the 30th iteration
   * - final
     - 1.1
     - setup -42.13 ps (TNS -202 ps), hold -16.31 ps; 23 pins over the slew limit, 474.6 ps at worst

Global route. On the routes, with the port budgets' reference chosen, setup read -94.8 ps and
hold -12.9 ps. The first round's repair buffered 154 nets and resized 96 cells for slew (198
violations), met setup (+0.98 ps) and hold (+10.39 ps, 34 buffers), and the new step then sized up
the drivers of 86 nets still over 256 ps, 48 of them the inverters that drive the partitions'
write bus (``column_wr_addr`` and ``column_wr_data`` bits, INVx2 to INVx5, 265 to 509 ps, to INVx13
at most).
Routed again at the end of the round, the repaired nets read 22 pins over the limit (543 ps at
worst) and the second round repaired them, but once its own nets were routed again the stage
ended at setup -113.5 ps, TNS -885.8 ps, hold +2.19 ps, and 23 pins over the limit. The rounds do
not converge, because each round's new routes are longer than the estimate that its repair used.

The partitions' input pins have no slew limit in their timing views, so ``repair_design`` leaves
the write bus's inverters alone and sign-off does not judge those pins either; the new step reads
them, and INVx13 still leaves ``column_wr_data[258]`` and ``[265]`` near 430 ps on the routes.

Clock on the routes. A global route of the saved database, read with the same estimates, puts the
strip's registers about 75 ps after the corner's (strip_731: 1,063 ps against 991 ps at SS), and
the receive port groups ``rx2`` and ``rx3`` at 1,063 and 1,082 ps. The east arm's nets read more
on the routes than on the tree's estimate:

.. list-table::
   :header-rows: 1

   * - net
     - wire capacitance, tree estimate
     - wire capacitance, global route
     - stage delay, tree estimate
     - stage delay, global route
   * - ``clktrunk_east_2_net`` (drop down the channel)
     - 40.6 fF
     - 54.0 fF
     - 41.1 ps
     - 40.1 ps
   * - ``clktrunk_east_3_net`` (node to the east taps and the strip's chains)
     - 56.7 fF
     - 65.2 fF
     - 105.1 ps
     - 155.8 ps

The columns were not off: on the final extraction the ECO stage found every column's registers
within 17 ps of the corner's and trimmed no chain (r24 trimmed all three, by 78 to 83 ps).

A trial set the chains again on the global routes, outside the incremental routing: the taps of
the two eastern partitions read 670.9 and 691.8 ps against 628.9 to 648.6 ps for the others, so
the balance lengthened every other trim and root by one to three stages. The repair that followed
stopped with EST-0104, as the chains set inside the incremental routing had in r22, so this way is
closed as well; balancing the tree on global-route parasitics belongs in the tree stage itself.

ECO stage. On the final extraction no column chain needed trimming. 30 threshold swaps on the worst
paths took setup from -42.1 to -29.3 ps, the setup repair resized 19 cells (+0.098 ps), and the
hold repair left ``u_ingress.edge0_data[6]`` at -9.47 ps with 17 buffers (RSZ-0064). The detailed
route of the whole top then stopped on DRT-1231 at ``u_summer0.product_sum_i[16]$_DFF_P_/D``, a
net that the stage had not marked as changed, started again with that net's wires destroyed, and
stood at 129 violations (spacing on M1 to M3, 13 shorts) from its 3rd iteration to its 6th, where
the final stage had left 9. It was stopped there, and sign-off judged the final stage
(``-D stage=final``).

Sign-off of the top's final stage
---------------------------------

``signoff run signoff/despina_fce.toml -D stage=final`` (8 workers, out build/signoff/despina_fce_final):

::

   FAIL  slack        29 of 36 items passed, 665 s
           fail setup/func/SS: -0.042128 ns (at least 0), u_summer3.product_sum_q[15]$_DFF_P_/QN to u_summer3.result[1]$_SDFF_PN0_/D; 16 of 6712 endpoints miss
           fail hold/func/SS: -0.004806 ns (at least 0), u_return6.stage_data[25]$_DFF_P_/QN to return_data[217]$_DFF_P_/D; 2 of 6702 endpoints miss
   FAIL  clocks       12 of 16 items passed, 848 s
           fail port_skew/func/SS/clk_core: 0.075925 ns (at most 0.04069), u_return6.stage_data[23]$_DFF_P_/CLK at 0.8339, mean 0.9099; 2 of 215 port registers over
           fail slew/func/TT: 83.708 ps (at most 60), u_status.acknowledge_sync$_DFF_P_/CLK; 2 of 2990 pins over
   OPEN  electrical   7 of 13 items passed, 664 s
           fail slew/func/SS: 23 pins over; worst _18575_/A 0.4746 ns (at most 0.32)
   FAIL  routing      5 of 6 items passed, 1158 s
           fail rules/Metal_Spacing/M3: 9 in .../routing/violations.txt: VDD and rx3_data[16] at 705.809 208.187 um, net3602 and obstruction at 553.725 208.380 um, ...
   PASS  ir           2 of 2 items passed, 880 s
   PASS  lvs          7 of 7 items passed, 984 s

IR drop read 1.20% on VDD and on VSS (7.59 mV) at 593 mW, the partitions' power included, against
the top's 2.0%. Equivalence, crossings, power, coverage, the RTL and gate-level benches, mutants,
parasitics, grid, corners, macros, constraints, exceptions, placement and the SDC checks passed.

Project checks on the final stage: scan flush passed on all 17 chains of the top and the 8 of the
partition, the four-state simulation and the reset-path check passed, and every layout target
passed (top: SLVT 17.16%, nothing above M7 or in the notch, spares 2.70% with every point within
22.3 um of a cluster, spare flops within 22.9 um on ``clk_core`` and 21.4 um on ``clk_cfg``,
channels at most 11.664 um). Flat timing on the flow's final extraction:

::

   FAIL func setup between registers: worst slack -149.1 ps, TNS -419.1 ps over 19 endpoints
     -149.1  column_wr_data[288]$_DFFE_PP_/QN -> u_link7/cfg_data_in[32]$_DFFE_PP_/D
      -42.1  u_summer3.product_sum_q[15]$_DFF_P_/QN -> u_summer3.result[1]$_SDFF_PN0_/D
   FAIL func hold between registers: worst slack -4.8 ps (SS), -5.2 ps (FF) over 2 endpoints
   PASS shift setup between registers (SS and FF)

The partitions' resets, which failed by 69.7 ps in r26, no longer appear. The write bus's worst
path ends in ``u_link7``, the partition farthest east, behind an inverter that the global-route
step had sized up to INVx13 and whose net still read about 430 ps at the partition's pin, which
carries no slew limit in the partition's views.

.. list-table::
   :header-rows: 1

   * - figure
     - r26 (r24's ECO database)
     - r28 (final stage)
   * - setup, SS
     - +0.95 ps
     - -42.1 ps
   * - hold
     - +15.2 ps (FF)
     - -12.7 ps (FF), -4.8 ps (SS)
   * - port skew, SS
     - 28.3 ps
     - 75.9 ps on 2 registers
   * - slew pins over, SS
     - 31 (472 ps)
     - 23 (474.6 ps)
   * - clock slew pins over, TT
     - 16 (62.6 ps)
     - 2 (83.7 ps)
   * - IR drop
     - 0.54%, without the partitions' power
     - 1.20% with it
   * - flat timing, func SS setup
     - -69.7 ps (merged reset)
     - -149.1 ps (write bus into u_link7)
   * - hold buffers after the tree
     - 2,098
     - 31

The two pins over the clock slew limit hang on ``clknet_leaf_24_clk_cfg``, which the leaf step
had already swapped from BUFx8 to BUFx24 SLVT: its buffer stands at y = 175.8 um among the FIFO
entries and spare flops at y = 207 to 212 um, and ``u_status.first_word[20]`` and
``u_status.acknowledge_sync`` hang on it from y = 92.6 um, 83 um away, where the placement
estimate of the tree stage had passed them.

Run time
--------

Wall-clock times of this run, with other runs beside each stage:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - partition, synthesis to its views
     - 53
   * - partition sign-off, A0 and B0 (side by side, after B0's stage of 20)
     - 60
   * - top, clock tree to final
     - 109 (global route 47, detailed route 57)
   * - top ECO stage, stopped
     - 45
   * - top sign-off of the final stage
     - 70 (67 of them in the DRC deck)

One ``make signoff`` along these steps would take about 53 + 109 minutes to the top's final stage,
then the top's ECO, sign-off and revision B0 and their checks. At this run's figures that is
close to or over the six hours that the release needs, and the top's global route (47 minutes
with its two rounds, 12 in r24 on the slower machine) and ECO route are the steps to shorten.

The run ended after 70 minutes, 67 of them in the DRC deck, which ran on 706 of the die's 3,528
windows and found no error beyond the rules that stock blocks break:

::

   PASS  drc          3 of 3 items passed, 3997 s
           note: the deck ran on 706 of the die's 3528 windows; --seed draws others
           fail hold/func/FF: -0.012722 ns (at least 0), tx0_data[17] to u_ingress.edge0_data[17]$_DFF_P_/D; 9 of 6702 endpoints miss
   SIGNOFF FAIL despina_fce (not signed off): 24 passed; failed: routing, slack, clocks, levels; open: electrical, record

``levels`` failed only on a pending row that nothing failed under any more, and that row is
removed. Hold at FF fails on the transmit inputs as well, where the ECO stage's hold repair had
left -9.5 ps on its extraction and the final stage is what sign-off judged.

A last trial at global route gave the partitions' input pins the library's 320 ps by
``set_max_transition`` ahead of the repair, so that ``repair_design`` would buffer the write bus.
The command stopped the stage (``[ERROR STA-0100] unsupported object type Pin.``), since the
constraint takes only ports, clocks and designs, so the limit has to come with the partition's
timing views.

Revision B0's stage of the top ran as a trial on the final stage (``make despina_fce-b0
despina_fce_LAST_STAGE=final``), to see that it still fits the rebuilt top: it used 29 spare cells
and routed 60 changed nets with every other net held, in three rounds (5, 2 and then 0 held nets
too close to the changed nets, no router violation), in 13.1 minutes. Its flow timing is A0's
(setup -42.4 ps). It was not signed off, since its A0 database does not pass.

What was not run: the top's ECO database (its route was stopped), sign-off of the top's revision
B0, the layer XOR, the hand-off views and ``--record`` for the top, since no top database passed;
``make signoff`` was not run as one command.
