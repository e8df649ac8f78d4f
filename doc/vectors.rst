Model vectors of mimo_dec
=========================

The block's expected behaviour at its data ports comes from a bit-exact Python model (``model/mimo_dec_model.py``). It computes the alignment search, the rotation, the Hadamard transform, the scaling and the egress beats exactly as the Interface of mimo_dec defines them. The generator ``model/gen_cases.py`` turns the model's output into vector files, one folder per testbench run, and the committed copy in ``tests/cases`` is what the testbench checks the RTL and the netlists against. In r05 the testbench ran on the RTL and on the synthesized and final netlists against these files, and every run passed.

The same vectors are part of the hand-off. They let a parent testbench check the block, its netlist or a model of it at the ports, without this repository's testbench.

Regenerating the vectors
------------------------

The generator needs Python 3 with NumPy and takes about ten seconds for all cases.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``make vectors``
     - every case in ``build/vectors/<case>/``, and ``build/vectors/SHA256SUMS`` with the checksum of every file
   * - ``make vectors VECTOR_CASES="lags scale"``
     - only the cases named
   * - ``python3 model/gen_cases.py --out DIR --case NAME``
     - the same from the command line. ``--case`` may be repeated, without it every case is written, and ``--quiet`` drops the summary lines.
   * - ``make cases``
     - every case in ``build/bench/cases``, compared with ``tests/cases``. The target fails if a single file differs.

``make vectors`` replaces the whole of ``build/vectors`` and never writes to ``tests/cases``. An unknown case name stops the generator with the list of valid names. Each run prints one line per case with the number of range bins in and out and, for each shift, the number of rounding ties and saturated samples that the case contains.

The random data have fixed seeds in the generator, so every run writes the same files, and there is no seed option. A new seed makes a new data set, which has to be committed to ``tests/cases`` together with the generator, because the testbench reads only that folder. The generator checks each data set as it builds it. The search must find every injected lag, every shift must meet rounding ties and saturated samples, and the close search decisions must turn on bit 32 of a TX term, on the sum over all four RX, on bit 9 of the Q row of each transceiver's fourth TX, or on an exact tie between two offsets.

.. list-table:: Data sets
   :header-rows: 1

   * - Data set
     - Seed
     - Range bins
     - Cases
   * - base: leakage at Doppler 0 with lags (1, 6, 10, 7), (4, 0, 5, 3), (13, 9, 2, 14), (6, 2, 3, 1) and (8, 15, 11, 12) on transceivers 0 to 3
     - 2001
     - 5
     - workload, backpressure, slow_port, core_reset, tlast, ring_reset, ring, config
   * - lags 3 and 11 on every transceiver
     - 2002
     - 3
     - lags
   * - random lags, one range bin with leakage from TX 0 alone and one silent transceiver
     - 2003
     - 8
     - scale
   * - close search decisions
     - 2004
     - 4
     - search
   * - a search decision on Q bit 9 of TX 4t + 3 (appended to the search case)
     - 2005
     - 1
     - search
   * - exact ties: every transceiver's winner and rival, 3 or 5 offsets apart, have the same energy, and the lower offset wins (appended to the search case)
     - 2006
     - 4
     - search

Cases
-----

Each case is the stimulus and the expected result of one testbench run of the same name. The configurations are given as CONTROL, FRAME_LAST and OFFSETS.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Case
     - Configurations
     - Run
   * - workload
     - 0x21, 1, 0xA35C (search on, shift 2, two range bins a frame)
     - every port valid and ``m_axis_tready`` high, with the throughput figures measured
   * - backpressure
     - as workload
     - egress stalls of 1 to 300 cycles and a random ``m_axis_tready``; at the first two frame ends two beats wait, so that each search starts with the decoder stalled for 39 cycles
   * - slow_port
     - as workload
     - each port in turn slow for a whole range bin
   * - core_reset
     - as workload
     - a core reset while the ports are at different fill levels and a beat waits on the egress, then the stream again from range bin 0
   * - tlast
     - as workload
     - ``tlast`` early, late, missing and on two ports at once, each followed by a core reset
   * - ring_reset
     - as workload, with the reset values listed as configuration 1, which no frame may use
     - a ring reset in mid-traffic, and the configuration written again before the next frame start
   * - ring
     - as workload
     - ring register accesses, writes to each register's address with one of bits 3 to 7 set, then one frame
   * - config
     - as workload, then 0x10, 1, 0xA35C (search off, shift 1) and 0x10, 1, 0x6E17
     - configuration writes in mid-frame, the last one near a frame start
   * - lags
     - 0x31, 1, 0xE295, then 0x31, 1, 0x1C6F
     - lags of 3 and 11, bit 3 taken from OFFSETS
   * - scale
     - shift 0 to 7, one range bin a frame, OFFSETS 0x8008
     - every shift, with rounding ties and saturation
   * - search
     - 0x31, 0, 0x8800 (a search on every range bin)
     - close search decisions and exact ties, nine frames of one range bin

