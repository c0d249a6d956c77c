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

The rest, and the verdict, 97 minutes in all::

   PASS  gatesim (24 of 24), routing, exceptions, clocks (16 of 16), constrained (19 of 19), sdc (21 of 21), goals
   FAIL  mutants      1 of 2 items passed, 4952 s
         fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
   FAIL  drc          3 of 8 items passed, 5781 s
         fail rule/M4.S.2: 452 of 'Min. horizontal spacing between M4 : 40nm' at (508.31, 243.85) in mou_top ...
         fail rule/M2.S.6 (2), M3.S.6 (1), M5.S.2 (10), V4.S.1-2-3 (21)
   FAIL  levels       0 of 1 items passed, 0 s
         fail mou_slice: no run of its own has judged this GDS
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for mou_top56: run once with --record, and commit it
   SIGNOFF FAIL mou_top56 (not signed off): 23 passed; failed: mutants, drc, lvs, slack, electrical, levels, record; not applicable: lock, frozen, antenna, faults

Figures: setup -62.2 ps, hold -13.5 ps (FF), drop 0.72%, the top's own cells 56.5 mW, clock skew 59.5 ps, port skew 35.9 ps, clock slew 47.8 ps at TT, 51,566 cells synthesized at the top, workload 2,000 operations per 1,000 cycles per slice, mutants 70% (all) and 80% (control).

Causes, as far as they were traced:

* Drop: sign-off 1.6d spreads each slice's current over the slice's grid and reads 0.72% on VDD and 0.63% on VSS against the top's 1.5% share. It notes that nothing fails under the rows ``mou_top56:ir:drop/VDD`` and ``VSS``, whose reason was the tool's one-node model (6.77% and 4.64% in full-rate-floorplan-01), so both rows were removed. Correction (error-reset-01): this run had no run of the full-rate slice beside it and counted the slices at no power (the top's own cells, 56.5 mW), so 0.72% and 0.63% are the drop of the top's own cells alone; sign-off does not spread a slice's current.
* Slack: setup misses on ``scan_in[7]`` into a scan input at the top, 62 ps on extracted parasitics against 39.8 ps in the flow's ECO stage, behind the full-rate top's clock tree of about 845 ps to its edge registers. Hold misses at FF and TT on the top's link edge registers fed from the slices' ``link_req_payload`` outputs: the slice's timing view comes from a slice database that does not route, so its outputs' fast clock-to-output is that of global-route parasitics.
* Slew: the scan enable's buffers at the top (``scan_enable_0_48`` and its neighbours) see 0.42 to 0.49 ns at their inputs, on the longer spine of the larger full-rate top; the base top's spine passes.
* LVS: 18 shorts between nets of the top, which the router counted as clean. The named pairs repeat from one slice copy to the next (the net numbers step by 512), and ``_08603_`` is driven by ``g_lane[9].u_lane_edge`` into a slice's lane input, so the shorts most likely lie in the slice's own GDS at its lane pins, where the unrouted slice is crowded (signoff-slice56-01 found 379 shorts in the slice). Not traced further in this run.
* DRC: the markers stand between y = 221 and 244 um, at the slices' north edge (the slices are 235.44 um tall and stand on the south edge), where the lane pins meet the crowded north-west of the unrouted slice; the slice's own run found M4.S.2 markers of the same rule (signoff-slice56-01). Taken to come from the slice's GDS; not traced marker by marker.
* Levels: the full-rate slice has no sign-off run that says PASS on its GDS, and cannot have one until it routes.
* Record: ``runs/signoff.csv`` holds no figures of ``mou_top56``. They are to be written with ``--record`` by a run of a layout that passes, rather than from this one.
* Mutants: 21 of 30 of the whole draw and 16 of 20 control mutants (80%). The survivors are listed in the verification plan (Weaknesses) and under ``mou_top56:mutants:all`` in ``signoff/pending``; the testbench is locked for this job.
