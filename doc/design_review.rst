Design review
=============

The plan was reviewed against the statement of work before any design work, by
reviewers who had no part in it. A second reading of the plan added cases S1 to S5. The
change to eight bins (A1) was later reviewed in the same way, against the RTL, the model
and the full run of commit 9d5965d, which added cases B1 to B5. Each row gives the failing
case, its severity, the fix that the specification now holds, and the test or run that
covers it. Bench tests are named by their ``+test`` argument, and a run that chains two
tests joins their names with ``+``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The divider counter was inside the ``rst_n`` group, so a core reset could restart
       it one core cycle off and move every ``clk_s`` edge by 941 ps against the
       neighbours, leaving 35 ps on the input path.
     - serious
     - The counter has no reset and only ``div_sync`` loads it. One ``div_sync`` is
       required after power-up (integration notes).
     - ``reset_core``: ``rst_n`` alone in mid-traffic at both divider phases, S-edge
       phase checked against ``div_sync``
   * - R2
     - A point of +32,767 rounded to +8,192 in 14 bits and wrapped to −8,192, flipping the
       gain at its fading peak.
     - serious
     - Saturate after rounding (specification, Gain engine).
     - ``saturation``: points at +32,767 and −32,768 at fractions 0 and 255 against the
       model
   * - R3
     - A ring frame left the node before its core-side transfer ended, so completion and
       read data could not be in the frame, and a write during a core reset was lost
       unmarked.
     - serious
     - Writes and reads are posted. The status word says accepted or refused, completion
       (done or aborted) and read data are returned by later frames, and the interface
       gives the spacing that guarantees acceptance.
     - ``ring``: back-to-back frames, 16-period spacing, read then fetch;
       ``reset_core``: frame during a core reset, aborted transfer
   * - R4
     - A clock gate with its enable tied high passes no rising edge in OpenSTA, so the
       divider, ``div_sync`` capture and control registers were untimed.
     - serious
     - No gate has a constant enable. Control registers hang on the root, and the flow's
       constraints leave ``scan_mode`` and ``scan_en`` free.
     - CI flow check for unconstrained endpoints; ``signoff run --early`` in both modes
   * - R5
     - The gain round ran freely from reset, so a frame mark restarted the bins 0 to 23
       samples late, differently in each instance.
     - serious
     - A mark restarts the round at the next ``clk_q`` edge, and gain loads are shifted
       by one sample where needed, so bin ``b`` restarts at a fixed output offset
       (specification, Gain engine).
     - ``frame_sync``: marks at every phase of the round, run twice around a core reset,
       against the model
   * - R6
     - The fixed clock cells used most of the insertion budget, and the trunk ended on an
       SRAM.
     - serious
     - SLVT bypass mux, gates and trunk, no enable gates on far or crossing registers,
       trunk ending at the mouth of channel B, and a budget per branch.
     - own insertion-delay script at SS on the routed layout
   * - R7
     - One gate per branch did not keep the gated branches tracking, giving about 140 ps
       between port registers and packer.
     - serious
     - One target insertion for every sink, short branches padded after their gates.
     - own skew script at SS and FF, within each domain and at crossing flops
   * - R8
     - The placed-cell uplift did not add up to 48,000.
     - minor
     - The uplift is built from its parts, and cells are counted by kind at synthesis
       and placement before ``NUM_BINS`` is set.
     - cell counts in the run records
   * - R9
     - The clock trunk ended inside H3.
     - minor
     - The trunk ends at the mouth of channel B.
     - floorplan check in CI
   * - R10
     - Both bins of a MAC captured at one edge would put one bin alone into the adder
       tree.
     - minor
     - The odd bin is captured one core cycle after the even bin, one sample behind.
     - ``workload``: all bins at distinct gains and delays against the model
   * - S1
     - In shift, holding ``scan_en`` at 1 on every gate's SE pin stops ``scan_clk`` at the
       gates in OpenSTA, so most scan flops go untimed in shift and hold there is never
       checked.
     - serious
     - The shift constraints hold only ``scan_mode`` and the scan flops' SE pins; the nets
       that drive gate SE pins carry no case value.
     - sign-off timing in ``shift``, which fails on an unclocked register
   * - S2
     - ``clk_q`` rises on every second sample, so a fixed number of core cycles from the
       mark cannot suit marks in both ``clk_q`` phases, and the fading sequence moved by
       one sample between frames.
     - serious
     - The engine records the phase of the mark and loads gains one S edge later for the
       shorter wait, so the offset is the same for every mark.
     - ``frame_sync``: odd and even mark spacings against the model
   * - S3
     - If only the phase accumulators ran in idle, the first outputs after idle used
       gains frozen before it.
     - serious
     - The whole gain engine and the gain registers run in idle, inside the idle power
       budget.
     - ``idle_exit`` against the model, which keeps fading in real time; idle power run
   * - S4
     - A ring reset cleared the transfer register while the core side could still act on
       the synchronized request, so the core could write a corrupt transfer.
     - serious
     - The transfer register is out of the ring reset, and the node takes no new frame
       until the core side has dropped its acknowledge.
     - ``reset_ring``: ring reset in each ring cycle of a handshake, the register holds
       old or new value only
   * - S5
     - Marks closer than a round never reached the late slots, so the ring slots were
       starved and the node refused every transfer while such marks continued.
     - serious
     - Ring slots come first in the round. Bins whose slot is not reached keep their
       last gain.
     - ``frame_sync``: marks every 16 samples with a coefficient access in flight
   * - A1
     - At ten bins the first synthesis gave 55,074 cells and the placement 58,215 before
       the clock tree and repair, heading for about 66,000 placed cells against the
       planned 48,000.
     - major
     - ``NUM_BINS = 8``: four history banks and four MACs, six SRAMs in the north row,
       a gain round of ten slots. Throughput, latency and the ports are unchanged, while
       the bin registers and the round length change at the interface (B1). The floorplan
       keeps the plan's order with one bank pair and channel C dropped.
     - trial placement record in runs/; the floorplan check in CI; the bench at eight
       bins
   * - B1
     - A1 called every interface unchanged, and the interface gave no bin count. At eight
       bins ``STATUS[15:8]`` reads 8, writes to ``0x0180`` to ``0x0194`` (bins 8 and 9 of
       the plan) complete and change nothing, and a round is 20 sample periods, not 24. An
       increment of 2^21 on a 256-point region therefore repeats every 5,120 samples
       instead of 6,144, 1.2 times faster than at ten bins, and the last bin restarts at
       output ``m + 20``, not ``m + 24``.
     - serious
     - The interface gives the bin count, the bin address range, the unmapped range and
       the round of 20 sample periods with that example. A1 names the change.
     - ``ring``: ``STATUS`` reads 8 bins, ``0x0180`` completes, changes nothing and reads
       zero; ``workload`` and ``regions`` against the model at a round of ten slots
   * - B2
     - The specification put the port registers and packer below H0 and the ring node and
       configuration at the south centre, with channels of 32.6 um, and said the outline
       follows the synthesized area. No script places a datapath or control unit, only
       the SRAMs, pins and clock taps. In the full run of 9d5965d the ``s_axis_tdata``
       registers sat in channel A at y 78 to 82 um, valid and mark at x 100 um (114 um
       from their pins), the packer at y 98 to 121 um, the ring node in channel G, 70 to
       160 um from its pins, and the channels are 32.45 um. The die is frozen, not
       derived.
     - serious
     - The specification (Floorplan) says what the scripts fix, gives each unit's
       position in that run and the 32.45 um channels, and describes the frozen die.
     - floorplan check in CI for the row, channels, die and pins; unit positions are held
       by no check and were read from that run's final DEF
   * - B3
     - A1 dropped ten bins because placement was heading for about 66,000 cells after the
       clock tree and repair. By the same measure eight bins gives 60,810 cells in the
       full run of 9d5965d (47,914 at placement, then 10,665 hold buffers in ``func`` and
       465 in ``shift``), 27% over the planned 48,000. The plan's uplift held about 5,000
       hold buffers for the SRAM inputs. Of the 11,132 in the final netlist, 13 lie on
       paths to an SRAM pin, 6,205 on paths that end only at scan inputs and 2,026 on
       paths to a scan input and logic.
     - serious
     - None by bin count, since eight is the lowest that the statement of work accepts
       and its cell figures are estimates. The count after repair is the one to set
       against 48,000. The hold buffers were cut at their causes instead: each SRAM clock
       pin has a branch of its own, which took the SRAM hold classes from 64,930 ps
       lacking to 187, and hold repair works to 5 ps in place of 20, with an ECO step
       after routing for what routing leaves. The buffers fell from 11,130 to about
       2,100. Chains kept within one clock branch were not tried.
     - hold classes before and after in ``trial_sram_branches.rst``; cell counts by kind
       in each full-run record
   * - B4
     - The specification said that marks at least 2R (20) samples apart update every bin
       in every frame. Bin 7 takes its restarted gain from output ``m + 20``, so in a
       20-sample frame after a longer one it keeps its earlier sequence for all 20
       outputs. The model's own check (``check_model.py``) left out every output within
       2R of a mark, so the offsets ``m + 7`` to ``m + 20`` of the specification, the last
       of which the bin count sets, were checked only against the cycle model. A comment
       in ``make_cases.py`` still said that the specification names 2R + 8.
     - minor
     - The specification (Gain engine) says that every bin restarts once a frame at 2R,
       and that the last bin's restarted gain shows inside its own frame only from
       2R + 1 samples, and the comment in ``make_cases.py`` is corrected. The model's
       check now recomputes the outputs within 2R of a mark from the per-bin offsets and
       from the slots that each round reaches before the next restart, so a bin whose
       slot a close mark cuts off keeps the gain it last received.
     - ``make cases``: the check of the outputs near marks recomputes 1,129 of them in
       seven cases, 969 in ``frame_sync`` (28 marks on even and 28 on odd samples, 208
       outputs in frames shorter than 2R). The 20 outputs of each case before bin 7 first
       restarts stay open, since the gains before the first mark are not in the case.
       ``frame_sync`` in the bench: spacings 19, 20, 27 and 28 against the model, which
       gives offsets 7, 8, 11, 12, 15, 16, 19 and 20 for bins 0 to 7 at both mark phases,
       and bin 7 holds its old gain through a 20-sample frame
   * - B5
     - Frame marks on every first or second sample restart the round at every ``clk_q``
       edge, so the round never reaches slot 1, although the specification said that a
       round cut short still serves both ring slots. In ``close_marks`` a coefficient read
       posted while marks came one sample apart was busy and not done in five fetches
       over 81 ``ring_clk`` periods (828 marks), and so was one with marks two samples
       apart, at Q edges and between them (414 marks each). A write sent meanwhile was
       refused as busy. The transfer bound of 11 ``ring_clk`` periods did not hold. The
       case does not depend on the bin count.
     - serious
     - None in the frozen RTL. The specification (Gain engine, Marks closer than a round)
       says that close marks, one or two samples apart, hold a read back for as long as
       they go on, that slot 1 follows every second mark at three samples and every mark
       from four, and that it begins within six S edges of the last close mark. The
       transfer and acceptance bounds of the register ring then count from that mark
       (specification and interface, Register ring). The Round paragraph now says that
       a cut round serves both ring slots only if it lasts two slots or more.
     - ``close_marks`` (run as ``frame_sync+close_marks``): reads held by marks one and
       two samples apart at both Q phases stay busy and not done for 81 ``ring_clk``
       periods, and a write is refused. With marks then three or four apart the read is
       done with its data in the fetch 11 periods after the last close mark, and with
       marks stopped the next read is accepted 16 periods after it. A coefficient write
       during close marks completes within the usual bound

