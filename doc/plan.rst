Muscadine-NND block plan
========================

Muscadine-NND is the neural soft-output detector of the HAMR/TDMR
read-channel test chip. For every bit of a 4,608-bit sector it runs a
two-layer 1-D convolution over the reader A and B samples and the decoder's
extrinsic LLR from the previous global iteration, and returns a refined
6-bit LLR to the decoder at one LLR per core cycle. It is hardened as one
flat block, ``nnd``, on ASAP7 at 1.1 GHz in the SS corner (0.63 V, 100 C).

What is seen at the ports and registers is specified in the interface
document (Muscadine-NND interface). This document gives the function, the
units, the memories, the clocking and the floorplan, and derives the main
sizes and margins.

Function
--------

For bit position n (0 to 4607) the inputs are x_A[n], x_B[n] and x_E[n].
x_E is zero on a pass marked first iteration. Every layer zero-pads its own
input outside positions 0 to 4607, so layer two sees h[-1] = h[4608] = 0 and
never a value computed from padded samples.

- Layer one, k below H: h_k[n] = relu(rsat(b1_k + sum over c in {A, B, E}
  and t in -3..3 of w1_k,c,t * x_c[n+t], s1))
- Layer two: y[n] = rsat(b2 + sum over k below H and t in -1..1 of
  w2_k,t * h_k[n+t], s2)
- Output: llr[n] = sat6(y[n] - x_E[n])

Samples, weights and LLRs are 6-bit two's complement, biases 12 bits, and
the shifts s1 and s2 run from 0 to 15. rsat(v, s) shifts right by s, rounds
to nearest with ties away from zero, and saturates to [-32, 31]. ReLU
commutes with rsat, so it is applied to the sum.

Sums are exact. Their widths follow from the extreme products:

.. list-table::
   :header-rows: 1

   * - Sum
     - Extreme values
     - Width
   * - Layer one, any H
     - 21 x 1,024 + 2,047 = 23,551 and 21 x (-992) - 2,048 = -22,880
     - 16 bits
   * - Layer two, H = 4
     - 12 x 961 + 2,047 = 13,579 and 12 x (-992) - 2,048 = -13,952
     - 15 bits
   * - Layer two, H = 5
     - 15 x 961 + 2,047 = 16,462 and 15 x (-992) - 2,048 = -16,928
     - 16 bits

h is 0 to 31 after ReLU, so a layer-two product lies in [-992, 961].
The Python model (``model/nnd_model.py``) is the reference for every bit.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Unit
     - Role
     - Clock
   * - ``nnd_capture``
     - front-end port registers, slot states, assembly of 10 positions (120
       bits) per word, writes into a FREE slot
     - ``clk``, assembly gated per slot
   * - ``nnd_sample_read``
     - reads a slot's 461 words and streams one position (12 bits) a cycle
     - ``clk``
   * - ``nnd_ext_buffer``
     - decoder port registers, two-frame extrinsic FIFO, one E a cycle
     - ``clk``
   * - ``nnd_datapath``
     - ``nnd_window`` (7-tap windows of A, B and E), ``nnd_layer1``
       (H channels of 21 multipliers, adder tree, bias, rsat, ReLU),
       ``nnd_layer2`` (3 x H multipliers, bias, rsat, y - E, output
       registers)
     - ``clk``, gated per pass
   * - ``nnd_weights``
     - weight store, weight load at pass start, weight registers
     - ``clk``, registers gated
   * - ``nnd_sequencer``
     - command queue, pass start and timing, causes and counters
     - ``clk``
   * - ``nnd_regs``
     - register file, weight-store access, the core side of the clock
       crossing
     - ``clk``
   * - ``nnd_axi_slave``
     - AXI4-Lite protocol, response registers, ``irq``
     - ``axi_clk``
   * - wrappers
     - ``nnd_sram_256x128``, ``nnd_sram_64x256``, ``nnd_clock_gate`` (ICG
       with test enable), ``nnd_reset_sync``
     -

The sizing parameter ``HIDDEN`` (H) is a parameter of the top. It was
planned at 4 and may be set from 3 to 5 after the first synthesis; the
choice and the cell count that decided it are recorded under Size below.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Macro
     - Count
     - Use and word layout
   * - fakeram_256x128
     - 4
     - Sample slots 0 and 1. Slot s uses ``u_sample_s_lo`` for words 0 to
       255 and ``u_sample_s_hi`` for words 256 to 460. Lane k of word w is
       position 10w+k, with A in bits 12k+5:12k and B in bits 12k+11:12k+6.
       Bits 127:120 are zero, and so are lanes 8 and 9 of word 460.
   * - fakeram_256x128
     - 2
     - Extrinsic frames, ``u_ext_0`` and ``u_ext_1``. Word w holds
       E[18w+k] in bits 6k+5:6k as it arrives in one ``ext_data`` beat.
       Bits 127:108 are zero.
   * - fakeram7_64x256
     - 1
     - Weight store ``u_weight_store``: 16 sets of four rows, laid out as
       the interface document's Weight sets section gives.

Every macro is single-ported and sits behind a wrapper, the only modules
that name the kit macros. From release 1.4 each wrapper also drives its
macro's clock pin from a clock gate of its own, enabled by the wrapper's
``ce``, so that the macro sees a clock edge only in the cycles that access
it (section Revision 1.4). The macros' Liberty views are typical only, so
their timing carries a 10% derate and every figure that rests on them is an
estimate. The kit ships the 64x256 as an empty stub and models the 256x128
with writes that OR into the old word, so the project has its own
simulation models of both in ``models/``.

A slot's two macros and the extrinsic pair are never read and written in
the same cycle: a slot is either CAPTURING (written) or FULL (read), and an
extrinsic frame is written by the decoder port and read by a pass only once
it is complete. The weight store serves the weight load first and AXI4-Lite
accesses between loads, each of which is a read-modify-write of one row.

Pipeline and latency
--------------------

