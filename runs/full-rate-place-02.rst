full-rate-place-02: the completion rank loop and the response pick restructured
================================================================================

.. image:: pictures/slice56_place-02.png

Placed on the tall outline, the 56-entry slice read -12.6 ps (full-rate-place-01). Its 20 worst paths fall in three families: the completion rank loop (1 path), the response pick from ``lane_rsp_ready`` into the free list of link 1 (13 paths) and the same pick from an entry's valid bit (6 paths). Next came the pick into the return buffer's read address, the delivered class and the read tag (-0.6 to +9.6 ps), the link return checks into the status registers (+4.6 ps) and the oldest-spanning check into the span ranks (+8.1 ps). This run changes the completion logic of the ordering table, the request queue and the return buffer for those paths, and places both sizes again with the project's flow (``make place-slice``, with and without ``OT_ENTRIES=56``) at 8 threads. Slack is read from the placement report: SS, placement parasitics, ideal clocks, scan flip-flops and clock gates in, 5% OCV and 30 ps setup uncertainty.

Changes
-------

Completion rank loop. Every entry compared its rank with ``done_rank``, took off the completions ahead of it, and the new rank of the entry that matched the next return was gathered into ``done_rank`` again: a compare, a subtraction and a 56-way OR in one loop of 24 gates, whose ends stood 13.5 um apart. The completion register now holds the matching entry's rank from the cycle of its lookup and, beside it, how many of that cycle's completions were ahead of it (0 to 2). ``done_rank`` is selected in the next cycle from that rank, the rank less one and the rank less two, so the subtraction leaves the loop.

Response pick. Which lane a link serves depends on ``lane_rsp_ready``, which the slice receives 250 ps into the cycle. The pick took that lane's first entry, gathered its slot, class, tag and error bit over all entries, and the request queue decoded the slot into its 64-bit free list, all after the lane was known. Now the slot and class of the first entry of every lane are gathered before the pick, which only selects one of four. The tag and error bit are read from the picked entry in the next cycle, through a register of the one-hot pick, and the entry keeps both until it is allocated again, two cycles after the pick at the earliest. The request queue registers the freed slot and decodes it into the list in the next cycle, which is the first cycle in which the list can offer it.

Each change moves logic across a register boundary that was already there. No loop, port path or stage of the plan gains a register, and every port event stays in its cycle (see Checks). The release decision and the cross-slice stages are not touched. A select of the span rank of a new entry by the cross-slice pass was also tried, but synthesis folded the select back into the adder and it was dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 56 entries, before
     - 56 entries, after
     - 24 entries, before
     - 24 entries, after
   * - Synthesized cells
     - 75,084
     - 76,913
     - 46,025
     - 47,149
   * - Synthesis estimate against the clock
     - -182 ps, clock relaxed
     - -97 ps
     - +60 ps
     - +61 ps
   * - Die
     - 86.616 x 232.200 um
     - 86.616 x 236.520 um
     - 86.616 x 152.820 um
     - 87.156 x 153.360 um
   * - Utilization after placement
     - 70%
     - 69%
     - 67%
     - 68%
   * - SLVT share of cells
     - 22.4%
     - 19.1%
     - 14.4%
     - 12.7%
   * - Worst slack
     - -12.6 ps
     - +44.9 ps
     - +58.7 ps
     - +69.3 ps
   * - TNS
     - -0.374 ns, 62 endpoints
     - 0
     - 0
     - 0

The unchanged RTL was placed again first at both sizes and gave the figures of full-rate-place-01 and of the release's placement, the 56-entry layout byte for byte. The SLVT share is that of the project's own check, which leaves out fillers, taps and decaps (full-rate-place-01 counted them in and gave 21.8%).

The 56-entry slice now meets the placement margin of 40 ps (flow set-up manual, Stage margins) with 4.9 ps to spare. Its synthesis estimate is 97 ps short of the clock, within the 15% at which synthesis relaxes the clock, so every family is built for the period, and ``SYNTH_FAR_MISS=keep``, which both builds were given, no longer changes the netlist. Much of the gain comes from that, as the variants below show.

Worst paths
-----------

Gates count the cells from the launching register or port to the endpoint. Length is the distance from start to end and, after it, the sum of the distances between the cells along the path (um).

