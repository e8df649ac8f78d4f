Run r27: metal-only ECO routing tried on release 1.2's layout
=============================================================

Release 1.3 wires spare cells into the routed base on the metal layers alone. Once the netlist edit has been made on the base, the nets whose connections changed must be routed without moving any other wire. The router does not allow that on its own: routed incrementally, it also moves neighbouring wires to make way, clock wires among them, and wire type FIXED or dont_touch does not stop it. We therefore route in a scratch session in which everything else is held as special wiring, and splice the new wiring into the patched DEF.

How the stage works
-------------------

``make eco-route`` takes the patched DEF (``ECO_PATCHED_DEF``), the list of changed nets (``ECO_CHANGED_NETS``, one net a line) and the base DEF (``ECO_BASE_DEF``), and runs four steps at 4 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Result
   * - scratch route
     - ``flow/eco_route.tcl``
     - ``scratch/scratch.def``, ``scratch/summary.rpt``
   * - splice
     - ``flow/eco_splice.py``
     - ``routed.def`` (``ECO_ROUTED_DEF``)
   * - routed layout check
     - ``flow/eco_route_check.tcl``
     - ``check/summary.rpt``, ``check/drc.rpt``, ``check/antenna.rpt``
   * - wiring check against the base
     - ``flow/check_eco_wires.py``
     - ``eco_wires.rpt``, ``wires_changed.txt``

The scratch session reads the patched DEF, not a database. Every net that is not listed becomes a special net, and each shape of its wire is copied as a special shape of the same rectangle (segments with their end extensions, and patches) or the same via at the same place. The listed nets lose any wire left from the base, because it may still reach a pin that the patch took off the net, and are routed whole on M2 to M7. The router never moves a special net, so the held wiring stays as it was. Only the listed nets' wiring is taken from the scratch DEF: the splice replaces their routing in a copy of the patched DEF, and every other net keeps its text exactly. New via definitions would be added to the VIAS section, but none were needed, since the router uses the library's vias only.

Held as special wiring, the clock nets would lose the double spacing of their non-default rule, because the router keeps new wire only the layer's own spacing away from a special net. Each held shape of a net with a non-default rule therefore gets a routing obstruction in the scratch session, widened on each side by the rule's spacing less the layer's (18 nm on M2 and M3, 24 nm on M4 and M5, 32 nm on M6 and M7). The obstructions overlap their own clock wires and touch held neighbours, and the router counts those among its violations (1,108 in this run). The scratch step counts only violations that name a changed net. Everything else is judged by the rule check on the spliced layout, which has no obstructions.

When the route fails
--------------------

The stage never keeps a partial result. Each of these stops it with an error, and no routed DEF is written or checked:

- a listed net that is not a signal net of the patched layout;
- a router violation that involves a changed net;
- a changed net with two or more pins and no wire after routing;
- a pin that the router cannot reach. The router stops at once with ``No access point for CELL/PIN``, its counterpart of the DRT-1231 stop in sign-off's closing notes (section asap7, at 20,000 cells and more), so the session ends with an error (probe below);
- in the splice, a changed net without wiring in the scratch DEF, with other pins there than in the patched DEF, or with attributes after its routing, and a via defined differently in the two DEFs.

The routed layout check then fails on any rule violation in the whole layout, any antenna violation, any wiring fault (opens, dead ends and rings, by ``check_wiring``) and any unrouted net. The wiring check fails on any change to a clock net's wiring, a net changed outside the list, and a cell added, removed, moved, resized or re-oriented (fill and taps included), a changed port or changed fill shapes. Clock nets are those marked USE CLOCK, together with the nets on a clock pin and every net joined to them through a buffer, an inverter (A to Y) or a clock gate (CLK to GCLK). In release 1.2's DEF all 643 clock nets are marked. With the marks taken out of both DEFs, the tracing alone found the same 643 nets.

The trial
---------

Release 1.2's layout has no spare cells, so a stand-in change was made with ``runs/eco_standin.py``: the wiring was dropped from the D-pin nets of the 256 northernmost ``u_scale`` registers and from the input nets of the cells that drive them, 703 signal nets in all, between y = 113 um and the registers' rows at 153 to 163 um. The base was a copy of the release's final DEF (md5 a490eb47d3fdc3b346ba240d43bce9f9, r21), and the run was::

    make eco-trial ECO_BASE_DEF=<copy of release 1.2's final DEF>

