full-rate-synth-01: worst paths of the slice from 24 to 56 entries
===================================================================

The release's synthesis settings (SS libraries, registers kept, 60 ps margin, high effort) give the slice's worst slack as +60 ps at 24 entries, -119 ps at 32 and -182 ps at 56, where the miss was over 15% and synthesis relaxed the clock. The first synthesis's sweep on an older script (synth-01) lost 150 ps from 24 to 32 entries and 9 ps from 32 to 56, which looked like one path whose depth steps at 32. This run names the worst paths of each size and tests that reading. It adds a synthesis at 28 entries with the release's settings, syntheses at 24, 28, 32 and 56 entries with the period left free and the port paths cut, and syntheses at 32 entries with one group of port paths cut at a time. Those scratch builds are kept outside the repository.

Slack at a fixed clock
----------------------

Once a size misses the clock, synthesis works no path harder than the worst one, so the slack of every other path says little. At 32 entries the worst paths of five unrelated families lie within 8 ps of each other, and the register behind ``status_error[0]`` drives its port through an ``INVxp33`` in 232 ps, where the 24-entry netlist used an ``INVx1`` and took 91 ps. Removing constraints did not show one cause either. With the link return inputs cut, the 32-entry miss grew to 134 ps, and with ``rst_n`` cut it grew to 138 ps. With the outputs cut it was 81 ps, and with every port path cut 33 ps. At 28 entries the release settings already miss, by 32 ps.

In the tables, slack is the estimate against the synthesis aim (the period less the 60 ps margin), so the figure against the clock is 60 ps better. Depth counts the gates between the launching register or port buffer and the endpoint.

.. list-table:: Worst paths at the release's settings
   :header-rows: 1

   * - Entries
     - Family
     - Start
     - End
     - Depth
     - Slack (ps)
   * - 24
     - oldest-spanning check to span rank
     - ``u_order_table/g_class[12].check_time_q[4]``
     - ``u_order_table/g_entry[0].span_rank_q[3]``
     - 21
     - +0.1
   * - 24
     - response pick to request-queue free list
     - ``u_return_buffer/delivered_class_q[0][0]``
     - ``u_request_queue/g_link[1].free_q[55]``
     - 25
     - +5.2
   * - 24
     - link return to status
     - ``link_rsp_payload[76]``
     - ``status_fatal_q``
     - 10
     - +26.5
   * - 24
     - register to output port
     - ``status_fatal_q``
     - ``status_fatal``
     - 1
     - +1.0
   * - 28
     - entry fields to response pick
     - ``u_order_table/g_entry[3].lane_q[1]``
     - ``u_return_buffer/delivered_class_q[1][1]``
     - 24
     - -91.5
   * - 28
     - response pick to request-queue free list
     - ``u_order_table/g_entry[3].lane_q[1]``
     - ``u_request_queue/g_link[1].free_q[57]``
     - 27
     - -91.1
   * - 28
     - register to output port
     - ``u_order_table/g_class[6].mark_q[3]``
     - ``token_out_watermark[129]``
     - 1
     - -84.6
   * - 32
     - entry fields to return buffer read tag
     - ``u_order_table/g_entry[2].link_q``
     - ``u_return_buffer/read_tag_q[1][4]``
     - 24
     - -178.6
   * - 32
     - oldest-spanning check to span rank
     - ``u_order_table/g_class[0].check_time_q[7]``
     - ``u_order_table/g_entry[18].span_rank_q[0]``
     - 18
     - -177.3
   * - 32
     - release decision to queue memory address
     - ``u_order_table/g_entry[16].valid_q``
     - ``u_request_queue/g_link[1].u_control`` read address
     - 17
     - -176.8
   * - 32
     - register to output port
     - ``status_error_q[0]``
     - ``status_error[0]``
     - 1
     - -170.6
   * - 32
     - link return to completion
     - ``link_rsp_payload[155]``
     - ``u_order_table/done_valid[1]``
     - 11
     - -154.6
   * - 56
     - release decision to queue slot
     - ``u_order_table/g_entry[36].valid_q``
     - ``u_request_queue/g_link[0].queue_slot_q[3]``
     - 19
     - -242.5
   * - 56
     - response pick to request-queue free list
     - ``u_order_table/g_entry[43].class_q[2]``
     - ``u_request_queue/g_link[0].free_q[15]``
     - 26
     - -240.8
   * - 56
     - link return to completion
     - ``link_rsp_payload[153]``
     - ``u_order_table/done_valid[1]``
     - 12
     - -225.4
   * - 56
     - register to output port
     - ``u_order_table/g_class[13].mark_q[4]``
     - ``token_out_watermark[277]``
     - 1
     - -180.1

