Integration notes
=================

``nnd`` is one flat hard block with its own power grid up to M9. These notes
give what the chip around it must provide and what each hand-off file is
for. Port functions are in the interface document and the budgets in the
plan.

Outline and pins
----------------

The die is 203.47 x 128.52 um (26,150 um2), with the core 2.16 um inside it
on every side. Pins sit on M5 on the north and south edges and on M4 on the
east edge. The west edge carries none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Ports
   * - North
     - 124 on M5
     - AXI4-Lite, ``irq``, scan
   * - East
     - 118 on M4
     - ``ext_*`` and ``llr_*``
   * - South
     - 26 on M5
     - ``fe_*``
   * - South, at the west corner
     - 4 on M5
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``

Clocks
------

- ``clk`` (909 ps, 800 ps in the 1.25 GHz grade) and ``axi_clk`` (twice
  ``clk``'s period) both enter at the south-west corner. ``axi_clk`` is divided from ``clk`` outside the block and must rise
  with every other rising edge of ``clk``.
- The two clocks must reach their ports within 20 ps of each other, in
  either direction, at every corner. The block's constraints spend that
  offset on the crossing (47 ps setup and 28 ps hold uncertainty between the
  clocks), so a larger offset can fail hold on the chip while the block
  signs off clean.
- Port budgets count from the mean clock arrival at the block's port
  registers. The Liberty views and the hand-off SDC files carry those
  arrivals.

Resets
------

- ``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and synchronized
  inside the block. Either can be asserted alone and released in any order.
  Both clocks must run while either reset is held low, for at least 8
  ``clk`` cycles.
- The decoder's extrinsic sender and LLR receiver must be reset with
  ``rst_n`` and restart at a frame boundary, because frames carry no marker
  and the block counts them in beats.
- After a core reset, software must set ``CTRL.EXT_ENABLE`` before the
  decoder can send extrinsics.
- The AXI4-Lite master must drop its valids while ``axi_rst_n`` is low.

Software
--------

- Write a weight set only while no queued or loading command names it.
  A write that breaks this rule still lands and sets ``WEIGHT_CONFLICT``.
- Queue at most two commands. A third answers SLVERR and sets
  ``QUEUE_OVERFLOW``.

Scan
----

There are eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds the
93 ``axi_clk`` flops and chains 1 to 7 the ``clk`` flops, 573 or 574 each.
Shift at 10 ns (100 MHz) with both clocks running and ``scan_en`` high, and
hold ``scan_en`` low in functional operation. The hand-off file
``nnd_scan_chains.txt`` gives each chain's ports, clock, length and flops in
shift order, with the polarity of every flop and of the scan output.

Power
-----

- VDD and VSS pins are on M8 and M9 over the whole block, and the chip's
  grid must reach them there.
- The static IR drop inside the block is budgeted at 2% of the supply on
  each rail, measured from the M9 pins. In run 13 the 1.1 GHz grade gave
  0.86% on VDD and 1.07% on VSS (7.5 mV), with every 256x128 macro taken
  as 4 mW and the 64x256 as 2 mW, and the 1.25 GHz grade gave
  0.99% on VDD and 1.23% on VSS (8.6 mV), with 4.6 and 2.3 mW. The drops of the levels add, so
  the chip's grid must hold its own drop to the pins within the chip's
  budget less the block's 2%.
- Power at the sustained workload is 59.3 mW at 1.1 GHz and 67.9 mW
  at 1.25 GHz, at TT (run 13), 47.6 and 54.4 mW of it in the SRAM
  macros. The macro figures come from their typical views and the stated
  macro power, so the totals are estimates.

Hand-off views
--------------

``make handoff`` builds the views below in ``build/nnd/handoff/`` from a
clean checkout and reads each of them back (``LEVEL=nnd_1250`` for the
1.25 GHz grade). None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Use
   * - ``nnd.gds``
     - Layout of the block with the kit's cells merged in, for the chip's
       GDS.
   * - ``nnd.lef``
     - Abstract for placing and routing the chip. Every layer in use is
       blocked over the whole block, so the chip reaches it only through the
       edge pins and the M8 and M9 supply pins.
   * - ``nnd.v``
     - Routed netlist without tap, filler and decap cells, for flat timing
       and gate-level simulation.
   * - ``nnd_ss.lib``, ``nnd_tt.lib``, ``nnd_ff.lib``
     - Timing views of the block as one cell at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C), for the chip's timing.
   * - ``nnd_ss.spef``, ``nnd_tt.spef``, ``nnd_ff.spef``
     - Parasitics of the routed block for flat timing with ``nnd.v``,
       extracted with the kit's rules and via resistances. The kit has one
       set of extraction rules, so the three files hold the same values.
   * - ``nnd_func_ss.sdc``, ``nnd_func_ff.sdc``, ``nnd_shift_ss.sdc``,
       ``nnd_shift_ff.sdc``
     - Constraints of the functional and the shift mode for flat timing
       with ``nnd.v`` and the SPEF, one file for each sign-off corner.
   * - ``nnd_scan_chains.txt``
     - Scan chains in shift order, for pattern generation and the chip's
       test.

Speed grades
------------

