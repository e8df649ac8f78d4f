Runs r49 and r50: the compact outline's spare plan, with spare flops
====================================================================

The compact outline of release 1.4 (``OUTLINE=compact``) was first laid out with an empty spare plan. This run derived its plan from that placement, with release 1.3's three classes of fix and spare flops as a fourth, built the layout with them, and checked the flops in the chains, the clock tree, equivalence and power. Its layout was built from the flow of commit 76a7ff4 (final DEF md5 0f437efbe3287eb8736f5acad4b6c17c, final netlist md5 fa5c5477832a7dafecc0f14961544d83); the place stage, run again at 03354f7, gave the same placed DEF (md5 d04e89a7d937a3b1dd7955871101d52b), so the stages after it did not run again. The figures below come from that layout unless a line says otherwise.

Derivation
----------

``flow/spare_plan.py --outline compact`` read the placement without spares (place stage of f81f59b, placed DEF md5 a803855a4e502ff6c0ac7d081e1d3c87, 41,578 placed cells) and wrote ``flow/spare_plan_compact.txt``. Its whole output is ``r49_spare_plan_derivation.txt``. The grid stays at 12 by 8 cells, which on the compact core are 19.55 by 23.46 um, so a cluster serves about as many cells as in release 1.3 (a mean of 923 against 875). The lines that set the plan:

::

  grid 12 x 8, pitch 19.55 x 23.46 um, 45 sites with 40 cells or more, mean 923 cells a site
  group scale: 32 values, 256 gates
  group search: 8 values, 64 gates
  group ingress: 32 values, 256 gates
  bands: central strip x 87.736 to 149.040 um, row gap y 87.240 to 102.600 um, pin channels x 36.490 to 52.326, 184.450 to 200.286 um, central region (92.664, 66.420) to (144.126, 123.390) um
  design flops 8402: LVT 691, RVT 7711; spare flops SDFHx1_ASAP7_75t_R
  ring_clk flops 135 of 8402
  total: 45 clusters, 1416 gates, 56 flops and 180 tie cells, 3.97% of the placed cells

The flop class works cluster by cluster. Each cluster gets one flop, of ``ring_clk`` where its grid cell holds more ``ring_clk`` registers than ``clk`` registers and of ``clk`` elsewhere, and a cluster that finds fewer than four flops of its own clock within 30 um of its site takes more until it does. The band of a cluster comes from the floorplan: the central strip between the inner macro columns is split by the central region into the ingress band, the central region and the egress band, and the row gap and the pin channels lie between the macros.

.. list-table::
   :header-rows: 1

   * - Band
     - Clusters
     - Spare flops
     - Fewest flops within 30 um of a cluster
   * - ingress band
     - 12
     - 14 ``clk``
     - 4
   * - central region
     - 8
     - 8 ``clk``
     - 5
   * - egress band
     - 12
     - 14 ``clk``
     - 4
   * - pin channels
     - 5
     - 6 ``clk``
     - 4
   * - row gap
     - 5
     - 6 ``clk``
     - 4
   * - ring corner
     - 3
     - 8 ``ring_clk``
     - 4

The ring corner
---------------

The ring node's 135 registers lie in the west part of the row gap, from the west edge to the mouth of the west pin channel (x 1 to 40 um). Three clusters hold mostly ``ring_clk`` registers: ``spare_x00y03`` and ``spare_x00y04`` at the west edge (14 and 25 of them, no ``clk`` register) and ``spare_x01y04`` at the channel's mouth (71 against 6). They get 3, 1 and 4 FLOPR, since the pair at the edge lies 33 um from the third. ``spare_x01y03``, 7 um south of ``spare_x01y04``, holds 40 ``clk`` and 25 ``ring_clk`` registers and gets two ``clk`` flops. A fix in the ring node, such as a sticky status bit, takes a FLOPR; a ``clk`` flop there would make a crossing without a synchronizer.

In the layout the eight FLOPR sit on chain 0 among the ring node's registers, ahead of ``scan_lockup_0``: the chain's first 143 flops are the 135 ring registers and the eight FLOPR, then the latch. The stitch keeps a ring node register at the head of chain 0, because the tree stage puts that chain's shift-mode hold buffers in front of it (``chain 0: 3 shift-mode hold buffers in front of u_ring_node.ring_out_data\[16\]$_SDFF_PP0_/SI``).

Spares by cluster and type
--------------------------

