Stonewall-MOU flow set-up
=========================

The flow takes a block from RTL to a signed-off layout in one script per stage. Each stage reads the checkpoint of the stage before it and writes its own, and make runs the stages in order and redoes one only when the content of its inputs changes. Stonewall-MOU was the first block through the flow, and the blocks that follow take it up as it stands: the technology set-up, the stage scripts and their defaults are shared, and a block brings its RTL, its constraints, its settings and its floorplan script (see Taking up the flow).

Technology set-up
-----------------

The flow reads nothing from the process kit directly. Three generators under ``flow/tech/`` build the technology set-up from the installed ASAP7 platform at build time, and every later step reads the result from ``build/tech/``. ``make tech`` runs them, and each is run again only when the content of its inputs changes. Nothing in ``build/tech/`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Output
     - Content
     - Generator
   * - ``lib/SS``, ``lib/TT``, ``lib/FF``
     - Uncompressed Liberty of every cell group in the LVT, RVT and SLVT threshold groups, and the memory view
     - ``flow/tech/libraries.tcl``
   * - ``lib/manifest.txt``
     - Content hash of each generated Liberty file
     - make
   * - ``dont_use.txt``
     - Production cell list: cells that neither synthesis nor layout may use
     - ``flow/tech/cell_lists.tcl``
   * - ``synth_dont_use.txt``
     - Cells that synthesis alone may not use
     - ``flow/tech/cell_lists.tcl``
   * - ``clock_cells.txt``
     - Cells allowed on clock nets
     - ``flow/tech/cell_lists.tcl``
   * - ``cell_rules.txt``
     - Every barred cell with its rule, drive resistance, intrinsic delay and stage gain
     - ``flow/tech/cell_lists.tcl``
   * - ``layer_rc.tcl``
     - Layer and via resistance and capacitance as ``set_layer_rc`` commands
     - ``flow/tech/layer_rc.tcl``

Corner libraries
~~~~~~~~~~~~~~~~

The platform's make include names one dated release of each cell group (AO, OA, INVBUF, SIMPLE, SEQ) for each corner. The generator takes the file names from it rather than from the folder, which holds two releases of one group, so the flow reads the same files as sign-off. Liberty units are ps, fF and kohm.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
     - Use
   * - SS
     - 0.63 V
     - 100 C
     - Setup, synthesis, cell list rules
   * - TT
     - 0.70 V
     - 25 C
     - Clock slew at sign-off, power
   * - FF
     - 0.77 V
     - 0 C
     - Hold

The register file ``fakeregfile_64x64`` has a typical view only. The same file stands in each corner folder, so that each folder is a complete set for its corner. The constraints give its cell delays a derate of their own (constraints manual, Clocks), and every figure that rests on its arcs (memory read and write paths, hold into the memory pins, power) is an estimate. Its view is in ns and pF, so it is always read after a cell library, which sets the units.

Production cell list
~~~~~~~~~~~~~~~~~~~~

The rules are applied to the SS Liberty of each threshold group. Each group has 202 cells, of which 41 are barred from production and 14 more from synthesis. ``cell_rules.txt`` lists them with the figures that decided them.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Rule
     - Cells (each threshold group)
     - Reason
   * - ``weakest_complex``
     - The weakest drive of each function of two or more logic levels that has at least two drives: AO21x1, AO22x1, AO32x1, AO221x1, AO331x1, AO332x1, AO333x1, AOI21xp33, AOI22xp33, AOI31xp33, AOI211xp5, AOI221xp5, MAJx2, O2A1O1Ixp33, OA331x1, OA332x1, OA333x1, OAI21xp33, OAI22xp33, OAI31xp33, XNOR2xp5, XOR2xp5 (22)
     - Its stacked output network is the slowest of the function to charge a routed wire. It meets the estimate of synthesis and then misses slew once placed, so the layout's repair resizes it anyway. A function with a single drive keeps it, because barring it would only replace one cell by two.
   * - ``delay_cell``
     - HB1xp67, HB2xp67, HB3xp67, HB4xp67 (4)
     - Hold is repaired with buffers. A delay cell's weak output makes the delay of the repaired path depend on the wire behind it, which varies most between corners.
   * - ``no_scan_twin``
     - DFFHQx4 (1)
     - The scan flip-flops have only an inverted output, so a register with a true output could not be swapped for one without changing the netlist's connections.
   * - ``falling_edge``
     - DFFLQNx1 to x3, DFFLQx4, SDFLx1 to x4 (8)
     - Every register of the design takes the rising edge.
   * - ``latch``
     - DHLx1 to x3, DLLx1 to x3 (6)
     - The design is edge-triggered. The scan lock-up latches are placed by the chain stitching, which does not consult the list.
   * - ``scan_flop`` (synthesis only)
     - SDFHx1 to x4 (4)
     - Scan flip-flops come from the swap after the floorplan, so that each chain holds exactly the design's registers. Layout may resize them.
   * - ``clock_gate`` (synthesis only)
     - ICGx1 to x8DC (10)
     - Clock gates are instantiated in the clock gate wrapper alone, and none is inferred.

A function is found by its truth table over its input pins, so cells of one function group together whatever their names. A function of one logic level (inverter, buffer, AND, OR, NAND, NOR) has exactly one input row whose output differs from all others, and every other function counts as two or more levels. Full and half adders, which have two outputs, count as such too.

Drive is compared by the drive resistance, the slope of the delay tables over load at 40 ps input slew. It is fitted over the five lowest loads of each table, where the tables are linear, and averaged over the rising and falling arcs of every input. The weakest drive is the one with the highest resistance.

A delay cell is found by its stage gain. The gain of a buffer is the time constant of an inverter (drive resistance times input capacitance, the median of the group's inverters, 2.9 ps for LVT) divided by the buffer's own. Plain buffers have gains from 2.3 to 6.0 across the three groups, and the four HB cells from 1.4 down to 0.5. A buffer with a gain below 2 is built for its delay and is barred. The asynchronous-reset flip-flop DFFASRHQNx1 has no scan twin either, but it stays, because the reset synchronizers need it and they are kept off the scan chains.

Clock cells
~~~~~~~~~~~

Clock nets may carry buffers, inverters and the ICG clock gates, and ``clock_cells.txt`` lists them for the three threshold groups (40 each). Delay cells are left out, and so is any inverter or buffer whose drive resistance is more than twice that of the weakest plain buffer (4.6 kohm for LVT at SS). Such a cell leaves a clock net almost no load within the clock slew limit of 60 ps at TT. This removes INVx1, INVxp67 and INVxp33. The list holds every threshold group and leaves the choice of group to the clock tree settings.

Layer RC
~~~~~~~~

``layer_rc.tcl`` holds one ``set_layer_rc`` command for each routing layer and via, in kohm and fF per um. The layout scripts source it and choose the layers for their own wire estimates. The generator starts from the platform's correlation figures and replaces those of every layer that the committed fit ``flow/tech/layer_rc_fit.tcl`` names. Make picks the fit up on its own (``LAYER_RC_SOURCE``), and every stage after it is run again. The platform gives M8 and M9 no figures, so their resistance is taken from the extraction rules at the least width, since the power grid's drop analysis cannot run without it.

.. list-table:: Layer RC table (resistance in ohm/um, capacitance in fF/um)
   :header-rows: 1

   * - Layer
     - Platform
     - In the table
     - Source of the table's figure
   * - M1
     - 70.4, 0 (see below)
     - the same
     - platform
   * - M2
     - 46.2, 0.185
     - 31.5, 0.196
     - fit on the slice
   * - M3
     - 36.3, 0.154
     - 32.4, 0.169
     - fit on the slice
   * - M4
     - 20.3, 0.189
     - 18.4, 0.207
     - fit on the slice
   * - M5
     - 19.3, 0.172
     - 19.1, 0.199
     - fit on the slice
   * - M6
     - 11.9, 0.176
     - 12.0, 0.205
     - fit on the top
   * - M7
     - 12.5, 0.147
     - 12.6, 0.181
     - fit on the top
   * - M8, M9
     - none
     - 8.4 and 8.9, no capacitance
     - extraction rules

The platform's fit gave M1 a negative capacitance, which it replaced by a negligible positive value. M1 carries too little wire in either level to be fitted, so its capacitance is missing from every pre-route estimate.

The specification requires each layer's pre-route resistance and capacitance to lie within 5% of OpenRCX extraction on a routed slice. The fit takes that measurement (checks manual, Layer RC) on a routed layout and writes one ``set_layer_rc`` line for each layer that the measurement judges. Two targets write the committed file, which is generated and not edited by hand:

.. list-table::
   :header-rows: 1

   * - Target
     - Layout fitted
     - Layers
   * - ``make fit-layer-rc``
     - The slice's last checkpoint, ``build/mou_slice/8_eco.def`` (``FIT_DEF``)
     - M2 to M5, the slice's signal layers
   * - ``make fit-layer-rc-top``
     - The top's last checkpoint, ``build/mou_top/8_eco.def`` (``FIT_TOP_DEF``), with the slice's abstract
     - M6 and M7 (``FIT_TOP_LAYERS``), keeping the slice's lines for the others

The slice must be fitted first, because the top's fit keeps its lines. ``flow/tech/fit_layer_rc.tcl`` runs in OpenROAD, and can be run by hand on another layout:

.. code-block:: sh

   env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 TECH_DIR=build/tech DEF=build/mou_slice/8_eco.def \
       LEFS=$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef OUTPUT=build/fit/layer_rc.tcl \
       openroad -no_init -exit flow/tech/fit_layer_rc.tcl

It writes the table to ``OUTPUT`` and the measurement beside it as a ``.tsv`` file. With ``LAYERS`` it fits only the layers named, and with ``BASE`` it keeps the other lines of an earlier table. A fit is only as good as the layout that it came from, so every fit is checked again with ``check-layer-rc`` on the next layout, placed and routed from the fitted figures.

Fit record
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Layers
     - Fitted on
     - Platform against extraction
     - Checked since
   * - M2 to M5
     - The routed slice of commit ``dfba6a7``, which had been routed with the platform's figures
     - Up to +46.8% (M2 resistance) and -13.6% (M5 capacitance)
     - Within 0.8% on the slice routed again from the fit, and within 2.0% on the slice of route-top-07
   * - M6, M7
     - The top's ECO database of route-top-07, at commit ``e44b67a``
     - -14.0% and -18.7% in capacitance, resistance within 1%
     - Not yet. No top has been routed from the fitted figures.

Synthesis
---------

Each level is synthesized alone at the SS corner from its own file list, with the default parameter values written in the RTL. The top reads ``rtl/top.f``, the package and the slice's own file, and keeps ``mou_slice`` as a black box. The level's functional SDC is read as it is. The netlist is flat and is written to ``build/<level>/synth.v``.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Setting
     - Value
     - Reason
   * - Corner
     - SS
     - The setup corner of the specification.
   * - Threshold groups
     - LVT, RVT, SLVT (``SYNTH_VT_ORDER``)
     - Synthesis mixes the groups and counts the leakier twin of a cell as 4% larger in area (``SYNTH_LEAK_PRICE``), so SLVT is used only where a path needs it. The order of the groups does not change the netlist. The price is raised if the SLVT share of a level comes near the specification's limit of 32% of cells.
   * - Registers
     - kept as written, stored in their own polarity
     - Sign-off pairs each register of the RTL with a flip-flop of the netlist, so none is joined with an equal one, removed for being constant or stored inverted.
   * - Unit hierarchy
     - kept for naming, optimised across
     - Every cell is named after the unit that holds it, which gives the cells per unit, while logic still moves across unit borders.
   * - Effort
     - high (``SYNTH_EFFORT``)
     - The slice's release loop is the deepest logic of the design, and the better build pays for its run time in repair time.
   * - Clock target
     - period less 60 ps (``SYNTH_MARGIN_PS``)
     - See Synthesis margin.

Because the ASAP7 scan flip-flops have only an inverted output and registers keep their polarity, a register whose true value is read is followed by an inverter. This costs about one small inverter for every register that feeds logic.

Synthesis margin
~~~~~~~~~~~~~~~~

Synthesis aims at the period less 60 ps (6.3% of ``clk_core``), so that placement starts with the slack that its own repair then keeps. The margin covers two losses that the synthesis estimate does not see.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Loss
     - SS, ps
     - Basis
   * - Scan swap: SDFHx1 against DFFHQNx1, setup at 20 to 40 ps slews and clock-to-output
     - 20
     - RVT 16 to 22 ps, LVT 13 to 16 ps from the Liberty tables
   * - One repeater that placement adds on a long or high-fanout net of a critical path: BUFx4 driving 8 fF
     - 38
     - intrinsic delay 28 ps plus 1.19 kohm times 8 fF (LVT)
   * - Total, rounded
     - 60
     -

The constraints already hold the clock uncertainty and the on-chip variation, and the layout stages carry margins of their own for the clock tree and the routed wires, so neither is counted again. The margin is the same share of every clock of a level, which leaves ``clk_fab`` more room than it needs. A far miss is not papered over: when one path misses the clock by more than 15%, synthesis relaxes the target of the whole clock, and the run then fails (``SYNTH_FAR_MISS``) with the path named in ``reports/synth_estimate.txt``.

Reports
~~~~~~~

.. list-table::
   :header-rows: 1

   * - File in ``build/<level>/reports/``
     - Content
   * - ``cells_by_unit.txt``
     - Cells and flip-flops of each unit, by the first part of the cell's name, with the copies of a generate loop taken together
   * - ``cell_usage.txt``
     - Count and area of each cell type, by module
   * - ``synth_summary.txt``
     - Cells, area, threshold group shares, and the worst and total slack under ideal clocks and wires by fanout
   * - ``synth_notes.txt``
     - The result of synthesis' own layout estimate: cells, area, slack against the clock and the latest path
   * - ``synth_estimate.txt``, ``synth_paths.txt``
     - The latest paths by the layout estimate, and by ideal clocks
   * - ``registers.tsv``
     - The fate of every register bit of the RTL

The slack under ideal clocks counts high-fanout nets without the buffers that layout adds, so it is lower than the estimate's. The estimate's figure is the one that placement should be compared with.

Stages and checkpoints
----------------------

Each layout stage is one script under ``flow/scripts/``, run in the router with the level's settings. It opens the checkpoint before it, loads the slow (SS) and fast (FF) libraries where it repairs timing, and writes its own checkpoint as ``.odb`` and ``.def`` in ``build/<level>/``. Reports go to ``build/<level>/reports/`` and the session's log to ``build/<level>/logs/<checkpoint>.log``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 30 22

   * - Checkpoint
     - Stage and script
     - Reads
     - Writes besides the checkpoint
     - Make target
   * - ``synth.v``
     - Synthesis (tools manual)
     - RTL file list, the level's SDC
     - Synthesis reports
     - ``synth-slice``, ``synth-top``
   * - ``2_floorplan``
     - Floorplan and scan swap, ``floorplan.tcl`` with the level's plan script
     - ``synth.v``
     -
     - ``floorplan-<level>``
   * - ``3_pdn``
     - Power grid, ``pdn.tcl``
     - ``2_floorplan``
     - ``feed_points.toml``
     - ``pdn-<level>``
   * - ``4_place``
     - Placement, port buffers, scan chains, repair, ``place.tcl``
     - ``3_pdn``
     - ``reports/scan_chains.txt``
     - ``place-<level>``
   * - ``5_cts``
     - Clock tree and repair, ``cts.tcl``
     - ``4_place``
     -
     - ``cts-<level>``
   * - ``6_route``
     - Global route, repair and detailed route, ``route.tcl``
     - ``5_cts``
     - ``6_route.spef``
     - ``route-<level>``
   * - ``7_final``
     - Finish, ``finish.tcl``
     - ``6_route``
     - ``final.v``, ``final.gds``, ``7_final.spef``
     - ``finish-<level>``
   * - ``8_eco``
     - ECO, ``eco.tcl``
     - ``7_final``
     - ``eco.v``, ``eco.gds``, ``8_eco.spef``
     - ``eco-<level>``
   * - Slice views
     - Abstract and timing views, ``abstract.tcl``
     - The slice's ``8_eco`` (``ABSTRACT_STAGE``)
     - ``mou_slice.lef``, ``mou_slice_<corner>.lib``
     - ``views-slice``

``<level>`` in a target is ``slice`` or ``top``, and a target runs every stage before it that is out of date. ``make flow`` builds the slice through ``8_eco``, writes its views from that checkpoint, and then builds the top through ``8_eco``. The top's floorplan reads the slice's views, and its finish and ECO stages take the slice's layout from ``build/mou_slice/eco.gds``, so the top is built on exactly the slice that signs off. What each stage does is described in the floorplan manual (floorplan, power grid, placement and scan) and in the back-end manual (clock tree, routing, finish, ECO and the slice's views).

Every checkpoint from ``4_place`` on is refused when a port that switches has lost its own buffer (floorplan manual, Port buffers). The stage then stops with the ports named, and ``reports/port_buffers_<checkpoint>.txt`` lists them. Each script also runs stage hooks at fixed points (``floorplan``, ``pdn``, ``place_repair``, ``cts``, ``cts_repair``, ``global_route``, ``route_repair``, ``detailed_route``, ``eco``), through which the router's own commands in ``tools/hooks/`` are added without changing the scripts.

Content hashes
~~~~~~~~~~~~~~

Every checkpoint and generated file has a file beside it that lists the content hashes of its inputs (``synth.inputs``, ``4_place.inputs``, ``views.inputs`` and so on), with the tool version and the settings that change its result. A layout stage's inputs are the checkpoint before it, its script, every helper script under ``flow/scripts/``, the hooks, ``flow/<level>.tcl``, the level's SDC files and the technology set-up, and at the top also the slice's views and layout where the stage reads them. The file is rewritten only when a hash differs, and make compares the dates of these files alone. A stage is therefore run again when the content of one of its inputs changes, and never for a file that was only touched.

Stage margins
-------------

Each stage that repairs timing aims past zero by a margin, which covers what the stage cannot yet see. The margins are flow defaults in ``flow/scripts/defaults.tcl`` and ``flow/scripts/defaults_back.tcl``, and the synthesis margin is a make variable. Detailed routing and finishing do not repair timing.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 20 50

   * - Stage
     - Setup
     - Hold
     - Setting
     - Reason
   * - Synthesis
     - 60 ps
     -
     - ``SYNTH_MARGIN_PS``
     - The scan swap and the first repeaters of placement, which the synthesis estimate does not see (see Synthesis margin).
   * - Placement
     - 40 ps
     -
     - ``place(setup_margin)``
     - The clock tree adds about 25 ps of skew at the worst pairs, and routed wires run about 15 ps longer than the placement estimate on the longest paths. Neither is seen yet.
   * - Clock tree
     - 20 ps
     - 10 ps
     - ``cts(setup_margin)``, ``cts(hold_margin)``
     - Setup: the routed wires are still unknown, and 20 ps covers their detours and the coupling that global routing sees on long nets. Hold: flat timing across the hierarchy read hold inside a block 4 to 6 ps worse than the block alone, and the rest covers the router's detours on short paths.
   * - Global route
     - 10 ps, 20 ps in the base slice
     - 10 ps, 20 ps in the slice
     - ``grt(setup_margin)``, ``grt(hold_margin)``
     - Global-route parasitics must fall within 40 ps of extraction. 10 ps keeps the usual half of that error on the safe side without paying for the full spread. Closing the repair's incremental session routes the repaired nets again round the congestion, and on the base slice that took setup from +29 ps on the repair's own routes to +8 ps on the final ones, so the base slice aims at 20 ps and keeps +26 ps (correlation-09).
   * - ECO
     - 5 ps
     - 5 ps, 10 ps in the slice
     - ``eco(setup_margin)``, ``eco(hold_margin)``
     - Against sign-off's own parasitics only the wires that the ECO routes again are unknown, and those are short. Under ``make flow`` the stage repairs on the flow's own extraction instead, which read hold at the slice's ``scan_in[0]`` 4.7 ps better than sign-off did (signoff-slice-04), so the slice keeps the hold margin of the earlier stages.

The other bounds of the clock tree and routing stages, with their reasons, are in the back-end manual (Margins).

Taking up the flow
------------------

Settings
~~~~~~~~

Every stage reads ``flow/scripts/defaults.tcl``, the back stages also ``flow/scripts/defaults_back.tcl``, and then ``flow/<design>.tcl``, which overrides any default. The settings are Tcl arrays, one for each stage (``flow``, ``floorplan``, ``pdn``, ``place``, ``scan``, ``cts``, ``grt``, ``route``, ``finish``, ``eco``), and each file groups them by stage. These settings have no default, so a block must give them:

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Setting
     - Content
     - Slice
     - Top
   * - ``flow(macros)``
     - Each macro or hardened block with its LEF and its Liberty for each corner (a corner without a view takes the typical one)
     - the register file
     - the slice's views
   * - ``flow(signal_layers)``, ``flow(clock_layers)``
     - Routing layers of signals and of clocks
     - M2-M5, M4-M5
     - M2-M7, M4-M7
   * - ``floorplan(plan)``
     - The block's own floorplan script under ``flow/scripts/``, with the settings that it reads
     - ``floorplan_slice.tcl``
     - ``floorplan_top.tcl``
   * - ``floorplan(utilization)``
     - Starting utilization
     - 0.62
     - 0.62
   * - ``pdn(pin_layers)``, ``pdn(rail_layers)``, ``pdn(core_strap)``, ``pdn(memory_master)``, ``pdn(column_gap)``
     - Supply pin layer, rails and straps, and the memories that get straps of their own
     - M5
     - M9
   * - ``pdn(source_layer)``, ``pdn(source_pitch)``, ``pdn(source_offset,VDD)``, ``pdn(source_offset,VSS)``
     - The feed points that the power grid stage writes for the drop analysis
     - M5, 12 um
     - M9, 40 um
   * - ``scan(in_port)``, ``scan(out_port)``, ``scan(stripe)``, ``scan(sync_first_stage)``
     - Chain ports, stripe height of the stitching, and the synchronizer flops that may not end a chain
     - ``scan_in[%d]``
     - ``scan_in[%d]``

A block with memory columns also gives the column straps (``pdn(column_strap)``, ``pdn(column_pin_clearance)``), and a level with hardened blocks gives the upper straps, their connections and the halo round the blocks (``pdn(upper_straps)``, ``pdn(upper_connects)``, ``pdn(block_connects)``, ``pdn(block_master)``, ``pdn(block_halo)``). Every other setting has a default, and a block overrides one only with a reason written beside it, as ``flow/mou_top.tcl`` does for its placement density, its clock tree and its routing.

Files of a block
~~~~~~~~~~~~~~~~

Besides its settings file, a block brings:

* its RTL and file list, and the lines near the top of the Makefile that name the level, its sources, its black boxes and its clocks (``LEVELS``, ``SOURCES_<design>``, ``LISTS_<design>``, ``BLACKBOXES_<design>``, ``CLOCKS_<design>``, ``short_<design>``);
* its functional SDC, ``constraints/<design>_func.sdc``, which the flow reads and which sign-off reads after the mode files ``constraints/func_mode.sdc`` and ``constraints/shift_mode.sdc``, and, if the block is hardened for a level above, a views SDC without driving cells;
* its floorplan script, which places the macros, pins and regions of its own plan by query;
* its sign-off configuration ``signoff/<design>.toml``, with the limits, the committed feed points and the design description that the testbench reads.

The order of the levels in ``make flow`` and the slice's views are written for this design's two levels, so a block with another hierarchy rewrites the ``flow`` and views rules of the Makefile.

Sign-off
--------

Sign-off reads the last checkpoint of each level. ``signoff/<level>.toml`` names the synthesized netlist, ``build/<level>/8_eco.def`` and ``build/<level>/eco.gds``. At the top, the slice is read as a macro from its abstract, its three timing views and ``build/mou_slice/eco.gds``, all written from the slice's ``8_eco``. Sign-off reads the modes' SDC files, extracts the layout itself and compares the feed points that the power grid stage has just written with the copy committed under ``signoff/``. ``make signoff`` removes every built file, runs ``make flow``, signs off both levels and then runs the project's own checks (checks manual).

Equivalence
-----------

``make equiv-slice`` and ``make equiv-top`` prove the last netlist of the flow equal to the RTL. The last netlist is that of the latest checkpoint present (``8_eco`` first, then ``7_final`` and so on back to ``2_floorplan``), written out of the database, or else the synthesized netlist. The reference is written from the same file list as synthesis. The scan enable is held at 0, and ``scan_out`` is removed from both sides, because the chains drive it in the layout while the RTL ties it low. The macros and the slice black box are compared at their pins. At the top the two clocks are listed, and crossings between them are left to the crossing check of sign-off.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Effect
   * - ``flow`` (the default)
     - Both levels through their ECO stage, with the slice's views in between
   * - ``tech``
     - Technology set-up
   * - ``synth-slice``, ``synth-top``
     - Synthesis of one level
   * - ``floorplan-``, ``pdn-``, ``place-``, ``cts-``, ``route-``, ``finish-``, ``eco-`` with ``slice`` or ``top``
     - One stage of one level and those before it
   * - ``views-slice``
     - The slice's abstract and timing views for the top
   * - ``fit-layer-rc``, ``fit-layer-rc-top``
     - The layer RC fit on the slice, and on the top
   * - ``equiv-slice``, ``equiv-top``
     - Equivalence of the last netlist with the RTL
   * - ``early``
     - Sign-off's early check on the last placed checkpoint of each level, or on its netlist
   * - ``check-floorplan``
     - The project's check of the placed design against the floorplan and scan targets
   * - ``flow-checks-slice``, ``flow-checks-top``
     - The counts that CI judges on the latest checkpoint: slack, unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, ports without a buffer, unrouted nets and router faults
   * - ``checks``, ``check-selftests``
     - The project's own checks and their self-tests (checks manual)
   * - ``model``, ``bench``
     - Protocol models, testbench
   * - ``handoff``, ``handoff-check``
     - The hand-off views and their load test (integration notes, Rebuilding the views)
   * - ``ci``
     - The checks of every landing: sign-off's lock, design, bench and mutant checks at both levels, run beside the flow on processors of their own, the flow through the ECO stage at both levels, the flow checks, the floorplan check, the early check, equivalence and the self-tests of the flow and floorplan checks. Each part runs even when an earlier one fails.
   * - ``signoff``
     - Removes every built file, rebuilds both levels and runs sign-off on each, then the project's own checks
