Despina-FCE interface
=====================

This is what the ports and registers of ``despina_fce`` and of its partition ``fce_link`` do, in
enough detail to verify the core from its pins. The arithmetic of the channel itself is in the
specification (sections *Noise source* to *Receive summers*).

Conventions
-----------

A complex sample is 32 bits with I in bits [31:16] and Q in bits [15:0], each a two's-complement
16-bit number. ``>>>`` is an arithmetic shift right, so it rounds towards minus infinity.
``sat16(v)`` clamps ``v`` to [-32768, 32767]. A cycle is a cycle of ``clk_core`` unless a clock is
named. A slot is five consecutive ``clk_core`` cycles, and the core handles one sample of each
transmit stream per slot.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 1,228.8 MHz (813.8 ps), five times the sample rate
   * - ``clk_cfg``
     - in
     -
     - configuration clock, 250 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``rst_cfg_n``
     - in
     - async
     - configuration reset, active low
   * - ``tx0_data[31:0]``, ``tx0_valid``
     - in
     - core
     - transmit stream 0, one complex sample when valid
   * - ``tx1_data[31:0]``, ``tx1_valid``
     - in
     - core
     - transmit stream 1
   * - ``tx_slot``
     - out
     - core
     - slot strobe, high in one cycle of every five; a transmit word is taken only in a cycle with
       ``tx_slot`` high
   * - ``rxR_data[31:0]``, ``rxR_valid`` (R = 0 to 3)
     - out
     - core
     - receive port R, the sum of links R and 4+R after gain and saturation
   * - ``cfg_in_data[31:0]``, ``cfg_in_valid``, ``cfg_in_ready``
     - in, in, out
     - cfg
     - configuration packets to the core, valid/ready
   * - ``cfg_out_data[31:0]``, ``cfg_out_valid``, ``cfg_out_ready``
     - out, out, in
     - cfg
     - status packets from the core, valid/ready
   * - ``scan_en``
     - in
     -
     - scan shift enable, low in functional operation
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     -
     - scan chains 0 to 15 on ``clk_core``, chain 16 on ``clk_cfg``; ``scan_out`` has no defined
       value while ``scan_en`` is low

A word moves on a valid/ready link in every ``clk_cfg`` cycle in which valid and ready are both
high at the rising edge. ``cfg_out_valid`` never drops before its word is taken, except by a
configuration reset, and ``cfg_out_data`` holds that word until then.

Partition ports
---------------

``fce_link`` is placed eight times as ``u_link0`` to ``u_link7``. Link ``4*t + r`` carries
transmit stream ``t`` to receive port ``r``. Every input and output is registered next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - function
   * - ``clk_core``
     - in
     - core clock
   * - ``rst_core_n``
     - in
     - synchronous reset, active low, driven by a register of the top
   * - ``tx_data[31:0]``, ``tx_valid``
     - in
     - transmit sample of the slot, valid only in a cycle with ``tx_slot`` high
   * - ``tx_slot``
     - in
     - high in the first cycle of every slot, the top's ``tx_slot`` three cycles later
   * - ``link_data[31:0]``, ``link_valid``
     - out
     - channel output for one slot, ``link_valid`` high for one cycle
   * - ``cfg_wr_valid``
     - in
     - a 64-bit write for this link, one cycle
   * - ``cfg_wr_addr[11:0]``, ``cfg_wr_data[63:0]``
     - in
     - word address and data of the write
   * - ``stat_frame_cycles[15:0]``
     - out
     - cycles taken by the last completed shaper frame
   * - ``stat_ready``
     - out
     - high once the memory sweep after reset has ended
   * - ``stat_enabled``
     - out
     - the link's enable bit
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - eight scan chains

Transmit streams and the slot
-----------------------------

The slot phase is set by the core and shown at the west edge on ``tx_slot``. After the core
leaves reset a free-running divide-by-five counter starts, and ``tx_slot`` is high in one cycle of
every five, from a register next to the pin. It is first high after the ninth or tenth rising
edge of ``clk_core`` that follows the release of ``rst_core_n``, and it is low while the core is in
reset. Each cycle with ``tx_slot`` high starts a slot, and slots are counted from 0 after the core
reset.

A transmit word is taken when its valid is high in a cycle in which ``tx_slot`` is high. A valid in
any other cycle is dropped and counted in the stream's drop counter (status word 1), so both
streams must start, and resume after a gap, in a ``tx_slot`` cycle. A stream with its valid low in
the ``tx_slot`` cycle has no sample in that slot, and every link that it feeds writes a zero
sample into its delay lines for that slot.

