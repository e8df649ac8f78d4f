MIMO decoder specification
==========================

``mimo_dec`` is the MIMO decoder of the imaging radar processor. The radar cascades four transceivers of 4 TX and 4 RX each, and a 16-chirp Walsh-Hadamard code runs across all 16 transmitters. The Doppler engine delivers, for every range bin, each transceiver's 4 RX x 32 Doppler bins x 16 code phases on its own AXI4-Stream port. The block buffers one range bin at a time, finds each transceiver's code offset once a frame, and decodes the code, so that every RX and Doppler bin leaves as one 512-bit vector of 16 TX samples for the angle engine.

The block is built on ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It is flat: one level, about 50,000 cells and eight ``fakeram7_256x256`` macros. The ports, registers and the outcome of every case where requests meet are given in the interface page; this page explains how the block meets them and derives its sizes and margins.

Operation
---------

A range bin is written into one half of a ping-pong cube buffer while the other half is read and decoded, so in steady state one vector enters and one leaves every cycle and a range bin takes 512 cycles. On range bin 0 of each frame an alignment search first decodes the Doppler 0 vector of every RX at all 16 offsets and keeps, for each transceiver, the offset that puts the most energy on its own four TX. The search holds the decoder for 274 cycles a frame (Search schedule), against the 512 allowed.

.. list-table:: Data formats
   :header-rows: 1

   * - Stream
     - Order, outer to inner
     - Beat
     - Per range bin
   * - Ingress port t
     - range bin, local RX r, Doppler d, phase group b
     - phases 4b..4b+3, lowest phase in bits [31:0]
     - 512 beats, ``tlast`` on beat 511
   * - Egress
     - range bin, global RX 4t + r, Doppler d
     - TX j in bits [32j+31:32j]
     - 512 beats, ``tlast`` on beat 511

A sample is 32 bits, I in bits [15:0] and Q in bits [31:16]. TX j belongs to transceiver j / 4, and ``m_axis_tuser[4t+3:4t]`` carries transceiver t's offset for the frame of the beat. The offset is the capture's lag in chirps. A frame is FRAME_LAST + 1 range bins; the reset value gives the radar's 512, and the testbench uses short frames to cross frame boundaries in short runs.

Code assignment
---------------

TX j sends row c(j) of the 16 x 16 Sylvester matrix W[k][p] = (-1)^popcount(k AND p). The natural assignment c(j) = j makes the search blind. Rows 0 to 3 depend only on p mod 4, and rows 4 to 7 only on p mod 8 up to sign, so any rotation maps their span onto itself, and transceivers 0 and 1 would show the same energy at every offset. We therefore use the table below, which the transceivers' code setup must follow (see the integration notes). No rotation from 1 to 7 maps any of these row sets onto itself.

.. list-table::
   :header-rows: 1

   * - Transceiver
     - TX
     - Rows c(j)
   * - 0
     - 0-3
     - 0, 5, 9, 14
   * - 1
     - 4-7
     - 1, 6, 11, 12
   * - 2
     - 8-11
     - 2, 4, 8, 15
   * - 3
     - 12-15
     - 3, 7, 10, 13

The search has two limits that no design can remove. A rotation by 8 is p XOR 8, which only negates the rows with bit 3 set, so offsets o and o + 8 always give exactly the same energy; the search finds the lag modulo 8, and bit 3 comes from the OFFSETS register, which the system sets from its trigger timing. Leakage from a single TX on row 0 carries no offset information, since every rotation maps row 0 onto itself.

Decode arithmetic
-----------------

For the vector Y[0..15] of transceiver t with offset o, on I and Q separately:

1. Rotation: Z[p] = Y[(p - o) mod 16].
2. Hadamard: X[k] = sum over p of W[k][p] Z[p]. Each of the four butterfly stages adds one bit to the 16-bit input, so X is exact in 20 bits.
3. Scale: X is shifted right by s (0 to 4 from CONTROL.shift, where 5 to 7 act as 4), rounded half to even, and saturated to 16 bits. The interface page gives the rule with examples.

