Run 10: release 1.0
====================

Release 1.0 is built from commit ea1dcc3. Since run 08 the hand-off views
stand alone (a plain-number SDC for each mode and sign-off corner, the scan
chain file, parasitics extracted with via resistances, the Liberty views
timed between the kit's registers), the bench checks a held weight write
with the same set queued, and the project's extractions give vias their
resistance. The RTL and the layout scripts' results are unchanged. We ran
``make signoff THREADS=4`` on a fresh checkout of ea1dcc3 with an empty
build folder, and then ``signoff run signoff/nnd.toml --release -j 4 --out
build/signoff/release`` on that layout. The make took 1,763 s and the
release run 1,041 s.

The make's table::

    step               result    seconds
    clean              passed          0
    synth              passed          3
    floorplan          passed          2
    scan               passed          0
    gplace             passed          5
    stitch             passed          1
    place              passed          4
    cts                passed         13
    route              passed          8
    final              passed          8
    gds                passed         26
    handoff            passed        393
    signoff-command    passed       1037
    scan-sim           passed          2
    xcheck             passed          0
    reports            passed         66
    check-floorplan    passed         29
    check-slices       passed          3
    test-backend-checks passed        163
    signoff: 19 passed, 0 open, 0 failed, 0 skipped

Sign-off (``build/signoff/nnd/``)::

    PASS  slack        36 of 36 items passed, 539 s
    PASS  bench        15 of 15 items passed, 632 s
    PASS  gatesim      22 of 22 items passed, 819 s
    PASS  drc          3 of 3 items passed, 918 s
            note: the deck ran on 55 of the die's 273 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1032 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nnd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run (``build/signoff/release/``)::

    PASS  drc          3 of 3 items passed, 928 s
    PASS  mutants      2 of 2 items passed, 1041 s
    SIGNOFF PASS nnd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` has no rows. The record check matched all 19 figures of
``runs/signoff.csv``, so the file was not written again. Mutants catch 27 of
30 and 18 of 20 with the same five survivors as in run 07, so the new bench
case killed none of them.

Hand-off views
--------------

The hand-off step read every view back, 46 PASS lines and no FAIL. The SDC
read-back in the plain timer, compared with this run's sign-off report by
``make handoff HANDOFF_SIGNOFF_REPORT=...`` on the same build::

    PASS sdc func ss: worst setup 24.609 ps, sign-off 24.609 ps (+0.000)
    PASS sdc func ss: worst hold 26.541 ps, sign-off 26.541 ps (+0.000)
    PASS sdc func ff: worst setup 354.990 ps, sign-off 354.989 ps (+0.001)
    PASS sdc func ff: worst hold 6.310 ps, sign-off 6.310 ps (+0.000)
    PASS sdc shift ss: worst setup 6419.415 ps, sign-off 6419.416 ps (-0.001)
    PASS sdc shift ss: worst hold 26.541 ps, sign-off 26.541 ps (+0.000)
    PASS sdc shift ff: worst setup 7233.685 ps, sign-off 7233.685 ps (+0.000)
    PASS sdc shift ff: worst hold 6.310 ps, sign-off 6.310 ps (+0.000)

The Liberty views placed with the abstract between the kit's registers::

    PASS liberty ss: setup from r_fe_valid into fe_valid (clk), slack 854.5 ps
    PASS liberty ss: setup from r_s_axi_awvalid into s_axi_awvalid (axi_clk), slack 1454.2 ps
    PASS liberty ss: clk to llr_valid 423.1 ps late and 402.3 early, into r_llr_valid with setup slack 580.6 and hold 261.8 ps
    PASS liberty ss: axi_clk to s_axi_bvalid 370.4 ps late and 347.3 early, into r_s_axi_bvalid with setup slack 1547.5 and hold 201.0 ps

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``nnd.gds``
     - 54,113,222
   * - ``nnd.lef``
     - 45,337
   * - ``nnd.v``
     - 2,939,130
   * - ``nnd_ss.lib``, ``nnd_tt.lib``, ``nnd_ff.lib``
     - 712,364, 719,203, 721,474
   * - ``nnd_ss.spef``, ``nnd_tt.spef``, ``nnd_ff.spef``
     - 41,968,012 each
   * - ``nnd_func_ss.sdc``, ``nnd_func_ff.sdc``
     - 16,332, 16,341
   * - ``nnd_shift_ss.sdc``, ``nnd_shift_ff.sdc``
     - 15,867, 15,877
   * - ``nnd_scan_chains.txt``
     - 307,453

Figures that moved since run 07
-------------------------------

Sign-off's figures did not move. The clock report now extracts with via
resistances, as sign-off does, so its arrivals grew by a few ps on the same
layout. Every one still meets its limit.

.. list-table::
   :header-rows: 1

   * - Figure (``make reports``)
     - Run 07
     - Run 10
   * - ``clk`` insertion / skew at SS
     - 211.2 / 14.6 ps
     - 217.3 / 14.9 ps
   * - ``axi_clk`` insertion / skew at SS
     - 202.3 / 2.2 ps
     - 207.0 / 2.4 ps
   * - ``clk`` port registers at SS / FF
     - 12.4 / 12.6 ps
     - 11.4 / 14.1 ps
   * - ``axi_clk`` mean against ``clk`` at SS
     - -4.0 ps
     - -5.5 ps
   * - ``clk`` insertion / skew at FF
     - 129.6 / 13.5 ps
     - 137.0 / 15.3 ps
   * - Crossing hold at FF, worst
     - +28.8 ps
     - +25.6 ps

Not checked
-----------

- DRC ran on 55 of the die's 273 windows, sign-off's own sample, at both
  runs.
- Paths and power through the SRAMs rest on typical-only views, so they
  are estimates.
