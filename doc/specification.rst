kamet-ddc specification
=======================

kamet-ddc convolves one complex sample stream with a delay-Doppler channel. Samples at
531.25 MS/s are written into a 1,024-sample history, and each of ``NUM_BINS`` delay bins
(8 in this implementation) takes the sample at its own delay and multiplies it by a complex gain that
changes slowly with time. The products are summed, scaled, rounded and saturated, and leave
as one 16-bit I and Q output per sample period. The block is hardened flat in ASAP7 at
1.0625 GHz. The ports and registers are given in the interface document (Ports, Registers
and Register ring); this document fixes the behaviour to the cycle.

Arithmetic
----------

Every figure below is a signed two's-complement integer.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - value
   * - input sample ``x``, I and Q
     - 12
     - ``s_axis_tdata[11:0]`` and ``[23:12]``
   * - coefficient point, I and Q
     - 16
     - one 32-bit lane of a coefficient word, I in ``[15:0]``
   * - gain ``g``, I and Q
     - 14
     - −8,192 to +8,191
   * - product of one bin, I and Q
     - 27
     - ``xI*gI − xQ*gQ`` and ``xI*gQ + xQ*gI``
   * - sum of two bins in one MAC
     - 28
     -
   * - sum of all bins
     - 31
     -
   * - output ``y``, I and Q
     - 16
     - ``m_axis_tdata[15:0]`` and ``[31:16]``

The output for sample period ``n`` is

.. code-block:: text

   S[n] = sum over bins b of  g_b[n] * x_b[n]           (complex, exact)
   y[n] = sat16( (S[n] + R) >>> scale )                 R = 2^(scale-1), or 0 for scale 0

where ``x_b[n]`` is ``x[n - d_b]`` for an enabled bin whose sample was written after reset,
and zero otherwise. ``>>>`` is an arithmetic shift (round half up) and ``sat16`` clips to
−32,768 and +32,767. ``scale`` is ``CONTROL.scale``, 0 to 15. Even with twelve bins at full
scale ``|S|`` stays below 2^29, so the 31-bit sum never wraps.

Sample timing
-------------

Time is counted in S edges, the rising edges of ``clk_s``. Sample ``x[n]`` is the one that
the port registers capture at S edge ``n``, and the output register presents ``y[n]`` after
S edge ``n + 14``. The latency of a bin at delay 0 is therefore 14 sample periods, against
the 18 that the statement of work allows.

.. list-table:: Pipeline of one sample, in S edges after its capture
   :header-rows: 1

   * - edge
     - stage
     - clock
   * - n
     - port registers capture ``x[n]``
     - ``clk_s``
   * - n + 1
     - packer stores ``x[n]`` in lane ``n mod 4`` of the staging word
     - ``clk_s``
   * - n + 1 to n + 4
     - staging word completes (lane 3 arrives at ``4w + 4`` for word ``w``)
     - ``clk_s``
   * - 4w + 5
     - every history bank writes word ``w`` (samples ``4w`` to ``4w + 3``)
     - ``clk_s``
   * - n + 6 to n + 7
     - bin reads word, window captures it
     - ``clk_s``
   * - n + 8 (even bin), n + 9 (odd bin)
     - bin register holds ``x_b[n]``
     - ``clk_s``
   * - n + 9 (even), core edge after it (odd)
     - MAC operand registers capture sample and gain
     - ``clk_core``
   * - operand + 1, + 2
     - two multiplier stages
     - ``clk_core``
   * - operand + 3
     - complex sum (27 bits)
     - ``clk_core``
   * - operand + 4 (even), + 5 (odd)
     - accumulator loads the even bin, adds the odd bin
     - ``clk_core``
   * - n + 12
     - adder tree captures the MAC sums
     - ``clk_s``
   * - n + 13
     - sum of the MAC sums (31 bits)
     - ``clk_s``
   * - n + 14
     - scale, round, saturate, output register
     - ``clk_s``

The rows from ``n + 6`` onwards hold for the sample that bin ``b`` needs, ``x[n − d_b]``,
captured at edge ``n − d_b``. The bin register is simply scheduled for output ``n``.

History
-------

The packer keeps a two-bit lane counter and an eight-bit word counter, which reset to 3
and 255. The first S edge after reset therefore closes a dummy word 255 with the port
registers' reset value, and sample 0, the one captured at that edge, lands in lane 0. A
sample's lane is its index modulo 4. A word holds four samples in bits ``[95:0]``, lane ``l`` at
``[24l+23:24l]``, and bits ``[127:96]`` are written as zero. Every one of the
``NUM_BINS/2`` banks receives the same words, at the same address (word index modulo 256).

