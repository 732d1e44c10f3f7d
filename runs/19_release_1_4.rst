Runs 19 and 20: release 1.4
===========================

Revision 1.4 folds ECO 2 into the RTL and gates each SRAM's clock with its
own accesses (plan, section Revision 1.4). Run 19, one clean ``make
signoff`` of commit b9c6a1c in a fresh checkout with an empty build folder
at four threads, passed every step of ``nnd`` and found a fault in the
spare groups of ``nnd_1250``. Run 20, the same on commit 471000f with the
fix, built and judged both grades, each with ``--release``.

Run 19
------

``make signoff`` of b9c6a1c ran from 15:13. ``nnd`` passed all 20 steps
in 28 minutes, with ``SIGNOFF PASS nnd: 29 passed`` (``record`` 19 of 19).
At ``nnd_1250`` the project's floorplan check failed on the final layout::

    spare cells: 22 groups, 352 cells, 1.40% of 25200 other placed cells (23.6 groups at 1.5%)
    spare cells: farthest free point 26.0 um from a group (coarse pitch 24.9), ...
    FAIL spare cells
      no spare group within 18.7 um of 125.1 60.6
      no spare group within 18.7 um of 135.9 77.9
      no spare group within 18.7 um of 148.9 77.9

The run was stopped during that grade's sign-off command, since the
layout had to change.

Cause. The output registers' fine region (``u_datapath.u_layer2.llr_*``)
moved with the new netlist to x 137 to 151 um, y 46 to 61 um, where it
covers one quarter of the tile at x 127 to 151 um, y 52 to 77 um. The grid
then puts one fine group in that quarter in place of the tile's centre,
and the tile north of it has no room at its centre. Three free points
just west and north of that tile were left 19.9 to 20.1 um from the
nearest group, against the check's three quarters of the coarse pitch
(18.7 um). In release 1.3 the region lay in another tile, and the check
passed.

Fix (commit 423ed97). The spare stage samples the free points as the
floorplan check does and, for the first one without cover, brings back
the nearest tile centre in reach that holds no group, at least half the
fine pitch and 1.5 um from every other anchor, until all points are
covered (plan, section Spare cells). On ``nnd`` it adds no group, and its
``spares.tsv`` is byte for byte that of run 19. On ``nnd_1250`` it adds the
centres of the tile west of the region's quarter and of the region's own
tile::

    spares: 118.64 58.45 has no group in reach; the tile centre 114.18 64.26 gets one at 118.97 64.26
    spares: 138.08 77.89 has no group in reach; the tile centre 139.08 64.26 gets one at 139.12 65.88
    spares: 2 groups added for cover
    spares: 24 groups, 384 cells, 48 flops, 288 open outputs under M2 blockages

The rebuilt ``nnd_1250`` passed the floorplan check on its final layout
(farthest free point 14.0 um from a group) and a whole sign-off run with
``--record`` (``SIGNOFF PASS nnd_1250: 28 passed``; 45.16 mW, setup
+18.5 ps, hold +4.1 ps), whose figures replaced the grade's rows in
``signoff.csv`` (commit 471000f).

Run 20
------

``make signoff`` of 471000f ran from 16:31 to 17:21 (50 minutes) in a
fresh checkout with an empty build folder at four threads, beside DRC
draws and the document work. Every step of both grades passed::

    level      steps              sign-off (--release)
    nnd        20 passed of 20    SIGNOFF PASS nnd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    nnd_1250   20 passed of 20    SIGNOFF PASS nnd_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    nnd       figures: ... power_mw=39.24 period_ns=0.909 setup_slack_ns=0.020197 hold_slack_ns=0.005152 ...
    nnd_1250  figures: ... power_mw=45.16 period_ns=0.8 setup_slack_ns=0.018505 hold_slack_ns=0.004107 ...
    goals     power_mw 39.24 (at most 42) and 45.16 (at most 48): pass

Both ``record`` checks passed (19 of 19). The final DEFs equal run 19's
``nnd`` and the rebuilt ``nnd_1250`` of the fix byte for byte, so the DRC
draws and pictures made on those layouts stand for run 20. The hand-off
views of both grades were written and read back (46 checks each, none
failed), among them ``nnd_spares.tsv``. ``signoff lock`` passes.

CI
--

CI (``.ci/run``) passed its 15 steps on a clean clone of 35572e1 (this
record's commit but for this section and the README's CI paragraph) on an
otherwise idle machine in 754 s of step time. On b9de366, beside a
sign-off run, the bench at ``HIDDEN`` 3 and 4 had taken 1,164 s of
1,812 s: its main process is one coroutine of about 260,000 lines of C++,
which took 18 minutes to compile at Verilator's default optimisation for
size there, and the 24 runs then took seconds. Built without optimisation
(commit 4c8f15c) both sizes built and ran in 86 s beside a sign-off run and
in 93 s in this CI run.

Before and after
----------------

