# mimo_dec

`mimo_dec` is the MIMO decoder of an imaging radar processor: it buffers one range bin of four cascaded transceivers' Doppler output in a ping-pong cube buffer of eight 256x256 SRAMs, finds each transceiver's code offset once a frame, and decodes the 16-chirp Walsh-Hadamard code into one 512-bit vector of 16 TX samples per RX and Doppler bin. It is built flat on ASAP7 for 1.0 GHz at SS (0.63 V, 100 C), about 50,000 cells. The specification, interface, integration notes and review table are in [doc/](doc/).

![Routed layout, run r03](doc/layout.png)

**Status: not signed off.** The last whole sign-off (r02) ended SIGNOFF FAIL; its flow faults were fixed and a second layout (r03) passed the 17 checks it was judged on. The open items are in [signoff/pending](signoff/pending). RTL freeze is not yet declared: the layout must first be rebuilt on the current RTL (commit a3ef493 and later).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0 GHz | setup slack +56.2 ps | r03, sign-off slack |
| Hold at SS and FF, 5% OCV | >= 0 | +5.7 ps (func and shift) | r03 |
| Range bin time | 512 cycles | 512 | bench workload, d6f1b8e |
| Search per frame | 512 cycles | 274 | bench workload, d6f1b8e |
| SRAM read to egress beat | 8 cycles | 6 | latency check, d6f1b8e |
| Cells | about 50,000 | 49,323 placed (38,233 synthesized) | r03, r02 |
| SLVT share | 28% | 0% | floorplan check, r01 placement |
| Utilization, starting | 46% | 46.0% (47.8% placed) | floorplan, r03 |
| Aspect | 1.6:1 | 318.5 x 199.3 um | floorplan, r03 |
| Static IR drop | 3% per rail | not measured | open (pending) |
| DRC, LVS | stock classes only | DRC 0, LVS pass | r03 |
| Coverage | 90% lines, branches | 96.3%, 92.7% | r02 |

r02 is the first whole sign-off (RTL of 58e881f); r03 is the second layout with the flow of 36218bb, judged by `signoff run --only` on 17 checks. Both predate the RTL fixes of 7f78486 and a3ef493. The run table and records are in [runs/](runs/).

## Use

    make test          # model tests, vectors check, testbench (11 runs), four-state reset, latency and SRAM model checks
    make ci-flow       # synthesis through placement, equivalence, early sign-off, floorplan check
    make gds           # clock tree, routing, fill, GDS
    make views         # abstract, timing models, netlists, parasitics and constraints of the final layout, in build/views
    make signoff       # everything from a clean checkout, then the sign-off command and the project's checks

Required tools: the sign-off command `signoff`, Verilator, Python 3 with numpy, OpenROAD and KLayout, and the team's synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). CI runs [.ci/run](.ci/run).
