Runs 21 and 22: release 1.5
===========================

Revision 1.5 places every pin from one pin map, the same in both grades,
and adds bench phases for the mutant misses that release 1.4 listed (plan,
section Revision 1.5: fixed pin map; verification notes, section Revision
1.5 bench). The RTL is release 1.4's. Run 21 is one whole sign-off of each
grade with ``--record`` on the fixed-pin layouts of 34673b8. Run 22 is one
clean ``make signoff`` of commit edc0957 in a fresh checkout with an empty
build folder at four threads, which built and judged both grades with
``--release``.

Pin map
-------

Up to release 1.4 the pin placer set each pin inside its edge region from
the netlist. In run 20's ``nnd`` the ``ext_data`` bits ran 9, 99, 98 ...
90, 8, 89 along the east edge, the AXI address bits were split between
x = 1.5 um and x = 93 to 97 um, and 176 of the 272 signal pins differed
between the grades. The floorplan now places each pin with ``place_pin``
from ``flow/pin_map.tsv``, at 0.24 um (five tracks) in index order, each
interface on the stretch of edge it had before. The PDN script takes the
M8 and M9 straps from the same map. The pictures show the signal pins of
run 20's ``nnd`` and of this layout along each edge, shaded from bit 0
(dark) to the last bit (light).

.. image:: ../doc/images/nnd_pins_1_4.png
   :width: 700
   :alt: Release 1.4 pins: buses split and out of order

.. image:: ../doc/images/nnd_pins.png
   :width: 700
   :alt: Release 1.5 pins: each bus in order in its stretch

The first layouts with the map (34673b8, ``make level`` of both grades)
routed with no DRC count from the router and met timing in the flow's own
report (setup +19.2 and +16.4 ps at SS, hold +6.8 and +7.9 ps at FF). The
floorplan check and ``scripts/check_pins.tcl`` passed on the placed and
final layouts of both grades::

    PASS pin map: 272 signal pins and 4 supply strap sets at their places in 6_dplace.def
    PASS pin map: 272 signal pins and 4 supply strap sets at their places in final.def

and ``make test-layout-checks`` and ``make test-backend-checks`` showed the
three new bad inputs failing::

    FAIL pin map: 1 faults
      pin ext_data[3] is M4 at 203.430 16.332, 0.084 x 0.024 um, the map M4 at 203.430 16.092, 0.084 x 0.024 um
    FAIL pin map: 1 faults
      VDD strap 0 on M9 is at 15.200 um, the map 15.120 um

Run 21
------

Whole sign-off runs with ``--record`` of ``nnd`` (21:05 to 21:27) and
``nnd_1250`` (21:28 to 21:51) on those layouts::

    SIGNOFF PASS nnd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nnd_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Their figures replaced both grades' rows in ``signoff.csv`` (commit
a53ea0b). The fixed pins moved no figure by more than the record check's
bars, but the rows now belong to the release 1.5 layouts.

Port paths
~~~~~~~~~~

The worst slack of each interface's port paths (``make ports``, with the
flow's constraints and extraction) on run 20's final layouts and on run
21's, in ps, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Interface (ports)
     - ``nnd`` 1.4
     - ``nnd`` 1.5
     - ``nnd_1250`` 1.4
     - ``nnd_1250`` 1.5
   * - ``fe_*`` in (26)
     - +345.1 / +19.2
     - +315.7 / +20.7
     - +264.1 / +4.7
     - +231.5 / +20.8
   * - ``ext_valid``, ``ext_data`` in (109)
     - +255.6 / +18.9
     - +233.2 / +20.0
     - +165.7 / +12.8
     - +116.7 / +23.4
   * - ``ext_ready`` out (1)
     - +211.0 / +97.1
     - +233.0 / +86.1
     - +188.0 / +74.1
     - +177.2 / +74.1
   * - ``llr_*`` out (8)
     - +221.6 / +77.8
     - +233.9 / +75.3
     - +172.8 / +61.5
     - +158.8 / +67.0
   * - AXI in (65)
     - +479.3 / +9.6
     - +528.7 / +6.2
     - +324.7 / +8.1
     - +326.6 / +8.0
   * - AXI and ``irq`` out (42)
     - +642.4 / +57.7
     - +677.8 / +58.5
     - +450.7 / +56.8
     - +417.2 / +58.9

Every port path keeps more than 100 ps of setup slack at SS. The largest
loss, 49 ps on ``ext_data`` at 800 ps, is hold padding and not wire. The
worst path is now ``ext_data[81]`` into its port register through four hold
buffers (152 ps), where run 20's worst, ``ext_data[88]``, had three
(108 ps); the worst hold of these inputs at FF rose from +12.8 to +23.4 ps.
No port path needed a change of budget or of constraints.

Run 22
------