Egress TX j carries X[c(j)]. The four butterfly stages (over lane bits 0, 1, 2 and 3) commute, so we order them by wire length. The stage over lane bit 3, whose pairs lie eight lanes apart, runs first at 16 to 17 bits; the stages that stay within one side of the network run last, at 18 to 20 bits. Rotation and that first stage are the only steps inside the network that cross its centre line. Rows with bit 3 clear leave on the west side and rows with bit 3 set on the east, and the egress pins are placed in the network's row order (integration notes), so the permutation c costs no wire across the block.

Alignment search
----------------

After range bin 0 of a frame is in the buffer, the search reads the Doppler 0 vector of each of the 16 RX once for every offset, 256 reads, through the decoder's rotation and butterflies. For transceiver t and offset o it sums I^2 + Q^2 of the unscaled 20-bit rows X[c(j)] of its four TX over its four RX. The sum is exact in 44 bits: ``|X|`` is at most 2^19, so each square is at most 2^38 and the 32 terms stay below 2^43. The largest sum wins and the lowest offset wins a tie, so the result lies in 0 to 7. The reads go offset by offset, and within an offset transceiver by transceiver, so one accumulator and one comparison per transceiver suffice.

When CONTROL.search_enable is 0 the search is skipped and the offsets come whole from OFFSETS.

Search schedule
~~~~~~~~~~~~~~~

With the ingress ports always valid and ``m_axis_tready`` always high, the search and the frame start take a fixed number of cycles. Count from the clock edge at which the sequencer issues the last read of a frame as edge E. A read issued at an edge is taken by the macros at the next edge (R) and its vector enters the egress register at R+6, 7 edges after its issue; in steady state the next read issues at E + 1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E
     - last read of the previous frame issued
   * - E + 7
     - its vector enters the egress register; the pipeline is empty
   * - E + 8
     - frame start: the new frame's configuration copy is taken
   * - E + 9 to E + 264
     - the 256 search reads issue, one an edge, offset 0 first; within an offset transceiver 0 first, and within a transceiver RX 0 first
   * - E + 270
     - the search takes the rows of its last read (offset 15, transceiver 3, RX 3), tapped at R+4
   * - E + 273
     - the last compare is made: the offsets found are final
   * - E + 274
     - the offsets found become the frame's offsets (FRAME_OFFSETS)
   * - E + 275
     - first read of the new frame's range bin 0 issued

So a frame with the search enabled costs exactly 274 cycles more than its range bins' 512 each: ``search_cycles`` (Throughput figures) is 274 in every frame of the workload run. With the search disabled, the frame's offsets are taken from OFFSETS at E + 8, the first read issues at E + 9, and a frame costs 8 cycles more.

Cube buffer
-----------

Each macro holds 256 words of 256 bits, one port. A word holds eight phases of one RX and Doppler bin. A half holds one range bin, 512 RX-Doppler pairs as two words each, in exactly its four macros.

.. list-table::
   :header-rows: 1

   * - Macro
     - Half
     - Group
     - Phases of even t
     - Phases of odd t
     - Address
   * - ``h{h}_a_w``
     - h
     - A: t = 0, 1
     - 0-7
     - 8-15
     - {t[0], r, d}
   * - ``h{h}_a_e``
     - h
     - A
     - 8-15
     - 0-7
     - {t[0], r, d}
   * - ``h{h}_b_w``
     - h
     - B: t = 2, 3
     - 0-7
     - 8-15
     - {t[0], r, d}
   * - ``h{h}_b_e``
     - h
     - B
     - 8-15
     - 0-7
     - {t[0], r, d}

The four ingress ports are joined: a beat is taken from all four port buffers in the same cycle. After beats 0 and 1 of a vector each port has a low word, and after beats 2 and 3 a high word. The odd transceiver of each group stores its halves swapped, so the two ports of a group always write different macros, and each macro of the half being filled is written every other cycle. A read takes the west and east macro of one group at one address; the west word feeds lanes 0 to 7 and the east word lanes 8 to 15. For odd t the two words arrive swapped, which the rotation absorbs by rotating by (o + 8) mod 16.

