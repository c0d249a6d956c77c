signoff-top-06
==============

The whole sign-off of the top on the layout of route-top-10 (commit ``54e1ef9``), with signoff-slice-06 in ``build/signoff/mou_slice``. ``signoff/pending`` held the rows of release 1.1. The run took 64 minutes at ``-j 12`` on cores 0-11.

Verdict: **SIGNOFF FAIL mou_top**, 28 checks passed; failed: electrical, record; open: ir.

- electrical: slew on the scan enable's kept nets, up to 0.3745 ns against 0.32 ns at SS (``g_config[0].class_order_q[253]/SE``) and 0.3576 ns at TT (``scan_enable_0_25/A``), 16 pins in all. The ECO had upsized the buffers of four of these nets to BUFx12f on the flow's extraction (0.23 to 0.26 ns). The nets are long because the clusters, cut by count at placement, took loads from both the lane band and the link band across the slices: the second-level net ``scan_enable_1_1_out`` runs 429 um to 16 loads over 134 x 159 um, and leaf nets of 32 loads span 156 um. Fixed in route-top-11 (back-end manual, ECO, Kept buffers).
- record: cell area 14,408 um2 against 13,550 um2 recorded (2% allowed). The grid does not count; the ECO's delay buffers on input paths and their hold repair do. The record takes the new figures with the run that is kept.
- ir, open: 4.71% (VDD) and 5.72% (VSS) against 1.5% (9.04% and 8.81% on route-top-09). Sign-off draws each slice's current at one node: ``ir/VSS.voltage.csv`` lists one terminal for each slice, at its centre (``u_slice_4`` at (444.049, 85.052) um, 40.0 mV), and in ``ir/VSS.current.csv`` 40% of the current that the top's stacks carry into slice 4 goes down the one M8 row nearest that centre (y = 88.74 um) and 76% down the three rows from 76.74 to 100.74 um, while the rows near the slice's north and south edges carry 1% or less. A slice's cells draw through all of its M5 straps, and the slice's own run feeds them at every row. The project's stand-in, which spreads each slice's power over the feed points of its own run, reads 0.83% (VDD) and 0.86% (VSS) on this layout.

Every other check passed, the levels check and DRC on the new grid included.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-05 (route-top-09)
     - signoff-top-06 (route-top-10)
   * - Setup and hold slack
     - +8.3 ps, +8.5 ps
     - +5.6 ps, +7.9 ps
   * - Port registers against the mean (limit 47.6 ps), clock slew at TT (limit 60 ps), clock skew
     - 30.7 ps, 47.8 ps, 57 ps
     - 39.0 ps, 52.3 ps, 71 ps
   * - Static IR drop in sign-off, VDD and VSS
     - 9.04%, 8.81%
     - 4.71%, 5.72%
   * - Power, workload at TT
     - 438.4 mW
     - 439.6 mW
   * - Cells placed, cell area
     - 112,925, 13,550 um2
     - 119,031, 14,408 um2

Summary lines of the report::

    FAIL  electrical   7 of 13 items passed, 392 s
            fail slew/func/SS: 16 pins over; worst g_config[0].class_order_q[253]$_DFF_P_/SE 0.3745 ns (at most 0.32)
            fail slew/func/TT: 8 pins over; worst scan_enable_0_25/A 0.3576 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 399 s
    PASS  power        4 of 4 items passed, 514 s
    OPEN  ir           0 of 2 items passed, 774 s
            fail drop/VDD: 4.7103 % (at most 1.5), 33 mV at u_slice_5 (542.216, 85.05)
            fail drop/VSS: 5.7191 % (at most 1.5), 40 mV at u_slice_4 (444.049, 85.052)
    PASS  drc          3 of 3 items passed, 1990 s
    PASS  clocks       16 of 16 items passed, 3818 s
    PASS  sdc          21 of 21 items passed, 3824 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       30 of 31 items passed, 0 s
            fail cell_area_um2: 14408, recorded as 13550 (within 271)
    SIGNOFF FAIL mou_top (not signed off): 28 passed; failed: electrical, record; open: ir; not applicable: frozen, antenna, faults

Own checks on this run's files:

- check-ir-blocks: PASS, VDD 0.83% and VSS 0.86% on the top's grid (limit 1.5%), 2.29% and 2.34% with the slice's 1.48% (limit 3%), with all 284,844 cell powers of this run matched.
- check-flat-timing: PASS, setup +18.93 ps (func, SS), hold +7.91 ps (func and shift, FF).

The router's own solver was also run on this layout, given sign-off's resistances, the same bump points and the same 66.1 mW on each slice instance, with the top's cells at no power: it spreads each slice's current over the nodes of the slice's pins (10,659 on VDD) and reads 1.04% on VDD. Sign-off's figure is listed in ``signoff/pending`` as a fault of the tool's model, with ``check-ir-blocks`` standing in.
