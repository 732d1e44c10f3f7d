Design review
=============

The block plan was reviewed against the requirements alone by working
concrete cases through it. Each row below is a fault that a case showed,
with the fix now in the plan and the test or run that covers it. Rows
D1 to D3 come from a second reading of the plan, rows S1 to S4 from the
reading of the 1.25 GHz grade, and rows E1 to E5 from the reading of
ECO 1 (release 1.2), rows V1 to V5 from the reading of revision 1.3
(spare cells and the metal-only ECO 2), rows P1 to P3 from the
reading of revision 1.4 (ECO 2 in the RTL and SRAM clock gating), and
rows M1 to M4 from the reading of revision 1.5 (fixed pin map and the
bench's open misses). Bench runs are named by
their plusargs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Passes X1 and Y1 are first iterations and X2 follows. If every pass
       popped the head frame, Y1 would free X2's frame and every later
       pass would run one sector off.
     - high
     - A first-iteration pass never waits for, reads or frees a frame.
     - bench ``workload`` (the decoder model writes X2's frame during Y1)
       and ``fifo`` (frame level after each pass), passed in runs 07 and 10
   * - R2
     - A request held for one ``axi_clk`` cycle is seen at two ``clk``
       edges and pushes two passes. A one-cycle completion on an odd
       ``clk`` edge is never seen by ``axi_clk``.
     - high
     - Request and acknowledge toggles: a request acts when its toggle
       differs, and a response is held until the next one.
     - bench ``crossing`` (back-to-back commands and cause clears,
       weight-store reads at every offset of a weight load after resets
       released on even and odd edges), passed in runs 07 and 10
   * - R3
     - A pipeline gate enabled only while a pass runs gives the valid bits
       no edge in reset, so ``llr_valid`` rises before any pass.
     - high
     - Every gate's enable includes its domain's reset, and both clocks
       run for at least 8 cycles in reset.
     - four-state reset check (``make xcheck``), bench check of no
       ``llr_valid`` before the first pass, sign-off ``gatesim`` from random
       starts (run 04 found the bench judging outputs before reset; passed
       in runs 05 to 10)
   * - R4
     - A weight-store read waiting behind a weight load when the core
       alone is reset is forgotten by the core while the slave waits for
       ever. A waiting write still lands after an AXI reset.
     - high
     - The slave answers a handed-over transfer with SLVERR on a core
       reset. The AXI reset clears the request staging in ``nnd_regs``.
     - bench ``reset_waiting`` (a read, a write and a command held
       behind a weight load when either reset arrives), ``core_reset`` and
       ``axi_reset``, passed in runs 07 and 10
   * - R5
     - ``ext_ready`` loaded at the edge where the FIFO's reset begins
       accepts a beat that the reset drops. The slave sees the core reset
       late and accepts a transfer.
     - high
     - Early taps of the core reset synchronizer for ``ext_ready`` and
       for the slave's view of the core reset.
     - bench ``core_reset`` and ``axi_reset`` (valid held on every port,
       resets on and between ``axi_clk`` edges), passed in runs 07 and 10
   * - R6
     - The decoder has sent 100 of 256 beats when the core alone is reset.
       The FIFO then counts the rest of that frame and the start of the
       next as one frame.
     - high
     - ``ext_ready`` stays low after a core reset until software sets
       ``EXT_ENABLE``. The integration notes require the decoder side to
       share ``rst_n`` and restart at a frame boundary.
     - bench ``core_reset`` (reset at beat 100 and near LLR 1,000, then a
       bit-exact pass with extrinsics), passed in runs 07 and 10
   * - R7
     - Port registers near the clock entry arrive 60 ps before those 220 um
       east, so their mean lies 49 ps from the early group, outside
       sign-off's 5% band.
     - high
     - Each clock's port registers form one ungated group held within
       40 ps, with delay added on the early leaf net after the tree.
     - ``make reports`` at SS and FF (11.4 and 14.1 ps in run 10), sign-off
       ``clocks`` (runs 04 to 10)
   * - R8
     - A hand-built trunk with one pipeline gate over about 2,000 flops
       leaves 85 ps between gated and free registers.
     - high
     - Only the root is built by hand, large gates are cloned per region,
       and the extrinsic pair is turned so its clock pins face the channel
       mouth.
     - ``make reports``: 217 ps and 14.9 ps at SS, 137 ps and 15.3 ps at FF
       with ten clones of the pipeline gate (run 10)
   * - R9
     - The weight store stacked above the sample macros needs 131 to
       135 um of core height, and H = 3 gives about 134 um.
     - medium
     - The weight store moves to the north edge beside the extrinsic pair.
     - floorplans at H = 3, 4 and 5 with the floorplan check (run 02)
   * - R10
     - The capture assembly gated "while no pass runs" misses the first
       sector, which is always captured while idle.
     - medium
     - Each gate has its own enable (capture: slot CAPTURING and
       ``fe_valid``).
     - bench ``workload`` first pass and ``collisions`` (sector captured
       while idle, its pass queued later), passed in runs 07 and 10
   * - R11
     - ``clk`` registers at 270 ps and ``axi_clk`` registers at 420 ps cost
       about 130 ps of hold delay on every crossing bit.
     - medium
     - ``axi_clk`` arrivals balanced to ``clk``'s mean within 30 ps.
     - ``make reports``: ``axi_clk`` 5.5 ps from ``clk``'s mean, crossing
       hold at least +25.6 ps at FF (run 10)
   * - R12
     - An extrinsic read a cycle before the sample read hides a latency of
       21 behind a figure of 20.
     - low
     - Latency counts from the earlier of the two reads.
     - bench ``workload`` (``first_llr_cycles`` 15 in run 10)
   * - R13
     - A 15-bit layer-one sum wraps 23,551 to -9,217.
     - low
     - Layer one is 16 bits at every H, layer two 15 bits up to H = 4 and
       16 at H = 5.
     - bench ``arith`` (extreme sums) at the default H = 5 in sign-off
       (runs 07 and 10), and at H = 3 and 4 by ``make bench-sizes`` in CI
   * - R14
     - Scan outputs toggle in ``func`` with no output delay.
     - low
     - Scan ports carry delays in both modes, chain 0 against ``axi_clk``.
     - the CI flow's unconstrained-endpoint check, ``signoff run --early``
   * - R15
     - The plan called the sign-off cell setting a ceiling, while it is a
       planned size that synthesis may exceed by half.
     - low
     - The planned size is corrected to the first synthesis at H = 5, about
       21,000 cells, and the setting is 42,000, twice that (run 01).
     - sign-off ``size``: 21,059 cells against 42,000 (runs 08 and 10)
   * - D1
     - The divider outside the block brings ``axi_clk`` 40 ps after
       ``clk``. A crossing path with 5 ps of hold slack then fails by
       about 27 ps on the chip, and block sign-off can't see it.
     - high
     - The integration notes hold the port-to-port offset to 20 ps in
       either direction, and the constraints add it to the inter-clock
       uncertainty (47 ps setup, 28 ps hold).
     - ``func`` constraints, sign-off ``slack`` and ``sdc`` (runs 04 to 10)
   * - D2
     - Software rewrites set 3 while the queued pass names it. The pass
       loads rows 0 and 1 new and rows 2 and 3 old, and nothing reports
       it.
     - medium
     - Software may write only sets that no queued or loading command
       names. A write that breaks the rule sets ``WEIGHT_CONFLICT``.
     - bench ``collisions``, and ``crossing`` (writes swept across the
       loading pass's weight load, alone and with a second command queued
       for the same set or another), passed in run 10
   * - D3
     - The slave sees the core reset and answers SLVERR. In the next
       ``clk`` cycle the weight load ends and ``nnd_regs``, not yet in
       reset, writes the row.
     - high
     - ``nnd_regs`` carries out nothing from the edge after the early tap
       rises, and the slave decides SLVERR only from its registered view
       of that tap, so an acknowledge that was already given wins.
     - bench ``reset_waiting`` (a weight-store write waiting behind a
       weight load when the core reset arrives), passed in runs 07 and 10
   * - S1
     - The SRAM derate scaled only the macros' arcs, so their typical 50 ps
       setup time stood unscaled at SS. The capture address into the sample
       macros had +119.6 ps at 909 ps and would keep about +10 ps at
       800 ps, less than a setup time scaled as the kit's own flop scales.
     - medium
     - The SRAMs' setup and hold times take a 10% derate in both grades and
       both modes (55 ps each; the hold derate stands above one, since a
       hold check takes the early derate). A write path that fell short
       would be registered beside its macro. None did, so none is.
     - sign-off ``slack`` and ``sdc`` on both grades, and the endpoint
       report at SS (runs 11 and 12)
   * - S2
     - Three of the ten worst endpoints ended at layer one's ``total``, which
       a stage in the partial sums does not shorten.
     - medium
     - Every ``clk`` endpoint under +109 ps at 909 ps was listed before any
       change (251, all in the adder trees, the multipliers and
       ``PASSES``). A stage at the totals is allowed. Synthesis at 800 ps
       closed them all, so no stage was added.
     - endpoint report by class at 1.0 (run 11) and at 800 ps (run 12); the
       locked bench at 800 ps, first LLR 15 cycles and 37,015 cycles
       (run 12)
   * - S3
     - A split ``PASSES`` whose upper half steps a cycle after the lower
       half wraps reads U x 65,536 in that cycle, and no bench run reaches
       a wrap.
     - medium
     - The split is planned with both halves stepping on one edge and a
       proof against a 32-bit counter. The 32-bit counter met 800 ps after
       synthesis at that period, so it was not split.
     - endpoint report at 800 ps (run 12), ``pass_count`` among the
       register-to-register endpoints that meet
   * - S4
     - The AXI4-Lite ports keep 900 ps outside, so ``axi_clk`` paths lose
       218 ps at 800 ps, not 109 ps.
     - low
     - ``axi_clk`` paths and ports are judged against 218 ps, in a report
       by capturing clock.
     - endpoint report at 1.0 with a margin per clock (run 11, no
       ``axi_clk`` endpoint under +218 ps) and sign-off ``slack`` on
       ``nnd_1250`` (run 12)
   * - E1
     - The locked bench fills bits 1023:800 of every weight set with a
       random word, so a limit in bits 804:800 would be non-zero in 31 of
       32 random sets. The patched design would clip those passes, and the
       locked model, which reads no bit above 799, expects them unclipped.
     - high
     - The limit is ``COMMAND[14:10]`` (``LIMIT``), reserved and written as
       zero by every command so far. It queues with its command (15 flops)
       and has no weight-store collision.
     - all 11 runs of the locked bench on the patched RTL, and the new
       limit runs (runs 14 and 15)
   * - E2
     - Incremental global and detailed routing of the touched nets also
       moves neighbouring wires and clock trunks, so the rerouted nets
       outgrow the patch and timing moves on paths that repair of the new
       cells does not reach (the bases keep only +4.3 ps of hold and
       +16.3 ps of setup).
     - high
     - Only the patch's nets, and held nets over new cells, are routed, in
       a scratch session that holds every other net as special wires, and
       spliced into the DEF. The whole design is then timed at SS and FF
       on extracted wires and repaired where needed.
     - sign-off ``frozen`` (figures against the ECO goals) and ``slack`` on
       both ECO levels (run 15)
   * - E3
     - The command checks 55 of the 273 DRC windows, drawn by wire density,
       so a pass condition on the ECO's own windows could never be met by
       design.
     - medium
     - The ECO's cells and rerouted wires are mapped onto the window grid,
       and how many of those windows the default draw and seeds 1 to 4
       checked is recorded, with the rest listed as unchecked.
     - ``make drc-windows`` on both ECO levels (run 15)
   * - E4
     - Sign-off's lock wants each configuration to include the locked
       limits of its own name, the frozen start given as the router's
       database cannot be read by the open tools, and synthesis run from a
       layout script would leave the synthesis script.
     - medium
     - ``nnd_eco1.limits.toml`` and ``nnd_1250_eco1.limits.toml`` are
       locked, the start is the base's ``final.def``, and the patched copy
       is synthesized through the project's synthesis script with the
       base's settings.
     - ``signoff lock`` and the ECO levels' bench in CI, and sign-off
       ``frozen`` reading its start (run 15)
   * - E5
     - The floorplan check fails when chains 1 to 7 differ by more than one
       flop, so new flops added to the nearest chain alone would fail it.
     - medium
     - The new flops are shared out over the ``clk`` chains, each in front
       of the nearest flop of a chain with room, and all seven chains end
       at 576 flops.
     - the floorplan check and the scan shift simulation on both ECO
       layouts (run 15)
   * - V1
     - ECO 1's cone copy takes each new register's fan-in back to
       registers, so the clip flag would need a 7-bit subtraction and two
       compares against variable bounds, some 50 to 60 gates with a dozen
       XOR functions, against one XOR2 in a spare group. The same compare on
       freely placed cells was -45.5 ps at 909 ps and -139.5 ps at 800 ps
       before repair.
     - high
     - The base keeps the saturation's two decisions, the register file's
       selects and the ``CAUSE`` clear strobe as named nets, and the cone
       copy stops at base nets that the patched netlist shares. The new
       paths' slack is projected at 800 ps before the first layout.
     - the ECO's cone report: 9 gates cut at 21 base pins, among them
       ``cause_write``, ``irq_enable_write``, ``cause_read`` and
       ``irq_enable_read``, each cut proved by the solver (run 17), and
       both ECO 2 levels signed off (run 18, setup +27.6 ps at 909 ps and
       +8.5 ps at 800 ps)
   * - V2
     - A pass's first LLR comes about 20 cycles after the previous
       ``PASS_DONE``. With ``CAUSE[6]`` set at once, the early clips of
       pass 2 are set before the handler of pass 1 clears bit 6, and the
       read on pass 2's ``PASS_DONE`` shows 0.
     - medium
     - A per-pass flag beside layer two, copied into ``CAUSE[6]`` on the
       edge of that pass's ``PASS_DONE``.
     - the patched bench's case in which only the next pass's first LLRs
       are bounded, with ``CAUSE`` read at nine delays, passing on the
       patched RTL (``make ci-patched-bench LEVEL=nnd_eco2``)
   * - V3
     - The stitch sorts scan flops by the clock port that their clock net
       leads to, so a spare flop whose clock is joined only at clock tree
       synthesis stops it. A flop added after the stitch is in no chain, a
       dont_touch sink stops the tree builder, and a tied scan enable
       makes every later flop of its chain read a constant in shift.
     - medium
     - Spare flops are created before the stitch with their clock on the
       port net, scan enable on ``scan_en`` and data tied, fixed but not
       dont_touch. Only the spare gates are dont_touch.
     - the scan shift simulation through every chain and the chain balance
       in the floorplan check on both grades (run 16, 582 flops in each of
       chains 1 to 7)
   * - V4
     - An open output pin gets no access point, so base Metal2 wires may
       run over it. ECO 1 rerouted 109 covering nets at 909 ps, and a
       covering net with Metal6 or Metal7 shapes would change the kept
       masks.
     - medium
     - The base keeps a Metal2 routing blockage over each open spare
       output, which the ECO removes for the spares it uses. The used
       groups' tie nets count in the nets-rerouted bound, and the edit
       checks that no held net covers a chosen spare.
     - sign-off ``frozen`` with the kept layers (16 of 16) and the
       nets-rerouted goal (67 and 66 of at most 120) on both ECO 2 levels
       (run 18)
   * - V5
     - The workload's expected LLRs hold about 800 saturated values, so
       after it ``CAUSE`` reads 0x41 and a check of bits 31:6 fails, and
       the collisions run reads 0x7F where it expects 0x3F after writing
       all ones to ``IRQ_ENABLE``.
     - medium
     - ``CAUSE[6]`` is specified as a new readable bit, and only ``irq``
       is unchanged while ``IRQ_ENABLE[6]`` is 0. The patched bench models
       seven cause and enable bits from the reference model's per-pass
       flag, and its reserved-bit checks cover bits 31:7. Each changed
       check is listed.
     - every run of the patched bench on the patched RTL, and the list of
       changed checks in the verification notes
   * - P1
     - Every SRAM ``ce`` is a decode, not a register (``low_ce`` and
       ``high_ce`` in the sample read, ``ce[f]`` in the extrinsic buffer,
       ``store_ce`` in the weight store), and a clock gate checks its
       enable at its own clock pin, one gate delay ahead of the macro. The
       worst ``ce`` path, from ``u_capture.phase[0]`` to
       ``u_sample_1_hi``, had +208.5 ps at 909 ps SS against the macro in
       release 1.3, and was expected to lose about 80 ps with ICGx2.
     - low
     - The gate's enable is the wrapper's existing ``ce``. Its budget is
       the period less the early feed, the gate's delay and setup, and
       27 ps of uncertainty.
     - the SRAM clock checks of ``make reports`` on both grades: worst
       enable setup at SS +221.0 ps at 909 ps and +132.9 ps at 800 ps,
       against +208.5 ps and +161.2 ps for ``ce`` at the macro in release
       1.3 (run 20, and release 1.3 layouts for the before side);
       sign-off's ``slack`` on both grades (run 20)
   * - P2
     - ``nnd_clock_gate`` instantiated ICGx2, about 89 ps at SS into a
       macro clock pin, against 51 ps for the BUFx8 before the extrinsic
       pair and the weight store. Fed from the same net, those pins would
       move about 38 ps later at SS, outside the 0 to 22 ps early window,
       the worst SRAM input hold (+15.7 ps at FF) would fall to about
       +2 ps, and the pin's transition would rise to 136 to 160 ps at SS,
       which sign-off's clock slew limit does not cover.
     - low
     - ``nnd_clock_gate`` takes a drive parameter and the wrappers give
       drive 5. The feed search times each net with the gate's own delay
       and tries drives 3 to 5, aiming 14 ps early.
     - the SRAM clock checks of ``make reports`` on both grades: all 14
       pins 8.3 to 16.8 ps before their writers' mean at SS, transitions
       52 to 87 ps at SS, worst SRAM input hold at FF +7.9 ps at 909 ps
       and +6.4 ps at 800 ps, against +12.7 and +9.2 ps in release 1.3
       (run 20); a gate made 150 ps slow fails the check
       (``tests/cases/backend/clocks_sram_gate_slow.tcl``)
   * - P3
     - Run 18 is the clean build of release 1.3, but the base levels'
       figures were recorded in run 16, so a before-and-after table that
       names run 16 alone points at the wrong run.
     - low
     - The record names run 18 as the base and says that its base figures
       equal run 16's.
     - the before-and-after table of the record of runs 19 and 20
       (``runs/19_release_1_4.rst``)
   * - M1
     - The bench already has sign-off's twelve runs (``workload`` to
       ``limit``), the cap of the function check, so a 13th run for the
       start flag without ``fe_valid``, the reset before the weight-load
       grant or layer one's sum bit fails the function check on both
       grades, and no release can pass.
     - high
     - The new cases are phases at the end of ``arith``, ``collisions``
       and ``reset_waiting``, after their present checks, with a new
       capture after each core reset. ``workload`` is unchanged.
     - sign-off's ``bench`` (12 runs, 13.85 s together against 40 s) and
       ``mutants`` on both grades in run 22; the revision 1.5 draws in the
       verification notes, where seed 3 catches the sum bit (19) and the
       start flag (96)
   * - M2
     - Bit 21 of the pass count needs 2,097,152 passes of at least 4,608
       cycles, about 9.7 x 10^9 cycles, against 40 s for all runs. The
       bench may not reach inside the design to preset the count, and a
       proof cannot replace a mutant that changes ``PASSES``.
     - medium
     - The mutant stays listed as a survivor of a long counter, which
       sign-off's bars allow for, with that figure as its reason.
     - the revision 1.5 draws and the survivor table of the verification
       notes (seed 9, 17)
   * - M3
     - A DRC draw checks 55 of 273 windows, weighted by each window's
       signal wires with a floor of 1% of the busiest, so a window over
       the extrinsic pair or the pin ring is drawn in about 1 to 2% of
       seeds. Reaching every window would take a few hundred seeds per
       grade at about half an hour each, and any layout change voids them.
     - medium
     - DRC stays sampled as in release 1.4 and is listed as open, with
       the reason, in the README.
     - none in this revision; the README's list of what is open
   * - M4
     - The block's VDD and VSS pins are M8 and M9 straps, which a map of
       edge, layer, position and size cannot describe. A read-back that
       holds the LEF to such a map either fails on a correct LEF or skips
       the supplies, and the grades could ship different straps unchecked.
     - medium
     - The map holds one row for each supply and layer (offset, pitch,
       width, count), the same in both grades, the PDN script takes the
       straps from it, and the floorplan check and the LEF read-back
       compare signal pins and straps alike.
     - the hand-off read-back of both grades in run 22 (no fault against
       the map); ``make test-layout-checks`` (a strap moved one M9 track
       fails) and ``make test-backend-checks`` (a LEF pin moved one slot
       fails)
