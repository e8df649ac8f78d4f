Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS setup, SS (ps)
     - TNS (ps)
     - Hold, worst corner (ps)
     - Overflow
     - DRC
     - Area (um2, cells and macros)
   * - r01 first placement
     - placement
     - -66.8
     - -3,805.8
     - -5.6 (FF, ideal clocks)
     - -
     - -
     - 28,241
   * - r01 after fixes
     - placement
     - +39.7
     - 0
     - -3.2 (FF, ideal clocks)
     - -
     - -
     - 29,258
   * - r02 first layout, whole sign-off
     - GDS
     - +28.0
     - 0
     - -0.6 (shift, FF)
     - 0
     - 1,495
     - 29,708
   * - r03 second layout, sign-off of 17 checks
     - GDS
     - +56.2
     - 0
     - +5.7 (func and shift)
     - 0
     - 0
     - 29,695
   * - r04 layout rebuilt on the current RTL, whole sign-off
     - GDS
     - +56.2
     - 0
     - +5.7 (func and shift)
     - 0
     - 0
     - 29,695
   * - r05 open-items list cleared, whole sign-off: SIGNOFF PASS
     - GDS
     - +56.2
     - 0
     - +5.7 (func and shift)
     - 0
     - 0
     - 29,695
   * - r06 release bars (--release), whole sign-off: SIGNOFF PASS
     - GDS
     - +56.2
     - 0
     - +5.7 (func and shift)
     - 0
     - 0
     - 29,695
   * - r07 make signoff from a clean checkout: SIGNOFF PASS
     - GDS
     - +56.2
     - 0
     - +5.7 (func and shift)
     - 0
     - 0
     - 29,695
   * - r08 frozen-outline goals, faults and the schedule tests, whole sign-off with --record: SIGNOFF PASS
     - GDS
     - +56.2
     - 0
     - +5.7 (func and shift)
     - 0
     - 0
     - 29,695
   * - r09 release bars (--release) at fbc5166: SIGNOFF PASS
     - GDS
     - +56.2
     - 0
     - +5.7 (func and shift)
     - 0
     - 0
     - 29,695
   * - r10 make signoff from a clean clone of fbc5166: SIGNOFF FAIL (faults 9 of 11, views not built)
     - GDS
     - +56.2
     - 0
     - +5.7 (func and shift)
     - 0
     - 0
     - 29,695
   * - r11 make signoff from a clean clone of d9c571a: SIGNOFF PASS
     - GDS
     - +56.2
     - 0
     - +5.7 (func and shift)
     - 0
     - 0
     - 29,695

Setup and hold of r02 to r11 are sign-off's figures, from extracted parasitics with 5% derates; r01's are the placer's. Figures that involve the SRAM read paths rest on the macro's typical-only Liberty view and are estimates.

Both layouts were built on the RTL of a3ef493. r04's came from the flow of 143e2a6; rebuilt with the flow of 1e87b4f (frozen outline, a corner switch in the setup script), it gave the same DEF and netlist checksums, and r05 ran on that rebuild. Records: ``r01_first_placement.rst``, ``r02_first_signoff.rst``, ``r04_rebuild_signoff.rst`` (r04 and r05). The excerpts of r04 and r05 were written by ``excerpt.py`` from each run's report.json; those of r02 and r03 predate it. ``signoff.csv`` holds the figures recorded by r04, against which r05's record check compared its own.

r06 ran the whole sign-off with ``--release`` at 9e1fca2 on the r05 layout and passed (excerpt ``r06_signoff_excerpt.txt``). r07 is ``make signoff`` from a clean clone of b40fcb5 with an empty HOME: synthesis to GDS, the project's checks, the final netlist's equivalence and the whole sign-off, in 29 minutes (excerpt ``r07_signoff_excerpt.txt``). Its final DEF had the same checksum as r05's, and it passed with lock not applicable, since a clone outside the project tree has no locked files to compare.

Sign-off's DRC checks 128 of the die's 640 windows in each run. On the r05 layout it was run again with ``--only drc`` and seeds 1 to 12, each a new draw. All 13 draws passed with no violation outside the stock rule classes. Together they checked 331 of the 640 windows (51.7%), as counted by ``drc_windows.py`` from the window clips, so about half of the die has never been checked by the deck.

r08 ran the whole sign-off with ``--record`` at 4de2b29 on the r05 layout, with the frozen outline among the goals, eleven deliberate faults judged, and the testbench's checks of the search schedule; it passed with faults 11 of 11 and mutants 29 of 30 (control 20 of 20). Its figures are the ones now in ``signoff.csv``. Record: ``r08_closure_release.rst`` (r08 to r11); excerpt ``r08_signoff_excerpt.txt``. The hold measurement on the r05 layout, and experiment e01 (the layout rebuilt with the FF libraries read first, not taken), are in ``hold_r05.rst``.

r09 ran the whole sign-off with ``--release`` at fbc5166 and passed with 30 checks, record included. r10, ``make signoff`` from a clean clone of fbc5166, rebuilt the same DEF but failed two faults, whose view check could not run on the clean copy because the recipe did not build the views; d9c571a builds them first, and r11 is the same procedure at d9c571a. Excerpts: ``r09_signoff_excerpt.txt``, ``r10_signoff_excerpt.txt``, ``r11_signoff_excerpt.txt``.

