Stonewall-MOU back end
======================

The back half of the layout flow takes the placed checkpoint of a level (``4_place``) to a routed, filled and streamed layout and then through an ECO stage. It runs the same scripts at both levels. The slice is taken through them first, its abstract and timing views are written from its ECO checkpoint, and the top is then built with the six slices as blocks. Every stage reads the checkpoint before it with the slow (SS) and fast (FF) libraries loaded, so that setup is repaired at the slow corner and hold at the fast one in the same session. The checkpoints that each stage reads and writes are listed in the flow set-up manual (Stages and checkpoints).

.. list-table:: Reports in ``build/<level>/reports/``
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Reports
   * - Clock tree
     - ``cts.rpt``, ``cts_timing.rpt``
   * - Routing
     - ``grt_timing.rpt``, ``grt_layers.rpt``, ``congestion.rpt``, ``antenna_grt.rpt``, ``drc.rpt``, ``route.rpt``, ``route_timing.rpt``
   * - Finish
     - ``final.rpt``, ``final.png``, ``grid_VDD.rpt``, ``grid_VSS.rpt``, ``gds.log``
   * - ECO
     - ``eco.rpt``, ``eco_timing.rpt``, ``eco_drc.rpt``, ``eco_gds.log``

Port budgets count from a reference register whose clock arrival is the mean of all registers, chosen when the SDC is read. A stage therefore reads the SDC again once its own parasitics are in (``read_constraints``), and loads the parasitics again after it. Read before them, the top's reference sat 40 ps before the mean at FF once they were in, hold repair padded every lane input that much too far, and sign-off read setup -19 ps on ``lane_rsp_ready[4]`` behind nine hold buffers (route-top-08). With the SDC read again, the reference lies within 0.2 ps of the mean at both corners.

The settings of these stages are flow defaults in ``flow/scripts/defaults.tcl`` and ``flow/scripts/defaults_back.tcl``, which a level's own settings file can override. Each script runs a stage hook (``stage_hook``) at the points named below, through which the router's own commands can be added without changing the scripts.

Clock tree
----------

Slice
~~~~~

``clk_core`` has one tree in the slice, built from the ``clk_core`` pin. The tree uses only the buffers of the technology set-up's clock cell list (``build/tech/clock_cells.txt``) that match ``cts(buffers)``, which are the LVT buffers, with ``cts(root_buffer)`` at the root. The 100 clock gates of the slice stay where placement put them and are balanced as branches of the tree. Clock wires are estimated with the resistance and capacitance of M5, the layer on which the tree is routed, and not with the average of the signal layers.

The tree builder is bounded by ``-max_skew`` and ``-max_slew`` (see Margins). Without a skew bound it would spend skew on the data paths, and the port budgets, which count from the mean clock arrival, would then move with each run.

The tree builder keeps its own cells out of the fences. A register leaf whose registers stand in a fence therefore gets its leaf buffer outside it: at the top the leaf buffers of the first merge stages stood up to 43 um from their registers, against 4.5 um for the mean leaf, and their leaf wires gave up to 68 ps of clock slew at the typical corner, where 60 ps is allowed (signoff-top-03). With ``cts(leaf_gap)`` above 0, every leaf buffer farther than that from the middle of its registers is moved there right after the tree is built, joins the fence that it then stands in, and is legalized (top: 10 um, 56 buffers; the worst leaf buffer then stands 9.3 um from the middle of its registers, route-top-09). The default, 0, moves nothing; the slice's few far leaf buffers drive one to four registers beside its memories and meet the slew limit.

The memories are not sinks of the tree. The tree builder would give them a tree of their own, which clocks them well before the registers that write and read them. Their clock pins (``rclk``, ``wclk``) are taken off the clock net before the tree is built. Afterwards each memory gets a buffer of its own, placed just outside the keep-out on the logic side of its column and fed from the parent net of the register leaf nearest to the memory's clock pins. The buffer is not put on the leaf itself: the two clock pins of a memory load it with 50 fF, which would make the leaf's own registers late. The size of each memory's buffer is chosen among the tree buffers as the one whose arrival at the memory comes nearest the arrival at a register of that leaf, at the slow corner. The choice and the remaining offset are listed in ``cts.rpt`` as lines ``clock``.

Top
~~~

At the top, ``clk_core`` has one tree that feeds the six slices' ``clk_core`` pins and the top's own registers, balanced to the slices' insertion delay. The slices stay on the clock net as sinks. The slice's timing view gives its clock pin a ``max_clock_tree_path`` arc, the delay of the slice's own tree, and the tree builder balances the arrival at the pin plus that delay against the top's registers. It gives each slice a leaf buffer of its own, but the pins come out up to 40 ps off, most often late. The tree is built without a non-default rule (``cts(ndr)``), so that the global routes slow every part of it alike.

Each slice's leaf buffer is then trimmed. The offset of a slice is the arrival at its clock pin plus the insertion delay, read from the view at the pin's own slew, less the mean arrival at the top's registers, with the top's part (arrival less mean) scaled by ``cts(route_latency_scale)`` to what the global routes make of it. Every tree buffer size is tried on the leaf buffer, fed from its own parent net and from up to ``cts(block_feed_levels)`` nets further up the tree, and the feed and size with the least offset over both corners are kept. The slices are trimmed one after the other, each with the earlier ones as chosen. Measured all at once, the leaf buffers hung together on the upper nets loaded them with their wires, and the slices came out up to 93 ps earlier than measured once the others had gone back to their own feeds. The mean is measured once, since a leaf buffer barely moves it. The leaf buffers are then marked as not to be touched, so that repair keeps the balance. A slice that the tree builder delivers early can only be made later by a smaller leaf buffer, which gives about 10 ps.

``cts.rpt`` lists the feed and size of each leaf buffer, and, for each slice and both corners, the arrival at its clock pin, the insertion delay, the mean arrival at the top's registers, the offset as measured and the offset scaled to the global routes (``routed_offset_ps``), by which the slice is judged. A slice whose offset exceeds ``cts(block_tolerance)`` is marked. The top's tree is only as right as the view, so the view must come from the slice's last checkpoint, which ``make flow`` ensures.

``clk_fab`` has a tree of its own from its port, which reaches only the AHB-Lite registers and the fabric side of the configuration crossing.

Small clocks
~~~~~~~~~~~~

The tree builder may leave a clock that reaches ``cts(small_clock)`` registers or fewer (ten) without a tree, and sign-off takes such a clock as unbuilt. After the tree, every clock whose source port still drives registers directly gets one buffer (``cts(small_clock_buffer)``) by ``insert_buffer -net``, with its instance and net named ``<clock>_root``. A clock with more registers and no tree stops the stage.

After the tree
~~~~~~~~~~~~~~

The port budgets follow the tree. The constraints are read again with ``::clock_tree_built`` set, so that every port delay counts from the register whose arrival lies nearest the mean arrival of its clock, and all clocks are propagated. Setup is then repaired with the clock tree margin, hold with its hold margin, and the cells are legalized again.

``cts.rpt`` holds the memory buffers, the cells on each clock network with their count (a cell outside the clock cell list is marked, and ``cells_outside_clock_list`` counts them), the slice balance at the top, and the clock latency and skew. ``cts_timing.rpt`` holds area, slack and the worst paths.

Routing
-------

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Clocks
     - Not routed
   * - ``mou_slice``
     - M2 to M5
     - M4 to M5
     - M6 and above
   * - ``mou_top``
     - M2 to M7
     - M4 to M7
     - M8 and M9, which carry power only

M1 holds the cells' pins and the rails, and the router reaches it only through pin access. The layer ranges are level settings (``flow(signal_layers)``, ``flow(clock_layers)``), and detailed routing is held to the same range.

Global route
~~~~~~~~~~~~

Global routing holds back part of each layer's capacity for detailed routing. ``grt(adjustment)`` applies to every signal layer, and ``grt(adjustment,<layer>)`` overrides it for one layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Held back
     - Reason
   * - M2
     - 35%
     - The M1 pins of every cell are reached by vias to M2, beside the M2 followpin rails.
   * - M3
     - 20%
     - Most short connections and the rest of the pin access.
   * - M4, M5
     - 15%
     - Detours of detailed routing. The memories' pins and the slice's pins are on these layers.
   * - M6, M7
     - 10%
     - Detours of the top's long wires over the slices.

A global route that ends with overflow stops the stage, with the congestion map in ``congestion.rpt``, unless ``route(allow_congestion)`` is set. The full-rate slice sets it while its netlist still misses the clock, so that its routing and grid can be judged on a routed layout (floorplan manual, Full-rate configuration). Global routing within the capacity but above the reserve is reported by the router and does not stop the stage.

