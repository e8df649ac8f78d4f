Integration notes
=================

``mimo_dec`` goes into the radar processor as one hard block, with the Doppler engine on its south edge and the angle engine on its north edge. The parent takes everything from this repository. ``make views`` writes the abstract, the timing models at SS and FF, the netlists, the parasitics and the constraints of a grade's final layout into that grade's views folder, and ``make vectors`` writes the model's test vectors (see Model vectors of mimo_dec). The ports and registers are defined in Interface of mimo_dec and are not repeated here.

This page describes release 1.2, which comes in two speed grades with the same RTL (that of f9d8dd2), the same pins and the outline frozen in release 1.0. In grade 1g0 ``clk`` runs at 1.0 GHz, and in grade 1g1 at 1.1 GHz (0.909 ns). Both grades were laid out anew for release 1.2. The text holds for both grades, and its figures are grade 1g0's, whose ``final.def`` has the md5 a490eb47d3fdc3b346ba240d43bce9f9 and was passed by sign-off run r21. Section Speed grade 1g1 gives the figures of grade 1g1, whose ``final.def`` has the md5 6ac0625af46ea2db42418cb9d4a210e6 and was passed by sign-off run r22. Figures marked r21 or r22 are sign-off's. The others were read from the files that the final stage wrote for each layout under ``build/final`` and ``build/1g1/final``, or from a report made on them, and each table or sentence names its file. A figure of release 1.1 (the layout of run r15) is given only for comparison and is marked as such.

Release 1.3
-----------

The product of release 1.3 is the ECO 1 layout of each grade: grade 1g0's ``build/eco1/final/final.def`` (md5 c0153ea3be3dfef6df36b5af2a77d06c, sign-off run r31) and grade 1g1's ``build/1g1/eco1/final/final.def`` (md5 23eb677a36d9d79693e33e7cb6a35f7d, run r32). Its hand-off views are built from those databases with ``make views ECO=eco1`` (and ``GRADE=1g1``) into ``build/eco1/views`` and ``build/1g1/eco1/views``, and the views note describes them.

At the ports, ECO 1 changes one thing: an egress sample that the base would send as -32768 (16'h8000) leaves as -32767 (16'h8001), in I and Q alike (Interface of mimo_dec, section Scaling). The base layers carry 1,614 spare cells, and ECO 1 is wired in metal alone, so the PINS and SPECIALNETS sections of both ECO DEFs are identical to those of release 1.2, and so are the outline, the pins and the supply straps. The sections below keep release 1.2's figures (runs r21 and r22) unless a sentence names a release 1.3 run. The release 1.3 figures that the parent uses, from the sign-off reports:

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - r31
     - r32
   * - clock_latency_ns (worst mean arrival at the port registers)
     - 0.312
     - 0.293
   * - clk arrival at SS and FF (ns)
     - 0.307 and 0.193
     - 0.293 and 0.185
   * - ring_clk arrival at SS and FF (ns)
     - 0.312 and 0.183
     - 0.293 and 0.173
   * - setup and hold slack (ps)
     - +44.0 and +6.9
     - +19.9 and +1.5
   * - power at TT, SRAMs included (mW)
     - 80.7
     - 88.6
   * - static IR drop, worst rail
     - 1.44%
     - 1.67%

Hold at the ingress of the ECO layouts, from ``make hold-check ECO=eco1`` (and ``GRADE=1g1``) in run r36, whose excerpt is ``runs/r36_hold_check.txt``: in the layout's FF session with the functional constraints, the least hold slack of a ``tdata`` bit is 27.07 ps at 1g0 (``s3_axis_tdata[75]``) and 1.73 ps at 1g1 (``s2_axis_tdata[65]``); ``tvalid`` and ``tlast`` keep at least 29.85 ps at 1g0 and 8.13 ps at 1g1. The same run held the layout's FF hold against the 20 worst endpoints of r31 and r32 within 3.99 ps and 3.26 ps (bound 5 ps), and no register-to-register endpoint moved against the FF-alone sessions. These are layout figures, not sign-off's; sign-off's worst hold at FF is +6.9 ps (r31) and +1.5 ps (r32) over the whole block.

Sign-off's figure is that of its worst endpoint, and at 1g1 that endpoint is an ingress port path, whose hold counts from the minimum input delay of 0 ps that the parent must meet at the port (section Hold at the ingress below). Split by kind of path, sign-off's FF hold reports of the ECO layouts read as follows, the same in the functional and the shift mode (run r45, a timing run of sign-off on each layout with the DEF md5 above; record "Runs r45 to r47: FF hold by kind of path, and the derivative's bound"):

.. list-table:: Sign-off's FF hold of the ECO layouts by kind of path (ps)
   :header-rows: 1

   * - Kind of path
     - 1g0
     - 1g1
     - The parent's budget
   * - register to register
     - +6.88 (``u_cube_write.write_a_west[148]``, scan input)
     - +8.04 (``u_ingress3.entry_data[2][43]``, scan input)
     - none, inside the block
   * - input port to register
     - +11.29 (``ring_in_data[1]``); ingress +24.73 (``s3_axis_tdata[118]``)
     - +1.51 (``s2_axis_tdata[65]``, ingress)
     - minimum input delay 0 ps
   * - register to output port
     - +45.19 (``m_axis_tdata[246]``)
     - +47.04 (``m_axis_tdata[197]``)
     - minimum output delay 0 ps

Both ECO layouts were timed flat in a parent that meets every budget exactly, runs r59 and r60 (section Flat timing in a parent). Flat hold is at least +7.31 ps at 1g0 and +9.01 ps at 1g1 everywhere in the parent, in both modes. Register to register inside the block that is +7.31 and +9.01 ps, against sign-off's +6.88 and +8.04 ps for the block alone, so the 4 to 6 ps that the sign-off command's notes on closing report for flat timing at a top did not appear here. At 1g1 the ingress holds +28.41 ps flat at ``s2_axis_tdata[65]``, where the block alone keeps +1.51 ps.

Outline
-------

The outline was frozen with the RTL, as derived in the specification's Floorplan section.

.. list-table:: Outline (build/final/final.def and r21)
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
     - 46,738 placed cells and eight ``fakeram7_256x256`` macros
   * - utilization
     - 47.2% of the core, cells and macros

The PINS and SPECIALNETS sections of both release 1.2 DEFs are identical to those of release 1.1. The outline, the signal pins and the supply pins are therefore the same in both grades and as in releases 1.0 and 1.1, so a parent floorplan made for release 1.0 still fits. The pin plan assumes orientation R0, with the ingress edge facing the Doppler engine and the egress edge facing the angle engine. The block's routing tracks have the kit's offsets and pitches, so with its origin on a multiple of 0.192 um in x and in y (the least common multiple of the 0.048 and 0.064 um pitches) every signal pin lies on one of the parent's tracks, as long as the parent uses the kit's track offsets too.

