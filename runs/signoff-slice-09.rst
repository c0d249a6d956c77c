signoff-slice-09: the base slice on the new RTL
===============================================

``signoff run signoff/mou_slice.toml -j 3 --record`` on the base slice rebuilt from the RTL of ``470fa23`` on its frozen outline (86.616 x 152.820 um), the layout that full-rate-route-01 lists at 24 entries. The run was still in the shift-mode constraint audit at SS (31 minutes in) when the session ended, so it has no verdict line, and the checks ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` and those judged at the end (``levels``, ``goals``, ``faults``, ``record``) were not reached.

Every check that finished passed::

   PASS  lock, rebuilt, placement, grid, size, design, structure, lvs, crossings, macros, equiv,
         power, electrical, parasitics, slack (36 of 36), corners (11 of 11), routing, coverage,
         rtl, bench (15 of 15), ir, drc, gatesim (24 of 24), mutants (2 of 2)

The bench gives the new RTL's figures (923 operations per 1,000 cycles per slice, round-trip figure 28.00). The mutants are 28 of 30 and 18 of 20, with release 1.3's four survivors under the new draw's numbers (7, 22, 90 and 106). The ``record`` check was expected to fail on the bench's figures, which the allocation change moves, and ``signoff/pending`` lists it. The top's run on the same RTL was ended by the kernel's memory limit and was not repeated.