Samples are ignored, and receive valids stay low, while ``clk_core`` is in reset and until the
link's memory sweep has ended (``stat_ready``), which takes 260 cycles after the core reset is
released.

Revision B0: transmit gaps
~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision B0 a slot without a valid sample leaves the delay lines of every link that the stream
feeds as they were. Nothing is written, and the write pointer, the pending sample and its parity
hold. Tap delays therefore count valid samples, not slots: a tap at delay ``d`` reads the ``d``-th
valid sample before the current one, however many empty slots lie between them, and a stall of any
length keeps the channel's delay-line contents. The tap coefficients go on changing with every slot,
gap or not.

Samples that are in a link's pipeline when a gap begins leave at the latency given below, exactly as
in continuous traffic, so the last sample of a burst is not held back until the next burst. The
slots of a gap give no output, and their receive valids stay low, as in A0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - transmit slots (``a`` to ``c`` valid, ``-`` a gap)
     - A0: tap at delay 1 reads
     - B0: tap at delay 1 reads
   * - ``a - b c`` at ``b``
     - zero, written in the gap
     - ``a``
   * - ``a - b c`` at ``c``
     - ``b``
     - ``b``
   * - ``a b`` then 300 empty slots, then ``c``, at ``c``
     - zero
     - ``b``

Latency
-------

A transmit sample whose valid is high in cycle ``c``, with ``tx_slot`` high in the same cycle, is
taken by the ingress register at the end of that cycle, and its result is on the receive port,
with ``rxR_valid`` high, in cycle ``c + 24``.
The figure is the same after every reset and for both streams, and it includes the tap at delay 0.
A tap at delay ``d`` adds ``5*d`` cycles. Inside the partition, the path from the
input register of ``tx_data`` to the output register of ``link_data`` takes 14 cycles.

.. list-table::
   :header-rows: 1

   * - segment
     - cycles
   * - transmit pin to ingress register
     - 1
   * - fan-out pipeline
     - 2
   * - last fan-out stage to partition input register
     - 1
   * - partition input register to link output register
     - 14
   * - return pipeline
     - 2
   * - sum, gain product, saturation and receive register
     - 4
   * - total
     - 24

The last receive stage is a plain copy of the register before it, and saturation is done one
stage earlier. The receive registers are clocked from the balanced ``clk_core`` tree, within 5% of
the period of the mean clock arrival of the top's registers, from which the port budgets count.

Configuration packets
---------------------

Packets arrive on ``cfg_in`` as 32-bit words. The first word of a packet is its header.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - header field
   * - [31:28]
     - opcode: 1 write, 2 read status; any other value makes the word a packet of its own, which is discarded
   * - [27:20]
     - link mask of a write: bit ``i`` writes link ``i``; several bits write several links with the same word
   * - [19]
     - top select of a write: the write goes to the top's registers and the link mask is ignored
   * - [18:15]
     - read: link whose status is returned (0 to 7); write: zero
   * - [14:12]
     - zero
   * - [11:0]
     - write: word address

A write packet is three words: the header, then bits [31:0] and then bits [63:32] of the 64-bit
data word. Memory words are written whole. A read packet is the header alone, and is answered
with one status packet on ``cfg_out``. A read that arrives while an earlier one is unanswered
waits, so status packets never interleave.

The configuration side assembles each write and passes it through an asynchronous FIFO of four
entries to the core side, which applies it in order. The core side issues at most one write in
any 8 cycles to the links, and every link commits a write within 4 cycles of receiving it, so a
write is never lost inside a link. ``cfg_in_ready`` is low while the FIFO is full, while either
domain is in reset, as seen after the retiming (see *Resets*), and while a read waits behind an
unanswered one or for both sides of the status crossing to leave reset.

The decoder counts every word that it accepts, and its count is reset only by ``rst_cfg_n``. A
write packet during which the crossing reset asserts in ``clk_cfg`` (after its header is accepted
and before its last word is) is dropped whole. None of its data is written, its remaining words
are still taken as its own, and decoding resumes at the next header. A write packet whose last
word was accepted before that is either applied or lost with the FIFO (order free).

