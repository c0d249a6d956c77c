signoff-slice-02
================

The second whole sign-off run of ``mou_slice``, on the slice of commit ``622244e``: nets named apart from their buffers, a buffer at every port, and the layer RC table fitted to extraction. The flow took the slice from synthesis to GDS at 8 threads, and sign-off ran with ``-j 8 --record`` for 46 minutes. Verdict: SIGNOFF FAIL, 25 checks passed, 3 failed.

.. image:: pictures/slice_signoff-02.png
   :width: 150

Every check of the layout passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-slice-01
     - signoff-slice-02
   * - Setup slack, func, SS
     - +51 ps
     - +53 ps (``lane_rsp_ready[0]`` to a free bit of the request queue)
   * - Hold slack, func, FF
     - +5.5 ps
     - +7.5 ps (a scan input inside the ingress)
   * - Nets without parasitics
     - 124
     - 0
   * - Ports without a buffer
     - 177
     - 0
   * - Static IR drop, VDD and VSS
     - not run
     - 0.92% and 1.07% (limit 1.5%), fed at the top's via-stack sites
   * - Power, workload at TT
     - not run
     - 65.9 mW, of which 52.8 mW in the six memories at 3 mW each and their pins
   * - Router and deck violations
     - 0
     - 0
   * - Synthesized cells, final utilization
     - 42,654
     - 42,723, 72.9% of the core
   * - Line and branch coverage
     - passed
     - 99.4% and 98.6%

The project's own checks on the same layout: the layer RC table lies within 0.8% of extraction on every layer (``check-layer-rc``), global route and extraction differ by 19.9 ps (``check-correlation``, +33 ps against +53 ps), and SLVT cells are 15.9% of the slice (``check-slvt``).

The three failures do not come from the layout:

- ``structure``: ``test_mode`` is an input of the slice that no slice logic reads. The slice's reset comes synchronized from the top, where ``test_mode`` bypasses the synchronizers, so the input is now listed under ``[[allow]]`` with that reason.
- ``mutants`` and ``gatesim`` read the testbench while it was being changed in the same checkout: the run without mutants failed ``cross_latency`` on a new latency check, and the gate-level build stopped on a half-written line. The new check found a real miss, in which a spanning operation is released 11 cycles after acceptance instead of 10 when an older operation of another class waits in another slice. Its cause is in the ordering table's watermark, which takes the oldest waiting operation of any class. Sign-off runs are since made from a clean checkout of the commit.

Excerpt::

    PASS  slack        36 of 36 items passed, 353 s
    PASS  ir           2 of 2 items passed, 986 s
            drop/VSS pass 1.0676 % (at most 1.5), 7.47 mV at memory_clock_2 (72.36, 27.54)
    ERROR mutants      0 of 1 items passed, 810 s
            error run: with no mutant on, run test=cross_latency of mou_tb does not pass ...
            acceptance to request 11 cycles for spanning op 126
    SIGNOFF FAIL mou_slice (not signed off): 25 passed; failed: mutants, gatesim, structure

The timing of paths through the register files rests on their typical-only view and is an estimate.
