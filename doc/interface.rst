Interface of mimo_dec
=====================

This page gives what can be seen at the ports and in the ring registers of ``mimo_dec``, in enough detail to verify the block from. The specification explains why the block works this way.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 62

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low. May change at any time.
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low. May change at any time.
   * - ``s{t}_axis_tdata`` (t = 0..3)
     - in
     - 128
     - Four samples of transceiver t. Sample i (bits [32i+31:32i]) is code phase 4b+i of the current vector, where b is the beat's place in the vector.
   * - ``s{t}_axis_tvalid``, ``s{t}_axis_tlast``
     - in
     - 1
     - AXI4-Stream valid and last. ``tlast`` marks beat 511 of a range bin.
   * - ``s{t}_axis_tready``
     - out
     - 1
     - AXI4-Stream ready.
   * - ``m_axis_tdata``
     - out
     - 512
     - One decoded vector: TX j in bits [32j+31:32j].
   * - ``m_axis_tuser``
     - out
     - 16
     - Transceiver t's offset in bits [4t+3:4t], for the frame that the beat belongs to. While ``m_axis_tvalid`` is low it shows the current frame's offsets one cycle late, 0 after a core reset.
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - AXI4-Stream valid and last. ``tlast`` marks beat 511 of a range bin.
   * - ``m_axis_tready``
     - in
     - 1
     - AXI4-Stream ready.
   * - ``ring_in_valid``
     - in
     - 1
     - A ring frame is present on ``ring_in_data``.
   * - ``ring_in_data``
     - in
     - 48
     - Ring frame.
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - Ring frame passed on or answered.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - Scan shift enable and test mode. Held at 0 in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains. They carry scan data only in the netlist after layout; in the RTL ``scan_out`` is 0.

The parameter ``NODE_ID`` (default 1) sets the block's node number on the ring. Transfers on both AXI4-Stream interfaces follow the usual rules: a beat moves at a rising ``clk`` edge where valid and ready are both high, and the block never lowers ``m_axis_tvalid`` or changes ``m_axis_tdata``, ``m_axis_tuser`` or ``m_axis_tlast`` while a beat waits.

Sample format
-------------

A sample is 32 bits, with I in bits [15:0] and Q in bits [31:16], both two's complement. Every transceiver's four ports together carry one range bin in 512 beats, ordered by local RX r (0..3), then Doppler bin d (0..31), then beat b (0..3). Beat b of a vector carries code phases 4b to 4b+3, so beat index n within the range bin is 128r + 4d + b.

The egress sends one range bin as 512 beats, ordered by global RX 4t + r (0..15), then Doppler bin d. Beat index m within the range bin is 32(4t + r) + d, so beat m carries RX m / 32 and Doppler bin m mod 32.

Decoding
--------

Take the vector of transceiver t, local RX r and Doppler bin d, with phases Y[0..15], and the frame's offset o of that transceiver. The egress beat for global RX 4t + r and Doppler d carries, for each TX j:

1. Rotation: Z[p] = Y[(p - o) mod 16], for I and Q separately. The offset is the capture's lag in chirps.
2. Hadamard: X[k] = sum over p of W[k][p] Z[p], where W[k][p] = (-1)^popcount(k AND p), the 16 x 16 Sylvester matrix. X is exact in 20 bits.
3. Code row: TX j carries X[c(j)], with c from the table below.
4. Scale: X is shifted right by s = min(shift, 4) bits, rounded half to even, and saturated to the range of the build (see Scaling below).

.. list-table:: Code rows (TX j sends Walsh row c(j))
   :header-rows: 1

   * - Transceiver
     - TX
     - c(j)
   * - 0
     - 0, 1, 2, 3
     - 0, 5, 9, 14
   * - 1
     - 4, 5, 6, 7
     - 1, 6, 11, 12
   * - 2
     - 8, 9, 10, 11
     - 2, 4, 8, 15
   * - 3
     - 12, 13, 14, 15
     - 3, 7, 10, 13

Example of the offset: transceiver 1's frame trigger came 3 chirps late, so its capture starts 3 chirps into the code and its phase p holds the code's phase p + 3. With OFFSETS bit 7 at 0, the search reports 3 for transceiver 1, ``m_axis_tuser[7:4]`` is 3, and Z[p] = Y[(p - 3) mod 16] restores the code order.

Scaling
~~~~~~~

Rounding works on the exact value. For s of 1 or more, let q = floor(X / 2^s) and rem = X - q 2^s. The result is q + 1 when rem > 2^(s-1), or when rem = 2^(s-1) and q is odd; otherwise it is q. For example, with s = 2, X = 6 gives 2 (1.5 rounds to the even 2), X = 10 gives 2 (2.5 rounds to 2), X = -6 gives -2 and X = -10 gives -2. With s = 0 the value is only saturated.

