Run 08: whole sign-off against the changed limits, and the release bars
=======================================================================

The limits gained a goal on the die area (26,000 to 26,151 um2, the
outline frozen with the RTL), and the cells setting became 42,000, twice
the corrected size (commit 207577a). We ran ``make signoff`` on a fresh
checkout of 207577a with an empty build folder, four threads, and then
``signoff run signoff/nnd.toml --release -j 4 --out build/signoff/release``
on the same layout.

Both runs ended in ``SIGNOFF PASS`` with the same 29 checks passed and the
same five with nothing to judge. The release bars added no failure, so
nothing needed a fix and ``signoff/pending`` stays empty.

Sign-off (``build/signoff/nnd/``)::

    PASS  size         2 of 2 items passed, 30 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nnd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its size and goal items::

    cells               21059 cells (at most 63000), buffers and ties aside; 42000 planned
    die_area_um2/min    26150 (at least 26000)
    die_area_um2/max    26150 (at most 26151)

The release run (``build/signoff/release/``)::

    PASS  drc          3 of 3 items passed, 976 s
            note: the deck ran on 55 of the die's 273 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1091 s
    SIGNOFF PASS nnd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The make's own table ends::

    signoff-command    passed       1039
    reports            passed         66
    check-floorplan    passed         32
    check-slices       passed          4
    test-backend-checks passed        118
    signoff: 19 passed, 0 open, 0 failed, 0 skipped

No figure moved from run 07. The record check matched all 19 figures of
``runs/signoff.csv``, so the file was not written again.

DRC is sampled in both runs: the deck ran on 55 of the die's 273 windows
of 10 um, its own draw. The other windows were not checked.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - Sign-off verdict
     - PASS, 29 checks
     - PASS, 29 checks, and PASS at ``--release``
   * - Cells against the setting
     - 21,059 of 100,000
     - 21,059 of 42,000
   * - Die area
     - 26,150 um2, no goal
     - 26,150 um2, goal 26,000 to 26,151 met
   * - Setup / hold slack
     - +24.6 / +6.3 ps
     - +24.6 / +6.3 ps
