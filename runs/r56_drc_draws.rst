Runs r56 and r57: sampled DRC over further seeds on release 1.3's ECO layouts
=============================================================================

On ASAP7, sign-off's drc item cuts the die into windows of 10 um (32 by 20 on our die, 640 in all) and runs the flow's KLayout deck on 128 of them. The draw favours windows that hold more signal wires, and ``--seed`` draws again. Every run of releases 1.1 to 1.3 used the command's default seed, which is 0 (the default of ``signoff run --seed``), so all of them checked nearly the same windows. We ran the item alone with seeds 0 to 12 on the product layouts of release 1.3, the ECO 1 layouts of both grades, to see how much of each die the deck has now seen.

The report of a run gives the number of windows and markers, not the windows themselves. Each run leaves a clip of every window it drew in ``drc/window<N>.gds``, with every shape that touches the window enlarged by 0.6 um written whole, and the shapes of the nearest tap cell. ``runs/drc_draws.py`` finds the window of each clip as the one that the most shapes touch, and refuses a clip where two windows tie or where the shapes that miss the window are more than one tap. It then takes the union over the seeds, lists every marker of a rule outside the stock ones with its window and seed, and fails on a missing folder, an unread report or marker line, or a drc item that did not pass. ``make drc-draws`` runs the seeds and then the script (section Running more draws).

Layouts and runs
----------------

The layouts were rebuilt at 8b2d843 in a clone, with the same DEF checksums as r31 and r32. The GDS outline of both is (0, 0) to (318.492, 199.260) um, the DEF's die, so the script's window grid is the one that sign-off cut.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Configuration
     - DEF md5
     - Seeds
   * - r56
     - 1g0 ECO 1 (layout of r31)
     - ``signoff/mimo_dec_eco.toml``
     - c0153ea3be3dfef6df36b5af2a77d06c
     - 0 to 12
   * - r57
     - 1g1 ECO 1 (layout of r32)
     - ``signoff/mimo_dec_1g1_eco.toml``
     - 23eb677a36d9d79693e33e7cb6a35f7d
     - 0 to 12

Seeds 0 to 10 ran in the clone as ``signoff run CONFIG --only drc --seed N -j 2`` (or ``-j 3``) ``--out build/eco1/signoff/drc_seed_N`` (``build/1g1/eco1/...`` at 1g1), two at a time. Seed 0 ran without ``--seed``. Seeds 11 and 12 ran through ``make drc-draws`` at c78058d with ``SEEDS="11 12" DRC_JOBS=2 DRC_CORES=2`` and the clone's folders as ``DRC_DRAWS_OUT``, and the same target then counted all thirteen runs of each layout. The DEF's sha256 in every run's report equals that of the layout's file, all runs of a layout name the same GDS checksum, and every run was signoff 1.6d.

A run took 3,300 to 4,600 s of CPU and 21 to 41 minutes of wall time at ``-j 2`` or ``-j 3`` on a shared machine, with a peak of 3.9 GB in the sign-off process and about 0.5 GB in each KLayout job. Note that ``-j 1`` still runs two windows at a time.

Results
-------

All 26 runs passed the drc item (3 of 3 items: ``gds/wires``, ``gds/cells`` and ``deck``) with the verdict SIGNOFF PARTIAL, as expected for ``--only``. No run found a marker outside the stock rules.

.. list-table::
   :header-rows: 1

   * - Seed
     - 1g0 stock markers
     - 1g0 windows drawn so far
     - 1g1 stock markers
     - 1g1 windows drawn so far
     - Windows drawn by both layouts
   * - 0 (default)
     - 45,851
     - 128
     - 45,216
     - 128
     - 117
   * - 1
     - 48,386
     - 195
     - 47,638
     - 200
     - 115
   * - 2
     - 48,728
     - 237
     - 48,876
     - 240
     - 116
   * - 3
     - 48,645
     - 266
     - 48,336
     - 269
     - 118
   * - 4
     - 50,048
     - 284
     - 50,116
     - 285
     - 115
   * - 5
     - 50,163
     - 307
     - 49,089
     - 307
     - 119
   * - 6
     - 48,107
     - 324
     - 47,953
     - 325
     - 118
   * - 7
     - 48,153
     - 333
     - 47,231
     - 336
     - 117
   * - 8
     - 49,159
     - 345
     - 49,853
     - 347
     - 118
   * - 9
     - 50,113
     - 354
     - 49,703
     - 357
     - 118
   * - 10
     - 47,992
     - 364
     - 47,767
     - 365
     - 119
   * - 11
     - 48,030
     - 380
     - 47,394
     - 377
     - 118
   * - 12
     - 49,986
     - 386
     - 49,119
     - 382
     - 116

