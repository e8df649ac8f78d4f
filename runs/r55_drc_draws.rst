Runs r55 to r57: sign-off's sampled DRC over further seeds
==========================================================

Sign-off's drc item runs the flow's KLayout deck on a sample of the die's 10 um windows, a fifth of them or 36, whichever is more, and every run before release 1.4 drew its sample with the command's default seed. ``make drc-draws`` runs the item alone for each seed of ``SEEDS`` (``signoff run CONFIG --only drc --seed N -j DRC_CORES``, each with its own ``--out``), ``DRC_JOBS`` at a time, and ``runs/drc_draws.py`` then reads the windows that each run drew from its clips, adds them up and lists every marker outside the stock rules by window and seed. It fails on a missing run folder, an unread report or marker line, or a failed drc item, and ``make drc-draws-probe`` shows each of these four failing on a planted copy of a run. Seed 0 is the default draw.

The draws were made on three layouts:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Seeds
     - Windows drawn
     - Markers outside the stock rules
   * - r55
     - derivative, release 1.4 (DEF md5 db2de903ed57592813d59fc86d5c1956, r51)
     - 0 to 18 (19 draws)
     - 291 of 456 (63.8%)
     - none
   * - r56
     - 1g0 ECO 1, release 1.3 (DEF md5 c0153ea3be3dfef6df36b5af2a77d06c, r31)
     - 0 to 12 (13 draws)
     - 386 of 640 (60.3%)
     - none
   * - r57
     - 1g1 ECO 1, release 1.3 (DEF md5 23eb677a36d9d79693e33e7cb6a35f7d, r32)
     - 0 to 12 (13 draws)
     - 382 of 640 (59.7%)
     - none

Every run's drc item passed, and no window of any draw held a marker outside the stock rules. The stock markers, which stock blocks also show, came to 39,800 to 42,900 a draw on the derivative and 45,200 to 50,200 on the ECO layouts.

The draws do not reach 95% of any die. They are not a uniform fifth: every draw takes most of the windows of the central strip, where the cells are, and few of those over and beside the SRAMs, whose macros have no layout in the kit. On the derivative the union grew by 92, 43, 37, 24, 7 and 18 windows with the first six seeds by 28 with the next six and by 33 with the last seven (seeds 12 to 18). The map of the drawn windows after twelve seeds (north at the top, ``#`` drawn) shows the gap:

::

  ..##...#########........
  .###...##########..##.#.
  ...##..####..####..##...
  ...#...##########...#...
  #..###.##########...#...
  ##.#.#..########........
  ..##.#..########...###..
  ...##..###########..##..
  ....##############......
  #.#################..#..
  ...#################....
  #..####################.
  ...#..#####.#####..#...#
  .#.#...############.#...
  .......#.########..##...
  ##.#...#.###.####...#...
  ...##....##....###....#.
  .......####..####......#
  ....#..##########....#..

Of the 198 windows that twelve draws left out, 88 lie wholly over an SRAM and the rest along the SRAMs' edges and the die's margin. Nineteen draws left 165 out (``r55_drc_draws.txt`` has the map). The last seven draws added under five windows each, so 95% (434 windows) would take at least 30 more draws, and more as the rate falls, at 20 to 30 minutes a draw with six or seven side by side on this machine. The ECO layouts of release 1.3 stand at about 60% of their die after thirteen draws each, with about ten new windows a draw at the end; the record of r56 and r57 (``r56_drc_draws.rst``) estimates at least 67 draws for 95% there, and 80% at 100 draws. The goal of 95% therefore stands open on all three layouts (README, Known weaknesses). What the draws show is that the central strip, the row gap and the pin channels, where the cells and almost all the signal wiring are, carry no marker outside the stock rules on any of the three layouts.

The draws of release 1.3's ECO layouts were run in a clone of 8b2d843, with that tree's scripts, and read with ``runs/drc_draws.py`` of this release. Command lines:

::

  make drc-draws OUTLINE=compact SEEDS="0 1 2 3 4 5" DRC_JOBS=6 DRC_CORES=2
  make drc-draws OUTLINE=compact SEEDS="6 7 8 9 10 11" DRC_DRAWS_READ="0 1 ... 11" DRC_JOBS=6 DRC_CORES=2
  make drc-draws OUTLINE=compact SEEDS="12 ... 18" DRC_DRAWS_READ="0 1 ... 18" DRC_JOBS=7 DRC_CORES=2
  signoff run signoff/mimo_dec_eco.toml --only drc --seed N --out build/eco1/signoff/drc_seed_N
  signoff run signoff/mimo_dec_1g1_eco.toml --only drc --seed N --out build/1g1/eco1/signoff/drc_seed_N

Excerpts: ``r55_drc_draws.txt`` (the derivative's 19 draws, and the ECO layouts' first seven as read at the time), ``r56_drc_draws.txt`` and ``r57_drc_draws.txt`` (the ECO layouts' thirteen draws). Record of the ECO layouts' draws, the stock rules and the count's probe: ``r56_drc_draws.rst``.
