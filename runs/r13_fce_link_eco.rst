r13: fce_link ECO stage on the routed partition of r10
=====================================================

The ECO stage ran again on r10's final database, now keeping every cell that its repair does not
add or change locked through legalization and padding the changed ones by a site, and with a
``repair_design`` step for slew on the extracted wires. Its repairs were:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - spare tie nets
     - 516 tie cells added, one for each group of eight spare inputs
   * - slew
     - 1 violation, 1 buffer
   * - setup
     - -9.0 ps (17 endpoints, TNS -86.7 ps) to +1.7 ps: 3 cells resized, 1 cloned
   * - hold, 15 ps margin at FF
     - 317 endpoints, 323 hold buffers
   * - legalization
     - 844 cells placed, all by diamond search, largest move 2.4 um

The first run was killed by the kernel after 9 minutes of detailed routing (``Out of memory:
Killed process ... openroad.bin``, 23.5 GB resident), while the top's ECO stage (15 GB) and a
scan simulation shared the machine. The second run's route went from 1,003 violations after the
first pass to 282 after the second, and then stopped in the third, on the same two scan inputs
as in r10:

::

   [ERROR DRT-1231] Pin u_interp.g_tap\[5\].window\[114\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_interp.g_tap\[4\].ramp_real\[14\]$_DFF_P_/SI does not have access point
   rerouting _005421_ after: Pin u_interp.g_tap\[5\].window\[114\]$_DFF_P_/SI does not have access point
   rerouting net6822 after: Pin u_interp.g_tap\[4\].ramp_real\[14\]$_DFF_P_/SI does not have access point

Neither flop, nor the driver of either scan input, was added or changed by the repair. The stage
was replayed up to its legalization in a separate session to see their neighbours: the only
changed cell within 0.6 um of either flop is a new hold buffer (``hold10166``) one row below
``window[114]``; nothing near ``ramp_real[14]`` changed. Legalization therefore does not explain
the missing access points, and the same two pins fail whether the cells around them are free or
locked. The retry had destroyed both nets' wires and was in its second route when it was
stopped, because in r10 the second try had failed on the second pin again and each try costs
about 40 minutes.

The partition of this pass is therefore signed off from its final stage (r10), whose route had
no violations: its GDS is streamed from the final stage's DEF (``fce_link_LAST_STAGE=final``), its
timing views are those of the final stage, and its ``signoff run`` reads the final database
(``-D stage=final``). The hold margin, the spare tie split and the slew repair of the ECO stage are
missing from it. How to give the two scan inputs access points in the ECO route is still open.