.. list-table::
   :header-rows: 1

   * - Figure
     - r27
   * - wall time of ``make eco-trial``
     - 53.6 s (stand-in 4 s, scratch route 6.1 s, splice 2.0 s, routed layout check 1.9 s, wiring check about 40 s)
   * - held nets and shapes
     - 51,073 nets, 913,273 shapes
   * - changed nets routed, without wire
     - 703, 0
   * - router violations on changed nets
     - 0 (50 in the first pass, 0 in the sixth)
   * - rule check on the routed DEF
     - 0 violations
   * - antenna check
     - 0 net and 0 pin violations
   * - wiring faults, unrouted nets
     - 0, 0
   * - nets whose wiring changed (wiring check)
     - 426, all in the list. The other 277 came back exactly as in the base
   * - clock nets with changed wiring
     - 0 of 643
   * - cells added, removed, moved, resized, re-oriented
     - 0 of 1,114,210
   * - new wiring of the changed nets
     - 2,926 um, 5,491 vias

The wiring check counted these shapes on each layer. A via counts on its cut layer and on both metal layers, so the M1 and V1 rows are the pins' access vias:

.. list-table::
   :header-rows: 1

   * - Layer
     - Added
     - Removed
   * - M1
     - 400
     - 400
   * - M2
     - 2,947
     - 2,962
   * - M3
     - 2,642
     - 2,647
   * - M4
     - 789
     - 690
   * - M5
     - 174
     - 108
   * - M6
     - 0
     - 9
   * - V1
     - 400
     - 400
   * - V2
     - 1,201
     - 1,200
   * - V3
     - 361
     - 366
   * - V4
     - 113
     - 59
   * - V5
     - 0
     - 6

M7 and V6 and everything above were left untouched, and so were the power grid and the fill.

The plain incremental method
----------------------------

For comparison, ``runs/eco_incremental.tcl`` ran the plain method on the base DEF with the same list: ``global_route -start_incremental``, ``dbWire_destroy`` on each listed net, ``global_route -end_incremental`` and ``detailed_route`` on the whole design (4.2 s, 0 violations). The wiring check then found 426 nets changed, 10 of them outside the list (neighbours such as ``_00343_`` and ``_10839_``), and it failed on those. No clock net moved in this trial, and the changes reached M7 and V6 (3 and 2 shapes added). Of the listed nets, 358 changed in both runs.

Clock spacing
-------------

The first version of the scratch step had no keep-outs. Its result passed the rule check and the wiring check, but one changed net ran 24 nm from a clock leaf on M4, where the rule asks for 48 nm::

    16109 shapes checked, 1 closer than the rule's spacing
      M4: 1
      _11623_ to clknet_leaf_0_clk_trunk_out_05860 on M4: 24 nm, rule 48 nm

So the router's rule check does not judge the non-default rule's spacing. ``runs/ndr_spacing.tcl`` writes every signal net's wire shapes with its rule's spacing, and ``runs/ndr_spacing.py`` lists the shapes of chosen nets that come closer to a rule net than that spacing. With the keep-outs, the 703 changed nets had none, and neither did the plain incremental method. On the whole base, the full route itself left 21 shapes of 10 nets on M2 between 18 and 36 nm from clock nets, near the pins of the clock buffers. These analysis scripts are not part of ``make eco-route``.

Probes
------

.. list-table::
   :header-rows: 1

   * - Target
     - Planted fault
     - Caught as
   * - ``eco-wires-probe``
     - one vertical segment of clock net ``_08723_`` moved two tracks east in the routed DEF
     - ``fault: clock wiring changed on 1 nets, such as _08723_`` (and the same net outside the list)
   * - ``eco-wires-probe``
     - cell ``_29753_`` moved one site east
     - ``fault: 1 cells moved, such as _29753_``, the only fault
   * - ``eco-route-check-probe``
     - the patched DEF, whose 703 changed nets have no wiring, checked as if routed
     - ``unrouted nets: 703`` and ``ECO ROUTE CHECK FAIL`` (also 703 wiring faults)
   * - ``eco-route-probe``
     - ground metal on M2 over the driver of the first changed net
     - ``No access point for _32228_/Y``. The stage stopped and no routed DEF was written

Each probe needs ``make eco-trial`` first.

Weaknesses
----------

- At this run the stage lacked a real patch. Release 1.2's layout has no spare cells and ECO 1's netlist edit did not exist yet, so only the stand-in change (``make eco-trial``) was routed. The edit and this stage first ran together in ECO 1 at both grades (r31 and r32), as described in the record *ECO 1: symmetric saturation on the spares of both grades*.
- A changed net is routed whole, even where only one pin changed, so its old wiring is not kept.
- The wiring check treats any change to a clock net's wiring as a fault, also for a clock net that the patch itself changed (a spare flop on a clock leaf, say). Such a patch fails until an exception is added.
- The check compares wiring as the DEF writes it, so the same shapes written in other segments count as changed. That can only make it stricter.
- Violations among held shapes and keep-outs are not counted in the scratch step. The rule check on the spliced layout covers the layout as a whole. It does not judge non-default spacing, though, and the spacing analysis is run by hand.
- The global router's resource table shows no reduction for the held wiring. The detailed route closed regardless, but a larger patch in a crowded area may take longer or fail.
- Timing, parasitics and the GDS of the routed DEF were not run, and neither was sign-off's frozen check.
