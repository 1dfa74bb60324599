kamet-ddc interface
===================

kamet-ddc takes a 531.25 MS/s complex sample stream on its west edge and gives the
convolved stream on its east edge, one output per input, 14 sample periods later. It is
configured through a 16-bit register ring that passes through all eight instances of the
channel-emulator ASIC. This document gives what is seen at the ports and in the
registers, enough to verify the block from. Cycle timing inside the block is in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - 1.0625 GHz core clock from the sample PLL
   * - ``ring_clk``
     - in
     - 1
     -
     - 50 MHz register ring clock, asynchronous to ``clk_core``
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 200 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, at least 200 ns
   * - ``div_sync``
     - in
     - 1
     - ``clk_core``
     - one-cycle pulse that aligns the sample dividers
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_s``
     - input sample valid
   * - ``s_axis_tdata``
     - in
     - 24
     - ``clk_s``
     - I in ``[11:0]``, Q in ``[23:12]``
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk_s``
     - frame start, read only with ``s_axis_tvalid``
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_s``
     - output sample valid
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk_s``
     - I in ``[15:0]``, Q in ``[31:16]``
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk_s``
     - marks the output of a marked input sample
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - ring words from the previous node or the host
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - ring words to the next node, one cycle later
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: every flop on ``scan_clk``; low in use
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; low in use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``scan_clk``
     - eight scan chains

The sample ports have no TREADY. The block takes one sample at every rising edge of
``clk_s``, the on-block divide-by-2 of ``clk_core``, and gives one output at each. The
sending and receiving neighbours divide the same PLL output and are aligned by the same
``div_sync``.

Sample stream
-------------

A sample with ``s_axis_tvalid`` low enters the history as zero, so the history advances
once per sample period whether or not samples are valid. ``s_axis_tuser`` on a valid
sample restarts every bin's fading sequence, and the output of that sample carries
``m_axis_tuser``. Output ``n`` is

.. code-block:: text

   y[n] = sat16( (sum over enabled bins b of g_b[n] * x[n - d_b] + R) >>> scale )

with the gain ``g_b`` and the rounding defined in the specification (Arithmetic, Gain
engine). Samples from before the last core reset count as zero.

``m_axis_tvalid`` is high from about 20 sample periods after ``rst_n`` is released (the
reset synchronizer, the reset tree and 16 samples of pipeline flush) until the block
enters idle, which it does after 1,040 consecutive samples without ``s_axis_tvalid``
(or with ``CONTROL.enable`` low). In idle ``m_axis_tvalid`` is low and ``m_axis_tdata``
holds its last value, which is zero. The first valid sample leaves idle, and every output
from then on is valid again. The stream seen while valid is exactly the stream of a block
that never went idle, with the idle periods left out.

After reset the block runs with ``CONTROL.enable`` low until the host enables it, so it
enters idle 1,040 samples after reset unless enabled and fed.

Registers
---------

Every register is 32 bits wide and reset to zero. Reserved bits read as zero. Addresses
are 16-bit words on the ring. The block has eight bins (``NUM_BINS`` is 8, and
``STATUS[15:8]`` reads it back), so bin ``b`` below runs from 0 to 7. The bin registers
lie between ``0x0100`` and ``0x0174``, and ``0x0180`` to ``0x01FF`` are unmapped.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - ``0x0000``
     - ``CONTROL``
     - read, write
     - ``[0]`` enable (low: every sample counts as invalid), ``[7:4]`` scale (output
       shift, 0 to 15)
   * - ``0x0001``
     - ``STATUS``
     - read
     - ``[0]`` idle, ``[1]`` filled (1,024 samples since reset), ``[15:8]`` ``NUM_BINS``
   * - ``0x0100 + 16b``
     - ``BIN_CONTROL``
     - read, write
     - ``[0]`` enable of bin ``b``
   * - ``0x0101 + 16b``
     - ``BIN_DELAY``
     - read, write
     - ``[9:0]`` delay in samples, 0 to 1,023
   * - ``0x0102 + 16b``
     - ``BIN_INCREMENT``
     - read, write
     - ``[31:0]`` phase step per round
   * - ``0x0103 + 16b``
     - ``BIN_START``
     - read, write
     - ``[31:0]`` phase after a restart
   * - ``0x0104 + 16b``
     - ``BIN_REGION``
     - read, write
     - ``[7:0]`` base word, ``[11:8]`` length as log2 of the points (1 to 11; 0 holds
       the gain at point 0)
   * - ``0x8000 + word``
     - ``COEF_EVEN``
     - read, write
     - 128-bit word of the even coefficient bank, ``word`` 0 to 255
   * - ``0x8100 + word``
     - ``COEF_ODD``
     - read, write
     - 128-bit word of the odd coefficient bank

A coefficient word holds four points, point ``l`` in bits ``[32l+31:32l]`` with I in the
low half. Point ``p`` of the memory lies in the even bank for even ``p`` and the odd bank
otherwise, at word ``p >> 3`` and lane ``(p >> 1) mod 4``. A bin's region is ``2^length``
points from word ``base`` of both banks, and its phase accumulator addresses it with
``phase[31:21]`` and interpolates with ``phase[20:13]``. A bin with increment ``i`` steps
through one region period every ``2^(21 + length) / i`` rounds, a round being
``2 * (NUM_BINS + 2)`` sample periods (20 with eight bins). For example, an increment of
``2^21`` steps one point a round, so a region of 256 points (length 8) repeats every 5,120
samples (9.64 us).

