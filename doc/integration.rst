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

From release 1.5 every pin has one fixed place, the same in both grades,
given by the pin map ``flow/pin_map.tsv`` (centres in um from the die's
south-west corner). The map is the block's interface: the LEF of each
grade holds exactly its shapes, and any later change to it is an interface
change that these notes will name. Pins are 0.024 um across and 0.084 um
deep, touch the die edge, and sit on the layer's track grid at a pitch of
0.24 um (five tracks). Buses are in index order, with their handshake pins
beside them.

.. list-table::
   :header-rows: 1

   * - Edge, layer
     - Pins, in order along the edge
     - First and last centre (um)
   * - South, M5
     - ``clk``, ``rst_n``, gap, ``axi_clk``, ``axi_rst_n``
     - x 15.132 to 16.812
   * - South, M5
     - ``fe_valid``, ``fe_data[0]`` to ``[11]``, eastwards
     - x 41.772 to 44.652
   * - South, M5
     - ``fe_sector_start``, ``fe_data[12]`` to ``[23]``, eastwards
     - x 91.212 to 94.092
   * - East, M4
     - ``llr_data[0]`` to ``[5]``, ``llr_last``, ``llr_valid``, northwards
     - y 7.452 to 9.132
   * - East, M4
     - ``ext_data[0]`` to ``[107]``, ``ext_ready``, ``ext_valid``,
       northwards
     - y 15.372 to 41.532
   * - North, M5
     - ``scan_en``, ``scan_in[0]`` to ``[7]``, gap, ``scan_out[0]`` to
       ``[7]``, eastwards
     - x 73.212 to 77.292
   * - North, M5
     - ``irq``
     - x 78.492
   * - North, M5
     - AXI read address, write address, write response, read data and
       write data channels, eastwards, each with valid and ready first and
       its payload from bit 0, one empty slot between channels
     - x 79.692 to 105.852

A gap between interfaces is four empty slots (1.2 um between the nearest
pins). The supply pins are the M8 and M9 straps, 0.64 um wide every
17.28 um, VSS from 6.48 um and VDD from 15.12 um (y on M8, x on M9), with
7 straps of each net on M8, 12 of VSS and 11 of VDD on M9. The plan
derives the pitch and order.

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
- ``bvalid``, ``rvalid`` and ``irq`` are cleared by ``axi_rst_n`` at the
  first ``axi_clk`` edge that samples it low, with no synchronizer between.
  A fall inside their registers' setup and hold window can leave these
  three outputs unresolved for part of that cycle. They are low from the
  next edge either way.

Software
--------

- Write a weight set only while no queued or loading command names it.
  A write that breaks this rule still lands and sets ``WEIGHT_CONFLICT``.
- Queue at most two commands. A third answers SLVERR and sets
  ``QUEUE_OVERFLOW``.

Scan
----

There are eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds the
``axi_clk`` flops and chains 1 to 7 the ``clk`` flops, spare flops included.
In release 1.5 chain 0 has 95 flops in both grades and chains 1 to 7 have
582 or 583 each (run 22); the chain file of each layout gives the exact
lengths.
Shift at 10 ns (100 MHz) with both clocks running and ``scan_en`` high, and
hold ``scan_en`` low in functional operation. The hand-off file
``nnd_scan_chains.txt`` gives each chain's ports, clock, length and flops in
shift order, with the polarity of every flop and of the scan output.

Power
-----

- VDD and VSS pins are on M8 and M9 over the whole block, and the chip's
  grid must reach them there.
- The static IR drop inside the block is budgeted at 2% of the supply on
  each rail, measured from the M9 pins. In release 1.5 (run 22) the
  1.1 GHz grade gave 1.00% on VDD and 1.14% on VSS (8.0 mV), with every
  256x128 macro taken as 4 mW and the 64x256 as 2 mW, and the 1.25 GHz
  grade gave 1.04% on VDD and 1.30% on VSS (9.1 mV), with 4.6 and 2.3 mW.
  The drops of the levels add, so
  the chip's grid must hold its own drop to the pins within the chip's
  budget less the block's 2%.
- Power at the sustained workload, at TT, is 39.35 mW at 1.1 GHz and
  45.41 mW at 1.25 GHz in release 1.5 (run 22), against 59.5 and 68.2 mW
  in release 1.3. Of it, 27.49 and 31.47 mW are in the SRAM macros (their
  views' power plus the specification's active power). The macro figures
  come from their typical views and the stated macro power, so the totals
  are estimates. Size the chip's supply for release 1.3's figures wherever
  a release before 1.4 may be placed.

