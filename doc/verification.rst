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
       and sums
   * - ``random`` (seeds 1 and 2)
     - Random weights and samples against the in-bench model
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic on even and odd edges with every
       valid held high, the port rules during and after reset, a reset at
       beat 100 of a frame and at LLR 1,000 of a pass, then a bit-exact
       pass with extrinsics, and an access on every port right after
   * - ``axi_reset``
     - ``axi_rst_n`` alone, the same way
   * - ``reset_waiting``
     - Each reset alone while a weight-store read, a weight-store write or
       a command write waits behind a weight load
   * - ``collisions``
     - Every case of the interface document's Collisions section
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
       during and after the load.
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

Mutants that survive
--------------------

The default draw catches 27 of 30 and 18 of 20 in control logic, and
``--seed 2`` 29 of 30 and 19 of 20. No port-visible rule of the interface
tells the survivors apart:

- A weight-store read that takes one more cycle in its write state writes
  nothing, and delays a weight load by at most one cycle, within every
  limit.
- Layer one's busy term and the ``pass_active`` term of the pass end are
  covered by ``pass_active`` where they are used.
- Lost resets of the datapath's position flags (and of the capture word
  end at ``--seed 2``) are flushed or overwritten within the minimum reset
  of 8 cycles, before anything reads them.

Sign-off's default mutant draw on the patched RTL is the draw of release
1.1 and touches none of the limit logic. Draws with ``--seed`` 2, 5, 9, 12
and 13 (``make mutant-draws``) mutate the queue and pass limits and layer
two's bounds, and every one of those mutants is caught. The seed 12 mutant
(``pass_start`` stuck in the queue write) changes only a command written
in the cycle a pass starts, and it survived until the sweep above used
limits that no other pass of the run uses.

The same draws also leave survivors in the logic of release 1.1, which the
locked bench does not catch and which were not analyzed one by one:

- seed 2: ``word_end`` with ``phase == 4`` stuck at 1 in the capture, and
  a lost reset of layer one's ``first``
- seed 5: ``take_write`` inverted in the AXI slave, and a lost reset in the
  window
- seed 9: bit 21 of ``pass_count`` stuck at 0 (no run reaches it),
  ``take_write`` stuck at 1, ``s_axi_arvalid`` stuck at 1 in the read
  take, ``x_valid`` stuck at 0 in the datapath's busy, and a constant bit
  of the extrinsic buffer's reset countdown
- seed 12: ``read_word[8]`` stuck in a sample read's low enable, a
  constant of the extrinsic buffer's ``loading``, and the datapath's busy
  stuck at 0
- seed 13: bit 1 of a sample read's countdown inverted, and ``|valid``
  stuck at 0 in layer two's busy

Not tested
----------

- Lost resets of ``pass_limit`` and ``queue_limit``. Both are written
  before they are read, so no port shows one.

- ``PASSES`` wrapping at 2^32, which no short run reaches.
- ``llr_data`` and ``s_axi_rdata`` while their valid is low, which the
  specification leaves open.
- The clear of a ``CAUSE`` bit racing a new event can only be checked from
  outside for the bit staying set and ``irq`` not falling at the sampled
  offsets. A one-cycle dip between ``axi_clk`` edges would not be seen.
