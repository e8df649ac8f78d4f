Integration notes
=================

``mimo_dec`` goes into the radar processor as one hard block, with the Doppler engine on its south edge and the angle engine on its north edge. The parent takes everything from this repository. ``make views`` writes the abstract, the timing models at SS and FF, the netlists, the parasitics and the constraints of the final layout into ``build/views``, and ``make vectors`` writes the model's test vectors (see Model vectors of mimo_dec). The ports and registers are defined in Interface of mimo_dec and are not repeated here.

This page describes release 1.1, a new layout of the RTL of a3ef493 in the outline of release 1.0. Its ``final.def`` has the md5 32850633dccf3291d95a70f0c82c3216, and sign-off run r15 passed it. Figures marked r15 are sign-off's. The others were read from the files that the final stage wrote for that layout under ``build/final``, or from a report made on them, and each table or sentence names its file. A figure of release 1.0 (the layout of run r05) is given only for comparison and is marked as such.

Outline
-------

The outline was frozen with the RTL, as derived in the specification's Floorplan section.

.. list-table:: Outline (build/final/final.def and r15)
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 318.492 x 199.260 um (63,462.7 um2, aspect 1.598), origin at the lower left corner
   * - core
     - 316.332 x 197.100 um, 1.08 um (four rows) inside every die edge
   * - rows
     - ``asap7sc7p5t`` site, 0.27 um rows, 0.054 um sites
   * - contents
     - 44,358 placed cells and eight ``fakeram7_256x256`` macros
   * - utilization
     - 46.8% of the core, cells and macros

The outline, the signal pins and the supply pins are the same as in release 1.0, so a parent floorplan made for it still fits. The pin plan assumes orientation R0, with the ingress edge facing the Doppler engine and the egress edge facing the angle engine. The block's routing tracks have the kit's offsets and pitches, so with its origin on a multiple of 0.192 um in x and in y (the least common multiple of the 0.048 and 0.064 um pitches) every signal pin lies on one of the parent's tracks, as long as the parent uses the kit's track offsets too.

Pins
----

Every signal pin sits on the die edge. The block's own signal wiring uses M2 to M7 (r15 measured no wire on M8 or M9), and the abstract blocks M1 to M7 over the whole die, so the parent reaches each pin from outside the boundary. Pins alternate between two layers along each edge.

.. list-table:: Signal pins (build/final/final.def)
   :header-rows: 1
   :widths: 10 44 26 20

   * - Edge
     - Ports, in order
     - Span (um along the edge)
     - Layers, pin size (um)
   * - south
     - ``s0`` to ``s3`` from west to east. Each port runs ``tdata[0]`` to ``tdata[63]``, ``tvalid``, ``tlast``, ``tready``, then ``tdata[64]`` to ``tdata[127]``.
     - x 87.852 to 230.608 (``s0`` from 87.852, ``s1`` from 123.600, ``s2`` from 159.372, ``s3`` from 195.152)
     - M5 (0.024 x 0.084), M7 (0.032 x 0.070)
   * - north
     - ``m_axis_tdata`` in Hadamard row order (below), with ``m_axis_tuser[15:0]``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tready`` between rows 7 and 8
     - x 87.852 to 230.604 (side band 156.828 to 161.676)
     - M5, M7
   * - west
     - from south to north, each bus from bit 0: ``scan_in``, ``scan_en``, ``scan_mode``, ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``, ``ring_clk``, ``clk``, ``rst_n``, ``ring_out_valid``, ``ring_out_data``, ``scan_out``
     - y 91.644 to 106.832 (``clk`` at 99.408)
     - M4 (0.084 x 0.024), M6 (0.070 x 0.032)

The west pins all lie in the gap between the two macro rows, where the clock trunk starts, so the parent brings the clocks, resets, ring and scan in at mid-height.

Egress pin order
~~~~~~~~~~~~~~~~

The Hadamard network produces rows in lane order, rows 0 to 7 on the west side and 8 to 15 on the east. TX j carries row c(j), so the 32-bit fields of ``m_axis_tdata`` are placed along the north edge in row order, not in TX order. From west to east they are the fields of TX 0, 4, 8, 12, 9, 1, 5, 13, 10, 2, 14, 6, 7, 15, 3 and 11 (rows 0 to 15), each with its bits ascending from west to east. The angle engine should take the fields in that order so that the wires between the blocks stay short.

