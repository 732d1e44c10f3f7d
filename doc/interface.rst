Muscadine-NND interface
=======================

The block ``nnd`` takes the reader A and B samples of a sector from the
front end, holds two sectors, and runs passes of the detector over them on
command. Each pass reads one captured sector and, except on a first
iteration, one frame of decoder extrinsics, and emits 4,608 refined LLRs on
consecutive ``clk`` cycles. Software drives the block through AXI4-Lite.

All values on the data ports are 6-bit two's complement. Bit position ``n``
of a sector runs from 0 to 4607.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 8 54

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     -
     - SW
     - Core clock, 909 ps (1.1 GHz), or 800 ps (1.25 GHz) in ``nnd_1250``
   * - ``axi_clk``
     - in
     -
     - SW
     - AXI4-Lite clock, twice ``clk``'s period (1,818 or 1,600 ps), divided
       from ``clk`` outside the block;
       its rising edges coincide with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - async
     - SW
     - Core reset, active low
   * - ``axi_rst_n``
     - in
     - async
     - SW
     - AXI4-Lite reset, active low
   * - ``fe_valid``
     - in
     - ``clk``
     - S
     - Front-end beat valid
   * - ``fe_sector_start``
     - in
     - ``clk``
     - S
     - With ``fe_valid``: this beat is the first of a sector
   * - ``fe_data[23:0]``
     - in
     - ``clk``
     - S
     - Two positions: A0 in [5:0], B0 in [11:6], A1 in [17:12], B1 in [23:18]
   * - ``ext_valid``
     - in
     - ``clk``
     - E
     - Extrinsic beat valid
   * - ``ext_ready``
     - out
     - ``clk``
     - E
     - Extrinsic beat accepted at a rising edge where both are high
   * - ``ext_data[107:0]``
     - in
     - ``clk``
     - E
     - 18 extrinsics, E[18w+k] in bits [6k+5:6k] of beat w of a frame
   * - ``llr_valid``
     - out
     - ``clk``
     - E
     - Refined LLR valid
   * - ``llr_last``
     - out
     - ``clk``
     - E
     - With ``llr_valid``: position 4607 of the pass
   * - ``llr_data[5:0]``
     - out
     - ``clk``
     - E
     - Refined LLR
   * - ``s_axi_*``
     - in/out
     - ``axi_clk``
     - N
     - AXI4-Lite slave, 12-bit byte addresses, 32-bit data, no PROT
   * - ``irq``
     - out
     - ``axi_clk``
     - N
     - Interrupt, active high level
   * - ``scan_en``
     - in
     - ``clk``
     - N
     - Scan shift enable, low in functional operation
   * - ``scan_in[7:0]``
     - in
     - see text
     - N
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - see text
     - N
     - Scan chain outputs

Every input is registered at its edge of the block and every output comes
straight from a register. Budgets at the ports are given in the plan.

Front-end port
--------------

A sector is 2,304 beats. Beat ``i`` carries positions ``2i`` and ``2i+1``.
The beat with ``fe_sector_start`` high is beat 0. Beats need not be on
consecutive cycles. A cycle with ``fe_valid`` low carries nothing, and
``fe_sector_start`` is ignored without ``fe_valid``.

Each sample slot (0 and 1) is FREE, CAPTURING or FULL. A sector start takes
the lowest FREE slot and makes it CAPTURING. The slot is FULL after its
2,304th beat. A beat's effect on the slot states, ``CAUSE`` and ``SECTORS``
shows from the ``clk`` edge after the one that takes it. Beats after that
and before the next sector start are ignored.

Extrinsic port
--------------

