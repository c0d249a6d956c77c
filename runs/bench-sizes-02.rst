bench-sizes-02: the present RTL in Verilator at 32, 48, 64 and 80 entries
=========================================================================

allocation-02 ran the locked testbench at every accepted size in the four-state simulator, and in Verilator only at 24 entries and, inside sign-off's bench check, at 24 and 56. This run adds the other four sizes in Verilator.

``make -f tb/tb.mk bench OT_ENTRIES=N THREADS=1`` on the RTL of commit ``2f30ccd`` (the same RTL as ``88c3fc9``, the frozen full-rate RTL), each size in a build folder of its own, with the testbench of the lock. All twelve runs pass at each of the four sizes, 48 of 48. The figures, per 1,000 cycles per slice:

.. list-table::
   :header-rows: 1

   * - Entries
     - ``workload``
     - Round trip figure
     - ``stalls``: phases after random, mix afresh, out of step
     - ``random``
     - Run time of the twelve runs
   * - 32
     - 1,230
     - 28.00
     - 1,235, 1,238, 1,233
     - 1,213
     - 58 s
   * - 48
     - 1,846
     - 28.00
     - 1,828, 1,848, 1,784
     - 1,679
     - 89 s
   * - 64
     - 2,000
     - 28.00
     - 1,999, 2,000, 2,000
     - 1,787
     - 134 s
   * - 80
     - 2,000
     - 28.00
     - 2,000, 2,000, 2,000
     - 1,787
     - 189 s

The ``workload`` and ``stalls`` figures equal those of the four-state simulator in allocation-02 at every one of these sizes. With the sign-off runs of the same RTL (signoff-slice-10 at 24 entries, 923 per 1,000 cycles; CI's bench check at 56 entries, 15 of 15), both simulators have now run the twelve runs at all six sizes. The ``random`` figures were compared with the four-state simulator's only through their verdicts, which agree.
