Metal-only changes for revision B0
==================================

Revision A0 tapes out without two changes. Revision B0 adds them in metal only, from spare cells
that A0 already carries, by a script on the routed A0 database. No instance is added, moved or
resized and the clock tree stays as it is. Each change is at most 30 cells, flip-flops counted.
A0 keeps every net that a change cuts or taps as a register or a named net of its own, so the
script can find it by name after synthesis and placement.

The registers of A0 and the spare flip-flops are scan flip-flops whose only output is inverted
(QN of ``SDFHx1``). A register's true value is the net of the inverter after it, so each register
that the lists name is available in both polarities. A spare flip-flop stores the complement of its
D input, and its scan enable and scan input stay tied low. The lists below give the logic, and the
script connects whichever polarity of a named net the cell needs.

Change 1: hold the delay lines during a transmit gap
----------------------------------------------------

In A0 a slot without a valid sample writes a zero sample into each lane's delay line. In B0 the
write side holds instead, and a lane's clock gate closes only when none of its stages holds a
valid sample, so samples already in flight still leave within the latency.

The load enables of the write side and the slot's valid flag are registered in the same cycle, so
each enable is gated by an AND2 on its output net. The clock-gate enable register takes the slot's
valid flag in place of the link enable. In A0 the OR tree of that register reads the link enable's
inverted output, so the pin moves to the inverted output of ``slot_valid``.

.. list-table::
   :header-rows: 1
   :widths: 38 32 30

   * - A0 net (each lane of ``fce_link``)
     - B0 change
     - spare cells
   * - ``write_enable``
     - AND2 with ``slot_valid`` before the delay-line write
     - 1 AND2, or OR2 of the inverted outputs
   * - ``pointer_advance``
     - AND2 with ``slot_valid`` before the write pointer
     - 1 AND2, or OR2 of the inverted outputs
   * - ``pending_load``
     - AND2 with ``slot_valid`` before the pending and input sample registers
     - 1 AND2, or OR2 of the inverted outputs
   * - ``parity_load``
     - AND2 with ``slot_valid`` before the parity register
     - 1 AND2, or OR2 of the inverted outputs
   * - input ``enabled`` of the ``gate_enable`` OR tree
     - reconnected to ``slot_valid``
     - none
   * - stage flags ``valid_a`` to ``valid_e``
     - unchanged, read by the ``gate_enable`` OR tree
     - none

With two lanes the change takes 8 cells in each partition.

Gates as run
~~~~~~~~~~~~

The partition's B0 stage (``flow/eco_b0.tcl``, run by ``make fce_link-b0-gds``) took these spare
cells on the routed A0 database of run r32, each the nearest free one of its cell to the register and the loads that it serves. Every load of an
enable reads the register's inverted output, so each AND2 of the list is an OR2 of the two inverted
outputs. Synthesis merged registers of equal next state into the kept ones: the pending and parity
loads of both lanes share one D net, and their flops also carry the link's ``slot_start``. The
gates therefore take only the loads whose logic reaches the lane's delay-line macros, write pointer,
sample registers or parity, and every other load stays on its flop. The slot's valid flag is
registered at the transmit port, 50 to 90 um from the lanes, where one small buffer drives it, so
each lane takes it through a spare buffer of its own, which also feeds the moved input of the
clock-gate enable's OR tree. Without these buffers the flag reached the OR2 inputs with a slew of
365 ps, over the limit of 320 ps. Each gate reads the net that its loads read, so loads behind
the register's hold buffers keep them. The run used 10 cells and routed 35 nets again in four rounds, 6 of them held nets that the
router moved.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - instance
     - cell
     - function
   * - ``spare17_62_BUFx2``
     - ``BUFx2_ASAP7_75t_L``
     - ``slot_valid, inverted, for g_lane1.u_lane1``
   * - ``spare24_33_OR2x2``
     - ``OR2x2_ASAP7_75t_L``
     - ``g_lane1.u_lane1.write_enable AND slot_valid, inverted``
   * - ``spare17_36_OR2x2``
     - ``OR2x2_ASAP7_75t_L``
     - ``g_lane1.u_lane1.pointer_advance AND slot_valid, inverted``
   * - ``spare24_35_OR2x2``
     - ``OR2x2_ASAP7_75t_L``
     - ``g_lane1.u_lane1.pending_load AND slot_valid, inverted``
   * - ``spare17_35_OR2x2``
     - ``OR2x2_ASAP7_75t_L``
     - ``g_lane1.u_lane1.parity_load AND slot_valid, inverted``
   * - ``spare14_61_BUFx2``
     - ``BUFx2_ASAP7_75t_L``
     - ``slot_valid, inverted, for u_lane0``
   * - ``spare14_33_OR2x2``
     - ``OR2x2_ASAP7_75t_L``
     - ``u_lane0.write_enable AND slot_valid, inverted``
   * - ``spare14_34_OR2x2``
     - ``OR2x2_ASAP7_75t_L``
     - ``u_lane0.pointer_advance AND slot_valid, inverted``
   * - ``spare5_41_OR2x2``
     - ``OR2x2_ASAP7_75t_L``
     - ``u_lane0.pending_load AND slot_valid, inverted``
   * - ``spare14_35_OR2x2``
     - ``OR2x2_ASAP7_75t_L``
     - ``u_lane0.parity_load AND slot_valid, inverted``

