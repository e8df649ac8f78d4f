Runs r58 to r61: the block timed flat in a parent, against its Liberty models
===============================================================================

The integration notes asked the parent to time the block flat at FF, and the views note listed as a weakness that nothing compared the Liberty models with flat timing of the netlist and SPEF. We built a timing parent around the block and timed it both ways on the derivative (r58) and on release 1.3's two ECO layouts (r59, r60), and ran the check's probe (r61). No layout changed: the final DEFs kept the md5s of r51, r31 and r32.

The parent
----------

``flow/parent.py`` reads the port list from the final netlist and writes ``parent.v``, ``parent.spef``, one SDC for each mode and ``ports.tsv``. The block is instance ``u_block``, and every port bit has a neighbour register of the kit (``DFFHQNx1``): the Doppler engine on the ingress, the angle engine on the egress, the ring's neighbours on ``ring_clk``, a scan source and sink for each chain and a source for each reset. ``scan_en`` and ``scan_mode`` are ports of the parent with the block's case analysis, and in the functional mode the resets and chain 0's entry keep the block's exceptions (one period without clock latency, no hold). The flat sessions also carry the block's own crossing exceptions, under ``u_block``.

The parent's side of each path is exactly the budget that the constraints leave outside the block. A launching neighbour's clock-to-output is set (``set_assigned_delay``) to 650 ps at the ingress, 400 ps on ``m_axis_tready``, 4 ns on the ring and 100 ps on ``scan_in`` late, and 0 ps early. A capturing neighbour's setup and hold checks are set to the same figure and 0 ps. In the shift mode every port takes 4 ns. The neighbours take a derate of 1.0, and the parent's wires have 1 milliohm and no capacitance, so these figures hold whatever derate the rest of the session takes. The excerpt shows one launch and one capture at both corners, 650.000 and 0.000 ps at the ingress neighbour's ``QN``, 400.000 and 0.000 ps of setup and hold at the angle engine's register. The block's clock pins are the parent's roots, at 0 ps, and each neighbour gets an ideal latency equal to the block's mean clock arrival at its port registers as the integration notes give it: section Clocks of the derivative for r51 (``clk`` 268.8 and 166.2 ps, ``ring_clk`` 280.1 and 164.0 ps at SS and FF), section Release 1.3 for r31 and r32.

``flow/flat_timing.tcl`` times the parent in one session per way (flat, or from the model), mode and corner, eight in all, each with one corner's libraries loaded. The flat sessions link ``build/X/final/mimo_dec.v`` below the parent and read the views' SPEF with ``-path u_block``. Every cell, the model included, takes the sign-off derates (5%, 10% on the SRAM) and the block's uncertainty. For every port bit the session writes the worst setup and hold path through its neighbour, and the flat sessions add the hold of every register-to-register endpoint inside the block and the mean clock arrival at the port registers. ``flow/flat_timing.py`` writes the tables and fails on a model that reads more than 2 ps above flat timing, on flat hold below 0 ps anywhere in the parent, and on a missing session, port, path or report line.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Layout (final DEF md5)
     - Block alone (sign-off run)
     - Result
   * - r58
     - ``make flat-timing OUTLINE=compact`` at ac96795
     - derivative, r51 (db2de903ed57592813d59fc86d5c1956)
     - ``build/compact/signoff/full``
     - FLAT TIMING PASS
   * - r59
     - ``make flat-timing ECO=eco1 FLAT_TIMING_SIGNOFF=build/eco1/signoff/hold_d1_1g0_eco`` at ac96795
     - 1g0 ECO 1, r31 (c0153ea3be3dfef6df36b5af2a77d06c)
     - r45's timing run
     - FLAT TIMING PASS
   * - r60
     - ``make flat-timing GRADE=1g1 ECO=eco1 FLAT_TIMING_SIGNOFF=build/1g1/eco1/signoff/hold_d1_1g1_eco`` at ac96795
     - 1g1 ECO 1, r32 (23eb677a36d9d79693e33e7cb6a35f7d)
     - r45's timing run
     - FLAT TIMING PASS
   * - r61
     - ``make flat-timing-probe OUTLINE=compact`` at 19261f0, which writes the copies below the run
     - copies of r58
     -
     - both faults caught

The models were those of ``make views`` at ee8d68c (below). Each make took about 11 s. The reports, and the trials named below, are in ``runs/r58_flat_timing.txt``. The commits after ac96795 change comments, documents and where the probe writes.

