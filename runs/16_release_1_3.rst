Run 16: release 1.3
===================

Release 1.3 folds ECO 1 (the output limit) into the RTL and rebuilds both
grades with spare cells. One clean ``make signoff`` of commit 67932a0, in a fresh checkout with an
empty build folder at four threads, built and judged both grades in turn,
each with ``--release``, in 39 minutes (17:04 to 17:43). Each level ran its
layout steps, a whole sign-off run in the background, its hand-off views
and the project's own checks.

::

    level      steps              sign-off (--release)
    nnd        20 passed of 20    SIGNOFF PASS nnd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    nnd_1250   20 passed of 20    SIGNOFF PASS nnd_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``LEVELS`` of that commit held only the two grades, so the ECO 2 levels
were not part of the run. At that commit ``signoff/pending`` also held
rows for the project's own steps (``LEVEL:equiv-final``), which sign-off
refuses for a configuration whose checks they do not name (``SIGNOFF
ERROR`` on the ECO 2 levels). Commit b9c9764 moves those rows to
``signoff/open_steps``, and a later commit adds the ECO 2 levels to
``LEVELS``. ECO 2 is not signed off in this release (below).

Before and after
----------------

Release 1.2's base levels are the layouts of run 13 (run 15 gave the same
figures). All figures of release 1.3 are from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nnd`` 1.2
     - ``nnd`` 1.3
     - ``nnd_1250`` 1.2
     - ``nnd_1250`` 1.3
   * - Setup at SS
     - +22.5 ps
     - +27.4 ps
     - +16.3 ps
     - +14.0 ps
   * - Hold at FF
     - +4.3 ps
     - +2.3 ps
     - +7.5 ps
     - +5.2 ps
   * - Cells synthesized / placed
     - 21,089 / 24,219
     - 21,173 / 24,638
     - 21,949 / 24,996
     - 22,075 / 25,366
   * - Spare cells (groups)
     - none
     - 352 (22)
     - none
     - 368 (23)
   * - Utilization start / final
     - 54.0% / 55.2%
     - 54.1% / 55.4%
     - 54.4% / 55.5%
     - 54.4% / 55.7%
   * - Power at TT (macros)
     - 59.3 mW
     - 59.5 mW (47.6)
     - 67.9 mW
     - 68.2 mW (54.4)
   * - Static IR drop, worst rail
     - 1.07%
     - 1.08%
     - 1.23%
     - 1.26%
   * - ``clk`` insertion / skew at SS
     - 226 / 25.9 ps
     - 226 / 32.4 ps
     - 224 / 22.8 ps
     - 225 / 24.6 ps
   * - Bit slices after routing
     - 0.00 rows
     - 0.00 rows
     - 0.00 rows
     - 0.00 rows
   * - Mutants (all, control)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - DRC
     - default draw and seeds 1 to 4
     - default draw only
     - default draw and seeds 1 to 4
     - default draw only

Hold at 1.1 GHz fell by 2 ps. The worst hold path is the ``scan_in[0]``
port into chain 0 in shift mode at FF, a port budget path, and every
hold endpoint inside the block keeps more. The spare flops made chain 0
two and four flops longer and chains 1 to 7 six flops longer.

ECO 2 attempts
--------------

ECO 2 was built on the layouts of this run's commit in the main build
folder (whose base DEFs equal this run's), not in the run itself.

#. Cuts at any base net of the same function over 256, then 20,480
   random patterns, mapped onto INV, BUF, NAND2, NOR2, AO22 and OAI21.
   The cone of ``cause[6]`` reached the address registers of the AXI
   slave, and the patch's wires loaded ``u_axi_slave.req_addr[4]`` with
   17 fF against 1.6 fF in the base. ``nnd_eco2``: -107.3 ps setup at SS
   after the route, 17 endpoints.
#. A spare buffer beside the driver of every tapped base net. The
   buffers spread the patch over more groups: projected -315.6 ps,
   -318.8 ps after the route. Dropped.
#. Named hooks may be rare in the patterns, complements of base nets are
   cut too, nets of the spare groups over chosen pins are routed again,
   and the binding weighs long nets more. ``nnd_eco2``: -8.5 ps by the
   project's timing and sign-off ``slack`` passing, with slew over the
   limit on five pins (worst 521 ps at SS). ``nnd_1250_eco2``: -102.3 ps
   setup and five slew misses.

Sign-off of ``nnd_eco2`` on the third attempt (``build/signoff/nnd_eco2``
and ``eco2_check``, commit 99b71e8's layout with the bench of b9c9764)
ended ``SIGNOFF OPEN nnd_eco2 (not signed off): 25 passed; open: gatesim,
equiv, rtl, electrical, record``, with setup +22.2 ps, hold +1.9 ps,
59.5 mW, and 0 cells added, removed, resized or moved and 77 nets
rerouted (goals 10 of 10):

::

    PASS  frozen       16 of 16 items passed
    PASS  slack        36 of 36 items passed
    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 5 pins over; worst spare_g16_ao22_0/A2 0.5211 ns (at most 0.32)
    FAIL  gatesim      21 of 24 items passed
            fail final/test=collisions: read behind a write to IRQ_ENABLE gave 00000055
    FAIL  equiv        5 of 6 items passed
            fail registers: 2 of 4147 registers' next states differ from the synthesised netlist: u_regs.ack_rdata[6], u_regs.irq_level
            note: 1 registers of the synthesised netlist have no partner: u_regs.irq_enable[6]

The gate-level bench shows a real fault: after a write of ``IRQ_ENABLE``
with bit 6 clear, bit 6 stays set. The cone of ``irq_enable[6]`` was cut
at base net ``net1545``, which equalled the patched net on all 20,480
patterns but differs on an ``IRQ_ENABLE`` write. A cut found by random
simulation must be proved before it is used, and the ECO does not prove
it yet. The project's own proof of the final netlist gave no answer
(exit 2). Both ECO 2 levels stay in ``signoff/pending`` and
``signoff/open_steps`` with these figures.

The frozen check confirms the metal-only change: no cell added, removed,
resized or moved, and M6 to M9 with V5 to V9 unchanged, with 77 nets
rerouted against the goal of 120.

What went unchecked
-------------------

- DRC on both grades rests on the default draw of this run. The seeded
  draws and the window map were not run for release 1.3.
- The ECO 2 levels have no whole ``make signoff`` and no ``--release``
  run, and no hand-off views for use.
- The bench changes of b9c9764 came after this run. CI ran them (the
  function checks of ``nnd`` and the patched bench of ``nnd_eco2``), and
  the seeded mutant draws were run on the bench of that commit.
