Stonewall-MOU verification
==========================

The unit is verified by one self-checking testbench, ``mou_tb``, which drives ``mou_top`` at its ports and judges everything that it sees there against a reference model. The testbench and the model check the unit against the specification and the interface manual alone. They live in ``tb/``: ``mou_ref_pkg.sv`` holds the reference model, ``mou_tb.sv`` the drivers and port checks, and ``mou_tb_tests.svh`` the twelve runs. Directed cases with many rows are kept as tables in ``tests/cases/`` (``latency_pairs.svh``, ``config_writes.svh`` and ``return_errors.svh``).

Testbench
---------

Structure
~~~~~~~~~

``clk_core`` runs at the period given by ``+period_ns`` (0.952 ns in every run) and ``clk_fab`` at 2.857 ns, started 0.31 ns later, so the two clocks drift through every phase. Both resets are held low for 40 ns at power-up, and nothing is judged before they have acted. The testbench has four parts.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - Function
   * - Array model
     - Offers operations on the 24 lanes, from a queue of directed operations or from a generator per lane (workload mix, one class, fixed class and link, or random classes and addresses from a small pool so that addresses collide). An offer is held until it is accepted, and idle payloads are random. A lane issues only while its operations in flight are below its room, and each lane drives ``lane_rsp_ready`` from its own pattern (a ready percentage, a longest stall and a hold until a given cycle), so it never waits for another lane.
   * - Cache model
     - One bank per link. It applies stores with their strobes to a shared memory, serves requests in order or shuffled, answers after 16 cycles plus an optional random delay, and returns the credit with the answer or a set number of cycles after the request. A return can be held, and credits can be withheld or sent in excess. It can corrupt a return in each of the ways of the interface manual, Errors, on request or at random (non-fatal kinds only). It is reset with the core and sends nothing until the fourth edge after the core reset ends.
   * - AHB-Lite master
     - One transfer at a time, with size, address and transfer type under test control, and a second slave on the bus that can hold ``ahb_hready`` low. Each access records its wait states and response, and whether it fell in the window around a fabric reset in which it is ignored.
   * - Reference model
     - Follows every accepted operation from acceptance to response (``mou_model``), with the masks in force, the link credits, the slots outstanding on every link and the expected ``ERROR`` bits.

Reference model and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The model is updated at every rising edge of ``clk_core`` from what the ports show. It does not predict cycle timing. It checks order, content and the bounds that the specification gives in cycles.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event at the ports
     - Checks
   * - Acceptance
     - The operation gets an age from its acceptance cycle and lane (the stamp order of the specification) and the masks then in force.
   * - ``link_req_valid``
     - The payload equals the operation's address, data, strobe and store with every parity bit, on the link of address bit 6. The slot is not outstanding on that link and a credit is in hand. Rule 1 holds against every older operation of the slice, and rule 2 against every older operation of a spanning class in the other slices.
   * - ``link_rsp_valid``
     - The return is classified as the interface manual's table of errors gives it. After a fatal return every lane must be closed within 6 cycles, and its operation gets no response. The runs that send one read ``STATUS.FATAL`` afterwards.
   * - ``link_req_credit``
     - The credit count of the link, with an excess credit expected in ``ERROR.CREDIT_OVERFLOW``.
   * - Response taken
     - The tag matches an operation of the lane, rule 3 holds, the return has arrived, and data and error equal the return's data and error. A response shown and not taken must stay unchanged until it is taken.
   * - Every edge
     - No control output is unknown. No ``lane_req_ready``, ``lane_rsp_valid`` or ``link_req_valid`` is high at any edge of a core reset, and no output valid appears after it before an operation has been accepted. No lane is open 2^14 + 4 open cycles after the acceptance of an operation that has not completed. Where a run watches for it, lanes 20 to 23 stay open until that lag is within 2 cycles of 2^14.
   * - Every ``clk_fab`` edge
     - During a fabric reset ``ahb_hreadyout`` is high, ``ahb_hresp`` low and ``ahb_hrdata`` zero at every edge.

