Verification
============

The block is verified by one self-checking testbench (``tb/nnd_tb.sv``)
written from the interface document, against a Python reference model
(``model/nnd_model.py``) and an independent model in the bench itself
(``tb/nnd_tb_model.sv``). Sign-off runs the bench in Verilator on the RTL
and on the synthesized and final netlists, and draws mutants of the RTL to
judge it. Each speed grade runs the same bench at its own ``clk`` period
(909 ps for ``nnd``, 800 ps for ``nnd_1250``), which sign-off passes to it
from the grade's design file. The bench is the one of release 1.0 and is
held unchanged for the 1.25 GHz grade.

From release 1.4 the bench is release 1.3's with the ECO 2 changes (section
ECO 2 bench below) applied, and it is locked for this revision: the SRAM
clock gating of release 1.4 must pass it unchanged. Its 12 runs run on the
RTL of both grades, which now holds ``CAUSE[6]`` ``LLR_CLIPPED``.

Revision 1.5 adds three phases at the end of ``arith``, ``collisions`` and
``reset_waiting`` (section Revision 1.5 bench). The RTL is that of release
1.4, and every earlier run and check is kept as it was. Release 1.6 adds a
phase at the end of ``axi_reset`` and holds ``bvalid``, ``rvalid`` and
``irq`` low from edge 1 of every AXI reset (Bench runs).

Reference model and vectors
---------------------------

``model/gen_vectors.py`` writes every vector set in ``tests/cases/`` from
the model, for ``HIDDEN`` 3, 4 and 5. It refuses to finish unless each of
22 planted arithmetic faults (rounding mode, 15-bit sums, padding, missing
saturation, mirrored taps, channels above ``HIDDEN``, shift misreads,
unsigned biases) changes at least one LLR at every size. ``tests/test_model.py``
holds the model to values worked out by hand from the specification.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``workload``
     - Eight sustained passes over two captured sectors, interleaved as a
       decoder's global iterations (X1, Y1 first, then X2 to Y4 with
       extrinsic frames that the decoder model writes during the previous
       pass), every LLR against the model, and the figures
       ``first_llr_cycles``, ``pass_cycles`` and ``cycles``. It also gives
       the activity for power.
   * - ``arith``
     - Rounding ties of both signs, saturation of both layers and of
       y - E, both sector edges, shifts 0 and 15, extreme weights, biases
       and sums. From revision 1.5, two passes whose layer-one sums stay
       far from the rails at layer-one shifts 0 and 1
   * - ``random`` (seeds 1 and 2)
     - Random weights and samples against the in-bench model
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic on even and odd edges with every
       valid held high, the port rules during and after reset, a reset at
       beat 100 of a frame and at LLR 1,000 of a pass, then a bit-exact
       pass with extrinsics, and an access on every port right after
   * - ``axi_reset``
     - ``axi_rst_n`` alone, the same way. Then a read and a write that the
       master withdraws with the reset, in the cycle after the slave raised
       ``arready`` or ``awready``. Neither may be answered or take effect.
       Then six resets that fall while a write response, a read response or
       a write response with ``irq`` high is held with ``bready`` and
       ``rready`` low, three in each half of an ``axi_clk`` cycle. The
       master keeps its valids low and raises both readies after edge 1.
       No held response may be handed over or offered again. In every AXI
       reset ``bvalid``, ``rvalid`` and ``irq`` must be low after edge 1,
       and ``irq`` must stay low up to the third ``axi_clk`` edge after the
       release and follow ``CAUSE`` and ``IRQ_ENABLE`` from it. A transfer
       may still be taken at edges 1 to 3.
   * - ``reset_waiting``
     - Each reset alone while a weight-store read, a weight-store write or
       a command write waits behind a weight load. From revision 1.5, core
       resets that clear the core from three cycles before to three after
       a queued pass's first weight read
   * - ``collisions``
     - Every case of the interface document's Collisions section. From
       revision 1.5, a start flag without ``fe_valid`` with both slots FREE,
       inside a sector and with both slots FULL
   * - ``crossing``
     - Back-to-back command writes and cause clears, and weight-store
       reads at every offset of a weight load after core resets released
       on even and odd edges. Writes to the loading pass's own set are
       swept across its weight load, one cycle apart with the pass alone
       and two apart with a second command queued behind it for the same
       set or for another. A write answered before the load must reach the pass and
       one taken once the load has begun must not, and the queued pass
       must run with the new words. Both passes are compared whole with the
       model. ``WEIGHT_CONFLICT`` must be set by a write that reaches the
       pass. A write that the load holds back, or that comes after it, must
       set the bit when the queued command names the same set and leave it
       clear otherwise. The run fails unless every sweep has writes before,
       during and after the load. Two weight-store writes are also posted
       together at ten offsets across a weight load, after resets on both
       phases, so that the second write's data and strobes are on the bus
       while the first waits for the store. Each word must read back as its
       own write left it, and the pairs must reach the store before, during
       and after the load.
   * - ``fifo``
     - The extrinsic FIFO level after each pass, and a first-iteration pass
       while a frame completes
   * - ``counters``
     - ``SECTORS`` saturating at 65,535 for aborts and for drops, and its
       reset

Outputs that the specification fixes in every cycle (``llr_valid`` low
outside passes, ``irq``, the AXI handshakes) are checked in every cycle.

Release 1.2 bench
-----------------

