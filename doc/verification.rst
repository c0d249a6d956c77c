Stonewall-MOU verification
==========================

The unit is verified by one self-checking testbench, ``mou_tb``, which drives ``mou_top`` at its ports and judges everything that it sees there against a reference model. The testbench and the model check the unit against the specification and the interface manual alone. They live in ``tb/``: ``mou_ref_pkg.sv`` holds the reference model, ``mou_tb.sv`` the drivers and port checks, and ``mou_tb_tests.svh`` the twelve runs. Directed cases with many rows are kept as tables in ``tests/cases/`` (``latency_pairs.svh``, ``config_writes.svh`` and ``return_errors.svh``).

Testbench
---------

Structure
~~~~~~~~~

``clk_core`` runs at the period given by ``+period_ns`` (0.952 ns in every run) and ``clk_fab`` at 2.857 ns, started 0.31 ns later, so the two clocks drift through every phase. Both resets are held low for 40 ns at power-up, and nothing is judged before they have acted. A reset pin is never lowered on a rising edge of its own clock. The ports follow the fall of the pin (interface manual, Resets at the ports), so at an edge that coincides with it they may still show their old values, and which of the two a simulator shows depends on the order in which it runs the two events. Such a fall is moved 10 ps past the edge. The testbench has four parts.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - Function
   * - Array model
     - Offers operations on the 24 lanes, from a queue of directed operations or from a generator per lane (workload mix, one class, fixed class and link, or random classes and addresses from a small pool so that addresses collide). An offer is held until it is accepted, and idle payloads are random. A lane never gets a tag that is still open on it. A lane issues only while its operations in flight are below its room, and each lane drives ``lane_rsp_ready`` from its own pattern (a ready percentage, a longest stall and a hold until a given cycle), so it never waits for another lane.
   * - Cache model
     - One bank per link. It applies stores with their strobes to a shared memory, serves requests in order or shuffled, answers 18 cycles after ``link_req_valid`` plus an optional random delay, which makes the round trip of the specification 28 cycles, and returns the credit with the answer or a set number of cycles after the request. A return can be held, and credits can be withheld or sent in excess. It can corrupt a return in each of the ways of the interface manual, Errors, on request or at random (non-fatal kinds only), and can send a return a second time in the next cycle. It is reset with the core and sends nothing until the fourth edge after the core reset ends.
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

The sign-off command builds the testbench in Verilator and runs the twelve plusargs of ``design.json``. ``make -f tb/tb.mk bench`` does the same outside it and prints a summary with each run's time and figures. ``OT_ENTRIES=N`` builds the testbench for a table of ``N`` entries (the define ``MOU_OT_ENTRIES``) in ``build/benchN``, and the four-state simulator takes the same variable. The testbench reads the size from ``ID`` and judges every rate against the target of that size. A build takes about ten minutes on three threads. The four-state simulator runs the same testbench through ``make -f tools/sim.mk sim``, which adds a short power-up run (``+test=power_up``) from unknown, random, all-ones and all-zeros start states of ``mou_top``. The Tools manual names the simulator.

Every random choice comes from the testbench's own generator, seeded by ``+seed``. The array and cache models draw from one stream and the test code from another, so a run gives the same stimulus whatever order a simulator runs the processes of one time step in. The clocks are two-state variables, so that a four-state simulator sees no clock edge at time zero.

Comparing two RTL versions
~~~~~~~~~~~~~~~~~~~~~~~~~~

A change made for timing alone must leave every event at the ports of ``mou_top`` in the same cycle. ``make compare-rtl BASE=COMMIT`` builds the testbench once with ``rtl/`` of the commit (``d9a3aab``, release 1.3, when ``BASE`` is not given) and once with ``rtl/`` of the working tree, runs every run of ``design.json`` with the same plusargs and seed in both, and compares the events. The testbench, the memory model and the probe come from the working tree in both builds. Each RTL version is copied into ``build/compare/snapshots``, in a folder named by a hash of the content of everything that the build reads, so an unchanged version is reused.

The probe ``mou_port_probe`` in ``tests/compare/`` is bound into ``mou_top`` and writes one line for each event below, with its cycle counted as the testbench counts ``cycle``, from 1 at the first rising edge of the port's clock. Each event is named so that it can be found in the other run.

