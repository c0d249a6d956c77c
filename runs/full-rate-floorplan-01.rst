full-rate-floorplan-01: full-rate top outline, slice power and both grids
========================================================================

.. image:: pictures/top56_route-01.png
   :width: 600

The full-rate top was laid out for the first time, on the 56-entry slice of the tall outline (86.616 x 232.200 um), and both levels were taken through detailed routing once. The top's floorplan script now reads the full-rate slice's views through ``flow/mou_top56.tcl``. It takes the number of lanes on the north edge from a setting, and a hardened block's GDS from beside its abstract. The base top's ``2_floorplan.def`` was built with the scripts before and after that change from the same netlists and views, and the two files are identical.

Top outline
-----------

The rules of the base give an L of 598.752 x 442.800 um, with the notch's inner corner at (109.728, 306.720) um. The width, the channels (11.016 um), the link band (7.56 um) and the lane band (64.8 um, set by its wiring) are the base's. The notch's south edge rises from 228.960 to 306.720 um with the taller slice, and the notch height follows from the quarter rule. The derivation is in the floorplan manual (Full-rate configuration).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Full-rate
   * - Bounding box
     - 598.752 x 330.480 um, 197,875.561 um2
     - 598.752 x 442.800 um, 265,127.386 um2
   * - Notch
     - 489.024 x 101.520 um, 25.09%
     - 489.024 x 136.080 um, 25.10%
   * - Block area
     - 148,229.844 um2
     - 198,581.000 um2
   * - Slice die
     - 86.616 x 152.820 um, 13,236.657 um2
     - 86.616 x 232.200 um, 20,112.235 um2

Slice power
-----------

Sign-off's power check reads only a routed layout. On the placed slice it ran its workload and recorded the activity, then stopped::

   ERROR power        0 of 1 items passed, 1168 s
           error run: extraction found no routed net; see .../parasitics/SS.log

The workload of that run is the testbench's ``workload`` test at 56 entries on the placed slice netlist, in all six slices: 2,000 operations per 1,000 cycles per slice, round trip 28.00 cycles, BENCH PASS. ``make power-estimate-slice`` applies that activity to the clock-tree checkpoint with the placement estimate of the wires, at the typical corner, and adds 3 mW to each memory. On the base the same script gives 65.5 mW against the 65.78 mW that sign-off read on the routed slice (signoff-slice-07).

.. list-table:: Power, typical corner, workload activity
   :header-rows: 1

   * - Part
     - Base, clock-tree checkpoint
     - Full-rate, first placement (72%)
     - Full-rate, final placement (66%)
   * - Standard cells and clock tree
     - 12.7 mW
     - 26.3 mW
     - 24.4 mW
   * - Six memories, their own and 3 mW each
     - 52.8 mW
     - 52.9 mW
     - 52.9 mW
   * - Slice
     - 65.5 mW
     - 79.1 mW
     - 77.3 mW

The grids are designed for 79.1 mW. The plan's estimate of 100 to 150 mW took the memories at 18 mW, while their own Liberty power is 34.8 mW, so that more of the base's power was counted as logic than it draws. The final placement's figure applies activity recorded on the first placement's netlist, and the repair buffers that differ between the two take the timer's propagated activity.

Slice grid
----------

The estimate on the base grid peaked at the memories' clock buffers beside the east column, 1.21% (``VDD``) and 1.36% (``VSS``) at ``memory_clock_2`` (74.1, 27.3) um. The base's core straps start half a free pitch in from the west end of the logic, so the last pair (x = 68.0 um) stood 7.0 um short of the rows' east end (75.0 um), and the rails carried that strip's current along that length. The same place was worst in the base (signoff-slice-02), where sign-off read 1.16 times the estimate. ``pdn(centre_core_straps)`` centres the pairs between the columns, which gives 12 pairs instead of 11 and leaves 1.5 um and 1.8 um of rail at the ends.

.. list-table:: Slice drop, estimate on the clock-tree checkpoint
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - Base grid
     - 1.21%
     - 1.36%
     - ``memory_clock_2``
   * - Centred core straps
     - 0.42%
     - 0.65%
     - the memories' own supply nodes

Strap width and pitch stay at 0.312 um on a 5.4 um pitch on M5, the memory columns keep three pairs of 0.696 um straps (2.09 um of M5 a rail), M4 carries no straps, and the via-stack sites stay at y = 3 + 12k um (``VDD``) and 9 + 12k um (``VSS``). ``signoff/mou_slice56.feed_points.toml`` was written again by the power grid stage: 360 ``VDD`` and 342 ``VSS`` points, against 340 and 323.

Sign-off's power and drop checks were then run on the routed slice (``6_route.def``, with the router's violations left in it, which sign-off's extraction read), fed at those points::

   PASS  power        3 of 3 items passed, 1086 s
   PASS  ir           2 of 2 items passed, 1285 s
           drop/VDD: 0.39471 % (at most 1.5), 2.76 mV at u_request_queue.g_link[0].u_data.u_macro (5.26, 43.104)
           drop/VSS: 0.41271 % (at most 1.5), 2.89 mV at u_return_buffer.g_link[1].u_data.u_macro (81.356, 71.184)
   figures: power_mw=79.507

