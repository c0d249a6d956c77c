Stonewall-MOU checks
====================

Both levels are judged by the sign-off command, each with its own configuration under ``signoff/``. A few targets of the specification lie outside what that command measures, and each of them has a short check of its own under ``tests/checks/``. A check prints one verdict line, ``PASS`` or ``FAIL`` with its figure and limit, followed by the rows behind the figure. It exits 0 on a pass, 1 on a figure over the limit and 2 when it could not run. A missing input, an unread report line or a session that stops without a result is a failure to run, never a pass. Files that a check writes go to ``build/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 32 20

   * - Target
     - Limit
     - Inputs
     - Bad case
   * - ``check-slvt``
     - The specification's Vt mix: SLVT cells at most 32% of the cells of the unit
     - Last DEF (``8_eco``) of both levels
     - ``checks_slvt_over.def``
   * - ``check-flat-timing``
     - No negative setup or hold slack across the hierarchy, in ``func`` and ``shift``, at the slow and the fast corner
     - Final netlist and parasitics of both levels from the sign-off runs, the top's mode SDCs
     - ``checks_flat_timing_*``
   * - ``check-layer-rc``
     - The specification's layer RC target: each layer's pre-route resistance and capacitance within 5% of extraction on a routed slice
     - The flow's table ``build/tech/layer_rc.tcl``, the routed slice, and the routed top if there is one
     - ``checks_layer_rc_*``
   * - ``check-correlation``
     - The specification's correlation target: the slice's worst setup slack after global routing within 40 ps of the extracted figure
     - The global-route report of the slice, the slice's sign-off report
     - ``checks_correlation_*``
   * - ``check-xprop``
     - No control output of ``mou_top`` unknown after reset
     - The RTL, the register file model and the kit's model of the clock gate cell
     - ``checks_xprop_unreset.sv``
   * - ``check-scan``
     - Every scan chain of both levels returns its input at ``scan_out`` after exactly its length in cycles, with the polarity that its netlist gives
     - Last netlist (``eco.v``) and ``reports/scan_chains.txt`` of both levels, the kit's cell models, the register file model
     - The slice netlist with one chain shortened, made at run time
   * - ``check-ir-blocks``
     - The specification's static IR drop, shared between the levels: at most 1.5% on the top's grid, and at most 3% with the slice's own drop added, with each slice's current taken where its own grid takes it
     - The top's last database, the top's cell powers and the slice's power and drop from the two sign-off runs, both levels' feed points
     - ``checks_ir_blocks_one_point.toml``

``make checks`` runs every check and fails if any of them does. The limits and the default inputs are make variables in ``tests/checks/checks.mk`` and can be pointed at another build on the command line.

Self-tests
----------

Each check has a target ``check-NAME-selftest`` that runs it on a small bad case under ``tests/cases/`` and passes only if the check gives its ``FAIL`` verdict with a figure and exits 1. A check that stops with exit 2 on its bad case does not count as a catch. Where a clean variant of the case is cheap, the self-test also runs it and requires a pass, so that a check that always fails is caught as well. ``make check-selftests`` runs them all.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Self-test
     - Bad case
     - Verdict on it
   * - ``check-slvt-selftest``
     - A DEF with 10 cells of which 4 are SLVT, and 8 fillers, taps and decaps that would bring the share to 22% if they were counted
     - FAIL, SLVT 40.00% of 10 cells
   * - ``check-flat-timing-selftest``
     - Two copies of a small block under a small top. In the bad parasitics one net inside the block carries 80 fF, which only a flat reading of the block's parasitics shows. The clean parasitics must pass.
     - FAIL, worst setup -565.20 ps (``func`` at SS); the clean case passes with 85.35 ps
   * - ``check-layer-rc-selftest``
     - Eight straight wires on M2 to M5 are extracted and fitted. The fitted table must pass, and a table with the M4 capacitance 8% high must fail.
     - FAIL, M4 capacitance +8.0%
   * - ``check-correlation-selftest``
     - A global-route report with a worst slack of -0.012 ns and a sign-off report with -0.071 ns
     - FAIL, 59.0 ps
   * - ``check-xprop-selftest``
     - A stand-in ``mou_top`` whose link request register has no reset
     - FAIL, 12 unknown control output bits
   * - ``check-ir-blocks-selftest``
     - Each slice's power at one feed point of each net, the first of the slice's list. The clean case, the slices at 0.1 mW each with the top's cells at their sign-off powers, must pass.
     - FAIL, with the whole slice current at one point; the clean case passes
   * - ``check-scan-selftest``
     - The slice's last netlist with two neighbouring flip-flops in the middle of chain 3 left out, which shortens the chain by two cycles and keeps its polarity. The unchanged netlist must pass.
     - FAIL for chain 3, whose output follows the input 2 cycles early

