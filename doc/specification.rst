Stonewall-MOU specification
===========================

Stonewall-MOU is the memory-ordering unit between one tile of the dataflow array and its cache. It takes loads and stores from the array on 24 lanes, orders them by the alias class that the compiler gave them, sends them to the cache banks on 12 links and hands each response back to its lane. It is built on ASAP7 as six identical slices (``mou_slice``) under one top (``mou_top``). Slice ``s`` serves lanes ``4s`` to ``4s+3`` and links ``2s`` and ``2s+1``. The ordering logic runs on ``clk_core`` at 1.05 GHz (0.952 ns), and the configuration registers sit on the AHB-Lite fabric clock ``clk_fab`` at 350 MHz (2.857 ns), which is asynchronous to it. The ports, payload formats and registers are tabulated in the interface manual, together with what is seen at each of them.

Operation
---------

Operations
~~~~~~~~~~

An operation is a load or a store with a 40-bit byte address, 64 bits of data, an 8-bit byte strobe, a 4-bit alias class and an 8-bit tag. The lane's data and strobe go to the cache unchanged for a load as well as for a store. Every operation, a store included, gets one response on its lane, carrying its tag, the data field of the cache's return and an error bit.

Stamps
~~~~~~

Every accepted operation is given a 21-bit stamp ``{time[15:0], lane[4:0]}``. ``time`` is the value of the top's 16-bit stamp counter in the cycle in which the lane port accepted the operation. The counter advances at the end of each cycle in which at least one lane port shows ``lane_req_ready`` high, and holds in every other cycle. Each cycle with an open port therefore has a time value of its own, and the first acceptance after a period with every port closed gets a value that no earlier acceptance carries. The counter is cleared by the core reset, so the time value of an acceptance is the number of earlier cycles since that reset ended in which any lane port showed ``lane_req_ready`` high, modulo 2^16.

Operation ``a`` is older than ``b`` when ``(b.time - a.time) mod 2^16`` lies in 1 to 2^15 - 1, or when the times are equal and ``a.lane`` is lower. This is one total order over all operations in the unit, provided that every live stamp lies within 2^15 - 1 counter steps of every other. The age guard keeps it so.

The slices see the counter through one register (``time_stamp``, one cycle late), and an accepted operation reaches its slice one cycle after port acceptance through the top's edge register. The slice therefore stamps an arriving operation with the ``time_stamp`` value it sees in the cycle of arrival, which is the counter value of the acceptance cycle.

Ordering rules
~~~~~~~~~~~~~~

An operation is released when its request is sent on its link (``link_req_valid``). The unit keeps three rules:

1. Within a slice, an operation of class ``c`` is released only after every older operation of the same slice whose class is set in ``CLASS_ORDER[c]`` has been released, in an earlier cycle. The reset value of ``CLASS_ORDER[c]`` is bit ``c`` alone, so operations of one class issue in stamp order and different classes may pass each other.
2. If ``CLASS_SPAN[c]`` is set, an operation of class ``c`` is also released only after every older class-``c`` operation in the other five slices has completed. An operation has completed when its return has arrived at the link port. ``CLASS_SPAN`` resets to 0, so every class is local to its slice until software marks it.
3. On each lane, the responses of one class are given in stamp order. Responses of different classes on one lane may pass each other.

The masks that apply to an operation are those in force when its lane port accepted it (see Configuration).

Link selection
~~~~~~~~~~~~~~

Address bit 6 selects link ``j`` of the operation's slice, so 64-byte lines alternate between the two links. One address therefore always uses one link, and because the cache bank keeps the order of the requests on a link, the release order set by rule 1 is also the order in which the bank sees them. The unit never compares addresses. Operations to one address in classes that the masks do not relate may reach the bank in either order, and keeping such pairs apart is the compiler's task.

Watermarks and cross-slice release
----------------------------------

Each slice publishes, for every class ``c``, a watermark stamp ``W_c``. It is the oldest stamp among the class-``c`` operations that the slice has received and not completed, including those still in its lane buffers, and the frontier ``{time_stamp, lane 0}`` seen at the slice in that cycle. ``W_c`` is registered at the slice output (``token_out_watermark``).