Each bank is one 256 x 128 single-port SRAM, clocked by ``clk_s``. It serves bins ``2k``
and ``2k+1`` in a fixed schedule of four S edges:

.. list-table:: Slot schedule of one word period
   :header-rows: 1

   * - SRAM edge
     - access
   * - 4w + 5
     - write word ``w``
   * - 4w + 6
     - read for bin ``2k``
   * - 4w + 7
     - read for bin ``2k+1``
   * - 4w + 8
     - none (chip enable low)

A bin reads word ``B = W − floor(d/4)`` (modulo 256), where ``W`` is the word written in
the same word period. Read data is captured one S edge after the read into a window of
two words, the new word ``B`` and the previous one, eight samples in all. Over the next
four S edges the bin register takes window position ``4 + j − (d mod 4)``, where ``j``
counts 0 to 3 and positions 0 to 3 are the older word. A delay that is not a multiple of
four straddles two words, and the window covers that.

The largest delay is 1,023, which is also the full range of the ten-bit ``BIN_DELAY``
field. The oldest word that any bin reads is written 256 word periods before it is
overwritten, so the whole range is valid. Higher register bits are not stored, so a
written delay of 1,024 or more acts as its value modulo 1,024.

**Chip enable.** A bank's SRAM is enabled only for the three accesses of the table. Count
the rising edges of its clock as ``e``, with ``e = 0`` at S edge 0. Chip enable is then
high exactly when ``e mod 4`` is 1, 2 or 3, and write enable is high with it exactly when
``e mod 4`` is 1. Chip enable is low at ``e = 0`` and in the unused slot of every word
period, so the first access after reset is the write of the dummy word 255 at ``e = 1``.
The SRAM clock is the sample datapath clock, so in idle it stops, and the schedule resumes
where it stopped. While the datapath runs without a break, ``e`` is the S edge number.

The enables are registered one S edge ahead of the access. At the first SRAM clock edge at
which the core reset is in effect (see Resets), the SRAM still makes the access that the
schedule gives it. From the second such edge up to and including S edge 0, chip enable is
low, so the SRAM is neither read nor written during a core reset.

**Fill mask.** After reset the SRAM holds whatever it held before. A saturating counter of
samples since reset marks every sample older than sample 0 as unwritten, and a bin whose
sample is unwritten contributes zero. Stale SRAM contents therefore never reach the
output.

**Bin enable.** A disabled bin contributes zero. Its reads still take place.

**Delay change.** The delay is read once per word period, at the bin's read slot, and
its low two bits travel with the word into the window. When a new ``BIN_DELAY`` reaches
the bin at S edge ``t``, that bin's contribution to outputs ``t − 5`` to ``t + 1`` is not
specified, and from output ``t + 2`` it follows the new delay. A change of
``BIN_CONTROL.enable`` applies from the next load of the bin register, without a
transient. To change a delay cleanly, disable the bin, change the delay, and enable it
again at least ten samples later. Within 1,032 samples of reset, a stale word can reach
the unspecified outputs of such a change, since the fill mask uses the current delay.

Gain engine
-----------

The gain engine runs on ``clk_q`` and computes each bin's gain from the fading sequence
that the host has loaded into two coefficient banks (256 x 128 SRAMs). A point is a
16-bit I and Q pair. Point ``p`` of the memory lies in the even bank if ``p`` is even and
in the odd bank otherwise, at index ``j = p >> 1``, word ``j >> 2``, lane ``j mod 4``
(lane ``l`` in bits ``[32l+31:32l]``).

**Round.** The engine works in rounds of ``R = NUM_BINS + 2`` slots, one ``clk_q`` cycle
each (20 sample periods at eight bins). Slot 0 performs a pending coefficient write from the
register ring, slot 1 a pending coefficient read, and slot ``b + 2`` serves bin ``b``. The
ring slots come first, so a round that a frame mark cuts short after two slots or more
still serves both.

**Bin slot.** In its slot a bin's 32-bit phase accumulator takes

.. code-block:: text

   phase = restart_b ? BIN_START : phase + BIN_INCREMENT        (modulo 2^32)

and the new phase selects two neighbouring points of the bin's region:

.. code-block:: text

   mask  = 2^min(len, 11) - 1                 len = BIN_REGION.length
   p     = phase[31:21] & mask                point within the region
   q     = (p + 1) & mask                     its neighbour, wrapping in the region
   even  = ((p is even) ? p : q) >> 1         index in the even bank
   odd   = ((p is even) ? q : p) >> 1         index in the odd bank
   word  = (BIN_REGION.base + (index >> 2)) mod 256, lane = index mod 4, for each bank
   p0    = point p, p1 = point q              (each from the bank where it falls)
   f     = phase[20:13]                       eight-bit fraction
   a     = p0 * 256 + (p1 - p0) * f           25 bits
   g     = sat14( (a + 512) >>> 10 )          for I and Q alike

A region therefore holds ``2^len`` points (2 to 2,048) in ``2^len / 8`` words of each bank,
from word ``base``. A length of 0 gives the single point 0 as both neighbours, so the gain
stays at that point, and lengths 12 to 15 act as 11. A full-scale point of +32,767 gives 8,192 after rounding, which
``sat14`` clips to +8,191, so the gain never wraps at its peak.

**Pipeline.** Slot ``i`` starts at ``clk_q`` edge ``Q0 + i``. The phase and both bank
addresses are registered at ``Q0 + i + 1``, the banks are read at ``Q0 + i + 2``, the two
points are captured at ``Q0 + i + 3`` and the rounded gain at ``Q0 + i + 4``. From there
the gain is loaded into the bin's gain register on ``clk_s`` at the first or second S edge,
as the frame sync below requires. The gain registers run in idle and are the source of the
gain bus, 28 bits a bin (I in the low 14).

**Frame sync.** A sample captured with ``s_axis_tvalid``, ``s_axis_tuser`` and
``CONTROL.enable`` high is a frame mark. Let it be captured at S edge ``m``. The round
restarts at the next ``clk_q`` edge ``Q0``, which is ``m + 1`` or ``m + 2`` because
``clk_q`` rises on every second S edge. Every bin is marked for restart, and loads
``BIN_START`` in its next slot. The engine records which of the two cases occurred and
loads gains one S edge later in the first case, so that bin ``b`` receives its restarted
gain at S edge ``m + 2b + 15`` in both. That choice holds until the next mark, and a slot
issued before a restart still loads its gain with the choice of the round that issued it.
If marks fall on two consecutive samples, the later one restarts the round. Slots issued
before the restart edge use the old phase plus the increment.

A gain update for a bin applies to output ``n`` once it is loaded by S edge ``n + 8``
(even bin) or ``n + 9`` (odd bin), since the MAC captures the even bin's operands at S
edge ``n + 9`` and the odd bin's one core cycle later. In output terms, bin ``b`` uses its
restarted gain from output ``m + 2b + 7`` if ``b`` is even and ``m + 2b + 6`` if it is
odd, and steps to its next phase every ``2R`` outputs after that. With eight bins the
last bin restarts at output ``m + 20``. ``m_axis_tuser`` marks output ``m`` itself. These
offsets are the same after every reset and in every instance that shares the divider
phase.

**Marks closer than a round.** Each mark restarts the round from slot 0. With marks every
``M`` samples and ``M < 2R``, only the slots that fit are reached, and bins with a late
slot keep the gain that they last received. Marks at least ``2R`` samples apart (20 at
eight bins) reach every bin's slot, so every bin restarts once in every frame. The last
bin's restarted gain applies from output ``m + 2R``, so it shows inside the frame of its
own mark only when that frame holds at least ``2R + 1`` samples. For example, in a frame
of exactly 20 samples bin 7 keeps its earlier sequence for all 20 outputs and takes its
restarted gain at the next frame's marked output.

The ring slots follow the same rule. A ``clk_q`` edge restarts the round when a mark was
captured at either of the two S edges before it. Slot 0 begins at every restart, so a
coefficient write is never held back. Slot 1 begins at the edge after slot 0, and only if
that edge does not restart the round again, that is, when neither of the two S edges
before it holds a mark. We call a mark that comes one or two samples after the one before
it a close mark. Close marks leave no two unmarked S edges in a row, so they restart the
round at every ``clk_q`` edge and slot 1 is never reached. A pending coefficient read
then waits for as long as close marks go on, and the node refuses every write or read
frame meanwhile as busy. With marks three samples apart, the two unmarked S edges of every
second gap come just before a ``clk_q`` edge, so slot 1 follows every second mark. Four
samples is the least spacing at which slot 1 follows every mark. Once close marks stop,
slot 1 therefore begins at most six S edges after the last of them, which is sooner than
a round, and the read completes within the transfer bound of the register ring, counted
from that mark (Register ring).

