correlation-09: the slice's global route against extraction, laid out again
==========================================================================

The base slice of error-reset-01 (placement density 0.68, signed off in signoff-slice-12) read +8 ps of setup on its final global routes and +48.7 ps extracted, 40.7 ps apart, where the specification allows 40 ps ("Correlation: slice worst setup slack after global routing within 40 ps of the extracted figure"); release 1.3 held 21.9 ps (correlation-08). This run finds where the global-route figure is lost, tries three changes of the slice's route stage on a layout each, and lays both levels out again with the one that routes. The slice's placement and clock tree are the same in every attempt: rebuilt on each commit, ``4_place.odb`` and ``5_cts.odb`` equal error-reset-01's byte for byte. All layouts are at 8 threads.

Where the figure is lost
------------------------

The route stage repairs setup and hold on the global routes inside an incremental session, legalizes, and closes the session, which routes the repaired nets again. A copy of the stage that reads the worst setup slack at SS between its steps, on error-reset-01's clock-tree checkpoint:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup slack at SS
   * - Global routes before repair
     - -74 ps
   * - After setup and hold repair, on the repair's own routes
     - +29 ps
   * - After legalization (no cell moved)
     - +29 ps
   * - After the session closes: the router routed the repaired nets again and, with an overflow of 7,250 left, rerouted them with the nets round the congestion in up to 50 passes
     - +8 ps

So 21 ps of the 40.7 are lost when the session closes, on nets that the repair had already timed. The worst endpoint at global routing, ``u_order_table.g_entry[11].span_rank_q[0]``, reads +8.45 ps there and +79.8 ps in sign-off (71 ps apart). Along its path from ``remote_q[246]``, the global routes give the register's output net 13.91 fF (sign-off's extraction 11.23 fF) and the fanout-11 net of ``rebuffer5886`` 25.34 fF (18.86 fF); the data path takes 826.0 ps on the global routes and 755.6 ps extracted. Endpoint by endpoint, the 470 endpoints under +50 ps at global routing read 46.0 ps better extracted on average, the 1,969 under +100 ps 37.8 ps, and the 5,345 under +200 ps 28.0 ps, so the global routes are most pessimistic on the paths that the repair works on. Sign-off's worst endpoint, ``g_link[0].u_link_port.payload_q[40]`` from the request queue's memory, reads +31.9 ps at global routing, 16.8 ps from its extracted +48.7 ps.

The margin of the repair moves the figure on the final routes, but not steadily, since each closing reroutes round the congestion anew (global routes only, same checkpoint):

.. list-table::
   :header-rows: 1

   * - Repair's setup margin
     - Repair's own routes
     - Final routes
   * - 10 ps (error-reset-01)
     - +29 ps
     - +8 ps
   * - 20 ps
     - +38 ps
     - +26 ps
   * - 30 ps
     - +48 ps
     - +6 ps

Attempts on the layout
----------------------

