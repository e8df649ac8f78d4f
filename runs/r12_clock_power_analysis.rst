Analysis r12: where the clock insertion delay and the power of release 1.0 go
=============================================================================

Release 1.0 is the layout of run r05 (final DEF md5 eb0c52ab3103a6943a016bb74d7fea76), signed off by runs r08 to r11. Its sign-off (r08) measured ``clock_latency_ns`` 0.412 at SS, ``clock_skew_ns`` 0.059 and ``power_mw`` 84.4 at TT, of which 53.8 mW are the SRAMs (``macro_power_mw``) and 1.05 mW leakage, almost all of it in the SRAMs. Logic and clock power is therefore 30.6 mW. ``clock_latency_ns`` is the larger of the two clocks' mean arrivals at their port registers: ``ring_clk`` at 412.2 ps, ``clk`` at 388.3 ps.

This record takes both apart and writes the plan for release 1.1. What it reads:

- ``make clock-stages BUILD=<release 1.0 build>``: ``flow/clock_stages.tcl`` on the final database and SPEF of r05, SS alone, each clock's nearest and farthest sink traced back to its pin. Its arrivals are the layout tool's on the flow's SPEF, without the derates of sign-off, so they sit some 10 to 25 ps above sign-off's mean arrivals.
- ``make power-groups POWER_GROUPS_RUN=build/signoff/r08``: ``flow/power_groups.tcl`` and ``runs/power_groups.py`` on r08's layout, TT parasitics and workload activity. A first pass agrees with sign-off's own per-instance power to within 0.69%; a second pass, with every register's data pins still, splits register power into its clock-pin and data parts. The groups add up to sign-off's 30.620 mW.

The clk tree at SS, stage by stage
----------------------------------