The first LLR must come at most 20 cycles after a pass's first buffer read,
counted from the earlier of its first sample read and first extrinsic read.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - SRAM read and read word register
     - 2
   * - Window fill to position 4 (needed by h[1], hence y[0])
     - 5
   * - Layer one: products, sum per input, bias and rounding, shift and ReLU
     - 4 (never more than 7)
   * - Layer two: products, sum, rounding and saturation
     - 3
   * - y - E and saturation
     - 1
   * - LLR port register on the free clock
     - 1
   * - Total
     - 16, with 4 to spare

The datapath runs on a gated clock, while port registers never sit behind
a gate, so the LLR outputs take one more register on the free clock.

The weight load (four store reads) comes before the first buffer read and
costs no latency. Eight sustained passes must reach 36,864 LLRs in at most
37,236 cycles (0.99 LLR a cycle) counted from the first weight-store read,
which leaves 372 cycles for eight weight loads, eight pipeline fills and
seven drains, so the gap between one pass's last LLR and the next one's
first must stay under 46 cycles.

Clocks and resets
-----------------

``clk`` (909 ps, or 800 ps in the 1.25 GHz grade) and ``axi_clk`` (twice
``clk``'s period) come from one source outside the block, and ``axi_clk`` rises on every other ``clk`` edge. The crossing is
synchronous and timed by STA with no synchronizer. The divider is outside
the block, so the two clocks may reach their ports at different times. The
integration notes hold that offset to 20 ps in either direction, and the
constraints add it to the setup and hold uncertainty between the clocks
(47 ps and 28 ps).

Events cross by toggles. The slave flips a request toggle once for each
transfer it hands to ``nnd_regs``, which acts when the toggle differs from
its own copy, so a request held for two ``clk`` edges acts once.
``nnd_regs`` flips an acknowledge toggle in the cycle in which it carries a
transfer out, and holds the response data until the next acknowledge, so an
acknowledge on an odd ``clk`` edge is never missed by ``axi_clk``.

Each reset is synchronized in its own domain by ``nnd_reset_sync`` and used
as a synchronous reset. No flop has an asynchronous reset, because ASAP7's
scan flops have none. Datapath registers that valid bits qualify carry no
reset. The core synchronizer has six stages. Its second stage is an early
tap that resets the ``ext_ready`` register, stops ``nnd_regs`` from carrying
out transfers, and tells the slave, which then accepts nothing. The core
logic takes the sixth stage, so the slave sees the core reset at least one
``axi_clk`` cycle before the core logic does, and releases it no earlier.
A waiting weight-store write therefore can't land after the slave has
answered SLVERR. A clock gate's enable includes its domain's reset, so
every gated flop with a reset is clocked during reset.

The AXI synchronizer has two stages, so its output comes two edges after
the port. AXI wants ``bvalid`` and ``rvalid`` low during reset, and the
interface wants them and ``irq`` low from the first ``axi_clk`` edge of an
AXI reset, so these three registers are also cleared by ``axi_rst_n``
straight from the port. Only the assertion acts there. At the release the
synchronizer still clears them for two more edges, so their inputs don't
change with it. An assertion inside a register's setup and hold window can
leave it unresolved for part of a cycle while the master is in reset, and
it is low at the next edge either way. The constraints bound these wires
as they bound the synchronizer's, and sign-off lists the crossing with
that reason.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Notes
   * - ``func``
     - ``clk`` 909 ps, ``axi_clk`` 1,818 ps (800 and 1,600 ps in ``nnd_1250``)
     - ``scan_en`` held at 0
   * - ``shift``
     - both 10 ns
     - ``scan_en`` timed as an input, every port at 20% of the period

Scan
----

Every flop is swapped for its scan twin after the floorplan and stitched by
location after the first global placement into eight chains: chain 0 holds
the ``axi_clk`` flops and chains 1 to 7 the ``clk`` flops, so no chain
crosses a clock. No chain ends on a synchronizer's first stage. The clock
gates, the SRAM clock gates of release 1.4 included, take ``scan_en`` on
their test enable. ASAP7's scan flop has only an
inverting output, so the chains invert from flop to flop.

Power
-----

M1 and M2 carry the rails, M5 and M6 the straps, and M8 and M9 the block's
top grid with its supply pins. Signals route up to M7. The macros' M4
supply pins are reached from M5 straps over them. Static IR drop is held to
2% of the supply on each rail at the typical corner, with every 256x128
taken as active at 4 mW and the 64x256 at 2 mW (4.6 and 2.3 mW in the
1.25 GHz grade).

Floorplan
---------

The core is a rectangle 1.6 times as wide as it is tall, sized for 54%
starting utilization, counting the standard cells with every flop at its
scan twin's area and the macros (six 16.72 x 84 um and one 33.25 x 46.8 um,
9,983 um2 together). The plan estimate of about 6,500 um2 of cells gives a
core of about 221 x 138 um.

.. code-block:: text

    y=138 +------------------------------------------------------------------+
          | AXI slave, regs, sequencer            | layer one    |[E0]>ch<[E1]|
          |                                [W]    |  tap columns |            |
     y=84 |-------+-------------------------------|  A, B, E x 7 |  extrinsic |
          |   [S0]> ch0 <[S1]   [S2]> ch1 <[S3]   |              |------------|
          |   slot 0 capture    slot 1 capture    |  layer two,  | ext in <---|
          |   and read          and read          |  output      | llr out -->|
      y=0 +------------------------------------------------------------------+
         x=0 (clocks, resets)   fe_* at ch0, ch1

- The sample macros stand flush with the south edge in two facing pairs,
  the west one of each pair mirrored so that its pins face east. Each
  pair's 16 um channel holds that slot's capture assembly, read word
  register and serializer, and only a 12-bit position stream leaves it.
  The south-west corner stays free for the clock entry.
- The datapath takes the centre strip and the south-east corner. Layer one
  is laid out as 21 tap columns, each with its window register bits in
  order beside its H multipliers and their weight registers. Layer two and
  the output stage sit at the south-east, next to the ``llr_*`` pins.
- The extrinsic pair stands flush with the north and east edges around its
  own channel, E0 turned R180 and E1 mirrored about the x axis (MX), so
  that their clock pins sit at the channel mouth and not at the north
  edge. The ``ext_*`` pins sit on the east edge below it.
