Hold at FF on the r05 layout: XOR2 and XNOR2 arcs, and the ingress
===================================================================

The layout stages load the slow and fast corners in one session. In those sessions the timer warns that the FF views of the RVT XOR2 and XNOR2 cells hold an A-to-Y arc group that the linked SS cells lack, and passes it by. Sign-off times one corner at a time, so it sees every group. This record measures what the dropped groups change on the r05 layout, and reads the hold margin at the ingress, which is the worst hold endpoint of the block.

The layout is r05, the one that sign-off passed (``build/final/final.def``, md5 eb0c52ab3103a6943a016bb74d7fea76, checked before and by the run). Every figure below comes from ``make hold-check`` (script ``flow/hold_check.tcl``, results in ``build/hold_check/``) unless it is marked as sign-off's, which are read from the r05 run's timing facts in ``build/signoff/full/timing``. All slacks are in ps at FF, after the 10 ps of hold uncertainty.

How it was timed
----------------

The make target runs four sessions on ``build/final/final.odb`` with the flow's parasitics (``build/final/mimo_dec.spef``).

.. list-table::
   :header-rows: 1

   * - Session
     - Libraries
     - Constraints
   * - ``fast_func``
     - FF alone (``CORNER=fast`` in the flow's setup)
     - functional
   * - ``fast_shift``
     - FF alone
     - shift
   * - ``both_func``
     - SS and FF, as every layout stage loads them
     - functional
   * - ``both_shift``
     - SS and FF
     - shift

Each session reads the parasitics, then the constraints, then the parasitics again, so that the port budgets count from extracted clock arrivals. The two-corner sessions time the FF-alone session's paths again, each asked for by its pins and by the edge at every pin, so both sessions time exactly the same transitions. They also compare the worst hold path of every endpoint. All four sessions time 19,522 endpoints in the functional mode and 19,528 in shift, the same counts as sign-off. The comparison stops with an error when a path or an endpoint of the other session is not found. It was seen to do so once, on a copy of the path list with one edge flipped ("path to u_search.own_offset[3]$_DFF_P_/D not found").

What the two-corner sessions drop
---------------------------------

The kit's file for the RVT SIMPLE cells at FF is a link to a later release (``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``). Its XOR2 and XNOR2 cells carry a third arc group from each input, a non-unate group without a condition, beside the two conditional unate groups that the SS view has. The timer keeps only the groups that the SS cell has. The warning names A to Y, but the delay reports show that the B-to-Y group goes too:

.. list-table::
   :header-rows: 1

   * - Cells
     - Groups A to Y, FF alone
     - Groups A to Y, both corners
     - Groups B to Y, FF alone
     - Groups B to Y, both corners
   * - XOR2x1, XOR2x2, XNOR2x1, XNOR2x2 (RVT)
     - 3
     - 2
     - 3
     - 2
   * - the same cells (LVT)
     - 2
     - 2
     - 2
     - 2

The non-unate group is faster on some transitions. On ``_32422_`` (XNOR2x2_ASAP7_75t_R), a rising A gives a falling Y in 21.74 ps by the non-unate group and in 27.36 ps by the negative-unate group, which is all that the two-corner session has. The other transitions of that cell come out the same. On the x1 cells the gap is larger and also hits falling-to-falling arcs (below). The RVT cells in question are placed 1,374 times (XOR2x2 665, XNOR2x2 490, XNOR2x1 113, XOR2x1 106).

Worst hold paths through XOR2 and XNOR2 cells
---------------------------------------------

These are the 20 worst hold paths through an XOR2 or XNOR2 cell of any Vt, one to an endpoint, in the functional mode. The shift mode gave the same 20 paths with the same slacks in both kinds of session. The last two columns give the worst path to the same endpoint, which need not pass through the cell.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - XOR2 or XNOR2 stage
     - FF alone
     - both corners
     - difference
     - endpoint, FF alone
     - endpoint, sign-off
   * - ``u_search.own_offset[3]$_DFF_P_/D``
     - ``_32422_`` XNOR2x2_ASAP7_75t_R, A fall to Y fall
     - 37.75
     - 37.75
     - 0.00
     - 37.75
     - 37.51
   * - ``u_fwht.rows_out[41]$_DFF_P_/D``
     - ``u_fwht._09979_`` XOR2x2_ASAP7_75t_L, A rise to Y rise
     - 45.71
     - 45.71
     - 0.00
     - 45.72
     - 44.51
   * - ``u_fwht.rows_out[1]$_DFF_P_/D``
     - ``u_fwht._09979_`` XOR2x2_ASAP7_75t_L, A rise to Y rise
     - 47.58
     - 47.58
     - 0.00
     - 47.58
     - 46.82
   * - ``u_fwht.rows_out[262]$_DFF_P_/D``
     - ``u_fwht._11698_`` XOR2x2_ASAP7_75t_R, B rise to Y rise
     - 50.10
     - 50.10
     - 0.00
     - 47.92
     - 47.56
   * - ``u_fwht.stage[1][10][5]$_DFF_P_/D``
     - ``u_fwht._16488_`` XNOR2x2_ASAP7_75t_R, B rise to Y rise
     - 52.85
     - 52.85
     - 0.00
     - 52.85
     - 51.49
   * - ``u_fwht.rows_out[102]$_DFF_P_/D``
     - ``u_fwht._10724_`` XOR2x2_ASAP7_75t_R, B fall to Y fall
     - 54.36
     - 54.36
     - 0.00
     - 54.36
     - 56.25
   * - ``u_scale.rows_out[287]$_DFF_P_/D``
     - ``_36220_`` XNOR2x1_ASAP7_75t_L, A fall to Y rise
     - 55.79
     - 55.79
     - 0.00
     - 55.79
     - 54.66
   * - ``u_scale.rows_out[239]$_DFF_P_/D``
     - ``_36778_`` XOR2x1_ASAP7_75t_L, B fall to Y rise
     - 56.50
     - 56.50
     - 0.00
     - 56.50
     - 54.21
   * - ``u_scale.rows_out[79]$_DFF_P_/D``
     - ``_35655_`` XOR2x1_ASAP7_75t_L, B fall to Y rise
     - 56.55
     - 56.55
     - 0.00
     - 56.55
     - 54.93
   * - ``u_search.power[1][3]$_DFF_P_/D``
     - ``_39010_`` XOR2x2_ASAP7_75t_L, B fall to Y fall
     - 57.15
     - 57.15
     - 0.00
     - 51.80
     - 51.00
   * - ``u_fwht.rows_out[386]$_DFF_P_/D``
     - ``u_fwht._12469_`` XNOR2x1_ASAP7_75t_R, A fall to Y fall
     - 57.67
     - 65.05
     - +7.38
     - 57.67
     - 56.61
   * - ``u_fwht.rows_out[24]$_DFF_P_/D``
     - ``u_fwht._10252_`` XOR2x2_ASAP7_75t_L, A fall to Y fall
     - 58.32
     - 58.32
     - 0.00
     - 58.32
     - 56.75
   * - ``u_fwht.stage[0][6][3]$_DFF_P_/D``
     - ``u_fwht._13856_`` XOR2x2_ASAP7_75t_L, A rise to Y rise
     - 58.32
     - 58.32
     - 0.00
     - 55.56
     - 54.99
   * - ``u_fwht.stage[0][13][16]$_DFF_P_/D``
     - ``u_fwht._16909_`` XNOR2x1_ASAP7_75t_L, A rise to Y fall
     - 58.34
     - 58.34
     - 0.00
     - 58.34
     - 60.07
   * - ``u_fwht.rows_out[23]$_DFF_P_/D``
     - ``u_fwht._10237_`` XNOR2x2_ASAP7_75t_L, B rise to Y rise
     - 58.75
     - 58.75
     - 0.00
     - 42.29
     - 41.13
   * - ``u_fwht.stage[1][3][5]$_DFF_P_/D``
     - ``u_fwht._15080_`` XOR2x1_ASAP7_75t_R, B fall to Y fall
     - 59.26
     - 68.88
     - +9.62
     - 59.26
     - 60.35
   * - ``u_fwht.rows_out[142]$_DFF_P_/D``
     - ``u_fwht._10725_`` XOR2x2_ASAP7_75t_R, B fall to Y fall
     - 59.43
     - 59.43
     - 0.00
     - 59.43
     - 59.92
   * - ``u_fwht.stage[1][2][4]$_DFF_P_/D``
     - ``u_fwht._14004_`` XOR2x2_ASAP7_75t_L, A rise to Y rise
     - 59.55
     - 59.55
     - 0.00
     - 59.55
     - 57.59
   * - ``u_fwht.rows_out[143]$_DFF_P_/D``
     - ``u_fwht._10730_`` XOR2x2_ASAP7_75t_R, A rise to Y rise
     - 59.72
     - 59.72
     - 0.00
     - 46.35
     - 45.62
   * - ``u_scale.rows_out[223]$_DFF_P_/D``
     - ``_35076_`` XOR2x1_ASAP7_75t_L, B fall to Y rise
     - 60.03
     - 60.03
     - 0.00
     - 60.03
     - 57.94

Two of the 20 paths move. Through ``u_fwht._12469_`` the cell takes 6.64 ps with FF alone and 14.02 ps with both corners, and through ``u_fwht._15080_`` 8.21 ps and 17.83 ps. The rest pass through LVT cells or through RVT transitions that the dropped groups do not make faster.

Over the whole design, 244 register-to-register endpoints in the functional mode (245 in shift) read more hold slack with both corners loaded than with FF alone, by +0.01 to +8.48 ps (largest at ``u_fwht.rows_out[496]$_DFF_P_/D``, median +1.2 ps). None reads less. The least FF-alone slack among them is 57.67 ps in the functional mode and 50.54 ps in shift (``u_config_cdc.status_ack$_DFFE_PP_/D``).

Every path that begins or ends at a port also moves, by +0.29 to +0.41 ps (1,070 endpoints in the functional mode). That comes from the port budgets, not from the XOR cells. The constraints time a port against the register whose clock arrival is nearest the mean at every loaded corner, and with two corners loaded a different register is chosen. For the ingress this is ``u_ingress3.entry_data[0][88]`` with FF alone (early arrival 198.08 ps) and ``u_cube_write.write_b_east[250]`` with both corners (198.49 ps), so ``s3_axis_tvalid`` reads 5.41 ps in the one and 5.83 ps in the other.

Conclusion and recommendation
-----------------------------

The flow's hold repair is optimistic on the RVT XOR2 and XNOR2 cells. With both corners loaded it sees more delay through them, not less, than a timing at FF alone, and so more hold slack, by up to 9.6 ps on one stage and 8.5 ps at an endpoint. It is never pessimistic there. On r05 this hides no violation: every endpoint that the dropped groups change keeps at least 50.5 ps of hold slack at FF alone, far above the 10 ps margin of the repair, and sign-off, which times FF alone, found hold met. Note that this was measured on the final database. The repair ran after the clock tree and at global route on estimated wires, where the same cells were seen the same way, but those stages were not timed again here.

The cause is the loading of the corners, not the layout. One cure is to repair hold in a session of the fast corner alone, which ``CORNER=fast`` already gives in the flow's setup, after the two-corner setup repair, with a two-corner check of setup afterwards, because the FF-alone repair cannot see the SS setup slack that its buffers take. The expected effect on r05 is none, since no affected endpoint is within the margin. On a later layout it would buffer any such path that the two-corner repair leaves up to 9.6 ps short, and port paths would be repaired against the same reference register that a single-corner timing picks. The other cure, loading the corners in the other order so that the FF cells are the linked ones, was tried in experiment e01 (next section). Neither is in the flow: see the decision below.

Experiment e01: FF read first
-----------------------------

Experiment e01 rebuilt the layout from the floorplan with one change to ``flow/setup.tcl``: ``set corner_process {fast FF slow SS}`` in place of ``{slow SS fast FF}``, so that the FF libraries are read first. It ran from commit d65a4d5 in a separate build folder, with the synthesized netlist of r05, and was not committed.

- Read first, the FF XOR2 and XNOR2 cells keep all three groups from each input. The timer then warns that the SS cells lack the third group and times it at SS with the FF cell's tables. For maximum delays at SS that group is never the worst, since its FF delays are the smallest (25 ps against 49 to 58 ps for the SS groups on ``_32422_``), so setup is unchanged by it; minimum delays at SS read lower than they are, which is pessimistic for hold at SS and costs at most a few buffers. No other cell drew a warning.
- The command corner of the layout tool moved to FF with it, and the whole layout changed: the flow's own final figures were setup +33.3 ps and hold +6.6 ps, against +49.7 ps and +4.7 ps for r05 (DEF md5 96c1eead4652ff543a1934496ce98d28).
- Sign-off's corners, parasitics and slack checks passed on it, with hold +7.9 ps at FF in both modes. Its electrical check failed: ``ring_in_data[8]`` met logic with no buffer between. The clock checks were stopped before they finished.

Decision: the flow keeps SS read first for r05 and for the release. What the measurement found is an optimism of the flow that changes no endpoint of r05 within 40 ps of the repair margin, and sign-off, which judges the layout, times FF alone. Taking e01's order would start a new closure round (the port buffer, then the clock and layout checks) and a new set of hand-off figures for no change in the signed-off margins. A later layout should take the FF-first order and mend the port buffer, or repair hold in an FF-alone session, and is listed as open in the README.

Hold at the ingress
-------------------

The worst hold endpoints are the same 20, with the same slacks, in both modes at FF alone.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - FF alone, func and shift
     - sign-off, func and shift
   * - ``u_ingress3.port_valid$_DFF_P_/D``
     - ``s3_axis_tvalid``
     - 5.41
     - 5.73
   * - ``u_ring_node.offsets[10]$_DFFE_PP_/D``
     - ``ring_in_data[10]``
     - 9.20
     - 9.97
   * - ``u_ring_node.ring_out_data[14]$_DFF_P_/D``
     - ``ring_in_data[14]``
     - 9.51
     - 20.38
   * - ``u_rotate.lanes_out[72]$_DFF_P_/SI``
     - ``u_rotate.lanes_out[391]$_DFF_P_/QN``
     - 9.95
     - 10.34
   * - ``u_search.power[3][18]$_DFF_P_/SI``
     - ``u_search.own[2][2]$_DFF_P_/QN``
     - 9.97
     - 9.88
   * - ``u_search.best[2][25]$_DFFE_PP_/SI``
     - ``u_search.own[2][22]$_DFF_P_/QN``
     - 10.16
     - 9.98
   * - ``u_fwht.stage[1][8][10]$_DFF_P_/SI``
     - ``u_fwht.stage[1][5][1]$_DFF_P_/QN``
     - 10.36
     - 10.33
   * - ``u_search.energy[14]$_DFFE_PP_/SI``
     - ``u_search.own[1][22]$_DFF_P_/QN``
     - 10.42
     - 10.34
   * - ``u_fwht.stage[0][1][2]$_DFF_P_/SI``
     - ``u_fwht.stage[0][2][2]$_DFF_P_/QN``
     - 10.52
     - 10.20
   * - ``u_rotate.lanes_out[50]$_DFF_P_/SI``
     - ``u_rotate.lanes_out[464]$_DFF_P_/QN``
     - 10.52
     - 10.57
   * - ``u_fwht.rows_out[548]$_DFF_P_/SI``
     - ``u_fwht.rows_out[343]$_DFF_P_/QN``
     - 10.53
     - 10.79
   * - ``u_rotate.lanes_out[471]$_DFF_P_/SI``
     - ``u_rotate.lanes_out[19]$_DFF_P_/QN``
     - 10.63
     - 10.43
   * - ``u_ring_node.offsets[12]$_DFFE_PP_/D``
     - ``ring_in_data[12]``
     - 10.70
     - 14.68
   * - ``u_fwht.rows_out[345]$_DFF_P_/SI``
     - ``u_fwht.stage[1][11][0]$_DFF_P_/QN``
     - 10.81
     - 10.58
   * - ``u_fwht.rows_out[366]$_DFF_P_/SI``
     - ``u_fwht.stage[0][15][1]$_DFF_P_/QN``
     - 10.90
     - 10.74
   * - ``u_fwht.rows_out[86]$_DFF_P_/SI``
     - ``u_fwht.stage[0][7][0]$_DFF_P_/QN``
     - 11.03
     - 10.79
   * - ``u_fwht.rows_out[95]$_DFF_P_/SI``
     - ``u_fwht.stage[0][0][2]$_DFF_P_/QN``
     - 11.10
     - 10.84
   * - ``u_fwht.stage[0][3][5]$_DFF_P_/SI``
     - ``u_rotate.lanes_out[192]$_DFF_P_/QN``
     - 11.13
     - 10.95
   * - ``u_fwht.stage[0][7][7]$_DFF_P_/SI``
     - ``u_rotate.lanes_out[37]$_DFF_P_/QN``
     - 11.26
     - 11.09
   * - ``u_fwht.rows_out[264]$_DFF_P_/SI``
     - ``u_fwht.rows_out[436]$_DFF_P_/QN``
     - 11.27
     - 11.15

Sign-off's own list of 20 differs in three members: it has ``u_cube.h0_b_e.u_macro/wd_in[242]`` (10.25), ``u_rotate.lanes_out[392]$_DFF_P_/SI`` (10.99) and ``u_fwht.stage[1][8][15]$_DFF_P_/SI`` (11.08) in place of the two ring inputs at 9.51 and 10.70 here and ``u_fwht.rows_out[264]$_DFF_P_/SI``.

Every ingress input has ``set_input_delay -min 0`` against the mean clock arrival of ``clk`` at the port registers, in both modes. The worst input of each kind per port:

.. list-table::
   :header-rows: 1

   * - Port
     - ``tdata``, FF alone / sign-off
     - ``tvalid``, FF alone / sign-off
     - ``tlast``, FF alone / sign-off
   * - ``s0_axis``
     - 20.09 / 19.35 (bit 87)
     - 23.69 / 24.97
     - 24.14 / 23.32
   * - ``s1_axis``
     - 20.52 (bit 51) / 19.68 (bit 9)
     - 20.09 / 22.69
     - 23.12 / 22.57
   * - ``s2_axis``
     - 15.67 (bit 73) / 15.76 (bit 86)
     - 24.73 / 23.53
     - 27.57 / 26.05
   * - ``s3_axis``
     - 14.87 / 15.27 (bit 28)
     - 5.41 / 5.73
     - 19.83 / 19.99

``s3_axis_tvalid`` is thin because its register, ``u_ingress3.port_valid``, is clocked late against the reference (222.96 ps late arrival against 198.08 ps early, in the FF-alone session) and its input path is one BUFx2 long. Sign-off gives the same endpoint as the worst hold at every corner: +20.2 ps at SS, +12.2 ps at TT and +5.7 ps at FF. So the parent must keep every ingress input from changing before the block's mean clock arrival at the port registers, that is a minimum arrival of 0 ps against that mean, as the constraints say. The 5.7 ps of slack at FF is the block's own and is not passed on, and nothing beyond 0 ps is asked. Sign-off's mean arrival of ``clk`` is 215.8 ps at FF, 278.5 ps at TT and 388.3 ps at SS. The layout's own clock report gives 213.2 ps at FF and 385.2 ps at SS.

Against sign-off
----------------

The FF-alone sessions do not reproduce sign-off's figures exactly. Endpoint by endpoint they read a median of 0.49 ps more slack than sign-off, from 41.5 ps less (``u_search.energy[2]$_DFFE_PP_/D``, 28.10 against 69.57) to 8.8 ps more. To tell the parasitics from the timers, the FF-alone sessions were repeated once with sign-off's own FF parasitics (``make hold-check HOLD_CHECK_DIR=/tmp/hc/so_spef HOLD_CHECK_SPEF=build/signoff/full/parasitics/FF.spef``, kept outside the build folder). The worst slack then read 6.00 ps against sign-off's 5.73 ps, and ``u_search.energy[2]`` still read 27.15 ps. The rest of the difference therefore lies between the layout tool's timer and sign-off's OpenROAD. On the ``energy[2]`` path the layout tool gives two FAx1 stages negative delays (-7.1 and -4.3 ps). How sign-off times that path was not traced, since its report lists only the ten worst.

The XOR2 and XNOR2 comparison does not depend on this, because both of its sessions use the same timer, the same parasitics and the same database.

Not checked, and findings on the way
------------------------------------

- The repair stages themselves (after the tree and at global route) were not timed again, and the effect on r05 is inferred from the final database.
- The flow's final summary gives 4.7 ps at FF for ``s3_axis_tvalid``, against 5.41 ps here. The final stage reads the constraints before its extraction, so the ingress reference register is chosen on wires without parasitics (launch at 197.34 ps). Timing in that order with the same files gave 4.67 ps.
- The repeat with sign-off's parasitics also moved the two-corner port paths by -17.8 to +7.8 ps against FF alone, against +0.29 to +0.41 ps with the flow's parasitics. The output that moved most, ``m_axis_tdata[293]`` (-17.8 ps), is launched by the very register that the FF-alone session took as its reference, so the choice of reference register weighs on port slack. This was not followed further.
- The flow's parasitics leave 10 drivers unannotated (the ``CON`` or ``SN`` outputs of nine FAx1 cells and the output of a TIELOx1), listed in ``annotation.rpt``. Sign-off's extraction annotates every loaded net.
- Hold was read at FF only. The SS and TT figures above are sign-off's.
