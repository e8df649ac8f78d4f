Run r68: the derivative's hold agreement, and what its hold allowance costs
===========================================================================

The derivative repairs hold to 11 ps at FF: 6 ps that flat timing at the parent may take inside the block, and 4.95 ps for the layout's extraction, which on release 1.3 read up to 4.95 ps more FF hold than sign-off (r48). On the derivative the sign of ``make hold-check``'s comparison turned: over sign-off's 20 worst FF hold endpoints the layout now reads at most 1.51 ps (functional mode) and 1.66 ps (shift mode) less than sign-off, where release 1.3 read 3.26 to 4.03 ps more (r36). This run traces the two derivative endpoints with r48's method and counts what the 4.95 ps costs in hold buffers. Excerpts of every report are in ``r68_hold_trace.txt``.

The two endpoints
-----------------

``make hold-trace`` times one path in four sessions, the layout's timer and OpenROAD with sign-off's libraries, each with the layout's parasitics (``final/mimo_dec.spef``) and with r51's (``parasitics/FF.spef``). The script could not trace a path into an SRAM before, since it took the endpoint's clock pin to be ``CLK``; it now takes the capture clock pin from the report (commit 9cd6363).

.. list-table:: Slack at FF in the four sessions (ps)
   :header-rows: 1

   * - Path
     - Layout's timer, layout's parasitics
     - Layout's timer, sign-off's parasitics
     - OpenROAD, sign-off's parasitics
     - OpenROAD, layout's parasitics
     - Sign-off (r51)
   * - ``write_a_west[140]`` to ``u_cube.h1_a_w.u_macro/wd_in[140]``, functional mode
     - 9.18
     - 10.65
     - 10.69
     - 9.20
     - 10.69
   * - ``scan_in[0]`` to ``u_ring_node.ring_out_data[16]/SI``, shift mode
     - 7.24
     - 8.66
     - 9.11
     - 7.93
     - 8.90

On the register path the two timers agree within 0.04 ps once they read the same parasitics, and the parasitics move the slack by 1.47 to 1.49 ps, so the input that sets the difference is again the extraction. The corners loaded, the order of reading, the derates and the reading of the SPEF move it by 0.04 ps at most, as in r48. The port path starts at ``scan_in[0]``, whose input delay the shift constraints count from the mean clock arrival of ``clk`` (``at_mean_arrival``), and each timer takes its own register at that mean as the reference. That choice moves the slack by a further 0.45 to 0.69 ps between the timers with the same parasitics, and the extraction moves it by 1.18 to 1.42 ps.

Stage by stage, the register path splits after the trunk buffer ``clk_trunk_05757``. Against OpenROAD with sign-off's parasitics, the layout's timer reads (``stages.rpt``):

.. list-table:: Parts of the slack of ``wd_in[140]`` (ps)
   :header-rows: 1

   * - Part
     - Layout
     - Sign-off's parasitics
     - Effect on slack
   * - shared clock, early and late, with the pessimism removal
     - 59.66, 68.47, -8.81
     - 60.55, 69.44, -8.89
     - 0.00
   * - launch branch, two tree buffers, a leaf buffer and ``clockgate$_71`` to ``write_a_west[140]/CLK``
     - 90.99
     - 92.81
     - -1.82
   * - data, ``CLK`` to ``QN`` to ``wd_in[140]``
     - 79.21
     - 79.72
     - -0.50
   * - capture branch, ``u_cube.u_gate_h1`` and three tree buffers to the SRAM's ``clk``
     - 101.02
     - 101.83
     - +0.82
   * - slack
     - 9.18
     - 10.69
     - -1.51

