Metal-only changes for revision B0
==================================

Revision A0 tapes out without two changes. Revision B0 adds them in metal only, from spare cells
that A0 already carries, by a script on the routed A0 database. No instance is added, moved or
resized and the clock tree stays as it is. Each change is at most 30 cells, flip-flops counted.
A0 keeps every net that a change cuts or taps as a register or a named net of its own, so the
script can find it by name after synthesis and placement.

Change 1: hold the delay lines during a transmit gap
----------------------------------------------------

In A0 a slot without a valid sample writes a zero sample into each lane's delay line. In B0 the
write side holds instead, and a lane's clock gate closes only when none of its stages holds a
valid sample, so samples already in flight still leave within the latency.

The load enables of the write side and the slot's valid flag are registered in the same cycle, so
each enable is gated by an AND2 on its output net. The clock-gate enable register takes the slot's
valid flag in place of the link enable.

.. list-table::
   :header-rows: 1
   :widths: 38 32 30

   * - A0 net (each lane of ``fce_link``)
     - B0 change
     - spare cells
   * - ``write_enable``
     - AND2 with ``slot_valid`` before the delay-line write
     - 1 AND2x2
   * - ``pointer_advance``
     - AND2 with ``slot_valid`` before the write pointer
     - 1 AND2x2
   * - ``pending_load``
     - AND2 with ``slot_valid`` before the pending and input sample registers
     - 1 AND2x2
   * - ``parity_load``
     - AND2 with ``slot_valid`` before the parity register
     - 1 AND2x2
   * - input ``enabled`` of the ``gate_enable`` OR tree
     - reconnected to ``slot_valid``
     - none
   * - stage flags ``valid_a`` to ``valid_e``
     - unchanged, read by the ``gate_enable`` OR tree
     - none

With two lanes the change takes 8 cells in each partition.

Change 2: sticky saturation flags in the status packet
------------------------------------------------------

Each receive port gets a flag that is set by the port's saturation event, copied into the status
hold register when the snapshot is taken, and cleared at that snapshot. The flags go into the
reserved field of status word 0, bits [26:23] (bit 23 + r for port r).

.. list-table::
   :header-rows: 1
   :widths: 38 32 30

   * - A0 net (``despina_fce``)
     - B0 change
     - spare cells
   * - ``u_summerR/saturation_event`` (each port)
     - sets a sticky flag: ``next = NOR2(snapshot, NOR2(flag, event))``
     - 1 scan flop on ``clk_core``, 2 NOR2
   * - ``u_status/snapshot``
     - loads a hold flag: ``hold = AO22(snapshot, flag, snapshot_n, hold)``; one INV for ``snapshot_n`` is shared
     - 1 scan flop on ``clk_core``, 1 AO22 per port, 1 INV in all
   * - ``u_status/answer``
     - ANDed with the hold flag
     - 1 AND2 per port
   * - D input of ``u_status/cfg_out_data[23 + r]``
     - ORed with that product, so word 0 carries the flag
     - 1 OR2 per port

The change takes 29 cells: 8 flip-flops and 21 gates. The hold flags are on ``clk_core`` like the
rest of the hold register and are read by the ``clk_cfg`` side only after the acknowledge, as the
other status fields are.

Spare cells
-----------

Each level carries spare cells worth 3% of its cell area, in clusters placed so that every point of
the placeable area is within 25 um of one. A cluster mixes NAND2, NOR2, AND2, OR2, AOI21, OAI21,
AO22, XOR2, INV and BUF cells with their inputs tied, and scan flip-flops that are already on the
clock tree of the logic around them. The mix follows the two lists above: the partition's clusters
are weighted to AND2 cells and ``clk_core`` flops, the top's to NOR2, AO22, AND2, OR2 and flops,
with both ``clk_core`` and ``clk_cfg`` flops in the configuration channel.