Register reads are compared with a shadow of the written values, and ``STATUS`` and ``ERROR`` are read after the 12 ``clk_fab`` cycles that the interface manual allows for a change to cross. A configuration write is not applied at a cycle that the testbench can predict, so each write opens a window. Every cycle in which all 24 ``lane_req_ready`` are low is a possible switch point, and each release of an operation accepted while the window is open is judged under every hypothesis of the switch point (up to 32). The window fails when no hypothesis agrees with every release, and when the transfer is acknowledged without any cycle with all lanes closed.

Two checks look for what did not happen. A drain requires every accepted operation to get its response within a given number of cycles, apart from operations whose return was dropped as fatal. A stuck check waits until the ports have been quiet for 30 cycles and then fails on every operation that the masks, the credits and the cross-slice rule would allow out but that has not been released. A watchdog ends a run after 200 us of simulated time with ``BENCH FAIL``.

A run prints ``BENCH PASS`` as its last line only when no check failed, and ``BENCH ERROR cycle N`` for each failing check (the first 30 are printed). Figures are printed as ``FIGURE name value`` and are taken into the sign-off report.

Building and running
~~~~~~~~~~~~~~~~~~~~

The sign-off command builds the testbench in Verilator and runs the twelve plusargs of ``design.json``. ``make -f tb/tb.mk bench`` does the same outside it and prints a summary with each run's time and figures. The build takes about seven minutes on two threads. The four-state simulator runs the same testbench through ``make -f tools/sim.mk sim``, which adds a short power-up run (``+test=power_up``) from unknown, random, all-ones and all-zeros start states of ``mou_top``. The Tools manual names the simulator.

Every random choice comes from the testbench's own generator, seeded by ``+seed``. The array and cache models draw from one stream and the test code from another, so a run gives the same stimulus whatever order a simulator runs the processes of one time step in. The clocks are two-state variables, so that a four-state simulator sees no clock edge at time zero.

Runs
----

Every run starts from both resets and the reset masks. The figures are from the sign-off bench run of these twelve runs on the RTL of commit ``9a68f2a``, in Verilator, where every run passes in 26 s of processor time together.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Run
     - Content
     - Figures
   * - ``workload``
     - Registers after reset. Every lane issues the workload mix (four classes per slice, both links, one store in four) and the rate is measured over 2,000 cycles after 400. Every slice then holds as many operations as ``ID`` gives entries, with every return held, and all of them must be released.
     - 924 operations per 1,000 cycles per slice (target 857 at 24 entries), lowest slice 924
   * - ``cross_latency``
     - Uncontended local and spanning latency on six lanes, return in one slice to the dependent request in ten slice pairs, a spanning class used in turn by two slices, the spanning latency of every slice and class from both parities of the acceptance time, the same for six operations accepted together, a spanning class used by each slice alone while the others run their own, twenty entries of a spanning class clearing behind an operation held in the next slice (every slice and class), four spanning classes clearing together in one slice, and spanning entries clearing in order behind a held operation of another slice.
     - Cross-slice 10 cycles, spanning release 10 cycles (also when accepted together), spanning pair 39 per 1,000 cycles, spanning class alone in each slice 927 per 1,000 cycles, 20 entries cleared in 20 cycles
   * - ``reset_core``
     - Minimum core reset at a random phase in mid-traffic, with operations offered through it that must be accepted in the first open cycle, a long core reset with registers written and read throughout it, a minimum core reset in every other cycle of a configuration transfer, and core and fabric resets with ``test_mode`` high. Each step ends with a drain and an exact check of the masks in force.
     -
   * - ``reset_fab``
     - Minimum fabric reset in mid-traffic with an access during it and one at the first ``clk_fab`` edge after it, and a fabric reset in each of 14 cycles of a transfer, after which the core must run with the reset values.
     -
   * - ``reset_both``
     - Both resets together at the minimum length in mid-traffic, at ten points of a transfer, and with the core or the fabric released first.
     -
   * - ``config_switch``
     - Ten configuration writes from ``config_writes.svh`` under full tables in five slices, with shuffled bank answers and response stalls, and two writes back to back.
     -
   * - ``errors``
     - Twelve non-fatal corruptions, ``ERROR`` writes of zeros and ones, an excess credit, illegal sizes and addresses, IDLE and BUSY transfers, writes to read-only registers, a write behind another slave's wait states, every mask bit written as one and as zero and read back, and six fatal returns of six kinds, one in each slice, each followed by a write, a minimum core reset and a check of the written mask.
     -
   * - ``credit_starve``
     - One link starved of credits with a class-3 store at its head and a class-0 load held by the bank, while other lanes offer traffic, past 2^15 cycles. Same-address class-3 stores from slices 0 and 1 every cycle until the lanes close. Then one held load for each class in each half of the row, accepted eight open cycles apart, each of which must close the lanes by itself.
     - Lanes closed at a lag of 16,386 open cycles
   * - ``review_cases``
     - Bursts of four same-link operations behind a blocked head in every slice, one class alone at one per cycle, response stalls with a lane holding back a spanning class for 600 cycles, a core reset during a transfer with a write in it, and a flipped slot bit followed by a write and a core reset.
     - One class 924 per 1,000 cycles per slice
   * - ``stalls``
     - A different response pattern and room on every lane with shuffled bank answers and random non-fatal corruption of 30% of returns, then credits returned 18 cycles after each request under the workload mix.
     - 925 per 1,000 cycles per slice with credits after 18 cycles
   * - ``random``
     - Random masks, traffic, stalls, bank order, credit policy, writes, corruptions and resets of either domain (seed 1).
     -
   * - ``case_regression``
     - The counterexamples of the protocol models (see below).
     - One class on one link 1,000 requests per 1,000 cycles