The models against flat timing
------------------------------

Once the fix below was in, every port bit of the three layouts read within 1.37 ps of flat timing, in both modes, at both corners, for setup and for hold. In the functional mode (ps):

.. list-table:: Worst port of each interface, flat timing, and the model's reading less flat timing's in parentheses
   :header-rows: 1

   * - Interface
     - Derivative, setup SS
     - Derivative, hold FF
     - 1g0 ECO, setup SS
     - 1g0 ECO, hold FF
     - 1g1 ECO, setup SS
     - 1g1 ECO, hold FF
   * - ingress
     - +20.77 (-0.29)
     - +56.71 (-0.43)
     - +42.41 (-0.31)
     - +57.15 (-0.07)
     - +18.81 (-0.30)
     - +28.41 (+0.03)
   * - ingress ready
     - +172.05 (-0.32)
     - +31.23 (-0.09)
     - +159.57 (-0.22)
     - +30.27 (-0.06)
     - +78.84 (+0.07)
     - +27.95 (-0.10)
   * - egress
     - +273.66 (-0.50)
     - +18.48 (-0.02)
     - +314.83 (-0.30)
     - +12.98 (-0.02)
     - +230.31 (-0.17)
     - +19.13 (-0.02)
   * - egress ready
     - +183.54 (-0.17)
     - +76.72 (+0.06)
     - +176.56 (-0.29)
     - +65.94 (+0.10)
     - +181.59 (-0.15)
     - +47.08 (+0.05)
   * - ring in
     - +5,308.15 (-0.92)
     - +22.24 (+0.09)
     - +5,305.74 (-0.34)
     - +25.60 (+0.08)
     - +5,270.50 (-0.36)
     - +22.59 (+0.08)
   * - ring out
     - +5,757.79 (-0.28)
     - +32.16 (-0.02)
     - +5,707.60 (-0.37)
     - +31.24 (-0.02)
     - +5,693.85 (-0.42)
     - +30.45 (-0.01)
   * - scan in
     - +510.27 (-0.22)
     - +52.80 (+0.01)
     - +537.96 (-0.09)
     - +56.33 (-0.14)
     - +435.56 (-0.20)
     - +42.20 (-0.01)
   * - scan out
     - +490.65 (-0.80)
     - +38.46 (-0.04)
     - +500.29 (-0.46)
     - +71.50 (-0.05)
     - +381.58 (-0.56)
     - +91.05 (-0.04)
   * - core reset
     - +808.29 (-0.11)
     - waived
     - +772.22 (-0.09)
     - waived
     - +666.26 (+0.01)
     - waived
   * - ring reset
     - +9,820.19 (-0.22)
     - waived
     - +9,819.79 (-0.24)
     - waived
     - +9,819.09 (-0.23)
     - waived
   * - most optimistic, any bit, check and corner
     - +1.09 (``s2_axis_tdata[106]``, setup SS)
     -
     - +0.46 (``s3_axis_tvalid``, setup SS)
     -
     - +1.37 (``scan_in[5]``, setup SS)
     -

In the shift mode, where every port has 4 ns, the model reads within the same spread, and its most optimistic readings are at the same pins. The most pessimistic reading was 1.01 ps under flat timing.

Two findings came out on the way. Both are in the table below, from trial sessions of ``flow/flat_timing.tcl`` at eacc777 on the derivative, the second with a copy of r58's functional SDC.

- Chain 0's entry. The functional SDC bounds ``scan_in`` into the ring domain by one ring period without clock latency, an exception given with ``-to``, which the model writer leaves out. The writer's setup on ``scan_in[0]`` therefore credited the ring tree, and a parent timing the same bound read it 257 ps optimistic at SS. ``flow/views_reset.tcl`` now takes that setup group from its second model, whose first-stage clock pins are ideal at 0 ps, as it already did for the reset pins (ee8d68c). A table whose template has other index points there comes along under a name of its own. The views of all three layouts were rebuilt (fc1c160): VIEWS PASS and PROBES PASS each, and only the functional models changed, in that group. The models written with e1e3b96's script were byte-identical to r51's hand-off (SHA-256 cc0146f6... and b6ac2e75...).
- Derates. The models' clock-to-output arcs are written without the SDC's derates, while their setup and hold checks include them. A parent that exempts the model from its derates reads every output 5% optimistic. Derating the model's cells like any other, with no ``-cell_check`` derate, brings the outputs within 0.8 ps of flat timing.

