Runs r08 to r11: closure on the frozen outline, faults judged, release 1.0
==========================================================================

All four runs judge the layout of run r05 (RTL of a3ef493, final DEF md5 eb0c52ab3103a6943a016bb74d7fea76). No RTL, constraint or layout script changed after r05, so in the working tree no stage was rebuilt: the stamps of every layout stage still matched their inputs. The clean clones of r10 and r11 rebuilt every stage from synthesis and reached the same DEF. What changed is what judges the layout: the limits, the testbench, the sign-off configuration, the views and the documents.

What changed since r05
----------------------

- Limits: the frozen outline is a goal, with the die's area between 63,400 and 63,470 um2 and its aspect (width over height) between 1.59 and 1.61. The layout has 63,463 um2 and 1.598.
- Specification, Alignment search, Search schedule: the search and frame start to the clock edge, so that a frame costs exactly 274 cycles more than its range bins.
- Testbench: every frame boundary of the workload, lags, scale and search runs must show exactly 274 cycles, and the search run reads FRAME_OFFSETS across each frame start. The survivor "energy_valid stuck at 1" of r05 now fails four runs (frames of 265 and 271 cycles), which was seen by simulating that change on a copy of the RTL.
- Sign-off configuration: eleven ``[[fault]]`` entries, each a deliberate bug in a copy of the project (patches and damage scripts in ``tests/faults``):

  .. list-table::
     :header-rows: 1

     * - Fault
       - Check it must fail
       - What the check printed in r08
     * - ``central_cell_moved``
       - floorplan and scan targets
       - every rotation and Hadamard cell inside the central region (1 outside
     * - ``scan_enable_cut``
       - scan shift simulation
       - SCAN FAIL
     * - ``error_stop_without_reset``
       - four-state reset
       - XPROP FAIL: a control output was unknown after reset
     * - ``egress_stages``
       - latency
       - LATENCY FAIL: 9 cycles from read to egress, limit 8
     * - ``sram_or_write``
       - SRAM model (finding R2)
       - word written twice
     * - ``abstract_pin_dropped``
       - views: abstract against the netlist
       - 1 missing from the abstract ['ring_out_valid']
     * - ``model_cell_renamed``
       - views: model read-back
       - VIEWS FAIL: build/views/mimo_dec_slow.lib does not read back
     * - ``final_gate_changed``
       - equivalence of the final netlist
       - EQUIV FAIL: build/final/mimo_dec.v differs from the RTL
     * - ``natural_rows``
       - finding R1, bench run ``lags``
       - expected tuser b3b3 at the first beat
     * - ``stall_without_reread``
       - finding R3, bench run ``backpressure``
       - wrong word at beat 8 of range bin 0
     * - ``tlast_resync``
       - finding D1, bench run ``tlast``
       - m_axis_tvalid high in the error stop

- Hand-off views (``make views``): shift-mode timing models at SS and FF, the reset pins' setup no looser than the block's bound, the views' checks run again by ``make views-check``, and the views note. Hold at FF was measured in FF-alone and two-corner sessions (run record "Hold at FF on the r05 layout: XOR2 and XNOR2 arcs, and the ingress").

r08: whole sign-off with --record
---------------------------------

``signoff run signoff/mimo_dec.toml --record`` at commit 4de2b29, 26 minutes: **SIGNOFF PASS**, 29 checks passed; frozen, antenna, rebuilt and levels had nothing to judge, and record wrote its 16 figures to ``signoff.csv`` (committed at fbc5166) instead of comparing them. Excerpt: ``r08_signoff_excerpt.txt``.

- faults: 11 of 11 caught, 106 s.
- goals: 6 of 6, with the frozen outline's four bounds.
- mutants: 29 of 30 caught (96.7%, bar 85%), and 20 of 20 in control logic (bar 70%), against 29 of 30 and 19 of 20 in r05. The one survivor holds the search's clock gate open (below).
- coverage: 100% of lines (414), 99.0% of branches (193 of 195).
- Timing, clocks, power, IR drop, DRC and LVS gave the figures of r05, as the layout is the same: setup +56.2 ps at SS, hold +5.7 ps at FF (func and shift), skew 59.2 ps, port register spread 9.9 ps, power 84.4 mW at TT (SRAM 53.8 mW), IR drop 1.61%, DRC 0 on its 128 windows, LVS pass.

The survivor
~~~~~~~~~~~~

Mutant 10 ties the enable of the search's clock gate to 1, so the search's registers are clocked in every cycle. Outside a search, the search takes no valid input, so its sums, its best offsets and its done flag keep their values; a core reset opens the gate in both designs. The one place where the two differ at a port is a ``tlast`` error stop that falls within the 9 edges between the issue of the search's last read (E + 264 in the specification's Search schedule) and its last compare (E + 273): the real block freezes the search and FRAME_OFFSETS keeps the previous frame's offsets until the core reset, while the mutant lets the reads still in the pipeline finish the search and take the new offsets. The search run's FRAME_OFFSETS check, which reads the register across every frame start, was the test tried against it; the mutant passes it, since it changes nothing when no stop comes. To catch it, a run would have to place a stop to the edge inside that window, and the ports give the bench no way to do so: the stop takes effect when the join pops the word with the wrong ``tlast``, which the specification does not tie to an edge. The testbench may not reach inside the design. The mutant stays as a listed weakness.

r09: release bars
-----------------

``signoff run signoff/mimo_dec.toml --release`` at fbc5166, 31 minutes: **SIGNOFF PASS**, 30 checks passed, record among them (its 18 figures within their bounds of ``signoff.csv``); frozen, antenna, rebuilt and levels had nothing to judge. The figures equal r08's. Excerpt: ``r09_signoff_excerpt.txt``.

r10: make signoff from a clean clone, failed
--------------------------------------------

``make signoff`` from a clean clone of fbc5166 with an empty HOME, 33 minutes. Synthesis to GDS rebuilt the final DEF with the checksum of r05 (eb0c52ab3103a6943a016bb74d7fea76), and the project's checks passed (scan shift, four-state reset, latency, equivalence of the final netlist, floorplan targets, port registers within 10.2 ps of their clock's mean). Sign-off ended **SIGNOFF FAIL**: 28 checks passed and faults failed, 9 of 11. The two faults on the hand-off views could not run their check on the clean copy, because ``make signoff`` did not build ``build/views``; in the working tree the views had been built by hand. Lock was not applicable, since a clone outside the project tree has no locked files to compare. Excerpt: ``r10_signoff_excerpt.txt``.

The fix (d9c571a) makes ``make signoff`` build the views before the sign-off command. On r10's clone, ``make views`` and then ``--only faults`` caught all 11.

r11: make signoff from a clean clone
------------------------------------

``make signoff`` from a clean clone of d9c571a with an empty HOME, 26 minutes: synthesis to GDS, the project's checks, the views and their probes (28 caught), the final netlist's equivalence and the whole sign-off. The final DEF again had the checksum eb0c52ab3103a6943a016bb74d7fea76, and sign-off ended **SIGNOFF PASS**: 29 checks passed, faults 11 of 11 and record 18 of 18 among them; lock, frozen, antenna, rebuilt and levels had nothing to judge. Excerpt: ``r11_signoff_excerpt.txt``.