The clock cells' delays agree within 0.25 ps at every stage, and the launch register's CLK to QN is 0.63 ps slower in the layout under a heavier load (3.33 against 3.14 fF). What differs most is the wire delay on the clock nets, shorter in the layout's extraction: 15.31 against 16.26 ps into ``clkbuf_2_2_0_clk_trunk_out_05749``, 12.81 against 13.33 ps into the trunk buffer, 5.89 against 6.21 ps into the leaf buffer. The launch branch leaves the trunk's output net at a farther tap than the capture branch's clock gate (15.31 ps of wire against 8.12 ps), so it gains more from the lighter wires: its clock comes 1.82 ps early against 0.82 ps for the capture clock, and the layout reads less hold. On the port path the same lighter wires bring the mean arrival of ``clk`` 1.6 to 1.8 ps earlier in either timer (151.83 against 153.62 ps at the layout's reference register), while the ring tree, whose delay is in its cells, arrives within 0.15 ps of its time with sign-off's parasitics; again the layout reads less.

Over the whole layout the two extractions compare as on release 1.3: the layout's is 5.7% heavier in total capacitance (103.8 against 98.2 pF; r48: 5.5%), 14% on the median net, with 1.5% less resistance, and its 31 clock nets with the tree's spacing rule are 1.8% lighter in total (r48: 6% on 21 trunk nets).

Why the sign turned
-------------------

It did not turn as a whole. Register to register, among the endpoints under 20 ps at sign-off, the layout reads more hold than sign-off on the median endpoint by the same 0.41 ps on both releases, and less on some endpoints:

.. list-table:: The layout's FF hold less sign-off's, register to register, sign-off under 20 ps (``runs/hold_agreement.py``, functional mode)
   :header-rows: 1

   * - Layout
     - Endpoints
     - Range (ps)
     - Median (ps)
     - Largest over sign-off's 20 worst (``make hold-check``)
   * - 1g0 base, release 1.3 (r48 on r46)
     - 2,989
     - -1.56 to +4.03
     - +0.41
     - +4.03, ``write_a_west[148]/SI``
   * - derivative, r51
     - 3,280
     - -2.48 to +2.23
     - +0.41
     - -1.51 (func), -1.66 (shift)
   * - derivative with a 6 ps repair margin (below)
     - 3,392
     - -2.31 to +2.53
     - +0.41
     - +1.40, ``u_cube.h0_a_w.u_macro/wd_in[3]``

The sign of each endpoint's difference follows its own clock branches. Where the capture branch crosses more of the upper tree after the split, the lighter wires bring the capture clock early and the layout reads more hold. That was r48's scan hop on release 1.3 (+3.21 ps from its capture branch, -0.19 ps from its launch branch). Where the launch branch does, the layout reads less, as on ``wd_in[140]`` (-1.82 against +0.82 ps). The hold check compares only sign-off's 20 worst endpoints, and which endpoints those are decides the sign of its largest difference. On release 1.3 the largest was a scan hop within ``u_cube_write`` (r48). On the derivative the two largest are an SRAM write-data input and the head of scan chain 0, and the SRAM write-data inputs are what the route stage leaves lowest after extraction (``wd_in[131]`` reads +7.22 ps in the layout against 11 ps repaired on estimated wires). The same derivative laid out with a 6 ps margin has other worst endpoints, and its largest difference is +1.40 ps, the layout's reading more. The spread of the register-to-register differences also narrowed, from +4.03 ps to +2.23 ps at the top, with a clock tree of one trunk stage on a smaller die; that was not traced net by net.

What the allowance costs
------------------------

``runs/hold_margin_trial.sh`` clones the repository at its commit into a scratch folder with a build of its own, sets the compact outline's ``hold_margin`` in the clone's ``flow/outline.tcl`` alone, and runs make. A control with the margin left at 11 ps (3 threads, at 0cdc56c) rebuilt r51's placed, clock tree and routed DEFs byte for byte (cts.def md5 67f49bc1c31341ac9b500797f6b9574e, route.def md5 fd7afd5fb7fb9c506b0a66c3777bd4fb), so the thread count changes nothing. With the margin at 6 ps the same placement (md5 2d6fd82e8193e94223248f771673d8cc) went through the clock tree, routing and the finish stage (final DEF md5 2a61edf606bcb1737230935524422934). Hold buffers are counted by ``runs/hold_buffers.py`` from each stage's DEF (cells named by the repair, ``hold<n>``; the 19 shift-mode buffers that the tree stage places itself are the same in both):

