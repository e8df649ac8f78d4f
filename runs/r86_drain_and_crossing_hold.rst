Runs r86 to r88: the tlast drain limit, the crossing's hold word check and the survivor proofs
==============================================================================================

Two checks held the block to less than its documents promise: the testbench's drain limit after a ``tlast`` error, and nothing at all on the rule that the crossing's hold words stay still while the other clock loads them. These runs tighten the first, add a check of the second, and run the survivor proofs again with the two mutants that the new check catches taken out. No RTL, constraint or layout changed.

r86: the drain after a ``tlast`` error
--------------------------------------

Interface of mimo_dec, section ``tlast`` errors, allows at most 8 egress beats after the edge at which the join checks the erroneous beat, and at most 9 after the transfer of a beat that the join takes at once, two edges after its transfer. Before this run the testbench counted from the edge that transferred the erroneous beat on its own port and failed only beyond 16 beats, so any drain from 9 to 16 passed.

The testbench now counts from the edge at which the last of the four ports transferred the erroneous beat's index, which is the earliest edge from which the join can take it two edges later, and fails beyond 9 beats. The tlast run's erroneous beats meet a free cube half, so the join takes each at once. ``+drain_beats=N`` sets another limit, and ``make bench-drain-probe`` runs the tlast run with 8.

.. list-table:: tlast run, at dc94ee2
   :header-rows: 1

   * - Segment
     - Erroneous beat, ports
     - Egress beats after the transfer, 1.0 ns and 0.909 ns
   * - 0
     - 912, port 1
     - 9, 9
   * - 1
     - 1023, port 2
     - 9, 9
   * - 2
     - 1023, port 3
     - 9, 9
   * - 3
     - 612, ports 0 and 2
     - 0, 0 (after the core reset the egress had not started)

``make bench-drain-probe`` fails as it must: ``BENCH FAIL: 9 egress beats after the tlast error's transfer, limit 8 (at 2550.500 ns)``. All eleven runs of ``make bench`` pass at 1.0 ns.

r87: the crossing's hold words
------------------------------

The status hold word (``hold_tlast_error`` and ``hold_frame_offsets``, 20 bits) crosses from ``clk`` to ``ring_clk`` unsynchronized, and the configuration hold word (``hold_search_enable``, ``hold_shift``, ``hold_frame_last`` and ``hold_offsets``, 29 bits) the other way. The functional constraints bound each word's paths by one period of the clock that loads it. The specification, section Clocks, resets and modes, has each hold register change only when it captures, so that a reset never changes the data that the other side may be sampling, and keeps the status ack low for 32 core cycles so that the ring does not load a capture that a core reset interrupted.

``tests/cdc_hold/cdc_hold_check.sv`` is bound into ``mdec_config_cdc`` and holds that rule in time:

- a ``ring_clk`` edge that loads the ring's status copy (``ring_rst_n``, ``status_req`` and the synchronized status ack high) must come at least one ring period after the last change of the status hold word
- a ``clk`` edge that loads the core's copy (``rst_n``, ``config_req`` and the synchronized config ack high) must come at least one core period after the last change of the configuration hold word
- a change at the loading edge itself counts as 0 ns, in either order of the two events within the time step; the periods are measured from the previous edge of the same clock

It prints the loads that it judged and the least time before each kind, and ``tests/cdc_hold/cdc_hold.py`` fails a run that lacks that line or judged no load of either kind, so an unbound check cannot pass.

``tests/cdc_hold/cdc_hold_tb.sv`` runs the crossing alone with its four synchronizers: the core at ``+period_ns``, the ring at 10 ns from 3.3 ns, every data input random in every cycle of its clock, core resets of 1 to 40 cycles about every 300 core cycles and ring resets of 1 to 3 ring cycles about every 500 ring cycles, until 12,000 status loads. At 1.0 ns the two clocks keep one phase apart from the resets; at 0.909 ns the phase moves.

.. list-table:: make cdc-hold, cdc-hold-probe and cdc-hold-survivors, at cc0f22a
   :header-rows: 1
   :widths: 26 30 22 22

   * - Crossing
     - Change
     - 1.0 ns
     - 0.909 ns
   * - design
     - none
     - least 20.800 ns before a status load, 2.200 ns before a configuration load (12,000 and 13,537 loads)
     - 20.004 ns and 1.819 ns (12,000 and 13,540 loads)
   * - seed 4, number 17
     - status quiet counter restarts at 16
     - FAIL: status word changed 1.800 ns before a load
     - FAIL: 2.711 ns
   * - seed 4, number 103
     - status hold register of FRAME_OFFSETS loaded whenever no capture is made
     - FAIL: status word changed 0.800 ns before a load
     - FAIL: 0.584 ns
   * - planted (``config_raw_ack``)
     - the core loads its copy on the ring's ack itself rather than the synchronized ack
     - FAIL: configuration word changed 0.200 ns before a load
     - FAIL: 0.328 ns
   * - seed 2, number 19, and seed 4, number 18
     - status capture no longer waits for the ack to fall
     - pass, least 19.800 ns before a status load
     - pass, 19.095 ns
   * - seed 3, number 16
     - status quiet counter not cleared by a core reset
     - pass, least 20.800 ns
     - pass, 20.012 ns

The testbench's eleven runs on the RTL with the check bound (``make cdc-hold``) pass at both periods, with 31 to 249 status loads and as many configuration loads a run; the least times there are 23.486 ns before a status load and 1.841 ns before a configuration load. The same runs on copies of the RTL with one mutant each catch number 103 in six runs at 1.0 ns (workload, core_reset, tlast, config, scale, search) and four at 0.909 ns, and number 17 in none: their core resets are too few to land a capture in the window that the mutant opens. The crossing bench's random resets catch both at both periods.

Sign-off's mutants item builds every bench on a flat netlist of the RTL, in which ``mdec_config_cdc`` is no module, and Verilator builds a bind to a missing module without a message (a two-module file with such a bind built and ran, exit 0, no warning). As an extra bench in sign-off the check would therefore be skipped without a word, so it is not one, and a run of sign-off's mutants item with seed 4 would still count numbers 17 and 103 as survivors (not run again since r63).

r88: the survivor proofs
------------------------

``make mutant-proofs`` no longer lists seed 4's numbers 17 and 103. At 7bedbe7 it proved the same six as in r71 (seed 1, numbers 19 in part and 104; seed 2, numbers 7 and 95; seed 3, numbers 94 and 99) and failed with traces on seed 2, number 19, seed 4, number 18, and seed 3, number 16, so the target fails as it must while they stay open. They remain in the project's row ``mutant-survivors`` of signoff/pending.

What failed or went unchecked
-----------------------------

- The drain limit is checked for beats that the join takes at once, the tlast run's only kind. The 8 beats after the check of a beat that waits for another port or for a cube half are not checked by any run, since the testbench cannot see that edge at the ports.
- The hold word check runs on the RTL only: in the crossing bench, and in the testbench's runs through ``make cdc-hold``. It runs neither in sign-off's items (see above) nor on netlists, whose flat modules have no ``mdec_config_cdc``.
- The simulation has no delays and no metastability. The check measures from the edge that changes a hold word, so a path delay inside the constrained bound is taken as zero, and a synchronizer that settles late is not modelled.
- At 1.0 ns the crossing bench meets one phase between the clocks, set by the ring's 3.3 ns start; the 0.909 ns runs move through the phases.
- The three survivors that remain keep the rule and change only the time at which a status value reaches the ring, which the interface bounds only from above; no check separates them.