- The weight store sits at the north edge beside E0, R0, with its pins
  facing west into the tap columns and about 12 um of pin-escape room in
  front of it. It stacks on no other macro, so the floorplan also holds at
  H = 3, where the core is about 134 um tall.
- Pins: about 124 on the north edge (AXI4-Lite 106, ``irq``, scan 17), 118
  on the east edge, 26 on the south edge and 4 at the south-west corner.

The real core is smaller than this first estimate (see Size), so the row
of macros is packed:

- The two sample pairs stand back to back, and the weight store abuts E0.
  None of these sides carries pins.
- The clock-entry corner takes the width that is left, up to 16.2 um. The
  floorplan stops with an error below 5.4 um.
- The strip between the sample pairs and the weight store is too narrow
  for 21 columns, so the layer-one tap columns stand north of the sample
  macros, west of the weight store's pin escape. Layer two sits below the
  weight store.
- Macro halos of 1.08 um are keep-outs and placement blockages. The pin
  escape in front of the weight store and the clock-entry corner are soft
  blockages.

Clock tree
----------

Both clocks enter at the south-west corner. Insertion delay is held to
350 ps on ``clk`` and 420 ps on ``axi_clk``, with 80 ps of skew in each. The
budget is about 25 ps at the root, 85 ps of M6/M7 trunk to the datapath
centre, 45 ps for a clock gate and 150 ps for the last 120 um, about 305 ps.
Only the root segment is built by hand: one root buffer for each clock
is placed at the south-west corner, and the tree builder balances below
it with the wire RC of M5. The pipeline gate, which drives about 2,000
flops at H = 5, is cloned into ten regional copies of about 200 flops
each. Each SRAM's clock gate (a clock buffer up to release 1.3) stands
beside its clock pin on the register tree, fed from the nearby tree net
that clocks the pin 0 to 22 ps before the registers that write into it,
the gate's own delay included, because its 55 ps hold time is padded by
hold buffers for every picosecond that its clock comes late. Three buffers after the ``axi_clk`` root bring its registers
to the mean of ``clk``. Each clock's port registers
form one group whose arrivals stay within 40 ps of each other, because
sign-off holds them to 5% of the period around their mean, and
``axi_clk`` arrivals are balanced to ``clk``'s mean within 30 ps, so that
the crossing costs no hold buffering.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Left inside at 909 ps
   * - ``fe_*``
     - 320 ps input
     - about 540 ps after uncertainty and setup
   * - ``ext_*``, ``llr_*``
     - 410 ps input and output
     - about 450 ps
   * - ``s_axi_*``, ``irq``
     - 900 ps against ``axi_clk``
     - about 870 ps
   * - every port in ``shift``
     - 2,000 ps (20% of 10 ns)
     -

Every port is registered at its edge with no logic in front of the
register. All port budgets count from the mean clock arrival at the port
registers. Inputs are driven by a BUFx4 of the main Vt flavour (LVT) and
outputs load 10 fF.

Size
----

Trial synthesis (run 01) gave 14,896, 17,936 and 20,935 cells at H = 3, 4
and 5, under half the first estimate of about 50,000 at every size, with
every unit at full width. H = 5 comes nearest, so it is the design's size,
and the planned size is corrected to about 21,000 synthesized and 24,000
placed cells. The sign-off setting ``cells`` is 42,000, twice the corrected
figure, and its size check lets synthesis hold up to 1.5 times the setting.

With scan flops at their own area the cells take 3,375 um2, which with the
macros sizes the core at 54% to 199.15 x 124.20 um. The die adds a margin
of 2.16 um all round (the smallest common multiple of the row height, the
site and the M1 to M5 pitches), so it is 203.47 x 128.52 um, or
26,150 um2. The outline froze with the RTL, and the die area is a
sign-off goal of 26,000 to 26,151 um2.

Speed grades
------------

The block is built in two grades from one RTL, in the same outline, with
the same macros, pins, modes and port names. Each grade is a level with its
own sign-off configuration, build folder, layout and hand-off views. The
clock periods are set once, in the level's configuration, and the
constraints, the flow and the testbench read them from there.

.. list-table::
   :header-rows: 1

   * - Level
     - ``clk``
     - ``axi_clk``
     - Reader
     - Release
   * - ``nnd``
     - 909 ps
     - 1,818 ps
     - 2.2 GS/s
     - 1.0
   * - ``nnd_1250``
     - 800 ps
     - 1,600 ps
     - 2.5 GS/s
     - 1.1

The absolute targets are the same in both grades: 27 ps setup and 8 ps hold
uncertainty, the port budgets, 350 and 420 ps of insertion delay, 80 ps of
skew, SLVT at most 25% of the cells, 2% IR drop on each rail, and signals
up to M7. ``shift`` runs both clocks at 10 ns in both grades. The port
budgets are absolute, so every ``clk`` path loses 109 ps at 800 ps and
every ``axi_clk`` path 218 ps. A crossing path loses 109 ps, because its
setup edge pair is one ``clk`` period apart in both grades.

.. list-table:: Budgets inside the block
   :header-rows: 1

   * - Path
     - At 909 ps
     - At 800 ps
   * - ``clk`` register to register, less uncertainty
     - 882 ps
     - 773 ps
   * - ``axi_clk`` register to register
     - 1,791 ps
     - 1,573 ps
   * - Crossing, either way, less 47 ps
     - 862 ps
     - 753 ps
   * - ``fe_*`` inputs
     - about 540 ps
     - about 430 ps
   * - ``ext_*`` and ``llr_*``
     - about 450 ps
     - about 340 ps
   * - ``s_axi_*`` and ``irq``
     - about 870 ps
     - about 650 ps
   * - SRAM write (address, data, enables), less 55 ps setup
     - 827 ps
     - 718 ps
   * - SRAM read, after 240 ps clock to output
     - 642 ps
     - 533 ps

The SRAM views are typical only, so their arcs and their setup and hold
times carry a 10% derate in both grades. The macro's 50 ps setup time is
then 55 ps and its 218 ps clock to output 240 ps. Each SRAM is clocked 0 to
22 ps before its registers, which comes off a write path's budget. For IR
drop the 1.25 GHz grade takes every active 256x128 at 4.6 mW and the
64x256 at 2.3 mW, the 1.1 GHz estimates scaled by the clock ratio (1.136)
and rounded up.

