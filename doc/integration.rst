Despina-FCE integration notes
=============================

``despina_fce`` is handed to chip integration as one hard block of 830.304 x 416.88 um on ASAP7.
It holds the transmit fan-out, the receive summers, the configuration logic and eight placements
of the partition ``fce_link``. Revisions A0 and B0 have the same outline, pins, supply grid and
layers below M1. What the ports and registers do is specified in *Despina-FCE interface*, and the
physical plan in *Despina-FCE specification* (*Floorplan*, *Power and routing*).

``make handoff`` writes the views of each level into ``build/handoff/a0``: the GDS with the
partitions' layout merged in, the LEF, timing views at SS, TT and FF (each written in a session of
its own, without input drivers), the netlist, the extraction at each corner and the constraints of
the modes ``func`` and ``shift`` at each corner as the timer reads them (``LEVEL.MODE.CORNER.sdc``).
The kit's extraction rules have one corner, so the three extractions are the same file.

The figures below come from the sign-off runs of revision A0, run r28 for the partition and run
r30 for the top (its ECO stage of commit 1ce8f9a, signed off in r31), and from run r31 for revision B0.

Outline and pins
----------------

The outline is the bounding rectangle less a northeast notch of 276.768 x 208.44 um, which is
left for the transceiver quad. The notch holds no cell, wire or strap of the block and carries a
routing blockage on every layer. Signal pins are on M3 and M4 and stay off M5 to M7, which carry
the supply straps. Coordinates are pin centres from the block's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 36 22 8 34

   * - pins
     - edge
     - layer
     - position (um)
   * - ``tx0_data[31:0]``, ``tx0_valid``
     - west, at the spine
     - M4
     - y = 203.580 to 208.188, pitch 0.144
   * - ``tx_slot``, ``rst_core_n``, ``clk_core``
     - west, at the spine
     - M4
     - y = 208.476, 208.620, 208.764
   * - ``tx1_data[31:0]``, ``tx1_valid``
     - west, at the spine
     - M4
     - y = 209.052 to 213.660, pitch 0.144
   * - ``rx0_data[31:0]``, ``rx0_valid``
     - notch, west edge
     - M4
     - x = 553.428, y = 216.444 to 253.308, pitch 1.152
   * - ``rx1_data[31:0]``, ``rx1_valid``
     - notch, west edge
     - M4
     - x = 553.428, y = 256.764 to 293.628, pitch 1.152
   * - ``rx2_data[31:0]``, ``rx2_valid``
     - notch, south edge
     - M3
     - y = 208.332, x = 648.225 to 685.089, pitch 1.152
   * - ``rx3_data[31:0]``, ``rx3_valid``
     - notch, south edge
     - M3
     - y = 208.332, x = 688.545 to 725.409, pitch 1.152
   * - ``clk_cfg``, ``rst_cfg_n``, ``cfg_in_*``, ``cfg_out_*``, ``scan_en``, ``scan_in[16:0]``,
       ``scan_out[16:0]``
     - south, in the channel between the third and fourth lower partitions
     - M3
     - y = 0.108, x = 493.425 to 504.657, pitch 0.108

Every bus runs from bit 31 at the lower coordinate to bit 0, with its valid next to bit 0.
``scan_in`` and ``scan_out`` run from bit 16 to bit 0 in the same way.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 38 12 10 22 18

   * - ports
     - clock
     - direction
     - delay outside, max
     - delay outside, min
   * - ``tx0_*``, ``tx1_*``
     - ``clk_core``
     - in
     - 325 ps
     - 0
   * - ``tx_slot``
     - ``clk_core``
     - out
     - 325 ps
     - 0
   * - ``rx0_*`` to ``rx3_*``
     - ``clk_core``
     - out
     - 366 ps
     - 0
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``
     - ``clk_cfg``
     - in
     - 2.0 ns
     - 0
   * - ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_valid``
     - ``clk_cfg``
     - out
     - 2.0 ns
     - 0
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``
     - in, out
     - 10% of the period (1.0 ns in shift)
     - 0
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``clk_cfg``
     - in, out
     - 10% of the period (1.0 ns in shift)
     - 0

Every budget counts from the mean clock arrival of the block's own registers in the port's clock,
at each corner, and not from the clock pin. The insertion delay inside the block is therefore not
part of the budgets. The chip's clock must lead at the block's clock pin by that insertion delay,
so that the chip's registers on these paths see their edge when the block's registers see theirs
(see *Clocks*). Only the top's registers count in the mean, since no partition register is on a
port path. The block's port registers must lie within 5% of the period of the mean at every corner
(40.7 ps for ``clk_core``). In the delivered constraints each budget names that register as its
``-reference_pin``. The register is chosen on the routed extraction when the constraints are read,
and it differs between corners, so each corner has its own constraints file. Both modes name the
register that sign-off chose in ``func`` at that corner. With ``scan_en`` held at 1 the timer
passes no edge through the clock gates, so the hand-off applies the ``shift`` case analysis only
after the register is chosen, and the registers behind the gates stay in the mean.

