Integration notes
=================

These notes are for the chip team that places monazite-dem. The ports,
stream formats and registers are specified in the interface notes; the
floorplan is derived in the floorplan notes.

Clocks and resets
-----------------

- ``clk`` must be 140 MHz or slower and ``hclk`` 70 MHz or slower. The two
  are asynchronous, and every crossing inside the block is synchronized, so no
  phase relation is needed. The register handshakes assume both clocks run
  near their nominal rates, because each side waits a fixed number of its own
  cycles (15 ``hclk`` or 31 ``clk`` cycles) after its own reset before it
  moves a handshake.
- ``hresetn`` must be released on an ``hclk`` edge, as AHB requires. The block
  times it as a synchronous input with the AHB budget of 6.4 ns, and serves a
  transfer in the first cycle after release.
- ``rst_n`` may assert and release at any time. The release passes a two-flop
  synchronizer, so ``smp_ready`` rises a few tens of cycles after the release,
  once the configuration set has crossed.
- A core reset empties both output FIFOs. A packet that was leaving at that
  moment is cut. The consumers of ``frm_`` and ``trk_`` must share ``rst_n`` or
  drop a packet that ends without ``tlast``.

Streams
-------

- The block never waits on ``frm_tready`` or ``trk_tready``. A frame or track
  packet that finds too little FIFO room is dropped whole and counted in
  ``FRAMES_DROPPED`` or ``TRACKS_DROPPED``. With both ready signals high no
  packet is ever dropped.
- Across slots the order of frames and packets is free. Each packet carries its
  burst's tag and slot.
- With both ready signals high, the last word of a burst's frame and of its
  last track packet leave within 4,096 ``clk`` cycles of the acceptance of the
  burst's last sample.

Software
--------

- After reset ``CTRL.run`` is 0. Software writes the Kalman and noise
  registers as needed and then sets ``run``. ``STATUS.cfg_current`` reads 1
  once the core holds the set now in the registers.
- A changed set applies to bursts that start after it has landed. To make a
  change apply from a known burst, wait for ``cfg_current`` and for the bursts
  already accepted to start before offering the next one.

Physical
--------

- Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1, with the
  block's supply pins on TopMetal1. TopMetal2 is left to the chip.
- Samples enter on the west edge, frames and tracks leave on the east edge,
  AHB-Lite is on the north edge, and scan, ``clk`` and ``rst_n`` are on the
  south edge.
- The static IR-drop limit of 3% per rail is the block's own share. The chip's
  grid adds its own drop above the block's supply pins.

Test
----

- Full scan in eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``), shifted
  with ``scan_mode`` and ``scan_en`` high at up to 25 MHz on both clocks. In
  ``scan_mode`` the raw ``rst_n`` drives the core flops.
- The SRAM macros' BIST ports are tied inactive.
