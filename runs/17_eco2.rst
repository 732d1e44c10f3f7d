Run 17: ECO 2, fourth attempt, and all four levels
==================================================

ECO 2 (``CAUSE[6]`` ``LLR_CLIPPED``) was built a fourth time, with the
cone's cuts proved by an SMT solver, a timed mapping onto the spare
types, a timing-first binding and a repair with spare buffers. One clean
``make signoff`` of commit 3fa346b, in a fresh checkout with an empty
build folder at four threads, then built and judged all four levels in
turn, each with ``--release`` (21:44 to 23:08, 84 minutes). Each level ran its
layout steps, a whole sign-off run in the background, its hand-off views
and the project's own checks.

::

    level          steps                        sign-off (--release)
    nnd            20 passed of 20              SIGNOFF PASS nnd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    nnd_1250       20 passed of 20              SIGNOFF PASS nnd_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    nnd_eco2       16 passed, 1 open of 17      SIGNOFF PASS nnd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    nnd_1250_eco2  15 passed, 1 open, 1 failed     SIGNOFF FAIL nnd_1250_eco2 (not signed off): 27 passed; failed: slack, electrical, record; not applicable: antenna, rebuilt, levels, faults

``nnd_1250_eco2``'s failed step is its sign-off command, whose three
failed checks (slack, electrical, record) are the rows of
``signoff/pending``; with ``--release`` an open row fails. The open step
of both ECO levels is ``equiv-final``, the project's proof
of the final netlist against the patched RTL, which gives no answer
(below). The base grades gave the figures of run 16: setup +27.4 ps and
hold +2.3 ps at 909 ps, +14.0 ps and +5.2 ps at 800 ps.

The figures of ``nnd_eco2`` were written to ``runs/signoff.csv`` by a
whole sign-off run with ``--record`` on the layout of commit 404b98b in the
main build folder (SIGNOFF PASS, 29 passed). Run 17 rebuilt the same DEF
byte for byte, and its ``record`` check passed (19 of 19).

ECO 2 attempts
--------------

The first three attempts are in ``16_release_1_3.rst``. The fourth:

#. Proofs. Each cut that the patterns propose is taken only once z3
   proves the two nets equal for every register and port value, and a
   base net of the same name (a hook) is tried first. The third attempt's
   cut of ``rst | irq_enable_write`` at the reset net is refuted. The cone
   shrank from 14 to 9 gates and from 26 to 21 cuts, and reads
   ``irq_enable_write``, ``cause_write``, ``cause_read`` and
   ``irq_enable_read`` at their hooks. The nnd_eco2 projection rose from
   +16.4 to +90.0 ps.
#. Timed mapping: the cone's input delays are the base's arrivals at the
   cuts. 800 ps projection: from -8.7 to +2.9 ps; 909 ps: from +90.0 to
   -0.4 ps, since the binding then put the old ``ack_rdata[6]`` D 25 um
   from its flop.
#. Binding with a picosecond late worth 200 um of wire: +24.0 and
   +16.3 ps projected. After the route, 800 ps read -112.5 ps, because
   patch nets beside the held wires ran up to five times their half
   perimeter, and the 909 ps route stopped (DRT-0073 on the driver pin
   that anchored a branch).
#. Nets at 3 ps a micron (from that route) and branches anchored at a
   load pin: 909 ps -83.0 ps with a slew of 453 ps at ``irq_level``'s D,
   since an inverter had to go to another group; the 800 ps route stopped
   on a load pin without access. A global route that allows congestion
   gave the same routes at 909 ps and was not kept.
#. An inverter may take a free NAND2 or NOR2, and a branch whose anchor
   the router cannot reach is routed again without it. 909 ps: +35.7 ps
   by the project's timing after the route, with six slew misses up to
   344 ps. 800 ps: -101.3 ps.
#. Repair: a free spare BUFx2 beside the driver of each patch net over
   the slew limit. 909 ps: two buffers, no miss left (setup +21.5 ps,
   hold +0.6 ps by the project's timing). 800 ps: one buffer; the three
   slew misses left are on the patch's branch of the base's reset net
   ``net224`` (35 um half perimeter, routed 148 um), which the repair does
   not buffer.

At 800 ps the hooks and the changed registers stand in the register
file's column (x 95 to 100 um), which holds no spare group between y 64
and 90 um. ``cause_read`` from its hook to the AO22 at (120, 71) has a
half perimeter of 24 um and was routed over 142 um, up to y 126 and
back. The worst path runs from ``cause_write`` (706 ps at its hook, 31 fF
with the branch) through four spare gates to ``cause[6]``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nnd_eco2``
     - ``nnd_1250_eco2``
   * - Spare gates and flops used (with buffers)
     - 33 and 4
     - 28 and 4
   * - Nets rerouted (goal at most 120)
     - 64
     - 62
   * - Setup / hold by sign-off
     - +27.3 / +2.8 ps
     - -80.7 ps (3 endpoints) / +5.3 ps
   * - Slew at SS (limit 320 ps)
     - met
     - 3 pins over, worst 411 ps
   * - Power at TT
     - 59.5 mW
     - 68.2 mW
   * - ``frozen``, ``goals``
     - 16 of 16, 10 of 10
     - 16 of 16, 10 of 10
   * - ``gatesim``, ``equiv``, ``rtl``
     - pass
     - pass
   * - DRC windows with ECO shapes checked
     - 37 of 58
     - 31 of 57

DRC on the ECO layouts: the default draw of the sign-off runs and
``make drc-draws`` (seeds 1 to 4, each with its own folder) passed on both
layouts, on the DEFs of the main build folder, which equal run 17's.
``make drc-windows`` maps the clips to windows and counts those that hold
the ECO's cells and rerouted wires.

Final-netlist proof
-------------------

``make equiv-final`` gives no answer on both ECO layouts (exit 2, "no
relation between the registers was found"). The same job proves the
final netlist of ``nnd`` equal in 12 s. The patched RTL's ``pass_clipped``
is clocked by layer two's gated clock, while its spare flop runs on the
free clock with the enable folded into D, and the checker pairs no
register with it. With the resets named (16 cycles) the search ran out of
its 3,600 s budget; with ``clock_gates: as_enables`` the answer stayed the
same. Sign-off's ``equiv``, ``rtl`` and ``gatesim`` pass on both layouts.

CI
--

A clean clone of 788dcc6 (run 17's commit with the integration text)
passed the 17 steps of ``.ci/run`` in 1,520 s of step time, beside
run 17 on the same machine; the bench at ``HIDDEN`` 3 and 4 took 756 s.

What went unchecked
-------------------

- ``nnd_1250_eco2`` is not signed off (setup and slew).
- The project's final-netlist proof of the ECO layouts.
- 21 of the 58 windows that hold ECO 2 shapes at 909 ps were drawn by no
  DRC run, and 26 of 57 at 800 ps.
- The base grades' DRC rests on the default draw.