Sign-off's power, 79.5 mW, is within 0.5% of the estimate of 79.1 mW. Its drop lies at the memories' own supply nodes, as in the estimate, and reads below it (0.41% against 0.65%). The slice holds its share of 1.5% with room for about 3.5 times its current.

Top grid
--------

The top keeps the base's grid, since the full-rate slice draws less per unit area (3.9 against 5.0 uW/um2) and the bumps keep their 40 um pitch. The power grid stage wrote 1,935 ``VDD`` and 1,905 ``VSS`` feed points at 129 and 127 bump sites, committed as ``signoff/mou_top56.feed_points.toml`` with its ``[[rebuilt]]`` entry. ``check-ir-blocks`` spreads each slice's 79.1 mW over the slice's feed points:

.. list-table:: Top drop in ``check-ir-blocks``
   :header-rows: 1

   * - Layout and powers
     - VDD
     - VSS
     - With the slice's drop (0.65% estimated unless stated)
   * - Placed top, its cells' estimated powers
     - 0.62%
     - 0.63%
     - 1.27% and 1.28%
   * - Placed top, slices at 150 mW
     - 1.18%
     - 1.19%
     - 1.83% and 1.84%
   * - Routed top, its cells' powers from sign-off
     - 0.75% (at ``clkbuf_9_0__f_clk_core``)
     - 0.63%
     - 1.28% and 1.28%
   * - Routed top, the slice's own sign-off (79.5 mW, 0.41%)
     - 0.75%
     - 0.63%
     - 1.04% and 1.05%

The top's share grows in proportion to the slices' current, so the grid holds 1.5% up to about 190 mW a slice.

Sign-off's drop at the top
--------------------------

Sign-off's power and drop checks were run once on the routed top (``6_route.def``), with each slice given 79.1 mW through ``power.macro_mw``, since no routed slice had a sign-off report::

   PASS  power        4 of 4 items passed, 350 s
   FAIL  ir           0 of 2 items passed, 602 s
           fail drop/VDD: 6.7746 % (at most 1.5), 47.4 mV at u_slice_5 (543.724, 124.74)
           fail drop/VSS: 4.6416 % (at most 1.5), 32.5 mV at u_slice_2 (250.3, 124.742)
   figures: power_mw=523.94

The top draws 49.3 mW of its own and the slices 474.6 mW. ``ir/VDD.voltage.csv`` lists each slice as one terminal at its centre (``u_slice_0,VDD,M1,55.5640,124.7400``), and the worst drops lie at those centres. The cause is the same as in ir-retry-01: sign-off draws each slice's whole current at one node in its middle, which no slice does, so the item belongs with the base's open drop rows as a fault of the tool, with ``check-ir-blocks`` standing in (0.75% and 0.63%).

Routing
-------

.. image:: pictures/slice56_route-01.png
   :width: 200

The floorplan check passes on both placed levels. It now reads the configuration's settings and follows a scan chain through a ``CKINVDCx16`` that repair put on chains 1 and 6 of the top, where it had stopped. The top routed clean on the slice's clock-tree views: no global overflow, 0 router violations after 189 s of detailed routing, and on extraction -44 ps of setup and -9 ps of hold. The slice did not. At 72% placement density its global route lacked a track at one gcell edge of the pin row at the north end. At 66% the global route fitted, but repair at global routing took the slice from 70% to 78% utilization, because the netlist still misses the clock (-161 ps before repair, -92 ps after), and three gcell edges overflowed, up to 149% near (22.8, 214.3) um, with 38% of the die above 115%. ``route(allow_congestion)`` let detailed routing go on, bounded at 16 iterations, and it stopped after 612 s with 7,447 violations, 1,018 of them shorts. The densest clusters lie at the west edge beside the side pins (``more nets than tracks`` at (7.2, 198.7) um and below), where the ingress, the side pins and the cross-slice check registers meet. The flow's extraction refused the layout (RCX-0577, 1,536 faults).

.. list-table::
   :header-rows: 1

   * - Level
     - Global route
     - WNS (ps)
     - Router violations
     - Utilization
   * - Slice (56)
     - 3 edges over, 149% at worst
     - -92 (global routes)
     - 7,447
     - 78%
   * - Top (56)
     - no overflow
     - -44 (extracted)
     - 0
     - 51% with the slices

Not run or not checked
----------------------

- Sign-off's drop of the slice was read on a layout with 7,447 router violations, 1,018 of them shorts, which join nets and can also join supply wires to signal wires. A clean routing may read a little differently.
- The top was built on views written from the slice's clock-tree checkpoint, not from a signed-off slice, so its timing is an estimate. It stopped before finishing, which needs the slice's ECO layout.
- The slice's finishing stage ran on the violating layout. Its ECO stage was ended by a termination signal from outside the run, with thousands of shorts left, and is not used. Neither full-rate sign-off configuration can run whole yet.
- Every timing figure rests on the memories' typical-only model and is an estimate.
