Stonewall-MOU integration notes
===============================

``mou_top`` is placed in the chip as one hard block on ASAP7. It is an L-shaped block whose notch, at the north-east corner, holds the array's configuration sequencer. The array abuts the lane pins on the north edge and on the two inner edges of the notch, the cache links leave from the south edge across a channel to the banks, and the AHB-Lite, clock, reset and test pins are on the west edge. Inside, the six slices stand in one row along the south edge (floorplan manual, Top).

Clock, power and drop figures in these notes come from the sign-off runs signoff-slice-06, signoff-top-04 and signoff-top-05 on the layouts of route-top-09. The top is not signed off: its static IR drop with the slices' current misses the specification (below, and ``signoff/pending``). Outline, pins and scan chains come from route-top-07, whose outline and pin placement these layouts keep; each figure names its run.

Outline
-------

The die is a polygon of six corners, with its origin at the south-west corner. The outline was frozen at RTL freeze, and its derivation is in the floorplan manual (Top, Outline).

.. list-table:: Outline (route-top-07)
   :header-rows: 1

   * - Figure
     - Value
   * - Corners, in um
     - (0, 0), (0, 330.480), (109.728, 330.480), (109.728, 228.960), (598.752, 228.960), (598.752, 0)
   * - Bounding box
     - 598.752 x 330.480 um, 197,876 um2
   * - Notch
     - 489.024 x 101.520 um at the north-east corner, 25.1% of the bounding box
   * - Block area
     - 148,230 um2
   * - Width of the west arm above the notch
     - 109.728 um

Pins
----

Signal pins lie on the edges in the table below. Every lane keeps its 202 pins together, request pins first and response pins after them in the direction of lane order, and every link keeps its 211 pins together with the request pins first. Pins on the notch edges stand a little inside the die (see Routing and keep-outs). Positions are pin centres.

.. list-table:: Signal pin edges (route-top-07)
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layers
     - Span (um)
   * - North, west arm, y = 330.480
     - Lane 0, then lane 1, west to east
     - M5, M7
     - x 2.256 to 107.484
   * - Notch west edge, x = 109.728
     - Lane 2, then lane 3, north to south
     - M4, M6
     - y 328.272 to 231.184
   * - Notch south edge, y = 228.960
     - Lanes 4 to 23, west to east, about 24.25 um a lane
     - M5, M7
     - x 111.824 to 596.688
   * - South, y = 0
     - Links 0 to 11, west to east, with links ``2s`` and ``2s+1`` under slice ``s``
     - M5, M7
     - x 12.300 to 586.668
   * - West, x = 0
     - Clocks, resets, test, scan and AHB-Lite, north to south as below
     - M4, M6
     - y 327.660 to 162.300

.. list-table:: West edge, north to south (route-top-07)
   :header-rows: 1

   * - Ports
     - y (um)
   * - ``clk_core``, ``clk_fab``
     - 327.632 and 327.660
   * - ``rst_core_n``, ``rst_fab_n``
     - 325.968 and 325.980
   * - ``scan_en``, ``test_mode``
     - 324.300 and 324.304
   * - ``scan_in[0]`` to ``scan_in[55]``
     - 322.640 to 277.548
   * - ``scan_out[0]`` to ``scan_out[55]``
     - 275.856 to 230.796
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``
     - 229.136 to 217.404
   * - ``ahb_hwdata[0]`` to ``ahb_hwdata[31]``
     - 215.760 to 190.716
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - 189.008 and 189.036
   * - ``ahb_hrdata[0]`` to ``ahb_hrdata[31]``
     - 187.344 to 162.300

The ports, their widths and what is seen at each of them are defined in the interface manual (Top ports). Every port that switches has a buffer of its own inside the block (floorplan manual, Port buffers), so the block's timing does not depend on the chip's wire to the pin beyond the drivers and loads below. In signoff-top-02 ``rst_core_n`` and ``scan_in[7]`` had lost theirs to repair, which the flow now refuses.

Port timing
-----------

