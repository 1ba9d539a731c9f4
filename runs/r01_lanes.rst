r01: trial synthesis and the choice of LANES
============================================

Both sizes of ``fce_link`` were synthesized with the flow's Yosys script at the RTL of commit
5b56097, with the slow-corner libraries and the 813.8 ps clock, changing only ``LANES``.

.. list-table::
   :header-rows: 1

   * - LANES
     - taps
     - cells
     - of which buffers and ties
     - flip-flops and clock gates
     - SLVT
     - cell area with macros (um2)
   * - 1
     - 4
     - 40,937
     - 2,974
     - 5,152
     - 12.6%
     - 10,781
   * - 2
     - 8
     - 57,202
     - 3,989
     - 7,681
     - 9.8%
     - 14,308

The specification's first estimate is 29,000 cells per partition, counted in generic cells, and
neither setting comes near it in ASAP7 cells: one lane is 41% over and two lanes 97% over. The
specification's planned size for the partition, in its sign-off limits, is 58,000 cells, and two
lanes come within 1.4% of it. ``LANES`` stays at 2, the specification's value, because it meets the planned
size and keeps the eight taps that the channel model needs. One lane would only have saved the
second delay line and multiplier. The difference from the 29,000 estimate is left as it is,
neither padded nor cut.

The shaper is about 18,000 of the cells (its butterfly 8,400 and the noise source 4,300), the
lanes and interpolators the rest. The 12 SRAMs are 6,876 um2 of the area.
