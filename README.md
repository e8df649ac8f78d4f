# mimo_dec

`mimo_dec` is the MIMO decoder of an imaging radar processor: it buffers one range bin of four cascaded transceivers' Doppler output in a ping-pong cube buffer of eight 256x256 SRAMs, finds each transceiver's code offset once a frame, and decodes the 16-chirp Walsh-Hadamard code into one 512-bit vector of 16 TX samples per RX and Doppler bin. It is built flat on ASAP7 for 1.0 GHz at SS (0.63 V, 100 C), about 50,000 cells. The specification, interface, integration notes, hand-off views note, model vectors page and review table are in [doc/](doc/).

![Routed layout of release 1.0, as written by the final stage (flow/image.tcl) in run r11 and scaled to 1280 pixels](doc/layout.png)

**Status: signed off, release 1.0.** The whole sign-off run r08 ended SIGNOFF PASS on the routed layout of the RTL at a3ef493, at commit 4de2b29: 29 checks passed, among them the frozen outline's goals and eleven deliberate faults, and frozen, antenna, rebuilt, levels and record (which wrote runs/signoff.csv) had nothing to judge. The open-items list [signoff/pending](signoff/pending) is empty. The same layout passed the release bars (r09, fbc5166) and `make signoff` from a clean clone (r11, d9c571a); an earlier clean-clone run (r10) failed two faults and led to d9c571a. The figures below come from r08 (commit 4de2b29) unless the last column names r11 (`make signoff` from a clean clone of d9c571a); the layout is the one first signed off in r05, with DEF md5 eb0c52ab3103a6943a016bb74d7fea76.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0 GHz | setup slack +56.2 ps | r08 |
| Hold at SS, TT and FF, 5% OCV | >= 0 | +5.7 ps at FF (func and shift) | r08 |
| Port register arrival against the mean | 50 ps | 9.9 ps | r08 |
| Clock skew, clk | none set | 59.2 ps | r08 |
| Clock slew | 60 ps | 30.1 ps | r08 |
| Range bin time | 512 cycles | 512 | r08 bench |
| Search per frame | 512 cycles | 274, checked to the cycle in every frame | r08 bench |
| SRAM read to egress beat | 8 cycles | 6 | latency check in r11 |
| Cells | about 50,000 | 49,323 placed (38,107 synthesized) | r08 |
| SLVT share | at most 28% | 0% (0 of 49,323) | floorplan check in r11 |
| Utilization, starting | 46% | 46.0% (47.8% placed) | floorplan, r08 |
| Outline, frozen | 63,400 to 63,470 um2, aspect 1.59 to 1.61 | 318.492 x 199.260 um, 63,463 um2, 1.598 | r08 goals |
| Static IR drop | 3% per rail | VDD 1.61%, VSS 1.56% | r08 |
| Power, workload at TT | none set | 84.4 mW (SRAM 53.8 mW) | r08 |
| DRC, LVS | stock classes only | DRC 0, LVS pass | r08 |
| Coverage | 90% lines and branches | 100%, 99.0% | r08 |
| Mutants caught | 85% (control 70%) | 96.7% (100%) | r08 |
| Faults caught | every listed fault | 11 of 11 | r08 |

Power and IR drop are estimates, since the SRAM's power comes from its Liberty view and the specification's 5 mW a macro. Every SRAM read path rests on the macro's typical-only timing view, with a 10% derate. The run table and records are in [runs/](runs/), with report excerpts of r02 to r11.

## Release 1.0

Release 1.0 is the design at commit d9c571a: RTL, constraints, layout scripts, sign-off configuration and the recorded figures. Later commits change documents only. The runs behind it, all on the same layout:

- r08, `signoff run signoff/mimo_dec.toml --record` at 4de2b29: SIGNOFF PASS.
- r09, `signoff run signoff/mimo_dec.toml --release` at fbc5166, which differs from d9c571a only in the `make signoff` recipe: SIGNOFF PASS, 30 checks passed, nothing open.
- r10, `make signoff` from a clean clone of fbc5166 with an empty HOME: SIGNOFF FAIL on two faults, because the recipe did not build the views that they damage. d9c571a builds them first.
- r11, `make signoff` from a clean clone of d9c571a with an empty HOME: SIGNOFF PASS in 26 minutes, with the same DEF checksum.

