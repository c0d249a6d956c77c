signoff-top-11, signoff-top-12: the base top on the frozen RTL
==============================================================

Both runs judged the base top that CI built from nothing on a clean clone of commit ``2f30ccd`` (``.ci/run``, 8 threads, the frozen RTL of ``88c3fc9``), on its frozen outline (an L in a 598.752 x 330.480 um box), with the slice of signoff-slice-10 inside it. The clone has no locked limits beside it, so the ``lock`` check is not applicable there.

signoff-top-11
--------------

``signoff run signoff/mou_top.toml -j 6 --record``, 81 minutes, beside signoff-slice-10. The two earlier attempts on this RTL were ended by the kernel's memory limit beside other runs; this one ran beside the slice's run and two testbench builds, and the machine's memory use peaked at 43 GB of 47 GB::

   PASS  rebuilt, placement, size, design, structure, crossings (10 of 10), grid, equiv, rtl,
         parasitics, electrical, corners (11 of 11), slack (42 of 42), macros, coverage, lvs,
         power, bench (16 of 16), ir, routing, gatesim (24 of 24), exceptions, clocks (16 of 16),
         constrained (19 of 19), sdc (21 of 21), drc, goals
   OPEN  mutants      1 of 2 items passed, 4783 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent) [open: testbench: ...]
   FAIL  levels       0 of 1 items passed, 0 s
         fail mou_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row mou_top:record: remove the row
   SIGNOFF FAIL mou_top (not signed off): 27 passed; failed: levels, record; open: mutants; not applicable: lock, frozen, antenna, faults

``levels`` asks for the slice's own run to say PASS on the same GDS, and signoff-slice-10 said FAIL on its record row alone. ``record`` failed the same way as the slice's: the run wrote its figures, and the row that excused them was left with nothing under it. Both rows were removed.

The drop is now judged by sign-off itself. Sign-off 1.6d spreads each slice's current over the slice's grid (``ir/VDD.voltage.csv`` holds terminals across each slice, such as ``u_slice_0_29411`` at 11.421, 163.350 um, where the earlier versions gave each slice one terminal at its centre) and reads 0.61% on VDD and 0.86% on VSS against the top's 1.5% share, in line with the project's stand-in (``check-ir-blocks``, 0.83% and 0.86% on release 1.3's layout). The check notes that nothing fails under the two rows ``mou_top:ir:drop/VDD`` and ``VSS``, whose reason was the tool's one-node model, so both rows were removed.

Correction (error-reset-01): the terminals named ``u_slice_0_29411`` and the like are tie cells of the top beside the slice, not points of the slice's grid, and sign-off still puts each slice's current at one node. This run's drop counted the slices at no power, since ``levels`` found no run of the slice on this GDS (its power figure, 41.1 mW, is the top's own cells alone). With the slices' 66.92 mW counted, signoff-top-16 reads 4.77% and 5.79% on the repaired base, and the two rows are open again.

.. list-table:: Figures of signoff-top-11
   :header-rows: 1

   * - Figure
     - Value
     - Release 1.3 (signoff-top-09)
   * - Setup slack, worst mode and corner
     - +13.0 ps
     - +5.6 ps
   * - Hold slack
     - +8.1 ps (FF)
     - +7.9 ps
   * - Static drop, VDD / VSS
     - 0.61% / 0.86%, judged by sign-off
     - 4.69% / 5.69% with the one-node model (open as a fault of the tool)
   * - Power on the workload, the top's own cells
     - 41.1 mW
     -
   * - Clock skew, port skew, clock slew at TT
     - 61.6 ps, 26.6 ps, 51.6 ps
     - 39.8 ps port skew, 52.3 ps slew
   * - Synthesized cells at the top
     - 51,560
     - 51,560
   * - Workload, per 1,000 cycles per slice
     - 923, 1.077 of ``min(2, 24/28)`` x 1,000
     - 852
   * - Mutants caught, all / control
     - 83.3% (25 of 30) / 100%
     - 90.0%

The mutant score stays open under ``mou_top:mutants:all``: survivors 0 and 2 came with the allocation change and change nothing at the ports (``signoff/pending`` gives the argument), and 3, 13 and 30 are release 1.3's.

signoff-top-12
--------------

``signoff run signoff/mou_top.toml -j 7`` on the same layout, after the rows were removed and the figures committed (commit ``02528c7``), 80 minutes, started at the same time as signoff-slice-11::

   PASS  rebuilt, size, structure, design, placement, crossings, grid, equiv, rtl, parasitics,
         electrical, corners, slack (42 of 42), coverage, bench, macros, power, lvs, ir, routing,
         gatesim, exceptions, clocks, constrained, sdc, drc, goals
   PASS  record       35 of 35 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 4268 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail mou_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL mou_top (not signed off): 28 passed; failed: levels; open: mutants; not applicable: lock, frozen, antenna, faults

The two runs were started together, so when the top's run began the slice's run folder still held signoff-slice-10's FAIL, and ``levels`` judged that. Once signoff-slice-11 had said PASS, ``signoff run signoff/mou_top.toml --only levels`` on the same build passed (1 of 1 items, 21 s). A whole run of the top after the slice's PASS, which would give the verdict in one line, was not made: by the checks of these two runs it would read SIGNOFF OPEN mou_top, with only the mutant score open under its pending row. The top is not signed off on the frozen RTL; release 1.3 stays the product.

The figures equal those of signoff-top-11 (same layout). ``signoff run --only lock`` on the repository passes at all four configurations.

A third whole run of the top (``-j 4``), started after signoff-slice-11's PASS to give the verdict in one line, ran beside the full-rate top's sign-off (signoff-top56-01). Eighteen checks had passed (and three were not applicable) when the machine's free memory fell to 1.9 GB, 33 minutes in, and a guard of this session ended it so that the full-rate top's run could go on. It has no verdict line.