Status packet
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - word
     - bits
     - field
   * - 0
     - [31:28]
     - 3, the status opcode
   * -
     - [27]
     - set when the snapshot could not be taken because ``clk_core`` was in reset; word 0 bits [26:23] and
       [15:0] and words 1 and 2 are then undefined
   * -
     - [26:23]
     - reserved, zero in revision A0 (revision B0: sticky saturation flag of receive port 3 to 0)
   * -
     - [22:19]
     - link number echoed from the read
   * -
     - [18:16]
     - zero
   * -
     - [15:0]
     - write packets taken from the FIFO by the core since its last reset, whatever their address or
       link mask, modulo 65,536
   * - 1
     - [31:16]
     - transmit valids of stream 0 dropped for being off the slot phase, saturating at 65,535
   * -
     - [15:0]
     - the same for stream 1
   * - 2
     - [31:16]
     - ``stat_frame_cycles`` of the selected link
   * -
     - [15:2]
     - zero
   * -
     - [1]
     - ``stat_enabled`` of the selected link
   * -
     - [0]
     - ``stat_ready`` of the selected link

The core fields are taken as one snapshot into a hold register by a request and acknowledge
handshake, so the three words always come from the same core cycle.

Revision B0: saturation flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B0 keeps a sticky flag for each receive port and returns it in word 0, bit ``23 + r`` for
port ``r``. A port's flag is set by every valid sample whose sum after the gain lies outside
[-32768, 32767] in I or Q, that is, by every receive word that leaves the port with a clamped
component. It stays set until a status snapshot or a core reset clears it.

A status read returns the flags as they stood when its snapshot was taken, and that snapshot clears
them. Each read therefore reports the saturations since the snapshot of the read before, or since
the last core reset if that came later, and each saturation is reported by exactly one read. A
saturation in the snapshot's own cycle sets its flag again after the snapshot, so the next read
reports it and this one does not. The snapshot is taken after the read header is accepted and
before word 0 is presented, so a saturation whose receive word leaves in that window is reported by
this read or the next (order free).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - saturation flags
   * - power-up and every core reset
     - cleared; saturations since the last snapshot are not reported
   * - a read whose request is outstanding when a core reset asserts
     - the packet has bit 27 set, and bits [26:23] are undefined like words 1 and 2
   * - a configuration reset
     - kept; a read that it abandons after its snapshot loses the flags that the snapshot took
   * - a saturation on two ports in one cycle
     - both flags set, and reported by the same read

Link registers and memories
---------------------------

Registers are written with 64-bit words and use the low bits; the other bits are ignored. There is
no read-back of registers or memories.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - address
     - name
     - reset
     - function
   * - 0x000
     - ``LINK_CTRL``
     - 0
     - bit 0: enable. A rising enable starts the link's fading processes afresh (see *Link enable*)
   * - 0x001
     - ``NOISE_SEED``
     - 0
     - [63:0] seed of the noise source, loaded when the link is enabled; zero is replaced by 0x9E3779B97F4A7C15
   * - 0x002
     - ``UPDATE_LOG2``
     - 5
     - [3:0] ``u``, coefficient update interval ``U = 2**u`` slots; values below 5 act as 5 and above 12 as 12
   * - 0x003
     - ``SHAPER_SCALE``
     - 0x00FF
     - [7:0] forward stages that halve, [15:8] inverse stages that halve (bit ``s`` for stage ``s``)
   * - 0x010 + k
     - ``TAP_DELAY_k``
     - 0
     - [9:0] delay of tap ``k`` (0 to 7) in slots
   * - 0x020 + k
     - ``TAP_GAIN_k``
     - 0
     - [15:0] unsigned amplitude gain of tap ``k``, ``G/32768``
   * - 0x100 + w
     - spectrum
     -
     - w = 0 to 63: bits [16i+15:16i] hold the real spectrum value ``H[4w + i]``, signed, ``H/32768``
   * - 0x200 + w
     - coefficients
     -
     - w = 0 to 127: bits [16i+15:16i] hold ``h[p][4q + i]`` with ``p = w >> 1`` and ``q = w & 1``, signed, ``h/32768``

Writes to other addresses are discarded. The spectrum and coefficient memories are not reset and
hold their last contents (or the power-up state) across resets.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - address
     - name
     - reset
     - function
   * - 0x000 + r
     - ``RX_GAIN_r``
     - 0x100
     - [11:0] unsigned gain of receive port ``r`` (0 to 3), ``gain/256``

