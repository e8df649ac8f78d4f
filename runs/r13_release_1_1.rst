Runs r13 to r17: clock tree and power recovery, release 1.1
===========================================================

Release 1.1 is a new layout of the RTL of release 1.0 (a3ef493, unchanged) in the frozen outline, made from the plan of analysis r12 (``r12_clock_power_analysis.rst``). Its targets are three goals of the sign-off configuration beside every target of release 1.0: ``clock_latency_ns`` at most 0.330, ``clock_skew_ns`` at most 0.050, and logic and clock power (``power_mw - macro_power_mw``) at most 27.5 mW at TT on the workload. No uncertainty, derate, budget or exception changed.

Changes, in the order they were made
------------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - What it moved
   * - Clock gates from register enables of 16 bits or more (294 gates of about 16 registers, in place of 4,313 hold multiplexers); configuration and ring registers excepted; each gate's test enable on scan_en
     - synthesis script, scan swap
     - synthesized cells 38,115 to 35,058; logic and clock power 30.6 to 26.1 mW (r13)
   * - Trunk of LVT BUFx24 at 85 um and at the centre, behind the tree builder's root buffer beside the pin (was five RVT BUFx12f every 40 um); tree of LVT buffers only
     - ``flow/cts.tcl``
     - ``clock_latency_ns`` 0.412 to 0.311 (r13)
   * - Ring tree's delay buffers LVT, aimed 10 ps before the core tree at FF (16 ps more below it at the tree stage, for extraction)
     - ``flow/cts.tcl``
     - shift-mode hold at the configuration crossing: -0.6 ps in r13, met since
   * - Layout sessions read FF before SS; each input port's net to its buffer kept untouched
     - ``flow/setup.tcl``, ``flow/place.tcl``
     - the layout's hold repair sees the XOR2 and XNOR2 arc groups that sign-off sees; no port left without its buffer
   * - Floorplan check holds the die to the frozen outline and reports start utilization; its chain tracer passes clock inverters
     - ``flow/check_floorplan.py``
     - start utilization is 45.16% with the smaller netlist

Trials at the tree stage
------------------------

