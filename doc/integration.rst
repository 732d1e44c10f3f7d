Integration notes
=================

``nnd`` is one flat hard block with its own power grid up to M9. These notes
list what the chip around it must provide. Port functions are in the
interface document and budgets in the plan.

Clocks
------

- ``clk`` (909 ps) and ``axi_clk`` (1,818 ps) both enter at the south-west
  corner. ``axi_clk`` is divided from ``clk`` outside the block and must rise
  with every other rising edge of ``clk``.
- The two clocks must reach their ports within 20 ps of each other, in
  either direction, at every corner. The block's constraints spend that
  offset on the crossing (47 ps setup and 28 ps hold uncertainty between the
  clocks), so a larger offset can fail hold on the chip while the block
  signs off clean.
- Port budgets count from the mean clock arrival at the block's port
  registers. The chip's timing must use the block's Liberty views, which
  carry those arrivals.

Resets
------

- ``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and synchronized
  inside the block. Both clocks must run while either reset is held, for at
  least 8 ``clk`` cycles.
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

Eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 0 runs on
``axi_clk`` and chains 1 to 7 on ``clk``. Shift at 10 ns with both clocks
running and ``scan_en`` high. The hand-off file ``nnd_scan_chains.txt``
gives each chain's ports, clock, length and flops in shift order, with the
polarity of every flop and of the scan output. ``scan_en`` must be low in
functional operation.

Power and layout
----------------

- VDD and VSS pins are on M8 and M9 over the whole block. Signals use M2 to
  M7 and pins sit on M4 (east and west edges) and M5 (north and south
  edges).
- The static IR drop inside the block is budgeted at 2% of the supply on
  each rail. The chip's grid must leave that share free, because the drops
  of the levels add.

Hand-off views
--------------

``make handoff`` builds the views below in ``build/nnd/handoff/`` from a
clean checkout and reads each of them back. None of them is committed.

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
     - Parasitics of the routed block for flat timing with ``nnd.v``. They
       are extracted as sign-off extracts them. The kit has one set of
       extraction rules, so the three files hold the same values.
   * - ``nnd_func.sdc``, ``nnd_shift.sdc``
     - Constraints of the functional and the shift mode, for flat timing
       with ``nnd.v`` and the SPEF.
   * - ``nnd_scan_chains.txt``
     - Scan chains in shift order, for pattern generation and the chip's
       test.

The Liberty views are timed on the routed block in the functional mode, with
propagated clocks, and each corner's view is written in a session of its
own. Every timed input has setup and hold arcs to its clock and every
output a clock-to-output arc. The clock pins carry the minimum pulse width,
the minimum period and the block's insertion delay as clock tree paths.
``scan_en``, which is held low in this mode, the unread address bits 1:0
and the constant response bits 0 have no arcs. The arcs include the block's
own insertion delay (about 213 ps on ``clk`` at SS). With propagated clocks
the chip's own tree up to the block's clock pins adds to them, and with
ideal clocks the timer takes the insertion delay back out through the clock
tree paths. The SRAM macros have typical views only, which serve at all
three corners with a 10% derate, so the arcs of paths through them are
estimates.

The SDC files hold every clock, uncertainty, derate (with the 0.90 and 1.10
cell derates of the two SRAM cells), case value, exception, driving cell,
load and port delay as plain numbers against the block's clock ports, with
propagated clocks, and need no sign-off helper. In sign-off each port
budget counts from the clock arrival at a register near the mean, and the
timer takes that register's late arrival for a ``-max`` delay and its early
arrival for a ``-min`` delay, at the corner it times. One file cannot follow
the corner, so the ``-max`` delays hold the late arrival at SS and the
``-min`` delays the early arrival at FF, added to an input budget and taken
off an output budget. Setup at SS and hold at FF then equal sign-off's
within 1 ps in both modes, which ``make handoff`` checks in the plain timer
with the netlist and the SPEF. At the other corners the registers are
clocked at other times, so the port paths are off by the spread of the
clock arrival between corners. Setup at FF reads about 85 ps pessimistic on
input paths and as much optimistic on output paths, and hold at SS reads
about 71 ps pessimistic on inputs (hold misses at 70 endpoints, the worst
-44 ps from ``scan_in[0]``) and as much optimistic on outputs. Time setup at
SS and hold at FF with these files.