Synthesis maps each grade to its own period, so the two netlists differ
while the RTL and every layout script are shared. The 1.25 GHz grade
closed on that mapping alone, with no stage added (run 12), so both grades
have the latency of the Pipeline and latency section: the first LLR 15
cycles after the first buffer read (12.0 ns at 800 ps), 4,608 cycles a
pass, and 37,015 cycles for eight passes (0.996 LLR a cycle).

Output limit
------------

The output limit of the interface specification (``COMMAND[14:10]``,
section Output limit) came to release 1.2 as ECO 1, an all-layer change of
both routed grades, and is base RTL from release 1.3 on. The plan of
release 1.2 (commit ``fb6a05a``) describes that ECO, its frozen items and
its goals.

- ``nnd_regs`` passes ``req_wdata[14:10]`` as ``command_limit``, with the
  other command fields. No register is added there.
- ``nnd_sequencer`` keeps the limit in each of the two queue entries
  (``queue_limit``, 10 flops) and loads ``pass_limit`` (5 flops, cleared by
  the core reset) at pass start, beside ``pass_set``.
- Layer two bounds ``y - E`` by ``upper`` and ``lower``, which are 31 and
  -32 with ``pass_limit`` = 0 and L and -L otherwise, in the stage of the
  saturation. ``llr_data`` stays the last register, so latency (15 cycles
  to the first LLR) and rate (4,608 cycles a pass) do not change.

The sign bit of ``llr_data`` keeps its function, since a bound never turns
a value's sign. On the release 1.1 layouts the ``llr_data`` endpoints had
+324.2 ps (909 ps) and +225.9 ps (800 ps) of setup slack at SS, and the
queue and pass registers at least +96.4 ps, so the bounds need no register
of their own.

ECO hooks
---------