**Coefficient access.** A coefficient write lands in slot 0 and a read in slot 1, so a bin
slot later in the same round sees the new word. A ring access never meets a bin read on
the same cycle.

After reset every bin is marked for restart and the gain registers are zero. The round
stands in slot 0 during reset, so slot 1 begins at the first Q edge at or after S edge 0,
and until the first mark each gain loads at the first S edge after its result.

MAC units and adder tree
------------------------

MAC unit ``k`` serves bins ``2k`` and ``2k+1`` on ``clk_core``. Its operand registers
capture the even bin's sample and gain at each S edge and the odd bin's one core cycle
later. Four 12 x 14 multipliers take two core cycles, the complex sum a third, and the
accumulator then loads the even bin's product and adds the odd bin's in the next core
cycle. The 28-bit sum is complete one core cycle before the next S edge, where the adder
tree captures it. The accumulate loop (28-bit add with its load select) closes in one core
cycle.

The adder tree captures the ``NUM_BINS/2`` sums on ``clk_s``, adds them in the next S cycle, and
then shifts by ``scale``, rounds, saturates and registers the output.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - branches
   * - ``clk_core``
     - pin, through the scan bypass mux
     - 941.18 ps
     - root (control), core datapath (gated by idle)
   * - ``clk_s``
     - root gated every second core cycle
     - 1,882.35 ps
     - sample ports (always on), sample datapath (gated by idle)
   * - ``clk_q``
     - root gated every fourth core cycle
     - 3,764.71 ps
     - gain engine and coefficient banks
   * - ``ring_clk``
     - pin, through its own scan bypass mux
     - 20 ns
     - register ring node
   * - ``scan_clk``
     - pin
     - 10 ns
     - every flop in shift

The divided clocks are pulse-gated copies of the root, made by integrated clock gates
(ASAP7 ``ICG``), so every rising edge of ``clk_s`` and ``clk_q`` is a rising edge of
``clk_core``. Each gate's test enable is ``scan_en``.

**Divider.** A two-bit counter on the root has no reset. Its value after a core edge is 0
on a Q edge (which is also an S edge), 2 on the other S edges and odd otherwise. The
sample gates open when the counter is odd, and the quarter gate when it is 3.
``div_sync`` is captured on the root, and a captured pulse loads the counter with 1
instead of counting:

.. code-block:: text

   div_sync high before core edge k  ->  S edges at k + 2 + 2i, Q edges at k + 4 + 4i

Loading 1 never brings an edge forward. An in-phase pulse changes nothing. An
out-of-phase pulse stretches one ``clk_s`` period to three core cycles and one ``clk_q``
period to five, six or seven. The MAC phase comes from the same counter, so the output
samples whose pipeline spans a stretched period are not specified (at most eight), and
the stream is exact again after them. ``div_sync`` held high stops both divided clocks.
A coefficient access then waits for its slot, so the node stays busy, also through a ring
reset, until the divided clocks run again. Register accesses complete.
``rst_n`` never touches the counter, so a core reset keeps the sample phase of the
neighbouring blocks (one ``div_sync`` is needed after power-up, see the integration notes).

**Insertion budget.** Every sink is built to one target insertion delay. The budget at SS
splits as follows:

.. list-table::
   :header-rows: 1

   * - branch
     - fixed cells
     - tree
     - total, limit
   * - root control registers
     - port buffer, bypass mux
     - about 200 ps
     - 350 ps
   * - core datapath
     - port buffer, bypass mux, root gate
     - about 200 ps
     - 350 ps
   * - sample ports, sample datapath, quarter
     - port buffer, bypass mux, root gate
     - about 200 ps
     - 420 ps

The core target is the tighter one, so the divided branches are built to the core target
and carry 70 ps of margin. The SRAM clock pins may be clocked up to 60 ps early to cut
the hold buffers on their inputs, within the 80 ps skew limit.

