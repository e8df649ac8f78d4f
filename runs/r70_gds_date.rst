Run r70: a hand-off GDS with fixed dates
========================================

The views' GDS used to be a plain copy of the final stage's merged GDS, and the merge writes the time of its run into the library header (BGNLIB) and into the header of each of the 173 structures (BGNSTR), for the modification and the access time alike. Two merges of one DEF therefore give two files with different checksums, and the checksum in the views note held only for the build it came from.

Since f8111a6 ``make views`` writes ``build/<config>/views/mimo_dec.gds`` with ``flow/handoff_gds.py``, which reads the final GDS record by record and sets every BGNLIB and BGNSTR date to 1970-01-01 00:00:00. It then compares the copy with the final GDS with the dates masked, and a probe requires that comparison to refuse three bad copies (one byte changed, the stream cut before ENDLIB, a record dropped). The views note gives the GDS's md5 in each configuration's files part. The final GDS keeps its dates, and sign-off still reads that file.

We left the merge alone on purpose. The make rule of ``build/<config>/final/mimo_dec.gds`` has ``flow/merge_gds.py`` as a prerequisite, so a change there would merge every layout's GDS again. The stamps of synthesis, floorplan, placement, clock tree, routing, final stage and ECO list their inputs in the Makefile (``*_INPUTS``), and none of them names the Makefile, ``flow/handoff_gds.py`` or ``flow/views_doc.py``. The views target has no prerequisite, so it cannot start a layout stage.

Runs
----

Everything ran at f8111a6 in a scratch worktree whose build folder held links to the shared build's ``compact/final`` and ``compact/synth``, so the views were written outside the shared build. The layout is the derivative's (r51, final DEF md5 ``db2de903ed57592813d59fc86d5c1956``).

- Before: the make rule's merge command run twice by hand on the derivative's final DEF into the scratch folder, at 15:00 and 15:01 UTC (35 s and 0.5 GB each).
- After: ``make views OUTLINE=compact THREADS=1`` run twice in the scratch worktree, from about 15:03 and from 15:07 UTC (about 3 min 30 s each), and ``flow/handoff_gds.py`` run on each of the two merges.

.. list-table::
   :header-rows: 1

   * - GDS
     - Dates in BGNLIB and BGNSTR
     - md5
   * - merge 1 (before)
     - 2026-12-24 15:00:22
     - 0dea0afe0a24b7b9de68f66c0eaaefa3
   * - merge 2 (before)
     - 2026-12-24 15:01:03
     - 77b9d33f6120b2c69e0be22f36309d3f
   * - shared build's final GDS (before)
     - 2026-12-24 04:33:25
     - 2aa77a6ed5443453557f760780e9118c
   * - ``make views``, first build (after)
     - 1970-01-01 00:00:00
     - 83be08bda8ee1ca9a98c2df7c3103c6e
   * - ``make views``, second build (after)
     - 1970-01-01 00:00:00
     - 83be08bda8ee1ca9a98c2df7c3103c6e
   * - merges 1 and 2 through ``flow/handoff_gds.py`` (after)
     - 1970-01-01 00:00:00
     - 83be08bda8ee1ca9a98c2df7c3103c6e, both

Both view builds also gave the same md5 for the ten other files and for ``README.txt``, and the ten other files equal those of the shared build's views (built at 04:34 from the same layout). The regenerated parts of the views note were the same after both builds, and are committed in 0c376b4.

Comparison with the final GDS
-----------------------------

From the views step (``build/compact/views/work/handoff_gds.rpt`` and ``handoff_gds_probe.rpt``):

::

  wrote build/compact/views/mimo_dec.gds: dates of 1 library and 173 structures set to 1970-01-01 00:00:00
  GDS SAME: build/compact/views/mimo_dec.gds equals build/compact/final/mimo_dec.gds in all 9767604 records and 92330712 bytes but the dates of BGNLIB and BGNSTR
  probe caught: one byte of a record changed: record 4883802 (type 0x2b02, byte 48842812) differs at byte 48842817
  probe caught: cut short before ENDLIB: copy with cut short before ENDLIB: no ENDLIB, the stream ends at byte 92330708
  probe caught: a record dropped: build/compact/final/mimo_dec.gds has 9767604 records in 92330712 bytes, copy with a record dropped 9767603 in 92330712
  GDS PROBES PASS: 3 of 3 caught