The changed nets are routed in sessions of their own, in which every other net keeps its wires as
special wiring. Changed nets whose boxes overlap form a group, and each group is routed in a window
of its own around its cells and pins, up to three groups side by side. The router keeps its wires clear of special wiring by the spacing tables, but not by
the corner-to-corner rule of M2 and M3 (20 nm), so a first run left 7 corners of changed nets too
close to held nets. Each round of the stage therefore checks the spliced wiring again in the edited
database, where every net is a routed net, and a held net that a violation pairs with a changed
net stays a routed net in the next round. The router then spaces from it by every rule and moves it
only where no other way is left. Such a net that crosses the window's edge cannot be a routed net
there, so it stays special wiring with its M2 and M3 shapes grown by 20 nm, the corner spacing. In r32 the stage took four rounds and 98 minutes on 8 threads,
most of it in the router's iterations on one violation in a window of 134.6 x 155 um. The check
named 11 held nets after the first round, 4 after the second and 2 after the third, and found
none after the fourth. Of the 17 held nets that stayed routed nets, the router moved 6. Setup was
+5.39 ps and hold +3.45 ps on the flow's extraction.

The B0 synthesis that the equivalence check compares with this layout keeps ``slot_start`` as a
register of its own. Merged, it went into lane 1's parity load register, where the A0 layout holds
it in lane 0's.

Change 2: sticky saturation flags in the status packet
------------------------------------------------------

Each receive port gets a flag that is set by the port's saturation event, copied into the status
hold register when the snapshot is taken, and cleared at that snapshot and by a core reset. A
saturation in the snapshot's own cycle sets the flag again, so the next snapshot reports it. The
flags go into the reserved field of status word 0, bits [26:23] (bit 23 + r for port r).

The flag flip-flop ``F`` of each port holds the flag on its QN output, so its D input is the
complement of the next value. The hold flip-flop ``H`` holds the hold flag in the polarity of the
RTL's hold register, whose QN is the inverse. ``keep`` is high while neither a snapshot nor a core
reset clears the flags.

.. list-table::
   :header-rows: 1
   :widths: 38 32 30

   * - A0 net (``despina_fce``)
     - B0 change
     - spare cells
   * - ``u_status/snapshot`` and ``core_rst_n``
     - ``keep = AND2(NOT snapshot, core_rst_n)``, one for all ports
     - 1 AND2
   * - ``u_summerR/saturation_event`` (each port)
     - ``F.D = AOI21(F.QN, keep, event)``, so ``F.QN`` is the flag; an event that runs more than
       120 um to its flag passes an AND2 with both inputs on it half way
     - 1 scan flop on ``clk_core``, 1 AOI21, and 1 AND2 for a far event
   * - ``u_status/snapshot``
     - ``H.D = AO22(snapshot, F.QN, NOT snapshot, NOT H.QN)``, and ``NOT H.QN``, from an INV, is the
       hold flag; ``H`` takes the name of the RTL's hold register, which has no reset, so that the
       equivalence checks pair it
     - 1 scan flop on ``clk_core``, 1 AO22, 1 INV
   * - ``u_status/answer`` and the next value of ``cfg_out_data[23 + r]``
     - ``next = AO22(answer, NOT H.QN, NOT answer, next_A0)``, so word 0 takes the hold flag and every
       other word keeps its A0 value; the four gates read ``answer`` from one AND2 with both inputs on
       it and ``NOT answer`` from one NAND2 on that AND2
     - 1 AO22, and 1 AND2 and 1 NAND2 for all ports

