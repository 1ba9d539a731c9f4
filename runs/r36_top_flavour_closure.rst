r36: the top's A0 closed by flavours and a pin move, and its B0 built on it
=========================================================================

The threshold swaps' database of r35 failed three items of the top's sign-off: one M3 spacing
(``rx3_data[16]`` against VDD), hold at FF by 11.34 ps on the scan input of
``u_summer2.result[14]``, and slew by 17.5 ps at ``_23846_/B``. Flat timing also missed setup by
1.5 ps on ``u_link0/stat_ready`` into ``u_status.selected_ready``. The pass that would have
repaired the first three with new cells and wires never routed clean, and the top's B0 stage
stopped on that database at once. This run starts again from r35's final database, which
``make`` leaves as it was.

Cause
-----

* The hold path runs from a strip register through one RVT repeater into a corner register, and
  the corner's clock arrives 90 ps after the strip's at FF. No data cell on it could take a
  slower flavour, so ``hold_flavours`` stopped at -11.34 ps, and the delay cell went into the pass.
* net3107's driver met the slew limit as SLVT (315 ps), but that swap was made inside the pass
  and dropped with it.
* Nine clock pins were over the stage's target of 63 ps at SS and were moved to other leaves in the
  pass, which made its largest window. Sign-off judges clock-pin slew at TT, where the worst of
  them is 54.1 ps against 60 ps.
* ``rx3_data[16]``'s M3 stub sits against the via stack at the end of a VDD strap on M5. The final
  stage's router left it in every build since r28, and the pass routed the moved pin in a window,
  where the check of the spliced wiring found shorts and spacings to other nets.
* The partition's timing view reads the path from ``u_link0/stat_ready`` 10.4 ps faster than flat
  timing does (+8.9 ps against -1.5 ps at SS), 2.5% of its 419 ps arc.

Fix
---

The ECO stage (commits 0ffe131 and 1ba64ae) now does all of this before any pass, with no new
cell:

* the tree's buffers below the trunk on the worst hold path take a slower flavour on the launch
  side or a faster one on the capture side, one at a time, each kept only where it improves the
  clock balance's score;
* a net over the slew limit first tries a faster flavour of its driver;
* clock-pin slew is measured at TT against 58 ps;
* the partitions' arcs take 3% more late derate in the stage;
* a pin beside a strap that a route violation names moves by whole tracks, and the final stage's
  route points on its column move with it. The router's checker, in a session of its own, judges
  a 20 um window around the pin, and the move is kept only if it finds no violation at the net.

.. code-block:: text

   eco: hold by clock flavour: clkbuf_0_clk_core_strip_573 to BUFx12_ASAP7_75t_R, score -11.36 ps (setup 3.96, hold -4.55, port 32.9)
   eco: hold by clock flavour: clkbuf_leaf_35_clk_core_corner to BUFx8_ASAP7_75t_SL, score -4.22 ps (setup 3.92, hold -1.02, port 32.8)
   eco: hold by clock flavour: clkbuf_1_1_0_clk_core_corner to BUFx12_ASAP7_75t_SL, score -1.70 ps (setup 0.01, hold -0.15, port 31.3)
   eco: hold by clock flavour: clkbuf_0_clk_core_column_415 to BUFx12_ASAP7_75t_SL, score -1.02 ps (setup 5.03, hold 0.46, port 30.5)
   eco: slew: net3107 from BUFx2_ASAP7_75t_L, 337 ps, to BUFx2_ASAP7_75t_SL, 315 ps
   eco: pin rx3_data[16] moves 0.036 um along its edge, clear of a supply strap
   eco: pin rx3_data[16] moved with its wire, and the checker finds no violation at it
   eco: after the flavour swaps: setup 5.03 ps, hold 0.46 ps

On r35's database the checker finds the old spacing in the same window (``Metal Spacing``,
``rx3_data[16]`` and VDD at 705.801 208.186 um on M3). The hold endpoint at +0.46 ps was still
under the stage's trigger of 1 ps, so its pass added an HB1xp67 there and routed 2 nets in one
window of 54.8 x 88.6 um. The check of the spliced wiring found 207, 168 and 146 violations in
three rounds, and the stage wrote the flavour database (55 minutes in all, 40 of them in the
pass). A first run of the pin move called the checker in the stage's own session, where the
router's callbacks stayed on the database, and the fillers' removal that followed ran for over 20
minutes before the run was stopped.

The stage was run on 8 threads outside the build folder and its outputs copied in, with the key
that ``flow/stage.sh`` computes. The GDS was streamed from the stage's DEF by the flow's own
script, and matches a second stream except in its time stamps.

Sign-off of A0
--------------

``signoff run signoff/despina_fce.toml`` with every check but DRC (``-j 4 --record``) gave
SIGNOFF PARTIAL with 28 checks passed and none failed. DRC ran alone on the same GDS
(``--only drc -j 10``, its own output folder).