Release 1.3 is run 18, whose base figures equal run 16's. Power before
gating is one power-only sign-off run of each grade on the folded RTL
without the gates (commit c5d4323, same flow); against run 18's totals it
differs by +0.17 and -0.12 mW. The SRAM clock figures of release 1.3 were
read by this revision's ``scripts/report_clocks.tcl`` from release 1.3
layouts built from its scripts, in which a buffer drives each macro's
clock pin. Release 1.4 figures are from run 20.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nnd`` 1.3
     - ``nnd`` 1.4
     - ``nnd_1250`` 1.3
     - ``nnd_1250`` 1.4
   * - Power at the workload, TT
     - 59.5 mW (59.67 before gating)
     - 39.24 mW
     - 68.2 mW (68.08 before gating)
     - 45.16 mW
   * - Macros' view power (clock pin)
     - 21.61 mW
     - 1.49 mW
     - 24.46 mW
     - 1.57 mW
   * - Specification's macro power
     - 26.00 mW
     - 26.00 mW
     - 29.90 mW
     - 29.90 mW
   * - Clock network
     - 2.28 mW
     - 2.06 mW
     - 2.47 mW
     - 2.39 mW
   * - Sequential
     - 5.34 mW
     - 5.35 mW
     - 6.09 mW
     - 6.12 mW
   * - Combinational
     - 4.45 mW
     - 4.34 mW
     - 5.17 mW
     - 5.18 mW
   * - Leakage (in the groups above)
     - 0.91 mW
     - 0.91 mW
     - 0.92 mW
     - 0.92 mW
   * - Setup at SS
     - +27.4 ps
     - +20.2 ps
     - +14.0 ps
     - +18.5 ps
   * - Hold at FF
     - +2.3 ps
     - +5.2 ps
     - +5.2 ps
     - +4.1 ps
   * - SRAM enable setup at SS, worst (1.3: ``ce`` at the macro)
     - +208.5 ps
     - +221.0 ps (at the gate)
     - +161.2 ps
     - +132.9 ps (at the gate)
   * - SRAM enable hold at FF, worst (1.3: ``ce`` at the macro)
     - +20.6 ps
     - +106.4 ps (at the gate)
     - +18.8 ps
     - +108.1 ps (at the gate)
   * - SRAM clock pins before their writers' mean, SS
     - 3.2 to 20.2 ps
     - 8.3 to 16.8 ps
     - 3.2 to 13.2 ps
     - 9.5 to 14.7 ps
   * - SRAM clock pin transition, SS
     - 36 to 64 ps
     - 53 to 87 ps
     - 64 to 65 ps
     - 52 to 64 ps
   * - SRAM input hold at FF, worst
     - +12.7 ps
     - +7.9 ps
     - +9.2 ps
     - +6.4 ps
   * - ``clk`` insertion / skew at SS
     - 226.3 / 32.4 ps
     - 224.8 / 16.4 ps
     - 225.2 / 24.6 ps
     - 220.6 / 24.5 ps
   * - ``axi_clk`` insertion / skew at SS
     - 185.1 / 3.9 ps
     - 211.2 / 2.7 ps
     - 215.1 / 2.7 ps
     - 195.5 / 1.7 ps
   * - Cells synthesized / placed
     - 21,173 / 24,638
     - 21,126 / 24,710
     - 22,075 / 25,366
     - 22,062 / 25,290
   * - Spare cells (groups)
     - 352 (22)
     - 384 (24)
     - 368 (23)
     - 384 (24, 2 for cover)
   * - Utilization start / final
     - 54.1% / 55.4%
     - 54.04% / 55.42%
     - 54.4% / 55.7%
     - 54.43% / 55.69%
   * - Static IR drop, worst rail
     - 1.08%
     - 1.10%
     - 1.26%
     - 1.30%
   * - Bit slices after routing
     - 0.00 rows
     - 0.00 rows
     - 0.00 rows
     - 0.00 rows
   * - DRC windows checked (default draw and seeds 1 to 4)
     - 115 of 273
     - 115 of 273
     - 110 of 273
     - 110 of 273

The synthesized count fell by 47 and 13 cells although the RTL gained
ECO 2's registers and seven clock gates; the cause was not analysed. The
SRAM clock pins sit in a narrower window than in release 1.3, because the
feed search aims every gate 14 ps early. The pin transitions rose because
an ICG drives each pin in place of a BUFx8 or BUFx4; the worst, 86.7 ps,
is an ICGx3 at ``u_ext_1`` (the check's limit is 227 ps). The worst SRAM
input hold at FF fell by 4.8 and 2.8 ps and stays positive; its cause was
not analysed beyond the checks.

Power by unit (registers and clock gates, 1.1 GHz, run 20, from
``scripts/power_table.py``): layer one
3.01 mW of 1,592 flops, layer two 0.40 mW, the weight store's registers
0.36 mW, the extrinsic buffer 0.35 mW, the window 0.33 mW, and every other
unit under 0.22 mW. The ten largest instances of both grades are now the
seven macros (0.14 to 0.26 mW each) and three leaf clock buffers (0.03 to
0.04 mW), against 3.09 and 3.49 mW for each macro before gating.

What went unchecked
-------------------

- DRC is sampled: 158 windows of the 909 ps layout and 163 of the
  800 ps one were drawn by no run.
- Paths and power through the SRAMs rest on typical-only views with a 10%
  derate.
- The power before gating comes from a power-only sign-off run on a
  layout of the folded RTL, not from a whole sign-off run.
- The memory models no longer see idle cycles at a gated macro, so their
  unknown-after-idle rule is not exercised (verification notes, section
  SRAM clock gating).