A metal-only ECO can only use what the base netlist already has. The base
therefore keeps, as nets that synthesis may not absorb (``keep``), the
signals that a late change in the output stage or the register file would
tap:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Net
     - Function
   * - ``u_datapath.u_layer2.below_lower``
     - y - E below the lower bound (the saturation's first decision)
   * - ``u_datapath.u_layer2.above_upper``
     - y - E above the upper bound
   * - ``u_regs.{id,ctrl,status,cause,irq_enable,sectors,passes}_read``
     - read select of each readable register
   * - ``u_regs.{ctrl,cause,irq_enable,command}_write``
     - write select of each writable register; ``cause_write`` is the
       ``CAUSE`` clear strobe

The hooks are the outputs of gates that the logic needs anyway, so no cell
is added for them. The read data of the register file is built as an OR of
the selected registers, so that each select is one net. ``make hook-cost``
synthesizes the same RTL again with the keep attributes ignored:

.. list-table::
   :header-rows: 1

   * - Grade
     - Cells with keeps
     - Cells without
     - Area with (um2)
     - Area without (um2)
   * - ``nnd`` (909 ps)
     - 21,180
     - 21,286
     - 12,866.5
     - 12,874.6
   * - ``nnd_1250`` (800 ps)
     - 22,082
     - 22,022
     - 12,950.7
     - 12,943.1

The differences (-106 and +60 cells, under 0.1% of area) are synthesis
choices around the kept nets, not cells for them. The figures are from
``make hook-cost`` on commit ``24a182c``.

Spare cells
-----------

Both grades carry groups of spare cells, so that a later functional fix of a
few dozen gates can be made in the metal layers alone. Each group is
created after global placement, in the stage ``4_spares`` between global
placement and the scan stitch. Its cells are fixed and named
``spare_<group>_<kind>_<index>``, and its tie nets
``spare_<group>_low`` and ``spare_<group>_high``.

Group mix
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs on
   * - ``flop``
     - SDFHx1
     - 2
     - D on tie-low, SE on ``scan_en``, SI from the stitch
   * - ``inv``
     - INVx1
     - 2
     - tie-low
   * - ``buf``
     - BUFx2
     - 1
     - tie-low
   * - ``nand2``
     - NAND2x1
     - 2
     - tie-low
   * - ``nor2``
     - NOR2x1
     - 2
     - tie-high
   * - ``and2``
     - AND2x2
     - 1
     - tie-low
   * - ``or2``
     - OR2x2
     - 1
     - tie-high
   * - ``ao22``
     - AO22x1
     - 1
     - tie-low
   * - ``oai21``
     - OAI21x1
     - 1
     - tie-high
   * - ``xor2``
     - XOR2x1
     - 1
     - tie-low
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1
     - 1 each
     -

A group of 16 cells covers the gates of a small fix (inversion, a two-input
function, an and-or or or-and-invert term, a compare bit and two
registers), and the tie cells give the constants that a spare gate needs
when it is used as a smaller function.

Every cell is RVT. In the ``nnd`` build without spares, 72% of the placed
cells and 94% of the flops are RVT, so a spare that joins a path times like
the cells around it, and it leaks less than LVT while it waits. The drive is
x1 where the kit has an x1 cell. BUFx2, AND2x2 and OR2x2 are the smallest of
their functions outside the DONT_USE list. The flop is SDFHx1, the scan flop
of the flow. The mix and flavour follow the design's cells and are not
chosen for any particular fix.

The gates and tie cells are dont_touch, and so are the tie nets. NOR2, OR2
and OAI21 inputs go to the tie-high net, all other inputs to the tie-low
net, which splits the load of each group about 2 to 1. Gate outputs have no
net.

Grid
~~~~

The core (199.15 x 124.20 um) is cut into 8 x 5 tiles of 24.89 x 24.84 um,
the nearest whole division to a 25 um pitch, and each tile into 2 x 2
quarters of 12.45 x 12.42 um. A group stands at the centre of each tile, or,
where a quarter's centre lies in a fine region, at the centres of that
tile's quarters in the region instead.

The fine regions are where functional fixes land: ``u_sequencer``,
``u_regs``, ``u_axi*`` and the output registers ``u_datapath.u_layer2.llr_*``.
Each is the box of the middle half of the unit's registers in each axis
(25th to 75th percentile) at global placement, widened by half a quarter so
that even the eight output registers get one fine group.

Each group is anchored at the nearest place to its grid point, within a
quarter of the pitch in each axis, where a 2.7 x 2.7 um box is clear of
every excluded area. A point without such a place gets no group. The cells
then take the free legal sites nearest the anchor, flops first.

Where a tile's fine quarters lie in one corner of it, the rest of the tile,
or a neighbour whose centre had no room, can be left farther from a group
than the floorplan check allows (three quarters of the local pitch along
each axis, below). The stage therefore samples the free points as the check
does and, for the first point without cover (with 0.5 um to spare), brings
back the nearest tile centre within reach that holds no group and was not
tried, anchored as above and at least half the fine pitch and 1.5 um from
every other anchor. It samples again until every point is covered or has no
such centre left. The 1.25 GHz grade of revision 1.4 first left three
points of the tile east of the sequencer 19.9 to 20.1 um from a group
(limit 18.7 um), because only one fine quarter of that tile falls in the
output registers' region and the centre of the tile north of it has no
room. The cover step adds the centres of that tile and of the one west of
it (24 groups in place of 22). The 1.1 GHz grade needs no cover group, and
its spare cells are those of the grid alone.

Excluded areas
~~~~~~~~~~~~~~

All of these are found in the database by the stage, and again in the DEF
by the floorplan check:

- the placement blockages of the floorplan: the macro halos (1.08 um), the
  pin escape in front of the weight store and the clock entry corner
- the pin side of every macro, the edge that most of its signal pins touch,
  to the depth of the weight store's escape (12 um). The sample and
  extrinsic channels, 16 um between facing pin sides, therefore hold no
  spares.
- a 4.32 um square (one strap pitch) inside the core edge in front of every
  signal port, for its port buffer and first wires
- the bit-slice columns, each the box of its slot registers widened by one
  site on each side for the nudges of later steps

Count
~~~~~

The plan asks for about 1.5% of the placed cells. The base figure is taken
from the final DEF of each grade built by the flow without the spare stage
(taps, fill and macros left out), and the groups from the same flow with
it. With the middle-half regions, the grid gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells without spares
     - Groups (coarse, fine)
     - Spare cells
     - Share
     - Flops (on ``axi_clk``)
   * - ``nnd``
     - 23,978
     - 22 (17, 5)
     - 352
     - 1.47%
     - 44 (2)
   * - ``nnd_1250``
     - 25,423
     - 23 (17, 6)
     - 368
     - 1.45%
     - 46 (4)

The first trial took the 10th to 90th percentile for the fine regions and
gave 29 groups (1.94%) at ``nnd``, so the regions were narrowed to the
middle half.

Revision 1.4 places again: 24 groups (18 coarse, 6 fine; 384 cells,
48 flops, 4 on ``axi_clk``) at ``nnd`` and 24 groups (19 coarse, two of
them added for cover, and 5 fine; 384 cells, 48 flops, 4 on ``axi_clk``)
at ``nnd_1250``, 1.58% and 1.54% of the other placed cells of the final
layouts by the floorplan check. Chain 0 then holds 97 flops and chains 1 to 7 hold 582
or 583 in both grades.

Flops and scan
~~~~~~~~~~~~~~

The spare flops are created before the stitch with CLK on the ``clk`` port
net, or on ``axi_clk`` for the groups inside the AXI slave's region, because
the stitch sorts flops by the clock port behind their clock net. They are
fixed but not dont_touch, because the tree builder refuses a dont_touch
sink. The stitch puts them into the chains with every other flop, so chain
0 holds the ``axi_clk`` spares and chains 1 to 7 stay equal (stitch reports
of the builds with and without spares):

.. list-table::
   :header-rows: 1

   * - Level
     - Chain 0
     - Chains 1 to 7, each
     - Without spares
   * - ``nnd``
     - 95
     - 582
     - 93 and 576
   * - ``nnd_1250``
     - 97
     - 582
     - 93 and 576

Pin reach
~~~~~~~~~

Each M1 shape of an open gate output gets an M2 routing blockage of its own
size, kept in the database and the DEF through routing, so that no base
wire covers the pin and the router of a later ECO can still reach it. After
detailed routing the route stage looks for any signal wire or V1 or V2 via
over these shapes, writes the count to ``reports/8_spare_pins.txt`` and
stops on any. Both grades have none (264 open outputs at ``nnd``, 276 at
``nnd_1250``).

Floorplan check
~~~~~~~~~~~~~~~

The floorplan check finds the groups by name and checks that:

- every group holds the mix above as RVT or LVT cells at x1 or x2, fixed,
  within 10 um of its centre
- the number of groups is within a quarter of 1.5% of the other placed
  cells divided by 16
- no spare cell enters an excluded area
- every gate input is on a tie net of its own group, every gate output is
  open and under M2 blockages, and every flop is clocked from ``clk`` or
  ``axi_clk``, with SE on ``scan_en`` and D on its group's tie
- every free point of the rows, sampled every 2.16 um on every eighth row,
  has a group within three quarters of the local pitch along each axis
  (18.7 um, or 9.3 um in the fine regions), and no two groups are closer
  than half the fine pitch

A design whose count calls for no group, such as the small test
floorplans, is judged on the count alone. The bad input
``spares_group_missing`` takes the south-west group out of the placed
design, and the check must report the hole that it leaves. On the routed
layouts the farthest free point is 14.0 um (``nnd``) and 15.0 um
(``nnd_1250``) from a group, and 8.0 um in the fine regions of both.

Utilization
~~~~~~~~~~~

The starting utilization is counted on the design after the scan swap,
which holds no spares, and the final one with them. The spares add
42.3 um2 (0.17 points) at ``nnd`` and 44.3 um2 (0.18 points) at
``nnd_1250``.

ECO 2: clipped LLRs (release 1.3)
---------------------------------

This section describes the metal-only change of release 1.3, whose scripts
and patches are those of commit ``095c7d9``. From release 1.4 the change
is part of the RTL (section Revision 1.4), and the ECO levels and their
scripts are no longer in the head. A later metal-only ECO starts from
those scripts.

ECO 2 adds ``CAUSE[6]`` ``LLR_CLIPPED`` and ``IRQ_ENABLE[6]`` of the
interface specification (section Clipped LLRs) to both grades of release
1.3 as a metal-only change of each routed layout, built from its spare
cells alone. The levels are ``nnd_eco2`` on ``nnd`` and ``nnd_1250_eco2``
on ``nnd_1250``. rtl/, tb/ and model/ stay as released, and the changes
are the patches ``eco/llr_clipped_*.patch``, which make applies to a copy
in ``build/eco2``.

Added logic
~~~~~~~~~~~

- Layer two registers ``llr_bounded`` (either saturation decision, beside
  ``llr_data``) and a pass flag ``pass_clipped``, set by each bounded LLR
  and cleared at the pass's last LLR and by the core reset.
- The register file gains ``cause[6]``, set on the edge of ``PASS_DONE``
  when the pass flag or the last LLR was bounded, and ``irq_enable[6]``.
  Bit 6 joins the read data of ``CAUSE`` and ``IRQ_ENABLE`` and the
  interrupt term. The patch keeps ``cause_clear`` as a named net, so that
  the clear reads the ``CAUSE`` clear strobe.

Four flops and 29 spare gates on each grade in the fifth attempt,
against the estimate of four flops and 15 gates. The spare flops give
only QN and the new layer-two registers sit behind a clock gate, so the
cone needs five or six inverters and the enable as a multiplexer.

ECO steps
~~~~~~~~~

#. Synthesis of the patched copy through the project's synthesis script.
#. Both netlists are simulated on 20,480 patterns of every register
   output and input port, drawn at rates from 1/32 to 31/32. Registers
   whose next state differs, and new ones, are changed. A changed register
   whose next state only gains ones keeps its old D net, or-ed with small
   terms (``ack_rdata[6]`` and ``irq_level``).
#. Each cone is cut at base nets of the same function, or of the
   complement. The patterns only propose a cut: it is taken once the SMT
   solver z3 proves the two nets equal for every value of the registers
   and ports, with a fixed resource limit so that a run repeats; an
   undecided query is no proof. A base net of the same name (a hook) is
   tried first, then nets not routed on M6 and above, then those fewest
   gates from the registers. Each or-ed term is proved the same way, for
   each setting of the new registers. ``tests/test_eco_cones.py`` fails
   when a refuted query is taken as a proof.
#. The cone is synthesized again with only the spare types INV, BUF,
   NAND2, NOR2, AND2, OR2, AO22 and OAI21 allowed, and with each cut's
   arrival in the base as its input delay, so that the late cuts
   (``cause_write`` at 706 ps, the old ``ack_rdata[6]`` D at 827 ps, both
   at 800 ps) come next to the registers. Without AND2 and OR2 the 800 ps
   cone needed three AO22 near the register file, which has one group
   within reach, and its ``cause[6]`` path ran through four gates after
   ``cause_write``.
#. Each gate is bound to a free spare of its type, and each new register
   to a spare flop on its clock. An inverter may also take a free NAND2 or
   NOR2 with both inputs joined. A net's length is its spanning tree over
   routing distances: below M6 the horizontal layers M2 and M4 are blocked
   over the macros, so a wire crosses a macro's span only upright on M5
   and goes round it otherwise (``tests/test_eco_bind.py``). The binding
   weighs a picosecond of estimated lateness as 200 um of wire, and a net
   as 3 ps a micron, a figure taken from the routed 800 ps patch. Spares
   with a pin under another net are left out.
#. The edit clears dont_touch on the used spares, moves their inputs from
   the tie nets to the cone's nets, and removes the M2 blockages over
   their outputs. A held net over a chosen pin stops the edit, except a
   tie or scan net of the spare groups, which is routed again.
#. The new paths are projected before routing at SS and FF, with the
   base's extracted wires and the patch's wires estimated from pin boxes
   (``reports/eco2_projection.txt``).
#. Only the edit's nets are routed, on M2 to M5, in a scratch session
   that holds every other net as special wires, and spliced into the DEF.
   A net that only gained pins and has wires on M6 and above keeps them
   and gets a branch from its nearest old load pin; where the router finds
   no access to that pin, the route runs again with it barred.
#. Repair: the routed patch is timed at SS on extracted wires, and each
   patch net over the slew limit gets a free spare BUFx2 beside its
   driver, which takes its loads (``reports/eco2_buffers.txt``). The
   changed nets are routed as before. A base net that the patch branches
   is not buffered.
#. The whole design is timed at SS and FF on extracted wires, and what is
   left is written to ``reports/13_repair_misses.txt`` for sign-off to
   judge.

Frozen items and goals
~~~~~~~~~~~~~~~~~~~~~~

Ports, pins, pin order, the outline, the placement and masters of every
start cell (fill included), the clock tree, and the wires and vias of M6
to M9 and V5 to V9 stay as released. The goals were set from the edit
lists before the first layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Edit list (909 / 800 ps)
     - Goal
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 77 / 94, of which 18 / 22 are tie and scan nets of the used groups
     - at most 120

Results of the fifth attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nnd_eco2``
     - ``nnd_1250_eco2``
   * - Cone: gates, cuts, proofs (proved / refuted)
     - 9, 21, 19 / 6
     - 8, 21, 16 / 13
   * - Spares used (INV, NAND2, NOR2, AND2, OR2, AO22, OAI21, flops)
     - 6, 2, 3, 4, 7, 4, 3, 4
     - 5, 3, 3, 6, 7, 4, 1, 4
   * - Spare buffers added by the repair
     - none
     - none
   * - Projected setup slack of the new paths at SS
     - +84.2 ps
     - +6.4 ps
   * - Setup at SS after the repair (project's timing)
     - +21.3 ps
     - -7.4 ps
   * - Setup and hold by sign-off
     - +27.6 ps, +2.4 ps
     - +8.5 ps, +5.2 ps
   * - Slew over 320 ps by sign-off
     - none
     - none
   * - Nets rerouted (goal at most 120)
     - 67
     - 66

The hooks and the changed registers of the register file stand in the
channel between the sample stores ``u_sample_1_lo`` and ``u_sample_1_hi``
(x 84 to 100 um), whose pin escapes hold no spare group. Up to the fourth
attempt the binding measured half perimeters and put the ``cause[6]``
and read-data logic east of ``u_sample_1_hi``, 23 um from the hooks on
paper, but the router had to go round the macro's north end, where the
weight store leaves a gap of 2 um, and ``cause_read`` ran 142 um. With
routing distances the cone's channel end goes to the groups north of the
channel (x 95, y 96 and 120), and the layer-two end stays east of the
macro. The project's timing reads the 800 ps grade 16 ps below sign-off,
as in the fourth attempt, where it read -101.3 ps against -80.7 ps. The run record of ECO 2
lists the five attempts.

Revision 1.4: SRAM clock gating
-------------------------------

Release 1.4 rebuilds both grades from the RTL of release 1.3 with two
changes: ECO 2 is folded into the RTL (``CAUSE[6]`` ``LLR_CLIPPED`` and
``IRQ_ENABLE[6]`` are base registers, with the hooks kept as named nets and
the spare groups as in release 1.3), and each SRAM's clock is gated by its
own accesses. Limits, outline, macros, pins, modes, chains, slices and the
clock tree's insertion and skew rules are those of release 1.3. The bench is
release 1.3's with the ECO 2 checks and does not change.

Why
~~~

Sign-off's power is the views' power on the workload plus the
specification's active power of each macro (4 mW for each 256x128 and 2 mW
for the 64x256; 4.6 and 2.3 mW at 1.25 GHz), which is fixed. On the folded
RTL before gating, 21.6 of the 59.7 mW at 1.1 GHz was the macros' own view
power, almost all of it the clock pin's internal energy of 1.345 pJ on each
edge, charged on every ``clk`` cycle because the macro clocks ran free,
while each macro's ``ce`` is high in at most 3.8% of the workload's cycles.

SRAM clock gates
~~~~~~~~~~~~~~~~

- Each wrapper (``nnd_sram_256x128``, ``nnd_sram_64x256``) drives its
  macro's ``clk`` from its own ``nnd_clock_gate``, enabled by the wrapper's
  ``ce``. The macro sees an edge exactly in the cycles that access it, with
  the same inputs and ``ce`` at that edge as before. Every ``ce`` is a
  decode of registered state (``low_ce`` and ``high_ce`` in the sample
  read, ``ce[f]`` in the extrinsic buffer, ``store_ce`` in the weight
  store), and the gate's latch holds it through the high phase.
- The test enable is ``scan_en``, as on the other gates, so that shift
  clocks the macros freely. No macro is in a chain.
- ``nnd_clock_gate`` takes a drive parameter (the kit's gates of drive 2 to
  5); the pipeline gates keep drive 2 and the wrappers give drive 5. At SS
  into 30 fF the kit's tables give about 61 ps with drive 5 and 97 ps with
  drive 2, against 51 to 69 ps for the BUFx8 and BUFx4 that stood before
  each pin in release 1.3.
- The clock-tree script finds the gates as the drivers of the SRAM clock
  pins, takes their clock inputs off before the tree, and after it places
  each gate beside its pin in place of release 1.3's buffer. Each gate is
  then fed from the free-tree net that puts the pin 0 to 22 ps before the
  mean of the registers that write into the SRAM, the gate's own delay
  included. The search tries the nets within 80 um with the kit's gates of
  drive 3 to 5, the wrapper's drive first, and aims 14 ps early, since the
  pins came about 3 ps later after routing than the estimate gave on the
  first gated layouts. The drive chosen is in the tree step's log.
- The gate checks its enable at its own clock pin, one gate delay ahead of
  the macro, against the gate's setup. The budget is the period less the
  early feed, the gate's delay and setup, and 27 ps of uncertainty.

Checks
~~~~~~

``make reports`` (``scripts/report_clocks.tcl``) checks each SRAM on the
routed layout: the clock pin's arrival 0 to 22 ps before its writers' mean
at SS, its transition at SS inside the macro view's clock-slew tables (9 to
227 ps), since sign-off's clock slew limit does not cover macro pins, the
gate's enable setup at SS and hold at FF, and the SRAM input hold at FF. A
gate made 150 ps slow fails it (``make test-backend-checks``). The placed
netlist is proved against the RTL (``make equiv-placed``), the four-state
reset check and the scan shift through every chain run as before, and
sign-off's ``crossings``, ``gatesim`` and ``equiv`` judge the final
netlist.

