# mimo_dec

`mimo_dec` is the MIMO decoder of an imaging radar processor: it buffers one range bin of four cascaded transceivers' Doppler output in a ping-pong cube buffer of eight 256x256 SRAMs, finds each transceiver's code offset once a frame, and decodes the 16-chirp Walsh-Hadamard code into one 512-bit vector of 16 TX samples per RX and Doppler bin. It is built flat on ASAP7 for 1.0 GHz at SS (0.63 V, 100 C), about 50,000 cells. The specification, interface, integration notes and review table are in [doc/](doc/).

![Routed layout, run r05](doc/layout.png)

**Status: signed off.** The whole sign-off run r05 ended SIGNOFF PASS on the layout of the RTL at a3ef493, at commit aa785b5: 29 checks passed, and frozen, antenna, rebuilt, levels and faults had nothing to judge. The open-items list [signoff/pending](signoff/pending) is empty. The same layout also passed the whole run with the release bars (r06), and `make signoff` from a clean clone (r07, commit b40fcb5) rebuilt it to the same DEF checksum and passed. The figures below come from r05 unless the last column says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0 GHz | setup slack +56.2 ps | r05 |
| Hold at SS, TT and FF, 5% OCV | >= 0 | +5.7 ps at FF (func and shift) | r05 |
| Port register arrival against the mean | 50 ps | 9.9 ps | r05 |
| Clock slew | 60 ps | 30.1 ps | r05 |
| Range bin time | 512 cycles | 512 | r05 bench |
| Search per frame | 512 cycles | 274 | r05 bench |
| SRAM read to egress beat | 8 cycles | 6 | latency check, aa785b5 |
| Cells | about 50,000 | 49,323 placed (38,107 synthesized) | r05 |
| SLVT share | at most 28% | 0% | floorplan check on the r05 layout |
| Utilization, starting | 46% | 46.0% (47.8% placed) | floorplan, r05 |
| Aspect | 1.6:1 | 318.492 x 199.260 um | r05 |
| Static IR drop | 3% per rail | VDD 1.61%, VSS 1.56% | r05 |
| Power, workload at TT | none set | 84.4 mW (SRAM 53.8 mW) | r05 |
| DRC, LVS | stock classes only | DRC 0, LVS pass | r05 |
| Coverage | 90% lines and branches | 100%, 99.0% | r05 |
| Mutants caught | 85% (control 70%) | 96.7% (95%) | r05 |

Power and IR drop are estimates, since the SRAM's power comes from its Liberty view and the specification's 5 mW a macro. Every SRAM read path rests on the macro's typical-only timing view, with a 10% derate. The run table and records are in [runs/](runs/), with report excerpts of r02 to r07.

## RTL freeze

The RTL is frozen at commit a3ef493 (files in rtl/ and design.json's file list). From here on, an RTL change needs a reason from a report, a review or a failing test, given in its commit message. The outline is frozen with it at a 318.492 x 199.260 um die and a 316.332 x 197.100 um core, as derived in the specification's Floorplan section. The floorplan script holds these figures and reports the outline that the current netlist would give.

## Known weaknesses

- Two mutants of r05 survive the testbench. One holds the search's clock gate open, which changes only power. The other marks every search sum as finished, which changes nothing at the ports because a partial sum never exceeds its full sum and E(o + 8) = E(o). Record r04 gives the argument.
- The layout sessions load the slow and fast corners together. In them, the timer drops one A-to-Y arc group of the RVT XOR2 and XNOR2 cells' FF views, with a warning. Paths through those cells are still timed at FF by the other groups: one XOR2x1 read 10.7 ps on a hold path. So the flow's fast-corner delays on them may come from fewer groups than the library holds. Sign-off times one corner at a time and found hold met.
- The hold slack at FF is 5.7 ps after 10 ps of hold uncertainty, on the ingress valid input of port 3 against a zero-delay input at the mean clock arrival. It is thin if the parent's timing of the block is less favourable than this constraint.
- The SRAM has no layout in the kit, so DRC and LVS take it as a black box with its LEF pins.
- Sign-off's DRC checks a sample of the die, 128 of its 640 windows of 10 um in each run. Thirteen draws on the r05 layout all passed and together covered 331 windows (51.7%). The rest of the die has not been checked by the deck.
- The timing models leave out the exceptions given with -to, so they time the reset pins as data (see build/views/README.txt).

## Use

    make test          # model tests, vectors check, testbench (11 runs), four-state reset, latency and SRAM model checks
    make ci-flow       # synthesis through placement, equivalence, early sign-off, floorplan check
    make gds           # clock tree, routing, fill, GDS
    make views         # abstract, timing models, netlists, parasitics and constraints of the final layout, in build/views
    make signoff       # everything from a clean checkout, then the sign-off command and the project's checks

Required tools: the sign-off command `signoff`, Verilator, Python 3 with numpy, OpenROAD and KLayout, and the team's synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). CI runs [.ci/run](.ci/run).
