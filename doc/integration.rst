Integration notes
=================

kamet-ddc is placed eight times in the channel-emulator ASIC, once per emulated link.
Each copy is the same hard macro with the same views. This page lists what the chip
level must provide and what it can rely on.

Clocks and alignment
--------------------

``clk_core`` comes from the sample PLL, and the converter-side neighbours divide the same
PLL output. All eight copies and their neighbours must see ``div_sync`` in the same core
cycle, so that every ``clk_s`` and ``clk_q`` edge is shared across the chip.

After power-up the divider counter holds an arbitrary value. Send one ``div_sync`` pulse
(one core cycle high) while ``rst_n`` is still low, and release ``rst_n`` after it. A
pulse captured at core edge ``k`` puts ``clk_s`` edges at ``k + 2 + 2i`` and ``clk_q``
edges at ``k + 4 + 4i``. Later pulses that are in phase change nothing. An out-of-phase
pulse stretches one ``clk_s`` period to three core cycles, and up to eight output samples
around it are not specified. Holding ``div_sync`` high stops both divided clocks.

``rst_n`` does not reset the divider, so resetting one copy never moves its sample phase
against the neighbours.

``ring_clk`` (50 MHz) is asynchronous to ``clk_core``. ``scan_clk`` is used in shift only,
with ``scan_mode`` and ``scan_en`` high. Both must be low in use.

Port timing
-----------

The sample ports are timed on ``clk_s`` at the block boundary, counted from the mean
clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``s_axis_*``
     - ``clk_s``
     - input delay 850 ps
   * - ``m_axis_*``
     - ``clk_s``
     - output delay 750 ps
   * - ``div_sync``
     - ``clk_core``
     - input delay 470 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - input and output delay 9 ns

``rst_n`` and ``ring_rst_n`` are asynchronous. Each must be held low for at least 200 ns,
with both clocks running.

Pins and placement
------------------

Sample inputs are on the west edge, sample outputs on the lower east edge, and the ring,
``div_sync``, clocks, resets and scan pins on the south edge. The ring enters and leaves
on the south edge, so neighbouring copies can be chained with short wires. The supply
pins are the M7 straps. Signal routing inside the block uses M1 to M7.

Static IR drop is held to 2% per rail inside the block, fed at the M7 straps. The chip
grid above must keep its own share of the drop, since the two add.

Register ring
-------------

The copies are chained in ring order, the host driving the first ``ring_in`` and reading
the last ``ring_out``. A frame reaches the copy whose position equals its hop count
(0 for the first). No strap pins are needed. The frame format and the acceptance rules
are in the interface document (Register ring).

Bring-up
--------

1. Hold ``rst_n`` and ``ring_rst_n`` low, start the clocks, send ``div_sync``.
2. Release both resets.
3. Load the coefficient words and each bin's registers, then set ``CONTROL.enable``.
4. Start the sample stream, with ``s_axis_tuser`` on the first sample of each frame.