The ring frames of the ring run and the traffic patterns (valid gaps, stalls, reset times) are made by the testbench itself and are not part of the vectors.

File formats
------------

Each case folder holds three text files, ``ingress.hex``, ``egress.hex`` and ``plan.hex``. Each begins with a comment line that names the generator, and the rest is hexadecimal, one item a line, as ``$readmemh`` reads it. Line numbers below count from 0 at the first line after the comment. A sample is 32 bits, with I in bits [15:0] and Q in bits [31:16], both two's complement.

Ingress
~~~~~~~

One line is one beat of all four ports, 129 hex digits:

.. list-table::
   :header-rows: 1

   * - Digits, left to right
     - Bits of the line
     - Contents
   * - 1
     - [515:512]
     - ``tlast`` of port t in bit 512 + t (F on beat 511 of a range bin, 0 elsewhere)
   * - 32
     - [511:384]
     - ``s3_axis_tdata``
   * - 32
     - [383:256]
     - ``s2_axis_tdata``
   * - 32
     - [255:128]
     - ``s1_axis_tdata``
   * - 32
     - [127:0]
     - ``s0_axis_tdata``

The range bins follow each other, 512 lines each, in the ports' beat order n = 128r + 4d + b (local RX r, Doppler bin d, beat b of the vector). For example, the line ``0cca71b4...`` that opens the workload case is beat 0 of range bin 0 with every ``tlast`` low, and ``s3_axis_tdata`` starts with ``cca71b42``. Wrong ``tlast`` values are not in this file, and the plan gives them as overrides.

Egress
~~~~~~

One line is one expected ``m_axis_tdata`` beat, 128 hex digits for bits [511:0], so TX 15 comes first and TX 0 last. The expected range bins follow each other, 512 lines each, in the egress order m = 32(4t + r) + d. ``m_axis_tlast`` is expected on the last beat of every range bin, and ``m_axis_tuser`` comes from the plan. A range bin that can be decoded in two ways, because a configuration write may or may not apply to its frame, is stored once for each.

Plan
~~~~

Each line is a record of eight hex words, the kind first and unused words 0. A line of zeros ends the plan.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Kind
     - Words after the kind
   * - 1
     - configuration: number, CONTROL, FRAME_LAST, OFFSETS
   * - 2
     - segment (a stream from a reset): number, first ingress line, ingress beats, egress beats
   * - 3
     - expected frame: segment, frame within the segment, configuration number, first egress line, beats, ``m_axis_tuser``
   * - 4
     - ``tlast`` override: segment, port, beat within the segment, value

The plan of the workload case reads:

.. code-block:: text

   1 0 21 1 a35c 0 0 0
   2 0 0 a00 a00 0 0 0
   3 0 0 0 0 400 f269 0
   3 0 1 0 400 400 e21d 0
   3 0 2 0 800 200 c378 0
   0 0 0 0 0 0 0 0

So configuration 0 is written before the run, segment 0 sends ingress lines 0 to 2,559 and expects 2,560 egress beats, and its frames 0, 1 and 2 start at egress lines 0, 1,024 and 2,048 with ``tuser`` 0xF269, 0xE21D and 0xC378. The last frame holds one range bin, because the stream ends there.

Where a frame has two records with different configuration numbers, either one is correct. This happens in the config case, where the last write lands close to a frame start.

How the testbench uses them
---------------------------

The testbench takes the case name from ``+test=NAME`` and reads the three files of ``tests/cases/NAME`` with ``$readmemh``. That folder is fixed, so the testbench always runs on the committed vectors, and ``make cases`` shows that the generator still writes exactly them. The testbench writes configuration 0 over the ring before it releases the core reset, writes the later configurations at points of its own run, and starts a new segment after each core reset. It drives port t from bits [128t+127:128t] of the segment's ingress lines, one line after the other at the port's own pace, with ``tlast`` from bit 512 + t unless an override names that port and beat.

