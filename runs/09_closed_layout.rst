Run 09: what limits the closed layout
=====================================

This record reads the signed-off layout of run 08 (commit 207577a), built
from a clean checkout at four threads. The endpoint reports come from
``make endpoints`` (``scripts/report_endpoints.tcl``, commit a5754d6), which
times the routed DEF in one session a corner, as sign-off does, with the
committed constraints of each mode. Its worst slacks equal sign-off's:
+24.6 ps setup at SS and +6.3 ps hold at FF in ``func``, and +6,419.4 ps
setup at SS in ``shift``.

Before this run the project's own extraction gave the vias no resistance,
because the technology LEF carries none. Its timing then read +26.2 ps and
+7.1 ps against sign-off's +24.6 and +6.3 ps. The kit's via estimates are
now set before every extraction of the flow, the reports and the hand-off
SPEF (``flow/via_resistance.tcl``). The layout did not change.

Logic depth counts the cells between the launching and the capturing pin,
buffers and inverters included. A class is named by what bounds the path:
an SRAM at either end, a port, the other clock, a scan input, or else the
unit that holds its end.

Setup at SS, func
-----------------

Every one of the ten worst endpoints lies in the two layers' adder trees,
from 24.6 to 33.0 ps, at 23 to 29 cells. None of them touches an SRAM.

::

    rank slack depth class                            startpoint -> endpoint
    1     24.6    25 register to register, layer one  u_layer1.product[4][2][3][1] -> u_layer1.partial[4][2][13]
    2     28.7    25 register to register, layer two  u_weights.g_row[3].g_tail.part[2] -> u_layer2.sum[11]
    3     29.0    29 register to register, layer one  u_layer1.partial[4][1][1] -> u_layer1.total[4][15]
    4     29.8    25 register to register, layer two  u_weights.g_row[3].g_tail.part[2] -> u_layer2.sum[15]
    5     30.0    24 register to register, layer two  u_weights.g_row[3].g_tail.part[2] -> u_layer2.sum[13]
    6     30.2    25 register to register, layer two  u_weights.g_row[3].g_tail.part[2] -> u_layer2.sum[14]
    7     30.7    28 register to register, layer one  u_weights.g_row[2].g_b1.part[39] -> u_layer1.total[3][15]
    8     32.1    25 register to register, layer one  u_layer1.product[1][1][0][1] -> u_layer1.partial[1][1][13]
    9     32.6    23 register to register, layer one  u_layer1.product[3][2][5][2] -> u_layer1.partial[3][2][13]
    10    33.0    29 register to register, layer one  u_layer1.partial[4][1][1] -> u_layer1.total[4][16]

Setup at SS, shift
------------------

At 10 ns the ten worst endpoints are all ``scan_en`` into SE pins of port
registers, each with +6,419.4 to +6,421.9 ps and 14 cells of the enable's
buffer tree. The shift mode limits nothing at this period.

Hold at FF, func and shift
--------------------------

Both modes give the same ten endpoints, because the scan-in arcs of the
scan flops are timed in ``func`` as well. Ports and scan shift paths share
them, at 6.3 to 10.3 ps. None rests on an SRAM view. The worst SRAM write
(``u_ext_buffer.ext_data_q[8]`` into ``u_ext_0`` pin ``wd_in[8]``) is 17th,
at +11.6 ps on the typical-only hold time.

::

    rank slack depth class  startpoint -> endpoint
    1      6.3     1 port   scan_in[0] -> u_axi_reset.sync_stage[1]/SI
    2      8.2     3 port   s_axi_wdata[2] -> u_axi_slave.req_wdata[2]/D
    3      8.4     3 port   s_axi_wdata[21] -> u_axi_slave.req_wdata[21]/D
    4      8.5     3 port   s_axi_wstrb[1] -> u_axi_slave.req_wstrb[1]/D
    5      9.7     7 scan   u_window.window[2][3][2] -> u_window.window[2][3][1]/SI
    6     10.1     3 port   s_axi_awaddr[6] -> u_axi_slave.req_addr[6]/D
    7     10.2     3 port   s_axi_wdata[13] -> u_axi_slave.req_wdata[13]/D
    8     10.2     6 scan   u_regs.ack_rdata[17] -> u_window.e_delay[1][2]/SI
    9     10.3     7 scan   u_window.window[2][3][4] -> u_window.window[2][3][3]/SI
    10    10.3     3 port   s_axi_wdata[15] -> u_axi_slave.req_wdata[15]/D

