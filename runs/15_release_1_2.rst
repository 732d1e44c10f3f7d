Run 15: release 1.2
===================

One clean ``make signoff`` of commit fb6a05a, in a fresh checkout with an
empty build folder at four threads, built and judged the four levels in
turn: the two grades of release 1.1 first, then the two ECO levels on
their layouts. Each level ran its layout steps, hand-off views, a whole
sign-off run and the project's own checks.

::

    level          steps     sign-off
    nnd            19 of 19  SIGNOFF PASS nnd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    nnd_1250       19 of 19  SIGNOFF PASS nnd_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    nnd_eco1       16 of 16  SIGNOFF PASS nnd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    nnd_1250_eco1  16 of 16  SIGNOFF PASS nnd_1250_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base levels' figures equal run 13's to the last digit that
``runs/signoff.csv`` keeps (setup +22.5 and +16.3 ps, hold +4.3 and +7.5 ps,
21,089 and 21,949 cells synthesized, 59.3 and 67.9 mW), and each ECO
layout's DEF equals the one of run 14's attempt 3, so the ECO is
reproducible at four threads. The run took 2 h 10 min from 05:14 to 07:24.

ECO levels
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nnd_eco1``
     - ``nnd_1250_eco1``
     - Goal or limit
   * - Setup at SS (sign-off)
     - +21.2 ps
     - +15.4 ps
     - 0
   * - Hold at FF (sign-off)
     - +8.9 ps
     - +9.7 ps
     - 0
   * - Cells added, removed, resized, moved
     - 169, 9, 19, 0
     - 180, 8, 6, 0
     - 200, 12, 60, 0
   * - Nets rerouted
     - 408
     - 403
     - 600
   * - Power at the workload, IR drop (VSS)
     - 59.3 mW, 1.07%
     - 67.9 mW, 1.23%
     - 2%
   * - Placed cells
     - 24,379
     - 25,168
     -
   * - ``llr_data`` setup at SS, ``make limit-endpoints`` (base in brackets)
     - +36.6 ps (+324.2)
     - +57.8 ps (+225.9)
     - 0

The ``llr_data`` figures come from the flow's own timing of the same
layouts in the main checkout, whose DEFs equal this run's.

Sign-off's ``frozen`` check read each base's ``final.def`` and passed with
7 of 7 items: ports, pins, pin order, outline, placement (9 and 8 removed
gates excepted) and clock tree (the 15 new flops excepted).

The project's checks on each ECO layout, in ``make signoff``:

::

    nnd_eco1 clocks: clk slow insertion 226.2 ps, skew 26.1 ps, port registers within 18.5 ps
    nnd_eco1 clocks: axi_clk slow mean -2.2 ps from clk; fast skew clk 17.9 ps
    nnd_eco1 utilization: starting 54.00%, final 55.25%; SLVT share 1.5% of 24379 cells
    nnd_eco1 scan: chains 1 to 7 of 576 flops each, 0 output and 0 flop errors, 4125 scan flops
    nnd_eco1 equiv-final: EQUIVALENT, 9 clock-gate clones merged in the job's copy
    nnd_1250_eco1 clocks: clk slow insertion 225.1 ps, skew 24.3 ps, port registers within 14.8 ps
    nnd_1250_eco1 clocks: axi_clk slow mean -3.6 ps from clk
    nnd_1250_eco1 utilization: starting 54.40%, final 55.61%; SLVT share 2.0% of 25168 cells
    nnd_1250_eco1 scan: chains 1 to 7 of 576 flops each, 0 errors, 4125 scan flops
    nnd_1250_eco1 equiv-final: EQUIVALENT

Hand-off views of both ECO levels were written and read back. The SDC of
each mode and corner gives sign-off's slack again (``nnd_eco1``: setup
21.189 ps, hold 8.936 ps; ``nnd_1250_eco1``: setup 15.396 ps, hold 9.713 ps), and the
Liberty views time the test top (``clk`` to ``llr_valid`` 441.8 ps at SS
on ``nnd_eco1``).

