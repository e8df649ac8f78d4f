Run r66: the derivative's register count in sign-off's rtl item
================================================================

Sign-off's rtl item proves the final netlist against the RTL register by register, and on the derivative (r51) it reports 8,477 registers' next states where release 1.3's 1g0 ECO layout (r31), with the same RTL, reports 8,428. The derivative adds 56 spare flops (specification, section Spare cells), so 8,484 would be expected, seven more than were counted. We ran the item alone again on both layouts and counted the registers of the netlists ourselves, to see which registers make up the seven.

What was run
------------

At e1e3b96, in a worktree whose build is the shared one (final DEF md5 c0153ea3be3dfef6df36b5af2a77d06c for r31's layout, db2de903ed57592813d59fc86d5c1956 for r51's):

::

  signoff run signoff/mimo_dec_eco.toml --only rtl -j 1 --out build/compact/e1_registers/rtl_eco1
  signoff run signoff/mimo_dec_compact.toml --only rtl -j 1 --out build/compact/e1_registers/rtl_compact

Both passed 6 of 6 items, in 83 s and 75 s, and repeat the recorded figures:

.. list-table:: The rtl item's counts
   :header-rows: 1

   * - Item
     - 1g0 ECO 1 (layout of r31)
     - Derivative (layout of r51)
   * - outputs
     - 583 of 583
     - 583 of 583
   * - registers' next states
     - 8,428 of 8,428
     - 8,477 of 8,477
   * - registers' clocks and edges
     - 8,426 of 8,426
     - 8,426 of 8,426
   * - registers' resets and sets
     - 8,426 of 8,426
     - 8,426 of 8,426
   * - macro inputs
     - 2,136 of 2,136
     - 2,136 of 2,136
   * - ``points.txt``
     - ``only in the final netlist: scan_lockup_0``
     - the same

``runs/register_census.py``, committed with this record, then read the synthesized and final netlists of both releases and sorted every flop, clock gate and latch by name and by the nets on its D and CLK pins (whole output in ``r66_register_census.txt``):

.. list-table:: Registers in the netlists
   :header-rows: 1

   * - Netlist
     - Flops
     - Spare flops
     - Clock gates
     - Latches
     - Spare flops' D and CLK pairs
   * - release 1.3 synthesis, ``build/synth/mimo_dec.v``
     - 8,402
     - 0
     - 298
     - 0
     - -
   * - derivative synthesis (ECO 1's sources), ``build/compact/synth/mimo_dec.v``
     - 8,402
     - 0
     - 298
     - 0
     - -
   * - 1g0 base, final (r29)
     - 8,402
     - 0
     - 298
     - 1
     - -
   * - 1g0 ECO 1, final (r31)
     - 8,402
     - 0
     - 298
     - 1
     - -
   * - derivative, final (r51)
     - 8,458
     - 56
     - 298
     - 1
     - 49

The design's registers are the same in all five: the 8,402 flops and the 298 clock gates carry the same names in every netlist, the three final netlists add the same lockup latch ``scan_lockup_0``, and synthesis reads 8,402 register bits from the RTL of both releases (its read stage, ``stages/read.v``). Synthesis keeps equal registers apart in both (78 flops in 23 groups with the same D and clock net, such as ``u_cube_write.write_address_east[*]`` and ``write_address_west[*]``), so the new synthesis merges nothing that the old one kept. The lockup latch is the one point that the item lists as only in the final netlist, in both runs.

Cause
-----

The seven are spare flops that share a cluster, a tie net and a clock net with another spare flop. Every spare flop has its D on a tie cell of its cluster, and in five clusters two or three flops sit on the same tie net and the same leaf of the clock tree:

::

  x00y03: 3 flops on D spare_x00y03_low_1, CLK clknet_leaf_0_ring_clk
  x01y03: 3 flops on D spare_x01y03_low_1, CLK clknet_leaf_12_ring_clk
  x04y00: 2 flops on D spare_x04y00_low_3, CLK clknet_leaf_70_clk_trunk_out_05749
  x07y00: 2 flops on D spare_x07y00_low_1, CLK clknet_leaf_104_clk_trunk_out_05749
  x09y03: 2 flops on D spare_x09y03_low_1, CLK clknet_leaf_57_clk_trunk_out_05749
  56 spare flops in 49 clusters; 7 share D and CLK with another flop of their cluster

The item compares with ``scan_en`` and ``scan_mode`` at 0. There a spare flop's next state is its D, a constant 0, so the flops of one such group have the same next state and the same clock, and the item, which takes merged and cloned registers as they come, counts each group once. The 56 flops make 49 registers for it, one for each cluster, and 8,428 + 49 = 8,477. Nothing else differs: the design's registers give the same 8,428 next states, 8,426 clocks and 8,426 resets on both layouts, although the two final netlists place their equal design registers on different leaves of the tree. The first compact layout of r49 counted 8,473 with 45 clusters, which fits the same rule; that layout no longer exists and was not read again.

.. list-table:: The count on the derivative
   :header-rows: 1

   * - Registers' next states
     - Expected
     - Counted (r51, r66)
   * - the RTL's, as on release 1.3's ECO layout
     - 8,428
     - 8,428
   * - spare flops
     - 56
     - 49, one for each cluster
   * - total
     - 8,484
     - 8,477

Where it stands
---------------

The difference is harmless. No register of the design is missing or added, and the spare flops are all in the comparison. Flops of one group differ only in their scan input and output, which the item does not compare, and the scan chains are held by the chain tracer and the shift bench (``scan flops on chains: 8458 of 8458``, r49 and r51). A spare flop that an ECO takes into use gets a D of its own and becomes a register of its own in the count. Nothing was changed.

The census is seen to fail on a bad input: with the D of ``spare_x00y03_FLOPR_0`` moved onto a functional net in a copy of the final netlist it stops with ``REGISTER CENSUS FAIL: probe: a spare flop of x00y03 has D on no tie cell``, and on a missing netlist with the file's error.

Not checked
-----------

- The item's own count of the RTL side (8,428 next states and 8,426 clocks against the 8,402 register bits that synthesis reads) lies inside the sign-off command and was not looked into. It is the same on both layouts, so it does not bear on the seven.
- The spare flops of r49's layout were not counted, since that layout was not kept.