``cmp -l`` finds 2,088 bytes that differ between the two files, all of them inside the 174 date fields (4,176 bytes, some of whose bytes agree by chance). As a second check that does not share this script's reading of the stream, ``runs/gds_layout_diff.py`` reads both files into KLayout and compares them with its layout diff, cells, instances, shapes, texts and properties included. It was also run on a copy of the hand-off GDS in which one filler instance was moved by 16 database units (4 nm):

::

  read build/compact/final/mimo_dec.gds: top cell mimo_dec, 174 cells, 49 layers, dbu 0.00025
  read .../build/compact/views/mimo_dec.gds: top cell mimo_dec, 174 cells, 49 layers, dbu 0.00025
  LAYOUT SAME: no difference in cells, instances, shapes, texts or properties

  read .../bad_xy.gds: top cell mimo_dec, 174 cells, 49 layers, dbu 0.00025
  instance #171 r0 484704,272160 only in the first
  instance #171 r0 484720,272160 only in the second
  LAYOUT DIFFERS: 2 differences listed

The layout itself did not change. The derivative's final DEF kept md5 ``db2de903ed57592813d59fc86d5c1956`` and its final GDS md5 ``2aa77a6ed5443453557f760780e9118c`` and modification time (04:33:26), before and after both view builds.

Later the same day a sign-off run in the shared build, from a checkout whose ``flow/merge_gds.py`` was newer than the GDS, merged the derivative's GDS again from the same DEF at 16:29. That file has md5 ``412dde3f9ed3c8b24aa50deb89028eb8`` and the date 2026-12-24 16:29:32, and the views step of that run wrote from it a hand-off GDS with md5 ``83be08bda8ee1ca9a98c2df7c3103c6e`` once more (``GDS SAME`` in its report). This is the case the fixed dates are for, since a file's modification time in a new checkout is enough to merge the GDS again.

Release 1.3's layouts
---------------------

The views of release 1.3 were not built again here. Run on the shared build's final GDS files, ``flow/handoff_gds.py`` gives these hand-off md5s, which ``make views`` will now write:

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF md5
     - Final GDS md5
     - Hand-off GDS md5
   * - 1g0 base (r29)
     - a94a726a871a4a6e7e5a73fded8b7e9f
     - 0989fe0d3a4c58275ce6d1956be9f07c
     - 7dcc83fec33fdb8147afb30f64961f7c
   * - 1g1 base (r30)
     - 8036a31965a7ea7d95765a9cad8d1a09
     - f3a91b107d12a54d335e26d81ed08bf3
     - dd707dfa7edb52c7ddd9c7fba17083eb
   * - 1g0 ECO 1 (r31)
     - c0153ea3be3dfef6df36b5af2a77d06c
     - 77e5bf1cdc0da580f493f49767ab5f76
     - 8a1d0ff5b810a3e6b6b793a48052e648
   * - 1g1 ECO 1 (r32)
     - 23eb677a36d9d79693e33e7cb6a35f7d
     - bfa2b66243b2b24f4351d0e2b891d14c
     - fba6e4d3dda9d51343d5babe8a695d4f

What was not checked
--------------------

- The views note's parts for grades 1g0 and 1g1 still describe the views built at 7a7487e with the old dated copy, and have no md5 line. They get one when ``make views ECO=eco1`` and ``make views GRADE=1g1 ECO=eco1`` are run again, and ``make views-doc`` then stops unless the views carry the new GDS reports.
- No clean clone was built. The two builds that show the same md5 ran in one scratch tree on one final GDS, and the variation between merges was shown by two merges made by hand with the make rule's command, not by two whole final stages.
- KLayout keeps no GDS dates in its layout, so its layout diff cannot see the header fields. Only the masked byte comparison covers them.