Vt mix
------

A cell is counted when its master is defined in one of the kit's standard cell libraries and its LEF class is plain ``CORE``. Fillers and decaps (class ``CORE SPACER``) and taps (``CORE WELLTAP``) are physical only and are left out, and so are the register file macros. Tie cells are counted. The threshold group of a cell is that of the library that defines its master (``asap7sc7p5t_28_SL`` for SLVT). The limit binds the whole unit, so the top's netlist counts each slice netlist once for every instance of it: with both levels given, the share is taken over six slices and the top. Each netlist must be a DEF with its components or a flat Verilog netlist of one module.

Flat timing
-----------

The sign-off runs time each level alone, and the top sees the slice only through its timing views. This check links both final netlists into one design, reads the top's parasitics and then the slice's parasitics once for each instance of ``mou_slice`` (``read_spef -path``), and times the result with the top's constraints. Every driver must carry parasitics, or the check fails to run, because a partly annotated design gives optimistic slack.

Each mode and corner is timed in a session of its own, with that corner's libraries and parasitics only. A session that loads several corners and reads the parasitics once annotates one corner alone. The two corners are SS with maximum RC and FF with minimum RC, as in sign-off. ASAP7 has one set of extraction rules, so both parasitics files of a level come from the same extraction and only the libraries differ. Clocks are propagated, and the port budgets of the top's SDC count from the mean clock arrival over every register of the flat design, the slices' included. The register file's own derate, which the slice's SDC applies (constraints manual, Clocks), is applied here as well. The setup figure is the worst slack of the late checks (setup and recovery), and the hold figure that of the early checks (hold and removal).

The sign-off command's notes on ASAP7 (closing) report hold inside a block 4 to 6 ps worse in flat timing than in the block's own run, and the flow keeps that margin in the slice (``cts(hold_margin)``). This check is where such a loss shows.

The inputs are ``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef`` under ``build/signoff/mou_slice/`` and ``build/signoff/mou_top/``, which a whole sign-off run of each level leaves. The sessions run in the router's timer, which links the netlists without cell abstracts and took 17 s on six copies of a routed slice of 70,000 cells under a synthesized top. OpenSTA's ``sta`` can stand in (``FLAT_TIMER``), but it ran out of 32 GB on the same design. The worst paths of each session are written to ``build/checks/flat_timing/MODE_CORNER.rpt``.

Layer RC
--------

The flow estimates wire parasitics before routing from a table of resistance and capacitance per micron for each layer (``build/tech/layer_rc.tcl``). The check compares that table with the extraction of a routed slice, layer by layer.

The routed slice is read from its DEF and extracted with OpenRCX and the platform's rules, as in sign-off, except that resistors are not merged. Every resistor then belongs to one wire segment or one via, and the net totals are those of a merged extraction. Each wire segment is given to its layer with its centre-line length, which is the length that global routing and the estimate count. A segment's capacitance is its share of the net's ground and coupling capacitance. For each layer, the extracted resistance per micron is the layer's total resistance over its total length, and the capacitance per micron likewise. Via resistance is kept apart, because the table gives vias their own values. Both tables are in kOhm/um and fF/um, the units of the ASAP7 libraries.

A layer is judged when it carries at least 1% of the slice's routed length. Fewer microns than that give no stable figure, and such a layer enters the estimate of few nets. The slice routes signals on M2 to M5, so M1 is listed with its length and not judged. Once the top is routed, M6 and M7 are judged on the top's layout in the same way. The layers below them stay judged on the slice, since the specification names a routed slice. Resistors that fall on no wire segment or via fail the check when they hold more than 1% of the resistance or capacitance.

``flow/tech/fit_layer_rc.tcl`` takes the same measurement to write the fitted table that the flow uses, and the fit and its record are described in the flow set-up manual (Layer RC).

Correlation
-----------

