Integration notes
=================

kamet-ddc is placed eight times in the channel-emulator ASIC, once per emulated link.
Every copy is the same hard block with the same views: a die of 202.068 by 145.530 um
with its own clock tree, power grid, scan chains and register-ring node. This page gives
what the chip must provide to each copy and what it can rely on in return. What the
ports carry and how the registers work is in the interface document.

The hand-off is release 1.2, an ECO on release 1.1 that changes the ring node's handshake
after a ring reset (Register ring, below) and leaves pins, supplies and the placement of
every released cell as they were. Measured figures come from the release run of commit
7a3bd4b (run record "Release run of 7a3bd4b"), which signed off release 1.1, and stand in
the tables whose headings name that run. Release 1.2 was signed off in the release run
of commit b721525, and again with the same database in that of commit c09fbb8. Its
figures differ from those of 1.1 by about 1 ps in clock insertion, skew and arrival
(implementation report, Targets), and its scan chains are given below.

Clocks
------

.. list-table:: Clock inputs
   :header-rows: 1

   * - pin
     - frequency
     - source and relation
   * - ``clk_core``
     - 1.0625 GHz (941.2 ps)
     - sample PLL, the same output that the converter-side neighbours divide
   * - ``ring_clk``
     - 50 MHz
     - asynchronous to ``clk_core``, shared by every node of the register ring
   * - ``scan_clk``
     - 100 MHz at most
     - tester clock, used only with ``scan_mode`` high

``clk_s`` (531.25 MHz) and ``clk_q`` (265.625 MHz) are made inside the block by gating
``clk_core``, so every one of their rising edges is a ``clk_core`` edge, and
``div_sync`` sets their phase (see below). The constraints take ``clk_core`` with a 50%
duty cycle. The block's own paths were timed with 28.2 ps of setup and 8 ps of hold
uncertainty on ``clk_core``, which must cover the jitter of the PLL at the pin.

``scan_mode`` selects ``scan_clk`` in place of ``clk_core`` and ``ring_clk`` through
plain AND-OR cells. It must be low in use, and it may change only while all three clocks
are held low, because the selection is not glitch-free.

**Insertion delay.** The chip clock tree ends at each copy's ``clk_core`` pin, and the
block's own tree adds the delays in the table below. Every branch is measured from the
``clk_core`` pin (the ring branch from ``ring_clk``) to the register and SRAM clock pins
that it feeds. The figures are for mode ``func`` on the final netlist with the sign-off
parasitics of each corner, and each is the mean of the early and late arrival, so the 5%
derates cancel. For chip balancing, each copy's ``clk_core`` pin is a sink with this
delay behind it. A chip register that exchanges data with a copy should be balanced
against the mean arrival of the registers it talks to (``sample_ports`` for the sample
ports, ``root`` for ``div_sync``), not against the pin. The eight copies are identical,
so their pins can be balanced to one another directly.

.. list-table:: Clock insertion delay in ps from the clock pin, func, release run of commit 7a3bd4b
   :header-rows: 1

   * - branch
     - clock
     - feeds
     - sinks
     - SS min / mean / max
     - FF min / mean / max
   * - ``root``
     - ``clk_core``
     - divider, ``div_sync`` capture, idle, reset synchronizers, configuration
     - 769
     - 232.8 / 249.9 / 272.6
     - 152.2 / 165.0 / 181.1
   * - ``core_datapath``
     - ``clk_core``
     - MAC units
     - 1,868
     - 234.3 / 243.2 / 250.0
     - 150.9 / 157.3 / 161.8
   * - ``sample_ports``
     - ``clk_s``
     - port registers
     - 269
     - 242.3 / 247.0 / 253.3
     - 159.3 / 163.1 / 168.3
   * - ``sample_datapath``
     - ``clk_s``
     - packer, history banks, adder tree
     - 2,130
     - 225.1 / 254.2 / 291.8
     - 152.1 / 169.6 / 196.5
   * - ``quarter``
     - ``clk_q``
     - gain engine, coefficient banks
     - 757
     - 223.0 / 250.7 / 274.0
     - 150.3 / 169.0 / 181.7
   * - ``ring``
     - ``ring_clk``
     - ring node
     - 322
     - 235.1 / 246.9 / 268.7
     - 156.5 / 167.5 / 185.4

The SRAM clock pins stand up to 67 ps ahead of the latest register of their domain at SS,
on branches of their own, and every domain is within the 80 ps skew limit. Sign-off
timed every path with the propagated tree, so the port timing and the views already
include it.

