Design review
=============

The plan was reviewed before design work, against the requirements alone, by working concrete cases through it: normal operation, limits, errors and mode changes, and the area, pin, timing, clock and power budgets. Each finding below gives its failing case, its severity, the fix taken into the specification or the reason for none, and the test or run that covers it. Findings D1 and D2 come from a second reading of the plan, after the RTL had been started.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With TX j on row j, transceiver 0 leaks on TX 0 and 1 and lags by 1 chirp. Rows 0-3 depend only on p mod 4, so every offset gives the same energy and the search keeps 0. The same holds for transceiver 1. For any assignment, offsets o and o + 8 give equal energy.
     - high
     - Rows assigned by the code table, under which no rotation from 1 to 7 maps a transceiver's rows onto themselves. The search finds the lag modulo 8 and bit 3 comes from OFFSETS. Both inherent limits are in the specification.
     - Model tests ``test_every_lag_on_every_transceiver`` and ``test_natural_rows_are_blind``; bench run ``lags`` (lags 3 and 11 on every transceiver).
   * - R2
     - The kit's behavioural model of ``fakeram7_256x256`` ORs each write into the old word and starts as X: the first egress beat is X, and range bin 2 reads back the OR of range bins 0 and 2.
     - high
     - The project's own simulation model of the macro (a write replaces the word, X after an edge with ``ce_in`` low). The kit's LEF and Liberty stay in use.
     - SRAM model check ``make sram-model`` (one address written twice and read back, a read during a write, ``ce_in`` low); bench run ``workload``, which reaches range bin 2.
   * - R3
     - ``m_axis_tready`` low for one cycle: the read register holds while the macro's data is valid only in the cycle after the read, so the next beat is X or a vector is skipped. A stall of three cycles at the end of a range bin also lets the ingress write the half before its last read is taken.
     - high
     - While stalled, the macros of the half being read re-read the held address with ``ce_in`` high. A half passes to the ingress only after its last read has been taken.
     - Bench run ``backpressure`` (stalls of 1, 2, 3 and random cycles at every phase, across beat 511 and frame starts).
   * - R4
     - A capture 3 chirps late needs Z[p] = Y[(p + 13) mod 16] under the first rotation rule, so ``tuser`` showed 13, and an OFFSETS value of 3 mixed the TX outputs.
     - medium
     - The offset is the lag in chirps and Z[p] = Y[(p - o) mod 16]; odd transceivers rotate by (o + 8) mod 16 in the same direction.
     - Model tests ``test_lag_three_example`` and ``test_examples_of_the_interface``; bench run ``lags``.
   * - R5
     - With 4 range bins a frame and a search of about 265 cycles, the mean gap between range bins was about 578 cycles against a limit of 512, for a correct block.
     - medium
     - ``rangebin_cycles`` averages only gaps that end on a range bin other than 0, and ``search_cycles`` carries the search.
     - Bench run ``workload``: ``rangebin_cycles`` 512 and ``search_cycles`` 274 against 512 each, judged by sign-off's bench check.
   * - R6
     - Port 0 stalls while ports 1 to 3 run two beats ahead when a core reset flushes the buffers. After the reset the ports offer different beats and every later vector is mixed.
     - medium
     - The Doppler engine restarts every port at range bin 0 after a core reset (integration notes), and every port's ``tlast`` is checked against beat 511.
     - Bench runs ``core_reset`` (a core reset at different port fill levels) and ``tlast`` (early, late and missing on one port).
   * - R7
     - After power-up the configuration copy arrives 20 to 30 core cycles after reset ends, so a beat taken at once starts a frame with an unknown frame length and search enable.
     - medium
     - The copy resets with the core, and every ``tready`` stays low until the first complete copy has arrived.
     - Bench runs ``core_reset`` and ``ring_reset`` (ring access and ingress offered in the first cycle after each reset); four-state check ``make xprop`` on the RTL and the synthesized netlist.
   * - R8
     - ``rst_n`` falls 300 ps before an edge; with an asynchronous reset ``tready`` and ``tvalid`` fall inside the neighbours' setup windows, and a neighbour can count a beat that the block drops.
     - medium
     - Each reset is synchronized on both edges; the handshake outputs fall at the first edge of reset.
     - Bench runs ``core_reset`` and ``ring_reset`` (each reset alone in mid-traffic); sign-off's slack check on the port budgets.
   * - R9
     - The die centre lies inside the central region; made exclusive, the region pushes the clock root and the four gates 60 um or more off centre.
     - medium
     - The region binds its members and admits other cells. A script checks after placement that every rotation and Hadamard cell lies inside it.
     - Floorplan check ``make check-floorplan`` in CI and on the final layout.
   * - R10
     - At 8 lanes, 256 search decodes take 512 cycles and ``rangebin_cycles`` is 1,024 against 512.
     - low
     - At 8 lanes the search evaluates offsets 0 to 7 only, which gives the same result because E(o + 8) = E(o); the limits scale by 16 / LANES. The block is built at 16 lanes.
     - Model test ``test_energy_repeats_every_eight_offsets``; bench run ``workload``.
   * - R11
     - Counted from the ``clk`` pin, an insertion delay of about 300 ps leaves nothing of the ingress's 350 ps for ``tready``.
     - none as raised
     - Port budgets count from the mean clock arrival at the registers, so the insertion delay cancels; port registers must be clocked near that mean. The gate after the flop that an asynchronous reset would need is gone with R8.
     - Sign-off's slack check on the port budgets; the clock report's spread of port register arrivals against the mean.
   * - R12
     - The macro has only a typical Liberty view (218 ps access); scaled to SS it is about 300 ps, more than the 10% derate allows for.
     - low
     - The read stage is planned with about 300 ps, and every figure that rests on the typical view is marked as an estimate.
     - Routed timing of the read stage in the record of run r04.
   * - D1
     - All ports are in range bin 100 and port 0 asserts ``tlast`` at beat 300. If port 0 then drops beats through its next ``tlast`` and the ports resume together, port 0 supplies range bin 102 while the others supply 101; every later ``tlast`` falls on beat 511, so the mismatch is permanent and silent, and the next frame's range bin 0 is the wrong one.
     - high
     - On any ``tlast`` error the block sets the port's status bit, stops the decoder, and accepts and discards beats on every port until a core reset. The Doppler and angle engines restart at range bin 0 after it.
     - Bench run ``tlast``.
   * - D2
     - Frames run back to back and the shift changes from 0 to 4 during frame 0. If frame 1's first ingress beat is its start, up to 512 vectors of frame 0 get shift 4; if its first read is, the vectors still in the pipeline do. A frame length written from 4 to 512 makes the sequencer miss the end of frame 0, and frame 1 gets no search.
     - medium
     - Frame start is defined at the decoder: the previous frame's last vector enters the egress register first, then the configuration copy is applied and the search or decode of range bin 0 starts.
     - Bench run ``config`` (a configuration write in mid-frame).

