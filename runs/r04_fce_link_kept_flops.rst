r04: fce_link placed again after the kept-flop change
=====================================================

Synthesis was changed (commit f6eb9e5) to mark the flip-flops behind every kept register, because
``opt_merge`` had folded each lane's ``pending_load`` and ``parity_load`` registers, and both lanes'
copies, into one flip-flop that the metal-only change 1 could not gate apart. The netlist now has
those registers as flops of their own::

   u_lane0.parity_load$_DFF_P_
   u_lane0.pending_load$_DFF_P_

The rest of the netlist is the same RTL (commit 42e3b88), but its placement came out differently.
Before repair the worst path was -114.3 ps, in the interpolator's coefficient accumulator, against
-57.8 ps in r02. Repair took it to -40.8 ps, and detailed placement to -41.1 ps.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - synthesized
     - WNS (ps)
     - TNS (ps)
     - utilization
     - SLVT
   * - r02
     - 59,067
     - 57,190
     - -6.4
     - -31.9
     - 49.4%
     - 4.8%
   * - r04
     - 59,777
     - 56,878
     - -41.1
     - -348.2
     - 49.6%
     - 6.0%

The result sits at the 5% goal (-40.7 ps) and not within it. The worst paths are the FIR engine's
sum in ``u_interp`` (``step_term5`` to ``engine_sum_imag``, -41.1 ps) and a lane product (-22.3 ps).
The first of them ran through the compare that decides whether a term is the first of a sum, then
the accumulator's base mux, a 3:2 stage and the 35-bit add. The change that followed (commit
f1b302b) decodes that flag one stage early into a register, which removes the compare from the
loop. All bench runs pass on it; its placement is the next run.