.. list-table:: Hold repair at 11 ps (r51) and at 6 ps (scratch)
   :header-rows: 1

   * - Figure
     - Margin 11 ps (r51)
     - Margin 6 ps
     - Difference
   * - hold buffers after the tree stage
     - 4,926, 391.27 um2
     - 4,537, 366.93 um2
     - -389, -24.34 um2
   * - hold buffers after the route stage (final)
     - 6,632, 549.14 um2
     - 6,531, 541.46 um2
     - -101, -7.68 um2
   * - layout's FF hold WNS: tree stage, global routes, final
     - 10.7, 11.0, 7.2 ps
     - 6.1, 9.0, 7.2 ps
     -
   * - layout's setup WNS at SS, final
     - +27.0 ps
     - +34.9 ps
     - +7.9 ps
   * - cells (taps and fill aside), design area
     - 50,172, 29,693 um2
     - 50,052, 29,681 um2
     - -120, -12 um2
   * - sign-off's FF hold, register to register, both modes
     - +7.77 ps
     - +6.49 ps (``u_cube.h0_a_w.u_macro/wd_in[128]``)
     - -1.28 ps
   * - sign-off's FF hold, worst input port path
     - +8.51 ps (``ring_in_data[11]``)
     - +7.06 ps (``ring_in_data[1]``)
     - -1.45 ps
   * - sign-off's setup slack at SS
     - +34.2 ps
     - +35.5 ps
     - +1.3 ps

The sign-off figures of the 6 ps layout come from sign-off's slack item alone, run in the scratch clone (``signoff run signoff/mimo_dec_compact.toml --only slack``, 36 of 36 items passed), split by ``flow/hold_split.py``, which passes it against the 6 ps bound (HOLD SPLIT PASS). ``make hold-check`` on it passed both modes.

The 4.95 ps of allowance thus costs 101 hold buffers (7.68 um2, 0.2% of the placed cells), because the route stage, repairing on global routes, puts back most of what the tree stage saves. It buys 1.28 ps of sign-off's register-to-register FF hold, not 4.95 ps. The worst endpoints are the SRAM write-data inputs, and their hold is set by what the route stage's extraction takes off after the last repair, not by the margin.

Where it stands
---------------

The layout's extraction still reads more FF hold than sign-off's on the median register-to-register endpoint and by up to 2.23 ps on r51 (2.53 ps on the 6 ps layout), so an allowance of that sign is still owed, though less than the 4.95 ps measured on release 1.3. On the derivative the allowance moves sign-off's worst register-to-register hold from +6.49 to +7.77 ps for 101 buffers. Nothing was changed: the committed flow repairs to 11 ps, and r51 stands.

How far the scratch layout went
-------------------------------

The 6 ps layout was taken through the finish stage (fill, extraction, netlist), sign-off's slack item and ``make hold-check``. Its GDS, sign-off's other checks (equivalence, DRC, LVS, power, IR drop, clocks, electrical, faults) and its views were not run, so its power, clock figures and rule checks are unmeasured, and it is no layout of the project. The margin was changed only in the scratch clone. The clone and its build were deleted afterwards, and the committed flow keeps 11 ps.

Not checked
-----------

- Only two endpoints were traced stage by stage; the others were compared as a whole.
- The port path's 0.45 to 0.70 ps between the timers comes from each timer's choice of reference register for the mean clock arrival; the choice itself was not traced.
- The narrower spread on the compact die was not traced to nets.
- The 6 ps layout was judged by sign-off's slack item alone, not by a whole sign-off run.