The macro's read data is valid only in the cycle after a read with ``ce_in`` high. The kit's behavioural model also ORs every write into the old word and starts as X, so it cannot give bit-exact results; simulation uses the project's own model of ``fakeram7_256x256`` (a write replaces the word, a read returns the old word, and read data is X after an edge with ``ce_in`` low). Layout and timing use the kit's LEF and Liberty.

When the egress stalls the decoder, the macros of the half being read re-read the held address every stalled cycle, so the read register finds valid data when the stall ends. A half passes to the ingress only after its last read has been taken.

The handover between the halves has no idle cycle, which the throughput requires: a range bin's writes span 510 edges (beat 0 writes nothing), so with the ports and the decoder both running every cycle a half may stand idle for only three edges between its last write and its next write. The read side starts a half one edge after its last write: the half counts as full at the pop of beat 511, and the first read address reaches the macros one edge after that beat's write. The write side enters a half two edges after its last read: beat 1 of the next range bin may be popped at the edge where the read register takes the last read, and is written one edge later. One edge less on the write side would let a stall in that cycle make a re-read of the held address meet the write.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Clock
   * - ``mdec_ingress`` (x4)
     - input register, port buffer for the registered-ready loop, registered ``tready``
     - clk
   * - ``mdec_cube_write``
     - joins the ports, pairs beats into words, write addresses and half select, ``tlast`` check
     - clk
   * - ``mdec_cube``
     - eight ``mdec_sram`` wrappers, a clock gate per half, read register with half and group select
     - clk, gated per half
   * - ``mdec_sequencer``
     - range bin and frame counters, half swap, read schedule for decode and search, frame start
     - clk
   * - ``mdec_rotate``
     - 16-lane rotation of 32-bit samples
     - decoder gate
   * - ``mdec_fwht``
     - four butterfly stages, LANES outputs
     - decoder gate
   * - ``mdec_scale``
     - shift, round half to even, saturate
     - decoder gate
   * - ``mdec_search``
     - energy of the own four TX, argmax
     - search gate
   * - ``mdec_square_sum`` (x4, in ``mdec_search``)
     - I^2 + Q^2 of one TX, partial products and carry-save tree written in gates, one adder
     - search gate
   * - ``mdec_egress``
     - output register with a skid entry
     - clk
   * - ``mdec_ring_node``
     - ring protocol, registers
     - ring_clk
   * - ``mdec_config_cdc``
     - configuration copy and status return
     - both
   * - ``mdec_sram``, ``mdec_clock_gate``, ``mdec_sync``, ``mdec_reset_sync``
     - wrappers for the macro, the ICG cell, the synchronizer and the reset synchronizer
     - -

LANES, the number of Hadamard rows computed per cycle, may be 8 or 16. At 8 the first butterfly stage forms either the sums or the differences of the pairs eight apart, and a vector takes two cycles, which doubles the frame time. The block is built at 16 lanes, which comes nearest the planned 50,000 cells (see Size). Only ``mdec_fwht`` implements the 8-lane form; the top level's two-cycle sequencing for it is not built.

Decode pipeline
---------------

Edges are counted from the edge R at which the macros take the read address.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Width per lane
   * - R
     - macro read
     - 32
   * - R+1
     - read register, half and group select
     - 32
   * - R+2
     - rotation
     - 32
   * - R+3
     - butterflies over lane bits 3 and 2
     - 34 to 36
   * - R+4
     - butterflies over lane bits 1 and 0
     - 38 to 40
   * - R+5
     - shift, round, saturate
     - 32
   * - R+6
     - egress register
     - 32

So an SRAM read reaches the egress in 6 cycles, against the 8 allowed, which leaves two cycles for register moves if placed timing asks for them. Any such move follows "Where the register goes: retiming by hand", sections "Moving a register across logic" and its rule that every path keeps the same register count. The search taps the 20-bit rows at R+4. The whole pipeline advances on the egress's registered skid state, and the decoder's clock gate closes while it is stalled.

Frame start
-----------

