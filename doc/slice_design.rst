Slice micro-architecture
========================

``mou_slice`` takes the operations of four lanes, orders them in a table of ``OT_ENTRIES`` entries and issues them on two cache links. It returns one response per operation on the lane that issued it. The slice is built from five units, all on ``clk_core`` with a synchronous reset (``rst_n``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Ingress
     - ``mou_ingress``
     - Four lane buffers, the arrival order, the oldest waiting operation of each class, allocation and one staging buffer per link
   * - Ordering table
     - ``mou_order_table``
     - Entries, dependency and age matrices, release, per-class heads, watermark and cross-slice check
   * - Request queue
     - ``mou_request_queue``
     - Two ``mou_sram_64x64`` per link (address and control, data) and a free list of 64 slots per link
   * - Return buffer
     - ``mou_return_buffer``
     - One ``mou_sram_64x64`` per link indexed by slot, response order per lane and class, and the lane outputs
   * - Link port
     - ``mou_link_port``
     - One per link: credits, request payload with parity, return checks

The shared sizes, payload field positions and the stamp comparison are in ``mou_pkg``. Memories and clock gates are only used through ``mou_sram_64x64`` and ``mou_clock_gate``. The clock gates load registers that are written by an enable (lane buffer and staging words, the fields and the dependency row of an entry, link payloads and lane outputs), and their test enable is ``scan_en``.

Pipeline
--------

Cycles are counted at the ports of ``mou_top``, with the top's edge registers in place. Cycle 0 is the cycle of the event at the top's port. A stage listed in cycle *n* is registered at the end of that cycle.

.. list-table:: Request path
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Transfer at the lane port, top edge register
   * - 1
     - Operation at the slice, written into its lane buffer with the stamp
   * - 2
     - Allocation: entry written, payload written into the staging buffer of its link
   * - 3
     - Staging buffer writes the request queue, payload-written bit set
   * - 4
     - Release decision, queue memory read address
   * - 5
     - Queue memory read, parity, link request register
   * - 6
     - Top edge register
   * - 7
     - ``link_req_valid`` at the port

.. list-table:: Return path
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Return at the link port, top edge register
   * - 1
     - Return checks and slot lookup, completion registered
   * - 2
     - Completion marked, return buffer written, ranks and class heads updated, watermark registered, response pick that frees the entry
   * - 3
     - Pick registered, return buffer read address, slot back to the free list
   * - 4
     - Return buffer read, lane output queue
   * - 5
     - Top response buffer
   * - 6
     - ``lane_rsp_valid`` at the port

The path from a return in one slice to a dependent spanning-class operation in another slice, through the top's two merge stages, is tabulated in the specification (Latency). An entry is held from allocation (cycle 2) until its response is picked (cycle 2 of the return path), and it can be allocated again in cycle 3. With the cache answering ``L`` cycles after ``link_req_valid`` at the port, the round trip of an entry is therefore ``L + 8`` cycles when nothing waits, 26 with the testbench's cache model (specification, Round trip).

Ingress
-------

Each lane has a buffer of ``LANE_DEPTH`` (4) operations. ``lane_req_ready`` is registered. A ready that is high in one cycle lets the top take one operation that reaches the slice two cycles later, so the ready for the next cycle is high only when the buffer has room for the operations that the two ready values already given can bring, and for one more:

   occupancy after this cycle + ready now + ready last cycle + 1 <= 4

The buffer therefore sustains one operation per lane per cycle when allocation keeps up. An operation arriving in a cycle is stamped with ``{time_stamp, 4*cfg_slice_index + lane}``.

Every cycle with at least one arrival pushes its lane mask into an arrival-order memory of 16 masks, because all operations that arrive in one cycle carry one time value. The two oldest masks are kept in registers. Allocation takes, in stamp order, the lanes of the oldest mask and then those lanes of the next mask whose operation is already at the head of its buffer, up to the first lane that appears in both masks. It takes the longest prefix of that order for which:

* a free entry is offered (one per quarter of the table, so four at most),
* the staging buffer of each link has room for the operations of that link.

At most one operation per lane and four per cycle are allocated. Quarter *q* of the table (entries with index mod 4 equal to *q*) offers one free entry per cycle. Its lowest free entry is picked one cycle ahead and held in a register until it is used. While that register is empty, the quarter offers its lowest free entry directly from the entry valid bits, so an entry freed by a response pick can be allocated in the next cycle. The offers are taken in quarter order, so a group of four lanes allocated into an empty table puts lane *q* in quarter *q*.

The ingress also finds, for every class, the oldest operation of that class in the lane buffers, for the watermark. Within a lane the buffer order is the stamp order. Between lanes, each pair of slots in different lanes has an age bit (96 in all), written when either slot is written, because a new operation is younger than every operation already held. Slots written in the same cycle carry the same time value, and the one on the lower lane is the older. A held operation is the oldest of its class when no older held operation has the same class, and each class takes the stamp of that operation. The search reads only the lane buffers, their pointers and the age bits, and does not depend on this cycle's allocation.

The staging buffer of each link holds ``STAGE_DEPTH`` (4) payloads with their entry number. It writes one payload per cycle into the request queue, at the slot that the free list of the link offers, and the entry then records the slot and sets its payload-written bit. A release can only pick an entry whose payload-written bit is set, so a release never reads a slot before its payload is written.

Ordering table
--------------

.. list-table:: Entry state
   :header-rows: 1

   * - Field
     - Written
     - Meaning
   * - valid
     - allocation, response pick
     - Entry in use
   * - class, lane, link, store, tag, time, span
     - allocation
     - The operation; span is ``CLASS_SPAN`` of its class in force at allocation
   * - written, slot
     - staging write
     - Payload in the request queue, at this slot of the link
   * - released
     - release
     - Request sent
   * - returned, error
     - completion
     - Return accepted; error is the return's error bit or a data parity error
   * - cleared
     - allocation, cross-slice check
     - Set at allocation for a local class, set by the check for a spanning one
   * - rank
     - allocation, completion
     - Number of older incomplete entries of the same class
   * - span rank
     - allocation, cross-slice check
     - Number of older uncleared spanning entries of the same class
   * - dependency row
     - one cycle after allocation
     - One bit per other entry whose class is set in the mask of the entry's class
   * - age bits
     - allocation
     - One bit per pair of entries, set while the lower-numbered entry is older

The ``CLASS_ORDER`` mask of a new entry's class is read at allocation and registered with its port. In the next cycle the entry's dependency row is written through its own clock gate, with a bit for every entry whose current class is set in that mask. A bit counts only while its entry is older, by the age bits, and not yet released::

   dep[e][x] = row[e][x] and older[e][x] and valid[x] and not released[x]

Every entry that was older and pending at allocation, including one allocated earlier in the same cycle, is therefore waited for, and no other. A release clears nothing, because the released bit masks the column. An entry that is released and then allocated again is younger than every row that still holds its bit, so the row needs no clearing. The row is written one cycle late, but an entry cannot be ready before its payload-written bit is set, which is one cycle after allocation at the earliest. Because the mask is taken at allocation, an entry keeps the dependencies of its allocation through a change of configuration.

Release
~~~~~~~

An entry is ready when it is valid, written, not released, cleared, its link has a credit, and no bit of its dependency row counts. For each link the oldest ready entry of that link is released, found through the age bits. A release at the end of cycle *t* sets the released bit, which frees the entries that waited for it in the decision of cycle *t+1*. This loop is one cycle long, so one class issues at most one operation per cycle per slice, and two operations per cycle need at least two classes ready. The released entry's slot is the read address of the link's queue memories in the same cycle.

Watermark
~~~~~~~~~

Each class keeps the count of its incomplete entries and the stamp of the oldest one (the head). The rank of each entry is its place among the incomplete entries of its class. A new entry takes the count as its rank. A completion lowers the rank of every younger entry of its class. When the head completes, the entry of the next rank becomes the head, found by a search on class and rank, one search per link.

The completion register of each link holds the rank that the completing entry had in the cycle of its lookup, and the number of older entries of its class that completed in that cycle. The rank is corrected from the two in the next cycle. The rank compares of every entry feed that number back through the slot lookup, and the correction would otherwise lie in this one-cycle loop.

The watermark of class *c*, registered at ``token_out_watermark``, is:

* the head stamp of *c*, if *c* has an incomplete entry after this cycle's completions,
* otherwise the stamp of the oldest class-*c* operation waiting for allocation,
* otherwise the frontier ``{time_stamp, 0}``.

Allocation is in stamp order, so every allocated entry is older than every waiting operation, and the watermark is never later than the oldest incomplete class-*c* operation of the slice. An entry allocated in the current cycle is covered by its waiting operation until the next cycle. Operations of other classes in the lane buffers do not hold the watermark back. A spanning operation in another slice is therefore not delayed by them, which the 10-cycle bound from acceptance to ``link_req_valid`` needs when operations of several classes are accepted in one cycle.

Cross-slice check
~~~~~~~~~~~~~~~~~

Each class has one comparator, which checks the stamp of its oldest uncleared spanning entry (span rank 0) against ``token_in_watermark`` of that class (through the input register). When the remote watermark is later than the stamp (``mou_pkg::stamp_older``), the entry's cleared bit is set, and the span ranks of the class move down by one.

Each class also holds a look-ahead register with the stamp of its spanning entry of span rank 1. On a pass the look-ahead moves into the check register, so a class clears one entry per cycle while the remote watermark allows it. The check and look-ahead registers are filled by two searches per cycle on class and span rank (rank 0 for an empty check register, rank 1 for a look-ahead). One search takes the lowest class whose check register is empty, and otherwise the lowest class that needs a look-ahead. The other takes the highest class that needs a look-ahead, and otherwise the highest class whose check register is empty. When a class passes in the cycle in which its look-ahead is searched, the result goes straight into the check register. A class that clears every cycle therefore holds one search, and a class with an empty check register is never kept waiting by look-aheads. A spanning entry allocated into a class with no uncleared entry is loaded directly into the check register.

The stamp compares use the slice index through a register of the slice, because ``cfg_slice_index`` arrives late at the slice pins.

Request queue
-------------

.. list-table:: Address and control word
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - Address
   * - 47:40
     - Strobe
   * - 48
     - Store
   * - 63:49
     - 0

The data memory holds the 64 data bits. The free list of each link offers its lowest free slot one cycle ahead, and the slot leaves the list when it is offered, so the search does not depend on the slot being offered. The offered slot is used by the next staging write, and it returns to the list in the cycle after the response of its operation is picked, with the return buffer read. The link port computes both parities from the memory outputs.

Return buffer and response order
--------------------------------

A return is written into the return buffer of its link at its slot in the cycle after its checks. Each lane and class keeps a count of operations whose response is still due, and each entry keeps its place among those of its lane and class. An entry's response can be picked once its place is 0 and it is returned, or is being completed in this cycle, whose error bit the pick then takes from the completion registers. Each link picks one response per cycle, from a lane that has room, with the lanes shared out between the two links from a rotating start. Both links may pick for one lane in the same cycle when the lane has room for two. So each lane receives its responses in class order, and responses of different classes may pass each other.

The pick frees the entry. It is registered, and the return buffer is read in the next cycle, after the return's data has been written, so the response reaches the lane port in cycle 6 as before. Each lane has an output queue of three registers, the response offered and two behind it, because a pick comes two cycles before its data. A response is picked only if the queue can still hold it together with the responses picked or read before it, so ``lane_rsp_ready`` may stay low for any time.

Link port
---------

Each link starts with its full count of credits after reset (interface manual, Link requests and credits). A release takes one credit, and ``link_req_credit`` returns one. A credit that would raise the count above the full count is ignored and reported as a credit overflow. The data and slot of every return are loaded into the registers that write the return buffer, and the write is enabled only for an accepted return, because the slot lookup comes too late in the cycle for a clock gate enable.

.. list-table:: Return checks
   :header-rows: 1

   * - Condition
     - Action
     - ``status_error`` bit
   * - Control parity (bits 79:71) is odd
     - Return dropped, fatal
     - 2
   * - No released and not returned entry of the link has the slot
     - Return dropped, fatal
     - 0
   * - Slot found, kind differs from the entry
     - Return dropped, fatal
     - 1
   * - Return accepted and a data parity group is odd
     - Response error bit set
     - 3

Every failing check sets its own bit, so one return can report several. The slot and kind checks use the received fields even when the control parity is wrong. A flipped kind bit, for example, reports both the kind and the control parity error.

After a fatal error the slice holds ``lane_req_ready`` low and keeps working on the operations that it holds.

Status
------

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - ``status_drained``
     - No operation was waiting for allocation or arriving in the previous cycle
   * - ``status_idle``
     - As drained, and no entry, response or lane output was held in the previous cycle
   * - ``status_fatal``
     - A fatal link error was seen since reset
   * - ``status_error``
     - One-cycle pulse per detected error, bits as in ``ERROR``, both links combined. The register has no reset, so a detection in the cycle before a core reset is passed on.

Scan chains are stitched in the layout, so ``scan_out`` is tied low in the RTL and ``scan_in`` and ``test_mode`` are not read.
