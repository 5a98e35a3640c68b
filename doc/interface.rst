monazite-dem interface
======================

The block has two clock domains. ``clk`` (140 MHz) runs the sample input, the
detector and both output streams. ``hclk`` (70 MHz, asynchronous to ``clk``)
runs the AHB-Lite register slave. Every output leaves a register, and no input
reaches an output through logic alone. Port budgets count from the mean clock
arrival at the registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - side
     - description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low, asserted asynchronously, released through a
       two-flop synchronizer
   * - ``hclk``
     - in
     - 1
     -
     - north
     - fabric clock, 70 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - fabric reset, active low, asserted asynchronously, released on an
       ``hclk`` edge (timed with the AHB budget)
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - west
     - sample valid
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - west
     - sample ready
   * - ``smp_i``, ``smp_q``
     - in
     - 8 each
     - ``clk``
     - west
     - sample, two's complement
   * - ``smp_first``
     - in
     - 1
     - ``clk``
     - west
     - marks sample 0 of a burst
   * - ``smp_tag``
     - in
     - 16
     - ``clk``
     - west
     - burst tag, read with sample 0
   * - ``frm_tvalid``, ``frm_tdata``, ``frm_tlast``
     - out
     - 1, 32, 1
     - ``clk``
     - east
     - frames, AXI4-Stream
   * - ``frm_tready``
     - in
     - 1
     - ``clk``
     - east
     - frame stream ready
   * - ``trk_tvalid``, ``trk_tdata``, ``trk_tlast``
     - out
     - 1, 32, 1
     - ``clk``
     - east
     - track packets, AXI4-Stream
   * - ``trk_tready``
     - in
     - 1
     - ``clk``
     - east
     - track stream ready
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``hclk``
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - ``hclk``
     - north
     - AHB-Lite slave outputs
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - south
     - test mode and scan enable, low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``clk``
     - south
     - scan chains; ``scan_out`` is low until the chains are stitched

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``smp_*``
     - 3.6 ns
     - 3.6 ns
   * - ``frm_*``, ``trk_*``
     - 2.9 ns
     - 2.9 ns
   * - ``ahb_*``, ``hresetn``
     - 6.4 ns
     - 6.4 ns
   * - ``scan_*``
     - 25% of the period
     - 25% of the period

Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF.

Sample input
------------

A transfer happens at a rising edge of ``clk`` with ``smp_valid`` and
``smp_ready`` both high. ``smp_first`` marks sample 0 of a 256-sample burst,
and ``smp_tag`` is read only with it. Samples between bursts (without
``smp_first`` after a complete burst) are accepted and discarded. The source
may pause anywhere.

A set that the core captures at ``clk`` edge C decides each sample 0 accepted
at C or later. When it clears ``CTRL.run`` or leaves no enabled slot with a
free half, ``smp_ready`` is low at a burst boundary from edge C + 1 on, and a
burst whose sample 0 is accepted at C or C + 1 is accepted and discarded
whole, and ``BURSTS`` does not count it. Software that clears ``run`` or
narrows ``slot_en`` during traffic must expect one such loss.

``smp_ready`` is low while the core is in reset or has no configuration set,
and low at a burst boundary while ``CTRL.run`` is 0 or no enabled slot has a
free buffer half. Once sample 0 of a burst has been accepted, ``smp_ready``
stays high until sample 255 has been accepted, unless the core is reset.
With one slot enabled, each burst fills the slot's free half, so
``smp_ready`` falls after its sample 255 and rises again at the ``clk`` edge
that ends the cycle in which the slot starts that burst.

Frame stream
------------

A frame is a packet of a header word and the data words. ``frm_tlast`` marks
the last data word. A frame with no data bits does not occur, because a frame
needs at least eight data bits.

.. list-table::
   :header-rows: 1

   * - bits
     - header field
   * - 31:16
     - tag of the burst
   * - 15:14
     - slot
   * - 13:11
     - retry index of the passing decoder (0: no flip)
   * - 10:8
     - zero
   * - 7:0
     - number of data bits, 8 to 168

Data bit i of the frame is in data word i >> 5 at bit i & 31. Unused bits of
the last word are zero.

The retry index names the level pairs that the frame unit flipped. At two
states, the size of the delivered block, each of the three least reliable
positions m of the frame (entry 0 the least reliable) names its early pair
m - 2, m - 1 and its late pair m - 1, m, and the indices mean:

.. list-table::
   :header-rows: 1

   * - index
     - pairs flipped
   * - 0
     - none
   * - 1, 3, 5
     - the late pair of entry 0, 1 or 2
   * - 2, 4, 6
     - the early pair of entry 0, 1 or 2
   * - 7
     - the late pairs of entries 0 and 1

An odd index thus marks a frame fixed on a late pair. Release 1.0 flipped
early pairs only, and its index 1 to 7 named the masks 001, 010, 100, 011,
101, 110 and 111 of the three entries (bit 0 entry 0), which the block keeps
at four and eight states (monazite-dem specification, Frame unit).

Track stream
------------

A track packet covers 64 symbols of one burst: a header word and 32 data words,
with ``trk_tlast`` on the last data word.

.. list-table::
   :header-rows: 1

   * - bits
     - header field
   * - 31:16
     - tag of the burst
   * - 15:14
     - slot
   * - 13:8
     - zero
   * - 7:0
     - first symbol: 0, 64, 128 or 192

