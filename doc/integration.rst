Integration notes
=================

``despina_fce`` is delivered as a hard block with its GDS, LEF, Liberty views for the slow, typical
and fast corners, the final netlist, SPEF and the SDC of both modes. This note gives what the chip
around it must provide. Ports and registers are specified in the interface document.

Placement and power
-------------------

The block is an L-shaped outline in a bounding rectangle. The northeast notch is reserved for the
transceiver quad: it holds no cells, no straps and no routing of the block, and the receive pins
face it on its west and south edges. Transmit pins and the ``clk_core`` pin are on the west edge at
the spine, and the configuration, reset, ``clk_cfg`` and scan pins on the south edge.

The block's supply is carried on M6 and M7 straps over the whole outline except the notch, and the
chip grid must feed them from above. The specification allots 2.0% of static IR drop to the top
level and 1.0% to each partition, so the chip grid must stay within its own share on top of that.

Clocks and resets
-----------------

``clk_core`` (1,228.8 MHz) and ``clk_cfg`` (250 MHz) are asynchronous to each other. In scan shift
both pins carry 100 MHz. The two reset pins are asynchronous, active low and need a pulse of at
least 1 ns. Either may be asserted alone. The block synchronizes each release into its own
domains.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external budget
   * - ``tx0_*``, ``tx1_*``
     - ``clk_core``
     - input delay up to 325 ps
   * - ``rx0_*`` to ``rx3_*``
     - ``clk_core``
     - output delay up to 366 ps
   * - ``cfg_in_*``, ``cfg_out_*``
     - ``clk_cfg``
     - input and output delay up to 2.0 ns

Budgets count from the mean arrival of the clock at the block's port registers. Every port is
driven and loaded as a BUFx4_ASAP7_75t_R and 4 fF in the block's sign-off.

Bring-up
--------

After both resets the links are disabled and their spectrum and coefficient memories hold
undefined values. The host writes, for each link, the spectrum (64 words), the polyphase
coefficients (128 words), the seed, the tap delays and gains, ``UPDATE_LOG2`` and
``SHAPER_SCALE``, and then sets ``LINK_CTRL`` bit 0. A write packet may address several links at
once through its link mask. The fading taps become active from the first coefficient interval,
which starts at most 2,048 slots after the enable, and tap ``k`` reaches its first full update
16 ``k`` intervals later. The receive gains reset to unity.

A status read returns the applied-write count, which lets the host confirm that every write was
taken, and the shaper's frame time of one link.

Test
----

Scan is full, with 17 chains (``scan_in[16:0]``, ``scan_out[16:0]``): chains 0 to 15 on
``clk_core`` and chain 16 on ``clk_cfg``. ``scan_en`` must be low in functional operation. The
chains invert along their length because ASAP7 scan flip-flops have only an inverted output.