Frame start is defined at the decoder. The sequencer issues no read of a new frame's range bin 0 until the previous frame's last vector has entered the egress register and the frame's range bin 0 is complete in the cube buffer; it then takes the latest complete configuration copy, runs the search if it is enabled, and decodes range bin 0 with the offsets found. Every beat of a frame therefore uses one shift, one frame length and one set of offsets, even with frames back to back and the configuration written in mid-frame. The drain costs 8 cycles a frame (Search schedule), inside the search's budget.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Notes
   * - ``clk``
     - ``clk``
     - 1.000 ns (func), 10.0 ns (shift)
     - core; gated for the decoder, the search and each cube half
   * - ``ring_clk``
     - ``ring_clk``
     - 10.0 ns
     - register ring, asynchronous to ``clk``

Beside the four gates of the RTL, synthesis turns each register enable of 16 bits or more into clock gates of the kit (about 16 registers behind each), in place of the multiplexer that would feed the register its own value: the ingress entries, the egress output and skid registers, the SRAM write registers, the search's best and energy registers and some sequencer words. The configuration and ring registers keep their multiplexers, because their crossings are qualified by those enables. Every gate's test enable is ``scan_en``, as for the RTL's gates. The gates change no cycle of the design: equivalence with the RTL is proved with the gates read as enables.

Setup uncertainty is 30 ps and hold uncertainty 10 ps in both modes. Every flop uses a synchronous reset or none, because the kit has no scan flop with an asynchronous reset. Each domain's reset pin passes through a two-stage synchronizer, on both edges, so the logic enters and leaves reset on a clock edge and every flop, the synchronizers included, can be scanned. The handshake outputs go low at the first edge of reset.

A core reset clears the sequencer, the port buffers, the egress, the status and the core's copy of the configuration, and keeps the ring's registers. Every ``tready`` stays low after a core reset until the first complete configuration copy has arrived. A ring reset returns the ring registers to their reset values and drops ring frames until it ends. The core's copy is refreshed in the background by a request and acknowledge pair of synchronizers, and status returns the same way. Either side's reset returns its own handshake flop to 0, and the other side then finishes or restarts the exchange, so the handshake recovers from a reset of either side. The core's acknowledge of a status request stays low for at least 32 core cycles after a core reset, because the ring samples it two ring cycles late and could otherwise take a capture that the reset interrupted; this ties the ring clock's period to at most about 16 core cycles, which 100 MHz against 1 GHz meets. The hold register on each side has no reset and changes only when it captures, so a reset never changes the data that the other side may be sampling.

Each port's ``tlast`` is checked against beat 511. A mismatch on any port sets that port's sticky status bit and stops the block until a core reset: no further vector is read, and every port accepts and discards beats. Resynchronizing the ports after an error cannot be done safely, since the ports carry no range bin or frame marker: a port that drops a different number of beats from the others would stay one range bin apart from them without any further error. The Doppler and angle engines both restart at range bin 0 after the core reset.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz from the tester, ``scan_mode`` and ``scan_en`` are 1, the clock gates are open through their test enable, and the reset synchronizers are bypassed. There are eight chains, balanced within a few flops. A chain crosses from one clock to the other only through a lockup latch.

Timing budgets at SS
--------------------

Port budgets count from the mean clock arrival at the block's registers, so the clock tree's insertion delay cancels and the registers on port paths must be clocked within the skew limit of that mean (5% of the period or 30 ps on ASAP7).

.. list-table::
   :header-rows: 1

   * - Path
     - Inside the block
     - Design
   * - ingress data, valid, last to first flop
     - 1000 - 650 = 350 ps, less 30 ps uncertainty and setup
     - capture flop next to its pin, no logic before it
   * - ``s{t}_axis_tready`` out
     - 350 ps less clock-to-Q and uncertainty
     - driven straight from a flop beside its pin
   * - macro read to read register
     - 1000 ps less the access time (218 ps in the typical view, about 300 ps scaled to SS, an estimate)
     - read register near the macros' pin edge
   * - egress outputs
     - 600 ps less clock-to-Q
     - egress register along the north edge
   * - ``m_axis_tready`` to the egress load enables
     - 600 ps less setup and uncertainty, about 570 ps
     - the decoder advances on the registered skid state, so ``tready`` reaches only the 528 egress bits
   * - register to register
     - 1000 ps less 30 ps uncertainty, about 50 ps clock-to-Q, 20 ps setup and 5% derate: about 850 ps, 810 ps with wire
     - one 20-bit adder level per butterfly stage where two do not fit
   * - ring in and out
     - 10 ns less 4 ns outside, 6 ns
     - none needed