A budget is the delay outside the block, counted from the mean arrival of the clock at the block's registers (see Clocks). The minimum delay is 0 on every port. Each input is constrained as driven by ``BUFx4_ASAP7_75t_L``, and each output is constrained for the load in the table. The budgets are the same in both modes.

.. list-table:: Port budgets, in ps and fF
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget
     - Output budget
     - Output load
   * - ``lane_req_*`` and ``lane_rsp_ready`` in, ``lane_req_ready`` and ``lane_rsp_*`` out
     - ``clk_core``
     - 380
     - 380
     - 4
   * - ``link_req_credit`` and ``link_rsp_*`` in, ``link_req_valid`` and ``link_req_payload`` out
     - ``clk_core``
     - 475
     - 475
     - 12
   * - ``ahb_*``
     - ``clk_fab``
     - 1300
     - 1300
     - 6
   * - ``scan_in``, ``scan_en`` in, ``scan_out`` out, but for bit 7
     - ``clk_core``
     - 100
     - 100
     - 4
   * - ``scan_in[7]`` in, ``scan_out[7]`` out
     - ``clk_fab``
     - 100
     - 100
     - 4
   * - ``test_mode``
     - ``clk_fab``
     - 100
     -
     -
   * - ``rst_core_n``, ``rst_fab_n``
     - none
     - see Resets
     -
     -

In ``func`` the clocks run at their functional periods with ``scan_en`` and ``test_mode`` held at 0. In ``shift`` both clocks run at the shift period with both pins held at 1 (specification, Clocking and test). In either mode a reset pin must reach every register that it clears within one period of that register's clock.

``scan_in[7]`` and ``scan_out[7]`` are the ends of the chain on ``clk_fab`` and are timed against that clock. The reasons for the scan, test and reset figures and for every exception are in the constraints manual (Top ports, Exceptions, Modes). The constraints of each mode are ``constraints/func_mode.sdc`` or ``constraints/shift_mode.sdc``, read ahead of ``constraints/mou_top_func.sdc``. That file takes the reference register of each budget from ``at_mean_arrival``, a procedure that the sign-off installation provides in ``/opt/signoff/sdc.tcl``, so a chip timing run that reads the block's SDC needs that file or its own procedure of that name.

Clocks
------

``clk_core`` feeds one tree in the block, which drives the top's registers and the clock pin of each slice, balanced to the slices' own insertion delay. ``clk_fab`` feeds a small tree of its own that reaches only the AHB-Lite registers and the fabric side of the configuration crossing. The two clocks are asynchronous, and their periods and uncertainties are those of the specification (Clocking and test).

.. list-table:: Mean register arrival behind the clock pin, both modes (signoff-top-05)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 615 ps
     - 475 ps
     - 396 ps
   * - ``clk_fab``
     - 94 ps
     - 70 ps
     - 57 ps

The port budgets count from this mean arrival, not from the edge at the pin. The chip's clock tree should therefore treat each clock pin as a sink whose registers lie this insertion delay behind it, and balance that arrival against the chip's own registers on the lane, link and AHB-Lite paths. Both clock pins are constrained as driven by ``BUFx4_ASAP7_75t_L``.

Resets
------

``rst_core_n`` resets the ``clk_core`` domain and the cache banks, and ``rst_fab_n`` resets the ``clk_fab`` domain and the ``clk_core`` registers that carry error detections to ``ERROR``. Both are active low, asserted asynchronously and released inside the block through a synchronizer on each clock whose registers they clear. Either can be asserted alone while the other domain keeps running (specification, Resets). Each must be held low with both clocks running for at least the minimum length of the specification (Reset length), and the behaviour of every port during and after a reset is given in the interface manual (Resets at the ports).

A reset pin needs no input budget. The constraints bound the path from the pin to every register that it clears to one period of that register's clock in the mode (see Port timing). With ``test_mode`` high the synchronizers are bypassed, and the resets then act straight from the pins.

Scan and test mode
------------------

In the ``func`` mode ``scan_en`` and ``test_mode`` must be held low. For a shift both are held high and both clocks run at the shift period. ``test_mode`` also bypasses the reset synchronizers. The block has 56 chains, each from ``scan_in[i]`` to ``scan_out[i]`` and each on one clock.

