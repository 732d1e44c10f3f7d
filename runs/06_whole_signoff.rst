Run 06: whole sign-off from a clean checkout
============================================

``make signoff`` on a fresh checkout of commit 742293f with an empty build
folder, four threads. It rebuilt every stage from synthesis to the
hand-off views, ran the whole sign-off in both modes (``func`` and
``shift``) at SS, TT and FF, then the project's own checks.

Sign-off (``build/signoff/nnd/``), verdict and the checks that run 04 failed
or left to the bench::

    PASS  bench        15 of 15 items passed, 427 s
    PASS  gatesim      22 of 22 items passed, 708 s
    PASS  slack        36 of 36 items passed, 185 s
    PASS  clocks       16 of 16 items passed, 325 s
    PASS  drc          3 of 3 items passed, 802 s
    PASS  mutants      2 of 2 items passed, 897 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nnd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five N/A checks have nothing to judge here: no layout freeze is
configured, the kit has no antenna rules, no rebuilt view or hardened
block is listed, and no fault is listed.

The make's own table (``build/signoff/make_signoff.txt``)::

    clean              passed          0
    synth              passed          3
    floorplan          passed          2
    scan               passed          1
    gplace             passed          5
    stitch             passed          1
    place              passed          4
    cts                passed         11
    route              passed          8
    final              passed          7
    gds                passed         26
    handoff            passed         22
    signoff-command    passed        903
    scan-sim           passed          1
    xcheck             passed          1
    reports            passed         60
    check-floorplan    passed         28
    check-slices       passed          4
    signoff: 18 passed, 0 open, 0 failed, 0 skipped

``make reports`` gave the figures of run 03 again: ``clk`` 211.2 ps
insertion and 14.6 ps skew at SS (129.6 and 13.5 ps at FF), ``axi_clk``
202.3 and 2.2 ps (121.0 and 1.3 ps), port registers within 12.4 ps at SS
and 12.6 ps at FF, ``axi_clk`` 4.0 ps before ``clk``'s mean at SS, crossing
hold at least +28.8 ps at FF, 54.01% starting and 55.02% final
utilization, SLVT 1.3% of 23,697 cells, 781 sliced registers 0.00 rows
from their slots.

Diagnosis: the bench change of run 05 touched no design file, and the
layout, its timing and every figure came out as in run 04; sign-off's
``record`` check matched all 19 figures of ``signoff.csv``, which is left
as it was.

Figures before and after: unchanged except ``gatesim`` (failed in run 04,
passed here).
