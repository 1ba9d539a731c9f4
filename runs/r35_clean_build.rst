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
net3107's driver to SLVT, one earlier leaf and two delay cells, and the clock-slew moves. Its three
windows are r34's (121.0 x 98.0, 121.7 x 38.4 and 30.7 x 30.5 um), but the router itself did worse
than in r34, where it had left none. In the second window it left 4 violations after 40 minutes,
among them M2 shorts of ``clknet_leaf_19_clk_core_column_415`` and ``clknet_leaf_5_clk_core_column_415``
with held nets, and in the largest it stayed at 8 to 9 through its 30 iterations of about 4 minutes
each. The check of the spliced wiring after that first round found 632 violations (15 in r34). The stage's fillers, placed again before the pass, change the order of the database's
instances, which may be why the same windows route otherwise. The first round took 123 minutes,
and the stage was stopped in its second, so it wrote no database of its own in r35; every figure below is
that of the threshold swaps' database, which it writes before the pass and keeps unless the pass
routes clean.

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

A second run on the same database (``--only`` lock, design, size, gatesim, equiv, rtl, crossings,
frozen, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, rebuilt, goals,
faults, ``--record``) passed every check that it judged: equivalence (2,883 registers, 992 macro
inputs), gate-level simulation of both netlists from four starts, power 593.4 mW and IR drop
1.21% on each rail. Its goals check could not compute the die area and bench figures, which this
selection of checks does not measure. A GDS streamed by hand from the stage's kept DEF, with the
flow's own settings, passed LVS (7 items) and levels in a copy of the configuration that named that
GDS. Its DRC ran on about 2 windows a minute, beside the other runs, and was stopped after 119
of 706 windows without a verdict. Bench, coverage and mutants were not run here (CI runs them).

The project's checks on the same database: ``scripts/check_layout.tcl`` passes every target (spares
3.13%, reach 22.3 um, SLVT 16.28%, channels 11.664 um, nothing in the notch), and
``scripts/scan_flush.py`` passes all 17 chains in 979 s. ``scripts/flat_timing.tcl`` on the
netlists and extractions of the top's second run and the partition's sign-off run:

.. code-block:: text

   FAIL func setup between registers: worst slack -1.5 ps, TNS -1.5 ps over 1 endpoints of the 20000 worst endpoints
       -1.5  u_link0/stat_ready$_SDFF_PP0_/QN -> u_status.selected_ready$_DFF_P_/D
   PASS func hold between registers: worst slack 2.9 ps, TNS 0.0 ps over 0 endpoints of the 20000 worst endpoints

At FF both modes miss hold on the sign-off's path, and the shift mode passes at SS:

.. code-block:: text

   FAIL func hold between registers: worst slack -11.3 ps, TNS -13.7 ps over 3 endpoints of the 20000 worst endpoints
      -11.3  u_summer2.result[23]$_SDFF_PN0_/QN -> u_summer2.result[14]$_SDFF_PN0_/SI
       -2.1  u_return6.stage_data[24]$_DFF_P_/QN -> return_data[216]$_DFF_P_/D
       -0.3  u_return6.stage_data[12]$_DFF_P_/QN -> return_data[204]$_DFF_P_/D

The partition's B0 stage, built from the empty folder as well, took the 4 rounds, 10 spare cells
and 35 nets of r32, and ``signoff run signoff/fce_link_b0.toml`` gave SIGNOFF PASS with 30 checks
and r32's figures (setup +1.539 ps, hold +7.106 ps).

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
     - passes (7 items)
   * - DRC
     - 146 and 1,290 corner spacings on M2 and M3, 3 more items
     - stopped unfinished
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

Not run in r35: the end of the top's ECO stage, a whole DRC of the top, the top's bench, coverage
and mutants on this database (CI ran them on the RTL), its hand-off views, the top's B0 and its
checks, and the layer XOR. CI (``.ci/run``, clean clone, empty HOME) passed 17 steps in 2,838 s on
commit 5b4c44f, beside the top's detailed route and the partition's B0 stage.