Power
-----

VDD and VSS are pins on the top mesh of the block's grid, on M8 and M9. The straps carry nothing else, and the abstract has no obstruction on M8 or M9, so the parent's grid lands on them directly.

.. list-table:: Supply pins (build/final/final.def, centres in block coordinates)
   :header-rows: 1

   * - Rail
     - Layer
     - Straps
     - Centres (um)
     - Extent (um)
   * - VDD
     - M9, north to south
     - 16, 1.6 um wide
     - x = 16.08 + 20k, k = 0 to 15
     - y 1.071 to 198.189
   * - VSS
     - M9, north to south
     - 16, 1.6 um wide
     - x = 6.08 + 20k, k = 0 to 15
     - y 1.071 to 198.189
   * - VDD
     - M8, east to west
     - 10, 1.6 um wide
     - y = 16.08 + 20k, k = 0 to 9
     - x 1.08 to 317.412
   * - VSS
     - M8, east to west
     - 10, 1.6 um wide
     - y = 6.08 + 20k, k = 0 to 9
     - x 1.08 to 317.412

Each rail has a strap every 20 um in both directions, and the two rails are 10 um apart. The parent's M8 and M9 mesh should continue this pattern across the block, with 1.6 um straps on a 20 um pitch lined up with the block's, and must connect every one of the 16 M9 straps of each rail. Below M8 the block's grid has M7 straps on a 20 um pitch, M5 and M6 straps on 10.8 um, and cell rails on M1 and M2, as the specification's Power grid section describes.

The block drew 79.9 mW in r15's workload run at TT (0.70 V), of which the SRAMs drew 53.8 mW, so about 114 mA flows through each rail. Both figures are estimates, since the SRAM's power comes from its Liberty view. Release 1.0 drew 84.4 mW (r08) with the same SRAM power, and the difference lies in the logic and the clock tree.

IR drop
~~~~~~~

The specification's limit is a static drop of 3% per rail (21 mV at 0.70 V). It covers the whole way from the supply to the cells, and the drops of the parent's grid and of the block's grid add. The block's share was measured in r15 with the 16 M9 pins of each rail held at the ideal supply, so the parent may spend only the rest between its supply and those pins, at the same workload.

.. list-table:: Static IR drop, r15 workload at TT
   :header-rows: 1

   * - Rail
     - Inside the block
     - Worst point (um)
     - Left to the parent
   * - VDD
     - 1.53% (10.7 mV)
     - logic cell ``_38786_`` (AO32x1) at (230.2, 89.4), beside the SRAM ``u_cube.h0_a_e``
     - 1.47% (10.3 mV)
   * - VSS
     - 1.40% (9.8 mV)
     - clock buffer ``clkbuf_leaf_51__08724_`` at (158.8, 113.4), in the decoder gate's branch near the centre
     - 1.60% (11.2 mV)

If the parent lands on fewer M9 straps, or on M8 alone, the block's own drop is larger than these figures and has to be measured again.

Clocks
------

The two clocks are asynchronous to each other. Every crossing between them is inside the block, through the configuration and status handshake, so the parent need not relate them in the functional mode.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Shift mode
   * - ``clk``
     - ``clk``
     - 1.0 GHz, core
     - 100 MHz from the tester, in phase with ``ring_clk``
   * - ``ring_clk``
     - ``ring_clk``
     - 100 MHz, register ring
     - 100 MHz from the tester, in phase with ``clk``

Insertion delay and the port reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has its own clock trees, rooted at the ``clk`` and ``ring_clk`` pins. The port budgets count from the mean clock arrival at the block's port registers (the registers that capture an input or drive an output), not from the clock pin, so the tree's insertion delay cancels.

