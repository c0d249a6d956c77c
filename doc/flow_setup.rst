Stonewall-MOU flow set-up
=========================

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
----------------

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

The register file ``fakeregfile_64x64`` has a typical view only. The same file stands in each corner folder, so that each folder is a complete set for its corner. The constraints derate its cell delays by 10% on top of the 5% on-chip variation, and every figure that rests on its arcs (memory read and write paths, hold into the memory pins, power) is an estimate. Its view is in ns and pF, so it is always read after a cell library, which sets the units.

Production cell list
--------------------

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
--------

``layer_rc.tcl`` holds one ``set_layer_rc`` command for each routing layer and via, in kohm and fF per um. The layout scripts source it and choose the layers for their own wire estimates. Its current values are the platform's correlation figures for M1 to M7 and the vias. The platform gives M8 and M9 none, so their resistance is taken from the extraction rules at the least width, since the power grid's drop analysis cannot run without it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Capacitance (fF/um)
     - Source
   * - M1
     - 70.4
     - 0 (see below)
     - platform
   * - M2
     - 46.2
     - 0.185
     - platform
   * - M3
     - 36.3
     - 0.154
     - platform
   * - M4
     - 20.3
     - 0.189
     - platform
   * - M5
     - 19.3
     - 0.172
     - platform
   * - M6
     - 11.9
     - 0.176
     - platform
   * - M7
     - 12.5
     - 0.147
     - platform
   * - M8
     - 8.4
     -
     - extraction rules
   * - M9
     - 8.9
     -
     - extraction rules

The platform's fit gave M1 a negative capacitance, which it replaced by a negligible positive value. M1 wires are short, but their capacitance is missing from every pre-route estimate until the fit below replaces it.

The specification requires the pre-route resistance and capacitance of each layer to lie within 5% of OpenRCX extraction on a routed slice. ``make fit-layer-rc`` extracts the routed slice (``build/mou_slice/7_final.def``) and writes ``flow/tech/layer_rc_fit.tcl``, a generated file of ``set_layer_rc`` commands for M2 to M5, which is committed. The generator reads the platform's values first and replaces those of every layer that the fit names, and make picks the fit up on its own (``LAYER_RC_SOURCE``), so that every stage after it is run again. M1 carries too little wire in the slice to be fitted, and M6 and M7 are fitted on the routed top.

The committed fit was taken on the slice of commit ``dfba6a7``, which had been routed with the platform's figures. Against that extraction the platform's values were off by up to +46.8% (M2 resistance) and -13.6% (M5 capacitance). After the fit, the slice was placed and routed again, and the next extraction lay within 0.8% of the table on every layer (``check-layer-rc``, run on the slice routed from the fitted table).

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

Equivalence
-----------

``make equiv-slice`` and ``make equiv-top`` prove the last netlist of the flow equal to the RTL. The last netlist is that of the latest checkpoint present (final, route, clock tree, place, power grid, floorplan), written out of the database, or else the synthesized netlist. The reference is written from the same file list as synthesis. The scan enable is held at 0, and ``scan_out`` is removed from both sides, because the chains drive it in the layout while the RTL ties it low. The macros and the slice black box are compared at their pins. At the top the two clocks are listed, and crossings between them are left to the crossing check of sign-off.

Rebuilds
--------

Every generated file and checkpoint has a file of the content hashes of its inputs beside it (``synth.inputs``, ``4_place.inputs`` and so on), with the tool version and the settings that change its result. The file is rewritten only when a hash differs, and make compares the dates of these files alone. A stage is therefore run again when the content of one of its inputs changes, and never for a file that was only touched.

.. list-table::
   :header-rows: 1

   * - Target
     - Effect
   * - ``tech``
     - Technology set-up
   * - ``synth-slice``, ``synth-top``
     - Synthesis of one level
   * - ``floorplan-``, ``pdn-``, ``place-``, ``cts-``, ``route-``, ``finish-`` with ``slice`` or ``top``
     - One layout stage and those before it
   * - ``views-slice``
     - The slice's abstract and timing views for the top
   * - ``equiv-slice``, ``equiv-top``
     - Equivalence of the last netlist with the RTL
   * - ``early``
     - Sign-off's early check on the last placed checkpoint of each level, or on its netlist
   * - ``check-floorplan``
     - The project's check of the placed design against the floorplan and scan targets
   * - ``model``, ``bench``
     - Protocol models, testbench
   * - ``ci``
     - The checks of every landing: sign-off's lock, design and bench groups at both levels, the flow through routing, the early check, the floorplan check and equivalence. Each part runs even when an earlier one fails.
   * - ``signoff``
     - Removes every built file, rebuilds both levels and runs sign-off on each, then the project's own checks