The top's token merge register gives each slice, per class, the oldest watermark of the other five slices (``token_in_watermark``). A spanning-class operation with stamp ``S`` may be released once that merged watermark is later than ``S``.

The rule is safe although each watermark reaches the other slices some cycles late, because a watermark never moves back. An operation that arrives at a slice carries a stamp no older than the frontier that the slice published before it, so it can never pull the watermark behind a value already sent. A late watermark is therefore only older than the true one, which can delay a release but never allow an early one.

A slice checks the cross-slice condition once per class per cycle, on its oldest spanning entry of that class that is not yet cleared, and records the result in a sticky bit of the entry. Operations of one class normally issue in order anyway, so the single check costs no rate and saves a 21-bit comparator in every entry.

Structure
---------

.. list-table:: Slice units
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``mou_ingress``
     - Four lane buffers deep enough for the ready round trip, stamping, and allocation of up to four entries per cycle in stamp order. Payloads go to a staging buffer per link, which writes the request queue at one entry per link per cycle.
   * - Ordering table
     - ``mou_order_table``
     - ``OT_ENTRIES`` entries. A dependency row written once per entry from ``CLASS_ORDER`` at allocation and read through the age matrix and the unreleased bits, an age matrix, per-class head pointers for the watermark, and the one-cycle release loop: a masked AND over each row, then the oldest ready entry per link. An entry is ready only once its payload-written bit is set, so a release never reads a queue slot before the staging buffer has written it.
   * - Request queue
     - ``mou_request_queue``
     - Four ``mou_sram_64x64``, one for address and control and one for data on each link. 64 slots per link, taken from a free list per link.
   * - Return buffer
     - ``mou_return_buffer``
     - Two ``mou_sram_64x64``, one per link, indexed by the request's slot. Return data is written on arrival and read when the response is next in class order on its lane.
   * - Link port
     - ``mou_link_port``
     - Credit counter, request payload with parity, and the return checks (slot, kind, parity).

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Lane edge
     - ``mou_lane_edge``
     - A register on each lane signal. Requests and ``lane_req_ready`` pass plain registers, and responses pass a two-entry buffer so that ``lane_rsp_ready`` is registered too.
   * - Link edge
     - ``mou_link_edge``
     - A plain register on each link signal.
   * - Token merge
     - ``mou_token_merge``
     - Two register stages computing, for each slice and class, the oldest watermark of the other five slices.
   * - Time and age guard
     - ``mou_time``
     - The stamp counter, its broadcast register and the age guard.
   * - Registers
     - ``mou_ahb_regs``
     - The AHB-Lite slave and the register map, on ``clk_fab``.
   * - Configuration crossing
     - ``mou_config_sync``
     - A four-phase request and acknowledge through ``mou_sync2``, with the masks in a transmit register.
   * - Reset synchronizers
     - ``mou_reset_sync``
     - Asynchronous assertion and release through two flops, bypassed when ``test_mode`` is high.

Latency and throughput
----------------------

Latency
~~~~~~~

Latencies are counted in ``clk_core`` cycles at the ports of ``mou_top``. The figures in this section are requirements. The measured ones come from the testbench's workload and latency runs and are kept in the run records where such a run exists. An operation is uncontended when it is the only ready operation of its slice for its link, a credit is in hand and ``lane_rsp_ready`` is high. The RTL must meet these upper bounds for an uncontended operation:

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - Port acceptance to ``link_req_valid``, local class
     - 7
   * - Port acceptance to ``link_req_valid``, spanning class with every older operation of the class complete
     - 10
   * - ``link_rsp_valid`` to ``lane_rsp_valid``
     - 6
   * - Return in one slice to ``link_req_valid`` of a dependent spanning-class operation in another slice
     - 10

The cross-slice path takes 10 cycles, which is the requirement. The merge network has two register stages, because the watermarks of six slices cannot be brought together and compared within one cycle across the row:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Return valid at ``link_rsp_*`` and captured by the top's link edge register
   * - 1
     - Slice return register
   * - 2
     - Completion marked, head pointer advanced, watermark registered at the slice output
   * - 3
     - Top merge register, first stage (oldest within each half of the row)
   * - 4
     - Top merge register, second stage (older of the slice's own half result and the other half's oldest)
   * - 5
     - Slice watermark input register
   * - 6
     - Cross-slice ready bit registered in the entry
   * - 7
     - Release decision, request-queue read address registered
   * - 8
     - Request-queue read, slice request output register
   * - 9
     - Top link edge register
   * - 10
     - Request valid at ``link_req_*``

