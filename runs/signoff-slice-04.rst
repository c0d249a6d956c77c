signoff-slice-04
================

The whole sign-off of the slice as it stands at RTL freeze: RTL of commit ``9a68f2a`` (each class's watermark from its own waiting operations), the layout of route-top-07 (commit ``257e4b6``: watermark pins at the north end of the sides, driven for 20 fF, every input buffered), and the testbench with its checks for the earlier survivors. The run took 51 minutes at ``-j 6``, beside the top's run, and recorded its figures in ``runs/signoff.csv``. Verdict: SIGNOFF FAIL, 26 checks passed, 2 failed. Run signoff-slice-03, on commit ``3550bbb``, had given 27 passes with only the older testbench's mutant score failing, and is not recorded separately.

.. image:: pictures/slice_signoff-04.png
   :width: 150

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-slice-02
     - signoff-slice-04
   * - Synthesized cells
     - 42,723
     - 46,019
   * - Setup slack, func, SS
     - +53 ps
     - +51 ps
   * - Hold slack, func and shift, FF
     - +7.5 ps
     - -2.0 ps, one endpoint (``scan_in[0]`` to the first flip-flop of its chain)
   * - Static IR drop, VDD and VSS
     - 0.92% and 1.07%
     - 1.15% and 1.32% (limit 1.5%)
   * - Power, workload at TT
     - 65.9 mW
     - 66.9 mW
   * - DRC, router faults, opens
     - 0, 0, 0
     - 0, 0, 0
   * - Final utilization
     - 72.9%
     - 72.4%
   * - Line and branch coverage
     - 99.4% and 98.6%
     - 99.4% and 98.6%
   * - Mutants, all and control
     - not run to a score
     - 80% (24 of 30, at least 85) and 85% (17 of 20, at least 70)

Beside the run: global route and extraction differ by 27.6 ps (``check-correlation``, +23 against +51 ps), and the layer RC table lies within 2.0% of extraction on M2 to M5 (``check-layer-rc``).

The hold miss is new. The placement stage now puts a buffer of its own on ``scan_in[0]``, and the flow's extraction read +3 ps where sign-off reads -2.0 ps. The ECO stage, which the top already runs, would pad it, but the slice's views and GDS come from ``7_final``, so the slice's ECO has to come before the top's floorplan. That ordering is not in the flow yet.

The six survivors of the draw over all modules are a clock gate's polarity inside one lane's slot (7), a completion match of one entry (17), one bit of the return buffer's place search (19), a carry of the per-class completion count (22), a slot search of the request queue (23) and the refill of an empty spanning check (30), whose lines the testbench never reaches. The control survivors are an allocation order case of two operations of one class in one cycle (90), the credit overflow check (104) and one turn bit of the return buffer (105). Each needs a directed case; the design is not changed for them.

Excerpt::

    FAIL  slack        34 of 36 items passed, 444 s
            fail hold/func/FF: -0.001984 ns (at least 0), scan_in[0] to
            g_link[0].u_link_port.payload_q[10]$_DFF_P_/SI; 1 of 19338 endpoints miss
    PASS  ir           2 of 2 items passed, 1474 s
    FAIL  mutants      1 of 2 items passed, 2092 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL mou_slice (not signed off): 26 passed; failed: mutants, slack

Paths through the register files rest on their typical-only view and are estimates.
