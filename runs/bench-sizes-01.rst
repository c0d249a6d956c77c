bench-sizes-01: the testbench at every accepted size
====================================================

Release 1.3's testbench had only run at 24 entries. It was run at 24, 32, 48, 56, 64 and 80 entries, with the size set by ``OT_ENTRIES`` (the define ``MOU_OT_ENTRIES``), in Verilator and in the four-state simulator, and every failure was traced at the ports. Three were faults of the testbench and were fixed. One is a miss of the design at 48 and 56 entries and stays failing. The testbench of commit ``6b2fe0b`` is the one that the full-rate work starts from.

Release 1.3's testbench
-----------------------

.. list-table::
   :header-rows: 1

   * - Entries
     - Verdicts (Verilator)
     - Failure
     - Cause
   * - 24, 32
     - 12 of 12
     -
     -
   * - 48
     - 11 of 12
     - ``stalls``: credit-lag case 1,688 per 1,000 cycles per slice, target 0.99 x 1,714
     - design, lanes out of step (below)
   * - 56
     - 10 of 12
     - ``workload``: 48 operations live after the full-table step; ``stalls``: 1,936 against 0.99 x 2,000
     - testbench (held operations that waited for a credit); design, lanes out of step
   * - 64, 80
     - not run in Verilator with this testbench; at 80 ``review_cases`` failed in the four-state simulator as well (``lane_req_ready ffffff at edge 1 of a core reset``, cycle 39,297)
     - ``workload`` full-table step at 64 and 80 (16 and 32 live per slice); ``review_cases`` at 80
     - testbench (held operations; a reset fall on a clock edge)

Causes and fixes
----------------

The full-table step holds every return and then releases them. From 56 entries a slice holds more operations than the 48 credits of its two links, and the operations that waited for a credit reached the cache model after the release, still marked as held. The model never answered them, against the specification, Obligations of the array and the cache banks (one return for every request). Releasing now clears the mark of every operation not yet sent.

At 80 entries a minimum core reset fell exactly on a rising edge of ``clk_core``, and both simulators sampled ``lane_req_ready`` at that edge before the fall had reached the ports. The interface manual, Resets at the ports, forces the ports low once the pin has fallen, so the edge belongs before the reset. A reset fall that would land on its clock's rising edge is now moved 10 ps past it.

The credit-lag case was decided with a trace of one credit loop at the ports, at 56 entries on link 4 (slice 2):

::

   5600  link_req_valid, slot 12; the cache model takes it, credit due in 5618
   5602  no request: no ready link-0 entry at the decision of 5599, 3 credits in hand
   5611  no request: no ready entry at 5608
   5618  link_req_credit, the credit of slot 12
   5619  link_req_valid, slot 21

Every link kept at least 6 credits at the ports in every cycle of the measurement, so no request waited for one. With credits held back to 22 cycles so that the unit's count ran out, a credit at ``link_req_credit`` in cycle 5,599 gave a request at ``link_req_valid`` in 5,604. The loop is 18 + 5 = 23 cycles, within the 24 credits and the unit's 6 cycles of the specification, Credits and slots, so the credit policy is not the cause. The case had left each lane where the random traffic before it had stopped in the workload mix, and at 56 entries three lanes of slices 2 to 5 used one link in each step. Credits returned with the answer gave the same 1,936, and the mix started afresh gave 2,000 with either policy. In slice 2 three to seven entries stood free in every cycle while all four lanes offered operations, and the ingress allocated one or two a cycle. The specification, Throughput, gives the full rate for this traffic, so the check stays exactly as it was and the miss stands against the design.

Checks added
------------

The run count stays at twelve. ``workload`` holds the slowest slice to the target as well as the mean, and fills each slice's table on one link with its returns held, which above 64 entries makes allocation wait for a free slot. ``stalls`` runs the credit-lag case three times: as in release 1.3, on the mix started afresh, and with the four lanes of a slice on one link in each step. The array model never gives a lane a tag that is still open on it, and the reference model fails on a reused tag, which a held operation beside long traffic on its lane had exposed. ``credit_starve`` shares one build-up of 2^14 open cycles between its two age-guard steps (34,386 cycles instead of 50,997), which pays for the rest. Each new check was seen to fail once: the one-link step with the old release of held returns (48 live at 32 entries), the tag check with tag skipping off, and the out-of-step case on the design at 48 and 56 entries.

Results
-------

Testbench of commit ``6b2fe0b`` on the RTL of ``4ac1b81``, Verilator. Rates are operations per 1,000 cycles per slice. The three ``stalls`` rates are the case as in release 1.3, the mix started afresh and the four lanes on one link.

.. list-table::
   :header-rows: 1

   * - Entries
     - Target
     - ``workload`` (slowest)
     - Round trip
     - ``stalls``
     - Random links
     - Verdicts
     - Seconds
   * - 24
     - 857
     - 852 (852)
     - 28.00
     - 858, 854, 858
     - 860
     - 12 of 12
     - 39.1
   * - 32
     - 1,143
     - 1,139 (1,139)
     - 28.00
     - 1,145, 1,142, 1,147
     - 1,134
     - 12 of 12
     - 51.3
   * - 48
     - 1,714
     - 1,715 (1,715)
     - 28.00
     - **1,688**, 1,718, **1,650**
     - 1,602
     - ``stalls`` fails
     - 76.2
   * - 56
     - 2,000
     - 2,000 (2,000)
     - 28.00
     - **1,936**, 2,000, **1,895**
     - 1,743
     - ``stalls`` fails
     - 99.7
   * - 64
     - 2,000
     - 2,000 (2,000)
     - 28.00
     - 2,000, 2,000, 1,998
     - 1,802
     - 12 of 12
     - 123.5
   * - 80
     - 2,000
     - 2,000 (2,000)
     - 28.00
     - 2,000, 2,000, 2,000
     - 1,806
     - 12 of 12
     - 177.4

Cross-slice latency was 10 cycles and the one-link rate 1,000 at every size. The four-state simulator gave the same cycles, figures and verdicts run by run at every size, and its power-up and start-state runs passed at every size. The seconds were measured with another build or bench beside the runs. The runs at 56 entries and above exceed the 40 s that sign-off's repeated runs are planned around.

Sign-off on the new testbench
-----------------------------

At 24 entries sign-off's design, bench, coverage and mutant checks passed at both levels: lines and branches 100%, mutants 28 of 30 and 18 of 20 in the slice and 27 of 30 and 18 of 20 at the top, with the survivors of release 1.3 (slice 7, 23, 90 and 105, top 3, 13, 29, 96 and 97), which the verification plan argues. Sign-off's gate-level check, every run on the synthesized and the final netlist from three random starts and from all ones, passed at both levels as well (24 of 24 items each). The bench figures were renewed in ``runs/signoff.csv`` with ``--record``. The full-rate configurations build and run the same testbench under ``signoff run --only design,bench``, and both report the one listed miss:

::

   PASS  design       14 of 14 items passed, 12 s
   OPEN  bench        14 of 15 items passed, 139 s
           fail run/test=stalls: BENCH FAIL 4 errors, after: BENCH ERROR cycle 6294: credits after 18 cycles,
           lanes as the random traffic left them: 1935.7 operations per 1000 cycles per slice, target 2000.0
   SIGNOFF PARTIAL mou_slice56 (not signed off): 1 passed; open: bench

``mou_top56`` gives the same with 15 of 16 bench items, and both report ``bench_ot_entries`` = 56, which their locked limits require.

Not run: seeds other than 1, sizes that are not a multiple of four, mutant runs at any size but 24.