The rounded value is then saturated. The base build, which releases 1.0 to 1.2 carry, saturates to the whole 16-bit range. ECO 1 makes the range symmetric: a value below -32767 after the shift and rounding leaves as -32767 (0x8001), so a sample on ``m_axis_tdata`` is never 0x8000 and its negation always fits in 16 bits. ECO 1 changes nothing else. The shift, the rounding, the search (which uses the unscaled rows), ``m_axis_tuser``, ``m_axis_tlast``, the latency and the throughput are those of the base build.

.. list-table:: Saturation by build
   :header-rows: 1

   * - Build
     - Range
   * - base
     - -32768 to 32767
   * - ECO 1
     - -32767 to 32767

.. list-table:: Examples at the limits
   :header-rows: 1

   * - s
     - X
     - Rounded
     - Base build
     - ECO 1
   * - 0
     - -32769
     - -32769
     - -32768
     - -32767
   * - 0
     - -32768
     - -32768
     - -32768
     - -32767
   * - 0
     - -32767
     - -32767
     - -32767
     - -32767
   * - 1
     - -65535
     - -32768 (-32767.5 rounds to even)
     - -32768
     - -32767
   * - 1
     - -65534
     - -32767
     - -32767
     - -32767
   * - 3
     - -262152
     - -32769
     - -32768
     - -32767
   * - 4
     - -524280
     - -32768 (-32767.5 rounds to even)
     - -32768
     - -32767
   * - 4
     - -524272
     - -32767
     - -32767
     - -32767
   * - 4
     - 524280
     - 32768 (32767.5 rounds to even)
     - 32767
     - 32767

At s = 4 only row 0 can reach X = -524288, and no row can reach below it, because a sample is at least -32768.

Alignment search
----------------

On range bin 0 of every frame, when ``CONTROL.search_enable`` is 1, the block measures for each transceiver t and each offset o from 0 to 15 the energy

E(t, o) = sum over its four local RX r, and its four TX j = 4t..4t+3, of I(X[c(j)])^2 + Q(X[c(j)])^2,

where X is the unscaled Hadamard output of the Doppler bin 0 vector of that RX, rotated by o. The offset with the largest energy wins, and of equal energies the lowest offset wins. Because a rotation by 8 only changes the sign of rows with bit 3 set, E(t, o + 8) = E(t, o) always, so the winner lies in 0 to 7. The frame's offset of transceiver t is then OFFSETS[4t+3] in bit 3 and the winner in bits 2 to 0. When ``search_enable`` is 0, the frame's offset of transceiver t is OFFSETS[4t+3:4t].

The search cannot find bit 3 of the lag, and it cannot find any offset where a transceiver's leakage appears only on a row that every rotation maps onto itself (row 0, alone). The system sets bit 3 from its trigger timing.

Frames and throughput
---------------------

A frame is FRAME_LAST + 1 range bins, counted at the egress side. The first range bin written after a core reset is range bin 0 of a frame.

Each frame uses one configuration from its first beat to its last. The block takes the latest configuration that has reached the core (see Configuration latency) at the start of each frame, once the previous frame's last beat has entered the egress register and the frame's range bin 0 is complete in the cube buffer, and before the search. A ring write made during a frame therefore applies from a later frame start, never within a frame.

With every ingress port valid and ``m_axis_tready`` high, the block accepts one beat on every port and sends one beat in every cycle in steady state, so consecutive range bins within a frame start exactly 512 cycles apart at the egress. A frame with the search enabled takes at most 512 cycles more than 512 cycles for each of its range bins, counted from its first egress beat to the next frame's first egress beat. During the search the ingress keeps accepting range bin 1 and then waits. The first egress beat of a range bin leaves at most 8 cycles after its first cube buffer read, without back-pressure.

Handshake outputs in each state
-------------------------------

.. list-table::
   :header-rows: 1

   * - State
     - ``s{t}_axis_tready``
     - ``m_axis_tvalid``
     - ``ring_out_valid``
   * - Core in reset
     - 0
     - 0
     - as usual
   * - Core out of reset, no complete configuration copy yet
     - 0
     - 0
     - as usual
   * - Normal operation
     - 1 when, at the start of the cycle before, the port held at most two beats that the join had not taken (one transferred at that edge included); otherwise it may be 0
     - 1 while a beat waits
     - as usual
   * - Error stop (after a ``tlast`` error)
     - 1 from the ``clk`` edge after the one that enters the stop (beats are discarded)
     - 0 once the beats in flight have left
     - as usual
   * - Ring in reset
     - unaffected
     - unaffected
     - 0

