ECO 1: symmetric saturation on the spares of both grades
========================================================

ECO 1 makes the scale stage pass -32768 on as -32767, so that the angle engine can negate every egress sample. It is a metal-only change on the routed base of each grade: ``make gds ECO=eco1`` (with ``GRADE``) copies the sources to ``build/eco1_src`` and applies ``eco/eco1/*.patch``, synthesizes the copy for the ECO configuration's netlist, wires the patch onto the base's spares (``flow/eco1.tcl``), routes the changed nets alone (``flow/eco_route.tcl``, record r27) and writes the final database (``flow/eco_final.tcl``). The layouts are those of sign-off runs r31 (1g0) and r32 (1g1), on the bases of r29 and r30.

The patch
---------

A value leaves the scale register as -32768 (1000...000) when bit 15 is 1 and bits 14 to 1 are 0, and bit 0 then becomes 1. The spare plan's estimate (r28) showed that nothing can be added in front of the scale registers, whose inputs keep 37 to 43 ps at SS, while their outputs keep over 500 ps to the egress register. The patch therefore sits behind each value's 16 registers, on their QN nets (the flops have no Q), and moves the functional loads of bit 0 to its output. The scan path must not run through the patch, so a scan input on bit 0's QN stays there, and so does every buffer or inverter on it that leads to a scan input (a chain's hold buffers, or the inverter that also drives the egress); each other load on those cells' nets moves to the patch's output, through a spare inverter where the path inverts. Two earlier layouts of this ECO missed that: the first ran chain 3 through the patch at 1g0, which the chain tracers caught in sign-off's faults (first attempt at r31), and the second left one value's egress bit behind a chain's hold buffers on the unpatched bit, which sign-off's equiv, rtl and gate simulation caught (second attempt at r31, ``u_egress.m_axis_tdata[400]``). For each of the 32 values:

::

  ones0 = AND4(q1, q2, q3, q4)        q = QN of the value's registers
  ones1 = AND4(q5, q6, q7, q8)
  ones2 = AND4(q9, q10, q11, q12)
  ones  = AND4(ones0, ones1, ones2, q13)
  some  = NAND2(ones, q14)            some = ~&q[14:1]
  bit0  = OAI21(q15, some, q0)        bit0 = b0 | (b15 & ~|b[14:1])
  q0'   = INV(bit0)                   drives what q0 drove

The RTL patch makes the same change in the scale stage: its register keeps the saturated 16-bit value, and the stage's output passes 16'h8000 on as 16'h8001. The ECO configuration's netlist is that RTL synthesized, and sign-off's equiv and rtl items compare the ECO layout with it and with the patched RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1g0
     - 1g1
   * - spares used (four AND4, a NAND2, an OAI21 and an INV for each of 32 values)
     - 224 in 10 clusters
     - 224 in 13 clusters
   * - spare distance from the value's registers, mean and worst
     - 17.5 and 38.1 um
     - 16.6 and 51.3 um
   * - changed nets: 32 x 16 QN nets, 32 x 7 new nets, nets behind scan-path repeaters, and the tie nets that lost pins
     - 781 (737 and 44)
     - 786 (737 and 49)
   * - router violations on the changed nets, DRC on the spliced layout, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - detailed route of the changed nets, wall time
     - 5.9 s
     - 5.7 s
   * - clock nets with wiring changed (own check)
     - 0 of 726
     - 0 of 680

Most spares come from the four scale clusters north of the central region (``spare_x04y06`` to ``spare_x07y06``); a value whose nearest cluster has run out of AND4 takes them from the clusters to the south, up to 38 um (1g0) and 51 um (1g1) away. The tie nets whose pins were taken are routed again too, which gives the long wires to the north and east in the pictures (doc/layout_eco.png, doc/layout_1g1_eco.png: changed nets yellow, spares in use red, free spares green).

Mask layers changed
-------------------

Shapes added and removed against the base, from ``flow/check_eco_wires.py`` (a via counts on its cut layer and on both metal layers). M8, M9 and the base layers are unchanged, and so is every clock net's wiring:

.. list-table::
   :header-rows: 1

   * - Layer
     - 1g0 added
     - 1g0 removed
     - 1g1 added
     - 1g1 removed
   * - M1
     - 1,360
     - 1,151
     - 1,392
     - 1,181
   * - M2
     - 6,331
     - 4,435
     - 6,258
     - 4,336
   * - M3
     - 6,604
     - 3,135
     - 6,586
     - 3,051
   * - M4
     - 3,976
     - 963
     - 3,983
     - 994
   * - M5
     - 1,831
     - 211
     - 1,909
     - 203
   * - M6
     - 353
     - 27
     - 411
     - 25
   * - M7
     - 56
     - 3
     - 68
     - 6
   * - V1 to V6
     - 1,360, 2,494, 1,602, 880, 194, 37
     - 1,151, 1,390, 483, 113, 15, 2
     - 1,392, 2,415, 1,624, 874, 226, 45
     - 1,181, 1,284, 498, 112, 12, 4

So the ECO changes the masks of M1 to M7 and V1 to V6. M1 changes because the router's pin accesses on the spares' and registers' pins are drawn on M1.

Timing before and after
-----------------------

The flow's extracted timing (final stage summaries), in ps at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1g0 base
     - 1g0 ECO
     - 1g1 base
     - 1g1 ECO
   * - setup WNS
     - +35.8
     - +35.3
     - +10.1
     - +10.1
   * - hold WNS
     - +7.7
     - +7.3
     - +6.3
     - +6.3
   * - worst setup slack through the patch
     -
     - +376.2
     -
     - +158.7

The worst path through the patch at 1g0 runs from ``u_scale.rows_out[507]`` through two AND4, the NAND2, the OAI21 and the inverter (230 ps for the five spares) into the egress mux and ``u_egress.m_axis_tdata[368]``. No timing repair was needed, and none ran: the flow's routed repair does not run on an ECO layout.

Sign-off
--------

Whole sign-off runs with ``--record`` at 7a7487e, on the layouts above:

- r31, grade 1g0 (``signoff/mimo_dec_eco.toml``): SIGNOFF PASS with 30 checks; setup +44.0 ps at SS, hold +6.9 ps at FF, clock_latency_ns 0.312, clock_skew_ns 0.040, logic and clock power 26.89 mW, power 80.7 mW, IR drop 1.44%, cells_added 0, cells_moved 0, nets_rerouted 781.
- r32, grade 1g1 (``signoff/mimo_dec_1g1_eco.toml``): SIGNOFF PASS with 30 checks; setup +19.9 ps at SS, hold +1.5 ps at FF, clock_latency_ns 0.293, clock_skew_ns 0.035, logic and clock power 29.61 mW, power 88.6 mW, IR drop 1.67%, cells_added 0, cells_moved 0, nets_rerouted 786.

Both equivalence items (equiv against the ECO netlist, rtl against the patched RTL) are full proofs, and the frozen item found no change to the base layers, pins, pin order, outline or clock tree.

Not checked: ``make hold-check`` was not run on the ECO layouts. The clock nets' double spacing against the new wires is held by the route stage's keep-outs, and sign-off's routing item holds rule nets to the LEF's spacing only (its own note).
