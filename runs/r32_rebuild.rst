r32: both levels rebuilt with 3% spares and the status read mend
=================================================================

Four faults were mended together, since two of them change the layout of both levels: a status
read queued behind the read that a core reset meets was answered without a fresh snapshot (RTL of
the top), the spares stage sized its budget on the cell area before placement (both levels held
2.7% instead of 3%), the hand-off constraints chose the port budgets' reference register without
parasitics, and ``make signoff`` ran the project's own checks on revision A0 only. Every level was
then built again from synthesis in an empty build folder, on 8 threads a stage, with sign-off runs
and CI beside the builds.

Status read across a core reset
-------------------------------

The top bench's new run ``queued_read`` sends two read headers back to back and pulses
``rst_core_n`` at six offsets around the second header (-2.5 to +4.1 ``clk_core`` cycles) with
four widths (1.0, 3.4, 60 and 160 ns), with ``cfg_out_ready`` high. On the old ``top_status`` the
waiting read started as soon as the first packet was taken, while the crossing was still in reset,
so its request toggle was lost:

.. code-block:: text

   MISS queued_read at 1086.000 ns: status packet 30300009 00000000 00000003 for a read of link 6: 9 writes applied, expected 0 to 0
   MISS queued_read at 6090.000 ns: status packet 38300009 00000000 00000003 for a read of link 6: bit 27 set on a read queued behind the one that the core reset met
   BENCH FAIL queued_read: 29 misses

A read now starts only once neither side of the status crossing is in reset, and a header taken
meanwhile waits. On the new RTL every queued read is answered with a fresh snapshot
(``30300000 00000000 00000000``) and the bench passes, 16 of 16 items, also on the B0 sources.
The bench no longer leaves a queued read that a reset meets unjudged.

Spares
------

The spares stage now multiplies the cell area that it counts by the level's growth to the routed
database (1.12 for the partition, 1.18 for the top, measured in r28 and r31 with a margin) and adds
copies until the share reaches 3%. The layout check fails below 3% and above 3.5%, and a case that
removes every tenth spare gate from the routed partition (2.89%) fails it.

The top's cell area grew by 21% after the spares stage in this run, against 16% in r31, because
its global route's repairs added more cells (135 slew buffers, 36 hold buffers and the resized
cells of 90 nets), so it ends at 2.96% at its final stage, and the ECO stage only adds cells. The
top's growth setting is now 1.25 for its next build, which gives 3.1% at r32's growth and 3.2% at
r31's. The top of this record was built with 1.18 (commit 8430288).

.. list-table::
   :header-rows: 1

   * - level
     - spares stage
     - routed
   * - ``fce_link``
     - 279.5 um2 against 8,108.6 um2 of cells, 125 copies in 28 clusters
     - 3.06% of 9,134 um2, utilization 53.74%, reach 22.5 um, spare flops within 23.6 um
   * - ``despina_fce``
     - 103.0 um2 against 2,800.8 um2 of cells, 90 copies in 81 clusters
     - 2.96% of 3,483 um2 at the final stage, a miss; reach 22.3 um, spare flops within 23.6 um
       (``clk_core``) and 24.2 um (``clk_cfg``)

Hand-off constraints
--------------------

Sign-off times each corner in a session of its own and reads the extraction before the
constraints, so ``at_mean_arrival`` chooses the reference register on the routed clock arrivals of
that corner. On the partition of this run it chose three different registers:

.. list-table::
   :header-rows: 1

   * - corner
     - sign-off's reference (``func``)
     - hand-off file, before
     - hand-off file, now
   * - SS
     - ``g_lane1.u_lane1.sample_current[4]``
     - ``u_interp.g_tap[2].window[0]``, chosen without parasitics, one file for all corners
     - ``g_lane1.u_lane1.sample_current[4]``
   * - TT
     - ``link_data[20]``
     - as above
     - ``link_data[20]``
   * - FF
     - ``u_interp.g_tap[2].low[22]``
     - as above
     - ``u_interp.g_tap[2].low[22]``

The hand-off now writes one constraints file per mode and corner, each read with that corner
alone and the extraction loaded first. ``make handoff-fce_link`` on the r32 partition gives the
three ``func`` registers above. Its ``shift`` files name ``u_shaper.result_a[13]``,
``u_shaper.u_butterfly.row_sum3[32]`` and ``u_shaper.u_butterfly.product_a_im[14]``, while
sign-off names the ``func`` registers in both modes: with ``scan_en`` at 1 the timer passes no
edge through the clock gates held open, so their registers leave the mean in the hand-off session,
and sign-off counts them. That mismatch is open (signoff/pending). The top's files were not
compared.

Partition, revision A0
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis to detail placement
     - 15
     - 58,248 cells synthesized, as in r28
   * - clock tree, global route
     - 3.6, 4.5
     - setup -0.51 ps and hold +11.93 ps after the tree; -3.08 ps and -6.79 ps after the global
       route's repair
   * - detailed route
     - 70.1
     - 0 violations after the 7th iteration; 32.8 minutes alone in r28, here beside CI and the
       top's placement
   * - final, ECO
     - 2.3, 3.9
     - final -4.90 ps and +4.83 ps; the ECO stage met setup with 3 threshold swaps (+3.28 ps)

``signoff run signoff/fce_link.toml -j 4 --record`` gave SIGNOFF PASS in 79 minutes:

.. code-block:: text

   figures: ... cell_area_um2=9134.5 wire_length_um=3.2276e+05 power_mw=72.761 period_ns=0.8138 setup_slack_ns=0.002885 hold_slack_ns=0.007818 ...
   SIGNOFF PASS fce_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is 5.2 ps and hold 1.5 ps below r28's. The scan flush passes on all eight chains (964 or 965
flops), and the clock report gives 271.9 to 338.5 ps of insertion at SS (mean 298.0 ps, skew
66.5 ps; r28: 42.2 ps).

Partition, revision B0
----------------------

The first B0 stage on this database routed clean in four rounds (10 spare cells), and its sign-off
run failed hold at FF in both modes:

.. code-block:: text

   fail hold/func/FF: -0.013251 ns (at least 0), u_lane0.write_enable$_SDFF_PP0_/QN to u_lane0.u_delay0.u_macro/we_in; 1 of 16346 endpoints miss

In A0 the write enable reaches the delay-line macros' ``we_in`` through two hold buffers
(``hold10969`` and ``hold5558``, HB4xp67) ahead of the NAND2 that drives the port. The B0 stage
moved that NAND2's input to the new OR2 and fed the OR2 from the flop's own output, so the path
lost its hold chain. Each gate now reads the net that its loads read, so loads behind hold buffers
keep them (commit 81f682a). The stage ran again in four rounds and 98 minutes, with setup +5.39 ps
and hold +3.45 ps on the flow's extraction (hold -13.25 ps before). ``signoff run signoff/fce_link_b0.toml -j 4 --record`` then gave
SIGNOFF PASS:

.. code-block:: text

   figures: ... cell_area_um2=9134.5 wire_length_um=3.2305e+05 power_mw=72.793 period_ns=0.8138 setup_slack_ns=0.001539 hold_slack_ns=0.007106 ...
   SIGNOFF PASS fce_link_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record


On this B0 database the layout targets pass as in A0 (spares 3.06%, utilization 53.74%), the scan
flush passes on all eight chains, and the four-state simulation of the B0 sources passes
(``make xprop-b0``).

Top, revision A0
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis to detail placement
     - 15
     - spares 3.55% of the area at the stage, 3.02% at the growth of 1.18
   * - clock tree
     - 7.2
     - setup +0.01 ps, hold +21.93 ps
   * - global route and its repairs
     - 56.4
     - setup -137.4 ps and hold -43.3 ps with the reference chosen; after the repairs (135 slew
       buffers, 36 hold buffers, 90 nets over 256 ps resized or split) -58.86 ps and +0.69 ps;
       r31's clean run took 4.6 minutes and ended at -29.8 ps
   * - detailed route
     - 104.4
     - 1 violation left after 30 iterations
   * - final
     - 2.8
     - setup -86.44 ps (TNS -772 ps), hold +2.39 ps

The worst path at the final stage runs from ``core_rst_n``'s retiming register, whose clock arrives
at 982.9 ps, to ``u_summer3.result[15]``, clocked at 836.3 ps, through an HB4xp67 hold buffer of
136 ps that the global route's repair put on it:

.. code-block:: text

   982.9   core_rst_n$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
   1402.0  hold7937/Y (HB4xp67_ASAP7_75t_R)
   1718.3  u_summer3.result[15]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
   -86.4   slack (VIOLATED)

The other misses are ``u_summer2`` and ``u_summer3`` results and ``u_summer0``'s product sums, the
paths from the corner region into the strip that r28 and r30 also met.

The ECO stage's first pass balanced the clock regions by flavour in 25 steps (the strip's region
later, the corner region and region 415 earlier; score from -106.6 ps to -30.3 ps), then took setup
from -21.2 ps to +3.35 ps with threshold swaps on the worst paths, leaving hold at -4.34 ps, one
router violation (``rx3_data[16]`` against a supply strap, whose pin moves by 0.036 um), 4 nets over
the slew limit and 21 clock pins over 63 ps. Its repairs changed 20 cells and added or resized 12
(8 hold buffers, 4 larger drivers), moved 60 port registers to other clock leaves, and left 65 nets
to route in four windows. Three windows routed; the largest, 51 nets in 263.4 x 225.1 um over the
notch's corner region, held 18 violations after 18 of its 30 iterations (315 after the first, 5 at the fewest, in
the 13th to 16th), about 58 minutes in, when the stage was stopped. The stage's DRT-0206 retry was
not needed by then.

Not run in this round: the top's sign-off, its flat timing, hand-off and layout checks on a routed
ECO database, its B0 stage and the layer XOR of either level. On the top's final stage the layout
targets pass except the spare share (2.96%), and the scan flush ran on its netlist:
16 chains of 4,007 or 4,008 flops and one of 466 on ``clk_cfg`` shift through with the eight
partitions' netlists (``SCAN FLUSH PASS``, 928 s).


Other checks
------------

CI (``.ci/run`` in a clean clone with an empty HOME) passed 17 steps in 1,278 s on commit
8430288, beside the partition's detailed route on 8 threads, and in 1,131 s on commit 46a43b9 with
the machine otherwise idle but for the partition's hand-off. ``make xprop-b0`` passes on the B0 sources, and
the four-state run fails as it must on the B0 copy with the link enable's reset removed. The
reset-path check and ``make signoff`` as one run were not run in this round.