Divider alignment
-----------------

``div_sync`` aligns the sample dividers of every copy with those of the converter-side
neighbours. Each copy captures it on ``clk_core`` in a register near the pin. A pulse
captured at core edge ``k`` puts ``clk_s`` edges at ``k + 2 + 2i`` and ``clk_q`` edges at
``k + 4 + 4i``. The divider counter has no reset, so it holds an arbitrary value after
power-up, and ``rst_n`` never moves it. Resetting one copy therefore keeps its sample
phase against its neighbours.

The chip must send one ``div_sync`` pulse, one core cycle high, after power-up while
``rst_n`` is still low, and release ``rst_n`` after it. All eight copies and the
neighbours must capture the pulse at the same ``clk_core`` edge. At each copy it is timed
as an input on ``clk_core`` with 470 ps outside the block (Port timing). The counter is
also a scan flop, so the pulse must be sent again after a scan test.

A later pulse in phase changes nothing. An out-of-phase pulse stretches one ``clk_s``
period to three core cycles, and up to eight output samples around it are not
specified. Holding ``div_sync`` high stops both divided clocks. A coefficient access then
waits for its slot, so the node stays busy, also through a ring reset, until the divided
clocks run again. Register accesses complete.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - resets
     - held low for at least
   * - ``rst_n``
     - core, sample and quarter-rate logic, except the divider counter
     - 200 ns
   * - ``ring_rst_n``
     - register-ring node
     - 200 ns

``clk_core`` and ``ring_clk`` must both run during either reset, because each length
covers the other side's view of the handshake between them. Both pins are asynchronous
and pass a two-flop synchronizer on their own clock, so the chip need not time them, but
they must be free of glitches. Inside the block the path from each pin to its
synchronizer is bounded to one core period. Each reset alone leaves the other domain
working, and the specification (Resets) says what each one clears. A ring reset does
not free a node that close frame marks keep busy with a held coefficient read; the node
frees itself when the marks stop, and ``rst_n`` aborts the read.

After ``rst_n`` is released, ``m_axis_tvalid`` rises about 20 sample periods later, and
the ring node accepts write and read frames once the core side has been out of reset for
16 ``ring_clk`` periods. ``m_axis_tdata`` is not reset and can be unknown in a
four-state simulation until the first valid output, so it must be read only with
``m_axis_tvalid`` high.

Bring-up
--------

1. With supplies up, start ``clk_core`` and ``ring_clk``, hold ``rst_n`` and
   ``ring_rst_n`` low and ``scan_mode`` and ``scan_en`` low.
2. Send one ``div_sync`` pulse to every copy and neighbour in the same core cycle.
3. Release both resets, at least 200 ns after they went low and after the pulse.
4. After 16 ``ring_clk`` periods, load the coefficient words and each bin's registers,
   then set ``CONTROL.enable``.
5. Start the sample stream, with ``s_axis_tuser`` on the first sample of each frame.

Port timing
-----------

Each budget is the delay outside the block, counted from sign-off's mean clock arrival
over the registers of the port's clock (SRAMs aside) at each corner. The port registers
sit close to that mean, as the second table shows. Every budget is set as both the early
and the late external delay. A chip path may therefore arrive later than its budget by
up to the setup slack, or earlier by up to the hold slack. The budgets assume a
``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output. A weaker driver or a
larger load uses up slack. With the Liberty models the chip times these paths directly,
and the budgets say what the block was signed off against.

.. list-table:: Port budgets, and worst slack over SS, TT and FF in the release run of commit 7a3bd4b (ps)
   :header-rows: 1

   * - ports
     - mode, clock
     - budget outside the block
     - setup slack
     - hold slack
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``
     - ``func``, ``clk_s``
     - input 850
     - 842.0
     - 835.4
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser``
     - ``func``, ``clk_s``
     - output 750
     - 853.8
     - 798.4
   * - ``div_sync``
     - ``func``, ``clk_core``
     - input 470
     - 376.3
     - 417.8
   * - ``ring_in_valid``, ``ring_in_data``
     - ``func``, ``ring_clk``
     - input 9,000
     - 9,549.8
     - 9,050.3
   * - ``ring_out_valid``, ``ring_out_data``
     - ``func``, ``ring_clk``
     - output 9,000
     - 10,126.2
     - 9,081.7
   * - ``scan_in``, ``scan_out``
     - ``func``, ``clk_core`` (chain 7 on ``ring_clk``)
     - input and output 470
     - 161.9
     - 420.9
   * - every port but the clocks, the resets and ``scan_mode``
     - ``shift``, ``scan_clk``
     - input and output 2,000
     - 6,844.8
     - 1,945.9

