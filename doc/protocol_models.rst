Protocol models
===============

The ordering protocol of the unit is checked by two Murphi models, run by the explicit-state checker Rumur (Debian package ``rumur``, version 2025.02.02). The message model (``model/mou_messages.m``) covers the exchange between slices: stamps, watermarks through the merge, the age guard, link credits and returns. The pipeline model (``model/mou_pipeline.m``) follows the ordering table of one slice cycle by cycle. Both are synchronous: one rule is one ``clk_core`` cycle, and its parameters are the inputs that the array and the cache banks may choose in that cycle. A message or a return that the receiving state does not expect is an error in both models.

``make model`` generates each verifier under ``build/model/``, compiles it with ``gcc -O2 -mcx16`` and runs it on four threads. It is not part of CI. A run passes when the verifier prints its expected line, so a negative run passes only when it finds its error.

Message model
-------------

Contents
~~~~~~~~

The model holds two slices with one lane, one link and two ordering-table entries each. Slice 0 serves lane 0 and slice 1 serves lane 1. Class 0 is set in ``CLASS_SPAN``. An operation is accepted at the port, spends one cycle in the top's edge register, is stamped on arrival at the slice with ``time_stamp``, waits in a one-deep lane buffer and is then allocated an entry and a request-queue slot. The model keeps these registers of the protocol:

* the stamp counter, advanced at the end of every cycle in which a port shows ready, and ``time_stamp`` one cycle behind it;
* the slice watermark register, the top's merge register and the slice's watermark input register, so a watermark reaches the other slice three cycles after it is computed;
* the sticky cross-slice bit, checked once per cycle on the oldest uncleared spanning entry;
* the age guard, computed from the slice watermark registers and applied through the top's ready register;
* the link credit counter, the bank, which applies requests in link order and answers them in any order with the credit, and the return path through the top's edge register and the slice return register.

The bank answers at any time, so every return delay and every order of returns is covered. The array may hold ``lane_rsp_ready`` low for any number of cycles. The stamp width is reduced to 4 bits (range 16, half range 8) and the age guard closes the ports at a watermark age of 4, which is the same quarter of the range as 2^14 in 2^16.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Where it is checked
   * - A spanning operation is released only after every older class-0 operation of the other slice has its return at the port
     - At every release, against a ghost order kept independently of the stamps
   * - Within a slice an operation is released only after every older operation of its class
     - At every release
   * - Each lane receives its responses in class order
     - At every response taken by the array
   * - A return names a slot that is outstanding on that link
     - At the slice return register
   * - No request is sent for a slot that the bank still holds, no entry is freed twice
     - At release and at free
   * - Every credit is at the slice, on its way back or held by the bank, and never more than the link's count
     - Invariant, and at every credit return
   * - Every operation can still drain
     - Liveness: from every reachable state a state with no operation is reachable, and no state stutters

Runs ``messages_no_guard`` and ``messages_no_d7`` turn off the age guard and the array's first obligation (specification, Obligations of the array and the cache banks).

Left out
~~~~~~~~

Data is not modelled. The bank applies each link's requests in order, so the data of a load follows from the release order that the model checks, and the testbench checks the data. A run with two classes (class 1 local) was stopped after six minutes at more than 11 million states, so the model holds one class. Local classes are covered by the pipeline model. Each slice has one lane and one link, and the two other lanes of the merge are not modelled. The merge gives each slice the watermark of the other. The lane ready path is replaced by a port ready that is high only while the lane has no operation in the edge register or lane buffer. The three request registers between release and the link are left out, because they delay every request of a link alike. The configuration crossing, the switch point and the resets are not modelled.

Pipeline model
--------------

Contents
~~~~~~~~

The model holds one slice with three entries, two classes, two links, two lanes, three request-queue slots per link and one credit per link. It contains the tables of the ordering table: the valid, payload-written, released, returned and responding bits of each entry, the dependency matrix, the age matrix, the entry free list and a slot free list per link. Each cycle has these steps:

