Trial placement at ten bins
===========================

The first full-size synthesis and placement ran the RTL at ``NUM_BINS = 10`` (five history
banks, five MACs, seven SRAMs) through ORFS detailed placement, on the floorplan derived
from 53% utilization at 1.4:1. It decided the bin count and two RTL changes.

Cells by kind, from the flow's own reports:

.. list-table::
   :header-rows: 1

   * - kind
     - synthesis (scan flops swapped in)
     - detailed placement
   * - logic
     - 37,659
     - 37,659
   * - inverters
     - 5,245
     - 5,245
   * - buffers
     - 5,052
     - 8,026
   * - flops
     - 7,089
     - 7,089
   * - clock gates
     - 21
     - 21
   * - ties
     - 1
     - 168
   * - taps
     - 0
     - 4,050
   * - all cells (with 7 SRAMs)
     - 55,074
     - 62,265

Standard-cell area was 7,565 um² at synthesis, and the core came out at 214.33 by
153.09 um. Without taps the placement held 58,215 cells before the clock tree, hold
buffers and setup repair, which add another 10 to 15%. That lands near 66,000 placed cells,
against about 48,000 in the statement of work. Scaling the bin-proportional units (MAC,
bank, per-bin registers and engine state) to eight bins gives about 45,000 synthesized
cells and roughly 53,000 placed, the nearest of 8, 10 and 12 to 48,000. The design
therefore uses ``NUM_BINS = 8`` with four history banks, which the statement of work
accepts (Function, Size).

Setup at SS after detailed placement, with the flow's placement parasitics, from
``report_checks -format end``:

.. code-block:: text

   max_delay/setup group clk_core
   g_lane[4].u_mac.qi_low[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  885.06 1002.22 -117.16 (VIOLATED)
   max_delay/setup group clk_s
   u_adder_tree.m_axis_tdata[20]$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_L) 1797.56 1903.52 -105.96 (VIOLATED)
   max_delay/setup group clk_q
   u_gain_engine.operand_valid$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R) 3601.23 3331.59  269.64 (MET)

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - ``clk_core``
     - −117.2
     - −13,681.6
     - 253
   * - ``clk_s``
     - −106.0
     - −2,909.6
     - 44
   * - ``clk_q``
     - +269.6
     - 0
     - 0
   * - ``ring_clk``
     - +408.2
     - 0
     - 0

All 253 ``clk_core`` failures end in the first multiplier stage of a MAC, where each
12 x 14 product was split at bit 7 of the gain and a 12 x 8 partial product took about 31
cell stages. The stage now splits the gain into 5, 5 and 4 bits, so each partial product
has at most six rows. The ``clk_s`` failures start at ``CONTROL.scale``, a core-clock
register, and so had one core period for the shift, rounding and saturation. The adder
tree now keeps a ``clk_s`` copy of the scale, which gives that logic a whole sample
period. A 3.9 ps miss from ``BIN_DELAY`` into the bank address was left to repair.

Runtimes on 8 threads: synthesis 3.2 minutes, floorplan 2.3, placement about 14 (global
placement 9.5).