.. list-table:: Mean clock arrival that the budgets count from, release run of commit 7a3bd4b (ps from the clock pin)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
     - port registers, largest offset from the mean at SS
   * - ``clk_core``
     - 245.1
     - 189.6
     - 159.6
     - 27.1
   * - ``clk_s``
     - 253.5
     - 198.3
     - 168.9
     - 11.1
   * - ``clk_q``
     - 250.7
     - 197.2
     - 169.0
     - 12.6
   * - ``ring_clk``
     - 246.9
     - 195.4
     - 167.5
     - 21.8
   * - ``scan_clk`` (shift)
     - 268.0
     - 207.5
     - 174.8
     - 23.1

In ``func`` the scan chains carry no data, and their ports are timed only so that no path
is left open. The resets have no budget.

Pins, supplies and layers
-------------------------

.. list-table:: Pins of the release run of commit 7a3bd4b
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - west, below the SRAM row
     - ``s_axis_*``
     - 26
     - M4
   * - east, below the SRAM row
     - ``m_axis_*``
     - 34
     - M4
   * - south, near the middle
     - ``clk_core``, ``ring_clk``, ``scan_clk``, ``rst_n``, ``ring_rst_n``,
       ``div_sync``, ``ring_*``, ``scan_*``
     - 58
     - M5
   * - over the core
     - ``VDD``, ``VSS``
     - 19 straps each
     - M7

The north edge has no pins. The ring enters and leaves on the south edge, so
neighbouring copies can be chained with short wires. The exact pin positions are those
of the abstract.

The supply pins are vertical M7 straps, 0.544 um wide at a pitch of 10.8 um, with
``VDD`` and ``VSS`` alternating across the block and running the full height of the
core. They sit on the block's grid of M1 and M2 rails and M5 and M6 straps, with extra M5
straps over the SRAMs. The chip feeds the block by connecting its grid on M8 down onto
these straps.

The block routes signals on M2 to M7 and clocks on M5 to M7, and its supply grid uses
M1, M2, M5, M6 and M7. The chip must therefore treat M1 to M7 as taken over the whole
outline, and may cross a copy only on M8 and M9. The core stands 2.16 um inside the die
edge on every side and the pins lie on the die edge, so the block needs no keep-out
outside its outline. The west, east and south edges need routing room for the pins.

**IR drop.** The block is signed off against 2% static drop per rail, fed ideally at its
M7 pins. That is the whole of the specification's limit, so it leaves no share for the
chip grid. The two drops add, so the chip budget must take the block's measured drop
(below) and hold the chip grid's own drop down to the M7 pins within what remains. The
block's figure assumes 2.0 mW per SRAM, the specification's estimate, and the
standard-cell power of the bench's full-load window at TT.

.. list-table:: Supply figures of one copy, release run of commit 7a3bd4b
   :header-rows: 1

   * - figure
     - value
   * - static IR drop, ``VDD``
     - 0.399% (2.79 mV)
   * - static IR drop, ``VSS``
     - 0.383% (2.68 mV)
   * - power at full load, TT
     - 41.77 mW, of which the SRAMs 20.07 mW (estimate)
   * - power in idle with clocks running, TT
     - 16.08 mW, of which the SRAMs 14.21 mW (estimate)

Note that the power check gives about 3.3 mW per SRAM at full load, more than the
2.0 mW that the IR-drop figure assumes, so the SRAMs' part of the drop may be understated.

Scan
----

Each copy has eight scan chains of its own, ``scan_in[i]`` to ``scan_out[i]``, and every
flop of the block is in one of them. Chain 7 holds the flops of the ring clock, and
chains 0 to 6 split the others into vertical stripes. The flow stitches the chains on the
placed database, so the order of flops in a chain changes from run to run and is read from
the routed netlist. The floorplan check on the placed database and the scan shift check
on the final netlist count each chain's flops, and fail if a flop is on no chain or a
ring-clock flop is on another chain than 7. The chip connects the chains of the eight
copies as its test plan requires.

.. list-table:: Scan chains of release 1.2, release run of commit c09fbb8
   :header-rows: 1

   * - chain
     - flops
     - bits compared in the shift simulation
   * - 0, 3
     - 826 each
     - 303 each
   * - 1, 2, 4, 5
     - 827 each
     - 302 each
   * - 6
     - 828
     - 301
   * - 7 (ring clock)
     - 324
     - 805
   * - all
     - 6,112
     - 2,920, none wrong