.. list-table::
   :header-rows: 1
   :widths: 14 34 26 26

   * - Event
     - Written when
     - Fields
     - Named by
   * - ``accept``
     - ``lane_req_valid`` and ``lane_req_ready`` are high at a ``clk_core`` edge
     - tag, class, store, address, strobe, data
     - lane and order of acceptance on it
   * - ``request``
     - ``link_req_valid`` is high
     - payload
     - the oldest operation of the link's slice with the same address, data, strobe and store that has not been sent
   * - ``return``
     - ``link_rsp_valid`` is high
     - payload
     - the operation last sent in its slot, and the count of its returns
   * - ``response``
     - ``lane_rsp_valid`` and ``lane_rsp_ready`` are high
     - tag, error, data
     - the oldest open operation of the lane with that tag
   * - ``credit``
     - ``link_req_credit`` is high
     -
     - link and order
   * - ``ahb``
     - a data phase ends, with the ``clk_fab`` cycle of its address phase
     - write, address, size, transfer type, data, ``ahb_hresp``, wait states
     - order
   * - ``reset``
     - ``rst_core_n`` or ``rst_fab_n`` changes, with the cycles of both clocks
     - level
     - pin, level and order
   * - ``end``
     - the run finishes
     - cycles of both clocks
     -

An operation is named by its lane and order of acceptance, so its request, returns and response are paired with those of the same operation in the other run. A request, return or response that belongs to no open operation is named by its order on its port. A run is identical when every event has its counterpart with the same cycle and fields. Otherwise each difference is reported as moved (same fields, another cycle), changed (other fields) or present in one run only. For each run the report gives the first difference, the first difference that is not a move, a histogram of cycle shifts per event kind, and the next nine differences. ``build/compare/report.txt`` holds the report and ``build/compare/runs/new/RUN.differences`` every difference.

Once an event has moved, the testbench's random stream is drawn in another order, so later operations carry other addresses, classes and data. They are still paired by lane and order and count as changed. The moves before the first change of fields are the RTL's own.

The comparison exits with 0 when every run is identical, with 1 when events differ or either version fails the testbench, and with 2 when a run could not be judged: a build or run that ends without a verdict, a run over 900 s, or an event file that is missing, empty or without its ``end`` line. ``COMPARE_FLAGS=--allow-moves`` turns differing events into a pass while every run ends and passes, for a change that may move events, and ``--rtl DIR``, ``--runs`` and ``--seed`` compare another RTL folder, fewer runs or another seed. ``COMPARE_JOBS`` runs (4) go at once on the cores of ``CPUS``, one thread each.

