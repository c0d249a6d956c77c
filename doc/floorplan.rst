Stonewall-MOU floorplan and power grid
======================================

The layout is built at two levels. ``mou_slice`` is hardened once, as a rectangle with its six memories in two columns, and placed six times in one row along the south edge of ``mou_top``, whose outline is an L. Both floorplans are computed by the floorplan stage from the synthesized netlist, so that the outlines followed the design until they were frozen with the RTL. The settings of each level, grouped by stage, are in ``flow/mou_slice.tcl`` and ``flow/mou_top.tcl``, and the stages with their scripts and checkpoints are listed in the flow set-up manual (Stages and checkpoints). ``picture.tcl`` draws a DEF as ``build/<level>/reports/<stage>.png``.

Slice
-----

Outline
~~~~~~~

The slice is a rectangle at 62% starting utilization. Its core area is

   A_core = (A_cells + A_memories) / 0.62

where ``A_memories`` is 6 x 8.36 x 28 = 1,404 um2 and ``A_cells`` is the standard-cell area of the synthesized netlist with every flip-flop counted at the area of its scan twin. The flip-flops are swapped for scan flip-flops at the end of the floorplan stage, so this is the cell area with which placement starts. The core is ``H / W = 1.78`` high (the plan's 160 / 90). Width and height are rounded up to the site (0.054 um) and to a pair of rows (0.54 um), and the die adds a margin of 1.08 um (20 sites, 4 rows) on each side.

The aspect ratio is held by the pins. The heaviest side edge takes 624 pins at two M4 tracks each (60 um), which must fit above the memory column (84 um), its keep-out and the corner keep-outs, so the core must be at least 151 um high. The north edge takes 808 lane pins at two M5 tracks each (78 um). At the plan's 40,000 cells the rule gives about 90 x 160 um.

.. list-table:: Slice outline frozen at RTL freeze, from the netlist of run route-top-07 (46,025 cells, ``OT_ENTRIES`` = 24)
   :header-rows: 1

   * - Figure
     - Value
   * - Netlist cell area
     - 5,781 um2
   * - Cell area with scan twins
     - 6,467 um2
   * - Memory area
     - 1,404 um2
   * - Core (area from 62%, H / W = 1.78)
     - 84.456 x 150.660 um
   * - Die
     - 86.616 x 152.820 um
   * - Starting utilization
     - 61.9%

Memory columns
~~~~~~~~~~~~~~

The floorplan finds the memories by their master, ``fakeregfile_64x64``, and sorts them by hierarchical name. In that order they are the request queue of link 0 (address and control, then data), of link 1, and the return buffer of link 0 and of link 1. Link 0 stands in the west column and link 1 in the east column. In each column the address and control memory is at the south edge, the data memory above it and the return buffer on top, so that the request path runs south to the link pins and the return path north to the lane pins.

The memories have all their pins on one edge on M4. The west column is mirrored (``MY``) so that both columns face the logic. Each column stands flush with the core's side edge, because a row under 14 um beside a macro gets no tap. A memory's pins lie on M4 tracks only if it starts on a multiple of the M4 pitch (0.048 um): the column starts at the first such multiple above the core edge, and the memories stand 28.08 um apart: 28 um plus the 0.04 um spacing of wide M4, which their M4 obstructions need, rounded up to the pitch. Memories stacked at 28 um left the router no access to the pins of the upper two in each column, and a 0.032 um gap broke M4 spacing between the obstructions.

Keep-outs and taps
~~~~~~~~~~~~~~~~~~

Rows are cut 2.16 um from a column's pin edge and 1.08 um above its top memory. The 2.16 um strip leaves the router room to take the 208 pins of each memory out on M4 and up to M5 without cells in the way. Hold buffers on the memory inputs (about five an input) are placed just outside it. Taps are placed every 25 um along the rows, so that every cell lies within 30 um of a tap along both wells.

Pins
~~~~

.. list-table:: Slice pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - North
     - Lanes 0 to 3, each lane's request and response fields together, west to east
     - 808
     - M5
   * - South
     - Link 0, then link 1
     - 422
     - M5
   * - West, above the column
     - ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``cfg_slice_index``, ``time_stamp``, ``token_in_watermark``
     - 367
     - M4
   * - East, above the column
     - ``scan_out``, ``status_*``, ``cfg_class_span``, ``cfg_class_order``, ``token_out_watermark``
     - 624
     - M4

Pins are spread evenly over the tracks of their stretch, at least two tracks apart and 2 um from the corners. The side pins fill the edge from the north end down to the top of the memory column.

The slice's abstract blocks M1 to M5 over the whole outline, so the top routes over it on M6 and M7 alone. The routing layers of both levels are listed in the back-end manual (Routing, Layers).

Slice power grid
----------------

The standard cells are fed by M1 and M2 rails on every row. Over the logic, M5 straps of 0.312 um stand in VDD and VSS pairs on a 5.4 um pitch and are joined to the rails by stacked vias. Over each memory column, three pairs of 0.696 um straps on a 2.4 um pitch give 2.09 um of M5 for each rail across the 8.36 um column, and join the memories' M4 supply pins. They keep at least 1 um clear of the pin edge, so that every pin can be reached by a via to M5. Every strap runs the full height of the core and is a pin of the slice. Nothing of the slice's grid lies above M5.

The top feeds the slice through stacked vias where its M8 straps cross the slice's M5 straps. The rows of those stacks are fixed in slice coordinates, shared by both levels in ``flow/scripts/defaults.tcl``: VDD at y = 3 + 12k um and VSS at y = 9 + 12k um. Over the memory columns the stacks of each rail therefore stand 12 um apart. The power-grid stage writes every such site on every M5 strap to ``build/mou_slice/feed_points.toml``:

.. code-block:: toml

   [power]
   sources.VDD = [
     ["M5", 1.848, 3.000],
     ...
   ]
   sources.VSS = [ ... ]

The file is a sign-off configuration fragment. Included beside the slice's limits, it makes the slice's drop analysis feed the grid only at those sites.

Drop derivation
~~~~~~~~~~~~~~~

The slice's share of the drop is 1.5% of 0.70 V, 10.5 mV per rail. M5 has 0.463 ohm a square.

A column of three memories at 3 mW draws 12.9 mA. With feeds 12 um apart along a strap, each 12 um of column draws 12.9 x 12 / 84 = 1.84 mA between two feeds, and the 2.09 um of M5 over that length has 0.463 x 12 / 2.09 = 2.66 ohm. For current drawn evenly between two feeds the drop at the middle is I x R / 8, 0.61 mV (0.09%), against the 76 mV of plain straps fed 40 um apart (specification, Power).

Over the logic, the first placement of the slice gives 36 mW of standard-cell power at the typical corner, with an ideal clock and 10% activity. Allowing 50 mW for the clock tree, that is 2.4 uW/um2. One 0.312 um strap collects from a strip 5.4 um wide: 0.22 mA between two feeds, through 1.48 ohm/um x 12 um = 17.8 ohm, 0.5 mV at the middle. An M2 rail between straps of its net (5.4 um, 250 ohm) carries 5 uA and drops 0.16 mV. The slice's drop is therefore about 1.3 mV (0.2%) by this estimate. The core straps are kept at 0.312 um for the dense flip-flop rows of the ordering table, whose power the estimate averages away.

Sign-off measures several times this estimate, though still inside the share (integration notes, Drop and power). Its worst points in signoff-slice-04 lie at an input buffer in the bottom row, below the lowest ``VDD`` feed row, and at the clock buffer of a memory in the east column. The difference from the estimate has not been analysed.

Top
---

Outline
~~~~~~~

The top's outline is an L: a polygon die of six corners with the notch at the north-east corner. Every size follows from the slice outline and the synthesized top.

.. list-table:: Top outline
   :header-rows: 1

   * - Size
     - Rule
   * - Slice pitch ``p``
     - slice width + channel ``c``, rounded up to 0.432 um
   * - Die width ``W``
     - 6 p + c + 2 x 1.08 um
   * - Link band height
     - link edge cells / 0.62 x 2.50 / core width, extended up to the slice row
   * - Slice row
     - 1.08 um + link band, rounded up to 2.16 um
   * - Notch west edge ``xn``
     - west edge of slice 1
   * - Lane band height
     - the larger of 64.8 um for its wiring and (lane edge cells of lanes 4 to 23 + merge + stamp counter + configuration copies) / 0.62 x 1.50 / (W - 2 x 1.08 um), rounded up to 0.54 um
   * - Notch south edge ``yn``
     - slice top + lane band + 1.08 um, rounded up to 2.16 um
   * - Notch height ``hn``
     - 0.25 W yn / (0.75 W - xn), so that (W - xn) hn = 0.25 W (yn + hn)
   * - Die height ``H``
     - yn + hn, rounded up to 2.16 um

Band areas are the cell areas, with scan twins, of the registers named for each band and of the gates next to them, at the slices' starting utilization of 62%, with the band margins given under Bands and fences. The slice origins fall on multiples of 0.432 um in x and 2.16 um in y, which are common multiples of the site, the row and the M2 to M5 pitches, so that every slice pin lies on a track of the top. The rounding is applied to the slice row itself. Applied to the link band alone, it left the row 1.08 um (the core margin) off the grid, the side pins fell half an M4 track off the top's tracks, and the router found no access to 2,976 of them.

The lane band is sized by its wiring rather than by its cells. The lane wires cross it from north to south, but the token merge and the configuration copies run along it. Beside each merge half, between the middle slice and an outer one, the band carries the outer slice's watermark, the near results on their way to the last merge stages, the ``oldest_q`` buses of both halves and the class masks on their way to the copy registers, about 1,700 nets, and with the lane, reset and scan wires that cross them about 3,000. The band has 27.8 horizontal tracks per um on M2, 20.8 on M4 and 15.6 on M6, which leave 49.9 after the global route reserves (35%, 15% and 10%). At 48.6 um the global route of the clock tree checkpoint asked 35 tracks at the worst gcell edges beside both halves where 26 were free, so the band was made a third taller, 64.8 um. The cells alone ask for about 27 um. Over the slices only M6 runs east to west, and the slices' own pins fill M7 near their north edges, so the buses do not move out of the band.

The channel between slices is set to 10.8 um, the largest number of rows (40) that stays under the 12 um limit once the slice pitch is rounded up by as much as 0.432 um. With the frozen slice the rounding gives 11.016 um. A channel at each end of the row leaves the side pins of slices 0 and 5 the same room. About 1,000 side pins of two facing slices come out into each channel on M4, and its 690 vertical tracks on M3, M5 and M7 take most of them up to the lane band. The rest climb to M6 and M7 over the slices.

With the plan's 90 x 160 um slice, ``p`` is 101.088 um and ``W`` 619.5 um. The outline frozen at RTL freeze comes from the netlists of run route-top-07 (the slice above and a top of 51,579 cells), and the resulting corners and notch are given in the integration notes (Outline).

.. list-table:: Top outline frozen at RTL freeze (route-top-07)
   :header-rows: 1

   * - Figure
     - Value
   * - Link band cells (all 12 links)
     - 1,036 um2
   * - Lane band cells (lanes 4 to 23, stamp counter, configuration copies)
     - 3,469 um2
   * - Token merge cells
     - 2,916 um2
   * - West arm cells (lanes 0 to 3, AHB registers, crossing, reset synchronizers)
     - 1,020 um2
   * - Link band
     - 7.56 um
   * - Lane band
     - 65.34 um between the slice halos and the notch margin (25.89 um for its cells)
   * - Slice pitch
     - 97.632 um
   * - Channels
     - 11.016 um

Bands and fences
~~~~~~~~~~~~~~~~

Rows exist only where the plan puts logic. The link band holds every link edge register, and each slice's link registers sit below it, between its link pins and the top's. The lane band runs along the top of the slice row, from the west edge of the core to its east edge, so that it also passes over slice 0 in the west arm. Beside the lane edge registers of lanes 4 to 23 it holds the two merge stages, the stamp counter copies and the configuration copies of each slice, which all sit near the side pins of their slices. The channels between slices have no rows: each slice cuts the rows for one channel width on either side.

Band room is the cell area at the starting utilization with 50% margin. The margin covers the repair buffers on the long nets between the bands and the slices, which came to about 40% of the top's synthesized cell area at the first placement. With 10%, the bands overflowed and legalization moved cells by up to 296 um.

The link band has 150% margin, because it also takes the hold buffers of the link inputs and of the slices' request outputs. Every input is held against the mean clock arrival, and sign-off gives that check no credit for the tree that the reference register shares with the capturing one, so each of about 2,500 ends there needs 60 to 100 ps of padding, three to eight buffers. At 50% the band was 4.32 um high, up to 75% full under slices 0 to 2 after the clock tree, and hold repair left 1,380 of these ends failing for want of room. At 150% it is 7.56 um high.

The west arm is far larger than its own logic, because the notch takes a fixed share of the outline. Apart from the lane band over slice 0, its rows keep to the north end, beside the lane pins of lanes 0 to 3 and the AHB pins, in a block as high as its cells need at the band utilization. The rest of the arm has no rows and carries only wires.

The configuration crossing, the register block and the reset synchronizers are fenced at the west end of those rows, beside the AHB pins, so that the core side of the crossing stays within reach of the transmit register. The fence is sized for its own cells at the starting utilization, and the arm's rows get its room in addition to their own.

The token merge is fenced in the lane band, because left free its stages gather round each other and not round the slice pins that they serve.

.. list-table:: Merge fences
   :header-rows: 1

   * - Fence
     - Cells
     - Place
     - Size
   * - ``half_west``, ``half_east``
     - first stage of slices 0 to 2 and of slices 3 to 5
     - over the east edge of slice 1 and of slice 4, where the watermark outputs of the middle slice come out, at the foot of the band
     - lower half of the band, at 40% utilization
   * - ``pick_0`` to ``pick_5``
     - last stage of each slice
     - over the west edge of the slice, where its watermark inputs come out, right above the first stages
     - 10.8 um high, at 40% utilization
   * - ``port_reset_0`` to ``port_reset_5``
     - port reset synchronizer of each slice and its bypass gate
     - over the middle of the slice, right above the first stages
     - 4.32 x 1.08 um

Left free, the last stages of each half gathered round their first stage, some 1,000 cells each, and global routing overflowed beside both halves (up to 149%). At 62% utilization, the first stages were filled with setup repair buffers at global routing, and the global route after repair overflowed at their foot (7% of the die). The merge fences are therefore filled to 40% only.

The placer closes a fence to every cell that is not in it, so buffers that repair puts inside a fence would be pushed out of it by legalization, up to 93 um from their nets (a placement at -58 ps ended at -239 ps). Before every legalization after repair, each cell that stands in a fence joins it (``join_fences`` in ``common.tcl``). The edge registers find their bands by their pins.

The top is placed at a target density of 55%. The lane band is about a third full once repair is done, and the placer would otherwise pack the merge stages and the lane registers over slices 1 and 4 to 75%, where the buses along the band need the M2 and M4 tracks between the cells. With a 48 um band, global routing of the placed top at 75% left 1,806 gcell edges short of free tracks over slice 4. At 60% it left 2 before the clock tree and 4 after it, and at 55% none after the clock tree.

Pins
~~~~

The lanes follow the outline in lane order: lanes 0 and 1 on the north edge of the west arm, lanes 2 and 3 on the notch's west edge and lanes 4 to 23 on its south edge. The links stand on the south edge under their slices, and the clock, reset, test, scan and AHB-Lite pins on the west edge of the west arm. On each edge the pins are dealt out over two layers in turn and spread evenly, at least two tracks apart. The edges, layers and spans of the pins are tabulated in the integration notes (Pins).

Pins on the notch's two edges stand inside the die by ``floorplan(notch_pin_inset)`` (integration notes, Routing and keep-outs). The router takes the notch as an obstruction, and a pin that touches it counts as a short and an end-of-line space fault, which no wire can mend (8,888 on the 4,444 pins of lanes 2 to 23). The inset clears the largest end-of-line and corner spacing of M4 to M7 (0.075 um on M7).

Outline in the database
~~~~~~~~~~~~~~~~~~~~~~~

The die is written as a polygon (``initialize_floorplan -die_area`` with six corners, core likewise), which the placer, the grid generator, the global router and the layout viewer take. A rectangle of the bounding box with the notch obstructed on every routing layer and cleared of rows was tried beside it on an early placement. The global router found the same congestion in both, and its overflow at the notch's inner corner fell from 2,062% to 1,369% of capacity. The polygon is kept because it is the outline that the array reserves. ``floorplan(outline)`` in the top's settings selects the other form. The detailed router takes the polygon with the notch as an obstruction, and sign-off read it in signoff-top-02 with no fault in its placement, routing, DRC or LVS checks.

Top power grid
--------------

The top's rails are M1 and M2, joined to M5 straps (0.312 um, 5.4 um pair pitch) in its own rows. These straps stop 0.5 um short of each slice (``pdn(block_halo)``), because a ``VSS`` strap that ended on slice 3's edge stood closer to the slice's own M5 than the spacing rule allows (route-top-07). M8 straps of 1.8 um run east to west on a 12 um pitch, ``VDD`` and ``VSS`` alternating every 6 um, with the ``VDD`` straps on the slices' feed rows (slice origin + 3 um + 12k). Stacked vias join them to every M5 strap of the top and of the slices that they cross. The stacks are three cuts tall, at a cut pitch of 0.114 um, so that they take few of the M6 tracks over the slices. At 2.0 um the generator dropped the stacks of the first feed row on the slices' memory-column straps (36 places), so M8 stays at 1.8 um.

M9 runs north to south in bump columns, ``VDD`` and ``VSS`` alternating every 20 um. Each column is a bundle of three 2.0 um straps, 1.2 um apart and 8.4 um across, and the straps are the top's supply pins. M8 and M9 are 0.4 ohm a square, and the deck allows no strap wider than 2.0 um on either, so a column takes three straps where one wide strap would be refused. The columns stand at x = 9.0 + 40k um (``VDD``) and 29.0 + 40k um (``VSS``), 10 um further west than on route-top-09, so that slice 0's west straps and slice 5's east straps each have a column of either rail within 18 um. A bump lands on a 10 um square pad over its column, which joins all three straps along 10 um (``pdn(bump_pad)``). The power-grid stage writes, for each bump site, points a strap width apart along each strap under the pad, which tile the pad's footprint, to ``build/mou_top/feed_points.toml`` in the format above. The positions of the straps and of the bump sites are given in the integration notes (Supply pins, Feed points).

Before the first sign-off of the top, one bump was estimated to carry about 6 mA, and the M9 strap between two bumps to drop about 8 mV, close to the top's 10.5 mV share. Both were for the top's own cells. With the slices' current the single 1.6 um strap of each column, fed at one 1.6 um point, read 1.90% on ``VDD`` and 2.80% on ``VSS`` against the top's 1.5% share (check-ir-blocks on route-top-09), worst over slice 0's west straps, 27 um from the first ``VSS`` column. What-ifs on resistances pointed at the M8 and M9 straps rather than the via stacks. The bundles, the pads and the shifted columns are the fix. The measured drop is in the integration notes (Drop and power).

Full-rate configuration
-----------------------

The full-rate configuration (``OT_ENTRIES`` = 56) keeps the base's arrangement at both levels. Only the sizes change, and they follow from the rules above with the settings of ``flow/mou_slice56.tcl`` and ``flow/mou_top56.tcl``, which are read after the base's.

Full-rate slice outline
~~~~~~~~~~~~~~~~~~~~~~~

The slice keeps the base's width of 86.616 um, so that the top's slice pitch, channels and lane pin pitch stay as they are, and takes the height that gives the starting utilization. The side pins keep the base's stretch of 62.476 um below the north end, so that they meet the top's channels and merge stages where the base's do. The outline was frozen with the RTL of ``470fa23`` at the height that the netlist of ``b517db7`` gave, and ``flow/mou_slice56.tcl`` sets it (``floorplan(die_height)``).

.. list-table:: Full-rate slice outline, frozen
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 86.616 x 235.440 um, 20,392.871 um2
   * - Core
     - 84.456 x 233.280 um, 19,701.896 um2
   * - Cell area with scan twins, RTL of ``470fa23``
     - 10,914.65 um2
   * - Memory area
     - 1,404.48 um2
   * - Starting utilization
     - (10,914.65 + 1,404.48) / 19,701.896 = 62.53%

Before the allocation change the same rule gave 86.616 x 232.200 um (full-rate-place-01). The netlist of ``470fa23`` is 0.03% over the floorplan check's tolerance of 0.5% on the frozen outline, which ``signoff/pending`` lists, and the outline does not route (full-rate-route-01).

Full-rate top outline
~~~~~~~~~~~~~~~~~~~~~

The top's rules are those of the base (Top, Outline). The slice width, the channel and the bands do not change, so the width, the notch's west edge and the link band are the base's. The taller slice raises the notch's south edge from 228.960 to 311.040 um, and the notch height follows from the quarter rule.

.. list-table:: Full-rate top outline
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - Slice pitch ``p``
     - 86.616 + 10.8, rounded up to 0.432 um
     - 97.632 um (channels 11.016 um)
   * - Die width ``W``
     - 6 x 97.632 + 10.8 + 2 x 1.08, rounded up to the site
     - 598.752 um
   * - Slice row
     - 1.08 + 7.56 (link band), rounded up to 2.16 um
     - 8.640 um
   * - Notch west edge ``xn``
     - west edge of slice 1
     - 109.728 um
   * - Lane band
     - 64.8 um for its wiring, since its cells ask for 25.88 um
     - 64.800 um
   * - Notch south edge ``yn``
     - 8.640 + 235.440 + 64.800 + 1.080, rounded up to 2.16 um
     - 311.040 um
   * - Notch height ``hn``
     - 0.25 x 598.752 x 311.040 / (0.75 x 598.752 - 109.728) = 137.207 um, then ``H - yn``
     - 138.240 um
   * - Die height ``H``
     - 311.040 + 137.207, rounded up to 2.16 um
     - 449.280 um

.. list-table:: Areas of the two tops
   :header-rows: 1

   * - Figure
     - Base
     - Full-rate
   * - Bounding box
     - 598.752 x 330.480 um, 197,875.561 um2
     - 598.752 x 449.280 um, 269,007.299 um2
   * - Notch
     - 489.024 x 101.520 um, 49,645.716 um2
     - 489.024 x 138.240 um, 67,602.678 um2
   * - Notch share
     - 25.09%
     - 25.13%
   * - Block area (the L)
     - 148,229.844 um2
     - 201,404.621 um2

The corners of the full-rate top are (0, 0), (0, 449.280), (109.728, 449.280), (109.728, 311.040), (598.752, 311.040) and (598.752, 0). They follow from the slice's abstract, and this outline was frozen with the slice's. The band cells are those of the base within 6 um2, since the top's logic does not depend on the size. The west arm above the notch grows to 138 um of height, far more than its 1,015 um2 of cells need, and its rows keep to the north end as in the base. Pins keep their edges and order. The west edge's pins spread over the stretch from the slice row's top to the north-west corner, which is 3.24 um longer than with the outline of full-rate-floorplan-01.


Full-rate power grids
~~~~~~~~~~~~~~~~~~~~~

The slice's current is taken from its own clock-tree checkpoint (``make power-estimate-slice``). The script reads the checkpoint with the placement estimate of its wires and the typical corner, applies the activity that sign-off's power check recorded for the workload run on the same netlist, and adds 3 mW to each memory as sign-off does. Sign-off's own power and drop checks read only a routed layout. On the base's clock-tree checkpoint the script gives 65.5 mW against the 65.78 mW of signoff-slice-07 on the routed slice.

.. list-table:: Slice power at the typical corner, workload activity
   :header-rows: 1

   * - Part
     - Base (24 entries)
     - Full-rate (56 entries)
   * - Registers
     - 6.3 mW
     - 11.5 mW
   * - Other logic
     - 3.1 mW
     - 8.1 mW
   * - Clock tree and clock gates
     - 3.3 mW
     - 6.7 mW
   * - Six memories, their own and 3 mW each
     - 52.8 mW
     - 52.9 mW
   * - Slice
     - 65.5 mW
     - 79.1 mW

The workload moves 2,000 operations per 1,000 cycles per slice at 56 entries, with a round trip of 28.00 cycles. The slice's logic draws about twice the base's, while the memories' power does not depend on the size, so the slice draws 79.1 mW. The plan's range of 100 to 150 mW took the memories at 18 mW and the rest of the base's power as logic, but the memories' own Liberty power is 34.8 mW of it. The full-rate grids are designed for 79.1 mW, which was measured on the first placement of the tall outline, and the final placement draws 77.3 mW.

The base's estimate of the drop along the straps (Drop derivation) holds for the full-rate slice, since the strap length between feeds stays 12 um and the logic draws only about 1.4 times the base's power per unit area. The drop that sign-off reads lies elsewhere, in the rails. The base's core straps start half a free pitch in from the west end of the logic, so the last pair (x = 68.0 um) stands 7.0 um short of the rows' east end beside the east memory column (75.0 um), while the first stands 2.0 um from their west end. That strip holds the memories' clock buffers and the hold buffers of their inputs, and the drop of both slices peaks there:

.. list-table:: Slice drop estimated on the clock-tree checkpoint, worst rail
   :header-rows: 1

   * - Slice and grid
     - VDD
     - VSS
     - Worst place
   * - Base, base grid
     - 1.16%
     - 1.28%
     - ``memory_clock_5`` and ``memory_clock_2`` at x = 74.3 um
   * - Full-rate, base grid
     - 1.21%
     - 1.36%
     - ``memory_clock_2`` at x = 74.1 um
   * - Full-rate, centred straps
     - 0.42%
     - 0.65%
     - the memories' own supply nodes

Sign-off read 1.48% (``VSS``) on the routed base (signoff-slice-07), 1.16 times the estimate, and its worst point in signoff-slice-02 was the same ``memory_clock_2``. With ``pdn(centre_core_straps)`` the pairs are centred between the columns, which puts 12 pairs where the base has 11 and leaves 1.5 um and 1.8 um of rail at the two ends. Sign-off read 0.39% (``VDD``) and 0.41% (``VSS``) on the routed full-rate slice, at the memories' own supply nodes, with 79.5 mW (full-rate-floorplan-01). The straps keep their width, so M5 gives up no more tracks than one pair.

.. list-table:: Full-rate slice grid
   :header-rows: 1

   * - Item
     - Setting
   * - M1 and M2
     - rails on every row
   * - M4
     - no straps, the memories' supply pins are joined from the column straps
   * - M5 over the logic
     - 12 pairs of 0.312 um straps, 0.096 um apart, on a 5.4 um pitch, centred between the columns (``VSS`` at x = 13.248 to 72.648 um)
   * - M5 over each memory column
     - three pairs of 0.696 um straps on a 2.4 um pitch, 2.09 um of M5 for each rail
   * - Via-stack sites
     - ``VDD`` at y = 3 + 12k um and ``VSS`` at y = 9 + 12k um, 360 ``VDD`` and 342 ``VSS`` feed points

The top keeps the base's grid. Per unit area the full-rate slice draws less than the base (79.1 mW over 20,112 um2 is 3.9 uW/um2, against 5.0 uW/um2), the M8 straps stand on the same feed rows and the bumps on the same 40 um pitch, so the top's share of the drop falls. The full-rate top is fed at 129 ``VDD`` and 127 ``VSS`` bump sites, 1,935 and 1,905 feed points (``signoff/mou_top56.feed_points.toml``). With six slices at 79.1 mW at their feed points, ``check-ir-blocks`` reads 0.62% (``VDD``) and 0.63% (``VSS``) on the placed top, against the base's 0.83% and 0.86%, and 0.75% and 0.63% on the routed top with its cells at sign-off's powers, 1.05% at worst with the slice's own drop. The figure grows in proportion to the slices' current (1.19% at 150 mW), so the grid holds the top's share of 1.5% up to about 190 mW a slice.

Scan
----

At the end of the floorplan stage every plain flip-flop is replaced by its ASAP7 scan twin of the same drive and threshold (``DFFHQNx*`` by ``SDFHx*``). The scan flip-flops have only ``QN``, as the plain ones do. A ``DFFHQx4`` would become an ``SDFHx4`` with an inverter behind it, and the register keeps its polarity. The reset synchronizers' flip-flops have an asynchronous reset, have no scan twin and stay off the chains.

After the first global placement the chains are stitched by place:

- Each level has 8 chains. Every clock port gets at least one chain and the rest go to the clock with the most flip-flops per chain; the top has 7 chains on ``clk_core`` and one on ``clk_fab``. A flip-flop's clock is found by following its clock pin back through buffers, inverters and clock gates to a port.
- The flip-flops of a clock are cut into groups of equal size by halving the longer side of their spread, and each group is ordered in stripes 4.32 um high, alternately west to east and east to west.
- Falling-edge flip-flops come first in a chain, and a ``DLLx1`` lockup latch on the chain's clock stands where the chain changes edge.
- A synchronizer's first stage (``stage1`` of a ``mou_sync2``) never ends a chain.
- Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]`` at both levels; the top's ports 8 and up belong to the slices. The tie cells that held ``scan_out`` low are removed.
- ``scan_en`` drives a buffer tree: ``BUFx4`` leaves of at most 32 pins each, grouped by place, then levels of at most 16. In the slice, repair may rebuild it, because the flow times the enable as a free input with 500 ps of its budget used outside, and only a rebuilt tree meets the clock gates' enable checks there. At the top the tree stops after two levels (517 and 33 buffers in route-top-08), a repeater tree from the port joins them as it joins the ``test_mode`` loads (40 buffers), and the whole tree is kept from repair (``scan(keep_enable_tree)``). Setup repair had rebuilt the top's tree into small inverters with 0.57 ns of slew, and kept as a plain tree its third level drove eleven buffers across the die at 0.61 ns. The top's ECO gives a kept buffer whose loads see over 200 ps at SS a ``BUFx12f`` (five leaves in route-top-08), because sign-off read up to 0.40 ns where the flow read 0.27 ns.
- At the top, ``test_mode`` gets a repeater tree planned from its port (``scan(spine_ports)``), because its few loads, the six slices and the bypass gates of the reset synchronizers, lie far apart. A minimum spanning tree from the port joins the loads, a ``BUFx4`` stands at the port and at each load that feeds others, and repeaters cut every edge into runs of at most 60 um (``scan(spine_span)``). The net is under case analysis in the flow, so repair never buffers it, and in signoff-top-02 it reached slice 4 with 0.375 ns of slew against sign-off's limit of 0.32 ns. The tree's buffers are kept from repair.