.. list-table:: 56 entries, before
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Gates
     - Length (um)
   * - -12.6
     - ``u_order_table.done_rank[1][1]``
     - ``u_order_table.done_rank[1][5]``
     - 24
     - 13.5, 100
   * - -11.8
     - ``lane_rsp_ready[1]``
     - ``u_request_queue.g_link[1].free_q[47]``
     - 26
     - 159, 169
   * - -11.0
     - ``u_order_table.g_entry[33].valid_q``
     - ``u_request_queue.g_link[1].free_q[47]``
     - 32
     - 72, 102
   * - -0.6
     - ``lane_rsp_ready[1]``
     - ``u_return_buffer.g_link[1].u_data`` read address
     - 24
     - 205, 216
   * - +2.6
     - ``lane_rsp_ready[1]``
     - ``u_return_buffer.read_tag_q[1][3]``
     - 23
     - 105, 157
   * - +3.5
     - ``lane_rsp_ready[1]``
     - ``u_return_buffer.delivered_class_q[1][1]``
     - 21
     - 115, 176
   * - +4.6
     - ``link_rsp_payload[74]``
     - ``status_fatal_q``
     - 20
     - 190, 280
   * - +8.1
     - ``u_order_table.g_class[5].check_time_q[9]``
     - ``u_order_table.g_entry[29].span_rank_q[5]``
     - 33
     - 139, 278

.. list-table:: 56 entries, after
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Gates
     - Length (um)
   * - +44.9
     - ``u_return_buffer.delivered_lane_q[0][1]``
     - ``u_return_buffer.delivered_class_q[1][2]``
     - 24
     - 6.0, 156
   * - +47.4
     - ``u_ingress.g_lane[1].read_q[0]``
     - ``u_ingress.group_count_q[4]``
     - 26
     - 16, 54
   * - +49.1
     - ``remote_q[72]``
     - ``u_order_table.g_entry[9].span_rank_q[5]``
     - 23
     - 177, 181
   * - +49.2
     - ``u_order_table.g_class[2].check_lane_q[1]``
     - ``u_order_table.g_entry[43].span_rank_q[5]``
     - 25
     - 106, 212
   * - +52.0
     - ``u_return_buffer.delivered_lane_q[0][1]``
     - ``u_return_buffer.g_link[0].u_data`` read address
     - 23
     - 81, 211
   * - +54.2
     - ``link_rsp_payload[74]``
     - ``u_order_table.g_done[0].drop_q[1]``
     - 18
     - 144, 217
   * - +55.6
     - ``scan_en``
     - ``u_order_table.g_entry[18].slot_q[5]`` scan enable
     - 14
     - 148, 231

The 20 worst paths after the change are the response order loop into the delivered class (2 paths), the oldest-spanning check into the span ranks (9), the response pick into the return buffer's read address (7), and two paths from the lane buffers of the ingress. The families of the first table now read:

.. list-table::
   :header-rows: 1

   * - Family
     - Before (ps)
     - After (ps)
   * - Completion rank loop
     - -12.6
     - +114.3
   * - ``lane_rsp_ready`` to the free list
     - -11.8
     - +106.6
   * - Entry valid to the free list
     - -11.0
     - +71.3
   * - ``lane_rsp_ready`` to the return buffer's read address
     - -0.6
     - +87.7
   * - ``lane_rsp_ready`` to the read tag
     - +2.6
     - +107.1
   * - Link return to ``status_fatal_q``
     - +4.6
     - +57.0
   * - Scan enable
     - +30.5
     - +55.6

At 24 entries the worst path was ``lane_rsp_ready[0]`` to ``u_request_queue.g_link[1].free_q[24]`` (+58.7 ps, 22 gates). It is now ``u_order_table.g_class[5].check_time_q[1]`` to ``u_order_table.g_entry[10].span_rank_q[3]`` (+69.3 ps, 25 gates).

Stretched stages
----------------

Cycles are those of the specification's cross-slice latency table (Latency), as in full-rate-place-01.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Before: gates, length (um), slack (ps)
     - After: gates, length (um), slack (ps)
   * - 1
     - link pins to slice return register
     - 17, 147 and 206, +32.1
     - 18, 144 and 217, +54.2
   * - 2
     - return register to watermark register
     - 18, 106 and 226, +63.7
     - 23, 111 and 242, +86.1
   * - 2
     - return register to head pointer
     - 22, 143 and 232, +114.0
     - 20, 87 and 231, +108.0
   * - 6
     - cross-slice check to cleared bit
     - 25, 131 and 268, +104.9
     - 21, 155 and 220, +106.6
   * - 6
     - cross-slice check to span rank
     - 33, 139 and 278, +8.1
     - 23, 177 and 181, +49.1
   * - 7
     - release decision to queue memory address
     - 27, 131 and 432, +10.9
     - 28, 114 and 319, +64.4
   * - 7
     - release decision to queue slot register
     - 32, 171 and 421, +22.5
     - 26, 59 and 315, +65.2
   * - 8
     - queue memory read to link request register
     - 6, 23 and 23, +133.9
     - 7, 14 and 42, +124.8

