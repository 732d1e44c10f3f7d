Runs 23 and 24: release 1.6
===========================

Release 1.5 let ``bvalid``, ``rvalid`` and ``irq`` stay high for two
``axi_clk`` edges after the first edge that sampled ``axi_rst_n`` low. The
slave cleared them only from the two-stage synchronizer's output, so they
fell at edge 3, and a master that raised ``bready`` or ``rready`` during
its own reset could take a response that the interface drops. AXI wants
both valids low during reset. The bench missed it because it gave the
response valids and ``irq`` the readies' grace of three AXI edges.

The three registers now also clear on the port itself (plan, section
Clocks and resets). Run 23 lays out both grades from f9b9021, judges them
with sign-off's layout and timing groups, and records their figures. Run
24 is one clean ``make signoff`` of commit b4aad57 in a fresh checkout with
an empty build folder at four threads, which built and judged both grades
with ``--release``.

Bench
-----

The bench now judges ``bvalid`` and ``rvalid`` low at every ``clk`` edge
from AXI edge 1, and ``irq`` low from edge 1 to the third ``axi_clk`` edge
after the release and exact from it. A new phase at the end of
``axi_reset`` holds a write response, a read response and a write response
with ``irq`` high across six AXI resets, in both halves of an ``axi_clk``
cycle, and raises both readies after edge 1. Built with the RTL of 7a67f03
(``nnd_axi_slave.sv`` and ``nnd.sv``) and the rest of the tree, the run
``+test=axi_reset +period_ns=0.909`` stops at::

    BENCH FAIL AXI reset on an axi_clk edge: irq high after edge 1 of an AXI reset (clk cycle 4425)

and with ``+verilator+error+limit+1000`` the new phase fails at its first
reset::

    BENCH FAIL AXI reset in the first half of an axi_clk cycle with a write response held: bvalid high after edge 1 of an AXI reset (clk cycle 24489)

All 12 runs pass on the mended RTL, and sign-off's ``bench`` passes 16 of
16 items.

Run 23
------

``make level`` of both grades from f9b9021 (07:38 to 07:50) routed with no
DRC count from the router. The first crossing check failed, since
``axi_rst_n`` stood only under the synchroniser scheme::

    synchroniser/rst_n: axi_rst_n to u_axi_slave.s_axi_bvalid: stage 1 of 2 (u_axi_slave.s_axi_bvalid)
      must feed one flip-flop of its own clock and nothing else, and feeds s_axi_bvalid,
      u_axi_slave.s_axi_arready, u_axi_slave.s_axi_awready and 2 more

The three registers are not a synchronizer and are not meant as one. A
crossing entry of scheme ``other`` now names them with the reason, and the
check passed on both grades::

    PASS  crossings    6 of 6 items passed
            pass other/axi_rst_n: 3 crossings
            note: listed with a reason, and not verified: other/axi_rst_n

Sign-off's layout and timing groups (``equiv``, ``size``, ``rtl``,
``structure``, ``placement``, ``macros``, ``grid``, ``routing``, ``ir``,
``drc``, ``lvs``, ``corners``, ``parasitics``, ``slack``, ``clocks``,
``electrical``, ``sdc``, ``constrained``, ``exceptions``) passed 19 of 19
on each grade. The constraints gained one max delay in each mode, from
``axi_rst_n`` to the three registers, which applies to their D, SI and SE
pins, so the exception count went from 9 to 11 and the excepted endpoints
from 8 to 26. That is beyond the record check's 2%, so ``size``,
``power``, ``routing``, ``slack`` and ``exceptions`` were run again with
``--record`` on the same layouts, and their figures replaced both grades'
rows in ``signoff.csv`` (commit b4aad57).

Run 24
------

``make signoff`` of b4aad57 ran from 08:58 to 10:47 (109 minutes) at four
threads, beside a CI run of b4aad57 and DRC draws (below), which slowed
every step. Every step of both grades passed::

    level      steps              sign-off (--release)
    nnd        20 passed of 20    SIGNOFF PASS nnd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    nnd_1250   20 passed of 20    SIGNOFF PASS nnd_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    nnd       figures: ... power_mw=39.279 period_ns=0.909 setup_slack_ns=0.027273 hold_slack_ns=0.006768 ...
    nnd_1250  figures: ... power_mw=45.319 period_ns=0.8 setup_slack_ns=0.017552 hold_slack_ns=0.007103 ...

Both ``record`` checks passed (19 of 19), and so did both goals (39.28 mW
against at most 42.0, 45.32 mW against at most 48.0). The final DEFs are
byte for byte those of run 23. The hand-off views of both grades were
written and read back with no failed check, and the hand-off SDC files
carry the new bound. ``signoff lock`` passes.

Before and after
----------------

