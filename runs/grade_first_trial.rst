1.2 GHz grade: first trial
==========================

The first trial of the grade built release 1.2's sources (the ECO's patched copy) with the
released flow at ``clk_core`` = 833.3 ps: the grade's design folder with nothing changed
but the results' name, the sources, the constraints and ABC's delay target (667 ps, 80%
of the period as in the standard part). It ran on 7 threads (cores 0 to 6) from synthesis
to global route, with the files of ``flow/kamet_ddc_1200``, ``constraints/kamet_ddc_1200_*``
and ``grade/`` as first committed, less two later lines: ``SLEW_MARGIN = 25`` and the
flow-only false path from ``scan_en`` to ``ring_clk``. The report is
``grade/report_paths.tcl`` (``make grade-paths``), OpenROAD with the SS libraries and
placement parasitics, ``scan_mode`` and ``scan_en`` held low as sign-off holds them.

Synthesis
---------

The netlist has 6,241.8 um² of cells against 6,239.0 for release 1.2's at 750 ps, and the
same mix: 15.3% LVT, 71.5% RVT, 13.2% SLVT. A second synthesis with ABC's target at 600 ps
(on cores 7 to 13) wrote a byte-identical netlist (MD5 ``e9edc284...`` for both), so the
target is saturated at 667 ps: ABC's mapping does not get faster for a lower one. That
trial was stopped after synthesis.

Placement, ideal clocks
-----------------------

Worst setup path of each class at SS, and how many of the class's endpoints lie within
100 ps of it. The crossing classes leave out the ``scan_out`` ports, a class of their own.

.. list-table::
   :header-rows: 1

   * - class
     - worst slack (ps)
     - endpoints within 100 ps
     - release 1.1 placed at 941.2 ps
   * - MAC multiplier (``clk_core``)
     - −44.4
     - 256 of 1,585
     - +31.2
   * - ``clk_q`` to ``clk_core`` and ``clk_s`` (gain bus and the rest)
     - +469.2
     - 9 of 293
     - not split out
   * - ``clk_s`` to ``clk_core``
     - +400.4
     - 1 of 446
     - not split out
   * - SRAM reads
     - +1,341.6
     - 768 of 960
     - +1,551.0
   * - sample input, pin to register
     - +585.5
     - 26 of 26
     - +781.5
   * - sample output, register to pin
     - +609.4
     - 7 of 34
     - +851.9
   * - ``div_sync``
     - +259.0
     - 1 of 1
     - not run
   * - ``scan_out`` ports
     - +5.9
     - 7 of 8
     - not run
   * - all endpoints
     - −44.4
     - 457 of 13,866
     - not run

The MAC multiplier is the only class that misses. Its worst path, from the report:

.. code-block:: text

   Startpoint: g_lane[0].u_mac.gain[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: g_lane[0].u_mac.qi_low[15]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Fanout    Cap   Slew  Delay   Time   Description
                    0.0    0.0    0.0   clock clk_core (rise edge)
        2    2.1   38.2   86.0   86.0 ^ g_lane[0].u_mac.gain[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
       10   15.4   39.2   33.8  119.8 ^ place7929/Y (BUFx6f_ASAP7_75t_L)
        8    8.9   58.4   58.0  177.8 ^ place7926/Y (BUFx2_ASAP7_75t_L)
        2    1.4   39.1   33.1  210.9 v _61686_/Y (NOR2x1_ASAP7_75t_R)
        2    1.3   18.6   60.6  271.5 ^ _61733_/Y (XOR2x2_ASAP7_75t_R)
        2    1.9   21.3   46.7  318.2 v _61735_/Y (XOR2x2_ASAP7_75t_R)
        2    1.9   22.9   57.6  375.8 ^ _61740_/Y (XOR2x2_ASAP7_75t_R)
        1    0.9   16.0   57.6  433.3 v _61741_/Y (XNOR2x2_ASAP7_75t_R)
        2    1.9   21.5   47.0  480.3 v _61743_/Y (XOR2x2_ASAP7_75t_R)
          (11 more cells of the partial-product adder, 29.3 to 15.7 ps each)
        1    0.7   11.4   31.6  824.7 ^ _61799_/Y (XOR2x2_ASAP7_75t_SL)
                                  824.7   data arrival time
                    0.0  833.3  833.3   clock clk_core (rise edge)
                           0.0  833.3   clock network delay (ideal)
                         -25.0  808.3   clock uncertainty
                         -28.0  780.3   library setup time
                                 -44.4   slack (VIOLATED)

Of the 824.7 ps, 92 ps are the two placement buffers that spread the gain bit to its 18
loads, and most of the rest RVT XOR gates of about 50 to 60 ps each.

The crossings take the uncertainty that the specification gives them. The worst
``clk_q`` path into the faster clocks:

.. code-block:: text

   Startpoint: u_gain_engine.coef_done$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk_q)
   Endpoint: u_config.coef_request$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_core)
                                  240.0   data arrival time
                    0.0  833.3  833.3   clock clk_core (rise edge)
                         -100.0  733.3   inter-clock uncertainty
                         -24.1  709.2   library setup time
                                 469.2   slack (MET)

