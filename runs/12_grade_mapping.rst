Run 12: the 1.25 GHz grade closed by mapping
============================================

Run 11 put every short endpoint at 800 ps in arithmetic cones that were
mapped for 909 ps. The first attempt of the plan's order is therefore
synthesis at the grade's own period, with the three Vt flavours that the
flow already offers, judged at placement. Layout repair still adds no SLVT
cell, so the SLVT share is what synthesis leaves after repair resizes its
cells.

Both grades are built from the same RTL and scripts. ``nnd_1250`` differs
only in the periods of its configuration, which the constraints read at
synthesis and in every later stage.

Placement
---------

The same outline and floorplan, with the flow's timing at SS after the
placement repair. The left column places the 1.1 GHz netlist against the
800 ps constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - 909 ps netlist at 800 ps
     - Synthesis at 800 ps
   * - Cells after synthesis
     - 21,089
     - 21,949
   * - SLVT in the synthesized netlist
     - 6.9%
     - 15.3%
   * - WNS after placement (ps)
     - -60.1
     - +7.4
   * - TNS after placement (ps)
     - -1,120.7 over 60 endpoints
     - 0

The 909 ps netlist left layer one's sums per input (-60.1 ps) and totals
(-40.7 ps) short after repair, as run 11 predicted. Mapped for 800 ps, the
adder trees take full adders and more of the fast flavours, and placement
met the period. The attempt was taken to GDS.

An earlier build of this attempt sized its core from its own netlist and
got a die of 26,345 um2, over the goal. Sign-off's goals check caught it,
and the floorplan now keeps the frozen outline of 1,844 site pairs by 460
rows for every grade (commit 3c9deb6). The 800 ps netlist then starts at
54.4%.

Routed layout
-------------

``scripts/report_endpoints.tcl`` on the final DEF, at SS for setup and FF
for hold, in ``func``:

::

    rank slack depth class                            startpoint -> endpoint
    1     24.3    22 register to register, layer two  u_layer2.product[3][0][6] -> u_layer2.sum[14]
    4     30.3    21 register to register, layer one  u_layer1.product[3][1][4][1] -> u_layer1.partial[3][1][10]
    408   76.1    19 register to register, other      u_window.valid[3] -> u_sequencer.queue_slot[1]
    563   99.6    20 clock crossing                   u_axi_reset.sync_stage[1] -> u_regs.req_seen
    592  107.1    16 SRAM write                       u_capture.word[7] -> u_sample_1_lo wd_in[1]

    hold at FF
    1      8.5     3 port                             s_axi_wdata[4] -> u_axi_slave.req_wdata[4]
    8      9.7     8 SRAM write                       u_ext_buffer.ext_data_q[97] -> u_ext_0 wd_in[97]

``PASSES`` is no longer among the worst of its class, so the counter stays
32 bits. No SRAM path is short, so no address or write path was moved
beside its macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 layout at 800 ps (run 11)
     - ``nnd_1250``
   * - Setup at SS (ps)
     - -84.4, 251 endpoints under
     - +24.3
   * - Hold at FF (ps)
     -
     - +8.5
   * - Cells placed and routed
     -
     - 25,091
   * - SLVT share (``make reports``)
     - 1.3%
     - 2.1%
   * - Utilization at start and final
     - 54.0% and 55.0%
     - 54.4% and 55.6%
   * - ``clk`` insertion and skew at SS (ps)
     - 217 and 14.9
     - 224.7 and 23.9
   * - ``axi_clk`` mean against ``clk`` at SS (ps)
     - -5.5
     - -17.7

Repair resized most of the synthesized SLVT cells into the other flavours,
so 2.1% of the routed cells are SLVT, against a limit of 25%.

Sign-off
--------

``signoff run signoff/nnd_1250.toml --record`` on this layout, at commit
3c9deb6 with the build folder of the runs above:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 55 of the die's 273 windows; --seed draws others
    SIGNOFF PASS nnd_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nnd_1250``
   * - Setup at SS, hold at FF
     - +24.3 ps, +8.5 ps
   * - Die area
     - 26,150 um2
   * - Cells synthesized, placed
     - 21,949, 25,091
   * - Power at the workload, TT
     - 67.9 mW, 54.4 mW of it in the macros (estimate)
   * - Static IR drop
     - 1.23% on VSS (8.6 mV), 0.98% on VDD
   * - Coverage, mutants
     - 100% and 100%, 27 of 30 and 18 of 20

The record wrote the grade's 17 figures to ``runs/signoff.csv``. The
project's own scripts (scan shift through every chain on the hand-off
netlist, the four-state reset check, clocks, utilization, Vt share,
floorplan and slice checks, and the back-end bad inputs) and ``make
handoff`` passed on the same layout. Sign-off's own RTL comparison passed
with 291 of 13,480 compare points in layer two's sum resting on random
cycles. The project's equivalence proof of the placed netlist covers them.

The locked bench ran at 800 ps in sign-off (``+period_ns=0.8``) and passed
every run, with the first LLR 15 cycles after the first buffer read,
4,608 cycles a pass and 37,015 cycles for eight passes (0.996).

What was not needed
-------------------

No pipeline stage and no split of ``PASSES`` was added, so the RTL, the
latency and every cycle count of the interface are those of 1.0. An RTL
with the three allowed stages was built and run against the locked bench
beside this attempt, and was not merged. It gave the planned 18 cycles and
37,039 cycles, but from the second stage on, two bench runs failed
(``reset_waiting`` and ``crossing``: ``trigger calibration: llr_valid with
no pass queued``). Their calibration resets the core 20 cycles after a
pass's first weight read, and the first LLR then came 20 and 21 cycles
after that read. Under the locked bench, more than one stage fits only if
the buffer reads start earlier in the weight load.

The 1.1 GHz grade
-----------------

The SRAM check derate also reaches ``nnd``. Its synthesized netlist grew
from 21,059 to 21,089 cells, and hold repair meets the 55 ps hold time of
the sample macros with a chain of buffers on the capture write data. At
909 ps the worst setup path is now that write (+12.2 ps at SS, against
+24.6 ps in run 10), and hold at FF is +5.5 ps (+6.3 ps). Both meet, and
both lie within the 2% of the period that the record check allows.