Worst endpoint of each class
----------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS (ps, depth)
     - Hold at FF (ps, depth)
     - On a typical-only SRAM view
   * - Layer one
     - +24.6, 25
     - +29.9, 8
     - no
   * - Layer two
     - +28.7, 25
     - +18.7, 8
     - no
   * - Other register to register
     - +49.9, 29 (``PASSES`` counter)
     - +28.3, 8
     - no
   * - SRAM write
     - +119.6, 18 (capture address)
     - +11.6, 8 (extrinsic write data)
     - yes, estimates
   * - ``clk`` and ``axi_clk`` crossing
     - +131.5, 20 (register read data)
     - +28.2, 12 (weight write data)
     - no
   * - Port
     - +224.6, 5 (``ext_data``)
     - +6.3, 1 (``scan_in[0]``)
     - no
   * - Window
     - +273.7, 14
     - +16.1, 8
     - no
   * - SRAM read
     - +514.8, 5 (weight store)
     - +162.0, 5
     - yes, estimates
   * - Scan
     - +618.4, 7
     - +9.7, 7
     - no

What limits each class
----------------------

- Layer one. Each ``partial`` sums seven 12-bit products of one input in
  one cycle, and ``total`` adds the three partials, the bias and the
  rounding half. Synthesis maps both as chains of full adders: the worst
  path passes 15 FAx1 cells of 30 to 60 ps each, on loads of 1 to 2 fF, so
  it is cell delay and not wire. Only 1.3% of the cells are SLVT against a
  25% allowance, so at a clock 10% faster (826 ps, 83 ps less) we would
  first map these cones to SLVT and to a faster final adder, and then split
  the seven-product sum into two stages. The first LLR comes after 15 of
  the 20 allowed cycles, so one more stage fits.
- Layer two. The sum of the bias and fifteen products starts at the bias
  and weight registers of ``u_weights`` and runs through twelve full adders
  into ``sum``. It too is cell delay on small loads. The same SLVT and adder
  change comes first, then a second stage for the sum, which also fits in
  the latency budget.
- Other register to register. The 32-bit ``PASSES`` counter carries in one
  cycle, at +49.9 ps, and would miss by about 33 ps at 826 ps. We would
  split it into two 16-bit halves, the upper one stepping on a registered
  flag that the lower one is about to wrap, which keeps the count exact.
- SRAM write and read. The capture address into the sample macros has
  +119.6 ps and the weight store's read data +514.8 ps, both on views with
  10% derate because they are typical only. Both would still meet at
  826 ps on these views. They are estimates until the macros have slow and
  fast views.
- Crossing. The read data of the register file, selected in ``clk`` and
  taken in ``axi_clk``, has +131.5 ps after the 20 ps port offset, and
  would meet at 826 ps. Hold across the crossing, +28.2 ps at FF, does not
  move with the period.
- Port. The budgets are absolute (320, 410 and 900 ps), so a faster clock
  takes the whole 83 ps from the inside share. ``ext_data`` would keep
  +142 ps. Port hold, the block's worst at +6.3 ps, depends on the tree
  and the zero minimum input delay, not on the period.
- Scan. Shift runs at 10 ns, so setup limits nothing. Shift hold, +9.7 ps
  at FF, does not change with the functional clock.

Hold at every class is set by the tree and the 8 ps uncertainty, not by the
period, so a faster clock moves only the setup column. At 826 ps the
layer-one, layer-two and ``PASSES`` paths would fail and every other class
would still meet.

DRC sampling
------------

Sign-off's DRC ran the deck on 55 of the die's 273 windows of 10 um, its
own draw of a fifth, and found no violation outside the rules that stock
blocks break (26,023 markers in 12 such rules, which it does not judge).
The other 218 windows were not checked in run 08.

Not checked here
----------------

- The classes come from instance names and pin types in the report
  script, and were read for the listed paths only.
- Paths through the SRAMs rest on typical-only views with a 10% derate,
  so their slacks are estimates.