.. list-table::
   :header-rows: 1

   * - Attempt (commit)
     - Global route, final
     - Detailed routing
     - ECO stage
     - Extracted
   * - Repair again on the final routes while they read under the margin, up to three rounds, each sizing every cell as the first repair does (``2563e6b``)
     - +19 ps after one round (10,708 cells changed for two failing endpoints)
     - 106 violations
     - 84 after re-routing 98 nets
     - refused (shorts)
   * - The same rounds changing only the cells of failing paths (``-few_cells``)
     - +6, +7, then +29 ps after three rounds (60 cells resized, 135 hold buffers)
     - 52 violations
     - 5, 6, 3, then 1 after three re-routes of the named nets
     - refused (shorts)
   * - Repair aimed at 20 ps of setup, no rounds (``adab2b8``)
     - +26 ps
     - 0 violations, 172 s
     - nothing to repair (flow's extraction +46 ps setup, +17 ps hold)
     - +62.7 ps (sign-off's slack check)

In the first two, every violation lay at the west edge between x 5 and 15 um and y 90 and 130 um, where the side pins' routes cross the memory column's M5 straps, the place where error-reset-01 left its 24. The rounds were taken out again (``78c580a``): both times they made that edge worse, and a step that is not used has no place in the flow. The third is the layout of this run. Its global route reads +26 ps and sign-off's slack check +62.7 ps, 36.7 ps apart: the margin lifts the paths that extract as the worst as well as those that the global routes price worst. A margin of 30 ps was not laid out, since its final routes read +6 ps.

The full-rate slice keeps the margin of 10 ps (``flow/mou_slice56.tcl``), so its flow is unchanged.

Slice layout
------------

``make eco-slice views-slice`` on ``adab2b8`` (the same layout as the third attempt, whose DEF, GDS, netlist and SPEF it equals byte for byte):

.. list-table::
   :header-rows: 1

   * - Figure
     - error-reset-01
     - correlation-09
   * - Global routes after repair: setup, hold at SS and FF
     - +8 ps, +20 ps
     - +26 ps, +20 ps
   * - Repair at global routing: buffers taken out and put in, cells resized, hold buffers
     - 712, 1,192, 22,483, 431
     - 786, 2,115, 20,869, 419
   * - Cell area at global routing
     - 9,713 um2 (76%)
     - 9,759 um2 (77%)
   * - Global-route edges over the reserve after repair (tracks over)
     - 1,021 (1,337)
     - 767 (1,001)
   * - Detailed routing
     - 24 violations, 1,038 s
     - 0 violations, 160 s
   * - ECO stage
     - 22 nets routed afresh, 0 violations
     - nothing to repair or route
   * - Flow's own extraction: setup, hold
     - +30 ps, +17 ps
     - +46 ps, +17 ps

Aimed further, the repair put in more buffers but left the global routes less crowded after it, and detailed routing had no knot to open. Picture: ``runs/pictures/slice_correlation-09.png``.

Top layout
----------

The top was laid out again on the new slice's views (``make eco-top`` on ``0e50f17``). A first build on ``adab2b8`` redid only the floorplan, finish and ECO stages: the views do not reach the floorplan's database, which came out the same, and only the floorplan listed them among its inputs, so placement, the clock tree and routing were kept from the old views. ``0e50f17`` lists the views among the inputs of every top stage that times the design, and the build then redid placement onwards.

.. list-table::
   :header-rows: 1

   * - Figure
     - error-reset-01
     - correlation-09
   * - Global routes before and after repair: setup
     - -139 ps, -4 ps
     - -173 ps, -4 ps
   * - Cell area at global routing
     - 92,896 um2 (47%)
     - 92,716 um2 (47%)
   * - Detailed routing
     - 0 violations, 119 s
     - 0 violations, 75 s
   * - Route stage's extraction: setup, hold
     - +16 ps, +0 ps
     - +10 ps, +1 ps
   * - ECO stage
     - 2 delay buffers before port subtrees, 577 nets routed again; +6 ps, +8 ps
     - 15 kept buffers upsized, 73 delay buffers on input paths, 3 before port subtrees; 1,376 nets routed again (-7 ps, +4 ps, one kept buffer over its limit), then ``scan_enable_0_405`` upsized again and 113 nets (+5 ps, +7 ps, none over)
   * - Port register offsets, extracted
     - SS -29.1 to +33.9 ps, FF -23.9 to +26.4 ps
     - SS -33.5 to +19.2 ps, FF -19.4 to +18.5 ps

The first ECO of this layout (on ``0e50f17``) upsized the kept buffers once, before routing, and ended at the same slacks; sign-off then read 0.373 ns of slew at four loads of a scan enable net (signoff-top-17, below). ``84eb45d`` looks at the kept buffers again after upsizing and in each later round on its extraction, and the ECO stage was run again on it: the first round's extraction left ``scan_enable_0_405`` over the limit, the second round gave it a BUFx16f, and the final extraction has no kept buffer over. Sign-off's electrical and slack checks on that layout (``--only electrical,slack``) pass, setup +8.0 ps and hold +8.6 ps. The slice's ECO stage ran again on the same commit with the same result, byte for byte.

Picture: ``runs/pictures/top_correlation-09.png`` (the finish stage, before the ECO's few buffers).

Sign-off of the slice (signoff-slice-13)
----------------------------------------

``signoff run signoff/mou_slice.toml -j 7 --record`` on this layout, 41 minutes (2,446 s) on 7 cores beside the top's flow. It ran in a second checkout of ``adab2b8`` whose build folder held the third attempt's layout; every one of the 32 inputs that its report lists (DEF, GDS, netlists, constraints, RTL) has the same checksum in the project's build of ``adab2b8``, where its report was then placed for the top's ``levels`` check::

   PASS  rebuilt, lock, placement, grid, macros, design, size, structure, lvs, equiv, parasitics,
         electrical, slack (36 of 36), corners (11 of 11), crossings, bench (15 of 15), routing,
         coverage, rtl, drc, gatesim (24 of 24), power, ir, mutants (2 of 2), clocks (10 of 10),
         exceptions, constrained (19 of 19), sdc (20 of 20), goals
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mou_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-slice-13
     - signoff-slice-12 (error-reset-01)
   * - Setup, hold
     - +62.7 ps, +14.3 ps (hold at FF)
     - +48.7 ps, +16.1 ps
   * - Static drop (VDD)
     - 1.22%
     - 1.32%
   * - Power on the workload
     - 66.96 mW
     - 66.92 mW
   * - Synthesized cells, cell area
     - 47,360, 8,302.4 um2
     - 47,360, 8,255.6 um2
   * - Mutants caught, all and control
     - 93.3%, 90.0% (survivors 7 and 22, and control 90 and 106)
     - 93.3%, 90.0%, the same survivors
   * - Lines and branches covered
     - 100% (702 of 702), 100% (236 of 236)
     - 100%, 100%
   * - Clock skew, port skew, clock slew
     - 21.9 ps, 14.1 ps, 36.7 ps
     - 24.2 ps, 15.5 ps, 40.4 ps
   * - Wire length
     - 477,349 um
     - 478,298 um
   * - Workload
     - 923 operations per 1,000 cycles per slice
     - 923

check-correlation on this layout::

   check-correlation: PASS 36.7 ps between global route and extraction (at most 40 ps)
     global route +0.026 ns (wns_ns of build/mou_slice/reports/grt_timing.rpt)
     extracted    +0.063 ns (setup_slack_func_SS_ns of build/signoff/mou_slice/report.json)

Sign-off of the top (signoff-top-17, stopped; signoff-top-18)
--------------------------------------------------------------

signoff-top-17 (``signoff run signoff/mou_top.toml -j 14 --record``, on the first ECO of this top) was stopped after 13 minutes, once ``electrical`` had failed, so that the mended layout could be signed off in the time left. By then 20 checks had passed, and ``ir`` was open as before::

   FAIL  electrical   11 of 13 items passed, 228 s
         fail slew/func/SS: 4 pins over; worst scan_enable_0_391/A 0.3731 ns (at most 0.32), scan_enable_0_403/A 0.3728 ns (at most 0.32)
         fail slew/shift/SS: 4 pins over; worst scan_enable_0_391/A 0.3731 ns (at most 0.32), scan_enable_0_403/A 0.3728 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed, 690 s
         fail drop/VDD: 4.7723 % (at most 1.5), 33.4 mV at u_slice_5 (542.216, 85.05) [open: tool: ...]
         fail drop/VSS: 5.7943 % (at most 1.5), 40.6 mV at u_slice_4 (444.049, 85.052) [open: tool: ...]

The four pins are the link-band loads of ``scan_enable_1_25_out``, a net of 16 loads driven by a BUFx4 in the lane band at (523, 163) um, with 12 loads there and 4 at y 5 to 7 um, across the slices.

signoff-top-18 ran every check on the mended layout, alone on the machine: ``signoff run signoff/mou_top.toml -j 14 --record``, 63 minutes (3,766 s)::

   PASS  rebuilt, lock, placement, size, structure, design (14 of 14), crossings (9 of 9), equiv, rtl,
         bench (16 of 16), coverage, grid, macros, parasitics, electrical (13 of 13), slack (42 of 42),
         corners (11 of 11), gatesim (24 of 24), power, lvs, routing, drc, exceptions, clocks (16 of 16),
         constrained (19 of 19), sdc (21 of 21), levels, goals
         note: each mou_slice counts with the 66.96 mW of its own run
   OPEN  ir           0 of 2 items passed, 782 s
         fail drop/VDD: 4.7723 % (at most 1.5), 33.4 mV at u_slice_5 (542.216, 85.05) [open: tool: ...]
         fail drop/VSS: 5.7943 % (at most 1.5), 40.6 mV at u_slice_4 (444.049, 85.052) [open: tool: ...]
   OPEN  mutants      1 of 2 items passed, 1704 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent) [open: testbench: ...]
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mou_top (not signed off): 28 passed; open: mutants, ir; not applicable: frozen, antenna, faults, record

Nothing fails. The drop is read as before, with each slice's current at one node, and stays open as a fault of the tool (tried again on this layout, with the same result); the survivors are 0, 2, 3, 13 and 30, as in signoff-top-16.

.. list-table:: Figures of signoff-top-18
   :header-rows: 1

   * - Figure
     - signoff-top-18
     - signoff-top-16 (error-reset-01)
   * - Setup slack, worst mode and corner
     - +8.0 ps
     - +6.1 ps
   * - Hold slack, worst mode and corner
     - +8.6 ps (FF)
     - +7.4 ps (FF)
   * - Static drop as sign-off reads it, VDD and VSS
     - 4.77%, 5.79% (open, tool)
     - 4.77%, 5.79%
   * - Power on the workload, all and the top's own cells
     - 443.4 mW, 41.6 mW
     - 443.9 mW, 42.4 mW
   * - Synthesized cells, cell area
     - 51,690, 13,567.2 um2
     - 51,690, 13,608.4 um2
   * - Mutants caught, all and control
     - 83.3% (25 of 30), 100%
     - 83.3%, 100%
   * - Clock skew, port skew, clock slew
     - 52.5 ps, 28.0 ps, 49.5 ps
     - 69.3 ps, 34.3 ps, 48.9 ps
   * - Wire length
     - 2,089,264 um
     - 2,125,163 um
   * - Workload
     - 923 operations per 1,000 cycles per slice
     - 923

The project's own checks
------------------------

The project's own checks on these layouts, with sign-off's parasitics of signoff-slice-13 and signoff-top-18 (``make check-slvt check-layer-rc check-xprop check-scan check-flat-timing check-ir-blocks check-correlation``)::

   check-slvt: PASS SLVT 12.34% of 513237 cells (at most 32%)
   check-layer-rc: PASS worst M5 capacitance -4.3% against extraction (at most 5%)
   check-xprop: PASS 0 unknown control output bits in 200 core and 70 fabric cycles after reset
   check-scan: PASS mou_slice 8 chains of 1220 to 1221 flip-flops, each output as predicted for 256 cycles after the chain's length
   check-scan: PASS mou_top 56 chains of 600 to 2274 flip-flops, each output as predicted for 256 cycles after the chain's length
   check-flat-timing: PASS worst setup 5.48 ps (func SS), worst hold 7.49 ps (func FF) (no negative slack)
   check-ir-blocks: PASS 6 blocks of 66.96445103315124 mW at 221 and 204 feed points each, 283393 cells powered
     VDD: worst 0.82% at u_slice_4 (444.5840, 85.0500) (at most 1.5%); at the block feed points 0.82%, with the block's own 1.22% 2.04% (at most 3%)
     VSS: worst 0.87% at ir_sink_u_slice_0_VSS_89 (47.3040, 77.6400) (at most 1.5%); at the block feed points 0.87%, with the block's own 1.22% 2.09% (at most 3%)
   check-correlation: PASS 36.7 ps between global route and extraction (at most 40 ps)

The SLVT share rose from 10.46% to 12.34%: the slice's repair aimed at 20 ps swapped more cells to SLVT. Flat timing reads setup 5.48 ps, against +17.50 ps on error-reset-01's layouts, with the same worst mode and corner; hold reads 7.49 ps (7.36 ps before). Layer RC: the slice's M2 to M5 within 4.3% (M5 capacitance), the top's M6 and M7 within 1.2%.

The CI's flow checks, floorplan checks, equivalence proofs (both EQUIVALENT) and early constraint checks of both levels pass on this build (``make flow-checks-slice flow-checks-top check-floorplan-slice check-floorplan-top equiv-slice equiv-top early-slice early-top``). ``.ci/run`` on a clean clone of ``3b19fe8`` with an empty home folder passed 6 of 6 steps in 62 minutes (base ``make ci`` 2,479 s, full rate 3,683 s). Its base slice and top (``8_eco.def``, ``eco.gds``) equal the layouts signed off here, byte for byte. Its full-rate figures did not move: the slice's ECO stage at -370.5 ps setup, -66.0 ps hold and 60,171 router violations, the top's 7_final at -43.8 ps, +9.1 ps and 6,293, as in error-reset-01. Its slice keeps the margin of 10 ps, and its top's ECO stage, which stops when extraction refuses the layout after its first round, reaches the kept-buffer passes before that round with one change: each pass now reads every kept buffer's loads before it mends any, where one pass read them as it went. CI judges that top's 7_final stage, which the change does not reach.