On the global routes the parasitics are estimated again. The stage repairs design rules, then setup with the global route margin and hold with its hold margin, legalizes the cells, and routes again only the nets that moved (``global_route -start_incremental`` and ``-end_incremental``). Hold repair here and at the clock tree may add buffers up to ``cts(hold_buffer_percent)`` of the instances. Before each legalization after repair, every cell that stands in a fence joins it (``join_fences``), because the placer would otherwise push repair buffers out of the fences, far from their nets.

``grt_timing.rpt`` begins with the figures that later checks read:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``wns_ns``
     - Worst setup slack at the slow corner on the final global routes, in ns, signed and not clipped at zero. The correlation with extraction compares this figure.
   * - ``tns_ns``
     - Total negative setup slack at the slow corner, in ns
   * - ``hold_wns_ns``
     - Worst hold slack at the fast corner, in ns
   * - ``before_repair``
     - The same three figures before the repair at global route
   * - ``global_route_seconds``
     - Wall time of global routing and its repair

Clock latency and skew, the limit violators and the worst paths follow. ``grt_layers.rpt`` gives the global route's wire length by layer. With ``GLOBAL_ROUTE_ONLY=1`` in the environment the stage ends here and writes no checkpoint, for judging a change of placement or layer reserves without detailed routing.

Antennas
~~~~~~~~

``check_antennas`` runs on the global routes and writes ``antenna_grt.rpt``. Nets that break the technology LEF's antenna rules are repaired to ``route(antenna_margin)`` below the limits, with ``route(diode_cell)`` where one is named and with layer jumpers otherwise. The ASAP7 technology LEF has no antenna rules, so the check finds nothing on either level, and no diode cell is named.

Detailed route
~~~~~~~~~~~~~~

Detailed routing uses the thread count of the run (``THREADS``), on the processors to which make pins it, and a fixed seed (``route(seed)``), so that a run can be repeated. It runs up to ``route(end_iteration)`` iterations. If violations are left, the router is called once more: it starts from the wires that are there and tries new starts on the places that are still open. The violations left are written to ``drc.rpt``.

The checkpoint is written before extraction, which drops the router's metal patches. The stage then extracts the layout with the platform's extraction rules and writes ``6_route.spef``. Extraction refuses a layout with shorts, and the stage then reports no extracted slack.

.. list-table:: ``route.rpt``
   :header-rows: 1

   * - Line
     - Meaning
   * - ``router_violations``
     - Violations left by the router
   * - ``unrouted_nets``
     - Signal nets with two or more pins and no wire; the first 50 follow as ``unrouted NAME``
   * - ``antenna_nets_global``
     - Nets that broke the antenna rules on the global routes
   * - ``detailed_route_seconds``
     - Wall time of detailed routing
   * - ``wns_ns``, ``tns_ns``, ``hold_wns_ns``, ``hold_wns_slow_ns``
     - Slack on the extracted layout, in ns: setup at the slow corner, hold at the fast and at the slow corner
   * - ``extraction_failed``
     - Written in place of the slack when extraction refused the layout

Finish
------

The finish stage fills every gap in the rows with ``finish(fill_cells)``, connects every supply pin, fill and taps included, to ``VDD`` and ``VSS``, and checks the placement and both supply grids (``grid_VDD.rpt`` and ``grid_VSS.rpt`` are written only where a grid has a fault). It writes the final netlist ``final.v`` without the cells that carry no logic (``finish(physical_cells)``: fill, decap and tap cells), and the checkpoint ``7_final``. After the picture and the GDS (below) it extracts the layout, writes ``7_final.spef`` and the timing report ``final.rpt``. A layout that extraction refuses gets ``extraction_failed`` in ``final.rpt`` and no SPEF.

The layout picture ``final.png`` is drawn by OpenROAD from ``7_final.def`` with ``picture.tcl``, because the router draws none.

The GDS is streamed by KLayout with ``flow/scripts/gds.py``. The final DEF is read with the platform's layer map and with every LEF named by its full path: the platform's KLayout technology file names its LEF relative to the DEF's folder, and a DEF read from another folder loses its vias with only a warning. Each cell is left as a placeholder and filled from the kit's cell layouts, so the cells stay instances in the GDS. A hardened block is filled from the layout of its last stage, ``build/<block>/eco.gds`` (``flow(block_gds)``), so at the top each slice instance takes the slice's ECO layout. Any of the block's via cells whose names the top also uses is renamed after the block before it is read, so that cells of the same name but other geometry never merge. A cell that has no layout stops the stream unless it matches ``finish(gds_allow_empty)``. The memories have no layout in the kit and stay empty cells, which sign-off treats as black boxes. The result is ``build/<level>/final.gds``, and the stream's own messages are in ``gds.log``. The stream carries no dates, so a rebuild of the same layout gives the same file, and sign-off's record of a block's GDS holds for it; with dates, each rebuild of the slice gave a new file and the top's check of the levels failed until the slice was judged again.


