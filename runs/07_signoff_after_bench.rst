Run 07: whole sign-off after the conflict check
===============================================

Run 06 passed with a bench that accepted ``WEIGHT_CONFLICT`` either way for
a write held back by its own set's weight load. The interface now fixes the
bit as clear there, and the bench predicts it at every offset of the
``crossing`` run's weight-load sweep (commit 11cfefd). ``make signoff`` also
runs the back-end scripts' bad inputs (commit 34ac26a). We ran ``make
signoff`` again on a fresh checkout of 34ac26a with an empty build folder,
four threads.

Sign-off (``build/signoff/nnd/``)::

    PASS  bench        15 of 15 items passed, 388 s
    PASS  gatesim      22 of 22 items passed, 884 s
    PASS  mutants      2 of 2 items passed, 1087 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nnd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The make's own table ends::

    signoff-command    passed       1093
    scan-sim           passed          2
    xcheck             passed          1
    reports            passed         66
    check-floorplan    passed         34
    check-slices       passed          3
    test-backend-checks passed        121
    signoff: 19 passed, 0 open, 0 failed, 0 skipped

The layout and every figure equal those of runs 04 and 06, and mutants
still catch 27 of 30 and 18 of 20 with the same five survivors.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Sign-off verdict
     - PASS, 29 checks
     - PASS, 29 checks
   * - ``make signoff`` steps
     - 18 passed
     - 19 passed
   * - Setup / hold slack
     - +24.6 / +6.3 ps
     - +24.6 / +6.3 ps
   * - Bench conflict check in the weight load
     - either value accepted
     - predicted at every offset