A write of fewer data words than a register holds fills the rest with zero, and words
beyond it are ignored. A write to a read-only or unmapped address is completed and
changes nothing. A read of an unmapped address returns zero. The coefficient banks are
not reset, and read back what was last written.

Register ring
-------------

The ring is 16 bits wide on ``ring_clk``. Every node registers ``ring_in_valid`` and
``ring_in_data`` through to ``ring_out_valid`` and ``ring_out_data`` with one cycle of
latency, changing only the words described here. A frame is a run of consecutive words
with ``ring_in_valid`` high, and frames are separated by at least one cycle with it low.

.. list-table:: Frame words
   :header-rows: 1

   * - word
     - write
     - read
     - fetch
   * - 0
     - header
     - header
     - header
   * - 1
     - address
     - address
     - any
   * - 2 to 1 + length
     - data, least significant word first
     -
     - 8 words of read data, least significant word first, filled in by the node
   * - last
     - status, filled in by the node
     - status, filled in by the node
     - status, filled in by the node
   * - words in all
     - 3 + length
     - 3
     - 11

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[15:12]``
     - hop
     - number of nodes to pass before the target
   * - ``[11]``
     - taken
     - set by the target; the host sends 0
   * - ``[10:9]``
     - op
     - 0 write, 1 read, 2 fetch, 3 reserved (refused, 3 words long)
   * - ``[8:4]``
     - reserved
     - 0
   * - ``[3:0]``
     - length
     - data words of a write, 1 to 8. A write with another length is refused, and its
       status word is word 2 + length. Reads and fetches ignore the field.

A node that receives a header with taken low and hop not zero passes it with hop reduced
by one. With hop zero it is the target: it passes the header with taken set, and fills in
the frame's last word. A header with taken set passes unchanged. Frames that end before
their length are ignored by the target, and the words after a frame's length are passed
unchanged.

.. list-table:: Status word
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - accepted
     - this frame was taken
   * - 1
     - refused
     - this frame was not taken (busy, core in reset, bad op or length)
   * - 2
     - busy
     - a transfer was in flight when the frame's header arrived, or the core side still
       held one from before a ring reset
   * - 3
     - done
     - the last accepted transfer has completed
   * - 4
     - aborted
     - the last accepted transfer was cut by a core reset
   * - 5
     - read valid
     - the read-data register holds the result of the last read
   * - 6
     - core ready
     - the core side is out of reset
   * - 15:7
     -
     - zero

Busy, done, aborted and read valid are as they stood when the frame's header arrived, and
core ready as at the status word. A write or read is accepted only if the core side is
ready at both, so a frame refused for a core reset can show core ready set.

Writes and reads are posted. An accepted write or read clears done, aborted and read
valid, and sets busy for the frames after it. Its own status word shows busy low. A fetch
is answered by the node alone and is always accepted: its eight data words return the
read-data register (a register read in the low two words, with the other six zero, and a
coefficient read in all eight), and its status word tells whether the last transfer is
done. The read-data register changes only when a read completes, and a ring reset clears
it. The host therefore writes, or reads and then fetches, and polls with fetches for
done.

A write or read frame is accepted when its header arrives at least 16 ``ring_clk``
periods after the status word of the previous accepted transfer to the same node, and
the core side has been out of reset for 16 ``ring_clk`` periods. With less spacing it may
be refused, and the host sends it again. Frame marks (``s_axis_tuser``) one or two samples
apart hold a coefficient read back for as long as they go on (specification, Gain engine).
The 16 periods then count from the last such mark, if it came after the read's status
word. While ``div_sync`` is held high, a coefficient access waits for its slot and the
node stays busy until the divided clocks run again.

During ``ring_rst_n`` the node drops every frame (if ``ring_clk`` edges ``f`` and ``g``
are the first to sample the pin low and high, ``ring_out_valid`` is low from edge
``f + 4`` through edge ``g + 3``. A frame under way at edge ``g + 3`` is dropped to its
end, and one that starts at edge ``g + 4`` or later is handled). During ``rst_n`` alone
the node passes frames and refuses transfers, and a transfer in flight is reported as
aborted. After a ring reset, done, aborted and read valid are zero. A transfer whose
request had already reached the core side is completed in full or not at all, and until
the core side has finished it the node reports busy and refuses write and read frames. A
transfer that close frame marks do not hold, and that ``div_sync`` does not hold,
finishes inside the reset, so the node leaves the reset free. A coefficient read that
close marks hold back keeps the node busy for as long as they go on, and the 16 periods
then count from the last mark. Release 1.1 freed the node at the end of the reset, so
that a frame accepted then could be reported done without being performed.

Order of requests
-----------------

One transfer is in flight per node, so transfers to one node take effect in the order in
which they were accepted. Requests on other resources meet as follows:

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - coefficient write and the gain engine's read of the same word
     - the write is done in slot 0 of the gain round; every bin slot after it reads the
       new word
   * - write of ``BIN_DELAY`` to a bin in use
     - that bin's contribution to seven outputs around the change is not specified
       (specification, History)
   * - write of ``BIN_CONTROL.enable``
     - applies from the bin's next sample, without a transient
   * - write of ``BIN_INCREMENT``
     - used from the bin's next slot
   * - write of ``BIN_START`` or ``BIN_REGION``
     - used from the next restart (start) or slot (region)
   * - write of ``CONTROL``
     - the new enable applies from the sample captured at the first S edge after the
       write reaches the core, and the new scale from the output presented at the second
   * - frame mark while a restart is pending
     - the later mark restarts the round