Floorplan
---------

The die is a rectangle 1.6 times as wide as it is high, at 46% starting utilization counting macros and cells. The outline was derived from the synthesized netlist at RTL freeze, with every flop counted at its scan twin's size, and is frozen from then on:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells at scan size
     - 6,338.8 um2 (5,726.3 um2 synthesized and 612.5 um2 of scan growth for 8,402 flops)
   * - macros
     - 22,344.0 um2
   * - core at 46%
     - 62,354.0 um2
   * - die
     - 318.492 x 199.260 um (1.598:1)
   * - core
     - 316.332 x 197.100 um, 62,349.0 um2, four rows (1.08 um) inside the die edge

The floorplan script holds these figures and reports, beside them, the outline that the current netlist would give, so that any drift after the freeze is visible.

The data flow runs south to north through the middle, with the macros on both flanks and their pins facing the centre. The west macros sit in two columns in orientation MY, the east macros mirror them in R0. The outer columns hold half 1 and the inner columns half 0; group A lies south and group B north. Pin channels beside the outer columns give access to their pins. The central region holds every rotation and Hadamard cell, with lanes 0 to 7 west and 8 to 15 east; it binds its members and admits other cells, so the clock root, the clock gates and repair buffers can sit in it. The ingress band runs along the south edge, the egress band along the north edge, and the ring corner sits in the west between the macro rows. The row gap between the macro rows carries the clock trunk from the west pin to the die centre, where the tree starts; the four clock gates sit near the centre, so each half reaches its west and east macros at equal length.

Pins: ingress on the south edge (s0 to s3 from west to east), egress on the north edge in the network's order, and clocks, resets, ring and scan on the west. Signals use M1 to M7.

Spare cells
~~~~~~~~~~~

From release 1.3 the base layers carry spare gates, so that a late fix can be made in metal alone. We size them for three classes of fix rather than for any one change:

- a lane-wide datapath fix of about eight gates at each value of a register group: the 32 scaled values (``u_scale``), the eight I and Q values of the search's own rows (``u_search.own``) and the 32 16-bit samples of the ingress entries (four ports of four samples, I and Q);
- a control fix of a few tens of gates anywhere in the core;
- buffers in every band for the timing repair of such a fix.

A lane-wide fix typically decodes one 16-bit value and changes a bit or two with the result. Four 4-input gates take the bits, a fifth joins them, and a 2-input gate, an OAI21 and an inverter apply the result, eight gates in all. The flops have only an inverted output, so a bit that the decode tests for 0 is an AND input when the fix reads the registers' outputs. The value kit is therefore three AND4, two OR4, one NAND2, one OAI21 and one INV. The control kit holds one gate of each function that the logic is built from (inverter, BUFx2, BUFx4, NAND2, NOR2, AND2, OR2, XOR2, XNOR2, AOI21, OAI21, AND4, OR4 and a 2-to-1 multiplexer), 14 gates. The kit has no multiplexer cell, so an AO22 with an inverter on the select stands in for one. Every spare is LVT, so that a fix costs as little delay as it can.

The clusters sit on a regular grid of 12 by 8 cells over the core, 26.36 by 24.64 um. A grid cell with at least 40 placed cells gets a cluster at its centre, or at the median of its cells where the centre lies on a macro. This gives 47 clusters, the central region and the pin channels included. A cluster gets two control kits where its grid cell holds more than 1.25 times the mean of 875 cells, and one elsewhere. Each value of a served group adds a value kit to the cluster nearest the centre of its 16 registers. The counts, from the placed layout of release 1.2 (flow/spare_plan.py, run record r28):