.. list-table:: Scan chains (route-top-07)
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Length in flip-flops
   * - 0 to 6
     - top
     - ``clk_core``
     - 2,273 or 2,274
   * - 7
     - top
     - ``clk_fab``
     - 600
   * - ``8+8*s`` to ``15+8*s``
     - slice ``s``
     - ``clk_core``
     - 1,176 or 1,177

The longest chain takes 22.7 us to shift in the ``shift`` mode. Every chain returns its input inverted a number of times that differs from chain to chain, so the polarity of each chain must be taken from the netlist (floorplan manual, Scan). The flow writes the flip-flops of every chain, in order, to ``build/<level>/reports/scan_chains.txt``. Shift through every chain is checked in simulation, and capture with ``scan_en`` low is not (checks manual, Scan shift).

Power
-----

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run north to south in bump columns of three 2.0 um straps each, 1.2 um apart (strap centres at the column's centre and 3.2 um to either side). The ``VDD`` columns stand at x = 9.0 + 40k um and the ``VSS`` columns at x = 29.0 + 40k um (column centres, 15 columns each). Under the notch the straps end at y = 227.960 um, and over the west arm they run on to about y = 329.5 um. The M8 grid below them and the straps of the slices are described in the floorplan manual (Top power grid).

Feed points
~~~~~~~~~~~

The block is fed at bump sites on rows at y = 20 + 40k um, one where each column crosses a row, so along each row ``VDD`` and ``VSS`` sites alternate every 20 um; there are 96 sites a rail. Each bump is taken to land on a 10 um square pad centred on its site, which joins all three straps of the column along 10 um. The power grid stage writes, for each site, five points 2 um apart along each strap under the pad to ``build/mou_top/feed_points.toml``, and sign-off compares that file with the committed copy ``signoff/mou_top.feed_points.toml``, which lists 1,440 ``VDD`` and 1,420 ``VSS`` points (over the west arm, two ``VSS`` sites beside the notch's west edge reach one strap of their column). The chip's bumps must stand on these sites with pads at least this large, because the drop figures below assume ideal supplies over exactly these pads.

Drop and power
~~~~~~~~~~~~~~

The block's static drop per rail is limited by the specification, which shares the limit equally between the slice and the top because their drops add (Power). Each level is analysed with ideal supplies at its feed points, so the chip's own drop up to the bumps comes on top of these figures.

.. list-table:: Static IR drop, share of the 0.70 V supply, worst of VDD and VSS
   :header-rows: 1

   * - Level
     - Drop
     - Run
   * - Slice
     - 1.48%
     - signoff-slice-07
   * - Top, with the slices' current at their feed points
     - 0.83% (VDD), 0.86% (VSS)
     - check-ir-blocks in release-1.3, with signoff-slice-07's power
   * - Block, the slice's and the top's added
     - 2.29% (VDD), 2.34% (VSS)
     - the two rows above
   * - Top, in sign-off, with each slice's current at one node in its middle
     - 4.69% (VDD), 5.69% (VSS)
     - signoff-top-09 (open as a fault of the tool's model, ``signoff/pending``)
   * - Top's own cells alone, in sign-off with no slice run beside it (the slices at no power)
     - 0.61% (VDD), 0.86% (VSS) on the frozen RTL; full-rate top 0.72% and 0.63%
     - signoff-top-11, signoff-top56-01

The workload run at TT draws 42.5 mW in the top's own cells and 65.8 mW in each slice, of which 52.8 mW is in the memories (signoff-top-09 and signoff-slice-07), 437.2 mW for the block. The memory figures rest on the register file's typical-only view and are estimates.

Routing and keep-outs
---------------------

The block routes signals on M2 to M7 and its clocks on M4 to M7, with M1 used for cell pins and rails only. M8 and M9 carry its power grid. The chip must route nothing over the block on M1 to M9, and connects to it only at the signal pins on its edges and at the M9 supply straps.

The block needs no halo outside its outline. The notch is outside the die and belongs to the sequencer. Pins on the north, south and west edges reach the die edge. Pins on the two notch edges stand 0.08 um inside the die, which clears the spacing rules of their layers (floorplan manual, Top, Pins), so the sequencer may abut the notch edges.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[7:0]`` and is selected by the chip's decoder through ``ahb_hsel``. The register map, with offsets, fields, access and reset values, is in the interface manual (Registers), and the rules of each transfer under Register access.

Rebuilding the views
--------------------

Every view is built from a checkout with the installed tools (tools manual) and the ASAP7 platform, which make finds at ``$FLOW_HOME/platforms/asap7`` unless ``PLATFORM_DIR`` names it. ``CPUS`` names the processors that the jobs are pinned to and ``THREADS`` their thread count.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make flow``
     - Synthesis and every layout stage of the slice through its ECO stage, the slice's abstract and timing views, then every stage of the top through its ECO stage (flow set-up manual, Stages and checkpoints)
   * - ``make handoff``
     - Collects the hand-off views of both levels in ``build/handoff/`` and writes a ``MANIFEST`` that lists them
   * - ``make handoff-check``
     - Loads each view of the ``MANIFEST`` in turn and fails on one that does not load
   * - ``make signoff``
     - Removes every built file, runs ``make flow``, signs off both levels and runs the project's own checks, with the reports in ``build/signoff/<level>/``

.. list-table:: Views that make flow builds
   :header-rows: 1

   * - View
     - Level
     - File
   * - Layout (GDS), with the slices merged in
     - top
     - ``build/mou_top/eco.gds``
   * - Layout (GDS)
     - slice
     - ``build/mou_slice/eco.gds``
   * - Abstract (LEF)
     - slice
     - ``build/mou_slice/mou_slice.lef``
   * - Timing views (Liberty) at SS, TT and FF
     - slice
     - ``build/mou_slice/mou_slice_<corner>.lib``
   * - Placed and routed database (DEF)
     - both
     - ``build/<level>/8_eco.def``
   * - Netlist without physical cells
     - both
     - ``build/<level>/eco.v``
   * - Parasitics (SPEF)
     - both
     - ``build/<level>/8_eco.spef``
   * - Constraints (SDC), by mode
     - both
     - ``constraints/``
   * - Scan chains
     - both
     - ``build/<level>/reports/scan_chains.txt``
   * - Feed points
     - top
     - ``signoff/mou_top.feed_points.toml``

Configurations
~~~~~~~~~~~~~~

The same sources build two configurations, which differ in the ordering table's size alone. The size is set by the define ``MOU_OT_ENTRIES``, which the RTL package reads, so a hardened slice is instantiated without a parameter override. ``make`` takes it as ``OT_ENTRIES``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``OT_ENTRIES``
     - Build folders
     - Sign-off configurations
     - Hand-off folder
   * - Base (released)
     - 24
     - ``build/mou_slice``, ``build/mou_top``
     - ``signoff/mou_slice.toml``, ``signoff/mou_top.toml``
     - ``build/handoff``
   * - Full rate
     - 56
     - ``build/mou_slice56``, ``build/mou_top56``
     - ``signoff/mou_slice56.toml``, ``signoff/mou_top56.toml``
     - ``build/handoff56``

Both configurations have cells named ``mou_slice`` and ``mou_top`` with different layouts, so their views must never be merged into one library. The ``MANIFEST`` of each hand-off names its configuration. ``ID`` reports the size at run time. The full-rate outlines were frozen with the RTL of ``470fa23`` and ``88c3fc9``: the slice is 86.616 x 235.440 um and the top an L in a 598.752 x 449.280 um box, with the notch's inner corner at (109.728, 311.040) um and pins on the same edges and in the same order as the base's. The full-rate slice does not yet route on its outline (full-rate-route-01), so only the base's views exist as a release.

From the RTL of ``470fa23`` on, both configurations hold an ordering-table entry ``L + 8`` cycles, where ``L`` is the bank's answer time, instead of ``L + 10`` (specification, Round trip). The latencies at the ports are unchanged. A bank that answers within 18 cycles gives the base 0.92 operations per cycle per slice and the full-rate configuration two.