Power goals
~~~~~~~~~~~

``power_mw`` at most 42.0 mW at 1.1 GHz and 48.0 mW at 1.25 GHz, as goals
in each grade's own configuration, since they are the revision's targets
and not the specification's limits. The estimate from the summed ``ce``
duty of 0.195 over the seven macros was about 39.4 and 45.3 mW.

Other consumers
~~~~~~~~~~~~~~~

After the SRAM gates, the ranking of sign-off's ``power/instances.tsv``
(``scripts/power_table.py``) at 1.1 GHz is, beside the macros'
specification power of 26 mW:

- The layer-one registers (1,592 flops, 3.0 mW), layer two and the window
  (0.7 mW). They sit behind the pipeline gate, and the workload keeps the
  datapath busy: eight passes of 4,608 LLRs in 37,015 cycles, 0.996 LLRs a
  cycle. A gate there saves nothing.
- The clock tree, 2.1 mW, which feeds those registers.
- The macros' remaining view power, 1.5 mW, of which 0.9 mW is their
  leakage.
- Free-running registers. The largest that the workload rarely loads is
  ``u_weights.row_write`` (256 flops, 0.34 mW), loaded only in the weight
  store's read-modify-write state, whose accesses come between weight loads
  and not in the workload's passes. A gate there would save about 0.3 mW
  (under 1%), against a gate's own 1 uW. The sample and extrinsic word
  shifters (0.55 mW) shift in every cycle of a pass, and
  ``u_ext_buffer.ext_data_q`` (0.14 mW) takes the port every cycle, so its
  gate would change its function between beats.