and the worst ``clk_s`` path into ``clk_core``:

.. code-block:: text

   Startpoint: u_packer.fill[10]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk_s)
   Endpoint: u_config.read_register[1]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_core)
                                  346.1   data arrival time
                    0.0  833.3  833.3   clock clk_core (rise edge)
                          -50.0  783.3   inter-clock uncertainty
                          -36.8  746.5   library setup time
                                 400.4   slack (MET)

The SRAM read (``g_lane[3].u_bank.u_sram.u_macro/rd_out[84]`` at 239.8 ps, into
``window_odd[156]``, ``clk_s`` with its own 50 ps), the sample ports (850 and 750 ps
outside, 50 ps of ``clk_s`` uncertainty) and ``div_sync`` (470 ps outside, 25 ps) have
hundreds of ps to spare. The ``scan_out`` ports, timed in ``func`` with 470 ps outside as
in the standard part, have least: chain 6 ends on a ``clk_q`` flop, so its port takes
the 100 ps crossing uncertainty, and its output buffer drives a long wire to the pin
(36.6 fF, 390.7 ps of slew at the port before repair).

Clock tree, hold and global route
---------------------------------

The released clock tree step (its setup repair with VT swaps, ``repair_timing -setup``)
took the 272 failing endpoints from −65.3 ps to +0.02 ps, resizing 161 cells, 151 of them
to a faster VT. Insertion at SS was 288.7 to 331.6 ps on the register branches.

Hold repair at FF added 2,382 buffers in ``func`` (1,772 endpoints) and 110 in ``shift``;
release 1.1 added 2,087 and 10.

Global route: no overflow (11.6% of the routing resources used), 53,686 cells with taps.
Its setup repair started at −67.8 ps on ``u_ring_node.ring_out_data[9]/SE``: the flow
leaves ``scan_en`` free and times it on ``clk_core``, so its paths into the ring flops
fall under the ring crossing's bound of one core period, which sign-off never applies to
them (``scan_en`` is held low in ``func``, and ``shift`` times it on ``scan_clk``). The
repair held at −15.6 ps on that endpoint for 190 of its 503 passes, and ended at +0.11 ps
after 250 resizes. The stage's own report after it:

.. code-block:: text

   clock          WNS (ps)     TNS (ps)  endpoints
   clk_core            0.1          0.0       8700
   clk_q              86.9          0.0       2557
   clk_s               1.7          0.0       7653
   ring_clk           33.1          0.0       1122

Detailed route then ran on the same 7 cores (its make was stopped, but the router went on
to the end): 0 violations after 37 minutes. The released ECO script's check pass
(``ECO_PASS=check_func``), with a fresh extraction of the routed database at SS, gave
before any post-route repair:

.. code-block:: text

   == 5_2_route, func at slow, fresh extraction
   Setup at slow
   clock          WNS (ps)     TNS (ps)  endpoints
   clk_core           14.4          0.0       8700
   clk_q             119.7          0.0       2557
   clk_s              16.6          0.0       7653
   ring_clk           74.3          0.0       1122
   Hold at slow
   clk_core           -2.4         -2.5       7980
   max slew violations 0, max capacitance violations 0

Setup rose by 14 ps from global route to detailed route. Hold at FF, which the ECO step
repairs, was not reported, and the trial's ECO step, fill and GDS were not run.

What the next run takes from this
---------------------------------

- Synthesis stays at 667 ps: a lower target changes nothing.
- Timing closes with the released repairs at the tree and at global route, so no RTL
  change is called for, and none was made.
- The grade's SDC leaves the ``scan_en`` paths into ``ring_clk`` out of the flow's timing
  (flow only, ``SDC_TEST_INPUTS = free``), with that reason written beside it.
- The pins are placed where release 1.1's pin step put them (release 1.2 kept them), from
  that step's own ``write_pin_placement`` output, by the grade's ``pins.tcl``. In this
  trial the released pin constraints alone placed 30 of the 156 pin shapes elsewhere
  (the ``m_axis_tdata`` pins among them), since the pin placer follows the placement, and
  sign-off's ``[frozen]`` check holds the grade to release 1.2's pin shapes.
- ``SLEW_MARGIN`` goes from 15 to 25%, so that routed data slew keeps a margin under the
  320 ps limit, which release 1.1 met at 318.8 ps on its scan-enable nets.
