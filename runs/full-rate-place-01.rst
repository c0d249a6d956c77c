full-rate-place-01: the 56-entry slice placed on the tall outline
=================================================================

.. image:: pictures/slice56_place-01.png

The 56-entry netlist (75,084 cells, synthesized with the release's settings and its relaxed clock kept) was placed on the tall outline with the base's arrangement: lanes on the north edge, links on the south edge, link 0's memories in the west column and link 1's in the east, request-queue memories at the south end of each column and the return buffer above them. The outline keeps the base's width, and the floorplan stage takes the height from 62% starting utilization. The slice went from the netlist through placement in under two minutes on 8 threads. The timing below is at SS with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (24 entries)
     - Tall outline (56 entries)
   * - Die
     - 86.616 x 152.820 um
     - 86.616 x 232.200 um
   * - Core
     - 84.456 x 150.660 um
     - 84.456 x 230.040 um
   * - Starting utilization
     - 61.9%
     - 61.9%
   * - Utilization after placement
     - 67%
     - 70%
   * - Placed instances (taps included)
     - 57,153
     - 99,341
   * - SLVT share of them
     - 14.0%
     - 21.8%
   * - WNS
     - 0 (worst slack +58.7 ps)
     - -12.6 ps
   * - TNS
     - 0
     - -0.374 ns, 62 endpoints

Repair added 10,652 buffers and removed 5,986. The side pins were kept in the base's 62.476 um stretch below the north end (167.8 to 230.1 um), so that they meet the top's channels and merge stages where the base's do. The floorplan check passed on the placed slice. The power grid stage wrote 340 ``VDD`` and 323 ``VSS`` feed points, which are committed as ``signoff/mou_slice56.feed_points.toml``.

Worst paths
-----------

The worst paths are short loops in the middle of the slice, not the stretched stages:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Gates
     - Path length (um)
   * - -12.6
     - ``u_order_table.done_rank[1][1]``
     - ``u_order_table.done_rank[1][5]``
     - 24
     - 100
   * - -11.8
     - ``lane_rsp_ready[1]``
     - ``u_request_queue.g_link[1].free_q[47]``
     - 26
     - 169
   * - -10.0
     - ``u_order_table.g_entry[33].valid_q``
     - ``u_request_queue.g_link[1].free_q[34]``
     - 31
     - 109

The first is the completion rank loop of the return path, whose start and end stand 13.5 um apart. The others are the response pick into the free list of link 1, which the placer put at mid-height (about y = 100 um), between the entries and the return buffer's logic. The tail of the worst path reads::

    50.57  823.49 v u_order_table._51653_/Y (OAI221xp5_ASAP7_75t_SL)
    52.89  876.38 ^ u_order_table._58427_/Y (NOR5xp2_ASAP7_75t_SL)
    31.15  907.53 v u_order_table._62673_/Y (NAND5xp2_ASAP7_75t_SL)
           895.10   data required time
           -12.58   slack (VIOLATED)

Stretched stages
----------------

Cycles are those of the specification's cross-slice latency table (Latency). Length is the distance from start to end and, after it, the sum of the distances between the cells along the path. Places are cell centres (x, y in um).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Start (place)
     - End (place)
     - Gates
     - Length (um)
     - Slack (ps)
   * - 1
     - link pins to slice return register
     - ``link_rsp_payload[152]`` (south edge)
     - ``u_order_table.done_rank[1][4]`` (37.8, 113.0)
     - 17
     - 206 along
     - +32.1
   * - 2
     - return register to watermark register
     - ``u_order_table.done_valid[0]`` (82.1, 104.1)
     - ``u_order_table.g_class[10].mark_q[5]`` (83.0, 208.8)
     - 18
     - 106, 226
     - +63.7
   * - 2
     - return register to head pointer
     - ``u_order_table.done_valid[1]`` (83.9, 104.4)
     - ``u_order_table.g_class[1].head_lane_q[1]`` (42.0, 205.1)
     - 22
     - 143, 232
     - +114.0
   * - 6
     - cross-slice check to cleared bit
     - ``u_order_table.g_class[5].check_time_q[8]`` (29.1, 208.0)
     - ``u_order_table.g_entry[35].cleared_q`` (16.3, 89.8)
     - 25
     - 131, 268
     - +104.9
   * - 6
     - cross-slice check to span rank
     - ``u_order_table.g_class[5].check_time_q[9]`` (25.7, 208.8)
     - ``u_order_table.g_entry[29].span_rank_q[5]`` (2.5, 93.3)
     - 33
     - 139, 278
     - +8.1
   * - 7
     - release decision to queue memory address
     - ``u_order_table.g_entry[8].valid_q`` (68.6, 133.8)
     - ``u_request_queue.g_link[1].u_control`` read address (81.4, 15.1)
     - 27
     - 131, 432
     - +10.9
   * - 7
     - release decision to queue slot register
     - ``u_order_table.g_entry[8].valid_q`` (68.6, 133.8)
     - ``u_request_queue.g_link[0].queue_slot_q[5]`` (15.8, 16.1)
     - 32
     - 171, 421
     - +22.5
   * - 8
     - queue memory read to link request register
     - ``u_request_queue.g_link[0].u_control`` (5.3, 15.1)
     - ``g_link[0].u_link_port.payload_q[40]`` (17.1, 4.2)
     - 6
     - 23, 23
     - +133.9

Every stage named by the plan holds one cycle at placement, the release decision to the queue memories with the least room (+10.9 ps). The layout does not put the registers where the plan assumed. The slice return registers (``done_*``) stand at mid-height (y = 104 to 119 um), because the return's slot is compared with every entry there. The distance from the link pins to the watermark registers, about 210 um, is therefore split over cycles 1 and 2. The release decision also stands at mid-height (y = 119 to 134 um), with the ordering table. What stands at the north end is the cross-slice check registers, next to the watermark pins, so cycle 6 carries the long wire north to south instead, 131 um to the cleared bits.

One stage that the plan does not name is long as well: the return buffer's read (memory at y = 57 to 85 um) to the lane output registers at the north edge, 236 um, 7 gates and +216 ps.

Not run
-------

Clock tree, routing, hold, extraction and sign-off were not run on this placement, so the slack carries no tree skew and no routed detours (the base lost 19 ps from placement to sign-off). The slice current and its drop were not measured. The top was not built with the tall slice. The memories' timing rests on their typical-only model, so every figure here is an estimate. No RTL was changed and no fix was tried.