The figure is the difference between the slice's worst setup slack at the slow corner on the final global routes and the same figure after extraction. The global-route stage writes the first one as the ``wns_ns`` line of ``build/mou_slice/reports/grt_timing.rpt``, unclipped at zero. The extracted figure is ``setup_slack_func_SS_ns`` of the slice's sign-off report (``build/signoff/mou_slice/report.json``). A flow report with a ``wns_ns`` line, such as ``reports/route.rpt`` from the router's own extraction, can be given instead.

Four-state simulation after reset
---------------------------------

The simulator runs ``mou_top`` from its RTL in four states. Both resets are held for 32 ns, twice the specification's least reset length, and then released. Every handshake input is idle and every payload input is unknown throughout, so that an unknown control output can also come from data that reaches control logic while no transfer is offered. For 200 ``clk_core`` cycles after reset the testbench counts the unknown bits of ``lane_req_ready``, ``lane_rsp_valid`` and ``link_req_valid`` between clock edges, and for 70 ``clk_fab`` cycles those of ``ahb_hreadyout`` and ``ahb_hresp``. The figure is the worst count, and it must be 0. The testbench is ``tests/checks/xprop_tb.sv``, and its make rule stands with the simulator's other commands under ``tools/``.

Scan shift
----------

Each level's last netlist is simulated in the shift mode with the kit's cell models and without their specify blocks, so every cell has zero delay. ``test_mode`` and ``scan_en`` are held at 1, the resets are low for four cycles and then released, and both clocks run at 100 MHz with ``clk_fab`` 3 ns behind ``clk_core``. Every other input is held at 0. All chains then shift at once, each on the clock of its flip-flops. Each chain gets a 31-bit maximal-length sequence from a seed of its own, driven a quarter period after every rising edge, and its output is sampled at the same point. The output must repeat the input exactly the chain's length in cycles later, for 256 cycles. Such a sequence has no period shorter than 2^31 - 1 bits and no run longer than 31 equal bits, so a chain that is shorter or longer by any number of cycles, or of the wrong polarity, fails on many of the 256 bits. For a failing chain the testbench tries every lag within 64 cycles of the expected one, in both polarities, and reports the one that fits.

The length of each chain is read from the level's ``reports/scan_chains.txt``, and its polarity from the netlist. The ASAP7 scan flip-flop has only ``QN``, and repair adds inverters on chain nets, so the polarity differs from chain to chain. The check traces each chain from ``scan_out[i]`` back to ``scan_in[i]`` through buffers, inverters, scan flip-flops (from ``QN`` to ``SI``) and lockup latches, and counts the inversions. The trace must reach ``scan_in[i]``, meet the report's flip-flops in the report's order, and find every flip-flop on the report's clock. A difference is reported with the chain and fails the check even when the simulation passes. Because the length comes from the report and the polarity from the netlist, a chain that differs from its report also fails in the simulation.

The top is judged on its chains 0 to 7. With ``SCAN_TOP_SLICES=netlist``, the default, the slice's last netlist stands in for every instance of ``mou_slice``, and the top's scan ports 8 to 55 are judged as well. Port ``8+8*s+i`` must pass chain ``i`` of exactly one slice instance, each group of eight ports must pass the same instance, and the expected length is that of the slice's chain. With ``SCAN_TOP_SLICES=quiet`` the slices are replaced by a model that ties every output low, and only chains 0 to 7 are judged. On one core, in a run of ``make check-scan`` on the routed slice and on the top after its clock tree, the slice took 7 s, the top with six slice netlists 20 s and the top with the quiet model 9 s. A netlist without a clock tree runs far slower, because one clock net then loads every flip-flop (59 s for the placed top with the quiet model).

The kit has cell models for the RVT cells only. Because the LVT and SLVT cells have the same functions, the check writes a file that maps every LVT and SLVT cell of the netlists to its RVT model. The netlists must contain no physical cells, which the finish and ECO stages leave out of ``final.v`` and ``eco.v``. The inputs can be pointed elsewhere with ``SCAN_SLICE_NETLIST`` and ``SCAN_TOP_NETLIST``, and each report is then read from ``reports/scan_chains.txt`` beside the netlist unless ``SCAN_SLICE_REPORT`` or ``SCAN_TOP_REPORT`` is given. The trace, the generated testbench files and the simulator's log are written to ``build/checks/scan/<level>/``. The chain trace and the generated files come from ``tests/checks/scan_chains.py``, the testbench is ``tests/checks/scan_tb.sv``, and the simulator's command stands under ``tools/``. ``make check-scan-slice`` and ``make check-scan-top`` run one level each.

