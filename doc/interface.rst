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
     - Core clock, 0.952 ns
   * - ``clk_fab``
     - in
     - 1
     -
     - AHB-Lite fabric clock, 2.857 ns, asynchronous to ``clk_core``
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
     - One-cycle pulse for each detected error, bits as in ``ERROR``; registered