The block comes in two grades, built from the same RTL and scripts. Each
grade has its own layout and its own set of the views above, with the same
file names, in its own folder.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` / ``axi_clk``
     - Views
     - Release
   * - ``nnd``, 1.1 GHz
     - 909 / 1,818 ps
     - ``build/nnd/handoff/``
     - 1.0 and 1.1
   * - ``nnd_1250``, 1.25 GHz
     - 800 / 1,600 ps
     - ``build/nnd_1250/handoff/``
     - 1.1

The outline, the pins and their positions, the supply pins, the macros and
their placement, the modes, the port budgets and every requirement of
these notes are the same in both grades, so either LEF can be placed in the
same slot. Synthesis maps each grade to its own period, so the netlists
differ, and with them the GDS, the SPEF, the arcs of the Liberty views, the
arrivals in the SDC files and the order of the flops in each scan chain.
Take every file of one grade from that grade's folder: a view of one grade
does not describe the layout of the other.

Release 1.3
-----------

Release 1.3 rebuilds both grades from an RTL that holds the output limit
of ECO 1, with spare cells in the layout. ECO 2 (``CAUSE[6]``
``LLR_CLIPPED``) is a metal-only change of each grade, signed off on both
(``nnd_eco2`` and ``nnd_1250_eco2``, run 18), and the views of all four
levels are for use.

.. list-table::
   :header-rows: 1

   * - Level
     - Built from
     - Views
     - Release
   * - ``nnd``, 1.1 GHz
     - RTL of release 1.3
     - ``build/nnd/handoff/``
     - 1.3
   * - ``nnd_1250``, 1.25 GHz
     - RTL of release 1.3
     - ``build/nnd_1250/handoff/``
     - 1.3
   * - ``nnd_eco2``, 1.1 GHz
     - the routed ``nnd`` of release 1.3, metal only
     - ``build/nnd_eco2/handoff/``
     - 1.3 with ECO 2
   * - ``nnd_1250_eco2``, 1.25 GHz
     - the routed ``nnd_1250`` of release 1.3, metal only
     - ``build/nnd_1250_eco2/handoff/``
     - 1.3 with ECO 2

Against release 1.2:

- Ports, pin shapes and order, the outline, the supply pins, the macros
  and their places, the modes and the port budgets are unchanged, so the
  1.3 LEF takes the slot of the 1.2 LEF of its grade.
- Registers are unchanged. ``LIMIT`` in ``COMMAND[14:10]`` behaves as in
  release 1.2. ``CAUSE[6]`` and ``IRQ_ENABLE[6]`` stay reserved in the
  base levels.
- The netlist, SPEF, GDS and timing arcs are new, since both grades were
  synthesized and laid out again. The scan chains hold the spare flops:
  chain 0 has 95 flops at 1.1 GHz and 97 at 1.25 GHz, chains 1 to 7 have
  582 each. Take the scan chain file with its netlist.
- ``nnd_spares.tsv`` in each hand-off folder lists every spare cell with
  its type, place and, for a flop, its clock, for later ECOs.

ECO 2 against the base of its grade:

- Ports, pin shapes and order, the outline, the cell places and the masks
  from M6 up are unchanged (sign-off's ``frozen`` check), so the LEF is
  the base's.
- ``CAUSE[6]`` ``LLR_CLIPPED`` and ``IRQ_ENABLE[6]`` are implemented, as
  the interface specification's section Clipped LLRs describes, and the
  reads of ``CAUSE`` and ``IRQ_ENABLE`` carry bit 6.
- The netlist, SPEF, GDS and timing arcs are new. Four spare flops now
  hold ``llr_bounded``, ``pass_clipped``, ``cause[6]`` and
  ``irq_enable[6]`` under their spare names, and stay in their scan
  chains, so the chain file is the base's.
- ``nnd_spares.tsv`` marks the spares that ECO 2 uses as ``used``.

The views of releases 1.0 to 1.2 are rebuilt from their commits, which
the README names, and describe only those layouts.

Liberty views
-------------

The Liberty views are timed on the routed block in the functional mode,
with propagated clocks, and each corner's view is written in a session of
its own. Every timed input has setup and hold arcs to its clock and every
output a clock-to-output arc. The clock pins carry the minimum pulse width,
the minimum period and the block's insertion delay as clock tree paths.
``scan_en``, which is held low in this mode, the unread address bits 1:0
and the constant response bits 0 have no arcs. The arcs include the block's
own insertion delay (about 211 ps on ``clk`` at SS in both grades, run 13).
With propagated clocks the chip's own tree up to the block's clock pins
adds to them, and with
ideal clocks the timer takes the insertion delay back out through the clock
tree paths.

The SRAM macros have typical views only, which serve at all three corners
with a 10% derate, so the arcs of paths through them are estimates.
``make handoff`` places the abstract with each Liberty view in a small top
with the kit's registers around it and times setup into ``fe_valid`` and
``s_axi_awvalid`` and clock to ``llr_valid`` and ``s_axi_bvalid``.

Constraints
-----------

The SDC files hold every clock, uncertainty, derate (with the 0.90 and 1.10
delay derates and the 1.10 setup and hold derates of the two SRAM cells), case value, exception, driving cell,
load and port delay as plain numbers against the block's clock ports, with
propagated clocks, and need no sign-off helper. Each file's first line says
that it is generated and from what.

In sign-off each port budget counts from the clock arrival at a register
near the mean, and the timer takes that register's late arrival for a
``-max`` delay and its early arrival for a ``-min`` delay, at the corner it
times. The arrivals differ by 70 to 90 ps between SS and FF, so each corner
has its own file, in which that corner's arrivals are added to the input
budgets and taken off the output budgets. ``make handoff`` reads each file
in the plain timer with the netlist and that corner's SPEF, and requires
its worst setup and hold slack, and each port's own, to equal the
project's timing of the final database with the committed constraints
within 1 ps. Use a file only at its own corner. No TT file is written,
since sign-off times SS and FF.
