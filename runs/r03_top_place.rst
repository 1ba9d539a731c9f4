r03: first placement of despina_fce, and the summer's multiplier
================================================================

The top was placed from the RTL of commit 5b56097 with the flow of commit 828bab3, with the
partition's abstract and slow-corner model written from the placed partition of r02. The die is
854.064 x 416.88 um, with 11.664 um channels and a 10.8 um spine. T1 to T3 hold ``u_link0``,
``u_link2`` and ``u_link4``, and B1 to B5 hold ``u_link1``, ``u_link3``, ``u_link5``, ``u_link6``
and ``u_link7``, so the links of receive ports 2 and 3 sit under the notch.

Placed timing missed the goal by far, all of it inside one summer::

   -313.4  u_summer3.sum_q[1]$_DFF_P_/QN -> u_summer3.low_q[22]$_DFF_P_/D

The path was 27 cells deep: Yosys had mapped the two 17 x 7 products of the summer's second
stage as a ripple structure. The fix was in the RTL (commit 42e3b88): the 17 x 12 gain product
is now twelve gated rows reduced to carry-save form in one stage, and the final add with the
rounding constant is done in the next, with the same latency. All eleven bench runs pass on it.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - cells
     - SLVT
   * - r03, before the fix
     - -313.4
     - -3,646
     - 25,067
     - 18.4%

Other near-critical paths seen in a trial of the same netlist: the core reset synchronizer's
output, which drives every synchronous reset of the top (-43 ps to ``rx2_data``), and
``tx1_valid`` (-11.6 ps). The spare clusters take 3.92% of the top's cell area, because the top's
cell area is small and the 25 um rule still needs a cluster near every point.