#. Operations arrive in one-deep lane buffers, lane 0 older within a cycle.
#. Up to two operations are allocated in stamp order, each with its dependency row written from ``CLASS_ORDER`` and its age row, and queued in the staging buffer of its link. An older operation that finds no entry or slot stops the younger one.
#. Each staging buffer writes one payload per cycle to the request queue and sets the entry's payload-written bit at the end of that cycle.
#. The release loop ANDs each row, picks the oldest ready entry per link with a credit in hand, and clears the released entry's column for the next cycle. An entry is ready only with its payload-written bit set, and a spanning entry also needs its sticky cross-slice bit.
#. The request queue is read in the cycle after release.
#. The bank answers its request in any later cycle. The return passes the slice return register, then writes the return buffer and sets the returned bit, and the credit returns with it.
#. Each link's return buffer is read once per cycle, for the oldest entry that is next in class order on its lane and whose lane response register is empty or being taken. The entry is freed, with its slot, row and column, when the array takes the response.

Only the stalls and bypasses of the plan are modelled. The memories hold the number of the entry whose payload or return they last received, so that every read can be checked.

Three configurations are run: reset masks (``pipeline``), class 1 behind class 0 (``pipeline_order``), and reset masks with class 0 spanning (``pipeline_span``). In the spanning run the cross-slice bit of the oldest uncleared spanning entry can be set in any cycle. Entries and slots are symmetric, and the checker reduces states by that symmetry.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Where it is checked
   * - Rule 1: no entry is released before an older entry of a class in its ``CLASS_ORDER`` mask
     - At every release
   * - Rule 3: no response is taken before an older response of its lane and class
     - At every response taken
   * - A request-queue read finds the payload of its own entry, and never reads a word in the cycle in which it is written
     - At every request-queue read
   * - A return-buffer read finds the return of its own entry, and never reads a word in the cycle in which it is written
     - At every return-buffer read
   * - A return names an outstanding slot, and no request is sent for a slot that the bank still holds
     - At the return register and at the request-queue read
   * - No dependency bit points to a released or free entry
     - Invariant
   * - Every credit is at the slice, in flight or with the bank
     - Invariant
   * - No deadlock
     - From every state the model can enter a drain mode, in which nothing arrives and the array and bank answer at once. A drain that stops before the slice is empty is reported as a deadlock

Runs ``pipeline_no_written`` and ``pipeline_blind`` remove the payload-written bit from the ready term and let a release in the allocation cycle of a younger entry leave its bit in the new row.

Left out
~~~~~~~~

The spanning configuration runs with two entries, because with three it ran past five minutes at more than 16 million states. The lane ready round trip is replaced by arrival into an empty lane buffer. The bank holds one request per link, so returns overtake each other only across the two links of the lane's entries. Each lane response register is loaded by the return-buffer read itself, and a lane starts its next read only once its register is empty or being taken. The cross-slice watermark is replaced by the free choice of the sticky bit. Errors, the configuration crossing and the switch point are not modelled.

Results
-------

Measured by ``make model`` on 2026-12-24 on four threads. The state counts of the pipeline model are after symmetry reduction.

.. list-table::
   :header-rows: 1

   * - Run
     - Expected result
     - Result
     - States
     - Time
   * - ``messages``
     - No error
     - Pass
     - 285,491
     - 58.9 s
   * - ``messages_no_guard``
     - Spanning release before an older operation of the other slice completed
     - Found
     - 44,154
     - 0.6 s
   * - ``messages_no_d7``
     - Deadlock
     - Found
     - 28,345
     - 0.5 s
   * - ``pipeline``
     - No error
     - Pass
     - 2,135,081
     - 124.3 s
   * - ``pipeline_order``
     - No error
     - Pass
     - 2,058,861
     - 120.9 s
   * - ``pipeline_span``
     - No error
     - Pass
     - 168,009
     - 8.7 s
   * - ``pipeline_no_written``
     - Request queue read and written at one word in one cycle
     - Found
     - 234
     - 0.0 s
   * - ``pipeline_blind``
     - Dependency bit on a released entry
     - Found
     - 111
     - 0.0 s

