signoff-slice-10, signoff-slice-11: the base slice on the frozen RTL
====================================================================

Both runs judged the base slice that CI built from nothing on a clean clone of commit ``2f30ccd`` (``.ci/run``, 8 threads, the frozen RTL of ``88c3fc9``), on its frozen outline of 86.616 x 152.820 um. The clone has no locked limits beside it, so the ``lock`` check is not applicable there; ``signoff run --only lock`` on the repository passes (below).

signoff-slice-10
----------------

``signoff run signoff/mou_slice.toml -j 6 --record``, 60 minutes, beside the top's run (signoff-top-11). Every check passed but ``record``::

   PASS  rebuilt, placement, grid, size, macros, structure, design, crossings, lvs, parasitics,
         electrical, slack (36 of 36), corners (11 of 11), equiv, rtl, coverage, routing,
         bench (15 of 15), power, drc, gatesim (24 of 24), ir, mutants (2 of 2), exceptions,
         clocks (10 of 10), constrained (19 of 19), sdc (20 of 20), goals
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row mou_slice:record: remove the row
   SIGNOFF FAIL mou_slice (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, levels, faults

The run wrote its 31 figures to ``runs/signoff.csv`` (``--record``), so the pending row that excused the bench figures' move was no longer needed, and the check fails a row that nothing fails under. The row was removed and the figures committed. The constraint audit, which had not finished in signoff-slice-09, took 55 minutes of the run (``exceptions``, ``clocks``, ``constrained`` and ``sdc`` at 3,307 to 3,310 s).

.. list-table:: Figures of signoff-slice-10
   :header-rows: 1

   * - Figure
     - Value
     - Release 1.3 (signoff-slice-07)
   * - Setup slack, worst mode and corner
     - +49.0 ps
     - +39.9 ps
   * - Hold slack
     - +12.5 ps
     - +10.7 ps
   * - Static drop, VDD / VSS
     - 1.48% / 1.25%
     - 1.48%
   * - Power on the workload
     - 66.2 mW (52.9 mW of it in the memories' Liberty power)
     - 66.1 mW
   * - Clock skew, port skew, clock slew at TT
     - 39.6 ps, 29.4 ps, 44.6 ps
     - 13.6 ps port skew, 46.3 ps slew
   * - Synthesized cells
     - 47,001
     - 46,019
   * - Workload, per 1,000 cycles per slice
     - 923 (round-trip figure 28.00)
     - 852
   * - Mutants caught, all / control
     - 93.3% (28 of 30) / 90.0% (18 of 20)
     - 93.3% / 90.0%

The survivors are release 1.3's four under the new draw's numbers: 7, 22, 90 and 106 (verification plan, Mutants).

signoff-slice-11
----------------

``signoff run signoff/mou_slice.toml -j 7`` on the same layout, after the pending row was removed and the figures of signoff-slice-10 committed to ``runs/signoff.csv`` (commit ``02528c7``), 45 minutes beside signoff-top-12::

   PASS  rebuilt, placement, grid, size, design, structure, lvs, macros, crossings, electrical,
         parasitics, slack, corners, equiv, coverage, rtl, routing, power, bench, drc, ir, gatesim,
         mutants, exceptions, constrained, clocks, sdc, goals
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS mou_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The figures are those of signoff-slice-10, since the layout is the same. ``signoff run --only lock`` on the repository at the same commit passes at all four configurations (3 of 3 items each). The base slice is signed off on the frozen RTL.