Both ends of the ``clk`` tree of r05 (the arrival is at the stage's output; wire is the net that the stage drives):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Place (um)
     - Cell delay (ps)
     - Arrival (ps)
     - Wire (um)
   * - pin and port driver
     - (sign-off's BUFx2)
     - west edge
     - 12.7
     - 12.7
     - 10
   * - trunk, five buffers every 40 um
     - BUFx12f RVT
     - x = 10 to 157, row gap
     - 30.7, 27.1, 28.6, 28.7, 31.6
     - 171.9
     - 39, 39, 53, 27, 101
   * - buffer ahead of the gate (nearest sink)
     - BUFx16f
     - (150.7, 145.8)
     - 38.6
     - 217.6
     - 29
   * - clock gate, cube half 1
     - ICGx4 LVT
     - centre column
     - 31.7
     - 250.5
     - 40
   * - branches and leaf (nearest sink, an SRAM)
     - BUFx6f, BUFx12f, BUFx16f
     - east flank
     - 39.2, 41.3, 46.1
     - 395.2
     - 94, 115, 2
   * - buffer ahead of the gate (farthest sink)
     - BUFx6f
     - (155.7, 113.9)
     - 31.2
     - 208.3
     - 1
   * - clock gate, decoder
     - ICGx4 LVT
     - centre column
     - 22.4
     - 230.9
     - 1
   * - branches and leaf (farthest sink, a Hadamard register)
     - BUFx24, BUFx24, BUFx12, BUFx8
     - central region
     - 36.0, 45.2, 51.4, 48.3
     - 421.8
     - 57, 168, 31, 27

The nearest sink is reached at 397.4 ps and the farthest at 428.0 ps; the tree has 737 cells (699 tree buffers, five trunk buffers, four gates, eight ring delay buffers and the ring tree), 431 of them BUFx4 leaves.

What each stage must cost at the least, given the die and the sinks:

- Every stage of the tree costs 30 to 50 ps at SS, whatever its wire: the wire delay of a stage is 1 to 10 ps against 25 to 50 ps in the cell. The insertion delay is therefore a count of stages, and wire only matters through the load that it puts on the cell.
- The trunk: 157 um from the pin to the die centre. It took five stages and 172 ps. An RVT BUFx12f drives 40 um in 27 to 32 ps, and a stage can drive 75 to 85 um in about the same time if it is larger, so the trunk needs three stages, or about 100 ps in RVT.
- Gate and branches: the farthest registers of the core lie 160 um east or west and 100 um north or south of the centre, and each of the 8,275 sinks is on a leaf of at most 24. With a fanout of 6 to 20 above the leaves this takes three levels of buffers and a leaf, plus the gate: five stages or about 200 ps in RVT. r05 spends six stages (a buffer ahead of each gate, the gate, four levels).
- So the ``clk`` tree costs about 300 ps in RVT at the least, against 398 to 428 ps in r05. LVT cells cut each stage by 5 to 10 ps. The leakage of LVT on 750 cells is small against the 30.6 mW.

What sets the ring_clk tree
---------------------------

The ``ring_clk`` tree of 136 sinks in the west corner needs only three stages (about 150 ps). Eight BUFx4 delay buffers at its root (33.4 ps each, 273.4 ps in all) delay it to the ``clk`` tree's mean arrival at SS, on purpose (``flow/cts.tcl``). Its latency is therefore set by the ``clk`` tree, and ``clock_latency_ns`` of 0.412 is the ring's: after routing, extraction took 34 ps off the ``clk`` tree's mean arrival at the port registers and 14 ps off the ring tree's, so the ring tree ended 24 ps later than ``clk`` (412.2 against 388.3 ps at sign-off).

In shift mode the tester drives both clocks in phase at 100 MHz. What needs the match there:

- Scan chain 0 crosses from ``ring_clk`` to ``clk`` through the lockup latch ``scan_lockup_0``, which is clocked by ``ring_clk`` and holds its data for half a shift period (5 ns). Its hold needs nothing of the ring tree's latency, within several nanoseconds either way.
- The handshake synchronizers of the configuration crossing and the reset synchronizer of the core take data from ``ring_clk`` registers and capture it on ``clk``, with a hold check in shift mode. There every picosecond by which the ring tree runs ahead of the ``clk`` tree is a picosecond of hold lost. These crossings are what the match serves, together with the delay buffers that the flow puts ahead of each first stage.

The match is kept in release 1.1, aimed so that the two trees end equal after extraction.

Power at TT on the workload, by group
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - clock tree: trunk, tree buffers, gates, ring delay
     - 737
     - 4.664
   * - registers, clock-pin part
     - 8,403
     - 8.103
   * - registers, data part
     - 8,403
     - 4.675
   * - combinational logic, u_fwht and u_rotate (kept modules)
     - 10,036
     - 3.905
   * - combinational logic, flat cells (by the unit of their registers)
     - 19,059
     - 3.638
   * - repair buffers: rebuffer 3.338, hold 1.599, load_slew 0.170, other 0.005
     - 9,529
     - 5.112
   * - port buffers: input 0.185, output 0.338
     - 1,159
     - 0.523
   * - scan enable tree
     - 384
     - 0.000
   * - total (sign-off: 30.620)
     - 49,323
     - 30.620

Leakage of logic is 0.014 mW (0.005 in RVT, 0.009 in LVT, no SLVT); the SRAMs hold 1.03 of the 1.05 mW.

Registers and the tree by clock gate:

.. list-table::
   :header-rows: 1

   * - Clocking
     - Registers
     - Share enabled
     - Register clock pins (mW)
     - Tree buffers behind it (mW)
   * - ``clk``, no gate
     - 4,896
     - 1
     - 5.44
     - 2.98
   * - decoder gate
     - 2,793
     - 0.793
     - 2.49
     - 1.33
   * - search gate
     - 578
     - 0.229
     - 0.16
     - 0.10
   * - cube half gates
     - 8 SRAMs
     - 0.727, 0.363
     - (SRAM power)
     - 0.14
   * - ``ring_clk``
     - 136
     - 1
     - 0.02
     - 0.02

Of the 4,896 ungated ``clk`` registers, 4,313 have an enable in the RTL, which synthesis builds as a multiplexer that feeds the register its own output. They are the ingress entries (4 x 512 bits, 2.91 mW of clock pins against 0.77 mW of data), the egress output and skid registers (1,024 bits, 1.18 mW), the SRAM write registers (1,024 bits, 1.18 mW) and some 250 control bits. Their clock pins switch on every cycle, also while their data stand still.

The three largest shares that a layout or a clock gate's enable can change:

1. The ungated ``clk`` registers' clock pins with the tree that feeds only them: 8.4 mW. Their enables exist in the RTL; a gate per enable stops the clock pins and the leaf buffers behind it in the cycles where the enable is low.
2. Repair buffers: 5.1 mW, of which 3.3 mW are setup rebuffers (mostly switching on long wires) and 1.6 mW are 5,587 hold buffers. Hold buffers answer skew and OCV on the clock paths: a shorter tree carries less of both.
3. The decoder gate's branch: 3.8 mW (1.33 mW of tree, 2.49 mW of clock pins), open 79% of the workload, while the decoder runs. Its enable is the pipeline's own advance and is already as narrow as the RTL allows: this share can fall only with the tree's own cost.

Plan for release 1.1
--------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Figure it should move
     - Why
   * - Clock gates from the register enables in synthesis: every enable that loads 16 bits or more gets a gate in place of its multiplexer; the configuration and ring registers keep their multiplexers. Each gate's test enable is scan_en, as for the RTL's gates.
     - logic and clock power, by 2 to 4 mW
     - item 1 above: the ingress entries are loaded in about a quarter of the cycles, the write and egress registers in about half; the multiplexers go too
   * - Trunk of three LVT BUFx24 at 75 to 85 um in place of five RVT BUFx12f at 40 um
     - clock_latency_ns, by 50 to 60 ps
     - two stages fewer on every clock path
   * - Tree of LVT buffers (the trunk included), gates left to the tree builder
     - clock_latency_ns, by 40 to 60 ps; clock_skew_ns
     - 5 to 10 ps a stage on eight stages; a shorter tree has less OCV between its branches
   * - Ring tree delayed to 20 ps below the ``clk`` tree's mean at the tree stage, with a finer last step
     - clock_latency_ns (the ring's)
     - the two trees then end equal after extraction, instead of the ring 24 ps late
   * - Hold repair with the FF libraries read first (every arc group kept), and the port buffers kept
     - hold at FF, layout against sign-off
     - item 3 of the release: the layout's hold repair reads XOR2 and XNOR2 paths with the arc group that sign-off uses

Expected: ``clock_latency_ns`` about 0.30, ``clock_skew_ns`` under 0.05, and logic and clock power under 27.5 mW, at unchanged setup margin. The outcome of each change is in the run table (runs.rst) and the record of release 1.1.
