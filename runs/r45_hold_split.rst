Runs r45 to r47: FF hold by kind of path, and the derivative's bound
======================================================================

Sign-off gives one hold figure for the whole block, the least slack over every check, and release 1.3's README and integration notes set grade 1g1's +0.9 ps (base) and +1.5 ps (ECO 1) against the 4 to 6 ps that, by the sign-off command's notes on closing, flat timing at a parent takes off hold inside a block. A flat parent re-times the paths inside the block, from register to register. A path from a port is different: its hold counts from the minimum input or output delay that the block's constraints assume, and that delay is the parent's budget at the port. We therefore split sign-off's own FF hold reports by kind of path, on release 1.3's four layouts, and made ``make hold-check`` hold the release 1.4 derivative to 6 ps register to register.

The runs
--------

The four layouts were rebuilt at 8b2d843 in a clone of their own, and their DEFs have the md5 of r29 to r32. Each got a timing run of sign-off, ``signoff run CONFIG --only slack``, into a folder of its own. These runs write the same FF reports as a whole run (``timing/MODE/FF/sta.tsv`` and ``hold.rpt``, in the functional and shift modes), take 5 to 7 minutes each, and pass slack with the hold figures of r29 to r32.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Excerpt
   * - r45
     - ``signoff run signoff/CONFIG.toml --only slack`` on each layout, then ``python3 flow/hold_split.py --run FOLDER``
     - ``r45_hold_split.txt``
   * - r46
     - ``make hold-check`` on each layout against its r45 run, at 33893eb
     - ``r46_hold_check.txt``
   * - r47
     - ``make hold-split-probe`` on r45's 1g0 base run, and ``make hold-check OUTLINE=compact`` on a copy of that run with one slack lowered
     - below