The budgets below were recomputed at eight bins and hold:

- latency of 14 samples against 18
- a gain round of ten ``clk_q`` slots (20 samples), so a ring coefficient access waits
  at most 37.6 ns for its slot, within the 11 ``ring_clk`` periods of a transfer, unless
  close frame marks hold a read back (B5)
- one write and two reads in the four slots of each history bank
- a gain bus of 224 bits
- 118 signal pins (26 west, 34 east and 58 south in the full run of 9d5965d)
- each history bank feeding the MAC of its own lane, and each channel facing the two
  banks whose bin readers sit at its mouth

Ring reset with a held transfer (release 1.2)
---------------------------------------------

Reading the ring node and the core side of the handshake against the specification
(Resets, Register ring) gave case C1 after release 1.1 was signed off. The fix adds a
busy level from the core side and is made as an ECO on the released layout. The fix, the
specification as changed and the requirements were then reviewed by a reviewer who had
no part in it, with a simulation harness of its own (randomized clock phases and
synchronizer resolution, 831 ring resets and 313 core resets over 2,334 transfers, and
directed sweeps of 1,104 resets). That review found no fault in the RTL and gave cases
C2 to C6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A coefficient read is accepted and held in its slot wait by close frame marks.
       ``ring_rst_n`` of 200 ns drops the request, and since no acknowledge has come,
       the node leaves the reset free. The next write frame is accepted while the core
       side still holds the read, and when the marks stop the read's acknowledge
       completes the write: it is reported done and never performed.
     - serious
     - The core side holds a busy level from taking a request until it drops the
       acknowledge. The node synchronizes it on ``ring_clk`` and drains, in and after a
       ring reset, until both the busy level and the acknowledge are low. Release 1.2,
       as an ECO (``eco/``).
     - ``reset_ring_held``: fails on release 1.1 (``make eco-bench-released``) and
       passes on 1.2
   * - C2
     - A held-read test that lets the marks stop before the reset ends passes even with
       the busy level left out of the drain, because the read then completes before the
       next frame's status word. The sweep of ring resets over register transfers kills
       no mutant of the new logic either, since every transfer without close marks ends
       inside the reset.
     - moderate
     - The test keeps close marks running across the release, expects busy refusals of a
       write and a read sent 16 periods apart, then stops the marks and expects the
       write done and read back. The reviewer's further sweep (a reset in each cycle of a
       held read, marks stopping in each cycle after it) was not added.
     - ``reset_ring_held``, ``reset_both_held``
   * - C3
     - Four single changes to the new logic make no difference at the ports: busy set in
       ACCESS rather than on leaving IDLE, busy set for coefficient accesses only, busy
       cleared on entering ACK, and the acknowledge dropped from the drain condition
       (busy covers it).
     - minor
     - None. They are equivalent at the ports, so a mutant of this kind that survives is
       listed rather than tested.
     - none possible
   * - C4
     - After a ring reset the held access reaches ACK with its request already low, so the
       acknowledge lasts one core cycle. The crossing's written reason called it a level
       held until the request falls.
     - minor
     - The reason in the ECO's sign-off configuration now says so. The node ignores the
       pulse, because it drains on the busy level and takes read data only while its
       request is high.
     - ``reset_ring_held``: the fetch after the drain shows done, aborted and read valid
       low
   * - C5
     - The changed specification said that frames arriving during a ring reset are
       refused as busy (they are dropped), and did not state when a node leaves a reset
       free.
     - minor
     - Specification (Resets) and interface (Register ring) reworded: a transfer that
       close marks do not hold finishes inside a 200 ns reset, and a held read leaves the
       node busy.
     - ``reset_ring_register`` (a reset in each cycle of register writes and reads),
       ``reset_ring_held``
   * - C6
     - The integration notes did not say that a ring reset no longer frees a node that
       close marks keep busy, and the implementation report still listed the case as not
       simulated.
     - minor
     - Integration notes (Resets, Register ring) and the implementation report updated.
     - documents