The spanning-class bound of 10 cycles follows from the same stages. An operation accepted in cycle ``t`` reaches its slice in ``t+1``. The other slices publish a frontier past its stamp in ``t+2`` at the latest, which takes the place of cycle 2 above, so the request is at the port by ``t+10``. Both cross-slice bounds are therefore met with no cycle to spare.

Round trip
~~~~~~~~~~

The round trip is the number of cycles that an operation holds its ordering-table entry, from the cycle in which the entry is allocated to the first cycle in which the entry can be allocated again, counted when no operation waits for another. It is the figure against which the table is sized (Throughput). The entry is allocated two cycles after port acceptance and freed when its response is picked from the return buffer, so the round trip is the unit's own 8 cycles plus the bank's answer time ``L`` from ``link_req_valid`` to ``link_rsp_valid``:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - Allocation to ``link_req_valid``. The request is at the port 7 cycles after acceptance (Latency), and the entry is allocated in cycle 2.
     - 5
   * - ``link_req_valid`` to ``link_rsp_valid``, the bank
     - ``L``
   * - ``link_rsp_valid`` to the next allocation of the entry: return checks in cycle 1, completion and the response pick that frees the entry in cycle 2, allocation in cycle 3. A quarter of the table with no free entry held in its register offers a freed entry in the cycle after the pick. The response itself is at the lane port in cycle 6 (Latency).
     - 3
   * - Round trip
     - ``L + 8``

The testbench's cache model answers 18 cycles after the request is at the port, which gives a round trip of 26 cycles. It returns the credit with its answer, which is the latest that Credits and slots allows. Against a bank that answers in 20 cycles the round trip is 28, the figure of the requirements.

The round trip can also be read at the ports, as the time from ``link_req_valid`` of an operation to the transfer of its response at the lane port, ``L + 6`` when nothing waits, plus the 5 cycles from allocation to release, less the 3 cycles by which the response trails the next allocation of the entry. The time from lane acceptance is not used, because it includes the wait for a free entry in the lane buffer while the table is full. The workload run reports the time from ``link_req_valid`` to the response plus 4 cycles, which is ``L + 10``, and fails below 28. With the cache model it reads 28.00, which shows that each operation was held by the bank for the 18 cycles above.

Throughput
~~~~~~~~~~

A slice releases at most two operations per cycle, one per link, and only with a credit in hand, so a released request never stalls. With each entry held for a 28-cycle round trip, a slice of ``OT_ENTRIES`` entries sustains ``OT_ENTRIES/28`` operations per cycle, and two per cycle needs 56 entries. These are the rates stated below. With the testbench's cache model the round trip is 26 cycles, and the 2 cycles to spare absorb the waits of traffic whose lanes are out of step: an operation waits for its link's release when lanes in step bring several operations of one link in one cycle, and a returned entry waits for its response pick when both links hold responses for one lane. With a bank that answers after 20 cycles, a round trip of 28, 56 entries carry two per cycle when lanes 0 and 2 of each slice start the mix on one link and lanes 1 and 3 on the other, as the workload starts. They carry 1,917 operations per 1,000 cycles per slice when all four lanes of a slice take one link in each step, 1,925 when lanes 0 and 1 take one link and lanes 2 and 3 the other, and 1,936 (slowest slice 1,918) with the phases that random traffic left in one run, because allocation in stamp order then brings the operations of one link in bunches (phases-01).

.. list-table::
   :header-rows: 1

   * - ``OT_ENTRIES``
     - Sustained rate per slice
   * - 24 (lowest accepted)
     - 0.86 per cycle
   * - 56 and above
     - 2 per cycle
   * - 64 (planned)
     - 2 per cycle, with 8 entries to spare
   * - 80 (highest accepted)
     - 2 per cycle