No further gate is made in this revision: both goals are met with the SRAM
gates alone, and the one worthwhile candidate, ``row_write``, would gain
about 0.3 mW. It stays listed as an option for a later revision.

Revision 1.5: fixed pin map
---------------------------

Up to release 1.4 the floorplan gave each interface a stretch of edge and
left the place of each pin inside it to the pin placer, which set it from
the netlist. Bus bits then lay out of order, and the places changed with
every netlist and differed between the grades. From revision 1.5 every
signal pin and both supplies' straps have one fixed place, the same in
both grades, in the pin map ``flow/pin_map.tsv``. The floorplan script
places each pin from it with ``place_pin``, and the PDN script takes the
M8 and M9 straps' width, pitch and offset from it. The map is written by
``scripts/pin_map.py`` from the rules below. Limits, outline, macros,
modes, spare rules and the power goals of release 1.4 are unchanged, and
so is the RTL.

Pitch
~~~~~

The tightest stretch is the east edge below the extrinsic pair, which
must hold the 110 ``ext_*`` pins in 28.2 um (y 14.16 to 42.36 um), so at
most 0.256 um a pin. We take 0.24 um, five M4 or M5 tracks of 0.048 um,
on every edge:

- It is the widest whole number of tracks that fits the east stretch with
  a gap left at each end.