Every check of the model and the port checks above run in every run. After each run of directed cases a drain and, where masks were changed, an exact check of the masks in force follow (one blocked class per slice with every other class offered behind it).

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Finding
     - Runs
     - Check
   * - R1
     - ``review_cases``, ``case_regression``
     - Every ``link_req_payload`` equals its own operation's fields and parity, for bursts of four link-0 operations allocated in one cycle behind a blocked head, and for two classes in one cycle after old payloads were left in the slots.
   * - R2
     - ``workload``, ``cross_latency``
     - The workload rate from the reset masks, and the spanning pair rate of one operation per bank latency plus 10 cycles.
   * - R3
     - ``workload``, ``review_cases``, ``case_regression``
     - Rate with several classes, one class at one per cycle per slice, one class on one link at one request per cycle.
   * - R4
     - ``config_switch``, and every mask check
     - Releases judged under the masks in force at acceptance, with the switch point among the cycles with every lane closed.
   * - R5
     - ``errors``, ``review_cases``
     - A slot bit flipped onto another outstanding slot is fatal, sets the ``ERROR`` bits of the interface manual's table of errors, and completes nothing.
   * - R6
     - ``credit_starve``
     - No lane open 2^14 + 4 open cycles behind an incomplete operation, rule 2 across the 2^15 point, the youngest same-address store last in memory, and every class of both halves of the row closing the lanes.
   * - R7
     - ``reset_core``
     - Writes during a long core reset take no wait states and read back, and the masks after the reset are the written ones.
   * - R8
     - ``reset_fab``
     - After a fabric reset in each cycle of a transfer the core runs with the reset values, checked row by row.
   * - R9
     - none
     - Sizing of the ordering table is a synthesis result, not a bench item.
   * - R10
     - none
     - Static IR drop of the slice, judged by sign-off, not by the bench.
   * - R11
     - ``workload``, ``stalls``
     - Full rate with credits returned with the answer and with credits returned 18 cycles after the request.
   * - S1
     - ``stalls``, ``review_cases``, ``case_regression``
     - Independent response stalls on every lane, a lane holding back a spanning class for 600 cycles while the other 23 lanes give at least 230 responses, and lane 0 holding its responses while a class-0 operation of slice 1 must still go out.
   * - S2
     - ``review_cases``, ``reset_core``
     - A core reset during a transfer with a write during it, then the written masks and the order of two class-3 stores, and a core reset in every other cycle of a transfer.
   * - S3
     - ``credit_starve``
     - Same-address class-3 stores from slices 0 and 1 every cycle until the lanes close, with rule 2 judged on acceptance order, and the youngest store last in memory.
   * - S4
     - ``errors``, ``stalls``
     - Data and data parity errors only mark the response, and a control parity error is fatal.
   * - S5
     - ``errors``, ``review_cases``
     - A write already waiting when a fatal return arrives completes, and later writes take no wait states and reach the core after the core reset.

Protocol model counterexamples
------------------------------