The decoder sends frames of 256 beats in the order in which passes will use
them. The block holds two frames. A frame is complete, and counted in
``STATUS[7:6]``, from the ``clk`` edge after its 256th beat.
``ext_ready`` is high when the extrinsic enable (``CTRL.EXT_ENABLE``) is set,
the core is out of reset and fewer than 512 beats are held, that is, fewer
than two complete frames, and follows a change of these conditions by the
next ``clk`` edge. A frame is held from its first beat until the end of the
pass that reads it. When an edge at which ``ext_ready`` is high takes no
beat and leaves 511 held, ``ext_ready`` may be low for the next cycle,
which loses no beat and no rate. Frames carry no marker, so the decoder's
sender must be reset with ``rst_n`` and must start each frame at its beat 0.

LLR port
--------

A pass drives ``llr_valid`` high for exactly 4,608 consecutive cycles, with
``llr_data`` the LLR of positions 0 to 4607 in order, and ``llr_last`` with
position 4607. There is no backpressure. ``llr_valid`` and ``llr_last`` are
low at every other time, and are never unknown once the core has been reset.

AXI4-Lite port
--------------

The slave serves one transfer at a time. It raises ``awready`` and
``wready`` together for one cycle when it can take a write and both
``awvalid`` and ``wvalid`` are high, and ``arready`` for one cycle when it
can take a read. A write and a read that are both valid in the same cycle
are served write first. An address or data phase alone is not taken, and a
valid read is served meanwhile. Address bits 1:0 are ignored.
``bresp`` and ``rresp`` are OKAY (0) or SLVERR (2). A read answered SLVERR
returns 0. The response of a transfer is offered within 64 ``axi_clk``
cycles of its acceptance, weight-store accesses included. ``awready``,
``wready`` and ``arready`` stay low while a transfer or its response is
pending, while the AXI reset is active, and while the slave sees the core
in reset. A write with both valids, or a read, is taken within 2
``axi_clk`` cycles once no transfer or response is pending and the slave
sees neither reset.

Registers
---------

Byte addresses. Reserved bits read 0 and ignore writes. Register writes
use byte lane 0 only when ``wstrb[0]`` is set, except ``COMMAND``, which acts
on every write and takes all its fields from ``wdata``, whatever ``wstrb``.
Every register resets with the core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:8] 0x4E4E44, [3:0] the build's ``HIDDEN``
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``EXT_ENABLE``: allows ``ext_ready``
   * - 0x008
     - ``STATUS``
     - RO
     - [1:0] slot 0 state, [3:2] slot 1 state (0 FREE, 1 CAPTURING,
       2 FULL), [5:4] command queue depth (0 to 2), [7:6] complete
       extrinsic frames held (0 to 2), [8] a pass is active (from its weight
       load until its last LLR), [9] a weight load is in progress (at most 7
       ``clk`` cycles from the pass start)
   * - 0x00C
     - ``CAUSE``
     - RW1C
     - [0] ``PASS_DONE``, [1] ``SECTOR_FULL``, [2] ``SECTOR_DROPPED``,
       [3] ``SECTOR_ABORTED``, [4] ``QUEUE_OVERFLOW``,
       [5] ``WEIGHT_CONFLICT``, [6] ``LLR_CLIPPED``.
       Writing 1 clears a bit. A bit that is set and cleared in the same
       cycle stays set.
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - [6:0] as ``CAUSE``; ``irq`` is high
       while ``CAUSE & IRQ_ENABLE`` is not zero, and follows a change of
       either within 4 ``clk`` cycles
   * - 0x014
     - ``COMMAND``
     - WO
     - [0] ``SLOT``, [7:4] ``SET`` (weight set), [8] ``FIRST`` (first
       iteration), [9] ``RELEASE`` (free the slot after the pass),
       [14:10] ``LIMIT`` (output LLR limit of the pass, 0 for none).
       Reads 0.
   * - 0x018
     - ``SECTORS``
     - RO
     - [15:0] sectors dropped, [31:16] sectors aborted; both saturate at
       65,535
   * - 0x01C
     - ``PASSES``
     - RO
     - Passes completed, wrapping at 2^32
   * - 0x800 to 0xFFF
     - ``WEIGHTS``
     - RW
     - Weight store, row ``addr[10:5]``, word ``addr[4:2]``; word j holds
       bits [32j+31:32j] of the row. Byte strobes are honoured.

