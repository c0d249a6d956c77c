phases-01: the workload mix at 56 entries against a 28-cycle round trip, by lane phase
========================================================================================

The specification, Throughput, gives 56 entries two operations per cycle against a 28-cycle round trip in some lane phases and about 1.96 per cycle in the phases that random traffic leaves. The design review, A1, quotes figures for this case with no record behind them. This run measures four phases on the RTL of commit ``9b49ce1`` (the RTL of ``db5600d``) at 56 entries, in Verilator 5.046.

The testbench, ``tests/cases/``, ``rtl/`` and ``model/`` of that commit were copied outside the repository, and one line of the copy was changed: ``BANK_ANSWER_CYCLES`` from 18 to 20, so that the cache model answers 20 cycles after ``link_req_valid`` and each entry is held 28 cycles (specification, Round trip). ``stalls`` was run with its steps as they are: random stall traffic, then credits returned 18 cycles after each request (``credit_lag``) with the workload mix on every lane, 400 cycles to settle and 1,000 measured. In the copy each measured step also prints its slowest slice, the rate of each slice every 100 cycles and the link of each lane's next operation. Its check against 0.99 of the target was left out, and a fourth step was added after the other three. Every other check of the testbench ran, and the run ends with ``BENCH PASS``. It was built as ``tb/tb.mk`` builds it, with ``+define+MOU_OT_ENTRIES=56`` on three threads (14 minutes), and run with ``+test=stalls +period_ns=0.952`` (9 s).

Setting the phases
------------------

The generator (``generate_op``) gives the ``n``-th workload operation of lane ``i`` of a slice address bit 6 equal to ``(n + i) mod 2``, class ``i + 4 (n mod 4)``, and a store when ``n mod 4`` is 3, where ``n`` is counted by ``lane_generated``. Each step sets ``lane_generated`` after the drain of the step before, while every lane is idle. With the mix started afresh, lane ``i`` therefore starts on link ``i mod 2``: lanes 0 and 2 on link 0, lanes 1 and 3 on link 1. Cases 2 and 3 move the classes and stores of the shifted lanes by one operation along with their links.

.. list-table::
   :header-rows: 1

   * - Case
     - ``lane_generated[l]``
     - Links of lanes 0 to 3 in the first step
   * - 1, mix afresh
     - 0
     - 0 1 0 1
   * - 2, one link
     - ``l % 2``
     - 0 0 0 0
   * - 3, lanes in pairs
     - ``((l + 1) / 2) % 2``, 1 on lanes 1 and 2 of each slice
     - 0 0 1 1
   * - 4, after random traffic
     - as the random traffic of ``stalls`` left it
     - per slice, below

Results
-------

Operations per 1,000 cycles per slice, measured over cycles 400 to 1,400 of each step:

.. list-table::
   :header-rows: 1

   * - Case
     - Mean of six slices
     - Slowest slice
     - Specification, Throughput
   * - 1, mix afresh
     - 2,000
     - 2,000
     - 2 per cycle
   * - 2, one link
     - 1,917
     - 1,917
     - 2 per cycle
   * - 3, lanes in pairs
     - 1,925
     - 1,925
     - not given
   * - 4, after random traffic
     - 1,936
     - 1,918
     - about 1.96 per cycle

::

   FIGURE after_random_mean 1936.0
   FIGURE after_random_slowest 1918.0
   FIGURE afresh_mean 2000.0
   FIGURE one_link_mean 1917.0
   FIGURE pairs_mean 1925.0
   BENCH PASS

In case 4 each slice keeps its own phase, and the mean depends on which phases the random traffic happened to leave:

.. list-table::
   :header-rows: 1

   * - Slice
     - Links of lanes 0 to 3 in the first step
     - Rate
   * - 0
     - 1 1 0 0, lanes in pairs
     - 1,929
   * - 1
     - 1 1 1 1, one link
     - 1,928
   * - 2
     - 0 1 0 1, as the mix afresh
     - 2,000
   * - 3
     - 1 1 1 0, lane 3 alone
     - 1,918
   * - 4
     - 1 0 1 1, lane 1 alone
     - 1,923
   * - 5
     - 1 1 1 0, lane 3 alone
     - 1,918

In cases 2 to 4 the rate of each 100 cycles stayed between 1,870 and 1,950 from the first 200 cycles to the end, so no slice worked its way into a full-rate phase. Over this run and the variant below, a slice moved exactly 2,000 when lanes 0 and 1 started on different links and lanes 2 and 3 did too (0 1 0 1, and 0 1 1 0 in the variant), and 1,914 to 1,929 in every other phase. The specification states two per cycle for the lanes in step on one link, which does not hold on this RTL (1,917).

Comparisons
-----------

The same copy with the bank left at 18 cycles gives 1,995 (slowest 1,990), 2,000 and 1,997 in the three steps of ``stalls``, the committed figures at 56 entries (verification plan, Sizes), and 1,997 in case 3. The added printing and step change nothing in the steps before them. The same copy on the RTL of commit ``c32997b``, on which the review's figures were taken, gives the four figures of the table above.

Those figures (1,950 with the slowest slice at 1,917, then 2,000 and 1,923) were not reproduced. A variant of the copy that keeps the bank at 18 cycles through the random traffic and sets it to 20 before the first measured step gives 1,947 (slowest 1,914), 2,000, 1,923 and 1,923. Random traffic against an 18-cycle bank leaves other phases (0 1 1 0 and 1 0 0 1 in slices 3 and 0, both at 2,000), which raises the case 4 mean. One phase also reads 1,917 or 1,923 according to the traffic that ran before it.

Not checked
-----------

- Only seed 1 and one 1,000-cycle window per case were run.
- Only 56 entries, and only Verilator. The four-state simulator was not run.
- Credits were returned 18 cycles after each request. Credits returned with the answer, at 20 cycles, were not run against this bank.
- The phase with lanes 0 and 3 on one link was seen only in the variant's random traffic, and was not set as a case of its own.
- Why a pair of lanes on one link costs about 4% was not traced cycle by cycle in the RTL.
- The testbench and its checks are unchanged. No run of the repository uses a 20-cycle bank.
