signoff-top56-01: the full-rate top's first sign-off
====================================================

``signoff run signoff/mou_top56.toml -j 6`` on the full-rate top that CI built from nothing on a clean clone of commit ``cd6c222`` (full-rate-route-02: the top routed with no router violation, setup -45.8 ps and hold +3.1 ps at its ECO stage, holding six copies of a slice that does not route). The two earlier attempts on this RTL were ended by the kernel's memory limit; this one ran beside a run of the base top until that one was ended for memory (signoff-top-11), and reached 14 GB itself. The clone has no locked limits beside it, so ``lock`` is not applicable there; ``signoff run --only lock`` on the repository passes.

Checks as they finished::

   PASS  rebuilt, size, placement, design, structure, crossings (10 of 10), grid, rtl, equiv,
         coverage, parasitics, corners (11 of 11), macros, bench (16 of 16), power, ir
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 14 pins over; worst scan_enable_0_48/A 0.4856 ns (at most 0.32)
   FAIL  slack        37 of 42 items passed
         fail setup/func/SS: -0.062194 ns, scan_in[7] to u_config_sync.transmit_order_q[15]$_DFFE_PP_/SI; 3 of 40866 endpoints miss
         fail hold/func/FF: -0.013533 ns, u_slice_2/link_req_payload[209] to g_link[5].u_link_edge.req_payload_q[81]$_DFF_P_/D; 74 of 40847 endpoints miss
         fail hold/func/TT: -0.004858 ns, u_slice_0/link_req_payload[195] to g_link[1].u_link_edge.req_payload_q[67]$_DFF_P_/D; 32 endpoints miss
   FAIL  lvs          6 of 7 items passed
         fail shorts: 18 shorts: _08603_ to _08882_, _09115_ to _09394_, _09627_ to _09906_, _07581_ to net15586, _10139_ to _10418_ and 13 more

The remaining checks (routing, gate-level runs, mutants, DRC, the constraint audit and the final checks) were still running when these lines were written; their results are below when the run ended in this session.

Causes, as far as they were traced:

* Drop: sign-off 1.6d spreads each slice's current over the slice's grid and reads 0.72% on VDD and 0.63% on VSS against the top's 1.5% share. It notes that nothing fails under the rows ``mou_top56:ir:drop/VDD`` and ``VSS``, whose reason was the tool's one-node model (6.77% and 4.64% in full-rate-floorplan-01), so both rows were removed.
* Slack: setup misses on ``scan_in[7]`` into a scan input at the top, 62 ps on extracted parasitics against 39.8 ps in the flow's ECO stage, behind the full-rate top's clock tree of about 845 ps to its edge registers. Hold misses at FF and TT on the top's link edge registers fed from the slices' ``link_req_payload`` outputs: the slice's timing view comes from a slice database that does not route, so its outputs' fast clock-to-output is that of global-route parasitics.
* Slew: the scan enable's buffers at the top (``scan_enable_0_48`` and its neighbours) see 0.42 to 0.49 ns at their inputs, on the longer spine of the larger full-rate top; the base top's spine passes.
* LVS: 18 shorts between nets of the top, which the router counted as clean. The named pairs repeat from one slice copy to the next (the net numbers step by 512), and ``_08603_`` is driven by ``g_lane[9].u_lane_edge`` into a slice's lane input, so the shorts most likely lie in the slice's own GDS at its lane pins, where the unrouted slice is crowded (signoff-slice56-01 found 379 shorts in the slice). Not traced further in this run.