Any other address answers SLVERR, reads 0 and has no effect. Writes to
read-only registers are ignored with OKAY.

``CAUSE`` bits are set by these events:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Bit
     - Set when
   * - ``PASS_DONE``
     - a pass emits ``llr_last``
   * - ``SECTOR_FULL``
     - a slot becomes FULL
   * - ``SECTOR_DROPPED``
     - a sector start finds no FREE slot
   * - ``SECTOR_ABORTED``
     - a sector start arrives while a slot is CAPTURING
   * - ``QUEUE_OVERFLOW``
     - a ``COMMAND`` write finds the queue full
   * - ``WEIGHT_CONFLICT``
     - a write to ``WEIGHTS`` completes in the store while its set is named
       by a queued command or by the pass that is loading its weights
   * - ``LLR_CLIPPED``
     - a pass emits ``llr_last`` after bounding at least one of its LLRs
       (see "Clipped LLRs")

Weight sets
-----------

The store holds 16 sets of four rows of 256 bits. Set s is rows 4s to 4s+3.
Taken as one 1,024-bit vector (row 4s in bits 255:0, row 4s+3 in bits
1023:768), a set holds the fields below for up to five hidden channels.
Channels at and above the build's ``HIDDEN`` are ignored. All fields are
two's complement except the shifts.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Field
     - Bits
     - Index
   * - ``w1[k][c][t]``
     - 6i+5 : 6i
     - i = (3k + c) * 7 + t + 3, for k 0 to 4, c 0 (A), 1 (B), 2 (E),
       t -3 to 3
   * - ``w2[k][t]``
     - 630+6j+5 : 630+6j
     - j = 3k + t + 1, for t -1 to 1
   * - ``b1[k]``
     - 720+12k+11 : 720+12k
     - 12 bits
   * - ``b2``
     - 791 : 780
     - 12 bits
   * - ``s1``
     - 795 : 792
     - layer-one shift, 0 to 15
   * - ``s2``
     - 799 : 796
     - layer-two shift, 0 to 15

Bits 1023:800 are not used.

Function
--------

For position n, x_A[n], x_B[n] and x_E[n] are the samples and the
extrinsic. x_E is 0 on a first-iteration pass. Every x is 0 outside
positions 0 to 4607.

- h_k[n] = max(0, rsat(b1[k] + sum of w1[k][c][t] * x_c[n+t] over c and t, s1))
  for k below ``HIDDEN``
- y[n] = rsat(b2 + sum of w2[k][t] * h_k[n+t] over k and t, s2), where
  h_k[-1] = h_k[4608] = 0
- llr[n] = sat(y[n] - x_E[n]) for a pass with ``LIMIT`` = 0, and
  llr[n] = min(L, max(-L, sat(y[n] - x_E[n]))) for ``LIMIT`` = L from 1 to 31

rsat(v, s) divides v by 2^s, rounds to the nearest integer with ties away
from zero, and saturates to [-32, 31]. sat saturates to [-32, 31]. Sums are
exact. The Python model in ``model/`` is the reference for every bit.

Output limit
------------

``LIMIT`` in ``COMMAND[14:10]`` is unsigned. It came as ECO 1 in release
1.2 and is part of the RTL from release 1.3 on. In release 1.1 and 1.0
these bits are reserved and ignored. With ``LIMIT`` = L from 1 to 31, every
LLR of that pass lies in [-L, L], so -32 appears only in a pass with
``LIMIT`` = 0, which runs as in release 1.1. A command with zeros in bits
14:10 behaves as in release 1.1.

- The limit is stored with its command in the queue and taken into the
  pass when the pass starts (the edge at which ``STATUS`` bit 8 rises).
- It holds until the pass's last LLR. The next pass starts only after that
  LLR, so a pass never sees another pass's limit.
- A command dropped by ``QUEUE_OVERFLOW`` leaves no limit behind. The queued
  commands keep their own limits.
