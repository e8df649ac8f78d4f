r04: layout rebuilt on the current RTL, whole sign-off
=====================================================

The layout was rebuilt from synthesis to GDS on the RTL of a3ef493 (the last RTL change) with the flow of r03, and the whole sign-off ran once with ``--record`` (19 minutes on 8 cores). Every check passed. The run still ended SIGNOFF FAIL, because the six rows of the open-items list (gatesim, power, ir, rtl, equiv, record) had nothing left to fail under them, and sign-off fails a row that no longer applies. The rows were removed and the figures of this run were written to ``runs/signoff.csv``.

The rebuilt layout came out close to r03. Synthesis gave 38,107 cells (8,402 flops) and placement 49,323, the same count as r03.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - setup slack, SS (ps)
     - +56.2
     - +56.2
   * - hold slack, FF, func and shift (ps)
     - +5.7
     - +5.7
   * - clock skew, clk (ps)
     - 59
     - 59.2
   * - port register spread against the mean, clk (ps)
     - 9.9
     - 9.9
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - power, workload at TT (mW)
     - not run
     - 84.4 (SRAM 53.8, leakage 1.0, clock 4.7)
   * - static IR drop, VDD and VSS
     - not run
     - 1.61% and 1.56% (11.3 and 10.9 mV)
   * - coverage, lines and branches
     - not run
     - 100% and 99.0%
   * - mutants caught
     - not run
     - 29 of 30

The worst setup path runs inside the search, from an ``own`` register through a 20-bit square into a ``power`` register. The worst hold endpoint is the ingress valid register of port 3, from ``s3_axis_tvalid`` (+5.7 ps at FF). The SRAM read stage, from a macro's clock to the read register, has 398 ps of slack at SS in the final stage's own timing (240 ps of macro access from the typical view, 10% derate on the macro). Sign-off's IR drop feeds the grid at the 16 pin shapes of each rail on M9, and its worst points are clock buffers at the south edge and in the centre.

Two mutants survived. One holds the search's clock gate open, which only costs power, since every search register that must keep its value has its own enable. The other holds ``energy_valid`` at 1, so that the best-offset compare also sees the partial sums after RX 0 to 2 and the search's done flag rises three cycles early. A partial sum never exceeds the full sum of its own offset, and offset 15 can never beat offset 7 because E(o + 8) = E(o), so the stored offsets come out the same. The bench cannot see either one at the ports. Both stand in the README's list of known weaknesses; the mutation check passed with them (29 of 30).

In every two-corner session, the timer warns that the FF views of the RVT XOR2 and XNOR2 cells have an A-to-Y arc group that the linked SS cells lack, and passes it by. A hold path through an XOR2x1_ASAP7_75t_R on the final database was still timed at FF (10.7 ps through the cell), so those cells keep their other arc groups. The effect of the dropped group on the flow's figures was not measured. Sign-off times one corner at a time and found hold met.

Excerpt: ``r04_signoff_excerpt.txt``.

r05
---

With the open-items list empty, the whole sign-off ran again on the same layout, rebuilt with the flow of 1e87b4f (same DEF and netlist checksums), at commit aa785b5. It ended SIGNOFF PASS: 29 checks passed, and frozen, antenna, rebuilt, levels and faults had nothing to judge. Every figure equalled r04's, and the record check found all 17 recorded figures within 2%. Excerpt: ``r05_signoff_excerpt.txt``.
