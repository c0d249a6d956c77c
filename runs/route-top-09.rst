route-top-09
============

Both levels as ``make flow`` builds them on commit ``0bd8242``, at 8 threads, from the slices' placement on (synthesis unchanged). The slice's checkpoints, DEF and views are the same as those of route-top-08, byte for byte; the top is built again from its clock tree on. A second ``make flow`` from the same commit gave the same DEF and GDS at both levels, since the GDS now carries no dates. The flow took 14 minutes.

.. image:: pictures/top_route-09.png
   :width: 400

Causes and fixes
----------------

signoff-top-03 failed the clock check on two items: port registers up to 56.0 ps from the mean clock arrival (limit 47.6 ps, 5% of the period), and clock slew up to 68.1 ps at the typical corner on 212 register pins of the first merge stages (limit 60 ps). Both were read again with the timer on the layouts of route-top-08, on sign-off's own parasitics and on the flow's extraction.

Clock slew. The 212 pins lie on a few leaf nets of the merge fences. The leaf buffer of the worst one (``clknet_leaf_97_clk_core``) drove its 45 registers with a 32 ps edge, and the edge reached them at 66 to 68 ps: the buffer stood at (180.3, 196.8) um and its registers round (199, 171) um, 43 um away. The tree builder keeps its cells out of the fences, and every one of the fifteen leaf buffers that stood farthest from their registers served the two merge fences. The clock tree stage now moves a leaf buffer that stands more than ``cts(leaf_gap)`` (10 um at the top) from the middle of its registers there, joins it to the fence, and legalizes. 56 buffers moved; the mean distance went from 4.5 to 1.9 um and the worst from 43.2 to 9.3 um (read from the clock tree's DEF). On the flow's extraction of this layout the worst register clock pin at the typical corner is 49.0 ps.

Port skew. Sign-off's mean is that of the top's own 15,927 registers, and its port registers are the top's 7,412 edge registers and crossing registers on port paths. Read on the flow's extraction, the offsets of route-top-08 agreed with sign-off's within 7 ps (standard deviation 2.9 ps), while the clock tree stage's placement estimates missed them by up to 46 ps. The tree that the tree builder balances on the estimates is changed unevenly by the routes: on route-top-08 every stage of the west branch (lanes 0 to 3, links 0 to 2, the crossing) came out faster than estimated, and its registers 45 ps earlier against the rest. On this build the same branch kept its arrival, while the trunk net from ``clkbuf_3_0_0_clk_core`` to ``clkbuf_4_1_0_clk_core``, which feeds the east half, came out 29 ps slower, so the mean moved later and the west end lay up to 81 ps early. No estimate at the clock tree foresees a change of that kind, so the offsets are mended in the ECO on the extraction: a subtree whose port registers lie more than 30 ps early gets buffers in front of it, as high in the tree as a delay can bring its whole range within the limit (back-end manual, ECO).

Two trials on the same ``7_final``, both routed and extracted, chose that form. Delays in front of each early leaf buffer took 166 buffers and brought the port registers to -30 to +27 ps, but hold repair then added 5,683 buffers for the paths between delayed and undelayed leaves, and setup read -0.16 ps once routed. Delays in front of whole subtrees took 6 buffers in 4 places and brought them to -33 to +29 ps, with 4,839 hold buffers, most on the lane inputs, whose capture registers moved later by up to 60 ps at SS. Setup then read -4 ps once routed, because the ECO's repair does not see the wires of the buffers that it adds; a second ECO round on the new extraction brought it to +7 ps.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - route-top-08
     - route-top-09
   * - Leaf buffers moved beside their registers
     - 
     - 56 (mean distance 4.5 to 1.9 um, worst 43.2 to 9.3 um)
   * - Global route before repair, SS setup and FF hold
     - -147 ps, -11 ps
     - -238 ps, -23 ps
   * - After detailed routing, SS setup and FF hold
     - +12 ps, +4 ps
     - +14 ps, -11 ps
   * - Port registers against the mean, before the ECO (SS; FF)
     - -52 to +33 ps; -52 to +28 ps
     - -81 to +35 ps; -73 to +33 ps
   * - Delays put in by the ECO
     - 
     - 6 buffers in front of 4 subtrees (1,278 to 2,546 registers each)
   * - Port registers against the mean, extracted after the ECO (SS; FF)
     - 
     - -33.0 to +24.7 ps; -30.9 to +28.9 ps
   * - ECO rounds: routed SS setup and FF hold after each
     - one round: +12 ps, +7 ps
     - -4 ps, +9 ps; then +7 ps, +9 ps
   * - Nets routed again by the ECO, router faults
     - 465, 0
     - 625, 0
   * - Instances with physical cells (hold buffers)
     - 281,954 (31,200)
     - 288,022 (34,659)

The port-register figures of route-top-08 are those of the flow's extraction of that layout, read with the same definition as the ECO report's; the others come from the stage reports (``cts.rpt``, ``route.rpt``, ``eco.rpt``) and the DEF. The whole sign-off runs on these layouts are signoff-slice-06 and signoff-top-04.

Not done: the trunk net that came out 29 ps slower was not traced to its route (layer and detour), and the clock tree stage still balances on estimates that miss the routed arrivals by up to 46 ps; the ECO mends the result, not the estimate.