Pins
----

Every signal pin sits on the die edge. The block's own signal wiring uses M2 to M7 (r21 and r22 measured no wire on M8 or M9), and the abstract blocks M1 to M7 over the whole die, so the parent reaches each pin from outside the boundary. Pins alternate between two layers along each edge.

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

The block drew 80.1 mW in r21's workload run at TT (0.70 V), of which the SRAMs drew 53.8 mW, so about 114 mA flows through each rail. Both figures are estimates, since the SRAM's power comes from its Liberty view and from the 5 mW per SRAM at full rate that sign-off's configuration counts. Release 1.1 drew 79.9 mW (r15) with the same SRAM power. The logic and the clock tree draw 26.2 mW (26.1 mW in r15), with 0.3 mW more in the combinational logic and 0.2 mW less in the clock tree.

IR drop
~~~~~~~

The specification's limit is a static drop of 3% per rail (21 mV at 0.70 V). It covers the whole way from the supply to the cells, and the drops of the parent's grid and of the block's grid add. The block's share was measured in r21 with the 16 M9 pins of each rail held at the ideal supply, so the parent may spend only the rest between its supply and those pins, at the same workload.

.. list-table:: Static IR drop, r21 workload at TT
   :header-rows: 1

   * - Rail
     - Inside the block
     - Worst point (um)
     - Left to the parent
   * - VDD
     - 1.46% (10.2 mV)
     - clock buffer ``clkbuf_3_3__f__08724_`` (BUFx24) at (160.5, 85.1), in the decoder gate's branch near the centre
     - 1.54% (10.8 mV)
   * - VSS
     - 1.52% (10.7 mV)
     - the same clock buffer, at (160.5, 85.3)
     - 1.48% (10.3 mV)

Release 1.1 had 1.53% on VDD and 1.40% on VSS (r15), so the parent now has 0.12% (0.9 mV) less to spend on VSS and 0.07% (0.5 mV) more on VDD.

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
     - 1.0 GHz at 1g0, 1.1 GHz at 1g1, core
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
     - 261.2 to 334.4
     - 295.8 (1,055 registers)
     - 11.4
   * - ``clk``, FF
     - 164.3 to 214.5
     - 186.5
     - 7.0
   * - ``ring_clk``, SS
     - 290.4 to 332.8
     - 312.4 (78 registers)
     - 0.7
   * - ``ring_clk``, FF
     - 170.7 to 196.0
     - 183.8
     - 0.8

The least latency is taken with the early derate and the greatest with the late one. Sign-off's own measurement in r21, over its set of 1,068 ``clk`` port registers, gave a mean of 302.0 ps at SS and a spread of 11.8 ps against its limit of 50 ps. For ``ring_clk`` it gave 314.2 ps over 78 registers. Its ``clock_latency_ns``, the greatest of these means over both clocks and the three corners, is 0.314 (``ring_clk`` at SS).

The parent must therefore clock the block's ``clk`` pin about 296 ps (SS) or 187 ps (FF) ahead of the Doppler and angle engines' registers, so that the block's port registers are clocked together with theirs. In the parent's clock tree the ``clk`` pin is a sink with that insertion delay, and the same holds for ``ring_clk`` against the ring's neighbours (about 312 ps and 184 ps). These insertion delays, like every one in these notes, are sign-off's, which drives each clock pin through the ``BUFx2`` that the block's constraints set on every input. A parent that drives the pin harder reaches the port registers sooner (section Flat timing in a parent).

.. list-table:: Insertion delay for the parent's clock tree, mean at the port registers (ps, build/final/clocks.rpt of each layout)
   :header-rows: 1

   * - Clock
     - SS, release 1.1 (r15)
     - SS, release 1.2
     - FF, release 1.1 (r15)
     - FF, release 1.2
   * - ``clk``
     - 308.2
     - 295.8
     - 191.0
     - 186.5
   * - ``ring_clk``
     - 312.3
     - 312.4
     - 183.7
     - 183.8

For a parent built for release 1.1 this changes two things:

- Its ``clk`` tree must be balanced again. A tree balanced for release 1.1 would clock the block's ``clk`` port registers about 12 ps early at SS and 5 ps early at FF, and the ingress would lose that much of its setup budget and the angle engine's inputs that much hold margin. ``ring_clk`` needs the insertion delay of release 1.1 to within 0.1 ps.
- The two pins now need different insertion delays. ``ring_clk`` arrives 17 ps after ``clk`` at SS and 3 ps before it at FF, where release 1.1 had it 4 ps after and 7 ps before. A parent tree that balances each pin against its neighbours therefore clocks the ``ring_clk`` pin about 17 ps ahead of the ``clk`` pin at SS, while the shift mode asks for the two in phase at the pins.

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

The budgets are the same in time at both grades and hold at SS with 5% on-chip variation. In r21 the worst setup slack of the whole block was +47.3 ps at SS, on the search's squarer path from ``u_search.own`` into ``u_search.power``, and hold was met at every corner (+8.1 ps at FF, +13.0 ps at TT and +21.6 ps at SS, the worst in each case at a register's scan input). Release 1.1 had +41.9 ps of setup, also on the squarer path, and +9.7 ps of hold at FF (r15).

Ring clock bound
~~~~~~~~~~~~~~~~

The status crossing keeps its acknowledge low for at least 32 core cycles after a core reset, because the ring side samples it two ring cycles late and could otherwise load a capture that the reset interrupted (specification, section Clocks, resets and modes). Two ring periods must therefore fit in those 32 core cycles, so the ring clock's period may be at most about 16 core periods (16 ns with the core at 1 GHz, about 14.5 ns at 1g1). The 100 MHz ring clock is 10 core periods. The 200-cycle configuration latency of Interface of mimo_dec, section Configuration latency, holds for that ring clock, and a slower ring clock lengthens it.

Shift mode
~~~~~~~~~~

In the shift mode both clocks run at 100 MHz from one tester clock and must reach their pins in phase, because chain 0 passes from ``ring_clk`` to ``clk`` (see Scan) and the shift constraints time the two as one clock. ``scan_mode`` and ``scan_en`` are 1, the clock gates are held open through their test enable and the reset synchronizers are bypassed. The tester drives ``scan_in`` and strobes ``scan_out`` within the first 4 ns (40%) of the shift cycle, and the functional ports have the same bound so that nothing is left untimed (constraints/shift.sdc). r21 met the shift mode with 4.79 ns of setup slack at SS, on the path from the lockup latch to the first ``clk`` flop of chain 0.

