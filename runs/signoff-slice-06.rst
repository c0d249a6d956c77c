signoff-slice-06
================

The whole sign-off of the slice on the layouts of route-top-09 (commit ``0bd8242``). The slice's DEF is the one of signoff-slice-05 byte for byte; its GDS was streamed again without dates, so the slice had to be judged again for the top's check of the levels to find a run of its own on this file. The run took 39 minutes at ``-j 6`` on cores 9-14, beside the top's run (signoff-top-04), with ``signoff/pending`` empty, and recorded its figures in ``runs/signoff.csv``, where they equal those of signoff-slice-05.

Verdict: **SIGNOFF PASS mou_slice**, 29 checks passed; frozen, antenna, levels, faults and record do not apply.

.. image:: pictures/slice_signoff-05.png
   :width: 150

The picture is that of signoff-slice-05; the layout is the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-slice-05
     - signoff-slice-06
   * - Setup slack, func, SS
     - +39.9 ps
     - +39.9 ps
   * - Hold slack, func and shift, FF
     - +10.7 ps
     - +10.7 ps
   * - Static IR drop, worst rail
     - 1.48%
     - 1.48% (limit 1.5%)
   * - Power, workload at TT
     - 66.1 mW
     - 66.1 mW
   * - Port skew, clock slew at TT
     - 
     - 13.6 ps (limit 47.6), 46.3 ps (limit 60)
   * - Cell area, placed cells
     - 7,982 um2
     - 7,982 um2
   * - DRC, router faults
     - 0, 0 (36 of 144 windows)
     - 0, 0 (36 of 144 windows)
   * - Mutants caught, all modules and control
     - 93.3%, 90%
     - 93.3%, 90%

Summary lines of the report::

    PASS  slack        36 of 36 items passed, 326 s
    PASS  electrical   13 of 13 items passed, 320 s
    PASS  drc          3 of 3 items passed, 1584 s
    PASS  ir           2 of 2 items passed, 1599 s
    PASS  mutants      2 of 2 items passed, 1920 s
    SIGNOFF PASS mou_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Left unchecked here, as in signoff-slice-05: the deck ran on a quarter of the die's windows, as the sign-off draws them, and the register file's power and timing are estimates from its typical-only views.