The ECO levels run the patched copy of the bench (``eco/limit_tb.patch``):
every run above unchanged, against the patched RTL, and one new run. The
bench's model takes the pass's ``LIMIT`` from ``COMMAND[14:10]`` and bounds
each LLR after the plain saturation. The Python model gets the same step
(``eco/limit_model.patch``), and with it ``gen_vectors.py`` writes every
committed vector file again byte for byte. ``tests/test_limit_model.py``
applies the model patch to a copy and checks the bound for every L, -32
under limits 0 and 31, and that limit 0 leaves the released output.

Sign-off allows at most 12 runs, so ``limit`` is the only new one:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``limit``
     - A fixed weight set that reaches -32 and +31. Passes back to back
       with limits 5 (``FIRST``), 31, 0, 0, 31 and 1 (``FIRST``), with
       limits 31 and 0 queued together behind the running pass and bits
       31:15 set on one command. A command with limit 1 dropped by a full
       queue (SLVERR, ``QUEUE_OVERFLOW``, ``STATUS`` unchanged) before a
       limit-0 pass. A core reset about 1,000 LLRs into the limit-1 pass
       with a limit-5 command queued, then a limit-0 pass. Every LLR is
       compared with the model, none may lie outside its pass's bound,
       -32 must come out as -31 under limit 31 and appear under limit 0,
       and each pass's data must tell its own limit from its neighbours',
       the dropped one's and the cleared one's. Sixteen more passes sweep
       a command one ``clk`` cycle at a time across a pass start, with
       limits that no other pass uses, and the run fails unless the sweep
       reaches both sides of the start.

The run fails on the release 1.1 RTL (``LLR 0 of pass 1 is -32, expected
-5``) and passes at ``HIDDEN`` 3 and 4 as well.

ECO 2 bench
-----------

This section describes release 1.3, where the checks of ``LLR_CLIPPED``
were patches over the released bench, model and RTL. From release 1.4
they are the bench, the model and the RTL themselves, and the patches,
``make patched-bench-fails`` and ``make ci-patched-bench`` are those of
commit ``095c7d9``. ``tests/test_clipped_model.py`` now reads the head
model: it checks the same bound values and pass flags, and that each LLR
is y - x_E saturated and bounded as ``detect`` gives it; the comparison
with the model of release 1.3 is no longer made.

The ECO 2 levels (``nnd_eco2``, ``nnd_1250_eco2``) run the bench with
``eco/llr_clipped_tb.patch`` applied, against the RTL with
``eco/llr_clipped_rtl.patch``. The bench and model patches are written
from the interface, section "Clipped LLRs", and the CAUSE and IRQ_ENABLE
rows of its register table. Every run stays, and the new case goes into
``limit``.

The Python model patch (``eco/llr_clipped_model.patch``) keeps y - x_E of
each position in the trace, marks it bounded when it lies outside [-32, 31]
under ``LIMIT`` 0 or outside [-L, L] under ``LIMIT`` L, and gives the pass
flag as ``clipped`` (``detect_clipped`` returns the LLRs and the flag). The
LLRs do not change. ``tests/test_clipped_model.py`` applies the patch to a
copy and checks values on and beyond each bound, first-iteration passes at
both rails (y is saturated by its rounding, so they are never bounded under
``LIMIT`` 0), passes bounded only at their first four LLRs or their last,
and that every LLR stays as released. The bench's own model gets the same
flag per position and per pass, and the end of each pass sets the bench's
``CAUSE[6]`` from it.

Changed checks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - ECO 2 bench
   * - ``CAUSE`` and ``IRQ_ENABLE`` model
     - seven bits. A pass end sets bit 6 when the bench model bounds some
       LLR of the pass. For a pass whose data the bench does not predict
       (the write sweeps of ``crossing``), bit 6 is unknown until it is
       cleared or reset.
   * - ``CAUSE`` reads (every run)
     - reserved bits 31:7 must read 0 (31:6 before), and bit 6 must match
       the model
   * - ``irq`` in every cycle
     - judged on bits 6:0 of ``CAUSE & IRQ_ENABLE``
   * - ``IRQ_ENABLE`` reserved bits (``collisions``)
     - a write of 0xFFFFFF80 reads 0 and of 0xFFFFFFFF reads 0x7F (0xFFFFFFC0
       and 0x3F before)
   * - ``CAUSE`` clears
     - seven bits. The clears of every bit (``workload``, ``collisions``,
       ``crossing``) write 0x7F, and ``random`` draws seven bits for its
       clears and its ``IRQ_ENABLE``, from the same random sequence
   * - Vector passes (``workload``, ``arith``)
     - the bench model runs for every vector pass, since the flag comes from
       it, and must give the vectors' LLRs (``arith`` only before)

The new case in ``limit`` uses the run's weight set, where y is 2A - 1, on
three sectors. A stays within -2 to 2, which puts -5 on the bound of
``LIMIT`` 5 without crossing it. The quiet sector adds y of -32 and 30,
which ``LIMIT`` 0 does not bound. The head and tail sectors put y at 19 on
their first four positions or their last one. Before any pass the bench
checks that its model bounds exactly those positions. The case checks:

- a quiet pass followed at once by a head pass with ``LIMIT`` 5, nine
  times, with ``CAUSE`` read 0, 4, 8, 12, 16, 20, 30, 60 and 200 cycles
  after the quiet pass ends. Bit 6 must be clear until the head pass ends
  and set after it, and the reads must land both before and after the head
  pass's first LLR
- a quiet pass after a head pass, with bit 6 cleared between them, leaves it
  clear, and a pass bounded at its last LLR alone sets it