.. list-table:: Model less flat timing on the derivative (ps)
   :header-rows: 1

   * - Case
     - SS
     - FF
   * - ``scan_in[0]`` setup, functional models of r51 (views_reset.tcl of e1e3b96)
     - +256.56
     - +151.63
   * - ``scan_in[0]`` setup, models rebuilt at ee8d68c (r58)
     - -0.30
     - -0.10
   * - outputs, setup and hold, model exempted from the parent's derates (trial)
     - +17.3 to +30.1
     - +10.2 to +16.1
   * - outputs, setup and hold, model derated (r58)
     - -0.80 to -0.01
     - -0.44 to -0.01

The bound
---------

A model may read at most 2 ps more slack than flat timing. The bound adds up three parts:

- Rounding. The written tables give 0.01 ps, so an entry is off by 0.005 ps at most.
- Interpolation. The model's tables are linear between index points at 0, 5, 10, 20, 40, 80 and 160 ps of transition, and the neighbours drive the block's pins with 11 to 143 ps (the flat functional sessions of r58 to r60, ``report_checks`` at every launching neighbour). Between two points h apart a curve whose second derivative stays under f'' is missed by at most h squared times f'' over 8. With f'' taken from the second differences of the written setup and hold tables at zero clock transition, that is at most 0.16 ps below 20 ps, 0.32 ps on 20 to 40, 0.65 ps on 40 to 80 and 1.46 ps on 80 to 160, over the three layouts' functional models at both corners.
- The port nets. The model lumps each port's net into its pin capacitance and its arcs, while flat timing drives the net's resistance from the neighbour, so the neighbour's slew and the wire's delay differ. This part is not derived. The late wire from a neighbour to the block's first cell is at most 4.47 ps (1g1, ``scan_in[5]``, r60), and the largest optimism seen, 1.37 ps, is at that pin.

0.01 + 1.46 ps leaves 0.53 ps of the 2 ps for the port nets. The most optimistic readings, 1.09, 0.46 and 1.37 ps, are all setup at SS on ingress or scan inputs, where the neighbours' slews are largest.

Flat hold inside the block
--------------------------

Register-to-register hold at FF, in the flat parent and in sign-off's block alone (ps; the same in both modes):

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst flat
     - Worst alone (sign-off)
     - Flat at sign-off's worst endpoint
     - Flat less alone, sign-off's 20 worst endpoints
   * - Derivative (r58)
     - +7.22 (``u_cube.h1_a_w.u_macro/wd_in[131]``)
     - +7.77 (the same endpoint, r51)
     - +7.22
     - -1.51 to +0.76
   * - 1g0 ECO (r59)
     - +7.31 (``u_scale.rows_out[255]``, scan input)
     - +6.88 (``u_cube_write.write_a_west[148]``, scan input, r45)
     - +10.88
     - -0.68 to +3.99
   * - 1g1 ECO (r60)
     - +9.01 (``u_ingress3.entry_data[2][43]``, scan input)
     - +8.04 (the same endpoint, r45)
     - +9.01
     - +0.19 to +2.95