Sizes built alike
-----------------

With the period free, every size is built for the shortest period that its logic reaches at the same weight of area. Port paths were cut, so that only paths between registers and memories count. The estimates rest on the typical-only SRAM model.

.. list-table:: Shortest period between registers, period free
   :header-rows: 1

   * - Entries
     - Period (ps)
     - Worst path
     - Depth
   * - 24
     - 895
     - ``u_return_buffer/delivered_lane_q[0][0]`` to ``u_request_queue/g_link[1].free_q[44]`` (response pick to free list)
     - 28
   * - 28
     - 912
     - ``u_return_buffer/delivered_class_q[0][0]`` to ``u_request_queue/g_link[1].free_q[59]`` (response pick to free list)
     - 27
   * - 32
     - 910
     - ``u_ingress/head_group[0]`` to ``u_order_table/g_class[6].open_q[5]`` (allocation to class count)
     - 23
   * - 56
     - 943
     - ``u_ingress/next_group[1]`` to the enable of ``u_ingress/g_stage[0].g_entry[1].u_entry_gate``, and 2 ps behind it ``delivered_class_q[0][0]`` to ``free_q[17]`` (response pick to free list, 30 gates)
     - 20

The logic between registers grows smoothly: 17 ps from 24 to 28 entries, nothing from 28 to 32 and 33 ps from 32 to 56. No family steps by anything near 150 ps at 32 entries.

The worst family at 24, 28 and 56 entries is the response pick into the request queue's free list. An entry's lane, link, class, valid and place bits form the eligible set, a prefix OR over the entries finds the first one for each link and lane, the rotating lane pick selects one, an OR over all entries gives the picked slot, and the slot is decoded into the 64-bit free list, all in one cycle. Its two trees grow with the logarithm of the size, which is why it gains a few gates and about 10 ps per doubling.

One structure does step at exactly 32 entries. The counts of the ordering table and the return buffer (per-class open and spanning counts, ranks, span ranks, response places) are ``$clog2(ENTRIES + 1)`` bits wide, 5 bits up to 31 entries and 6 bits from 32 to 63. At 32 the worst path ends on ``open_q[5]``, the new sixth bit, through the adder that adds the cycle's allocations to the class count. It costs nothing that the estimate can see (910 ps against 912 ps at 28). The entry index width, ``$clog2(ENTRIES)``, steps at 33, between the sizes built here.

The loss in the fixed-clock figures is therefore the synthesis missing its clock, from 28 entries on, after which every family slips with the worst. The port paths carry part of it: the miss at 32 entries was 119 ps with every port path timed, 81 ps with the outputs cut and 33 ps with every port path cut. The register-to-output paths have a budget of one inverter after the register, and they slip first. The placed 56-entry slice reads -12.6 ps against +58.7 ps for the base's placement (full-rate-place-01), a loss of about 71 ps, not the 180 ps of its synthesis figure.

Candidates
----------

The candidates for the RTL change are named here and not designed:

- the response pick to the free list, where the picked slot's OR tree and the 64-slot decode share one cycle,
- the completion rank loop (``done_rank`` through each entry's rank compare and the OR of the matching entry's rank back into ``done_rank``), the worst placed path,
- the release decision to the queue memory address (27 gates over 131 um when placed),
- the oldest-spanning check to the span ranks (33 gates when placed),
- the class count adders at their 6-bit width.

Not checked
-----------

No 32-entry netlist was placed, so the port families were compared only at the fixed clock. The free-period figures are estimates and exclude the ports. None of the syntheses was proved equivalent to the RTL.