- writing 0x3F leaves bit 6, writing 0x40 clears it
- ``irq`` stays low with ``CAUSE[6]`` set and ``IRQ_ENABLE[6]`` clear, rises
  when ``IRQ_ENABLE[6]`` is set and falls when it is cleared
- a clear of bit 6 placed one ``clk`` cycle at a time from 8 cycles before
  to 7 after the end of a head pass, with the bit set by the pass before.
  The racing pass starts from the last beat of its sector, sent on odd and
  even edges, so that its end falls on both phases of ``axi_clk``. Every end
  from the first that keeps the bit must keep it, that first end must not
  drop ``irq``, and the sweep must reach both sides
- a core reset with bit 6 set clears ``CAUSE`` and ``IRQ_ENABLE``. A reset
  100 LLRs into a head pass, after its bounded LLRs, then a quiet pass:
  bit 6 must stay clear

With both patches the bench passes all 12 runs on the patched RTL (``make
ci-patched-bench LEVEL=nnd_eco2 THREADS=4``, report in
``build/signoff/ci-bench-nnd_eco2``). ``limit`` takes 1.2 s and the whole
bench about 7 s.

``make patched-bench-fails`` applies the bench and model patches alone to
a copy, builds it over the released RTL and runs every run. A run stops at
its first failed check. Five runs fail on the release 1.3 RTL:

.. code-block:: text

   workload     CAUSE after the workload is 00000003, expected 1000011
   random 2     irq low with CAUSE 1000001 and IRQ_ENABLE 1100000
   axi_reset    CAUSE after the AXI reset is 0000000b, expected 1001011
   collisions   read of 010 gave 0000003f, expected 0000007f
   limit        CAUSE[6] clear 11 cycles after a pass that bounded its first LLRs

No check of the patched bench fails on the patched RTL, so we found nothing
in the RTL patch that departs from the interface.

Mutant draws on ``nnd_eco2`` (``make mutant-draws LEVEL=nnd_eco2
THREADS=4``, folders ``build/signoff/mutants_nnd_eco2_seedN``). Seeds 2, 5,
9, 12 and 13 reach the pass flag and ``irq``'s bit 6 but not
``llr_bounded`` or the ``CAUSE`` bit itself, so seeds 1, 3, 4, 6, 7 and 8
were drawn as well (``MUTANT_SEEDS="1 3 4 6 7 8"``). Every mutant of the
new logic is caught:

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Seed
     - Caught
     - Mutants of the ECO 2 logic, and the run that caught each
   * - 2
     - 29/30, 19/20
     - none
   * - 5
     - 30/30, 19/20
     - 5: bit 6 of ``cause & irq_enable`` inverted (``random`` seed 1)
   * - 9
     - 29/30, 18/20
     - none
   * - 12
     - 30/30, 17/20
     - 5: lost reset of ``pass_clipped`` (``limit``, the quiet pass after
       the core reset)
   * - 13
     - 29/30, 19/20
     - 0: ``pass_clipped`` inverted where it is set (``random`` seed 2)
   * - 1
     - 27/30, 19/20
     - none
   * - 3
     - 26/30, 16/20
     - none
   * - 4
     - 28/30, 20/20
     - 26: ``pass_clipped`` stuck at 1 in ``llr_clipped`` (``random`` seed 2)
   * - 6
     - 27/30, 20/20
     - 0: ``llr_bounded`` stuck at 0 where the flag is set; 17: ``llr_valid``
       inverted in ``llr_clipped`` (both ``axi_reset``)
   * - 7
     - 29/30, 17/20
     - 4: ``llr_bounded`` inverted (``random`` seed 2); 19: ``cause_set[6]``
       stuck at 0 (``axi_reset``)
   * - 8
     - 30/30, 18/20
     - none

The survivors of seeds 2, 5, 9, 12 and 13 are those of the release 1.3
draws above. Seeds 1, 3, 4, 6, 7 and 8 leave survivors in the release 1.3
logic that the draws of Mutant draws did not reach:

- caught once the write pairs of ``crossing`` also differ in their
  strobes: the write strobe copy loaded on other ``axi_clk`` edges (seed 3,
  92 and seed 7, 96).
- caught once ``irq`` must be low from edge 4 of an AXI reset: ``irq``
  not cleared by the AXI reset (seed 8, 94).
- invisible, for the reasons given above: the capture's word end (seed 1,
  11, seed 7, 91), the busy terms (seed 4, 16 and 21, seed 8, 91), the
  lost reset of ``grant_delay`` (seed 1, 109) and the reset value of the
  window's ``first`` (seed 3, 6), which are flushed within the minimum
  reset.
- invisible, checked one by one: ``sum < 0`` read as ``sum < 1`` in layer
  two's rounding (seed 1, 21) changes nothing, because a zero sum rounds to
  zero either way. The padding bit 99 of a sector's last word (seed 6, 10)
  lies beyond position 4607. The write error's reset value (seed 6, 22),
  its update on a read (seed 7, 105) and ``PASSES`` selected by a write
  (seed 6, 25) change only ``bresp`` or ``rdata`` while their valid is low.
  The weight row gates without the reset term (seed 3, 18) leave the weight
  registers as they were, which the interface allows (Resets).
- not analyzed to the end at release 1.4: the pipeline clock gate held
  open (seed 1, 12, seed 3, 14, seed 7, 16) and the inverted acknowledge
  condition of ``ack_seen`` (seed 3, 107). Revision 1.5 bench finds both
  invisible.
