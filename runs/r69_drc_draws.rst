Run r69: sampled DRC on the derivative, seeds 19 to 29
======================================================

Run r55 drew 291 of the derivative's 456 windows (63.8%) with sign-off's drc item over seeds 0 to 18. We went on from seed 19 with ``make drc-draws OUTLINE=compact`` on the same layout (r51, final DEF md5 ``db2de903ed57592813d59fc86d5c1956``), toward 95% of the windows (434) or 50 draws, until the time set aside for the draws ran out at 18:00 UTC. The Makefile target and ``runs/drc_draws.py`` are those of e1e3b96. Seed 19 ran alone with ``DRC_JOBS=1 DRC_CORES=3``, and seeds 20 to 29 two at a time with ``DRC_JOBS=2 DRC_CORES=2``, each at ``nice -n 19``. The drc item took 1,236 s for seed 19 and 1,541 to 1,780 s for the others. After each batch the ``layout/`` and ``routing/`` folders of its runs were deleted, and ``drc/`` and ``report.json``, which the count reads, were kept.

Every run passed the drc item (3 of 3 items) with the verdict SIGNOFF PARTIAL, as expected for ``--only``, and no draw found a marker outside the stock rules. The stock markers came to 39,009 to 41,844 a draw, in the same 14 rules as r55.

Two layouts' GDS files
----------------------

At 16:29 a sign-off run in the shared build merged the derivative's GDS again from the same DEF (run r70 describes why). Seeds 0 to 23 name the earlier GDS in their reports (sha256 ``5f399c07...``, md5 ``2aa77a6ed5443453557f760780e9118c``), and seeds 24 to 29 the new one (sha256 ``2d1a52ad...``, md5 ``412dde3f9ed3c8b24aa50deb89028eb8``). ``runs/drc_draws.py`` refuses to count runs that read different GDS files, and the batch of seeds 24 and 25 stopped on that. The two files differ only in their dates: ``flow/handoff_gds.py`` (r70) gives the same md5, ``83be08bda8ee1ca9a98c2df7c3103c6e``, from the earlier file at 15:00 and from the new one at 16:50. The runs were therefore counted by ``runs/drc_draws.py`` in two groups, seeds 0 to 23 and seeds 24 to 29, and the union of both groups was taken by ``runs/drc_draws_union.py``. That script reads the window list of every seed from the reports, and fails when the reports name different DEFs or dies, when a seed is in two reports, when a window or count is unread, when a marker outside the stock rules is listed, or when a report has any verdict but a pass or a missed goal. Each of these was seen to fail on a bad copy (a garbled window, the r57 report of another layout, two reports that share seeds, a planted marker, the failed report of seeds 0 to 25). On the report of seeds 0 to 23 alone its count and map equal those of ``runs/drc_draws.py``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draws
     - Seeds
     - Windows drawn
     - Share
     - Counted by
   * - 19 (r55)
     - 0 to 18
     - 291
     - 63.8%
     - ``runs/drc_draws.py``
   * - 24
     - 0 to 23
     - 309
     - 67.8%
     - ``runs/drc_draws.py``
   * - 6
     - 24 to 29
     - 222
     - 48.7%
     - ``runs/drc_draws.py``
   * - 30
     - 0 to 29
     - 335
     - 73.5%
     - ``runs/drc_draws_union.py`` on the two reports above

The union grew by 5, 6, 1, 5, 1, 3, 5, 4, 5, 5 and 4 windows with seeds 19 to 29, 44 windows in eleven draws. The 95% asked for was not reached. At four windows a draw, the 99 windows still missing would take at least 25 more draws, and more as the rate falls. Of the 121 windows left out, 56 lie wholly over an SRAM and 57 partly, along the SRAMs' edges, and 8 are clear of the SRAMs. The map after 30 draws (north at the top, ``#`` drawn):

::

  ..##...#########....#..#
  ####...##########..####.
  .#.##.###########..##.##
  ..##...###########.##.#.
  #.###################.##
  ##.#.#.###########..#.#.
  #.####.##########..###..
  ...##..###############..
  ...##################...
  ######################..
  ...##################...
  #######################.
  #####.###############..#
  .#.##..##############...
  #.###..##########.###.#.
  ##.###.#.###.####..##...
  ##.###.#.##...####....#.
  .#####.##########..#.###
  ....#..##########....#..

What was not checked
--------------------

- Seeds 24 and 25 started at 16:18, before the GDS was merged again at 16:29, and their reports name the new file. Since the two files are equal apart from their dates, their clips are the same whichever file was read, but we did not check which one the drc item read.
- The figure for 30 draws stands on the two GDS files being equal apart from their dates, which rests on ``flow/handoff_gds.py`` and the checksums above, not on ``runs/drc_draws.py``'s own check.
- Release 1.3's ECO layouts were not drawn again. They stay at r56 and r57 (60.3% and 59.7% in 13 draws each).

Excerpts: ``r69_drc_draws.txt`` (the seed lines, stock markers by rule, maps and counts of both groups, and the union).

Command lines:

::

  make drc-draws OUTLINE=compact SEEDS="19" DRC_DRAWS_READ="0 1 ... 19" DRC_JOBS=1 DRC_CORES=3
  make drc-draws OUTLINE=compact SEEDS="20 21" DRC_DRAWS_READ="0 1 ... 21" DRC_JOBS=2 DRC_CORES=2    # and 22 23
  make drc-draws OUTLINE=compact SEEDS="24 25" DRC_DRAWS_READ="0 1 ... 25" DRC_JOBS=2 DRC_CORES=2    # stopped on the GDS
  make drc-draws OUTLINE=compact SEEDS="26 27" DRC_DRAWS_READ="24 25 26 27" DRC_JOBS=2 DRC_CORES=2  # and 28 29
  python3 runs/drc_draws_union.py drc_draws_seeds0-23.rpt drc_draws_seeds24-29.rpt