.. list-table::
   :header-rows: 1

   * - Part
     - Kits
     - Gates
   * - value kits: 32 scale, 8 search, 32 ingress values
     - 72 of 8
     - 576
   * - control kits: 47 clusters, 14 of them with two
     - 61 of 14
     - 854
   * - tie cells (TIELOx1, one for every 24 spare inputs of a cluster)
     -
     - 184
   * - total
     -
     - 1,614 cells, 3.9% of the 41,243 placed cells

Every spare input is tied low through its cluster's shared tie cells. The spares are placed after global placement, legalized with the rest, and kept from repair and resizing by dont_touch, which a metal-only change lifts only on the spares that it uses. The floorplan check reports the spares by cluster and type and fails on a missing cluster or count.

The plan has no spare flops. A spare flop would have to be a scan flop on a chain and an ordinary sink of the clock tree, with its data input tied, so that using it changes neither the chains nor the tree; it then clocks every cycle for nothing. None of the three classes needs a new register, so a fix that does is not metal-only here: it needs a flop placed in the base layers, its scan stitch, a leaf of the tree and a new layout.

Before the plan was fixed, its class-one fix was estimated at SS on placed trials of the new base at each grade (``make spare-estimate``, r28). For every value of a group the trial wires a 16-bit decode onto the nearest free spares, either behind the registers (on QN, moving the functional loads of bit 0 to the fix) or in front of them (on D). The worst slack, in ps:

.. list-table::
   :header-rows: 1

   * - Group, side of the fix
     - 1g0 before
     - 1g0 after
     - 1g1 before
     - 1g1 after
   * - scale, outputs
     - 642.0
     - 282.5
     - 539.3
     - 94.5
   * - scale, inputs
     - 65.7
     - -279.0
     - 64.6
     - -360.0
   * - search, outputs
     - 36.1
     - -232.9
     - 37.5
     - -194.6
   * - search, inputs
     - 396.1
     - 232.6
     - 359.7
     - 176.5
   * - ingress, outputs
     - 385.5
     - -128.0
     - 312.5
     - -244.6
   * - ingress, inputs
     - 657.5
     - 325.2
     - 625.8
     - 27.7

A class-one fix therefore goes behind the scale registers and in front of the search's and ingress registers, where it fits at both grades. The scale registers' inputs keep only 37 to 43 ps at the end of the shift, round and saturate logic, against about 170 ps for the five gate levels of a decode on adjacent spares, so a fix there cannot close. The fix's delay grows to 400 to 650 ps where a value has to take spares from a second or third cluster, 40 to 90 um away, since an INVx1 or AND4x1 then drives a long wire. The ingress fix at 1g1 keeps only 28 ps for that reason.

Spare flops of the compact outline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The compact outline of release 1.4 derives its plan again from its own placement, on the same 12 by 8 grid (19.55 by 23.46 um there), with the three classes above, and adds a fourth: a control fix that needs up to four new registers anywhere in the core, such as a sticky status bit. Every cluster therefore holds spare flops, one or more, so that each cluster finds at least four flops of its own clock within 30 um of its site. They are SDFHx1 RVT scan flops, the cell and threshold of most of the design's flops.

A spare flop is an ordinary scan flop that does nothing: D is tied low by its cluster's tie cells, SE is on ``scan_en``, it is stitched into the chains by location like every other flop, and QN feeds only the next scan input. Its clock pin is a plain sink of the tree, on the root of its clock and never behind a clock gate, and it carries no dont_touch, which would stop the tree builder. A fix that uses one only rewires D and QN, so it changes no clock wiring and no scan order. A fix behind a clock gate uses a control kit's AO22 as the flop's hold multiplexer.

Each cluster's flops take the clock of the registers around it. The four clusters whose grid cells hold mostly ``ring_clk`` registers, at the west end of the row gap, get ``ring_clk`` flops (FLOPR in the plan), which go on chain 0 with the ring node's registers, ahead of its lockup latch. A ``clk`` flop there would make an unsynchronized crossing for a ring node fix. Every other cluster gets ``clk`` flops (FLOP). The 8 um pin channels hold no cells, so no cluster sits in them, and the row gap's clusters at their mouths serve them. The plan of the frozen outline, from its own placement (run r50; run r49 derived the first plan on the 18 um trial):