Release runs
------------

``signoff run signoff/LEVEL.toml --release``, with its own ``--out``, ran on
each ECO layout after the ``make signoff``, one at a time, in the same
build folder:

::

    nnd_eco1       SIGNOFF PASS nnd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    nnd_1250_eco1  SIGNOFF PASS nnd_1250_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff lock`` passed on the run's checkout (``LOCK PASS``, no pending
rows).

Sampled DRC on the ECO's windows
--------------------------------

Sign-off's ``drc`` alone ran with seeds 1 to 4 on each ECO layout, each
with its own ``--out``, beside this run (for ``nnd_1250_eco1`` on the same
layout built in the main checkout, whose DEF equals this run's). Every
draw passed with no violation. ``scripts/drc_windows.py --eco``, as
``make drc-windows`` calls it but given the folders of both checkouts,
maps the clips and the ECO's new cells and rerouted wire shapes
(``flow/eco1_boxes.tcl``) onto the 21 by 13 grid:

::

    nnd_eco1
    nnd_eco1/drc: 55 clips, 55 windows, 55 not drawn before
    drc_nnd_eco1_seed1/drc: 55 clips, 55 windows, 22 not drawn before
    drc_nnd_eco1_seed2/drc: 55 clips, 55 windows, 19 not drawn before
    drc_nnd_eco1_seed3/drc: 55 clips, 54 windows, 8 not drawn before
    drc_nnd_eco1_seed4/drc: 55 clips, 55 windows, 8 not drawn before
    all: 112 distinct windows of 273
    eco: 119 windows hold the ECO's cells and rerouted wires, 86 of them checked
    eco unchecked (column, row): (0,12) (5,2) (5,3) (5,8) (6,0) (6,3) (7,0) (7,3) (7,8)
        (8,3) (9,3) (10,4) (10,5) (11,5) (11,6) (11,7) (11,8) (11,11) (13,8) (14,4)
        (15,4) (15,5) (15,7) (16,4) (16,5) (16,6) (17,5) (18,3) (18,4) (18,7) (19,8)
        (20,3) (20,4)
    nnd_1250_eco1
    nnd_1250_eco1/drc: 55 clips, 55 windows, 55 not drawn before
    drc_nnd_1250_eco1_seed1/drc: 55 clips, 55 windows, 22 not drawn before
    drc_nnd_1250_eco1_seed2/drc: 55 clips, 55 windows, 20 not drawn before
    drc_nnd_1250_eco1_seed3/drc: 55 clips, 54 windows, 8 not drawn before
    drc_nnd_1250_eco1_seed4/drc: 55 clips, 54 windows, 8 not drawn before
    all: 113 distinct windows of 273
    eco: 110 windows hold the ECO's cells and rerouted wires, 85 of them checked
    eco unchecked (column, row): (5,8) (7,8) (9,3) (10,5) (11,5) (11,6) (11,7) (11,8)
        (13,11) (14,11) (15,4) (15,5) (15,7) (15,11) (16,4) (16,5) (16,7) (16,11) (17,5)
        (17,7) (17,12) (18,3) (18,7) (19,5) (19,6)

Not checked in this run
-----------------------

- The windows listed as unchecked above, and every window outside the
  draws.
- Sign-off's RTL comparison rests on random cycles for 278 compare points
  of layer two's sum on ``nnd_eco1``. ``make equiv-final`` proves the ECO
  netlists, with the clock-gate clones merged in the job's copy.
- Paths and power through the SRAMs rest on their typical-only views.
- Sign-off's default mutant draw does not reach the limit logic; the
  seeded draws of run 14 do.

CI on a clean clone of 7d3eedf passed its 17 steps in 1,250 s while this
run shared the machine, each at four threads. On a clean clone of e1a5f3e,
after the release runs, it passed them in 1,103 s with the machine
otherwise idle.