Records and excerpts are in runs/ (record "Runs r08 to r11"). CI ([.ci/run](.ci/run)) passed from a clean clone of efb2140 with an empty HOME in 252 s.

Closed: every target of the table above; the frozen outline as a goal; one of the two mutants that survived r05 (the search's done flag) now fails the schedule check; sign-off's faults check plants a bug for each of the project's own checks and for review findings R1, R3 and D1, and catches all eleven; hand-off views with shift-mode timing models and reset-pin checks no looser than the block's constraints ([doc/views.rst](doc/views.rst)); integration notes complete for placement and connection ([doc/integration.rst](doc/integration.rst)); the model's vectors as `make vectors` ([doc/vectors.rst](doc/vectors.rst)).

Open: the weaknesses listed below. No item is pending, and no check stands in for sign-off.

## RTL freeze

The RTL is frozen at commit a3ef493 (files in rtl/ and design.json's file list). From here on, an RTL change needs a reason from a report, a review or a failing test, given in its commit message. The outline is frozen with it at a 318.492 x 199.260 um die and a 316.332 x 197.100 um core, as derived in the specification's Floorplan section. The floorplan script holds these figures and reports the outline that the current netlist would give.

## Known weaknesses

- One mutant survives the testbench: the search's clock gate held open. It shows at a port only when a `tlast` error stop falls within the 9 edges between the search's last read and its last compare, where it changes FRAME_OFFSETS; the ports give the bench no way to place a stop to the edge, and the bench may not reach inside the design. The search run's FRAME_OFFSETS check was the test tried (run record of r08 to r11, section The survivor).
- The layout sessions load SS before FF, and the timer then drops the FF-only arc group of the RVT XOR2 and XNOR2 cells: the flow reads hold through them up to 9.6 ps optimistic. On this layout no endpoint concerned has less than 50.5 ps, and sign-off, which times FF alone, found hold met. Experiment e01 read FF first, which keeps every group, but its new layout failed sign-off's port buffer item and was not taken; a later layout should take that order or repair hold in an FF-alone session (run record "Hold at FF on the r05 layout").
- The hold slack at FF is 5.7 ps after 10 ps of hold uncertainty, on `s3_axis_tvalid` against a zero minimum input delay at the mean clock arrival. The parent must meet that minimum (integration notes, Hold at the ingress); flat timing in the parent has not been run.
- The layout tool's timer and sign-off's differ by up to 41.5 ps of hold slack on one path (`u_search.energy[2]`, far from critical), and the flow's parasitics leave ten drivers unannotated; sign-off extracts its own.
- The SRAM has no layout in the kit, so DRC and LVS take it as a black box with its LEF pins, and its timing rests on a typical-only view.
- Sign-off's DRC checks a sample of the die, 128 of its 640 windows of 10 um in each run. Thirteen draws on this layout all passed and together covered 331 windows (51.7%). The rest of the die has not been checked by the deck. A flat run of the flow's KLayout deck over the whole GDS (8 threads) was tried and stopped: in 11 minutes and 10 GB it had reached only the well rules, a few of its rules.
- The specification's schedule with the search disabled (8 cycles a frame) is not checked by the bench, since no run has such frames at full rate.
- The views' checks tell a shift model from a functional one by its library name only, and nothing compares the models with flat timing of the netlist and parasitics.
- There are timing constraints for the functional and shift modes only, not for scan capture.
- The scan chain tracer follows scan inputs only; a flop whose scan enable is cut is found by the shift simulation alone.

## Use

    make test          # model tests, vectors check, testbench (11 runs), four-state reset, latency and SRAM model checks
    make ci-flow       # synthesis through placement, equivalence, early sign-off, floorplan check
    make gds           # clock tree, routing, fill, GDS
    make views         # abstract, timing models (func and shift, SS and FF), netlists, parasitics, constraints, views note
    make views-check   # the views' checks again on the views already built
    make vectors       # the model's test vectors, in build/vectors
    make hold-check    # hold at FF on the final layout, FF alone and with both corners
    make clock-stages  # the clock trees stage by stage at SS on the final layout
    make power-groups  # power at TT by group of cells on a sign-off run's workload (POWER_GROUPS_RUN)
    make signoff       # everything from a clean checkout, then the sign-off command and the project's checks

Required tools: the sign-off command `signoff`, Verilator, Python 3 with numpy, OpenROAD and KLayout, and the team's synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). CI runs [.ci/run](.ci/run).