.. list-table::
   :header-rows: 1

   * - Band
     - Clusters
     - Spare flops
     - Clock
     - Fewest flops within 30 um of a cluster
   * - ingress band
     - 14
     - 16
     - ``clk``
     - 4
   * - central region
     - 8
     - 8
     - ``clk``
     - 5
   * - egress band
     - 16
     - 16
     - ``clk``
     - 4
   * - row gap
     - 7
     - 8
     - ``clk``
     - 4
   * - ring corner
     - 4
     - 8
     - ``ring_clk``
     - 4

The 56 flops come to 20.4 um2 and 15 nW of leakage at TT, and their clocking to about 0.13 mW of the 26.2 mW of logic and clock power on the workload (run r49). With them the compact outline's spares are 49 clusters of 1,486 gates, 56 flops and 191 tie cells, 1,733 cells, 3.45% of the 50,164 placed cells, 180.0 um2 (2.48% of the cell area) and 1.73 uW of leakage at TT (run r50). The floorplan check fails a spare flop that is off its chain, on another clock or behind a gate, not tied low on D, not on ``scan_en``, or whose QN reaches anything but a scan input.

Power grid
----------

The macros draw 40 mW (5 mW each at full rate) and the logic an estimated 40 to 60 mW at the typical corner, about 140 mA at 0.70 V. The static drop limit is 3% per rail, 21 mV. Cell rails run on M1 and M2, with straps on M5 and M6 and a top mesh on M8 and M9 that carries the block's supply pins. M6 and M8 both run east to west, so upright M7 straps on a 20 um pitch join them. M5 straps cross each macro to reach its M4 supply stripes.

Compact outline
---------------

From release 1.4 a derivative of the block, with ECO 1's function built in, is laid out again in a smaller die at grade 1g0. The first outline left most of its core empty: the eight SRAMs take 22,344 um2 and the cells about 6,500 um2 of a 62,349 um2 core. The compact outline must stay within 45,000 um2 of die (71% of the first) at an aspect between 1.2 and 1.6. It keeps the data flow, the pins' edges and orders, the macro arrangement and the power grid of the first outline, and gives its width to the central strip rather than to the pin channels.

The outline is derived the same way as the first one, from the synthesized netlist of the patched RTL (build/compact, first placement trial):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells at scan size
     - 6,155.5 um2 (5,543.0 um2 synthesized and 612.5 um2 of scan growth for 8,402 flops)
   * - spares
     - 180.0 um2 (section Spare cells, spare flops of the compact outline)
   * - macros
     - 22,344.0 um2
   * - core at 65%
     - 43,845 um2 without spares
   * - die
     - 236.790 x 189.810 um (1.248:1), 44,945 um2
   * - core
     - 234.630 x 187.650 um, 44,028 um2, four rows (1.08 um) inside the die edge
   * - starting utilization
     - 64.7% of the core, cells at scan size and macros

The height is set by the two macro rows and the row gap between them, 9.45 um less than in the first outline, and the width follows from the area.

.. list-table:: Macro, halo and channel budget, west to east and south to north (um)
   :header-rows: 1

   * - Across the die
     - Width
     - Up the die
     - Height
   * - margin and halo, west edge
     - 2.16
     - margin and halo, south edge
     - 2.16
   * - outer macro column (half 1)
     - 33.25
     - south macro row (group A)
     - 84.00
   * - pin channel
     - 8.01
     - halo, row gap and halo
     - 17.52
   * - inner macro column (half 0)
     - 33.25
     - north macro row (group B)
     - 84.00
   * - halo, central strip, halo
     - 83.44
     - halo and margin, north edge
     - 2.13
   * - inner and outer east columns, channel, halo and margin
     - 76.67
     -
     -

The first outline's 18 um pin channels held no cells in placement (its placed layout of release 1.3, and the first compact trial): the read and write registers of the outer macros sit in the central strip, where their data goes. In the compact outline each channel is 8 um, enough for the outer macro's M4 pins to turn up to M5 and M6 and cross the inner macro, and the 20 um that this saves widen the central strip to 81.3 um between the inner columns' halos. The row gap stays at 16 um or more (17.5 um between the macros), since it carries the clock trunk and the 120 west pins.