The floorplan check on the final DEF reports every cluster with its counts, spread, area and leakage; its spare lines are in ``r49_spare_report.txt``. By type:

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - Count
     - Area (um2)
     - Leakage at TT (nW)
   * - control kit, 14 functions
     - LVT gates, one of each
     - 60 kits, 840
     - 89.2
     - 1,118
   * - value kits, 72 values
     - AND4, OR4, NAND2, OAI21, INV
     - 576
     - 54.6
     - 499
   * - FLOP, ``clk``
     - SDFHx1_ASAP7_75t_R
     - 48
     - 17.50
     - 13.0
   * - FLOPR, ``ring_clk``
     - SDFHx1_ASAP7_75t_R
     - 8
     - 2.92
     - 2.2
   * - TIELO
     - TIELOx1_ASAP7_75t_L
     - 180
     - 7.87
     - 0.4
   * - total
     -
     - 1,652
     - 172.1
     - 1,632

Leakage is the TT Liberty figure of each cell (its unconditional value, or the mean of its state values). The shares, against the 50,004 placed cells with taps, fill and SRAMs aside:

::

  info  spare share of the placed cells (taps, fill and SRAMs aside): 1652 of 50004 cells (3.30%), 172.1 of 7240.0 um2 (2.38%), 1.63 of 26.94 uW of leakage at TT (6.06%; 0.154% with the SRAMs' 1031.2 uW)

The same report on release 1.3's 1g0 layout reads 1,614 of 50,186 cells (3.22%), 153.4 um2 (2.11%) and 1.64 uW, so the compact plan adds the 56 flops and has two clusters fewer. The flops are RVT and leak 15 nW; the LVT gates leak a hundred times more each.

Clock power
-----------

Sign-off's power check ran on this layout at 03354f7 (``signoff run signoff/mimo_dec_compact.toml --only power``, 4 of 4 items passed, ``power_mw`` 79.841, ``macro_power_mw`` 53.661, ``clock_power_mw`` 3.827). ``make power-groups`` then ran its session (``flow/power_groups.tcl``) on that run's layout, parasitics and workload, whose tables agree with sign-off's power of every spare flop within 1%. Its own summary (``runs/power_groups.py``) stopped on ``spare_x00y03_AND2_0 (AND2x2_ASAP7_75t_L) fits no group``, since it has no group for spare cells, so the spare flops were summed from the session's tables by ``runs/spare_flop_power.py`` (output in ``r49_spare_flop_power.txt``), in uW:

.. list-table::
   :header-rows: 1

   * - Type
     - Count
     - Clock pin
     - Leaf share
     - Total
   * - FLOP, ``clk`` at 1 GHz
     - 48
     - 58.36
     - 69.87
     - 128.23
   * - FLOPR, ``ring_clk`` at 100 MHz
     - 8
     - 0.98
     - 0.45
     - 1.43
   * - total
     - 56
     - 59.34
     - 70.32
     - 129.66

The clock pin part is each flop's own power with D, SI, SE and QN held still, almost all of it internal power at CLK. The leaf share gives each flop its driving tree buffer's power divided by that buffer's loads; the buffers above the leaves are left out, so it is an estimate. The data part is nil, since D and QN never toggle. Against the block, the flops take 1.11% of the registers' clock pin power (5.33 mW), 1.84% of the tree's (3.83 mW) and 0.50% of the 26.18 mW of logic and clock power.

What was checked
----------------

Placement and tree:

- The place stage made the 56 flops before the first placement on the root nets ``clk`` and ``ring_clk``, held them on their sites through both global placements and legalized them with the spare gates (``spare flops: 56 made on their clusters' sites``, ``spares: 1416 gates, 56 flops and 180 tie cells placed``). The chains stayed balanced: 1,057 or 1,058 flops each, 8,458 in all.
- The tree builder took them as ordinary sinks and reported no error: its log counts 8,323 sinks on ``clk`` and 144 on ``ring_clk`` (the ring node's 135 registers, the eight FLOPR and the lockup latch). In the final DEF every spare flop's clock pin is on a ``clkbuf_leaf_`` net.
- Repair and the tree stage's legalization left them as they were placed: all 56 keep SDFHx1_ASAP7_75t_R and their connections, and 13 moved by legalization, at most 2.16 um (the dont_touch gates: 453 of 1,596, at most 3.51 um).
- Timing in the flow's own timer: setup WNS -5.8 ps at placement (+29.8 ps without spares, a ``u_search`` path that placement moved), +12.3 ps after the tree stage and +19.7 ps on the final layout, hold +7.8 ps.

Floorplan check (``make check-floorplan`` on the placed layout and ``flow/check_floorplan.py`` on the final DEF): FLOORPLAN PASS on both, with

::

  ok    spare clusters 45 of 45
  ok    every spare cluster holds its planned types and counts
  ok    spare flops on a scan chain 56 of 56
  ok    every spare flop on its cluster's clock, ungated (FLOP clk, FLOPR ring_clk)
  ok    every spare flop's D tied low by its cluster's tie cells
  ok    every spare flop's SE on scan_en
  ok    every spare flop's QN feeds only scan inputs or scan_out

Each of the five flop items was seen to fail on a DEF of this layout with one fault planted: the flop left off its chain (the fault below), its clock pin moved behind ``u_gate_decoder.u_icg``, a FLOPR moved onto ``clk``, its D onto a functional net, its SE onto the tie net, and a spare NAND2 input onto its QN.

Scan shift (``make scan-shift OUTLINE=compact``, on the final netlist): the chain tracer finds ``scan flops on chains: 8458 of 8458`` and the shift bench ends ``SCAN PASS`` with every chain's bits matching. The 56 spare flops are on the chains as 14, 5, 6, 6, 4, 5, 6 and 10 of chains 0 to 7 (chain 0 with the eight FLOPR).

Equivalence with the RTL, in the project's own job (scan held off, registers compared freely rather than one to one, as in every release): ``make equiv OUTLINE=compact`` on the placed netlist and ``make equiv-final OUTLINE=compact`` on the final netlist both proved the netlist equivalent, with 2,731 of 2,731 compare points compared, none left open and no instance dropped (each run's report.json). The netlist holds 8,757 state elements against 8,701 in the same job on the placement without spares. The 56 more are the spare flops, which stayed in the comparison and needed no setting: with ``scan_en`` at 0 nothing reads them, so the proof says as much as before and shows that the spares change no output. Sign-off's own equiv and rtl items, which compare register by register, passed on the final netlist at 36cae0b (``signoff run signoff/mimo_dec_compact.toml --only equiv,rtl``): against the synthesized netlist 8,449 of 8,449 registers' next states and 8,402 of 8,402 clocks, against the RTL 8,473 of 8,473 next states and 8,426 of 8,426 clocks, each with 583 of 583 outputs and 2,136 of 2,136 macro inputs, and no setting for the spares.

Faults (``signoff/mimo_dec_compact.toml``), each command run by hand on a copy of the final DEF or netlist with the fault planted, and on the clean copy:

.. list-table::
   :header-rows: 1

   * - Fault
     - Command
     - With the fault
     - Clean copy
   * - ``spare_flop_off_chain``: ``tests/faults/unchain_spare_flop.py --def``, the chain past ``spare_x05y06_FLOP_0``
     - floorplan check
     - ``FAIL  spare flops on a scan chain 55 of 56 (off: ['spare_x05y06_FLOP_0'])``
     - FLOORPLAN PASS
   * - ``spare_flop_off_chain_netlist``: the same in the final netlist
     - ``make scan-shift``
     - ``CHAIN FAULT: 1 scan flops on no chain, such as spare_x05y06_FLOP_0``
     - SCAN PASS
   * - ``spare_cluster_missing``: ``drop_spare_cluster.py --cluster spare_x01y04``
     - floorplan check
     - ``FAIL  spare clusters 44 of 45 (missing: ['spare_x01y04'])``
     - FLOORPLAN PASS

Sign-off's faults item then ran at 03354f7 with the views of ``make views OUTLINE=compact`` built first (``signoff run signoff/mimo_dec_compact.toml --only faults``): 14 of 15 passed, the two new ones among them (``the command exited with 1 and printed "spare flops on a scan chain 55 of 56 (off: ['spare_x05y06_FLOP_0'])"``, ``the command exited with 2 and printed 'CHAIN FAULT: 1 scan flops on no chain, such as spare_x05y06_FLOP_0'``). ``spare_cluster_missing`` failed with ``did not print '$spare_cluster_says'``: the shared fault entry names ``$spare_cluster_says``, while every configuration's [vars] holds ``spare_clusters_says``, so the line is never substituted, in release 1.3's configurations too. Run again through a configuration that includes the compact one and adds ``spare_cluster_says`` with the same line, the item passed 15 of 15.

Release 1.3 with every change of this run: ``make gds`` and ``make gds GRADE=1g1`` at 684ccd3, whose place stage ran again on the changed scripts, gave final DEF md5 a94a726a871a4a6e7e5a73fded8b7e9f and 8036a31965a7ea7d95765a9cad8d1a09, those of r29 and r30.

Derived again on the frozen outline (r50)
-----------------------------------------

r49 derived the plan from the first compact trial, whose pin channels were 18 um. The outline was then frozen with 8 um channels (r43), so the plan was derived again, in the same way, from the frozen outline's own placement without spares (place stage of 4c661b4 with an empty plan, placed DEF md5 b65e4c8983be6d8be263787978b80450, output ``r50_spare_plan_derivation.txt``), and the layout built on it (``make gds OUTLINE=compact``, final DEF md5 db2de903ed57592813d59fc86d5c1956):

::

  grid 12 x 8, pitch 19.55 x 23.46 um, 49 sites with 40 cells or more, mean 845 cells a site
  band central region: 8 clusters, 8 flops, at least 5 in reach of each cluster
  band egress band: 16 clusters, 16 flops, at least 4 in reach of each cluster
  band ingress band: 14 clusters, 16 flops, at least 4 in reach of each cluster
  band ring corner: 4 clusters, 8 flops, at least 4 in reach of each cluster
  band row gap: 7 clusters, 8 flops, at least 4 in reach of each cluster
  total: 49 clusters, 1486 gates, 56 flops and 191 tie cells, 4.17% of the placed cells

The 8 um channels hold no placed cells, so no cluster sits in them; the row gap's clusters at their mouths are within reach. The floorplan check on the final DEF (``r50_spare_report.txt``):

::

  info  spares: 1486 gates, 56 flops and 191 tie cells in 49 clusters, 0 in use
  info  spare share of the placed cells (taps, fill and SRAMs aside): 1733 of 50164 cells (3.45%), 180.0 of 7265.6 um2 (2.48%), 1.73 of 27.18 uW of leakage at TT (6.35%; 0.163% with the SRAMs' 1031.2 uW)

The missing-cluster fault keeps ``spare_x01y04`` (now ``spare clusters 48 of 49``), and the flop fault keeps ``spare_x05y06_FLOP_0``. The whole sign-off of this layout (``make signoff OUTLINE=compact``, run folder pre2, without ``--record``) passed every item but the record, with faults 15 of 15, setup +34.2 ps at SS, FF hold +7.77 ps register to register (``u_cube.h1_a_w.u_macro/wd_in[131]``) and logic and clock power 26.26 mW (``r50_signoff_excerpt.txt``). In the layout's own timer, setup was +42.3 ps at placement, +28.5 ps after the tree stage and +27.0 ps on the final layout. The flops' clock power was measured again on this layout by run r67, once ``runs/power_groups.py`` served layouts with spares (record of run r67): 59.36 uW at their clock pins and 77.01 uW as their share of the whole clock tree, 136.38 uW in all, of which the 48 ``clk`` flops take 134.50 uW (the leaf share alone, as r49 counted it, is 66.67 uW).

Not done, and weaknesses
------------------------

- r49's layout ran only sign-off's power, faults, equiv and rtl items; the frozen outline's layout of r50 ran the whole sign-off.
- The shared missing-cluster fault expected ``$spare_cluster_says``, a name that no configuration set; it now reads ``spare_clusters_says``, and passed in r50.
- ``runs/power_groups.py`` failed on any layout with spare cells (``fits no group``), release 1.3's included. Run r67 gave them a group of their own.
- The shift bench alone passes a netlist with a flop left off its chain, since the chain it shifts through is still whole; only the chain tracer catches it.
- The floorplan check follows buffers and inverters from a spare flop's QN, so a QN that feeds a spare inverter whose output is open passes. A fix that uses the flop drives something beyond that inverter, which the check flags.
- r49's figure for the spare flops' clock power leaves out the tree above the leaf buffers; r67's figure on r51's layout takes in the whole tree.
- ``make views OUTLINE=compact`` built and checked the views (``PROBES PASS (28)``), but its last step, the views note, stopped because the layout was no recorded run; r50's layout is listed for its record run.