Ports are driven by a BUFx4_ASAP7_75t_R and loaded with 4 fF in the block's timing. The reset pins
are asynchronous, and the block times only their wiring to its reset synchronizers, within one core
period. ``scan_en`` is static in each mode and is not timed.

Clocks
------

``clk_core`` runs at 1,228.8 MHz (813.8 ps) and ``clk_cfg`` at 250 MHz (4.0 ns). They are
asynchronous to each other, and every path between them passes a synchronizer or a qualified
crossing inside the block. In scan shift both pins carry 100 MHz. The ``clk_core`` tree is a trunk
along the spine from the west-edge pin with a branch to each partition's clock pin, and it is
balanced to the partitions' own insertion.

The insertion delays below are the clock arrival at the top's registers, with the mean that the
port budgets count from. SS and FF come from the clock report (``scripts/clock_report.tcl``) on the
flow's extraction, and the means at every corner from the sign-off run, both on the top's ECO
stage of commit 1ce8f9a (runs r30 and r31). The two agree on the means to within 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 16 16 28

   * - clock
     - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - run
   * - ``clk_core``
     - SS
     - 842.9
     - 883.7
     - 1,117.8
     - r31, clock report
   * - ``clk_core``
     - TT
     -
     - 675.5
     -
     - r31, sign-off run
   * - ``clk_core``
     - FF
     - 530.9
     - 553.4
     - 689.4
     - r31, clock report
   * - ``clk_cfg``
     - SS
     - 158.0
     - 169.6
     - 180.0
     - r31, clock report
   * - ``clk_cfg``
     - TT
     -
     - 126.4
     -
     - r31, sign-off run
   * - ``clk_cfg``
     - FF
     - 91.0
     - 103.1
     - 113.1
     - r31, clock report

A chip register that launches into ``tx0_data``, for example, must therefore see its edge 883.7 ps
after the same edge reaches the ``clk_core`` pin at SS, 675.5 ps after it at TT and 553.4 ps after
it at FF. The chip's balance has to be checked at each corner against that corner's figure,
because the chip's own tree need not change in the same proportion as the block's. Every port
register lies within 20.5 ps of the mean at SS, 19.7 ps at TT and 19.5 ps at FF (r31).

Inside the block the partitions' flip-flops see ``clk_core`` at 880.5 to 913.8 ps at SS and 562.2
to 578.5 ps at FF (r31). This is the arrival at each partition's clock pin plus the partition's
mean insertion of 286.6 ps at SS and 171.5 ps at FF on the extraction of r21's ECO (TT not
measured). The insertion matters only for timing across both levels, since no partition register
is on a port path.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous. Each enters every domain that it
resets through a reset synchronizer, so either may be asserted and released at any time relative
to either clock, and either may be asserted alone. A pulse must be at least 1 ns wide. The cycles
from a pin to each port are listed in *Despina-FCE interface* (*Resets*).

Both clocks must run at their stated frequencies from the fall of either reset pin until
``cfg_in_ready`` is high again, because each side of the clock-domain crossings leaves reset only
after it has seen the other side's reset. A reset taken while ``clk_core`` is stopped, at power-up
or later, leaves the crossings undefined until a reset taken with both clocks running, and words
sent meanwhile may be lost.

The power-up sequence is:

#. Start both clocks at their functional frequencies, with ``scan_en`` low.
#. Assert both reset pins for at least 1 ns and release them, in either order.
#. Wait for ``cfg_in_ready`` to go high. Each link sweeps its delay lines and overlap history in
   the 260 cycles after the core reset, and ``stat_ready`` in status word 2 shows the end of the
   sweep.
#. For each link, write the spectrum, the polyphase coefficients, the seed, the tap delays and
   gains, ``UPDATE_LOG2`` and ``SHAPER_SCALE``, then set ``LINK_CTRL`` bit 0. A write packet can
   address several links through its link mask.
#. Start each transmit stream in a cycle with ``tx_slot`` high.

