Runs
====

One row for each run that decided something. Slack is the worst at the SS
corner for setup and the FF corner for hold, with ideal clocks before the
tree and propagated clocks after it. Area is the standard-cell area without fill and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01 trial synthesis
     - a8a7d38
     - synthesis, H = 3 to 5
     - +2 to 0 (estimate)
     - 0
     -
     -
     -
     - 2,170 to 3,075
   * - 02 first placement
     - a8a7d38
     - detailed placement
     - +34.9
     - 0
     - +12.0
     -
     -
     - 3,375
   * - 03 back end, first layout
     - before dfb4590
     - GDS
     - +29.1
     - 0
     - -5.0 (shift)
     - 0
     - 0
     -
   * - 03 back end, second layout
     - before dfb4590
     - GDS
     - +28.0
     - 0
     - +7.7
     - 0
     - 0
     -
   * - 03 back end, third layout
     - dfb4590
     - GDS
     - +24.6
     - 0
     - +6.3
     - 0
     - 0
     - 3,626
   * - 04 first whole sign-off
     - dfb4590
     - sign-off, gatesim failed
     - +24.6
     - 0
     - +6.3
     - 0
     - 0
     - 3,626
   * - 05 bench reset fix
     - 742293f
     - sign-off ``bench`` and ``gatesim`` on the layout of run 04
     - +24.6
     - 0
     - +6.3
     - 0
     - 0
     - 3,626
   * - 06 whole sign-off, clean checkout
     - 742293f
     - sign-off, SIGNOFF PASS
     - +24.6
     - 0
     - +6.3
     - 0
     - 0
     - 3,626
   * - 07 whole sign-off after the conflict check
     - 34ac26a
     - sign-off, SIGNOFF PASS
     - +24.6
     - 0
     - +6.3
     - 0
     - 0
     - 3,626
   * - 08 whole sign-off on the changed limits, and ``--release``
     - 207577a
     - sign-off, SIGNOFF PASS twice
     - +24.6
     - 0
     - +6.3
     - 0
     - 0
     - 3,626
   * - 09 what limits the closed layout
     - 207577a, report a5754d6
     - endpoint reports on the layout of run 08
     - +24.6
     - 0
     - +6.3
     - 0
     - 0
     - 3,626
   * - 10 release 1.0
     - ea1dcc3
     - sign-off, SIGNOFF PASS and ``--release`` PASS, hand-off views
     - +24.6
     - 0
     - +6.3
     - 0
     - 0
     - 3,626
   * - 11 the 1.0 layout at 800 ps (``nnd_1250``)
     - ea1dcc3, report 2a58c61
     - endpoint report under the grade's margins
     - -84.4 (projected)
     - 251 endpoints
     -
     -
     -
     - 3,626
   * - 12 ``nnd_1250``, synthesis at 800 ps
     - 3c9deb6
     - sign-off, SIGNOFF PASS, hand-off views
     - +24.3
     - 0
     - +8.5
     - 0
     - 0
     - 3,770
   * - 13 release 1.1, ``nnd``
     - 4bc8872
     - sign-off, SIGNOFF PASS and ``--release`` PASS, hand-off views
     - +22.5
     - 0
     - +4.3
     - 0
     - 0
     - 3,664
   * - 13 release 1.1, ``nnd_1250``
     - 4bc8872
     - sign-off, SIGNOFF PASS and ``--release`` PASS, hand-off views
     - +16.3
     - 0
     - +7.5
     - 0
     - 0
     - 3,754
   * - 14 ECO 1, ``nnd_eco1``, attempt 3
     - a88d1f9
     - sign-off, all but ``record`` (no rows yet)
     - +21.2
     - 0
     - +8.9
     - 0
     - 0
     - 3,682
   * - 14 ECO 1, ``nnd_1250_eco1``, attempt 3
     - a88d1f9
     - sign-off without the bench group, all passed but ``goals`` (no bench figures)
     - +15.4
     - 0
     - +9.7
     - 0
     - 0
     - 3,772
   * - 15 release 1.2, ``nnd`` and ``nnd_1250``
     - fb6a05a
     - sign-off, SIGNOFF PASS, figures of run 13
     - +22.5 / +16.3
     - 0
     - +4.3 / +7.5
     - 0
     - 0
     - 3,664 / 3,754
   * - 15 release 1.2, ``nnd_eco1``
     - fb6a05a
     - ECO, sign-off, SIGNOFF PASS, hand-off views
     - +21.2
     - 0
     - +8.9
     - 0
     - 0
     - 3,682
   * - 15 release 1.2, ``nnd_1250_eco1``
     - fb6a05a
     - ECO, sign-off, SIGNOFF PASS, hand-off views
     - +15.4
     - 0
     - +9.7
     - 0
     - 0
     - 3,772
   * - 16 release 1.3, ``nnd`` and ``nnd_1250``
     - 67932a0
     - sign-off with ``--release``, SIGNOFF PASS, spare cells
     - +27.4 / +14.0
     - 0
     - +2.3 / +5.2
     - 0
     - 0
     - 3,724 / 3,803
   * - 16 ECO 2, ``nnd_eco2`` (third attempt)
     - 99b71e8
     - metal-only ECO, sign-off FAIL (slew, gate-level bench)
     - -8.5 (flow), sign-off slack passes
     -
     - +0.6
     - 0
     -
     - unchanged
   * - 16 ECO 2, ``nnd_1250_eco2`` (third attempt)
     - 99b71e8
     - metal-only ECO, flow timing only
     - -102.3 (flow)
     - -336.4
     - +6.5
     - 0
     -
     - unchanged
   * - 17 all four levels, ``nnd_eco2`` (fourth attempt)
     - 3fa346b
     - sign-off with ``--release``, SIGNOFF PASS (base grades as run 16)
     - +27.3
     - 0
     - +2.8
     - 0
     - 0
     - unchanged
   * - 17 ``nnd_1250_eco2`` (fourth attempt)
     - 3fa346b
     - sign-off with ``--release``, SIGNOFF FAIL (slack, slew, record)
     - -80.7
     - -136.7
     - +5.3
     - 0
     - 0
     - unchanged
   * - 18 all four levels, ``nnd_eco2`` (fifth attempt)
     - 095c7d9
     - sign-off with ``--release``, SIGNOFF PASS (base grades as run 16)
     - +27.6
     - 0
     - +2.4
     - 0
     - 0
     - unchanged
   * - 18 ``nnd_1250_eco2`` (fifth attempt)
     - 095c7d9
     - sign-off with ``--release``, SIGNOFF PASS
     - +8.5
     - 0
     - +5.2
     - 0
     - 0
     - unchanged
   * - 19 release 1.4, ``nnd`` (``nnd_1250`` stopped)
     - b9c6a1c
     - sign-off with ``--release``, SIGNOFF PASS; ``nnd_1250`` failed the floorplan check (spare cover)
     - +20.2
     - 0
     - +5.2
     - 0
     - 0
     - 3,725
   * - 20 release 1.4, ``nnd`` and ``nnd_1250``
     - 471000f
     - sign-off with ``--release``, SIGNOFF PASS, SRAM clock gates
     - +20.2 / +18.5
     - 0
     - +5.2 / +4.1
     - 0
     - 0
     - 3,725 / 3,793
   * - 21 record runs, ``nnd`` and ``nnd_1250``
     - 34673b8
     - sign-off with ``--record``, SIGNOFF PASS, fixed pin map
     - +26.5 / +19.7
     - 0
     - +6.6 / +8.3
     - 0
     - 0
     - 3,713 / 3,789
   * - 22 release 1.5, ``nnd`` and ``nnd_1250``
     - edc0957
     - sign-off with ``--release``, SIGNOFF PASS, fixed pin map and new bench phases
     - +26.5 / +19.7
     - 0
     - +6.6 / +8.3
     - 0
     - 0
     - 3,713 / 3,789
   * - 23 AXI reset mend, ``nnd`` and ``nnd_1250``
     - f9b9021
     - layout and timing groups of sign-off, passed, then ``--record``
     - +27.3 / +17.6
     - 0
     - +6.8 / +7.1
     - 0
     - 0
     - 3,744 / 3,820
   * - 24 release 1.6, ``nnd`` and ``nnd_1250``
     - b4aad57
     - sign-off with ``--release``, SIGNOFF PASS
     - +27.3 / +17.6
     - 0
     - +6.8 / +7.1
     - 0
     - 0
     - 3,744 / 3,820

Records: ``01_trial_synthesis.rst``, ``02_first_placement.rst``,
``03_backend_bringup.rst``, ``04_first_signoff.rst``,
``05_bench_reset_fix.rst``, ``06_whole_signoff.rst``,
``07_signoff_after_bench.rst``, ``08_signoff_new_limits.rst``,
``09_closed_layout.rst``, ``10_release.rst``, ``11_grade_endpoints.rst``,
``12_grade_mapping.rst``, ``13_release_1_1.rst``, ``14_eco1_attempts.rst``,
``15_release_1_2.rst``, ``16_release_1_3.rst``, ``17_eco2.rst``,
``18_eco2_closed.rst``, ``19_release_1_4.rst`` (runs 19 and 20),
``21_release_1_5.rst`` (runs 21 and 22), ``23_release_1_6.rst`` (runs 23
and 24).
``signoff.csv`` holds the figures of the last recorded sign-off of each of
the two levels, which sign-off's ``record`` check compares against.
