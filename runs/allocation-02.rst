allocation-02: the allocation change on the locked testbench at every size, and against release 1.3
===================================================================================================

The RTL of commit ``470fa23`` holds the allocation change of allocation-01 (steps 1, 3 and 4) and the completion-rank restructure of full-rate-place-02. The testbench is the locked one of commit ``9356f7e``.

Every size
----------

All twelve runs pass at 24, 32, 48, 56, 64 and 80 entries in the four-state simulator (``make -f tools/sim.mk``, seed 1, 72 of 72). The figures, per 1,000 cycles per slice:

.. list-table::
   :header-rows: 1

   * - Entries
     - ``workload`` (slowest)
     - Round trip figure
     - ``stalls``: phases after random, mix afresh, out of step
     - Release 1.3's ``stalls``
   * - 24
     - 923 (923)
     - 28.00
     - 924, 926, 928
     - 858, 854, 858
   * - 32
     - 1,230 (1,230)
     - 28.00
     - 1,235, 1,238, 1,233
     - 1,145, 1,142, 1,147
   * - 48
     - 1,846 (1,846)
     - 28.00
     - 1,828, 1,848, 1,784
     - 1,688, 1,718, 1,650 (fail)
   * - 56
     - 2,000 (2,000)
     - 28.00
     - 1,995, 2,000, 1,997
     - 1,936, 2,000, 1,895 (fail)
   * - 64
     - 2,000 (2,000)
     - 28.00
     - 1,999, 2,000, 2,000
     - 2,000, 2,000, 1,998
   * - 80
     - 2,000 (2,000)
     - 28.00
     - 2,000, 2,000, 2,000
     - 2,000, 2,000, 2,000

Verilator runs the same testbench in sign-off's bench check at 24 and 56 entries, in the sign-off runs of this RTL. Outside sign-off, the twelve runs passed in Verilator at 24 entries on commit ``c32997b``, whose port events equal those of ``470fa23`` in all twelve runs (``make compare-rtl BASE=c32997b``), with the same figures. The sizes 32, 48, 64 and 80 were run in Verilator later, on the frozen RTL: 48 of 48 pass with the same ``workload`` and ``stalls`` figures as above (bench-sizes-02).

The 24-entry workload rate rose from 852 to 923, 24/26 x 1,000, with the testbench's round-trip figure at 28.00. That figure is the time from ``link_req_valid`` to the response plus 4 cycles, and it stays at 28.00 because the response keeps its cycle (specification, Round trip).

Against release 1.3 at 24 entries
----------------------------------

``make compare-rtl`` compared the port events of both RTL versions on the same stimulus of the twelve runs, seed 1.

The completion-rank and response-pick changes made for timing alone were compared against the RTL before them (``b517db7``, which already held the allocation change). Every port event of the twelve runs is in the same cycle (``compare-rtl: PASS, port events identical in all 12 runs``, 42 s on three jobs).

Against release 1.3's RTL (``d9a3aab``) every run differs, as the change intends, and every run passes the testbench on both versions (``PASS with moves allowed``). The first port event that differs:

.. list-table::
   :header-rows: 1

   * - Run
     - First event that differs
   * - ``workload``
     - acceptance on lane 0, cycle 304 to 302
   * - ``cross_latency``
     - acceptance on lane 0, cycle 6,281 to 6,279
   * - ``reset_core``
     - return of lane 14, cycle 195 to 198
   * - ``reset_fab``
     - response of lane 5, cycle 195 to 196
   * - ``reset_both``
     - response of lane 21, cycle 231 to 232
   * - ``config_switch``
     - acceptance on lane 20, cycle 125 to 134, other class
   * - ``errors``
     - acceptance on lane 11, cycle 123 to 126, other class
   * - ``credit_starve``
     - acceptance on lane 18, cycle 33,749 to 33,750
   * - ``review_cases``
     - acceptance on lane 0, cycle 892 to 890
   * - ``stalls``
     - return of lane 0, cycle 196, other slot
   * - ``random``
     - acceptance on lane 0, cycle 124 to 122
   * - ``case_regression``
     - acceptance on lane 0, cycle 160 to 158

In five runs the first event is an acceptance two cycles sooner, in a cycle in which the table of that slice was full: the entry freed by a response pick is allocated two cycles sooner, the lane buffer frees a place, and ``lane_req_ready`` rises two cycles sooner. The lane response keeps its cycle.

Where the first event moves later, it follows a change that is not a transfer, which the comparison does not record. Two runs were traced at the slice ports:

* ``reset_fab``. Slices 0 and 1 show ``lane_rsp_valid`` in the same cycles in both versions. The entries of slice 1 are free two cycles sooner (cycle 193 against 195 in the trace), so allocation and ``lane_req_ready`` move. The testbench draws its lane-response readiness from one random stream in cycles in which nothing is transferred, and from cycle 197 lane 6's ``lane_rsp_ready`` differs, after which the response of lane 5 is taken one cycle later.
* ``credit_starve``. The acceptance of lane 18 follows a ``lane_req_ready`` pulse two cycles sooner, from an entry freed sooner, which the testbench did not use. The slice then waited the two cycles of its ready round trip before raising ready again, and the testbench's next offer came in the cycle between.

The other runs were not traced event by event. In ``config_switch``, ``errors`` and ``stalls`` the first differing event already carries other fields (a class, a slot), so the testbench's stream had diverged before it, in a cycle without a transfer. A variant of the new RTL with the entry freed two cycles later, meant to reproduce release 1.3's port events, was tried and dropped: leaving the entry valid after its pick let the return buffer pick it again, and the testbench failed in every run.

Verdict: the changes made for timing alone move no port event. The allocation change moves port events at 24 entries. Where traced, each move follows an entry freed two cycles sooner, and the response at the lane port keeps its cycle. The 24-entry workload rate is 923, not below 852, with the testbench's round-trip figure at 28.00.
