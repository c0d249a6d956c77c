Run table
=========

Each run that decided something has a record beside this table. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, scan flops and clock gates in. Overflow is the global router's. Area is the standard-cell area reported by the stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - ``OT_ENTRIES``
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - Router markers
     - Area (um2)
     - Record
   * - synth-01
     - slice
     - 64
     - synthesis
     - -299 (estimate)
     -
     -
     -
     -
     - 11,605 with memories
     - ``synth-01.rst``
   * - place-01
     - slice
     - 64
     - placement
     - -225
     - -155.7
     -
     -
     -
     - 14,607
     - ``place-01.rst``
   * - place-01
     - top
     - 64
     - placement
     - -3,808
     - -2,935.7
     -
     - overflow (stand-in slice)
     -
     - 143,785 with slices
     - ``place-01.rst``
   * - place-02
     - top
     - 64
     - placement
     - -769
     - -144
     -
     - 454,555 tracks over
     -
     -
     - ``place-01.rst``
   * - synth-03
     - slice
     - 24
     - synthesis
     - +61 (estimate)
     -
     -
     -
     -
     - 5,221 cells only
     - ``synth-01.rst``
   * - route-01
     - slice
     - 24
     - final (GDS)
     - +27 at route, +10 final
     - 0
     - +8
     - none
     - 0
     - 7,725 at placement
     - ``route-01.rst``
   * - route-top-01
     - top
     - 24
     - global route (failed)
     - -291 at placement
     - -84.6
     -
     - 26% of the die over capacity
     -
     - 84,985 with slices
     - ``route-01.rst``
   * - place-04
     - top
     - 24
     - placement (scratch)
     - -62
     - -2.2
     -
     - not routed
     -
     -
     - ``route-01.rst``
   * - route-top-03
     - top
     - 24
     - clock tree
     - -34
     - -2.2
     - +10 (FF, placement estimate)
     - not routed
     -
     - 87,804 with slices
     - ``route-top-03.rst``
   * - route-top-04
     - top
     - 24
     - global route
     - -534 at global route
     - -247.5
     - -35
     - none after repair (3 gcell edges short)
     -
     -
     - ``route-top-04.rst``
   * - route-top-05
     - top
     - 24
     - final (GDS), notch pins moved on the routed database
     - -575 extracted
     - -628.4
     - +5 (FF), +16 (SS)
     - none after repair
     - 0, 0 unrouted (8,888 at the notch before the pins moved)
     - 89,008 with slices
     - ``route-top-05.rst``
   * - route-top-05 (g)
     - top
     - 24
     - detailed route (stopped)
     - -320 at global route
     - -236
     - -3
     - none after repair
     - 4,216 after eight iterations
     -
     - ``route-top-05.rst``
   * - route-top-05 (j)
     - top
     - 24
     - detailed route (stopped), lane band 69.1 um
     -
     -
     -
     - none after repair
     - 1,172 after nine iterations
     -
     - ``route-top-05.rst``
   * - signoff-slice-01
     - slice
     - 24
     - sign-off (46 min)
     - +51 extracted
     - 0
     - +5.5 (FF)
     - none
     - 0
     - 7,725 at placement
     - ``signoff-slice-01.rst``
   * - signoff-slice-02
     - slice
     - 24
     - sign-off, 25 of 28 checks pass
     - +53 extracted
     - 0
     - +7.5 (FF)
     - none
     - 0
     - 7,375
     - ``signoff-slice-02.rst``
   * - route-top-06
     - top
     - 24
     - final (GDS) from the flow
     - 0 extracted (met)
     - 0
     - -5.8 (FF)
     - none after repair
     - 1, 0 unrouted
     - 93,513 with slices
     - ``route-top-06.rst``
   * - route-top-07
     - top
     - 24
     - ECO (GDS) from make flow
     - -7 after the ECO, 0 before
     - 0
     - +7 (FF) after the ECO
     - none after repair
     - 1, 0 unrouted
     - 92,660 with slices
     - ``route-top-07.rst``
   * - signoff-slice-04
     - slice
     - 24
     - sign-off, 26 of 28 checks pass
     - +51 extracted
     - 0
     - -2.0 (FF)
     - none
     - 0
     - 7,756
     - ``signoff-slice-04.rst``
   * - signoff-top-02
     - top
     - 24
     - sign-off, 24 of 30 checks pass
     - +7.9 extracted
     - 0
     - +7.4 (FF)
     - none
     - 0 (deck)
     - 110,302 cells placed
     - ``signoff-top-02.rst``
   * - route-top-08 (slice)
     - slice
     - 24
     - ECO (GDS) from make flow, views from the ECO
     - +36 extracted
     - 0
     - +13 (FF)
     - none after repair
     - 0, 0 unrouted
     - 9,439 with memories
     - ``route-top-08.rst``
   * - route-top-08
     - top
     - 24
     - ECO (GDS) from make flow
     - +12 extracted after the ECO
     - 0
     - +7 (FF) after the ECO
     - none after repair
     - 0, 0 unrouted
     - 92,773 with slices
     - ``route-top-08.rst``
   * - signoff-slice-05
     - slice
     - 24
     - sign-off, SIGNOFF PASS (29 checks)
     - +39.9 extracted
     - 0
     - +10.7 (FF)
     - none
     - 0
     - 7,982
     - ``signoff-slice-05.rst``
   * - signoff-top-03
     - top
     - 24
     - sign-off, 28 of 30 checks pass (clocks and levels fail)
     - +17.7 extracted
     - 0
     - +7.3 (FF)
     - none
     - 0 (deck and router)
     - 13,234 in the top's own cells
     - ``signoff-top-03.rst``
   * - route-top-09
     - top
     - 24
     - ECO (GDS) from make flow, two ECO rounds
     - +7 extracted after the ECO
     - 0
     - +9 (FF) after the ECO
     - none after repair
     - 0, 0 unrouted
     - 93,089 with slices
     - ``route-top-09.rst``
   * - signoff-slice-06
     - slice
     - 24
     - sign-off, SIGNOFF PASS (29 checks), the layout of signoff-slice-05
     - +39.9 extracted
     - 0
     - +10.7 (FF)
     - none
     - 0
     - 7,982
     - ``signoff-slice-06.rst``
   * - signoff-top-04
     - top
     - 24
     - sign-off, 29 of 30 checks pass (levels fails: the slice's run not yet in place)
     - +8.3 extracted
     - 0
     - +8.5 (FF)
     - none
     - 0 (deck and router)
     - 13,550 in the top's own cells
     - ``signoff-top-04.rst``
   * - signoff-top-05
     - top
     - 24
     - sign-off, 29 of 30 checks pass (ir fails with the slices' power)
     - +8.3 extracted
     - 0
     - +8.5 (FF)
     - none
     - 0 (deck and router)
     - 13,550 in the top's own cells
     - ``signoff-top-05.rst``
   * - route-top-10
     - top
     - 24
     - ECO (``8_eco``), top grid of M9 bundles, input hold margin
     - +4 extracted
     - 0
     - +8 (FF)
     - none
     - 0, 0 unrouted
     - 14,408 in the top's own cells (signoff-top-06)
     - ``route-top-10.rst``
   * - signoff-top-06
     - top
     - 24
     - sign-off, 28 of 31 checks pass (electrical and record fail, ir open)
     - +5.6 extracted
     - 0
     - +7.9 (FF)
     - none
     - 0 (deck and router)
     - 14,408 in the top's own cells
     - ``signoff-top-06.rst``
   * - route-top-11
     - top
     - 24
     - ECO (``8_eco``), buffer trees on the scan enable's long kept nets
     - +4 extracted
     - 0
     - +8 (FF)
     - none
     - 0, 0 unrouted
     - 14,413 in the top's own cells (signoff-top-07)
     - ``route-top-11.rst``
   * - signoff-top-07
     - top
     - 24
     - sign-off, 29 of 31 checks pass (record fails on release 1.1's figures, ir open as a fault of the tool)
     - +5.6 extracted
     - 0
     - +7.9 (FF)
     - none
     - 0 (deck and router)
     - 14,413 in the top's own cells
     - ``signoff-top-07.rst``
   * - signoff-top-08
     - top
     - 24
     - sign-off, SIGNOFF OPEN (30 checks pass, ir open as a fault of the tool), the layout of signoff-top-07
     - +5.6 extracted
     - 0
     - +7.9 (FF)
     - none
     - 0 (deck and router)
     - 14,413 in the top's own cells
     - ``signoff-top-08.rst``
   * - signoff-slice-07
     - slice
     - 24
     - sign-off in release 1.3's ``make signoff`` on a clean checkout, SIGNOFF PASS (29 checks pass), layout rebuilt equal to route-top-08's
     - +39.9 extracted
     - 0
     - +10.7 (FF)
     - none
     - 0 (deck and router)
     - 7,982
     - ``release-1.3.rst``
   * - signoff-top-09
     - top
     - 24
     - sign-off in the same run, SIGNOFF OPEN (29 checks pass, ir open as a fault of the tool), layout rebuilt equal to route-top-11's
     - +5.6 extracted
     - 0
     - +7.9 (FF)
     - none
     - 0 (deck and router)
     - 14,413 in the top's own cells
     - ``release-1.3.rst``
   * - config-01
     - both
     - 24
     - ``make flow`` after the size became a define; every view equal to route-top-11's, byte for byte
     - as signoff-slice-07 and signoff-top-09
     - 0
     - as signoff-slice-07 and signoff-top-09
     - none
     - 0 (router)
     - as route-top-11
     - ``config-01.rst``
   * - ir-retry-01
     - top
     - 24
     - sign-off's power and drop checks again on release 1.3's build; drop still open as a fault of the tool (4.688% and 5.6921%)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ir-retry-01.rst``
   * - full-rate-synth-01
     - slice
     - 28, 32, 56
     - synthesis, release settings and period free
     - -32, -119, -182 (estimates); 912, 910, 943 ps period free between registers, 895 at 24
     -
     -
     -
     -
     - 7,524, 8,058, 10,865 with memories (release settings)
     - ``full-rate-synth-01.rst``
   * - full-rate-place-01
     - slice
     - 56
     - placement, 86.616 x 232.200 um
     - -12.6
     - -0.374
     -
     -
     -
     - 13,582 with memories
     - ``full-rate-place-01.rst``
   * - bench-sizes-01
     - both
     - 24, 32, 48, 56, 64, 80
     - testbench at every accepted size; three faults of the testbench fixed, ``stalls`` failing at 48 and 56 entries as a miss of the design
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench-sizes-01.rst``
   * - signoff-slice-08
     - slice
     - 24
     - sign-off in a ``make signoff`` on a clean checkout of ``c216a38`` with the locked testbench, SIGNOFF PASS (29 checks pass), layout equal to route-top-11's
     - +39.9 extracted
     - 0
     - +10.7 (FF)
     - none
     - 0 (deck and router)
     - 7,982
     - ``bench-lock-01.rst``
   * - signoff-top-10
     - top
     - 24
     - sign-off in the same run, SIGNOFF OPEN (29 checks pass, ir open as a fault of the tool), layout equal to route-top-11's
     - +5.6 extracted
     - 0
     - +7.9 (FF)
     - none
     - 0 (deck and router)
     - 14,413 in the top's own cells
     - ``bench-lock-01.rst``
   * - full-rate-place-02
     - slice
     - 56
     - placement, 86.616 x 236.520 um, rank loop and response pick restructured
     - +44.9 (worst slack)
     - 0
     -
     -
     -
     - 13,673 with memories
     - ``full-rate-place-02.rst``
   * - full-rate-place-02
     - slice
     - 24
     - placement, the same RTL, derived outline 87.156 x 153.360 um
     - +69.3 (worst slack)
     - 0
     -
     -
     -
     - 8,680 with memories
     - ``full-rate-place-02.rst``
   * - full-rate-floorplan-01
     - slice
     - 56
     - detailed routing bounded at 16 iterations, centred core straps, 66% placement density
     - -92 (global routes)
     - -84.5
     - -6 (FF, global routes)
     - 3 gcell edges, 149% at worst
     - 7,447
     - 15,181 with memories
     - ``full-rate-floorplan-01.rst``
   * - full-rate-floorplan-01
     - top
     - 56
     - detailed routing, 598.752 x 442.800 um, on the slice's clock-tree views
     - -44 extracted
     - -0.481
     - -9 (FF, extracted)
     - none
     - 0
     - 13,863 in the top's own cells
     - ``full-rate-floorplan-01.rst``
   * - allocation-01
     - both
     - 56
     - testbench, trace of the entries of slice 2
     -
     -
     -
     -
     -
     -
     - ``allocation-01.rst``
   * - allocation-02
     - both
     - 24 to 80
     - testbench at six sizes, port events against release 1.3
     -
     -
     -
     -
     -
     -
     - ``allocation-02.rst``
   * - full-rate-place-03
     - slice
     - 56
     - placement, 86.616 x 235.440 um, density 0.66
     - +34.6 to +40.6 (worst slack)
     - 0
     -
     -
     -
     - 13,813 with memories
     - ``full-rate-place-03.rst``
   * - full-rate-place-03
     - slice
     - 24
     - placement, frozen 86.616 x 152.820 um
     - +62.7 (worst slack)
     - 0
     -
     -
     -
     - 8,758 with memories
     - ``full-rate-place-03.rst``
   * - full-rate-route-01
     - slice
     - 56
     - ECO stage, 86.616 x 235.440 um, detailed routing bounded at 16 iterations
     - -44.7 (global-route parasitics)
     -
     - +10.1
     - 25,512 after repair
     - 5,971
     - 13,813 placed, with memories
     - ``full-rate-route-01.rst``
   * - full-rate-route-01
     - top
     - 56
     - ECO stage, 598.752 x 449.280 um
     - -762.7
     -
     - +5.1
     - 0
     - 0
     - 137,817 with the slices
     - ``full-rate-route-01.rst``
   * - signoff-slice56-01
     - slice
     - 56
     - sign-off, every check
     - not judged (extraction unreadable)
     -
     -
     -
     - 379 shorts in LVS
     - die 20,392.871
     - ``signoff-slice56-01.rst``
   * - signoff-slice-09
     - slice
     - 24
     - sign-off, every check but the constraint audit and the final checks, which did not finish
     - slack passes (36 of 36)
     -
     - passes
     - 0
     - 0 (deck and router)
     - die 13,236.657
     - ``signoff-slice-09.rst``
   * - estimate-01
     - slice
     - 24, 56
     - clock-tree checkpoints of CI's build of ``2f30ccd``: placement's estimate against global routing's parasitics
     - 56: -2.4 placed estimate, -107.9 global route
     -
     -
     -
     -
     -
     - ``estimate-01.rst``
   * - bench-sizes-02
     - both
     - 32, 48, 64, 80
     - testbench in Verilator on the frozen RTL, 48 of 48 runs pass
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench-sizes-02.rst``
   * - signoff-slice-10
     - slice
     - 24
     - sign-off, every check, on CI's build of ``2f30ccd``: SIGNOFF FAIL on the record row alone (removed)
     - +49.0 extracted
     -
     - +12.5
     - none
     - 0 (deck and router)
     - 8,210
     - ``signoff-slice-10.rst``
   * - signoff-slice-11
     - slice
     - 24
     - sign-off, every check, same layout: SIGNOFF PASS (29 checks)
     - +49.0 extracted
     -
     - +12.5
     - none
     - 0 (deck and router)
     - 8,210
     - ``signoff-slice-10.rst``
   * - signoff-top-11
     - top
     - 24
     - sign-off, every check, on CI's build of ``2f30ccd``: 27 pass; levels and record fail, mutants open
     - +13.0 extracted
     -
     - +8.1
     - none
     - 0 (deck and router)
     - 12,701
     - ``signoff-top-11.rst``
   * - signoff-top-12
     - top
     - 24
     - sign-off, every check, same layout: 28 pass; levels fails (judged beside the slice's run), mutants open
     - +13.0 extracted
     -
     - +8.1
     - none
     - 0 (deck and router)
     - 12,701
     - ``signoff-top-11.rst``
   * - full-rate-route-02
     - slice
     - 56
     - ECO stage with the fitted wire estimate, CI on ``cd6c222``
     - -21.1 (global-route parasitics)
     -
     - +12.9
     - 39% of the die over what detailed routing can fill
     - 4,249
     - 14,286 placed, with memories
     - ``full-rate-route-02.rst``
   * - full-rate-route-02
     - top
     - 56
     - ECO stage, CI on ``cd6c222``
     - -45.8
     -
     - +3.1
     - 0
     - 0
     -
     - ``full-rate-route-02.rst``
   * - full-rate-checks-01
     - both
     - 56
     - the project's own checks at 56 entries: xprop, scan and SLVT pass, layer RC fails, correlation and flat timing cannot run
     - -
     - -
     - -
     - -
     - -
     - -
     - ``full-rate-checks-01.rst``
   * - signoff-top56-01
     - top
     - 56
     - sign-off, every check, on CI's build of ``cd6c222``: SIGNOFF FAIL, 23 pass; LVS, DRC, slack, electrical, mutants, levels, record fail
     - -62.2 extracted
     -
     - -13.5 (FF)
     - none
     - 0 (router); 18 shorts in LVS, 486 deck markers
     -
     - ``signoff-top56-01.rst``
   * - error-reset-01
     - slice
     - 24
     - ECO stage, repaired RTL, density 0.68, violations routed afresh
     - +30 extracted
     -
     - +17
     - none past what detailed routing fills
     - 0 (24 after routing)
     - 9,713 at global routing
     - ``error-reset-01.rst``
   * - error-reset-01
     - top
     - 24
     - ECO stage on that slice
     - +6 extracted
     -
     - +8
     - none
     - 0
     -
     - ``error-reset-01.rst``
   * - signoff-slice-12
     - slice
     - 24
     - sign-off, every check: SIGNOFF PASS (29 checks)
     - +48.7 extracted
     -
     - +16.1
     - none
     - 0 (deck and router)
     - 8,256
     - ``error-reset-01.rst``
   * - phases-01
     - bench
     - 56
     - workload phases against a 20-cycle bank, Verilator
     -
     -
     -
     -
     -
     -
     - ``phases-01.rst``
   * - signoff-top-14
     - top
     - 24
     - sign-off, stopped after design failed on 13 bench runs (at most 12)
     -
     -
     -
     -
     -
     -
     - ``error-reset-01.rst``
   * - signoff-top-15
     - top
     - 24
     - sign-off, every check, on the repaired base: 21 pass, ir fails as read by the tool (pending 'tool:'), ended with the session before the rest reported
     -
     -
     -
     - none
     - 0 (router)
     -
     - ``error-reset-01.rst``
   * - signoff-top-16
     - top
     - 24
     - sign-off, every check, on the repaired base: SIGNOFF OPEN (28 pass; ir open as the tool's, mutants open)
     - +6.1 extracted
     -
     - +7.4
     - none
     - 0 (deck and router)
     - 13,608
     - ``error-reset-01.rst``
   * - correlation-09
     - slice
     - 24
     - global routes only, error-reset-01's clock tree, repair margin 10, 20 and 30 ps: final routes +8, +26 and +6 ps
     - +8, +26, +6 (global route)
     -
     - +20
     -
     -
     -
     - ``correlation-09.rst``
   * - correlation-09
     - slice
     - 24
     - ECO stage, repair rounds on the final global routes sizing every cell (``2563e6b``)
     - +19 (global route)
     -
     - +19
     -
     - 84 (106 after routing), extraction refused
     -
     - ``correlation-09.rst``
   * - correlation-09
     - slice
     - 24
     - ECO stage, repair rounds on the final global routes, failing paths only
     - +29 (global route)
     -
     - +20
     -
     - 1 (52 after routing), extraction refused
     -
     - ``correlation-09.rst``
   * - correlation-09
     - slice
     - 24
     - ECO stage, repair at global routing aimed at 20 ps (``adab2b8``)
     - +26 global route, +46 extracted
     -
     - +17
     - none past what detailed routing fills
     - 0 (0 after routing)
     - 9,759 at global routing
     - ``correlation-09.rst``
   * - correlation-09
     - top
     - 24
     - ECO stage on that slice, placed again on its views (``0e50f17``)
     - +5 extracted
     -
     - +7
     - none
     - 0
     - 92,716 at global routing
     - ``correlation-09.rst``
   * - signoff-slice-13
     - slice
     - 24
     - sign-off, every check: SIGNOFF PASS (29 checks)
     - +62.7 extracted
     -
     - +14.3
     - none
     - 0 (deck and router)
     - 8,302
     - ``correlation-09.rst``
   * - signoff-top-17
     - top
     - 24
     - sign-off, stopped after 13 minutes: electrical failed on the scan enable's slew (0.373 ns against 0.32), 20 checks passed, ir open as the tool's
     - 
     -
     -
     - none
     - 0 (router)
     -
     - ``correlation-09.rst``
   * - signoff-top-18
     - top
     - 24
     - sign-off, every check, on the mended ECO: SIGNOFF OPEN (28 pass; ir open as the tool's, mutants open)
     - +8.0 extracted
     -
     - +8.6
     - none
     - 0 (deck and router)
     - 13,567
     - ``correlation-09.rst``