Between 24 and 56 the rate is at least ``OT_ENTRIES/28``, and ``OT_ENTRIES/26`` with the testbench's cache model. ``OT_ENTRIES`` is set for each configuration by the define ``MOU_OT_ENTRIES``, within 24 to 80. The base configuration has 24 entries, the size that brings the slice nearest 40,000 cells, and the full-rate configuration has 56.

These rates hold for traffic in which every class is local, each lane uses classes that no other lane of its slice uses, and the consecutive operations of each lane alternate between the two links (address bit 6), with ``lane_rsp_ready`` high and credits returned within the bound of Credits and slots. A release in cycle ``t`` drops the entry from every dependency row from the decision in ``t+1`` on, so one class alone issues at one operation per cycle per slice. A second pick inside the loop would double its logic depth at 0.952 ns and is not done. Two per cycle therefore needs at least two local classes ready with operations for both links. The throughput workload is such traffic. Each lane cycles through four classes of its own, lane ``i`` of a slice through classes ``i``, ``i+4``, ``i+8`` and ``i+12``, and alternates its links starting on link ``i mod 2``, and every fourth operation is a store.

With the link taken from random addresses, the rate is lower even with enough entries. With ``k`` local classes ready, at most ``2 - 1/k`` operations per cycle are released (1.5 with two classes, 1.94 with sixteen), because in a cycle in which the ready classes all want one link only one operation leaves. The random run measures the rate with random addresses over all sixteen classes and reports it. No target applies to it, and below 56 entries the table limits it first.

