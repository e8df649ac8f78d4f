Run r28: the spare-cell plan and its estimate at SS
===================================================

Release 1.3 puts spare gates into the base layers (specification, section Spare cells). This run derived the plan and estimated its first class of fix on placed trials of the new base at both grades, before the plan was committed.

Derivation
----------

``flow/spare_plan.py`` read release 1.2's placed layout of grade 1g0 (place stage at 2a71291, 41,243 placed cells) and the floorplan's keep-outs, and wrote ``flow/spare_plan.txt``. Its whole output is ``r28_spare_plan_derivation.txt``. The lines that set the plan:

::

  netlist counts of the kit's functions: INV 10411, BUF2 1939, BUF4 837, NAND2 1091, NOR2 260, AND2 1138, OR2 901, XOR2 1040, XNOR2 884, AOI21 194, OAI21 161, AND4 112, OR4 18, MUX2 50
  grid 12 x 8, pitch 26.36 x 24.64 um, 47 sites with 40 cells or more, mean 875 cells a site
  group scale: 32 values, 256 gates
  group search: 8 values, 64 gates
  group ingress: 32 values, 256 gates
  total: 47 clusters, 1430 gates and 184 tie cells, 3.91% of the placed cells

The same script on release 1.2's 1g1 placement gives 48 clusters (one more grid cell in the west pin channel reaches 40 cells), 1,486 gates and 189 tie cells. The plan from 1g0 serves both grades, since they share the floorplan and the register groups sit in the same bands.

Trial placements
----------------

The place stage with the spares (``flow/spares.tcl``) ran at both grades on the current RTL and flow. Placement slack did not move: setup WNS +15.8 ps at 1g0 and +18.0 ps at 1g1, the same as without spares to the tenth of a ps. Utilization rose from 46% to 47% at 1g0 (28,877 to 29,031 um2 of cells, 154 um2 of spares and ties). The floorplan check found all 47 clusters with their planned counts, each within 3.6 um of its site.

Estimate
--------

``make spare-estimate`` wires a 16-bit decode onto the nearest free spares for every value of one group, in a session of its own, and times it at SS on placement estimates. The decode is the value kit's shape: four AND4 on bits 1 to 13 and a join, a NAND2 for bit 14, and an OAI21 with an inverter that applies bit 15 to bit 0. Read on the registers' outputs, it turns the value 1000...000 into 1000...001. On the registers' inputs the same gates decode another value with the same delay, which is all that the estimate asks of them. The figures are in the specification's table. In short, per grade and group, the side where the fix fits and the worst slack left:

.. list-table::
   :header-rows: 1

   * - Group
     - Side
     - 1g0
     - 1g1
     - Spare distance, mean and worst (1g1)
   * - scale
     - outputs (QN)
     - +282.5 ps
     - +94.5 ps
     - 16.5 and 51.3 um
   * - search
     - inputs (D)
     - +232.6 ps
     - +176.5 ps
     - 9.7 and 19.8 um
   * - ingress
     - inputs (D)
     - +325.2 ps
     - +27.7 ps
     - 18.1 and 88.9 um

At the scale registers' inputs a decode cannot close at either grade (-279.0 and -360.0 ps): the inputs keep only 37.2 and 42.9 ps at the end of the shift, round and saturate logic. The path of the first scale value on adjacent spares shows the gates' share:

::

     1    0.7   19.2   51.8  893.1 v spare_x04y05_OR4_6/Y (OR4x1_ASAP7_75t_L)
     1    1.2   22.6   47.7  940.8 v spare_x04y05_OR4_5/Y (OR4x1_ASAP7_75t_L)
     1    1.4   32.1   18.5  959.4 ^ spare_x04y05_NOR2_3/Y (NOR2x1_ASAP7_75t_L)
     1    1.3   28.5   17.5  976.9 v spare_x04y05_AOI21_4/Y (AOI21x1_ASAP7_75t_L)
     1    4.4   58.9   35.6 1012.4 ^ spare_x04y05_INV_3/Y (INVx1_ASAP7_75t_L)
                59.0    1.8 1014.2 ^ u_scale.rows_out[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                             -95.1   slack (VIOLATED)

That first trial used a value kit of OR4 gates on the registers' inputs. It moved the kit to three AND4 and two OR4, since a fix on the outputs reads each bit inverted, and the estimate above is of that kit. The worst delays, 400 to 650 ps, come where a value takes spares from a second or third cluster 40 to 90 um away, with an INVx1 or AND4x1 driving the long wire; the thin 27.7 ps of the ingress at 1g1 is such a case. Nothing was changed for it: a real fix picks its spares with its timing in view, and a buffer spare stands in every cluster.

Not done: the estimate uses placement parasitics and ideal clocks, and no hold was timed.
