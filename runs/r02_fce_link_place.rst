r02: first placement of fce_link
================================

The partition was placed from the RTL of commit 5b56097 with the flow of commit 828bab3, at
813.8 ps, on a core sized from the synthesized area: 7,430 um2 of cells, about 8,900 um2 once scan,
taps, spares and repair are added, plus 6,880 um2 of macros, at 53% gives 31,300 um2. The outline
became 161.136 x 200.88 um (the specification's first estimate was 143 x 184 um), on the top's site grid.

Global placement spent 2,050 of its 2,411 iterations on congestion, with signal routing limited to
M5::

   [INFO GPL-1005] Routability final weighted congestion: 1.1847
   [INFO GPL-1002] Placed Cell Area             8914.1894
   [INFO GPL-1003] Available Free Area         22626.7457

Before repair the worst path ran from the shaper's ``mode_spectrum`` register through a buffer tree
of about 300 ps to the butterfly's multiplier rows (-57.8 ps). Repair resized 142 cells and closed
it, and detailed placement left the partition within the 5% goal:

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
     - cells
     - utilization
     - SLVT
   * - global placement
     - -57.8
     - -2,662
     -
     -
     -
   * - after repair
     - +0.04
     - 0
     -
     -
     - 2,860 cells
   * - detailed placement
     - -6.4
     - -31.9
     - 59,067
     - 49.4%
     - 4.8%

The worst remaining path is ``u_interp.update_in_force`` to ``g_lane1.u_lane1.coefficient``. The
eight scan chains hold 955 or 956 flip-flops each, and 29 spare clusters take 3.03% of the cell
area. Not judged here: hold (no clock tree yet), routing, and the congestion figure, which global
routing will test.
