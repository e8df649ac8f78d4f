Run r67: power by group on layouts with spares
==============================================

``make power-groups`` splits sign-off's logic and clock power at TT by group of cells: the clock tree by branch, the registers' clock pin and data parts, the combinational logic by unit and the repair buffers. Its session (``flow/power_groups.tcl``) times the layout twice on a sign-off run's workload, once as given and once with every register's data pins held still, and its summary (``runs/power_groups.py``) sorts the instances into groups and checks every step against sign-off. Since release 1.3 every layout holds spare cells, and the summary stopped on all of them, so the spare flops' clock power of the derivative was last summed by hand on r49's layout, before its spare plan was derived again (record of runs r49 and r50).

Cause
-----

The summary stopped for two reasons, the second hidden behind the first. Both showed on the derivative (layout of r51) and on release 1.3's 1g0 base (layout of r29) alike:

- Every instance must fall into a group, and the spare cells fitted none: ``POWER GROUPS FAIL: spare_x00y03_AND2_0 (AND2x2_ASAP7_75t_L) fits no group``.
- With the spare cells taken out of the tables, a few registers read more power with their data pins still than as given: ``u_search.power[3][36]$_DFF_P_ draws more with its data pins still`` (five registers on r51, two on r29). On the workload their D and QN never toggle, and only the scan input does, from the flop before them in the chain. Holding SI still raises their power by a few pW: 9.3 pW in all on r51, at most 9 ppm of a register's power, and 3.3 pW on r29. The kit's SDFH views hold negative internal power on SI in every state (for SDFHx2_ASAP7_75t_R at TT, a rise of SI with ``!CLK * !D * !SE`` takes -0.055 and its fall +0.055 on VDD), so what a toggle of SI adds is the small difference of two large terms, but how the power engine arrives at a rise was not traced. Release 1.1's layout (r15) had no such register.

Fix
---

Spare cells now form a group of their own, named ``spare_x<col>y<row>_<type>_<n>`` as the spare plan places them. The spare flops stay in both passes of the session, but the summary counts them with the spare cells, not with the design's registers, and gives their clock power in a table of their own: the clock pin part (each flop's own power with D, SI, SE and QN still), the data part, and their share of the clock tree, both from the leaf buffer alone (r49's estimate) and from every tree cell between the flop and its clock port, each cell's power divided evenly among the clock sinks below it. A register whose scan input is its only toggling data pin may read up to 100 ppm more with it still, ten times the largest seen; such registers are counted on a line of the report, and any other rise still stops the summary.

On a layout without spares the summary gives what it gave before. Release 1.3's 1g0 base was timed with its own sign-off power run (``signoff run signoff/mimo_dec.toml --only power``, PASS, ``power_mw`` 80.544, as r29 recorded), and ``runs/power_groups_probe.py`` copied the run's tables with the 1,614 spare cells and the two registers above taken out. On that copy the summary before the fix (e1e3b96) and after it (cb440af) wrote the same report, byte for byte. Against release 1.1's record (r15, ``r15_power_groups.txt``) the report has the same sections and rows, and only a layout with spares adds the row of spare cells, their section and, where present, the count of registers read on their scan input alone:

.. list-table:: Logic and clock at TT (mW)
   :header-rows: 1

   * - Group
     - Release 1.1, r15
     - 1g0 base, r29's layout (r67)
     - Derivative, r51's layout (r67)
   * - clock tree
     - 4.097
     - 4.201
     - 3.925
   * - registers, clock pin part
     - 5.290
     - 5.267
     - 5.267
   * - registers, data part
     - 4.954
     - 4.880
     - 4.969
   * - combinational, named cells
     - 3.683
     - 3.828
     - 3.939
   * - combinational, flat cells
     - 4.069
     - 4.466
     - 4.613
   * - repair and port buffers
     - 3.965
     - 4.066
     - 3.480
   * - spare cells
     - (none)
     - 0.002 (1,614 cells)
     - 0.061 (1,733 cells)
   * - total, against sign-off
     - 26.058 (-0.0005)
     - 26.710 (-0.0005)
     - 26.255 (-0.0005)

The spare flops' clock power
----------------------------

On r51's layout and workload (``make power-groups OUTLINE=compact`` on r51's run folder, at cb440af), in uW:

.. list-table::
   :header-rows: 1

   * - Clock
     - Flops
     - Clock pin
     - Leaf share
     - Tree share
     - Total (clock pin and tree share)
   * - ``clk`` at 1 GHz
     - 48
     - 58.38
     - 66.14
     - 76.12
     - 134.50
   * - ``ring_clk`` at 100 MHz
     - 8
     - 0.98
     - 0.53
     - 0.89
     - 1.88
   * - all
     - 56
     - 59.36
     - 66.67
     - 77.01
     - 136.38

The data part is nil, since D and QN never toggle. The flops take 1.11% of the registers' clock pin power, 1.96% of the clock tree's and 0.52% of the 26.255 mW of logic and clock power. r49's estimate on its own layout was 129.66 uW with the leaf share alone; the leaf share of r51's layout is 3.7 uW less, and the tree above the leaves adds 10.3 uW. The other spare cells draw 1.77 uW, all of it leakage. The figures are in ``r67_power_groups.txt``, which also holds the base's report.

Probes
------

On copies of the base's tables (``runs/power_groups_probe.py --raise-quiet``) the summary stops when a register with a toggling D draws 1% more with its data pins still (``u_config_cdc.config_ack$_DFF_P_``), and when a register whose scan input alone toggles does (``u_search.power[0][38]$_DFF_P_``), which is past the 100 ppm.

Not checked
-----------

- The tree share splits each tree cell's power evenly among its sinks. It is not what the tree would save without the spare flops, since the tree builder would then have built another tree, and that was not laid out.
- The activity comes from sign-off's workload without cell delays, so glitch power is left out, as in every power figure of the project.
- The spare cells by type are printed in mW to three places, where all but the OR4 kits read 0.000; their leakage in uW is in the floorplan check's spare report (r50).