.. list-table:: Comparisons with release 1.3's RTL at 24 entries
   :header-rows: 1
   :widths: 30 50 20

   * - Changed RTL
     - Result
     - Time on 4 cores
   * - The working tree at commit ``885aa1f`` (release 1.3's RTL with the size define)
     - Identical in all 12 runs, 652,975 events
     - 49 to 56 s
   * - Scratch copy with ``link_req_valid`` and ``link_req_payload`` of link 5 registered once more
     - Differs in all 12 runs, first in ``workload`` at the request of lane 9's first operation, cycle 279 to 280. The testbench fails every run.
     - 58 s
   * - Scratch copy with ``link_req_credit`` of link 5 registered once more before the link edge
     - Differs in ``review_cases`` alone, first at the request of lane 11's operation 24, cycle 194 to 195. The testbench passes every run.
     - 54 s

The times were taken while other jobs loaded the host. The 24 runs take 157 to 188 s of one core in all, and each build about a second of it. The same testbench with the probe built in Verilator at ``-O0`` took 80 s to build on four threads and 39 s to run ``credit_starve``, against 4 s, so the comparison runs in the four-state simulator. Verilator gave the same events in ``workload``, ``errors`` and ``credit_starve``, apart from the order of the lines of the two reset pins that fall together.

Events are seen only where a transfer happens. A ready or valid that changes without a transfer, ``ahb_hreadyout`` outside a transfer, and the scan ports are not compared. The slot is part of the request and return payloads, so another choice of slot counts as changed. ``OT_ENTRIES`` other than 24 passes the size define to both builds, which a base older than the define ignores.

Runs
----

Every run starts from both resets and the reset masks. The figures are from ``make -f tb/tb.mk bench`` at 24 entries on the RTL of commit ``4ac1b81`` (the RTL of ``9a68f2a`` with the size define) and the testbench of commit ``6b2fe0b``, in Verilator, where every run passes. The four-state simulator gives the same figures run by run. The other sizes are under Sizes below.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Run
     - Content
     - Figures
   * - ``workload``
     - Registers after reset. Every lane issues the workload mix (four classes of its own, links alternating, one store in four) and the rate is measured over 2,000 cycles after 400, together with the round trip: the mean time from ``link_req_valid`` to the response at the lane port plus the 4 cycles of the specification, Round trip. The run fails when the rate of the six slices or of the slowest one is below 0.99 of the target, or the round trip below 28 cycles. Every slice then holds as many operations as ``ID`` gives entries, half on each link, with every return held, and all of them must be released. From 56 entries this is more than the 48 credits of a slice, and the rest go out as the returns bring their credits back. The same follows with every operation of a slice on one link, so that above 64 entries allocation waits for a free slot (specification, Credits and slots).
     - 852 operations per 1,000 cycles per slice (target 0.99 x 857 = 849 at 24 entries), lowest slice 852, round trip 28.00 cycles
   * - ``cross_latency``
     - Uncontended local and spanning latency on six lanes, return in one slice to the dependent request in ten slice pairs, a spanning class used in turn by two slices, the spanning latency of every slice and class from both parities of the acceptance time, the same for six operations accepted together, a spanning class used by each slice alone while the others run their own, twenty entries of a spanning class clearing behind an operation held in the next slice (every slice and class), four spanning classes clearing together in one slice, and spanning entries clearing in order behind a held operation of another slice.
     - Cross-slice 10 cycles, spanning release 10 cycles (also when accepted together), spanning pair 36 per 1,000 cycles (one per 28 cycles is 35.7), spanning class alone in each slice 860 per 1,000 cycles, 20 entries cleared in 20 cycles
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
     - First ``ERROR`` through a core reset (the task ``test_error_reset``, which ``+test=error_reset`` also runs alone): from an idle unit with ``ERROR`` cleared, one load whose return has data parity bit 64 inverted, then one whose return has control parity bit 71 inverted, and for each ``rst_core_n`` falls for 16 ns in the cycle 2 to 14 cycles after the cycle of the return. ``ERROR`` is read 16 ``clk_fab`` cycles after the lanes have reopened, and the bit must be set in every case, with ``STATUS.FATAL`` clear after the reset. Then twelve non-fatal corruptions, ``ERROR`` writes of zeros and ones, an excess credit on each link of slice 3, illegal sizes and addresses, IDLE and BUSY transfers, writes to read-only registers, a write behind another slave's wait states, every mask bit written as one and as zero and read back, and six fatal returns of six kinds, one in each slice, each followed by a write, a minimum core reset and a check of the written mask. Then rounds from an empty table (eight at 24 entries, two for every six entries of ``ID``), in which every slice sends the return of one operation a second time in the next cycle and must report it as fatal. Together the rounds cover every entry on both links.
     -
   * - ``credit_starve``
     - One link starved of credits with a class-3 store at its head and a class-0 load held by the bank, while other lanes offer traffic, past 2^15 cycles. Same-address class-3 stores from slices 0 and 1 every cycle until the lanes close. One held load for each class in each half of the row is accepted, eight open cycles apart, while the stuck store ages, and once the store has completed the loads return one at a time. Each must close the lanes by itself until its return.
     - Lanes closed at a lag of 16,386 open cycles
   * - ``review_cases``
     - Bursts of four same-link operations behind a blocked head in every slice, one class alone at one per cycle, response stalls with a lane holding back a spanning class for 600 cycles, a core reset during a transfer with a write in it, and a flipped slot bit followed by a write and a core reset. Then, with every class spanning, the oldest entry of each class completes in every slice while a younger one stays open, with one older operation on link 0, one on link 1, or one on each link returning in one cycle. Then two spanning classes of one slice clear ten entries each, for every pair of neighbouring classes. Last, from an empty table in each round, a spanning operation held back by the cross-slice rule is placed in each table entry in turn, and every other entry is filled with class-7 operations that wait for that entry alone (``CLASS_ORDER[7]`` holds only the two spanning classes). None may go out before it.
     - One class 856 per 1,000 cycles per slice
   * - ``stalls``
     - A different response pattern and room on every lane with shuffled bank answers and random non-fatal corruption of 30% of returns, then credits returned 18 cycles after each request under the workload mix, three times: with each lane's place in the mix as the random traffic left it, started afresh as in ``workload``, and with lanes 1 and 3 of each slice one operation ahead, so that the four lanes of a slice use one link in each step. Each rate must reach 0.99 of the target in the six slices together and in the slowest one.
     - 858, 854 and 858 per 1,000 cycles per slice
   * - ``random``
     - First every lane issues operations of random classes to random addresses, so that address bit 6 picks the link at random, and the rate is measured over 1,000 cycles after 400 with no target. Then random masks, traffic, stalls, bank order, credit policy, writes, corruptions and resets of either domain (seed 1).
     - 860 per 1,000 cycles per slice with random links
   * - ``case_regression``
     - The counterexamples of the protocol models (see below), and the fifth open class-5 response of lane 3 in every slice, allocated through the third port and returned ahead of the four older ones.
     - One class on one link 1,000 requests per 1,000 cycles

Every check of the model and the port checks above run in every run. After each run of directed cases a drain and, where masks were changed, an exact check of the masks in force follow (one blocked class per slice with every other class offered behind it).

Sizes
~~~~~

The testbench is the same at every accepted size and holds each rate to the target of the size that ``ID`` gives. The first table gives the twelve runs on the RTL of commit ``470fa23``, with the allocation change (specification, Round trip), in the four-state simulator (``make -f tools/sim.mk``, seed 1), where all twelve pass at every size. Sign-off runs the same testbench in Verilator at 24 and 56 entries (Runs above and the run records), and ``make -f tb/tb.mk bench`` ran it in Verilator at 32, 48, 64 and 80 entries on the frozen RTL, where all twelve pass with the same ``workload`` and ``stalls`` figures as below (bench-sizes-02). Rates are operations per 1,000 cycles per slice. The three ``stalls`` rates have credits returned 18 cycles after each request, with the lanes as the random traffic left them, with the mix started afresh, and with the four lanes of a slice on one link in each step. The round trip is the testbench's figure, the time from ``link_req_valid`` to the response plus 4 cycles. It reads 28.00 because the cache model answers after 18 cycles, while the unit now holds each entry ``L + 8`` = 26 cycles (specification, Round trip), so the rates below 56 entries lie above ``OT_ENTRIES/28``.

.. list-table::
   :header-rows: 1

   * - Entries
     - Target
     - ``workload`` (slowest slice)
     - Round trip
     - ``stalls``
     - Random links
     - One class
     - Runs passing
   * - 24
     - 857
     - 923 (923)
     - 28.00
     - 924, 926, 928
     - 924
     - 924
     - 12
   * - 32
     - 1,143
     - 1,230 (1,230)
     - 28.00
     - 1,235, 1,238, 1,233
     - 1,213
     - 1,000
     - 12
   * - 48
     - 1,714
     - 1,846 (1,846)
     - 28.00
     - 1,828, 1,848, 1,784
     - 1,679
     - 1,000
     - 12
   * - 56
     - 2,000
     - 2,000 (2,000)
     - 28.00
     - 1,995, 2,000, 1,997
     - 1,781
     - 1,000
     - 12
   * - 64
     - 2,000
     - 2,000 (2,000)
     - 28.00
     - 1,999, 2,000, 2,000
     - 1,787
     - 1,000
     - 12
   * - 80
     - 2,000
     - 2,000 (2,000)
     - 28.00
     - 2,000, 2,000, 2,000
     - 1,787
     - 1,000
     - 12

The same runs on release 1.3's RTL with the size define (commit ``4ac1b81``) and the testbench of commit ``6b2fe0b``, in Verilator, gave the table below. The time is the sum of the twelve runs, measured while another build or bench ran beside them.

.. list-table::
   :header-rows: 1

   * - Entries
     - Target
     - ``workload`` (slowest slice)
     - Round trip
     - ``stalls``
     - Random links
     - One class
     - Runs passing
     - Seconds
   * - 24
     - 857
     - 852 (852)
     - 28.00
     - 858, 854, 858
     - 860
     - 856
     - 12
     - 39.1
   * - 32
     - 1,143
     - 1,139 (1,139)
     - 28.00
     - 1,145, 1,142, 1,147
     - 1,134
     - 1,000
     - 12
     - 51.3
   * - 48
     - 1,714
     - 1,715 (1,715)
     - 28.00
     - 1,688, 1,718, 1,650
     - 1,602
     - 1,000
     - 11, ``stalls`` fails
     - 76.2
   * - 56
     - 2,000
     - 2,000 (2,000)
     - 28.00
     - 1,936, 2,000, 1,895
     - 1,743
     - 1,000
     - 11, ``stalls`` fails
     - 99.7
   * - 64
     - 2,000
     - 2,000 (2,000)
     - 28.00
     - 2,000, 2,000, 1,998
     - 1,802
     - 1,000
     - 12
     - 123.5
   * - 80
     - 2,000
     - 2,000 (2,000)
     - 28.00
     - 2,000, 2,000, 2,000
     - 1,806
     - 1,000
     - 12
     - 177.4

Release 1.3's testbench failed in three places at the larger sizes, and each failure was traced at the ports.

The full-table step of ``workload`` left 8, 16 and 32 operations per slice live at 56, 64 and 80 entries, and ``STATUS`` did not read idle. From 56 entries a slice holds more operations than the 48 credits of its links. The operations that waited for a credit reached the cache model only after the held returns had been released, still marked as held, so the model never answered them. That broke the specification, Obligations of the array and the cache banks, under which every request gets exactly one return. The fault was the testbench's. Releasing the returns now clears the mark of every operation not yet sent, and the step passes at every size.

At 80 entries ``review_cases`` failed with ``lane_req_ready`` at ``ffffff`` at edge 1 of a core reset (cycle 39,297). The random phase of a minimum core reset had put the fall of ``rst_core_n`` exactly on a rising edge of ``clk_core``, and both simulators sampled the ports at that edge before the fall had reached them. The interface manual, Resets at the ports, forces the ports low once the pin has fallen, so the testbench had judged an edge that the unit sees before the reset. The fault was the testbench's, and the fix is under Structure.

The credit-lag case of ``stalls`` measured 1,936 per 1,000 cycles at 56 entries against 0.99 x 2,000, and 1,688 at 48 entries against 0.99 x 1,714, where ``workload`` measured 2,000 and 1,715. The credit loop is not the cause. At 56 entries every link kept at least 6 credits in hand at the ports in every cycle of the measurement. Link 4, for example, sent a request in slot 12 in cycle 5,600, got its credit back in cycle 5,618 and sent its next request in cycle 5,619. With the credits held back longer, so that the unit's own count ran out, a credit at ``link_req_credit`` in cycle ``t`` allowed a request at ``link_req_valid`` in cycle ``t+5``. The loop is therefore 18 + 5 = 23 cycles, within the 24 credits of the specification, Credits and slots. The case had left each lane where the random traffic before it had stopped in the mix, so that at 56 entries three lanes of slices 2 to 5 used one link in each step. The same traffic with credits returned with the answer also gave 1,936, and the mix started afresh gave 2,000 with either policy. The case stays as it was, the credit policy is now also measured on the mix started afresh, and the failure was a miss of the design. It was traced to the waits of allocation and fixed with the allocation change (run records allocation-01 and allocation-02), after which it passes at every size.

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
     - Full rate with credits returned with the answer, and with credits returned 18 cycles after the request on the workload's own mix.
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

On the RTL of commit ``4ac1b81`` and the testbench of commit ``6b2fe0b`` every run passes in the four-state simulator at 24 entries, and so does the power-up run from an unknown start and from three random, an all-ones and an all-zeros start of ``mou_top``, with no control output unknown in the 60 cycles after each reset. Every run takes the same number of cycles in both simulators and prints the same figures (``credit_starve`` 34,386 cycles, ``errors`` 15,122, ``random`` 7,287, ``power_up`` 1,012), and the logs are the same apart from the simulators' own lines. At 32 to 80 entries the two simulators give the same cycles, figures and verdicts run by run, with ``stalls`` failing at 48 and 56 entries in both, and the power-up and start-state runs pass at every size.

Before that, seven to eight of the twelve runs parted, ``errors`` for example at 14,404 cycles in Verilator and 14,819 in the four-state simulator, with the same verdicts. Traces of every random draw in both simulators were equal up to cycle 114, the first cycle with a valid return on a link. There the cache model drove ``link_rsp_payload`` with ``valid ? payload : {random64(), random32()}``. Verilator evaluates both sides of a conditional that wide and so drew three numbers for the idle filler in every cycle with a return, while the four-state simulator drew none, as the language requires. The array and cache models share one stream, so the lanes' offers differed from cycle 116 on. Verilator also turns an ``if``/``else`` of that form back into the same conditional. The filler is therefore drawn in every cycle before the choice, and no draw is left as an operand of ``?:``, ``&&`` or ``||`` or beside another draw in one expression, whose order of evaluation the simulators also choose differently. Rounding of the delays was ruled out (both simulators round the ``clk_fab`` half period to 1.429 ns), as were unknown values, which appear only before reset.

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

On that draw and that RTL the testbench with these checks caught 27 of 30 and 18 of 20, with the random stimulus of that time.

Each level has a draw of its own. At the slice level a mutant is placed in ``mou_slice`` and so in all six slices. At the top it is placed in one instance, a slice mutant in one slice. On the RTL of commit ``9a68f2a`` the runs signoff-slice-04 and signoff-top-02 left the survivors below, and a directed case was added for each one that changes what is seen at the ports.

.. list-table:: Cases for the survivors on ``9a68f2a``
   :header-rows: 1
   :widths: 10 32 38 20

   * - Mutant
     - Change
     - What it breaks at the ports
     - Case
   * - Slice 17
     - The return lookup of link 1 does not exclude entry 6 while its completion of the previous cycle is being marked
     - A second return for the slot, in the cycle after the first, is taken as a completion instead of a fatal ``UNKNOWN_SLOT``
     - ``errors``, returns sent twice
   * - Slice 19
     - Bit 2 of the response place of entry 6, allocated from lane 3 through the third port, stuck at zero
     - The fifth open response of a class on lane 3 is given before the four older ones (rule 3)
     - ``case_regression``, fifth open response
   * - Slice 22
     - The count of completions of class 14 in one cycle reads zero when both links complete that class
     - The open count of the class never returns to zero, its watermark stays at time 0, and spanning operations of the class in the other slices are held back for good
     - ``review_cases``, spanning heads with an older operation on each link
   * - Slice 30
     - Class 1 ignores the result of the first refill search
     - While a higher class of the slice clears, class 1 gets no look-ahead and its entries stop going out at one per cycle
     - ``review_cases``, spanning pairs
   * - Slice 104 (control)
     - The credit overflow check of link 1 tests for a release instead of its absence
     - An excess credit on link 1 is counted instead of recorded, and the link sends a 25th request
     - ``errors``, excess credit on each link
   * - Top 19
     - The head update of class 11 in slice 4 from a link-0 completion compares with class 15
     - When the head of class 11 completes on link 0, its watermark stays at the completed operation, and a dependent operation in another slice waits for the younger entry
     - ``review_cases``, spanning heads with the older operation on link 0

Each case passes on the RTL and fails with its mutant switched on.

With the testbench of release 1.3, whose cache model answers after 18 cycles and whose random run starts with a measured phase, the slice draw's mutant 11 survived in a bench, mutant and coverage run of sign-off (``--only bench,mutants,coverage``) on the RTL of ``9a68f2a``. It was caught before by the random run alone. It drops bit 12 of one entry's dependency row, so that entry no longer waits for an older operation in entry 12 that is not released. The blocked-entry case of ``review_cases`` now places a held-back operation in every entry with every other entry depending on it alone. Built with sign-off's mutated netlist, ``review_cases`` passes with no mutant and fails with mutant 11 switched on (rule 1, in slices 2 to 5 in the round for entry 12, and in slices 0 and 1 in the round for entry 8, where their quarter 0 runs one group late).

The other survivors change nothing that the interface manual defines.

.. list-table:: Survivors that no test of the interface can catch
   :header-rows: 1
   :widths: 10 32 58

   * - Mutant
     - Change
     - Why no test can catch it
   * - Slice 7
     - The slot register of lane 1, slot 1 in the ingress is clocked on the falling edge, through its clock gate's inverted clock pin
     - The register then loads in the middle of the write cycle instead of at the next rising edge. Its data (the lane's request fields and ``time_stamp``) and its enable come from registers of the top and the slice, which change only at the rising edge, so it loads the same value. In that half cycle the slot is not yet counted in its lane buffer, and every use of its fields is masked by the buffer count or by the allocation of that lane, so nothing reads the early value. The mutant is equivalent as long as the slice's inputs come from registers, which ``mou_top`` guarantees.
   * - Slice 23 (22 on ``88c3fc9``)
     - The free-slot search of link 1 in the request queue always reports a free slot
     - It differs from the correct search only when all 64 slots of the link are taken. A slot is held from the offer until its response is read, one cycle after the pick on ``88c3fc9``, so a link holds at most one slot per table entry plus the one offered and the two being read, 27 of 64. The mutant is equivalent.
   * - Slice 90 (control)
     - In the count of earlier same-class operations of one allocation cycle, the class match of port 2 counted for port 1 is inverted
     - The count of port ``q`` reads the pair result only for a port ``p`` with a lower allocation order. A port's order is the number of valid free-entry candidates below it, so port 2 never comes before port 1, and the result is never used. The mutant is equivalent. Top mutants 96 and 97 (control) change the pairs of port 1 with ports 2 and 3 in the same statement, and are equivalent for the same reason.
   * - Slice 105 (control; 106 on ``88c3fc9``)
     - The return buffer's turn register stuck at zero
     - The start of the rotation that shares the lanes between the two links no longer moves, so link 0 always tries lane 0 first and link 1 lane 2. Responses still come in class order and up to two per cycle per slice. The interface sets no order between responses of different lanes, and a lane that is passed over is not held back for good, because the entries it keeps leave the lanes ahead of it too few to have a response ready in every cycle. Only the timing of responses changes.
   * - Top 3
     - Slots 24 to 31 of link 0 in slice 1 are never offered
     - Only the choice of slot changes, which the interface leaves free. Slot 24 is offered only when slots 0 to 23 are all held, and the mutant then offers slot 32. With at most 25 slots held per link the unit still works.
   * - Top 13
     - The read enable of slice 1's return buffer memory of link 0 stuck high
     - The memory reads in every cycle, but its data is taken into a lane's output only in the cycle after a pick, when the enable is high anyway. A read of a word written in the same cycle gives an unknown value in the memory model, and that value is never used. The mutant is equivalent.
   * - Top 29
     - Bit 0 of the head lane register of class 15 in slice 4 stuck at one
     - It changes only the lane bits (1:0) of the slice's watermark of class 15. A watermark is compared only with stamps and watermarks of other slices, whose slice field differs, so those bits never decide a comparison, and the age guard reads the time field alone. The mutant is equivalent.

The scores of both levels are below. The figures of the present testbench come from sign-off's design, bench, coverage and mutant checks (``--only design,bench,coverage,mutants``) at 24 entries, on the RTL of commit ``4ac1b81`` (the RTL of ``9a68f2a`` with the size define) and the testbench of commit ``6b2fe0b`` (bench-sizes-01). They left exactly the survivors of the tables above, slice mutants 7, 23, 90 and 105 and top mutants 3, 13, 29, 96 and 97, as the testbench of release 1.3 did. Lines and branches are covered to 100% at both levels.

.. list-table:: Mutants caught
   :header-rows: 1

   * - Level
     - Draw
     - Earlier testbench
     - Present testbench
   * - Slice
     - All modules (bar 26)
     - 24 of 30 (signoff-slice-04)
     - 28 of 30
   * - Slice
     - Control logic (bar 14)
     - 17 of 20 (signoff-slice-04)
     - 18 of 20
   * - Top
     - All modules (bar 26)
     - 26 of 30 (signoff-top-02)
     - 27 of 30
   * - Top
     - Control logic (bar 14)
     - 18 of 20 (signoff-top-02)
     - 18 of 20

Coverage
~~~~~~~~

On the RTL of commit ``9a68f2a`` the twelve runs together reach every line and branch of the RTL, 919 lines and 317 branches at the top and 665 and 215 in the slice, in sign-off's coverage check on the present testbench (commit ``201b889``). The earlier testbench left out the two searches for an empty spanning check in ``mou_order_table`` (the lowest and the highest class with ``need_empty``). They are taken only when a class of a slice passes its check in a cycle in which neither search has found its next entry, and the spanning heads and pairs added to ``review_cases`` now bring that about.

Timing
~~~~~~

Sign-off on three cores took these times on the RTL of commit ``9a68f2a`` and the present testbench, with each level's checks run alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice, seconds
     - Top, seconds
   * - ``bench``, with the Verilator build
     - 168
     - 270
   * - ``mutants``
     - 573
     - 1,429
   * - ``coverage``
     - 111
     - 120

The twelve runs of ``make -f tb/tb.mk bench`` take 38.7 s in Verilator at 24 entries, one run after another on one core, against 42.6 s for the testbench of release 1.3 on the same host. ``credit_starve`` shares one build-up of 2^14 open cycles between its two age-guard steps, 34,386 cycles instead of 50,997, which pays for the added steps. The larger sizes take longer (Sizes).

Misses
------

On the RTL of commit ``1bf813b`` two checks of ``cross_latency`` failed. Six spanning operations of six classes, one per slice, accepted in one cycle went out 11 cycles after acceptance in slices 1 to 5, where the specification, Latency, allows 10 (operations 510 to 514, accepted in cycle 6023 and released in cycle 6034). A spanning class used by each slice alone, while the others ran classes of their own, moved 663 to 700 operations per 1,000 cycles against the 857 of the specification, Throughput. The slice published its oldest waiting operation, of any class, as the watermark of every class, where the specification, Watermarks and cross-slice release, counts class-``c`` operations only. Commit ``9a68f2a`` takes each class's watermark from its own waiting operations, and both checks pass on it. No run fails on that RTL at 24 entries.

On the RTL of commit ``4ac1b81`` the ``stalls`` run fails at 48 and 56 entries, where the workload mix runs out of step. With each lane where the random traffic left it in the mix, a slice moves 1,688 operations per 1,000 cycles at 48 entries (slowest slice 1,659) against 0.99 x 1,714, and 1,936 at 56 entries (slowest 1,898) against 0.99 x 2,000. With the four lanes of a slice on one link in each step it moves 1,650 at 48 entries and 1,895 at 56. At 24 and 32 entries the table alone sets the rate, and at 64 and 80 entries the spare entries cover the loss (1,998 and 2,000). The credits are not the cause (Sizes). In the cycles traced in slice 2 at 56 entries, three to seven entries stood free in every cycle while all four lanes offered operations, and the ingress allocated one or two entries per cycle, so entries stayed unused between a response and their next allocation. The specification, Throughput, gives the full rate for traffic in which each lane uses classes of its own and alternates its links, which this traffic does. The checks stayed as they were. The cause was traced entry by entry to the waits between a response and the next allocation and to the link and lane waits that lanes out of step bring (allocation-01). The allocation change of commit ``c32997b`` removes two cycles of wait from the round trip, and on commit ``470fa23`` ``stalls`` passes at every size (Sizes).

Weaknesses and what is not checked
----------------------------------

- The slot number is checked only for uniqueness on its link. The interface gives no rule for which free slot is taken.
- Sizes that are not a multiple of four have not been run. The returns sent twice in ``errors`` fill the table in ``ID``/4 groups of one operation per lane, and at such a size would leave the last entries out.
- The mutant tables were drawn and argued at 24 entries. From 63 entries every slot of a link can be taken, so slice mutant 23 (a free slot always reported) is no longer equivalent there. The one-link step of ``workload`` reaches that case at 64 and 80 entries, but no mutant run has been made at any size but 24.
- The core-reset step of ``errors`` covers data and control parity errors on loads, one detection in each case, at the minimum reset length, with ``rst_core_n`` falling a quarter ``clk_core`` period after an edge and one phase of ``clk_fab`` for each delay. Unknown slots, kinds, credit overflows, merged detections and the 12-cycle bound across the reset are not covered by it. Delays 0 and 1 were run once in the four-state simulator with the loop widened (the bit was kept at both sizes), and are not in the step.
- The workload mix runs out of step in two ways only, as the random traffic leaves it and with the four lanes of a slice on one link. Other phases give other rates.
- The two per cycle at 56 entries is measured with the cache model's 18-cycle answer, a round trip of 26 cycles for the present RTL. With a bank answering after 20 cycles (a 28-cycle round trip), a copy of the testbench with that one change gave 1,936 (slowest slice 1,918), 2,000 and 1,917 in the three ``stalls`` cases, and 1,925 with lanes 0 and 1 on one link and lanes 2 and 3 on the other (phases-01). The testbench's own bank answers after 18 cycles.
- At 56 entries slice mutant 13 of the draw on ``88c3fc9`` (bit 5 of an entry's response place inverted) survives (signoff-slice56-01). A place of 32 or more needs 32 open responses of one class on one lane, which no run builds. No case of the testbench builds it yet.
- At 56 entries the top's draw (signoff-top56-01, on ``cd6c222``'s build) catches 21 of 30 of all mutants (70%, against 85%) and 16 of 20 control mutants. The survivors of the whole draw are 0 (a quarter's exclusion of its registered entry, also a survivor at 24 entries), 3 (a request queue group never free, as at 24 entries), 9 (``u_config_sync.core_edge_empty`` stuck at 1), 10 (``link_rsp_valid`` stuck at 1 in a link port's return acceptance), 13 (a return buffer memory's read enable stuck at 1, as at 24 entries), 19 (an entry's valid stuck at 1 in a candidate's free search), 25 (a constant bit of a return buffer's lane count write), 28 (``picked_valid_q[1]`` dropped from the return buffer's busy term, also a survivor at 24 entries) and 29 (a constant bit in the ordering table's ``new_before``). Sign-off did not try them for differences that no output uses, since the design is too large, so some may be equivalent. They are listed under ``mou_top56:mutants:all`` in ``signoff/pending`` and wait for the testbench's next change, as the slice's survivor above.
- The testbench's round-trip figure adds 4 cycles to the time from ``link_req_valid`` to the response. With the allocation change the response trails the next allocation of its entry by 3 cycles, not 1, so the figure is ``L + 10`` where the round trip is ``L + 8``, and its check below 28 now checks the cache model's answer time. The figure is reported as it is.
- The lane field of a watermark within its own slice cannot be seen at the ports, and the lane of the head entry is not checked.
- Two operations of one class arriving in different cycles and allocated in one cycle, with another slice's operation between them, are not built on purpose, so a fault in their ranks can go unseen.
- The cases that aim at one table entry (returns sent twice, the fifth open response) fill the table from empty after a core reset and rely on the order in which the ordering table offers free entries. If that order changed, they would still pass but aim elsewhere. Only the port-visible part of the setup is checked, for example that the fifth operation returned ahead of the older ones.
- The response place is aimed at only for a fifth open response of lane 3 through the third allocation port. Other lanes, ports and deeper places are reached only by chance in the random and stall runs.
- The stamp counter passes 2^15 in ``credit_starve`` but never wraps past 2^16 in any run.
- ``STATUS`` and ``ERROR`` are read after fixed waits, so the 12-cycle bound is checked as an upper bound only, and a ``STATUS`` condition shorter than two ``clk_fab`` cycles is not looked for.
- An excess credit is sent only on a quiet link. Within 6 cycles of a request the interface lets the unit count it either way, and that window is not tested.
- The AHB master issues single transfers. Back-to-back pipelined transfers and bursts are not driven.
- Resets shorter than the specified 16 ns, and resets with a clock stopped, are outside the specification and are not run.
- ``scan_en``, ``scan_in`` and ``scan_out`` are held at zero. Scan shift is checked by the project's scan check, not by the testbench. ``test_mode`` is raised only for resets.
- The random run uses one seed. Further seeds pass or fail outside sign-off and are not recorded.
- Verilator runs in two states. Unknown values are looked for in the four-state simulator.
- Some test code goes on from a ``clk_fab`` edge, for example after an AHB transfer, and such an edge can fall at the same instant as a ``clk_core`` edge. No run shows a difference between the simulators from this, but it is where they could next disagree.
- The gate-level runs of sign-off's ``gatesim`` check have not been made with the cases for the survivors on ``9a68f2a``.