The simulation has zero delay, so it shows how the chains are connected but not their timing, which the sign-off command times in the shift mode. A chain that mixes ``clk_core`` and ``clk_fab`` flip-flops would still shift here, because both clocks run at the same rate, and only the trace catches it. The netlists have no falling-edge flip-flops and no lockup latches, so the expected lag of a chain that changes edge is computed by the trace but has never been exercised in the simulation. Capture with ``scan_en`` low is not simulated.

IR drop with the slices' current
--------------------------------

Sign-off's drop analysis of the top gives each slice instance its own run's power, and on route-top-09 the solver took that power at one node in the middle of each slice (the voltage file lists ``u_slice_0`` as one terminal on M1 at (54.056, 85.05) um), so that a whole slice's 94 mA met there and the top read 9.0% (signoff-top-05). A slice draws its current through its own M5 straps at the sites where the top's via stacks land, which are the feed points of the slice's own sign-off (``signoff/mou_slice.feed_points.toml``). This check stands in for that figure until sign-off spreads a block's current; it does not judge the top's own cells, whose drop sign-off judges when no slice run stands beside it (1.19%, signoff-top-04).

The check reads the top's last database in the router and adds, for each slice instance and each supply net, one small cell at each of the slice's feed points, with a 0.1 um pin on M5 that lands on the slice's strap there. Each such cell draws the slice's power (``power_mw`` of the slice's sign-off report) divided by the number of feed points of its net, and the slice instance itself draws nothing. The top's cells draw their powers from the top's sign-off run (``power/instances.tsv``). The grid is fed at the top's feed points (``signoff/mou_top.feed_points.toml``), each a source square as wide as the M9 straps (``IR_SOURCE_UM``, 2.0 um). Layer resistances are the kit's resistance per micron at each layer's minimum width, and each cut's resistance (``$PLATFORM_DIR/setRC.tcl``); M8 and M9, which the kit gives none, take M7's sheet resistance, and V9 takes V8's. The drop on each net is the worst over every cell pin and feed point; the top's share must be at most 1.5%, and its drop at the slices' feed points plus the slice's own drop (``ir_drop_pct`` of the slice's report) at most 3%. The solver warns that the feed-point cells join the top's grid only through the slices' pins: the feed points lie on the slice's straps, and the top's stacks land on the same straps a few microns away, so the current runs along the strap to them, as it does in the slice.

The files and figures follow the configuration (``make OT_ENTRIES=56 check-ir-blocks`` judges the full-rate top with ``signoff/mou_slice56.feed_points.toml`` and ``signoff/mou_top56.feed_points.toml``). Before the levels have sign-off runs, ``IR_TOP_DB``, ``IR_TOP_POWERS``, ``IR_SLICE_MW`` and ``IR_SLICE_DROP_PCT`` name a placed database, the instance powers of ``make power-estimate-top`` and the slice's estimated figures instead.

Sign-off 1.6d still puts each slice's current at one node, and reads 4.77% (VDD) and 5.79% (VSS) on the repaired base top (signoff-top-16, and signoff-top-18 on the top laid out again), so the base top's two drop rows are open with reasons that start with 'tool:' and this check stands in. The lower figures of signoff-top-11 (0.61% and 0.86%, frozen RTL) and signoff-top56-01 (0.72% and 0.63%, full-rate top) came from runs with no slice run beside them, which count the slices at no power: they are the drop of the top's own cells alone. The terminals named ``u_slice_0_29411`` and the like in their voltage files are tie cells of the top beside the slices, not points of a slice's grid.

On route-top-09 with signoff-slice-06 and signoff-top-04 the check fails: VDD 1.90% at a feed point of ``u_slice_3`` and VSS 2.80% at one of ``u_slice_0``, 3.38% and 4.29% with the slice's 1.48%. It took 5 s.

Clock-path slew
---------------

No check is written for the slew on clock paths. The constraints set no ``set_max_transition -clock_path`` limit, and the clock-pin slew limit of the sign-off command applies at each level.