Release 1.1
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - clock_latency_ns
     - clock_skew_ns
     - Logic and clock power, TT (mW)
     - WNS setup, SS (ps)
     - Hold, worst corner (ps)
     - Area (um2, cells and macros)
     - Verdict
   * - r12 analysis of r05/r08 (clock stages, power by group)
     - r05
     - 0.412
     - 0.059
     - 30.62
     - +56.2
     - +5.7 (FF)
     - 29,695
     - (analysis)
   * - r13 power, slack, electrical, clocks
     - L1: gates, LVT tree, ring matched at SS
     - 0.311
     - 0.044
     - 26.12
     - +42.7
     - -0.6 (FF, shift)
     - 
     - slack failed; not taken
   * - r14 power, slack, electrical, clocks
     - L5: FF read first, port nets kept, ring 10 ps before clk at FF
     - 0.324
     - 0.045
     - 26.01
     - +35.3
     - +9.6 (FF)
     - 
     - four checks passed; not taken
   * - r15 whole sign-off with --record at 620fee2
     - L6: trunk behind the root buffer (release 1.1)
     - 0.313
     - 0.042
     - 26.06
     - +41.9
     - +9.7 (FF)
     - 29,043
     - SIGNOFF PASS
   * - r16 release bars (--release) at 2f001c3
     - L6
     - 0.313
     - 0.042
     - 26.06
     - +41.9
     - +9.7 (FF)
     - 29,043
     - SIGNOFF PASS
   * - r17 make signoff from a clean clone of 11b08ef
     - L6, rebuilt
     - 0.313
     - 0.042
     - 26.06
     - +41.9
     - +9.7 (FF)
     - 29,043
     - SIGNOFF PASS (lock not applicable outside the project tree)

Record: ``r13_release_1_1.rst`` (r13 to r17, with the layouts L1 to L6 and the trials at the tree stage); analysis ``r12_clock_power_analysis.rst``. Layouts L2 to L4 were judged by the flow's own timer only, and are in the record. Excerpts ``r15_signoff_excerpt.txt``, ``r16_signoff_excerpt.txt`` and ``r17_signoff_excerpt.txt``.


Release 1.2
-----------

Grade 1g0 runs at 1.0 GHz (``signoff/mimo_dec.toml``), grade 1g1 at 1.1 GHz (``signoff/mimo_dec_1g1.toml``, logic and clock power goal 30.3 mW). Area is the final stage's design area (``build/final/summary.rpt``, ``build/1g1/final/summary.rpt``).