The ECO put its busy register into chain 6 and the two flops of its synchronizer into
chain 7, so both are one and two flops longer than in release 1.1.

To shift, hold ``scan_mode`` and ``scan_en`` high and clock ``scan_clk`` at up to
100 MHz. Each rising edge moves every chain by one bit. The scan flops have only an
inverted output, so a chain inverts once per flop, and ``scan_out`` shows the bit shifted
in, inverted when the chain's length is odd. The scan shift simulation of the final
netlist holds ``clk_core``, ``ring_clk`` and ``div_sync`` low and both resets high while
it shifts.

Only shift is a signed-off mode. A capture cycle (``scan_mode`` high, ``scan_en`` low)
has not been timed. The SRAM enables come from scan flops, so shifting can write the
SRAMs. After a scan test the coefficient banks must be loaded again, the block reset and
``div_sync`` sent.

Register ring
-------------

The copies are chained in ring order, the host driving the first ``ring_in`` and reading
the last ``ring_out``. A frame reaches the copy whose position equals its hop count (0 for
the first), so no strap pins are needed. The frame format and the acceptance rules are
in the interface document (Register ring).

Between two copies the ring is a register-to-register path on ``ring_clk``, which the
chip times with the views, hold included. The ``ring_clk`` skew between neighbouring
copies must stay below the clock-to-output delay of ``ring_out`` plus the wire.

Host software must treat a frame refused as busy after a ring reset like any other busy
refusal and send it again. In release 1.2 a node leaves a ring reset busy while its core
side still holds a transfer, which for a coefficient read held back by close frame marks
lasts as long as the marks go on. The status of that transfer is lost, so a host that
reset the ring during a read must read again. Release 1.1 freed the node at the end of
the reset: a write accepted then, while an old coefficient read was still held, was
reported done without being performed. A chip that keeps release 1.1 must not reset the
ring while a coefficient read can be held back by close frame marks.

Views
-----