**Clock slew.** Every pin of the clock trees must see at most 100 ps of transition at SS,
in both modes. This covers the buffers, gates and muxes of the trees as well as the
register and SRAM clock pins. Sign-off already holds the register clock pins to 60 ps at
TT, and the kit's clock buffers switch about 1.45 times slower at SS than at TT (BUFx8
output transition over its whole table), so a register pin at that bound sees about
87 ps at SS. The 100 ps limit, about a tenth of the core period, therefore adds little at
the registers. It binds at the pins that sign-off does not judge: the SRAM clock pins,
whose model is characterized up to 227 ps but whose read and write timing we take at a
sharp edge, and the gates and taps at the roots, where a slow edge spreads into every
branch below. Both SDCs set the limit on every clock, and the project's clock-tree check
reads it back at SS, TT and FF.

Speed grade at 1.2 GHz
----------------------

A second part runs the same block with ``clk_core`` at 1.2 GHz, so 600 MS/s. It has the
function of release 1.2, cycle for cycle at every port, with the same latency of 14
sample periods, and drops into the same sites: the die, the pins, their order and their
edges are release 1.2's. Only the clock and what follows from it differ.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk_core``
     - 833.3 ps
     - 25 ps
     - 8 ps
   * - ``clk_s``
     - 1,666.6 ps
     - 50 ps
     - 8 ps
   * - ``clk_q``
     - 3,333.2 ps
     - 100 ps
     - 8 ps
   * - ``ring_clk``
     - 20 ns
     - 600 ps
     - 8 ps
   * - ``scan_clk``
     - 10 ns, ``shift`` only
     - 300 ps
     - 8 ps

Setup uncertainty is 3% of each clock's period. A path that crosses from a divided clock
into a faster one takes the larger uncertainty of its two clocks: 50 ps from ``clk_s`` and
100 ps from ``clk_q``, into ``clk_core`` and (from ``clk_q``) ``clk_s``. The grade's
constraints set these crossing uncertainties themselves, as the standard part's do,
because a per-clock figure alone gives a crossing the capturing clock's. The budgets that
follow:

.. list-table::
   :header-rows: 1

   * - path
     - 1.0625 GHz
     - 1.2 GHz
   * - core register to register, after uncertainty
     - 913 ps
     - 808 ps
   * - ``clk_q`` to ``clk_core`` (gain bus), after 100 ps
     - 828 ps
     - 733 ps
   * - ``clk_s`` to ``clk_core``, after 50 ps
     - 885 ps
     - 783 ps
   * - sample input, pin to register
     - 976 ps
     - 767 ps
   * - sample output, register to pin
     - 1,076 ps
     - 867 ps
   * - divider sync
     - 443 ps
     - 338 ps

The chip keeps the same time outside the block, so every port budget stays in ps: 850 ps
in and 750 ps out on the sample ports against ``clk_s``, 470 ps on ``div_sync``, 9 ns on
the ring ports and, in ``func``, 470 ps on the idle scan ports. The reset paths and the
ring crossings are bounded to one core period, 833.3 ps. Every other target is the
standard part's: skew 80 ps, insertion 350 and 420 ps, clock-path slew 100 ps, idle power
at most 15% of full load, SLVT at most 32% of cells, routing on M1 to M7, and static IR
drop at most 2%, with 2.26 mW per SRAM (the 2.0 mW estimate scaled with the clock).

The bench takes its clock period from the grade's own design description, generated from
release 1.2's with ``clk_core`` at 0.8333 ns and nothing else changed but file paths. The
bench's clock generator works in whole ps, so its period is 834 ps, within 0.1% of the
constraints'.

The grade's clock tree is built with the standard part's settings at the grade's own
placement, and a clock-net ECO on the routed database then holds it to the skew and slew
targets with 10% of each in hand. A clock pin over 90 ps of slew on a net that a buffer
drives moves to a copy of that buffer placed beside it on the same input net. In a domain
over 70 ps of skew, a register that more than 10 ps parts from the rest of its domain (at
most 1% of the domain at each end) moves to the nearest net of its own tree, within
30 um, whose registers lie inside the rest. The ECO changes clock nets and buffers only;
the enables and the logic stay, and the hold and setup repairs that follow are the
standard part's ECO step.

Floorplan
---------

The outline was set at RTL freeze from the synthesis of that RTL: 6,382 um² of standard
cells, scan flops included, and six SRAMs of 16.72 by 84 um (8,427 um²) at 53% utilization
and 1.4:1 give a core of 197.75 by 141.21 um inside a 2.16 um margin. The die is therefore
202.068 by 145.530 um (29,407 um²), and it is now fixed. The flow builds the core inside
this die (``FROZEN_DIE``) and only reports the outline that the synthesized area alone would
give. The floorplan check holds the die to the figures given here and to the area goal of
the limits, neither of which the flow reads, and the starting utilization to 53% within one
point. In the full run of commit 9d5965d synthesis gave 6,239 um², which is 52.5% of the
frozen core.

