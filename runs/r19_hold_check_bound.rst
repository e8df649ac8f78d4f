Run r19: the hold check's bounds, and the check seen to fail
============================================================

``make hold-check`` times hold at FF on a final layout in two kinds of session: with the FF libraries alone, and with both corners loaded the way the layout stages load them (FF first since release 1.1). It was written to catch a layout session that reads FF hold optimistically. With SS read first, the kit's RVT XOR2 and XNOR2 cells lose the third arc group of their FF views, and on release 1.0's layout the two-corner session read those paths up to 9.6 ps slower than FF alone, so hold repair saw more slack than there is (record "Hold at FF on the r05 layout"). Until this run the only verdict was a comparison of sign-off's 20 worst FF hold endpoints with the two-corner session, with a bound of 10 ps, and no run had shown the check failing.

Every figure below comes from r19, which ran ``make hold-check`` with 4 threads on two layouts, each against its own sign-off run:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF md5
     - Sign-off run
   * - release 1.1 (layout L6)
     - 32850633dccf3291d95a70f0c82c3216
     - r15
   * - release 1.0 (layout of r05)
     - eb0c52ab3103a6943a016bb74d7fea76
     - r08

The sessions with SS read first set ``FIRST_CORNER=slow``, which the flow's setup now reads to load the corners in release 1.0's order. The "before" verdicts are those of the check at 1907b2f and the "after" verdicts those of 5256df3. Slacks are in ps at FF, a difference is the session's slack minus the other's, and the functional and shift modes gave the same figures unless the table says otherwise.

What the sign-off comparison sees
---------------------------------

On release 1.0 the sign-off comparison gave the same table, to the hundredth of a ps, with SS read first as with FF read first. Its 20 endpoints are the ingress, the ring inputs, scan inputs and one SRAM data pin, with 5.7 to 11.1 ps of slack, and none of them moves with the order. The endpoints that do move have 50 ps or more of slack at FF alone. So the finding holds, and goes further: no bound on this comparison tells the two orders apart. A bound between 1.21 and 2.21 ps would pass release 1.1 and fail release 1.0 read SS first, but it would fail release 1.0 read FF first too, on an SRAM pin that the order does not touch (``u_cube.h0_b_e.u_macro/wd_in[242]``, +2.21 ps).