Every test and check named above passed at RTL freeze. The model tests, testbench runs and the four-state, latency and SRAM model checks ran in ``make test``. The testbench runs ran again on the synthesized and final netlists, with the slack, clock and goal checks, in the whole sign-off run r05, and the floorplan check ran on its final layout. From run r08 on, sign-off's faults check also shows that the tests of the high-severity findings can fail: it plants the bug of R1 (TX j on row j), of R3 (a stalled read register that takes the next address) and of D1 (ports resynchronized after a ``tlast`` error) one at a time in a copy of the project, and each was caught by its bench run (``lags``, ``backpressure`` and ``tlast``), as was the SRAM model's OR-ing write (R2) by the SRAM model check and a central-region cell moved out (R9) by the floorplan check. No finding is open.

Release 1.1
-----------

Release 1.1 changed the clock structure (clock gates from register enables, a shorter LVT tree, the ring tree's match) and the layout sessions' corner order, not the RTL. The cases below were worked through against these changes and their runs (record "Runs r13 to r17"); each was found by a run or by working the case, not by a separate reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Synthesis ties the test enable of its 294 new gates low. In shift mode a gate whose register enable is low passes no clock, so its 16 registers hold and every chain through them shifts wrong data.
     - high
     - The scan swap moves each gate's test enable to ``scan_en``, as the RTL's four gates have it.
     - Scan shift check on the final netlist (all eight chains, every bit matched in r15's layout); fault ``scan_enable_cut``; equivalence with ``scan_en`` at 0.
   * - E2
     - Ring tree delayed to the core tree's mean at SS with RVT buffers: at FF the ring tree runs 25 ps ahead, and in shift mode ``hold_frame_last[0]`` to ``cfg_frame_last[0]`` misses hold by 0.6 ps (r13).
     - medium
     - LVT delay buffers, aimed 10 ps before the core tree at FF, so that both crossing directions keep hold margin and the ring tree stays close to the core tree at SS (r15: 312.6 against 313.2 ps).
     - Sign-off's slack check, hold in shift mode at FF: the crossings' data pins have at least +26.0 ps in r15 (``hold_frame_last[6]`` to ``cfg_frame_last[6]``; ``config_ack`` into the ring's synchronizer +26.5 ps).
   * - E3
     - FF libraries read first: the incremental timing-driven placement rebuilds the buffering of ten input ports and leaves ``ring_in_data[8]`` wired straight to logic, which breaks the port buffer rule (experiment e01).
     - medium
     - Each input port's net to its one buffer is kept untouched after port buffering; the buffer may still be sized.
     - Sign-off's electrical check (r14, r15).
   * - E4
     - The gates replace 4,313 multiplexers, so the netlist no longer fills the frozen outline to the 46% that sized it, and the floorplan check's utilization target fails although the outline is right.
     - low
     - The outline stays frozen; the check holds the die to it and reports the utilization (45.16%).
     - Floorplan check on the final layout; sign-off's outline goals.
   * - E5
     - The egress output registers and the ingress entries now sit behind synthesized gates, which add a gate's delay to their clock path, so the port registers could spread away from the mean arrival that the port budgets count from.
     - none as raised
     - The tree builder balances the gated branches against the rest; sign-off measured a spread of 13.0 ps against 50 ps (r15).
     - Sign-off's clocks check, port register spread at every corner.

Release 1.2
-----------

Release 1.2 adds speed grade 1g1, the same block at a core period of 0.909 ns, and lays out grade 1g0 again with the same RTL and flow. The cases below were found by the analysis of release 1.1's layout at the new period (record "Run r18"), by the runs that followed, and by two findings of the release 1.1 review (H1 and H2), which ask about the project's own checks rather than the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Scan chain 0 starts in the ring domain and passes to the core domain through the lockup latch. In functional mode its two scan inputs between ``clk`` and ``ring_clk`` had no crossing bound; at 1.0 GHz the clocks share edges, but at 0.909 ns the nearest edges lie 1 ps apart and the timer gives those paths about 1 ps (r18: -301.5 and -50.2 ps).
     - medium
     - Each path takes the crossing bounds of the other crossings: one period of the receiving clock and no hold across the clocks. Shift mode still checks hold on chain 0's first scan input, so the tree stage puts three delay buffers in front of it.
     - Sign-off's slack, exceptions and constrained checks in both grades (r21, r22), hold in shift mode at FF included.
   * - F2
     - At 0.909 ns the ingress keeps 259 ps of the period, and the hold buffers that repair places at the tree stage, in whole steps and on estimated wires, leave some ports with over 25 ps of FF hold and negative setup at SS (r20's 1g1 layout: -2.5 ps on ``s3_axis_tdata[97]``).
     - medium
     - After detailed routing the route stage extracts the wires and takes out the hold buffer nearest the register on each ingress path under 10 ps of setup slack, where 5 ps of hold slack remain.
     - Sign-off's slack check at 1g1 (r22); ``make hold-check`` on the 1g1 layout.
   * - F3
     - The bench's range-bin figure is a ceiling of a mean of times divided by the period. At 0.909 and 0.908 ns floating-point error reads a range bin of 512 cycles as 513, and the workload fails on the final netlist, so sign-off's power and IR checks could not run for 1g1.
     - low
     - 1g1's workload runs at 0.904 ns, 0.55% under the signed-off period, which counts more power, not less. The bench is unchanged.
     - Sign-off's power and IR checks at 1g1 (r22).
   * - H1
     - ``make hold-check`` bounded the layout's FF hold against sign-off's 20 worst endpoints by 10 ps, which would pass the SS-first sessions of release 1.0 (up to 9.6 ps optimistic); no run had shown it failing.
     - medium
     - The sign-off bound is 5 ps, from the measured agreement, and the two-corner session is held against FF alone within 1 ps on every register-to-register endpoint, which is what an SS-first session breaks (record "Run r19").
     - ``make hold-check-probe``: release 1.0's layout read SS first against r08 fails it.
   * - H2
     - Sign-off's comparison of the final netlist with the RTL left 140 of 8,428 registers (``u_search.power[*][5..39]``) on 64 random runs of 20,000 cycles: its proof engine could not match synthesis's radix-4 products with the RTL's multiply.
     - medium
     - The squarers are written as a carry-save tree in gates (``mdec_square_sum``), which synthesis keeps, so the comparison is a full proof (record "Run r20"), at 7% more cells.
     - Sign-off's rtl check in both grades (r21, r22): 8,428 of 8,428 registers proved.

Release 1.3
-----------

Release 1.3 puts spare cells into the base layers of both grades and makes ECO 1 (symmetric saturation) on them as a metal-only change. The plan for it was reviewed before the spare plan was fixed, and the findings of the release 1.2 review that were left open are closed here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Copying the changed registers' fan-in cones from the new netlist brings the shifter, rounding and compare of every scaled value, about 3,000 gates, against about 1,000 spares; a plan spread evenly gives the scale band only 15 to 20 4-input spares.
     - high
     - The ECO stage builds the patch on the base's own nets, found by register name and pin: seven gates a value, 224 at each grade. The spare plan is sized for three classes of fix, with a value kit of eight gates at each value of the scale, search and ingress registers (specification, section Spare cells).
     - The plan's derivation (r28); the ECO record's spare use by cluster (record "ECO 1"); sign-off's equiv and rtl items on the ECO layouts (r31, r32).
   * - P2
     - With the testbench locked, the bench fix and the ECO's cases would fail the lock; a lock item run on a patched copy would find the locked RTL changed.
     - high
     - The RTL is locked and the bench unlocked. Every configuration runs from the project root, and the ECO configurations name the patched sources in ``build/eco1_src`` through their own design file (``eco/eco1/design.json``).
     - Sign-off's lock item on all four configurations, in CI and in r29 to r32.
   * - P3
     - A spare flop added after global placement is neither a scan flop nor stitched, and a dont_touch flop stops the tree builder.
     - high
     - The plan has no spare flops (specification, section Spare cells, which says what a register fix would need). The patch keeps the scan input on the registers' QN nets, so the chains keep their order and length.
     - The scan shift simulation and the chain tracer on the ECO netlists; sign-off's frozen clock_tree item (r31, r32).
   * - P4
     - The router also reroutes neighbours and clock trunks, so about 500 new pin connections beside the egress registers could move the clock latency, skew and hold, and change every mask.
     - medium
     - Only the changed nets are routed, with every other net held as special wiring (record "Run r27"). A goal holds ``nets_rerouted`` to the stage's own count, and ``flow/check_eco_wires.py`` holds every clock net's wiring equal to the base's.
     - The goal in each ECO configuration (781 at 1g0, 786 at 1g1); the wiring check, with its fault ``clock_wire_moved`` and ``make eco-wires-probe``.
   * - P5
     - Without resizing or new buffers, a patch on distant spares adds three or four gate levels and long wires to the scale stage's paths; at 1g1 nothing could mend a miss.
     - high
     - The class-one fix was estimated at SS on placed trials before the plan was fixed (r28). The scale registers' inputs keep 37 to 43 ps, so the fix goes behind them, where over 500 ps remain; all spares are LVT and every cluster holds buffers.
     - Sign-off's slack on each ECO layout (r31, r32); worst setup through the patch +376.2 ps at 1g0 and +158.7 ps at 1g1 in the flow's extracted timing.
   * - F3
     - The bench's range-bin figure divided times by the period in floating point, so grade 1g1's workload ran at 0.904 ns instead of 0.909 ns. A second cause was found on the way: halving 0.909 ns gave two 455 ps phases, so the clock ran at 0.910 ns.
     - low
     - The bench counts cycles in integers, and its clock phases are whole picoseconds that add up to the period. Every workload now runs at its grade's signed-off period.
     - The fault ``rangebin_extra_cycle`` (one lost cycle per range bin fails the workload run with ``rangebin_cycles 513 exceeds 512``); sign-off's power check at 1g1 (r30, r32).
   * - M1
     - A mutant survived the bench: Q bit 9 of each transceiver's fourth own TX stuck at 1 at the search's squarer input (28 of 30 caught).
     - medium
     - A fifth range bin in the search case, generated with the model, on which that bit decides every transceiver's winner.
     - Sign-off's mutants item (r29 to r32); two model tests on the committed case. The search clock gate held open still survives and stays argued: the bench has no outcome to check it against.

What release 1.3 closed, and what stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed:

* P1 to P5, F3 and M1, as the table says.
* All four configurations passed their whole sign-off with ``--record`` (r29 to r32) and the release bars with ``--release`` (r33, r34, r37, r38).
* ``make signoff`` from a clean clone with an empty HOME rebuilt the base and ECO layouts of each grade with the same DEFs. Grade 1g0 passed both configurations in one make (r35); grade 1g1 passed the base, and its ECO passed in a second make in the same clone after a disk shortage had failed the faults item (r39).
* ``make hold-check`` on the four layouts held the layout's FF hold within 5 ps of sign-off's 20 worst endpoints (r36).
* A clean checkout ran the ECO's four-state reset check on the RTL before the patched sources were copied, so ``make signoff`` failed there in the first clean-clone run (r35, first attempt). The checks that read the patched sources now wait for the copy (commit 92c3081).

Open:

* Grade 1g1's base holds only +0.9 ps at FF (r30), and its ingress keeps 1.73 ps in the layout's FF timing of the ECO layout (r36). The base is never changed to suit the ECO, so the margin stands; the integration notes ask the parent to time the ingress flat at 1g1.
* The hold check's agreement with sign-off narrowed from 1.71 ps (release 1.2) to 3.26 to 4.03 ps on the four layouts of release 1.3, against a bound of 5 ps. Its cause was not traced.
* The spare plan has no flops, so a register fix is not metal-only (specification, section Spare cells).
* The search clock gate held open survives the mutants and stays argued.
* The ECO's route stage holds the clock nets' double spacing with keep-outs that sign-off's routing item does not check (record "Run r27").

Release 1.4
-----------

Release 1.4 lays the block out again, with ECO 1's function built in, in a compact outline at grade 1g0, with spare flops and a hold margin for integration, and closes the findings of the release 1.3 review. The plan for it was reviewed before the outline was derived (findings C1 to C5). The release 1.3 review's findings are named D1 to D6 below; they are not the first review's D1 and D2.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A first routed layout above 45,000 um2 frozen as a narrow area goal can never pass the locked maximum, so no further attempt and no release bar could pass.
     - high
     - The outline is frozen only after a routed layout met timing inside the locked area and aspect goals (r43, 44,945 um2, aspect 1.248); a layout above 45,000 um2 would have counted as an attempt.
     - The narrow goals in the derivative's configuration (die area 44,940 to 44,950 um2, aspect 1.24 to 1.26), sign-off's goals item in r51 and r52.
   * - C2
     - The locked list of open items (one row ``*``) copied into the project as its own list would stand open for every failure, and sign-off refuses a second list.
     - high
     - The locked row stays in the lock. The project keeps ``signoff/pending`` as its one list, empty at this release.
     - Sign-off's lock item on all five configurations (CI, r51).
   * - C3
     - The layout's timer reads up to 4.03 ps more FF hold than sign-off, so a 6 ps margin in its own report can be 2 ps in sign-off's.
     - medium
     - The 6 ps is judged on sign-off's FF hold reports in both modes, register to register. The layout's hold repair margin for the compact outline is 11 ps, 6 ps plus the largest agreement measured on release 1.3's layouts (4.95 ps at 1g1, r48).
     - ``make hold-check OUTLINE=compact`` on r51 (register to register +7.77 ps); the bound seen to fail on a planted report (r47).
   * - C4
     - The shared fault table and ``make signoff`` knew only the grade and the ECO, so the derivative's faults would have checked release 1.3's build, four bench faults would not have remade the derivative's patched sources, the cluster fault expected release 1.3's grid, and ``make signoff OUTLINE=compact`` would have run ECO 1 again.
     - medium
     - Every make command of the fault table passes ``OUTLINE=$outline`` (and the grade and ECO), each configuration names its own cluster and expected line, and ``make signoff OUTLINE=compact`` signs off the derivative alone.
     - Sign-off's faults item on the derivative: 15 of 15 (r51).
   * - C5
     - A ring node fix needs a ``ring_clk`` register; a ``clk`` spare flop would make an unsynchronized crossing, and moving its clock pin would change clock wiring.
     - low
     - Each cluster's spare flops take the clock of the registers around them: eight ``ring_clk`` flops in the four ring corner clusters, on chain 0 ahead of its lockup latch; a fix behind a clock gate uses an AO22 of the control kit as hold multiplexer.
     - The spare plan's record (r49, r50), the floorplan check's clock item, and the scan shift on the final netlist.
   * - D1
     - Grade 1g1's +0.9 and +1.5 ps of FF hold were set against the 4 to 6 ps that flat timing takes inside a block, but those endpoints are ingress port paths, whose hold is the parent's budget at the port.
     - medium
     - Sign-off's FF hold split by kind of path: register to register +6.85, +6.88, +8.04 and +8.04 ps on release 1.3's four layouts, and the worst port paths beside the parent's budget (minimum input delay 0 ps). The README and the integration notes give the split.
     - Runs r45 and r46; ``make hold-check`` reports the split on every layout.
   * - D2
     - The hold check's agreement with sign-off widened to 3.26 to 4.03 ps without a traced cause.
     - medium
     - Traced to the layout tool's parasitic extraction: with sign-off's parasitics the layout's timer agrees within 0.05 ps, and no setting of the layout's extraction closes the gap (r48). The layout's session cannot be mended there, so the derivative's hold repair margin carries the gap instead (C3). The bound stays at 5 ps.
     - Run r48; ``make hold-check OUTLINE=compact`` on r51 (agreement within 1.66 ps ps).
   * - D3
     - ``make signoff`` started sign-off's fault copies without knowing that the disk could hold them, and r39 lost its faults item.
     - medium
     - ``make signoff-level`` checks the free space against the run's need (copies at once times the size of one copy, plus 0.5 GB a fault) before anything else, and fails at once with both figures.
     - ``make signoff-disk-probe`` (need above the free space: fails before sign-off starts); the check's PASS line in r51, r52's disk need, and the clean-clone run r53 (``DISK PASS: need 20.8 GB, free 80.2 GB``).
   * - D4
     - The spare plan had no flops, so a fix that needs a register was not metal-only.
     - medium
     - 56 spare scan flops in the compact plan, stitched by location, ordinary sinks of the tree, D tied low (specification, section Spare cells).
     - The floorplan check's five flop items, each seen to fail on a planted DEF (r49); the faults ``spare_flop_off_chain`` and ``spare_flop_off_chain_netlist``; the scan shift on the final netlist.
   * - D5
     - The record of r27 named a person.
     - low
     - The record says that the route stage had only a stand-in patch at that run and points to the record of ECO 1, where the patch and the route stage ran together (r31, r32).
     - The record itself.
   * - D6
     - Sign-off's drc item drew the same fifth of the die's windows in every run.
     - low
     - Further seeds on the derivative's release layout and release 1.3's two ECO layouts until the draws covered at least 95% of each die.
     - ``make drc-draws`` and its probe (runs r55 to r57): 19 draws covered 63.8% of the derivative's windows, thirteen draws 60.3% and 59.7% of the ECO layouts, with no marker outside the stock rules. 95% was not reached, since the draws favour the windows with cells; the goal stays open.

What release 1.4 closed, and what stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed:

* C1 to C5 and the release 1.3 review's D1 to D5, as the table says. D6 is closed as far as the draws go (below).
* The derivative passed its whole sign-off with ``--record`` (r51) and its release bar with ``--release`` (r52), with every limit and goal of grade 1g0, release 1.3's three goals and its own outline.
* Release 1.3's four layouts rebuilt with the DEF md5 of r29 to r32 at the release commit (r54).
* The open items of release 1.3 on the hold check's agreement (traced, r48) and on spare flops (the compact plan has 56).

Open:

* Grade 1g1's base holds only +0.9 ps at FF (r30) on an ingress port path; register to register it keeps +8.04 ps (r45). The parent must meet the minimum input delay of 0 ps at the ingress.
* The layout's extraction reads up to about 5 ps more hold slack than sign-off's, and nothing in the layout's session mends it; the derivative's repair margin carries it.
* Release 1.3's spare plan has no flops; only the derivative's has.
* D6: further DRC draws covered 63.8% of the derivative's die and about 60% of each ECO layout's, not the 95% asked for (runs r55 to r57). It stands as a row of the project's own in signoff/pending.
* The search clock gate held open survives the mutants and stays argued.
* The ECO's route stage holds the clock nets' double spacing with keep-outs that sign-off's routing item does not check (record "Run r27").

Release 1.5
-----------

Release 1.5 changes no layout. It times the block flat in a parent against its models, gives the surviving mutant a test, draws further mutant seeds, and closes the findings of the release 1.4 review, named E1 to E6 below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Sign-off's rtl item counts 8,477 registers on the derivative, where release 1.3's 8,428 and the 56 spare flops make 8,484.
     - low
     - None needed. With scan off a spare flop's next state is its D, tied low, and in five clusters two or three spare flops share one tie net and one clock leaf, so the item counts each such group once: the 56 flops make 49 registers. The design's 8,402 flops, 298 clock gates and lockup latch are the same by name in both releases' netlists.
     - Run r66: the rtl item on the layouts of r31 and r51, and ``runs/register_census.py``, which fails on a spare flop off its tie net.
   * - E2
     - The open row of D6 had the key ``review:D6``, in the NAME:CHECK form of the sign-off command's own rows, where a row of the project's own takes a key without a colon.
     - low
     - The row's key is ``review-D6``, a key of the project's own; its figure and cause stay.
     - ``signoff lock`` and every sign-off run of release 1.5 read signoff/pending with the new key.
   * - E3
     - D6 asked for 95% of the derivative's DRC windows to be drawn; 19 draws had drawn 63.8%.
     - low
     - The derivative's draws continued on cores that the other runs left idle, to 95% or 50 draws, whichever came first.
     - Run r69 (``make drc-draws OUTLINE=compact``, seeds 19 to 29, and ``runs/drc_draws_union.py``): 30 draws covered 335 of the 456 windows (73.5%), with no marker outside the stock rules. 95% was not reached by the end of the release's runs; 121 windows are missing, 113 of them over or beside an SRAM, and at about four new windows a draw some 25 more draws would be needed. The row ``review-D6`` in signoff/pending keeps this figure.
   * - E4
     - The views' GDS changed its checksum on every rebuild, because the merged header carries the date of the merge.
     - low
     - The views step writes the hand-off GDS from the final GDS with every library and structure date set to 1970-01-01, checks that it equals the final GDS byte for byte apart from those dates, and the views note gives its md5. The final GDS and the layout stages are unchanged.
     - Run r70: two builds of the derivative's views gave md5 83be08bda8ee1ca9a98c2df7c3103c6e; the comparison's probe refuses three bad copies.
   * - E5
     - ``runs/power_groups.py`` stopped on layouts with spares, and the spare flops' clock power stood on r49's layout, before the plan was derived again.
     - low
     - Spare cells have a group of their own, and the spare flops a clock table over the whole tree. A register whose scan input is its only toggling data pin may read up to 100 ppm more and is counted; any other rise still stops the script. On r29's tables without spares the report is the old one byte for byte.
     - Run r67: 136.38 uW for the spare flops on r51's layout (59.36 uW at their clock pins, 77.01 uW their share of the tree), in the spare plan's record; the script's probes.
   * - E6
     - On the derivative the layout's timer reads up to 1.66 ps less FF hold than sign-off, where release 1.3's read about 4 ps more, while the derivative's repair target adds 4.95 ps for the old sign.
     - low
     - Traced with r48's method to the layout's extraction of the upper clock tree: per endpoint the sign follows the clock branch that crosses more trunk wire after the split, and the median over endpoints under 20 ps stays +0.41 ps, as in release 1.3. The allowance costs 101 hold buffers (7.68 um2) and buys 1.28 ps of sign-off's register-to-register FF hold (+7.77 against +6.49 ps on a scratch layout with a 6 ps margin). The flow is unchanged.
     - Run r68: ``make hold-trace`` on two endpoints of r51, ``runs/hold_margin_trial.sh`` and ``runs/hold_buffers.py``.

What release 1.5 closed, and what stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed:

* E1, E2, E4, E5 and E6, as the table says.
* The parent's flat timing, which the integration notes had left to the integrator: the models read within the 2 ps bound of flat timing at every port of the three current layouts, in both modes at SS and FF, and flat hold is at least +7.22 ps everywhere in the parents (runs r58 to r60). One model fault was found there and fixed at its cause (``scan_in[0]``'s setup in the functional models).
* The survivor of the default mutant draw, the search's clock gate held open, is caught by the search clock gate check (r64).

Open:

* E3, and with it D6: 73.5% of the derivative's DRC windows drawn in 30 draws, and about 60% of each release 1.3 ECO layout's (r56, r57, r69).
* Five survivors of mutant seeds 1 to 4, all in the status crossing, have neither a test nor a proof, and the squarer survivor's proof covers its sum alone (r71).
* The search clock gate check runs as an extra bench and in ``make search-gate``, not in the main bench or sign-off's gate-level runs, so the release bar still counts that mutant as a survivor.
* The ECO's route stage holds the clock nets' double spacing with keep-outs that sign-off's routing item does not check (record "Run r27").