ECO
---

The ECO stage is the last stage of ``make flow`` at both levels, and sign-off reads its database and layout. It takes the last hold and slew repairs, and a change after RTL freeze is made here too, so that the frozen scripts still rebuild the database. ``make eco-slice`` and ``make eco-top`` run it, and like every stage it is redone when its inputs change. The stage reads ``7_final`` (``ECO_FROM`` names another) with both corners. It extracts the layout itself, unless ``ECO_SPEF_DIR`` names a folder with sign-off's own ``SS.spef`` and ``FF.spef`` (``build/signoff/<level>/parasitics``), each then read for its corner. The default keeps the stage reproducible by make, whatever sign-off runs have left behind. Its repair also takes the scan enable nets (``tools/hooks/eco.tcl``), which the flow's case analysis keeps from the earlier repairs.

The stage then:

1. records the cell and place of every instance and the pins of every net;
2. removes the fill and opens an incremental global route;
3. sources the edits of ``ECO_EDITS``, when named, mends kept buffers whose loads see more than ``eco(kept_slew)`` (below), balances the port registers against the mean clock arrival where ``eco(port_skew)`` is set (below), and then repairs design rules, setup with ``eco(setup_margin)`` and hold with ``eco(hold_margin)``, and setup again if hold repair took it below its margin, and puts delay buffers on input paths below ``eco(port_hold_margin)`` where that is set (below). Setup and hold are repaired only where they fail, because the sizer may otherwise resize cells all over the block for area, and every net of a resized cell is routed again;
4. locks every instance that kept its cell, legalizes, so that only new and resized cells move, and unlocks them again;
5. removes the wires of every net whose pins changed or whose cells moved or changed, and closes the incremental global route;
6. routes in detail as the route stage does, with a second call where violations are left, and writes ``eco_drc.rpt``;
7. where ``eco(rounds)`` allows another round and the routed layout, extracted again, misses setup or hold or leaves a kept buffer over ``eco(kept_slew)``, repeats steps 1 to 6 on that extraction;
8. fills the rows again, connects the supplies and writes ``8_eco`` and the netlist ``eco.v`` without physical cells.

A round repairs on parasitics in which the wires that it adds are still unknown. At the top the port-register balance below is followed by some 4,800 hold buffers, and setup that the first round had repaired read -4 ps once routed and extracted; the second round (``eco(rounds)`` 2 at the top, 1 by default) brought it to +7 ps (route-top-09).

Port registers. Sign-off holds every register on a port path within 5% of the period (47.6 ps) of the mean clock arrival at every corner. The tree is balanced on placement estimates, and the routes change its branches unevenly: on route-top-08 the west end of the top's tree came some 45 ps earlier against the rest than the estimate had it, and on route-top-09 a trunk net to the east half came 29 ps later, so that port registers lay from -81 to +35 ps off the mean. The flow's extraction reads these offsets within 7 ps of sign-off's, so they are mended here. ``eco(port_skew)`` names the clock and the limit (top: ``clk_core`` and 30 ps). The port registers are the edge-triggered registers in the fan-out of an input or the fan-in of an output, clock ports and hardened blocks aside. From the root down, the first subtree whose port registers lie more than the limit early at a corner, and whose range a delay can bring within the limit on both sides, gets up to ``eco(delay_stages)`` buffers in a row in front of it, each of the cell in ``eco(delay_cells)`` that brings the registers nearest the mean at both corners, counting the shift of the mean that the subtree's share of the registers makes. A subtree whose range is too wide is split into its children; a leaf that is still too wide is listed and left. Delaying whole subtrees keeps the paths among their registers as they were, where delaying each leaf on its own had added about 5,700 hold buffers (route-top-09, trials). Late registers are left, since only a later tree above them could help. A second pass with the new mean follows. ``eco.rpt`` lists each delay with the subtree's range before and after, and the port registers' range at both corners before, after, and on the extracted layout (``port_offsets_extracted_ps``).

