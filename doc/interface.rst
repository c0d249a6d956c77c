Stonewall-MOU interface
=======================

This manual gives what is seen at every port and register of ``mou_top`` and of its partition ``mou_slice``. It is written so that a testbench can check the unit from it alone. Cycle numbers count rising edges of ``clk_core`` at the ports of ``mou_top``. A transfer on a valid/ready pair happens on a rising edge at which both are high.

Top ports
---------

Vectors are packed, with lane ``l`` (0 to 23) or link ``k`` (0 to 11) at the low index first. Field ``f`` of lane ``l`` with width ``w`` is ``port[w*l +: w]``. Link ``k = 2*s + j`` is link ``j`` of slice ``s``, and lane ``l`` belongs to slice ``l / 4``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock (periods in the specification, Clocking and test)
   * - ``clk_fab``
     - in
     - 1
     -
     - AHB-Lite fabric clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - Fabric reset, active low, asserted asynchronously, released through a synchronizer
   * - ``lane_req_valid``
     - in
     - 24
     - core
     - Operation offered on the lane
   * - ``lane_req_ready``
     - out
     - 24
     - core
     - Lane accepts an operation on this edge if valid is high; driven by a register
   * - ``lane_req_store``
     - in
     - 24
     - core
     - 1 for a store, 0 for a load
   * - ``lane_req_addr``
     - in
     - 24 x 40
     - core
     - Byte address
   * - ``lane_req_data``
     - in
     - 24 x 64
     - core
     - Store data; carried unchanged to the link for a load too
   * - ``lane_req_strobe``
     - in
     - 24 x 8
     - core
     - Byte strobe, carried unchanged to the link
   * - ``lane_req_class``
     - in
     - 24 x 4
     - core
     - Alias class, 0 to 15
   * - ``lane_req_tag``
     - in
     - 24 x 8
     - core
     - Returned unchanged with the response
   * - ``lane_rsp_valid``
     - out
     - 24
     - core
     - Response offered; driven by a register
   * - ``lane_rsp_ready``
     - in
     - 24
     - core
     - Array takes the response
   * - ``lane_rsp_tag``
     - out
     - 24 x 8
     - core
     - Tag of the operation
   * - ``lane_rsp_data``
     - out
     - 24 x 64
     - core
     - Data field of the operation's return
   * - ``lane_rsp_error``
     - out
     - 24
     - core
     - Return's error bit, or a data parity error in the return
   * - ``link_req_valid``
     - out
     - 12
     - core
     - Request to the cache bank; uses one credit
   * - ``link_req_payload``
     - out
     - 12 x 128
     - core
     - Request payload, format below
   * - ``link_req_credit``
     - in
     - 12
     - core
     - One request credit returned by the bank
   * - ``link_rsp_valid``
     - in
     - 12
     - core
     - Return from the bank; no back-pressure
   * - ``link_rsp_payload``
     - in
     - 12 x 80
     - core
     - Return payload, format below
   * - ``ahb_hsel``
     - in
     - 1
     - fab
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 8
     - fab
     - Byte address within the register block
   * - ``ahb_htrans``
     - in
     - 2
     - fab
     - Transfer type (IDLE 0, BUSY 1, NONSEQ 2, SEQ 3)
   * - ``ahb_hwrite``
     - in
     - 1
     - fab
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - fab
     - Transfer size; only 2 (32 bits) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - fab
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - fab
     - Previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab
     - This slave's data phase ends
   * - ``ahb_hresp``
     - out
     - 1
     - fab
     - ERROR response
   * - ``ahb_hrdata``
     - out
     - 32
     - fab
     - Read data
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     - both
     - Bypasses the reset synchronizers; low in functional mode
   * - ``scan_in``
     - in
     - 56
     - both
     - Chain inputs: bits 0 to 7 for the top's chains, bits ``8+8*s`` to ``15+8*s`` for slice ``s``
   * - ``scan_out``
     - out
     - 56
     - both
     - Chain outputs, numbered as ``scan_in``; low until the chains are stitched in the layout

Link payloads
-------------

Parity is even: the parity bit equals the exclusive OR of the bits it covers.

