# mimo_dec

`mimo_dec` is the MIMO decoder of an imaging radar processor: it buffers one range bin of four cascaded transceivers' Doppler output in a ping-pong cube buffer of eight 256x256 SRAMs, finds each transceiver's code offset once a frame, and decodes the 16-chirp Walsh-Hadamard code into one 512-bit vector of 16 TX samples per RX and Doppler bin. It is built flat on ASAP7 for 1.0 GHz at SS (0.63 V, 100 C), about 50,000 cells planned. The specification, interface, integration notes, hand-off views note, model vectors page and review table are in [doc/](doc/).

![Routed layout of release 1.1, as written by the final stage (flow/image.tcl) for the layout of run r15 and scaled to 1280 pixels](doc/layout.png)

**Status: signed off, release 1.1.** The whole sign-off run r15 ended SIGNOFF PASS at commit 620fee2 on a new layout of the same RTL (a3ef493) in the frozen outline, DEF md5 32850633dccf3291d95a70f0c82c3216: 29 checks passed, among them nine goals (the frozen outline's and the three of release 1.1) and eleven deliberate faults; frozen, antenna, rebuilt and levels had nothing to judge, and record wrote runs/signoff.csv. The release bars passed in r16 (2f001c3, 30 checks, nothing open), and `make signoff` from a clean clone of 11b08ef in r17 (19 min 45 s, the same DEF, SIGNOFF PASS). The open-items list [signoff/pending](signoff/pending) is empty. Release 1.0 figures are those of r08 (commit 4de2b29, layout of r05).

| Target | Limit or goal | Release 1.0 (r08 at 4de2b29) | Release 1.1 (r15 at 620fee2) |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0 GHz | setup slack +56.2 ps | setup slack +41.9 ps |
| Hold at SS, TT and FF, 5% OCV | >= 0 | +5.7 ps at FF (func and shift) | +9.7 ps at FF (func and shift) |
| Clock insertion delay, `clock_latency_ns` | at most 0.330 (release 1.1) | 0.412 (ring_clk) | 0.313 (clk; ring_clk 0.3126) |
| Clock skew, `clock_skew_ns` | at most 0.050 (release 1.1) | 0.059 | 0.042 |
| Logic and clock power, workload at TT | at most 27.5 mW (release 1.1) | 30.62 mW | 26.06 mW |
| Power, workload at TT | none set | 84.4 mW (SRAM 53.8 mW) | 79.9 mW (SRAM 53.8 mW) |
| Port register arrival against the mean | 50 ps | 9.9 ps | 13.0 ps |
| Clock slew | 60 ps | 30.1 ps | 30.9 ps |
| Range bin time | 512 cycles | 512 | 512 |
| Search per frame | 512 cycles | 274, checked to the cycle in every frame | 274 |
| SRAM read to egress beat | 8 cycles | 6 | 6 (latency check, r17) |
| Cells | about 50,000 | 49,323 placed (38,107 synthesized) | 44,358 placed (35,050 synthesized) |
| SLVT share | at most 28% | 0% | 0% (floorplan check, r17) |
| Outline, frozen | 63,400 to 63,470 um2, aspect 1.59 to 1.61 | 318.492 x 199.260 um, 63,463 um2, 1.598 | the same |
| Utilization, start / placed | 46% when the outline was frozen | 46.0% / 47.8% | 45.16% / 46.8% |
| Static IR drop | 3% per rail | VDD 1.61%, VSS 1.56% | VDD 1.53%, VSS 1.40% |
| DRC, LVS | stock classes only | DRC 0, LVS pass | DRC 0, LVS pass |
| Coverage | 90% lines and branches | 100%, 99.0% | 100%, 99.0% |
| Mutants caught | 85% (control 70%) | 96.7% (100%) | 96.7% (100%) |
| Faults caught | every listed fault | 11 of 11 | 11 of 11 |
| Layout's FF hold against sign-off's, 20 worst endpoints | 5 ps (make hold-check, against r15) | within 2.21 ps against r08, with SS or FF read first (r19) | within 1.21 ps (func and shift) |
| Layout's two-corner FF hold against FF alone, register-to-register endpoints | 1 ps (make hold-check) | +8.48 ps with SS read first as released, +0.23 ps with FF first (r19) | none differ by 0.01 ps (r19) |

Power and IR drop are estimates, since the SRAM's power comes from its Liberty view and the specification's 5 mW a macro. Every SRAM read path rests on the macro's typical-only timing view, with a 10% derate. The run table and records are in [runs/](runs/), with report excerpts of r02 to r17.

## Release 1.1

Release 1.1 takes back clock insertion delay and power in the frozen outline, with the RTL, the testbench, the cases, the constraints and the limits unchanged. The analysis of release 1.0 ([runs/r12_clock_power_analysis.rst](runs/r12_clock_power_analysis.rst)) found that every tree stage costs 30 to 50 ps at SS, that the trunk took five stages and 172 ps to the die centre, that the ring tree was delayed to the core tree on purpose, and that 8.4 of the 30.6 mW of logic and clock power went to the clock pins of registers that have an enable in the RTL but no clock gate, and to the tree that feeds them. The changes ([runs/r13_release_1_1.rst](runs/r13_release_1_1.rst)):

- Synthesis turns every register enable of 16 bits or more into clock gates of the kit (294 gates), whose test enable the scan swap puts on `scan_en`; equivalence reads the gates as enables. The RTL's four gates stay.
- The clock trunk has three LVT stages (the tree builder's root buffer beside the pin, two buffers of its own) in place of five RVT, and the tree is LVT throughout.
- The ring tree's delay buffers are LVT and aimed 10 ps before the core tree at FF, so that the shift-mode crossings keep their hold at FF (r15: at least +26.0 ps) and the ring tree ends level with the core tree at SS.
- The layout sessions read FF before SS, so that hold repair sees the arc groups that sign-off sees; each input port's net to its buffer is kept untouched, which mends the port that experiment e01 left without a buffer. `make hold-check` holds the layout's 20 worst FF hold endpoints against a sign-off run's.
- The floorplan check holds the die to the frozen outline and reports start utilization, which the smaller netlist now sets at 45.16%.

Runs: r13 and r14 judged earlier layouts with sign-off's power, slack, electrical and clocks checks and were not taken (r13 missed hold by 0.6 ps in shift mode); r15 (`--record`, 620fee2), r16 (`--release`, 2f001c3) and r17 (`make signoff` from a clean clone of 11b08ef with an empty HOME, which rebuilt the same DEF) judged the release layout. Release 1.1 is commit 2f001c3 for the design and its recorded figures; later commits change documents and the power grouping script only.

CI ([.ci/run](.ci/run)) passed from a clean clone of e886323 with an empty HOME and no FLOW_HOME in 176 s (6cb50c7: 187 s).

Closed by release 1.1: the three goals; the layout's hold at FF with every arc group, checked against sign-off; the ingress hold (+5.7 ps in r08, +18.3 ps now); the integration notes' clock arrival table, insertion delays and ingress hold, and the views, are brought to the new layout.

## Release 1.0

Release 1.0 is the design at commit d9c571a, signed off by r08 (`--record`, 4de2b29), r09 (`--release`, fbc5166) and r11 (`make signoff` from a clean clone of d9c571a, 26 minutes, SIGNOFF PASS); r10 failed two faults and led to d9c571a. Its records and excerpts stay in runs/ (record "Runs r08 to r11"). To rebuild and sign it off:

    git clone <this repository> mimo_dec-1.0 && cd mimo_dec-1.0 && git checkout d9c571a
    make signoff       # synthesis to GDS, the project's checks and the whole sign-off

That procedure is r11's. It was not run again for release 1.1; its runs/signoff.csv holds the figures of r08, against which its record check compares.

## RTL freeze

The RTL is frozen at commit a3ef493 (files in rtl/ and design.json's file list). From here on, an RTL change needs a reason from a report, a review or a failing test, given in its commit message. Commit f9d8dd2 is such a change: the search's squarers are written as a carry-save tree in gates, so that sign-off's comparison of the final netlist with the RTL proves all 8,428 registers, where release 1.1 left 140 bits of `u_search.power` on random cycles ([runs/r20_rtl_proof.rst](runs/r20_rtl_proof.rst)). The release 1.1 figures above are those of a3ef493. The outline is frozen with it at a 318.492 x 199.260 um die and a 316.332 x 197.100 um core, as derived in the specification's Floorplan section. The floorplan script holds these figures and reports the outline that the current netlist would give.

## Known weaknesses

- One mutant survives the testbench: the search's clock gate held open. It shows at a port only when a `tlast` error stop falls within the 9 edges between the search's last read and its last compare, where it changes FRAME_OFFSETS; the ports give the bench no way to place a stop to the edge, and the bench may not reach inside the design. The search run's FRAME_OFFSETS check was the test tried (run record of r08 to r11, section The survivor).
- Since f9d8dd2 a second mutant survives: Q bit 9 of TX 3 stuck at 1 at the input of the search's squarers (run r20, 28 of 30 caught). The same fault planted in the RTL of d42254d passed all 11 bench runs, so the bench's search cases cannot see it. The testbench and its cases are held by sign-off's lock.
- The 1g1 layout of f9d8dd2 misses setup by 2.2 ps on five ingress port paths, which had +1.0 ps before the change (run r20). The whole sign-off has not been run on f9d8dd2 at either grade.
- The goals of release 1.1 pass with thin margins: 17 ps on `clock_latency_ns` and 8 ps on `clock_skew_ns`. The tree builder's own settings moved the insertion delay by -9 to +50 ps in trials without a pattern that its reports explain (record of r13 to r17, Trials at the tree stage), and the FF-first sessions cost 7 ps of it, because the tree builder balances at the corner read first.
- The ring tree's match rests on two measured figures: extraction takes about 16 ps more off the core tree than off the ring tree at FF, and the ring tree's delay (all in cells) scales with the corner unlike the core tree's (partly wire). Both were measured on the layouts of r05 and release 1.1; a changed floorplan or tree needs them measured again.
- Hold at FF is +9.7 ps after 10 ps of hold uncertainty, on scan inputs; the ingress has at least +18.3 ps. The parent must still meet the zero minimum input delay (integration notes, Hold at the ingress); flat timing in the parent has not been run.
- The worst setup path (`u_search.own` to `u_search.power`) has +41.9 ps against +56.2 ps in release 1.0: the shorter tree gave it nothing, because its two leaf branches now differ more.
- The layout tool's timer and sign-off's differed by up to 41.5 ps of hold slack on one path in release 1.0 (`u_search.energy[2]`); on release 1.1 sign-off's 20 worst FF hold endpoints read within 1.21 ps in the layout's session, but other paths can differ more: `ring_in_data[11]` reads +5.2 ps in the layout's FF session against +14.6 ps in r15.
- The hold check's comparison with sign-off covers sign-off's 20 worst FF hold endpoints, which read the same with SS or FF read first, so an optimistic loading of the corners is caught only by the comparison with FF alone in the same timer (run r19). That comparison cannot see a fault that both sessions share, and it leaves port paths out. `make hold-check-probe` needs release 1.0's layout and r08, so it is not in CI.
- The SRAM has no layout in the kit, so DRC and LVS take it as a black box with its LEF pins, and its timing rests on a typical-only view.
- Sign-off's DRC checks a sample of the die, 128 of its 640 windows of 10 um in each run. On the release 1.0 layout thirteen draws covered 331 windows (51.7%); release 1.1's layout was checked by the single draws of r15 to r17. A flat run of the flow's KLayout deck over the whole GDS was tried on release 1.0 and stopped after 11 minutes and 10 GB in the well rules.
- The specification's schedule with the search disabled (8 cycles a frame) is not checked by the bench, since no run has such frames at full rate.
- The views' checks tell a shift model from a functional one by its library name only, and nothing compares the models with flat timing of the netlist and parasitics. The views of release 1.1 were built before commit 2f001c3, from the same layout and view scripts; the views note names the commit at which it was generated.
- There are timing constraints for the functional and shift modes only, not for scan capture.
- The scan chain tracer follows scan inputs only; a flop whose scan enable is cut is found by the shift simulation alone.

## Use

    make test          # model tests, vectors check, testbench (11 runs), four-state reset, latency and SRAM model checks
    make ci-flow       # synthesis through placement, equivalence, early sign-off, floorplan check
    make gds           # clock tree, routing, fill, GDS
    make views         # abstract, timing models (func and shift, SS and FF), netlists, parasitics, constraints, views note
    make views-check   # the views' checks again on the views already built
    make vectors       # the model's test vectors, in build/vectors
    make hold-check    # hold at FF on the final layout, FF alone and with both corners, held against FF alone and a sign-off run (HOLD_CHECK_SIGNOFF)
    make hold-check-probe  # hold-check on release 1.0's layout read SS first, which must fail (HOLD_PROBE_DB, HOLD_PROBE_SPEF, HOLD_PROBE_SIGNOFF)
    make clock-stages  # the clock trees stage by stage at SS on the final layout
    make power-groups  # power at TT by group of cells on a sign-off run's workload (POWER_GROUPS_RUN)
    make signoff       # everything from a clean checkout, then the sign-off command and the project's checks

Required tools: the sign-off command `signoff`, Verilator, Python 3 with numpy, OpenROAD and KLayout, and the team's synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). CI runs [.ci/run](.ci/run).