- The chip's router gets four free tracks between two pins, enough to
  bring a wire to each pin on its own track and to drop a via beside it
  without reaching the next pin's wire.
- On the north and south edges a pin every fifth track stays clear of the
  core grid's M5 straps. They are 0.12 um wide every 2.16 um (45 tracks),
  from x = 3.24 um, and each blocks tracks 21 to 24 of its 45. Pins sit
  on tracks whose number is a multiple of five, so every pin's wire can
  run straight into the core on M5.
- It keeps each bus short, close to its port registers.

Pins take the least size of their layer, 0.024 um across and 0.084 um
deep (the layer's least area is 0.002 um2), and touch the die edge. Pin
centres sit on the track grid, x = 0.012 + 0.24 n um on M5 and
y = 0.012 + 0.24 n um on M4. Interfaces are four empty slots apart
(1.2 um between their nearest pins), and the AXI channels and the two
scan buses one empty slot apart.

Order
~~~~~

Each interface keeps the stretch that the floorplan gave it up to release
1.4, and its port registers stand against its pins (every port is
registered at the edge).

.. list-table::
   :header-rows: 1

   * - Edge and stretch (um)
     - Pins, in order
     - Reason
   * - South, clock corner, x 2.16 to 18.36
     - ``clk``, ``rst_n``, gap, ``axi_clk``, ``axi_rst_n`` (x 15.13 to
       16.81)
     - Each clock beside its reset, at the east end of the corner, next
       to the root buffers and the core
   * - South, slot 0 channel mouth, x 35.08 to 51.08
     - ``fe_valid``, ``fe_data[0]`` to ``[11]`` eastwards (x 41.77 to
       44.65)
     - The even position's field, A0 then B0, centred on the mouth
   * - South, slot 1 channel mouth, x 84.52 to 100.52
     - ``fe_sector_start``, ``fe_data[12]`` to ``[23]`` eastwards (x 91.21
       to 94.09)
     - The same for the odd position, A1 then B1
   * - East, y 2.16 to 14.16
     - ``llr_data[0]`` to ``[5]`` northwards, ``llr_last``, ``llr_valid``
       (y 7.45 to 9.13)
     - Output stage at the south-east corner; centred on the stretch
   * - East, y 14.16 to 42.36
     - ``ext_data[0]`` to ``[107]`` northwards, ``ext_ready``,
       ``ext_valid`` (y 15.37 to 41.53)
     - Both extrinsic macros are flipped, so their data pins run from
       ``wd_in[107]`` at the bottom (56.4 um) up to ``wd_in[0]``. Bit 107
       is the top pin, next to the lowest data pin of the nearer macro E1,
       and the handshake faces the macros' control pins at the channel
       mouth
   * - North, x 2.16 to 106.62 (west of the weight store's pin escape)
     - ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``,
       gap, ``irq``, gap, read address, write address, write response,
       read data, write data channels (x 73.21 to 105.85)
     - The register file and AXI slave sit at the east end of the stretch,
       so the bus ends there, with the write data channel last, beside
       the weight store that it also feeds. Each channel has its valid and
       ready on the west and its payload from bit 0 eastwards, the unused
       address bits 0 and 1 included. Scan is timed at 10 ns and takes
       the west end

Supply pins
~~~~~~~~~~~

The M8 (horizontal) and M9 (vertical) straps are the block's supply pins,
0.64 um wide every 17.28 um over the core, with VSS first and VDD 8.64 um
after it. The map gives one row for each net and layer:

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - First centre (um)
     - Pitch (um)
     - Width (um)
     - Straps
   * - VSS
     - M8
     - y 6.48
     - 17.28
     - 0.64
     - 7
   * - VDD
     - M8
     - y 15.12
     - 17.28
     - 0.64
     - 7
   * - VSS
     - M9
     - x 6.48
     - 17.28
     - 0.64
     - 12
   * - VDD
     - M9
     - x 15.12
     - 17.28
     - 0.64
     - 11

Checks
~~~~~~

- ``make check-floorplan`` runs ``scripts/check_pins.tcl`` after the
  floorplan check, on the placed design in CI and on each final layout in
  ``make signoff``. It holds every signal pin to its map row (layer,
  centre, size, and the edge it touches), every port to having a row, and
  every strap to its net's row (layer, width, count, centres within
  1 nm of offset plus a whole number of pitches, and a length across the
  core). ``make test-layout-checks`` shows it failing on a pin moved one
  slot and on a strap moved one M9 track.
- The hand-off read-back compares each grade's LEF pins and straps with
  the map in the same way, and ``make test-backend-checks`` shows it
  failing on a LEF with one pin moved one slot.
- ``make ports`` gives the worst setup slack at SS and hold slack at FF of
  each interface's port paths, for the run records.