The link registers return to their reset values with every core reset and must be written again.
The spectrum and coefficient memories are not reset and keep their contents.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on the block's M7 straps, 77 of each, 0.544 um wide, on a
10.8 um pitch, running north to south over the whole outline except the notch. The chip grid must
connect to them from above. Under them the top has M6 straps on a 5.4 um pitch, joined to each
partition's M5 straps, which are the partitions' supply pins, and M5 straps and M1 and M2 rails in
its own rows.

The specification's static IR-drop limit of 3% per rail is shared inside the block as 1.0% in each
partition, measured from its M5 straps, and 2.0% in the top's grid, measured from the M7 supply
pins. The drop of the chip grid down to those pins is the chip's own and adds to it.

.. list-table::
   :header-rows: 1

   * - level
     - power at SS (estimate)
     - static IR drop
     - share
     - run
   * - ``fce_link``
     - 72.8 mW
     - 0.37%
     - 1.0%
     - r28
   * - ``despina_fce``, with eight partitions
     - 593 mW
     - 1.21%
     - 2.0%
     - r31

The top's drop is worst over the partitions at the ends of the lower row (``u_link1`` and
``u_link7``), with every M7 supply pin fed at the same voltage. A chip grid that feeds the pins
unevenly adds its own drop to these figures.

Test
----

Scan is full. Every flip-flop of the logic is on a chain except the reset synchronizers, and no
chain crosses a clock domain. The spare flip-flops are off the chains. Chains 0 to 15 run on ``clk_core``, each through a segment of the
top and four partition chains, and chain 16 runs on ``clk_cfg``. ASAP7 scan flip-flops have only an
inverted output, so a chain with an odd number of flip-flops returns its input inverted.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops
     - ``scan_out`` against ``scan_in``
   * - 0 to 6, 8 to 14
     - ``clk_core``
     - 4,007
     - inverted
   * - 7, 15
     - ``clk_core``
     - 4,008
     - not inverted
   * - 16
     - ``clk_cfg``
     - 465
     - inverted

To shift, ``scan_en`` is set high and both clock pins are pulsed at up to 100 MHz, with the reset
pins held high. The scan pins have the budgets given under *Port timing*, counted from the mean
arrival of the chain's clock, and ``scan_out`` has no defined value while ``scan_en`` is low. The
lengths and inversions above were
measured by the project's shift simulation of the routed top (``scripts/scan_flush.py``, run r31),
which shifts random data through every chain and passes on all 17. The SRAMs are not on the chains
and have no built-in self-test. The project generates no test patterns.

Estimates
---------

The SRAM macros have only a typical view, which the flow uses at every corner with a 10% derate.
The figures that rest on it are estimates:

- setup and hold on paths into and out of the SRAMs inside each partition, and so the partitions'
  timing views that the top is timed with;
- the power of both levels and the static IR drop in the table above, which take the SRAMs'
  power as the specification assumes it.

The port budgets involve no SRAM arc, since every port is registered next to its pin. The clock
insertion delays depend on the SRAMs only through the capacitance of their clock pins, 12 of the
7,970 clock sinks of a partition.

Revisions A0 and B0
-------------------

Revision B0 changes metal only, through two changes built from spare cells that A0 already carries
(*Metal-only changes for revision B0*). No instance is added, moved or resized, so the outline,
pins, supply grid and port budgets of A0 apply to B0. The clock nets are not rerouted, so the
insertion delays should stay as in A0, and B0 is signed off again on its own database.
``scripts/layer_xor.py`` compares the B0 GDS of each level with that of A0 on every layer below M1
and fails on any difference.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - change
     - level
     - seen at the ports
   * - 1
     - ``fce_link``
     - In A0 a slot without a transmit valid writes a zero sample into the delay lines. In B0 the
       delay lines hold instead, so a tap reads the samples from before a gap, and a lane's clock
       gate closes only when none of its stages holds a valid sample. The latency does not change.
   * - 2
     - ``despina_fce``
     - Status word 0 bits [26:23], zero in A0, carry a sticky saturation flag for each receive port
       (bit 23 + r for port r). A flag is set by the port's saturation and cleared when the status
       snapshot is taken.

The partition's B0 database gives the A0 figures of these notes within 1.7 ps of hold (r28). The
top's B0 database of run r31 changes the wires of 83 nets and no cell, and the flow's extraction
gives it setup +3.88 ps and hold +11.42 ps. The figures in these notes are from A0.

Open items
----------

Revision B0 of the top is not yet signed off (see *Revisions A0 and B0*). The top's database that
these figures describe was placed on the partition's clock tree stage views, and a rebuild from a
clean checkout, which places it on the routed partition's views, gives another layout whose
closure is open. Pins, outline, grid and port budgets are fixed by the floorplan and do not change
with it, but the insertion delays above are those of runs r30 and r31.