When a write takes effect
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - write
     - takes effect
   * - ``LINK_CTRL``
     - at the next slot that starts in the link; an enable that arrives before the memory sweep has
       ended takes effect at the first slot after it
   * - ``NOISE_SEED``
     - at the next rising enable
   * - ``UPDATE_LOG2``
     - at the next interval boundary; each interval keeps the ``u`` it started with
   * - ``SHAPER_SCALE``
     - at the next frame that starts; a frame in progress keeps its values
   * - ``TAP_DELAY_k``
     - at the next slot that starts in the link
   * - ``TAP_GAIN_k``
     - at the next interval boundary (the gain is taken at the start of the interval in which an update is computed)
   * - spectrum word
     - at the next frame that starts; a frame in progress may use the old or the new word (order free)
   * - coefficient word
     - at the next interval boundary; an update computed in the interval in which the write arrives may use the old or the new word (order free)
   * - ``RX_GAIN_r``
     - at the next sample that enters the summer of port ``r``

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - delay-line write and a tap read at delay 0
     - the read returns the sample of the current slot, from the input register
   * - delay-line write and a tap read at delay 1
     - the read returns the sample of the previous slot, from the pending register
   * - two taps at the same delay
     - both read the same sample
   * - configuration write and the memory's own reader
     - the write is held for at most 4 cycles and committed in a cycle that the reader leaves free; reads never stall
   * - writes to the same address
     - applied in the order of their packets
   * - a write with several link mask bits
     - applied to each link in the same cycle
   * - FIFO full
     - ``cfg_in_ready`` is low; nothing is dropped
   * - FIFO empty
     - no write is issued
   * - status read and a core reset
     - the read whose request is outstanding when the reset asserts is answered with one status packet
       with bit 27 set; a read queued behind it is answered after the reset with a fresh snapshot
   * - status read and a configuration reset
     - the read is abandoned and ``cfg_out_valid`` falls
   * - write packet and a core reset
     - the packet is dropped whole if the reset asserts in ``clk_cfg`` before its last word is accepted;
       the words that follow the reset complete it, and the next header is decoded as a header

Resets
------

Both reset pins assert asynchronously into a reset synchronizer of two flip-flops in each domain
that they reset, and every synchronizer output then passes through two flip-flops without reset
in its own domain before any register or logic sees it. Inside a domain a reset therefore asserts
2 to 3 of that domain's cycles after its pin falls and is released 4 to 5 cycles after the pin
rises. A pulse must be at least 1 ns wide. The synchronizer still asserts at once and stays low
for two edges, so the retimed reset is low for at least two cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - after
     - at the ports
   * - ``rst_core_n`` falls
     - transmit valids are ignored and ``tx_slot`` is low from the 3rd or 4th rising edge of ``clk_core``,
       receive valids are low from the 4th or 5th
   * - ``rst_core_n`` rises
     - the core leaves reset at the 5th or 6th rising edge; ``tx_slot`` is first high after the 9th or 10th
   * - either pin falls
     - ``cfg_in_ready`` is low from the 2nd or 3rd rising edge of ``clk_cfg``
   * - ``rst_cfg_n`` falls
     - ``cfg_out_valid`` is low from the 2nd or 3rd rising edge of ``clk_cfg``

A reset of either pin also resets both sides of every crossing (the FIFO pointers, the request
and acknowledge flags). Each side leaves this reset only after it has seen the other side in reset
and released. The core side waits until the configuration side's retimed reset has been low and
high again, and the configuration side waits for the core side's release, so the pointers always
restart together. Both clocks must therefore run at their stated frequencies from the fall of
either reset pin until ``cfg_in_ready`` is high again. A reset taken while ``clk_core`` is stopped,
at power-up or later, leaves the crossings undefined until a reset taken with both clocks running,
and words sent meanwhile may be lost.

A core reset (``rst_core_n`` alone):

- resets the core side of the top, the links' registers and their pipelines, the slot counter, the
  drop counters and the write counter;
- empties the FIFO and drops a write packet that it meets, as stated under *Configuration
  packets*; the decoder keeps its place in the word stream;
- keeps the configuration side's pending read, which is answered with bit 27 set;
- leaves the spectrum and coefficient memories as they are; the links sweep their overlap
  history and delay lines to zero in the 260 cycles after the release, and come out of reset
  disabled.

A configuration reset (``rst_cfg_n`` alone):

- resets the packet decoder, the FIFO and the status handshake, and drops ``cfg_out_valid``;
- leaves the core's registers, the links and the channel output running as they were. Writes
  still in the FIFO are lost. A write that the core side takes before its own side of the
  crossing asserts is applied.

The first word accepted after the release of ``rst_cfg_n`` is taken as a header. No port accepts
a transfer while the logic behind it is in reset.

Link enable
-----------

A link is disabled after reset and its output valid stays low. Setting ``LINK_CTRL`` bit 0 loads
the noise seed, clears the taps' windows and coefficients, and starts frame generation with
frame 0 of taps 0 to 7 in order. The first coefficient interval starts at the first slot whose
index is a multiple of 1,024 and at least 1,024 slots after the slot in which the enable took
effect. Slot indices count ``tx_slot`` strobes from 0 after the core reset. Clearing the bit stops
the fading processes and drops ``link_valid`` from the next slot on.
