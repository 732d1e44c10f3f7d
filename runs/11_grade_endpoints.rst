Run 11: what the 1.0 layout leaves at 800 ps
=============================================

This record reads the signed-off 1.0 layout of run 10 (commit ea1dcc3) with
the constraints of commit 0a9cfcf, in which the SRAMs' setup times take the
10% derate of their arcs. The report is ``scripts/report_endpoints.tcl``
(commit 2a58c61) at SS in ``func``, with ``MARGIN="clk 109 axi_clk 218"``,
so that it lists every endpoint whose slack at 909 ps is under what the
1.25 GHz grade takes from its clock. It still gives +24.6 ps as the worst
setup slack, equal to sign-off's in run 10.

The budgets are absolute, so a ``clk`` path loses 109 ps and an ``axi_clk``
path 218 ps. A crossing is captured one ``clk`` period after launch in both
directions, so it loses 109 ps whichever clock captures it.

Result
------

251 ``clk`` endpoints lie under +109 ps, and no ``axi_clk`` endpoint lies
under +218 ps. Every one of the 251 is a register-to-register path. No port,
crossing or SRAM pin is among them.

::

    clk: 251 endpoints under +109 ps
      register to register, layer one    219
      register to register, layer two     26
      register to register, other          6
    axi_clk: 0 endpoints under +218 ps

.. list-table:: Endpoints under the margin, by the register that ends them
   :header-rows: 1

   * - Class
     - Register
     - Endpoints
     - Worst at 909 ps
     - Left at 800 ps
   * - Layer one
     - ``partial`` (sum per input)
     - 47
     - +24.6
     - -84.4
   * - Layer one
     - ``total`` (partials, bias and half)
     - 24
     - +29.0
     - -80.0
   * - Layer one
     - ``product`` (tap times weight)
     - 148
     - +37.9
     - -71.1
   * - Layer two
     - ``sum``
     - 9
     - +28.7
     - -80.3
   * - Layer two
     - ``y`` (rounding and saturation)
     - 5
     - +33.5
     - -75.5
   * - Layer two
     - ``product``
     - 12
     - +82.4
     - -26.6
   * - Other
     - ``pass_count`` (the ``PASSES`` counter, bits 26 to 31)
     - 4
     - +49.9
     - -59.1
   * - Other
     - ``ext_ready``
     - 1
     - +79.5
     - -29.5
   * - Other
     - ``queue_slot[0]``
     - 1
     - +108.2
     - -0.8

The nearest classes outside the list are the capture address into the
sample macros (+114.6 ps at 909 ps with the derated setup time, so about
+5.6 ps at 800 ps), the crossing into ``clk`` (+131.5 ps, +22.5 ps) and the
``ext_data`` inputs (+224.6 ps, +115.6 ps). The layer-one products, 148
endpoints down to -71.1 ps, were not in the plan's projection, which listed
only the ten worst endpoints of each class.

What it sets
------------

Every endpoint to mend lies in the two adder trees, the multipliers in
front of them, and one 32-bit increment. All are arithmetic cones that
synthesis maps for the period it is given, and the netlist of 1.0 was
mapped for 909 ps with 1.3% of its placed cells in SLVT. The first attempt
is therefore synthesis at 800 ps, judged at placement (run 12). Pipeline
stages in layer one's partial sums and totals and in layer two's sum, and
the split of ``PASSES``, wait on its result.
