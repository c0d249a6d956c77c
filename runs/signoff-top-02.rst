signoff-top-02
==============

The whole sign-off of the top on the layout of route-top-07 (commit ``257e4b6``), which sign-off reads after the ECO stage, with the slice of signoff-slice-04 inside it. The run took 69 minutes at ``-j 8``, beside the slice's run, and recorded its figures in ``runs/signoff.csv``. Verdict: SIGNOFF FAIL, 24 checks passed, 6 failed. The picture is that of route-top-07.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-01 (route-top-06, stopped)
     - signoff-top-02
   * - Setup slack, func, SS
     - -17 ps at 31 link inputs
     - +7.9 ps (``lane_rsp_ready[12]`` to its edge register)
   * - Hold slack, FF
     - passed
     - +7.4 ps
   * - Shift mode, reset paths
     - -674 ps (bounds of 952 ps)
     - passed
   * - Static IR drop, VDD and VSS
     - passed
     - 0.97% and 1.27% (limit 1.5%), fed at the bump sites
   * - Power, workload at TT (the top's own cells)
     - passed
     - 41.1 mW
   * - DRC deck, router faults, opens
     - not run
     - 0, 0, 0
   * - Scan enable slew
     - 0.54 ns at 18 pins
     - within the limit
   * - Mutants, all and control
     - not run
     - 86.7% (26 of 30) and 90% (18 of 20)
   * - Goals: throughput of target, cross-slice latency
     - not run
     - 1.078 (at least 0.99), 10 cycles (at most 10)
   * - Placed cells with the slices, utilization
     -
     - 110,302, 47.5%

The deck found no fault where the router had counted one, at the end of a VSS strap by slice 3. The failures:

- ``electrical``: two pins on the ``test_mode`` net over 0.32 ns at SS (``u_slice_4/test_mode`` at 0.375 ns). The net is under case analysis in the flow, so only the ECO's repair takes it in, and that left these two. ``rst_core_n`` and ``scan_in[7]`` again reach logic without a buffer: setup repair rebuilt the first's new buffer into a chain of inverters and removed the second's. The buffers need to be kept from later repair.
- ``sdc``, ``exceptions``, ``constrained`` and ``clocks``: the constraint audit at SS had not ended after the default hour. The top's configuration now triples every time-out (``patience = 3``); these checks have not run to a verdict on the top.
- ``levels``: the slice's own run on this GDS does not pass.

Excerpt::

    PASS  slack        42 of 42 items passed, 502 s
    FAIL  electrical   10 of 13 items passed, 496 s
            fail slew/func/SS: 2 pins over; worst u_slice_4/test_mode 0.3747 ns (at most 0.32)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_core_n, scan_in[7]
    PASS  mutants      2 of 2 items passed, 3769 s
    PASS  drc          3 of 3 items passed, 4014 s
    ERROR sdc          0 of 1 items passed, 4141 s
            error run: openroad had not finished after 60 minutes
    SIGNOFF FAIL mou_top (not signed off): 24 passed; failed: clocks, electrical, sdc, constrained,
    exceptions, levels

Flat timing across both levels on the same layouts (``check-flat-timing``) reads +18 ps setup and -2.1 ps hold, the hold being the slice's ``scan_in[0]`` endpoint. Timing through the register files rests on their typical-only view and is an estimate.