Data word w carries symbol first + 2w in bits 15:0 and symbol first + 2w + 1
in bits 31:16. Each symbol is the decided level bit (bit 15, 1 for +1), its
reliability (bits 14:10) and its track phase (bits 9:0, 1024 units per turn).

Both streams follow AXI4-Stream: ``tvalid`` stays high until the word is taken,
and the data do not change meanwhile. Within a slot, frames and packets keep
burst and window order. Across slots the order is free.

Packet timing
~~~~~~~~~~~~~

The track writer takes a waiting request in the cycle after it writes the
last word of a packet, so waiting packets leave back to back. Packets 128 and
192 of a burst come from one traceback pass, and the engine asks for packet
192 as soon as packet 128 has been read out, so packet 192 always waits. With
``trk_tready`` held high, a header therefore leaves in the cycle right after
the last word of every packet 128. It is the header of packet 192 of the same
burst unless a packet of a lower slot was waiting.

The clock of the output branch stops while the track writer is free and
neither output FIFO holds or receives a word, and it needs one cycle to
restart when an engine asks. With one slot enabled, ``trk_tready`` held high
and the outputs idle in that way, the header of a burst's packet 0 leaves
exactly 717 cycles after the first cycle in which ``smp_ready`` is high again
at that burst's start. When the output branch is already clocked, the header
leaves one cycle sooner.

Registers
---------

AHB-Lite slave, no wait states: ``ahb_hreadyout`` is always high and
``ahb_hresp`` always OKAY. Addresses are byte addresses of 32-bit registers.
A write of any size writes the whole register from ``ahb_hwdata``. Reads of
unmapped addresses return zero, and writes to them or to read-only registers
are ignored. A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high; a write's data are taken in the next cycle.
Bits outside the fields of a RW register are not stored and read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x000000F0
     - bit 0 ``run``: accept new bursts; bits 7:4 ``slot_en``: slots that may
       take new bursts
   * - 0x008
     - ``KALMAN_Q``
     - RW
     - 0x00000110
     - bits 7:0 ``q_phase``, bits 15:8 ``q_freq``
   * - 0x00C
     - ``KALMAN_P``
     - RW
     - 0x01002000
     - bits 15:0 ``p_init``, bits 31:16 ``f_init``
   * - 0x010
     - ``NOISE``
     - RW
     - 0x00000008
     - bits 7:0 ``r_scale``
   * - 0x014
     - ``STATUS``
     - RO
     - 0x00000000
     - bit 0 ``core_ready``: the core is out of reset and holds a set;
       bit 1 ``cfg_current``: the core is out of reset and holds the set now
       in the registers. Both bits pass a two-flop synchronizer, so
       ``core_ready`` follows the core within three ``hclk`` cycles.
       ``cfg_current`` reads 0 from a write's data phase until the ``hclk``
       side sees the acknowledge of the transfer that carries the write fall.
   * - 0x020
     - ``BURSTS``
     - RO
     - 0
     - bursts taken, counted when sample 0 is accepted, 16 bits, wrapping
   * - 0x024
     - ``FRAMES_OK``
     - RO
     - 0
     - frames passed without a flip
   * - 0x028
     - ``FRAMES_FIXED``
     - RO
     - 0
     - frames passed with a flip
   * - 0x02C
     - ``FRAMES_FAILED``
     - RO
     - 0
     - bursts without a start flag or with no passing mask
   * - 0x030
     - ``FRAMES_DROPPED``
     - RO
     - 0
     - frames dropped for want of FIFO room, which also count as passed
   * - 0x034
     - ``TRACKS_DROPPED``
     - RO
     - 0
     - track packets dropped for want of FIFO room
   * - 0x03C
     - ``ID``
     - RO
     - 0x4D5A0100
     - block identifier and version

The counters are 16 bits wide, in bits 15:0, and count in the ``clk`` domain.
They reach the registers as one set through the return handshake, so a read
may lag the core by a few tens of cycles. They are read-only, so a write never
meets a counter update. While the core is in reset they keep their last
received values.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - loader write and lane read on one burst buffer in one cycle
     - the lane read goes first; the write follows in the next cycle from the
       loader's held word; the input does not stall
   * - lane write and traceback access on one survivor memory
     - the lanes own one cycle in four and never meet the engine, which uses
       the other three
   * - AHB write and counter update
     - counters are read-only; the write is ignored
   * - AHB write while a configuration transfer is in flight
     - the register takes the value at once; it is sent in the next transfer,
       and ``cfg_current`` reads 0 until then
   * - configuration written while a burst starts
     - the slot uses the set that the core held at its start; a set that
       lands in the same cycle applies to the next burst
   * - configuration written while a burst waits in its slot's next half
     - the burst's slot was chosen under the set held at its sample 0, and
       its gains use the set held at its start
   * - ``hresetn`` while the core captures a configuration set
     - the held set has no reset, so the core keeps its old set or takes the
       new one whole
   * - ``rst_n`` while the ``hclk`` side copies the counter set
     - the core's held set has no reset, so the registers keep the counts
       they had or show the new ones, whole, until the core's first set
       after its reset
   * - two slots end their bursts in the same cycle
     - their decode jobs are queued lower slot first
   * - two slots ask for the track writer in the same cycle
     - the lower slot is served first; the other waits, and is dropped only
       if the FIFO lacks room when it is served
   * - order of frames and packets across slots
     - free; within a slot it is burst order, and window order for packets
