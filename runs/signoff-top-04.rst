signoff-top-04
==============

The whole sign-off of the top on the layouts of route-top-09 (commit ``0bd8242``): the top's ECO database with the slices' ECO layouts merged, ``patience = 3``, and ``signoff/pending`` empty. The run took 72 minutes at ``-j 9`` on cores 0-8, beside signoff-slice-06, and recorded its figures in ``runs/signoff.csv``.

Verdict: **SIGNOFF FAIL mou_top**, 29 checks passed, 1 failed (levels). Both clock items of signoff-top-03 pass. The levels check found no run of the slice on this GDS: the slice's run, started beside it, had not yet written ``build/signoff/mou_slice``, which was emptied for it. Run alone once signoff-slice-06 had ended (``--only levels``, folder top-levels-04), the same check passed on the same layout: PASS levels, 1 of 1 items passed. ``make signoff`` runs the slice before the top. signoff-top-05 is the whole run again with the slice's run in place.

.. image:: pictures/top_signoff-04.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-03
     - signoff-top-04
   * - Port registers against the mean clock arrival, worst of SS, TT and FF (limit 47.6 ps)
     - 56.0 ps, 438 / 251 / 303 registers over
     - 30.7 ps, none over
   * - Clock slew at register pins, TT (limit 60 ps)
     - 68.1 ps, 212 pins over
     - 47.8 ps, none over
   * - Clock skew over the top's registers, mean arrival at SS
     - 97 ps, 566 ps
     - 57 ps, 615 ps
   * - Setup slack, SS
     - +17.7 ps
     - +8.3 ps
   * - Hold slack, FF
     - +7.3 ps
     - +8.5 ps
   * - Static IR drop, worst rail
     - 1.21%
     - 1.19% (limit 1.5%)
   * - Power, workload at TT
     - 41.3 mW
     - 41.8 mW
   * - Cell area, the top's own cells
     - 13,234 um2
     - 13,550 um2
   * - DRC (deck), router faults
     - 0, 0
     - 0 on 408 of 2,040 windows, 0
   * - Mutants caught, all modules and control
     - 90%, 90%
     - 90%, 90%

Summary lines of the report::

    PASS  slack        42 of 42 items passed, 527 s
    PASS  electrical   13 of 13 items passed, 515 s
    PASS  ir           2 of 2 items passed, 977 s
    PASS  drc          3 of 3 items passed, 3172 s
    PASS  exceptions   3 of 3 items passed, 4304 s
    PASS  clocks       16 of 16 items passed, 4308 s
    PASS  constrained  19 of 19 items passed, 4308 s
    PASS  sdc          21 of 21 items passed, 4313 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail mou_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL mou_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record

Clock items, from ``report.json``::

    port_skew/func/SS/clk_core: 0.029275 ns (at most 0.0476), g_link[9].u_link_edge.req_payload_q[81]$_DFF_P_/CLK at 0.5857, mean 0.615; 0 of 7412 port registers over
    port_skew/func/TT/clk_core: 0.02772 ns (at most 0.0476), g_link[10].u_link_edge.rsp_payload_q[7]$_DFF_P_/CLK at 0.503, mean 0.4752; 0 of 7412 port registers over
    port_skew/func/FF/clk_core: 0.030716 ns (at most 0.0476), g_link[10].u_link_edge.rsp_payload_q[7]$_DFF_P_/CLK at 0.4264, mean 0.3957; 0 of 7412 port registers over
    slew/func/TT: 47.803 ps (at most 60), u_token_merge.u_half_west.others_q[803]$_DFF_P_/CLK; 0 of 16529 pins over

The port-register figures agree with the ECO's own on the flow's extraction (SS -33.0 to +24.7 ps, FF -30.9 to +28.9 ps) within 4 ps.

Setup lost 9 ps against signoff-top-03. The worst path is now ``link_rsp_payload[849]`` into ``g_link[10].u_link_edge.rsp_payload_q[49]`` (+8.3 ps at SS): the input's 475 ps budget counts from the reference register ``g_lane[7].u_lane_edge.head_data_q[6]``, whose late clock arrives at 656 ps, and the data then passes ten hold buffers (about 330 ps) to a register clocked at 597 ps. Both clock paths pass one of the ECO's delays (74 ps and 54 ps). The hold buffers were put in for the input's hold check against the same reference; how much of the loss each of the ECO's delays makes was not taken apart.