Kept buffers. The port buffers and the top's planned ``test_mode`` and scan enable trees are kept from repair, so the ECO mends their slews itself. A kept buffer whose loads see more than ``eco(kept_slew)`` at the slow corner on the flow's extraction takes a stronger buffer (BUFx12f, or BUFx16f above that). Where its loads lie on both sides of an empty band wider than ``eco(kept_gap)``, they are cut in two at the widest such band, each side of more than one load gets a buffer (``eco(kept_split_cell)``) at the middle of its loads, and each side is cut again below its buffer, so that the net's buffers follow the bands. Buffers on one level fed from the kept buffer left it a star of 394 um to eight loads, which the flow read at 226 ps (scratch build). The scan enable's clusters are cut by count at placement, and some took loads from both the lane band and the link band, across the slices: on route-top-10 a second-level net ran 430 um to 16 loads and leaf nets of 32 loads spanned 156 um, and sign-off read up to 0.37 ns of slew (limit 0.32 ns) behind a BUFx12f (signoff-top-06). Cutting the clusters at the gaps at placement was tried on a scratch build: it changed the clock tree so much that port registers came out up to 51 ps late after the ECO, so the nets are cut in the ECO instead. A stronger buffer loads the kept net that drives it, so the buffers are looked at again, up to three passes, until a pass mends none, and again in each later round on that round's extraction, since the nets of mended buffers are routed anew: on correlation-09's top a lane-band buffer of the scan enable was left while two of its loads took the stronger buffer, its net grew from 67 to 83 fF when routed again, and sign-off read 0.373 ns at its four loads in the link band (signoff-top-17). The stage's log lists each buffer that it upsized or split, with its pass, and ``eco.rpt`` counts the kept buffers still over the limit after each round and on the final extraction (``kept_buffers_over``).

Input hold. Flat timing across both levels counts the input budgets from the register nearest the mean clock arrival of both levels' registers. At FF that lay about 8 ps before the top's own reference, and the flow's extraction read hold on input paths about 6 ps better than sign-off's: the worst input, ``link_rsp_valid[0]``, read 14.7 ps in the flow, +8.5 ps at sign-off and -0.15 ps flat (route-top-09). Where ``eco(port_hold_margin)`` is set, each round ends its repair by putting delay buffers (the first of ``eco(delay_cells)``) in front of every endpoint of an input port whose hold slack lies below it, one at a time and kept from repair, while the endpoint keeps ``eco(port_hold_setup)`` of setup slack. The inputs below 22 ps had 200 ps or more of setup.

``eco.rpt`` gives the router's violations, the unrouted nets, the count of nets routed again, each round's routed slack, and the worst setup and hold slack before and after on the extracted layout. The stage streams ``8_eco.def`` to ``eco.gds`` as the finish stage does, with its messages in ``eco_gds.log``, and writes ``8_eco.spef``.

Slice views
-----------

The slice's abstract and its timing views for the top are written by ``abstract.tcl`` from the slice's ``8_eco`` (``ABSTRACT_STAGE``), one view a session, named by ``VIEW``. ``lef`` writes ``build/mou_slice/mou_slice.lef`` with every layer in use blocked over the outline (``write_abstract_lef -bloat_occupied_layers``), and ``SS``, ``TT`` or ``FF`` write ``build/mou_slice/mou_slice_<corner>.lib`` from that corner alone. With several corners loaded, every view would carry the slow clock-to-output and hide hold at the top. The timing views are written from the slice's views SDC, which has no driving cells (constraints manual, Slice ports). The checkpoint's own parasitics (``8_eco.spef``) are read. The clocks are propagated for every checkpoint from ``5_cts`` on, ``8_eco`` included, so the views carry the slice's insertion delay, which the top's clock tree balances against.

Margins
-------

