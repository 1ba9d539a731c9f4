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