Nor does the comparison work on the XOR2 and XNOR2 endpoints instead. Taking the endpoints of the 20 worst XOR2 and XNOR2 paths at FF alone, release 1.0 read SS first differs from r08 by at most +3.35 ps, while release 1.1 read FF first differs from r15 by -38.79 ps at ``u_search.energy[6]$_DFFE_PP_/D`` (52.31 ps in the layout's sessions, 91.10 ps in r15). That gap lies between the two timers, as on release 1.0's ``u_search.energy[2]``.

What catches it
---------------

The two-corner session already timed every endpoint against the FF-alone session of the same layout, with the same timer and parasitics, but only listed the differences. We now judge them: every register-to-register endpoint must agree within 1 ps. Port paths are left out, because their budgets count from a reference register that is chosen at every loaded corner, and on release 1.1 they moved by -7.98 to +5.89 ps with FF read first.

Read FF first, no register-to-register endpoint of release 1.1 moved by 0.01 ps or more, and on release 1.0 one did, in shift mode only (``u_config_cdc.status_ack$_DFFE_PP_/D``, +0.23 ps). Read SS first, 244 endpoints of release 1.0 moved (245 in shift) by up to +8.48 ps, and 254 of release 1.1 by up to +6.87 ps, every one toward more slack. The bound of 1 ps is about four times the largest FF-first figure and an eighth of the SS-first one on release 1.0. The path comparison of the same session found the two XOR stages of the r05 record again: ``u_fwht.stage[1][3][5]$_DFF_P_/D`` reads +9.62 ps and ``u_fwht.rows_out[386]$_DFF_P_/D`` +7.38 ps against FF alone.

The sign-off comparison stays for what it can catch, a session whose timer, parasitics or libraries disagree with sign-off on the endpoints that set the hold margin. Its bound is now 5 ps. That is the largest difference measured with FF read first (2.21 ps, release 1.0 against r08) taken twice and rounded up, so a pass keeps at least half of the repair's 10 ps hold margin. It was seen to fail on a mismatched pair, the release 1.1 layout against r08 (+3.88 to +36.16 ps, largest at ``u_cube.h0_b_e.u_macro/wd_in[242]``).

``make hold-check-probe`` runs the check on release 1.0's layout with SS read first, against r08, and passes only when both modes fail on a register-to-register endpoint against FF alone. The caller names the inputs:

::

    make hold-check-probe HOLD_PROBE_DB=<release 1.0>/final.odb \
      HOLD_PROBE_SPEF=<release 1.0>/mimo_dec.spef HOLD_PROBE_SIGNOFF=<r08>

With the check of 1907b2f the probe failed, since hold-check passed. With 5256df3 it passed, and the summary of the functional mode read (paths shortened):

::

    mode func, corners loaded: slow fast, timed at fast
    endpoints against build/hold_check_probe/fast_func: 19522 timed, 1314 differ by 0.01 ps or more
      port paths: 1070, difference +0.29 to +0.41 ps, largest at u_ingress2.port_data[92]$_DFF_P_/D, ...
      register to register: 244, difference +0.01 to +8.48 ps, largest at u_fwht.rows_out[496]$_DFF_P_/D, ...
    against sign-off <r08>/timing/func/FF: worst 20 endpoints, largest difference +2.21 ps at
      u_cube.h0_b_e.u_macro/wd_in[242], bound 5 ps
    HOLD-CHECK FAIL: func: register-to-register endpoint u_fwht.rows_out[496]$_DFF_P_/D reads +8.48 ps
      against FF alone, over 1 ps

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Layout, order, sign-off run
     - Against sign-off, 20 worst endpoints
     - Register to register against FF alone
     - Before (sign-off only, 10 ps)
     - After (5 ps and 1 ps)
   * - release 1.1, FF first, r15
     - +0.02 to +1.21, largest at ``u_ingress2.entry_data[0][58]$_DFFE_PP_/SI``
     - none by 0.01 ps
     - PASS
     - PASS
   * - release 1.0, FF first, r08
     - -0.76 to +2.21, largest at ``u_cube.h0_b_e.u_macro/wd_in[242]``
     - none (func), +0.23 (shift)
     - PASS
     - PASS
   * - release 1.0, SS first, r08
     - -0.76 to +2.21, the same table
     - +0.01 to +8.48 on 244 endpoints (245 in shift), largest at ``u_fwht.rows_out[496]$_DFF_P_/D``
     - PASS
     - FAIL, both modes
   * - release 1.1, SS first, r15
     - +0.02 to +1.21
     - +0.01 to +6.87 on 254 endpoints, largest at ``u_search.power[1][26]$_DFF_P_/D``
     - not run
     - FAIL, both modes
   * - release 1.1, FF first, r08 (mismatched)
     - +3.88 to +36.16
     - none by 0.01 ps
     - not run
     - FAIL, both modes

The default session
-------------------

Unset, ``FIRST_CORNER`` changes nothing. We traced the setup's commands (thread count, LEF and Liberty reads, corners, cells not to use) in one session before the change and one after. The lines are the same with no ``CORNER``, with ``CORNER=fast`` and with ``CORNER=slow``, and with ``FIRST_CORNER=slow`` they are exactly the lines of release 1.0's setup. With ``CORNER`` also set, ``CORNER`` alone decides, so the probe's FF-alone sessions are the usual ones. ``make hold-check`` on release 1.1 wrote the same files before and after the change to the setup, byte for byte, apart from its own folder's name in the summary. An unknown name (``FIRST_CORNER=typical``) stops the session.

Not checked
-----------

- The layout stages were not run with the changed setup. Their content stamps include it, so the next ``make`` lays the design out again from the floorplan, and whether that gives r15's DEF again was not checked. Only the setup's commands were compared.
- The +0.23 ps at ``u_config_cdc.status_ack$_DFFE_PP_/D`` in shift mode, read FF first, was not traced.
- Port paths are not judged against FF alone, and the sign-off comparison covers 20 endpoints. Away from them the two timers still differ by up to 38.79 ps (above).
- The comparison with FF alone sees only what differs between the two sessions. A fault that both share, such as a wrong FF library or parasitics, can be seen only by the sign-off comparison, on its 20 endpoints.
- Both bounds rest on two layouts.
- The probe is not part of CI, because the repository holds neither release 1.0's layout nor r08.
- Hold at SS and TT was not compared.

The hold check's layout md5 (``final_def.md5``) is now taken of the DEF beside the timed database. Before, it was always ``build/final``'s, whatever layout was timed.
