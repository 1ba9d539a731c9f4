r05: despina_fce placed with the carry-save summer
==================================================

The top was synthesized from the RTL of commit 42e3b88 (the summer's gain product in carry-save
form) with the flow of commit f6eb9e5, and placed with the partition's abstract and slow-corner
model from r02 (the partition's pins and outline are the same in r04). It meets the placement goal:

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - r03
     - 25,067
     - -313.4
     - -3,646
     - 18.4%
   * - r05
     - 21,015
     - +2.9
     - 0
     - 9.5%

The tightest paths are now the summers' first stage (+2.9 ps), the fan-out register of stream 1 to
the farthest partition, ``u_link7`` (+4.7 ps), and the ``tx1_valid`` and ``tx0_valid`` inputs
(+8.2 and +10.7 ps). The top synthesizes to 19,212 cells before placement. Not judged: hold, the
clock tree between the levels, and the partition's inside, which the model leaves out.