.. list-table::
   :header-rows: 1

   * - Run
     - Grade, layout
     - clock_latency_ns
     - clock_skew_ns
     - Logic and clock power, TT (mW)
     - WNS setup, SS (ps)
     - Hold, worst corner (ps)
     - Area (um2, cells and macros)
     - Verdict
   * - r18 release 1.1's layout at 0.909 ns: slack, clocks, electrical, constrained, exceptions, sdc
     - 1g1, release 1.1 (L6)
     - 
     - 
     - 
     - -301.5
     - +9.7 (FF)
     - 
     - slack failed (analysis)
   * - r18 t1: timing checks
     - 1g1, flow unchanged, RTL a3ef493
     - 0.297
     - 0.035
     - 29.03 (workload at 0.904 ns)
     - +8.7
     - +8.9 (FF)
     - 29,360
     - timing passed; not taken (RTL changed since)
   * - r18 t1: slack, clocks, electrical
     - 1g0, with the crossing bounds, RTL a3ef493
     - 0.292
     - 0.037
     - 25.77
     - +41.3
     - +8.7 (FF)
     - 29,108
     - passed (a whole run failed only record); not taken
   * - r20 rtl, function and power checks
     - 1g0 and 1g1, squarers in gates
     - 
     - 
     - 26.23 (1g0)
     - -2.2 at 1g1 (flow's timer)
     - 
     - 29,443 (1g0), 29,684 (1g1)
     - rtl: full proof at both grades
   * - r21 whole sign-off with --record at 2a71291
     - 1g0, release 1.2
     - 0.314
     - 0.045
     - 26.23
     - +47.3
     - +8.1 (FF)
     - 29,443
     - SIGNOFF PASS
   * - r22 whole sign-off with --record at 2a71291
     - 1g1, release 1.2 (195 ingress hold buffers trimmed)
     - 0.295
     - 0.037
     - 29.71 (workload at 0.904 ns)
     - +8.4
     - +3.9 (FF)
     - 29,667
     - SIGNOFF PASS
   * - r23 release bars (--release) at 5701e89
     - 1g0, release 1.2
     - 0.314
     - 0.045
     - 26.23
     - +47.3
     - +8.1 (FF)
     - 29,443
     - SIGNOFF PASS (30 checks, record 19 of 19)
   * - r24 release bars (--release) at 5701e89
     - 1g1, release 1.2
     - 0.295
     - 0.037
     - 29.71 (workload at 0.904 ns)
     - +8.4
     - +3.9 (FF)
     - 29,667
     - SIGNOFF PASS (30 checks, record 19 of 19)
   * - r25 make signoff from a clean clone of 5701e89
     - 1g0, rebuilt
     - 0.314
     - 0.045
     - 26.23
     - +47.3
     - +8.1 (FF)
     - 29,443
     - SIGNOFF PASS, the same DEF, 25 min 30 s (lock not applicable outside the project tree)
   * - r26 make signoff GRADE=1g1 from a clean clone of 5701e89
     - 1g1, rebuilt
     - 0.295
     - 0.037
     - 29.71 (workload at 0.904 ns)
     - +8.4
     - +3.9 (FF)
     - 29,667
     - SIGNOFF PASS, the same DEF, 19 min 31 s (lock not applicable outside the project tree)

Records: ``r18_speed_grade_analysis.rst`` (r18 and the first layouts t1 and t2), ``r19_hold_check_bound.rst``, ``r20_rtl_proof.rst``. Excerpts ``r21_signoff_excerpt.txt`` to ``r26_signoff_excerpt.txt``. The 1g1 power figures of r18 t1 come from a power run on that layout with the 0.904 ns workload (the whole run on it, before the workload was set, failed power, IR, goals and record).

r20 ran sign-off's RTL comparison, with power and the function checks at 1g0, on layouts of d42254d and of f9d8dd2 at both speed grades. With the search's squarers written in gates the comparison proves all 8,428 registers, and at 1g1 the layout misses setup by 2.2 ps at the ingress ports. Record: "Run r20: a full proof of the RTL comparison at the search's squarers".

r26 is the third clean clone of 5701e89 at 1g1. The first attempt was stopped by the machine running out of memory, with three sign-off runs at once, after sign-off's gatesim item; the second lost all eleven faults when the disk holding the faults' project copies filled up. Both had rebuilt the same DEF; the third ran alone.

Release 1.3
-----------

Base layouts with spare cells at both grades, and ECO 1 on them (``signoff/mimo_dec_eco.toml``, ``signoff/mimo_dec_1g1_eco.toml``). Figures are sign-off's, from each run's report.json; excerpts ``r29_signoff_excerpt.txt`` to ``r39_signoff_excerpt.txt`` (r36's is ``r36_hold_check.txt``).

.. list-table::
   :header-rows: 1

   * - Run
     - Grade, layout
     - clock_latency_ns
     - clock_skew_ns
     - Logic and clock power, TT (mW)
     - WNS setup, SS (ps)
     - Hold, worst corner (ps)
     - Verdict
   * - r27 ECO routing on release 1.2's 1g0 layout, 703 stand-in nets
     - 1g0, release 1.2
     -
     -
     -
     -
     -
     - 0 router violations, 0 DRC, no clock net changed (record r27)
   * - r28 spare plan and estimate on placed trials
     - both, placed
     -
     -
     -
     - +15.8 and +18.0 at placement
     -
     - plan fixed (record r28)
   * - r29 whole sign-off with --record at cc818da
     - 1g0 base
     - 0.312
     - 0.040
     - 26.71
     - +44.0
     - +6.9 (FF)
     - SIGNOFF PASS, 29 checks
   * - r30 whole sign-off with --record at cc818da
     - 1g1 base
     - 0.293
     - 0.035
     - 29.39
     - +19.8
     - +0.9 (FF)
     - SIGNOFF PASS, 29 checks
   * - r31 first attempt, at cc818da
     - 1g0 ECO, chain through the patch
     -
     -
     -
     - +44.0
     - +6.9
     - SIGNOFF FAIL: faults (the chain tracers failed on the clean copy, two faults not caught with ECO set)
   * - r31 second attempt, at a26b78b
     - 1g0 ECO, one value behind hold buffers
     -
     -
     -
     -
     -
     - stopped after equiv, rtl and gatesim failed on ``u_egress.m_axis_tdata[400]``
   * - r32 first run, at a26b78b
     - 1g1 ECO of a26b78b
     - 0.293
     - 0.035
     - 29.61
     - +19.7
     - +1.7 (FF)
     - SIGNOFF PASS, 30 checks; not taken, since 7a7487e changed the patch script
   * - r31 whole sign-off with --record at 7a7487e
     - 1g0 ECO 1
     - 0.312
     - 0.040
     - 26.89
     - +44.0
     - +6.9 (FF)
     - SIGNOFF PASS, 30 checks; nets rerouted 781, cells added 0, moved 0
   * - r32 whole sign-off with --record at 7a7487e
     - 1g1 ECO 1
     - 0.293
     - 0.035
     - 29.61
     - +19.9
     - +1.5 (FF)
     - SIGNOFF PASS, 30 checks; nets rerouted 786, cells added 0, moved 0
   * - r33 release bars (--release) at 037a3f7
     - 1g0 ECO 1, layout of r31
     - 0.312
     - 0.040
     - 26.89
     - +44.0
     - +6.9 (FF)
     - SIGNOFF PASS, 31 checks, record 19 of 19
   * - r34 release bars (--release) at a09c819
     - 1g0 base, layout of r29
     - 0.312
     - 0.040
     - 26.71
     - +44.0
     - +6.9 (FF)
     - SIGNOFF PASS, 30 checks, record 19 of 19
   * - r35 first attempt: make signoff from a clean clone of a09c819, empty HOME
     - 1g0 base and ECO 1, rebuilt
     - 0.312
     - 0.040
     - 26.71 and 26.89
     - +44.0
     - +6.9 (FF)
     - base SIGNOFF PASS (29 checks; lock not applicable outside the project tree) on the DEF of r29; the ECO rebuilt the DEF of r31, but its four-state reset check on the RTL ran before the patched sources existed (fixed at 92c3081), and sign-off's faults could not copy the clone for lack of disk, with a second sign-off run beside it
   * - r35 second attempt, clean clone of 92c3081
     - 1g0 base and ECO 1, rebuilt
     - 0.312
     - 0.040
     - 26.71 and 26.89
     - +44.0
     - +6.9 (FF)
     - SIGNOFF PASS for both configurations (29 and 30 checks) on the DEFs of r29 and r31, but make failed: the ECO's four-state reset check on the netlist ran before the ECO's synthesis (fixed at d998c55)
   * - r39 first attempt, clean clone of 92c3081
     - 1g1 base and ECO 1, rebuilt
     - 0.293
     - 0.035
     - 29.39 and 29.61
     - +19.8 and +19.9
     - +0.9 and +1.5 (FF)
     - base SIGNOFF PASS (29 checks) on the DEF of r30; the ECO rebuilt the DEF of r32 and failed sign-off's faults (12 of 15 could not copy the clone for lack of disk, beside r35's second attempt) and make's four-state reset check on the netlist, as r35's second attempt did
   * - r35 make signoff from a clean clone of d998c55, empty HOME
     - 1g0 base and ECO 1, rebuilt
     - 0.312
     - 0.040
     - 26.71 and 26.89
     - +44.0
     - +6.9 (FF)
     - SIGNOFF PASS for both configurations (29 and 30 checks; lock not applicable outside the project tree) on the DEFs of r29 and r31, make exit 0, 50 min 24 s (``r35_signoff_excerpt.txt``)
   * - r36 make hold-check on the four layouts, at a09c819
     - 1g0 and 1g1, base and ECO 1
     -
     -
     -
     -
     - +7.7, +7.3, +2.6 and +2.6 (layout, FF)
     - HOLD-CHECK PASS on all four: within 4.03, 3.99, 3.86 and 3.26 ps of sign-off's 20 worst FF hold endpoints (bound 5 ps), register-to-register none differ from FF alone (``r36_hold_check.txt``)
   * - r37 release bars (--release) at a09c819
     - 1g1 base, layout of r30
     - 0.293
     - 0.035
     - 29.39
     - +19.8
     - +0.9 (FF)
     - SIGNOFF PASS, 30 checks, record 19 of 19
   * - r38 release bars (--release) at a09c819
     - 1g1 ECO 1, layout of r32
     - 0.293
     - 0.035
     - 29.61
     - +19.9
     - +1.5 (FF)
     - SIGNOFF PASS, 31 checks, record 19 of 19
   * - r39 make signoff GRADE=1g1 from a clean clone of d998c55, empty HOME
     - 1g1 base and ECO 1, rebuilt
     - 0.293
     - 0.035
     - 29.39 and 29.61
     - +19.8 and +19.9
     - +0.9 and +1.5 (FF)
     - base SIGNOFF PASS (29 checks) on the DEF of r30; the ECO rebuilt the DEF of r32, and its sign-off failed only the faults item, where 3 of 15 fault copies ran out of disk (48 min 22 s, make exit 2). With disk freed, ``make signoff GRADE=1g1 ECO=eco1`` in the same clone: SIGNOFF PASS (30 checks, faults 15 of 15), make exit 0, 17 min 32 s (``r39_signoff_excerpt.txt``)

Record of the ECO: ``r31_eco1.rst``. The base runs' ``make signoff-level`` ended with an error after sign-off's PASS, because the views note's layout table did not yet list their layouts (``flow/views_doc.py``); the table was completed at a26b78b.

Release 1.4
-----------

The derivative in the compact outline (``signoff/mimo_dec_compact.toml``, ``make ... OUTLINE=compact``), and release 1.3's layouts rebuilt and checked again. Figures are sign-off's, from each run's report.json, except those of r58 to r60, which time the block flat in a parent with the layout tool. Records: ``r41_compact_outline.rst`` (r40 to r43), ``r58_flat_timing.rst`` (r58 to r61).

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - clock_latency_ns
     - clock_skew_ns
     - Logic and clock power, TT (mW)
     - WNS setup, SS (ps)
     - Hold, worst corner (ps)
     - Verdict
   * - r40 ``make gds`` and ``make gds ECO=eco1`` at both grades in a clean clone of 8b2d843
     - release 1.3's four layouts
     -
     -
     -
     -
     -
     - DEF md5s of r29 to r32
   * - r41 compact trial, 18 um channels, ring allowance 16 ps (scripts of f81f59b before the allowance entry)
     - compact, no spares
     - 0.257
     - 0.039
     - 26.55
     - +40.8
     - +2.7 (FF, shift)
     - slack, electrical, clocks and power PASS (``r41_signoff_excerpt.txt``); hold 3.3 ps short of the 6 ps margin
   * - r42 compact trial at f81f59b, ring allowance 10 ps
     - compact, no spares
     -
     -
     -
     - +37.8
     - +8.8 (FF)
     - slack PASS (``r42_signoff_excerpt.txt``)
   * - r43 compact trial at 0756845, 8 um channels
     - compact, no spares
     -
     -
     -
     - +49.7
     - +6.6 (FF)
     - slack PASS (``r43_signoff_excerpt.txt``); outline frozen
   * - r44 whole sign-off at 87876f9, no ``--record``
     - compact, no spares, views not built
     - 0.257
     - 0.033
     - 25.98
     - +49.7
     - +6.6 (FF)
     - every item PASS but goals (an aspect goal whose formula bore the figure's name), three faults that needed the views and the compact spare plan, and record (``r44_signoff_excerpt.txt``); IR 2.23%
   * - r45 ``signoff run --only slack`` on release 1.3's four rebuilt layouts
     - release 1.3, all four
     -
     -
     -
     -
     - +6.85, +6.88, +8.04 and +8.04 register to register (FF)
     - hold split by kind of path (``r45_hold_split.txt``, record ``r45_hold_split.rst``)
   * - r46 ``make hold-check`` against r45 at 33893eb
     - release 1.3, all four
     -
     -
     -
     -
     -
     - HOLD-CHECK PASS, the agreement of r36 again (``r46_hold_check.txt``)
   * - r47 ``make hold-split-probe`` and ``make hold-check OUTLINE=compact`` on a planted copy
     - 1g0 base of release 1.3
     -
     -
     -
     -
     -
     - both fail as planted, on a register-to-register slack of 5 ps and 5.9 ps
   * - r48 trace of the hold check's agreement
     - 1g0 base of release 1.3
     -
     -
     -
     -
     -
     - the layout's extraction, 0.05 ps left with sign-off's parasitics (``r48_hold_trace.rst``)
   * - r49 compact spare plan with flops, first derivation (18 um channel trial), power, faults, equiv and rtl items
     - compact trial with spares
     -
     -
     - 26.18
     -
     -
     - faults 14 of 15 (the shared cluster fault named an unset variable), equiv and rtl PASS (``r49_spare_plan.rst``)
   * - r50 ``make signoff OUTLINE=compact`` at 4c661b4, no ``--record``, plan derived again on the frozen outline
     - compact, final DEF db2de903...
     - 0.280
     - 0.040
     - 26.26
     - +34.2
     - +7.8 (FF)
     - every item PASS but record, faults 15 of 15 (``r50_signoff_excerpt.txt``)
   * - r51 ``make signoff OUTLINE=compact SIGNOFF_ARGS=--record`` at 6fe6313
     - compact, final DEF db2de903...
     - 0.280
     - 0.040
     - 26.26
     - +34.2
     - +7.8 (FF)
     - SIGNOFF PASS, 29 checks, record written (``r51_signoff_excerpt.txt``); the project's checks passed (disk, scan shift, four-state reset, latency, equivalence of the final netlist, views with 29 probes, floorplan)
   * - r52 ``signoff run signoff/mimo_dec_compact.toml --release`` at 3277521
     - compact, layout of r51
     - 0.280
     - 0.040
     - 26.26
     - +34.2
     - +7.8 (FF)
     - SIGNOFF PASS, 30 checks, record 19 of 19 (``r52_signoff_excerpt.txt``); ``make hold-check OUTLINE=compact`` on r51's run: HOLD-CHECK PASS, agreement within 1.66 ps, register to register +7.77 ps (``r51_hold_check.txt``)
   * - r54 ``make gds`` and ``make gds ECO=eco1`` at both grades in a clean clone of 3277521
     - release 1.3's four layouts
     -
     -
     -
     -
     -
     - DEF md5s of r29 to r32 (``r54_release13_rebuild.txt``)
   * - r53 ``make signoff OUTLINE=compact`` from a clean clone of f030817, empty HOME
     - compact, rebuilt
     - 0.280
     - 0.040
     - 26.26
     - +34.2
     - +7.8 (FF)
     - SIGNOFF PASS, 29 checks (lock not applicable outside the project tree), the DEF of r51, make exit 0, 17 min 19 s (``r53_signoff_excerpt.txt``)
   * - r55 ``make drc-draws OUTLINE=compact``, seeds 0 to 18
     - compact, layout of r51
     -
     -
     -
     -
     -
     - drc PASS in every draw, no marker outside the stock rules; 291 of 456 windows drawn (63.8%), under the 95% asked for (``r55_drc_draws.rst``)
   * - r56 sign-off's drc item with seeds 0 to 12, in a clone of 8b2d843
     - 1g0 ECO 1, layout of r31
     -
     -
     -
     -
     -
     - drc PASS in every draw, no marker outside the stock rules; 386 of 640 windows drawn (60.3%) (``r56_drc_draws.rst``)
   * - r57 sign-off's drc item with seeds 0 to 12, in a clone of 8b2d843
     - 1g1 ECO 1, layout of r32
     -
     -
     -
     -
     -
     - drc PASS in every draw, no marker outside the stock rules; 382 of 640 windows drawn (59.7%) (``r56_drc_draws.rst``)
   * - r58 ``make flat-timing OUTLINE=compact`` at ac96795
     - compact, layout of r51
     -
     -
     -
     - +20.77 (flat, parent)
     - +7.22 (flat FF, parent)
     - FLAT TIMING PASS: models within +1.09 / -1.01 ps of flat timing, bound 2 ps; views rebuilt at ee8d68c with ``scan_in[0]``'s setup fixed (``r58_flat_timing.rst``)
   * - r59 ``make flat-timing ECO=eco1`` at ac96795
     - 1g0 ECO 1, layout of r31
     -
     -
     -
     - +35.32 (flat, parent)
     - +7.31 (flat FF, parent)
     - FLAT TIMING PASS: models within +0.46 / -0.65 ps of flat timing (``r58_flat_timing.rst``)
   * - r60 ``make flat-timing GRADE=1g1 ECO=eco1`` at ac96795
     - 1g1 ECO 1, layout of r32
     -
     -
     -
     - +16.34 (flat, parent)
     - +9.01 (flat FF, parent)
     - FLAT TIMING PASS: models within +1.37 / -0.92 ps of flat timing; ingress hold +28.41 ps flat against +1.51 ps alone (``r58_flat_timing.rst``)
   * - r61 ``make flat-timing-probe OUTLINE=compact`` at 19261f0
     - copies of r58
     -
     -
     -
     -
     -
     - both planted faults caught: a setup arc 20 ps faster, 100 ps of hold asked at one angle engine register (``r58_flat_timing.rst``)
   * - r62 ``signoff run CONFIG --only mutants --seed N``, seeds 1 to 4, bench of e1e3b96
     - 1g0 base and compact, sources
     -
     -
     -
     -
     -
     - all caught 27, 27, 26 and 25 of 30 (seed 4 under the bar of 26), control 18, 19, 18 and 19 of 20, the same on both configurations; 21 survivors (``r62_mutant_seeds.rst``)
   * - r63 the same, seeds 0 to 4, bench of 3c438ab
     - 1g0 base and compact, sources
     -
     -
     -
     -
     -
     - all caught 30, 29, 28, 29 and 28 of 30, control 20, 19, 19, 18 and 19 of 20, every seed PASS; 10 of r62's survivors caught, 11 listed without a test or proof (``r62_mutant_seeds.rst``)
   * - r64 search clock gate check: extra bench in sign-off, ``make search-gate`` and its probe
     - five builds, RTL and netlists
     -
     -
     -
     -
     -
     - seed 0's survivor 12 caught by the extra bench; every run passes on the RTL and the ten netlists, and fails with the gate's enable tied high (``r62_mutant_seeds.rst``)
   * - r65 ``signoff run CONFIG --only coverage`` at 3c438ab
     - 1g0 base and compact, sources
     -
     -
     -
     -
     -
     - lines 100%, branches 196 of 197 (base) and 198 of 199 (compact), 99.5%; only the scan arm of the reset synchronizer not hit (``r62_mutant_seeds.rst``)
   * - r66 ``signoff run ... --only rtl`` on the layouts of r31 and r51, at e1e3b96, and ``runs/register_census.py`` on their netlists
     - 1g0 ECO 1 (r31) and compact (r51)
     -
     -
     -
     -
     -
     - rtl PASS on both: 8,428 and 8,477 registers' next states, 8,426 clocks on each; the derivative's 56 spare flops count as 49, one for each cluster's tie net and clock leaf (``r66_register_count.rst``)
   * - r67 ``make power-groups`` at cb440af on r51's run, and on r29's layout with a sign-off power run of its own
     - compact (r51) and 1g0 base (r29)
     -
     -
     - 26.255 and 26.710 (spare cells 0.061 and 0.002)
     -
     -
     - both stopped before cb440af (spare cells in no group, then registers read on their scan input alone); the spare flops' clock power on r51 is 136.38 uW, 77.01 uW of it their share of the whole tree (``r67_spare_power.rst``, ``r67_power_groups.txt``)
   * - r68 ``make hold-trace`` on two endpoints of r51, and ``runs/hold_margin_trial.sh`` with the compact hold margin at 6 ps in a scratch clone of 0cdc56c
     - compact (r51), and a scratch layout through the finish stage
     -
     -
     -
     - +35.5 (scratch)
     - +6.49 (scratch, FF, register to register)
     - the layout reads less hold where the launch branch carries more clock wire; the extraction sets it, as in r48. The 4.95 ps allowance costs 101 hold buffers (7.68 um2) and buys 1.28 ps of sign-off's FF hold (``r68_hold_allowance.rst``)
   * - r69 ``make drc-draws OUTLINE=compact``, seeds 19 to 29
     - compact, layout of r51
     -
     -
     -
     -
     -
     - drc PASS in every draw, no marker outside the stock rules; 335 of 456 windows drawn (73.5%) by seeds 0 to 29, under the 95% asked for; seeds 24 to 29 read the GDS merged again at 16:29, equal apart from its dates, so the union over both GDS files is taken by ``runs/drc_draws_union.py`` (``r69_drc_draws.rst``)
   * - r70 ``make views OUTLINE=compact`` twice in a scratch build at f8111a6, and two merges of the final DEF by hand
     - compact, layout of r51
     -
     -
     -
     -
     -
     - hand-off GDS md5 83be08bda8ee1ca9a98c2df7c3103c6e in both builds and from both merges, whose own md5s differ; equal to the final GDS but the dates, byte for byte and as layouts; final DEF and GDS unchanged (``r70_gds_date.rst``)
   * - r71 ``make mutant-proofs`` and ``make mutant-proofs-probe`` at afaa31e: miters of the eleven survivors of seeds 1 to 4 in Yosys and SBY with ABC's PDR
     - RTL of the 1g0 base, module miters
     -
     -
     -
     -
     -
     - proved equal: seed 1, number 104, seed 2, number 7, and seed 3, number 99 (extra macro reads), seed 2, number 95, and seed 3, number 94 (ring period of at least 4 core periods); seed 1, number 19, proved to add exactly 2^12 to TX 1's squarer, the rest argued; seed 2, number 19, seed 3, number 16, and seed 4, numbers 17, 18 and 103 fail with traces and stay open; each miter fails on its probe (``r71_survivor_proofs.rst``)
   * - r72 ``make signoff-level SIGNOFF_ARGS='--record -j 6'`` at 685c2ba
     - 1g0 base, layout of r29
     - 0.312
     - 0.040
     - 26.71
     - +44.0
     - +6.9 (FF)
     - SIGNOFF PASS, 29 checks, no recorded figure moved; FLAT TIMING PASS and the project's checks (``r72_signoff_excerpt.txt``)
   * - r73 ``make signoff-level GRADE=1g1 SIGNOFF_ARGS='--record -j 6'`` at 685c2ba
     - 1g1 base, layout of r30
     - 0.293
     - 0.035
     - 29.39
     - +19.8
     - +0.9 (FF)
     - SIGNOFF PASS, 29 checks, no recorded figure moved; FLAT TIMING PASS and the project's checks (``r73_signoff_excerpt.txt``)
   * - r74 ``make signoff-level OUTLINE=compact SIGNOFF_ARGS='--record -j 6'`` at 685c2ba
     - compact, layout of r51
     - 0.280
     - 0.040
     - 26.26
     - +34.2
     - +7.8 (FF)
     - SIGNOFF PASS, 29 checks, no recorded figure moved; FLAT TIMING PASS and the project's checks (``r74_signoff_excerpt.txt``)
   * - r75 ``make signoff-level GRADE=1g1 ECO=eco1 SIGNOFF_ARGS='--record -j 6'`` at 685c2ba
     - 1g1 ECO 1, layout of r32
     - 0.293
     - 0.035
     - 29.61
     - +19.9
     - +1.5 (FF)
     - SIGNOFF PASS, 30 checks, no recorded figure moved; FLAT TIMING PASS and the project's checks (``r75_signoff_excerpt.txt``)
   * - r76 ``make signoff-level ECO=eco1 SIGNOFF_ARGS='--record -j 6'`` at 965481f
     - 1g0 ECO 1, layout of r31
     - 0.312
     - 0.040
     - 26.89
     - +44.0
     - +6.9 (FF)
     - SIGNOFF PASS, 30 checks, no recorded figure moved; FLAT TIMING PASS; a first attempt at 685c2ba was killed by the out-of-memory killer with three sign-off runs at once (``r76_signoff_excerpt.txt``)
   * - r77 ``signoff run signoff/mimo_dec_compact.toml --release -j 4`` at 2af5398
     - compact, layout of r51
     - 0.280
     - 0.040
     - 26.26
     - +34.2
     - +7.8 (FF)
     - SIGNOFF PASS, 30 checks, record 19 of 19 (``r77_signoff_excerpt.txt``)
   * - r78 ``signoff run signoff/mimo_dec.toml --release -j 4`` at 87a8638
     - 1g0 base, layout of r29
     - 0.312
     - 0.040
     - 26.71
     - +44.0
     - +6.9 (FF)
     - SIGNOFF PASS, 30 checks (``r78_signoff_excerpt.txt``)
   * - r79 ``signoff run signoff/mimo_dec_eco.toml --release -j 4`` at e854220
     - 1g0 ECO 1, layout of r31
     - 0.312
     - 0.040
     - 26.89
     - +44.0
     - +6.9 (FF)
     - SIGNOFF PASS, 31 checks (``r79_signoff_excerpt.txt``)
   * - r80 ``signoff run signoff/mimo_dec_1g1.toml --release -j 4`` at 7c96556
     - 1g1 base, layout of r30
     - 0.293
     - 0.035
     - 29.39
     - +19.8
     - +0.9 (FF)
     - SIGNOFF PASS, 30 checks (``r80_signoff_excerpt.txt``)
   * - r81 ``signoff run signoff/mimo_dec_1g1_eco.toml --release -j 4`` at 630fb96
     - 1g1 ECO 1, layout of r32
     - 0.293
     - 0.035
     - 29.61
     - +19.9
     - +1.5 (FF)
     - SIGNOFF PASS, 31 checks (``r81_signoff_excerpt.txt``)
   * - r82 ``make signoff OUTLINE=compact`` in a clean clone of 685c2ba, empty HOME
     - compact, rebuilt
     - 0.280
     - 0.040
     - 26.26
     - +34.2
     - +7.8 (FF)
     - SIGNOFF PASS, 29 checks (lock not applicable outside the project tree), FLAT TIMING PASS, the DEF of r51, make exit 0, 1696 s (``r82_signoff_excerpt.txt``)
   * - r83 ``make signoff`` in the same clone, after r82
     - 1g0 base and ECO 1, rebuilt
     - 0.312
     - 0.040
     - 26.71 and 26.89
     - +44.0
     - +6.9 (FF)
     - SIGNOFF PASS on both (29 and 30 checks), FLAT TIMING PASS on both, the DEFs of r29 and r31, make exit 0, 3851 s (``r83_signoff_excerpt.txt``)
   * - r84 ``make signoff GRADE=1g1`` in the same clone, after r83
     - 1g1 base and ECO 1, rebuilt
     - 0.293
     - 0.035
     - 29.39 and 29.61
     - +19.8 and +19.9
     - +0.9 and +1.5 (FF)
     - SIGNOFF PASS on both (29 and 30 checks), FLAT TIMING PASS on both, the DEFs of r30 and r32, make exit 0, 4052 s (``r84_signoff_excerpt.txt``)
   * - r85 ``.ci/run`` from a clean clone of d35888c, empty HOME, no FLOW_HOME
     - CI: lock, design, bench, mutants and coverage, the search clock gate check, the flow through placement of three configurations
     -
     -
     -
     -
     -
     - passed, 1118 s, alone on the machine; at 7ea8567 it passed in 1320 s beside two sign-off runs
   * - r86 ``make bench`` and ``make bench-drain-probe`` at dc94ee2
     - testbench: the tlast drain limit, 9 beats from the last port's transfer
     -
     -
     -
     -
     -
     - all 11 runs pass at 1.0 ns, tlast also at 0.909 ns, drains of 9, 9, 9 and 0 beats; the probe with a limit of 8 fails as it must (``r86_drain_and_crossing_hold.rst``)
   * - r87 ``make cdc-hold``, ``cdc-hold-probe`` and ``cdc-hold-survivors`` at cc0f22a
     - the crossing's hold word check, on the RTL
     -
     -
     -
     -
     -
     - crossing bench and the testbench's 22 runs pass (least 20.004 ns before a status load, 1.819 ns before a configuration load); seed 4 numbers 17 and 103 and a planted configuration fault fail at both periods; the three survivors left pass (``r86_drain_and_crossing_hold.rst``)
   * - r88 ``make mutant-proofs`` at 7bedbe7
     - module miters of the nine survivors without a test
     -
     -
     -
     -
     -
     - six proved, three traces (seed 2 number 19, seed 4 number 18, seed 3 number 16); the target fails as it must while they stay open
   * - r89 ``make signoff-level SIGNOFF_ARGS='--record -j 6'`` at 7bedbe7
     - 1g0 base, layout of r29, rebuilt on this machine with the same DEF
     - 0.312
     - 0.040
     - 26.71
     - +44.0
     - +6.9 (FF)
     - SIGNOFF PASS, 29 checks, FLAT TIMING PASS; no recorded figure moved (``r89_signoff_excerpt.txt``)
   * - r90 the same with ``ECO=eco1``
     - 1g0 ECO 1, layout of r31, rebuilt with the same DEF
     - 0.312
     - 0.040
     - 26.89
     - +44.0
     - +6.9 (FF)
     - SIGNOFF PASS, 30 checks, FLAT TIMING PASS (``r90_signoff_excerpt.txt``)
   * - r91 the same with ``GRADE=1g1``
     - 1g1 base, layout of r30, rebuilt with the same DEF
     - 0.293
     - 0.035
     - 29.39
     - +19.8
     - +0.9 (FF)
     - SIGNOFF PASS, 29 checks, FLAT TIMING PASS (``r91_signoff_excerpt.txt``)
   * - r92 the same with ``GRADE=1g1 ECO=eco1``
     - 1g1 ECO 1, layout of r32, rebuilt with the same DEF
     - 0.293
     - 0.035
     - 29.61
     - +19.9
     - +1.5 (FF)
     - SIGNOFF PASS, 30 checks, FLAT TIMING PASS (``r92_signoff_excerpt.txt``)
   * - r93 the same with ``OUTLINE=compact``
     - derivative, layout of r51, rebuilt with the same DEF
     - 0.280
     - 0.040
     - 26.26
     - +34.2
     - +7.8 (FF)
     - SIGNOFF PASS, 29 checks, FLAT TIMING PASS (``r93_signoff_excerpt.txt``)
   * - r94 ``.ci/run`` from a clean clone of 704f110, empty HOME, no FLOW_HOME
     - CI, with the drain probe and the hold word check and probe
     -
     -
     -
     -
     -
     - passed, 2197 s, beside the sign-off run r92
   * - r95 ``.ci/run`` from a clean clone of e099297, empty HOME, no FLOW_HOME
     - CI, as r94
     -
     -
     -
     -
     -
     - passed, 1853 s, alone on the machine
   * - r96 ``.ci/run`` from a clean clone of b8286a1, empty HOME, no FLOW_HOME
     - CI, as r94, with the new rows in signoff/pending
     -
     -
     -
     -
     -
     - passed, 1702 s, alone on the machine
   * - r97 ``.ci/run`` from a clean clone of fc60346, empty HOME, no FLOW_HOME
     - CI, as r94, after the interface's statement of when every ingress tready rises in a tlast error stop (documents only)
     -
     -
     -
     -
     -
     - passed, 2145 s, alone on the machine
   * - r98 ``.ci/run`` from a clean clone of beb04c8, empty HOME, no FLOW_HOME
     - CI, as r94, after the interface's bound on an ingress tready in normal operation (documents only)
     -
     -
     -
     -
     -
     - passed, 1931 s, alone on the machine