.. list-table:: Clock arrival after the pin, rising edges (build/final/clocks.rpt)
   :header-rows: 1

   * - Clock, corner
     - Tree latency, least to greatest (ps)
     - Mean at the port registers (ps)
     - Farthest port register from the mean (ps)
   * - ``clk``, SS
     - 271.8 to 346.6
     - 308.2 (1,055 registers)
     - 12.7
   * - ``clk``, FF
     - 168.5 to 218.2
     - 191.0
     - 9.8
   * - ``ring_clk``, SS
     - 288.4 to 333.7
     - 312.3 (78 registers)
     - 0.7
   * - ``ring_clk``, FF
     - 169.4 to 195.9
     - 183.7
     - 0.7

The least latency is taken with the early derate and the greatest with the late one. Sign-off's own measurement in r15, over its set of 1,070 ``clk`` port registers, gave a mean of 313.2 ps at SS and a spread of 12.2 ps against its limit of 50 ps. For ``ring_clk`` it gave 312.6 ps over 78 registers.

The parent must therefore clock the block's ``clk`` pin about 308 ps (SS) or 191 ps (FF) ahead of the Doppler and angle engines' registers, so that the block's port registers are clocked together with theirs. In the parent's clock tree the ``clk`` pin is a sink with that insertion delay, and the same holds for ``ring_clk`` against the ring's neighbours (about 312 ps and 184 ps).

.. list-table:: Insertion delay for the parent's clock tree, mean at the port registers (ps, build/final/clocks.rpt of each layout)
   :header-rows: 1

   * - Clock
     - SS, release 1.0 (r05)
     - SS, release 1.1
     - FF, release 1.0 (r05)
     - FF, release 1.1
   * - ``clk``
     - 385.2
     - 308.2
     - 213.2
     - 191.0
   * - ``ring_clk``
     - 412.6
     - 312.3
     - 218.0
     - 183.7

Release 1.1 has a shorter tree, with a ``clk`` trunk of three LVT BUFx24 buffers from the pin to the centre and LVT buffers below it (build/clock_stages/clock_stages.rpt). For the parent this changes three things:

- Its tree must be balanced again. A tree balanced for release 1.0 would clock the block's port registers about 77 ps early at SS and 22 ps early at FF, and the ingress would lose that much of its setup budget and the angle engine's inputs that much hold margin.
- The insertion delay differs less between the corners, so a parent tree built from other cells follows it with a smaller error.
- The two pins need nearly the same insertion delay. ``ring_clk`` now arrives 4 ps after ``clk`` at SS and 7 ps before it at FF, where release 1.0 had it 27 ps after ``clk`` at SS. In the shift mode both pins are clocked in phase, and a parent tree that balances each pin against its neighbours now comes close to that as well.

The timing models in ``build/views`` already include the tree latency in their arcs, so the parent's timing sees it without further settings. The models time ``rst_n`` and ``ring_rst_n`` with setup and hold checks against their own clocks; their setup is no looser than the block's one-period bound, and the views note (section Reset pins) says what the parent applies to them.

Port budgets
~~~~~~~~~~~~

These are the delays outside the block that its constraints allow, counted from the mean arrival above. Every minimum delay is 0 ps.