The A0 logic already holds the bit at zero in the answer's cycle, but only in the reachable states
of the status machine, while the equivalence check compares next states in every state, so the
word gate is a full mux. With three far events the change takes 30 cells: 8 flip-flops and 22
gates. The script stops if it needs more. The hold flags are on ``clk_core`` like the
rest of the hold register and are read by the ``clk_cfg`` side only after the acknowledge, as the
other status fields are.

The script finds every A0 net by a rule that holds for any netlist of the A0 RTL, never by the
cell that drives it:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - net
     - found as
   * - ``snapshot``, ``core_rst_n``, ``saturation_event``
     - the register of that name; a pin takes the net of the polarity that it needs, nearest to it,
       from the tree of buffers and inverters behind the register's QN, hold buffers' outputs aside
   * - ``answer``
     - the kept net ``u_status.answer``, which carries the strobe in its own polarity
   * - next value of ``cfg_out_data[23 + r]``
     - the register's D input and the chain of buffers that drives it alone, back to the logic that
       makes the value; the word gate goes into the chain at the buffer nearest to it
   * - spare cells
     - the nearest free spare of the cell to the cells that its nets serve, and for a flip-flop one
       whose clock pin reaches the ``clk_core`` port through buffers and inverters, with no clock gate

Gates as run
~~~~~~~~~~~~

The top's B0 stage (``flow/eco_b0.tcl`` with ``flow/despina_fce/eco_b0.tcl``) took these spare
cells on the routed A0 database of run r36, with the partition's B0 views, on 8 threads. The flags stand beside the status hold register, each in one of the four clusters nearest
the snapshot, and each hold flop stands in the cluster nearest to the middle of its flag and its
packet bit's first buffer, with its mux, inverter and word gate. The next values of
``cfg_out_data[26:23]`` run from the status logic through two buffers, at y = 74 um and 38 um.
The word gates in the clusters at y = 82, 77 and 127 um go in ahead of the first buffer, and the
one at y = 32 um ahead of the second. The event of port 3 runs 105 um to its flag and takes no
AND2. The run used 30 cells, 8 flip-flops and 22 gates, and routed 69 nets again in three rounds,
43 minutes in all. Of the 6 held nets that stayed routed nets, the router moved one.

