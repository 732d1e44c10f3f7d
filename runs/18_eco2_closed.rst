Run 18: ECO 2 closed on both grades, release 1.3
===============================================

ECO 2 missed setup by 80.7 ps and slew on three pins at 800 ps after
four attempts (run 17). The fifth attempt changes the binding and the
spare map, and the project's final-netlist proof of the ECO layouts now
gives an answer. One clean ``make signoff`` of commit 095c7d9, in a fresh
checkout with an empty build folder at four threads, then built and
judged all four levels, each with ``--release``.

Cause
-----

The hooks of the register file (``cause_write``, ``irq_enable_write``,
``cause_read``, ``irq_enable_read``) and the changed registers stand in
the channel between the sample stores ``u_sample_1_lo`` and
``u_sample_1_hi`` (x 84 to 100 um, y up to 86 um). The channel is their
pin escape, so it holds no spare group. The binding measured nets by half
perimeter and put the ``cause[6]`` logic in the groups east of
``u_sample_1_hi`` (x 121, y 46 to 71), 23 um from the hooks on paper.
Below M6 the macro blocks M2 and M4, so a wire can cross it only upright
on M5. ``cause_read`` went north round the macro, found the 2 um gap to
the weight store full, and came back down over 142 um. The three AO22 that
the cone needed near the register file also competed for the single AO22
of the one group in reach, so one of them went 45 um away.

Fix
---

#. The binding measures each net as a spanning tree over routing
   distances, found by a breadth-first search on a 1 um grid in which a
   horizontal step over a macro is barred (``flow/eco2_bind.py``,
   ``tests/test_eco_bind.py``, which fails with the macros left open).
#. The spare map also takes AND2 and OR2. The ``cause[6]`` path after
   ``cause_write`` became an AND2 and a NOR2 in the group north of the
   channel (x 95, y 96), where it was four gates in two groups.

The binder's own estimate stays pessimistic at 800 ps (latest D at
1,254 ps against 950 ps due), because it prices every net at 3 ps a
micron, also those from early flops. It was not retuned.

::

    nnd_1250_eco2  13_repair_before.txt
    slow setup worst     -7.4 ps  total       -7.4 ps  failing 1
    fast hold  worst      6.5 ps  total        0.0 ps  failing 0

    signoff run signoff/nnd_1250_eco2.toml --record
    figures: ... power_mw=68.2 period_ns=0.8 setup_slack_ns=0.008518 hold_slack_ns=0.005221 ...
    SIGNOFF PASS nnd_1250_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst path by the project's timing runs from ``irq_enable_write``
through the base's ``OR2x2`` that joins it with the reset (896 ps at its
output), a spare INV and AO22 into ``irq_enable[6]``. Sign-off reads the
grade 16 ps better than the project's timing, as in run 17 (-80.7 ps
against -101.3 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - run 17, 909 ps
     - run 18, 909 ps
     - run 17, 800 ps
     - run 18, 800 ps
   * - Spare gates and flops used (with buffers)
     - 33 and 4
     - 29 and 4
     - 28 and 4
     - 29 and 4
   * - Patch wire length as the binding measures it
     - 1,150 um (half perimeters)
     - 1,521 um (routing distances)
     - 917 um (half perimeters)
     - 1,330 um (routing distances)
   * - Nets rerouted (goal at most 120)
     - 64
     - 67
     - 62
     - 66
   * - Setup by the project's timing
     - +21.5 ps
     - +21.3 ps
     - -101.3 ps
     - -7.4 ps
   * - Setup / hold by sign-off
     - +27.3 / +2.8 ps
     - +27.6 / +2.4 ps
     - -80.7 / +5.3 ps
     - +8.5 / +5.2 ps
   * - Slew over 320 ps
     - none
     - none
     - 3 pins, 411 ps
     - none
   * - Power at TT
     - 59.5 mW
     - 59.5 mW
     - 68.2 mW
     - 68.2 mW
   * - Final-netlist proof
     - no answer
     - EQUIVALENT
     - no answer
     - EQUIVALENT

Final-netlist proof
-------------------

The checker's proof by synthesis stages compares D pins by name, and the
patched RTL clocks ``llr_bounded`` and ``pass_clipped`` behind layer two's
clock gate while their spare flops hold them on the free clock. None of
its options served. The proof now goes in two jobs through a middle
netlist (``scripts/gate_spare_flops.py``), the final netlist with those two
flops behind the gate and the enable tied high in their patch cones: RTL
against the middle netlist with the stages, then the middle against the
final netlist without them. Both levels gave EQUIVALENT in about 13 s.
A broken next state of ``llr_bounded`` fails the first job and a broken
hold term the second (exit 2), which was tried once by hand.

Record runs
-----------

Both ECO levels were signed off with ``--record`` on the layouts of
95131b6 in the main build folder, one after the other at four threads
(``nnd_1250_eco2`` 03:28 to 03:51, ``nnd_eco2`` to 04:10), and their
figures replaced those of run 17 in ``signoff.csv``. The rows of
``signoff/pending`` and ``signoff/open_steps`` were removed.

Run 18
------

``make signoff`` of commit 095c7d9 ran from 04:10 to 05:49 (99 minutes)
in a fresh checkout at four threads, while CI and DRC draws shared the
machine. Every level passed every step::

    level          steps            sign-off (--release)
    nnd            20 passed of 20  SIGNOFF PASS nnd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    nnd_1250       20 passed of 20  SIGNOFF PASS nnd_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    nnd_eco2       17 passed of 17  SIGNOFF PASS nnd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    nnd_1250_eco2  17 passed of 17  SIGNOFF PASS nnd_1250_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO levels' ``record`` checks passed (19 of 19), and their final DEFs
equal those of the record runs byte for byte. The base grades gave the
figures of runs 16 and 17 (setup +27.4 and +14.0 ps, hold +2.3 and
+5.2 ps). ``equiv-final`` took 18 s and 17 s. ``signoff lock`` passes.

DRC draws with seeds 1 to 4 (``make drc-draws``) passed on all four
layouts. With the default draw of the sign-off runs they checked 115 of
the 273 windows at 909 ps and 110 at 800 ps. On the ECO layouts 41 of the
49 windows that hold ECO 2 shapes were checked at 909 ps, and 38 of 43 at
800 ps.

CI (``.ci/run``) passed its 17 steps on a clean clone of 8168610 in
1,361 s of step time, beside this run, and on a clean clone of 059189f
(this record's commit but for this paragraph) in 1,372 s on an otherwise
idle machine. The bench at ``HIDDEN`` 3 and 4 now builds both sizes side
by side and took 459 and 466 s, against 756 s in run 17.

What went unchecked
-------------------

- DRC is sampled: 158 of 273 windows of the 909 ps layouts and 163 of
  the 800 ps ones were drawn by no run, among them 8 and 5 windows with
  ECO 2 shapes.
- Paths and power through the SRAMs rest on typical-only views.
- The faults that show the two-job final-netlist proof failing were tried
  once, by hand, and are not a standing test.
- The binding's timing estimate was not calibrated against the routed
  result.
- The mutant misses listed in the verification notes.