The SRAMs stand upright in one row flush with the north edge of the core. Their pins are
all on one long side on M4, so they are mirrored in pairs that face a logic channel:

.. code-block:: text

   west                                                                   east
   | H0 >| channel A |< H1 H2 >| channel B |< H3  CE >| channel G |< CO |
   (> and < mark the pin side; H = history bank, CE and CO = even and odd
    coefficient banks; channels 32.45 um wide, never under 14 um)

The three channels share what the six SRAMs leave of the core width, so each is the core
width less 100.32 um, divided by three and snapped down to the 0.054 um site. Below the row
lies a south band about 57 um high.

The scripts fix only the SRAM row, the pins and the clock taps, where they gather the clock
gates and tap buffers (the ``clk_core`` tap at the mouth of channel B). Every other cell is
placed by timing-driven placement, which follows the data flow only loosely and is not held
to any unit position. In the full run of commit 9d5965d the named registers of each unit
sat as follows (coordinates in um from the die's south-west corner, read from its final
DEF):

.. list-table::
   :header-rows: 1

   * - unit
     - registers
   * - bin readers, lanes 0 and 1
     - mouth of channel A, x 20 to 48, y 55 to 81
   * - bin readers, lanes 2 and 3
     - mouth of channel B, x 77 to 129, y 46 to 71
   * - MACs
     - south band, centres at x 55 and 57 (lanes 0 and 1), 99 (lane 2) and 143 (lane 3)
   * - adder tree
     - capture registers beside each MAC (x 70 to 153), sum and output registers in the
       south-east (x 139 to 178), about 38 um from the output pins
   * - port registers
     - ``s_axis_tdata`` registers in channel A (x 24 to 35, y 78 to 82), valid, mark and
       quiet counter at the mouth of channel B (x 100 to 104)
   * - packer
     - staging and write-word registers high in channels A and B, y 98 to 121
   * - gain registers
     - south band beside the MACs, x 65 to 138, y 31 to 49
   * - gain engine
     - phase registers across channels B and G (y 107 to 126), bank, point and
       coefficient registers in channel G
   * - configuration
     - bin registers in channel B (x 88 to 114, y 71 to 114), handshake in channel G
   * - ring node
     - channel G (x 153 to 179, y 73 to 130), with the ring output registers spread west
       to x 102
   * - clock muxes, root gates, reset synchronizers
     - south centre, x 81 to 117, y 2 to 56, next to their pins

The gain bus is therefore short, and the long wires of the gain path are the engine's
28-bit result and its eight bin selects, which run west along the top of the band. The
ring node's registers lie 70 to 160 um from its pins, well inside its 9 ns port budgets.

Pins: the sample input on the west edge, the sample output on the lower east edge, and
the ring, ``div_sync``, clocks, resets and scan pins on the south edge. Routing uses M1 to
M7. The power grid adds M7 straps, the block's supply pins, above the platform's M1, M2,
M5 and M6 grid, with M5 straps over the SRAMs to reach their M4 supply pins.

Idle
----

The port registers count consecutive samples captured with ``s_axis_tvalid`` low (or
with ``CONTROL.enable`` low). After 1,040 of them the history and the pipeline hold only
zeros. The block then enters idle at the next core edge: the core datapath and sample
datapath gates close and ``m_axis_tvalid`` falls. The port registers, the counter, the
configuration, the ring and the whole gain engine keep running, so fading stays
continuous in time and the first output after idle uses current gains.

The first valid sample leaves idle at the core edge after its capture, so the sample
datapath runs again from the next S edge, which is the one at which the packer stores
it. The frozen pipeline held only zeros, so the output stream is the same as if the
datapath had run through idle, except that ``m_axis_tvalid`` is low for every S edge at
which the datapath did not run.

.. code-block:: text

   datapath runs at S edge t  <=>  not (quiet(t-1) and not valid(t-1))
   quiet(t) = (count(t) == 1040),  count(t) = valid(t-1) ? 0 : min(count(t-1) + 1, 1040)

where ``valid(t)`` is the enabled ``s_axis_tvalid`` captured at ``t``. Reset clears the
counter, so ``count(-1) = 0`` and ``valid(-1) = 0``, and ``count(0) = 1``. The block
therefore leaves reset active.