Spanning classes are rated separately. A spanning-class operation whose next older operation of the class lies in another slice waits for that operation's return and then for the 10-cycle cross-slice path. A spanning class used in turn by lanes of two slices therefore moves one operation per ``L + 10`` cycles, where ``L`` is the bank's time from ``link_req_valid`` to ``link_rsp_valid`` (28 cycles with the testbench's cache model, whose ``L`` is 18). Operations of a spanning class that follow each other in one slice issue at one per cycle once the first has cleared.

Credits and slots
~~~~~~~~~~~~~~~~~

Each link has 24 request credits after reset. A link runs at one request per cycle only if the 24 credits cover the credit loop, which is the bank's time from taking a request to returning its credit plus the unit's time from a credit at ``link_req_credit`` to the request that it allows at ``link_req_valid``. The unit's part is at most 6 cycles, so the bank must return every credit within 18 cycles of taking the request. The testbench's cache model returns it with its answer after 18 cycles, a loop of exactly 24 cycles.

Each link has 64 request-queue slots and 64 return-buffer words, indexed by slot. A slot is held from allocation until its response has been read from the return buffer, so a link holds at most 64 operations. With more than 64 entries and every operation on one link, allocation waits for a free slot.

Configuration
-------------

``CLASS_ORDER`` and ``CLASS_SPAN`` are held on ``clk_fab``. A write to either, once the crossing is free, loads all 17 masks (272 bits) into the transmit register of the crossing and raises the request. The transmit register is only loaded when a transfer starts, and a new request is raised only once the acknowledge is seen low, so the core domain always receives one complete set.

When a transfer reaches the core domain, the top switches the unit at a switch point:

1. ``lane_req_ready`` is held low on every lane.
2. The top waits until every accepted operation has been allocated in its slice (``status_drained`` of all six slices, and the top's lane edge registers empty).
3. ``cfg_class_order`` and ``cfg_class_span`` change for all six slices in one cycle. The slices register them identically.
4. The lanes reopen, and the acknowledge is raised.

A write therefore applies to exactly the operations accepted after the lanes reopen, and every earlier operation keeps the dependencies computed at its allocation. At least one cycle with every ``lane_req_ready`` low separates the two sets. ``STATUS.CONFIG_PENDING`` is high until the fabric side has seen the acknowledge of the transfer fall.

A write that arrives while a transfer is still open waits, with ``ahb_hreadyout`` low, until the fabric side sees the acknowledge low. It then updates its register and starts a new transfer. The wait is bounded by the drain of step 2, which in turn is bounded by the link obligations below.

Obligations of the array and the cache banks
--------------------------------------------

The unit is free of deadlock and meets its rates only when its neighbours keep these rules.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Obligation
   * - Array
     - An operation is issued on a lane only when the array has room for its response. ``lane_rsp_ready`` of a lane therefore never waits for a response or an acceptance on another lane. It may be low for any bounded time.
   * - Array
     - A handshake at a ``clk_core`` edge at which ``rst_core_n`` is low is not a transfer (see the interface manual, Resets at the ports).
   * - Cache bank
     - Requests on one link are served in the order received.
   * - Cache bank
     - Every request gets exactly one return, on the link that carried it and with its slot. Returns on a link may come in any order.
   * - Cache bank
     - The credit for a request is returned within the bound derived under Credits and slots, at most one per cycle per link.
   * - Cache bank
     - The bank is reset with ``rst_core_n`` and holds no request, return or credit across it.

A lane that holds back its responses while waiting on another lane would keep its entries, fill its slice's table and stop allocation there. Its spanning-class watermarks would then stall every other slice. The first obligation prevents this.

Special cases
-------------

Errors
~~~~~~

The link port checks every return against the request outstanding in its slot. The return carries seven data parity bits and a control parity bit over slot, error and kind, so a data error can be told from a control error. A data parity error or the bank's own error bit only marks that operation's response with ``lane_rsp_error``. A control parity error, a slot with no request outstanding, or a kind that differs from the operation in the slot is fatal, and the return is dropped. A credit beyond the link's 24 is ignored and recorded, and is not fatal. The interface manual, Errors, lists every check with its ``ERROR`` bit and the timing at the ports.

A fatal error in any slice stops the whole unit. The top closes all 24 lane ports, the slice records it in ``status_fatal`` and ``STATUS.FATAL`` shows the slice. Operations already accepted go on where they can, but the operation whose return was dropped never completes, so everything ordered behind it waits. Only a core reset recovers. Until then, configuration writes complete at once, including one that was already waiting, and their values reach the core with the reload after the reset. Whether the core applies a transfer at a switch point in the meantime cannot be seen at the ports, because the lanes stay closed and the reload carries the register values in any case.

Age guard
~~~~~~~~~

Stamps compare correctly only while all live stamps and frontiers lie within 2^15 - 1 counter steps of each other. An operation stuck behind a link that gets no credits would break this, because idle slices keep publishing frontiers that move with the counter. Once a frontier runs more than 2^15 steps past the stuck stamp, it compares as older, and a spanning operation elsewhere could pass the stuck one.

The top compares each watermark with the counter. While any slice's watermark for any class lags by 2^14 steps or more (``(counter - W.time) mod 2^16 >= 2^14``), the top holds ``lane_req_ready`` low on every lane through its ready register, and ``STATUS.AGE_HOLD`` is set. The counter advances only in cycles with an open port, so it stops once every port shows closed, and the frontiers stop with it. The lanes reopen when the lagging operation completes, and the first reopened cycle gets a new time value.

The guard closes the ports within 4 cycles of the lag reaching 2^14. Counted at the ports, every lane shows ``lane_req_ready`` low at the latest after 2^14 + 4 open cycles, counted from and including the acceptance cycle of an operation that has not completed. The spread of live stamps is then at most 2^14 + 4, which leaves about 2^14 steps of margin below the 2^15 - 1 limit of the compare.

The counter must never stop while a port is open. If it stopped one cycle before the ports closed, the operations accepted in that last open cycle would share a time value with the cycle before. A lower-numbered lane accepted later would then rank older than an operation already accepted on a higher lane, and cross-slice order would be reversed against acceptance order.

Resets
~~~~~~

Each clock domain has a reset of its own, ``rst_core_n`` for ``clk_core`` and ``rst_fab_n`` for ``clk_fab``. Each is asserted asynchronously and released through ``mou_reset_sync``, which releases the domain's logic on the second or third edge of its clock after the pin rises. All other resets in the design are synchronous, because no ASAP7 scan flop has an asynchronous reset.

A core reset alone clears every ``clk_core`` register but those that carry detections to ``ERROR``, and drops every operation held in the unit, and no response is given for them. The cache banks are reset with it, so each link starts again with 24 credits, and ``STATUS.FATAL`` clears. The fabric domain keeps running. AHB transfers go on, registers keep their values and ``ERROR`` is kept. The fabric side drops its request while it sees the core in reset (through a synchronizer), and while it sees that, a configuration write completes at once, including one that was already waiting. After the reset the core side first waits to see the request low, then takes the next request as a full reload of the current register values. No lane accepts until the reload has been applied.

A fabric reset alone returns the registers and ``ERROR`` to their reset values, clears the ``clk_core`` registers that carry detections to ``ERROR`` through a synchronizer of its own on ``clk_core``, and drops the request, but not the transmit register, so the core cannot sample a half-written set. The core domain keeps running with the masks in force. After the reset the fabric side sends the reset values as a new transfer, raised once the acknowledge is seen low, and the core applies it at a switch point.

With both resets together, the reload after the core reset carries the reset values.

No port accepts a transfer while the logic behind it is in reset, and ``lane_req_ready`` stays low after a core reset until the reload has been applied. The interface manual gives the port behaviour cycle by cycle (Resets at the ports).

Reset length
~~~~~~~~~~~~

Both clocks must run during a reset. The core reset must last until the fabric side has dropped the configuration request and the core side can see it low. If it were shorter, the core could leave reset while a request from before the reset was still high and take that old transfer as the reload.

.. list-table:: Core reset
   :header-rows: 1

   * - Step
     - Cycles
     - ns
   * - Fabric side sees the core reset through its two-flop synchronizer
     - 3 ``clk_fab``
     - 8.571
   * - Fabric side drops the request
     - 1 ``clk_fab``
     - 2.857
   * - Core request synchronizer shows the low level
     - 3 ``clk_core``
     - 2.856
   * - Total
     -
     - 14.284

Every ``clk_core`` pipeline register, the lane and link handshakes and the edge registers clear by the second ``clk_core`` edge of the reset (1.904 ns), well inside that total. The minimum core reset is set at 16 ns, 1.7 ns (12%) above the sum.

The fabric reset must clear the AHB slave, the registers and the fabric side of the crossing, which all take their synchronous reset by the second ``clk_fab`` edge (5.714 ns). The request falls with them. The core does not need to see the drop during the reset, because the next request waits for the acknowledge to be low. The fabric reset also clears the error toggles on ``clk_core`` at its first ``clk_core`` edge, and the fabric side takes that change as an event at most 5 ``clk_fab`` edges later (3 through the synchronizer and 2 in the edge detector), 15.2 ns after the pin falls, while its own logic is still in reset. The minimum fabric reset is also set at 16 ns, more than five ``clk_fab`` cycles, so that one figure serves both resets and the testbench.

Memories
--------

All 36 memories are the kit's ``fakeregfile_64x64``, 64 words of 64 bits with one read and one write port, 8.36 x 28 um, with pins on one edge on M4. The pins are ``rclk``, ``wclk``, ``ren_in``, ``raddr_in[5:0]``, ``rdata_out[63:0]``, ``wen_in``, ``waddr_in[5:0]``, ``wdata_in[63:0]`` and ``wmask_in[63:0]``. The kit has only a typical view, so paths through the memories carry a derate of their own (constraints manual, Clocks) and their figures are estimates.

The project's own simulation model reads synchronously (data after the rising edge with ``ren_in`` high, held while ``ren_in`` is low) and writes with the mask. A read and a write of one word in the same cycle returns X on the read, and the design never does this. The wrapper ``mou_sram_64x64`` ties both clocks to one clock and the mask to all ones. Memories, clock gates (``mou_clock_gate``) and synchronizers (``mou_sync2``) are used only through their wrappers.

Floorplan
---------

The outlines below are the starting plan. The final outlines were derived from the synthesized netlists at 62% utilization and frozen with the RTL, because the plan review found the slice estimate low (Design review, R9). Their derivation is in the floorplan manual, and the outline and pins that the chip sees are given in the integration notes.

Slice
~~~~~

The slice is a rectangle of about 90 x 160 um (14,400 um2), routed on M1 to M5. Its six memories (1,404 um2, 10% of the outline) stand in two columns of three along the west and east edges, link 0 west and link 1 east. Each column is 8.36 um wide and 84 um high, with the request-queue memories nearest the south edge, the return buffer above them and the pins facing the logic. The ordering table sits in the middle.

.. list-table:: Slice pins
   :header-rows: 1

   * - Edge
     - Signals
     - Pins
     - um per pin
   * - North
     - Four lanes, 202 pins each
     - 808
     - 0.11
   * - South
     - Two links, 211 pins each
     - 422
     - 0.21
   * - West and east, near the north end
     - Watermarks (672), masks (272), time, status, scan, test, slice index, clock and reset
     - 991
     -

Top
~~~

The top is an L in a bounding box of about 612 x 267 um (163,404 um2), with a notch of 510 x 80 um at the north-east corner (25%) for the array's configuration sequencer. It routes on M1 to M7, over the slices on M6 and M7. M8 and M9 carry power.

The six slices stand in one row along the south edge in lane order from west to east. Six slices of 90 um and five channels of at most 12 um take 600 um of the 612 um. Slice 0 lies in the 102 um wide west arm, and slices 1 to 5 lie under the notch, in 187 um of height that holds the 160 um slices and two bands. The band along the south edge holds the link edge registers, with the link pins of each slice right below it. The band along the notch's south edge holds the lane edge registers of lanes 4 to 23 and, at its middle, the token merge register. The west arm above slice 0 holds the edge registers of lanes 0 to 3, the AHB registers, the crossing, the reset synchronizers and the clock, AHB and scan pins.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Signals
     - Pins
     - um per pin
   * - North (west arm, 102 um)
     - Lanes 0 and 1
     - 404
     - 0.25
   * - Notch west edge (80 um)
     - Lanes 2 and 3
     - 404
     - 0.20
   * - Notch south edge (510 um)
     - Lanes 4 to 23
     - 4,040
     - 0.13
   * - South (612 um)
     - Links 0 to 11
     - 2,532
     - 0.24
   * - West (267 um)
     - AHB-Lite (82), clocks and resets (4), scan and test (114)
     - 200
     - 1.3

Power
~~~~~

Static IR drop is limited to 3% per rail, shared as 1.5% for the slice and 1.5% for the top because their drops add. Slice straps end on M5 and are joined from the M8 grid, fed at bump sites on a 40 um pitch, by stacked vias. A column of three memories at 3 mW each draws 12.9 mA at the nominal 0.7 V. Fed through plain M5 straps from stacks 40 um apart, the strap drop alone would be about 76 mV (11%). Over the memory columns the stacks therefore stand at most 12 um apart, and each column has at least 2 um of M5 per rail. The slice's own sign-off feeds its grid only at the via-stack sites that the top provides.

Clocking and test
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
     - Reaches
   * - ``clk_core``
     - 0.952 ns
     - 10 ns
     - 30 ps
     - 8 ps
     - Every slice and the top's edge registers, merge, time, crossing core side
   * - ``clk_fab``
     - 2.857 ns
     - 10 ns
     - 85 ps
     - 8 ps
     - AHB registers and the fabric side of the crossing only

The two clocks are asynchronous, and each path between them passes through ``mou_sync2`` or the transmit register of the crossing. ``clk_core`` has one tree at the top that feeds each slice's clock pin and the top's registers, balanced to the slices' insertion delay.

The port budgets of each interface are given in the integration notes (Port timing).

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are low. In ``shift``, both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high, and ``test_mode`` bypasses the reset synchronizers so that the resets come straight from the pins.

Every flop is an ASAP7 scan flop without asynchronous reset. Each slice has 8 chains and the top 8 more, on separate ``scan_in`` and ``scan_out`` bits, and each chain is clocked by one clock only. The slice's roughly 15,000 flops give chains of about 1,900, a shift of about 19 us at 100 MHz. At the top, one chain carries the ``clk_fab`` flops (about 600: the registers, the transmit register and the slave and crossing control) and seven carry the roughly 11,900 ``clk_core`` flops, about 1,700 each. No chain ends on the first stage of a synchronizer. Chains are stitched by location after the first global placement, and until then ``scan_out`` is tied low. All flop counts here are plan estimates, and the chain lengths of the layout are given in the integration notes (Scan and test mode).