- misses at release 1.4: bit 1 of layer one's sum register inverted (seed
  3, 20), ``sector_start`` taken without ``fe_valid`` (seed 3, 96) and the
  lost reset of ``load_request`` (seed 3, 108). Revision 1.5 bench catches
  the first two and finds the third invisible.

With these two checks, seeds 3, 7 and 8 were drawn again
(``make mutant-draws LEVEL=nnd_eco2 THREADS=4 MUTANT_SEEDS="3 7 8"
SIGNOFF_OUT=build/signoff/after2``): seed 3 now catches 26/30 and 17/20,
seed 7 29/30 and 18/20, and seed 8 30/30 and 19/20. The ECO 2 mutants of
seed 7 are still caught. The other seeds were not drawn again, and since
both checks only add to the bench their figures can only rise.

ECO 2 layouts
-------------

This section describes the metal-only layouts of release 1.3 (commit
``095c7d9``); the scripts and tests that it names are not in the head.

The gate-level bench of sign-off (``gatesim``) found the fault of the
third ECO 2 attempt: its cone was cut at the reset net where the patched
netlist has ``rst | irq_enable_write``, two functions that agreed on all
20,480 patterns, so ``IRQ_ENABLE[6]`` could not be cleared by software.
Since then each cut and each or-ed term is taken only on a proof by the
SMT solver z3 (``flow/eco_cones.py``). ``tests/test_eco_cones.py`` runs
the cut on two small netlists in which a decode of twenty inputs never
fires on the patterns, and checks that the pattern match is refuted and
the cone reads the named decode instead; it fails when refuted queries
are taken as proofs. Sign-off's ``gatesim``, ``equiv`` and ``rtl`` pass
on both ECO 2 layouts (runs 17 and 18).