- A core reset empties the queue, which drops the queued limits, and
  clears the pass limit to 0. A pass after the reset runs with the limit
  of its own command.
- Latency and rate are unchanged: the limit is applied in the same stage as
  the saturation of y - x_E.

Clipped LLRs
------------

``CAUSE[6]`` ``LLR_CLIPPED`` and ``IRQ_ENABLE[6]`` let software tune
``LIMIT`` and the shifts. They came as ECO 2, a metal-only change of
release 1.3 (levels ``nnd_eco2`` and ``nnd_1250_eco2``), and are part of
the RTL of both grades from release 1.4 on. Both bits are reserved in the
base levels of release 1.3 and in every earlier release.

An LLR that the block emits (``llr_valid`` high) is bounded when y - x_E
lies outside [-32, 31] with ``LIMIT`` = 0, or outside [-L, L] with
``LIMIT`` = L. Bounding is judged before the value is cut, so an LLR that
equals a bound exactly is bounded only if y - x_E was beyond it.

- A per-pass flag is set by each bounded LLR of a pass, the last one
  included. It is clear at every pass's first LLR, because it is cleared
  at the last LLR of each pass and by a core reset.
- The flag is copied into ``CAUSE[6]`` on the edge at which that pass sets
  ``PASS_DONE``. The bit therefore belongs to the pass that set
  ``PASS_DONE``, and never to the next pass, whose first LLRs come about 20
  cycles later, long before an interrupt handler reads ``CAUSE``.
- A pass with no bounded LLR leaves ``CAUSE[6]`` as it was.
- ``CAUSE[6]`` is write-one-to-clear like the other bits. A clear in the
  cycle in which a pass end sets it leaves it set.
- A core reset clears the flag, ``CAUSE[6]`` and ``IRQ_ENABLE[6]``. A pass
  cut short by the reset sets nothing.
- ``CAUSE[6]`` is a new readable bit. Reads of ``CAUSE`` and
  ``IRQ_ENABLE`` return it, so software that compares these registers
  with a value of release 1.3 sees a change. Only ``irq`` behaves as in
  release 1.3 while ``IRQ_ENABLE[6]`` is 0.

Passes
------

A ``COMMAND`` write adds an entry to a two-entry queue. An entry leaves the
queue when its pass starts, so two commands can wait while a third runs.
The entry at the head starts a pass when all of these hold:

- its slot is FULL
- for a pass without ``FIRST``, the oldest extrinsic frame is complete
- the previous pass has emitted its last LLR

The pass starts within 4 ``clk`` cycles of its conditions holding. It
then reads the four rows of its weight set into the weight registers, reads its slot and, without ``FIRST``, the oldest frame, and
emits its LLRs. The first LLR comes at most 20 ``clk`` cycles after the
pass's first sample or extrinsic read. A pass's first LLR comes at most 46
cycles after its conditions hold, which for a pass waiting behind another
is the previous pass's last LLR. At the edge where ``llr_last`` appears on the port, the oldest frame is
freed if the pass read it, the slot becomes FREE if ``RELEASE`` was set,
``PASS_DONE`` is set and ``PASSES`` counts up.