The join takes one beat from all four port buffers at once, so a port runs at most four beats ahead of the slowest.

Resets
------

Each reset pin passes through a two-stage synchronizer on its own clock, on both edges. The core logic is therefore reset at the third rising ``clk`` edge after ``rst_n`` falls (a beat offered before that edge may still be taken and may still leave), and runs again from the third rising edge after ``rst_n`` rises. The ring behaves alike on ``ring_clk``.

A core reset alone clears the ingress buffers, the cube buffer's state, the decoder, the egress, the status bits and the core's copy of the configuration. Beats in flight are lost. The ring registers keep their values and the ring keeps passing frames. After the reset, every ``s{t}_axis_tready`` stays low until a complete copy of the configuration has reached the core, which takes at most 200 ``clk`` cycles. The first copy after a core reset may come from a capture that the ring side made before the reset, so ``tready`` can rise as early as the third cycle after the reset ends. The Doppler engine must then start every port at beat 0 of range bin 0 of a new frame, and the angle engine must expect the same.

A ring reset alone returns the ring registers to their reset values and drops every ring frame that arrives while it lasts (``ring_out_valid`` stays low). The core keeps running with its copy of the configuration; the reset values reach the core copy at most 200 ``clk`` cycles after the ring reset ends, and apply from the next frame start after that.

Both resets may be asserted together; the block then starts as after power-up. At power-up ``rst_n`` must stay low until ``ring_rst_n`` has been low for at least three ``ring_clk`` edges, so that the core's first configuration copy is taken from reset registers.

``tlast`` errors
----------------

The block counts the joined beats of a range bin from 0 to 511. A beat is checked when the join takes it from the four port buffers, two ``clk`` edges after its transfer at the earliest, or later while another port's beat of the same index or a free cube half is awaited. When a port's ``tlast`` is 1 on a beat other than 511, or 0 on beat 511, the block sets that port's bit in STATUS at that edge and enters the error stop: it reads no further vector from the cube buffer, so at most the 8 beats already in its pipeline still leave on the egress after that edge, and at most 9 after the transfer of a beat that is taken at once; then ``m_axis_tvalid`` stays low. From the next ``clk`` edge on, every ``s{t}_axis_tready`` is 1 and the ports accept and discard beats, so the Doppler engine never stalls. Only a core reset ends the error stop; it also clears STATUS.

Only the ports wrong on the first erroneous joined beat are flagged, several if their errors fall on that beat. Later beats, also those waiting in the port buffers, are discarded unchecked.

Register ring
-------------

A ring frame is 48 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - write
   * - 46
     - response
   * - 45:40
     - node
   * - 39:32
     - register address
   * - 31:0
     - data

Every frame that arrives with ``ring_in_valid`` high at a rising ``ring_clk`` edge leaves on ``ring_out_data`` with ``ring_out_valid`` high one ``ring_clk`` cycle later. A frame whose node field equals ``NODE_ID`` and whose response bit is 0 is answered in place: for a write the addressed register is written first, and the frame leaves with the response bit set and the data field holding the register's value after the write (for a read, its current value). Writes to read-only registers and to unused addresses are ignored, and unused addresses read 0. Every other frame passes unchanged. Frames may arrive back to back, and a write followed by a read of the same register in the next frame returns the written value.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 16 8 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4D440001
     - Block identifier.
   * - 0x01
     - CONTROL
     - RW
     - 0x00000001
     - [0] search_enable. [6:4] shift, 0 to 7, where 5 to 7 act as 4. Other bits read 0.
   * - 0x02
     - FRAME_LAST
     - RW
     - 0x000001FF
     - [8:0] range bins per frame, less one. Other bits read 0.
   * - 0x03
     - OFFSETS
     - RW
     - 0x00000000
     - [4t+3:4t] transceiver t's offset. With the search enabled only bit 4t+3 is used. Other bits read 0.
   * - 0x04
     - STATUS
     - RO
     - 0x00000000
     - [3:0] ``tlast`` error of port t, sticky until a core reset.
   * - 0x05
     - FRAME_OFFSETS
     - RO
     - 0x00000000
     - [15:0] the offsets of the current frame, as sent on ``m_axis_tuser``, 0 after a core reset.

Configuration latency
~~~~~~~~~~~~~~~~~~~~~