Each counterexample of the protocol models is replayed as a directed case of ``case_regression``, as the protocol models manual, Bench test cases, describes it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Model run
     - Replay and check
   * - ``pipeline_no_written``
     - Eight rounds of old payloads in the slots, then a class-0 and a class-1 operation in one cycle on one link with class 0 spanning. Every payload is checked, and the stuck check finds nothing left that could go.
   * - ``pipeline_blind``
     - Two lanes per slice offer class 0 on link 0 in every cycle with the bank answering after one cycle. Every link 0 carries one request per cycle (1,000 per 1,000 cycles).
   * - ``messages_no_guard``
     - Replayed in ``credit_starve`` as above.
   * - ``messages_no_d7``
     - Lane 0 holds its responses for 200 cycles while slice 0 fills with completed class-0 operations, and a younger class-0 operation of slice 1 must go out and every operation complete.
   * - Returns out of order
     - Two class-0 operations on one lane of every slice, the younger answered first. The older response comes first.

Four-state simulation
---------------------

On the RTL of commit ``9a68f2a`` every run passes in the four-state simulator as well, and so does the power-up run from an unknown start and from three random, an all-ones and an all-zeros start of ``mou_top``, with no control output unknown in the 60 cycles after each reset. Six runs (``workload``, ``cross_latency``, ``errors``, ``reset_both``, ``credit_starve`` and ``case_regression``) take the same number of cycles in both simulators. The six runs with random response stalls part after about 100 cycles. In ``config_switch`` operation 60 is accepted, released and returned in the same cycles in both, and its response is taken in cycle 136 in Verilator and in cycle 138 in the four-state simulator. Neither registers started at zero nor the clock gate cell's model changes that cycle, so the cause lies elsewhere below the ports and was not found.

Mutants and coverage
--------------------

Mutants
~~~~~~~

Sign-off draws 30 mutants over all modules and 20 in control logic, and the bars are 26 and 14 caught. On the RTL of commit ``1bf813b`` the testbench of commit ``8cafa2e`` caught 20 of 30 and 13 of 20. Its survivors showed what it did not look at, and each now has a check.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Survivor on ``1bf813b``
     - Check that now catches it
   * - Port reset synchronizer of slice 2 stuck released
     - Every edge of a core reset, not only from the third
   * - ``test_mode`` path of the core reset synchronizer
     - ``reset_core``, resets with ``test_mode`` high
   * - Age guard of class 10 in the west half
     - ``credit_starve``, a held load per class and half of the row
   * - One bit of slice 1's merged watermark of class 12
     - ``cross_latency``, spanning latency of every slice and class from both parities
   * - Look-ahead search, spanning counts and a cleared look-ahead bit in slices 0, 1 and 3
     - ``cross_latency``, spanning latency of every slice and class, and twenty entries behind a held operation
   * - Per-class allocation count and first lane of slices 1 and 4
     - ``cross_latency``, spanning latency of every slice and class
   * - One free entry of slice 1 never offered
     - ``workload``, full tables
   * - Error bit of lane 5's response buffer reloaded under back-pressure
     - ``stalls``, corrupted returns under response stalls

On that draw and that RTL the testbench with these checks caught 27 of 30 and 18 of 20, with the random stimulus of that time. Sign-off's own run on the RTL of commit ``9a68f2a``, with the present random stimulus, catches 24 of 30 (below the bar of 26) and 18 of 20. Three mutants that the ``random`` run caught with the earlier stimulus are not caught with the present one: a stuck bit of ``CLASS_ORDER[5]``, the class compare of slice 4's head lane update, and a stuck bit of the second look-ahead search's class in slice 5. The write of every mask bit as one and as zero in ``errors`` was added after that run to catch the first of them, and no mutant run has confirmed it yet.