A pass with ``FIRST`` never waits for, reads or frees an extrinsic frame,
and uses 0 for every extrinsic. A frame that completes meanwhile stays for
the next pass without ``FIRST``.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Command for a FREE or CAPTURING slot
     - Queued. It waits at the head, and holds up the entry behind it,
       until that slot is FULL.
   * - ``COMMAND`` write with two entries queued
     - Dropped. ``QUEUE_OVERFLOW`` is set and the write answers SLVERR.
       Its ``LIMIT`` is dropped with it.
   * - ``COMMAND`` write while a pass runs with another ``LIMIT``
     - Queued with its own limit. The running pass keeps its limit to its
       last LLR.
   * - Sector start while a slot is CAPTURING
     - The partial sector is aborted, its slot becomes FREE,
       ``SECTOR_ABORTED`` is set and the abort count rises. The new sector
       then takes the lowest FREE slot, which may be the same one.
   * - Sector start with no FREE slot
     - The sector is dropped, ``SECTOR_DROPPED`` is set and the drop count
       rises. Its beats are ignored up to the next sector start.
   * - Extrinsic beat with two frames held
     - Not accepted: ``ext_ready`` is low.
   * - ``WEIGHTS`` access while a pass loads its weights
     - Waits until the four rows are loaded, then completes.
   * - ``WEIGHTS`` write to a set named by a queued command or by the
       loading pass
     - Done, with ``WEIGHT_CONFLICT`` set. Software must write only sets
       that no queued or loading command names, or the pass may run with a
       set that is partly old and partly new. A set written while its pass
       runs takes effect at the next pass that loads it.
   * - ``WEIGHTS`` write to the set of the pass that is loading it, held
       until the four rows are loaded
     - Done once the load has ended, so the pass runs with the old set and
       the write takes effect at the next pass that loads it.
       ``WEIGHT_CONFLICT`` is set only if a queued command names the same
       set, since the bit is judged in the cycle the write completes.
   * - ``CAUSE`` clear in the cycle of a new event on that bit
     - The bit stays set.
   * - Write and read valid in the same cycle
     - Write first.

Resets
------

Each reset is synchronized inside the block. Both clocks must run while
either reset is held low, for at least 8 ``clk`` cycles.

Counting the first rising ``clk`` edge at which ``rst_n`` is low as edge 1:

- ``ext_ready`` is low after edge 3 at the latest, so no extrinsic beat is
  accepted at edge 4 or later
- the slave sees the core reset at the first ``axi_clk`` edge past ``clk``
  edge 2. A transfer taken at that edge answers SLVERR with no effect, and
  none is taken after it
- the core logic is cleared at edge 7

A core reset clears the slots, the command queue (whose queued limits
are dropped with their entries), the pass limit, the extrinsic
frames, the registers and the pipeline. The weight registers keep their contents, which
no port shows, and are loaded again at the next pass start. SRAM contents
survive. A pass in flight runs on up to edge 6, with ``llr_last`` if its
position 4607 comes by then, and ``llr_valid`` is low after edge 7. After the reset, ``ext_ready`` stays low until software sets
``EXT_ENABLE``. Front-end beats, sector starts included, are ignored until
the core leaves reset, at most 8 ``clk`` cycles after ``rst_n`` rises, and
then until the next sector start.
A transfer that the slave has accepted but the core has not yet carried out
answers SLVERR and has no effect. A transfer that the core has carried out
answers as usual. The slave is free again from the first ``axi_clk`` edge
after the core leaves reset, which is at most 8 ``clk`` cycles after
``rst_n`` rises.

Counting the first ``axi_clk`` edge at which ``axi_rst_n`` is low as edge 1,
the slave takes no transfer at edge 4 or later while the reset lasts. An
AXI reset returns the slave to idle and drops any transfer in flight,
and any response still waiting for ``bready`` or ``rready``, with no
response. A transfer that the core has not yet carried out has no effect.
``bvalid``, ``rvalid`` and ``irq`` are low from the first ``axi_clk`` edge of
the AXI reset, and ``irq`` follows ``CAUSE`` and ``IRQ_ENABLE`` again from the
third ``axi_clk`` edge after ``axi_rst_n`` rises. The readies see
``axi_rst_n`` through a two-stage synchronizer, so a master must drop its
valids while it holds the reset, as AXI requires. The first transfer after the reset is taken at
the fourth ``axi_clk`` edge after ``axi_rst_n`` rises. The core keeps
running.

Scan
----

Eight scan chains are stitched after placement. Chain 0 holds the
``axi_clk`` flops and chains 1 to 7 the ``clk`` flops. ``scan_en`` high
selects shift. In shift mode both clocks run at 10 ns. The chain order is
a hand-off file (see the integration notes). ``scan_out`` is driven
low in the RTL and by the last flop of each chain in the netlist.