Every ``SDFH`` inverts, so a chain of ``n`` flip-flops returns its input inverted ``n`` times, and repair may add inverter pairs or single inverters on a chain net. The chain lists are written to ``build/<level>/reports/scan_chains.txt``. A shift test must take the polarity of each chain from the netlist of the stage that it tests.

Port buffers
------------

Sign-off asks for a buffer at every port that switches, so that a level's views do not depend on what drives or loads its pins at the next level. The placement stage buffers the ports before global placement (``buffer_ports``), which leaves out the inputs under case analysis. After the chains are stitched, every input whose net still reaches more than one load, or a load that is not a buffer, gets a ``BUFx4`` of its own at its pin. Every port buffer is then kept from repair (``dont_touch``). Without that, setup repair of route-top-07 rebuilt the buffer of ``rst_core_n`` into a chain of inverters and removed that of ``scan_in[7]``.

From ``4_place`` on, every checkpoint checks that each port that switches still has its own buffer, which is an input's only load or an output's driver, and the stage fails otherwise. Clock ports, unread inputs and outputs tied to a constant need none.

Checks
------

``tests/check_floorplan.tcl`` holds a placed level to the floorplan and scan targets. It reads ``4_place.def`` and ``2_floorplan.def`` (or the files named by ``CHECK_DEF`` and ``CHECK_FLOORPLAN_DEF``) and the level's settings, and fails on any of these:

- slice: starting utilization within 0.5 points of 62%, memories flush with the side edges in the column of their link, pins facing the logic, return buffer above the request queue, no cell or row within a memory's keep-out, lane pins north and link pins south in order, side pins above the columns, signal pins, wires and grid at or below M5;
- top: an L of six corners with the notch at the north-east, notch share within 1 point of 25%, six slices in one row in lane order with slice 0 in the west arm, channels of at most 12 um with no cells in them, lane pins around the notch in lane order, link pins under their slices, the rest on the west edge, edge registers in their bands (one in a hundred may be legalized just outside), signal pins and wires at or below M7 and a grid on M8 and M9;
- both: 8 chains from ``scan_in[i]`` to ``scan_out[i]`` covering every scan flip-flop, each on one clock, none ending on a synchronizer's first stage, and ``scan_en`` driving at most 16 pins.

``tests/cases/floorplan_mirrored_column.def`` is a small slice floorplan with its south-west memory facing the die edge and a lane pin on the south edge; the check must fail on it.

Known issues
------------

- The tree builder keeps its cells out of the fences, so the leaf buffers of the merge fences' registers stood up to 43 um away and gave 68 ps of clock slew at TT (signoff-top-03). The clock tree stage now moves a leaf buffer beside its registers and into their fence (``cts(leaf_gap)``), and the worst clock slew at TT is 47.8 ps (signoff-top-04). The port registers of the lane and link bands, up to 56 ps from the mean clock arrival against 47.6 ps, are brought to within 30.7 ps by delays that the ECO puts in front of the early subtrees (back-end manual, ECO; signoff-top-04).
- Sign-off's static drop at the top draws each slice's current at one node in the slice's middle, and reads 4.71% (VDD) and 5.72% (VSS) on the grid of route-top-10 against 1.5% (signoff-top-06), where the project's stand-in, which spreads each slice's current over the feed points of the slice's own grid, reads 0.83% and 0.86%. The item stays open as a fault of the tool's model (``signoff/pending``); the grid itself was strengthened from 1.90% and 2.80% (Top power grid). Sign-off 1.6d spreads each slice's current over the slice's grid and reads 0.61% and 0.86% on the base top of the frozen RTL (signoff-top-11) and 0.72% and 0.63% on the full-rate top (signoff-top56-01), so the item is closed.
- The scan enable's clusters at the top are cut by count at placement, and a few take loads from both the lane band and the link band, across the slices, up to 430 um of net (route-top-10). The ECO gives such nets a buffer tree that follows the gap (back-end manual, ECO). Cutting them at the gap at placement changed the clock tree so much that port registers came out up to 51 ps late on a scratch build, so the placement stage still cuts by count.
- The M5 straps' stop short of the slices, the ``test_mode`` and scan enable trees and the kept port buffers cleared the router fault, the slews and the bare inputs of route-top-07 (route-top-08, signoff-top-03).