.. list-table:: Layouts and sign-off folders (in the clone's build folder)
   :header-rows: 1

   * - Layout
     - DEF md5 (run)
     - Sign-off folder
     - ``hold_slack_ns``
   * - 1g0 base
     - a94a726a871a4a6e7e5a73fded8b7e9f (r29)
     - ``signoff/hold_d1_1g0_base``
     - 0.006850
   * - 1g0 ECO 1
     - c0153ea3be3dfef6df36b5af2a77d06c (r31)
     - ``eco1/signoff/hold_d1_1g0_eco``
     - 0.006883
   * - 1g1 base
     - 8036a31965a7ea7d95765a9cad8d1a09 (r30)
     - ``1g1/signoff/hold_d1_1g1_base``
     - 0.000932
   * - 1g1 ECO 1
     - 23eb677a36d9d79693e33e7cb6a35f7d (r32)
     - ``1g1/eco1/signoff/hold_d1_1g1_eco``
     - 0.001509

How the reports are split
-------------------------

``flow/hold_split.py`` reads every hold check of ``sta.tsv`` at FF, in each mode. A check whose startpoint is a port is an input port path, one that ends at an output port (sign-off's ``output hold``) is an output port path, and every other check is register to register. That last kind takes in the SRAMs' data pins and the clock gates' enables, since both are clocked inside the block. The ports come from the file's own port records, and each port path is printed with its minimum input or output delay from the constraints that sign-off read. Every path in ``hold.rpt`` must appear in ``sta.tsv`` with the same slack, the file's worst-hold record must equal the least check, and the file must end in its end record. A record kind, line or section that the script does not know stops it with a ``HOLD SPLIT FAIL`` line, so a cut or changed report never reads as a pass. The one exception is a timer message ahead of the first path of ``hold.rpt``, which is printed as a note; at 1g1 every report starts with the timer's warning that ``clk`` and ``ring_clk`` have no common period.

Results
-------

Both modes gave the same figures on every layout. Slacks are sign-off's, at FF, in ps.

.. list-table:: FF hold by kind of path, functional and shift mode (r45)
   :header-rows: 1

   * - Layout
     - Register to register
     - Worst port path
     - The parent's budget at that port
   * - 1g0 base
     - +6.85 at ``u_cube_write.write_a_west[148]$_DFFE_PP_/SI`` from ``write_a_west[140]``
     - +11.29, ``ring_in_data[1]`` to ``u_ring_node.offsets[1]$_DFFE_PP_/D``
     - minimum input delay 0 ps (``ring_in_*``: input_ns [0.0, 4.0])
   * - 1g0 ECO 1
     - +6.88 at the same endpoint
     - +11.29, the same path
     - the same
   * - 1g1 base
     - +8.04 at ``u_ingress3.entry_data[2][43]$_DFFE_PP_/SI`` from ``entry_data[0][52]``
     - +0.93, ``s2_axis_tdata[65]`` to ``u_ingress2.port_data[65]$_DFF_P_/D``
     - minimum input delay 0 ps (``s*_axis_*``: input_ns [0.0, 0.65])
   * - 1g1 ECO 1
     - +8.04 at the same endpoint
     - +1.51, the same path
     - the same

.. list-table:: Other port paths (r45, both modes)
   :header-rows: 1

   * - Layout
     - Worst ingress input (``s*_axis_*``)
     - Worst output (register to output port)
   * - 1g0 base
     - +25.13, ``s3_axis_tdata[118]``
     - +44.70, ``m_axis_tdata[246]``
   * - 1g0 ECO 1
     - +24.73, ``s3_axis_tdata[118]``
     - +45.19, ``m_axis_tdata[246]``
   * - 1g1 base
     - +0.93, ``s2_axis_tdata[65]``
     - +47.55, ``m_axis_tdata[197]``
   * - 1g1 ECO 1
     - +1.51, ``s2_axis_tdata[65]``
     - +47.04, ``m_axis_tdata[197]``

Every port has a minimum delay of 0 ps in both modes. For an input that means the parent must not let it change before the block's mean ``clk`` arrival at its port registers, which sign-off puts 192.5 ps after the ``clk`` pin's edge at FF on the 1g0 layouts and 184.9 ps on the 1g1 layouts (its reference pin in r45). The slack in the table is what the block keeps behind that. For an output, the parent's capture may need no hold beyond that mean arrival.

So grade 1g1's +0.9 and +1.5 ps belong to the ingress port paths, whose hold is the parent's budget of 0 ps at the port. Inside the block, register to register, 1g1 keeps +8.04 ps and 1g0 +6.85 and +6.88 ps, above the 4 to 6 ps that flat timing at the parent may take. At 1g0 the worst hold of the block is register to register, a scan hop whose launch and capture clocks part at the third buffer of the core trunk.

The derivative's bound
----------------------

``make hold-check`` now runs the split on its sign-off run (``HOLD_CHECK_SIGNOFF``) after its four sessions, writes ``hold_split.rpt``, and fails if the split fails. With ``OUTLINE=compact`` the split takes a bound of 6 ps (``HOLD_REGISTER_BOUND``), so the derivative fails unless every register-to-register path keeps 6 ps at FF in both modes. Port paths keep their budgets, as before. Release 1.3's layouts are reported without a bound, and in r46 all four passed with r36's agreement figures unchanged (4.03, 3.99, 3.86 and 3.26 ps on sign-off's 20 worst endpoints, and no register-to-register endpoint moved against the FF-alone sessions). They would pass the bound too.

The probe
---------

``make hold-split-probe`` takes a sign-off run (``HOLD_SPLIT_PROBE_RUN``), checks that the split passes 6 ps on it as it is, and then runs the split on two copies of its FF reports made by ``runs/plant_hold_fault.py``. In the first, the worst register-to-register check of the functional mode reads 5 ps, in ``sta.tsv``, its worst-hold record and ``hold.rpt`` alike; the split must fail on that endpoint alone. In the second, one slack in ``sta.tsv`` reads ``n/a``; the split must stop on that line. On r45's 1g0 base run (r47):

::

    probe caught: HOLD SPLIT FAIL: func: register to register +5.00 ps at u_cube_write.write_a_west[148]$_DFFE_PP_/SI
      from u_cube_write.write_a_west[140]$_DFFE_PP_/QN, under 6 ps
    probe caught: HOLD SPLIT FAIL: func: build/hold_split_probe/garble/timing/func/FF/sta.tsv:26313: 'n/a' is not a number

The whole target was also seen to fail once. ``make hold-check OUTLINE=compact`` on the 1g0 base's layout, against a copy of r45's run whose worst register-to-register slack in the functional mode reads 5.9 ps, passed both sessions' comparison with sign-off (+4.98 ps against the 5 ps bound) and failed on the split alone, with make's exit status 2:

::

    HOLD SPLIT FAIL: func: register to register +5.90 ps at u_cube_write.write_a_west[148]$_DFFE_PP_/SI
      from u_cube_write.write_a_west[140]$_DFFE_PP_/QN, under 6 ps

The derivative itself has not been laid out yet, so the bound has not run on it.

Not checked
-----------

- The figures come from ``--only slack`` runs on rebuilt layouts with the DEF md5 of r29 to r32, not from the folders of r29 to r32, which are not kept here. Their ``hold_slack_ns`` equals the hold figures of r29 to r32.
- Only FF is split. Sign-off's hold at SS and TT was not split by kind of path.
- Register to register includes the SRAMs' data pins and the clock gates' enables. A path from a port to a clock gate's enable counts as a port path (``m_axis_tready`` to ``clockgate$_22/ENA``, +34.57 ps at 1g0 base and +20.90 ps at 1g1 base).
- The probe works on copies of a sign-off run, which the repository does not hold, so it is not part of CI.
- Flat timing of the block in a parent has still not been run.
