r25: revision B0 of the partition through make and sign-off
==========================================================

Revision B0's partition stage (``make fce_link-b0-gds``) ran on r21's routed ECO database, and
``signoff run signoff/fce_link_b0.toml`` judged it. The first run failed three checks; two needed a
fix in the project, the third is the missing row of runs/signoff.csv.

First run
---------

::

   FAIL  equiv        5 of 6 items passed, 608 s
           fail registers: 854 of 7714 registers' next states differ from the synthesised netlist: enabled, fade_read, frame_request, ...
   FAIL  routing      5 of 7 items passed, 2844 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net4156 and net4165 at 70.769 62.433 um
           fail rules/Corner_Spacing/M3: 6 in .../routing/violations.txt: _001206_ and _009680_ at 82.431 54.714 um, ...
   FAIL  drc          3 of 5 items passed, 3654 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (70.77, 62.43) in fce_link
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (58.02, 51.87) in fce_link

Every register that ``equiv`` named lies in the fan-out of ``slot_start`` (rtl/fce_link.v). Synthesis
merges that register into one of the equal registers that it keeps for the metal-only change: A0's
netlist, and so the layout, took ``u_lane0.parity_load``, and B0's new synthesis took
``g_lane1.u_lane1.parity_load``. Both registers exist in both netlists with the same next state, and
the check compares register by register from matching start states, so the two read as different.
``rtl``, which compares the same layout with the B0 RTL, where ``slot_start`` is a register of its
own, passed. The B0 patch now marks ``slot_start`` with ``(* keep *)`` in its copy of the RTL, so
B0's netlist keeps it as the RTL has it (7,715 flops); ``equiv`` then passed 6 of 6.

Each corner-spacing marker paired a net that the ECO routed with a net that the routing step held as
special wiring. The router's own checker finds none of them with the neighbours special and all of
them with the neighbours as routed nets, so it had never seen these corners. Each round of the B0
stage now splices its routed nets into the edited database, where every net is an ordinary net,
checks 20 um windows around the new wiring, and keeps every held net that a marker names as a
routed net in the next round.

::

   eco: round 1, 0 route violations, 7 held nets too close to the changed nets
   eco: round 2, 0 route violations, 1 held nets too close to the changed nets
   eco: check: 0 violations at the changed nets in 14 windows of 20 um
   eco: round 3, 0 route violations, 0 held nets too close to the changed nets
   eco: 10 spare cells used
   eco: 34 nets changed and routed again, 2 of them held nets that the router moved

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the fixes
   * - corner-spacing markers (sign-off's routing and DRC)
     - 7 and 2
     - 0
   * - ``equiv``
     - 854 registers differ
     - pass
   * - nets rerouted (goal at most 52)
     - 32
     - 34
   * - spare cells used
     - 10
     - 10, the same cells
   * - setup / hold (flow, ECO database)
     - +8.11 / +7.81 ps
     - +8.11 / +7.68 ps
   * - stage time and peak memory
     - 8.6 min, 6.95 GB
     - 42.8 min, 7.69 GB (three rounds)

The second full run (in a checkout without the locked limits beside it, so ``lock`` read N/A)
passed every other check and failed only ``record``, since runs/signoff.csv had no row for
``fce_link_b0``; it took 76 minutes on 4 cores. The stage stops after three rounds, which this run
used up, so one more neighbour in a later run would stop it.

A third full run, in the project's checkout with ``--record``, compared the locked limits and
recorded the figures::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 313 s
   PASS  equiv        6 of 6 items passed, 627 s
   PASS  routing      6 of 6 items passed, 1958 s
   PASS  drc          3 of 3 items passed, 3245 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS fce_link_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