.. list-table:: Survivors on ``9a68f2a``
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no run sees it
   * - Request queue free list, slots 24 to 31 of one link never offered
     - Any slot that is not outstanding is correct at the ports. With 24 entries a link never holds more than 25 slots, so the unit still works.
   * - Return buffer memory read enable stuck high
     - The memory reads every cycle, but only the read of the cycle after a pick reaches the lane.
   * - Lane bit 0 of a class head in a slice stuck high
     - The watermark then names another lane of the same slice with the same time. No stamp of another slice lies between the two, so no comparison changes.
   * - Same-class count of one allocation cycle forced to zero (two control mutants)
     - Two operations of one class get the same rank only when they arrived in different cycles and are allocated in one, behind a full table, with an operation of another slice between them. No run builds that case.
   * - Bit 15 of ``CLASS_ORDER[5]`` stuck at zero
     - No run wrote that bit as one. The write of every mask bit in ``errors`` now does.
   * - Class compare of the head lane update of class 11 in slice 4
     - It moves the lane field of the watermark and, in rare states, more. The ``random`` run caught it with the earlier stimulus, and no directed case aims at it.
   * - Bit 2 of the class served by the second look-ahead search of slice 5 stuck at one
     - It needs two spanning classes of slice 5 waiting for a look-ahead at once, and later an older operation of the class it serves instead, held in another slice. Four spanning classes clear together only in slices 0 to 3.

Coverage
~~~~~~~~

On the RTL of commit ``9a68f2a`` the twelve runs together reach 99.6% of the lines (915 of 919) and 99.1% of the branches (314 of 317). The lines not reached are the two searches for an empty spanning check in ``mou_order_table`` (the lowest and the highest class with ``need_empty``), with the branch that selects them. They are taken only when a class of a slice passes its check in a cycle in which neither search has found its next entry. Four spanning classes clearing together in one slice do not bring that about, and no run does.

Timing
~~~~~~

Sign-off on two cores took these times.

.. list-table::
   :header-rows: 1

   * - Check
     - Seconds
     - Run
   * - ``bench``, with the Verilator build
     - 155
     - RTL ``9a68f2a``, present testbench
   * - ``mutants``
     - 2,548
     - RTL ``9a68f2a``, testbench without the write of every mask bit
   * - ``coverage``
     - 170
     - RTL ``9a68f2a``, testbench without the write of every mask bit

Misses
------

On the RTL of commit ``1bf813b`` two checks of ``cross_latency`` failed. Six spanning operations of six classes, one per slice, accepted in one cycle went out 11 cycles after acceptance in slices 1 to 5, where the specification, Latency, allows 10 (operations 510 to 514, accepted in cycle 6023 and released in cycle 6034). A spanning class used by each slice alone, while the others ran classes of their own, moved 663 to 700 operations per 1,000 cycles against the 857 of the specification, Throughput. The slice published its oldest waiting operation, of any class, as the watermark of every class, where the specification, Watermarks and cross-slice release, counts class-``c`` operations only. Commit ``9a68f2a`` takes each class's watermark from its own waiting operations, and both checks pass on it. No run fails on that RTL.

Weaknesses and what is not checked
----------------------------------

- The slot number is checked only for uniqueness on its link. The interface gives no rule for which free slot is taken.
- The lane field of a watermark within its own slice cannot be seen at the ports, and the lane of the head entry is not checked.
- Two operations of one class arriving in different cycles and allocated in one cycle, with another slice's operation between them, are not built on purpose, so a fault in their ranks can go unseen.
- The refill of an empty spanning check is never reached (see Coverage).
- The mutant score over all modules is 24 of 30 on the RTL of commit ``9a68f2a``, below the bar of 26, until a mutant run confirms the new register check and cases are added for the look-ahead class of slice 5 and the head lane update.
- The stamp counter passes 2^15 in ``credit_starve`` but never wraps past 2^16 in any run.
- ``STATUS`` and ``ERROR`` are read after fixed waits, so the 12-cycle bound is checked as an upper bound only, and a ``STATUS`` condition shorter than two ``clk_fab`` cycles is not looked for.
- An excess credit is sent only on a quiet link. Within 6 cycles of a request the interface lets the unit count it either way, and that window is not tested.
- The AHB master issues single transfers. Back-to-back pipelined transfers and bursts are not driven.
- Resets shorter than the specified 16 ns, and resets with a clock stopped, are outside the specification and are not run.
- ``scan_en``, ``scan_in`` and ``scan_out`` are held at zero. Scan shift is checked by the project's scan check, not by the testbench. ``test_mode`` is raised only for resets.
- The random run uses one seed. Further seeds pass or fail outside sign-off and are not recorded.
- Verilator runs in two states. Unknown values are looked for in the four-state simulator, where six runs take a different number of cycles than in Verilator for a reason not found (see Four-state simulation).