The whole target took 5 min 54 s including generation and compilation. The state count of a negative run changes from run to run, because four threads search in parallel and the first to reach the error stops the search (a second run of ``messages_no_guard`` stopped at 198,099 states). In the message run, the age guard closed the ports, a return passed an older one on its link, and a spanning release waited for the other slice, each in many states.

Rules for the specification
---------------------------

The models hold only if the design keeps these rules. Each was a choice made in writing the models.

#. The watermark of a class counts an operation from the cycle in which it reaches the slice, lane buffer included. Operations still in the top's edge register are covered by the frontier ``{time_stamp, lane 0}``. With the three register stages between slices this is enough, and nothing more is needed.
#. A completion leaves the watermark in the cycle in which the slice return register is processed, together with the completed bit.
#. The age guard compares the slice watermark output registers directly and closes the ports through one ready register. The guard threshold plus this loop must stay below half the stamp range. Every added register stage in the loop takes one more cycle of that margin. With 16-bit stamps and a threshold of 2^14, the margin is about 2^14 cycles. Only the quarter-range threshold was checked at the reduced width.
#. Within a slice, allocation is in stamp order across the four lanes. An operation that cannot get an entry or a slot stops every younger one.
#. An entry is ready only once its payload-written bit is set. The bit is set at the end of the cycle of its staging write, the release follows at the earliest in the next cycle, and the request-queue read in the cycle after that, so a read never meets the write of its own word.
#. The dependency row written at allocation must leave out every entry released in the same cycle. The row write takes priority over the column clear of that release, so without this mask the bit stays set until the older entry is freed. A freed entry clears its row and column.
#. An entry's response is chosen only after the returned bit is set, at the end of the cycle that writes the return buffer. Each link's return buffer is read once per cycle, for the oldest eligible entry.
#. The array's first obligation (specification, Obligations of the array and the cache banks) is required. Without it the unit deadlocks, as below.

Bench test cases
----------------

Each counterexample becomes a directed test of the testbench. Slice ``s`` below is any slice, and "same link" means equal address bit 6.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Expected
   * - Payload written before release (``pipeline_no_written``)
     - ``CLASS_SPAN`` = 0x0001, other masks at reset. Run earlier traffic on lanes ``4s`` and ``4s+1`` so that the link's slots hold old payloads. Then, with the unit idle, offer in one cycle a class-0 operation on lane ``4s`` and a class-1 operation on lane ``4s+1``, same link, different addresses and data.
     - The class-1 operation is issued while the class-0 one waits for the other slices' watermark. Each ``link_req_payload`` carries its own operation's address, data, strobe and slot.
   * - Allocation in a release cycle (``pipeline_blind``)
     - Reset masks. Lanes ``4s`` and ``4s+1`` offer class-0 operations on one link in every cycle, with the bank answering at once.
     - After the first cycles, class-0 operations of the slice are issued at one per cycle. A gap of a round trip means a dependency bit was kept for a released entry.
   * - Age guard (``messages_no_guard``)
     - ``CLASS_SPAN`` = 0x0001. One class-0 load in slice 0 whose return the bank holds back for 2^15 + 100 cycles, while lanes of slice 1 offer class-0 operations in every cycle the ports allow.
     - ``STATUS.AGE_HOLD`` is set and every ``lane_req_ready`` is low from a few cycles after the stamp counter is 2^14 ahead of the held load's stamp. No class-0 operation of slice 1 younger than the held load is issued before its return. After the return the ports reopen, and the first accepted operation gets a new time value.
   * - Array obligation (``messages_no_d7``)
     - ``CLASS_SPAN`` = 0x0001. Fill slice 0's table and one lane buffer from lane 0 with class-0 operations and let their returns arrive, then offer a younger class-0 operation on lane 4. Hold ``lane_rsp_ready`` of lane 0 low for 200 cycles, then raise it.
     - Every operation completes and every response arrives in order. The testbench's array model must never make one lane's ``lane_rsp_ready`` wait for another lane. Lane 0 waiting for a response on lane 4 deadlocks the unit.
   * - Returns out of order
     - Two class-0 operations on lane ``4s``, the bank answering the younger one first.
     - Lane ``4s`` receives the older response first.