``m_axis_tvalid`` is high after S edge ``t`` when the datapath ran at ``t`` and ``t`` is
16 or more, counted from S edge 0 of the last release of ``rst_n``. It is low from the
first S edge at or after core edge ``k + 4`` of an assertion (Resets). ``m_axis_tuser``
is high only with it.

Resets
------

``rst_n`` resets the core, sample and quarter-rate logic, which form one synchronous
group, except the divider counter. ``ring_rst_n`` resets the ring node. Each is
asynchronous at its pin, passes a two-flop synchronizer on its own root clock and then a
registered reset tree. Every reset in the RTL is synchronous, since ASAP7 scan flops
have no reset pins. Pipeline data registers that flush within 16 S edges have no reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it covers
   * - ``rst_n``
     - 200 ns (10 ``ring_clk`` periods)
     - synchronizer and tree (5 core cycles), one ``clk_q`` period, and the ring node's
       view of the core reset (3 ``ring_clk`` periods) so that it aborts a transfer
   * - ``ring_rst_n``
     - 200 ns
     - synchronizer and tree (4 ``ring_clk`` periods), and the core side's busy level
       through its synchronizer (2 ``ring_clk`` periods after the core side takes a
       request), so that the node leaves reset busy while a transfer is still held

Both clocks must run during either reset.

The two synchronizer flops and the two tree registers put four core edges between
``rst_n`` and the logic. If core edge ``k`` is the first to sample a new level of
``rst_n``, the core logic sees the reset asserted, or released, from core edge ``k + 4``
on. S edge 0 is the first S edge at or after core edge ``k + 4`` of the release. Note that
``rst_n`` is asynchronous, so in silicon ``k`` is only known to within one core edge. A
testbench that changes ``rst_n`` between core edges can count exactly.

**Core reset alone.** The configuration, idle state, history fill and gain engine return
to their reset values. The port registers take no sample and ``m_axis_tvalid`` is low.
The ring keeps passing frames, and the node refuses transfers while it sees the core in
reset. A transfer in flight is aborted and reported as such.

**Ring reset alone.** ``ring_out_valid`` is low and frames are dropped. The sample stream
and the configuration are untouched. A transfer whose request already reached the core
side is completed in full, because the transfer register is left out of the ring reset
and the node takes no new transfer until the core side has finished. The node learns this
from the core side's busy level (Register ring), not from a bound on the reset. A
transfer that close frame marks do not hold, and that ``div_sync`` does not hold,
finishes inside a reset of 200 ns, so the node leaves such a reset free. A coefficient
read that close marks hold back can outlast any reset. Frames are dropped during the
reset, and after it the node keeps draining while the busy level or the acknowledge is
high, so a write or read frame that arrives meanwhile is refused as busy. The status of
that transfer is lost: done, aborted and read valid read zero after a ring reset, and so
does the read-data register.

For example, take a coefficient read held in slot wait by marks one sample apart. A ring
reset of 200 ns drops the request, but the core side stays in its slot wait and keeps the
busy level high. Frames to the node after the reset are refused as busy. When the marks
stop, the read completes on the unchanged transfer register within the bounds of the
Register ring section, counted from the last close mark, the core side drops the
acknowledge and the busy level, and the next frame is accepted.

Release 1.1 of the block drained only while the acknowledge was high. A read held in its
slot wait had no acknowledge yet, so the node left the reset free, accepted the next
frame, and took the held read's acknowledge as that frame's completion: a register write
was reported done and never performed.

Register ring
-------------

The frame format and the status bits are in the interface document. The node passes every
word through one register stage. A frame addressed to it (hop count 0 and not yet taken) is
marked taken, its last word carries the node's status, and for a fetch the data words carry
the read-data register.

A write or read is posted. When its frame is accepted the address and data are loaded into
the transfer register and a request goes to the core side through a two-flop synchronizer.
The core side performs the access (a register at once, a coefficient access in its ring
slot of the gain round), sets an acknowledge with the read data held, and waits for the
request to fall before it drops the acknowledge. The core side also holds a busy level
from the cycle in which it takes the request until it drops the acknowledge. The node
records completion when it sees the acknowledge, drops the request, and frees the
transfer register when both the acknowledge and the busy level are low, each seen
through its own two-flop synchronizer. A core reset aborts the handshake on both sides:
the node drops the request when it sees the core in reset, and the core side, after its
reset, waits for the request to be low before it takes a new one. The core reset clears
the busy level.