The ingress and egress bands span the central strip, so the pin pitch there is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span
     - Pitch
     - Tracks a pin on each layer
   * - north (egress, M5 and M7)
     - 531
     - 81.3 um
     - 0.153 um
     - 6.4 on M5, 4.8 on M7
   * - south (ingress, M5 and M7)
     - 524
     - 81.3 um
     - 0.155 um
     - 6.5 on M5, 4.8 on M7
   * - west (M4 and M6, in the row gap)
     - 120
     - 15.4 um
     - 0.128 um
     - 5.3 on M4, 4.0 on M6

The central strip carries the data flow north and south and takes the macros' buses from both flanks. Across a cut through the strip at the die centre, the vertical layers offer 2,258 tracks on M3, 1,693 on M5 and 1,270 on M7, 5,221 in all, against about 2,100 signals (the ingress's write data to the north macros, the north macros' read data to the rotation, the egress data and the search), about 40%. Along each flank of the strip the horizontal layers offer about 3,500 M4 and 2,600 M6 tracks over the two macro rows' 168 um, against about 2,100 macro pins on that side (read and write data, masks, address and controls of four macros), about 34%. The first compact trial's global route used 15% of the die's tracks, with 5.8% of the die above the detailed router's fill and the tightest spot at the east inner macros' pin edge, and routed without violations.

The logic and clock draw about 27 mW and the macros 54 mW at TT on the workload (first trial), 1.79 W/mm2 against 1.27 in the first outline. With the same grid the static drop should rise in proportion, from 1.44% and 1.35% (release 1.3, run r29) to about 2.0% and 1.9%, a third below the 3% limit. The grid therefore keeps the first outline's straps (M5 and M6 on 10.8 um, M7, M8 and M9 on 20 um), since a denser grid would take tracks from the central strip. Sign-off's drop on the derivative is given in the README.

The central region holds every rotation and Hadamard cell at 60% density (50% in the first outline), 6 um clear of the inner columns' halos, centred on the die. The clock trunk has one buffer of its own at the die centre behind the tree builder's root buffer, since the centre lies 118 um from the clock pin; the four clock gates keep their column at the centre. The ring corner is the west end of the row gap, beside the ring and clock pins; the ring tree's delay allowance follows the compact trunk (flow/cts.tcl). The floorplan settings of both outlines stand in one table of the flow scripts, and the floorplan check holds the derivative to its own figures: the outline, the macro columns and rows and their orientation and keep-outs, the pin edges and bands, the central region, the chains, the routing layers and the spare clusters.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, first estimate
   * - ingress, four ports
     - 6,000
   * - cube control, write and read selects
     - 4,000
   * - rotation
     - 3,500
   * - Hadamard, 16 lanes
     - 12,000
   * - scale, 32 values
     - 4,500
   * - egress
     - 2,500
   * - search
     - 8,000
   * - ring node, crossing and control
     - 3,000
   * - total
     - about 44,000, and about 50,000 after repair and hold buffers

SLVT cells are at most 28% of all cells. Synthesis maps to RVT and LVT first and uses SLVT only on paths that need it.

Throughput figures
------------------

The testbench's workload run keeps every ingress port valid and ``m_axis_tready`` high, crosses at least two frame boundaries, and prints two figures. ``rangebin_cycles`` is the mean number of cycles between the first egress beats of consecutive range bins, over every gap that ends on a range bin other than 0 (limit 512). ``search_cycles`` is a frame's length in cycles, first egress beat to first egress beat, less 512 for each range bin in it (limit 512). Both limits hold at 16 lanes and would scale by 16 / LANES.

RTL freeze
----------

The RTL was frozen at commit a3ef493, together with the outline given under Floorplan. Every later RTL change needs a reason from a report, a review or a failing test, and its commit message gives that reason. The whole sign-off run of the frozen RTL (r05) passed at 1.0 GHz with +56.2 ps of setup slack at SS and +5.7 ps of hold slack at FF.