The stage's own report, which reads the constraints before its extraction, gave setup +5.04 ps
and hold -3.55 ps at the scan input of ``u_return4.return_valid``, away from the change, and no
pin over the slew, capacitance or fanout limits. Sign-off of the same database read setup +5.04 ps and hold +0.46 ps in both
modes (run r36).

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - instance
     - cell
     - function
   * - ``spare49_8_AND2x2``
     - ``AND2x2_ASAP7_75t_L``
     - ``keep = NOT snapshot AND core_rst_n``
   * - ``spare49_12_AOI21x1``
     - ``AOI21x1_ASAP7_75t_L``
     - ``NOT ((flag0 AND keep) OR event0)``
   * - ``spare49_2_SDFHx1``
     - ``SDFHx1_ASAP7_75t_L``
     - ``flag0 on QN``
   * - ``spare53_8_AND2x2``
     - ``AND2x2_ASAP7_75t_L``
     - ``event0, repeated``
   * - ``spare43_12_AOI21x1``
     - ``AOI21x1_ASAP7_75t_L``
     - ``NOT ((flag1 AND keep) OR event1)``
   * - ``spare43_2_SDFHx1``
     - ``SDFHx1_ASAP7_75t_L``
     - ``flag1 on QN``
   * - ``spare44_9_AND2x2``
     - ``AND2x2_ASAP7_75t_L``
     - ``event1, repeated``
   * - ``spare48_12_AOI21x1``
     - ``AOI21x1_ASAP7_75t_L``
     - ``NOT ((flag2 AND keep) OR event2)``
   * - ``spare48_2_SDFHx1``
     - ``SDFHx1_ASAP7_75t_L``
     - ``flag2 on QN``
   * - ``spare44_8_AND2x2``
     - ``AND2x2_ASAP7_75t_L``
     - ``event2, repeated``
   * - ``spare44_12_AOI21x1``
     - ``AOI21x1_ASAP7_75t_L``
     - ``NOT ((flag3 AND keep) OR event3)``
   * - ``spare44_4_SDFHx1``
     - ``SDFHx1_ASAP7_75t_L``
     - ``flag3 on QN``
   * - ``u_status.hold_saturation[0]$_DFFE_PP_``
     - ``SDFHx1_ASAP7_75t_L``
     - ``hold0 inverted on QN, spare spare43_4_SDFHx1``
   * - ``spare43_15_AO22x1``
     - ``AO22x1_ASAP7_75t_L``
     - ``snapshot ? flag0 : hold0``
   * - ``spare43_17_INVx1``
     - ``INVx1_ASAP7_75t_L``
     - ``hold0``
   * - ``spare43_14_AO22x1``
     - ``AO22x1_ASAP7_75t_L``
     - ``answer ? hold0 : cfg_out_data[23]$_SDFFE_PN0P_ D``
   * - ``u_status.hold_saturation[1]$_DFFE_PP_``
     - ``SDFHx1_ASAP7_75t_L``
     - ``hold1 inverted on QN, spare spare48_4_SDFHx1``
   * - ``spare48_14_AO22x1``
     - ``AO22x1_ASAP7_75t_L``
     - ``snapshot ? flag1 : hold1``
   * - ``spare48_17_INVx1``
     - ``INVx1_ASAP7_75t_L``
     - ``hold1``
   * - ``spare48_15_AO22x1``
     - ``AO22x1_ASAP7_75t_L``
     - ``answer ? hold1 : cfg_out_data[24]$_SDFFE_PN0P_ D``
   * - ``u_status.hold_saturation[2]$_DFFE_PP_``
     - ``SDFHx1_ASAP7_75t_L``
     - ``hold2 inverted on QN, spare spare42_2_SDFHx1``
   * - ``spare42_15_AO22x1``
     - ``AO22x1_ASAP7_75t_L``
     - ``snapshot ? flag2 : hold2``
   * - ``spare42_17_INVx1``
     - ``INVx1_ASAP7_75t_L``
     - ``hold2``
   * - ``spare42_14_AO22x1``
     - ``AO22x1_ASAP7_75t_L``
     - ``answer ? hold2 : cfg_out_data[25]$_SDFFE_PN0P_ D``
   * - ``u_status.hold_saturation[3]$_DFFE_PP_``
     - ``SDFHx1_ASAP7_75t_L``
     - ``hold3 inverted on QN, spare spare49_4_SDFHx1``
   * - ``spare49_15_AO22x1``
     - ``AO22x1_ASAP7_75t_L``
     - ``snapshot ? flag3 : hold3``
   * - ``spare49_17_INVx1``
     - ``INVx1_ASAP7_75t_L``
     - ``hold3``
   * - ``spare49_14_AO22x1``
     - ``AO22x1_ASAP7_75t_L``
     - ``answer ? hold3 : cfg_out_data[26]$_SDFFE_PN0P_ D``
   * - ``spare43_8_AND2x2``
     - ``AND2x2_ASAP7_75t_L``
     - ``answer, repeated``
   * - ``spare43_5_NAND2x1``
     - ``NAND2x1_ASAP7_75t_L``
     - ``NOT answer``

Spare cells
-----------

Each level carries spare cells worth 3% of its cell area, in clusters placed so that every point of
the placeable area is within 25 um of one. A cluster mixes NAND2, NOR2, AND2, OR2, AOI21, OAI21,
AO22, XOR2, INV and BUF cells with their inputs tied, and scan flip-flops that are already on the
clock tree of the logic around them. The mix follows the two lists above: the partition's clusters
are weighted to AND2 cells and ``clk_core`` flops, the top's to NOR2, AO22, AND2, OR2 and flops,
with both ``clk_core`` and ``clk_cfg`` flops in the configuration channel.
