signoff-slice-05
================

The whole sign-off of the slice on the layout of route-top-08 (commit ``7bfe3d4``): the slice's ECO database, the testbench with the directed cases for the mutant survivors, and ``signoff/pending`` without the slice's rows. The run took 43 minutes at ``-j 6`` on cores 9-14, beside the top's run (signoff-top-03), and recorded its figures in ``runs/signoff.csv``.

Verdict: **SIGNOFF PASS mou_slice**, 29 checks passed; frozen, antenna, levels, faults and record do not apply.

.. image:: pictures/slice_signoff-05.png
   :width: 150

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-slice-04
     - signoff-slice-05
   * - Setup slack, func, SS
     - +51 ps
     - +39.9 ps
   * - Hold slack, func and shift, FF
     - -2.0 ps at ``scan_in[0]``
     - +10.7 ps
   * - Static IR drop, worst rail
     - 1.32%
     - 1.48% (limit 1.5%)
   * - Power, workload at TT
     - 66.9 mW
     - 66.1 mW
   * - Cell area, placed cells
     - 7,756 um2
     - 7,982 um2, 64,342 cells (74.2% of the core)
   * - DRC, router faults
     - 0, 0
     - 0, 0 (the deck on 36 of 144 windows)
   * - Coverage, lines and branches
     - 99.4%, 98.6%
     - 100%, 100%
   * - Mutants caught, all modules and control
     - 80% (24 of 30), 85%
     - 93.3% (28 of 30), 90%
   * - Clock skew, insertion at SS
     - 
     - 23.4 ps, 198 ps

Summary lines of the report::

    PASS  slack        36 of 36 items passed, 383 s
    PASS  electrical   13 of 13 items passed, 378 s
    PASS  drc          3 of 3 items passed, 1668 s
    PASS  ir           2 of 2 items passed, 1705 s
    PASS  mutants      2 of 2 items passed, 2038 s
            note: survivor 7 (all): rtl/mou_clock_gate.sv:8: ... inverted at pin CLK of u_ingress.g_lane[1].g_slot[1].u_slot_gate.u_icg
            note: survivor 23 (all): rtl/mou_request_queue.sv:48: u_request_queue.g_link[1].found stuck at 1
    SIGNOFF PASS mou_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

The hold fix is in route-top-08: the SDC is read again once a stage's parasitics are in, so the port budgets count from the real mean arrival, and the slice pads hold 20 ps before routing. Setup lost 11 ps to the added hold buffers (7,883 in the slice), and the IR drop rose by 0.16 points with them; both stay inside their limits, the drop with 0.02 points to spare.

Left unchecked here: the deck ran on a quarter of the die's windows, as the sign-off draws them, and the register file's power and timing are estimates from its typical-only views. check-correlation on this run: 21.9 ps between the global-route WNS (+18 ps) and the extracted one (+40 ps), limit 40 ps.