.. list-table::
   :header-rows: 1

   * - figure
     - r35, threshold swaps' database
     - r36
   * - routing check
     - 1 M3 spacing
     - passes (0 router violations)
   * - setup at SS
     - +4.70 ps
     - +5.03 ps
   * - hold at FF, TT, SS
     - -11.34 ps, -3.41 ps, not given
     - +0.46 ps, +5.86 ps, +4.42 ps
   * - slew at SS
     - 337.5 ps at ``_23846_/B``
     - 314.6 ps at ``_23846_/B``
   * - clock-pin slew at TT
     - 54.1 ps
     - 54.1 ps
   * - port registers from the mean (SS, TT, FF)
     - 32.2, 27.7, 30.6 ps
     - 30.5, 24.9, 29.7 ps
   * - LVS, equivalence, gate-level simulation
     - pass
     - pass
   * - power, IR drop
     - 593.4 mW, 1.21%
     - 593.4 mW, 1.21%
   * - DRC
     - stopped unfinished
     - passes (the deck on 706 of the die's 3,528 windows, 139 minutes)

The project's checks on the same database: ``scripts/check_layout.tcl`` passes every target
(spares 3.13%, reach 22.3 um, SLVT 16.32%, channels 11.664 um, nothing in the notch), and
``scripts/scan_flush.py`` passes all 17 chains in 1,349 s. ``scripts/flat_timing.tcl`` on the
netlists and extractions of the sign-off runs passes in both modes at SS and FF, with setup +5.0 ps and hold +8.3 ps at SS and hold +0.5 ps at FF.
The path from ``u_link0/stat_ready`` that missed by 1.5 ps in r35 is not among the five worst
that it lists.

Hand-off
--------

``make handoff-despina_fce`` wrote the top's views from this database. Its constraints name the
reference register that the sign-off run chose, in both modes and at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core``
     - ``clk_cfg``
   * - SS
     - ``return_data[5]``
     - ``u_fifo.entries[2][33]``
   * - TT
     - ``rx2_data[22]``
     - ``u_fifo.entries[0][6]``
   * - FF
     - ``column_wr_data[124]``
     - ``u_fifo.entries[1][28]``

Revision B0 of the top
----------------------

The B0 gates were written again so that every A0 net is found by a rule, and not by the cell that
drives it (doc/eco.rst). ``make despina_fce-b0-gds`` built the B0 top on this A0 with the B0
partition's views: 30 spare cells (8 flip-flops, 22 gates), 69 nets routed again in three rounds,
the last with no violation and no held net too close, in 43 minutes on 8 threads.
Its own report read hold -3.55 ps at the scan input of ``u_return4.return_valid``, since the
stage reads the constraints before its extraction; on the A0 database before the pin move,
read the same way, it gave -3.57 ps.

``signoff run signoff/despina_fce_b0.toml`` with every check but DRC (``-j 4``) gave SIGNOFF FAIL with 29 checks passed and one failed,
with equivalence to the B0 RTL, frozen cells, clock tree, pins and outline against r36's A0, and
gate-level simulation whose ``core_reset`` run includes the queued read (24 of 24 first reads
flagged, 16 second reads queued behind a flagged one, on the synthesized and the final netlist
from each of the four starts). Setup was +5.04 ps, hold +0.46 ps at FF, slew
314.6 ps, port skew 30.5 ps and IR drop 1.21% at 593.6 mW, with 69 nets routed again and no cell
moved or resized. The failed check is ``goals``:

.. code-block:: text

   FAIL  goals        6 of 8 items passed, 0 s
           fail cells_added: 4 (at most 0)
           fail cells_removed: 4 (at most 0)

The four hold flip-flops are spare flops that take the hold register's names, since the register
has no reset and the equivalence checks pair its flops only by name. The figures count cells by
name, so each rename reads as a cell added and another removed. Both items stand in
signoff/pending as rows of the command (``tool:``), with the layer XOR below M1 as the project's own
check that every cell stayed in place. The project's checks on
the B0 top: ``scripts/check_layout.tcl`` passes (spares 3.09% after the change's 30 cells),
``scripts/layer_xor.py`` finds the 18 layers below M1 identical to A0's (1,612 s), and
``scripts/flat_timing.tcl`` on the B0 sign-off run's netlists and extractions passes in both modes
at SS and FF with A0's figures (setup +5.0 ps, hold +8.3 ps at SS and +0.5 ps at FF).
``scripts/scan_flush.py`` passes its 17 chains but fails on the same four flops:

.. code-block:: text

   MISS flops on no chain: \u_status.hold_saturation[0]$_DFFE_PP_, \u_status.hold_saturation[1]$_DFFE_PP_, ...
   SCAN FLUSH FAIL

No chain reaches the 8 spare flip-flops that the change uses, and the script counts the 4 flag
flops, which keep their spare names, as spares, so it names only the hold flops. This stands in
signoff/pending (``scan_flush_b0``). ``make handoff-b0`` wrote the views of both B0 levels, and each
constraints file names the reference register of the B0 sign-off run at its corner (``clk_core``:
``return_data[185]``, ``rx2_data[22]`` and ``column_wr_data[100]`` at SS, TT and FF).

The gate-level run that must fail before the repair, on the B0 top built on r31's A0, was not
repeated: that netlist is no longer in the build folder. The B0 top's DRC (``--only drc -j 9``,
its own output folder) passed on the same 706 windows in 7,374 s.

Not run in r36: a whole ``make signoff`` from a clean checkout, and CI on these commits.