``make signoff`` of edc0957 ran from 21:59 to 22:57 (58 minutes) in a
fresh checkout with an empty build folder at four threads, with sign-off's
DRC alone drawn again on the layouts of run 21 from 22:25 (below). Every
step of both grades passed::

    level      steps              sign-off (--release)
    nnd        20 passed of 20    SIGNOFF PASS nnd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    nnd_1250   20 passed of 20    SIGNOFF PASS nnd_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    nnd       figures: ... power_mw=39.354 period_ns=0.909 setup_slack_ns=0.026479 hold_slack_ns=0.006578 ...
    nnd_1250  figures: ... power_mw=45.413 period_ns=0.8 setup_slack_ns=0.019658 hold_slack_ns=0.008258 ...

Both ``record`` checks passed (19 of 19) and both goals (39.35 mW against
at most 42.0, 45.41 mW against at most 48.0). The final DEFs equal run
21's byte for byte. The hand-off views of both grades were written and
read back with no failed check, among them::

    PASS abstract: pins and supply straps against the pin map, 0 faults

and the floorplan check passed on each final layout with every pin and
strap at its map place. ``signoff lock`` passes. With the new phases,
sign-off's ``mutants`` took 1,626 and 1,580 s of each grade's run.

Before and after
----------------

Release 1.4 is run 20. Release 1.5 figures are from run 21, whose layouts
and sign-off figures run 22 repeated. Port-register figures,
insertion and skew are from ``make reports``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nnd`` 1.4
     - ``nnd`` 1.5
     - ``nnd_1250`` 1.4
     - ``nnd_1250`` 1.5
   * - Setup at SS (sign-off)
     - +20.2 ps
     - +26.5 ps
     - +18.5 ps
     - +19.7 ps
   * - Hold at FF (sign-off)
     - +5.2 ps
     - +6.6 ps
     - +4.1 ps
     - +8.3 ps
   * - ``clk`` port registers, spread at SS / FF
     - 14.7 / 13.8 ps
     - 24.8 / 11.3 ps
     - 22.5 / 17.8 ps
     - 25.0 / 11.8 ps
   * - ``axi_clk`` port registers, spread at SS / FF
     - 2.7 / 2.0 ps
     - 2.1 / 1.2 ps
     - 1.1 / 1.6 ps
     - 1.0 / 0.9 ps
   * - ``clk`` insertion / skew at SS
     - 224.8 / 16.4 ps
     - 230.1 / 28.2 ps
     - 220.6 / 24.5 ps
     - 228.9 / 30.8 ps
   * - ``axi_clk`` insertion / skew at SS
     - 211.2 / 2.7 ps
     - 198.4 / 2.5 ps
     - 195.5 / 1.7 ps
     - 207.3 / 1.4 ps
   * - Power at the workload, TT
     - 39.24 mW
     - 39.35 mW
     - 45.16 mW
     - 45.41 mW
   * - Clock network / sequential / combinational
     - 2.06 / 5.35 / 4.34 mW
     - 2.13 / 5.36 / 4.37 mW
     - 2.39 / 6.12 / 5.18 mW
     - 2.60 / 6.12 / 5.22 mW
   * - Cells synthesized / placed
     - 21,126 / 24,710
     - 21,126 / 24,483
     - 22,062 / 25,290
     - 22,062 / 25,144
   * - Spare cells (groups)
     - 384 (24)
     - 368 (23)
     - 384 (24, 2 for cover)
     - 336 (21, none for cover)
   * - Utilization, final (sign-off)
     - 55.89%
     - 55.84%
     - 56.16%
     - 56.14%
   * - Wire length
     - 179,481 um
     - 179,094 um
     - 186,444 um
     - 187,026 um
   * - IR drop, worst rail
     - 1.10% (7.7 mV)
     - 1.14% (8.0 mV)
     - 1.30% (9.1 mV)
     - 1.30% (9.1 mV)
   * - Mutants, sign-off's default draw (all, control)
     - 27/30, 18/20
     - 27/30, 18/20
     - as ``nnd``
     - as ``nnd``
   * - Mutants, seed 3 (all, control)
     - 26/30, 17/20
     - 27/30, 18/20
     -
     -

The ``clk`` port registers spread wider at SS (24.8 and 25.0 ps against
14.7 and 22.5 ps), within the 40 ps window, and narrower at FF. The spare
grid follows the same rules as in release 1.4. ``nnd_1250`` now needs no
cover group, and at 21 groups (1.35% of 24,808 other placed cells) it is
inside the check's quarter of 1.5%. Seeds 1 to 9, 12 and 13 are in the
verification notes (Draws of revision 1.5): only seed 3 gains from the new
phases, and the other differences come from the draws themselves.

DRC draws
---------

Sign-off's DRC alone with seeds 1 to 4 (``make drc-draws``, 22:25 to
23:09, beside run 22) on the layouts of run 21, whose final DEFs equal run
22's, passed every draw on both grades. With run 22's default draws
(``make drc-windows``)::

    nnd       all: 106 distinct windows of 273
    nnd_1250  all: 111 distinct windows of 273

What was not run
----------------

- DRC on the 167 and 162 windows that no draw reached.
- The gate-level runs of the new phases outside sign-off's ``gatesim``.