.. list-table:: Budgets outside the block (constraints/func.sdc)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, at most
   * - ``s{t}_axis_tdata``, ``s{t}_axis_tvalid``, ``s{t}_axis_tlast`` in
     - ``clk``
     - 650 ps
   * - ``s{t}_axis_tready`` out
     - ``clk``
     - 650 ps
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tlast`` out
     - ``clk``
     - 400 ps
   * - ``m_axis_tready`` in
     - ``clk``
     - 400 ps
   * - ``ring_in_valid``, ``ring_in_data`` in, ``ring_out_valid``, ``ring_out_data`` out
     - ``ring_clk``
     - 4 ns
   * - ``scan_in`` in, ``scan_out`` out (functional mode, chains idle)
     - ``clk``
     - 100 ps
   * - ``rst_n``, ``ring_rst_n``
     - own clock
     - none, asynchronous (inside the block one period of the pin's own clock reaches the first synchronizer stage)

The budgets hold at SS with 5% on-chip variation. In r15 the worst setup slack of the whole block was +41.9 ps at SS, and hold was met at every corner (+9.7 ps at FF, +17.5 ps at TT and +30.2 ps at SS, the worst in each case at a register's scan input).

Ring clock bound
~~~~~~~~~~~~~~~~

The status crossing keeps its acknowledge low for at least 32 core cycles after a core reset, because the ring side samples it two ring cycles late and could otherwise load a capture that the reset interrupted (specification, section Clocks, resets and modes). Two ring periods must therefore fit in those 32 core cycles, so the ring clock's period may be at most about 16 core periods (16 ns with the core at 1 GHz). The 100 MHz ring clock is 10 core periods. The 200-cycle configuration latency of Interface of mimo_dec, section Configuration latency, holds for that ring clock, and a slower ring clock lengthens it.

Shift mode
~~~~~~~~~~

In the shift mode both clocks run at 100 MHz from one tester clock and must reach their pins in phase, because chain 0 passes from ``ring_clk`` to ``clk`` (see Scan) and the shift constraints time the two as one clock. ``scan_mode`` and ``scan_en`` are 1, the clock gates are held open through their test enable and the reset synchronizers are bypassed. The tester drives ``scan_in`` and strobes ``scan_out`` within the first 4 ns (40%) of the shift cycle, and the functional ports have the same bound so that nothing is left untimed (constraints/shift.sdc). r15 met the shift mode with 4.59 ns of setup slack at SS, on the path from the lockup latch to the first ``clk`` flop of chain 0.

Hold at the ingress
-------------------

The block checks hold on every ``s{t}_axis_tdata``, ``s{t}_axis_tvalid`` and ``s{t}_axis_tlast`` input against a minimum input delay of 0 ps, counted from the block's mean ``clk`` arrival at its port registers, at every corner and in both the functional and the shift mode. The parent must guarantee that minimum: no ingress input may change before the block's mean ``clk`` arrival at the port registers, timed with the same derates (0.95 on early cell and wire delays). Sign-off puts that mean at 195.0 ps after the ``clk`` pin's edge at FF, 237.8 ps at TT and 313.2 ps at SS (r15).

With a minimum of 0 ps and 10 ps of hold uncertainty, r15 measured the worst ingress hold slack at FF on ``s3_axis_tdata[87]``, +18.3 ps, and at least +18.8 ps on every other ingress input. ``s3_axis_tvalid``, the worst ingress input of release 1.0 with +5.7 ps at FF (r08), now has +23.2 ps. The ingress is no longer where the block's hold is thinnest. At SS and TT its worst input is ``s3_axis_tdata[126]`` (+54.4 ps and +27.2 ps), well above the block's worst hold paths given under Port budgets. Both modes give the same figures, and sign-off's 20 worst hold endpoints at FF are the same in both.

.. list-table:: Worst hold slack at FF of each ingress port, functional and shift mode (ps)
   :header-rows: 1

   * - Port
     - ``tdata``, r15
     - ``tdata``, layout
     - ``tvalid``, r15 / layout
     - ``tlast``, r15 / layout
   * - ``s0_axis``
     - 21.4 (bit 44)
     - 22.0 (bit 44)
     - 23.5 / 24.6
     - 26.7 / 26.7
   * - ``s1_axis``
     - 22.2 (bit 116)
     - 22.6 (bit 116)
     - 23.1 / 24.3
     - 24.1 / 24.0
   * - ``s2_axis``
     - 22.1 (bit 8)
     - 22.0 (bit 125)
     - 20.0 / 19.7
     - 25.0 / 25.2
   * - ``s3_axis``
     - 18.3 (bit 87)
     - 18.7 (bit 55)
     - 23.2 / 23.3
     - 26.8 / 26.9

The layout columns come from ``make hold-check`` on the release 1.1 layout, which times the flow's database and parasitics with the FF libraries alone (build/hold_check, sessions ``fast_func`` and ``fast_shift``). Its two sessions with both corners loaded read the ingress 0.2 ps higher. Their comparison with sign-off's 20 worst hold endpoints of r15 (``make hold-check HOLD_CHECK_SIGNOFF=build/signoff/r15``) passed in both modes: the layout's timing and sign-off's differ by at most 1.21 ps on those endpoints, against a bound of 5 ps (run r19).

The ingress hold slack belongs to the block and is not handed to the parent: data that changes earlier than the mean arrival is outside what was signed off, and nothing beyond 0 ps is asked of the parent. These figures come from the block timed alone; flat timing of the parent, with the block's netlist and parasitics, was not run here and may read these paths differently, so the parent should time the ingress flat as well as from the models.

Resets
------

Each reset pin is active low, may change at any time, and passes through a two-stage synchronizer on its own clock. The logic therefore enters reset at the third rising edge of that clock after the pin falls, and leaves it at the third rising edge after the pin rises. A reset pulse must span at least two rising edges of its clock, since the synchronizer may miss the first.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Core reset (``rst_n``, on ``clk``)
     - Ring reset (``ring_rst_n``, on ``ring_clk``)
   * - Clears
     - port buffers, cube buffer state, decoder, egress, STATUS and FRAME_OFFSETS, the core's configuration copy
     - the ring registers, back to their reset values
   * - Keeps
     - the ring registers, and the ring keeps passing frames
     - the data path, which runs on with the core's configuration copy
   * - Outputs while asserted
     - every ``s{t}_axis_tready`` and ``m_axis_tvalid`` low from the edge at which the reset takes effect
     - ``ring_out_valid`` low, every arriving frame dropped
   * - First cycles after it
     - ``tready`` stays low until the first configuration copy arrives, 3 to 200 ``clk`` cycles after the reset ends (35 in the testbench's core_reset run, build/bench/core_reset.log). ``m_axis_tvalid`` stays low until the first decoded vector.
     - A frame arriving at the first ``ring_clk`` edge after the reset is answered. STATUS and FRAME_OFFSETS read 0 until the core's first status copy returns.

After a core reset the block takes the first range bin it receives as range bin 0 of a new frame, so the Doppler engine must restart every port at beat 0 of range bin 0, and the angle engine must expect range bin 0 of a new frame. Beats in flight at the reset are lost, and a range bin that was partly sent on the egress stays incomplete (its ``tlast`` never comes). The Doppler engine may offer beats in the first cycle after the reset, and they wait for ``tready``. For up to 200 ``clk`` cycles after a core reset the ring still reads STATUS and FRAME_OFFSETS from before it.

A ring reset alone does not disturb the data path, but its reset values reach the core's copy at most 200 ``clk`` cycles after it ends and apply from the next frame start. FRAME_LAST then returns to 511 (frames of 512 range bins), the search is enabled with a shift of 0, and OFFSETS is 0. Software must write CONTROL, FRAME_LAST and OFFSETS again at once, and a frame that starts before the new values have reached the core may still run with the reset values.

Both resets may be asserted together, and the block then starts as after power-up. At power-up ``rst_n`` must stay low until ``ring_rst_n`` has been low for at least three ``ring_clk`` edges, so that the core's first configuration copy is taken from ring registers that are already reset. Software must be able to assert ``rst_n`` alone, without ``ring_rst_n``, because that is the only way out of the error stop (see Software).

In scan mode the reset synchronizers are bypassed and both reset pins act on the logic directly, so the tester controls them.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. They are stitched in layout, so they exist only in the final netlist, and the RTL ties ``scan_out`` low. In functional use ``scan_mode`` and ``scan_en`` must be held at 0.

.. list-table:: Scan chains of build/final/mimo_dec.v, traced by tests/scan/scan_chains.py
   :header-rows: 1

   * - Chain
     - Scan flops
     - ``scan_out`` against ``scan_in``
     - Notes
   * - 0
     - 1,050
     - same polarity
     - 135 ``ring_clk`` flops from ``scan_in[0]``, then lockup latch ``scan_lockup_0``, then 915 ``clk`` flops
   * - 1, 2
     - 1,050 each
     - same polarity
     -
   * - 3
     - 1,051
     - inverted
     -
   * - 4, 5, 6
     - 1,050 each
     - same polarity
     -
   * - 7
     - 1,051
     - inverted
     -

All 8,402 scan flops are on a chain, and the chains have the same lengths, polarities and lockup latch as in release 1.0. A bit shifted in at ``scan_in[i]`` leaves ``scan_out[i]`` as many shift cycles later as the chain has flops, inverted on chains 3 and 7. The scan shift check (``make scan-shift``) passed on this netlist, with more than 3,300 bits shifted through every chain in the simulator and all of them matched.

The lockup latch is a ``DLLx1`` latch clocked by ``ring_clk``. It holds the last ring flop's bit through the high phase of ``ring_clk``, so the first ``clk`` flop after it cannot lose that bit to skew between the two trees. This relies on both clocks being in phase at their pins in the shift mode.

There is no constraint set for capture cycles (``scan_mode`` at 1 and ``scan_en`` at 0). Only the functional and shift modes were timed.

Software
--------

The block's node number on the ring is the parameter ``NODE_ID``. The layout was built with its default of 1, so the block answers frames for node 1, and another node number needs a new synthesis and layout.

Transceivers' code setup
~~~~~~~~~~~~~~~~~~~~~~~~

The block decodes with a fixed assignment of Walsh rows to transmitters, and the transceivers must be programmed to match it. TX j (transceiver j / 4, its TX j mod 4) must send row c(j) of the 16 x 16 Sylvester matrix:

.. list-table::
   :header-rows: 1

   * - Transceiver
     - TX 0
     - TX 1
     - TX 2
     - TX 3
   * - 0
     - row 0
     - row 5
     - row 9
     - row 14
   * - 1
     - row 1
     - row 6
     - row 11
     - row 12
   * - 2
     - row 2
     - row 4
     - row 8
     - row 15
   * - 3
     - row 3
     - row 7
     - row 10
     - row 13

With the plain assignment (TX j sends row j) the alignment search cannot tell the offsets of transceivers 0 and 1 apart and reports 0 for them.

OFFSETS
~~~~~~~

OFFSETS holds one 4-bit field per transceiver, transceiver t in bits [4t+3:4t]. The offset is the capture's lag in chirps.

.. list-table::
   :header-rows: 1

   * - CONTROL.search_enable
     - What the block uses from OFFSETS
     - Frame's offset of transceiver t
   * - 1
     - bit 4t + 3 only
     - bit 3 from OFFSETS, bits 2 to 0 found by the search
   * - 0
     - the whole field
     - OFFSETS[4t+3:4t]

The search finds each transceiver's lag modulo 8, so software must write bit 3 of each lag into OFFSETS from the trigger timing. A lag of 11, for example, needs OFFSETS bit 4t + 3 set. The search then reports 3, and the block sends 11 on ``m_axis_tuser[4t+3:4t]``. FRAME_OFFSETS reads back the offsets of the current frame.

Configuration
~~~~~~~~~~~~~

The block applies CONTROL, FRAME_LAST and OFFSETS at frame starts only, never within a frame. A ring write applies from the first frame start at least 200 ``clk`` cycles after it, and a frame that starts within those 200 cycles uses either the old or the new values, whole. At power-up the safe order is to release ``ring_rst_n``, write FRAME_LAST, CONTROL and OFFSETS, and then release ``rst_n``. ``tready`` rises once that configuration has reached the core, and the first frame uses it.

``tlast`` errors
~~~~~~~~~~~~~~~~

The block counts the joined beats of a range bin and checks every port's ``tlast`` against beat 511. On a mismatch it sets that port's bit in STATUS (sticky) and stops. It reads no further vector, so at most the 8 beats already in its pipeline leave on the egress, and ``m_axis_tvalid`` then stays low. Every ``tready`` stays high and the ports accept and discard beats, so the Doppler engine never stalls. The range bin on the egress is usually left incomplete, and the angle engine must drop any range bin that ends without its ``tlast``.

Only a core reset ends the error stop. Software reads STATUS to find the port, asserts ``rst_n`` alone, and lets the Doppler and angle engines restart at range bin 0 of a new frame. The ring registers keep their values through the core reset, so the configuration need not be written again. STATUS is cleared by the reset, but the ring may still read the old value for up to 200 ``clk`` cycles after it.

Model vectors
-------------

The bit-exact model's vectors, and the way the testbench checks the RTL and netlists against them, are described in Model vectors of mimo_dec.