Flat timing here is not 4 to 6 ps worse than the block alone: it is 0.55 ps worse at the derivative's worst endpoint and better on the ECO layouts. The parent clocks the block at its own clock pins, so every path inside keeps its own tree and its common-path credit as in the block alone. What differs is the slew at the clock pins, ideal here and a ``BUFx2`` in the block's constraints, and the extraction and timer, which are the layout's here and sign-off's own in r45 and r51. On the derivative ``make hold-check`` (r51's record) reads the same 7.22 ps at that endpoint with the block alone in the layout's timer. Endpoints far above the worst differ more, up to 50 ps at ``u_search.energy[1]`` (+35.33 ps flat from another startpoint, +80.75 ps in sign-off); these lie 28 ps or more above the worst and were not traced.

Flat hold at the ports, and the clock arrival
---------------------------------------------

Flat hold is at least +7.22 ps everywhere in the three parents, at both corners and in both modes, so no new hold repair target arises. Grade 1g1's ingress, +0.93 ps (base, r45) and +1.51 ps (ECO) at ``s2_axis_tdata[65]`` in the block alone, reads +28.41 ps flat at the same port on both layouts (r60, and the flat sessions of ``make flat-timing GRADE=1g1 VIEWS_DIR=build/1g1/final FLAT_TIMING_WAYS=flat`` on the base at ac96795, whose report fails as it must for lack of model sessions).

Most of that difference comes from where each launches the ingress. The block alone launches it at its reference register's early clock arrival, 171.6 ps at FF in r45's 1g1 run, with no common-path credit for the trunk that reference shares with the capturing register (10.6 ps). The parent launches it at the mean arrival that the integration notes give, 185 ps, as an ideal latency.

The flat sessions also measure the block's own mean clock arrival at its port registers, and it lies under the notes' figures:

.. list-table:: Mean clock arrival at the port registers in the flat parent, against the neighbours' latency from the integration notes (ps)
   :header-rows: 1

   * - Layout
     - ``clk`` SS
     - ``clk`` FF
     - ``ring_clk`` SS
     - ``ring_clk`` FF
   * - Derivative (r58)
     - 232.33 (268.8)
     - 151.90 (166.2)
     - 273.52 (280.1)
     - 161.09 (164.0)
   * - 1g0 ECO (r59)
     - 276.14 (307)
     - 174.89 (193)
     - 304.41 (312)
     - 179.68 (183)
   * - 1g1 ECO (r60)
     - 269.10 (293)
     - 173.12 (185)
     - 283.71 (293)
     - 168.53 (173)

The notes' figures are sign-off's, which times the clock pins behind the ``BUFx2`` driving cell of the block's constraints. A trial with the block's clock pins on ports of their own, driven by a ``BUFx2`` (copies of the functional parents at ac96795), moved the derivative's means to 260.65 and 163.61 ps for ``clk`` and 279.94 and 163.88 ps for ``ring_clk``, and the ECO layouts' to within 0.3 to 11 ps of the notes. The rest lies in which registers are counted. So a parent that drives the pins harder than a ``BUFx2`` clocks the port registers up to 36 ps (SS) and 18 ps (FF) before the figures it balances to, which r58 to r60 do: the neighbours launch and capture late, which adds to ingress hold and egress setup and takes from egress hold and ingress setup (the derivative's ingress setup at SS, +20.77 ps in r58, is +46.37 ps in the trial). In the trial the ingress hold at FF fell to +43.94 ps (derivative), +47.41 ps (1g0 ECO) and +20.02 ps (1g1 ECO, ``s2_axis_tdata[65]``), and the egress hold rose to +29.13, +20.73 and +25.61 ps. Both are still far above 0 ps.

What failed or went unchecked
-----------------------------

- The ECO views' port check read the grade's synthesized netlist (``SYNTH_DIR=build/synth`` and ``build/1g1/synth``), because the ECO builds hold no synthesis of their own. ECO 1 changes no port.
- The ECO views' GDS checksums in the views note changed, because r54 wrote the GDS again and its header carries the time it was written. The models, abstracts, netlists, SPEF and SDC of the rebuild were byte-identical to release 1.3's before the fix.
- The port-net part of the bound is a measurement on three layouts, and the interpolation part an estimate from second differences. TT, the capture mode and the models' ``min_clock_tree_path`` and ``max_clock_tree_path`` were not compared.
- The parent's neighbours take ideal clock latencies. A parent tree's own variation, and the drive of the block's clock pins, stay the parent's to time.
- Flat timing uses the layout's SPEF and timer, not sign-off's, so its hold figures are not sign-off figures. Setup inside the block reads up to 8.7 ps less flat than sign-off's block alone at SS (1g0 ECO, +35.32 ps at ``u_search.power[2][27]`` against +44.0 ps, on the search's squarer paths; 1g1 ECO, +16.34 against +19.9 ps). This was not traced.
- During development a session stopped on a script error and the check failed with 659 ports not timed. That path and the other failure paths (a missing file, an empty group, a waived check that is timed) were not planted by the probe. The probe planted the two faults below.

Probes (r61)
------------

``make flat-timing-probe OUTLINE=compact`` copied r58 twice. In one copy the functional FF model's setup tables of ``s0_axis_tdata[0]`` were made 20 ps smaller (``runs/plant_model_arc.py``) and its model session was run again. In the other the functional SDC asked 100 ps of hold at the angle engine's register on ``m_axis_tdata[0]``, and both functional FF sessions were run again. Each failed for its own reason alone::

   FLAT TIMING FAIL: func: model more optimistic than flat by 19.91 ps at s0_axis_tdata[0] (setup, FF), over the bound of 2.00 ps
   FLAT TIMING FAIL: flat hold -72.00 ps at m_axis_tdata[0], func mode at FF, below 0 ps