The core holds a copy of CONTROL, FRAME_LAST and OFFSETS, which a request and acknowledge handshake refreshes continuously. The three are copied together, as they stood at one ``ring_clk`` edge. A value written on the ring reaches the copy at most 200 ``clk`` cycles after the write frame's ``ring_clk`` edge. STATUS and FRAME_OFFSETS on the ring side are copies of the core's values, likewise at most 200 ``clk`` cycles old while the core is out of reset, and both read 0 after a ring reset until the first copy returns. Between ring resets, a later read never returns an older value than an earlier one. During a core reset, and for up to 200 ``clk`` cycles after it, they still show the values from before the reset.

The limit of 200 ``clk`` cycles holds at both grades with the ring clock at 100 MHz. We work it out from the handshake, with C the core period and R the ring period. Every exchange sends four changes across the clock boundary: request up, acknowledge up, request down and acknowledge down. A change reaches the flop that acts on it through a two-stage synchronizer, within three periods of the receiving clock, or four when the first stage goes metastable and settles to the old value.

From the ring to the core, the worst case is a write that lands just after the ring side has captured its registers for an exchange. The write itself takes at most one ring cycle. That exchange must then run its course (its request to the core, the acknowledge back to the ring, the request down to the core and the acknowledge down to the ring) before the next capture, and the next request must reach the core, which loads its copy. That is three crossings into the core and two into the ring, so the copy is at most R + 3 x 4C + 2 x 4R = 12C + 9R behind the write.

From the core to the ring, the ring requests and the core captures STATUS and FRAME_OFFSETS as it acknowledges. In the worst case a value changes just after a capture. The ring takes the old value (4R), the request falls (4C), the acknowledge falls and stays low for at least 32 core cycles before it can rise again, max(4R + 4C, 32C), and the ring then takes the new value (4R). The ring's copy is therefore at most 8R + 4C + max(4R + 4C, 32C) old. The specification asks for the 32-cycle low time after a core reset, and we count it in every exchange, because the simulated latency grows with the core period as 32 core cycles do: 127.3 ns with the core at 2 ns and 190.3 ns at 4 ns (``make config-latency CONFIG_LATENCY_PERIODS="2 4"``).

.. list-table:: Configuration and status latency by grade
   :header-rows: 1

   * - Grade
     - C
     - Ring to core, bound
     - Core to ring, bound
     - Ring to core, simulated
     - Core to ring, simulated
   * - 1g0
     - 1.000 ns
     - 102.0 ns (102 cycles)
     - 128.0 ns (128 cycles)
     - 62.2 ns
     - 95.8 ns
   * - 1g1
     - 0.909 ns
     - 100.9 ns (111 cycles)
     - 127.3 ns (140 cycles)
     - 62.7 ns
     - 98.0 ns

The simulated columns come from ``make config-latency`` on the RTL of release 1.2, 1,000 frames at each core period with the ring at 10 ns. It writes OFFSETS on every ring edge with the search off and finds the longest time from a write to a frame start that did not yet use it, and it reads FRAME_OFFSETS on every ring edge and times each new value from its frame start. Simulation never goes metastable, so these figures stay below the bounds by about one receiving period per crossing and by the phases that the runs did not meet. The target fails when a figure exceeds its bound.

Both bounds stay under 200 cycles at both grades, so the testbench holds every run to 200 ``clk`` cycles at whatever period it runs. The core-to-ring bound reaches 200 cycles at a ring period of 16 core periods (16 ns at 1g0, 14.5 ns at 1g1), the same bound that Integration notes, section Ring clock bound, draws from the core's 32-cycle acknowledge. A slower ring clock needs a new limit.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Ring write and read of one register in one frame
     - A write frame is its own read: the response carries the value after the write. For read-only registers it carries the current value.
   * - Configuration write during a frame
     - The running frame keeps its configuration to its last beat. The new value applies from the first frame start at least 200 ``clk`` cycles after the write; a frame that starts within those 200 cycles uses either the old or the new values, whole (see Configuration latency), and which one is not specified.
   * - Search and decode of one half
     - The search reads range bin 0's half first; its decode starts only after the search result is final, so range bin 0 is always decoded with the offsets that its own search found.
   * - Egress stall during a half swap
     - The decoder holds every stage, including the cube buffer read, and resumes without loss. The half being read passes to the ingress only after its last word has been read, so the ingress waits while the stall lasts.
   * - ``tlast`` errors on several ports on one beat
     - Every such port's STATUS bit is set (see ``tlast`` errors).
   * - Core reset and ring reset together
     - As after power-up.
   * - Ring frame during a ring reset
     - Dropped; nothing leaves on ``ring_out``.
