Run 14: ECO 1 endpoints and attempts
====================================

ECO 1 adds the output LLR limit to both released layouts (design plan,
section ECO 1). Before any change we reported the endpoints that the
limit touches on the base layouts of release 1.1, and then built the ECO
on each base three times, each attempt from the base's ``final.odb``.
Attempts 1 and 2 ran on the scripts of commit 64f196a as they were being
written (the first routes with eight threads), and attempt 3 on commit
a88d1f9 with four threads.

Endpoints on the base layouts
-----------------------------

``make limit-endpoints`` times the routed base layouts (extracted wires,
``func``, one corner loaded) and lists the worst path into each
``llr_data`` bit and each queue and pass register of the sequencer.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - ``nnd`` setup (SS)
     - ``nnd_1250`` setup (SS)
     - ``nnd`` hold (FF)
     - ``nnd_1250`` hold (FF)
   * - ``u_layer2.llr_data[5:0]``, depth 16
     - +324.2 to +395.0 ps
     - +225.9 to +286.7 ps
     - +51.3 ps
     - +50.0 ps
   * - sequencer queue and pass registers
     - +118.6 ps (``queue_slot[0]`` from ``req_toggle``, depth 21)
     - +96.4 ps (``queue_slot[1]`` from ``pass_active``, depth 16)
     - +35.2 ps (``pass_set[2]``)
     - +36.5 ps (``pass_set[2]``)

::

    nnd ss
     324.2    16 clk  register to register, layer two  u_window.e_delay[4][0]/QN  u_layer2.llr_data[0]/D
     118.6    21 axi_clk  clock crossing               u_axi_slave.req_toggle/QN   u_sequencer.queue_slot[0]/D
    nnd_1250 ss
     225.9    16 clk  register to register, layer two  u_layer2.y[0]/QN           u_layer2.llr_data[0]/D
      96.4    16 clk  register to register, other      u_sequencer.pass_active/QN  u_sequencer.queue_slot[1]/D

No endpoint was short at either grade, so the bounds stayed combinational,
as the plan allows.

Attempt 1
---------

The patched synthesis, compared with the base's by simulation, changed the
next state of ``llr_data[4:0]`` and added 15 registers, with cones of 138
gates at 909 ps and 140 at 800 ps. The edit removed 9 and 8 dead gates.

- The first scratch route stopped: the router found no access point on a
  new AO32 cell placed under the M2 wires of held nets that
  had run over fill. Held nets with M1, V1 or M2 shapes over a new cell
  are now routed with the patch (109 nets at 909 ps). A clock leaf over two
  new flops then left two M2 shorts, so clock nets are no longer left out
  of that rule. The route then ended with no violation.
- Timing of the routed patch, on extracted wires, before repair:
  -45.5 ps at 909 ps and -139.5 ps at 800 ps, 5 endpoints each, all in
  ``llr_data``. The patched cone is a ripple of full adders and a variable
  compare, deeper than the base's constant saturation. Repair took the
  flow's own timing to +14.1 ps and +4.9 ps.
- Sign-off on ``nnd_eco1`` failed ``equiv`` (20 registers) and power's
  workload run (``LLR 10 of pass 1 is -31, expected -32``). The scan
  insertion had moved the QN pin of a new flop that was placed in front of
  another new flop onto a new net, which cut the flop from its function,
  so the limit read non-zero. A new flop's chain link now uses its QN net.

Attempt 2
---------

With the scan fix, the flow's timing was +10.9 ps and +8.6 ps hold at
909 ps, and sign-off's ``equiv``, ``rtl``, ``structure`` and ``power`` on
``nnd_eco1`` passed. The equivalence checker left the final netlist
undecided (exit 2): the clock tree had cloned the pipeline clock gate into
nine regions, which it cannot pair with the RTL's one gate. In the job's
copy of the netlist the clones are now merged into the original
(``scripts/merge_gate_clones.py``, which stops if a clone's enables do not
come from the original's), and the proof then passed in 9 s.

At 800 ps the flow's timing was -2.9 ps (2 endpoints) after repair, on
``queue_limit[0]``. The new flops took the nearest free-clock leaf, which
arrived 38 ps before the sequencer's, and the copied cone loads
``queue_depth[1]`` (fanout 9, 178 ps slew).

Attempt 3
---------

Each new flop now takes the leaf of the nearest free-clock flop of its own
unit (``u_sequencer``), and repair keeps a 10 ps setup margin, since the
repair's own wires are estimates until they are routed.

.. list-table::
   :header-rows: 1

   * - Figure (flow's timing, extracted)
     - ``nnd_eco1`` before / after repair
     - ``nnd_1250_eco1`` before / after repair
   * - Setup at SS
     - -35.8 / +13.9 ps (5 endpoints before)
     - -127.5 / +11.3 ps (6 endpoints before)
   * - Hold at FF
     - +3.6 / +8.4 ps
     - +7.2 / +10.3 ps
   * - Cells added by repair
     - 16
     - 25

Sign-off on ``nnd_1250_eco1`` (all but the bench group, which was not yet
ready) passed every check but ``goals``, which had no bench figures:
setup +15.4 ps, hold +9.7 ps, 67.9 mW, IR 1.23%, 180 cells added, 8
removed, 6 resized, 0 moved and 403 nets rerouted. ``nnd_eco1`` passed the
project's own checks on this attempt (scan shift through all eight chains,
clocks, utilization, Vt, floorplan, slices, the final-netlist proof).
Run 15 is the whole sign-off of this attempt.

Records and mutant draws
------------------------

``runs/signoff.csv`` got the rows of ``nnd_eco1`` from its whole sign-off
run of attempt 3 (29 checks passed, ``record`` failed for want of rows:
setup +21.2 ps, hold +8.9 ps, 59.3 mW, 169 cells added, 9 removed, 19
resized, 0 moved, 408 nets rerouted). The rows of ``nnd_1250_eco1`` come
from the run above without the bench group and a bench-only run on the same
commit and layout (``scripts/record_figures.py`` takes a figure from the
first report that has it, and works out the rate from ``bench_cycles``).

Sign-off's mutant draws with ``--seed`` 2, 5, 9, 12 and 13 on the patched
RTL (``make mutant-draws LEVEL=nnd_eco1``) each passed. The five mutants
that fell in the limit logic were all caught:

::

    seed 2   nnd_sequencer.sv:159 '!pass_start' stuck at 0 (queue_limit)        random seed=2
    seed 5   constant bit 0 inverted in the queue_limit write                   limit
    seed 9   nnd_layer2.sv:98 bit 1 of -limit stuck at 0 (lower)                limit
    seed 12  nnd_sequencer.sv:159 pass_start stuck at 0 (queue_limit)           limit
    seed 13  nnd_sequencer.sv:191 constant bit 0 inverted in queue_limit[0]     axi_reset

The survivors of those draws all lie in the logic of release 1.1 and are
listed in the verification notes.
