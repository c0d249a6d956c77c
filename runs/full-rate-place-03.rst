full-rate-place-03: both sizes placed on the RTL with the allocation change
==========================================================================

The allocation change (allocation-01) adds a queue register and a registered pick to the return path and a direct offer to each quarter of the ordering table. The 56-entry slice was placed after each step below, on the tall outline with the base's arrangement, scan flops, clock gates, 5% OCV and 30 ps of uncertainty at SS, ideal clocks. The written margin of the placement stage is 40 ps (back-end manual, Margins). Synthesis estimates are the layout estimates of the synthesis run; above 15% the clock is relaxed.

.. list-table:: 56 entries, 86.616 um wide, height from 62% starting utilization (235.440 um)
   :header-rows: 1

   * - RTL
     - Synthesis estimate
     - Density
     - Worst placed slack
     - Worst paths
   * - ``b517db7``: allocation change and the completion-rank restructure
     - -131 ps
     - 0.70
     - -13.5 ps
     - cross-slice check (``check_time_q``) to the span ranks of the entries, a stretched stage
   * - the same with the quarter's direct offer judged on the valid bits alone
     - -167 ps
     - 0.70
     - -6.2 ps
     - ``lane_rsp_ready`` through the response pick to the pick registers and ``delivered_class_q``
   * - ``470fa23``: the lane's first class formed ahead of the pick, slot, tag and error read a cycle later
     - -98 ps
     - 0.70
     - +36.2 ps
     - the entry's lane through the lane's first entry to ``delivered_class_q``; the span ranks
   * - ``470fa23``
     - -98 ps
     - 0.66
     - +40.6 ps
     - ``lane_rsp_ready`` to the entry valid bits; the rank loop
   * - ``470fa23`` with the centred core straps of full-rate-floorplan-01, outline frozen
     - -98 ps
     - 0.66
     - +34.6 ps
     - a lane buffer slot to an entry's rank; a lane's read pointer to a class's open count; the completion drop to a rank

Each step moved the worst path, and none of them is the one-cycle release loop. The direct offer puts a search of the quarter's valid bits ahead of the ingress's offer count, and synthesis first named that path (``g_candidate[1].entry_q`` to ``open_q``); written on the valid bits alone it fell out of the worst paths. The stretched stages stay in one cycle in every run above.

The outline was frozen at 86.616 x 235.440 um (20,392.871 um2) with the RTL of ``470fa23``, which met the margin at placement on it (+40.6 ps). That height is the one that 62% starting utilization gave the netlist of ``b517db7``. The netlist of ``470fa23`` starts at 62.53% on it, 0.03% over the floorplan check's tolerance, which ``signoff/pending`` lists. With the centred straps of the full-rate grid the same netlist places at +34.6 ps, 5.4 ps short of the margin, so the margin is met in one placement of two and the difference is placement noise of the same netlist. Routing then fails on this outline (full-rate-route-01).

The 24-entry slice keeps its frozen outline of 86.616 x 152.820 um. On ``b517db7`` it placed at +60.3 ps and on ``470fa23`` at +62.7 ps, against +58.7 ps for release 1.3's RTL (full-rate-place-02). Its starting utilization on that outline rose from 61.9% to 63.4%, above the 62% that sized it, which the floorplan check reports as pending (``signoff/pending``).