Each trial built only the trunk, the trees and the ring match on a placed database and timed them with placement wires (the flow's M5 values); no repair ran. The figure is the mean ``clk`` arrival at SS over the 1,055 port registers, as ``flow/clock_report.tcl`` gives it. After routing, extraction takes 25 to 35 ps off it. Trials t1 to t12 ran on the placement of r13 (SS read first), s0 to u3 on that of r14 (FF read first). The scripts were scratch copies of ``flow/cts.tcl`` with the changes named; the one taken is the committed script.

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk
     - Tree
     - Mean at port registers, SS (ps)
     - Tree buffers
   * - t1
     - five BUFx12f RVT every 40 um (release 1.0)
     - RVT, ``-max_skew 20``
     - 448.1
     - 424
   * - t2
     - BUFx24 RVT at 10 um and at the centre (the tree builder added one between)
     - as t1
     - 384.0
     - 337
   * - t3
     - three BUFx16f RVT (10, 85 um, centre)
     - as t1
     - 430.6
     - 466
   * - t4
     - as t2
     - clusters of 24 sinks within 60 um
     - 375.7
     - 329
   * - t5
     - as t2
     - clusters of 40 within 80 um, fanout 40
     - 433.8
     - 491
   * - t6
     - as t2
     - copies of clock gates allowed
     - 429.3
     - 514
   * - t7
     - none (the tree builder from the pin)
     - as t1
     - 412.0
     - 335
   * - t8
     - as t2
     - ``-max_skew 30``
     - 384.0
     - 337
   * - t9
     - as t2
     - slew aim 40 ps
     - 400.0
     - 430
   * - t10
     - BUFx24 LVT at 10 um and the centre
     - LVT buffers only
     - 335.8
     - 331
   * - t11
     - BUFx24 LVT at 10, 85 um and the centre
     - LVT buffers only
     - 335.2
     - 330
   * - t12
     - as t10
     - LVT, clusters of 24 within 60 um
     - 344.5
     - 345
   * - s0
     - as t11 (layout r14)
     - as t11
     - 350.1
     - 
   * - s1
     - as s0, timer's command corner set to SS before the tree
     - as t11
     - 350.1 (no effect)
     - 
   * - s2
     - as s0, SS read first in the session
     - as t11
     - 343.0
     - 
   * - u1
     - LVT at 85 um and the centre, behind the root buffer at the pin
     - as t11
     - 341.2
     - 
   * - u2
     - LVT at 2, 85 um and the centre
     - as t11
     - 351.8
     - 
   * - u3
     - LVT at 70 um and the centre
     - as t11
     - 340.2
     - 

The tree builder's own settings moved the mean by -9 to +50 ps without a pattern that the stage reports explain (t4 to t9, t12), and were left at ``-max_skew 20``. LVT cells (t10, t11) took 48 ps off at once. The order of the corners in the session costs 7 ps (s0 against s2): the tree builder balances at the corner read first, which is now FF for the sake of hold repair. Taking the trunk's own buffer beside the pin out (u1) saved 9 ps: the tree builder puts its root buffer there in any case.

Layouts and sign-off runs
-------------------------

Every layout below ran the whole flow from synthesis to GDS (about 3 minutes on 8 threads). Figures marked "flow" are the layout tool's on its own extraction; the others are sign-off's (5% derates, extracted parasitics, each corner alone).

.. list-table::
   :header-rows: 1

   * - Layout
     - What differs
     - Mean at port registers SS, clk / ring_clk (ps, flow)
     - Same at FF (ps, flow)
     - Sign-off
     - Taken
   * - L1 (r13)
     - gates, LVT tree, trunk 10 / 85 um / centre; ring delay buffers RVT, matched at SS
     - 305.7 / 304.6
     - 191.1 / 165.7
     - r13 (power, slack, electrical, clocks): clock_latency_ns 0.311, clock_skew_ns 0.044, logic power 26.12 mW, setup +42.7 ps; hold -0.6 ps in shift mode at FF, ``hold_frame_last[0]`` to ``cfg_frame_last[0]`` (ring tree 25 ps ahead at FF)
     - no
   * - L2
     - ring delay buffers LVT, matched at SS
     - 305.1 / 304.2
     - 190.8 / 179.0
     - flow's timer, shift mode at FF: ring to clk crossing +19.0 ps
     - no
   * - L3
     - ring matched at FF
     - 305.4 / 329.7
     - 191.0 / 193.8
     - flow: crossings +34.0 and +27.1 ps; ring 24 ps after clk at SS
     - no
   * - L4
     - ring 8 ps before clk at FF
     - 304.3 / 322.6
     - 190.1 / 189.2
     - flow: crossings +30.2 and +31.1 ps
     - no
   * - L5 (r14)
     - FF read first, input port nets kept, ring 10 ps before clk at FF; DEF md5 e722ec7ede768bb6c4a783779770d01d
     - 320.7 / 319.0
     - 200.7 / 188.1
     - r14 (power, slack, electrical, clocks): clock_latency_ns 0.324, clock_skew_ns 0.045, logic power 26.01 mW, setup +35.3 ps, hold +9.6 ps; all four passed
     - no
   * - L6 (r15)
     - trunk 85 um / centre behind the root buffer; DEF md5 32850633dccf3291d95a70f0c82c3216
     - 308.2 / 312.3
     - 191.0 / 183.7
     - r15 to r17, below
     - release 1.1

Sign-off of release 1.1
-----------------------

- r15: ``signoff run signoff/mimo_dec.toml --record`` at 620fee2 on layout L6: SIGNOFF PASS, 29 checks passed, goals 9 of 9 (the frozen outline's and the three of release 1.1), faults 11 of 11, mutants 29 of 30 (control 20 of 20, the same survivor as release 1.0). It wrote ``signoff.csv``. Excerpt ``r15_signoff_excerpt.txt``.
- r16: ``signoff run signoff/mimo_dec.toml --release`` at 2f001c3: SIGNOFF PASS, 30 checks passed, record 19 of 19, nothing open. Excerpt ``r16_signoff_excerpt.txt``.
- r17: ``make signoff`` from a clean clone of 11b08ef, with an empty HOME: synthesis to GDS, the project's checks (scan shift, four-state reset, latency, equivalence of the final netlist, views, floorplan) and the whole sign-off in 19 min 45 s. The final DEF had the same md5 as r15's (32850633dccf3291d95a70f0c82c3216), and sign-off passed with the same figures: SIGNOFF PASS, 29 checks passed, record 19 of 19; lock was not applicable, since a clone outside the project tree has no locked files to compare. The floorplan check found 0 SLVT cells of 44,358, and the latency check 6 cycles from read to egress. Excerpt ``r17_signoff_excerpt.txt``.

.. list-table:: Targets, release 1.0 (r08) against release 1.1 (r15)
   :header-rows: 1

   * - Figure
     - Goal or limit
     - r08
     - r15
   * - ``clock_latency_ns``
     - at most 0.330
     - 0.412 (``ring_clk``)
     - 0.313 (``clk``; ``ring_clk`` 0.3126)
   * - ``clock_skew_ns``
     - at most 0.050
     - 0.059
     - 0.042
   * - logic and clock power, TT (mW)
     - at most 27.5
     - 30.62
     - 26.06
   * - ``power_mw`` (SRAMs 53.83 in both)
     - none set
     - 84.45
     - 79.89
   * - setup slack, SS (ps)
     - at least 0
     - +56.2
     - +41.9
   * - hold slack, worst corner (ps)
     - at least 0
     - +5.7 (FF)
     - +9.7 (FF)
   * - port register spread (ps)
     - 50
     - 9.9
     - 13.0
   * - clock slew (ps)
     - 60
     - 30.1
     - 30.9
   * - IR drop (%), VDD and VSS
     - 3
     - 1.61, 1.56
     - 1.53, 1.40
   * - placed cells (synthesized)
     - about 50,000
     - 49,323 (38,107)
     - 44,358 (35,050)
   * - DRC, LVS
     - stock classes only
     - 0, pass
     - 0, pass

Power by group (``make power-groups``, ``r12_power_groups_r08.txt`` and ``r15_power_groups.txt``), mW at TT:

.. list-table::
   :header-rows: 1

   * - Group
     - r08
     - r15
   * - clock tree (trunk, buffers, gates, ring delay)
     - 4.66
     - 4.10
   * - registers, clock-pin part
     - 8.10
     - 5.29
   * - registers, data part
     - 4.68
     - 4.95
   * - combinational logic, kept modules
     - 3.91
     - 3.68
   * - combinational logic, flat cells
     - 3.64
     - 4.07
   * - repair and port buffers (hold buffers 5,587 and 4,580)
     - 5.64
     - 3.97
   * - total
     - 30.62
     - 26.06

The clock gates took 2.81 mW off the registers' clock pins. Hold buffers fell from 1.60 to 1.39 mW and setup rebuffers from 3.34 to 1.90 mW. The registers' data part and the flat logic rose by 0.28 and 0.43 mW; the gates' enables are flat logic now.

The worst setup path is the same in both releases, from ``u_search.own`` to ``u_search.power`` behind the search gate. In r08 its launch clock arrived at 420.4 ps (late derate) and its capture clock at 361.2 ps (early), with 46.9 ps of common-path credit, a net 12.3 ps against the path. In r15 they are 340.8 and 284.0 ps with 38.4 ps of credit, a net 18.4 ps against it. The derates on the branches below the gate cost about 7 ps in r15 against 11.5 ps in r08, but the two leaf branches of the path now differ by more, so the shorter tree gave this path nothing; its slack fell from +56.2 to +41.9 ps, 9.9 ps of it in the setup time of a different endpoint cell (SDFHx2 RVT against SDFHx1 LVT).

Hold at the ingress at FF, against a minimum input delay of 0 ps at the mean clock arrival: r08 gave +5.7 ps on ``s3_axis_tvalid``; r15 gives +18.3 ps on ``s3_axis_tdata[87]`` and +23.2 ps on ``s3_axis_tvalid``. The capture clock's late derate on a 195 ps arrival at FF costs about 1 ps less than on 216 ps; the rest of the gain is in the new ports' paths, which the FF-first hold repair timed with every arc group.

Hold at FF, the layout against sign-off: ``make hold-check HOLD_CHECK_SIGNOFF=build/signoff/r15`` looked sign-off's 20 worst hold endpoints at FF up in the layout's two-corner session (FF read first) and found them within 1.21 ps of sign-off's in both modes (bound 10 ps). With SS read first, r05's session had read XOR2 and XNOR2 paths up to 9.6 ps optimistic (``hold_r05.rst``).
