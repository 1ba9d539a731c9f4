r35: both levels from an empty build folder, and the top's ECO stage keeping only clean passes
============================================================================================

``make signoff`` from a clean checkout of commit 4362243 failed the top's sign-off on items that no
pending row covered. Its routing check found 150, 1,440 and 327 corner spacings on M2, M3 and M4,
its LVS 4 shorts (one of them ``u_return6.stage_data[12]`` to ``u_summer3.result[19]``), 6 wires of
the database missing from the GDS and 9,924 n-wells without a tap, its DRC 146 and 1,290 corner
spacings on M2 and M3, and its record check 19,735 synthesized cells against the recorded 20,253.

Cause
-----

The top's ECO stage runs up to two passes. Each pass adds cells, routes their nets again in
windows with every other net held, and then writes the stage's database, whatever the check of
its windows found. The second pass takes the nets that the first pass's violations name as
changed nets and routes them again beside held nets. In r34 such a second pass had found 772
violations at its first check and was stopped by hand, so its database was never read. A whole
``make signoff`` runs it to its end, and writes that database, which gave the failures above.

The synthesized cell count changed with the status read mend of r32. The record still held r31's
figure.

Fix
---

The stage now writes the database of its threshold swaps before any pass, with fillers placed
again for the swapped implants, and keeps a copy. A pass is kept only when the check of its
windows finds no violation. Otherwise the stage writes the kept copy back and ends, so its
database has the final stage's wires (commit 5b4c44f). ``signoff run signoff/despina_fce.toml
--only size --record`` renewed the synthesized cell count (19,735).

Build
-----

Both levels were built on 8 threads from an empty build folder, with the partition's sign-off,
its B0 stage and CI beside the top's detailed route. Every stage ended with the figures of r32
(partition) and r33 (top).

.. list-table::
   :header-rows: 1

   * - level, stage
     - minutes
     - result
   * - fce_link, synthesis to detail placement
     - 19
     - 58,248 cells
   * - fce_link, clock tree, global route, detailed route
     - 4.2, 5.8, 75.6
     - 0 violations
   * - fce_link, final, ECO, views
     - 2.6, 4.1, 3.0
     - insertion 271.9 to 338.5 ps at SS, as in r32
   * - fce_link, sign-off
     - 67
     - SIGNOFF PASS (29 checks), setup +2.885 ps, hold +7.818 ps, every figure within the record
   * - despina_fce, synthesis to detail placement
     - 15
     - 19,735 cells
   * - despina_fce, clock tree, global route
     - 6.8, 12.0
     - +0.59 ps and +21.76 ps after the tree; -25.72 ps and -0.15 ps after the global route's repair
   * - despina_fce, detailed route, final
     - 110.1, 2.0
     - 1 violation (``rx3_data[16]`` against VDD on M3); setup -49.50 ps (TNS -483.68 ps), hold
       -26.58 ps

ECO stage
---------

The clock balance and threshold swaps gave what r34's fourth run gave:

.. code-block:: text

   eco: hold flavour swaps: 2, hold now -11.34 ps
   eco: after the flavour swaps: 1 route violations, setup 3.96 ps, hold -11.34 ps, 1 nets over 318 ps of slew, 9 clock pins over 63 ps

Its first pass made the same changes as r34's fourth run: the pin move of ``rx3_data[16]``,
net3107's driver to SLVT, one earlier leaf and two delay cells, and the clock-slew moves. The pass
was still routing its windows when this record was written, so whether the stage keeps it is not
yet read.

A sign-off run of the threshold swaps' database (``-D stage=kept_eco --only
routing,slack,clocks,electrical,placement,antenna,structure --record``) failed three checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 416 s
           fail slew/func/SS: 1 pins over; worst _23846_/B 0.3375 ns (at most 0.32)
   FAIL  slack        32 of 36 items passed, 417 s
           fail hold/func/FF: -0.011339 ns (at least 0), u_summer2.result[23]$_SDFF_PN0_/QN to
           u_summer2.result[14]$_SDFF_PN0_/SI; 3 of 6704 endpoints miss, by 0.01371 ns in all
   PASS  clocks       16 of 16 items passed, 570 s
   FAIL  routing      5 of 6 items passed, 1013 s
           fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VDD and rx3_data[16] at 705.809 208.187 um

Hold also misses at TT (-3.41 ps, the same path), and the shift mode reads the same as ``func``.
Placement and structure passed, and the worst port register was 32.2 ps from the mean at SS
(27.7 ps at TT, 30.6 ps at FF) against 40.7 ps. Each miss is one that the pass would have
repaired: the pin move of ``rx3_data[16]``, an HB3xp67 at the scan input (+11.12 ps on the flow's
extraction), and net3107's driver from LVT to SLVT (315 ps). The last changes no wire, but the
pass makes it, so it is dropped with the pass. The three items stand in signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 4362243, clean checkout
     - r35, threshold swaps' database
   * - routing check
     - 1,917 corner spacings and 15 more items
     - 1 M3 spacing
   * - LVS
     - 4 shorts, 6 wires missing, 9,924 untapped n-wells
     - not run
   * - setup, hold (sign-off)
     - not given
     - +4.70 ps, -11.34 ps
   * - slew
     - not given
     - 337.5 ps at one pin

The top's B0 stage, run by hand on the threshold swaps' database with the partition's B0 views,
stopped in its first step:

.. code-block:: text

   Error: eco_b0.tcl, 437 eco: the answer strobe is driven by NOR2x1_ASAP7_75t_SL, not an inverter

Its gate list, written on r31's A0, takes the strobe's inverse from the input of the INVx1 that
drove it. In the netlist of the status read mend the strobe comes from a NOR2x1, so the list has
to be written again for this A0, and until then ``make signoff`` builds no B0 top.

Not run in r35: the end of the top's ECO stage, and the top's DRC, LVS, power, IR, equivalence, gate-level, bench and levels checks
on its ECO database, its flat timing, scan flush, layout checks and hand-off, the top's B0
sign-off, and the layer XOR. CI (``.ci/run``, clean clone, empty HOME) passed 17 steps in
2,838 s on commit 5b4c44f, beside the top's detailed route and the partition's B0 stage.
