r14: despina_fce ECO stage on the routed partition's views
=========================================================

The top's clock tree, routes and final stage are those of r12, balanced to the partition views
of r10's clock tree stage. For its ECO stage the partition views were written again from r10's
routed final stage and its own extraction, one corner a session. Those views give the
partition's internal clock 25 to 40 ps less insertion than the placement-based ones:

.. list-table::
   :header-rows: 1

   * - ``clk_core`` to partition registers
     - views from the clock tree stage
     - views from the final stage
   * - SS, earliest and latest
     - 257.6, 372.9 ps
     - 232.0, 335.5 ps
   * - FF, earliest and latest
     - 163.6, 258.8 ps
     - 142.5, 224.3 ps

The ECO stage now keys on the partition's views, so it runs again when they change.

First run
---------

On the new views the stage read setup -51.0 ps and hold -68.3 ps before repair; the hold misses
were on the return registers that partitions launch into (``u_return0.stage_data[1]``), since
the partitions' registers now launch earlier. This run also carried a ``repair_design`` step,
added to repair slew read on extracted wires. It found 46 slew violations, resized 11 cells and
put 23 buffers on 39 nets, and setup and hold repair then added 69 resizes and 131 hold buffers.
The route went from 2,802 violations after the first pass to 191, 142, 4 and 1, the same M4
spacing to the notch's routing blockage as in r12, and held there through iteration 64. On its own
extraction the routed stage then read:

::

   worst slack max -451.73
   worst slack min 14.83
   tns max -1756.97

The worst path ends at ``u_ingress.edge1_data[24]``. Its last cell is a new buffer,
``wire7196``, which the timing repairs had resized to HB1xp67 while its net carried no parasitics
(EST-0027); routed, it drives 34 fF with 813 ps of slew and 424 ps of delay. The buffers of
``repair_design`` stood on the spine's long nets, 53 pins ended over the 320 ps slew limit and 9
over the capacitance limit. The stage now runs ``repair_design`` only in the partition, where
one slew repair was needed, and the top's slew misses stand in signoff/pending.

Second run
----------

Without ``repair_design`` the stage added 117 tie cells, resized 70 cells and cloned one for setup
(-51.0 ps to -4.2 ps on its estimate, one endpoint left at ``u_ingress.edge1_data[24]``), and put
265 hold buffers on 254 endpoints (-68.3 ps to +15.0 ps). Its route went from 1,253 violations to
124, 112 and 1, the same spacing to the notch's blockage, in 84 minutes. On its own extraction it
read:

::

   worst slack max -27.17
   worst slack min 14.58
   tns max -106.16

with 66 pins over the slew limit and none over the capacitance limit. The GDS merges the
partition's GDS of its final stage (r13).

Sign-off
--------

The first full ``signoff run`` of this database (commit b5818a2) was killed by the kernel after
33 minutes (``Out of memory: Killed process 16742 (python3)``, 14 GB resident), while four flat
timing runs and a scan flush shared the machine. The checks that it had completed gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -27.2 ps at SS, ``u_summer3.product_carry_q[21]`` to ``u_summer3.result[6]``, 8 of 6,698
       endpoints (TNS -99.5 ps); hold -9.4 ps at SS, ``scan_in[12]`` to ``column_wr_data[230]/SI``,
       the only endpoint
   * - electrical
     - slew: 66 pins at SS, 644 ps at worst (``rx3_data[31]/D``), 18 at TT, 7 at FF
   * - clocks
     - port skew: receive registers up to 73.5 ps after the mean arrival (40.7 ps allowed),
       81 of 215 port registers at SS; clock slew 250.7 ps at TT on spare flops (108 pins)
   * - crossings
     - 488 crossings without a ``[[crossing]]`` entry
   * - equiv, rtl
     - the 64 partition scan inputs differ from the synthesized netlist and the RTL, which tie them
       low
   * - macros
     - the partition's LEF differs from the one the top was placed with, on the obstructions
   * - bench, coverage, gatesim, placement, grid, power, parasitics, corners, constrained,
       exceptions, sdc, structure, design, size
     - pass

The second full run (configuration of commit 9ab9e3c, 12 cores) repeated every figure above and
added the checks that the first had not reached:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - crossings, equiv, rtl
     - pass, with the configuration below
   * - lvs, mutants, constrained, exceptions, sdc, corners, power
     - pass; mutants: 27 of 30, survivors 15, 18 and 29 as before
   * - routing
     - one M4 spacing between ``u_summer2.result[28]`` and the notch's obstruction at (553.5, 247.7) um
   * - ir
     - 4.99% on VDD (31.4 mV, over ``u_link4``) and 5.01% on VSS (31.5 mV, over ``u_link2``), against
       2.0%, with every M7 strap fed
   * - macros
     - the partition LEF differs from the one the top was placed with, on the obstructions

Its DRC passed (3 of 3, 706 windows over the merged GDS, two hours on 12 cores). The run's
verdict was ``SIGNOFF FAIL despina_fce``: 22 checks passed; routing, ir and levels failed (their
pending rows were written during the run); macros, slack, clocks, electrical and record are open.

The configuration now lists the crossings (the FIFO's Gray pointers, the status request and
acknowledge, the crossing reset, the FIFO words, the status hold register and the held link number)
and holds the partitions' scan inputs low for the comparison. A run of ``crossings`` and ``equiv``
alone on the same database then passed both (8 of 8 and 6 of 6).

The project's own checks on this database: scan flush passes on all 17 chains (16 of 4,007 or
4,008 flops through the top's segment and four partition chains, and the ``clk_cfg`` chain of 465);
the layout targets pass (SLVT 15.42% of 24,027 cells, channels 11.664 um, M7 highest, nothing in
the notch, spares 2.84% with every point within 22.3 um); the clock report reads the top's
registers at 765 to 903 ps at SS and the partitions' at 653 to 800 ps. Flat timing on the sign-off
extractions of both levels:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup between registers
     - hold between registers
   * - func, SS
     - -27.2 ps (8 endpoints, the top's summer)
     - +4.2 ps
   * - func, FF
     - +263.2 ps
     - -1.4 ps (5 scan inputs inside ``u_link7``, the worst
       ``u_interp.g_tap[3].next[0]/SI``)
   * - shift, SS
     - pass
     - +14.0 ps
   * - shift, FF
     - pass
     - +4.7 ps

Port paths are listed but not judged there: their budgets count from the mean arrival of the
registers in the session, which in the flat netlist takes in the partitions' registers and lies
about 85 ps ahead of the top's own, so the flat run read a hold of -111 ps at ``scan_in[12]``
where the top's sign-off reads -9.4 ps.