The project's own proof of each ECO 2 final netlist against the patched
RTL (``make equiv-final``) runs in two jobs. The patched RTL holds
``llr_bounded`` and ``pass_clipped`` behind layer two's clock gate, while
their spare flops run on the free clock with the gate's enable as a hold
multiplexer, and the checker's proof by synthesis stages compares D pins
by name and cannot pair the two. ``scripts/gate_spare_flops.py``
therefore writes a middle netlist, the final netlist with those two flops
behind the gate and the enable tied high in their patch cones. The first
job proves the patched RTL against the middle netlist with the stages,
the second the middle netlist against the final one without them. Both
gave EQUIVALENT on both levels in about 13 s. A copy of the final
netlist with ``llr_bounded``'s next state broken fails the first job, and
one with its hold term broken fails the second, each with no answer
(exit 2), which counts as a failure. These faults were tried once and are
not a standing test.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``make bench``, ``make bench-four-state``
     - every run in Verilator and in the four-state simulator
   * - ``make bench-sizes``
     - every run at ``HIDDEN`` 3 and 4 (the design's size is 5)
   * - ``make xcheck``
     - the reset phase from an all-unknown start: no control output is
       unknown after reset; ``make xcheck-selftest`` shows it failing on
       ``tests/cases/nnd_unreset.sv``
   * - ``make scan-sim``
     - a shift through every scan chain of the placed netlist
   * - ``make reports``
     - on the routed layout, among the clock checks, each SRAM clock pin
       0 to 22 ps before its writers' mean and its transition at SS, the
       SRAM clock gate's enable setup at SS and hold at FF, and the SRAM
       input hold at FF; ``make test-backend-checks`` shows it failing on
       a gate made 150 ps slow

Mutant draws
------------

We judge the bench on sign-off's default draw and on the seeds of ``make
mutant-draws`` (2, 5, 9, 12 and 13), all on the release 1.3 RTL. Each draw
has 30 mutants over all modules and 20 in control logic. The "before"
figures are from the bench as it was at release 1.3, the "after" figures
from the bench with the two checks of this section.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - Draw
     - Run (output folder under ``build/signoff``)
     - All, before
     - Control, before
     - All, after
     - Control, after
   * - default
     - ``signoff run signoff/nnd.toml --only lock,design,bench,coverage,mutants -j 4``
       (``bench_default``, then ``after/bench_default``)
     - 27/30
     - 18/20
     - 27/30
     - 18/20
   * - seed 2
     - ``make mutant-draws LEVEL=nnd THREADS=4`` (``mutants_nnd_seed2``), then
       with ``SIGNOFF_OUT=build/signoff/after`` (``after/mutants_nnd_seed2``)
     - 29/30
     - 19/20
     - 29/30
     - 19/20
   * - seed 5
     - the same (``mutants_nnd_seed5``, ``after/mutants_nnd_seed5``)
     - 29/30
     - 19/20
     - 30/30
     - 19/20
   * - seed 9
     - the same (``mutants_nnd_seed9``, ``after/mutants_nnd_seed9``)
     - 29/30
     - 16/20
     - 29/30
     - 18/20
   * - seed 12
     - the same (``mutants_nnd_seed12``, ``after/mutants_nnd_seed12``)
     - 30/30
     - 17/20
     - 30/30
     - 17/20
   * - seed 13
     - the same (``mutants_nnd_seed13``, ``after/mutants_nnd_seed13``)
     - 29/30
     - 19/20
     - 29/30
     - 19/20

The bench passed all 12 runs on the RTL in both default runs. Two checks
were sharpened later, from the draws on the ECO 2 level (see ECO 2 bench):
the write pairs differ in their strobes, and ``irq`` must be low during an
AXI reset. The final bench passes all runs in
``build/signoff/after2/bench_default``, with the same default draw figures. Three
survivors of the earlier bench are now caught:

- The register copy of the write data loads on every ``axi_clk`` edge
  (seed 9, number 97) or on every edge but the take (seed 5, number 27).
  This shows only when a weight-store write waits behind a weight load
  while the next write is already on the bus. The write pairs of
  ``crossing`` catch both::

    BENCH FAIL weight writes back to back 0 cycles into a weight load, reset released
    on an axi_clk edge: read of e80 gave 25a5fcf0, expected 7ffff3ff

- The read take ignores ``arvalid`` (seed 9, number 100). A master that
  withdraws a read with the AXI reset, while ``arready`` is high, then
  gets a response to a read it never handed over. The withdrawn read of
  ``axi_reset`` catches it::

    BENCH FAIL AXI reset with a read withdrawn under arready: rvalid with no read outstanding

Every other survivor was checked one by one against the RTL and is
invisible at the ports under the rule named below, except bit 21 of the
pass count, which is a miss. The "after" runs leave the same survivors.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Draw, number
     - Mutation
     - Verdict
   * - default, 0
     - ``access_write`` stuck at 1 in the weight store's state after a read
       (``nnd_weights.sv:89``)
     - Invisible under the interface, Passes. A read takes one more cycle
       in the write state, where its request has already been acknowledged,
       so it writes nothing. A weight load requested in that cycle waits one
       cycle more. The pass start (``STATUS`` bit 8) does not move, the first
       LLR still comes 15 cycles after the first sample read, and the gap
       between passes grows from 20 to at most 21 cycles, within 4, 20 and 46.
   * - default, 12
     - layer one's busy stuck at 0 in the datapath's busy
       (``nnd_datapath.sv:102``)
     - Invisible under the interface, Passes ("the previous pass has emitted
       its last LLR"). Layer one holds positions only between a pass start
       and its last LLR, while ``pass_active`` is high, and both uses of
       busy (the pass start and the pipeline clock enable) are ORed with or
       gated by ``pass_active``.
   * - seed 9, 98
     - ``x_valid`` stuck at 0 in the datapath's busy
     - As default 12.
   * - seed 12, 107
     - the datapath's busy stuck at 0
     - As default 12. No stage holds a position once the pass's last LLR
       has left layer two, which is the edge at which ``pass_active`` falls.
   * - seed 13, 94
     - ``|valid`` stuck at 0 in layer two's busy (``nnd_layer2.sv:134``)
     - As default 12.
   * - default, 20
     - ``pass_active`` stuck at 1 in the pass end (``nnd_sequencer.sv:170``)
     - Invisible under the interface, LLR port. The pipeline's last-position
       flag comes only with position 4607 of a running pass, so the term is
       always 1 where it is read.
   * - default, 93; seed 2, 104
     - lost reset of layer one's ``last`` and ``first`` flags
       (``nnd_layer1.sv:85``)
     - Invisible under the interface, Resets (reset held at least 8
       ``clk`` cycles). The flags are a four-stage shift from the window's
       flags, which are reset, so they hold zeros after four cycles of the
       internal reset. That reset lasts as long as ``rst_n`` was low.
   * - default, 107; seed 5, 103
     - lost reset of the window's ``valid`` flags (``nnd_window.sv:56``)
     - As default 93. ``x_valid`` is reset, so the four stages are zero
       after five reset cycles.
   * - seed 2, 11
     - ``phase == 4`` stuck at 1 in the capture's word end
       (``nnd_capture.sv:56``)
     - Invisible under the interface, Front-end port and Passes. Every beat
       then writes its partial word, and the word's last beat overwrites it
       with the full word before the slot is FULL. A pass reads only a FULL
       slot, so it reads the same words.
   * - seed 9, 17
     - bit 21 of the pass count stuck at 0 (``nnd_sequencer.sv:210``)
     - Miss. ``PASSES`` shows it after 2,097,152 passes (about 9.7 x 10^9
       ``clk`` cycles), which no run within 40 seconds reaches, and the
       RTL has no other way to load the count.
   * - seed 9, 107
     - bit 3 of the extrinsic read countdown's reset value inverted
       (``nnd_ext_buffer.sv:101``)
     - Invisible under the interface, Passes. The countdown is read only
       while a frame is being read, and each pass's first frame read loads
       it, so the value after reset is never used.
   * - seed 12, 98
     - the extrinsic read word's ``loading`` reset to 1
       (``nnd_ext_buffer.sv:144``)
     - Invisible under the interface, Passes. It reloads the extrinsic
       shift register once after reset, and a pass's first frame read
       reloads it before any extrinsic enters the datapath.
   * - seed 12, 95
     - ``!read_word[8]`` stuck at 1 in slot 1's low macro enable
       (``nnd_sample_read.sv:61``)
     - Invisible under the interface, Passes and Front-end port. The low
       macro is read beside each high-macro read and its data is not
       selected. No capture write shares those cycles, because a slot is
       written only while CAPTURING and read only while FULL.
   * - seed 13, 5
     - bit 1 of slot 0's read countdown inverted (``nnd_sample_read.sv:44``)
     - Invisible under the interface, Passes. The count then runs 11, 8, 5,
       6, 7, 4, 1, 2, 3, 0, still ten cycles per word, and after reset it
       settles at zero within two cycles while no read is running.
   * - seed 5, 27; seed 9, 97
     - the write data copy loaded on other ``axi_clk`` edges
       (``nnd_axi_slave.sv:91``)
     - Caught by ``crossing`` (write pairs across a weight load).
   * - seed 9, 100
     - ``arvalid`` stuck at 1 in the read take (``nnd_axi_slave.sv:68``)
     - Caught by ``axi_reset`` (read withdrawn with the reset).

The invisible verdicts were reached from the RTL, one by one. Sign-off's
proof did not settle any of them within its minute, so they still count
against the draws.

In release 1.2, sign-off's default mutant draw on the patched RTL was the
draw of release 1.1 and touched none of the limit logic. Draws with
``--seed`` 2, 5, 9, 12 and 13 (``make mutant-draws``) mutate the queue and
pass limits and layer two's bounds, and every one of those mutants is
caught. The seed 12 mutant
(``pass_start`` stuck in the queue write) changes only a command written
in the cycle a pass starts, and it survived until the sweep above used
limits that no other pass of the run uses.

Revision 1.5 bench
------------------

Revision 1.5 answers the three misses and the two open survivors of the
release 1.4 draws. Each new phase comes at the end of a run other than
``workload``, after that run's checks, so every earlier check runs as
before and the bench keeps its 12 runs. ``workload`` gives the same figures
as at release 1.4 (``cycles`` 37,015, ``first_llr_cycles`` 15 and
``pass_cycles`` 4,608) and the same activity for power.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Run
     - Phase
     - What it checks
   * - ``arith``
     - layer-one sums with shifts 0 and 1
     - Two first-iteration passes over one sector whose A and B samples
       lie between 0 and 7. Each hidden channel reads one tap at weight 1
       and no bias (A at t = 0, B at 0, A at -1, B at -1 and A at +1 for
       channels 0 to 4). Layer two adds the channels at t = 0 with weights
       +1 and -1 in turn, no bias and no shift. Set 14 has layer-one shift 0
       and set 15 shift 1. Bit 1 of each channel's sum then moves its hidden
       value by one or two, and the LLR with it. Before the passes the
       bench checks on its model that no hidden value exceeds 29 and every
       LLR lies between -30 and 29, so no rail hides the change. Both passes
       are compared whole with the bench model.
   * - ``collisions``
     - sector start flag without ``fe_valid``
     - ``fe_sector_start`` high for three cycles with ``fe_valid`` low and
       the data changing, first with both slots FREE, then at beat 1,000 of
       a sector being captured, then with both slots FULL. After each flag
       ``STATUS``, ``SECTORS`` and ``CAUSE`` must read as before. The
       interrupted sector must still complete, and passes over both sectors
       must match the model, so the flag took no beat.
   * - ``reset_waiting``
     - core reset across a pass start
     - A pass queued on a FULL slot starts when the running pass has
       drained, and its first weight read comes 2 cycles after the running
       pass's last LLR. Seven core resets clear the core (edge 7) from three
       cycles before that read to three after it. At offset 0 the core is in
       reset in the one cycle between the pass start and its load grant.
       After each reset no LLR may come, ``STATUS``, ``PASSES``, ``CAUSE``
       and ``SECTORS`` must read 0, and a pass on a new sector and another
       set must make four weight reads and match the model. The run fails
       unless the resets fall both before and after the load begins.

In the reset sweep the running pass's last LLR falls between edges 1 and 6
of the reset, except at offsets -3 and -2, where edge 7 cuts it. The core
runs until edge 7 (interface, section Resets), so the phase expects that
pass to end with ``llr_last``, and the reset then clears ``PASS_DONE`` and
``PASSES``. We checked with a probe outside the bench that offset 0 is the
only reset of the run that holds the core in reset with a load request
pending.

The two cases that catch their mutants fail as follows, each rerun from
``mutants/runs/NUMBER.log.cmd`` of the seed 3 draw on the final bench
(``build/signoff/final/mutants_nnd_seed3``). The same runs pass with no
mutant.

.. code-block:: text

   19 (arith)       BENCH FAIL layer-one sums with shifts 0 and 1: LLR 0 of pass 7 is 3,
                    expected 5 (clk cycle 35938)
   96 (collisions)  BENCH FAIL sector start flag without fe_valid, both slots FREE: STATUS
                    after a start flag alone with both slots FREE is 00000001, expected
                    00000000 (clk cycle 43703)

The release 1.4 notes number the mutants as drawn on ``nnd_eco2``. On the
head RTL seed 3 draws layer one's sum bit as 19, not 20, and keeps 14, 96,
107 and 108. Seeds 1 and 7 no longer draw the pipeline gate held open;
their numbers 12 and 16 are now the capture's word end (a survivor, below)
and a gated clock of a sample macro (caught).

Verdicts of revision 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Draw, number
     - Mutation
     - Verdict
   * - seed 3, 19
     - bit 1 of layer one's sum register inverted (``nnd_layer1.sv:66``)
     - Caught by ``arith`` (layer-one sums with shifts 0 and 1).
   * - seed 3, 96
     - ``beat_valid`` stuck at 1 in ``sector_start``
       (``nnd_sequencer.sv:94``)
     - Caught by ``collisions`` (start flag without ``fe_valid``).
   * - seed 3, 14
     - ``ENA`` of the pipeline clock gate stuck at 1
       (``nnd_clock_gate.sv:18``)
     - Invisible under the interface, LLR port, which gives ``llr_data``
       only with ``llr_valid``. The gate's enable is ``pass_active``, the
       datapath's busy or the reset, so it is open from every pass start
       until the last LLR has left layer two. Held open, the datapath also
       clocks between passes. Its valid, first and last flags are reset and
       shift in the low ``x_valid``, and ``pass_clipped`` moves only with
       ``llr_valid``, so ``llr_valid``, ``llr_last`` and ``CAUSE[6]`` do
       not change. The data registers take new values from the idle inputs.
       They reach ``llr_data`` while ``llr_valid`` is low, and a pass's own
       positions overwrite every stage before its first LLR, with the tap
       masks dropping the neighbours outside the pass. A probe outside the
       bench counted ``llr_data`` changing 91 times while ``llr_valid`` was
       low in ``workload`` on the RTL and 96 times with the mutant, and the
       bench passes all 12 runs with it.
   * - seed 3, 107
     - ``acknowledged`` inverted as the condition of ``ack_seen``
       (``nnd_axi_slave.sv:113``)
     - Invisible under the interface, AXI4-Lite port (one transfer at a
       time, readies low while a transfer or its response is pending).
       ``ack_seen`` is read only in ``acknowledged``, which needs
       ``pending``. ``ack_toggle`` changes only once per transfer, after it
       is taken, so while a transfer waits both versions hold ``ack_seen``
       at the old toggle. At the acknowledge the mutant keeps the old value
       for one ``axi_clk`` cycle, in which ``pending`` has just fallen, and
       takes the new one at the next edge. The response valid set with the
       acknowledge and the registered readies keep the next transfer from
       being taken for at least two more edges. Both resets clear
       ``ack_seen`` and ``ack_toggle`` in both versions.
   * - seed 3, 108
     - lost reset of ``load_request`` (``nnd_sequencer.sv:173``)
     - Invisible under the interface, Resets (reset held at least 8
       ``clk`` cycles, weight registers that no port shows and that the
       next pass start loads again). The reset holds the weight store in
       IDLE, where a pending request is granted at once, so a request that
       the reset did not clear is cleared by its own grant in the next
       reset cycle. That grant's store read changes nothing that leaves the
       block, since the reset holds the row captures and ``grant_delay`` at
       zero and the next pass reloads all four rows. The new phase of
       ``reset_waiting`` puts the core's reset in that cycle, and the
       mutant passes it and every other run.
   * - seed 2, 23
     - the weight store's clock gate enabled in the ``ACCESS_READ`` state
       (``nnd_weights.sv:123``)
     - Invisible under the interface, Registers (``WEIGHTS``). The store
       then sees one more clock edge, with ``ce`` low, at the end of the
       read cycle of an access. The word read in the cycle before is taken
       into the write merge and the register file's read data at that same
       edge. After it the macro's read data is used by nothing until the
       next store read, because the merge is taken only in the read state
       and the access read data only when an access completes. The
       project's macro model drives its read data unknown after such an
       edge, and no run sees it.

Every other survivor of the final draws has a verdict from release 1.4:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Draw, number
     - Verdict
   * - default, 1, 13, 21, 93 and 107
     - As default 0, 12, 20, 93 and 107 (Mutant draws)
   * - seed 1, 12
     - ``word_end`` stuck at 1 (``nnd_capture.sv:56``). As seed 2, 11 (Mutant draws). The start beat also writes its partial
       word, at the word address left by the sector before, and the new
       sector writes that word in full before its slot is FULL.
   * - seed 1, 21 and 109
     - As seed 1, 21 and 109 of the ECO 2 draws (ECO 2 bench)
   * - seed 2, 10; seed 7, 91
     - As seed 2, 11 (Mutant draws)
   * - seed 2, 103
     - Lost reset of layer one's ``first``, as default 93
   * - seed 3, 6 and 22
     - As seed 3, 6 and 18 of the ECO 2 draws (ECO 2 bench)
   * - seed 4, 16 and 21; seed 9, 95; seed 12, 107; seed 8, 91;
       seed 13, 94
     - Busy terms, as default 12
   * - seed 5, 104
     - Lost reset of the window's ``valid``, as default 107
   * - seed 6, 11, 22 and 25
     - As seed 6, 10, 22 and 25 of the ECO 2 draws (ECO 2 bench)
   * - seed 7, 105
     - As seed 7, 105 of the ECO 2 draws (ECO 2 bench)
   * - seed 9, 105
     - As seed 9, 107 (Mutant draws)
   * - seed 9, 17
     - Miss, as before. Bit 21 of the pass count needs 2,097,152 passes.
   * - seed 12, 95 and 98
     - As seed 12, 95 and 98 (Mutant draws)
   * - seed 13, 6
     - As seed 13, 5 (Mutant draws)

Each verdict was reached from the RTL, one by one, and the draw ran every
run on each of these mutants. Sign-off's proof settled none of them within
its minute, so they all still count against the draws.

Draws of revision 1.5
~~~~~~~~~~~~~~~~~~~~~

All draws run the final bench on ``signoff/nnd.toml``. The default draw is
``signoff run signoff/nnd.toml --only mutants -j 4 --out
build/signoff/final_mutants_default``, and the seeds are ``make
mutant-draws LEVEL=nnd THREADS=4 MUTANT_SEEDS="..."
SIGNOFF_OUT=build/signoff/final``, one folder each
(``final/mutants_nnd_seedN``). The "before" figures are those of release
1.4 above: the after figures of Mutant draws for the default draw and
seeds 2, 5, 9, 12 and 13, and those of the ECO 2 draws on ``nnd_eco2`` for
seeds 1, 3, 4, 6, 7 and 8 (seeds 3, 7 and 8 as drawn again in ``after2``).

.. list-table::
   :header-rows: 1
   :widths: 12 36 13 13 13 13

   * - Draw
     - Output folder under ``build/signoff``
     - All, before
     - Control, before
     - All, after
     - Control, after
   * - default
     - ``final_mutants_default``
     - 27/30
     - 18/20
     - 27/30
     - 18/20
   * - seed 1
     - ``final/mutants_nnd_seed1``
     - 27/30
     - 19/20
     - 28/30
     - 19/20
   * - seed 2
     - ``final/mutants_nnd_seed2``
     - 29/30
     - 19/20
     - 28/30
     - 19/20
   * - seed 3
     - ``final/mutants_nnd_seed3``
     - 26/30
     - 17/20
     - 27/30
     - 18/20
   * - seed 4
     - ``final/mutants_nnd_seed4``
     - 28/30
     - 20/20
     - 28/30
     - 20/20
   * - seed 5
     - ``final/mutants_nnd_seed5``
     - 30/30
     - 19/20
     - 30/30
     - 19/20
   * - seed 6
     - ``final/mutants_nnd_seed6``
     - 27/30
     - 20/20
     - 27/30
     - 20/20
   * - seed 7
     - ``final/mutants_nnd_seed7``
     - 29/30
     - 18/20
     - 30/30
     - 18/20
   * - seed 8
     - ``final/mutants_nnd_seed8``
     - 30/30
     - 19/20
     - 30/30
     - 19/20
   * - seed 9
     - ``final/mutants_nnd_seed9``
     - 29/30
     - 18/20
     - 29/30
     - 18/20
   * - seed 12
     - ``final/mutants_nnd_seed12``
     - 30/30
     - 17/20
     - 30/30
     - 17/20
   * - seed 13
     - ``final/mutants_nnd_seed13``
     - 29/30
     - 19/20
     - 29/30
     - 19/20

Only seed 3 gains from the new phases (mutants 19 and 96). The other
changes come from the draws themselves, which follow the RTL. Release 1.4's
SRAM clock gates add mutants that the release 1.3 and ``nnd_eco2`` draws
could not hold, such as seed 2's number 23 above, and seeds 1 and 7 lose
the pipeline gate held open. The same seed 3 draw on the release 1.4 bench
and the head RTL (``build/signoff/mutants_base_seed3``) gave 26/30 and
17/20, with 19 and 96 among its survivors. The new phases only add checks
after the old ones, so no mutant that the release 1.4 bench catches can
survive the new one.

Bench time
~~~~~~~~~~

``signoff run signoff/nnd.toml --only design,bench,coverage -j 4 --out
build/signoff/final_bench_coverage`` passes all three checks. Its 12 runs
take 13.85 s together (``rtl_simulation_s``, the sum of the runs' CPU
times in their logs), against sign-off's limit of 40 s. ``crossing`` takes
7.8 s of it, ``limit`` 2.4 s and ``reset_waiting`` 1.0 s. The release 1.4
bench took 10.61 s in ``build/signoff/bench_base``, run at another load of
the machine. Coverage is 100% of 500 lines and of 204 branches.
``make bench-sizes SIM_THREADS=2 THREADS=4`` passes all 24 runs at
``HIDDEN`` 3 and 4.

SRAM clock gating
-----------------

Release 1.4 gates each SRAM's clock with its ``ce`` (plan, section
Revision 1.4). The locked bench passes all 12 runs on the gated RTL of
both grades, and sign-off's ``gatesim`` runs the bench on the synthesized
and final netlists of both. The function is unchanged by construction: the
macro acts only when ``ce`` is high, and then sees the same edge, inputs
and ``ce``. Sign-off's ``equiv`` proves the final netlist's 1,099 macro
inputs, the gated clock pins among them, equal to the synthesized
netlist's, and ``make equiv-placed`` proves the placed netlist against the
RTL on both grades.

A weakness of the memory models, found by reasoning: the project's SRAM
models drive the read data unknown after a write or an idle cycle, so that
a consumer that registers read data late shows up in a four-state run.
With the clock gated, an idle cycle brings no edge, and the read data holds
the last read word through idle cycles, as a real macro does. A consumer
that took read data one idle cycle late would no longer be caught by that
rule; after a write the data still goes unknown. The bench's checks of the
data themselves still apply.

Not tested
----------

- Lost resets of ``pass_limit`` and ``queue_limit``. Both are written
  before they are read, so no port shows one.

- ``PASSES`` wrapping at 2^32, and the high bits of the pass count (seed 9
  mutant 17), which no short run reaches.
- ``llr_data`` and ``s_axi_rdata`` while their valid is low, which the
  specification leaves open.
- The clear of a ``CAUSE`` bit racing a new event can only be checked from
  outside for the bit staying set and ``irq`` not falling at the sampled
  offsets. A one-cycle dip between ``axi_clk`` edges would not be seen.
- A pass whose last LLR falls between edges 1 and 6 of a core reset. The
  interface lets such a pass run on to edge 6 with ``llr_last``, and the
  RTL does so. The bench's monitor, held as it was, takes every pass that
  runs at edge 1 as stopped and fails on its ``llr_last``, so only the
  phase of ``reset_waiting`` that reaches this window judges it.
- A response handshake at edge 1 of an AXI reset. The phase of
  ``axi_reset`` raises ``bready`` and ``rready`` only after edge 1.
- A response that appears early after an AXI reset is caught only ahead of
  ``axi_clk`` edges, by the check that every response has a transfer
  outstanding.
- An ``axi_rst_n`` fall inside the setup and hold window of the
  ``bvalid``, ``rvalid`` and ``irq`` registers. A zero-delay simulation
  can't show the unresolved output, so the plan's argument (section Clocks
  and resets) stands alone.