Hold at the ingress
-------------------

The block checks hold on every ``s{t}_axis_tdata``, ``s{t}_axis_tvalid`` and ``s{t}_axis_tlast`` input against a minimum input delay of 0 ps, counted from the block's mean ``clk`` arrival at its port registers, at every corner and in both the functional and the shift mode. The parent must guarantee that minimum: no ingress input may change before the block's mean ``clk`` arrival at the port registers, timed with the same derates (0.95 on early cell and wire delays). Sign-off puts that mean at 192.0 ps after the ``clk`` pin's edge at FF, 232.1 ps at TT and 302.0 ps at SS (r21).

With a minimum of 0 ps and 10 ps of hold uncertainty, r21 measured the worst ingress hold slack at FF on ``s1_axis_tvalid``, +10.1 ps, and at least +11.5 ps on every other ingress input. Release 1.1 had +18.3 ps at worst (r15, ``s3_axis_tdata[87]``). The block's thinnest hold is still elsewhere, at a register's scan input (under Port budgets), but the ingress now comes within 2 ps of it. At SS and TT its worst input is ``s2_axis_tdata[4]`` (+45.4 ps and +21.4 ps). Both modes give the same figures, and sign-off's 20 worst hold endpoints at FF are the same in both.

.. list-table:: Worst hold slack at FF of each ingress port, functional and shift mode (ps)
   :header-rows: 1

   * - Port
     - ``tdata``, r21
     - ``tdata``, layout
     - ``tvalid``, r21 / layout
     - ``tlast``, r21 / layout
   * - ``s0_axis``
     - 15.0 (bit 54)
     - 16.9 (bit 6)
     - 15.7 / 18.5
     - 16.6 / 18.5
   * - ``s1_axis``
     - 12.7 (bit 100)
     - 15.0 (bit 100)
     - 10.1 / 12.4
     - 18.8 / 21.0
   * - ``s2_axis``
     - 11.5 (bit 4)
     - 14.1 (bit 4)
     - 19.0 / 20.8
     - 14.3 / 17.1
   * - ``s3_axis``
     - 13.4 (bit 84)
     - 16.1 (bit 84)
     - 13.0 / 14.3
     - 20.0 / 21.6

The r21 columns were read from sign-off's endpoint tables (``timing/func/FF/sta.tsv`` and ``timing/shift/FF/sta.tsv`` of r21). The layout columns come from ``make hold-check`` on the release 1.2 layout, which times the flow's database and parasitics with the FF libraries alone (build/hold_check, sessions ``fast_func`` and ``fast_shift``, whose ``final_def.md5`` names the DEF above). The layout reads each port 1.3 to 2.8 ps higher than sign-off, and its two sessions with both corners loaded read the ingress 0.7 ps lower than the layout columns. Their comparison with sign-off's 20 worst hold endpoints of r21 passed in both modes: the layout's timing and sign-off's differ by at most 1.60 ps on those endpoints (at ``u_ingress1.port_valid``), against a bound of 5 ps, and no register-to-register endpoint moved by 0.01 ps against the FF-alone sessions (record "Run r19: the hold check's bounds, and the check seen to fail").

The ingress hold slack belongs to the block and is not handed to the parent: data that changes earlier than the mean arrival is outside what was signed off, and nothing beyond 0 ps is asked of the parent. These figures come from the block timed alone. Release 1.2's layouts were not timed flat. Release 1.3's ECO layout of this grade was, in a parent that meets the budget exactly, and its ingress held at least +57.15 ps at FF (run r59, section Flat timing in a parent).

Flat timing in a parent
-----------------------

``make flat-timing`` (with ``GRADE``, ``ECO`` and ``OUTLINE`` as for the other targets) builds a timing parent from the final netlist's ports and times it twice: flat, with ``final/mimo_dec.v`` below instance ``u_block`` and the views' SPEF read with ``-path u_block``, and from the views' Liberty models. Each port bit has a neighbour register: the Doppler engine's on the ingress, the angle engine's on the egress, the ring's neighbours on ``ring_clk``, a scan source and sink on each chain and a source on each reset. The parent's side of every path is exactly the budget of section Port budgets, late and early: a launching register's clock-to-output is 650 ps (ingress), 400 ps (``m_axis_tready``), 4 ns (ring) or 100 ps (``scan_in``) late and 0 ps early, a capturing register's setup and hold are the same figure and 0 ps, and these registers take no derate. In the shift mode every port has 4 ns. The block's clock pins are the parent's clock roots, and the neighbours are clocked at the mean arrivals of these notes as ideal latencies. Every other cell, the model included, takes the block's derates and uncertainty. The views note (section Models against flat timing) gives the comparison with the models.

The three layouts of the release 1.3 and 1.4 products were timed so, at SS and FF in both modes (runs r58 to r60, record "Runs r58 to r61"):

.. list-table:: The block in its timing parent (ps)
   :header-rows: 1

   * - Layout
     - Setup, worst in the parent, SS
     - Hold, worst in the parent, FF
     - Hold register to register, flat (alone)
     - Ingress hold, flat (alone)
   * - Derivative (r58)
     - +20.77 (``s0_axis_tdata[48]``)
     - +7.22
     - +7.22 (+7.77)
     - +56.71 (+29.61)
   * - 1g0 ECO 1 (r59)
     - +35.32 (``u_search.power[2][27]``)
     - +7.31
     - +7.31 (+6.88)
     - +57.15 (+24.73)
   * - 1g1 ECO 1 (r60)
     - +16.34 (``u_search.power[3][24]``)
     - +9.01
     - +9.01 (+8.04)
     - +28.41 (+1.51)

The "alone" figures are sign-off's for the block alone (r51, and r45 for the ECO layouts). Setup inside the block reads up to 8.7 ps less flat than sign-off gives the block alone (+44.0 ps at 1g0 and +19.9 ps at 1g1, on the same squarer paths), which was not traced; flat timing uses the layout's parasitics and timer. Register to register, flat timing reads the same paths as the block alone, within -1.51 to +3.99 ps on sign-off's 20 worst endpoints, because the parent clocks the block at its own pins and every path keeps its own tree and common-path credit. At the ingress the block alone is the stricter: it launches each input at a port register's early clock arrival, with no common-path credit for the trunk that register shares with the capturing one, while the parent launches at the mean arrival.

The mean arrivals of these notes assume a ``BUFx2`` at each clock pin, the driving cell that the block's constraints set on every input. Driven at the parent's root, the block's own port registers are clocked sooner than those figures:

.. list-table:: Mean clock arrival at the port registers, flat, clock pins driven at the root (the notes' figure) (ps)
   :header-rows: 1

   * - Layout
     - ``clk`` SS
     - ``clk`` FF
     - ``ring_clk`` SS
     - ``ring_clk`` FF
   * - Derivative (r58)
     - 232.3 (268.8)
     - 151.9 (166.2)
     - 273.5 (280.1)
     - 161.1 (164.0)
   * - 1g0 ECO 1 (r59)
     - 276.1 (307)
     - 174.9 (193)
     - 304.4 (312)
     - 179.7 (183)
   * - 1g1 ECO 1 (r60)
     - 269.1 (293)
     - 173.1 (185)
     - 283.7 (293)
     - 168.5 (173)

A parent balanced to the notes' figures while driving the pins harder therefore clocks its neighbours late, up to 36 ps at SS and 18 ps at FF on ``clk``, which adds to the ingress hold and the egress setup and takes from the egress hold and the ingress setup. The figures above include that. The derivative's worst setup in the parent, +20.77 ps at ``s0_axis_tdata[48]``, is +46.37 ps with the pins driven by a ``BUFx2``. With the pins driven by a ``BUFx2`` in a trial on the same layouts, the ingress hold at FF fell to +43.94, +47.41 and +20.02 ps and the egress hold rose, all still well above 0 ps. A parent balances its tree to the arrival that its own drive of the pins gives.

What stays with the parent: its own clock tree and that tree's variation (the neighbours here have ideal latencies), the drive of the block's clock pins, its own drivers, wires and loads (here exactly the budgets), the TT corner and capture mode, neither of which was timed, and its own paths. It times the models with its derates on their cells and no ``-cell_check`` derate (views note, section Models against flat timing).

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
     - ``tready`` stays low until the first configuration copy arrives, 3 to 200 ``clk`` cycles after the reset ends (34 in the testbench's core_reset run in r21 and in r22). ``m_axis_tvalid`` stays low until the first decoded vector.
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

All 8,402 scan flops are on a chain, and the chains have the same lengths, polarities and lockup latch as in releases 1.0 and 1.1. Grade 1g1's netlist (build/1g1/final/mimo_dec.v) has the same chains. A bit shifted in at ``scan_in[i]`` leaves ``scan_out[i]`` as many shift cycles later as the chain has flops, inverted on chains 3 and 7. The scan shift check (``make scan-shift``) passed on the netlists of both grades in the ``make signoff`` runs that made r21 and r22, with more than 3,300 bits shifted through every chain in the simulator and all of them matched.

The lockup latch is a ``DLLx1`` latch clocked by ``ring_clk``. It holds the last ring flop's bit through the high phase of ``ring_clk``, so the first ``clk`` flop after it cannot lose that bit to skew between the two trees. This relies on both clocks being in phase at their pins in the shift mode.

There is no constraint set for capture cycles (``scan_mode`` at 1 and ``scan_en`` at 0). Only the functional and shift modes were timed.

Software
--------

The block's node number on the ring is the parameter ``NODE_ID``. The layouts of both grades were built with its default of 1, so the block answers frames for node 1, and another node number needs a new synthesis and layout.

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

The block applies CONTROL, FRAME_LAST and OFFSETS at frame starts only, never within a frame. A ring write applies from the first frame start at least 200 ``clk`` cycles after it, and a frame that starts within those 200 cycles uses either the old or the new values, whole, copied together as Interface of mimo_dec, section Configuration latency, gives. At power-up the safe order is to release ``ring_rst_n``, write FRAME_LAST, CONTROL and OFFSETS, and then release ``rst_n``. ``tready`` rises once that configuration has reached the core, and the first frame uses it.

``tlast`` errors
~~~~~~~~~~~~~~~~

The block counts the joined beats of a range bin and checks every port's ``tlast`` against beat 511 when the join takes the beat from the four port buffers. On a mismatch it sets that port's bit in STATUS (sticky) and stops. It reads no further vector, so at most the 8 beats already in its pipeline leave on the egress after the edge that checked the beat, and ``m_axis_tvalid`` then stays low. Interface of mimo_dec, section ``tlast`` errors, gives when a beat is checked, the count from its transfer, which ports are flagged, and the edge from which every ``tready`` is 1 and the ports accept and discard beats; from then on the Doppler engine is never stalled. The range bin on the egress is usually left incomplete, and the angle engine must drop any range bin that ends without its ``tlast``.

Only a core reset ends the error stop. Software reads STATUS to find the port, asserts ``rst_n`` alone, and lets the Doppler and angle engines restart at range bin 0 of a new frame. The ring registers keep their values through the core reset, so the configuration need not be written again. STATUS is cleared by the reset, but the ring may still read the old value for up to 200 ``clk`` cycles after it.

Model vectors
-------------

The bit-exact model's vectors, and the way the testbench checks the RTL and netlists against them, are described in Model vectors of mimo_dec.

Speed grade 1g1
---------------

Grade 1g1 is the block of this page with ``clk`` at 1.1 GHz (909 ps). Everything above holds for it, with the figures of this section in place of grade 1g0's. Its layout is in ``build/1g1/final``, and ``make views GRADE=1g1`` writes its views into ``build/1g1/views``, while grade 1g0's are in ``build/views``. The parent takes every file from the views folder of the grade it integrates. The views note covers both grades and gives 1g1's tables in its own section Speed grade 1g1. At 1g1 the parent's reset exception for ``rst_n`` (views note, section Reset pins) takes 909 in place of 1000, since the block bounds that path by one core period. ``ring_rst_n`` keeps 10000.

The layout has 49,147 placed cells, 47.6% of the core with the macros (r22), in the outline, pins and supply pins of grade 1g0. Neither grade uses SLVT cells, where the specification (section Size) allows up to 28%. The floorplan check counts 0 of 46,738 cells at 1g0 (build/final/check_floorplan.rpt) and 0 of 49,147 at 1g1 (build/1g1/final/check_floorplan.rpt).

Clock arrival
~~~~~~~~~~~~~

.. list-table:: Clock arrival after the pin at 1g1, rising edges (build/1g1/final/clocks.rpt)
   :header-rows: 1

   * - Clock, corner
     - Tree latency, least to greatest (ps)
     - Mean at the port registers (ps)
     - Farthest port register from the mean (ps)
   * - ``clk``, SS
     - 251.2 to 322.8
     - 284.6 (1,055 registers)
     - 10.0
   * - ``clk``, FF
     - 159.1 to 203.1
     - 179.1
     - 6.6
   * - ``ring_clk``, SS
     - 269.2 to 314.6
     - 294.6 (78 registers)
     - 1.6
   * - ``ring_clk``, FF
     - 160.0 to 186.1
     - 174.6
     - 1.0

Sign-off's own measurement in r22, over its 1,070 ``clk`` port registers, gave a mean of 288.9 ps at SS and a spread of 9.7 ps against its limit of 45.5 ps (5% of the period). For ``ring_clk`` it gave 295.0 ps over 78 registers. Its ``clock_latency_ns`` is 0.295, the ``ring_clk`` mean at SS.

.. list-table:: Insertion delay for the parent's clock tree by grade, mean at the port registers (ps, build/final/clocks.rpt and build/1g1/final/clocks.rpt)
   :header-rows: 1

   * - Clock
     - SS, 1g0
     - SS, 1g1
     - FF, 1g0
     - FF, 1g1
   * - ``clk``
     - 295.8
     - 284.6
     - 186.5
     - 179.1
   * - ``ring_clk``
     - 312.4
     - 294.6
     - 183.8
     - 174.6

The parent of a 1g1 block therefore clocks its ``clk`` pin about 285 ps (SS) or 179 ps (FF) ahead of the neighbours' registers, and its ``ring_clk`` pin about 295 ps and 175 ps ahead. These are 11 ps and 7 ps less than at 1g0 for ``clk``, and 18 ps and 9 ps less for ``ring_clk``, so a tree balanced for one grade does not fit the other. At 1g1 ``ring_clk`` arrives 10 ps after ``clk`` at SS and 4.5 ps before it at FF.

Port budgets
~~~~~~~~~~~~

The budgets outside the block are those of grade 1g0 in time, so the shorter period comes out of what stays inside. The worst setup slack of each class was read from ``timing/func/SS/sta.tsv`` of r22, and of r21 for comparison.

.. list-table:: Port budgets at SS (constraints/func.sdc, r22 and r21)
   :header-rows: 1

   * - Ports
     - Outside, at most
     - Inside, 1g1 (1g0)
     - Worst setup slack, r22 (ps)
     - Worst setup slack, r21 (ps)
   * - ``s{t}_axis_tdata``, ``s{t}_axis_tvalid``, ``s{t}_axis_tlast`` in
     - 650 ps
     - 259 ps (350 ps)
     - +8.4 (``s3_axis_tdata[87]``)
     - +87.6
   * - ``s{t}_axis_tready`` out
     - 650 ps
     - 259 ps (350 ps)
     - +70.4 (``s3_axis_tready``)
     - +143.5
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tlast`` out
     - 400 ps
     - 509 ps (600 ps)
     - +229.9 (``m_axis_tuser[14]``)
     - +292.6
   * - ``m_axis_tready`` in
     - 400 ps
     - 509 ps (600 ps)
     - +150.7
     - +207.0
   * - ``ring_in_valid``, ``ring_in_data`` in, ``ring_out_valid``, ``ring_out_data`` out
     - 4 ns
     - 6 ns (6 ns)
     - +5,264.7
     - +5,299.2
   * - ``scan_in`` in, ``scan_out`` out (functional mode)
     - 100 ps
     - 809 ps (900 ps)
     - +356.4 (``scan_out[5]``)
     - +483.3
   * - ``rst_n`` to the first synchronizer stage
     - none
     - 909 ps (1000 ps)
     - +680.2
     - +771.4
   * - ``ring_rst_n`` to the first synchronizer stage
     - none
     - 10 ns (10 ns)
     - +9,822.1
     - +9,828.7

The ingress inputs hold the worst setup slack of the whole block in r22. Hold was met at every corner (+3.9 ps at FF, +15.1 ps at TT and +24.8 ps at SS), and the shift mode had 4.80 ns of setup slack at SS, on the path from the lockup latch to the first ``clk`` flop of chain 0.

Hold at the ingress
~~~~~~~~~~~~~~~~~~~

The ingress asks the same of the parent as at 1g0. No ingress input may change before the block's mean ``clk`` arrival at the port registers (a minimum input delay of 0 ps). Sign-off puts that mean at 183.1 ps after the ``clk`` pin's edge at FF, 221.6 ps at TT and 288.9 ps at SS (r22).

With only 259 ps left for setup, the route stage takes out an ingress hold buffer where setup is short, as long as 5 ps of hold slack remain in the layout's own timing. The ingress is therefore where the block's hold is thinnest at 1g1. r22 measured +3.9 ps at FF on ``s3_axis_tdata[84]``, the worst hold endpoint of the block, and +4.7 ps on ``s3_axis_tdata[85]``, while the median ingress input has +18.8 ps. At TT the same input is again the block's worst (+15.1 ps), and at SS it has +36.6 ps. Both modes give the same figures, and sign-off's 20 worst hold endpoints at FF, all of them ingress inputs, are the same in both.

.. list-table:: Worst hold slack at FF of each ingress port at 1g1, functional and shift mode (ps)
   :header-rows: 1

   * - Port
     - ``tdata``, r22
     - ``tdata``, layout
     - ``tvalid``, r22 / layout
     - ``tlast``, r22 / layout
   * - ``s0_axis``
     - 6.7 (bit 114)
     - 7.4 (bit 114)
     - 13.6 / 14.5
     - 13.0 / 13.7
   * - ``s1_axis``
     - 5.0 (bit 40)
     - 5.7 (bit 40)
     - 14.2 / 14.8
     - 21.5 / 22.3
   * - ``s2_axis``
     - 10.5 (bit 73)
     - 10.8 (bit 73)
     - 20.2 / 20.5
     - 19.3 / 19.6
   * - ``s3_axis``
     - 3.9 (bit 84)
     - 5.2 (bit 84)
     - 11.8 / 12.2
     - 21.0 / 21.3

The r22 columns were read from ``timing/func/FF/sta.tsv`` and ``timing/shift/FF/sta.tsv`` of r22, and the layout columns from ``make hold-check GRADE=1g1`` (build/1g1/hold_check, sessions ``fast_func`` and ``fast_shift``, whose ``final_def.md5`` names the 1g1 DEF). The layout reads each port 0.3 to 1.3 ps higher than sign-off, and its sessions with both corners loaded read within 0.01 ps of the layout columns. Their comparison with the 20 worst hold endpoints of r22 passed in both modes, with at most 1.71 ps of difference (at ``u_ingress3.port_data[31]``) against the bound of 5 ps, and no register-to-register endpoint moved against the FF-alone sessions.

Nothing beyond 0 ps is asked of the parent here either. Release 1.3's 1g1 layouts, timed flat in a parent that meets the budget exactly, hold +28.41 ps at FF at ``s2_axis_tdata[65]``, the base and the ECO layout alike, where the block alone keeps +0.93 and +1.51 ps (run r60, section Flat timing in a parent). With the block's clock pins driven by a ``BUFx2`` the ECO layout holds +20.02 ps there. A parent whose clock tree or pin drive differs from the one of that section still times its ingress flat, with the netlist and parasitics of ``build/1g1/views`` or ``build/1g1/eco1/views``.

Power and IR drop
~~~~~~~~~~~~~~~~~

The block drew 88.8 mW in r22's workload run at TT (0.70 V), of which the SRAMs drew 59.1 mW, so about 127 mA flows through each rail. The logic and the clock tree draw 29.7 mW, against the goal of 30.3 mW (the 27.5 mW of release 1.1 at 1.0 GHz times 1.1). Sign-off's 1g1 configuration counts 5.5 mW for each SRAM at full rate, the 5 mW of 1g0 scaled with the access rate. The workload ran with ``clk`` at 0.904 ns, 0.55% under the signed-off period, because the bench rounds its range-bin count up from a mean of gaps, each a time divided by the period, and at 0.909 ns the floating-point error of that division reads a range bin of 512 cycles as 513. The power figures therefore count about 0.55% more clock and switching power than the block draws at 0.909 ns, not less.

.. list-table:: Static IR drop at 1g1, r22 workload at TT
   :header-rows: 1

   * - Rail
     - Inside the block
     - Worst point (um)
     - Left to the parent
   * - VDD
     - 1.56% (10.9 mV)
     - clock buffer ``clkbuf_2_3_0__08724_`` (BUFx12f) at (196.4, 85.1), in the decoder gate's branch east of the centre
     - 1.44% (10.1 mV)
   * - VSS
     - 1.78% (12.5 mV)
     - clock buffer ``clkbuf_leaf_40__08724_`` (BUFx6f) at (159.6, 84.8), in the decoder gate's branch near the centre
     - 1.22% (8.5 mV)

The parent of a 1g1 block has 0.10% (0.7 mV) less to spend on VDD and 0.26% (1.8 mV) less on VSS than at 1g0, at the same 16 M9 pins of each rail.

Ring clock bound
~~~~~~~~~~~~~~~~

At 1g1 the status crossing's 32 core cycles last 29.1 ns, so two ring periods fit in them if the ring clock's period is at most about 14.5 ns (16 core periods of 0.909 ns). The 100 MHz ring clock is 11 core periods. By the rule under Ring clock bound above, a ring clock that is slower against the core lengthens the 200-cycle configuration latency of Interface of mimo_dec, section Configuration latency. Its figure at 1g1 was not derived, and the bench cases of r22 ran with ``clk`` at 1.0 ns, so none of them checked it.

Release 1.4
-----------

Release 1.4 adds a derivative of the block for a smaller slot in the floorplan. It is ECO 1's function (an egress sample of -32768 leaves as -32767) built into a layout of its own in a compact outline, at grade 1g0 alone, so ``clk`` runs at 1.0 GHz. At its ports it is the block described above. The port names and directions, the clocks and their periods, the two modes, the resets, the ring registers and the port budgets are those of grade 1g0 in release 1.3, and its sign-off configuration (``signoff/mimo_dec_compact.toml``) holds it to the same timing, power and port limits. What differs for the parent is the outline, the pin places, the supply straps, the clock insertion delay, the hold figures and the scan chains, which now take in spare flops. Its layout is ``build/compact/final`` (``make gds OUTLINE=compact``), and it was passed by sign-off run r51.

The tables of this section that give the outline, pins and straps are generated by ``flow/pin_table.py`` from the final DEF, and ``make views-doc OUTLINE=compact`` writes them again. Edit the text around them only.

.. generated: compact provenance

These tables were generated by ``flow/pin_table.py`` (``make views-doc OUTLINE=compact``) from ``build/compact/final/final.def``, the layout of run r51 (final DEF md5 ``db2de903ed57592813d59fc86d5c1956``), at commit 7bedbe7.

.. end generated

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

.. generated: compact outline

=====================================  ================================================
Item                                   Value
=====================================  ================================================
die                                    236.790 x 189.810 um, 44,945.1 um2, aspect 1.248
origin                                 (0.000, 0.000), the lower left corner
core, rows                             234.630 x 187.650 um, 44,028.3 um2
core inset (west, south, east, north)  1.080, 1.080, 1.080, 1.080 um
=====================================  ================================================

.. end generated

Release 1.3's die is 318.492 x 199.260 um (63,462.7 um2), so the derivative takes about 71% of its area. The core keeps four rows (1.08 um) inside every die edge. The eight SRAMs keep their arrangement, two rows of four with their pins facing the centre. The pin channels beside the outer columns shrink from 18 to 8 um, and the central strip between the inner columns' halos is 81.3 um wide (specification, section Compact outline). The layout holds 50,164 placed cells, 67.4% of the core with the macros (r51). The block still goes in at orientation R0 with the ingress edge facing the Doppler engine. Its pins sit on the kit's tracks as before, so with its origin on a multiple of 0.192 um in x and y every signal pin lies on one of the parent's tracks.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Every signal pin keeps its edge, its place in the order along that edge and its layer pair, so the bus order of sections Pins and Egress pin order above still applies. The bands are narrower. In release 1.3 the south and north bands ran from x 87.852 to 230.608 um with a pitch of about 0.27 um, and the west band from y 91.644 to 106.832 um with ``clk`` at y 99.408 um. In the derivative they span the central strip:

.. generated: compact edges

=====  ====  ===============================  =========  ===============  ======================================
Edge   Pins  Band, first to last centre (um)  Span (um)  Mean pitch (um)  Layers (pin size, um)
=====  ====  ===============================  =========  ===============  ======================================
south  524   x 77.820 to 158.928              81.108     0.155            M5 (0.024 x 0.084), M7 (0.032 x 0.070)
north  531   x 77.820 to 158.940              81.120     0.153            M5 (0.024 x 0.084), M7 (0.032 x 0.070)
west   120   y 87.324 to 102.544              15.220     0.128            M4 (0.084 x 0.024), M6 (0.070 x 0.032)
=====  ====  ===============================  =========  ===============  ======================================

.. end generated

Pins alternate between the two layers of their edge, so each layer has a pin every second place. The centres along each edge, from west to east on the south and north edges and from south to north on the west edge:

.. generated: compact south

=================================  ====  =================  ================  ======
Ports, in order                    Pins  First centre (um)  Last centre (um)  Layers
=================================  ====  =================  ================  ======
``s0_axis_tdata``, bits 0 to 63    64    77.820             87.568            M5, M7
``s0_axis_tvalid``                 1     87.756             87.756            M5
``s0_axis_tlast``                  1     87.888             87.888            M7
``s0_axis_tready``                 1     88.044             88.044            M5
``s0_axis_tdata``, bits 64 to 127  64    88.208             97.980            M5, M7
``s1_axis_tdata``, bits 0 to 63    64    98.128             107.916           M5, M7
``s1_axis_tvalid``                 1     108.048            108.048           M7
``s1_axis_tlast``                  1     108.204            108.204           M5
``s1_axis_tready``                 1     108.368            108.368           M7
``s1_axis_tdata``, bits 64 to 127  64    108.540            118.288           M5, M7
``s2_axis_tdata``, bits 0 to 63    64    118.476            128.208           M5, M7
``s2_axis_tvalid``                 1     128.412            128.412           M5
``s2_axis_tlast``                  1     128.528            128.528           M7
``s2_axis_tready``                 1     128.700            128.700           M5
``s2_axis_tdata``, bits 64 to 127  64    128.848            138.636           M5, M7
``s3_axis_tdata``, bits 0 to 63    64    138.768            148.572           M5, M7
``s3_axis_tvalid``                 1     148.688            148.688           M7
``s3_axis_tlast``                  1     148.860            148.860           M5
``s3_axis_tready``                 1     149.008            149.008           M7
``s3_axis_tdata``, bits 64 to 127  64    149.196            158.928           M5, M7
=================================  ====  =================  ================  ======

.. end generated

.. generated: compact north

=========================================  ====  =================  ================  ======
Ports, in order                            Pins  First centre (um)  Last centre (um)  Layers
=========================================  ====  =================  ================  ======
``m_axis_tdata``, bits 0 to 31 (TX 0)      32    77.820             82.576            M5, M7
``m_axis_tdata``, bits 128 to 159 (TX 4)   32    82.716             87.440            M5, M7
``m_axis_tdata``, bits 256 to 287 (TX 8)   32    87.612             92.368            M5, M7
``m_axis_tdata``, bits 384 to 415 (TX 12)  32    92.508             97.232            M5, M7
``m_axis_tdata``, bits 288 to 319 (TX 9)   32    97.404             102.160           M5, M7
``m_axis_tdata``, bits 32 to 63 (TX 1)     32    102.300            107.088           M5, M7
``m_axis_tdata``, bits 160 to 191 (TX 5)   32    107.196            111.952           M5, M7
``m_axis_tdata``, bits 416 to 447 (TX 13)  32    112.092            116.880           M5, M7
``m_axis_tuser``, bits 0 to 15             16    116.988            119.312           M5, M7
``m_axis_tvalid``                          1     119.436            119.436           M5
``m_axis_tlast``                           1     119.632            119.632           M7
``m_axis_tready``                          1     119.772            119.772           M5
``m_axis_tdata``, bits 320 to 351 (TX 10)  32    119.888            124.668           M5, M7
``m_axis_tdata``, bits 64 to 95 (TX 2)     32    124.816            129.564           M5, M7
``m_axis_tdata``, bits 448 to 479 (TX 14)  32    129.744            134.460           M5, M7
``m_axis_tdata``, bits 192 to 223 (TX 6)   32    134.608            139.356           M5, M7
``m_axis_tdata``, bits 224 to 255 (TX 7)   32    139.536            144.252           M5, M7
``m_axis_tdata``, bits 480 to 511 (TX 15)  32    144.400            149.148           M5, M7
``m_axis_tdata``, bits 96 to 127 (TX 3)    32    149.328            154.044           M5, M7
``m_axis_tdata``, bits 352 to 383 (TX 11)  32    154.192            158.940           M5, M7
=========================================  ====  =================  ================  ======

.. end generated

.. generated: compact west

===============================  ====  =================  ================  ======
Ports, in order                  Pins  First centre (um)  Last centre (um)  Layers
===============================  ====  =================  ================  ======
``scan_in``, bits 0 to 7         8     87.324             88.208            M4, M6
``scan_en``                      1     88.332             88.332            M4
``scan_mode``                    1     88.464             88.464            M6
``ring_in_valid``                1     88.572             88.572            M4
``ring_in_data``, bits 0 to 47   48    88.720             94.716            M4, M6
``ring_rst_n``                   1     94.864             94.864            M6
``ring_clk``                     1     95.004             95.004            M4
``clk``                          1     95.120             95.120            M6
``rst_n``                        1     95.244             95.244            M4
``ring_out_valid``               1     95.376             95.376            M6
``ring_out_data``, bits 0 to 47  48    95.484             101.520           M4, M6
``scan_out``, bits 0 to 7        8     101.628            102.544           M4, M6
===============================  ====  =================  ================  ======

.. end generated

A parent floorplan made for release 1.3 does not fit: the slot, the pin places of all 1,175 signal pins and the supply straps all change, and the wires to the Doppler and angle engines converge on a band about 81 um wide instead of 143 um.

Supply pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. generated: compact supply

====  ==================  ===============  =============================  ==================
Rail  Layer               Straps           Centres (um)                   Extent (um)
====  ==================  ===============  =============================  ==================
VDD   M9, north to south  11, 1.6 um wide  x = 16.080 + 20k, k = 0 to 10  y 1.071 to 188.739
VSS   M9, north to south  12, 1.6 um wide  x = 6.080 + 20k, k = 0 to 11   y 1.071 to 188.739
VDD   M8, east to west    9, 1.6 um wide   y = 16.080 + 20k, k = 0 to 8   x 1.080 to 235.710
VSS   M8, east to west    10, 1.6 um wide  y = 6.080 + 20k, k = 0 to 9    x 1.080 to 235.710
====  ==================  ===============  =============================  ==================

.. end generated

The straps keep release 1.3's pattern (1.6 um wide on a 20 um pitch, the two rails 10 um apart, counted from the block's origin), so a parent mesh lined up with release 1.3's block also lines up with the derivative's. There are fewer of them, and the parent must connect every M9 strap of each rail. The block drew 80.0 mW in the workload run at TT (SRAMs 53.7 mW, r51), against 80.7 mW in release 1.3 (r31). Its own static drop is 2.17% on VDD and 2.31% on VSS (r51), against 1.44% and 1.35% in r31, and the 3% limit of section IR drop covers both grids. The specification estimated about 2.0% and 1.9% inside the block from the first compact trial, because the power density rises while the grid keeps its pitch.

Clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The clocks, the modes and the port budgets are those of grade 1g0 (sections Clocks, Port budgets and Shift mode above). The clock trees are built anew in the compact outline, with one trunk buffer at the die centre, so the insertion delay that the parent's tree allows for changes. The mean arrival at the port registers, as sign-off measures it:

.. list-table:: Mean clock arrival at the port registers after the pin (ps)
   :header-rows: 1

   * - Clock, corner
     - Release 1.3, 1g0 ECO 1 (r31)
     - Derivative (r51)
   * - ``clk``, SS
     - 307
     - 268.8
   * - ``clk``, FF
     - 193
     - 166.2
   * - ``ring_clk``, SS
     - 312
     - 280.1
   * - ``ring_clk``, FF
     - 183
     - 164.0

Sign-off's ``clock_latency_ns``, the greatest of these means, is 0.280 against the goal of 0.330. Setup is met at SS with +34.2 ps of slack over the whole block, against +44.0 ps in release 1.3 (r31). A parent tree balanced for release 1.3 must be balanced again for these arrivals, and the shift mode still asks for both clocks in phase at the pins. The timing models in ``build/compact/views`` include the new latencies.

Hold of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Every timed input and output has a minimum delay of 0 ps in both modes, counted from the block's mean clock arrival at its port registers, and these are the budgets that the parent must meet:

- Inputs (``s{t}_axis_tdata``, ``s{t}_axis_tvalid``, ``s{t}_axis_tlast``, ``m_axis_tready``, ``ring_in_valid``, ``ring_in_data`` and, in functional mode, ``scan_in``): no input may change before the block's mean arrival of its clock at the port registers, timed with the early derate of 0.95.
- Outputs (``s{t}_axis_tready``, ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tlast``, ``ring_out_valid``, ``ring_out_data`` and ``scan_out``): an output may change as soon as the block's clock-to-output delay after that mean arrival allows, so the parent's wire to its capturing register must cover that register's hold time and any lateness of its clock against the mean arrival.
- In shift mode the same holds for every port, the reset pins included, against the tester clock. In functional mode the reset pins are asynchronous and have no hold check (section Resets).

The block's own margin beyond these budgets is its hold slack at FF, the worst corner, with the 10 ps of hold uncertainty counted. The table splits it into register-to-register paths and the paths from and to each class of port, in functional mode:

.. list-table:: Worst hold slack at FF, functional mode (ps)
   :header-rows: 1

   * - Paths
     - Release 1.3, 1g0 ECO 1 (r31's layout)
     - Derivative (r51)
   * - register to register
     - 6.88 (``u_cube_write.write_a_west[148]``, scan input)
     - 7.77 (``u_cube.h1_a_w.u_macro/wd_in[131]``)
   * - ``s{t}_axis_tdata``, ``tvalid``, ``tlast`` in
     - 24.73 (``s3_axis_tdata[118]``)
     - 29.61 (``s2_axis_tdata[110]``)
   * - ``m_axis_tready`` in
     - 34.08
     - 48.22
   * - ``ring_in_valid``, ``ring_in_data`` in
     - 11.29 (``ring_in_data[1]``)
     - 8.51 (``ring_in_data[11]``)
   * - ``scan_in`` in
     - 26.06 (``scan_in[3]``)
     - 26.42 (``scan_in[6]``)
   * - ``s{t}_axis_tready`` out
     - 61.42 (``s3_axis_tready``)
     - 60.91 (``s2_axis_tready``)
   * - ``m_axis_tdata``, ``tuser``, ``tvalid``, ``tlast`` out
     - 45.19 (``m_axis_tdata[246]``)
     - 47.87 (``m_axis_tdata[64]``)
   * - ``ring_out_valid``, ``ring_out_data`` out
     - 50.10 (``ring_out_data[41]``)
     - 49.51 (``ring_out_data[43]``)
   * - ``scan_out`` out
     - 102.13 (``scan_out[0]``)
     - 68.53 (``scan_out[0]``)

The release 1.3 column was read from ``timing/func/FF/sta.tsv`` of sign-off's slack item, run again at 8b2d843 on r31's layout (final DEF md5 c0153ea3be3dfef6df36b5af2a77d06c). That run gave r31's own worst setup and hold, +44.0 and +6.9 ps. The shift mode gives the same figures at FF except at ``scan_in``, where the thinnest path enters chain 0 on ``ring_clk`` (12.33 ps at ``scan_in[0]`` in r31's layout, 8.90 ps in the derivative), and at the reset pins, which only the shift mode times (26.90 ps at ``ring_rst_n`` in r31's layout, 19.27 ps in the derivative).

The derivative was timed flat in a parent that meets these budgets exactly (run r58, section Flat timing in a parent). Flat hold is at least +7.22 ps everywhere in the parent. Register to register it is +7.22 ps at ``u_cube.h1_a_w.u_macro/wd_in[131]``, where sign-off reads +7.77 ps for the block alone, and the models read within 1.09 ps of flat timing at every port. With the clock pins driven at the parent's root, the mean ``clk`` arrival at the port registers is 151.9 ps at FF and 232.3 ps at SS, not the 166.2 and 268.8 ps of the table above, which assume a ``BUFx2`` at the pin.

Spare flops
~~~~~~~~~~~

Release 1.3's spare cells have no flops (specification, section Spare cells), so a fix there that needs a register is not metal-only. The derivative's base layers add spare scan flops: 48 on ``clk`` and 8 on ``ring_clk``. Each has its data input tied low, its clock pin on its clock's tree without a clock gate, and its scan input and output on a chain. To the parent they are ordinary registers of the block. They appear in the chain lengths, they are sinks of the clock trees that the insertion delays above include, and they clock every cycle, which the power figure includes.

Scan chains of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` as in release 1.3. Chain 0 starts on ``ring_clk`` flops and passes to ``clk`` through the lockup latch ``scan_lockup_0``. With the spare flops they hold 8,458 scan flops in all, 1,057 to 1,058 a chain, and chains 0, 1, 2, 4, 5 and 6 invert (``tests/scan/scan_chains.py`` on ``build/compact/final/mimo_dec.v``). A tester program written for release 1.3 must be generated again for these lengths.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The parent integrates the derivative from ``build/compact/views`` alone, never mixing its files with release 1.3's:

.. code-block:: sh

   make gds OUTLINE=compact           # layout, in build/compact/final
   make views OUTLINE=compact         # GDS, abstract, Liberty at SS and FF in both modes, netlists, SPEF and SDC
   make views-check OUTLINE=compact   # the views' checks again on the views already built

The views note (section Compact outline) lists the files with their checksums and describes the models. ``make views`` ends with ``make views-doc``, which writes the tables of this section again from the same final DEF, and then the views note's tables once the layout's sign-off run is listed in ``flow/views_doc.py``.
