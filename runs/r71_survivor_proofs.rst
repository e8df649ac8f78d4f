Run r71: proofs for the eleven survivors of mutant seeds 1 to 4
===============================================================

Eleven mutants of seeds 1 to 4 survive the bench (record of runs r62 to r65, section Survivors and their tests). The equivalence checker pairs the two designs register by register, and each of these changes the next state of some register, so it cannot say whether an output ever differs. We built our own miters in Yosys and proved them with SBY, using ABC's property-directed reachability (``abc pdr``), which gives an unbounded answer or a trace. Yosys reads the RTL with ``read_slang``, as sign-off's mutants item does.

Each survivor is written as a change to one line of the RTL (``tests/mutant_proofs/mutants.py``), taken from sign-off's description in ``mutants/mutants.csv`` of ``build/signoff/mut_seedN``. Where the line sits in a generate loop, the change is limited to the iteration that sign-off's flat netlist ``mutated.v`` shows it in. ``prove.py`` copies the module with that change under the name ``<module>_mutant``, puts both into a miter and runs the proof. ``make mutant-proofs`` runs the eleven survivors and fails unless every one is proved. ``make mutant-proofs-probe`` requires each miter to fail on a change that does reach its outputs.

The miters
----------

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Miter
     - Modules in each copy
     - What the proof assumes
   * - ``config_cdc_miter``
     - ``mdec_config_cdc`` with its four synchronizers
     - Every data input is free at every step and shared by both copies. One step is half a core period. The ring clock can change at any step after it has been steady for 4 steps, so every ring clock whose high and low phases each last at least 2 core periods is covered, with any jitter, phase or slower period (the ring runs at 10 core periods at grade 1g0 and 11 at grade 1g1, 5 and 5.5 in each phase). Every register of both copies starts at 0, both resets are held until 3 rising edges of their own clock have passed, and after that each reset is a free input that can pulse at any step. The outputs (the configuration copy and the ring's status copy) are compared from the end of that first reset on.
   * - ``cube_miter``
     - ``mdec_cube`` and its clock gates, with one ``mdec_sequencer`` and the decoder clock gate shared by both copies
     - The sequencer's inputs and the write side (``write_half`` and its addresses) are free. Each macro is a stub: at an edge of its half's clock with ``ce_in`` it loads one bit of a free input on all 256 data bits, the same input for the same macro in both copies, and otherwise it holds. Two reads at the same edge therefore return the same word, and a read that only one copy makes leaves that macro's word different. The cube passes every data bit through the same selects, so one bit stands for the word. Writes are not modelled, because the mutants do not change any write pin. Registers start free, and the core reset is held for 3 edges and is free after that. The read register is compared only where it carries a read, at the edges where the sequencer's first side-band valid is set. Only such words reach the search and the egress.
   * - ``square_sum_miter``
     - ``mdec_square_sum``
     - No state. All 40 input bits are free, and the claim is that the mutant's sum equals the design's sum plus 2^12, modulo 2^40.

The configuration miter starts every register at 0 because the synchronizers and hold registers have no reset. With free starting values, the two copies could start apart and show differences that one chip cannot have (a first trial failed that way, through ``status_req`` before the first ring edge). The cube miter did not work from that start: with every register at 0 the decoder clock never ran, and the miter passed a mutant that the bench catches. It therefore starts from free values. The first two forms of the cube miter failed falsely on all three cube survivors. In the first, the stubs of the two copies were tied with Yosys's ``connect`` between their internal wires, and in the second to a port of the miter, both after ``prep``. By then ``prep`` had taken the stubs' undriven bit as undefined, so each copy read free words of its own. The ties now go in before ``prep``. The stubs' starting word was also lost when it was written as an ``initial`` block, and is now the declaration's value. A bounded check then saw no difference in 60 steps for seed 1, number 104, and still failed on the probe's mutant. The third form compared the read register at every edge of the decoder clock and failed on seed 2, number 7, at step 29 through a read made before the first reset. Such a read leaves a word that the decoder clock takes with no read in the read stage, which the pipeline's side-band marks invalid, so the comparison now follows that side-band.

Results
-------

The results below are from the final runs at afaa31e, mutant by mutant, and were the same from ``make mutant-proofs`` (2 min 29 s, failing on the five open survivors as it must) and ``make mutant-proofs-probe`` at 2e9ab79, on the RTL of the 1g0 base, which grade 1g1 shares. The derivative's sources differ from it only in ECO 1's scale stage, which none of these modules contains.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Seed, number
     - Mutant
     - Result
   * - 1, 19
     - bit 11 of ``x & z`` stuck at 1 in adder 4 of level 1 of TX 1's squarer
     - Partly proved. ``square_sum_miter`` proves that the mutant's sum is the design's plus 2^12 for every input (PASS in 5 s). It is still only argued, as in r62, that a constant 2^12 on every power of TX 1 leaves the offsets found unchanged. Every offset's energy rises by the same amount, and neither the 40-bit power nor the 44-bit energy can wrap.
   * - 1, 104; 2, 7; 3, 99
     - a half's read enable of group A or B held on, or taken from the other half
     - Proved equal (``cube_miter``, unbounded, each in 16 to 21 s with ABC's signal correspondence ahead of PDR). No read that only the mutant makes ever reaches a word that the read register takes while it carries a read, so the survivors change only the macros' pins and their half's clock.
   * - 2, 19; 4, 18
     - the status capture no longer waits for the status ack to fall
     - Not equal. The proof fails with a trace (steps 150 and 94). The mutant captures again in the core cycle after the ack rises. When the core's status changes in that cycle, the ring's FRAME_OFFSETS or STATUS holds the newer value until the next handshake. Still open. In the whole design a bench run would have to end a search in the cycle after a status ack. Even then the ring reads a value that the core had one cycle later, and the interface bounds the status latency only from above.
   * - 2, 95
     - the configuration hold register loaded whenever the ack is low
     - Proved equal (``config_cdc_miter``, unbounded, 16 s, for every ring period of at least 4 core periods). It is also proved with each ring phase down to 1 core period.
   * - 3, 94
     - the configuration hold register loaded on every ring edge
     - Proved equal (``config_cdc_miter``, unbounded, 17 s, for every ring period of at least 4 core periods). With each ring phase allowed down to 1 core period the proof fails at step 25: the hold register changes before the core has loaded it. This agrees with r62's reading that the design relies on the ring period being more than three core cycles.
   * - 3, 16
     - the status quiet counter not cleared by a core reset
     - Not equal (trace of 86 steps). The trace read pulses the core reset every few cycles. The design's quiet counter restarts at each pulse and never lets a capture happen, while the mutant's keeps counting and captures between two pulses. The ring's copy then changes earlier. Still open: in the whole design, the core's status is 0 after a core reset, so the earlier capture moves only the time at which the ring sees 0. r62 measured that time at 66.8 against 76.8 ns, and the interface gives no bound between the two.
   * - 4, 17
     - the status quiet counter restarting at 16
     - Not equal (trace of 87 steps). In the trace read, the mutant's counter starts at 16 after the reset, so it captures while the design's counter is still at 17, and the status input changes between that capture and the design's. Still open. The mutant waits 16 core cycles instead of 32 after every ack and every core reset, so its captures come sooner and the ring reads fresher values, each one a value that the core had. The guard is there so that the hold register does not change while the ring loads it after a short core reset, and only metastability, which neither the proof nor the bench models, would show that.
   * - 4, 103
     - the status hold register of FRAME_OFFSETS loaded whenever no capture is made
     - Not equal (trace of 86 steps). In the trace read, the mutant's hold register follows the core's status between captures, so the ring loads a value that the core's status took after the last capture. Still open, as r62 found: the ring reads newer offsets sooner, 12 to 30 ns after they change against 48 to 90 ns, and every reading is a value that the core really had. The interface allows both.

PDR's traces differ from run to run. The mechanisms described above come from the traces of earlier runs of the same configuration miter, which has not changed since aa7cd5e. The final runs failed on the same outputs.

The five mutants in the status crossing whose proofs fail all change when a status value reaches the ring. None of them changes which values the ring can read. The specification bounds that latency only from above, so we added no bench check, and these five stay listed misses with their traces. No survivor got a new test in this run, and the bench, cases and ECO 1's patches are unchanged. We did not rerun sign-off's bench item or ``signoff lock``.

Each miter fails on a change that does reach its outputs (``make mutant-proofs-probe``):

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Miter
     - Change
     - Result
   * - ``config_cdc_miter``
     - seed 1, number 91: ``config_load`` stuck at 0 (caught by the lags run)
     - FAIL, ``cfg_valid`` differs at step 33
   * - ``cube_miter``
     - seed 3, number 97: ``~read_group`` stuck at 0 in ``read_a``, on half 0 (caught by the lags run)
     - FAIL, the read register differs at step 13
   * - ``square_sum_miter``
     - the same adder as seed 1, number 19, with bit 12 stuck at 1 instead of bit 11 (a change of our own, not drawn by sign-off)
     - FAIL, the sum is not the design's plus 2^12

What failed or went unchecked
-----------------------------

- The configuration miter with the ring clock held steady for at least 10 steps (each phase at least 5 core periods) did not finish in 600 s for seed 2, number 19, or seed 2, number 95. The bound of 4 steps covers every longer phase, so it replaced that bound.
- The cube miter with full 256-bit words in the stubs had about 8,200 latches, and PDR alone had not finished after several minutes. One bit per macro and ABC's signal correspondence (``scorr``) ahead of PDR brought it to about 1,150.
- These proofs cover modules, with free inputs in place of the rest of the design, and they use the two models described above. A pass holds for the whole design under the same clock and start assumptions. A failure shows a trace of the module, which the rest of the design may never produce. That is why the status crossing's five failures are still open and not counted as differences at the ports.
- Where the proofs assume that every register starts at 0, or that each ring phase lasts at least 2 core periods, that is stated above. The behaviour of a synchronizer whose input changes at its clock edge (metastability) is not modelled.
- No new test was added for the five survivors whose proofs failed, so seeds 1 to 4 still catch 29, 28, 29 and 28 of 30 (r63).