After thirteen draws the deck has seen 386 of the 640 windows of the 1g0 die (60.3%) and 382 of the 1g1 die (59.7%), well short of the 95% that was asked for. Of each seed's 128 windows, 115 to 119 are the same on both layouts, because the draw depends on the seed and the wire count of each window, and the two grades have the same outline and similar wiring. The windows never drawn lie mostly over the eight SRAMs, where only the upper metal passes: of the 128 windows wholly inside an SRAM, 32 (1g0) and 31 (1g1) have been drawn. In the centre of the die, too, windows with fewer wires are drawn seldom. The 1g0 map, north at the top, with ``#`` for a window drawn (the 1g1 map is in its report):

::

  #.......################.#.#....
  ..##...#####.########.##..#.####
  .###....##.#.#.....##.##...####.
  ...##..###.#.########.##...##...
  ...#....###########.####...##..#
  #..####.#################.####..
  ##.#.#..##.##########..##..#...#
  ..##.#..#.##############..#....#
  ...##...#################...##..
  #....###################.##.#..#
  #.#.#.#######################.#.
  ....#..##################...#.#.
  #.##.##.########.########.#.#.#.
  ...#.#####.#####.####..#.####...
  .#.#....##..##...####..#.#..#..#
  ...##...###.##...####.##...##...
  ##.#.#.###.#####...##..#....#...
  ...#.#..##..#.####....##.#.#....
  .....#..#####.#..#.#####..###...
  #...#....#.####.########....#...

The later seeds each add about ten new windows. Two estimates of the seeds needed for 95% were made from the thirteen unions, neither of them a run. If the windows never drawn were as likely as those drawn once, the incidence estimate gives 67 seeds at 1g0 and 71 at 1g1. That estimate grew from 46 seeds after six draws to 67 after thirteen, so it is a lower bound. A beta mixture of draw chances, fitted to the thirteen unions (rms error 3.2 windows at 1g0 and 2.7 at 1g1), gives 74% at 50 seeds, 80% at 100 and 91% at 1,000. At about one core-hour a seed and layout, 95% is out of reach by more draws of this item.

Markers
-------

The stock rules are those that the command's help (section ASAP7 of ``signoff help decks``) names as broken by stock blocks and leaves unjudged, counted as ``drc_stock_markers``. They are listed in the command's ASAP7 module:

- the kit's cells, their abutment and the vias onto their pins: GATE.ACTIVE.S.4, GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8, NSELECT.W.1, PSELECT.W.1, V0.S.1, V1.S.4, M1.S.2, M1.S.4-5, M1.S.6
- wire rules that the technology LEF does not give the router: M4 to M7 S.3, S.4 and S.5, M8 and M9 S.3, S.6, S.7, S.8, W.2, W.3 and W.4, V8.M8.EN.1 and V8.M9.EN.2
- the supply grids: V1.M2.AUX.2 to V7.M8.AUX.2, and M5.W.2

The markers that the thirteen runs found fell in these rules alone, and each rule that fired on a layout fired in all thirteen of its seeds. Counts are summed over the seeds, so a window drawn twice counts twice.