A transfer takes at most 11 ``ring_clk`` periods from its status word to the free transfer
register, unless ``div_sync`` is held high during a coefficient access (Divider). A write
or read frame is accepted when its header arrives at least 16 ``ring_clk`` periods after
the status word of the previous accepted transfer and the core side has been out of reset
for 16 ``ring_clk`` periods. Two frames to one node with less spacing can be refused. For a coefficient read that close frame marks held back (Gain
engine, Marks closer than a round), both figures count from the last close mark if it
came after the read's status word.

Order of requests on one resource
---------------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - ring write and gain-engine read of one coefficient word
     - the write lands in slot 0, and every bin slot after it reads the new word
   * - ring read and ring write of one coefficient word
     - only one transfer is in flight per node, so they are ordered as accepted
   * - configuration write to a bin in use
     - delay: seven outputs not specified, then the new value; enable: from the next
       sample; increment: from the bin's next slot; start phase and region: from its next
       restart or slot
   * - two frames to one node
     - the second is refused while the first is in flight
   * - a frame during a core reset
     - refused; a transfer in flight is aborted
   * - a frame during a ring reset
     - dropped
   * - a frame mark during a restart
     - the later mark restarts the round; outputs keep their marks
   * - a frame mark in idle
     - a mark needs ``s_axis_tvalid``, so the marked sample also leaves idle

Units
-----

Internal names used across units, with ``NB`` for ``NUM_BINS``.

.. list-table::
   :header-rows: 1

   * - unit
     - clocks
     - job
   * - ``ddc_clocking``
     - root
     - bypass muxes, divider, ``div_sync`` capture, idle register, four root gates
   * - ``ddc_reset``
     - root, ring root
     - synchronizers and reset trees for ``rst_core`` and ``rst_ring``
   * - ``ddc_input``
     - sample ports
     - port registers, enable mask, quiet counter
   * - ``ddc_packer``
     - sample datapath
     - staging word, lane and word counters, fill counter
   * - ``ddc_history_bank``
     - sample datapath
     - one SRAM copy, slot schedule, two bin readers
   * - ``ddc_mac``
     - core datapath
     - operand capture, complex multiply, two-bin accumulate
   * - ``ddc_adder_tree``
     - sample datapath, sample ports
     - sum of the MAC sums, round, saturate, output registers, mark delay, flush count
   * - ``ddc_gain_engine``
     - quarter, sample ports
     - round, phase accumulators, coefficient banks, interpolation, gain registers
   * - ``ddc_ring_node``
     - ring root
     - frame pass-through, parser, transfer register, status, read data
   * - ``ddc_config``
     - root
     - handshake core side, registers, coefficient requests

The signals between them:

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``clk_root``, ``clk_core_dp``, ``clk_s_port``, ``clk_s_dp``, ``clk_q``,
       ``ring_root``
     - clocking, all
     - the branches above
   * - ``s_en``, ``q_en``
     - clocking, MAC and gain engine
     - high in the core cycle before an S edge or a Q edge
   * - ``idle``
     - clocking, adder tree and config
     - idle register (root)
   * - ``quiet``
     - input, clocking
     - counter at 1,040 and the captured sample invalid
   * - ``rst_core``, ``rst_ring``
     - reset, all
     - synchronous resets, active high
   * - ``sample[23:0]``, ``mark``
     - input, packer, adder tree, gain engine
     - captured sample, zero when invalid; frame mark
   * - ``write_word[95:0]``, ``lane[1:0]``, ``word_count[7:0]``, ``fill[10:0]``
     - packer, banks
     - staging word, lane counter, next word index, samples since reset (saturating)
   * - ``bin_sample[NB*24-1:0]``
     - banks, MACs
     - bin register of each bin, I in the low 12 bits
   * - ``gain[NB*28-1:0]``
     - gain engine, MACs
     - gain register of each bin, I in the low 14 bits
   * - ``mac_sum[NB/2*56-1:0]``
     - MACs, adder tree
     - accumulator of each MAC, I in the low 28 bits
   * - ``xfer_*``
     - ring node, config
     - request, write flag, address, data (held), acknowledge, busy, read data, core ready
   * - ``coef_*``
     - config, gain engine
     - pending coefficient access and its completion
   * - configuration fields
     - config, all
     - ``block_enable``, ``scale``, per bin ``enable``, ``delay``, ``increment``,
       ``start``, ``base``, ``length``