On every egress transfer it compares ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` with the expected line of every frame record that is still possible. A record is possible if its configuration had been written before the frame's first beat was offered and had not been replaced by a later write that reached the core (200 ``clk`` cycles) before the frame could start. Records that differ drop out at the first beat where they differ, and the run fails when none is left. Its message names the segment, frame, range bin, beat, RX and Doppler bin, and shows up to three TX fields that differ. The comparison is four-state, so an unknown or floating bit fails as well. A run ends with ``BENCH PASS`` once every expected egress beat has been checked and the run's own checks have passed.

The runs also hold the ports to rules that need no vectors. While a beat waits, the egress keeps it unchanged, and the core_reset run lowers the reset pin while a beat waits, so that a reset taken before the synchronizer's two edges breaks this rule. While no beat is offered, ``m_axis_tuser`` shows the core's frame offsets one cycle late (Interface of mimo_dec, section Ports), so each value it shows between two beats must be the ``tuser`` of the beat before, 0 if a core reset came between, or of the beat after. After a core reset, ``tready`` rises within the configuration copy's bounds. After a ``tlast`` error at most 9 egress beats leave from the edge at which the last of the four ports transferred the erroneous beat, the bound that Interface of mimo_dec, section ``tlast`` errors, gives for a beat taken at once, as the tlast run's are; then the egress stops while every port takes beats.

``make bench`` runs all 11 cases in Verilator, and ``make bench-4state`` runs them in the four-state simulator.

Search clock gate
~~~~~~~~~~~~~~~~~

The search's clock gate (``u_gate_search``) opens at a frame start with the search enabled and closes at the edge where the offsets found become the frame's (specification, section Search schedule). Its clock reaches no port, and the main testbench may not reach inside the block, so ``tests/search_gate/search_gate_check.sv`` is bound into the gate's cell in every instance, and the instance whose path names ``u_gate_search.u_icg`` checks the gated clock against the testbench's own view of the stream:

- no edge while a range bin decodes, from the edge that takes its beat 0 to the edge that takes its beat 509
- no edge between range bins, nor before a frame start whose configuration has the search disabled
- before a frame start with the search enabled, one run of at least 266 edges without a pause (E + 9 to E + 274), ending at least 9 edges before beat 0 is taken

Edges at which the core is in reset are not judged, because the search's registers take their reset on this clock. Each run prints one line for each frame start it judged.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Where
     - Runs
   * - sign-off's coverage and mutants items
     - an extra bench of every configuration: the testbench with the check bound in, runs workload, config and tlast
   * - ``make search-gate``
     - all 11 runs in the simulator on the RTL and on the build's synthesized and final netlists, where ``tests/search_gate/search_gate_net.py`` finds the gate's cell by its instance name
   * - ``make search-gate-probe``
     - the same with the gate's enable tied high, in a copy of the RTL and of a netlist, where every run must fail

Sign-off's gate-level runs flatten each netlist into one module whose cells keep no instance names, so they run the main testbench alone and the check runs on the netlists through ``make search-gate``.

Vectors of ECO 1
----------------

ECO 1 lowers the scale stage's saturation limit from -32768 to -32767 (Interface of mimo_dec, section Scaling), so its build has cases of its own, committed as a patch to the base build's cases. The patches in ``eco/eco1`` apply with ``patch -p1`` to a copy of the project, and ``make eco1-src`` writes that copy to ``build/eco1_src``. The model patch sets the model's ECO 1 setting and adds limit vectors to the scale case, the cases patch holds the cases that the patched generator writes, and the bench patch makes the testbench read ``build/eco1_src/tests/cases`` from the project root, so that its runs keep their names.

Every case's egress file changes where a sample was -32768, which now reads -32767, and nothing else changes in it. The scale case also gains 96 vectors in each of its eight range bins, decoded at that range bin's shift and offsets. Together they put every Hadamard row, in I and in Q, at each of these values after the shift and rounding:

- exactly -32768, from an exact value and from a tie
- below -32768, at shifts 0 to 3 (no row reaches below -32768 at shift 4)
- exactly -32767
- 32767, and above it except for row 0 at shift 4, which cannot pass 32767

The vectors take Doppler bins 1 to 31 where no crafted vector lies, so the search and the rounding ties of the base data set stay as they were. The patched generator checks that every TX meets these values in every frame of the scale case. The ECO 1 testbench fails any run on an egress sample of -32768, and its scale run needs samples at -32767 and at 32767 in every frame.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Result
   * - ``make eco1-model-test``
     - the model tests in ``build/eco1_src``
   * - ``make eco1-cases``
     - the patched generator's cases, compared with those in ``build/eco1_src``
   * - ``make eco1-bench``
     - the ECO 1 testbench on the ECO 1 RTL, every run
   * - ``make eco1-bench-probe``
     - the ECO 1 testbench on the base RTL, which must fail its scale run on a sample of -32768
   * - ``make eco1-base-bench-probe``
     - the base testbench on the ECO 1 RTL, which must fail its scale run on a beat that differs only where -32768 was expected and -32767 came
   * - ``make eco1-test``
     - all of the above