.. list-table:: Request payload (``link_req_payload``, 128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - Address
   * - 40
     - Address parity, over address, strobe, store and slot
   * - 104:41
     - Data
   * - 112:105
     - Data byte parity, bit ``i`` over data byte ``i``
   * - 120:113
     - Strobe
   * - 121
     - Store
   * - 127:122
     - Slot, the request-queue slot of the link that holds the operation (0 to 63)

.. list-table:: Return payload (``link_rsp_payload``, 80 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - Data (for a store, whatever the bank returns; the unit passes it to the lane)
   * - 70:64
     - Data parity: bit ``64+i`` covers data bits ``9*i`` to ``9*i+8`` for ``i`` 0 to 5, and bit 70 covers data bits 54 to 63
   * - 71
     - Control parity, over slot, error and kind
   * - 77:72
     - Slot, as in the request
   * - 78
     - Error reported by the bank
   * - 79
     - Kind: 1 for the return of a store, 0 for a load

The control fields have a parity bit of their own, so that a control error and a data error are told apart. A data parity error only sets ``lane_rsp_error`` of that operation's response. A control error is fatal (see Errors).

Registers
---------

The registers sit on ``clk_fab`` behind an AHB-Lite slave. Every register is 32 bits and word aligned.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
   * - 0x00 + 4*c
     - ``CLASS_ORDER[c]``, c 0 to 15
     - RW
     - ``1 << c``
     - Bits 15:0: classes that class ``c`` waits for within a slice; bits 31:16 read 0
   * - 0x40
     - ``CLASS_SPAN``
     - RW
     - 0
     - Bits 15:0: classes ordered across slices; bits 31:16 read 0
   * - 0x44
     - ``STATUS``
     - RO
     - see fields
     - Bit 0 IDLE, bit 1 CONFIG_PENDING, bit 2 CORE_RESET, bit 3 AGE_HOLD, bits 9:4 FATAL (one per slice), others 0
   * - 0x48
     - ``ERROR``
     - W1C
     - 0
     - Bit 0 UNKNOWN_SLOT, bit 1 KIND, bit 2 CONTROL_PARITY, bit 3 DATA_PARITY, bit 4 CREDIT_OVERFLOW, others 0
   * - 0x4C
     - ``ID``
     - RO
     - constant
     - Bits 7:0 ``OT_ENTRIES``, bits 15:8 slice count (6), bits 31:16 version (1)

Slice ports
-----------

``mou_slice`` is hardened once and placed six times. Its lane and link ports carry the same fields as the top's for its four lanes and two links, but they face the top's edge registers, not the array.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's core reset synchronizer
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - The slice's eight chains
   * - ``cfg_slice_index``
     - in
     - 3
     - Slice number, tied at the top; gives lane numbers ``4*index`` to ``4*index+3``
   * - ``lane_req_valid``
     - in
     - 4
     - An operation accepted at the top's port one cycle earlier; one cycle per operation
   * - ``lane_req_ready``
     - out
     - 4
     - Lane buffer has room for the operations that the ready round trip can still bring; registered
   * - ``lane_req_store``, ``lane_req_addr``, ``lane_req_data``, ``lane_req_strobe``, ``lane_req_class``, ``lane_req_tag``
     - in
     - 4, 4 x 40, 4 x 64, 4 x 8, 4 x 4, 4 x 8
     - Payload of the operation, valid with ``lane_req_valid``
   * - ``lane_rsp_valid``, ``lane_rsp_tag``, ``lane_rsp_data``, ``lane_rsp_error``
     - out
     - 4, 4 x 8, 4 x 64, 4
     - Response toward the top's two-entry buffer; valid and payload from registers, held until taken
   * - ``lane_rsp_ready``
     - in
     - 4
     - The top's buffer takes the response; registered at the top
   * - ``link_req_valid``, ``link_req_payload``
     - out
     - 2, 2 x 128
     - Requests, from registers
   * - ``link_req_credit``
     - in
     - 2
     - Credits, delayed by the top's edge register
   * - ``link_rsp_valid``, ``link_rsp_payload``
     - in
     - 2, 2 x 80
     - Returns, delayed by the top's edge register
   * - ``time_stamp``
     - in
     - 16
     - The top's stamp counter, delayed by one register
   * - ``token_out_watermark``
     - out
     - 16 x 21
     - Watermark stamp of each class, ``{time[15:0], lane[4:0]}``; registered
   * - ``token_in_watermark``
     - in
     - 16 x 21
     - Per class, the oldest watermark of the other five slices, from the top's merge register
   * - ``cfg_class_order``
     - in
     - 16 x 16
     - ``CLASS_ORDER`` in force in the core domain
   * - ``cfg_class_span``
     - in
     - 16
     - ``CLASS_SPAN`` in force in the core domain
   * - ``status_drained``
     - out
     - 1
     - No operation of this slice waits for allocation; registered
   * - ``status_idle``
     - out
     - 1
     - No operation is held anywhere in the slice; registered
   * - ``status_fatal``
     - out
     - 1
     - A fatal link error was seen since reset; registered
   * - ``status_error``
     - out
     - 5
     - One-cycle pulse for each detected error, bits as in ``ERROR``; registered, without reset

Lane requests
-------------

A lane port accepts an operation at a rising edge of ``clk_core`` at which ``lane_req_valid`` and ``lane_req_ready`` are both high, and at most one per cycle. ``lane_req_ready`` comes from a register and never depends on ``lane_req_valid`` in the same cycle. The unit places no rule on ``lane_req_valid`` or the payload in cycles without a transfer, so the array may withdraw or change an offer that has not been accepted.

``lane_req_ready`` is low on a lane while its slice's lane buffer has no room, and on every lane during a switch point, while the age guard holds, after a fatal link error, and from a core reset until the reload has been applied. It is high in every other cycle. The stamp of an accepted operation is defined in the specification, Stamps.

The ready round trip passes two registers. The slice registers its ``lane_req_ready`` and the top registers it again, while an accepted operation reaches the slice one cycle after the port. When the slice shows ``lane_req_ready`` low from cycle ``x``, it still receives the operations accepted at the port in cycles ``x-1`` and ``x``, in cycles ``x`` and ``x+1``. The slice therefore lowers its ready while its lane buffer still has room for two operations.

Lane responses
--------------

A response is offered with ``lane_rsp_valid`` high and taken at a rising edge at which ``lane_rsp_ready`` is also high. Once ``lane_rsp_valid`` is high, it stays high with ``lane_rsp_tag``, ``lane_rsp_data`` and ``lane_rsp_error`` unchanged until the response is taken. A lane gives at most one response per cycle. The four lanes of a slice share two picks a cycle, one from each link's return buffer, from a rotating start, so a lane gives one response in every cycle while ``lane_rsp_ready`` stays high and responses are ready only while the other lanes of its slice leave it a pick. A lane alone streams one per cycle.

Every accepted operation, a store included, gets exactly one response, with its own tag and the data field of its return. ``lane_rsp_error`` is the bank's error bit of the return, or 1 if the return's data parity was wrong. Operations dropped by a core reset, and any operation whose return was dropped as fatal, get no response.

On one lane the responses of one class come in stamp order, which on one lane is acceptance order. Responses of different classes may come in any order. ``lane_rsp_ready`` may stay low for any bounded time, provided that it never waits for a response or an acceptance on another lane (see the specification, Obligations of the array and the cache banks).

Link requests and credits
-------------------------

A request is sent by holding ``link_req_valid`` high for one cycle with its payload. There is no ready signal, because the unit sends a request only with a credit in hand. A link sends at most one request per cycle.

Each link holds 24 credits after a core reset. A request uses one, and every cycle with ``link_req_credit`` high returns one, so at the ports a link holds 24 credits less the requests shown at ``link_req_valid`` plus the credits received. A credit that would raise this above 24 is ignored and sets ``ERROR.CREDIT_OVERFLOW``, and is not fatal. The unit debits a request when it releases it, up to 3 cycles before the request shows at the port, and counts a credit up to 2 cycles after it arrives. An excess credit is therefore recorded at once when no request shows on its link in the 6 cycles after it. Otherwise the unit may take it as the credit of that request, and the excess is recorded only when a later credit finds the count at 24.

Requests leave each link in release order, and the bank must serve them in that order. Release order obeys the ordering rules of the specification: a request of class ``c`` follows, in a strictly earlier cycle, the request of every older operation of its slice whose class is set in ``CLASS_ORDER[c]``. For a spanning class, it also follows the return at ``link_rsp_valid`` of every older class-``c`` operation of the other slices, in a strictly earlier cycle. The link of an operation is address bit 6. The address, data, strobe and store fields are the lane's, unchanged for loads and stores alike, and the slot is unique among the link's requests that have not yet returned.

Link returns
------------

A return is taken in every cycle in which ``link_rsp_valid`` is high, without back-pressure, because every request owns the return-buffer word of its slot. Returns on one link may come in any order. Each is matched by its slot to the request outstanding on that link, and a slot is outstanding from its request at ``link_req_valid`` until its return. The return data is held until the response is next in class order on its lane. For a store the data field is passed to the lane as the bank sent it.

Errors
------

Parity is even. Every return is checked as below. Each failing check sets its own ``ERROR`` bit, so one return can set several, and the data parity of a dropped return is not checked.

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome at the ports
     - ``ERROR`` bit
     - Fatal
   * - Error bit (78) set by the bank
     - ``lane_rsp_error`` high in the response
     - none
     - no
   * - Data parity (70:64) wrong, control checks pass
     - ``lane_rsp_error`` high, data passed as received
     - ``DATA_PARITY``
     - no
   * - Control parity (71) wrong
     - Return dropped
     - ``CONTROL_PARITY``
     - yes
   * - Slot not outstanding on that link
     - Return dropped
     - ``UNKNOWN_SLOT``
     - yes
   * - Kind differs from the operation in the slot
     - Return dropped
     - ``KIND``
     - yes
   * - Credit beyond 24 (see Link requests and credits)
     - Credit ignored
     - ``CREDIT_OVERFLOW``
     - no

After a fatal return at ``link_rsp_valid`` in cycle ``t``, ``lane_req_ready`` is low on all 24 lanes from cycle ``t+6`` at the latest and stays low until a core reset. Operations accepted until then go on where they can. The operation in the slot of a dropped return, when there is one, never completes, and no response is given for it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two operations of one slice to one address
     - Both use one link. If the later one's ``CLASS_ORDER`` holds the earlier one's class, the earlier one is released first and the bank sees them in that order. Otherwise the order is free.
   * - Two operations to one address from different slices
     - They use different links. They are ordered only across slices, when both are of the same spanning class. Otherwise the order is free.
   * - One slot
     - A slot is given to one request at a time per link and reused only after its response has been read out. A return for a slot with no request outstanding is fatal. A second return for one request is fatal if it arrives before the slot carries a new request. Later, it cannot be told from the new request's return, and the outcome is undefined because the bank has broken its obligation.
   * - One lane, one class
     - Responses in acceptance order. Requests in acceptance order while ``CLASS_ORDER[c]`` holds bit ``c`` (its reset value), otherwise free.
   * - One lane, different classes
     - Requests ordered as ``CLASS_ORDER`` says. Response order free.
   * - Acceptances on several lanes in one cycle
     - All get one time value, and the lower lane is older. They are allocated in that order.
   * - Returns in one cycle on both links of a slice, or on all 12 links
     - All taken. Their responses follow the class order of each lane.
   * - Two returns in one cycle for operations of one lane
     - Both taken. The responses come one per cycle, in stamp order for one class and in any order for different classes.
   * - A credit and a request in one cycle on one link
     - Both counted. The link's credit count is unchanged.
   * - One configuration register written twice
     - The second write waits with ``ahb_hreadyout`` low until the first write's transfer has finished. Each value is applied at its own switch point, in the order written, and operations accepted between the two switch points use the first value. Reads return the second value from the end of its data phase.
   * - A write while a transfer is pending
     - The write waits with ``ahb_hreadyout`` low until the fabric side sees the acknowledge low. It then updates its register and starts a transfer that carries all current values.
   * - A write during a core reset, or after a fatal error
     - Completes at once and updates its register. The values reach the core with the reload after the core reset.
   * - ``ERROR`` cleared in the same ``clk_fab`` cycle as a new detection of that bit
     - The bit stays set.
   * - Switch point while operations wait in lane buffers
     - Those operations keep the masks in force when they were accepted.

Register access
---------------

An AHB-Lite transfer is sampled at a rising edge of ``clk_fab`` at which ``ahb_hsel`` and ``ahb_hready`` are high and ``ahb_htrans`` is NONSEQ or SEQ. IDLE and BUSY transfers get a zero-wait OKAY response and have no effect. A transfer is legal when ``ahb_hsize`` is 2, ``ahb_haddr[1:0]`` is 0 and the offset is in the register map (0x00 to 0x4C).

.. list-table::
   :header-rows: 1

   * - Transfer
     - Data phase
   * - Read
     - One cycle. ``ahb_hrdata`` shows the register during the data phase, so a read sees every write whose data phase ended before it. Unused bits read 0.
   * - Write to ``CLASS_ORDER[c]`` or ``CLASS_SPAN``, crossing idle
     - One cycle. The register takes bits 15:0 of ``ahb_hwdata`` at the end of the data phase, and a transfer to the core starts.
   * - Write to ``CLASS_ORDER[c]`` or ``CLASS_SPAN``, transfer open
     - ``ahb_hreadyout`` low until the fabric side sees the acknowledge low, then one cycle with it high, at whose end the register is written and a new transfer starts. If the fabric side sees a core reset or a fatal error while the write waits, the write completes at once as in the next row.
   * - Write while the fabric side sees the core in reset or a fatal error
     - One cycle. The register is written, and the value waits for the reload after the core reset. The fabric side sees a fatal error from the ``clk_fab`` edge at which ``STATUS.FATAL`` shows it, and a core reset from the edge at which ``STATUS.CORE_RESET`` shows it.
   * - Write to ``ERROR``
     - One cycle. Every bit written as 1 is cleared at the end of the data phase.
   * - Write to ``STATUS`` or ``ID``
     - One cycle, OKAY, no effect.
   * - Illegal transfer
     - Two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high. No effect.

STATUS and ERROR
----------------

``STATUS`` and ``ERROR`` report conditions of the core domain through synchronizers on ``clk_fab``. Each bit crosses on its own, so one read can show bits from different core cycles. A read sees a change at the latest in a transfer whose address phase ends 12 ``clk_fab`` cycles (34.3 ns) after the ``clk_core`` cycle of the change at the ports. A ``STATUS`` condition that lasts less than two ``clk_fab`` cycles may not be seen.

.. list-table::
   :header-rows: 1

   * - Bit
     - High while
   * - ``IDLE``
     - The core domain is out of reset and holds no operation: every accepted operation has had its response taken. The bit is also low for one ``clk_core`` cycle after each return at a link port.
   * - ``CONFIG_PENDING``
     - A write to ``CLASS_ORDER`` or ``CLASS_SPAN``, a reload after a core reset, or the reset values after a fabric reset, has not yet been applied and acknowledged. It rises at the end of the write's data phase or when the fabric side sees the core reset or leaves its own reset, and falls when the fabric side sees the acknowledge of the transfer fall. After a fatal error it stays high from a write until the reload after the core reset.
   * - ``CORE_RESET``
     - The fabric side sees the core domain in reset. It rises at most 3 ``clk_fab`` edges after ``rst_core_n`` falls and falls at most 3 ``clk_fab`` edges after the core logic leaves reset, which is 2 or 3 ``clk_core`` edges after ``rst_core_n`` rises.
   * - ``AGE_HOLD``
     - The age guard holds the lanes closed.
   * - ``FATAL[s]``
     - Slice ``s`` has had a fatal link error since the last core reset.

An ``ERROR`` bit is set by every detection of its kind, at the latest 12 ``clk_fab`` cycles after the cycle of the return or credit at the link port. No detection is lost: one that arrives after a clear sets the bit again, and detections made while an earlier one of the same kind is still crossing are merged with it. ``ERROR`` is kept through a core reset and cleared by a fabric reset. A detection is kept through a core reset whenever ``rst_core_n`` falls one or more ``clk_core`` cycles after the cycle of the return or credit at the link port. A return or credit in the cycle in which it falls is not taken (Resets at the ports). A detection made less than 12 ``clk_fab`` cycles before a fabric reset ends may still set its bit after the reset.

Resets at the ports
-------------------

No transfer happens on a port while the logic behind it is in reset. The reset synchronizers assert asynchronously, and their outputs force ``lane_req_ready``, ``lane_rsp_valid`` and ``link_req_valid`` low, and ``ahb_hreadyout`` high with ``ahb_hresp`` low, as soon as the reset pin falls, so no handshake completes at any edge of a reset. Inputs are ignored at every edge at which the logic behind them is held in reset, which includes the two edges of the synchronous release. Each reset must be held low with both clocks running for at least the minimum length of the specification (Reset length).

.. list-table::
   :header-rows: 1

   * - Port
     - During a core reset
     - After a core reset ends
   * - ``lane_req_ready``
     - Low from the fall of ``rst_core_n``
     - Low until the reload has been applied
   * - ``lane_rsp_valid``, ``link_req_valid``
     - Low from the fall of ``rst_core_n``
     - Low until an operation has been accepted and has come that far
   * - ``link_req_credit``, ``link_rsp_valid``
     - Ignored. The bank is reset too and must send nothing.
     - Ignored at the first two ``clk_core`` edges after ``rst_core_n`` rises, checked from the fourth, either at the third. Each link holds 24 credits.
   * - AHB-Lite
     - Works. Writes complete at once while the fabric side sees the core in reset. ``STATUS.CORE_RESET`` is set.
     - Works. ``STATUS.CONFIG_PENDING`` stays high until the reload has been applied.

.. list-table::
   :header-rows: 1

   * - Port
     - During a fabric reset
     - After a fabric reset ends
   * - AHB-Lite
     - From the fall of ``rst_fab_n``, transfers are ignored, ``ahb_hreadyout`` is high, ``ahb_hresp`` low and ``ahb_hrdata`` zero. A write that was waiting is abandoned.
     - Transfers sampled at the first two ``clk_fab`` edges after ``rst_fab_n`` rises are ignored in the same way, those from the fourth are served, and one at the third either. Registers and ``ERROR`` read their reset values.
   * - Lane and link ports
     - Unaffected. Operations go on with the masks in force.
     - Unaffected, until the reset values arrive in the core and are applied at a switch point.