The repair margins of every stage are derived in the flow set-up manual (Stage margins). The other bounds of these stages are:

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Setting
     - Value
     - Reason
   * - ``cts(max_skew)``
     - 25 ps
     - Placement repair counted on 25 ps of skew at the worst pairs. Sign-off holds the registers on port paths to 5% of the period (47.6 ps) of the mean arrival on ASAP7. The bound holds on the placement estimates only: the routed top spread 97 ps (signoff-top-03), so the ECO mends the port registers on the extraction (``eco(port_skew)``).
   * - ``cts(max_slew)``
     - 60 ps
     - Sign-off's limit on register clock pins is 60 ps at the typical corner. The tree is built for 60 ps at the slow corner, whose edges are the slowest, so the typical corner meets the limit with room, as long as each leaf buffer stands by its registers (``cts(leaf_gap)``).
   * - ``cts(ndr)``
     - none at the top, half in the slice
     - With the tree builder's non-default rule on every level but the last, the global routes made the top's registers 106 ps later at SS than the placement estimate, slices 3 to 5 about 100 ps later and slices 0 to 2 only 35. Without it every part of the tree grows alike, which a trim on the estimate can allow for.
   * - ``cts(route_latency_scale)``
     - 1.15 at the top
     - Measured on one placement without the rule: the mean register arrival went from 586 to 674 ps at SS and from 380 to 440 ps at FF on the global routes, and the slice pins 13% to 18% later. A slice's own insertion delay does not grow, so only the top's part of its offset is scaled. Since then the routed mean of the top's registers has come out near the estimate (576 ps estimated at SS; 566 ps routed on route-top-08 and 586 ps on route-top-09), while single branches moved by up to 45 ps either way, so the scale no longer rests on a current measurement. It was left as it is, since the slices meet their timing with it.
   * - ``cts(block_feed_levels)``
     - 1
     - The tree builder delivers a slice's pin up to 35 ps late, and one tree level takes 30 to 50 ps at the slow corner. Higher up, the leaf buffer's wire loads nets that most of the tree shares.
   * - ``cts(hold_buffer_percent)``
     - 40% at the top, 20% in the slice
     - Every lane and link input is held against the mean clock arrival, and sign-off gives such a check no credit for the tree that the reference register shares with the capturing one. The 5% derates on a tree of about 530 ps at the slow corner then cost about 53 ps, which with the hold time and the 8 ps uncertainty asks 60 to 110 ps of padding on each of about 4,000 inputs, three to eight buffers each. The default cap of 20% of the instances stopped hold repair with thousands of inputs failing.
   * - ``cts(block_tolerance)``
     - 15 ps
     - Set when port registers were taken to be held to 30 ps of the mean. Sign-off's limit is 47.6 ps and applies to the top's own registers, the slices being timed by their views, so the tolerance now only marks a slice in ``cts.rpt``.
   * - ``cts(leaf_gap)``
     - 10 um at the top, off in the slice
     - The mean leaf buffer stands 4.5 um from the middle of its registers; those kept out of the merge fences stood up to 43 um away and gave 68 ps of clock slew at TT (signoff-top-03). In the slice the few far leaf buffers drive one to four registers and meet the limit.
   * - ``eco(port_skew)``
     - ``clk_core`` 30 ps at the top
     - Sign-off allows 47.6 ps. The flow's extraction reads the offsets within 7 ps of sign-off's, and typical lies between the two corners that the ECO reads, which leaves about 10 ps for the wires that the ECO routes again.
   * - ``eco(delay_cells)``, ``eco(delay_stages)``
     - BUFx2 (RVT and LVT) to BUFx12, up to 3 in a row
     - One buffer in front of a tree buffer adds about 15 to 30 ps at SS and half to two thirds of that at FF; the west end of route-top-09 needed about 60 ps at SS.
   * - ``eco(kept_slew)``, ``eco(kept_gap)``, ``eco(kept_split_cell)``
     - 140 ps, 20 um and BUFx6f at the top; off in the slice
     - Sign-off read 0.37 to 0.40 ns on kept nets where the flow's extraction read 0.18 to 0.28 ns (route-top-08, signoff-top-06), against a limit of 0.32 ns. A gap of 20 um is wider than the channels between the slices (11 um), and the slices part the lane band from the link band by some 150 um.
   * - ``eco(port_hold_margin)``, ``eco(port_hold_setup)``
     - 22 ps and 100 ps at the top; off in the slice
     - The flow read input hold up to 15 ps better than flat timing (14.7 ps against -0.15 ps on route-top-09). The slice's inputs are held by its own hold margin of 10 ps.
   * - ``eco(rounds)``
     - 2 at the top, 1 in the slice
     - The ECO's repair does not see the wires of the buffers that it adds; after the port-register delays and their 4,839 hold buffers, setup repaired in the first round read -4 ps once routed (route-top-09).
   * - ``route(antenna_margin)``
     - 10%
     - The detailed routes of long nets run somewhat longer on each layer than their global routes.