Hand-off views
--------------

``make handoff`` builds the views below in ``build/nnd/handoff/`` from a
clean checkout and reads each of them back (``LEVEL=nnd_1250`` for the
1.25 GHz grade). The read-back holds every pin and supply strap of the LEF
to the pin map. None of the views is committed.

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
     - 1.0 to 1.5
   * - ``nnd_1250``, 1.25 GHz
     - 800 / 1,600 ps
     - ``build/nnd_1250/handoff/``
     - 1.1 to 1.5

The outline, the ports, the place, layer and shape of every pin, the
supply pins, the macros and their placement, the modes, the port budgets
and every requirement of these notes are the same in both grades. From
release 1.5 the pins come from one map in both grades, so either grade
fits the same slot and the chip's wires to the block serve both. Up to
release 1.4 the pin placer set each pin's place inside its region from
the grade's netlist, and 176 of the 272 signal pins stood elsewhere in the
two grades of release 1.4. Synthesis maps each grade to its own period, so the netlists
differ, and with them the GDS, the SPEF, the arcs of the Liberty views, the
arrivals in the SDC files and the order of the flops in each scan chain.
Take every file of one grade from that grade's folder: a view of one grade
does not describe the layout of the other.

Releases and their views
------------------------

Every release writes its views to the same folders with the same file
names, so the views in a build folder belong to the commit that built
them. Build each release from its own commit (the README names them) in a
clean folder, and keep its views apart from those of other releases.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit and run
     - Levels and views
   * - 1.6
     - b4aad57, run 24
     - ``nnd`` and ``nnd_1250``, in ``build/nnd/handoff/`` and
       ``build/nnd_1250/handoff/``
   * - 1.5
     - edc0957, run 22
     - ``nnd`` and ``nnd_1250``
   * - 1.4
     - 471000f, run 20
     - ``nnd`` and ``nnd_1250``
   * - 1.3
     - 095c7d9, run 18
     - ``nnd``, ``nnd_1250``, ``nnd_eco2`` and ``nnd_1250_eco2``, in
       ``build/LEVEL/handoff/``
   * - 1.2
     - fb6a05a, run 15
     - ``nnd``, ``nnd_1250``, ``nnd_eco1`` and ``nnd_1250_eco1``
   * - 1.1
     - 4bc8872, run 13
     - ``nnd`` and ``nnd_1250``
   * - 1.0
     - ea1dcc3, run 10
     - ``nnd``

Release 1.6
-----------

Release 1.6 mends the AXI reset of the slave's responses and is otherwise
release 1.5. Against release 1.5:

- ``bvalid``, ``rvalid`` and ``irq`` are low from the first ``axi_clk``
  edge that samples ``axi_rst_n`` low, where they fell two edges later
  before. A response pending at the reset is never offered, even to a
  master that raises ``bready`` or ``rready`` during its reset. ``irq``
  follows ``CAUSE`` and ``IRQ_ENABLE`` again from the third ``axi_clk``
  edge after the release, as before (interface specification, section
  Resets).
- ``axi_rst_n`` now also reaches those three registers, under a bound of
  its own in the constraints and in the hand-off SDC files.
- Ports, pin places and shapes, the outline, the supply straps, the
  macros and their places, the modes and the port budgets are unchanged.
  The netlist, SPEF, GDS, LEF, timing views and scan chains are written
  again, since both grades were laid out again. Take the
  scan chain file with its netlist.
- Power at the workload is 39.28 mW at 1.1 GHz and 45.32 mW at
  1.25 GHz (run 24), against 39.35 and 45.41 mW. The static IR drop is
  1.09% and 1.25% on the worst rail.
- ``nnd_spares.tsv`` is written again: 352 cells in 22 groups at 1.1 GHz
  and 368 cells in 23 groups at 1.25 GHz, by the rules of release 1.4.

To build a release, check out its commit and run ``make signoff`` in a
clean build folder. Releases 1.5 to 1.0 are commits edc0957, 471000f,
095c7d9, fb6a05a, 4bc8872 and ea1dcc3, and each builds its own levels.

Release 1.5
-----------

Release 1.5 places every pin from the pin map (Outline and pins) and is
otherwise release 1.4. Against release 1.4:

- Every signal pin has a new place inside its edge region, the same in
  both grades, and the LEF of each grade changes with it. Ports, edges,
  layers, pin shapes, the outline, the M8 and M9 supply straps, the
  macros and their places, the modes and the port budgets are unchanged.
  The chip's routing to the block must follow the 1.5 LEF, and from this
  release it serves both grades.
- The RTL and the registers are release 1.4's. The netlist, SPEF, GDS,
  timing arcs and scan chains are new, since both grades were laid out
  again. Take the scan chain file with its netlist.
- Power at the workload is 39.35 mW at 1.1 GHz and 45.41 mW at 1.25 GHz
  (run 22), against 39.24 and 45.16 mW. The static IR drop is 1.14% and
  1.30% on the worst rail.
- ``nnd_spares.tsv`` is written again: 368 cells in 23 groups at 1.1 GHz
  and 336 cells in 21 groups at 1.25 GHz, by the rules of release 1.4.

Release 1.4
-----------

Release 1.4 rebuilds both grades from an RTL that holds ECO 2 and gates
each SRAM's clock with its accesses. It has no ECO levels: its ``nnd``
replaces release 1.3's ``nnd_eco2``, and its ``nnd_1250`` replaces
``nnd_1250_eco2``, in function. Against release 1.3 with ECO 2:

- Ports, pin edges, layers, shapes and regions, the outline, the supply
  pins, the macros and their places, the modes and the port budgets are
  unchanged, so the 1.4 block fits the slot of the 1.3 block of its grade.
  The pin places inside each region come from the pin placer and the new
  netlist: against release 1.3 layouts built from its scripts (those
  that run 20's record compares the SRAM clocks with), 159 of 272 signal
  pins moved at 1.1 GHz and 175 at 1.25 GHz. The chip's routing to the block must follow the 1.4
  LEF.
- Registers are those of release 1.3 with ECO 2. ``CAUSE[6]``
  ``LLR_CLIPPED`` and ``IRQ_ENABLE[6]`` are part of the RTL, as the
  interface specification's section Clipped LLRs describes, and read as
  in the ECO 2 levels. Against release 1.3 without ECO 2, bit 6 of both
  registers is no longer reserved.
- Each SRAM macro's ``clk`` pin is driven by a clock gate inside its
  wrapper (``u_clock_gate``, the kit's integrated clock gate of drive 3 to
  5), which passes a clock edge only in cycles in which the wrapper
  accesses the macro. ``scan_en`` high opens every gate, so in shift mode
  the macros are clocked every cycle, as in release 1.3. Nothing at the
  ports changes: the chip sees the same clock pins, loads and insertion
  delay limits. Each gate stands beside its macro's clock pin, and the
  pin is clocked 8.3 to 16.8 ps before the mean of the registers that write
  the macro at SS (run 20, 1.1 GHz; 9.5 to 14.7 ps at 1.25 GHz).
- Power at the workload falls from 59.5 to 39.24 mW at 1.1 GHz and from
  68.2 to 45.16 mW at 1.25 GHz (run 20), almost all of it the macros'
  clock-pin power on idle cycles. The chip's supply and its grid budget
  keep release 1.3's figures where either release may be placed; the IR
  drop inside the block is figured with the specification's macro power
  and does not change with the gates.
- The netlist, SPEF, GDS, timing arcs and scan chains are new, since both
  grades were synthesized and laid out again. Take the scan chain file
  with its netlist.
- ``nnd_spares.tsv`` is written again for each grade: 384 cells in 24
  groups at 1.1 GHz and 384 cells in 24 groups at 1.25 GHz. The groups
  follow the grid and mix of release 1.3, with one step added: where the
  grid leaves a free point without a group in reach, the centre of a
  nearby tile gets one (two groups at 1.25 GHz, none at 1.1 GHz; plan,
  section Spare cells). The spares that ECO 2 used in release 1.3 are
  free again, since ECO 2 is now in the RTL.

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

- Ports, pin edges, layers and shapes, the outline, the supply pins, the
  macros and their places, the modes and the port budgets are unchanged,
  so the 1.3 block fits the slot of the 1.2 block of its grade. The pin
  places inside each edge's region come from the pin placer and each
  netlist; they were not compared with release 1.2's, and the chip's
  routing to the block must follow the LEF of the release that is placed.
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
