Run r48: why the layout reads more FF hold than sign-off
=========================================================

``make hold-check`` looks up sign-off's 20 worst FF hold endpoints in the layout's own timing and fails on a difference over 5 ps. Release 1.2 read within 1.71 ps, and release 1.3 within 3.26 to 4.03 ps (r36). The largest difference is at ``u_cube_write.write_a_west[148]$_DFFE_PP_/SI`` on the 1g0 base, a scan hop from ``write_a_west[140]``: sign-off reads +6.85 ps there (r45) and the layout +10.88 ps (r46). We traced that path on the 1g0 base (DEF md5 a94a726a871a4a6e7e5a73fded8b7e9f, rebuilt at 8b2d843) against r45's sign-off folder ``signoff/hold_d1_1g0_base``. The figures are in ``r48_hold_trace.txt``.

Cause
-----

The difference lies in the parasitics. The finish stage extracts the routed layout with the layout tool's own extractor, and sign-off extracts the same DEF with OpenROAD's. Both use the kit's rules file (``rcx_patterns.rules``) and the same via resistances on V1 to V8, but they do not read the same capacitance. The timers agree to 0.03 ps once they are given the same parasitics.

``make hold-trace`` times the path in four sessions, crossing the two timers with the two sets of parasitics:

.. list-table:: Slack of the path at FF (ps)
   :header-rows: 1

   * - Timer and libraries
     - The layout's parasitics (``final/mimo_dec.spef``)
     - Sign-off's parasitics (``parasitics/FF.spef``)
   * - the layout's timer, loaded as ``make hold-check`` loads it (FF read first, then SS)
     - 10.88
     - 6.87
   * - OpenROAD with sign-off's FF libraries, parasitics read after the constraints as in sign-off
     - 10.86
     - 6.85 (sign-off's figure)

Everything else that could differ between the sessions therefore moves this path by 0.03 ps at most: the libraries and their arc groups (sign-off times the clock gates from copies of the sequential libraries), the corners loaded, the parasitics read once or again after the constraints, the derates, the hold uncertainty and the clock reconvergence pessimism removal.

Stage by stage
--------------

The launch and capture clocks part after ``clk_trunk_15869``, the third buffer of the core trunk. The shared part is timed early on the launch side and late on the capture side, and the pessimism removal takes that back, so it cancels (+0.01 ps). The capture branch, five buffers, a clock gate and their nets, gives 3.21 ps of the 4.03 ps:

.. list-table:: Parts of the slack, the layout against OpenROAD with sign-off's parasitics (ps, ``stages.rpt``)
   :header-rows: 1

   * - Part
     - Layout
     - Sign-off
     - Effect on slack
   * - shared clock, early and late, with the pessimism removal
     - 70.33, 80.73, -10.39
     - 74.31, 85.13, -10.82
     - +0.01
   * - launch branch, to ``write_a_west[140]/CLK``
     - 102.46
     - 102.65
     - -0.19
   * - data, ``CLK`` to ``QN`` to ``write_a_west[148]/SI``
     - 45.56
     - 44.73
     - +0.83
   * - capture branch, to ``write_a_west[148]/CLK``
     - 121.23
     - 124.45
     - +3.21
   * - library hold time
     - 5.91
     - 6.08
     - +0.17
   * - slack
     - 10.88
     - 6.85
     - +4.03

The capture branch is quicker in the layout because its wires are lighter. The largest step is the wire into ``clkbuf_2_1__f_clk_trunk_out_05860``, 6.50 ps in the layout and 8.12 ps in sign-off, on net ``clknet_1_0__f_clk_trunk_out_05860`` (23.1 fF against 26.0 fF). The layout's timer reports (ps):

::

     3   29.5431   17.6151   19.2813  102.4046 ^ clkbuf_1_0__f_clk_trunk_out_05860/Y (BUFx24_ASAP7_75t_L)
                   26.2655    6.5021  108.9067 ^ clkbuf_2_1__f_clk_trunk_out_05860/A (BUFx16f_ASAP7_75t_L)
     6   33.6663   20.7778   18.8688  127.7754 ^ clkbuf_2_1__f_clk_trunk_out_05860/Y (BUFx16f_ASAP7_75t_L)
                   23.8822    2.9243  201.9602 ^ u_cube_write.write_a_west[148]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

and sign-off's own ``timing/func/FF/hold.rpt`` (ns):

::

     3   32.3872    0.0187    0.0221    0.1073 ^ clkbuf_1_0__f_clk_trunk_out_05860/Y (BUFx24_ASAP7_75t_L)
     6   34.2977    0.0212    0.0276    0.1349 ^ clkbuf_2_1__f_clk_trunk_out_05860/Y (BUFx16f_ASAP7_75t_L)
                    0.0234    0.0030    0.2096 ^ u_cube_write.write_a_west[148]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

The data net goes the other way: the launch register's output drives 3.43 fF in the layout and 3.18 fF in sign-off, which gives the layout 0.77 ps more data delay.

Over the whole layout the two extractions differ net by net. The layout's is 5.5% heavier in total (110.3 pF against 104.5 pF) and 14% heavier on the median net, with 1.4% less resistance. The 21 trunk nets that carry the clock tree's double-spacing rule are 6% lighter in total, and on this path ``clknet_0_clk`` reads 9.6 fF against 11.4 fF. How far an endpoint moves thus depends on the nets of its own clock branches and data path.

Extraction settings
-------------------

``make extract-trial`` extracted the layout again with other settings and timed the path in the layout's timer. None came within 3.4 ps of sign-off:

.. list-table:: The path on the layout extracted again (ps)
   :header-rows: 1

   * - Extraction
     - Slack
     - Total capacitance against sign-off's
   * - as the finish stage runs it (the layout's SPEF, byte for byte)
     - 10.88
     - +5.5%
   * - ``-cc_model 10 -context_depth 5 -coupling_threshold 0.1 -max_res 50`` (OpenROAD's defaults), ``-cc_model 20 -context_depth 10``, ``-coupling_threshold 0.01`` or ``-max_res 10``
     - 10.88
     - +5.5%
   * - ``-cc_model 3 -context_depth 2``
     - 10.59
     - +3.8%
   * - ``-lef_res``
     - 11.00
     - +5.5%
   * - the extraction engine of three older commits of the layout tool (``tools/extraction_trials.txt``)
     - 10.31
     - +5.1%

The cause is therefore the layout tool's extractor itself, not a setting of the layout's sessions, and no change to ``flow/setup.tcl``, ``flow/rc.tcl``, the stages or ``flow/hold_check.tcl`` mends it. None was made.

With sign-off's parasitics
--------------------------

To see what is left once the extractions agree, ``make hold-check`` ran on the same layout with ``HOLD_CHECK_SPEF`` set to the sign-off run's ``parasitics/FF.spef``. Every endpoint was also held against sign-off's, not only the 20 worst (``runs/hold_agreement.py``, functional mode; the shift mode gives the same register-to-register figures).

.. list-table:: The layout's FF hold less sign-off's on the 1g0 base (ps)
   :header-rows: 1

   * - Parasitics in the hold check
     - 20 worst endpoints, largest
     - Register to register under 20 ps at sign-off (2,989 endpoints)
     - Port paths under 20 ps at sign-off (40)
   * - the layout's (r46)
     - +4.03, ``write_a_west[148]``
     - -1.56 to +4.03, median +0.41
     - -9.45 to +0.28
   * - sign-off's
     - +0.05, ``u_rotate.lanes_out[196]``
     - -0.21 to +0.07, median 0.00
     - -10.30 to +0.09

With the layout's own parasitics, 300 of those 2,989 endpoints read over 1 ps more than sign-off, 25 over 2 ps and 7 over 3 ps. The same comparison on the other layouts of r46, register to register under 20 ps, gives up to +3.99 ps on the 1g0 ECO layout, +4.95 ps on the 1g1 base (``u_cube.h1_b_e.u_macro/wd_in[28]``, 18.99 ps at sign-off) and +4.71 ps on the 1g1 ECO layout. Port paths under 20 ps reach +4.42 ps at 1g1 (``u_ingress1.port_data[125]``, 5.76 ps at sign-off). Sign-off's 20 worst endpoints, which the hold check compares, sampled less than that at 1g1 (3.86 and 3.26 ps in r36 and r46).

What this means for the derivative
----------------------------------

The layout's stages judge hold in the layout tool's own timing, on estimated wires at the clock tree and at global routing and on its own extraction after routing, so the repair's hold margin must carry what separates that timing from sign-off's. Register to register on the 1g0 layouts, near the bound, that is 4.03 ps (base) and 3.99 ps (ECO 1). A repair margin of 6 ps plus 4.03 ps, 10.03 ps, is therefore what keeps 6 ps at sign-off by this measure. The largest difference seen on any of the four layouts, +4.95 ps at 1g1, would ask for 10.95 ps.

Not checked
-----------

- Release 1.2's layouts were not timed again, so what changed between its 1.71 ps and release 1.3's 4.03 ps was not separated. The tools' README gives the same versions at 2a71291 (release 1.2) as now.
- Only one path was traced stage by stage. The other endpoints were compared as a whole.
- The hold repair works on estimated wires, at the clock tree and at global routing. How those estimates compare with sign-off was not measured here.
- With sign-off's parasitics, a few register-to-register endpoints with over 50 ps at sign-off still read up to 45.25 ps less in the layout's timer, on other startpoints (``u_search.energy[1]$_DFFE_PP_/D``). That gap between the two timers was known from release 1.0 and was not traced.