.. list-table::
   :header-rows: 1

   * - Rule
     - 1g0
     - 1g1
   * - GATE.ACTIVE.S.4
     - 0
     - 27
   * - LIG.LISD.S.7
     - 3,820
     - 3,612
   * - LIG.S.4-5
     - 59,868
     - 57,835
   * - M1.S.2
     - 62,122
     - 64,063
   * - M4.S.3
     - 182
     - 200
   * - M4.S.4
     - 44
     - 142
   * - M4.S.5
     - 17,513
     - 16,874
   * - M5.S.5
     - 6,346
     - 5,588
   * - V0.S.1
     - 3,011
     - 2,726
   * - V2.M3.AUX.2
     - 48,734
     - 49,583
   * - V4.M5.AUX.2
     - 117,243
     - 117,589
   * - V5.M6.AUX.2
     - 151,042
     - 145,433
   * - V6.M7.AUX.2
     - 43,337
     - 43,344
   * - V7.M8.AUX.2
     - 120,099
     - 121,275

Markers outside the stock rules: none, on either layout, in any seed.

The count seen to fail
----------------------

``make drc-draws-probe`` makes bad copies of the first run read, with the report and marker list copied and the clips linked, and passes only if the script fails on each for its own reason. On seed 0 of r57 (``make drc-draws-probe GRADE=1g1 ECO=eco1 DRC_DRAWS_READ=0`` with the clone's ``DRC_DRAWS_OUT``; paths shortened):

::

  probe caught: report removed: DRC DRAWS FAIL: seed 0: no drc item read from
    .../drc_draws_probe/no_report/report.json: FileNotFoundError(2, 'No such file or directory')
  probe caught: run folder missing: DRC DRAWS FAIL: seed 0: no run folder .../drc_draws_probe/absent
  probe caught: unread marker line: DRC DRAWS FAIL: seed 0: unread line in violations.txt: 'M2.S.1 12.5 at 13'
  probe caught: drc failed on a planted M2.S.1 marker: DRC DRAWS FAIL: the drc item failed for seeds 0;
    listed M2.S.1 130.387 140.482 130.405 140.532 13.14 0

The last case plants an M2.S.1 marker in the run's first window (13.14), sets the drc item to fail with a ``rule/M2.S.1`` item, and the script lists the marker with its window and seed and fails the union.

Running more draws
------------------

To draw more seeds on a layout, or to run the same draws on the derivative's release layout:

::

    make drc-draws OUTLINE=compact SEEDS="0 1 2 3" DRC_JOBS=2 DRC_CORES=2
    make drc-draws ECO=eco1 SEEDS="13 14" DRC_DRAWS_READ="0 1 2 3 4 5 6 7 8 9 10 11 12 13 14"

The runs land in ``$(SIGNOFF_DIR)/drc_seed_<seed>`` (``build/compact/signoff`` for the derivative), with each run's console output beside its folder, and the union in ``drc_draws.rpt`` next to them. The target fails while the union is under ``DRC_COVERAGE`` (95%). Each run needs about 4 GB, plus 0.5 GB for each of its ``DRC_CORES``, and two KLayout jobs at the least.

What failed or went unchecked
-----------------------------

- The union did not reach 95% of either die: 60.3% (1g0) and 59.7% (1g1) after thirteen seeds. About 250 windows of each die, most of them over the SRAMs, have never been checked by the deck.
- The derivative's release layout was not drawn. Its configuration and layout were not in this tree when the runs were made.
- The release 1.0 figure of 331 windows (51.7%) was counted by ``runs/drc_windows.py``, which takes the centre of the narrowest layer in each clip. On the 256 clips of seed 0 here, it placed 29 sparse windows differently from ``runs/drc_draws.py``, 25 of them on the nearest tap cell, so that figure may be off by some tens of windows. It was not counted again, because release 1.0's runs are not kept.
- The script places a marker in the windows that its box touches, on the grid cut from the DEF's die. That grid equals the GDS outline for these two layouts, and the script checks the window count against the run's own note.

Reports: ``r56_drc_draws.txt`` and ``r57_drc_draws.txt``, which also list each seed's 128 windows.

Windows of every seed, 1g0
--------------------------

.. include:: r56_drc_draws.txt
   :literal:

Windows of every seed, 1g1
--------------------------

.. include:: r57_drc_draws.txt
   :literal:
