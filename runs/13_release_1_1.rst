Run 13: release 1.1, both grades
================================

Release 1.1 is built from commit 4bc8872 and holds ``nnd`` at 909 ps and
``nnd_1250`` at 800 ps, from the same RTL as release 1.0. Since run 12 the
SRAM clock buffers are fed from the tree net that clocks each macro 0 to
22 ps before the registers that write into it (commit c1120a5), and both
levels' figures were recorded on those layouts. We ran ``make signoff
THREADS=4`` on a fresh checkout of 4bc8872 with an empty build folder,
which built and signed off both levels in turn in 3,939 s, and then
``signoff run signoff/LEVEL.toml --release -j 4`` on each layout with its
own ``--out``.

The make's tables, which are equal for the two levels but for the times::

    level nnd                                level nnd_1250
    step               result    seconds     step               result    seconds
    clean              passed          1     clean              passed          1
    synth              passed          3     synth              passed          4
    floorplan          passed          2     floorplan          passed          2
    scan               passed          1     scan               passed          1
    gplace             passed          4     gplace             passed          6
    stitch             passed          1     stitch             passed          1
    place              passed          4     place              passed          6
    cts                passed         25     cts                passed         35
    route              passed          8     route              passed         11
    final              passed          7     final              passed          9
    gds                passed         26     gds                passed         32
    handoff            passed        408     handoff            passed        496
    signoff-command    passed       1070     signoff-command    passed       1192
    scan-sim           passed          2     scan-sim           passed          2
    xcheck             passed          1     xcheck             passed          1
    reports            passed         73     reports            passed         77
    check-floorplan    passed         32     check-floorplan    passed         30
    check-slices       passed          4     check-slices       passed          4
    test-backend-checks passed       177     test-backend-checks passed       178
    signoff: 19 passed, 0 open, 0 failed, 0 skipped (each level)

Sign-off (``build/signoff/nnd/`` and ``build/signoff/nnd_1250/``)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nnd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nnd_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release runs (``build/signoff/release_nnd/`` and
``build/signoff/release_nnd_1250/``)::

    PASS  drc          3 of 3 items passed, 890 s
    PASS  mutants      2 of 2 items passed, 1014 s
    SIGNOFF PASS nnd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 979 s
    PASS  mutants      2 of 2 items passed, 1109 s
    SIGNOFF PASS nnd_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` has no rows, and the record check matched all 19
figures of each level in ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nnd``
     - ``nnd_1250``
   * - Period of ``clk``
     - 909 ps
     - 800 ps
   * - Setup at SS, hold at FF
     - +22.5 ps, +4.3 ps
     - +16.3 ps, +7.5 ps
   * - Cells synthesized, placed
     - 21,089, 24,219
     - 21,949, 24,996
   * - Cell area
     - 3,664 um2
     - 3,754 um2
   * - Utilization at start, final
     - 54.0%, 55.2%
     - 54.4%, 55.5%
   * - SLVT share
     - 1.5%
     - 2.0%
   * - ``clk`` insertion, skew at SS
     - 225.7 ps, 25.9 ps
     - 223.6 ps, 22.8 ps
   * - ``axi_clk`` mean against ``clk`` at SS
     - 2.4 ps early
     - 3.2 ps early
   * - Port registers of ``clk``, SS and FF
     - 17.3 ps, 11.2 ps
     - 14.0 ps, 12.7 ps
   * - Crossing hold at FF, worst
     - +19.7 ps
     - +22.9 ps
   * - Static IR drop, VSS and VDD
     - 1.07%, 0.86%
     - 1.23%, 0.99%
   * - Power at the workload, TT
     - 59.3 mW (47.6 in macros)
     - 67.9 mW (54.4 in macros)
   * - First LLR, cycles for eight passes
     - 15, 37,015
     - 15, 37,015
   * - Coverage, mutants
     - 100% and 100%, 27 of 30 and 18 of 20
     - 100% and 100%, 27 of 30 and 18 of 20

Against run 10, the 1.1 GHz grade lost 2.1 ps of setup and 2.0 ps of hold
slack and gained 1.5% of cell area. The SRAM hold times now take the 10%
derate, so hold repair pads the macros' inputs to 55 ps, and the SRAM
clock feed keeps that padding to 1,752 hold buffers (1,256 in run 10).

Hand-off views
--------------

``make handoff`` wrote and read back each level's views in
``build/LEVEL/handoff/``, with the same file names in both. Every hand-off
SDC read back in plain sta equalled the project's timing of the final
database within 0.001 ps, for instance::

    nnd       PASS sdc func ss: worst setup 22.506 ps, reference 22.506 ps (+0.000)
    nnd       PASS sdc func ff: worst hold 4.343 ps, reference 4.343 ps (+0.000)
    nnd_1250  PASS sdc func ss: worst setup 16.313 ps, reference 16.313 ps (+0.000)
    nnd_1250  PASS sdc func ff: worst hold 7.496 ps, reference 7.497 ps (-0.001)
    nnd_1250  PASS liberty: clock to llr_valid 227.8 ps at ff, 380.9 ps at ss

Sampled DRC
-----------

Each whole sign-off runs the deck on 55 of the die's 273 windows, with its
default draw. Sign-off's ``drc`` alone (``--only drc --seed N``, each with
its own ``--out``) ran with seeds 1 to 4 on each level's final layout of
this run, beside it. All eight runs passed with no violation. The reports
do not name their windows, so ``scripts/drc_windows.py`` maps each run's
clips onto a grid of 21 by 13 windows:

::

    nnd       default 55, seed 1 +21, seed 2 +18, seed 3 +9, seed 4 +8: 111 distinct windows of 273
    nnd_1250  default 55, seed 1 +22, seed 2 +20, seed 3 +9, seed 4 +8: 114 distinct windows of 273

One clip of seed 3 (and of seed 4 on ``nnd_1250``) maps onto a window that
another clip of the same run also maps to, so a count may be low by one
or two.
The draws overlap heavily, and more than half of each die has not been
checked by the deck.

Not checked in this run
-----------------------

- Sign-off's RTL comparison notes that 263 (``nnd``) and 287
  (``nnd_1250``) of 13,480 compare points, all in layer two's sum, rest on
  random cycles. The project's equivalence proof covers the placed
  netlists of both levels (CI), not the final ones.
- Paths and power through the SRAMs rest on their typical-only views.

CI on a clean clone of 4bc8872 passed its 15 steps in 988 s while this run
and the DRC draws shared the machine.
