r30: the top rebuilt from its clock tree, balanced by threshold flavour on the final extraction
================================================================================================

The top was built again from its clock tree stage on r28's placement, with each of r28's misses
repaired in the stage that caused it, and its ECO stage was given a first step that changes no
wire. The partition and its views are those of r28 (no partition stage ran). Every stage ran on 8
threads through make.

Changes
-------

.. list-table::
   :header-rows: 1

   * - miss of r28 (sign-off of the final stage)
     - cause found
     - change
   * - clock slew 83.7 ps at TT on ``u_status.acknowledge_sync`` and ``first_word[20]``
     - the builder hung them on a leaf whose driver stands 83 to 85 um away, and no driver size
       mends the wire's slew
     - after the tree, a register over 50 um from its leaf's driver moves to a leaf of its clock
       within 25 um whose registers sit within 15 ps of it (``clock_sinks.tcl``): 5 registers and
       2 spare flops moved, 4 found no such leaf
   * - 9 M3 spacings at the notch, 8 of them at the guard strip
     - a V2 on the topmost M2 track under the notch puts its M3 pad 13 nm from the M3 guard strip
       (the rule asks 18 nm)
     - the global-route stage closes those tracks on the neighbouring layers
       (``notch_tracks.tcl``, 207 closures)
   * - the ninth spacing, ``rx3_data[16]`` against VDD
     - the pin's M3 column touches the edge of the M5 strap's via stack that ends under the notch
     - the ECO stage moves such a pin one track along its edge where a route violation names
       its net
   * - slew, 23 pins up to 474.6 ps; flat timing -149.1 ps on the write bus into ``u_link7``
     - the resizer estimates wires at 32 ohm/um, and the write bus's nets to the partitions stay
       over the target with any driver (INVx13 at 430 ps)
     - the repair on the global routes estimates wires at M2's figures, and a net that no larger
       driver brings under the target is split by a buffer (42 nets, 28 of them the write bus)
   * - hold -12.7 ps at FF on nine transmit inputs
     - the inputs' hold is referenced to the register nearest the mean, whose early arrival and
       the capture's late arrival differ by the 5% derate on about 570 ps
     - the hold repair on the global routes takes the transmit inputs 30 ps earlier
   * - setup -42.1 ps (``u_summer3``); port skew 75.9 ps on ``u_return6.stage_data[23]``
     - on r28's extraction the strip's first clock region came 76 ps before the mean at SS and
       the corner's latest leaves 46 ps after it; on the global routes the same strip was late,
       since the global router's parasitics of the eastern trunk read 65.2 fF and 159 ps where the
       extraction reads 41.0 fF and 38 ps
     - the ECO stage balances the clock regions on the final extraction by the flavour of the
       trunk's delay-chain buffers, then swaps data cells' flavours, with no new wire

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - clock tree and repair
     - 3.3
     - setup +7.6 ps, hold +10.5 ps (placement estimates), 31 hold buffers
   * - global route and two repair rounds
     - 44.4
     - no overflow; before the repair setup -148.4 ps and hold -77.6 ps (the transmit inputs' 30 ps
       included), after the second round setup -31.6 ps and hold -12.7 ps, no slew, capacitance
       or fanout violator; 70 hold buffers, 42 split buffers
   * - detailed route
     - 40.3 (12.6 GB)
     - 8,224 violations after the first iteration, 1 from the 11th to the 30th
       (``rx3_data[16]`` against VDD, M3)
   * - final
     - 0.9
     - setup -72.66 ps, hold -15.35 ps on the extraction (-10.00 ps as the ECO stage reads it, with TT
       loaded as well), no slew violator
   * - ECO
     - 19.4
     - see below
   * - GDS
     - 0.5
     -

The first attempt of the global-route stage stopped in its second repair round, because the split
buffers of the second round took the names of the first (``odb::dbInst_create`` returned NULL);
the names now go on from the last.

ECO stage
---------

The stage's first step balances the clock regions. Each step tries, on every delay chain, the first
stage that can take a slower flavour and the first that can take a faster one, and keeps the change
that most reduces the sum of the setup, hold (counted twice) and port-skew misses over SS, TT and
FF:

::

   eco: clock regions: score -93.40 ps (setup -72.66, hold -10.00, worst port register 19.1 ps off the mean)
   eco: clock region 79, 0.7 ps from the mean at SS: clktrunk_delay_79_1 to BUFx4_ASAP7_75t_R, score -79.59 ps (setup -72.66, hold -3.10, port 18.6)
   eco: clock region corner, -3.0 ps from the mean at SS: clktrunk_delay_corner_1 to BUFx4_ASAP7_75t_SL, score -69.01 ps (setup -68.33, hold 1.22, port 20.6)
   eco: clock region strip_573, -42.5 ps from the mean at SS: clktrunk_delay_strip_573_1 to BUFx4_ASAP7_75t_R, score -59.44 ps (setup -58.86, hold 1.22, port 20.2)
   ...
   eco: clock region 415, -0.8 ps from the mean at SS: clktrunk_delay_415_5 to BUFx4_ASAP7_75t_SL, score -10.39 ps (setup -10.29, hold 1.22, port 19.6)
   eco: flavour swaps on the worst path: 7, setup now 4.23 ps
   eco: hold flavour swaps: 2, hold now 8.27 ps
   eco: after the flavour swaps: 1 route violations
   eco: pin rx3_data[16] moves 0.036 um along its edge, clear of a supply strap
   eco: check: 0 violations at the changed nets in 1 windows of 20 um
   eco: pass 1, 1 nets routed again, 0 violations left

Sixteen chain stages changed flavour (eight of the strip's first chain to RVT, five of column
415's to SLVT, one each of the corner, column 79 and the strip's second chain), and 34 data cells
went to SLVT in six rounds and 2 to a slower flavour. No cell was added, moved or resized, and the
only new wiring is that of ``rx3_data[16]``.

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - r28 final
     - r30 final
     - r30 ECO
   * - setup at SS
     - -42.13 ps
     - -72.66 ps
     - +4.23 ps
   * - hold, worst corner
     - -12.54 ps
     - -10.00 ps
     - +8.27 ps
   * - worst port register off the mean
     - 75.9 ps
     - 19.1 ps
     - 19.6 ps
   * - router violations
     - 9
     - 1
     - 0

The worst setup path of r30's final stage shows what the global routes' clock did: the hold repair
on the global routes, which saw the strip late, put an HB4xp67 (112 ps) on ``u_summer3``'s path
into ``result[4]``, which the extraction then found 72.7 ps short.

A trial of the flavour steps on r28's final database gave setup +4.56 ps and the worst port register
37.6 ps off the mean, but left hold at FF, slew and clock slew for wires, which r30's stages now
repair where they arise.

Sign-off
--------

``signoff run signoff/despina_fce.toml -j 10 --record`` on the ECO stage's database and GDS of
commit 3f48c69 gave the top's first pass, in 65 minutes (DRC 56 of them, on 706 of 3,528 windows):

::

   PASS  slack        36 of 36 items passed, 602 s
   PASS  clocks       16 of 16 items passed, 752 s
   PASS  electrical   13 of 13 items passed, 598 s
   PASS  routing      6 of 6 items passed, 900 s
   PASS  ir           2 of 2 items passed, 854 s
   PASS  drc          3 of 3 items passed, 3386 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=3522 ... power_mw=593.37 period_ns=0.8138 setup_slack_ns=0.004234 hold_slack_ns=0.008265
   SIGNOFF PASS despina_fce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures went to runs/signoff.csv. A run of slack, clocks and electrical alone on the database of
the ECO stage's first routing pass, before the pin move, had given the same setup and hold.

Project checks
--------------

On the same databases: the clock report (top registers 835.6 to 1,117.8 ps at SS, mean 882.9 ps;
partition flops 880.5 to 913.8 ps), the layout targets (0 misses; SLVT 17.13% of cells, spares
2.69%, routed cell area 3,522 um2), scan flush of all 17 chains, the four-state simulation and the
reset-path check pass.

Flat timing fails at SS in both modes on hold, by 4.5 ps on 12 paths from ``u_link6``'s outputs
into ``u_return6``'s first stage, where the top's sign-off, timed with the partition's views, reads
hold above +8.27 ps. Setup passes (+59.2 ps across the partition boundary; r28's -149.1 ps on the
write bus is gone with the split buffers), and FF passes.

A trial of the ECO stage on the same final database, with the registers that a partition output
reaches through at most two cells given 12 ps more hold uncertainty, ended at setup +4.23 ps and
hold +4.06 ps with the same single routed net, and flat timing then passed every run (hold +3.3 ps
on those paths at SS). The stage now carries that margin (commit 1ce8f9a). Built through make, it
gave the trial's figures, and ``signoff run --only slack,clocks,electrical,routing`` on it passed
all four checks (setup +4.23 ps, hold +11.08 ps, as sign-off reads them), as did flat timing's
runs (func and shift at SS and FF, `make flat-timing`). The full sign-off run of that database has not run.

What was not run
----------------

Revision B0 of the top on this A0 database, its sign-off and the layer XOR, and a full sign-off
run of the ECO stage with the partition-fed hold margin (only slack, clocks, electrical and routing
ran on it). The partition was not built again.
