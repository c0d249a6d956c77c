signoff-top-03
==============

The whole sign-off of the top on the layout of route-top-08 (commit ``7bfe3d4``): the top's ECO database with the slices' ECO layouts merged, ``patience = 3`` in its configuration, and ``signoff/pending`` emptied of the top's rows. The run took 75 minutes at ``-j 9`` on cores 0-8, beside signoff-slice-05, and recorded its figures in ``runs/signoff.csv``.

Verdict: **SIGNOFF FAIL mou_top**, 28 checks passed, 2 failed (clocks, levels). The constraint audit (sdc, exceptions, constrained, clocks) reached its verdict for the first time: its two sessions, func and shift, ran side by side and ended after about 68 minutes each, against the one-hour limit at which signoff-top-02 stopped them.

.. image:: pictures/top_signoff-03.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-02
     - signoff-top-03
   * - Setup slack, SS
     - +7.9 ps
     - +17.7 ps
   * - Hold slack, FF
     - +7.4 ps
     - +7.3 ps
   * - Slews over the limit
     - 2 pins on the test_mode net (0.375 ns)
     - none
   * - Inputs without a buffer
     - 2 (rst_core_n, scan_in[7])
     - none
   * - Static IR drop, worst rail
     - 1.27%
     - 1.21% (limit 1.5%)
   * - Power, workload at TT
     - 41.1 mW
     - 41.3 mW
   * - DRC (deck), router faults
     - 0, 1
     - 0 on 408 of 2,040 windows, 0
   * - Mutants caught, all modules and control
     - 86.7%, 90%
     - 90%, 90%
   * - Coverage, lines and branches
     - 
     - 100%, 100%
   * - sdc, exceptions, constrained
     - no verdict (time-out)
     - pass (21, 3 and 19 items)
   * - Clock skew over the registers, port skew, clock slew at TT
     - no verdict
     - 97 ps, 56.0 ps (limit 47.6), 68.1 ps (limit 60)

Summary lines of the report::

    PASS  slack        42 of 42 items passed, 491 s
    PASS  electrical   13 of 13 items passed, 483 s
    PASS  sdc          21 of 21 items passed, 4497 s
    FAIL  clocks       11 of 16 items passed, 4492 s
            fail port_skew/func/SS/clk_core: 0.052207 ns (at most 0.0476), g_link[1].u_link_edge.req_payload_q[94]$_DFF_P_/CLK at 0.5141, mean 0.5663; 438 of 7412 port registers over
            fail slew/func/TT: 68.05 ps (at most 60), u_token_merge.u_half_west.others_q[545]$_DFF_P_/CLK; 212 of 16529 pins over
    FAIL  levels       0 of 1 items passed, 0 s
            fail mou_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL mou_top (not signed off): 28 passed; failed: clocks, levels

Levels. The check looks for the slice's own run under ``build/signoff``, and signoff-slice-05 was written to a folder of its own. With that run copied to ``build/signoff/mou_slice``, ``signoff run --only levels`` on the same layout passes (1 of 1 items). ``make signoff`` writes the slice's run there before the top's.

Clocks. The port registers of the lane and link bands are clocked up to 56 ps from the mean arrival of all registers, against 5% of the period. The top's tree spreads 97 ps across the die, and the edge registers stand at the ends of the lane band and in the link band, away from the token merge that holds most of the registers. The clock slew at TT exceeds 60 ps on 212 leaf pins of the token merge; the tree is built for that limit at SS. Neither was fixed: the audit that judges them had never ended before this run, and no attempt has been made. Both are listed in ``signoff/pending``.

Left unchecked here: the deck ran on a fifth of the die's windows, as the sign-off draws them, and the slices are timed by their Liberty views (flat timing is in correlation-08).