Every stretched stage holds one cycle. The return buffer's read to the lane output registers reads +221.8 ps (+216.2 before), and the new read of the tag from the picked entry into the same registers +169.3 ps.

Variants
--------

Close variants of the change moved the result by up to 35 ps, partly through whether synthesis relaxed the clock:

.. list-table::
   :header-rows: 1

   * - Variant
     - 56 entries (ps)
     - 24 entries (ps)
   * - Rank less one and less two formed in every entry, span rank of a new entry selected by the pass, slot and class per lane, tag read after the pick
     - +43.2
     - +65.2
   * - The rank and span changes of the first variant alone (synthesis relaxed the clock)
     - -12.3
     -
   * - The same with the slot per lane
     - -22.4
     -
   * - Registered rank correction, class per lane, tag read after the pick, freed slot registered, span rank of a new entry selected by the pass
     - +42.2
     - +57.0
   * - The same with the slot per lane (the stage stopped, see Not run)
     - +36.6
     -
   * - The fourth with the two span rank sums formed apart
     - +7.0
     - +55.1
   * - As committed, without the freed slot registered
     - +37.0
     - +56.5
   * - As committed
     - +44.9
     - +69.3

The committed version is the fifth without the span select. It clears the margin at 56 entries by 4.9 ps, which is within that spread. A small change elsewhere in the slice, such as one in the allocation logic, can take it below 40 ps again.

Outline
-------

The change adds 1,124 cells and 96 um2 of starting cell area at 24 entries (6,467 to 6,563 um2). The floorplan stage derives the outline from that area, so the base's outline grows from 86.616 x 152.820 um (13,237 um2, the frozen outline and the locked die-area goal) to 87.156 x 153.360 um (13,366 um2). The base outline was at the edge of its rounding step, 0.3 um2 below the next one, so any added cell would move it. Kept at the frozen outline, the base starts at 62.6% utilization, above the 62.5% that the floorplan check allows. A scratch copy of the flow that set the frozen outline placed it at +74.0 ps worst slack. Before the base is rebuilt from this RTL, either its outline is set in the flow settings and the floorplan check accepts 62.6%, or the area is found elsewhere in the slice. The 56-entry outline grows by 4.3 um in height, and its committed feed points (``signoff/mou_slice56.feed_points.toml``) are for the old height.

Checks
------

The released RTL and the changed RTL were each built into the testbench with a monitor, kept outside the repository, that writes every output of every slice in each cycle in which one of them changes. The twelve runs of the testbench and the random run with seeds 2 to 5 gave identical traces of all six slices at 24 entries and at 56 entries (about 598,000 and 772,000 changes in the twelve runs). Every port event therefore stays in its cycle at both sizes, for this stimulus.

``make -f tb/tb.mk bench`` passed all twelve runs at 24 entries with release 1.3's figures (852 operations per 1,000 cycles, round trip 28.00, cross-slice latency 10). At 56 entries eleven runs passed and ``stalls`` failed as listed in ``signoff/pending``, with the same figures as before (1,936 and 1,895 per 1,000 cycles). ``make equiv-slice`` proved the placed netlists of both sizes equal to the RTL, with ``scan_en`` held low, and the floorplan check passed on both placements.

Not run
-------

The clock tree, routing, hold, extraction and sign-off were not run, so the slack carries no tree skew and no routed detours. The 24-entry figures of the tables are on the derived outline, and the top was not built. The early constraint check and the power grid's drop were not run on these placements. The port traces cover the testbench's stimulus only; no sequential equivalence proof between the two RTL versions was run.

In the fifth variant above the placement stage stopped after repair because the output port ``status_error[4]`` had lost its buffer. The committed RTL did not meet it at either size, but the fault lies in the flow and can come back with another netlist.

After this run
--------------

The allocation change (allocation-01) moved the response pick into the completion cycle and registers it, so the free lists and the return-buffer read are fed from registers and the lane pick is no longer in a path to the free list. Of the three changes above, only the completion rank loop was kept. The response pick and free-list changes were measured here on the release 1.3 pick and were not merged, because the allocation change lets an entry be allocated again in the cycle after its pick, while the tag and error were read from the entry one cycle after it. The slice was placed again on the merged RTL (full-rate-place-03).