The hand-off views are those of release 1.2, which ``make signoff`` builds from the ECO's
database into ``build/views_eco`` (``make views`` builds release 1.1's). Ports, pins and
the LEF are the same for both releases.

.. list-table::
   :header-rows: 1

   * - view
     - kind
     - corners and modes
   * - layout
     - GDS of the routed block
     -
   * - netlist
     - routed gate-level Verilog, with the scan flops and chains
     -
   * - abstract
     - LEF at the frozen die, with the signal pins and the M7 supply straps
     -
   * - timing models
     - Liberty
     - ``func`` at SS, TT and FF
   * - parasitics
     - SPEF of the routed layout
     - SS, TT and FF
   * - constraints
     - standalone SDC
     - ``func`` and ``shift``

The Liberty models are written without a driving cell on the clock ports, so each clock
arc starts from the edge that the chip delivers at the pin, and the block's insertion
delay is inside the arcs. Every input, the clocks included, is taken at a 20 ps
transition, and every output drives 4 fF. The models carry no derates, so the chip
applies its own. They cover ``func`` only. ``shift`` is timed with the netlist, the SPEF
and the ``shift`` constraints. The views check compares each model with a timing run of
the routed netlist and its SPEF at the same corner, to within 1 ps, with the same input
transition at every port.

Each corner has two models. ``kamet_ddc_func_CORNER.lib`` holds the latest arrivals and
``kamet_ddc_func_CORNER_early.lib`` the earliest, which must be read as the minimum
library (``read_liberty -min``). The earliest clock-to-output is 18 to 39 ps sooner than
the latest at SS (12 to 18 ps at FF), so a late model alone would hide that much hold at
the chip. The divided clocks are made inside the block, so the sample ports are modelled
against ``clk_core`` at its pin. The block samples them on every second core edge
(``clk_s``), which the chip's constraints must state as a multicycle of two core periods
on those paths. The chip should time the models with propagated clocks: with ideal clocks
OpenSTA subtracts the model's clock tree delay from its arcs.

Hold inside the block is +6.0 ps at FF in both modes with the block alone, timed with
its own constraints, which assume a driving cell on each clock pin. A chip that times the
copies flat, with its own tree at their clock pins, must check the block's internal hold
paths there too, since those few ps are all the margin they keep.

The LEF obstructs M1 to M7 over the whole die. The kit gives no antenna rules and its
cells no antenna figures, so the LEF has none either. Copies must be
placed with their origin on a 0.576 um grid, the common multiple of the M3 to M7 track
pitches. In a trial top of two copies, a copy placed at a 20 um offset left the router
no access point for ``clk_core``. Two copies 8 um apart on the grid routed with no
violation in OpenROAD, against this abstract only and not against the merged GDS.

Typical-only SRAM model
-----------------------

The six SRAMs are ``fakeram_256x128`` of the ASAP7 platform, which has one Liberty view
at a typical corner (0.7 V, 25 C), a LEF and no layout. The constraints derate its
delays by 10% (0.90 early, 1.10 late, and its setup checks by 1.10) at every corner.
Every port is registered, so no port path passes through an SRAM. The following rest on
the typical view and are estimates:

* The timing of every path into and out of the SRAMs at SS and FF, which sign-off marks
  as estimates, and the arrival at their clock pins, which sets the ``clk_s`` skew.
* The SRAM part of the power figures, and the IR drop, which assumes 2.0 mW per SRAM.

The GDS holds the SRAMs as empty cells, and the block's DRC and LVS took them as black
boxes with their LEF pins. The chip must put in the memory's real layout and check it
there.

The 1.2 GHz part
----------------

The 1.2 GHz part (release 1.3) is the same block at a higher ``clk_core``: release 1.2's
function, registers and ring, implemented anew in release 1.2's outline. The chip can
place either part in the same eight sites.

What stays the same:

* The LEF: the same die, the same pins in the same places on the same layers (sign-off
  holds the part's pins, pin order and outline to release 1.2's database), the same M7
  supply straps and the same obstruction of M1 to M7. In the release run of commit
  c09fbb8 the part's LEF came out byte for byte the same as release 1.1's and release
  1.2's.
* The function at every port, cycle for cycle, with the latency of 14 sample periods,
  the register map and the register ring (interface document), and the bring-up, reset
  and ``div_sync`` rules above. ``ring_clk`` and ``scan_clk`` keep their periods.
* The port budgets in ps (Port timing): the chip keeps the same time outside the block.
* Eight scan chains on the same ports. Their flops are stitched anew by placement, so the
  order within each chain is the part's own and is read from its netlist.

What differs for the chip:

* ``clk_core`` runs at 1.2 GHz (833.3 ps), so ``clk_s`` at 600 MHz and ``clk_q`` at
  300 MHz. The part was timed with 25 ps of setup uncertainty on ``clk_core``, 50 ps on
  ``clk_s`` and 100 ps on ``clk_q``, the larger one on each crossing, and 8 ps of hold
  uncertainty.
* The views: the part's own GDS, netlist, SPEF, Liberty models and SDCs, which ``make
  signoff`` builds into ``build/views_1200``. The SDCs are written from
  ``constraints/kamet_ddc_1200_func.sdc`` and ``_shift.sdc``. The models are built and
  checked as above, and hold the part's own arcs.
* Power, IR drop, clock insertion and the hold margins, given below from the release run.

.. list-table:: Figures of the 1.2 GHz part that differ, release run of commit c09fbb8
   :header-rows: 1

   * - figure
     - 1.2 GHz part
     - release 1.2
   * - power at full load, TT
     - 47.83 mW, of which the SRAMs 22.58 mW (estimate)
     - 41.77 mW, of which the SRAMs 20.07 mW
   * - static IR drop, ``VDD`` / ``VSS``, at 2.26 mW per SRAM
     - 0.47% (3.32 mV) / 0.43%
     - 0.40% / 0.38%, at 2.0 mW per SRAM
   * - insertion delay at SS, mean of ``root`` / ``core_datapath`` / ``sample_ports`` /
       ``sample_datapath`` / ``quarter`` / ``ring``
     - 290.1 / 284.8 / 284.0 / 283.6 / 272.0 / 268.0 ps
     - 249.9 / 243.2 / 247.0 / 254.2 / 250.7 / 246.9 ps (release 1.1)
   * - hold inside the block, FF, both modes
     - +6.0 ps
     - +6.0 ps
   * - setup at SS, ``func``
     - +9.1 ps
     - +23.6 ps
   * - placed cells
     - 50,825
     - 48,391

The clock tree is built to the same targets as the standard part's, and the port budgets
count from the mean arrival at each corner, so the chip balances each copy's clock pin
as above, with the part's own insertion delays. The Liberty models carry them.

The part meets the specification's clock targets (implementation report, The 1.2 GHz
grade): skew within each domain is at most 60.6 ps at SS (``clk_q``), and the worst
clock-path transition is 89.8 ps against 100 ps. Its tree carries one buffer and two
register moves that a clock-net ECO made on the routed database; they are in its
netlist and SPEF like any other clock cell.