Release 1.5 is run 22 and release 1.6 is run 24. Port-register
figures, insertion and skew are from ``make reports``. Power groups are
from ``scripts/power_table.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nnd`` 1.5
     - ``nnd`` 1.6
     - ``nnd_1250`` 1.5
     - ``nnd_1250`` 1.6
   * - Setup at SS (sign-off)
     - +26.5 ps
     - +27.3 ps
     - +19.7 ps
     - +17.6 ps
   * - Hold at FF (sign-off)
     - +6.6 ps
     - +6.8 ps
     - +8.3 ps
     - +7.1 ps
   * - ``clk`` port registers, spread at SS / FF
     - 24.8 / 11.3 ps
     - 20.3 / 15.6 ps
     - 25.0 / 11.8 ps
     - 14.9 / 15.5 ps
   * - ``axi_clk`` port registers, spread at SS / FF
     - 2.1 / 1.2 ps
     - 0.8 / 1.0 ps
     - 1.0 / 0.9 ps
     - 1.3 / 1.1 ps
   * - ``clk`` insertion / skew at SS
     - 230.1 / 28.2 ps
     - 222.6 / 23.5 ps
     - 228.9 / 30.8 ps
     - 226.4 / 23.5 ps
   * - ``axi_clk`` insertion / skew at SS
     - 198.4 / 2.5 ps
     - 212.6 / 0.8 ps
     - 207.3 / 1.4 ps
     - 210.5 / 1.3 ps
   * - Power at the workload, TT
     - 39.35 mW
     - 39.28 mW
     - 45.41 mW
     - 45.32 mW
   * - Clock network / sequential / combinational
     - 2.13 / 5.36 / 4.37 mW
     - 2.11 / 5.39 / 4.30 mW
     - 2.60 / 6.12 / 5.22 mW
     - 2.54 / 6.15 / 5.16 mW
   * - Cells synthesized / placed
     - 21,126 / 24,483
     - 21,181 / 24,833
     - 22,062 / 25,144
     - 22,164 / 25,573
   * - Spare cells (groups)
     - 368 (23)
     - 352 (22)
     - 336 (21)
     - 368 (23)
   * - Utilization, final (sign-off)
     - 55.84%
     - 55.97%
     - 56.14%
     - 56.27%
   * - Wire length
     - 179,094 um
     - 178,544 um
     - 187,026 um
     - 183,376 um
   * - IR drop, worst rail
     - 1.14% (8.0 mV)
     - 1.09% (7.7 mV)
     - 1.30% (9.1 mV)
     - 1.25% (8.7 mV)
   * - Mutants, sign-off's default draw (all, control)
     - 27/30, 18/20
     - 27/30, 18/20
     - 27/30, 18/20
     - 27/30, 18/20

Synthesis maps the new clear and the split error registers into 55 and
102 more cells. The layouts moved with them, but no figure left its limit,
and the spare groups follow the same rules as in release 1.5.

The worst slack of each interface's port paths (``make ports`` on the
layouts of run 23), in ps, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Interface (ports)
     - ``nnd`` 1.5
     - ``nnd`` 1.6
     - ``nnd_1250`` 1.5
     - ``nnd_1250`` 1.6
   * - ``fe_*`` in (26)
     - +315.7 / +20.7
     - +369.5 / +10.4
     - +231.5 / +20.8
     - +238.5 / +22.5
   * - ``ext_valid``, ``ext_data`` in (109)
     - +233.2 / +20.0
     - +275.0 / +11.8
     - +116.7 / +23.4
     - +107.1 / +29.6
   * - ``ext_ready`` out (1)
     - +233.0 / +86.1
     - +266.2 / +73.6
     - +177.2 / +74.1
     - +176.7 / +71.5
   * - ``llr_*`` out (8)
     - +233.9 / +75.3
     - +254.1 / +57.5
     - +158.8 / +67.0
     - +148.2 / +73.0
   * - AXI in (65)
     - +528.7 / +6.2
     - +521.8 / +8.5
     - +326.6 / +8.0
     - +317.1 / +7.1
   * - AXI and ``irq`` out (42)
     - +677.8 / +58.5
     - +689.8 / +51.6
     - +417.2 / +58.9
     - +451.5 / +58.0

Every port path keeps more than 100 ps of setup slack at SS.

CI
--

A clean clone of b4aad57 passed all 15 CI steps in 1,313 s of step time,
beside run 24 (function 614 s, bench sizes 181 s, early 117 and 138 s).

DRC draws
---------

Sign-off's DRC alone with seeds 1 to 4 (``make drc-draws``, 09:31 to
11:05, beside run 24) on the layouts of run 23, whose final DEFs equal run
24's, passed every draw on both grades. With run 24's default draws
(``make drc-windows``)::

    nnd       all: 115 distinct windows of 273
    nnd_1250  all: 115 distinct windows of 273

What was not run
----------------

- DRC on the 158 windows of each grade that no draw reached.
- The mutant seeds of ``make mutant-draws`` on the new RTL. Only
  sign-off's default draw ran, in run 24.
- A gate-level run of the new phase outside sign-off's ``gatesim``.
