signoff-slice56-01: first sign-off run of the full-rate slice
============================================================

``signoff run signoff/mou_slice56.toml -j 3 --record`` on the layout of full-rate-route-01 (RTL of ``470fa23``, testbench and RTL reader on ``88c3fc9``), with every check. The slice does not route, so every check that reads its wires fails, and those that read its extraction stop on it::

   SIGNOFF FAIL mou_slice56 (not signed off): 16 passed; failed: routing, power, ir, drc, lvs, corners,
   parasitics, slack, clocks, electrical, sdc, constrained, exceptions; not applicable: frozen, antenna,
   levels, faults, record

.. list-table::
   :header-rows: 1

   * - Class
     - Figure
     - Cause
   * - lvs
     - 379 shorts, 10 of 115,001 nets open
     - the router's 5,971 violations, at the ingress beside the west side pins and at the link-0 pins (full-rate-route-01)
   * - routing
     - 2 of 28 items, 10 opens and spacing markers (``Corner_Spacing/M2`` and others)
     - the same
   * - drc
     - 3 of 6 items, 208 of ``M4.S.2`` and one ``M3.S.6`` near (36, 215) um
     - the same
   * - parasitics, slack, clocks, electrical, sdc, constrained, exceptions, corners, power, ir
     - not judged: ``STA-1670`` at line 2,737,363 of the extracted ``SS.spef``
     - extraction of the shorted layout writes a file that the timer cannot read

The function checks pass on this configuration: design, bench (15 of 15, workload 2,000 per 1,000 cycles per slice), coverage, mutants (27 of 30 and 19 of 20), gatesim (24 of 24 on the layout's netlist), rtl and equiv (the netlist equals the RTL), crossings, structure, size (76,453 cells) and the goals (die 20,392.871 um2). Mutant 13, bit 5 of an entry's response place inverted, survives at 56 entries and not at 24: a place of 32 or more needs 32 open responses of one class on one lane, which no run builds. It stands in the verification plan for a better test after the testbench's lock. The power and drop of this slice are the estimates of full-rate-floorplan-01 (79.1 mW, 0.42% and 0.65%), since sign-off's own run stopped on the parasitics.