Speed grade at 1.2 GHz
----------------------

The plan's section on the 1.2 GHz grade and its locked limits were reviewed by a
reviewer who had no part in them, hunting faults against the budgets, which gave cases G1
and G2. The first trial of the grade gave case G3, and the project's clock-tree check in
the grade's first release run case G4. The grade changes no RTL, so no review of a patch
was needed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan kept the released design description for the grade. Its ``clk_core``
       entry is 0.9412 ns, and sign-off passes the first clock's period to every bench
       run, so the workload, idle and netlist runs would run 12.9% slow against the
       grade's 833.3 ps constraints: the power check fails, or power is 11% low and IR
       drop cannot be judged.
     - serious
     - The grade has its own design description, generated from release 1.2's by
       ``grade/design_grade.py`` with ``clk_core`` at 0.8333 ns (period and target) and
       nothing else changed but file paths; its run list is the ECO's (specification,
       Speed grade at 1.2 GHz).
     - the bench log's clock probe, 0.834 ns (``SIGNOFF clock clk_core 0.834000``); the
       grade's sign-off ``power`` and ``ir`` checks
   * - G2
     - The limits can hold only each clock's own uncertainty, and OpenSTA applies the
       capturing clock's to a crossing. A grade SDC without the crossing uncertainty
       lines meets every locked limit, and a 790 ps gain-bus path then shows +18 ps
       where the budget gives −57 ps.
     - serious
     - The specification states the crossing uncertainties (50 ps from ``clk_s``, 100 ps
       from ``clk_q``, into the faster clocks), and the grade's SDC sets them as the
       released one does.
     - the uncertainty line of each crossing's worst path in the run records
       (``inter-clock uncertainty -100.0`` and ``-50.0``)
   * - G3
     - The locked bench's ``idle`` test reads STATUS a fixed 105 ring periods after the
       core reset, meant as about 1,030 samples. At 833.3 ps that is about 1,140
       samples, after STATUS.idle has risen, so none of its 12 reads falls between
       filled and idle and the test fails, although the block does the same thing in
       the same samples. Coverage and mutants, which need every run to pass, stop on it.
     - moderate
     - The bench is locked for the grade, so it stays, and the four misses are listed in
       ``signoff/pending``. A copy of the bench with only that read moved to 94 ring
       periods, the same sample count at 1.2 GHz, stands in, and the idle-power check
       takes its activity from the copy's idle run.
     - ``make grade-function-idle``: the bench (4 of 12 reads show filled without idle,
       as at 1.0625 GHz), coverage and mutants on the copy at 833.3 ps
   * - G4
     - The plan builds the grade's clock tree with the released settings. At the grade's
       placement they left ``clk_s`` at 87.2 ps of skew at SS, from one register two
       levels above the leaves and one behind a far-pin buffer, and three clock gates of
       the gain engine at up to 129 ps of clock slew, on one buffer that drove eight
       gates up to 124 um off. Sign-off's own clock checks passed with both.
     - moderate
     - A clock-net ECO on the routed database (``grade/clock_eco.tcl``, ``make
       grade-clock``) moves over-slew clock pins to a copy of their buffer and outlying
       registers to another net of their own tree, then the released ECO routes the
       changed nets and repairs hold and setup (specification, Speed grade at 1.2 GHz).
     - the project's clock-tree check at SS, TT and FF in both modes: ``clk_s`` skew
       44.6 ps, worst clock slew 89.8 ps, in the release run of 2d891f8
